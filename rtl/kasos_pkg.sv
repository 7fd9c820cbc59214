// Kasos-TPG constants
package kasos_pkg;

  // frame and schedule, in cycles from a frame's first cycle
  localparam int FRAME_CYCLES = 128;
  localparam int MAX_HITS = 8;
  localparam int SELECT_CYCLE = 280;
  localparam int RESULT_CYCLE = 346;
  localparam int SLOT_CYCLE = 350;
  localparam int LATENCY_LIMIT = 352;

  // histogram
  localparam int BANKS = 8;
  localparam int ROWS = 8;
  localparam int LAYERS = 8;
  localparam int BINS = 64;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_VOTE_THRESHOLD = 8'h03;
  localparam logic [7:0] ADDR_MAX_DRIFT_TIME = 8'h04;
  localparam logic [7:0] ADDR_TZERO_SCALE = 8'h05;
  localparam logic [7:0] ADDR_CONFIG = 8'h06;
  localparam logic [7:0] ADDR_COUNTERS = 8'h10;
  localparam int COUNTERS = 9;
  localparam logic [7:0] ADDR_DRIFT_TABLE = 8'h20;
  localparam logic [7:0] ADDR_LAYER_STAGGER = 8'h40;
  localparam logic [7:0] ADDR_ROW_OFFSET = 8'h80;
  localparam logic [15:0] ID_VALUE = 16'h4B54;

  // counter indices, in address order from ADDR_COUNTERS
  localparam int CNT_HITS_ACCEPTED = 0;
  localparam int CNT_DROP_IDLE = 1;
  localparam int CNT_DROP_FORMAT = 2;
  localparam int CNT_DROP_OVERFLOW = 3;
  localparam int CNT_SOF_ERRORS = 4;
  localparam int CNT_STUBS_SENT = 5;
  localparam int CNT_FIT_REJECTED = 6;
  localparam int CNT_FIT_SINGULAR = 7;
  localparam int CNT_FRAMES = 8;

  // selector and fit engine
  localparam int CAND_CYCLE = 287;

endpackage
