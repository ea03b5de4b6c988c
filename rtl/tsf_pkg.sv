// Shared sizes, word formats and register addresses
package tsf_pkg;

  // sizes
  localparam int PLANES = 6;
  localparam int SLOTS = 32;
  localparam int HITS_PER_SLOT = 16;
  localparam int COORD_BITS = 12;
  localparam int STAMP_BITS = 10;
  localparam int SEED_DEPTH = 16;
  localparam int CLOSE_QUEUE_DEPTH = 8;
  localparam int RELEASE_QUEUE_DEPTH = 8;

  // plane numbers
  localparam int PLANE_Y1 = 0;
  localparam int PLANE_Y2 = 1;
  localparam int PLANE_Y3 = 2;
  localparam int PLANE_X1 = 3;
  localparam int PLANE_X2 = 4;
  localparam int PLANE_X3 = 5;

  // schedule
  localparam int LATENCY = 72;
  localparam int BUDGET_FAST = 24;
  localparam int BUDGET_SLOW = 16;
  localparam int SPACING_FAST = 24;
  localparam int SPACING_SLOW = 16;
  localparam int DEADLINE_OFFSET = 63;
  localparam int WINDOW_TAIL = 16;

  // word types, bits 31:30
  localparam logic [1:0] WORD_HIT = 2'b00;
  localparam logic [1:0] WORD_HEADER = 2'b01;
  localparam logic [1:0] WORD_RESERVED = 2'b10;
  localparam logic [1:0] WORD_TRAILER = 2'b11;

  // error flag bits
  localparam int FLAG_TIME_TAG = 0;
  localparam int FLAG_HIT_OVERFLOW = 1;
  localparam int FLAG_OVERRUN = 2;
  localparam int FLAG_TIMEOUT = 3;
  localparam int FLAG_ARRAY_OVERFLOW = 4;
  localparam int FLAG_TRUNCATED = 5;
  localparam int FLAG_QUEUE_OVERFLOW = 6;
  localparam int FLAG_PROTOCOL = 7;

  // event tag fields
  localparam int TAG_EVENT_LSB = 0;
  localparam int TAG_SLOW = 8;
  localparam int TAG_SEED_CAP_LSB = 9;
  localparam int TAG_PAIR_CAP_LSB = 14;
  localparam int TAG_STAMP_LSB = 19;
  localparam int TAG_OVERRUN = 29;
  localparam int TAG_TIMEOUT = 30;
  localparam int TAG_PROTOCOL = 31;
  localparam int TAG_BITS = 32;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_SLICE = 12'h00C;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h010;
  localparam logic [11:0] ADDR_ERR_MASK = 12'h014;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h018;
  localparam logic [11:0] ADDR_WIN_PAIR = 12'h020;
  localparam logic [11:0] ADDR_WIN_Y3 = 12'h024;
  localparam logic [11:0] ADDR_WIN_X = 12'h028;
  localparam logic [11:0] ADDR_SEED_INNER_X = 12'h030;
  localparam logic [11:0] ADDR_SEED_INNER_Y = 12'h034;
  localparam logic [11:0] ADDR_SEED_OUTER_X = 12'h038;
  localparam logic [11:0] ADDR_SEED_OUTER_Y = 12'h03C;
  localparam logic [11:0] ADDR_CAPS_FAST = 12'h040;
  localparam logic [11:0] ADDR_CAPS_SLOW = 12'h044;
  localparam logic [11:0] ADDR_OFFSET_BASE = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h5453_4602;  // release 1.1
  localparam logic [8:0] TIMEOUT_RESET = 9'd200;
  localparam logic [9:0] CAPS_FAST_RESET = {5'd24, 5'd16};
  localparam logic [9:0] CAPS_SLOW_RESET = {5'd16, 5'd12};

endpackage
