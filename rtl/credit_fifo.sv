// ============================================================================
// credit_fifo.sv : launch port read pipeline and credit FIFO
// ============================================================================

module credit_fifo
  import launch_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // issue side
  input  logic                 issue,
  input  transfer_t            issue_transfer,
  output logic                 credit_ok,

  // read data three cycles after issue
  input  logic                 read_valid,
  input  logic [255:0]         read_data,
  input  logic [255:0]         stage_data,

  // launch port
  output logic                 launch_valid,
  input  logic                 launch_ready,
  output logic [255:0]         launch_data,
  output logic [6:0]           launch_task,
  output logic [7:0]           launch_group,
  output logic                 launch_group_valid,
  output logic [3:0]           launch_beat,
  output logic                 launch_beat_valid,
  output logic                 launch_last,

  // accepted transfers
  output logic                 accept_last,
  output logic [SLOT_BITS-1:0] accept_slot,
  output logic                 accept_group
);

  logic [2:0]              pipe_valid;
  transfer_t [2:0]         pipe_transfer;
  logic [2:0]              credits_used;
  logic [2:0]              credits_next;
  logic                    pop;
  logic                    write;
  logic [255:0]            write_data;

  logic [CREDITS-1:0]      write_select;
  logic [CREDITS-1:0]      read_select;
  logic [CREDITS-1:0]      full;
  logic [CREDITS-1:0]      gated_clk;
  logic [CREDITS-1:0]      output_select;
  logic [CREDITS-1:0]      data_select;
  logic [CREDITS-1:0]      read_next;
  logic [CREDITS-1:0]      full_next;
  logic [CREDITS-1:0]      head_next;
  logic [CREDITS-1:0]      payload_next;
  logic                    incoming_payload;
  logic [CREDITS-1:0]      head_select;
  logic [CREDITS-1:0]      payload_select;
  logic [CREDITS-1:0][255:0] entry_data;
  transfer_t [CREDITS-1:0]    entry_transfer;
  transfer_t                  head_transfer;

  // ==========================================================================
  // Issue-to-FIFO delay line
  // ==========================================================================

  // Transfer fields travel beside the bank read and meet its data in stage 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    pipe_transfer <= {pipe_transfer[1:0], issue_transfer};
  end

  assign write      = pipe_valid[2];
  assign write_data = pipe_transfer[2].staged ? stage_data : read_data;

  // ==========================================================================
  // Credits
  // ==========================================================================

  assign pop          = launch_valid && launch_ready;
  assign credits_next = credits_used + {2'd0, issue} - {2'd0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_used <= '0;
      credit_ok    <= 1'b1;
    end else begin
      credits_used <= credits_next;
      credit_ok    <= credits_next < 3'(CREDITS);
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // Each entry is written through its own clock gate
  for (genvar e = 0; e < CREDITS; e++) begin : g_entry
    logic [255:0] data;
    transfer_t    fields;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write && write_select[e]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[e])
    );

    always_ff @(posedge gated_clk[e]) begin
      data   <= write_data;
      fields <= pipe_transfer[2];
    end

    assign entry_data[e]     = data;
    assign entry_transfer[e] = fields;
  end

  assign read_next  = pop ? {read_select[CREDITS-2:0], read_select[CREDITS-1]} : read_select;
  assign full_next  = (full & ~(pop ? read_select : '0)) | (write ? write_select : '0);
  assign head_next  = read_next & full_next;

  // The entry at the port is selected from registers, with its payload gate
  assign incoming_payload = pipe_transfer[2].beat_valid;

  for (genvar e = 0; e < CREDITS; e++) begin : g_payload
    assign payload_next[e] = head_next[e]
                          && ((write && write_select[e]) ? incoming_payload : entry_transfer[e].beat_valid);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select   <= CREDITS'(1);
      read_select    <= CREDITS'(1);
      full           <= '0;
      head_select    <= '0;
      payload_select <= '0;
    end else begin
      if (write) begin
        write_select <= {write_select[CREDITS-2:0], write_select[CREDITS-1]};
      end
      read_select    <= read_next;
      full           <= full_next;
      head_select    <= head_next;
      payload_select <= payload_next;
    end
  end

  // ==========================================================================
  // Launch port
  // ==========================================================================

  // Only valid is gated by the reset. The fields are zeroed through the
  // registered selects, so in the cycle in which the reset asserts they may
  // still show the entry at the port while valid is already low; this keeps
  // the reset tree off the 278 data outputs.
  assign output_select = head_select;
  assign data_select   = payload_select;
  assign launch_valid  = (|head_select) & rst_n;

  always_comb begin
    head_transfer = '0;
    launch_data   = '0;
    for (int e = 0; e < CREDITS; e++) begin
      if (output_select[e]) begin
        head_transfer = head_transfer | entry_transfer[e];
      end
      if (data_select[e]) begin
        launch_data = launch_data | entry_data[e];
      end
    end
  end

  assign launch_task        = head_transfer.record;
  assign launch_group       = head_transfer.group_valid ? head_transfer.group : 8'd0;
  assign launch_group_valid = head_transfer.group_valid;
  assign launch_beat        = head_transfer.beat_valid ? head_transfer.beat : 4'd0;
  assign launch_beat_valid  = head_transfer.beat_valid;
  assign launch_last        = head_transfer.last;

  assign accept_last  = pop && head_transfer.last;
  assign accept_slot  = head_transfer.slot;
  assign accept_group = pop && head_transfer.group_valid;

  // Bank data arrives exactly for the payload transfers, and credits bound the FIFO
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (read_valid == (write && pipe_transfer[2].beat_valid && !pipe_transfer[2].staged));
      assert (!(write && ((full & write_select) != '0)));
      assert (credits_used <= 3'(CREDITS));
      assert (head_select == (read_select & full));
    end
  end

endmodule
