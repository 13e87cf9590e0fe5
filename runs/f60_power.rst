lmm_stepper_f60 power revision
==============================

The power revision of ``lmm_stepper_f60`` (specification, section 12) gates each of the 20 SRAM
clock pins to the cycles that access its port, keeps the function, host view, outline, pins and
pin order of ``v1.2-f60`` (commit ``f306e22``, final DEF ``e1935996fca5``), and keeps the
selects of the loading memory at the macros. This record gives the reason, the plan's review, the
synthesis, the clock tree trials, the loading channels, the power before and after, the own
checks, the released parts, the hand-off and the sign-off. Runs are those of the run table,
numbers 190 to 224; the records "lmm_stepper_f60 power revision: SRAM clock edges against accesses", "SRAM
clock-pin slew at TT" and "Release starts and released parts for the power revision of
lmm_stepper_f60" give runs 218, 219 and 213 to 217 in full. Every layout run is ``make vt-f60``
on 8 threads, in ``build/flow_f60`` or, for the trials, in ``build/flow_f60g``
(``F60_WORK``); sign-off runs take 4 threads.

1. Reason
---------

Run 172, the whole sign-off of ``v1.2-f60``, reads 88.17 mW at TT on the whole workload, of which
the macros draw 74.44 mW. The macros' Liberty views charge each SRAM clock pin 1.345 pJ on each
edge whether or not the port is accessed, so the 20 pins draw 20 x 2.522 = 50.4 mW at 937.5 MHz
(specification, section 11.6). At one update a cycle a cycle accesses three of them. The RTL
change that this report gives reason for is the clock gate ahead of each pin (commit
``74ed133``). Review R6-3 gives reason for the second change: synthesis merged the half, macro
and pair selects of the loading memory into cells that take the read bits of both pairs, so a
loading channel's mouth carried up to 540 nets against the plan's 290; each macro's merge and
half select now stand in the macro's kept wrapper and each pair's select in the kept module
``lmm_ldmem_pair``.

2. Plan and review
------------------

The plan is specification section 12. Its first reading gave P1 to P3 (clock-pin slew of a gate as
the last stage; the advance lost to the gate's delay; a power goal against the whole-run
baseline). A second reading of the plan with the changed RTL and flow at commit ``cb22e9a`` gave
R7-1 to R7-8 (run 220: sign-off's design, bench and coverage, gatesim on the synthesized netlist,
equivalence of the synthesized netlist and what-if timing on ``v1.2-f60``'s extraction). The
design review, section 9, gives each finding with its answer and its closing run.

3. Synthesis
------------

Run 192 synthesized the first gated RTL (``ICGx8DC_ASAP7_75t_R`` gates): 56,040 cells, 16,470
registers, 23,767.1 um2 with the scan flops, 54.08% of the frozen core. Run 195 synthesized the
RTL with ``ICGx2`` gates, and the final RTL (``ICGx2_ASAP7_75t_SL``, commit ``2b5eb50``) gives the
same netlist size: 56,708 cells, 16,470 registers, 23,811.6 um2, 54.18% of the core, the clock
met by the estimate with 3 ps to spare. ``v1.2-f60``'s netlist took 23,710.0 um2 (53.94%). By unit
the loading memory grew from 11,161.8 to 11,264.5 um2: each ``lmm_ram_loading_wide`` holds 384
``AO32x1`` (256 merge and 128 half-select bits), its enable gate and its clock gate, and each
``lmm_ldmem_pair`` 128 ``AO32x1``; the datapath units grew by up to 1.5% of their area (the
update predictor, 827.6 to 840.1 um2), the top level's own logic fell from 244.4 to 197.8 um2,
and the netlist's sha256 is ``f973c7dc7dca``. The outline
hook's fit share is 54.3% for the revision (``flow/config_f60.mk``): the outline is frozen, and
the requirements' starting utilization of 54% sized it at the first pass.

4. Clock tree
-------------

Each gate's clock input comes off the clock net before the tree, and after it the gate hangs on
the tree as a tap buffer did (``flow/cts.tcl``). Runs 193 to 199 were judged at the tree stage
(the flow's SRAM clock report at the end of the tree stage, advance over the registers' mean at
FF), and runs 198 and 200 on the final layout too (``make f60-report-clock-report``).

=====  ==============================================================  =============  =============
Run    Change                                                          State pins     Loading pins
=====  ==============================================================  =============  =============
193    ``ICGx8DC_ASAP7_75t_R`` as the last stage, one hub               20.5 to 34.1   56.7 to 69.6
194    the branch ending in four hub drivers                           25.8 to 29.8   56.7 to 69.6
195    ``ICGx2_ASAP7_75t_R`` ahead of the ``BUFx6f_ASAP7_75t_L`` tap    33.2 to 41.7   69.6 to 79.7
196    the branch's first buffer left out, a ``BUFx16f`` hub           17.4 to 26.0   67.3 to 79.7
197    SLVT branch, hub, gate and tap                                  42.1 to 50.5   73.9 to 77.1
198    the branch's first buffer on the ``clk`` port's net             61.8 to 70.1   73.9 to 77.1
199    twice the width and spacing on the branch's nets (dropped)      78.4 to 82.9   73.9 to 77.1
=====  ==============================================================  =============  =============

* Run 193: the ``ICGx8DC`` clock input takes 6.46 fF against the tap's 1.39 fF, and 16 gates put
  103 fF on the hub: the hub's net delivered the clock 35 ps after the hub with 57 ps of slew at
  FF (``v1.2-f60``'s tree stage: 80.1 to 87.3 ps).
* Run 194: four drivers at the pin groups, fed by the chain's last net, which then spread over
  88 um from the row's south end, brought no gain.
* Run 196: the root buffer drove the first 74 um of the branch itself; the branch came later.
* Run 199: the router routed the branch's nets at their default width (every segment tapered),
  while the tree's estimate took the rule: final layout 53.6 to 76.4 ps, the same as run 198's
  53.4 to 75.5 ps. The rule was dropped.
* What-ifs on run 196's and run 198's tree databases, in a session of their own at FF: larger
  chain buffers (``BUFx16f``, ``BUFx24``) made the state pins 9 to 20 ps later, smaller ones
  (``BUFx8``, ``BUFx10``) 11 to 19 ps later; SLVT buffers 8.5 ps earlier; the branch on the port's
  net 20 ps earlier against the registers' mean; two hubs at 30 um from the row's middle evened
  the pins out at 60.4 to 62.3 ps; no hub at all 5 to 20 ps later; a delay buffer ahead of the
  register tree's root 9 ps more advance, at 9 ps more insertion at FF (not taken).

Run 200 is ``make vt-f60`` in the project's folder on the final flow (commit ``2b5eb50`` and its
check of the gate count): final DEF ``611b70f18438``, 4 min 1 s. The same command after the count
check was added gave the same DEF in 3 min 33 s. On that layout:

* SRAM clock advance at FF: 20 pins 53.4 to 75.5 ps ahead of the registers' mean (state 53.4 to
  59.7 ps, loading 71.0 to 75.5 ps), at least 50 ps; at SS 137.7 to 192.6 ps.
* SRAM clock-pin rise slew at TT: 26.1 to 27.7 ps, at most 60 ps (worst loading macro 1,
  ``BUFx6f_ASAP7_75t_SL``).
* Register insertion at FF: 16,493 registers, 173.5 to 189.5 ps, mean 179.6 ps, 16.1 ps of skew;
  at SS 346.0 to 374.6 ps, mean 363.6 ps.
* SRAM clock gates' enables (run 222, ``make f60-report-sram-gate-timing``, func mode): worst setup
  +104.7 ps at SS (loading macro 0's gate; that macro's ``ce_in`` +162.6 ps), worst hold +130.6 ps
  at FF (state macro 6's write gate).
* SRAM inputs' hold: worst +35.1 ps at FF (state macro 7's ``wdata_in[10]``), 0 hold cells on the
  2,216 SRAM input pins, 2,651 hold cells in all.
* The ``clk`` port drives two cells: the root buffer and the state branch's first buffer.

The state pins stand 3.4 to 9.7 ps above the 50 ps floor, and the aim of 75 ps is met by the
loading pins only. The state row is about 300 um of wire from the clock port; the branch's hub
comes at 92.5 ps at FF by the tree's estimate, and the gate and the tap add about 31 ps.

Run 201: ``make cts-f60 SRAM_CLOCK_GATES=19`` in ``build/flow_f60g`` stops the tree stage with
``[ERROR FLW-0965] cts: 20 SRAM clock pins behind a clock gate, 19 expected``.

5. Loading channels
-------------------

The global route of run 200 ends with 3 gcell edges over the derated capacity by 4 tracks, each
with free tracks (``v1.2-f60``: 24 edges by 25 tracks, 14 of them at the loading channels), and
none of them in a loading channel (``scripts/f60_congestion.py places``): one vertical at loading
macro B's pin face (x = 50.16 um, y = 118.56 um, 2 tracks), one horizontal over macro C
(116.85, 120.84 um) and one below the loading row (108.87, 80.37 um). The route guides
(``scripts/f60_congestion.py crossing``) count the nets that cross the loading row:

=====================================================  ========  =============
Crossing                                               v1.2-f60  Revision
=====================================================  ========  =============
A-B mouth, M3, M5 and M7 at y = 84.50 um               280       191
C-D mouth                                              547       305
M6 over the B-C gap, x = 83.94 um                      240       85
M2, M4 and M6 below B, 24 um below the row             546       503
=====================================================  ========  =============

The C-D mouth carries 305 nets, the plan's rows and about 15 more. ``doc/f60_power_congestion.png``
is the congestion map of run 200's global route with its 3 edges marked (``make
congestion-picture-f60``); ``doc/f60_congestion_after.png`` is ``v1.2-f60``'s (run 159). Review
R6-3 is closed.

6. Power
--------

Sign-off's power check at TT over the workload's steady window, 282,420 to 405,189 ns of the run's
405,490 ns (``[power] from_ns = "steady_from_ns"``, ``to_ns = "steady_to_ns"``), split by
``scripts/power_split.tcl``. Run 190 is ``--only power`` on ``v1.2-f60``'s layout (final DEF
``e1935996fca5``) with the window, 14 min 47 s; run 203 the same on the revision's layout.

=================================================  ==========  ==========  ==========
Part, mW                                           v1.2-f60    Revision    Change
                                                   (run 190)   (run 203)
=================================================  ==========  ==========  ==========
``fakeram7_256x256``, Liberty, 4 instances         10.68       3.07        -7.61
``fakeram7_256x256``, specification, 4 x 3.2       12.80       12.80       0
``fakeregfile_128x64``, Liberty, 8 instances       41.42       6.05        -35.37
``fakeregfile_128x64``, specification, 8 x 1.2     9.60        9.60        0
Macros, sign-off figure (``macro_power_mw``)       74.50       31.52       -42.98
Clock network                                      9.84        9.54        -0.30
Registers                                          15.31       15.28       -0.03
Logic                                              7.39        7.64        +0.25
Total                                              107.03      63.99       -43.04
Leakage, within the total                          1.57        1.57        0
=================================================  ==========  ==========  ==========

The macros' figure meets the goal of at most 34.0 mW by 2.48 mW and lies 0.02 mW above the plan's
31.5 mW. The gating saves 42.98 mW of macro power, against the plan's 17 x 2.522 = 42.9 mW. The
standard cells draw 32.54 mW in the window before and 32.46 mW after, against a whole-run mean of
13.8 mW.

Over the whole workload run (405,490 ns), run 224 is ``make power-whole-f60`` on the revision's
layout (a copy of the configuration without the window, 10 min 3 s) and run 225 the same check on
``v1.2-f60``'s rebuilt tree (``build/release_f60``, whose configuration has no window, 9 min 5 s):

=================================================  ==========  ==========
Part, mW, whole workload                           v1.2-f60    Revision
                                                   (run 225)   (run 224)
=================================================  ==========  ==========
Macros, Liberty                                    52.04       3.89
Macros, specification                              22.40       22.40
Macros, sign-off figure                            74.44       26.29
Clock network                                      6.01        5.83
Registers                                          5.40        5.39
Logic                                              2.32        2.40
Total                                              88.17       39.91
Leakage, within the total                          1.58        1.58
=================================================  ==========  ==========

Run 225 gives run 172's 88.17 mW again. The whole run's mean lies below the window's, since the
rows' load over APB leaves the pipeline idle: from the means, the load phase draws 79.97 mW before
and 29.45 mW after, and the step into the steady window grows from +27.06 to +34.54 mW.

7. Edges against accesses and the own checks
--------------------------------------------

``make sram-edges-f60`` counts, over the steady window, each SRAM clock pin's rising edges and the
accesses of its port at the core clock (record "lmm_stepper_f60 power revision: SRAM clock edges against accesses").
On the final RTL, the synthesized netlist and the final netlist of run 200 (run 221): 20 of 20
pins equal, 343,584 edges and 343,584 accesses; loading ``clk`` 30,819, 32,768, 32,768 and 18,813
edges on the RTL, state ``rclk`` 1,785 to 26,368 and ``wclk`` 2,046 to 26,624. The loading pins'
edges and the state writes each sum to 115,168, one a cycle of the window; the state reads sum to
113,248, since step 0 reads X0. ``make sram-edges-bad-f60`` holds state macro 3's write gate open:
the check fails at that pin alone with 100,832 extra edges, on the RTL, the synthesized and the
final netlist.

Run 221, the own checks on run 200's layout and the final RTL:

* ``make check-final-f60``: the layout check passes, the 8 chains with 16,470 flops and 110 spare
  flops, ``macro_gate_test_enable`` 20 SRAM clock gates of 20 expected, none with SE not tied low.
* ``make scan-flush-f60``: 8 chains flushed in 4,707 shifts at 100 MHz, 12 macros unchanged.
* ``make xcheck-f60``: the four-state reset check passes on the RTL (with the cell models) and on
  the final netlist.
* ``make scan-mode-f60``: passes on the RTL, the synthesized and the final netlist.
* ``make mutant-short-reset-f60``: the ports agree after 32 ns and differ after 0.40 ns, PASS.
* ``make f60-report-layout-reports``: Vt mix SLVT 2.0%, RVT 89.6% of 66,939 standard cells.
* ``make f60-report-spare-report``: 110 clusters of 15 cells, every one with all ten kinds, all
  RVT, inputs tied; the 110 spare flops all clocked from ``clk`` with no clock gate between (54
  ungated leaves at the tree stage); the farthest register 16.96 um from a spare cell.

Run 223: the layout check fails on run 200's DEF with state macro 3's write gate's SE moved to
``scan_en`` ("1 whose SE is not tied low") and with a configuration that expects 19 gates ("20
SRAM clock gates of 19 expected"). Run 222: the gate timing report fails at -760.0 ps with loading
macro 0's gate moved to the die's far corner (placement estimates).

8. Released parts
-----------------

Runs 213 to 217 (record "Release starts and released parts for the power revision of
lmm_stepper_f60"): ``make release-f60`` rebuilds ``v1.2-f60`` from commit ``f306e22`` to final DEF
``e1935996fca5`` in 276.5 s and fails on a wrong digest; ``make vt-1067`` rebuilds the grade from
the changed RTL and flow to ``c8b43d52fd23`` in 248.9 s (its netlist byte-identical); release
1.2's start reads ``ef0d3d9345fb`` and its netlist, synthesized again from the changed RTL, is
byte-identical; both 40-forward parts pass ``lock``, ``design`` and ``bench`` (14 of 14 each) and
``equiv`` (6 of 6) and ``rtl`` (7 of 7) on their rebuilt layouts with the changed RTL.

9. Hand-off
-----------

Run 204 is ``make handoff-f60`` and ``make views-f60`` on run 200's layout (1 min 52 s for the
views). The LEF equals ``v1.2-f60``'s committed LEF line for line but for its header's digest.
The three models and the two modes' constraints are new: the ``clk`` register mean with the port's
driver is 334.6, 243.7 and 195.0 ps at SS, TT and FF, against 362.3, 271.9 and 221.6 ps. The
hand-off notes' section 12 gives what changes for the integrator.

10. Sign-off and release
------------------------

Run 205 is ``signoff run signoff/lmm_stepper_f60.toml --record -j 4`` in the project's folder with
the lock (185 files, the testbench and cases among them) on commit ``8fada49`` and
run 200's layout: SIGNOFF PASS, 30 checks passed, 46 min 0.5 s, the figures written to
``runs/signoff.csv``. Run 206 is the same with ``--release`` on commit ``0568c70``: SIGNOFF PASS, 31
checks passed, the record 18 of 18, nothing pending, 51 min 19 s. Excerpts of run 206::

    PASS  lock         3 of 3 items passed
    PASS  frozen       3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        4 of 4 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS lmm_stepper_f60: 31 passed; not applicable: antenna, levels, faults

The figures of both runs:

==========================================  ===================================================
Figure                                      Runs 205 and 206
==========================================  ===================================================
Setup at SS, TT, FF (func)                  +40.1, +194.6, +279.3 ps
Hold at FF, TT, SS (func)                   +13.5, +22.3, +41.8 ps
Shift setup at SS, TT, FF                   +3,738.6, +4,461.4, +4,873.4 ps
Clock arrival clk at SS and FF              337.4 ps, 197.8 ps (with the port's driving cell)
Clock skew; port skew; clock slew           25.8 ps; 12.9 ps; 26.1 ps
Power at TT, steady window                  63.99 mW: macros 31.52 (goal at most 34.0),
                                            internal 28.05, switching 11.96, clock 9.54,
                                            leakage 1.57 (estimate)
IR drop at that power, VDD and VSS          0.84% (5.89 mV), 1.08% (7.56 mV) (estimate)
Cells after synthesis; placed               56,696; 66,939
Cell area; die area                         11,314.5 um2; 60,093.5 um2 (outline goal)
Wire                                        489,776 um, 667,289 vias, none on M8 or M9
Router violations; DRC                      0; 0 markers in judged rules, 126 of 630 windows
Frozen against v1.2-f60's rebuilt DEF       pins, pin order, outline: 0 changes
Mutants                                     29 of 30 caught, 20 of 20 in control logic
Coverage                                    100% of lines and of branches
Bench; gatesim                              15 of 15; 22 of 22
==========================================  ===================================================

The one surviving mutant is survivor 0 of ``v1.2-f60``'s draw, ``rtl/lmm_regs.sv`` line 297,
``window_busy`` held set; the record "lmm_stepper_f60 mutant survivors" gives its reasoning. The
revision's draw holds no mutant of a gate's enable or test enable.

Runs 207 to 210 are sign-off's DRC with ``--seed 1`` to ``4``, each with its own ``--out``, 3
threads, beside other runs: each PASS with 0 markers in judged rules, in 24 min 13 s, 25 min 58 s,
26 min 17 s and 23 min 24 s. ``scripts/drc_windows.py 630`` over run 206's draw and the four
seeds: 273 distinct windows with layout of the die's 630, 124, 123, 119, 126 and 122 a run, and 16
cuts that hold no layout but the nearest tap (windows in the notch), which it does not tell
apart.

Run 211 is ``make signoff-f60`` in a clean clone of tag ``v1.2-f60.1`` (commit ``0ea0138``) placed
beside the lock, with an empty build folder and an empty home folder, 15:47 to 16:59 UTC, 71 min
58 s, exit 0:

* ``make release-f60``: ``v1.2-f60``'s final DEF ``e1935996fca5`` (``OK``).
* ``make vt-f60``: the revision's final DEF ``611b70f18438``, the same as run 200's.
* ``make handoff-f60``: the views, equal to the committed ones (``rebuilt`` 6 of 6).
* The whole sign-off: SIGNOFF PASS with 31 checks passed, lock 3 of 3 and record 18 of 18 among
  them.
* ``make checks-f60``: every own check passes: SRAM advance 53.4 to 75.5 ps at FF, slew 26.1 to
  27.7 ps at TT, SRAM input hold +35.1 ps, gate enables +104.7 and +130.6 ps, the power split, 110
  spare flops on ungated leaves, the layout check with 20 of 20 SRAM clock gates, ``make
  lef-reach-f60`` on the revision's LEF (235 pins, 0 violations, every wire on its pin's drawn
  metal), the scan flush (8 chains, 4,707 shifts), ``make sram-edges-f60`` on the final netlist
  (343,584 edges equal to the accesses) and the four-state reset check.

Run 212 is ``.ci/run`` from a clean clone of commit ``2777546`` with an empty home folder: 17 of 17
steps passed in 16 min 49 s, ``scan-mode-f60`` and ``sram-edges-f60`` among them. Run 226 was the
same on commit ``9e8d3f7``: 17 of 17 in 14 min 56 s.

11. Open, and weaknesses found
------------------------------

* The state pins stand 53.4 to 59.7 ps ahead of the registers' mean at FF, over the 50 ps floor
  and under the 75 ps aim (section 4).
* Loading gates 2 and 3 hang on the clock root buffer's net over about 270 um of wire: 188.2 ps of
  slew at their clock inputs (sign-off's worst slew, its limit 320 ps), which also sets the models'
  ``clk`` pulse-width arcs; ``v1.2-f60``'s taps 2 and 3 had 254 ps by the tree's estimate. No
  project check holds a gate's or a tap's input slew.
* The ``clk`` port drives two cells; the models' ``clk`` pin capacitance doubles (hand-off notes,
  section 12.3).
* Mutant survivor 0 stays unproven; ``make mutant-proofs-f60`` was not run on the revision's RTL and
  keeps ``v1.2-f60``'s survivor list.
* The SRAM clock gates are latches outside the chains, not tested by scan.
* Macro power, IR and timing through the macros rest on typical-only views; DRC is sampled.
