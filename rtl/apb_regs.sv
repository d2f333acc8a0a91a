// ============================================================================
// apb_regs.sv : APB registers, counters and clock-domain handshake
// ============================================================================

module apb_regs (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_spill_enable,
  output logic [8:0]  cfg_watermark,
  output logic [23:0] cfg_spill_base,
  output logic        cfg_loaded,
  input  logic        evt_task_accepted,
  input  logic        evt_task_spilled,
  input  logic [2:0]  evt_groups_launched,
  input  logic        evt_line_written,
  input  logic        evt_line_read,
  input  logic [1:0]  evt_axi_errors
);

  // Register map
  localparam logic [9:0] ADDR_CTRL      = 10'd0;
  localparam logic [9:0] ADDR_WATERMARK = 10'd1;
  localparam logic [9:0] ADDR_BASE      = 10'd2;
  localparam logic [9:0] ADDR_STATUS    = 10'd3;
  localparam logic [9:0] ADDR_COUNTER0  = 10'd4;
  localparam logic [9:0] ADDR_COUNTER5  = 10'd9;

  localparam logic [8:0] WATERMARK_RESET = 9'd256;

  // Handshake operations
  localparam logic [1:0] OP_LOAD  = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;
  localparam logic [1:0] OP_READ  = 2'd3;

  typedef enum logic [1:0] {
    HS_IDLE,
    HS_REQUEST,
    HS_RELEASE
  } handshake_state_t;

  // ==========================================================================
  // pclk domain
  // ==========================================================================

  logic             spill_enable_p;
  logic [8:0]       watermark_p;
  logic [23:0]      spill_base_p;
  logic             load_pending_p;
  logic             request_p;
  logic [1:0]       op_p;
  logic [2:0]       counter_select_p;
  logic             clear_error_p;
  logic [1:0]       write_target_p;
  logic [23:0]      write_value_p;
  logic             load_needed;
  logic             from_apb_p;
  logic             access_taken_p;
  logic             ready_p;
  logic             slverr_p;
  logic [31:0]      read_data_p;
  handshake_state_t state_p;

  logic             acknowledge_sync;
  logic             alive_sync;
  logic             load_request_sync;
  logic             error_sync;

  logic             acknowledge_c;
  logic             alive_c;
  logic             load_request_c;
  logic             error_seen_c;
  logic [31:0]      snapshot_c;

  logic [9:0]       word_address;
  logic             handshake_free;
  logic             access_pending;
  logic             start_immediate;
  logic             start_handshake;
  logic             start_load;
  logic             is_config;
  logic             is_status;
  logic             is_counter;
  logic             needs_handshake;
  logic [31:0]      immediate_data;
  logic             immediate_error;

  // The views of the clk domain ignore presetn, so they stay true through an APB reset
  sync_2ff u_sync_acknowledge (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (acknowledge_c),
    .data_out (acknowledge_sync)
  );

  sync_2ff u_sync_alive (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (alive_c),
    .data_out (alive_sync)
  );

  sync_2ff u_sync_load_request (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (load_request_c),
    .data_out (load_request_sync)
  );

  sync_2ff u_sync_error (
    .clk      (pclk),
    .rst_n    (1'b1),
    .data_in  (error_seen_c),
    .data_out (error_sync)
  );

  // Address decode
  assign word_address = apb_paddr[11:2];
  assign is_config    = (word_address == ADDR_CTRL) || (word_address == ADDR_WATERMARK) || (word_address == ADDR_BASE);
  assign is_status    = (word_address == ADDR_STATUS);
  assign is_counter   = (word_address >= ADDR_COUNTER0) && (word_address <= ADDR_COUNTER5);

  // Writes of config and status, and counter reads, go through the clk domain
  assign needs_handshake = apb_pwrite ? (is_config || is_status) : is_counter;

  always_comb begin
    immediate_data  = '0;
    immediate_error = 1'b0;
    if (apb_pwrite) begin
      immediate_error = !(is_config || is_status) || !alive_sync;
    end else if (is_counter) begin
      immediate_error = !alive_sync;
    end else begin
      case (word_address)
        ADDR_CTRL:      immediate_data = {31'd0, spill_enable_p};
        ADDR_WATERMARK: immediate_data = {23'd0, watermark_p};
        ADDR_BASE:      immediate_data = {8'd0, spill_base_p};
        ADDR_STATUS:    immediate_data = {31'd0, error_sync};
        default:        immediate_error = 1'b1;
      endcase
    end
  end

  // Immediate accesses never wait; a handshake waits for the previous one and an owed load
  assign load_needed      = load_pending_p || load_request_sync;
  assign handshake_free   = (state_p == HS_IDLE) && !acknowledge_sync;
  assign access_pending   = apb_psel && !access_taken_p && !ready_p;
  assign start_immediate  = access_pending && (!needs_handshake || immediate_error);
  assign start_handshake  = access_pending && needs_handshake && !immediate_error && handshake_free && !load_needed;
  assign start_load       = load_needed && handshake_free;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      spill_enable_p   <= 1'b0;
      watermark_p      <= WATERMARK_RESET;
      spill_base_p     <= '0;
      load_pending_p   <= 1'b1;
      request_p        <= 1'b0;
      op_p             <= OP_LOAD;
      counter_select_p <= '0;
      clear_error_p    <= 1'b0;
      write_target_p   <= '0;
      write_value_p    <= '0;
      from_apb_p       <= 1'b0;
      access_taken_p   <= 1'b0;
      ready_p          <= 1'b0;
      slverr_p         <= 1'b0;
      read_data_p      <= '0;
      state_p          <= HS_IDLE;
    end else begin
      ready_p <= 1'b0;

      if (ready_p) begin
        access_taken_p <= 1'b0;
      end

      if (start_immediate) begin
        access_taken_p <= 1'b1;
        ready_p        <= 1'b1;
        slverr_p       <= immediate_error;
        read_data_p    <= immediate_data;
      end

      case (state_p)
        HS_IDLE: begin
          if (start_handshake) begin
            access_taken_p   <= 1'b1;
            request_p        <= 1'b1;
            from_apb_p       <= 1'b1;
            counter_select_p <= 3'(word_address - ADDR_COUNTER0);
            clear_error_p    <= apb_pwdata[0];
            write_target_p   <= word_address[1:0];
            write_value_p    <= apb_pwdata[23:0];
            state_p          <= HS_REQUEST;
            if (!apb_pwrite) begin
              op_p <= OP_READ;
            end else if (is_status) begin
              op_p <= OP_CLEAR;
            end else begin
              op_p <= OP_WRITE;
            end
          end else if (start_load) begin
            request_p  <= 1'b1;
            from_apb_p <= 1'b0;
            op_p       <= OP_LOAD;
            state_p    <= HS_REQUEST;
          end
        end

        HS_REQUEST: begin
          if (acknowledge_sync) begin
            request_p <= 1'b0;
            state_p   <= HS_RELEASE;
            if (from_apb_p) begin
              ready_p     <= 1'b1;
              slverr_p    <= 1'b0;
              read_data_p <= (op_p == OP_READ) ? snapshot_c : 32'd0;
              if ((op_p == OP_WRITE) && (write_target_p == ADDR_CTRL[1:0])) begin
                spill_enable_p <= write_value_p[0];
              end
              if ((op_p == OP_WRITE) && (write_target_p == ADDR_WATERMARK[1:0])) begin
                watermark_p <= write_value_p[8:0];
              end
              if ((op_p == OP_WRITE) && (write_target_p == ADDR_BASE[1:0])) begin
                spill_base_p <= write_value_p;
              end
            end else begin
              load_pending_p <= 1'b0;
            end
          end else if (from_apb_p && !alive_sync) begin
            // The clk domain went into reset: answer now, the request is withdrawn
            request_p   <= 1'b0;
            state_p     <= HS_RELEASE;
            ready_p     <= 1'b1;
            slverr_p    <= 1'b1;
            read_data_p <= '0;
          end
        end

        HS_RELEASE: begin
          if (!acknowledge_sync) begin
            state_p <= HS_IDLE;
          end
        end

        default: begin
          state_p <= HS_IDLE;
        end
      endcase
    end
  end

  // Handshake outputs gated by the reset
  assign apb_pready  = ready_p && presetn;
  assign apb_pslverr = slverr_p && ready_p && presetn;
  assign apb_prdata  = (ready_p && presetn) ? read_data_p : 32'd0;

  // ==========================================================================
  // clk domain
  // ==========================================================================

  logic        request_sync;
  logic        load_pending_sync;
  logic        process_request;
  logic        load_captured;
  logic        write_captured;
  logic        any_error;
  logic [31:0] tasks_accepted;
  logic [31:0] tasks_spilled;
  logic [31:0] groups_launched;
  logic [31:0] lines_written;
  logic [31:0] lines_read;
  logic [31:0] axi_errors;
  logic [31:0] selected_counter;
  logic        cfg_loaded_c;

  sync_2ff u_sync_request (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request_p),
    .data_out (request_sync)
  );

  sync_2ff u_sync_load_pending (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (load_pending_p),
    .data_out (load_pending_sync)
  );

  // The pclk-side fields are held while the request is high
  assign process_request = request_sync && !acknowledge_c;
  assign load_captured   = process_request && (op_p == OP_LOAD);
  assign write_captured  = process_request && (op_p == OP_WRITE);
  assign any_error       = (evt_axi_errors != 2'd0);

  always_comb begin
    case (counter_select_p)
      3'd0:    selected_counter = tasks_accepted;
      3'd1:    selected_counter = tasks_spilled;
      3'd2:    selected_counter = groups_launched;
      3'd3:    selected_counter = lines_written;
      3'd4:    selected_counter = lines_read;
      default: selected_counter = axi_errors;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge_c    <= 1'b0;
      alive_c          <= 1'b0;
      load_request_c   <= 1'b1;
      error_seen_c     <= 1'b0;
      cfg_spill_enable <= 1'b0;
      cfg_watermark    <= WATERMARK_RESET;
      cfg_spill_base   <= '0;
      cfg_loaded_c     <= 1'b0;
    end else begin
      alive_c <= 1'b1;

      if (process_request) begin
        acknowledge_c <= 1'b1;
      end else if (!request_sync) begin
        acknowledge_c <= 1'b0;
      end

      // A load copies every register, a write only its target
      if (load_captured) begin
        cfg_spill_enable <= spill_enable_p;
        cfg_watermark    <= watermark_p;
        cfg_spill_base   <= spill_base_p;
        cfg_loaded_c     <= 1'b1;
        load_request_c   <= 1'b0;
      end else if (write_captured && (write_target_p == ADDR_CTRL[1:0])) begin
        cfg_spill_enable <= write_value_p[0];
      end else if (write_captured && (write_target_p == ADDR_WATERMARK[1:0])) begin
        cfg_watermark <= write_value_p[8:0];
      end else if (write_captured && (write_target_p == ADDR_BASE[1:0])) begin
        cfg_spill_base <= write_value_p;
      end

      if (any_error) begin
        error_seen_c <= 1'b1;
      end else if (process_request && (op_p == OP_CLEAR) && clear_error_p) begin
        error_seen_c <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (process_request && (op_p == OP_READ)) begin
      snapshot_c <= selected_counter;
    end
  end

  // Task ports wait while a load from the pclk side is still owed
  assign cfg_loaded = cfg_loaded_c && !load_pending_sync;

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tasks_accepted  <= '0;
      tasks_spilled   <= '0;
      groups_launched <= '0;
      lines_written   <= '0;
      lines_read      <= '0;
      axi_errors      <= '0;
    end else begin
      tasks_accepted  <= tasks_accepted + 32'(evt_task_accepted);
      tasks_spilled   <= tasks_spilled + 32'(evt_task_spilled);
      groups_launched <= groups_launched + 32'(evt_groups_launched);
      lines_written   <= lines_written + 32'(evt_line_written);
      lines_read      <= lines_read + 32'(evt_line_read);
      axi_errors      <= axi_errors + 32'(evt_axi_errors);
    end
  end

endmodule
