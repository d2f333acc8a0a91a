// ============================================================================
// release_table.sv : launched tasks awaiting their last transfers
// ============================================================================

module release_table
  import launch_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  // allocation at dispatch
  input  logic                      allocate,
  input  logic [6:0]                allocate_record,
  input  logic [2:0]                allocate_chunk_count,
  input  logic [3:0][7:0]           allocate_chunks,
  input  logic [3:0]                allocate_receive,
  output logic                      free_available,
  output logic [SLOT_BITS-1:0]      free_slot,

  // last transfers accepted per port
  input  logic [3:0]                accept_last,
  input  logic [3:0][SLOT_BITS-1:0] accept_slot,

  // release
  output logic                      rel_valid,
  output logic [6:0]                rel_record,
  output logic [2:0]                rel_chunk_count,
  output logic [3:0][7:0]           rel_chunks
);

  logic [SLOTS-1:0]           valid;
  logic [SLOTS-1:0]           valid_next;
  logic [SLOTS-1:0][3:0]      remaining;
  logic [6:0]                 record      [SLOTS];
  logic [2:0]                 chunk_count [SLOTS];
  logic [3:0][7:0]            chunks      [SLOTS];

  logic [SLOTS-1:0]           done;
  logic [SLOTS-1:0]           release_select;
  logic [SLOTS-1:0]           allocate_select;

  // ==========================================================================
  // Free slot
  // ==========================================================================

  always_comb begin
    free_slot       = '0;
    allocate_select = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!valid[k]) begin
        free_slot       = SLOT_BITS'(k);
        allocate_select = '0;
        allocate_select[k] = allocate;
      end
    end
  end


  // ==========================================================================
  // Release
  // ==========================================================================

  // One release a cycle, lowest slot first. The choice is made a cycle
  // ahead from the next state of the slots and registered, so the release
  // outputs start from a one-hot register.
  logic [SLOTS-1:0][3:0]      remaining_next;
  logic [SLOTS-1:0]           release_next;

  always_comb begin
    logic found;
    found        = 1'b0;
    release_next = '0;
    for (int k = 0; k < SLOTS; k++) begin
      done[k] = valid_next[k] && (remaining_next[k] == 4'd0);
      if (done[k] && !found) begin
        release_next[k] = 1'b1;
        found           = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_select <= '0;
    end else begin
      release_select <= release_next;
    end
  end

  always_comb begin
    rel_valid       = |release_select;
    rel_record      = '0;
    rel_chunk_count = '0;
    rel_chunks      = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (release_select[k]) begin
        rel_record      = rel_record | record[k];
        rel_chunk_count = rel_chunk_count | chunk_count[k];
        rel_chunks      = rel_chunks | chunks[k];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Free entries are counted ahead so that dispatch starts from a register
  always_comb begin
    valid_next = valid;
    for (int k = 0; k < SLOTS; k++) begin
      if (allocate_select[k]) begin
        valid_next[k] = 1'b1;
      end else if (release_select[k]) begin
        valid_next[k] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_available <= 1'b1;
    end else begin
      free_available <= !(&valid_next);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_next;
    end
  end

  for (genvar k = 0; k < SLOTS; k++) begin : g_slot
    logic [3:0] finished;

    // Ports that accept their last transfer of this task
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign finished[p] = accept_last[p] && (accept_slot[p] == SLOT_BITS'(k));
    end

    assign remaining_next[k] = allocate_select[k] ? allocate_receive : remaining[k] & ~finished;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        remaining[k] <= '0;
      end else begin
        remaining[k] <= remaining_next[k];
      end
    end

    always_ff @(posedge clk) begin
      if (allocate_select[k]) begin
        record[k]      <= allocate_record;
        chunk_count[k] <= allocate_chunk_count;
        chunks[k]      <= allocate_chunks;
      end
    end

    // A port finishes a task only once, and only a live one
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((finished & ~(valid[k] ? remaining[k] : 4'd0)) == 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !free_available));
      assert (!(allocate && allocate_receive == 4'd0));
    end
  end

endmodule
