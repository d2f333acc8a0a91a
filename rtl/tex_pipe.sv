// ============================================================================
// tex_pipe.sv : two-stage pass-through of the texture return bus
// ============================================================================

module tex_pipe (
  input  logic         clk,
  input  logic [575:0] tex_in,
  output logic [575:0] tex_out
);

  logic [575:0] stage1;
  logic [575:0] stage2;

  // No reset or enable, so a reset of this block never disturbs the bus
  always_ff @(posedge clk) begin
    stage1 <= tex_in;
    stage2 <= stage1;
  end

  assign tex_out = stage2;

endmodule
