K = 4 first pass
================

1. Runs
-------

Run 14 took the first netlist of ``make synth`` at K = 4, with 54,431 cells and 15,918 registers
(sha256 ``83045bd36df5``), through the whole flow of commit ``f9b4334``: floorplan, grid, scan
swap, placement, scan stitch, clock tree, global and detailed route and the final stages, on 8
threads. It is the first full pass of the design and the layout of whole sign-off 1 (record
"First whole sign-off").

Run 17 is the committed flow after that sign-off, with its two layout fixes: soft placement
blockages over the loading channels' south mouths (commit ``6182215``) and at most four rows of
cuts in each M5-to-M8 via stack (commit ``7a913e6``). Its netlist comes from the RTL with each
carry stage's registers declared in their own generate block (commit ``b972227``). The change
leaves the behaviour and the counts as they were, 54,431 cells and 15,918 registers (sha256
``5a5950e9df99``). Run 18, the ECO, starts from run 17's routed database.

The figures come from each run's flow logs unless the text names another report. Slacks are
at SS (0.63 V, 100 C) with the flow constraints, 5% derates and 32 ps of setup uncertainty,
hold at FF unless a row says otherwise.

2. Outline
----------

``flow/outline.tcl`` sized the L from the netlist, as the floorplan document derives it. The
table gives its figures, the same in both runs (floorplan log).

===============================  ==============  ======================================
Quantity                         Value           Source
===============================  ==============  ======================================
Cells and macros of the netlist  15,799.0 um2    summed by the outline step
Core area needed at 54%          29,257.4 um2    15,799.0 / 0.54
Height ``H``                     142.02 um       263 steps of 0.54 um
Width ``W``                      284.04 um       ``2 H``
Core area ``A_core``             29,338.9 um2    margin 1.08 um
Starting utilization             53.8%           15,799.0 / 29,338.9
===============================  ==============  ======================================

The outline step runs before the scan swap, so its sum holds the flops as synthesized
(``DFFHQNx1``, 0.292 um2). The swap to ``SDFHx1`` (0.365 um2) adds about 1,160 um2, so the
cells that placement sees take 57.8% of the L core at the start. A height of 262 steps gives a
core of 29,112.8 um2, 54.3% full.

3. Results
----------

The table gives the figures of both runs.

==========================================  =================================  =================================
Figure                                      Run 14                             Run 17
==========================================  =================================  =================================
Utilization after placement, L core         59.2% (46.3% of the core beside    not run
                                            the macros)
Setup WNS and TNS after placement           -9.0 ps, -20.8 ps                  not run
Hold WNS after placement, SS                17.8 ps                            not run
Layout check on the placed DEF              all 15 tests PASS                  not run
Clock tree, clk (estimated wires)           not read                           1,549 buffers, 273.7 to 296.0 ps,
                                                                               skew 22.3 ps
Hold buffers, tree and route repairs        1,735 and 1,458                    1,331 and 1,401
Global route, first count                   38 tracks on 38 gcell edges        21 tracks on 21 gcell edges
Global route, after the repair              34 tracks on 34 gcell edges        17 tracks on 17 gcell edges
Tightest routing area                       (68.4, 53.6) to (70.7, 55.9) um,   (180.1, 39.9) to (182.4, 42.2) um,
                                            103%                               94%
Detailed route                              382,405 um, 0 markers              376,040 um, 578,702 vias,
                                                                               0 markers
Final setup WNS and TNS, SS                 +14.7 ps, 0.0 ps                   +45.3 ps, 0.0 ps
Final hold WNS                              +11.7 ps at SS, +4.5 ps at FF      +5.5 ps at FF
Standard-cell area at the end, taps in      10,828.6 um2                       10,846.6 um2
Run time                                    tree 75 s, global route 17 s,      floorplan 8 s, tree 66 s,
                                            detailed route 32 s                global route 20 s,
                                                                               detailed route 42 s
==========================================  =================================  =================================

Run 14's placement figures come from ``make check-place utilization report-place``; its final
slacks from the hand-off corner runs on its database (record "Hand-off views"), since run 15 and
then run 17 overwrote the flow's final report. Run 17's come from that report
(``6_finish.rpt``); its placement was not timed or checked on its own. Its final report also
gives 105 mW at SS with the flow's default activity and the macros' typical-only views, an
estimate; sign-off measures power from the bench's activity.

4. Chains
---------

Scan stitch cut both runs' 15,918 flops into 8 chains: chain 0 of 87 flops on ``apb_pclk``,
chains 1 to 6 of 2,262 flops and chain 7 of 2,259 on ``clk``. It kept 82 synchronizer first
stages off the chain ends. In run 14 the layout check found the ``scan_en`` tree at 1,030
repeaters over 17,257 pins, the widest net at 64 loads, the limit, and every chain end within
28.6 um of the west edge. In run 17 every end but one lies within 24.6 um of that edge (final
DEF of run 18). Chain 1 starts 75.4 um from it, in the channel between loading macros C and D,
since the top sub-row of its band holds no flop farther west.

5. Routing
----------

Both runs routed with 0 markers left, but run 14's global route ended with 34 gcell edges over
the router's adjusted capacity by one track each, all with free tracks. Its tightest area, at
103% of what detailed routing can fill, stood at the mouth of the east loading channel, where
the channel's 534 pin nets leave it to the south. Run 17 ends with 17 such edges, and its
tightest area, at 94%, lies over state macro S2. The record "Routing overflow" follows the
overflow through runs 14 to 17.

6. Not run or not checked
-------------------------

Run 17 was not timed, checked or pictured after placement, and its early sign-off was not run.
Run 14's clock tree figures were not read. The SRAM paths rest on the macros' typical-only
views, so their slacks are estimates. Whole sign-off ran on run 14 and failed (record "First
whole sign-off"); it did not run on run 17, only on the ECO of run 18, where it passed.
