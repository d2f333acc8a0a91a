// ============================================================================
// ingress_pick.sv : round-robin pick among the four task ports
// ============================================================================

module ingress_pick (
  input  logic [3:0] request,
  input  logic [1:0] pointer,
  output logic [3:0] grant,
  output logic [1:0] index,
  output logic       found
);

  // Each port is masked by the requests ahead of it in the rotation, so a
  // late request passes through two gate levels only.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [3:0] ahead;
      for (int q = 0; q < 4; q++)
        ahead[q] = (2'(q) - pointer) < (2'(p) - pointer);
      grant[p] = request[p] && !(|(request & ahead));
    end
  end

  assign found = |request;
  assign index = {grant[3] | grant[2], grant[3] | grant[1]};

endmodule
