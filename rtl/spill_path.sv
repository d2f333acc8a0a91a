// ============================================================================
// spill_path.sv : write-combining buffer, L2 writes and prefetch
// ============================================================================

module spill_path
  import athabasca_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             cfg_loaded,

  // Task ports
  input  logic [PORTS-1:0]                 task_valid,
  input  logic [PORTS-1:0][BEAT_BITS-1:0]  task_data,
  input  logic [PORTS-1:0][3:0]            header_beats,
  input  logic [PORTS-1:0][7:0]            header_groups,
  output logic [PORTS-1:0]                 spill_next,

  // Spilled reservations
  input  logic [PORTS-1:0]                 grant,
  input  logic                             grant_spilled,
  input  logic [RECORD_BITS-1:0]           grant_record,
  input  logic [BASE_BITS-1:0]             grant_base,
  output logic [PORTS-1:0]                 context_free,
  output logic                             spill_done,

  // Records
  output logic                             record_request,
  output logic [RECORD_BITS-1:0]           record_address,
  output logic [RECORD_WIDTH-1:0]          record_data,
  input  logic                             record_grant,
  output logic                             release_valid,
  output logic [RECORD_BITS-1:0]           release_record,
  output logic                             rec_rd_req,
  output logic [RECORD_BITS-1:0]           rec_rd_addr,
  input  logic                             rec_rd_gnt,
  input  logic [RECORD_WIDTH-1:0]          rec_rd_data,

  // Staging and launch queue
  output logic                             lq_staged_push,
  output logic [RECORD_BITS-1:0]           lq_staged_record,
  input  logic                             stage_rd_valid,
  input  logic                             stage_rd_last,
  output logic [BEAT_BITS-1:0]             stage_rd_data,

  // L2 write
  output logic                             l2_awvalid,
  input  logic                             l2_awready,
  output logic [39:0]                      l2_awaddr,
  output logic                             l2_wvalid,
  input  logic                             l2_wready,
  output logic [255:0]                     l2_wdata,
  output logic [31:0]                      l2_wstrb,
  output logic                             l2_wlast,
  input  logic                             l2_bvalid,
  output logic                             l2_bready,
  input  logic [1:0]                       l2_bresp,

  // L2 read
  output logic                             l2_arvalid,
  input  logic                             l2_arready,
  output logic [39:0]                      l2_araddr,
  input  logic                             l2_rvalid,
  output logic                             l2_rready,
  input  logic [255:0]                     l2_rdata,
  input  logic [1:0]                       l2_rresp,
  input  logic                             l2_rlast,

  // Counter events
  output logic                             evt_line_written,
  output logic                             evt_line_read,
  output logic [1:0]                       evt_axi_errors
);

  localparam int PORT_LINES       = 16;
  localparam int WRITES_LIMIT     = 64;
  localparam int READS_LIMIT      = 32;
  localparam int STAGE_LINES      = 64;

  // ==========================================================================
  // Spilled task contexts
  // ==========================================================================

  logic [PORTS-1:0]                   context_active;
  logic [PORTS-1:0]                   context_filled;
  logic [PORTS-1:0]                   record_pending;
  logic [PORTS-1:0][RECORD_BITS-1:0]  context_record;
  logic [PORTS-1:0][BASE_BITS-1:0]    context_base;
  logic [PORTS-1:0][3:0]              context_beats;
  logic [PORTS-1:0][7:0]              context_groups;
  logic [PORTS-1:0][3:0]              context_beat;
  logic [PORTS-1:0][2:0]              context_aw_line;

  // Line slots owned by each port, used circularly
  logic [PORTS-1:0][3:0]              open_line;
  logic [PORTS-1:0][3:0]              drain_line;
  logic [PORTS-1:0][4:0]              lines_used;

  assign context_free = ~context_active;

  // ==========================================================================
  // Spilled beat acceptance
  // ==========================================================================

  logic [PORTS-1:0]       beat_grant;
  logic [1:0]             beat_pointer;
  logic [PORTS-1:0]       accepted;
  logic                   accept_any;
  logic [1:0]             accept_port;
  logic [3:0]             accept_beat;
  logic                   accept_odd;
  logic                   accept_last;
  logic [3:0]             accept_line;
  logic [PORTS-1:0]       beat_candidate;
  logic [PORTS-1:0]       beat_pick;
  logic [1:0]             beat_pick_index;
  logic                   beat_pick_found;

  // A granted port is offered ready in the next cycle. The grant is repeated
  // while the port keeps valid high, so one port can stream a beat a cycle.
  assign accepted   = beat_grant & task_valid;
  assign accept_any = |accepted;
  always_comb begin
    accept_port = 2'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (beat_grant[p])
        accept_port = 2'(p);
    end
  end
  assign accept_beat = context_beat[accept_port];
  assign accept_odd  = accept_beat[0];
  assign accept_last = accept_beat == context_beats[accept_port];
  assign accept_line = accept_odd ? open_line[accept_port] - 4'd1 : open_line[accept_port];

  // Candidates from registers, qualified last by valid. A first beat also
  // waits for the configuration load.
  for (genvar p = 0; p < PORTS; p++) begin : g_candidate
    logic line_free;
    logic after_accept;
    logic without_accept;

    assign line_free      = lines_used[p] < 5'(PORT_LINES);
    assign after_accept   = (context_beat[p] != context_beats[p]) && (!context_beat[p][0] || line_free);
    assign without_accept = (context_beat[p][0] || line_free) && ((context_beat[p] != 4'd0) || cfg_loaded);
    assign beat_candidate[p] = task_valid[p] && context_active[p] && !context_filled[p]
                            && (beat_grant[p] ? after_accept : without_accept);
  end

  ingress_pick u_beat_pick (
    .request (beat_candidate),
    .pointer (beat_pointer),
    .grant   (beat_pick),
    .index   (beat_pick_index),
    .found   (beat_pick_found)
  );

  assign spill_next = beat_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_grant   <= '0;
      beat_pointer <= 2'd0;
    end else begin
      beat_grant <= beat_pick;
      if (beat_pick_found)
        beat_pointer <= beat_pick_index + 2'd1;
    end
  end

  // ==========================================================================
  // Completed line order
  // ==========================================================================

  // One entry per completed line, in completion order. AW and W each walk it
  // with their own pointer; the buffer holds at most 64 lines, so it never
  // overflows.
  logic [63:0][1:0]       order_port;
  logic [63:0]            order_single;
  logic [63:0]            order_last;
  logic [6:0]             order_write;
  logic [6:0]             order_address;
  logic [6:0]             order_drain;
  logic                   line_done;

  assign line_done = accept_any && (accept_odd || accept_last);

  always_ff @(posedge clk) begin
    if (line_done) begin
      order_port[order_write[5:0]]   <= accept_port;
      order_single[order_write[5:0]] <= !accept_odd;
      order_last[order_write[5:0]]   <= accept_last;
    end
  end

  // ==========================================================================
  // Write address channel
  // ==========================================================================

  logic                   aw_valid_q;
  logic                   aw_last_q;
  logic                   aw_zero_q;
  logic [RECORD_BITS-1:0] aw_record_q;
  logic [6:0]             writes_outstanding;
  logic [7:0]             aw_count;
  logic [7:0]             b_count;
  logic [1:0]             aw_port;
  logic                   aw_entry_last;
  logic                   aw_load;
  logic                   aw_handshake;
  logic                   b_handshake;
  logic                   b_response;

  assign aw_port       = order_port[order_address[5:0]];
  assign aw_entry_last = order_last[order_address[5:0]];
  assign aw_handshake  = aw_valid_q && l2_awready;
  assign b_handshake   = l2_bvalid && rst_n;

  // The last line of a task waits until the task's record is written
  assign aw_load = (!aw_valid_q || l2_awready)
                && (order_address != order_write)
                && (writes_outstanding < 7'(WRITES_LIMIT))
                && !(aw_entry_last && record_pending[aw_port]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_valid_q         <= 1'b0;
      order_address      <= 7'd0;
      writes_outstanding <= 7'd0;
      aw_count           <= 8'd0;
      b_count            <= 8'd0;
      b_response         <= 1'b0;
    end else begin
      if (aw_load) begin
        aw_valid_q    <= 1'b1;
        order_address <= order_address + 7'd1;
      end else if (l2_awready) begin
        aw_valid_q <= 1'b0;
      end
      writes_outstanding <= writes_outstanding + 7'(aw_load) - 7'(b_handshake);
      aw_count   <= aw_count + 8'(aw_handshake);
      b_count    <= b_count + 8'(b_response);
      b_response <= b_handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_awaddr <= 40'd0;
    else if (aw_load)
      l2_awaddr <= {context_base[aw_port], context_record[aw_port], context_aw_line[aw_port], 6'd0};
  end

  always_ff @(posedge clk) begin
    if (aw_load) begin
      aw_last_q   <= aw_entry_last;
      aw_zero_q   <= context_groups[aw_port] == 8'd0;
      aw_record_q <= context_record[aw_port];
    end
  end

  assign l2_awvalid = aw_valid_q & rst_n;
  assign l2_bready  = rst_n;

  // Write data channel state
  logic                   drain_odd;
  logic [1:0]             drain_port;
  logic                   drain_single;
  logic                   drain_zero;
  logic                   drain_available;
  logic                   drain_macro_busy;
  logic                   drain_credit;
  logic                   drain_go;
  logic [2:0]             w_held;
  logic [6:0]             aw_done_pointer;

  logic                   pipe1_valid;
  logic                   pipe1_odd;
  logic                   pipe1_zero;
  logic                   pipe2_valid;
  logic                   pipe2_odd;
  logic                   pipe2_zero;

  logic [2:0][255:0]      w_data;
  logic [2:0]             w_last;
  logic [2:0]             w_zero;
  logic [1:0]             w_read;
  logic [1:0]             w_write;
  logic [1:0]             w_count;
  logic                   w_valid_q;
  logic                   w_pop;
  logic [1:0]             w_count_next;

  logic [255:0]           wcb_even_data;
  logic [255:0]           wcb_odd_data;
  logic [1:0]             record_port;

  // ==========================================================================
  // Context updates
  // ==========================================================================

  for (genvar p = 0; p < PORTS; p++) begin : g_context
    logic opened;
    logic drained;

    assign opened  = accepted[p] && !context_beat[p][0];
    assign drained = drain_go && drain_odd && (drain_port == 2'(p));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        context_active[p] <= 1'b0;
        context_filled[p] <= 1'b0;
        record_pending[p] <= 1'b0;
        open_line[p]      <= 4'd0;
        drain_line[p]     <= 4'd0;
        lines_used[p]     <= 5'd0;
      end else begin
        if (grant[p] && grant_spilled) begin
          context_active[p] <= 1'b1;
          context_filled[p] <= 1'b0;
          record_pending[p] <= 1'b0;
        end else begin
          if (aw_load && aw_entry_last && aw_port == 2'(p))
            context_active[p] <= 1'b0;
          if (accepted[p] && context_beat[p] == context_beats[p]) begin
            context_filled[p] <= 1'b1;
            record_pending[p] <= context_groups[p] != 8'd0;
          end else if (record_grant && record_port == 2'(p)) begin
            record_pending[p] <= 1'b0;
          end
        end
        if (opened)
          open_line[p] <= open_line[p] + 4'd1;
        if (drained)
          drain_line[p] <= drain_line[p] + 4'd1;
        lines_used[p] <= lines_used[p] + 5'(opened) - 5'(drained);
      end
    end

    always_ff @(posedge clk) begin
      if (grant[p] && grant_spilled) begin
        context_record[p]  <= grant_record;
        context_base[p]    <= grant_base;
        context_beats[p]   <= header_beats[p];
        context_groups[p]  <= header_groups[p];
        context_beat[p]    <= 4'd0;
        context_aw_line[p] <= 3'd0;
      end else begin
        if (accepted[p])
          context_beat[p] <= context_beat[p] + 4'd1;
        if (aw_load && aw_port == 2'(p))
          context_aw_line[p] <= context_aw_line[p] + 3'd1;
      end
    end
  end

  // Record of a complete spilled task
  always_comb begin
    record_port = 2'd0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (record_pending[p])
        record_port = 2'(p);
    end
  end

  assign record_request = |record_pending;
  assign record_address = context_record[record_port];
  assign record_data    = pack_record(context_beats[record_port], context_groups[record_port], 1'b1,
                                      '0, context_base[record_port]);

  // ==========================================================================
  // Write data channel
  // ==========================================================================


  // W follows the AW order and only for lines whose AW has been accepted
  assign aw_done_pointer  = order_address - 7'(aw_valid_q);
  assign drain_port       = order_port[order_drain[5:0]];
  assign drain_single     = order_single[order_drain[5:0]];
  assign drain_zero       = drain_odd && drain_single;
  assign drain_available  = order_drain != aw_done_pointer;
  assign w_pop            = w_valid_q && l2_wready;
  // Both outcomes of the W handshake are counted ahead, so l2_wready only
  // selects between them
  assign w_held           = 3'(w_count) + 3'(pipe1_valid) + 3'(pipe2_valid);
  assign drain_credit     = w_pop ? (w_held < 3'd4) : (w_held < 3'd3);

  // A buffer read yields to an ingress write of the same macro
  // The macro test uses the registered beat grant rather than the handshake,
  // which keeps taskN_valid out of the drain decision. A grant that meets a
  // low valid costs the drain one cycle.
  assign drain_macro_busy = (beat_grant != '0) && (accept_odd == drain_odd);
  assign drain_go         = drain_available && drain_credit && (drain_zero || !drain_macro_busy);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_odd   <= 1'b0;
      order_drain <= 7'd0;
      order_write <= 7'd0;
      pipe1_valid <= 1'b0;
      pipe2_valid <= 1'b0;
    end else begin
      if (line_done)
        order_write <= order_write + 7'd1;
      if (drain_go) begin
        drain_odd <= !drain_odd;
        if (drain_odd)
          order_drain <= order_drain + 7'd1;
      end
      pipe1_valid <= drain_go;
      pipe2_valid <= pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    pipe1_odd  <= drain_odd;
    pipe1_zero <= drain_zero;
    pipe2_odd  <= pipe1_odd;
    pipe2_zero <= pipe1_zero;
  end

  // Three-entry W buffer, read latency two cycles
  assign w_count_next = 2'(w_count + 2'(pipe2_valid) - 2'(w_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_read    <= 2'd0;
      w_write   <= 2'd0;
      w_count   <= 2'd0;
      w_valid_q <= 1'b0;
    end else begin
      if (pipe2_valid)
        w_write <= (w_write == 2'd2) ? 2'd0 : w_write + 2'd1;
      if (w_pop)
        w_read <= (w_read == 2'd2) ? 2'd0 : w_read + 2'd1;
      w_count   <= w_count_next;
      w_valid_q <= w_count_next != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (pipe2_valid)
      w_data[w_write] <= pipe2_zero ? '0 : (pipe2_odd ? wcb_odd_data : wcb_even_data);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      w_last <= 3'b000;
      w_zero <= 3'b000;
    end else if (pipe2_valid) begin
      w_last[w_write] <= pipe2_odd;
      w_zero[w_write] <= pipe2_zero;
    end
  end

  assign l2_wvalid = w_valid_q & rst_n;
  assign l2_wdata  = w_data[w_read];
  assign l2_wlast  = w_last[w_read];
  assign l2_wstrb  = w_zero[w_read] ? 32'd0 : '1;

  // ==========================================================================
  // Write-combining buffer macros
  // ==========================================================================

  logic [1:0]             wcb_enable;
  logic [1:0]             wcb_write;
  logic [1:0][5:0]        wcb_address;
  logic [255:0]           wcb_write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wcb_enable <= 2'b00;
      wcb_write  <= 2'b00;
    end else begin
      for (int m = 0; m < 2; m++) begin
        logic fill;
        logic drain;
        fill  = accept_any && (accept_odd == m[0]);
        drain = drain_go && !drain_zero && (drain_odd == m[0]);
        wcb_enable[m] <= fill || drain;
        wcb_write[m]  <= fill;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (accept_any && (accept_odd == m[0]))
        wcb_address[m] <= {accept_port, accept_line};
      else
        wcb_address[m] <= {drain_port, drain_line[drain_port]};
    end
    wcb_write_data <= task_data[accept_port];
  end

  sram_sp_64x256 u_wcb_even (
    .clk        (clk),
    .enable     (wcb_enable[0]),
    .write      (wcb_write[0]),
    .address    (wcb_address[0]),
    .write_data (wcb_write_data),
    .read_data  (wcb_even_data)
  );

  sram_sp_64x256 u_wcb_odd (
    .clk        (clk),
    .enable     (wcb_enable[1]),
    .write      (wcb_write[1]),
    .address    (wcb_address[1]),
    .write_data (wcb_write_data),
    .read_data  (wcb_odd_data)
  );

  // ==========================================================================
  // Spill queue
  // ==========================================================================

  // Tasks whose last AW has issued, tagged with the AW count of that line.
  // Write responses return in AW order, so the head's tag is always the
  // next one met, and the head leaves at its last response. A task without
  // groups is released from there, in the cycle after that response,
  // whatever the read back is doing. A task with groups moves on to the
  // read-back queue.
  logic [15:0][RECORD_BITS-1:0] queue_record;
  logic [15:0][7:0]             queue_tag;
  logic [15:0]                  queue_zero;
  logic [4:0]                   queue_write;
  logic [4:0]                   queue_read;
  logic [4:0]                   queue_read_next;
  logic [7:0]                   b_count_next;
  logic                         queue_valid;
  logic                         queue_due;
  logic                         queue_written;
  logic [RECORD_BITS-1:0]       queue_head_record;
  logic                         queue_head_zero;

  // Head and its match, one cycle ahead
  // Responses are counted from the registered handshake, and the head is
  // registered together with whether the next response is its last, so
  // l2_bvalid only reaches b_response and the release comes from flops. A
  // task pushed in this cycle is left out of the lookahead, which is safe
  // because its own last response reaches b_response two cycles later at
  // the earliest.
  assign queue_valid     = queue_write != queue_read;
  assign queue_written   = b_response && queue_due;
  assign queue_read_next = queue_read + 5'(queue_written);
  assign b_count_next    = b_count + 8'(b_response);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 5'd0;
      queue_read  <= 5'd0;
      queue_due   <= 1'b0;
    end else begin
      if (aw_handshake && aw_last_q)
        queue_write <= queue_write + 5'd1;
      queue_read <= queue_read_next;
      queue_due  <= (queue_write != queue_read_next)
                 && (queue_tag[queue_read_next[3:0]] == b_count_next + 8'd1);
    end
  end

  always_ff @(posedge clk) begin
    queue_head_record <= queue_record[queue_read_next[3:0]];
    queue_head_zero   <= queue_zero[queue_read_next[3:0]];
  end

  always_ff @(posedge clk) begin
    if (aw_handshake && aw_last_q) begin
      queue_record[queue_write[3:0]] <= aw_record_q;
      queue_tag[queue_write[3:0]]    <= aw_count + 8'd1;
      queue_zero[queue_write[3:0]]   <= aw_zero_q;
    end
  end

  assign release_valid  = queue_written && queue_head_zero;
  assign release_record = queue_head_record;

  // Read-back queue
  // Written tasks with groups, in the order of their last responses. The
  // free entry at the write pointer takes the spill queue's head in every
  // cycle, and a push only moves the pointer. The prefetch starts on the
  // push itself, so this queue adds no cycle ahead of a read back.
  logic [15:0][RECORD_BITS-1:0] readback_record;
  logic [4:0]                   readback_write;
  logic [4:0]                   readback_read;
  logic                         readback_valid;
  logic                         readback_full;
  logic                         readback_push;
  logic                         readback_pop;
  logic [RECORD_BITS-1:0]       head_record;

  assign readback_valid = readback_write != readback_read;
  assign readback_full  = (readback_write[3:0] == readback_read[3:0]) && (readback_write[4] != readback_read[4]);
  assign readback_push  = queue_written && !queue_head_zero;
  assign head_record    = readback_record[readback_read[3:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_write <= 5'd0;
      readback_read  <= 5'd0;
    end else begin
      if (readback_push)
        readback_write <= readback_write + 5'd1;
      if (readback_pop)
        readback_read <= readback_read + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!readback_full)
      readback_record[readback_write[3:0]] <= queue_head_record;
  end

  // Neither queue overflows, the lookahead matches the head, and a head
  // leaves at its last response
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(aw_handshake && aw_last_q && (queue_write - queue_read) == 5'd16));
      assert (!(readback_push && readback_full));
      if (b_response) begin
        assert (queue_due == (queue_valid && (queue_tag[queue_read[3:0]] == b_count + 8'd1)));
        assert (!queue_due || (queue_head_record == queue_record[queue_read[3:0]]
                            && queue_head_zero == queue_zero[queue_read[3:0]]));
      end
      assert (!(queue_valid && (8'(b_count - queue_tag[queue_read[3:0]]) < 8'd128)));
    end
  end

  // ==========================================================================
  // Prefetch
  // ==========================================================================

  typedef enum logic [2:0] {
    FETCH_IDLE,
    FETCH_RECORD,
    FETCH_DATA,
    FETCH_RESERVE,
    FETCH_ISSUE
  } fetch_state_t;

  fetch_state_t            fetch_state;
  logic [BASE_BITS-1:0]    fetch_base;
  logic [RECORD_BITS-1:0]  fetch_record;
  logic [2:0]              fetch_lines;
  logic                    fetch_single;
  logic [2:0]              fetch_line;
  logic                    ar_valid_q;
  logic                    ar_load;
  logic [5:0]              reads_outstanding;
  logic [6:0]              stage_free;
  logic [6:0]              stage_freed;
  logic                    r_handshake;
  logic                    r_line_done;
  logic                    staged_full;
  logic                    staged_push;

  assign rec_rd_req  = fetch_state == FETCH_RECORD;
  assign rec_rd_addr = head_record;

  assign ar_load = (fetch_state == FETCH_ISSUE)
                && (!ar_valid_q || l2_arready)
                && (reads_outstanding < 6'(READS_LIMIT));

  assign staged_push = (fetch_state == FETCH_RESERVE)
                    && (stage_free >= 7'(fetch_lines) + 7'd1)
                    && !staged_full;

  // A task leaves the read-back queue when its staging space is reserved
  assign readback_pop = staged_push;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_state   <= FETCH_IDLE;
      ar_valid_q    <= 1'b0;
      spill_done    <= 1'b0;
    end else begin
      spill_done    <= readback_pop;
      case (fetch_state)
        FETCH_IDLE: begin
          if (readback_valid || readback_push)
            fetch_state <= FETCH_RECORD;
        end
        FETCH_RECORD: begin
          if (rec_rd_gnt)
            fetch_state <= FETCH_DATA;
        end
        FETCH_DATA: begin
          fetch_state <= FETCH_RESERVE;
        end
        FETCH_RESERVE: begin
          if (staged_push)
            fetch_state <= FETCH_ISSUE;
        end
        FETCH_ISSUE: begin
          if (ar_load && fetch_line == fetch_lines)
            fetch_state <= FETCH_IDLE;
        end
        default: begin
          fetch_state <= FETCH_IDLE;
        end
      endcase
      if (ar_load)
        ar_valid_q <= 1'b1;
      else if (l2_arready)
        ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_state == FETCH_DATA) begin
      fetch_record <= head_record;
      fetch_base   <= rec_rd_data[REC_BASE_LSB +: BASE_BITS];
      fetch_lines  <= rec_rd_data[REC_BEATS_LSB + 1 +: 3];
      fetch_single <= !rec_rd_data[REC_BEATS_LSB];
    end
    if (staged_push)
      fetch_line <= 3'd0;
    else if (ar_load)
      fetch_line <= fetch_line + 3'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      l2_araddr <= 40'd0;
    else if (ar_load)
      l2_araddr <= {fetch_base, fetch_record, fetch_line, 6'd0};
  end

  assign l2_arvalid = ar_valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads_outstanding <= 6'd0;
      stage_free        <= 7'(STAGE_LINES);
    end else begin
      reads_outstanding <= reads_outstanding + 6'(ar_load) - 6'(r_line_done);
      stage_free        <= stage_free - (staged_push ? 7'(fetch_lines) + 7'd1 : 7'd0) + stage_freed;
    end
  end

  // ==========================================================================
  // Read data landing
  // ==========================================================================

  // Tasks with reads in flight, in issue order
  logic [7:0][RECORD_BITS-1:0] staged_record;
  logic [7:0][2:0]             staged_lines;
  logic [7:0]                  staged_single;
  logic [3:0]                  staged_write;
  logic [3:0]                  staged_read;
  logic [2:0]                  land_line;
  logic                        land_odd;
  logic [5:0]                  land_slot;
  logic                        land_last_line;
  logic                        land_discard;
  logic                        land_final;
  logic                        rready_q;

  assign staged_full    = (staged_write[2:0] == staged_read[2:0]) && (staged_write[3] != staged_read[3]);
  assign r_handshake    = l2_rvalid && rready_q;
  assign r_line_done    = r_handshake && land_odd;
  assign land_last_line = land_line == staged_lines[staged_read[2:0]];
  assign land_discard   = land_odd && land_last_line && staged_single[staged_read[2:0]];
  assign land_final     = land_last_line && land_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_write <= 4'd0;
      staged_read  <= 4'd0;
      land_line    <= 3'd0;
      land_odd     <= 1'b0;
      land_slot    <= 6'd0;
    end else begin
      if (staged_push)
        staged_write <= staged_write + 4'd1;
      if (r_handshake) begin
        land_odd <= !land_odd;
        if (land_odd) begin
          land_slot <= land_slot + 6'd1;
          if (land_last_line) begin
            land_line   <= 3'd0;
            staged_read <= staged_read + 4'd1;
          end else begin
            land_line <= land_line + 3'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (staged_push) begin
      staged_record[staged_write[2:0]] <= fetch_record;
      staged_lines[staged_write[2:0]]  <= fetch_lines;
      staged_single[staged_write[2:0]] <= fetch_single;
    end
  end

  // R beats wait in a two-entry buffer for their staging macro. The unused
  // second beat of a task's last line passes the buffer without a write, so
  // the task enters the launch order after its last R beat and not before.
  logic [1:0][255:0]            rbuf_data;
  logic [1:0]                   rbuf_odd;
  logic [1:0][5:0]              rbuf_slot;
  logic [1:0]                   rbuf_final;
  logic [1:0]                   rbuf_discard;
  logic [1:0][RECORD_BITS-1:0]  rbuf_record;
  logic [1:0]                   rbuf_write;
  logic [1:0]                   rbuf_read;
  logic                         rbuf_push;
  logic                         rbuf_pop;
  logic [1:0]                   rbuf_count_next;
  logic                         rbuf_valid;

  assign rbuf_push       = r_handshake;
  assign rbuf_valid      = rbuf_write != rbuf_read;
  assign rbuf_count_next = 2'(rbuf_write - rbuf_read) + 2'(rbuf_push) - 2'(rbuf_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rbuf_write <= 2'd0;
      rbuf_read  <= 2'd0;
      rready_q   <= 1'b0;
    end else begin
      if (rbuf_push)
        rbuf_write <= rbuf_write + 2'd1;
      if (rbuf_pop)
        rbuf_read <= rbuf_read + 2'd1;
      rready_q <= rbuf_count_next < 2'd2;
    end
  end

  // The free entry at the write pointer takes the R channel in every cycle
  // in which rready is high, and the handshake only moves the pointer. This
  // keeps l2_rvalid off the enables of the 512 data flops.
  always_ff @(posedge clk) begin
    if (rready_q) begin
      rbuf_data[rbuf_write[0]]    <= l2_rdata;
      rbuf_odd[rbuf_write[0]]     <= land_odd;
      rbuf_slot[rbuf_write[0]]    <= land_slot;
      rbuf_final[rbuf_write[0]]   <= land_final;
      rbuf_discard[rbuf_write[0]] <= land_discard;
      rbuf_record[rbuf_write[0]]  <= staged_record[staged_read[2:0]];
    end
  end

  assign l2_rready = rready_q & rst_n;

  // ==========================================================================
  // Staging buffer
  // ==========================================================================

  logic [5:0]             stage_line;
  logic                   stage_odd;
  logic [5:0]             stage_start;
  logic                   rbuf_head_odd;
  logic                   rbuf_head_discard;
  logic [1:0]             stage_enable;
  logic [1:0]             stage_write;
  logic [1:0][5:0]        stage_address;
  logic [255:0]           stage_write_data;
  logic                   stage_pipe1_valid;
  logic                   stage_pipe1_odd;
  logic                   stage_pipe2_valid;
  logic                   stage_pipe2_odd;
  logic [255:0]           stage_even_data;
  logic [255:0]           stage_odd_data;

  // The expander's lockstep read always wins; an R beat waits for its macro
  assign rbuf_head_odd     = rbuf_odd[rbuf_read[0]];
  assign rbuf_head_discard = rbuf_discard[rbuf_read[0]];
  assign rbuf_pop          = rbuf_valid && (rbuf_head_discard || !(stage_rd_valid && (stage_odd == rbuf_head_odd)));
  assign stage_freed       = stage_rd_valid && stage_rd_last ? 7'(6'(stage_line - stage_start)) + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_line        <= 6'd0;
      stage_odd         <= 1'b0;
      stage_start       <= 6'd0;
      stage_enable      <= 2'b00;
      stage_write       <= 2'b00;
      stage_pipe1_valid <= 1'b0;
      stage_pipe2_valid <= 1'b0;
      lq_staged_push    <= 1'b0;
    end else begin
      if (stage_rd_valid) begin
        if (stage_rd_last) begin
          stage_line  <= stage_line + 6'd1;
          stage_start <= stage_line + 6'd1;
          stage_odd   <= 1'b0;
        end else if (stage_odd) begin
          stage_line  <= stage_line + 6'd1;
          stage_odd   <= 1'b0;
        end else begin
          stage_odd   <= 1'b1;
        end
      end
      for (int m = 0; m < 2; m++) begin
        logic read;
        logic write;
        read  = stage_rd_valid && (stage_odd == m[0]);
        write = rbuf_pop && !rbuf_head_discard && (rbuf_head_odd == m[0]);
        stage_enable[m] <= read || write;
        stage_write[m]  <= write;
      end
      stage_pipe1_valid <= stage_rd_valid;
      stage_pipe2_valid <= stage_pipe1_valid;
      lq_staged_push    <= rbuf_pop && rbuf_final[rbuf_read[0]];
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (stage_rd_valid && (stage_odd == m[0]))
        stage_address[m] <= stage_line;
      else
        stage_address[m] <= rbuf_slot[rbuf_read[0]];
    end
    stage_write_data <= rbuf_data[rbuf_read[0]];
    lq_staged_record <= rbuf_record[rbuf_read[0]];
    stage_pipe1_odd  <= stage_odd;
    stage_pipe2_odd  <= stage_pipe1_odd;
    if (stage_pipe2_valid)
      stage_rd_data <= stage_pipe2_odd ? stage_odd_data : stage_even_data;
  end

  sram_sp_64x256 u_stage_even (
    .clk        (clk),
    .enable     (stage_enable[0]),
    .write      (stage_write[0]),
    .address    (stage_address[0]),
    .write_data (stage_write_data),
    .read_data  (stage_even_data)
  );

  sram_sp_64x256 u_stage_odd (
    .clk        (clk),
    .enable     (stage_enable[1]),
    .write      (stage_write[1]),
    .address    (stage_address[1]),
    .write_data (stage_write_data),
    .read_data  (stage_odd_data)
  );

  // ==========================================================================
  // Counter events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_line_written <= 1'b0;
      evt_line_read    <= 1'b0;
      evt_axi_errors   <= 2'd0;
    end else begin
      evt_line_written <= w_pop && l2_wlast;
      evt_line_read    <= r_handshake && l2_rlast;
      evt_axi_errors   <= 2'(b_handshake && l2_bresp[1]) + 2'(r_handshake && l2_rresp[1]);
    end
  end

endmodule
