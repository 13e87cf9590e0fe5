// ---------------------------------------------------------------------------
// lmm_pkg.sv: sizes, number formats and pipeline tag
// ---------------------------------------------------------------------------

package lmm_pkg;

  // Sizing
  parameter int NUM_FACTORS  = 4;
  parameter int NUM_SLOTS    = 32;
  parameter int MAX_FORWARDS = 40;
  parameter int ROW_COUNT    = 1024;
  parameter int NRM_DEPTH    = 4;
  parameter int OUT_DEPTH    = 40;

  // Number formats
  typedef logic signed [23:0] lfwd_t;      // log-forward, 19 fraction bits
  typedef logic signed [15:0] accrual_t;   // log-accrual, 12 fraction bits
  typedef logic signed [17:0] loading_t;   // loading, 17 fraction bits
  typedef logic signed [15:0] normal_t;    // normal, 12 fraction bits
  typedef logic signed [17:0] weight_t;    // drift weight, 17 fraction bits
  typedef logic signed [47:0] accum_t;     // accumulator, 34 fraction bits
  typedef logic signed [23:0] operand_t;   // projection operand, 18 fraction bits

  typedef loading_t [NUM_FACTORS-1:0] loading_vec_t;
  typedef normal_t  [NUM_FACTORS-1:0] normal_vec_t;
  typedef accum_t   [NUM_FACTORS-1:0] accum_vec_t;

  // Pipeline tag of one forward
  typedef struct packed {
    logic [27:0] path;
    logic [5:0]  step;
    logic [5:0]  forward;
    logic [4:0]  slot;
    logic        first;
    logic        last;
  } tag_t;

endpackage
