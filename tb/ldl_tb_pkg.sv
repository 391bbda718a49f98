// ============================================================================
// ldl_tb_pkg.sv
// Types and constants of the top-level testbench
// ============================================================================

package ldl_tb_pkg;

  // --------------------------------------------------------------------------
  // Case pool
  // --------------------------------------------------------------------------

  localparam int COVARIANCES = 64;
  localparam int TONES       = 16;
  localparam int LANES       = 8;
  localparam int RBS         = 2048;

  // The probe covariance follows the random pool and is drawn by no run.
  // The case arrays keep a power-of-two size. At 65 entries the bench's
  // C++ from Verilator, and its compile time, doubled.
  localparam int PROBE_COV   = COVARIANCES;
  localparam int ENTRIES     = 2 * COVARIANCES;

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_STATUS       = 12'h004;
  localparam logic [11:0] REG_CTRL         = 12'h008;
  localparam logic [11:0] REG_RBSEL        = 12'h00C;
  localparam logic [11:0] REG_TONES_IN     = 12'h010;
  localparam logic [11:0] REG_TONES_OUT    = 12'h014;
  localparam logic [11:0] REG_COVS         = 12'h018;
  localparam logic [11:0] REG_DROPPED      = 12'h01C;
  localparam logic [11:0] REG_ERR_UNLOADED = 12'h020;
  localparam logic [11:0] REG_ERR_FAULTY   = 12'h024;
  localparam logic [11:0] REG_ERR_OVERFLOW = 12'h028;
  localparam logic [11:0] REG_COV_FAULTS   = 12'h02C;
  localparam logic [11:0] REG_WINDOW0      = 12'h040;
  localparam logic [11:0] REG_RBVALID      = 12'h050;

  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;

  localparam logic [31:0] CTRL_HOLD  = 32'h1;
  localparam logic [31:0] CTRL_CLEAR = 32'h2;

  // Counter indices follow the register order from TONES_IN
  localparam int C_TONES_IN     = 0;
  localparam int C_TONES_OUT    = 1;
  localparam int C_COVS         = 2;
  localparam int C_DROPPED      = 3;
  localparam int C_ERR_UNLOADED = 4;
  localparam int C_ERR_FAULTY   = 5;
  localparam int C_ERR_OVERFLOW = 6;
  localparam int C_COV_FAULTS   = 7;
  localparam int COUNTERS       = 8;

  localparam string COUNTER_NAMES [COUNTERS] = '{
    "TONES_IN", "TONES_OUT", "COVS", "DROPPED",
    "ERR_UNLOADED", "ERR_FAULTY", "ERR_OVERFLOW", "COV_FAULTS"
  };

  function automatic logic [11:0] counter_address(int index);
    return REG_TONES_IN + 12'(4 * index);
  endfunction

  // --------------------------------------------------------------------------
  // Stream records
  // --------------------------------------------------------------------------

  // An estimator beat and where its data came from in the pool
  typedef struct {
    bit         kind;
    bit         last;
    bit [10:0]  rb;
    bit [15:0]  tag;
    bit [255:0] data;
    int         cov;
    int         tone;
    int         beat;
    int         gap;
  } beat_t;

  // A factor the detector must receive
  typedef struct {
    bit [15:0]  tag;
    bit         err;
    bit [255:0] word;
    bit         unloaded;
    bit         faulty;
    bit         overflow;
    int         rb;
    int         event_index;
    longint     accepted;
  } factor_t;

  // A counted event and the clk cycles between which the engine counts it
  typedef struct {
    bit [COUNTERS-1:0] counters;
    longint            first;
    longint            last;
  } event_t;

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

endpackage
