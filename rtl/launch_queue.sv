// ============================================================================
// launch_queue.sv : record index queue with two pushes
// ============================================================================

module launch_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       first_push,
  input  logic       first_bypass,
  input  logic [6:0] first_record,
  input  logic       second_push,
  input  logic [6:0] second_record,
  input  logic       pop,
  output logic       empty,
  output logic [6:0] head_record,
  output logic       head_copied,
  output logic       head_copy_slot,
  output logic       copy_slot
);

  logic [127:0][6:0] entries;
  logic [6:0]        write_pointer;
  logic [6:0]        following_pointer;
  logic [6:0]        read_pointer;
  logic [7:0]        count;
  logic [1:0]        push_count;
  logic [1:0][6:0]   copy_pointer;
  logic [1:0]        copy_valid;
  logic [1:0]        copy_match;

  assign following_pointer = write_pointer + 7'd1;
  assign push_count        = {1'b0, first_push} + {1'b0, second_push};

  // Resident push goes ahead of the staged push. A resident task that goes
  // straight to the head is still written and then skipped by the read
  // pointer, so the late bypass decision only moves the pointers and never
  // reaches the entry enables.
  for (genvar e = 0; e < 128; e++) begin : g_entry
    logic [6:0] record;
    logic       write_here;
    logic       following_here;

    assign write_here     = (write_pointer == 7'(e));
    assign following_here = (following_pointer == 7'(e));

    always_ff @(posedge clk) begin
      if (first_push && write_here) begin
        record <= first_record;
      end else if (second_push && (first_push ? following_here : write_here)) begin
        record <= second_record;
      end
    end

    assign entries[e] = record;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      write_pointer <= write_pointer + {5'd0, push_count};
      read_pointer  <= read_pointer + {6'd0, pop || first_bypass};
      count         <= count + {6'd0, push_count} - {7'd0, pop || first_bypass};
    end
  end

  assign empty       = (count == 8'd0);
  assign head_record = entries[read_pointer];

  // Copied entries
  // The head keeps copies of the records of the two latest resident tasks
  // written here, in two slots taken in turn. A task within the latency bound
  // is loaded at most two cycles after its push, when only one later push
  // can have taken the other slot. Each entry is marked by its pointer, so
  // the compares use registers only.
  always_ff @(posedge clk) begin
    if (first_push) begin
      copy_pointer[copy_slot] <= write_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_slot  <= 1'b0;
      copy_valid <= '0;
    end else begin
      if (first_push) begin
        copy_slot <= !copy_slot;
      end
      for (int s = 0; s < 2; s++) begin
        if (first_push && copy_slot == 1'(s)) begin
          copy_valid[s] <= !first_bypass;
        end else if (pop && copy_match[s]) begin
          copy_valid[s] <= 1'b0;
        end
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_copy
    assign copy_match[s] = copy_valid[s] && (read_pointer == copy_pointer[s]);
  end

  assign head_copied    = |copy_match;
  assign head_copy_slot = copy_match[1];

  // One entry per record, so the queue never holds more than 128
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (count + {6'd0, push_count} - {7'd0, pop || first_bypass} <= 8'd128);
      assert (!(pop && empty));
      assert (!(first_bypass && !(first_push && empty && !pop)));
      assert (!((|copy_valid) && empty));
      assert (!(&copy_match));
    end
  end

endmodule
