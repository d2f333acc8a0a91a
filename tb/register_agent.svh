// ============================================================================
// register_agent.svh : APB accesses and register checks
// ============================================================================

class register_agent;


  static logic [31:0] shadow_ctrl = 32'h0;
  static logic [31:0] shadow_watermark = 32'h100;
  static logic [31:0] shadow_base = 32'h0;
  static int          access_waits;
  static longint      access_begin;
  static longint      access_end;

  // One access: setup phase, then access phase until pready. The pins change
  // 1 ns after a pclk edge, away from the edge at which the slave samples them.
  static task automatic access(input bit write, input logic [11:0] address, input logic [31:0] value,
                               output logic [31:0] result, output bit error);
    apb_busy = 1;
    @(pclk_tick);
    access_begin = cycle;
    #1.0;
    apb_sel = 1'b1;
    apb_enable = 1'b0;
    apb_write = write;
    apb_address = address;
    apb_write_data = write ? value : random32();
    @(pclk_tick);
    #1.0;
    apb_enable = 1'b1;
    access_waits = 0;
    forever begin
      @(pclk_tick);
      if (apb_ready)
        break;
      access_waits++;
      if (access_waits > 400) begin
        fail($sformatf("APB access to %h got no pready in 400 pclk cycles", address));
        break;
      end
    end
    result = apb_read_data;
    error = apb_error;
    access_end = cycle;
    #1.0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_busy = 0;
  endtask

  static function automatic int register_field(logic [11:0] address);
    case (address & 12'hFFC)
      REG_CTRL:       return FIELD_ENABLE;
      REG_WATERMARK:  return FIELD_WATERMARK;
      REG_SPILL_BASE: return FIELD_BASE;
      default:        return -1;
    endcase
  endfunction

  static function automatic logic [31:0] field_mask(logic [11:0] address);
    case (address & 12'hFFC)
      REG_CTRL:       return 32'h1;
      REG_WATERMARK:  return 32'h1FF;
      REG_SPILL_BASE: return 32'hFF_FFFF;
      REG_STATUS:     return 32'h1;
      default:        return 32'h0;
    endcase
  endfunction

  // Write while the core domain runs
  static task automatic reg_write(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] result;
    bit          error;
    bit          mapped;
    bit          writable;
    int          field;
    logic [31:0] masked;
    int          opened;
    int          write_wait_limit;
    mapped = (address & 12'hFFC) <= REG_AXI_ERRORS;

    // A handshake waits behind the configuration load owed after a reset
    write_wait_limit = (cycle - last_reset_release < 200) ? 16 : 8;
    writable = (address & 12'hFFC) <= REG_STATUS;
    field = register_field(address);
    masked = value & field_mask(address);
    opened = config_events.size();

    // The value may land at any time while the access runs, so its window opens now
    if (field >= 0)
      config_change(field, cycle, 64'h7FFF_FFFF_FFFF, masked);
    register_agent::access(1, address, value, result, error);
    if (field >= 0)
      config_events.delete(opened);
    if (error != !writable)
      fail($sformatf("APB write to %h ended with pslverr %0b", address, error));
    if (writable && register_agent::access_waits > write_wait_limit)
      fail($sformatf("APB write to %h took %0d wait cycles", address, register_agent::access_waits));
    if (!error && field >= 0) begin
      config_change(field, register_agent::access_begin, register_agent::access_end + 1, masked);
      case (field)
        FIELD_ENABLE:    shadow_ctrl = masked;
        FIELD_WATERMARK: shadow_watermark = masked;
        default:         shadow_base = masked;
      endcase
    end
    if (!error && (address & 12'hFFC) == REG_STATUS && value[0])
      errors_at_clear = axi_errors_total;
  endtask

  // Read of a configuration register, answered in the first access cycle
  static task automatic check_config(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] result;
    bit          error;
    register_agent::access(0, address, 0, result, error);
    if (error || result != expected)
      fail($sformatf("APB read of %h gave %h (pslverr %0b), expected %h", address, result, error, expected));
    if (register_agent::access_waits != 0)
      fail($sformatf("APB read of %h waited %0d cycles", address, register_agent::access_waits));
  endtask

  static task automatic check_shadows();
    check_config(REG_CTRL, shadow_ctrl);
    check_config(REG_WATERMARK, shadow_watermark);
    check_config(REG_SPILL_BASE, shadow_base);
  endtask

  // Counter read against the bench's count over the access
  static task automatic check_counter(input logic [11:0] address, input int index, input bit exact);
    logic [31:0] result;
    bit          error;
    longint      low;
    longint      high;
    register_agent::access(0, address, 0, result, error);
    if (exact) begin
      low = counts[index];
      high = counts[index];
    end else begin
      low = count_at(register_agent::access_begin - COUNTER_SLACK, index);
      high = counts[index];
      if (index == COUNT_SPILLED)
        high = counts[COUNT_ACCEPTED];
    end
    if (error || result < low || result > high)
      fail($sformatf("APB read of counter %h gave %0d (pslverr %0b), expected %0d..%0d", address, result, error, low, high));
    if (register_agent::access_waits > 8)
      fail($sformatf("APB read of counter %h took %0d wait cycles", address, register_agent::access_waits));
  endtask

  static task automatic check_counters(input bit exact);
    check_counter(REG_TASKS_ACCEPTED, COUNT_ACCEPTED, exact);
    check_counter(REG_TASKS_SPILLED, COUNT_SPILLED, exact);
    check_counter(REG_GROUPS_LAUNCHED, COUNT_GROUPS, exact);
    check_counter(REG_LINES_WRITTEN, COUNT_WRITTEN, exact);
    check_counter(REG_LINES_READ, COUNT_READ, exact);
    check_counter(REG_AXI_ERRORS, COUNT_ERRORS, exact);
  endtask

  static task automatic check_status();
    logic [31:0] result;
    bit          error;
    repeat (4)
      @(pclk_tick);
    register_agent::access(0, REG_STATUS, 0, result, error);
    if (error || result != {31'h0, axi_errors_total != errors_at_clear})
      fail($sformatf("STATUS read %h (pslverr %0b), expected axi_error %0b", result, error, axi_errors_total != errors_at_clear));
    if (register_agent::access_waits != 0)
      fail($sformatf("STATUS read waited %0d cycles", register_agent::access_waits));
  endtask

  // Unmapped addresses and writes to counters
  static task automatic check_register_errors();
    logic [31:0] result;
    bit          error;
    register_agent::access(0, 12'h028, 0, result, error);
    if (!error || result != 0)
      fail($sformatf("read of unmapped 028 gave %h, pslverr %0b", result, error));
    register_agent::access(0, 12'hFFC, 0, result, error);
    if (!error || result != 0)
      fail($sformatf("read of unmapped FFC gave %h, pslverr %0b", result, error));
    reg_write(12'h800, 32'hFFFF_FFFF);
    reg_write(REG_TASKS_ACCEPTED, 32'h1234);
    reg_write(REG_LINES_READ, 32'h1);
    check_counter(REG_TASKS_ACCEPTED, COUNT_ACCEPTED, 0);
    check_config(REG_CTRL | 12'h3, shadow_ctrl);
  endtask

endclass
