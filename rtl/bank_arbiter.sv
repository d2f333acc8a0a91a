// ============================================================================
// bank_arbiter.sv : bank group grants for the launch streams
// ============================================================================

module bank_arbiter #(
  parameter int BANK_GROUPS = 4
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // running streams
  input  logic [3:0]                   request_valid,
  input  logic [3:0]                   request_read,
  input  logic [3:0]                   request_first,
  input  logic [3:0][1:0]              request_group,
  input  logic [3:0][7:0]              request_row,
  output logic [3:0]                   grant,

  // first read of the task being dispatched
  input  logic                         head_request,
  input  logic [1:0]                   head_group,
  input  logic [7:0]                   head_row,
  input  logic [3:0]                   head_target,
  output logic                         head_grant,
  input  logic                         head_next,

  // bank group reads
  input  logic [BANK_GROUPS-1:0]       bank_block,
  output logic [BANK_GROUPS-1:0]       bank_rd_valid,
  output logic [BANK_GROUPS-1:0][7:0]  bank_rd_row,
  output logic [BANK_GROUPS-1:0][1:0]  bank_rd_port,
  output logic                         read_demand,
  output logic                         head_first_read
);

  logic [BANK_GROUPS-1:0][3:0] group_grant;
  logic [BANK_GROUPS-1:0]      head_served;
  logic [3:0]                  reads;
  logic [1:0]                  head_port;

  // Stream q is served ahead of stream p by rotation from the pointer
  function automatic logic rotate_before(input logic [1:0] q, input logic [1:0] p,
                                         input logic [1:0] start);
    logic [1:0] distance_q;
    logic [1:0] distance_p;
    distance_q = q - start;
    distance_p = p - start;
    return distance_q < distance_p;
  endfunction

  // A task entering the head register from its copy reads in the next
  // cycle, like a task pushed into the launch queue, so no write slot is
  // granted for that cycle.
  assign reads           = request_valid & request_read;
  assign read_demand     = head_request || (reads != 4'd0);
  assign head_first_read = head_request || head_next || ((reads & request_first) != 4'd0);

  always_comb begin
    head_port = '0;
    for (int p = 0; p < 4; p++) begin
      if (head_target[p]) begin
        head_port = head_port | 2'(p);
      end
    end
  end

  // ==========================================================================
  // Per-group selection
  // ==========================================================================

  // Selection uses registered requests only, so the dispatch decision joins
  // the grant in the last gates before the outputs. A stream wins its group
  // when no other stream there outranks it: a first read beats a running one,
  // and rotation from the pointer breaks ties.
  //
  // The head read beats every stream, so only a chunk write can hold it back.
  // This cannot starve a waiting first read. Tasks are dealt round robin,
  // each with at most one head read, and the stream's core takes one waiting
  // task and then stops the head. At most seven head reads therefore pass
  // the waiting read, and the rotation then serves it after at most three
  // others.
  for (genvar g = 0; g < BANK_GROUPS; g++) begin : g_group
    logic [1:0] pointer;
    logic [3:0] wanted;
    logic [3:0] selected;
    logic [7:0] selected_row;
    logic [1:0] selected_port;
    logic       head_here;

    for (genvar p = 0; p < 4; p++) begin : g_stream
      logic [3:0] ahead;

      assign wanted[p] = reads[p] && (request_group[p] == 2'(g));

      for (genvar q = 0; q < 4; q++) begin : g_other
        if (q == p) begin : g_self
          assign ahead[q] = 1'b0;
        end else begin : g_rank
          assign ahead[q] = wanted[q]
                         && ((request_first[q] && !request_first[p])
                          || ((request_first[q] == request_first[p])
                           && rotate_before(2'(q), 2'(p), pointer)));
        end
      end

      assign selected[p] = wanted[p] && (ahead == 4'd0);
    end

    always_comb begin
      selected_row  = '0;
      selected_port = '0;
      for (int p = 0; p < 4; p++) begin
        if (selected[p]) begin
          selected_row  = selected_row | request_row[p];
          selected_port = selected_port | 2'(p);
        end
      end
    end

    assign head_here        = head_request && (head_group == 2'(g));
    assign head_served[g]   = head_here && !bank_block[g];
    assign group_grant[g]   = (head_here || bank_block[g]) ? 4'd0 : selected;
    assign bank_rd_valid[g] = !bank_block[g] && (head_here || selected != 4'd0);
    assign bank_rd_row[g]   = head_here ? head_row : selected_row;
    assign bank_rd_port[g]  = head_here ? head_port : selected_port;

    // Pointer moves past the stream just served
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pointer <= '0;
      end else if (group_grant[g] != 4'd0) begin
        pointer <= selected_port + 2'd1;
      end
    end

    // One read per group
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert ((selected & (selected - 4'd1)) == 4'd0);
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  always_comb begin
    grant = '0;
    for (int g = 0; g < BANK_GROUPS; g++) begin
      grant = grant | group_grant[g];
    end
  end

  assign head_grant = head_served != '0;

  // One target for the head read, and never a running stream
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!head_request || (head_target != 4'd0 && (head_target & (head_target - 4'd1)) == 4'd0));
      assert (!head_request || (head_target & request_valid) == 4'd0);
    end
  end

endmodule
