Speed grade lmm_stepper_1067
============================

``lmm_stepper_1067`` is release 1.2's function (INFO REVISION ``0x12``) at 1,066.7 MHz, a core
period of 937.5 ps, on the 937.5 MHz part's outline, pins and pin order (specification, section
10; floorplan document, section 10). Its layout is new: the RTL of release 1.2 is synthesized at
the grade's period (``make synth-1067``) and laid out from scratch in the flow variants
``g1067`` (floorplan to the routed GDS), ``g1067_eco`` (repair on the routed database) and
``g1067_vt`` (Vt recovery), whose final database is the grade's signed-off layout. The RTL is
release 1.2's, unchanged (commit ``583f413``).

1. Start and trial
------------------

* Run 58, ``make release-1.2``: commit ``8ecbac8`` extracted into ``build/release_1.2``, releases
  1.0 and 1.1 linked into it from their own rebuilt trees, its ``make metal-eco`` run there; the
  final DEF's sha256 is ``ef0d3d9345fb...``, the released layout's. Its start holds the DEF that
  the grade's frozen check compares with.
* Run 55, ``make route-1067 final-1067``: the grade's netlist (55,368 cells, 15,931 registers) to
  the routed GDS, 2 min 13 s on 8 threads.
* Run 56, ``signoff run signoff/lmm_stepper_1067.toml --only slack -D layout=g1067``: PASS,
  setup +23.0 ps at SS, hold +8.0 ps at FF, before any repair on the routed database. Its cells
  are 11.0% SLVT, 20.0% LVT and 69.0% RVT of 65,961.
* The path classes of release 1.2 against the trial, with release 1.2's layout moved to 937.5 ps
  to first order, are in the specification, section 10.2 (run 70, ``scripts/path_classes.py``).
  At first order 1,522 endpoints of release 1.2's layout miss, in eight classes 76 to 93 ps short;
  synthesis at the grade's period and the repairs win 124 to 247 ps a class.

2. Flow settings
----------------

* Setup from ``scan_en``: in the flow's mode (``scan_en`` free) the port's 375 ps budget against
  the scan-enable and test-enable pins missed by up to 81 ps in run 55 and led the repairs, which
  go by the worst end; run 57 ended at -14.7 ps in the flow on those paths alone. Neither
  sign-off mode has the path at the core period: the functional mode holds ``scan_en`` at 0,
  and the shift mode times it at 100 MHz (+4,169 ps at SS, run 72). The grade's flow mode leaves
  setup from ``scan_en`` to the shift mode (``set_false_path -setup -from scan_en`` for
  ``sdc_mode flow`` and ``sdc_grade 1067`` alone). Sign-off's modes and the 937.5 MHz part's flow
  are unchanged; the 937.5 MHz part's synthesized netlist is byte-identical.
* Input margin: the flow read input-port paths up to 8.3 ps better than sign-off on the trial
  (record "Flow against sign-off, lmm_stepper_1067"). The grade's flow mode takes 6.5 ps more
  on every input budget. On run 63's layout the flow read +35.0 ps and sign-off +39.3 ps
  (run 64).

3. Layouts
----------

Each row is ``make vt-1067`` from the floorplan, 8 threads; flow figures after the Vt recovery,
sign-off figures from an ``--only`` run on the same layout.

======  ========================================  =======  ======  ========  ========  ======  =====  =====
Run     Change                                    Time     Flow    Flow      Sign-off  Sign-   SLVT   RVT
                                                           setup   hold FF   setup     off
                                                                                       hold
======  ========================================  =======  ======  ========  ========  ======  =====  =====
59      ``scan_en`` setup to the shift mode       3:53     +35.0   +12.2     +32.4     +11.6   2.7%   85.7%
61      spare cells after the route               4:18     +35.0   +10.4     n/a       n/a     2.7%   86.0%
63      6.5 ps input margin                       4:03     +35.0   +10.7     +39.3     +9.3    2.5%   85.6%
71      grid of ``flow/pdn_1067.tcl``             3:56     +35.0   +12.6     +35.2     +8.8    2.6%   85.4%
74      spare cells before the tree               4:23     +31.7   +13.7     +39.4     +12.9   2.7%   85.8%
76, 77  root buffer at the ``clk`` port           3:40     +35.0   +13.4     see 7     see 7   2.6%   85.8%
======  ========================================  =======  ======  ========  ========  ======  =====  =====

Times in min:s, slacks in ps; hold at FF except run 71's sign-off figure, the worst of all
corners (SS). Runs 59 to 76 ran in work folders of their own; run 77 is commit ``83fcbc2`` in the
project's work folder and gives the same final DEF as run 76 (sha256 ``c8b43d52fd23``).

4. Grid
-------

* Run 65, ``--only power,ir`` on run 55's layout with release 1.2's grid: 70.09 mW, VDD 2.771%
  (19.4 mV at state macro 3), VSS 3.025% (21.2 mV at state macro 0): FAIL. Run 66, the same grid
  on the netlist of run 67: 69.91 mW, VDD 2.761%, VSS 3.026%: FAIL.
* The map puts the drop over the five state macros of the south-east arm. Each 128x64 macro draws
  about 7.2 mW (5.87 mW of Liberty power and the limits' 1.37 mW), 36 mW on five macros 8.36 um
  wide. One M5 strap of each rail crosses a macro; on VSS at state macro 0 it takes 10.4 mA
  through its M4-M5 vias and passes it to M8 through about seven stacks of one column of two cuts
  (14.1 ohm a stack through V5, V6 and V7), about 0.65 mA a stack, about 9 mV on the stacks alone.
* ``flow/pdn_1067.tcl``: M5 straps 0.216 um in place of 0.120 um (the next width of the layer's
  table; two columns of cuts a stack, twice the M4-M5 cuts on the macro pins), M8 straps 1.6 um in
  place of 0.8 um on the same centres. The stacks keep two rows of cuts, so their M6 pads stay
  0.168 um tall over the macros. M6, M9 and the bumps are unchanged; the feed points that
  ``scripts/power_sources.tcl`` writes from the new DEF equal release 1.2's.
* Run 67, the flow with the new grid and ``--only power,ir``: 69.88 mW, VDD 1.592% (11.1 mV),
  VSS 1.814% (12.7 mV). Global route: 2 gcell edges over the derated capacity by 2 tracks, each
  with free tracks; the detailed route 0 violations. Run 68, ``--only grid,routing``: 7 of 7 and
  5 of 5 items pass.
* M5 tracks fall by 3.9%, M6 by 0.3%, M7 by 1.1% against release 1.2's grid.

5. Spare cells
--------------

* The grade carries release 1.1's clusters (floorplan document, section 8.2): 89 clusters, 1,335
  cells, 140.14 um2, each with NAND2, NOR2, INV, BUF, AOI21, OAI21, XOR2, a MUX2 of AO22 and INV,
  a scan flop and a tie cell, all RVT, inputs tied, every register within 16.63 um of a cluster
  (run 77).
* After the route (runs 61 and 71): the grade's ungated registers stand on 84 of 1,452 leaves of
  ``clk``, so each spare flop took the nearest ungated leaf with room, three a leaf at most; clock
  wires reached 109 um. In run 71 the spare flops' clock pins came up to 94 ps after the
  registers' mean arrival at SS (513.1 ps against 419.5 ps, flow's clock report) and their leaves'
  registers up to 48 ps. Run 72, the whole sign-off of run 71's layout, failed ``clocks``: 87
  spare-flop clock pins over the 60 ps slew limit at TT, the worst 175.2 ps at
  ``spare_c055_sdff/CLK``.
* Before the tree (runs 74 to 77): ``flow/cts_1067.tcl`` inserts the clusters on the placed
  database, every placed cell locked, and hangs each spare flop's clock pin on the ``clk`` port's
  net, where no clock gate stands; the tree builder then takes the spare flops as sinks. After the
  tree ``flow/spares_check_1067.tcl`` traces each spare flop's clock to the port through buffers
  and inverters alone: 89 spare flops on 41 ungated leaves of ``clk`` (run 77). Run 75 on run 74's
  layout passes ``clocks``, 16 of 16 items.
* ``make grade-1067-spare-report``: section 7.

6. Clock tree
-------------

* The tree builder puts its root buffer among the sinks. In run 74 the ``clk`` port drove
  29.95 fF of wire to it with the constraints' BUFx2: 243 ps of slew and 85 ps of delay at SS
  before the first clock buffer (run 75); release 1.2's port net held 21.4 fF, 67 ps (run 51).
* ``flow/clock_port_buffer.tcl``, in the grade's hook after the tree, puts a BUFx12f next to the
  port (``clkbuf_port5183`` at (1.51, 12.15) um), which takes the wire over; the port drives one
  input pin.
* Flow's clock report at SS (``make grade-1067-clock-report``): run 74 mean 461.0 ps, 440.9 to
  482.3 ps, skew 41.4 ps; run 76 mean 374.9 ps, 355.4 to 395.3 ps, skew 39.9 ps. At FF run 76 gives
  197.9 ps mean and 31.6 ps of skew, and the SRAM clock pins 52.7 to 97.0 ps ahead of the
  registers' mean (at least 50 ps).
* Mean arrival at the registers with the hand-off's extraction (``make handoff-1067`` on run 77's
  layout): 346.0 ps at SS, 261.0 ps at TT, 214.2 ps at FF; release 1.2: 382.6 ps at SS and
  220.5 ps at FF. A chip top level that balances the grade in the 937.5 MHz part's place sees a
  clock 36.6 ps earlier at SS and 6.3 ps earlier at FF (integration notes, section 10).

7. Whole sign-off
-----------------

Run 78 is ``signoff run signoff/lmm_stepper_1067.toml --record -j 4`` in the project's folder on
run 77's layout, with the lock (the testbench included) and the goals: SIGNOFF PASS, 29 checks
passed, antenna, rebuilt, levels, faults and record not applicable, 36 min.
``runs/signoff.csv`` holds its 16 figures under ``lmm_stepper_1067``.

* Setup at SS +39.2 ps (TT +147.2 ps, FF +202.5 ps); hold at FF +12.6 ps (TT +21.8 ps, SS
  +33.6 ps); shift mode setup +4,142.3 ps at SS.
* Power at TT on the sustained workload 70.16 mW (release 1.2: 61.95 mW, run 50): macros
  55.49 mW, clock network 6.50 mW, registers 5.76 mW, logic 2.40 mW; leakage 1.19 mW within the
  total (release 1.2: 1.2 mW).
* IR drop: VDD 1.5913% (11.1 mV at state macro 3), VSS 1.8409% (12.9 mV at ``sram_clock_tap_10``
  beside state macro 3), at most 3%.
* Cells: 55,434 after synthesis (release 1.2: 53,156), 64,177 placed (release 1.2: 63,947);
  cell area 10,911.9 um2; wire 383,453 um on M2 to M7.
* ``frozen`` against release 1.2's final DEF (``make release-1.2``, run 58): pins, pin order and
  outline kept; cells added 6,460, removed 6,230, resized 27,922 and moved 57,431 against release
  1.2, the new layout's figures.
* DRC: 0 markers in judged rules; 48,232 markers in 12 rules that stock blocks break too are not
  judged; the deck ran on 90 of 450 windows. LVS 7 of 7.
* ``rtl`` rests 889 of 49,180 compare points on 20,000 random cycles (the drift and update
  multipliers' partial products), as in release 1.2.

The ten worst setup paths at SS (``scripts/path_classes.py --list 10`` on run 78), all factor
multipliers:

====  ========  ===================================================  ==================================================
Rank  Slack ps  Start                                                End
====  ========  ===================================================  ==================================================
1     +39.2     ``u_update_corrector.gen_factor[0].loading_operand    ``...gen_factor[0].partial_high[29]``
                [14]``
2     +40.5     the same                                             ``...gen_factor[0].partial_high[27]``
3     +40.6     ``u_update_corrector.product[1][31]``                ``u_update_corrector.x_out[5]``
4     +40.7     ``u_dwu_predictor.w_out[10]``                        ``u_drift_predictor.gen_factor[0].partial_high[16]``
5     +41.1     ``u_dwu_predictor.w_out[10]``                        ``u_drift_predictor.gen_factor[0].partial_high[19]``
6     +41.3     ``u_update_corrector.product[1][31]``                ``u_update_corrector.x_out[2]``
7     +41.3     ``u_update_predictor.gen_factor[2].operand[13]``      ``...gen_factor[2].partial_high[21]``
8     +41.4     ``u_dwu_corrector.w_out[9]``                         ``u_drift_corrector.gen_factor[2].partial_high[21]``
9     +41.6     ``u_update_corrector.gen_factor[0].loading_operand    ``...gen_factor[0].partial_high[24]``
                [14]``
10    +41.7     the same                                             ``...gen_factor[0].partial_high[22]``
====  ========  ===================================================  ==================================================

Worst setup by class at SS: factor multipliers +39.2 ps (205 endpoints within 10 ps), drift
accumulators +42.4 ps, drift-weight interpolation +42.6 ps, other input ports +44.8 ps, ready
input to the output unit's clock gates +45.1 ps (105 within 10 ps), other register paths
+46.8 ps, other clock-gate enables +47.5 ps, output ports +113.8 ps, SRAM inputs +128.0 ps, reset
and crossing bounds +128.2 ps, scan inputs +259.9 ps. Hold at FF binds on the scan links (+12.6
ps, 7,792 within 10 ps of it) and the register paths (+13.4 ps).

8. Hand-off, own checks and the flow against sign-off
-----------------------------------------------------

* Run 79, ``make handoff-1067`` on run 77's layout: every view's check passed; mean clock
  arrival at the registers 346.0 ps at SS, 261.0 ps at TT, 214.2 ps at FF; the SS model's own
  slack +35.0 ps, the FF model's hold +13.4 ps.
* Run 80, ``scripts/slack_compare.tcl`` in the flow's mode on run 77's final database with its
  SPEF, against run 78's sign-off timing: over sign-off's worst 300 endpoints (+39.2 to +50.0 ps)
  the flow reads 0.8 to 13.9 ps less (median 7.6 ps less), none better; the least difference is
  on ``m_axis_fwd_tready`` paths (record "Flow against sign-off, lmm_stepper_1067", section 8).
* Run 81, ``make checks-1067`` on run 77's layout and run 78's output: the layout check (0
  failed; 57.51% over the L core; signals M2 to M7; 15,931 flops on 8 chains and 89 spare
  flops), Vt mix (SLVT 2.6%, LVT 11.6%, RVT 85.8% of 64,177 cells), clock gating, clock tree,
  hold cells, power split (section 7), four-state reset check, scan flush (8 chains in 4,553
  shifts at 100 MHz, 9 macros unchanged), spare report (89 clusters, 1,335 cells, 89 spare flops
  clocked from ``clk`` with none behind a gate, the farthest register 16.63 um from a spare) and
  ``make lef-compare-1067`` against release 1.2's LEF made in its own tree: 237 pins with 300
  shapes in both, 0 differences.

9. Release 1.2's frozen layers
------------------------------

Release 1.2's ``[frozen]`` held V7, M8, V8 and M9; its GDS comparison shows M1 and V0 unchanged
as well.

* Run 53, ``signoff run signoff/lmm_stepper.toml --only frozen -j 2 --out
  build/signoff/frozen_m1v0`` on release 1.2's rebuilt layout with M1 and V0 added: FAIL, 10 of
  11 items; ``layer/M1``: 39 changes, each a new V1 via (VIA12) of the ECO, such as ``_0538_`` at
  (45.387, 46.521) um. The check counts a via's bottom landing as wiring on M1.
* The M1 enclosures of those vias lie within the cells' M1 pins: ``make gds-compare`` finds no
  merged M1 polygon in one release's GDS only (run 48).
* Run 54, the same with V0 alone added (``--out build/signoff/frozen_v0``): PASS, 10 of 10 items.
  ``signoff/lmm_stepper.toml`` holds V0, V7, M8, V8 and M9, and says why M1 stays out.

10. Release
-----------

* Run 82, ``signoff run signoff/lmm_stepper_1067.toml --release -j 4`` in the project's folder on
  commit ``6fa9106`` (tag ``v1.2-1067``): SIGNOFF PASS at the release bars, 30 checks passed, the
  record (18 of 18 items) among them, 32 min 37 s.
* Run 83, ``make signoff-1067`` from nothing in a clean clone of commit ``6fa9106`` with an empty
  home folder, 58 min 19 s, 13 GB of build: releases 1.0, 1.1 and 1.2 rebuilt to their final DEFs'
  digests, the grade's final DEF and database the same as run 77's (sha256 ``c8b43d52fd23`` and
  ``a72cff49d175``), SIGNOFF PASS with 29 checks and the record (18 of 18 items) within bounds
  (lock N/A: the clone has no lock folder beside it), and every own check of ``make checks-1067``
  passed, the LEF comparison among them (0 differences).
* Run 84, ``signoff run signoff/lmm_stepper.toml --only slack,sdc -j 2`` in the project's folder
  on release 1.2's layout, with this tree's constraints (the speed-grade switch and the flow
  mode's settings): PASS, setup +36.3 ps at SS and hold +11.9 ps at FF, release 1.2's figures
  (run 50).

11. Not run, and weaknesses
---------------------------

* Hold was compared with sign-off at the worst endpoint only (flow +13.4 ps, sign-off +12.6 ps at
  FF), not endpoint by endpoint (review R5-6).
* No chip top-level run was made with the grade's views; the grade's clock arrives earlier than
  release 1.2's, and a top balances its tree again.
* The flow's input margin of 6.5 ps is fitted on the trial and checked on the final layout
  (run 80) alone.
* The spare-cell stage's bad inputs were run on copies of the grade's layouts by short scripts
  that are not in the project.
* The grade's netlist fills 54.9% of the fixed outline's core after the scan swap, over the 54% at
  which the outline was sized; the final layout is 57.51% over the L core.
* Power, IR drop and timing through the SRAM macros rest on their typical-only views and the
  limits' macro power. DRC ran on 90 of 450 windows; ``rtl`` rests 889 of 49,180 compare points on
  random cycles.
