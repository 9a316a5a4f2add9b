// Itchen-FRL shared constants
package itchen_frl_pkg;

  // character codes, {flag, value}
  localparam logic [16:0] K_GAP = 17'h1_1C00;
  localparam logic [16:0] K_IDLE = 17'h1_3C00;
  localparam logic [7:0] K_SOP_HIGH = 8'hBC;

  // packet and block geometry
  localparam int PAYLOAD_BEATS = 63;
  localparam int PAYLOAD_BYTES = 504;
  localparam int BLOCK_BEATS = 25;

  // pool and queues
  localparam int POOL_WORDS = 2048;
  localparam int LANE_WORDS = 64;
  localparam int LANE_START_LEVEL = 16;

  // ring node
  localparam logic [7:0] RING_SOF = 8'h7E;
  localparam logic [7:0] RING_NODE_ADDRESS = 8'h10;
  localparam logic [7:0] RING_VERSION = 8'h02;

  // configuration reset values
  localparam logic [11:0] DEFAULT_CHUNK_SIZE = 12'd480;
  localparam logic [15:0] DEFAULT_LINES_PER_FRAME = 16'd2160;
  localparam logic [15:0] DEFAULT_LINE_PERIOD = 16'd1000;
  localparam logic [15:0] DEFAULT_LINE_ACTIVE = 16'd800;
  localparam logic [19:0] DEFAULT_RC_SIZE = 20'hFFFFF;
  localparam logic [19:0] DEFAULT_THRESHOLD = 20'hFFFFF;

endpackage
