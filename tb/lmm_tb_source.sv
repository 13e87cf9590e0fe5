// ---------------------------------------------------------------------------
// lmm_tb_source.sv: normals generator on the input stream
// ---------------------------------------------------------------------------

module lmm_tb_source
  import lmm_tb_pkg::*;
(
  input  logic        clk,
  output logic [63:0] tdata,
  output logic        tvalid,
  input  logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  // A beat that no run may take. It follows the last normals beat whenever surplus is set.
  localparam logic [63:0] SURPLUS_BEAT = 64'hDEAD_BEEF_0BAD_F00D;

  // Normals of the case
  logic [63:0] normals [MAX_BEATS];
  int          beat_count   = 0;

  // Settings from the bench. With beat_limit at 0 or more, no beat from that
  // index on is presented.
  bit          enabled      = 0;
  bit          surplus      = 1;
  bit          flush        = 0;
  int          gap_percent  = 0;
  int          beat_limit   = -1;
  logic [31:0] random_state = 32'h0000_0001;
  int          max_errors   = 1;

  // Progress
  int          next_index   = 0;
  int          taken        = 0;
  longint      ready_cycles = 0;
  int          errors       = 0;

  initial begin
    tdata  = '0;
    tvalid = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
  end

  function automatic void note_error(input string text);
    errors++;
    $display("ERROR normals at %.1f ns: %s", $realtime, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", text);
      $finish;
    end
  endfunction

  // Case files
  function automatic void load(input string path, input int count);
    for (int index = 0; index < MAX_BEATS; index++) normals[index] = '0;
    $readmemh(path, normals);
    beat_count = count;
  endfunction

  // Generator reset: tvalid low at the next edge, then the stream starts again at beat 0
  task automatic restart(input bit enable);
    enabled    = 0;
    flush      = 1;
    beat_limit = -1;
    @(posedge clk);
    @(posedge clk);
    enabled = enable;
  endtask

  // Handshake and next beat
  always @(posedge clk) begin
    if (tready === 1'b1) ready_cycles++;

    if (tvalid && tready === 1'b1) begin
      if (next_index >= beat_count)
        note_error($sformatf("normals beat taken beyond the run's %0d beats", beat_count));
      taken++;
      next_index++;
    end

    if (flush) begin
      tvalid     <= 0;
      tdata      <= '0;
      next_index = 0;
      taken      = 0;
      flush      = 0;
    end else if (!(tvalid && tready !== 1'b1)) begin
      random_state = next_random(random_state);
      if (enabled && (next_index < beat_count || surplus) && (beat_limit < 0 || next_index < beat_limit) &&
          (random_state % 100) >= gap_percent) begin
        tvalid <= 1;
        tdata  <= (next_index < beat_count) ? normals[next_index] : SURPLUS_BEAT;
      end else begin
        tvalid <= 0;
        tdata  <= '0;
      end
    end
  end

endmodule
