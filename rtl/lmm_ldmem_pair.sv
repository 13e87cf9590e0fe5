// ---------------------------------------------------------------------------
// lmm_ldmem_pair.sv: macro select of one loading macro pair, lmm_stepper_f60
// ---------------------------------------------------------------------------

// The select between the two macros of a mirrored pair, whose pin faces meet
// across one channel. The module is kept through synthesis, so that the
// channel's select stands there and carries one 128-bit half out.
(* keep_hierarchy *)
module lmm_ldmem_pair (
  input  logic         select,
  input  logic [127:0] even_half,
  input  logic [127:0] odd_half,
  output logic [127:0] pair_half
);

  assign pair_half = select ? odd_half : even_half;

endmodule
