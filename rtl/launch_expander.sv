// ============================================================================
// launch_expander.sv : mesh launch expander
// ============================================================================

module launch_expander
  import athabasca_pkg::*;
  import launch_pkg::*;
#(
  parameter int BANK_GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // record writes at task completion
  input  logic                         rec_wr_en,
  input  logic [6:0]                   rec_wr_addr,
  input  logic [127:0]                 rec_wr_data,

  // second record reader
  input  logic                         rec_rd_req,
  input  logic [6:0]                   rec_rd_addr,
  output logic                         rec_rd_gnt,
  output logic [127:0]                 rec_rd_data,

  // launch queue pushes
  input  logic                         lq_resident_push,
  input  logic [6:0]                   lq_resident_record,
  input  logic                         lq_staged_push,
  input  logic [6:0]                   lq_staged_record,

  // bank reads
  input  logic [BANK_GROUPS-1:0]       bank_block,
  output logic [BANK_GROUPS-1:0]       bank_rd_valid,
  output logic [BANK_GROUPS-1:0][7:0]  bank_rd_row,
  output logic [BANK_GROUPS-1:0][1:0]  bank_rd_port,
  output logic                         read_demand,
  output logic                         head_first_read,
  output logic                         lq_head_copied,

  // read data per launch port
  input  logic [3:0]                   port_rd_valid,
  input  logic [3:0][255:0]            port_rd_data,

  // staging reads
  output logic                         stage_rd_valid,
  output logic                         stage_rd_last,
  input  logic [255:0]                 stage_rd_data,

  // release, one lane per launch port
  output logic [3:0]                   rel_valid,
  output logic [3:0][6:0]              rel_record,
  output logic [4:0]                   rel_chunk_total,
  output logic                         drain_valid,
  output logic [2:0]                   drain_chunk_count,
  output logic [3:0][7:0]              drain_chunks,

  // counter event
  output logic [2:0]                   evt_groups_launched,

  // launch ports
  output logic                         launch0_valid,
  input  logic                         launch0_ready,
  output logic [255:0]                 launch0_data,
  output logic [6:0]                   launch0_task,
  output logic [7:0]                   launch0_group,
  output logic                         launch0_group_valid,
  output logic [3:0]                   launch0_beat,
  output logic                         launch0_beat_valid,
  output logic                         launch0_last,

  output logic                         launch1_valid,
  input  logic                         launch1_ready,
  output logic [255:0]                 launch1_data,
  output logic [6:0]                   launch1_task,
  output logic [7:0]                   launch1_group,
  output logic                         launch1_group_valid,
  output logic [3:0]                   launch1_beat,
  output logic                         launch1_beat_valid,
  output logic                         launch1_last,

  output logic                         launch2_valid,
  input  logic                         launch2_ready,
  output logic [255:0]                 launch2_data,
  output logic [6:0]                   launch2_task,
  output logic [7:0]                   launch2_group,
  output logic                         launch2_group_valid,
  output logic [3:0]                   launch2_beat,
  output logic                         launch2_beat_valid,
  output logic                         launch2_last,

  output logic                         launch3_valid,
  input  logic                         launch3_ready,
  output logic [255:0]                 launch3_data,
  output logic [6:0]                   launch3_task,
  output logic [7:0]                   launch3_group,
  output logic                         launch3_group_valid,
  output logic [3:0]                   launch3_beat,
  output logic                         launch3_beat_valid,
  output logic                         launch3_last
);

  // record file
  logic                          record_read;
  logic [6:0]                    record_read_address;
  logic [RECORD_WIDTH-1:0]       record_read_data;

  // queue and head
  logic                          resident_bypass;
  logic                          queue_empty;
  logic [6:0]                    queue_record;
  logic                          queue_pop;
  logic                          queue_copied;
  logic                          queue_copy_slot;
  logic                          copy_slot;
  logic                          copy_load;
  logic                          head_valid;
  head_task_t                    head;
  logic                          dispatch;
  logic                          resident_ready;
  logic                          staged_ready;

  // streams
  logic [3:0]                    stream_next_free;
  logic [3:0]                    stream_idle;
  logic [3:0]                    stream_dispatch;
  logic [3:0]                    stream_dispatch_staged;
  stream_task_t [3:0]            stream_task;
  logic [3:0]                    request_valid;
  logic [3:0]                    request_read;
  logic [3:0]                    request_first;
  logic [3:0][1:0]               request_group;
  logic [3:0][7:0]               request_row;
  logic [3:0]                    grant;
  logic [3:0]                    head_candidates;
  logic [3:0]                    head_target;
  logic                          head_request;
  logic                          head_grant;
  logic [3:0]                    stream_issue;
  transfer_t [3:0]               stream_transfer;

  // staged task
  logic                          staged_idle;
  logic [3:0]                    staged_issue;
  transfer_t [3:0]               staged_transfer;
  logic [3:0]                    staged_finish;

  // ports
  logic [3:0]                    credit_ok;
  logic [3:0]                    port_issue;
  transfer_t [3:0]               port_transfer;
  logic [3:0]                    accept_last;
  logic [3:0][SLOT_BITS-1:0]     accept_slot;
  logic [3:0]                    accept_group;
  logic [3:0]                    launch_valid;
  logic [3:0]                    launch_ready;
  logic [3:0][255:0]             launch_data;
  logic [3:0][6:0]               launch_task;
  logic [3:0][7:0]               launch_group;
  logic [3:0]                    launch_group_valid;
  logic [3:0][3:0]               launch_beat;
  logic [3:0]                    launch_beat_valid;
  logic [3:0]                    launch_last;

  // release
  logic                          free_available;
  logic [SLOT_BITS-1:0]          free_slot;

  // ==========================================================================
  // Record file
  // ==========================================================================

  sram_1r1w_128x64 u_record_lo (
    .clk           (clk),
    .write         (rec_wr_en),
    .write_address (rec_wr_addr),
    .write_data    (rec_wr_data[63:0]),
    .read          (record_read),
    .read_address  (record_read_address),
    .read_data     (record_read_data[63:0])
  );

  sram_1r1w_128x64 u_record_hi (
    .clk           (clk),
    .write         (rec_wr_en),
    .write_address (rec_wr_addr),
    .write_data    (rec_wr_data[127:64]),
    .read          (record_read),
    .read_address  (record_read_address),
    .read_data     (record_read_data[127:64])
  );

  assign rec_rd_data = record_read_data;

  // ==========================================================================
  // Launch queue and head task
  // ==========================================================================

  launch_queue u_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .first_push     (lq_resident_push),
    .first_bypass   (resident_bypass),
    .first_record   (lq_resident_record),
    .second_push    (lq_staged_push),
    .second_record  (lq_staged_record),
    .pop            (queue_pop),
    .empty          (queue_empty),
    .head_record    (queue_record),
    .head_copied    (queue_copied),
    .head_copy_slot (queue_copy_slot),
    .copy_slot      (copy_slot)
  );

  assign lq_head_copied = queue_copied;

  launch_head #(
    .BANK_GROUPS (BANK_GROUPS)
  ) u_head (
    .clk                 (clk),
    .rst_n               (rst_n),
    .resident_push       (lq_resident_push),
    .resident_record     (lq_resident_record),
    .resident_data       (rec_wr_data),
    .resident_bypass     (resident_bypass),
    .queue_empty         (queue_empty),
    .queue_record        (queue_record),
    .queue_copied        (queue_copied),
    .queue_copy_slot     (queue_copy_slot),
    .copy_slot           (copy_slot),
    .queue_pop           (queue_pop),
    .copy_load           (copy_load),
    .spill_request       (rec_rd_req),
    .spill_address       (rec_rd_addr),
    .spill_grant         (rec_rd_gnt),
    .record_read         (record_read),
    .record_read_address (record_read_address),
    .record_read_data    (record_read_data),
    .dispatch            (dispatch),
    .head_valid          (head_valid),
    .head                (head)
  );

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  // A resident task needs a free waiting slot on every receiving stream. A
  // staged task needs idle streams, because its ports advance in lockstep.
  assign resident_ready = ((head.receive & ~stream_next_free) == 4'd0);
  assign staged_ready   = staged_idle && ((head.receive & ~stream_idle) == 4'd0);

  assign dispatch = head_valid && free_available && (head.spilled ? staged_ready : resident_ready);

  // The first read of a resident task is issued by one idle receiving stream
  assign head_candidates = head.receive & stream_idle & credit_ok;
  assign head_target     = head_candidates & ~(head_candidates - 4'd1);

  assign head_request = dispatch && !head.spilled && (head_target != 4'd0);

  // ==========================================================================
  // Streams
  // ==========================================================================

  for (genvar p = 0; p < 4; p++) begin : g_stream
    assign stream_dispatch[p]         = dispatch && !head.spilled && head.receive[p];
    assign stream_dispatch_staged[p]  = dispatch && head.spilled && head.receive[p];
    assign stream_task[p].record      = head.record;
    assign stream_task[p].beats       = head.beats;
    assign stream_task[p].groups      = head.groups[p];
    assign stream_task[p].final_index = head.final_index[p];
    assign stream_task[p].first_group = head.first_group[p];
    assign stream_task[p].slot        = free_slot;
    assign stream_task[p].rows        = head.rows;
    assign stream_task[p].row_groups  = head.row_groups;

    launch_stream #(
      .BANK_GROUPS (BANK_GROUPS)
    ) u_stream (
      .clk             (clk),
      .rst_n           (rst_n),
      .dispatch        (stream_dispatch[p]),
      .dispatch_staged (stream_dispatch_staged[p]),
      .dispatch_task   (stream_task[p]),
      .staged_finish   (staged_finish[p]),
      .credit_ok       (credit_ok[p]),
      .grant           (grant[p]),
      .head_grant      (head_grant && head_target[p]),
      .request_valid   (request_valid[p]),
      .request_read    (request_read[p]),
      .request_first   (request_first[p]),
      .request_group   (request_group[p]),
      .request_row     (request_row[p]),
      .issue           (stream_issue[p]),
      .transfer        (stream_transfer[p]),
      .next_free       (stream_next_free[p]),
      .idle            (stream_idle[p])
    );
  end

  bank_arbiter #(
    .BANK_GROUPS (BANK_GROUPS)
  ) u_arbiter (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_valid   (request_valid),
    .request_read    (request_read),
    .request_first   (request_first),
    .request_group   (request_group),
    .request_row     (request_row),
    .grant           (grant),
    .head_request    (head_request),
    .head_group      (head.row_groups[0]),
    .head_row        (head.rows[0]),
    .head_target     (head_target),
    .head_grant      (head_grant),
    .head_next       (copy_load),
    .bank_block      (bank_block),
    .bank_rd_valid   (bank_rd_valid),
    .bank_rd_row     (bank_rd_row),
    .bank_rd_port    (bank_rd_port),
    .read_demand     (read_demand),
    .head_first_read (head_first_read)
  );

  staged_stream u_staged (
    .clk              (clk),
    .rst_n            (rst_n),
    .dispatch         (dispatch && head.spilled),
    .head_record      (head.record),
    .head_beats       (head.beats),
    .head_receive     (head.receive),
    .head_groups      (head.groups),
    .head_final_index (head.final_index),
    .head_first_group (head.first_group),
    .slot             (free_slot),
    .idle             (staged_idle),
    .credit_ok        (credit_ok),
    .issue            (staged_issue),
    .transfer         (staged_transfer),
    .finish           (staged_finish),
    .stage_rd_valid   (stage_rd_valid),
    .stage_rd_last    (stage_rd_last)
  );

  // ==========================================================================
  // Launch ports
  // ==========================================================================

  // A port is driven by its own stream or by the staged task, never both
  for (genvar p = 0; p < 4; p++) begin : g_port
    assign port_issue[p]    = stream_issue[p] || staged_issue[p];
    assign port_transfer[p] = stream_issue[p] ? stream_transfer[p] : staged_transfer[p];

    credit_fifo u_fifo (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .issue              (port_issue[p]),
      .issue_transfer     (port_transfer[p]),
      .credit_ok          (credit_ok[p]),
      .read_valid         (port_rd_valid[p]),
      .read_data          (port_rd_data[p]),
      .stage_data         (stage_rd_data),
      .launch_valid       (launch_valid[p]),
      .launch_ready       (launch_ready[p]),
      .launch_data        (launch_data[p]),
      .launch_task        (launch_task[p]),
      .launch_group       (launch_group[p]),
      .launch_group_valid (launch_group_valid[p]),
      .launch_beat        (launch_beat[p]),
      .launch_beat_valid  (launch_beat_valid[p]),
      .launch_last        (launch_last[p]),
      .accept_last        (accept_last[p]),
      .accept_slot        (accept_slot[p]),
      .accept_group       (accept_group[p])
    );
  end

  assign launch_ready = {launch3_ready, launch2_ready, launch1_ready, launch0_ready};

  assign launch0_valid       = launch_valid[0];
  assign launch0_data        = launch_data[0];
  assign launch0_task        = launch_task[0];
  assign launch0_group       = launch_group[0];
  assign launch0_group_valid = launch_group_valid[0];
  assign launch0_beat        = launch_beat[0];
  assign launch0_beat_valid  = launch_beat_valid[0];
  assign launch0_last        = launch_last[0];

  assign launch1_valid       = launch_valid[1];
  assign launch1_data        = launch_data[1];
  assign launch1_task        = launch_task[1];
  assign launch1_group       = launch_group[1];
  assign launch1_group_valid = launch_group_valid[1];
  assign launch1_beat        = launch_beat[1];
  assign launch1_beat_valid  = launch_beat_valid[1];
  assign launch1_last        = launch_last[1];

  assign launch2_valid       = launch_valid[2];
  assign launch2_data        = launch_data[2];
  assign launch2_task        = launch_task[2];
  assign launch2_group       = launch_group[2];
  assign launch2_group_valid = launch_group_valid[2];
  assign launch2_beat        = launch_beat[2];
  assign launch2_beat_valid  = launch_beat_valid[2];
  assign launch2_last        = launch_last[2];

  assign launch3_valid       = launch_valid[3];
  assign launch3_data        = launch_data[3];
  assign launch3_task        = launch_task[3];
  assign launch3_group       = launch_group[3];
  assign launch3_group_valid = launch_group_valid[3];
  assign launch3_beat        = launch_beat[3];
  assign launch3_beat_valid  = launch_beat_valid[3];
  assign launch3_last        = launch_last[3];

  // Counted one cycle after the acceptance to keep launch ready off the counter path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_groups_launched <= '0;
    end else begin
      evt_groups_launched <= 3'(accept_group[0]) + 3'(accept_group[1])
                           + 3'(accept_group[2]) + 3'(accept_group[3]);
    end
  end

  // ==========================================================================
  // Release
  // ==========================================================================

  release_table u_release (
    .clk                  (clk),
    .rst_n                (rst_n),
    .allocate             (dispatch),
    .allocate_record      (head.record),
    .allocate_chunk_count (head.chunk_count),
    .allocate_chunks      (head.chunks),
    .allocate_receive     (head.receive),
    .free_available       (free_available),
    .free_slot            (free_slot),
    .accept_last          (accept_last),
    .accept_slot          (accept_slot),
    .rel_valid            (rel_valid),
    .rel_record           (rel_record),
    .rel_chunk_total      (rel_chunk_total),
    .drain_valid          (drain_valid),
    .drain_chunk_count    (drain_chunk_count),
    .drain_chunks         (drain_chunks)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((stream_issue & staged_issue) == 4'd0);
    end
  end

endmodule
