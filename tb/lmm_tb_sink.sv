// ---------------------------------------------------------------------------
// lmm_tb_sink.sv: output stream receiver, scoreboard and AXI rules
// ---------------------------------------------------------------------------

module lmm_tb_sink
  import lmm_tb_pkg::*;
(
  input  logic        clk,
  input  logic [63:0] tdata,
  input  logic        tvalid,
  input  logic        tlast,
  output logic        tready
);

  timeunit 1ns;
  timeprecision 1ps;

  // Expected stream of the case: bit 64 is tlast
  logic [64:0] expected [MAX_OUTPUTS];
  int          expected_count = 0;
  int          final_step     = 0;

  // Settings from the bench. With take_limit at 0 or more, tready stays low
  // once that many beats of the run have been taken.
  bit          armed          = 0;
  bit          checking       = 0;
  bit          blocked        = 0;
  int          ready_percent  = 100;
  int          hold_cycles    = 0;
  int          take_limit     = -1;
  logic [31:0] random_state   = 32'h0000_0002;
  int          max_errors     = 1;

  // Progress
  longint      cycle          = 0;
  int          beats          = 0;
  int          paths_finished = 0;
  longint      beat_cycle [MAX_OUTPUTS];
  realtime     beat_time [MAX_OUTPUTS];
  logic [64:0] last_beat      = '0;
  int          errors         = 0;

  // AXI hold rule
  bit          holding        = 0;
  logic [64:0] held_beat      = '0;

  initial begin
    tready = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) max_errors = 1;
  end

  function automatic void note_error(input string text);
    errors++;
    $display("ERROR output at %.1f ns, cycle %0d: %s", $realtime, cycle, text);
    if (errors >= max_errors) begin
      $display("BENCH FAIL: %s", text);
      $finish;
    end
  endfunction

  // Case files
  function automatic void load(input string path, input int count, input int steps);
    for (int index = 0; index < MAX_OUTPUTS; index++) expected[index] = '0;
    $readmemh(path, expected);
    expected_count = count;
    final_step     = steps - 1;
  endfunction

  // A run's stream starts at the case's first beat
  function automatic void arm();
    beats          = 0;
    paths_finished = 0;
    last_beat      = '0;
    take_limit     = -1;
    armed          = 1;
  endfunction

  // Beat against the scoreboard
  function automatic void take(input logic [64:0] beat);
    if (!armed) begin
      note_error($sformatf("beat while no run is expected: %s", describe(beat)));
    end else if (beats >= expected_count) begin
      note_error($sformatf("beat after the run's last beat %0d: %s", expected_count - 1, describe(beat)));
    end else begin
      if (beat !== expected[beats])
        note_error($sformatf("beat %0d is %s, expected %s (previous beat %s)",
                             beats, describe(beat), describe(expected[beats]), describe(last_beat)));
      beat_cycle[beats] = cycle;
      beat_time[beats]  = $realtime;
      if (beat[64] && beat_step(beat) == final_step) paths_finished++;
      last_beat = beat;
      beats++;
    end
  endfunction

  // Handshake, protocol rules and next tready
  always @(posedge clk) begin
    logic [64:0] beat;
    beat  = {tlast, tdata};
    cycle++;

    if (checking) begin
      if ($isunknown({tvalid, tlast, tdata}))
        note_error("tvalid, tlast or tdata is unknown");
      else if (!tvalid && (tdata != '0 || tlast))
        note_error($sformatf("tdata %016h or tlast %0b is not 0 while tvalid is 0", tdata, tlast));
      if (holding && (tvalid !== 1'b1 || beat !== held_beat))
        note_error($sformatf("a beat not yet taken was withdrawn or changed: %s became %s (tvalid %0b)",
                             describe(held_beat), describe(beat), tvalid));
    end

    // Beats count once the reset has acted, and not while the core is in reset
    if (checking && tvalid === 1'b1 && tready) take(beat);

    holding   = checking && tvalid === 1'b1 && !tready;
    held_beat = beat;

    random_state = next_random(random_state);
    if (hold_cycles > 0) hold_cycles--;
    tready <= !blocked && hold_cycles == 0 && (take_limit < 0 || beats < take_limit) &&
              int'(random_state % 100) < ready_percent;
  end

endmodule
