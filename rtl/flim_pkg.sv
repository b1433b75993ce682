// ============================================================================
// flim_pkg.sv : shared sizes, codes and register map
// ============================================================================

`ifndef FLIM_LANES
`define FLIM_LANES 1
`endif

package flim_pkg;

  // sizing
  localparam int LANES        = `FLIM_LANES;
  localparam int BINS         = 60;
  localparam int RECORDS      = 64;
  localparam int WORDS        = 16;
  localparam int SLOTS        = 4;
  localparam int TAG_BITS     = 10;
  localparam int PART_CHAINS  = 2;
  localparam int SCAN_CHAINS  = 11;

  // fit ranges
  localparam logic [17:0] S_MIN = 18'd256;
  localparam logic [17:0] S_MAX = 18'h3FFFF;

  // result status
  localparam logic [1:0] STATUS_CONVERGED = 2'd0;
  localparam logic [1:0] STATUS_LIMIT     = 2'd1;
  localparam logic [1:0] STATUS_CLAMPED   = 2'd2;
  localparam logic [1:0] STATUS_NOFIT     = 2'd3;

  // packet types
  localparam logic [3:0] PKT_PIXEL  = 4'd0;
  localparam logic [3:0] PKT_CONFIG = 4'd1;
  localparam logic [3:0] PKT_READ   = 4'd2;
  localparam logic [3:0] PKT_FLUSH  = 4'd3;
  localparam logic [3:0] PKT_IRF    = 4'd4;

  // partition write operations
  localparam logic [1:0] BW_BIN    = 2'd0;
  localparam logic [1:0] BW_HEADER = 2'd1;
  localparam logic [1:0] BW_CLOSE  = 2'd2;
  localparam logic [1:0] BW_CONFIG = 2'd3;

  // partition configuration addresses
  localparam logic [7:0] PCFG_BIN_WIDTH  = 8'd64;
  localparam logic [7:0] PCFG_THRESHOLD  = 8'd65;
  localparam logic [7:0] PCFG_ITER_LIMIT = 8'd66;
  localparam logic [7:0] PCFG_MIN_COUNT  = 8'd67;

  // register map
  localparam logic [7:0] REG_ID           = 8'h00;
  localparam logic [7:0] REG_BIN_WIDTH    = 8'h01;
  localparam logic [7:0] REG_THRESHOLD    = 8'h02;
  localparam logic [7:0] REG_ITER_LIMIT   = 8'h03;
  localparam logic [7:0] REG_IDLE_TIMEOUT = 8'h04;
  localparam logic [7:0] REG_STATUS       = 8'h05;
  localparam logic [7:0] REG_ERROR_COUNT  = 8'h06;
  localparam logic [7:0] REG_RESULT_COUNT = 8'h07;
  localparam logic [7:0] REG_MIN_COUNT    = 8'h08;

  // reset values
  localparam logic [31:0] ID_VALUE             = 32'h464C_0100;
  localparam logic [15:0] BIN_WIDTH_RESET      = 16'd208;
  localparam logic [15:0] THRESHOLD_RESET      = 16'd16;
  localparam logic [2:0]  ITER_LIMIT_RESET     = 3'd6;
  localparam logic [23:0] IDLE_TIMEOUT_RESET   = 24'd4096;

endpackage
