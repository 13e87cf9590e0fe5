ECO on the routed database
==========================

1. Aim
------

Run 19 meets setup and hold on its routed and extracted database, but with 5.6 ps of hold slack
at FF. Timing at the chip's top reads a block's inner hold paths a few ps worse than the block
alone does, so the block is handed over with 10 ps of hold margin. Run 20 adds it as an ECO on
the routed database, so that the flow up to routing stays as it is and ``make`` rebuilds that
database first. Run 18 was the first ECO, on run 17's database, on the outline of 284.04 x
142.02 um.

2. Run
------

``make eco`` copied run 19's routed database (``5_route.odb``, fillers in) into the flow's
``eco`` variant and ran ``flow/eco.tcl`` on it, then the flow's final stages and the GDS merge.
The script bars the cells that the flow's stages bar (``set_dont_use`` with
``DONT_USE_CELLS``, commit ``3c39bc9``), takes the constraints with the tree built and clocks
propagated, and removes the fillers. It then runs the routed repair on extracted wires with a
setup margin of 0 ps and a hold margin of 10 ps (``ECO_SETUP_MARGIN``, ``ECO_HOLD_MARGIN`` in
``flow/config.mk``), places the fillers again and writes the variant's ``5_route.odb``. Run 18
ran the same script without the ``set_dont_use`` line (commit ``eaf6cb2``).

The repair's log of run 20 (``5_4_eco.log``) gives the slacks it starts from and those of the
round it kept::

    [INFO RCX-0910] Routed: setup slack 18.330, total 0.000, hold slack 5.617, pins at or over limits 0.
    [INFO RSZ-0046] Found 158 endpoints with hold violations.
    [INFO RSZ-0132] Resized 133 instances.
    [INFO RSZ-0032] Inserted 1556 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 18.330, total 0.000, hold slack 11.121, pins at or over limits 0.

The 158 endpoints are those under the 10 ps margin. The new buffers took 1,816 nets off their
routes, and the incremental detailed route left 32 markers (29 spacing and 2 shorts on M2, 1
spacing on M3), then 5 and then 0.

3. Results
----------

The table gives the figures before and after each ECO. Slacks are the repair's extraction,
setup at SS and hold at FF.

==============================  ==============  ==============  ==============  ==============
Figure                          Run 17          Run 18          Run 19          Run 20
==============================  ==============  ==============  ==============  ==============
Setup WNS, SS                   45.9 ps         45.8 ps         18.3 ps         18.3 ps
Setup TNS, SS                   0.0 ps          0.0 ps          0.0 ps          0.0 ps
Hold WNS, FF                    5.1 ps          11.1 ps         5.6 ps          11.1 ps
Final report, setup and hold    45.3 ps,        45.3 ps,        18.0 ps,        18.0 ps,
                                5.5 ps          11.1 ps         6.1 ps          11.1 ps
Endpoints under the margin      52              none            158             none
Hold buffers of the ECO         n/a             1,859           n/a             1,556
Cells resized by the ECO        n/a             398             n/a             133
HB delay cells in the final     0               2,257           0               0
DEF
Standard-cell area, taps in     10,846.6 um2    10,951.6 um2    10,796.6 um2    10,913.6 um2
Global route overflow           17 tracks       17 tracks       1 track         1 track
Detailed route                  376,040 um,     376,955 um,     368,027 um,     368,941 um,
                                578,702 vias,   586,137 vias,   578,814 vias,   585,069 vias,
                                0 markers       0 markers       0 markers       0 markers
Fillers placed again            n/a             77,445          n/a             84,650
==============================  ==============  ==============  ==============  ==============

The script extracts the written database again, couplings included, and reads 17.98 ps and
11.13 ps on run 20, as the final report of the variant (``6_finish.rpt``) does. In both ECOs
the first round reached the margin, so the repair stopped there. Setup stayed at 18.3 ps in
run 20.

4. Findings
-----------

The routed repair of run 18 put its hold buffers in as ``HB1xp67_ASAP7_75t_R`` and
``HB2xp67_ASAP7_75t_R``: its final DEF held 1,926 and 331 of them, and run 17's none. With the
``set_dont_use`` line, run 20's repair takes ``BUFx2_ASAP7_75t_R`` and ``BUFx4_ASAP7_75t_R``
alone, and its final DEF holds no HB cell. The layout reports on run 20 count 3,847
``BUFx2`` and 983 ``BUFx4`` among the 4,830 hold cells of all stages (record "Layout
reports").

The don't-use list (``*xp*_ASAP7*`` among others) still does not hold for every stage. The
synthesized netlist holds no ``xp`` cell, but run 19's floorplan DEF holds 10,371, and the
final DEF of run 20 holds 8,933: 7,844 ``INVxp33``, 418 ``INVxp67``, 430 ``NOR2xp67`` and 241
``NAND2xp67`` of the three threshold voltages, the fillers left out. The floorplan stage's
setup repair resizes cells, and the stock floorplan script of OpenROAD-flow-scripts, unlike
its placement, tree and route scripts, calls no ``set_dont_use`` before it.

5. Not run or not checked
-------------------------

The repair timed the ECO on its own extraction in the flow mode. Whole sign-off 2 timed run
18's layout in both modes at every corner and passed, with 57.8 ps of setup and 11.0 ps of
hold slack (record "Whole sign-off of the first full pass"). Whole sign-off 3 (run 21) built
run 20's final DEF again from a clean checkout and passed, with 26.8 ps of setup and 10.9 ps
of hold slack (table "Layout runs"). The SRAM paths rest on the macros' typical-only
views, so their slacks are estimates. No second round or other margin was tried. The floorplan
stage was not rerun with the don't-use list, so what the ``xp`` cells give or cost in slack
and area was not measured.
