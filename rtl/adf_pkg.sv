// Baboon-ADF package

package adf_pkg;

  // sizes
  localparam int WINDOW_DEPTH = 18;
  localparam int ROB_DEPTH = 34;
  localparam int SLICES = 8;
  localparam int PORTS = 2;

  // widths carried with a header
  localparam int SEQUENCE_WIDTH = 8;
  localparam int SLOT_WIDTH = 6;
  localparam int ARRIVAL_WIDTH = 3;
  localparam int LOOKUP_WIDTH = 43;

  // slice op codes
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_WALK = 3'd1;
  localparam logic [2:0] OP_WRITE_ENTRY = 3'd2;
  localparam logic [2:0] OP_WRITE_RAW = 3'd3;
  localparam logic [2:0] OP_ROW_LOW = 3'd4;
  localparam logic [2:0] OP_ROW_HIGH = 3'd5;
  localparam logic [2:0] OP_CLEAR = 3'd6;
  localparam logic [2:0] OP_RESERVED = 3'd7;

  // verdict reason codes
  localparam logic [1:0] REASON_ADMITTED = 2'd0;
  localparam logic [1:0] REASON_NO_ENTRY = 2'd1;
  localparam logic [1:0] REASON_NOT_PERMITTED = 2'd2;
  localparam logic [1:0] REASON_UNCORRECTABLE = 2'd3;

  // teardown phases, as read in STATUS
  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_WALK = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  // register command op codes
  localparam logic [2:0] COMMAND_ENTRY_WRITE = 3'd1;
  localparam logic [2:0] COMMAND_RAW_WRITE = 3'd2;
  localparam logic [2:0] COMMAND_ROW_WRITE = 3'd3;
  localparam logic [2:0] COMMAND_TEARDOWN = 3'd4;

  // lookup fields carried from the window to a slice
  // The set is not carried. It is hashed again from job and vnet on the way to
  // the slice, which saves eight bits in every window entry.
  typedef struct packed {
    logic [23:0] job;
    logic [3:0] vnet;
    logic [7:0] endpoint;
    logic port;
    logic [SLOT_WIDTH-1:0] slot;
  } lookup_t;

  // header waiting for the window
  typedef struct packed {
    lookup_t lookup;
    logic [2:0] slice;
    logic [SEQUENCE_WIDTH-1:0] sequence_number;
    logic [ARRIVAL_WIDTH-1:0] arrival;
  } candidate_t;

  // Fold the 28-bit key {job, vnet} to 11 bits: slice = [2:0], set = [10:3].
  function automatic logic [10:0] adf_hash(logic [23:0] job, logic [3:0] vnet);
    logic [27:0] key;
    key = {job, vnet};
    return key[10:0] ^ key[21:11] ^ {5'b0, key[27:22]};
  endfunction

endpackage
