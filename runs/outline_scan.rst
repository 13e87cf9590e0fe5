Outline and scan chain ends
===========================

1. Runs
-------

Run 19 took the netlist of ``make synth`` with 54,431 cells and 15,918 registers (sha256
``5a5950e9df99``) through the committed flow of commit ``22262d7``: floorplan, grid, scan swap,
placement, scan stitch, clock tree, global and detailed route and the final stages, on 8
threads. Run 20 is the ECO on its routed database (record "ECO on the routed
database"). Run 19 carries two changes to the flow since run 17:

* Commit ``1e185cd`` sizes the outline with each flip-flop at the area of its scan flip-flop.
* Commit ``22262d7`` starts and ends each scan chain on its band's two westmost flops.

Between the two, the placement of commit ``3c39bc9`` on the new outline stopped at the layout
check on two chain ends. That placement was not routed and has no run number. It is called
"the placement of ``3c39bc9``" below.

Slacks are at SS (0.63 V, 100 C) with the flow constraints, 5% derates and 32 ps of setup
uncertainty. After placement the clocks are ideal and the wires estimated. The final figures
are extracted, setup at SS and hold at FF.

2. Outline
----------

2.1 Cause
~~~~~~~~~

``flow/outline.tcl`` runs before the floorplan and sizes the L to 54% of the netlist's cell and
macro area. ``flow/scan_swap.tcl`` replaces every flop after the floorplan, each ``DFFHQNxN`` by
the ``SDFHxN`` of the same threshold voltage. ``DFFHQNx1`` takes 0.292 um2 and ``SDFHx1``
0.365 um2. The outline step summed the flops as synthesized, so it left out 1,160.4 um2, and
placement started from 57.8% of the core in place of 54% (runs 14 to 18).

2.2 Fix
~~~~~~~

Commit ``1e185cd`` counts each ``DFFHQNxN`` at the area of the ``SDFHxN`` that replaces it.
The floorplan log of run 19 reads::

    Outline: die 293.76 x 146.88 um (L), core 31413.5 um2, cells 16959.4 um2 (scan flip-flops
    1160.4 um2 over the plain ones), utilization 54.0%

2.3 Before and after
~~~~~~~~~~~~~~~~~~~~

The table gives the outline of runs 14 to 18 and of run 19. The netlists of runs 14 and 19
have the same cell and register counts. Utilization after placement comes from
``scripts/utilization.tcl`` on the placed DEF, which run 17 did not run.

====================================  ==========================  ==========================
Quantity                              Runs 14 to 18               Run 19
====================================  ==========================  ==========================
Flops counted as                      ``DFFHQNxN``, as            ``SDFHxN``, after the
                                      synthesized                 scan swap
Cells and macros counted              15,799.0 um2                16,959.4 um2
Scan flops over the plain ones        not counted                 1,160.4 um2
Core area needed at 54%               29,257.4 um2                31,406.3 um2
Height ``H``                          142.02 um, 263 steps        146.88 um, 272 steps
Width ``W``                           284.04 um                   293.76 um
Core area ``A_core``                  29,338.9 um2                31,413.5 um2
Utilization by the outline step       53.8%                       54.0%
Utilization at the start of           57.8%                       54.0%
placement, scan flops in
Utilization after placement           59.2% (run 14)              55.3%
Cells beside the macros after         46.3% (run 14)              42.4%
placement
====================================  ==========================  ==========================

A height of 271 steps gives a core of 31,179.5 um2, 54.4% full, so 272 steps is the least
height. The die grows by 9.72 um in width and 4.86 um in height, and the core by 2,074.6 um2
(7.1%).

3. Scan chain ends
------------------

3.1 Failure
~~~~~~~~~~~

``flow/scan_stitch.tcl`` cuts the ``clk`` flops into seven bands of equal count, north to south,
and walks each band, and the ``apb_pclk`` flops of chain 0, as a serpentine of an even number
of sub-rows 3 um high. The walk starts at
the west end of the band's top sub-row and ends at the west end of its bottom sub-row. The
layout check holds every chain end within 0.34 ``W`` of the west edge, 99.9 um on the new die.
On the placement of ``3c39bc9`` the top sub-row of chain 1's band held no flop west of
x = 114 um, east of loading macro D (97.7 um), and the bottom sub-row of chain 7's band none
west of x = 112.8 um. The stitch and the layout check read::

    Chain 7:  2259 flops, clk domain, 3012 um between flops, ends at x 113.4 um
    FAIL chains: 15918 flops on 8 chains, 2 faults {chain 1 ends at x 114.0 um} {chain 7 ends at x 112.8 um}

The stitch prints the centre of the last flop at global placement, and the check the west edge
of each end flop after detailed placement, so the two figures differ by less than 1 um.

3.2 Fix
~~~~~~~

Commit ``22262d7`` takes each band's westmost flop as the chain's first flop and the next
westmost flop that is not a synchronizer's first stage as its last. The serpentine runs over
the other flops of the band between them. In a band whose westmost flops lie away from its top
and bottom sub-rows, the chain now starts with a link from that flop to the top sub-row and
ends with one from the bottom sub-row.

3.3 Before and after
~~~~~~~~~~~~~~~~~~~~

The table gives the x of each chain's first and last flop from the west edge, as the layout
check on the placed DEF reports it, and the chain's wire as the stitch sums it (Manhattan
distance between flop centres).

=====  ========  ==================  =========  ==================  =========
Chain  Flops     Ends, ``3c39bc9``   Wire, um   Ends, run 19        Wire, um
=====  ========  ==================  =========  ==================  =========
0      87        19.1 and 2.1 um     175        1.9 and 1.7 um      220
1      2,262     114.0 and 69.9 um   3,344      69.6 and 69.6 um    3,461
2      2,262     69.6 and 35.7 um    3,947      36.0 and 36.5 um    3,996
3      2,262     12.7 and 3.2 um     3,271      3.0 and 3.6 um      3,289
4      2,262     2.4 and 6.1 um      3,119      1.2 and 1.2 um      3,125
5      2,262     2.2 and 2.4 um      2,892      2.3 and 2.8 um      2,903
6      2,262     2.3 and 4.9 um      2,905      2.3 and 2.6 um      2,912
7      2,259     6.7 and 112.8 um    3,012      6.8 and 7.2 um      3,125
all    15,918    check FAIL          22,665     check PASS          23,031
=====  ========  ==================  =========  ==================  =========

Every end of run 19 lies within 69.6 um of the west edge, and 14 of the 16 within 36.5 um.
Chain 1's band is the top one, beside the loading macros. Its westmost flops stand in the
channel between loading macros C and D, and the channel between A and B holds none of its
flops. The chains' wire grows by 366 um (1.6%). The stitch kept 82 synchronizer first stages
off the chain ends in both placements.

4. Placed timing
----------------

``make report-place`` timed the placed database of run 19 at SS with ideal clocks. The report
reads::

    Corner SS
    worst slack max -46.3
    tns max -1099.5
    worst slack min 17.6

The ten worst setup endpoints all lie in the core clock's group. The APB group's worst slack is
1,771.6 ps and the path delay group's (``scan_en`` to the APB clock gates) 367.9 ps. The table
gives the ten, each a register's D pin.

==========================================================  ========  ========  ========
Endpoint                                                    Required  Arrival   Slack
==========================================================  ========  ========  ========
u_update_predictor.gen_factor[3].partial_low[22]            1,011.1   1,057.4   -46.3
u_drift_corrector.gen_factor[3].partial_low[26]             1,010.8   1,056.3   -45.5
u_drift_corrector.gen_factor[2].partial_low[26]             1,004.8   1,046.8   -42.0
u_drift_corrector.gen_factor[3].partial_low[25]             1,003.7   1,045.7   -42.0
u_update_predictor.gen_factor[3].partial_low[28]            1,006.4   1,046.2   -39.8
u_update_predictor.gen_factor[3].partial_low[25]            1,002.7   1,041.1   -38.4
u_update_predictor.gen_factor[3].partial_low[24]            1,005.0   1,043.0   -38.0
u_update_predictor.gen_factor[2].partial_high[29]           1,005.9   1,040.3   -34.4
u_update_predictor.gen_factor[3].partial_low[29]            1,010.4   1,044.7   -34.4
u_dwu_predictor.interpolation_step[26]                      1,010.4   1,044.6   -34.3
==========================================================  ========  ========  ========

Times are in ps. Nine of the ten are the partial products of the factor multipliers of the
predictor's update and the corrector's drift, and one is the predictor's drift-weight
interpolation. The worst path starts at ``u_update_predictor.gen_factor[3].loading_operand[0]``
and runs through 23 cells after the flop's 97.5 ps clock-to-output: a buffer, three OR gates,
seven full adders (``FAx1``, 34 to 63 ps a stage), three inverters, four ``MAJx2`` and five
AND-OR and OR-AND cells, 24 stages of the multiplier's first pipeline stage. Power at SS with
the default activity is 104.1 mW, 36.5 mW of it in the macros, an estimate on their
typical-only views.

The repair after the tree met these endpoints. The final report of run 19 gives +18.0 ps of
setup and +6.1 ps of hold slack, and the ECO of run 20 +18.0 ps and +11.1 ps.

5. Results
----------

The table gives the figures of run 17 and of run 19 from the flow logs unless a row names
another report.

==========================================  ====================================  ====================================
Figure                                      Run 17                                Run 19
==========================================  ====================================  ====================================
Outline                                     284.04 x 142.02 um                    293.76 x 146.88 um
Utilization after placement, L core         not run                               55.3%
Setup WNS and TNS after placement           not run                               -46.3 ps, -1,099.5 ps
Hold WNS after placement, SS                not run                               17.6 ps
Layout check on the placed DEF              not run                               all 15 tests PASS
Clock tree, clk (estimated wires)           1,549 buffers, 273.7 to 296.0 ps,     1,492 buffers, 273.1 to 298.8 ps,
                                            skew 22.3 ps                          skew 25.6 ps
Hold buffers, tree and route repairs        1,331 and 1,401                       2,001 and 1,273
Global route, first count                   21 tracks on 21 gcell edges           1 track on 1 gcell edge
Global route, after the repair              17 tracks on 17 gcell edges           1 track on 1 gcell edge
Tightest routing area                       (180.1, 39.9) to (182.4, 42.2) um,    (182.4, 39.9) to (184.7, 42.2) um,
                                            94%                                   93%
Detailed route                              376,040 um, 578,702 vias,             368,027 um, 578,814 vias,
                                            0 markers                             0 markers
Final setup WNS and TNS, SS                 +45.3 ps, 0.0 ps                      +18.0 ps, 0.0 ps
Final hold WNS, FF                          +5.5 ps                               +6.1 ps
Standard-cell area at the end, taps in      10,846.6 um2                          10,796.6 um2
Run time                                    tree 66 s, global route 20 s,         tree 103 s, global route 22 s,
                                            detailed route 42 s                   detailed route 46 s
==========================================  ====================================  ====================================

The single gcell edge over capacity lies over state macro S1 at y = 37.6 to 38.2 um, under the
VDD strap row of M8 at y = 38.04 um (record "Routing overflow"). The tightest area lies at
state macro S2's west edge, its pin face.

6. Findings
-----------

The outline now starts placement at the specification's 54%, and every chain end meets the
layout check. The global route of run 19 ends with 1 edge over capacity against run 17's 17.

Setup slack at the end fell from +45.3 ps (run 17) to +18.0 ps (run 19). Run 17's placement was
not timed, and the netlist of run 14, the last timed placement (-9.0 ps, -20.8 ps), differs
from run 19's, so the records do not show whether the outline, the chains or the placer's
spread from one run to the next moved the slack.

The global route's repair of run 19 put two hold buffers, ``hold12545`` and ``hold12568``, on
the ``scan_en`` tree, before the SE pins of ``u_regs.ack_rdata[20]`` and
``u_sched.slot_path[4][1]``. The hold cell report of this commit failed on them, and the one
of commit ``d9c6595`` counts them apart (record "Layout reports").

7. Not run or not checked
-------------------------

Run 19 was not pictured after placement, and its early sign-off was not run. No outline
between the old and the new was tried, and no run kept the old outline with the new chain
ends. The placement of ``3c39bc9`` was not timed. The scan flush simulation and the hand-off
views were not run on runs 19 and 20 here. The SRAM paths rest on the macros' typical-only
views, so their slacks are estimates.
