// ---------------------------------------------------------------------------
// lmm_tb_pkg.sv: testbench register map, limits and beat helpers
// ---------------------------------------------------------------------------

package lmm_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_INFO       = 12'h000;
  localparam logic [11:0] REG_CTRL       = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_NUM_FWD    = 12'h00C;
  localparam logic [11:0] REG_NUM_STEPS  = 12'h010;
  localparam logic [11:0] REG_PATH_COUNT = 12'h014;
  localparam logic [11:0] REG_PATHS_DONE = 12'h018;
  localparam logic [11:0] REG_CYCLES     = 12'h01C;
  localparam logic [11:0] REG_STALLS     = 12'h020;
  localparam logic [11:0] REG_LD_INDEX   = 12'h024;
  localparam logic [11:0] REG_LD_CMD     = 12'h028;
  localparam logic [11:0] REG_LD_DATA0   = 12'h030;
  localparam logic [11:0] REG_SAT_POINTS = 12'h040;
  localparam logic [11:0] REG_X0         = 12'h100;

  // Register fields
  localparam logic [31:0] MASK_NUM_FWD    = 32'h0000_003F;
  localparam logic [31:0] MASK_NUM_STEPS  = 32'h0000_003F;
  localparam logic [31:0] MASK_PATH_COUNT = 32'h0FFF_FFFF;
  localparam logic [31:0] MASK_LD_INDEX   = 32'h0000_03FF;
  localparam logic [31:0] MASK_LD_DATA    = 32'hFFFF_FFFF;
  localparam logic [31:0] MASK_X0         = 32'h00FF_FFFF;

  // CTRL and LD_CMD commands
  localparam logic [31:0] CTRL_PAUSE     = 32'h0;
  localparam logic [31:0] CTRL_RUN       = 32'h1;
  localparam logic [31:0] CTRL_CLEAR     = 32'h2;
  localparam logic [31:0] LD_CMD_WRITE   = 32'h1;
  localparam logic [31:0] LD_CMD_READ    = 32'h2;

  // STATUS values
  localparam logic [31:0] STATUS_RUNNING = 32'h01;
  localparam logic [31:0] STATUS_PAUSED  = 32'h02;
  localparam logic [31:0] STATUS_IDLE    = 32'h04;
  localparam logic [31:0] STATUS_DONE    = 32'h08;
  localparam logic [31:0] STATUS_ERROR   = 32'h10;
  localparam logic [31:0] STATUS_SATURATED = 32'h20;

  // SAT_POINTS bits of N1, N4, N5, N6, N9 and N10
  localparam logic [31:0] MASK_SAT_POINTS = 32'h0000_003F;

  // Block sizes
  localparam int SLOTS     = 32;
  localparam int FORWARDS  = 40;
  localparam int ROWS      = 1024;
  localparam int OUT_DEPTH = 40;

  // Bench capacities
  localparam int MAX_BEATS   = 4096;
  localparam int MAX_OUTPUTS = 65536;

  // APB timing, in apb_pclk cycles
  localparam int ACCESS_CYCLES = 8;
  localparam int ACCESS_LIMIT  = 32;

  // Reset length of the specification
  localparam real RESET_NS = 32.0;

  // Output beat fields
  function automatic int beat_path(input logic [64:0] beat);
    return int'(beat[63:36]);
  endfunction

  function automatic int beat_step(input logic [64:0] beat);
    return int'(beat[35:30]);
  endfunction

  function automatic int beat_forward(input logic [64:0] beat);
    return int'(beat[29:24]);
  endfunction

  function automatic string describe(input logic [64:0] beat);
    return $sformatf("path %0d step %0d forward %0d x %06h last %0b",
                     beat_path(beat), beat_step(beat), beat_forward(beat), beat[23:0], beat[64]);
  endfunction

  // Pseudo-random numbers (xorshift32), the same in every simulator
  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = (state == 0) ? 32'h1234_5678 : state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

endpackage
