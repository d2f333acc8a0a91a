// ============================================================================
// apb_master.sv : APB3 requester pins and reset checks
// ============================================================================

`timescale 1ns/1ps

module apb_master
  import athabasca_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  int edges_since_reset = 100;

  initial begin
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_address = '0;
    apb_write_data = '0;
    apb_busy = 0;
  end

  // Pins copied from the package at the falling edge, since Verilator does
  // not re-evaluate the design after a class method writes a package variable
  always @(negedge pclk) begin
    psel <= apb_sel;
    penable <= apb_enable;
    pwrite <= apb_write;
    paddr <= apb_address;
    pwdata <= apb_write_data;
  end

  // Edges counted from presetn rising
  always @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      edges_since_reset <= 0;
      apb_reset_open = 64'h7FFF_FFFF_FFFF_FFFF;
    end else if (edges_since_reset < 100) begin
      edges_since_reset <= edges_since_reset + 1;
    end
  end

  // The APB unit leaves reset at the second edge after presetn rises and
  // answers from a register, so an access set up in the first cycle after
  // the reset completes at the fourth edge at the earliest
  always @(posedge pclk) begin
    if (checks_on && (!presetn || edges_since_reset < 3) && pready)
      fail("apb_pready high during the APB reset or at one of the first three pclk edges after it");
    if (presetn && edges_since_reset == 1 && psel && !penable)
      apb_early_access = 1;

    // The reload request leaves at the third edge at the earliest and then
    // passes two clk flops; one clk edge of margin covers coincident edges
    if (presetn && edges_since_reset == 2)
      apb_reset_open = cycle + 1;

    apb_read_data = prdata;
    apb_ready = pready;
    apb_error = pslverr;
    if (!apb_busy && !apb_sel) begin
      apb_address = 12'(random32());
      apb_write_data = random32();
      apb_write = 1'(random32());
    end
    -> pclk_tick;
  end

endmodule
