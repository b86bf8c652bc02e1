// Phuket-GWD sizes and field positions
package gwd_pkg;

  // window and reuse
  localparam int WINDOW_BATCHES = 64;
  localparam int BB = $clog2(WINDOW_BATCHES);
  localparam int SB = BB + 5;
  localparam int REUSE_BATCHES = 8;
  localparam int FREE_DISTANCE = REUSE_BATCHES + 1;
  localparam int SERIAL_BITS = 16;
  localparam int WRAP_MARGIN = 256;
  localparam int STAGING_BATCHES = 16;

  // links
  localparam int CORES = 8;
  localparam int DISP_BITS = 96;
  localparam int RET_BITS = 110;
  localparam int TILE_BITS = 512;
  localparam int RET_FIFO_DEPTH = 8;
  localparam int CREDIT_BITS = 8;
  localparam int RESTART_REPEAT = 256;

  // topology codes
  localparam logic [1:0] TOPO_LIST = 2'd0;
  localparam logic [1:0] TOPO_STRIP = 2'd1;
  localparam logic [1:0] TOPO_FAN = 2'd2;

  // dispatch beat fields
  localparam int DISP_INDEX0 = 0;
  localparam int DISP_INDEX1 = 32;
  localparam int DISP_SLOT0 = 64;
  localparam int DISP_VALID1 = 75;
  localparam int DISP_BATCH_END = 76;
  localparam int DISP_RESTART = 77;
  localparam int DISP_TAG = 78;

  // return beat fields
  localparam int RET_PAYLOAD = 0;
  localparam int RET_SLOT = 96;
  localparam int RET_BEAT = 107;
  localparam int RET_ANSWER = 108;

  // tiler header fields
  localparam int TILE_PRIM_NUM = 480;
  localparam int TILE_TAG = 496;
  localparam int TILE_NO_PRIM = 510;
  localparam int TILE_DRAW_END = 511;

  // primitive entry fields
  localparam int ENTRY_BITS = 34;
  localparam int ENTRY_END_OF_BATCH = 33;

  // return banks and tiler vertices
  localparam int BANKS = 8;
  localparam int ROW_BITS = SB - 3;
  localparam int VERTEX_BITS = 160;

endpackage
