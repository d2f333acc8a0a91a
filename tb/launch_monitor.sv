// ============================================================================
// launch_monitor.sv : shader-core side of one launch port, with scoreboard
// ============================================================================

`timescale 1ns/1ps

module launch_monitor
  import athabasca_tb_pkg::*;
#(
  parameter int CORE = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reset_window,
  output logic         ready,
  input  logic         valid,
  input  logic [255:0] data,
  input  logic [6:0]   task_index,
  input  logic [7:0]   group,
  input  logic         group_valid,
  input  logic [3:0]   beat,
  input  logic         beat_valid,
  input  logic         last
);

  typedef struct packed {
    logic [255:0] data;
    logic [6:0]   task_index;
    logic [7:0]   group;
    logic         group_valid;
    logic [3:0]   beat;
    logic         beat_valid;
    logic         last;
  } transfer_t;

  transfer_t now;

  bit     open;
  bit     broken;
  int     serial;
  int     index;
  int     total;
  int     start;
  longint pending_start;
  int     resets_seen;
  int     burst_left;

  initial begin
    ready = 1'b0;
    open = 0;
    broken = 0;
    serial = 0;
    index = 0;
    total = 0;
    start = 0;
    pending_start = -1;
    resets_seen = 0;
    burst_left = 0;
  end

  assign now = '{data: data, task_index: task_index, group: group, group_valid: group_valid,
                 beat: beat, beat_valid: beat_valid, last: last};

  // ==========================================================================
  // Port protocol
  // ==========================================================================

  stalled_transfer_held : assert property (@(posedge clk) disable iff (reset_window || !checks_on)
      (valid && !ready) |=> (valid && $stable(now)))
    else fail($sformatf("core %0d: transfer changed or withdrawn while launch%0d_ready was low", CORE, CORE));

  // Fields other than valid may hold in the cycle in which rst_n falls
  bit reset_fell;

  always @(negedge rst_n)
    reset_fell = 1;

  always @(posedge clk) begin
    if (checks_on && !reset_fell && !valid && now != '0)
      fail($sformatf("core %0d: launch outputs not zero while valid is low", CORE));
    reset_fell = 0;
  end

  // ==========================================================================
  // Stream checks
  // ==========================================================================

  function automatic void check_field(bit ok, string what);
    if (!ok)
      fail($sformatf("core %0d task %0d transfer %0d: %s (data[39:0] %h task %0d group %0d/%0b beat %0d/%0b last %0b)",
                     CORE, serial, index, what, data[39:0], task_index, group, group_valid, beat, beat_valid, last));
  endfunction

  function automatic void open_stream();
    serial = data[31:0];
    broken = 0;
    index = 0;
    total = 0;
    if (!beat_valid || beat != 0) begin
      fail($sformatf("core %0d: a stream does not begin with payload beat 0", CORE));
      broken = 1;
      return;
    end
    if (!tasks.exists(serial) || !tasks[serial].accepted || tasks[serial].epoch != epoch) begin
      fail($sformatf("core %0d: stream of a task that was not accepted since the last core reset (data[39:0] %h)", CORE, data[39:0]));
      broken = 1;
      return;
    end
    if (!tasks[serial].complete || tasks[serial].t_complete >= cycle)
      fail($sformatf("core %0d: task %0d launched before its last beat was accepted", CORE, serial));
    if (tasks[serial].groups == 0) begin
      fail($sformatf("core %0d: task %0d has no mesh groups but was launched", CORE, serial));
      broken = 1;
      return;
    end
    if (tasks[serial].started[CORE]) begin
      fail($sformatf("core %0d: task %0d launched to this core a second time", CORE, serial));
      broken = 1;
      return;
    end
    if (!group_valid || group > 3) begin
      fail($sformatf("core %0d: task %0d stream opens without the core's first descriptor (group %0d/%0b)", CORE, serial, group, group_valid));
      broken = 1;
      return;
    end
    start = (CORE - group + 4) % 4;
    if (tasks[serial].start_core >= 0 && tasks[serial].start_core != start)
      fail($sformatf("core %0d: task %0d dealt from core %0d here, from core %0d on another core", CORE, serial, start, tasks[serial].start_core));
    if (tasks[serial].start_core < 0)
      tasks[serial].start_core = start;
    start = tasks[serial].start_core;
    claim_record(serial, task_index, $sformatf("core %0d", CORE));
    total = transfers_for_core(serial, CORE);
    tasks[serial].started[CORE] = 1;
    tasks[serial].position[CORE] = core_order[CORE].size();
    tasks[serial].t_start[CORE] = pending_start;
    core_order[CORE].push_back(serial);
  endfunction

  function automatic void check_transfer();
    int count;
    count = groups_for_core(tasks[serial].groups, start, CORE);
    check_field(index < total, "transfer beyond the end of the stream");
    check_field(beat_valid == (index <= tasks[serial].beats), "beat_valid");
    if (beat_valid) begin
      check_field(beat == 4'(index), "beat index");
      check_field(data == expected_beat(serial, index), "payload data");
      if (index == tasks[serial].beats && (tasks[serial].t_payload_end < 0 || cycle < tasks[serial].t_payload_end))
        tasks[serial].t_payload_end = cycle;
    end
    check_field(group_valid == (index < count), "group_valid");
    if (group_valid)
      check_field(group == 8'(((CORE - start + 4) % 4) + 4 * index), "group number");
    check_field(last == (index == total - 1), "last");
    check_field(task_index == 7'(tasks[serial].record), "record index");
  endfunction

  function automatic void check_model_transfer();
    model_transfer_t expect_now;
    int ordinal;
    if (model_expect[CORE].size() == 0) begin
      fail($sformatf("core %0d: transfer beyond the expected list (data[39:0] %h beat %0d group %0d last %0b)", CORE, data[39:0], beat, group, last));
      return;
    end
    expect_now = model_expect[CORE].pop_front();
    ordinal = expect_now.ordinal;
    if (beat_valid != expect_now.beat_valid || (beat_valid && beat != 4'(expect_now.beat))
        || group_valid != expect_now.group_valid || (group_valid && group != 8'(expect_now.group))
        || last != expect_now.last)
      fail($sformatf("core %0d model task %0d: got beat %0d/%0b group %0d/%0b last %0b, expected beat %0d/%0b group %0d/%0b last %0b",
                     CORE, ordinal, beat, beat_valid, group, group_valid, last,
                     expect_now.beat, expect_now.beat_valid, expect_now.group, expect_now.group_valid, expect_now.last));
    if (beat_valid && data != model_payload(tasks[model_serial[ordinal]].seed, beat))
      fail($sformatf("core %0d model task %0d beat %0d: payload data %h", CORE, ordinal, beat, data[63:0]));
    if (!model_record.exists(ordinal))
      model_record[ordinal] = task_index;
    else if (model_record[ordinal] != int'(task_index))
      fail($sformatf("core %0d model task %0d: record %0d, another core showed %0d", CORE, ordinal, task_index, model_record[ordinal]));
  endfunction

  function automatic void take_transfer();
    last_activity = cycle;
    if (group_valid)
      counts[COUNT_GROUPS]++;
    if (model_mode) begin
      check_model_transfer();
      return;
    end
    if (!open) begin
      open_stream();
      open = 1;
    end
    if (!broken) begin
      check_transfer();
      tasks[serial].taken[CORE]++;
    end
    index++;
    if (last) begin
      if (!broken) begin
        tasks[serial].done[CORE] = 1;
        tasks[serial].t_done[CORE] = cycle;
      end
      open = 0;
      pending_start = -1;
    end
  endfunction

  // ==========================================================================
  // Sampling and ready
  // ==========================================================================

  always @(posedge clk) begin
    if (checks_on) begin
      if (valid && !beat_valid && (data != '0 || beat != '0))
        fail($sformatf("core %0d: data or beat not zero while beat_valid is low", CORE));
      if (valid && !group_valid && group != '0)
        fail($sformatf("core %0d: group not zero while group_valid is low", CORE));
      if (!rst_n && valid)
        fail($sformatf("core %0d: launch%0d_valid high during the core reset", CORE, CORE));
    end

    if (!rst_n || resets_seen != reset_count) begin
      resets_seen = reset_count;
      open = 0;
      pending_start = -1;
    end else if (checks_on && valid) begin
      if (!open && pending_start < 0)
        pending_start = cycle;
      if (ready)
        take_transfer();
    end

    if (valid)
      core_valid_seen[CORE] = cycle;

    case (ready_mode[CORE])
      READY_ALWAYS: ready <= 1'b1;
      READY_NEVER:  ready <= 1'b0;
      READY_RANDOM: ready <= chance(ready_percent[CORE]);
      default: begin
        if (burst_left <= 0) begin
          ready <= !ready;
          burst_left = random_range(1, burst_max);
        end
        burst_left--;
      end
    endcase
  end

endmodule
