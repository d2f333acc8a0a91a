// ============================================================================
// allocator.sv : reservations, chunk and record free lists
// ============================================================================

module allocator
  import athabasca_pkg::*;
#(
  parameter int BANK_GROUPS = 4
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Configuration
  input  logic                           cfg_loaded,
  input  logic                           cfg_spill_enable,
  input  logic [8:0]                     cfg_watermark,
  input  logic [BASE_BITS-1:0]           cfg_spill_base,

  // Reservation requests
  input  logic [PORTS-1:0]               request,
  input  logic [PORTS-1:0][3:0]          header_beats,
  input  logic [PORTS-1:0][7:0]          header_groups,
  output logic [PORTS-1:0]               grant,
  output logic                           grant_spilled,
  output logic [RECORD_BITS-1:0]         grant_record,
  output logic [BASE_BITS-1:0]           grant_base,

  // Spill path state
  input  logic [PORTS-1:0]               spill_context_free,
  input  logic                           spill_done,

  // Chunk takes
  input  logic [PORTS-1:0]               take,
  input  logic                           take_last,
  output logic [CHUNK_BITS-1:0]          next_chunk,

  // Spilled record writes
  input  logic                           spill_record_request,
  input  logic [RECORD_BITS-1:0]         spill_record_address,
  input  logic [RECORD_WIDTH-1:0]        spill_record_data,
  output logic                           spill_record_grant,

  // Record writes and launch queue
  output logic                           rec_wr_en,
  output logic [RECORD_BITS-1:0]         rec_wr_addr,
  output logic [RECORD_WIDTH-1:0]        rec_wr_data,
  output logic                           lq_resident_push,
  output logic [RECORD_BITS-1:0]         lq_resident_record,

  // Releases, one lane per launch port
  input  logic [PORTS-1:0]                        rel_valid,
  input  logic [PORTS-1:0][RECORD_BITS-1:0]       rel_record,
  input  logic [4:0]                              rel_chunk_total,
  input  logic                                    drain_valid,
  input  logic [2:0]                              drain_chunk_count,
  input  logic [3:0][CHUNK_BITS-1:0]              drain_chunks,
  input  logic                           spill_release,
  input  logic [RECORD_BITS-1:0]         spill_release_record
);

  localparam int CHUNKS       = 64 * BANK_GROUPS;
  localparam int SPILL_TASKS  = 16;

  // Predecoded one-hot of a chunk index
  function automatic logic [CHUNKS-1:0] decode_chunk(input logic [7:0] index, input logic enable);
    logic [15:0]        high;
    logic [15:0]        low;
    logic [CHUNKS-1:0]  vector;
    high = '0;
    low  = '0;
    high[index[7:4]] = enable;
    low[index[3:0]]  = 1'b1;
    for (int i = 0; i < CHUNKS; i++)
      vector[i] = high[i / 16] & low[i % 16];
    return vector;
  endfunction

  // Predecoded one-hot of a record index
  function automatic logic [RECORDS-1:0] decode_record(input logic [6:0] index, input logic enable);
    logic [7:0]          high;
    logic [15:0]         low;
    logic [RECORDS-1:0]  vector;
    high = '0;
    low  = '0;
    high[index[6:4]] = enable;
    low[index[3:0]]  = 1'b1;
    for (int i = 0; i < RECORDS; i++)
      vector[i] = high[i / 16] & low[i % 16];
    return vector;
  endfunction

  // ==========================================================================
  // Reservation
  // ==========================================================================

  logic [CHUNKS-1:0]          chunk_free;
  logic [8:0]                 chunks_in_use;
  logic [8:0]                 chunks_in_use_next;
  logic [RECORDS-1:0]         record_free;
  logic [RECORD_BITS-1:0]     next_record;
  logic                       next_record_valid;
  logic [4:0]                 spill_tasks;
  logic [1:0]                 grant_pointer;

  logic [PORTS-1:0]           need_spill;
  logic [PORTS-1:0]           grantable;
  logic [PORTS-1:0]           eligible;
  logic [PORTS-1:0]           head;
  logic [1:0]                 head_index;
  logic                       head_found;
  logic [PORTS-1:0]           head_granted;
  logic [PORTS-1:0]           head_resident;
  logic                       grant_now;
  logic                       grant_now_spilled;
  logic                       thresholds_loaded;

  // Watermark thresholds
  // Indexed by need - 1. They follow the configuration one cycle late, and
  // grants wait for that cycle after each configuration load. A watermark
  // write lands several cycles before its APB access completes, so the lag
  // stays inside the window the specification leaves open.
  logic [3:0][8:0]            spill_threshold;
  logic [3:0]                 spill_always;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 4; n++) begin
      spill_threshold[n] <= cfg_watermark - 9'(n);
      spill_always[n]    <= cfg_watermark < 9'(n);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      thresholds_loaded <= 1'b0;
    end else begin
      thresholds_loaded <= cfg_loaded;
    end
  end

  // Fit and spill tests per chunk count, from registers only
  // A task of n + 1 chunks spills when chunks_in_use + n + 1 > WATERMARK,
  // that is chunks_in_use >= WATERMARK - n, and fits when
  // chunks_in_use <= CHUNKS - n - 1.
  logic [3:0]                 over_count;
  logic [3:0]                 fit_count;

  for (genvar n = 0; n < 4; n++) begin : g_count
    assign over_count[n] = spill_always[n] || (chunks_in_use >= spill_threshold[n]);
    assign fit_count[n]  = chunks_in_use <= 9'(CHUNKS - n - 1);
  end

  // Chunk count of each port as a one-hot, from the header register
  logic [PORTS-1:0][3:0]      need_select;

  for (genvar p = 0; p < PORTS; p++) begin : g_fit
    logic       fits;
    logic       spill_room;

    always_comb begin
      need_select[p] = '0;
      need_select[p][header_beats[p][3:2]] = 1'b1;
    end

    assign need_spill[p] = cfg_spill_enable && ((need_select[p] & over_count) != 4'd0);
    assign fits          = (need_select[p] & fit_count) != 4'd0;
    assign spill_room    = (spill_tasks < 5'(SPILL_TASKS)) && spill_context_free[p];
    assign grantable[p]  = next_record_valid && (need_spill[p] ? spill_room : fits);
  end

  // The pointer stays on a port that does not fit, and no other port is
  // granted meanwhile, so a large task cannot be starved by small ones.
  assign eligible = request & ~grant & {PORTS{thresholds_loaded}};

  ingress_pick u_grant_pick (
    .request (eligible),
    .pointer (grant_pointer),
    .grant   (head),
    .index   (head_index),
    .found   (head_found)
  );

  assign head_granted      = head & grantable;
  assign head_resident     = head_granted & ~need_spill;
  assign grant_now         = head_granted != '0;
  assign grant_now_spilled = (head & need_spill) != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant             <= '0;
      grant_spilled     <= 1'b0;
      grant_pointer     <= 2'd0;
    end else begin
      grant             <= head_granted;
      grant_spilled     <= grant_now_spilled;
      if (grant_now)
        grant_pointer <= head_index + 2'd1;
      else if (head_found)
        grant_pointer <= head_index;
    end
  end

  always_ff @(posedge clk) begin
    grant_record <= next_record;
    grant_base   <= cfg_spill_base;
  end

  // Spilled tasks held
  // A task is held from its grant until its read back starts, or until its
  // release when it has no mesh groups. A read back can start in the cycle
  // of another task's release, so both are taken from the count, in
  // parallel with the grant.
  logic [4:0]                 spill_tasks_kept;

  assign spill_tasks_kept = spill_tasks - 5'(spill_done) - 5'(spill_release);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_tasks <= 5'd0;
    end else if (grant_now && grant_now_spilled) begin
      spill_tasks <= spill_tasks_kept + 5'd1;
    end else begin
      spill_tasks <= spill_tasks_kept;
    end
  end

  // ==========================================================================
  // Task contexts and record writes
  // ==========================================================================

  logic [PORTS-1:0][RECORD_BITS-1:0]    port_record;
  logic [PORTS-1:0][2:0][CHUNK_BITS-1:0] port_chunks;
  logic [PORTS-1:0][1:0]                port_chunk_count;

  logic                                 take_any;
  logic [1:0]                           take_port;
  logic [1:0]                           take_position;
  logic [3:0][CHUNK_BITS-1:0]           take_chunks;
  logic                                 take_zero_groups;
  logic                                 resident_write;

  assign take_any = |take;
  always_comb begin
    take_port = 2'd0;
    for (int p = 0; p < PORTS; p++) begin
      if (take[p])
        take_port = 2'(p);
    end
  end
  assign take_position    = port_chunk_count[take_port];
  assign take_zero_groups = header_groups[take_port] == 8'd0;
  assign resident_write   = take_any && take_last && !take_zero_groups;

  // Chunk list of the completing task, including the chunk taken now
  logic [2:0][CHUNK_BITS-1:0] take_previous;

  assign take_previous = port_chunks[take_port];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      if (k < 3 && 2'(k) < take_position)
        take_chunks[k] = take_previous[k % 3];
      else if (2'(k) == take_position)
        take_chunks[k] = next_chunk;
      else
        take_chunks[k] = '0;
    end
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_context
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        port_chunk_count[p] <= 2'd0;
      end else if (grant_now && head[p]) begin
        port_chunk_count[p] <= 2'd0;
      end else if (take[p]) begin
        port_chunk_count[p] <= port_chunk_count[p] + 2'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (grant_now && head[p])
        port_record[p] <= next_record;
    end

    for (genvar k = 0; k < 3; k++) begin : g_chunk
      always_ff @(posedge clk) begin
        if (take[p] && port_chunk_count[p] == 2'(k))
          port_chunks[p][k] <= next_chunk;
      end
    end
  end

  // Resident completions go first; a spilled record waits a cycle
  assign spill_record_grant = spill_record_request && !resident_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr_en        <= 1'b0;
      lq_resident_push <= 1'b0;
    end else begin
      rec_wr_en        <= resident_write || spill_record_request;
      lq_resident_push <= resident_write;
    end
  end

  always_ff @(posedge clk) begin
    lq_resident_record <= port_record[take_port];
    if (resident_write) begin
      rec_wr_addr <= port_record[take_port];
      rec_wr_data <= pack_record(header_beats[take_port], header_groups[take_port], 1'b0,
                                 take_chunks, '0);
    end else begin
      rec_wr_addr <= spill_record_address;
      rec_wr_data <= spill_record_data;
    end
  end

  // Zero-group resident task: released as soon as it is complete
  logic                          own_release;
  logic [RECORD_BITS-1:0]        own_release_record;
  logic [2:0]                    own_release_count;
  logic [3:0][CHUNK_BITS-1:0]    own_release_chunks;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_release <= 1'b0;
    end else begin
      own_release <= take_any && take_last && take_zero_groups;
    end
  end

  always_ff @(posedge clk) begin
    own_release_record <= port_record[take_port];
    own_release_count  <= 3'(take_position) + 3'd1;
    own_release_chunks <= take_chunks;
  end

  // ==========================================================================
  // Free lists
  // ==========================================================================

  logic [CHUNKS-1:0]      chunk_release;
  logic [CHUNKS-1:0]      chunk_take;
  logic [CHUNKS-1:0]      chunk_kept;
  logic [CHUNKS-1:0]      chunk_free_next;
  logic [RECORDS-1:0]     record_release;
  logic [RECORDS-1:0]     record_kept;
  logic [RECORDS-1:0]     record_after_take;
  logic [CHUNK_BITS-1:0]  chunk_search_index;
  logic                   chunk_search_found;
  logic [RECORD_BITS-1:0] record_kept_index;
  logic                   record_kept_found;
  logic [RECORD_BITS-1:0] record_taken_index;
  logic                   record_taken_found;
  logic                   next_chunk_valid;

  // Chunks drained by the release table and released by completion
  always_comb begin
    chunk_release = '0;
    for (int k = 0; k < 4; k++) begin
      chunk_release = chunk_release | decode_chunk(drain_chunks[k], drain_valid && 3'(k) < drain_chunk_count);
      chunk_release = chunk_release | decode_chunk(own_release_chunks[k], own_release && 3'(k) < own_release_count);
    end
  end

  assign chunk_take      = decode_chunk(next_chunk, take_any);
  assign chunk_kept      = chunk_free & ~chunk_take;
  assign chunk_free_next = chunk_kept | chunk_release;

  // The count frees a launched task's chunks in the cycle after its last
  // transfer, and the free vector gains them later, one release table slot
  // a cycle, and a cycle later again at the search, which leaves out this
  // cycle's releases. Every take still finds a free chunk. The free chunks
  // outside the backlog cover every task granted before the backlog began.
  // While it lasts, the vector gains at least one chunk a cycle and takes
  // remove at most one, and a task granted on the backlog's chunks takes its
  // first chunk no earlier than the third cycle after their release.
  find_first_set #(
    .WIDTH (CHUNKS)
  ) u_chunk_search (
    .vector (chunk_kept),
    .found  (chunk_search_found),
    .index  (chunk_search_index)
  );

  // Both outcomes of this cycle's grant are searched in parallel, so the
  // grant decision only selects the result.
  always_comb begin
    record_release = decode_record(own_release_record, own_release)
                   | decode_record(spill_release_record, spill_release);
    for (int p = 0; p < PORTS; p++)
      record_release = record_release | decode_record(rel_record[p], rel_valid[p]);
  end

  assign record_kept       = record_free | record_release;
  assign record_after_take = record_kept & ~decode_record(next_record, 1'b1);

  find_first_set #(
    .WIDTH (RECORDS)
  ) u_record_search (
    .vector (record_kept),
    .found  (record_kept_found),
    .index  (record_kept_index)
  );

  find_first_set #(
    .WIDTH (RECORDS)
  ) u_record_search_taken (
    .vector (record_after_take),
    .found  (record_taken_found),
    .index  (record_taken_index)
  );

  // Chunk count in use
  // Every possible grant is added in parallel with the releases, and the
  // one-hot grant only selects the sum.
  logic [2:0]            own_released;
  logic [3:0][8:0]       in_use_granted;
  logic [8:0]            in_use_released;
  logic [3:0]            granted_count;

  assign own_released    = own_release ? own_release_count : 3'd0;
  assign in_use_released = chunks_in_use - 9'(rel_chunk_total) - 9'(own_released);

  for (genvar n = 0; n < 4; n++) begin : g_in_use
    assign in_use_granted[n] = chunks_in_use + 9'(n + 1) - 9'(rel_chunk_total) - 9'(own_released);
  end

  always_comb begin
    granted_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (head_resident[p])
        granted_count = granted_count | need_select[p];
    end
  end

  always_comb begin
    chunks_in_use_next = (granted_count == 4'd0) ? in_use_released : 9'd0;
    for (int n = 0; n < 4; n++) begin
      if (granted_count[n])
        chunks_in_use_next = chunks_in_use_next | in_use_granted[n];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_free        <= '1;
      record_free       <= '1;
      next_chunk        <= '0;
      next_record       <= '0;
      next_record_valid <= 1'b0;
      next_chunk_valid  <= 1'b1;
      chunks_in_use     <= 9'd0;
    end else begin
      chunk_free        <= chunk_free_next;
      next_chunk        <= chunk_search_index;
      next_chunk_valid  <= chunk_search_found;
      chunks_in_use     <= chunks_in_use_next;
      if (grant_now) begin
        record_free       <= record_after_take;
        next_record       <= record_taken_index;
        next_record_valid <= record_taken_found;
      end else begin
        record_free       <= record_kept;
        next_record       <= record_kept_index;
        next_record_valid <= record_kept_found;
      end
    end
  end

  // Reservation by count leaves a free chunk for every take
  always_ff @(posedge clk) begin
    if (rst_n && take_any)
      assert (next_chunk_valid);
  end

  // Only chunks and records in use are released
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((chunk_release & chunk_free) == '0);
      assert ((record_release & record_free) == '0);
      assert (9'(rel_chunk_total) + 9'(own_released) <= chunks_in_use);
      assert (5'(spill_done) + 5'(spill_release) <= spill_tasks);
    end
  end

endmodule
