// ============================================================================
// four_state_tb.sv : no control output unknown after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [3:0]   task_valid = '0;
  logic [3:0]   launch_ready = '0;
  wire  [3:0]   task_ready;
  wire  [3:0]   launch_valid;
  wire  [3:0]   launch_last;
  wire  [3:0]   launch_group_valid;
  wire  [3:0]   launch_beat_valid;
  wire          l2_awvalid;
  wire          l2_wvalid;
  wire          l2_wlast;
  wire          l2_bready;
  wire          l2_arvalid;
  wire          l2_rready;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [23:0]  scan_out;
  wire  [575:0] tex_out;
  integer       unknown = 0;
  integer       checked = 0;

  always #0.588 clk = ~clk;
  always #5.0 pclk = ~pclk;

  athabasca dut (
    .clk (clk), .rst_n (rst_n), .pclk (pclk), .presetn (presetn),
    .task0_valid (task_valid[0]), .task0_ready (task_ready[0]), .task0_data ('0), .task0_first (1'b0), .task0_beats ('0), .task0_groups ('0),
    .task1_valid (task_valid[1]), .task1_ready (task_ready[1]), .task1_data ('0), .task1_first (1'b0), .task1_beats ('0), .task1_groups ('0),
    .task2_valid (task_valid[2]), .task2_ready (task_ready[2]), .task2_data ('0), .task2_first (1'b0), .task2_beats ('0), .task2_groups ('0),
    .task3_valid (task_valid[3]), .task3_ready (task_ready[3]), .task3_data ('0), .task3_first (1'b0), .task3_beats ('0), .task3_groups ('0),
    .launch0_valid (launch_valid[0]), .launch0_ready (launch_ready[0]), .launch0_data (), .launch0_task (), .launch0_group (),
    .launch0_group_valid (launch_group_valid[0]), .launch0_beat (), .launch0_beat_valid (launch_beat_valid[0]), .launch0_last (launch_last[0]),
    .launch1_valid (launch_valid[1]), .launch1_ready (launch_ready[1]), .launch1_data (), .launch1_task (), .launch1_group (),
    .launch1_group_valid (launch_group_valid[1]), .launch1_beat (), .launch1_beat_valid (launch_beat_valid[1]), .launch1_last (launch_last[1]),
    .launch2_valid (launch_valid[2]), .launch2_ready (launch_ready[2]), .launch2_data (), .launch2_task (), .launch2_group (),
    .launch2_group_valid (launch_group_valid[2]), .launch2_beat (), .launch2_beat_valid (launch_beat_valid[2]), .launch2_last (launch_last[2]),
    .launch3_valid (launch_valid[3]), .launch3_ready (launch_ready[3]), .launch3_data (), .launch3_task (), .launch3_group (),
    .launch3_group_valid (launch_group_valid[3]), .launch3_beat (), .launch3_beat_valid (launch_beat_valid[3]), .launch3_last (launch_last[3]),
    .l2_awvalid (l2_awvalid), .l2_awready (1'b0), .l2_awaddr (), .l2_awlen (), .l2_awsize (), .l2_awburst (), .l2_awid (),
    .l2_wvalid (l2_wvalid), .l2_wready (1'b0), .l2_wdata (), .l2_wstrb (), .l2_wlast (l2_wlast),
    .l2_bvalid (1'b0), .l2_bready (l2_bready), .l2_bresp ('0), .l2_bid ('0),
    .l2_arvalid (l2_arvalid), .l2_arready (1'b0), .l2_araddr (), .l2_arlen (), .l2_arsize (), .l2_arburst (), .l2_arid (),
    .l2_rvalid (1'b0), .l2_rready (l2_rready), .l2_rdata ('0), .l2_rresp ('0), .l2_rlast (1'b0), .l2_rid ('0),
    .tex_in ('0), .tex_out (tex_out),
    .apb_psel (1'b0), .apb_penable (1'b0), .apb_pwrite (1'b0), .apb_paddr ('0), .apb_pwdata ('0),
    .apb_prdata (), .apb_pready (apb_pready), .apb_pslverr (apb_pslverr),
    .scan_en (1'b0), .test_mode (1'b0), .scan_in ('0), .scan_out (scan_out)
  );

  // Control outputs
  function automatic integer count_unknown();
    logic [31:0] control;
    control = {task_ready, launch_valid, launch_last, launch_group_valid, launch_beat_valid,
               l2_awvalid, l2_wvalid, l2_wlast, l2_bready, l2_arvalid, l2_rready, apb_pready, apb_pslverr};
    count_unknown = 0;
    for (int i = 0; i < 30; i++)
      if (control[i] === 1'bx || control[i] === 1'bz)
        count_unknown++;
  endfunction

  initial begin
    // Both resets for a few cycles of the slower clock, then idle ports.
    // The run with +no_reset never asserts them, which must fail.
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      presetn = 1'b1;
    end
    #40;
    rst_n = 1'b1;
    presetn = 1'b1;

    // Sample every clk edge after the reset synchronizers and the configuration load
    #200;
    repeat (200) begin
      @(negedge clk);
      checked++;
      unknown += count_unknown();
    end

    $display("four_state: %0d samples of 30 control outputs, %0d unknown", checked, unknown);
    if (unknown != 0)
      $fatal(1, "four_state: FAIL");
    $display("four_state: PASS");
    $finish;
  end

endmodule
