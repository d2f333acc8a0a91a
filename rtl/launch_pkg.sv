// ============================================================================
// launch_pkg.sv : launch expander sizes and bundles
// ============================================================================

package launch_pkg;

  // Sizes
  localparam int CREDITS       = 5;
  localparam int SLOTS         = 8;
  localparam int SLOT_BITS     = 3;
  localparam int INDEX_BITS    = 6;
  localparam int COUNT_BITS    = 7;

  // Task as seen by one launch stream
  typedef struct packed {
    logic [6:0]            record;
    logic [3:0]            beats;
    logic [COUNT_BITS-1:0] groups;
    logic [INDEX_BITS-1:0] final_index;
    logic [1:0]            first_group;
    logic [SLOT_BITS-1:0]  slot;
    logic [3:0][7:0]       rows;
    logic [3:0][1:0]       row_groups;
  } stream_task_t;

  // Task at the head of the launch queue
  typedef struct packed {
    logic [6:0]                       record;
    logic [3:0]                       beats;
    logic                             spilled;
    logic [2:0]                       chunk_count;
    logic [3:0][7:0]                  chunks;
    logic [3:0][7:0]                  rows;
    logic [3:0][1:0]                  row_groups;
    logic [3:0]                       receive;
    logic [3:0][COUNT_BITS-1:0]       groups;
    logic [3:0][INDEX_BITS-1:0]       final_index;
    logic [3:0][1:0]                  first_group;
  } head_task_t;

  // One launch transfer without its payload
  typedef struct packed {
    logic                  staged;
    logic [6:0]            record;
    logic [7:0]            group;
    logic                  group_valid;
    logic [3:0]            beat;
    logic                  beat_valid;
    logic                  last;
    logic [SLOT_BITS-1:0]  slot;
  } transfer_t;

endpackage
