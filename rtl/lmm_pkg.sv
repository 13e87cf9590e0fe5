// ---------------------------------------------------------------------------
// lmm_pkg.sv: sizes, number formats and pipeline tag
// ---------------------------------------------------------------------------

package lmm_pkg;

  // Sizing
  parameter int NUM_FACTORS  = 4;
  parameter int NUM_SLOTS    = 32;
  parameter int NRM_DEPTH    = 4;
  parameter int OUT_DEPTH    = 40;

  // Sizes by the part's largest forward count: 40 for lmm_stepper, 60 for
  // lmm_stepper_f60. N (N + 1) / 2 rows: 1,024 in 128-bit macros, 2,048 in
  // 256-bit macros of two rows a word.
  function automatic int loading_rows(int max_forwards);
    return (max_forwards > 40) ? 2048 : 1024;
  endfunction

  function automatic int row_bits(int max_forwards);
    return $clog2(loading_rows(max_forwards));
  endfunction

  function automatic bit loading_wide(int max_forwards);
    return loading_rows(max_forwards) > 1024;
  endfunction

  // Eight forwards a state macro
  function automatic int state_macros(int max_forwards);
    return (max_forwards + 7) / 8;
  endfunction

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
