Layout runs
===========

Every run took a netlist of ``make synth`` through the flow of ``flow/`` on ASAP7, 8 threads:
runs 1 to 9 the one with 45,256 cells (sha256 ``8189a3672c85``), runs 10 to 13 the one with
45,280 cells (``c9772a7f68c8``). Slacks are at SS (0.63 V, 100 C) with the flow constraints, 5%
derates and 32 ps of setup uncertainty; before the tree with ideal clocks, after it with hold at
both corners. Wires are estimated from placement. Area is the standard-cell area, taps
included, macros left out. Overflow is the global router's last count, DRC the detailed
router's markers.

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
====  ==========  ========  =========  =========  ============  =====  ==========  =======================

Runs 1 and 2 had the first power grid, whose mesh did not reach the rails. The slacks of runs
10 and 13 are those after the tree's repair; no run has been extracted. Run 10 routed
with unrouted nets left; run 13 is the flow as committed. Its placement gave -25.6 ps and
-232.6 ps before the tree.
