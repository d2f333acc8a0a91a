// ============================================================================
// staged_stream.sv : lockstep stream of a staged task
// ============================================================================

module staged_stream
  import launch_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // dispatch from the head register
  input  logic                       dispatch,
  input  logic [6:0]                 head_record,
  input  logic [3:0]                 head_beats,
  input  logic [3:0]                 head_receive,
  input  logic [3:0][COUNT_BITS-1:0] head_groups,
  input  logic [3:0][INDEX_BITS-1:0] head_final_index,
  input  logic [3:0][1:0]            head_first_group,
  input  logic [SLOT_BITS-1:0]       slot,
  output logic                       idle,

  // per-port transfers
  input  logic [3:0]                 credit_ok,
  output logic [3:0]                 issue,
  output transfer_t [3:0]            transfer,
  output logic [3:0]                 finish,

  // staging buffer reads
  output logic                       stage_rd_valid,
  output logic                       stage_rd_last
);

  logic                             valid;
  logic [6:0]                       record;
  logic [3:0]                       beats;
  logic [3:0][COUNT_BITS-1:0]       groups;
  logic [3:0][INDEX_BITS-1:0]       final_index;
  logic [3:0][1:0]                  first_group;
  logic [SLOT_BITS-1:0]             task_slot;
  logic [INDEX_BITS-1:0]            index;

  logic [3:0]                       active;
  logic                             payload;
  logic                             advance;
  logic [3:0]                       final_transfer;

  // ==========================================================================
  // Lockstep issue
  // ==========================================================================

  // Every receiving port still in its stream takes the transfer together
  for (genvar p = 0; p < 4; p++) begin : g_final
    assign final_transfer[p] = index == final_index[p];
  end

  assign advance = valid && ((active & ~credit_ok) == 4'd0);
  assign issue   = advance ? active : 4'd0;

  assign stage_rd_valid = advance && payload;
  assign stage_rd_last  = advance && (index == {2'd0, beats});

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign transfer[p].staged      = 1'b1;
    assign transfer[p].record      = record;
    assign transfer[p].group       = {index, first_group[p]};
    assign transfer[p].group_valid = {1'b0, index} < groups[p];
    assign transfer[p].beat        = index[3:0];
    assign transfer[p].beat_valid  = payload;
    assign transfer[p].last        = final_transfer[p];
    assign transfer[p].slot        = task_slot;
    assign finish[p]               = issue[p] && final_transfer[p];
  end

  // ==========================================================================
  // Task state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else if (dispatch) begin
      valid <= 1'b1;
    end else if (advance) begin
      valid <= (active & ~final_transfer) != 4'd0;
    end
  end

  // Ports still streaming, and whether a payload beat remains
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active  <= '0;
      payload <= 1'b0;
    end else if (dispatch) begin
      active  <= head_receive;
      payload <= 1'b1;
    end else if (advance) begin
      active  <= active & ~final_transfer;
      payload <= payload && (index != {2'd0, beats});
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch) begin
      record      <= head_record;
      beats       <= head_beats;
      groups      <= head_groups;
      final_index <= head_final_index;
      first_group <= head_first_group;
      task_slot   <= slot;
      index       <= '0;
    end else if (advance) begin
      index <= index + 1'b1;
    end
  end

  assign idle = !valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(dispatch && valid));
    end
  end

endmodule
