Layout runs
===========

Every run took a netlist of ``make synth`` through the flow of ``flow/`` on ASAP7, 8 threads:
runs 1 to 9 the one with 45,256 cells (sha256 ``8189a3672c85``), runs 10 to 13 the one with
45,280 cells (``c9772a7f68c8``), runs 14 to 16 the first one at K = 4, with 54,431 cells and
15,918 registers (``83045bd36df5``), and runs 17 to 20 the one with the same counts after the
carry stages' change (``5a5950e9df99``). Slacks are at SS (0.63 V, 100 C) with the flow
constraints, 5% derates and 32 ps of setup uncertainty; before the tree with ideal clocks,
after it with hold at both corners. Wires are estimated from placement up to the tree and
extracted after detailed routing. Area is the standard-cell area, taps included, macros left
out. Overflow is the global router's last count, DRC the detailed router's markers.

The table lists the runs in order, each with the record that covers it.

====  ==========  ========  =========  =========  ============  =====  ==========  =======================
Run   Stage       WNS (ps)  TNS (ps)   Hold (ps)  Overflow      DRC    Area (um2)  Record
====  ==========  ========  =========  =========  ============  =====  ==========  =======================
1     place       -10.0     -20.5      17.3       not run       n/a    8,897.9     Power grid via stacks
2     cts         +20.4     0.0        5.7        not run       n/a    not read    SRAM clock taps
3     place       -9.8      -15.4      17.4       not run       n/a    8,897.9     First placement
4     cts         +5.3      0.0        5.1        not run       n/a    not read    SRAM clock taps
5     cts         +18.2     0.0        6.9        not run       n/a    9,216.2     SRAM clock taps
6     grt         failed    failed     failed     not run       n/a    n/a         Macro pin access
7     place       -6.3      -8.7       16.8       not run       n/a    8,890.2     Macro pin access
8     cts         +18.5     0.0        3.4        not run       n/a    not read    SRAM clock taps
9     grt         not read  not read   not read   6 tracks      n/a    not read    Macro pin access
10    route       +19.1     0.0        6.6        1 track       930    not read    Trial route
11    route       not read  not read   not read   not read      132    not read    Trial route
12    route       not read  not read   not read   not read      66     not read    Trial route
13    route       +20.0     0.0        7.1        6 tracks      0      8,882.6     Trial route
14    final       +14.7     0.0        4.5        34 tracks     0      10,828.6    K = 4 first pass
15    final       +61.0     0.0        6.1        26 tracks     0      10,818.6    Routing overflow
16    final       +38.6     0.0        6.8        11 tracks     0      10,824.6    Routing overflow
17    final       +45.3     0.0        5.5        17 tracks     0      10,846.6    K = 4 first pass
18    eco         +45.3     0.0        11.1       17 tracks     0      10,951.6    ECO on the routed database
19    final       +18.0     0.0        6.1        1 track       0      10,796.6    Outline and scan chain ends
20    eco         +18.0     0.0        11.1       1 track       0      10,913.6    ECO on the routed database
====  ==========  ========  =========  =========  ============  =====  ==========  =======================

Runs 1 and 2 had the first power grid, whose mesh did not reach the rails. The slacks of runs
10 and 13 are those after the tree's repair, on estimated wires. Run 10 routed with unrouted
nets left.

Runs 14 to 20 are extracted. The slacks of runs 15 to 20 are the flow's final report
(``6_finish.rpt``), setup at SS and hold at FF; those of run 14 are the hand-off corner runs'
on its final database in the functional mode (record "Hand-off views"), since the next run
overwrote its final report. Run 14's placement gave -9.0 ps and -20.8 ps before the tree. Area
is the flow's ``report_design_area`` at the last stage less the 7,022.4 um2 of the macros. Runs
15 and 16 were trials in work folders of their own (record "Routing overflow"). Run 17 was
the committed flow and run 18 the ECO on its routed database. Whole sign-off 1 failed on run 14
(record "First whole sign-off") and whole sign-off 2 passed on run 18 (record "Whole sign-off
of the first full pass"); the IR feed trials ran on run 14's layout (record "IR feed points").

Runs 19 and 20 take the outline sized for the scan flops, 293.76 x 146.88 um, and the chain
ends of commit ``22262d7``. Run 19 is the committed flow at that commit and run 20 the ECO on
its routed database, without HB delay cells (commit ``3c39bc9``), the layout that sign-off and
the hand-off take. Run 19's placement gave -46.3 ps and -1,099.5 ps before the tree, with 17.6
ps of hold at SS and 55.3% utilization over the L core. Before run 19, the placement of commit
``3c39bc9`` on the new outline failed the layout check on the ends of chains 1 and 7 and was
not routed; it has no run number (record "Outline and scan chain ends").
