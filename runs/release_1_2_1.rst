Write-accept term and scan_en hold: the three parts laid out anew
==================================================================

Two faults needed a change of the RTL and of the constraints of every laid-out part: a CTRL
write cut by ``apb_presetn`` acted in part, and the hold from ``scan_en`` into the ``apb_pclk``
registers was timed in no mode. This record gives the runs that mend both and lay out
``lmm_stepper``, ``lmm_stepper_1067`` and ``lmm_stepper_f60`` once each for both changes
(releases 1.2.1, 1.2.1-1067 and f60.2). Every run is on 2026-12-26, in the project's folder,
from commit ``b04f9d7`` onwards, with 8 threads for layouts and 4 for sign-off and own checks.
Times are wall-clock seconds; digests are sha256, first 12 digits. The run table numbers the
runs 228 to 263.

1. The register file's write-accept term
----------------------------------------

In ``lmm_regs``, ``write_accepted`` loads sat_pause, NUM_FWD, NUM_STEPS, PATH_COUNT, LD_INDEX and
LD_DATA0 to LD_DATA3, and feeds the command pulses (run, pause, clear, the window's write and
read, the X0 write). The pulses and the acknowledge are registers reset by the core end's
handshake reset; the term was not qualified by it. In the cycle in which that reset first reads
asserted, as the request is taken, the pulses dropped while the registers loaded. The term is now
``access_valid && access_write && !access_error && !handshake_rst``.

The window's read into LD_DATA (``window_done && window_reading``) was read too: in the reset's
first cycle it can load LD_DATA while the acknowledge is dropped. LD_DATA is that access's only
register effect, so the access acts whole or not at all, and the term stays as it is.

The unit testbench of the APB side (``tests/units/lmm_apb_tb.sv``, ``make units-apb``, eight
seeds, each a phase of ``clk`` against ``apb_pclk``) gains ``test_apb_reset_cut_ctrl``. For CTRL
``0x5`` from sat_pause 0, and ``0x0`` and ``0x2`` from sat_pause 1, ``apb_presetn`` alone falls
midway in each of the 40 ``clk`` cycles from the access's setup cycle and stays low 32 ns. The
effect counter at the register file's outputs must show the command pulse and the sat_pause write
together or neither, CTRL must read back the register's value, and the sweep must reach both
outcomes.

====  ====================================  ==========================================================
Run   RTL                                   Result
====  ====================================  ==========================================================
228   before the change (``b04f9d7``)       BENCH FAIL at seed 1: "cut CTRL 0x5 at clk cycle 2: 0
                                            command pulses, sat_pause written"
229   with the change (``a2a841a``)         BENCH PASS at seeds 1 to 8; 111 or 112 of the 120 cut
                                            writes acted whole and 8 or 9 were dropped whole; every
                                            other test of the bench passes
====  ====================================  ==========================================================

An earlier form of the sweep started one ``apb_pclk`` edge later: on the old RTL it failed at
``clk`` cycle 0, and on the mended RTL it reached the dropped outcome at cycle 0 alone (3 of 120
cut writes), so the sweep now starts at the setup cycle's start. The top-level bench and the cases are unchanged.

2. Hold from scan_en into the apb_pclk registers
------------------------------------------------

``scan_en`` had input delays on ``clk`` alone, and the hold false paths between ``clk`` and
``apb_pclk`` removed its hold to chain 0's 87 ``apb_pclk`` scan flops and the 7 ``apb_pclk``
clock gates' test enables in every mode. In the shift and flow modes the constraints now give
``scan_en`` a minimum input delay of 0 ps on ``apb_pclk`` as well (``-add_delay``), so the flow's
hold repair and sign-off's shift mode time those paths. ``scripts/scan_en_hold.tcl`` (``make
scan-en-hold``) counts the ``apb_pclk`` endpoints that a hold path from ``scan_en`` reaches at FF
and fails on none or on a negative slack.

====  ==========================================  =======================================================
Run   Layout and constraints                      Result at FF, shift and flow modes alike
====  ==========================================  =======================================================
238   ``lmm_stepper``, run 232                    PASS: 94 endpoints (87 scan-flop SE, 7 clock-gate SE),
                                                  worst +28.6 ps (``u_apb.apb_prdata[11]``)
239   the same, constraints of ``b04f9d7``        FAIL: 0 endpoints timed, in both modes
240   ``lmm_stepper_1067``, run 233               PASS: 94 endpoints, worst +156.9 ps
                                                  (``u_apb.req_addr[2]``)
====  ==========================================  =======================================================

3. Layouts
----------

Each part is synthesized from the changed RTL and laid out from scratch by its own chain:
``lmm_stepper`` by ``make vt`` (variants ``base``, ``eco``, ``vt`` in ``build/flow``) with the
grade's tree hooks (spare clusters before the tree, a root buffer at the ``clk`` port);
``lmm_stepper_1067`` by ``make vt-1067``; ``lmm_stepper_f60`` by ``make vt-f60``. Releases 1.0 to
1.2 and ``v1.2-f60`` are rebuilt from their commits as the starts of the ``[frozen]`` checks.

====  =============================  ======  =================================================================
Run   Target                         Time    Result
====  =============================  ======  =================================================================
230   ``make release-1.2``           756 s   releases 1.0, 1.1 and 1.2 rebuilt, each final DEF at its digest
                                             (``136f5fde14bd``, ``27fac066cb74``, ``ef0d3d9345fb``)
231   ``make release-f60``           364 s   ``v1.2-f60`` rebuilt, final DEF ``e1935996fca5``
232   ``make vt``                    312 s   53,476 cells after synthesis; flow setup +35.1 ps at SS, hold
                                             +10.7 ps at FF; final DEF ``32e3c34d5316``
233   ``make vt-1067``               330 s   55,497 cells; flow +35.0 ps, +11.6 ps; final DEF ``0417ee9863e9``
234   ``make vt-f60``                350 s   56,095 cells; flow +35.0 ps, +13.4 ps; final DEF not kept
243   ``make vt-f60``                227 s   stopped: the Vt recovery's DRC found 132 markers
244   ``make vt-f60``                330 s   stopped: 330 markers
245   ``make vt-f60``                319 s   flow +35.0 ps, +13.4 ps; 0 markers; final DEF ``c66d1a107885``
====  =============================  ======  =================================================================

The cell counts are the synthesis tool's; sign-off counts 53,467, 55,488 and the derivative's
below.

Run 234's layout failed the hand-off LEF's own check (run 242, ``make handoff-f60``):
``lef_gds_M4`` found one GDS shape in the open approach strips, an M4 jog of
``u_stepper.u_carry_read._0259_`` at (173.133 to 173.196, 90.78) um, between
``s_axis_nrm_tdata[0]`` and the notch edge; the net climbs to M5 at x = 173.196 um along the edge.
The notch pins stand 0.2 um back from their edge, and the LEF opens the strip between each pin
and its edge, widened by 0.072 um on each side. The floorplan hook now puts a routing obstruction
on each notch pin's layer over that strip. Run 243 had one obstruction from the pin's end: 66
end-of-line and 66 short markers, pin against obstruction. Run 244 had three, one minimum spacing
from the pin: 132 corner and 198 metal spacing markers, since the router keeps the wide-shape
spacing, 0.072 um, from an obstruction. Run 245 starts the obstruction 0.072 um in front of the
pin's end over the whole widened strip: 0 markers, and a wire beside or in front of a pin ends at
or behind the pin's end. Placement and timing equal run 234's.

4. Hand-off views
-----------------

====  ===================================  ===========================================================
Run   Target                               Result
====  ===================================  ===========================================================
241   ``make handoff``,                    125 s and 129 s, every view's own check passes
      ``make handoff-1067``
242   ``make handoff-f60`` on run 234      FAIL ``lef_gds_M4`` (section 3)
248   ``make handoff-f60``,                154 s, every view's own check passes; the LEF equals the
      ``make views-f60`` on run 245        committed one but for its header line; new models; both
                                           SDC files carry the new ``scan_en`` line
====  ===================================  ===========================================================

Run 260 makes release 1.2's hand-off SDC in release 1.2's own tree from its rebuilt layout
(``make -C build/release_1.2 build/handoff/lmm_stepper_func.sdc``): its table gives the ``clk``
register mean from the pin as 376.3 ps at SS and 216.3 ps at FF, against 332.1 ps and 201.8 ps
in ``lmm_stepper``'s new SDC (integration notes, section 13.3).

5. Sign-off
-----------

Runs 235 to 237 are ``signoff run CONFIG --only slack,electrical -j 4`` with an ``--out`` of
their own on runs 232, 233 and 234, each PASS: setup +36.6, +40.1 and +34.9 ps at SS, hold +11.5,
+11.7 and +13.5 ps at FF, 385 s, 358 s and 406 s.

Runs 246, 247 and 251 are ``signoff run CONFIG --only CHECKS --record -j 4``, CHECKS every check
but drc and record, on runs 232, 233 and 245. Each renewed its part's rows of
``runs/signoff.csv`` (commits 01e774c and 4f294e5) and passed every check it ran.

====  ======================  =========  =====  =======  =======  ========  ======  =======  ========
Run   Part                    Checks     Time   Setup    Hold     Power     IR      Cells    Mutants
                              passed     (s)    SS (ps)  FF (ps)  TT (mW)   worst   synth.
====  ======================  =========  =====  =======  =======  ========  ======  =======  ========
246   ``lmm_stepper``         28         1,719  +36.6    +11.5    62.19     2.67%   53,467   30, 20
247   ``lmm_stepper_1067``    28         1,675  +40.1    +11.7    70.23     1.88%   55,488   30, 20
251   ``lmm_stepper_f60``     29         2,033  +34.8    +13.5    63.98     1.05%   56,083   29, 20
====  ======================  =========  =====  =======  =======  ========  ======  =======  ========

The mutants column gives the draw of 30 mutants and the 20 in control logic that the bench
caught. The derivative's survivor is mutant 0, ``rtl/lmm_regs.sv`` line 297 (``window_busy``
held set), the survivor of ``v1.2-f60.1``'s draw. Hold at FF is the same in the func and shift
modes on each part. The count of excepted endpoints rose from 510 to 34,870 (36,080 on the
derivative): the new ``apb_pclk`` launch at ``scan_en`` reaches every ``clk`` register's scan
enable in shift, and those paths fall under the crossing's hold false path and bound; sign-off's
exceptions check passes.

The whole runs with ``--release``, one at a time:

====  ======================  ===========  =========================================================
Run   Part                    Commit       Result
====  ======================  ===========  =========================================================
252   ``lmm_stepper``         ``01e774c``  SIGNOFF PASS, 30 checks, record 18 of 18, 2,205 s; DRC
                                           on 90 of 450 windows, 0 markers in judged rules
256   ``lmm_stepper_1067``    ``4f294e5``  SIGNOFF PASS, 30 checks, record 18 of 18, 2,218 s; DRC
                                           on 90 of 450 windows, 0 markers in judged rules
258   ``lmm_stepper_f60``     ``695889d``  SIGNOFF PASS, 31 checks, record 18 of 18, 3,260 s;
                                           DRC on 126 of 630 windows, 0 markers in judged rules
====  ======================  ===========  =========================================================

Worst paths of the whole runs (sign-off's slack items):

.. code-block:: text

   lmm_stepper (run 252)
     setup/func/SS 0.036592 ns, m_axis_fwd_tready to u_fwd_out.clockgate$_83/ENA
     hold/func/FF  0.011477 ns, u_carry_update_p.gen_stage[3].data[161]$_DFFE_PP_/QN
                   to u_carry_update_p.gen_stage[1].data[354]$_DFFE_PP_/SI (shift the same)
   lmm_stepper_1067 (run 256)
     setup/func/SS 0.040079 ns, u_carry_drift_c.gen_stage[3].data[57]$_DFFE_PP_/QN
                   to u_update_corrector.gen_factor[1].operand[18]$_DFFE_PP_/D
     hold/func/FF  0.011679 ns, select_fields[111]$_DFFE_PP_/QN
                   to u_carry_update_p.gen_stage[3].data[193]$_DFFE_PP_/SI (shift the same)
   lmm_stepper_f60 (run 258)
     setup/func/SS 0.034758 ns, m_axis_fwd_tready to u_stepper.u_fwd_out.clockgate$_202/ENA
     hold/func/FF  0.013514 ns, u_stepper.u_carry_update_p.gen_stage[3].data[299]$_DFFE_PP_/QN
                   to u_stepper.u_carry_update_p.gen_stage[3].data[329]$_DFFE_PP_/SI (shift the same)

Verdict lines of the whole runs:

.. code-block:: text

   SIGNOFF PASS lmm_stepper: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lmm_stepper_1067: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS lmm_stepper_f60: 31 passed; not applicable: antenna, levels, faults

6. Own checks
-------------

Runs 249, 250 and 253 are the own checks of each final layout, after ``make signoff``'s,
``make checks-1067``'s and ``make checks-f60``'s lists; the power split (run 255 and run 259)
reads the whole run's output.

* ``lmm_stepper`` (run 249, 482 s): layout check 0 failed (15,931 scan flops on 8 chains, 88
  spare flops, the ``scan_en`` tree 17,270 pins through 1,128 repeaters); Vt mix SLVT 2.1%, RVT
  89.0% of 62,330 cells; clock gating 97.2% of 16,019 registers behind 1,325 gates; clock report
  at FF, ``clk`` 15,932 registers 177.6 to 196.4 ps, 14 SRAM clock pins 55.1 to 90.9 ps ahead;
  hold cells; four-state reset check; scan flush; spare report; LEF against release 1.2's, 0
  differences. Power split (run 255): macros 48.90 mW, clock 5.81 mW, registers 5.36 mW, logic
  2.11 mW, total 62.19 mW.
  The hold report from ``scan_en`` into ``apb_pclk`` (run 238) joined ``make signoff``'s list
  after run 249.
* ``lmm_stepper_1067`` (run 250, 401 s): the same list, each 0 failed; Vt mix SLVT 3.0%, RVT
  85.5%; clock gating 97.2% of 16,022 registers; 14 SRAM clock pins 57.4 to 94.8 ps ahead at FF;
  LEF against release 1.2's, 0 differences. Power split (run 259, after run 256): macros 55.49
  mW, clock 6.57 mW, registers 5.82 mW, logic 2.36 mW, total 70.23 mW.
* ``lmm_stepper_f60`` (run 253, 1,119 s): layout reports (Vt mix SLVT 1.9%, RVT 89.9% of 66,627
  cells; clock gating 97.0% of 16,580 registers; 20 SRAM clock pins 55.4 to 79.1 ps ahead at FF,
  the eight state macros' 55.4 to 61.4 ps; rise slew 26.1 to 27.7 ps at TT; 2,996 hold cells, 0 on
  SRAM inputs, SRAM inputs' hold +43.6 ps at FF), the SRAM gates' enables (+111.0 ps setup at SS,
  +133.8 ps hold at FF), ``scan_en`` into ``apb_pclk`` +85.1 ps at FF in both modes (94
  endpoints), 110 spare clusters with every spare flop on ``clk`` ungated, the final layout
  check, the LEF reach test (235 pins, 0 violations), the scan flush (8 chains, 4,707 shifts, 12
  macros unchanged), the SRAM clock edges on the final netlist (343,584 against 343,584
  accesses) and the four-state reset check, each passing. Power split (run 259, after run 258):
  macros 31.55 mW, clock 9.55 mW, registers 15.32 mW, logic 7.56 mW, total 63.98 mW in the
  steady window.

7. Continuous integration and rebuild
-------------------------------------

Run 254 is ``.ci/run`` in a clean clone of commit ``4f294e5`` with an empty home folder: 17 of 17
steps pass in 968 s. Run 262 is the same on commit ``695889d``, the design files of the three
releases: 17 of 17 in 1,252 s. Run 257 rebuilds the three layouts in a clean clone of the same commit with
an empty home folder: ``make release-1.2 vt`` (777 s, release 1.2's start at ``ef0d3d9345fb``),
``make vt-1067`` (232 s) and ``make vt-f60`` (259 s) give the final DEFs ``32e3c34d5316``,
``0417ee9863e9`` and ``c66d1a107885``, the same as runs 232, 233 and 245.

Run 261 is ``make signoff SIGNOFF_ARGS=--release`` in a clean clone of commit ``695889d``, beside
the lock, with empty build and home folders, started so that its sign-off step began as run 258
ended: release 1.2 rebuilt from its commit (``ef0d3d9345fb``), synthesis and layout (final DEF
``32e3c34d5316``, the same as run 232), the views, SIGNOFF PASS with 30 checks (lock 3 of 3,
record 18 of 18, setup +36.6 ps, hold +11.5 ps), then the own checks, each passing: power split,
layout check, layout reports, utilization, four-state reset check, ``scan_en`` hold (+28.6 ps),
scan flush (8 chains), spare report, release 1.2's LEF made in its tree and the LEF comparison (0
differences); 4,299 s in all.

Run 263 is ``make signoff-1067 SIGNOFF_ARGS=--release`` in a clean clone of commit ``07486c0``
in the same way, after run 261: release 1.2 rebuilt, the grade's synthesis and layout (final DEF
``0417ee9863e9``, the same as run 233), its views, SIGNOFF PASS with 30 checks (lock 3 of 3,
record 18 of 18), then ``make checks-1067``, each passing (the ``scan_en`` hold +156.9 ps and the
LEF against release 1.2's, 0 differences, among them); 4569 s in all. ``make signoff-f60`` was
not run from nothing for release f60.2.
