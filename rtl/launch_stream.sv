// ============================================================================
// launch_stream.sv : per-port launch stream with one waiting task
// ============================================================================

module launch_stream
  import launch_pkg::*;
#(
  parameter int BANK_GROUPS = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // dispatch from the head register
  input  logic         dispatch,
  input  logic         dispatch_staged,
  input  stream_task_t dispatch_task,
  input  logic         staged_finish,

  // bank read request
  input  logic         credit_ok,
  input  logic         grant,
  input  logic         head_grant,
  output logic         request_valid,
  output logic         request_read,
  output logic         request_first,
  output logic [1:0]   request_group,
  output logic [7:0]   request_row,

  // issued transfer
  output logic         issue,
  output transfer_t    transfer,

  output logic         next_free,
  output logic         idle
);

  logic                  current_valid;
  logic                  current_staged;
  stream_task_t          current_task;
  logic [INDEX_BITS-1:0] current_index;
  logic                  current_read;
  logic                  current_first;
  logic                  current_last;
  logic [1:0]            current_group;
  logic [7:0]            current_row;
  logic                  waiting_valid;
  logic                  waiting_staged;
  stream_task_t          waiting_task;

  stream_task_t          active_task;
  logic [INDEX_BITS-1:0] active_index;
  logic [INDEX_BITS:0]   following_index;
  logic                  following_read;
  logic                  following_last;
  logic [9:0]            following_location;
  logic [9:0]            dispatch_location;
  logic [9:0]            waiting_location;
  logic                  last;
  logic                  finish;
  logic                  keep;
  logic                  promote;
  logic                  refill;
  logic                  start;
  logic                  advance;
  logic                  current_slot;
  stream_task_t [1:0]    task_slot;
  logic                  take_start;
  stream_task_t          start_task;
  logic [9:0]            start_location;

  // ==========================================================================
  // Beat location
  // ==========================================================================

  // Returns {group, row} of a payload beat of the task
  function automatic logic [9:0] beat_location(input logic [3:0][7:0] rows,
                                               input logic [3:0][1:0] row_groups,
                                               input logic [3:0]      beat);
    logic [1:0] chunk;
    logic [2:0] sum;
    logic [1:0] group;
    logic [7:0] row;
    chunk = beat[3:2];
    sum   = {1'b0, row_groups[chunk]} + {1'b0, beat[1:0]};
    group = sum[1:0];
    row   = rows[chunk];
    if (BANK_GROUPS == 4) begin
      group = beat[1:0];
    end else if (sum >= 3'(BANK_GROUPS)) begin
      group = 2'(sum - 3'(BANK_GROUPS));
      row   = row + 8'd1;
    end
    return {group, row};
  endfunction

  // ==========================================================================
  // Request
  // ==========================================================================

  // Requests come from registers only. An idle stream issues the first read
  // of a dispatched task through the arbiter's head request instead.
  assign active_task  = current_valid ? current_task : dispatch_task;
  assign active_index = current_valid ? current_index : '0;

  assign dispatch_location = beat_location(dispatch_task.rows, dispatch_task.row_groups, 4'd0);

  assign request_valid = credit_ok && current_valid && !current_staged;
  assign request_read  = current_read;
  assign request_first = current_first;
  assign request_group = current_group;
  assign request_row   = current_row;

  assign issue = current_valid ? request_valid && (!current_read || grant) : head_grant;

  // ==========================================================================
  // Transfer
  // ==========================================================================

  // Last flags are kept with the pending transfer to keep finish shallow
  assign last = current_valid ? current_last : (dispatch_task.final_index == '0);

  assign transfer.staged      = 1'b0;
  assign transfer.record      = active_task.record;
  assign transfer.group       = {active_index, active_task.first_group};
  assign transfer.group_valid = {1'b0, active_index} < active_task.groups;
  assign transfer.beat        = active_index[3:0];
  assign transfer.beat_valid  = active_index <= {2'd0, active_task.beats};
  assign transfer.last        = last;
  assign transfer.slot        = active_task.slot;

  // ==========================================================================
  // Next transfer
  // ==========================================================================

  assign following_index    = {1'b0, active_index} + 7'd1;
  assign following_read     = following_index <= {3'd0, active_task.beats};
  assign following_last     = following_index[INDEX_BITS-1:0] == active_task.final_index;
  assign following_location = beat_location(active_task.rows, active_task.row_groups, following_index[3:0]);
  assign waiting_location   = beat_location(waiting_task.rows, waiting_task.row_groups, 4'd0);

  assign finish = current_valid
                ? (current_staged ? staged_finish : issue && last)
                : issue && last;

  // ==========================================================================
  // Task slots
  // ==========================================================================

  assign keep    = current_valid && !finish;
  assign promote = current_valid && finish && waiting_valid;
  assign refill  = current_valid && finish && !waiting_valid && dispatch;
  assign start   = !current_valid && dispatch && !(issue && last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid  <= 1'b0;
      current_staged <= 1'b0;
      waiting_valid  <= 1'b0;
      waiting_staged <= 1'b0;
    end else if (keep) begin
      if (dispatch || dispatch_staged) begin
        waiting_valid  <= 1'b1;
        waiting_staged <= dispatch_staged;
      end
    end else if (promote) begin
      current_staged <= waiting_staged;
      waiting_valid  <= 1'b0;
    end else if (refill || start) begin
      current_valid  <= 1'b1;
      current_staged <= 1'b0;
    end else if (dispatch_staged) begin
      current_valid  <= 1'b1;
      current_staged <= 1'b1;
    end else begin
      current_valid  <= 1'b0;
      current_staged <= 1'b0;
    end
  end

  // Task slots
  // The current and the waiting task sit in two slots named by a pointer.
  // A free slot takes the head task in every cycle, and a finishing stream
  // only flips the pointer, which keeps dispatch and the bank grant off the
  // enables of the wide task fields.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_slot <= 1'b0;
    end else if (current_valid && finish) begin
      current_slot <= !current_slot;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_task_slot
    logic slot_free;

    assign slot_free = (current_slot == 1'(k)) ? !current_valid : !waiting_valid;

    always_ff @(posedge clk) begin
      if (slot_free) begin
        task_slot[k] <= dispatch_task;
      end
    end
  end

  assign current_task = task_slot[current_slot];
  assign waiting_task = task_slot[!current_slot];

  // Location of the next transfer
  // The start of the next task is selected from registers, so issue only
  // picks between it, the following transfer and the held one.

  assign start_task     = waiting_valid ? waiting_task : dispatch_task;
  assign start_location = waiting_valid ? waiting_location : dispatch_location;
  assign advance        = !current_valid || issue || (current_staged && staged_finish);
  assign take_start     = current_valid ? (current_staged || current_last) : !issue;

  always_ff @(posedge clk) begin
    if (advance) begin
      if (take_start) begin
        current_index <= '0;
        current_first <= 1'b1;
        current_last  <= start_task.final_index == '0;
        current_read  <= 1'b1;
        current_group <= start_location[9:8];
        current_row   <= start_location[7:0];
      end else begin
        current_index <= following_index[INDEX_BITS-1:0];
        current_first <= 1'b0;
        current_last  <= following_last;
        current_read  <= following_read;
        current_group <= following_location[9:8];
        current_row   <= following_location[7:0];
      end
    end
  end

  assign next_free = !waiting_valid;
  assign idle      = !current_valid && !waiting_valid;

  // Dispatch only into a free slot, and a staged task only into an idle stream
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((dispatch || dispatch_staged) && waiting_valid));
      assert (!(dispatch && dispatch_staged));
      assert (!(dispatch_staged && current_valid));
      assert (!(staged_finish && !(current_valid && current_staged)));
      assert (!(head_grant && (current_valid || !dispatch)));
    end
  end

endmodule
