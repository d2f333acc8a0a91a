// ============================================================================
// launch_head.sv : head task register and record reads
// ============================================================================

module launch_head
  import athabasca_pkg::*;
  import launch_pkg::*;
#(
  parameter int BANK_GROUPS = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // resident push with its record
  input  logic                    resident_push,
  input  logic [6:0]              resident_record,
  input  logic [RECORD_WIDTH-1:0] resident_data,
  output logic                    resident_bypass,

  // launch queue
  input  logic                    queue_empty,
  input  logic [6:0]              queue_record,
  input  logic                    queue_copied,
  input  logic                    queue_copy_slot,
  input  logic                    copy_slot,
  output logic                    queue_pop,
  output logic                    copy_load,

  // record file read port
  input  logic                    spill_request,
  input  logic [6:0]              spill_address,
  output logic                    spill_grant,
  output logic                    record_read,
  output logic [6:0]              record_read_address,
  input  logic [RECORD_WIDTH-1:0] record_read_data,

  // head task
  input  logic                    dispatch,
  output logic                    head_valid,
  output head_task_t              head
);

  logic       read_pending;
  logic [6:0] pending_record;
  logic       head_free;
  logic       head_read;
  logic       record_fetch;
  logic       queue_ready;
  logic       copy_ready;
  logic       fetch_ready;
  logic       bypass_ready;
  logic       load;
  logic [6:0] load_record;
  logic [RECORD_WIDTH-1:0] load_data;
  logic [6:0] direct_record;
  logic [RECORD_WIDTH-1:0] direct_data;
  logic [RECORD_WIDTH-1:0] copy_data;
  logic [1:0][3:0] copy_beats;
  logic [1:0][7:0] copy_groups;
  logic [1:0][31:0] copy_chunks;
  logic [1:0] deal_point;
  head_task_t load_task;
  logic [3:0] load_beats;
  logic [7:0] load_groups;

  // ==========================================================================
  // Chunk base location
  // ==========================================================================

  // Returns {group, row} of beat 0 of a chunk. With three bank groups the
  // division by three is a bit-serial recurrence on a 2-bit remainder.
  function automatic logic [9:0] chunk_base(input logic [7:0] chunk);
    logic [9:0] address;
    logic [2:0] remainder;
    logic       subtract;
    logic [7:0] quotient;
    logic [9:0] location;
    address   = {chunk, 2'b00};
    remainder = '0;
    quotient  = '0;
    if (BANK_GROUPS == 4) begin
      location = {2'b00, chunk};
    end else begin
      for (int i = 9; i >= 0; i--) begin
        remainder = {remainder[1:0], address[i]};
        subtract  = remainder >= 3'(BANK_GROUPS);
        if (subtract) begin
          remainder = remainder - 3'(BANK_GROUPS);
        end
        quotient = {quotient[6:0], subtract};
      end
      location = {remainder[1:0], quotient};
    end
    return location;
  endfunction

  // ==========================================================================
  // Record file arbitration
  // ==========================================================================

  // The queue head is read from the record file unless the head keeps a
  // copy. Each condition is formed from registers and meets the dispatch
  // decision in its last gate.
  assign head_free    = !head_valid || dispatch;
  assign queue_ready  = !read_pending && !queue_empty;
  assign copy_ready   = queue_ready && queue_copied;
  assign fetch_ready  = queue_ready && !queue_copied;
  assign bypass_ready = resident_push && !read_pending && queue_empty;
  assign head_read    = head_free && queue_ready;
  assign copy_load    = head_free && copy_ready;
  assign record_fetch = head_free && fetch_ready;
  assign queue_pop    = head_read;
  assign spill_grant  = spill_request && !record_fetch;

  assign record_read         = record_fetch || spill_request;
  assign record_read_address = record_fetch ? queue_record : spill_address;

  // A resident task skips the queue when nothing is ahead of it
  assign resident_bypass = head_free && bypass_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= record_fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (record_fetch) begin
      pending_record <= queue_record;
    end
  end

  // ==========================================================================
  // Resident record copy
  // ==========================================================================

  // Every resident push is copied into the slot that the queue names. A task
  // queued behind others then reaches the head from its copy, a cycle before
  // a record file read would.
  always_ff @(posedge clk) begin
    if (resident_push) begin
      copy_beats[copy_slot]  <= resident_data[REC_BEATS_LSB +: 4];
      copy_groups[copy_slot] <= resident_data[REC_GROUPS_LSB +: 8];
      copy_chunks[copy_slot] <= resident_data[REC_CHUNK0_LSB +: 32];
    end
  end

  assign copy_data = pack_record(copy_beats[queue_copy_slot], copy_groups[queue_copy_slot], 1'b0,
                                 copy_chunks[queue_copy_slot], '0);

  // ==========================================================================
  // Dealing
  // ==========================================================================

  // Record file data passes one multiplexer, so the copy adds no depth there
  assign load          = read_pending || (head_free && (bypass_ready || copy_ready));
  assign direct_record = queue_copied ? queue_record : resident_record;
  assign direct_data   = queue_copied ? copy_data : resident_data;
  assign load_record   = read_pending ? pending_record : direct_record;
  assign load_data     = read_pending ? record_read_data : direct_data;

  assign load_beats  = load_data[REC_BEATS_LSB +: 4];
  assign load_groups = load_data[REC_GROUPS_LSB +: 8];

  assign load_task.record      = load_record;
  assign load_task.beats       = load_beats;
  assign load_task.spilled     = load_data[REC_SPILLED];
  assign load_task.chunks      = load_data[REC_CHUNK0_LSB +: 32];
  assign load_task.chunk_count = load_data[REC_SPILLED] ? 3'd0 : {1'b0, load_beats[3:2]} + 3'd1;

  // Per-chunk bank location
  for (genvar k = 0; k < 4; k++) begin : g_chunk
    logic [9:0] base;

    assign base                    = chunk_base(load_data[REC_CHUNK0_LSB + 8 * k +: 8]);
    assign load_task.rows[k]       = base[7:0];
    assign load_task.row_groups[k] = base[9:8];
  end

  // Core p takes groups (p - start) mod 4 + 4j
  for (genvar p = 0; p < 4; p++) begin : g_core
    logic [1:0] first_group;
    logic [9:0] spread;
    logic [6:0] core_groups;

    assign first_group               = 2'(p) - deal_point;
    assign spread                    = {2'b00, load_groups} + 10'd3 - {8'd0, first_group};
    assign core_groups               = 7'(spread >> 2);
    assign load_task.first_group[p]  = first_group;
    assign load_task.groups[p]       = core_groups;
    assign load_task.receive[p]      = load_groups > {6'd0, first_group};
    assign load_task.final_index[p]  = final_of(load_beats, core_groups);
  end

  // Stream length is max(beats + 1, groups), held as its last index
  function automatic logic [INDEX_BITS-1:0] final_of(input logic [3:0] beats,
                                                     input logic [6:0] core_groups);
    logic [INDEX_BITS-1:0] final_index;
    if (core_groups > {3'd0, beats} + 7'd1) begin
      final_index = INDEX_BITS'(core_groups - 7'd1);
    end else begin
      final_index = {2'd0, beats};
    end
    return final_index;
  endfunction

  // ==========================================================================
  // Head register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      deal_point <= '0;
    end else begin
      if (load) begin
        head_valid <= 1'b1;
        deal_point <= deal_point + load_groups[1:0];
      end else if (dispatch) begin
        head_valid <= 1'b0;
      end
    end
  end

  // The head register reloads whenever it is free, so its enable waits only
  // for dispatch; without a load the content is dropped with head_valid.
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= load_task;
    end
  end

  // The head is loaded only when it is free or leaving
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(load && head_valid && !dispatch));
      assert (!(dispatch && !head_valid));
      assert (!(load && load_groups == 8'd0));
    end
  end

endmodule
