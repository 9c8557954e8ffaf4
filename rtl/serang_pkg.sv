// ============================================================================
// serang_pkg.sv : shared widths and register interface
// ============================================================================

package serang_pkg;

  // --------------------------------------------------------------------------
  // Register interface between axi_slave and sequencer
  // --------------------------------------------------------------------------

  localparam int REG_CFG_W = 36;
  localparam int REG_STS_W = 328;

  // configuration fields
  localparam int CFG_WAKE_EN    = 0;
  localparam int CFG_TSC        = 1;
  localparam int CFG_CELL       = 4;
  localparam int CFG_FB_THRESH  = 8;
  localparam int CFG_FB_TRIES   = 16;
  localparam int CFG_SB_FRAMES  = 24;
  localparam int CFG_FN_TIMEOUT = 28;

  // status fields (lowest bit of each)
  localparam int STS_WORD      = 0;
  localparam int STS_FB_FREQ   = 28;
  localparam int STS_FB_POS    = 52;
  localparam int STS_FB_METRIC = 64;
  localparam int STS_FREEZE    = 80;
  localparam int STS_SB_POS    = 104;
  localparam int STS_SB_FRAC   = 116;
  localparam int STS_SB_METRIC = 122;
  localparam int STS_TAPS      = 154;
  localparam int STS_EQ_STATE  = 264;
  localparam int STS_EQ_METRIC = 268;
  localparam int STS_FN        = 280;
  localparam int STS_FN_FRAMES = 299;
  localparam int STS_SB_QBIT   = 307;
  localparam int STS_LAGS      = 320;

  // STATUS register bits
  localparam int ST_BUSY       = 0;
  localparam int ST_STEP       = 1;
  localparam int ST_CORE_READY = 5;
  localparam int ST_REJECTED   = 6;
  localparam int ST_ABORTED    = 7;
  localparam int ST_FB_FAIL    = 8;
  localparam int ST_OVERRUN    = 9;
  localparam int ST_EQ_RANGE   = 10;
  localparam int ST_FN_EARLY   = 11;
  localparam int ST_FN_EXTRA   = 12;
  localparam int ST_FN_TIMEOUT = 13;
  localparam int ST_BROKEN     = 14;
  localparam int ST_RESULT     = 15;
  localparam int ST_LAST_CMD   = 16;
  localparam int ST_TRIES      = 20;

  // --------------------------------------------------------------------------
  // Commands and events
  // --------------------------------------------------------------------------

  localparam logic [3:0] CMD_NOP         = 4'd0;
  localparam logic [3:0] CMD_ACQUIRE     = 4'd1;
  localparam logic [3:0] CMD_SB_ONLY     = 4'd2;
  localparam logic [3:0] CMD_NB_ESTIMATE = 4'd3;
  localparam logic [3:0] CMD_HANDOFF     = 4'd4;
  localparam logic [3:0] CMD_ABORT       = 4'd5;

  localparam int EVT_DONE   = 0;
  localparam int EVT_ERROR  = 1;
  localparam int EVT_TIMING = 2;

  // --------------------------------------------------------------------------
  // Soft-bit stream
  // --------------------------------------------------------------------------

  // 39 + 39 data bits of the SB
  localparam int SOFT_VALUES = 78;

endpackage
