ECO on the routed database
==========================

1. Aim
------

Run 17 met setup and hold on its routed and extracted database, but with 5.1 ps of hold slack
at FF. Timing at the chip's top reads a block's inner hold paths a few ps worse than the block
alone does, so the block is handed over with 10 ps of hold margin. Run 18 adds it as an ECO on
the routed database, so that the flow up to routing stays as it is and ``make`` rebuilds that
database first.

2. Run
------

``make eco`` (commit ``eaf6cb2``) copied run 17's routed database (``5_route.odb``, fillers in)
into the flow's ``eco`` variant and ran ``flow/eco.tcl`` on it, then the flow's final stages
and the GDS merge. The script takes the constraints with the tree built and clocks propagated,
removes the fillers, runs the routed repair on extracted wires with a setup margin of 0 ps and
a hold margin of 10 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` in ``flow/config.mk``),
places the fillers again and writes the variant's ``5_route.odb``. The ECO, the final stages
and the GDS took 1 min 37 s on 8 threads.

The repair's log (``5_4_eco.log``) gives the slacks it starts from and those of the round it
kept::

    [INFO RCX-0910] Routed: setup slack 45.874, total 0.000, hold slack 5.052, pins at or over limits 0.
    [INFO RSZ-0046] Found 52 endpoints with hold violations.
    [INFO RSZ-0132] Resized 398 instances.
    [INFO RSZ-0032] Inserted 1859 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 45.837, total 0.000, hold slack 11.101, pins at or over limits 0.

The 52 endpoints are those under the 10 ps margin. The new buffers took 2,579 nets off their
routes, and the incremental detailed route left 44, 13, 1 and then 0 markers, all on M2.

3. Results
----------

The table gives the figures before and after the ECO. Slacks are the repair's extraction,
setup at SS and hold at FF.

==========================================  ====================  ====================
Figure                                      Run 17                Run 18
==========================================  ====================  ====================
Setup WNS, SS                               45.9 ps               45.8 ps
Setup TNS, SS                               0.0 ps                0.0 ps
Hold WNS, FF                                5.1 ps                11.1 ps
Final report, setup and hold                45.3 ps, 5.5 ps       45.3 ps, 11.1 ps
Hold buffers added                          none                  1,859, and 398 cells
                                                                  resized
Standard-cell area, taps in                 10,846.6 um2          10,951.6 um2
Global route overflow                       17 tracks             17 tracks
Detailed route                              376,040 um,           376,955 um,
                                            578,702 vias,         586,137 vias,
                                            0 markers             0 markers
Fillers                                     in                    77,445 placed again
==========================================  ====================  ====================

The script extracts the written database again, couplings included, and reads 45.27 ps and
11.10 ps, as the final report of the variant (``6_finish.rpt``) does. The first round reached
the margin, so the repair stopped there.

4. Findings
-----------

The routed repair put its hold buffers in as ``HB1xp67_ASAP7_75t_R`` and ``HB2xp67_ASAP7_75t_R``:
the final DEF holds 1,926 and 331 of them, and the base variant none. The flow's don't-use list
(``*xp*_ASAP7*``) keeps those cells out of every other stage, since each of the flow's stage
scripts calls ``set_dont_use`` with it; ``flow/eco.tcl`` does not. The layout reports on run 18 count 2,256 of them among its 4,591 hold
cells (record "Layout reports").

5. Not run or not checked
-------------------------

The repair timed the ECO on its own extraction in the flow mode. Whole sign-off 2 then timed
this layout in both modes at every corner and passed, with 57.8 ps of setup and 11.0 ps of hold
slack (record "First whole sign-off"). The SRAM paths rest on the macros' typical-only
views, so their slacks are estimates. The ECO's effect on the Vt mix was not measured against
run 17, whose final stage had no layout reports. No second round or other margin was tried.
