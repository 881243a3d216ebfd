// Core-wide sizes and encodings
package xf_pkg;

  // lags per chain, chosen after the first synthesis
  localparam int LAGS = 16;

  localparam int STATIONS = 8;
  localparam int CHAINS = 5;
  localparam int FRAME_CYCLES = 4096;
  localparam int DUMP_CYCLES = 512;

  // legal integer delay range in samples
  localparam int DELAY_MIN = 320;
  localparam int DELAY_MAX = 7935;

  // command and result packet types
  localparam logic [2:0] CMD_MODEL = 3'd1;
  localparam logic [2:0] CMD_CONFIG = 3'd2;
  localparam logic [2:0] RES_CHAIN = 3'd1;
  localparam logic [2:0] RES_STATUS = 3'd2;

  localparam int MODEL_BEATS = 5;
  localparam int CONFIG_BEATS = 4;

  // partition register indices, reg_addr[4:0]
  localparam logic [4:0] REG_CHAIN_CFG = 5'd0;
  localparam logic [4:0] REG_DELAY = 5'd1;
  localparam logic [4:0] REG_PHASE = 5'd2;
  localparam logic [4:0] REG_RATE = 5'd3;

endpackage
