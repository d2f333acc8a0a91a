// ============================================================================
// find_first_set.sv : lowest set bit of a wide vector
// ============================================================================

module find_first_set #(
  parameter int WIDTH = 256
) (
  input  logic [WIDTH-1:0]         vector,
  output logic                     found,
  output logic [$clog2(WIDTH)-1:0] index
);

  // Two-level search over 16-bit segments keeps the depth near log2(WIDTH)
  localparam int SEGMENT       = 16;
  localparam int SEGMENTS      = WIDTH / SEGMENT;
  localparam int SEGMENT_BITS  = $clog2(SEGMENTS);

  logic [SEGMENTS-1:0]         segment_found;
  logic [SEGMENTS-1:0][3:0]    segment_index;
  logic [SEGMENT_BITS-1:0]     segment;

  // Within each segment
  always_comb begin
    for (int s = 0; s < SEGMENTS; s++) begin
      segment_found[s] = |vector[s*SEGMENT +: SEGMENT];
      segment_index[s] = 4'd0;
      for (int b = SEGMENT - 1; b >= 0; b--) begin
        if (vector[s*SEGMENT + b])
          segment_index[s] = 4'(b);
      end
    end
  end

  // Across segments
  always_comb begin
    segment = '0;
    for (int s = SEGMENTS - 1; s >= 0; s--) begin
      if (segment_found[s])
        segment = SEGMENT_BITS'(s);
    end
  end

  assign found = |segment_found;
  assign index = {segment, segment_index[segment]};

endmodule
