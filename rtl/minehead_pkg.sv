// Shared sizes, descriptor layout and counter numbers
package minehead_pkg;

  // Pool and window
  localparam int SEGMENT_COUNT = 256;
  localparam int SLOT_COUNT = 16;
  localparam int POOL_RESERVE = 16;
  localparam int DEPTH_SUM_LIMIT = 240;

  // ODU frame
  localparam int FRAME_BYTES = 15296;

  // Window bank entry, one per flow and slot
  typedef struct packed {
    logic [5:0] unused;
    logic       mfas_valid;
    logic [7:0] mfas;
    logic [6:0] offset;
    logic       frame_start;
    logic       payload_invalid;
    logic [7:0] segment;
  } descriptor_t;

  // Global counters, in register order
  localparam int EVENT_COUNT = 16;
  localparam int EV_RECEIVED = 0;
  localparam int EV_ACCEPTED = 1;
  localparam int EV_DUPLICATE = 2;
  localparam int EV_LATE = 3;
  localparam int EV_AHEAD = 4;
  localparam int EV_POOL_EMPTY = 5;
  localparam int EV_UNKNOWN_LABEL = 6;
  localparam int EV_DISABLED_FLOW = 7;
  localparam int EV_MALFORMED = 8;
  localparam int EV_MISORDER = 9;
  localparam int EV_RESYNC = 10;
  localparam int EV_REMOTE = 11;
  localparam int EV_PLAYED = 12;
  localparam int EV_AIS = 13;
  localparam int EV_FIFO_DROP = 14;
  localparam int EV_FLUSHED = 15;

endpackage
