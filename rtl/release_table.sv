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

  // releases, one lane per launch port
  output logic [3:0]                rel_valid,
  output logic [3:0][6:0]           rel_record,
  output logic [4:0]                rel_chunk_total,

  // released chunks into the free vector, one slot a cycle
  output logic                      drain_valid,
  output logic [2:0]                drain_chunk_count,
  output logic [3:0][7:0]           drain_chunks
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
  logic [SLOTS-1:0]           draining;
  logic [SLOTS-1:0]           draining_next;
  logic [SLOTS-1:0]           drain_select;
  logic [SLOTS-1:0]           drain_next;
  logic [SLOTS-1:0]           has_chunks;

  // ==========================================================================
  // Free slot
  // ==========================================================================

  always_comb begin
    free_slot       = '0;
    allocate_select = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (!valid[k] && !draining[k]) begin
        free_slot       = SLOT_BITS'(k);
        allocate_select = '0;
        allocate_select[k] = allocate;
      end
    end
  end


  // ==========================================================================
  // Release
  // ==========================================================================

  // Every slot finished in a cycle is released in the next one, however
  // many finish together. The lanes below carry the records and chunk
  // counts to the allocator, and the slots then drain their chunks into the
  // free vector one a cycle.
  logic [SLOTS-1:0][3:0]      remaining_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++)
      done[k] = valid_next[k] && (remaining_next[k] == 4'd0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_select <= '0;
    end else begin
      release_select <= done;
    end
  end

  // Release lanes
  // Lane p carries the task that port p finishes with its last transfer. A
  // task finished by several ports in one cycle goes to the lowest of them,
  // so every released slot has exactly one lane. The fields are read with
  // accept_slot, which comes from registers, so accept_last passes no more
  // gates to the lane flag than to done, and the allocator takes every
  // release field straight from a flop.
  logic [3:0]                 lane_release;
  logic [3:0]                 lane_release_next;
  logic [3:0][6:0]            lane_record;
  logic [3:0][2:0]            lane_chunk_count;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] outstanding;
      outstanding          = remaining[accept_slot[p]];
      lane_release_next[p] = accept_last[p];
      for (int q = 0; q < 4; q++) begin
        if (accept_slot[q] == accept_slot[p]) begin
          outstanding[q] = outstanding[q] && !accept_last[q];
          if (q < p)
            lane_release_next[p] = lane_release_next[p] && !accept_last[q];
        end
      end
      lane_release_next[p] = lane_release_next[p] && (outstanding == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_release <= '0;
    end else begin
      lane_release <= lane_release_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      lane_record[p]      <= record[accept_slot[p]];
      lane_chunk_count[p] <= chunk_count[accept_slot[p]];
    end
  end

  assign rel_valid  = lane_release;
  assign rel_record = lane_record;

  // Chunk total of the released lanes
  always_comb begin
    rel_chunk_total = '0;
    for (int p = 0; p < 4; p++) begin
      if (lane_release[p])
        rel_chunk_total = rel_chunk_total + 5'(lane_chunk_count[p]);
    end
  end

  // Chunk drain
  // A released slot with chunks drains them into the allocator's free
  // vector, one slot a cycle, and is free again once drained. Slots already
  // waiting go first, lowest first, so that the late accept_last reaches the
  // choice through one priority search and a multiplexer. A slot released
  // alone drains in the cycle of its release.
  // The choice is registered, so the drain outputs start from a one-hot
  // register.
  logic [SLOTS-1:0]           waiting;
  logic [SLOTS-1:0]           arriving;
  logic [SLOTS-1:0]           waiting_first;
  logic [SLOTS-1:0]           arriving_first;

  assign waiting  = draining & ~drain_select;
  assign arriving = done & has_chunks;

  always_comb begin
    logic waiting_found;
    logic arriving_found;
    waiting_found  = 1'b0;
    arriving_found = 1'b0;
    waiting_first  = '0;
    arriving_first = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (waiting[k] && !waiting_found) begin
        waiting_first[k] = 1'b1;
        waiting_found    = 1'b1;
      end
      if (arriving[k] && !arriving_found) begin
        arriving_first[k] = 1'b1;
        arriving_found    = 1'b1;
      end
    end
  end

  assign draining_next = waiting | arriving;
  assign drain_next    = (waiting != '0) ? waiting_first : arriving_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining     <= '0;
      drain_select <= '0;
    end else begin
      draining     <= draining_next;
      drain_select <= drain_next;
    end
  end

  always_comb begin
    drain_valid       = |drain_select;
    drain_chunk_count = '0;
    drain_chunks      = '0;
    for (int k = 0; k < SLOTS; k++) begin
      if (drain_select[k]) begin
        drain_chunk_count = drain_chunk_count | chunk_count[k];
        drain_chunks      = drain_chunks | chunks[k];
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Free entries are counted ahead so that dispatch starts from a register.
  // A slot that finishes now stays valid into the next cycle, so the count
  // needs no term from accept_last.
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
      free_available <= !(&(valid_next | waiting));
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
    logic [3:0] carried;

    // Ports that accept their last transfer of this task
    for (genvar p = 0; p < 4; p++) begin : g_port
      assign finished[p] = accept_last[p] && (accept_slot[p] == SLOT_BITS'(k));
      assign carried[p]  = rel_valid[p] && (rel_record[p] == record[k]);
    end

    assign remaining_next[k] = allocate_select[k] ? allocate_receive : remaining[k] & ~finished;
    assign has_chunks[k]     = chunk_count[k] != 3'd0;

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

    // A released slot reaches the allocator on exactly one lane. Live
    // slots hold distinct records, so the record names the slot.
    always_ff @(posedge clk) begin
      if (rst_n) begin
        if (valid[k])
          assert ($countones(carried) == (release_select[k] ? 1 : 0));
        assert (!(release_select[k] && !valid[k]));
        assert (!(draining[k] && valid[k] && !release_select[k]));
        assert (!(drain_select[k] && !draining[k]));
      end
    end
  end

  // Chunks of the slots released in this cycle, read by the assertion below
  logic [4:0] slot_sum;
  always_comb begin
    slot_sum = 5'd0;
    for (int k = 0; k < SLOTS; k++)
      slot_sum += release_select[k] ? 5'(chunk_count[k]) : 5'd0;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(allocate && !free_available));
      assert (!(allocate && allocate_receive == 4'd0));
      assert ($countones(rel_valid) == $countones(release_select));
      assert (rel_chunk_total == slot_sum);
    end
  end

endmodule
