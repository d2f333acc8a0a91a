// ============================================================================
// ingress_port.sv : task port framing and chunk buffer
// ============================================================================

module ingress_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              cfg_loaded,

  // Task port
  input  logic              task_valid,
  output logic              task_ready,
  input  logic [255:0]      task_data,
  input  logic              task_first,
  input  logic [3:0]        task_beats,
  input  logic [7:0]        task_groups,

  // Reservation
  output logic              request,
  output logic [3:0]        header_beats,
  output logic [7:0]        header_groups,
  input  logic              grant,
  input  logic              grant_spilled,

  // Write slot
  output logic              slot_waiting,
  output logic              slot_last,
  output logic [1:0]        chunk_fill,
  input  logic              slot_next,

  // Spilled beats
  input  logic              spill_next,

  // First-beat handshake, for the task counters
  output logic              first_accepted,
  output logic              stream_spilled,

  // Chunk buffer
  output logic [3:0][255:0] chunk_data
);

  typedef enum logic [1:0] {
    IDLE,
    DROP,
    RESERVE,
    STREAM
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        spilled;
  logic [3:0]  beat;
  logic        ready_q;
  logic        ready_next;

  logic        accepted;
  logic        beat_last;
  logic        completing;
  logic [3:0]  beat_plus;
  logic        completing_plus;

  // Beat position
  assign accepted         = task_valid & ready_q;
  assign beat_last        = beat == header_beats;
  assign completing       = (&beat[1:0]) | beat_last;
  assign beat_plus        = beat + 4'd1;
  assign completing_plus  = (&beat_plus[1:0]) | (beat_plus == header_beats);

  // Framing and ready
  // Ready is computed one cycle ahead. A chunk-completing beat is offered
  // ready only in the cycle granted by the write-slot scheduler, and a
  // spilled beat only in the cycle granted by the spill path. While the
  // configuration is reloaded no first beat is taken, but the beats of a
  // task whose first beat was taken keep flowing.
  always_comb begin
    state_next = state;
    ready_next = 1'b0;
    case (state)
      IDLE: begin
        if (task_valid && cfg_loaded) begin
          if (task_first)
            state_next = RESERVE;
          else
            state_next = DROP;
          ready_next = !task_first;
        end
      end
      DROP: begin
        if (accepted)
          state_next = IDLE;
        else
          ready_next = cfg_loaded;
      end
      RESERVE: begin
        if (grant) begin
          state_next = STREAM;
          ready_next = !grant_spilled && (header_beats != 4'd0) && cfg_loaded;
        end
      end
      STREAM: begin
        if (accepted && beat_last)
          state_next = IDLE;
        else if (spilled)
          ready_next = spill_next;
        else if (accepted ? completing_plus : completing)
          ready_next = slot_next;
        else
          ready_next = accepted || (beat != 4'd0) || cfg_loaded;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state   <= IDLE;
      ready_q <= 1'b0;
      spilled <= 1'b0;
      beat    <= 4'd0;
    end else begin
      state   <= state_next;
      ready_q <= ready_next;
      if (state == RESERVE && grant) begin
        spilled <= grant_spilled;
        beat    <= 4'd0;
      end else if (state == STREAM && accepted) begin
        beat    <= beat_plus;
      end
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_beats  <= 4'd0;
      header_groups <= 8'd0;
    end else if (state == IDLE && task_valid && task_first && cfg_loaded) begin
      header_beats  <= task_beats;
      header_groups <= task_groups;
    end
  end

  assign task_ready = ready_q & rst_n;
  assign request    = (state == RESERVE) && cfg_loaded;

  // Write slot request, qualified by valid in the scheduler
  assign slot_waiting = (state == STREAM) && !spilled && completing && !ready_q
                     && ((beat != 4'd0) || cfg_loaded);

  // Task counters
  assign first_accepted = accepted && (state == STREAM) && (beat == 4'd0);
  assign stream_spilled = spilled;
  assign slot_last      = beat_last;
  assign chunk_fill     = beat[1:0];

  // Chunk buffer, one gated clock per beat position
  // The position of the next beat is free, so it takes the port's data in
  // every cycle in which ready is high, and valid only moves the beat count.
  // This keeps taskN_valid off the gate enables.
  for (genvar k = 0; k < 4; k++) begin : g_slot
    logic         slot_enable;
    logic         slot_clk;
    logic [255:0] slot_data;

    assign slot_enable = ready_q && (state == STREAM) && !spilled && (beat[1:0] == 2'(k));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_data <= task_data;
    end

    assign chunk_data[k] = slot_data;
  end

endmodule
