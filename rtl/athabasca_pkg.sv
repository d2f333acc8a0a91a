// ============================================================================
// athabasca_pkg.sv : shared sizes and task record layout
// ============================================================================

package athabasca_pkg;

  // Sizes
  localparam int PORTS          = 4;
  localparam int BEAT_BITS      = 256;
  localparam int RECORDS        = 128;
  localparam int RECORD_BITS    = 7;
  localparam int RECORD_WIDTH   = 128;
  localparam int CHUNK_BITS     = 8;
  localparam int BASE_BITS      = 24;
  localparam int ROW_BITS       = 8;

  // Task record fields
  localparam int REC_BEATS_LSB  = 0;
  localparam int REC_GROUPS_LSB = 4;
  localparam int REC_SPILLED    = 12;
  localparam int REC_CHUNK0_LSB = 13;
  localparam int REC_BASE_LSB   = 45;
  localparam int REC_USED_BITS  = 69;

  function automatic logic [RECORD_WIDTH-1:0] pack_record(
      input logic [3:0]           beats,
      input logic [7:0]           groups,
      input logic                 spilled,
      input logic [3:0][7:0]      chunks,
      input logic [BASE_BITS-1:0] base);
    logic [RECORD_WIDTH-1:0] record;
    record = '0;
    record[REC_BEATS_LSB +: 4]      = beats;
    record[REC_GROUPS_LSB +: 8]     = groups;
    record[REC_SPILLED]             = spilled;
    record[REC_CHUNK0_LSB +: 32]    = chunks;
    record[REC_BASE_LSB +: BASE_BITS] = base;
    return record;
  endfunction

endpackage
