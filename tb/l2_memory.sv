// ============================================================================
// l2_memory.sv : L2 slave for the spill port, with AXI checks
// ============================================================================

`timescale 1ns/1ps

module l2_memory
  import athabasca_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_window,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic [3:0]   awid,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp,
  output logic [3:0]   bid,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arid,
  output logic         rvalid,
  input  logic         rready,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic [3:0]   rid
);

  typedef struct {
    logic [1:0][255:0] data;
    logic [1:0][31:0]  strobe;
  } burst_t;

  typedef struct {
    longint     address;
    longint     due;
    logic [1:0] response;
    int         serial;
  } response_t;

  typedef struct {
    longint       address;
    longint       due;
    int           serial;
    int           line;
    logic [1:0][255:0] data;
    logic [1:0][1:0]   response;
    int           sent;
  } read_t;

  longint       address_queue [$];
  burst_t       burst_queue [$];
  burst_t       partial;
  int           partial_beats;
  response_t    response_queue [$];
  read_t        read_queue [$];

  logic [1:0][255:0] memory [longint];
  int           pending_writes [longint];
  bit           written [longint];
  int           line_owner [longint];
  longint       last_line_complete;
  int           resets_seen;

  localparam logic [255:0] CORRUPTION = {{128{1'b1}}, 128'h0};

  initial begin
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = '0;
    bid = '0;
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = '0;
    rlast = 1'b0;
    rid = '0;
    partial_beats = 0;
    last_line_complete = -1;
    resets_seen = 0;
  end

  // ==========================================================================
  // AXI master rules
  // ==========================================================================

  aw_held : assert property (@(posedge clk) disable iff (reset_window || !checks_on)
      (awvalid && !awready) |=> (awvalid && $stable({awaddr, awlen, awsize, awburst, awid})))
    else fail("AW changed or withdrawn before l2_awready");

  w_held : assert property (@(posedge clk) disable iff (reset_window || !checks_on)
      (wvalid && !wready) |=> (wvalid && $stable({wdata, wstrb, wlast})))
    else fail("W changed or withdrawn before l2_wready");

  ar_held : assert property (@(posedge clk) disable iff (reset_window || !checks_on)
      (arvalid && !arready) |=> (arvalid && $stable({araddr, arlen, arsize, arburst, arid})))
    else fail("AR changed or withdrawn before l2_arready");

  bready_high : assert property (@(posedge clk) disable iff (reset_window || !checks_on)
      bready)
    else fail("l2_bready low while the core domain is out of reset");

  // ==========================================================================
  // Line writes
  // ==========================================================================

  function automatic logic [255:0] source_beat(int serial, int beat);
    if (tasks[serial].seed >= 0)
      return model_payload(tasks[serial].seed, beat);
    return payload(serial, beat);
  endfunction

  function automatic int spilled_held();
    int held;
    held = 0;
    foreach (epoch_serials[i]) begin
      int y;
      y = epoch_serials[i];
      if (!tasks[y].spilled)
        continue;
      if (tasks[y].groups > 0 && tasks[y].lines_read == 0)
        held++;
      else if (tasks[y].groups == 0 && tasks[y].responses < lines_of(tasks[y].beats))
        held++;
    end
    return held;
  endfunction

  function automatic void write_line(longint address, burst_t burst);
    int     line;
    int     record;
    longint base;
    int     serial;
    int     beat;
    int     second;
    longint complete_at;
    response_t response;

    line   = address[8:6];
    record = address[15:9];
    base   = address[39:16];
    serial = burst.data[0][31:0];
    beat   = burst.data[0][35:32];

    if (address[5:0] != 0)
      fail($sformatf("AW address %h is not line aligned", address));
    if (pending_writes.exists(address) && pending_writes[address] > 0)
      fail($sformatf("line %h written again before its earlier write was answered", address));
    pending_writes[address] = pending_writes.exists(address) ? pending_writes[address] + 1 : 1;
    memory[address] = burst.data;
    written[address] = 0;
    line_owner[address] = 0;
    response.address = address;
    response.due = cycle + random_range(b_delay_low, b_delay_high);
    response.response = chance(b_error_percent) ? (chance(50) ? 2'b10 : 2'b11) : 2'b00;
    response.serial = 0;

    if (!tasks.exists(serial) || !tasks[serial].accepted || tasks[serial].epoch != epoch) begin
      fail($sformatf("W data of a task not accepted since the core reset (data[39:0] %h, address %h)", burst.data[0][39:0], address));
      response_queue.push_back(response);
      return;
    end
    response.serial = serial;
    response_queue.push_back(response);
    line_owner[address] = serial;

    if (beat != 2 * line)
      fail($sformatf("task %0d: line %0d at %h carries beat %0d first", serial, line, address, beat));
    if (line != tasks[serial].lines_written)
      fail($sformatf("task %0d: line %0d written after %0d lines", serial, line, tasks[serial].lines_written));
    if (line >= lines_of(tasks[serial].beats)) begin
      fail($sformatf("task %0d: line %0d beyond its %0d beats", serial, line, tasks[serial].beats + 1));
      return;
    end
    second = 2 * line + 1;
    complete_at = tasks[serial].t_beat_accept[(second <= tasks[serial].beats) ? second : tasks[serial].beats];
    if (complete_at < 0 || complete_at >= cycle)
      fail($sformatf("task %0d: line %0d written before its beats were accepted", serial, line));
    if (complete_at < last_line_complete)
      fail($sformatf("task %0d: line %0d completed in cycle %0d but follows a line completed in cycle %0d", serial, line, complete_at, last_line_complete));
    if (complete_at > last_line_complete)
      last_line_complete = complete_at;

    if (burst.strobe[0] != '1)
      fail($sformatf("task %0d line %0d: first beat strobes %h", serial, line, burst.strobe[0]));
    if (burst.data[0] != source_beat(serial, 2 * line))
      fail($sformatf("task %0d line %0d: first beat data differs from payload beat %0d", serial, line, 2 * line));
    if (second <= tasks[serial].beats) begin
      if (burst.strobe[1] != '1)
        fail($sformatf("task %0d line %0d: second beat strobes %h", serial, line, burst.strobe[1]));
      if (burst.data[1] != source_beat(serial, second))
        fail($sformatf("task %0d line %0d: second beat data differs from payload beat %0d", serial, line, second));
    end else if (burst.strobe[1] != '0 || burst.data[1] != '0) begin
      fail($sformatf("task %0d line %0d: the beat past the payload has strobes %h and data not zero", serial, line, burst.strobe[1]));
    end

    claim_record(serial, record, "L2 write");
    if (tasks[serial].base < 0) begin
      if (!config_allows(FIELD_BASE, tasks[serial].t_present - 1, tasks[serial].t_grant, base))
        fail($sformatf("task %0d granted in cycle %0d writes at base %h, not a SPILL_BASE in force then", serial, tasks[serial].t_grant, base));
      tasks[serial].base = base;
    end else if (tasks[serial].base != base) begin
      fail($sformatf("task %0d: line %0d at base %h, earlier lines at %h", serial, line, base, tasks[serial].base));
    end

    if (!tasks[serial].spilled) begin
      tasks[serial].spilled = 1;
      counts[COUNT_SPILLED]++;
      if (spilled_held() > SPILLED_HELD_MAX)
        fail($sformatf("%0d spilled tasks held, more than %0d", spilled_held(), SPILLED_HELD_MAX));
    end
    tasks[serial].lines_written++;
  endfunction

  // ==========================================================================
  // Line reads
  // ==========================================================================

  function automatic void read_line(longint address);
    read_t entry;
    int    serial;
    int    line;

    if (arlen != 8'd1 || arsize != 3'd5 || arburst != 2'd1 || arid != 4'd0)
      fail($sformatf("AR fields len %0d size %0d burst %0d id %0d", arlen, arsize, arburst, arid));
    if (address[5:0] != 0)
      fail($sformatf("AR address %h is not line aligned", address));
    if (read_queue.size() >= READS_MAX)
      fail($sformatf("more than %0d reads outstanding", READS_MAX));

    line = address[8:6];
    serial = line_owner.exists(address) ? line_owner[address] : 0;
    entry.address = address;
    entry.due = cycle + random_range(r_delay_low, r_delay_high);
    entry.serial = serial;
    entry.line = line;
    entry.sent = 0;
    for (int i = 0; i < 2; i++) begin
      entry.data[i] = memory.exists(address) ? memory[address][i] : '0;
      entry.response[i] = chance(r_error_percent) ? (chance(50) ? 2'b10 : 2'b11) : 2'b00;
      if (entry.response[i][1])
        entry.data[i] = entry.data[i] ^ CORRUPTION;
    end
    read_queue.push_back(entry);
    reads_accepted++;

    if (serial == 0) begin
      fail($sformatf("read of line %h, which was not written since the core reset", address));
      return;
    end
    if (pending_writes[address] > 0 || !written[address])
      fail($sformatf("task %0d: read of line %h before its write response", serial, address));
    if (tasks[serial].groups == 0)
      fail($sformatf("task %0d has no mesh groups but its line %h is read back", serial, address));
    if (tasks[serial].responses != lines_of(tasks[serial].beats))
      fail($sformatf("task %0d read back with %0d of %0d write responses returned", serial, tasks[serial].responses, lines_of(tasks[serial].beats)));
    if (line != tasks[serial].lines_read)
      fail($sformatf("task %0d: line %0d read after %0d lines", serial, line, tasks[serial].lines_read));
    if (tasks[serial].lines_read == 0) begin
      tasks[serial].t_first_read = cycle;
      foreach (epoch_serials[i]) begin
        int x;
        x = epoch_serials[i];
        if (x != serial && tasks[x].spilled && tasks[x].groups > 0 && tasks[x].complete
            && tasks[x].t_complete < tasks[serial].t_complete && tasks[x].t_first_read < 0)
          fail($sformatf("task %0d is read back ahead of task %0d, which completed earlier", serial, x));
      end
    end
    tasks[serial].lines_read++;
  endfunction

  function automatic void return_beat(read_t entry);
    int beat;
    if (entry.response[entry.sent][1]) begin
      counts[COUNT_ERRORS]++;
      axi_errors_total++;
    end
    if (entry.serial == 0 || !tasks.exists(entry.serial))
      return;
    beat = 2 * entry.line + entry.sent;
    if (entry.response[entry.sent][1] && beat <= tasks[entry.serial].beats)
      data_override[longint'(entry.serial) * 16 + beat] = entry.data[entry.sent];
  endfunction

  // ==========================================================================
  // Channels
  // ==========================================================================

  function automatic void clear();
    address_queue.delete();
    burst_queue.delete();
    response_queue.delete();
    read_queue.delete();
    partial_beats = 0;
    pending_writes.delete();
    written.delete();
    line_owner.delete();
    last_line_complete = -1;
    awready <= 1'b0;
    wready <= 1'b0;
    arready <= 1'b0;
    bvalid <= 1'b0;
    rvalid <= 1'b0;
  endfunction

  always @(posedge clk) begin
    if (checks_on && !rst_n && (awvalid || wvalid || arvalid || bready || rready))
      fail("L2 valid or ready high during the core reset");

    if (!rst_n || resets_seen != reset_count) begin
      resets_seen = reset_count;
      clear();
    end

    if (rst_n) begin
      // Write address and data
      if (awvalid && awready) begin
        last_activity = cycle;
        if (awlen != 8'd1 || awsize != 3'd5 || awburst != 2'd1 || awid != 4'd0)
          fail($sformatf("AW fields len %0d size %0d burst %0d id %0d", awlen, awsize, awburst, awid));
        address_queue.push_back(awaddr);
      end
      if (wvalid && wready) begin
        last_activity = cycle;
        if (wlast != (partial_beats == 1))
          fail($sformatf("l2_wlast %0b on beat %0d of a burst", wlast, partial_beats));
        partial.data[partial_beats] = wdata;
        partial.strobe[partial_beats] = wstrb;
        partial_beats++;
        if (wlast)
          counts[COUNT_WRITTEN]++;
        if (partial_beats == 2) begin
          burst_queue.push_back(partial);
          partial_beats = 0;
        end
      end
      while (address_queue.size() != 0 && burst_queue.size() != 0)
        write_line(address_queue.pop_front(), burst_queue.pop_front());

      // Write responses, in AW order
      if (bvalid && bready) begin
        response_t done;
        last_activity = cycle;
        done = response_queue.pop_front();
        pending_writes[done.address]--;
        if (line_owner[done.address] == done.serial)
          written[done.address] = 1;
        if (done.response[1]) begin
          counts[COUNT_ERRORS]++;
          axi_errors_total++;
        end
        if (done.serial != 0) begin
          tasks[done.serial].responses++;
          tasks[done.serial].t_last_response = cycle;
        end
      end

      // Read address and data
      if (arvalid && arready) begin
        last_activity = cycle;
        read_line(araddr);
      end
      if (rvalid && rready) begin
        last_activity = cycle;
        return_beat(read_queue[0]);
        read_queue[0].sent++;
        if (read_queue[0].sent == 2) begin
          read_t finished;
          finished = read_queue.pop_front();
          counts[COUNT_READ]++;
          if (finished.serial != 0 && tasks.exists(finished.serial)) begin
            tasks[finished.serial].lines_returned++;
            if (tasks[finished.serial].lines_returned == lines_of(tasks[finished.serial].beats))
              tasks[finished.serial].t_read_done = cycle;
          end
        end
      end

      // Next cycle
      awready <= !aw_hold && chance(aw_ready_percent);
      wready <= !w_hold && chance(w_ready_percent);
      arready <= !ar_hold && chance(ar_ready_percent);

      if (!(bvalid && !bready)) begin
        if (response_queue.size() != 0 && response_queue[0].due <= cycle && response_queue[0].serial >= 0) begin
          bvalid <= 1'b1;
          bresp <= response_queue[0].response;
          bid <= 4'd0;
        end else begin
          bvalid <= 1'b0;
          bresp <= 2'(random32());
          bid <= 4'(random32());
        end
      end

      if (!(rvalid && !rready)) begin
        if (read_queue.size() != 0 && read_queue[0].due <= cycle && !chance(r_gap_percent)) begin
          rvalid <= 1'b1;
          rdata <= read_queue[0].data[read_queue[0].sent];
          rresp <= read_queue[0].response[read_queue[0].sent];
          rlast <= (read_queue[0].sent == 1);
          rid <= 4'd0;
        end else begin
          rvalid <= 1'b0;
          rdata <= {8{random32()}};
          rresp <= 2'(random32());
          rlast <= 1'(random32());
          rid <= 4'(random32());
        end
      end
    end

    l2_pending = address_queue.size() + burst_queue.size() + response_queue.size() + read_queue.size() + partial_beats;
  end

endmodule
