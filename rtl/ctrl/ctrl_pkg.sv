// Register map, bus operations and defaults of the control block.
package ctrl_pkg;

  // LOCAL REGISTERS, clk_ctrl
  localparam logic [15:0] A_ID           = 16'h0000;
  localparam logic [15:0] A_CONTROL      = 16'h0001;
  localparam logic [15:0] A_STATUS       = 16'h0002;
  localparam logic [15:0] A_STICKY       = 16'h0003;
  localparam logic [15:0] A_THRESHOLD    = 16'h0004;
  localparam logic [15:0] A_CHI2_CUT     = 16'h0005;
  localparam logic [15:0] A_PRUNE_TOL    = 16'h0006;
  localparam logic [15:0] A_MATCH_WINDOW = 16'h0007;
  localparam logic [15:0] A_BX_LOAD      = 16'h0008;
  localparam logic [15:0] A_LANE_MASK    = 16'h0009;
  localparam logic [15:0] A_SPY_ENABLE   = 16'h000A;
  localparam logic [15:0] A_ECC_INJECT   = 16'h000B;
  localparam logic [15:0] A_TBL_ADDR     = 16'h000C;
  localparam logic [15:0] A_TBL_CMD      = 16'h000D;
  localparam logic [15:0] A_TBL_DATA     = 16'h0010;  // four words, 0x10 to 0x13

  // PROCESSING-SIDE REGISTERS, reached through the bus bridge
  localparam logic [15:0] A_BX_STATUS    = 16'h0100;
  localparam logic [15:0] A_LANE_STATUS  = 16'h0101;
  localparam logic [15:0] A_PROC_STICKY  = 16'h0102;
  localparam logic [15:0] A_LANE_BASE    = 16'h0110;  // one word per lane
  localparam logic [15:0] A_SPY_PTR      = 16'h0120;  // one word per spy channel
  localparam logic [15:0] A_COUNTER      = 16'h1000;  // one word per event counter
  localparam logic [15:0] A_SPY_HIT0     = 16'h4000;
  localparam logic [15:0] A_SPY_HIT1     = 16'h5000;
  localparam logic [15:0] A_SPY_SEG0     = 16'h6000;
  localparam logic [15:0] A_SPY_SEG1     = 16'h7000;
  localparam logic [15:0] A_SPY_FRAME    = 16'h8000;

  localparam logic [31:0] ID_VALUE   = 32'h4454_5401;
  localparam logic [15:0] RELOAD_KEY = 16'hB007;

  // SPI COMMANDS
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

  // CONTROL BITS
  // Bits 3 to 7 go to the processing clock as pulse bits 0 to 4.
  localparam int C_RST_PROC   = 0;
  localparam int C_RST_LINK_L = 2;
  localparam int C_REALIGN    = 3;
  localparam int C_STICKY_CLR = 7;
  localparam int C_RECONFIG   = 8;

  // BRIDGE OPERATIONS
  typedef enum logic [1:0] {
    OP_READ      = 2'd0,
    OP_PULSE     = 2'd1,
    OP_TBL_WRITE = 2'd2,
    OP_TBL_READ  = 2'd3
  } bus_op_e;

  // PULSE BITS
  localparam int P_REALIGN    = 0;
  localparam int P_SWEEP      = 1;
  localparam int P_CNT_CLEAR  = 2;
  localparam int P_BX_RELOAD  = 3;
  localparam int P_STICKY_CLR = 4;
  localparam int P_INJECT     = 8;
  localparam int N_ECC_CLASS  = 7;  // lanes, vote, hist, seg, corr, spy, counters

  // CONFIGURATION PASSED TO THE PROCESSING CLOCK
  typedef struct packed {
    logic [2:0]  threshold;
    logic [15:0] chi2_cut;
    logic [9:0]  prune_tol;
    logic [11:0] match_window;
    logic [3:0]  ref_lane;
    logic [2:0]  latency;
    logic [15:0] lane_mask;
    logic [4:0]  spy_enable;
  } shadow_t;

  // Threshold 4, chi-square cut 256, pruning tolerance 48, match window 256, reference lane 0
  // with latency 4, every lane checked, every spy channel on.
  localparam shadow_t SHADOW_DEFAULT = {3'd4, 16'd256, 10'd48, 12'd256, 4'd0, 3'd4, 16'hFFFF, 5'h1F};

  // EVENT COUNTERS
  localparam int CNT_LANE   = 0;    // 8 per lane
  localparam int CNT_VOTE   = 128;  // 8 per superlayer
  localparam int CNT_HIST   = 144;
  localparam int CNT_SEG    = 160;
  localparam int CNT_CORR   = 176;
  localparam int CNT_FRAMER = 184;
  localparam int N_COUNTER  = 186;

  // One step of an event count, an 8-bit LFSR (x^8 + x^6 + x^5 + x^4 + 1) that starts at zero and
  // never reaches all ones, so its period is 255.
  function automatic logic [7:0] event_step(logic [7:0] state);
    return {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

endpackage
