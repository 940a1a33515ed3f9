// Greybull-IBC shared constants
package ibc_pkg;

  // buffer geometry
  localparam int TILE_BITS = 240;
  localparam int WORD_BITS = 256;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 256;
  localparam int TILES_X = 64;
  localparam int TILES_Y = 32;
  localparam int REGIONS = 8;

  // sample word
  localparam int SAMPLE_BITS = 10;
  localparam int SMP_BITS = 480;
  localparam int ERROR_SAMPLE = 512;

  // write buffer depth of a bank partition, 12 to 20
  localparam int WB_DEPTH = 20;

  // output queue and issue credits
  localparam int OUT_QUEUE = 8;

  // request operations
  localparam logic [1:0] OP_FETCH = 2'd0;
  localparam logic [1:0] OP_CLAIM = 2'd1;
  localparam logic [1:0] OP_REGION = 2'd2;

  // scan chain ports
  localparam int BANK_CHAINS = 7;
  localparam int TOP_CHAINS = 12;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + TOP_CHAINS;

  // register ring
  localparam logic [6:0] RING_NODE = 7'h1C;
  localparam logic [15:0] RING_ID = 16'h1BC1;
  localparam logic [15:0] TIMEOUT_DEFAULT = 16'd1024;

  // test access port
  localparam logic [31:0] IDCODE = 32'h1BC1_0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

endpackage
