Closure on the locked outline
=============================

1. Aim
------

The outline is a locked limit from commit ``b972227`` on: the die area goal of 43,140 to
43,150 um2 holds the 293.76 x 146.88 um box of the L. Closure on it keeps the flow's own cell
set in every stage, closes hold before routing so that the routed ECO only mends what routing
moved, and keeps the sign-off margins of run 25 (setup +33.7 ps at SS, hold +10.5 ps at FF).

2. Runs
-------

All runs take the netlist of commit ``b972227`` (sha256 ``5a5950e9df99``) and the grid of commit
``1b3c94a``, ``make eco`` on 8 threads, 5 min 15 s to 5 min 19 s each.

=====  =========  ==================================================================================
Run    Commit     Change against the one before
=====  =========  ==================================================================================
23     1b3c94a    base: floorplan repair without the don't-use list, hold margin 5 ps at the tree
                  and global route, chains in stitch order, ECO padding every narrow end
26     7828b40~   floorplan repair under the don't-use list, fixed outline, chains ordered along the
                  tree's leaves, hold margin 15 ps, ECO with ``-hold_missed_only``; setup margin 0 ps
27     7828b40    setup margin 30 ps at the floorplan, tree and global route repairs
=====  =========  ==================================================================================

Run 26 ran in the work tree before commit ``7828b40``, which differs from it only by
``SETUP_SLACK_MARGIN``. Run 27 was made twice: the second time by a comment change in
``flow/config.mk``, which the stamps count as a changed input; both gave the final DEF sha256
``e421af7e30ac``.

3. Fixed outline
----------------

``OUTLINE_HEIGHT`` is 146.88 um in ``flow/config.mk``. The outline hook then only checks the
netlist against the starting utilization, flip-flops at the area of their scan twins: 16,959.4
um2 of cells and macros on 31,413.5 um2 of core, 54.0% (run 27). With ``OUTLINE_HEIGHT=140.40``
in a work folder of its own, the floorplan step stopped::

    Outline: die 280.80 x 140.40 um (L), core 28663.1 um2, cells 16959.4 um2 (scan flip-flops 1160.4 um2 over the plain ones), utilization 59.2%
    [ERROR FLW-0911] The netlist needs 59.2 % of the fixed outline's core, over the 54 % limit.

The layout check's floorplan utilization counted plain flip-flops and failed on run 23's
floorplan DEF at 50.52% against its 53.0 to 54.5% target. It now counts them at their scan
twins' area, as the hook does: 54.21% on run 27's floorplan DEF.

4. The flow's cell set at the floorplan
---------------------------------------

The stock floorplan step repairs setup before any hook of the project that follows it, and
calls no ``set_dont_use``. The outline hook, which runs before that repair, now bars the flow's
list. The layout check fails on any instance of a barred master (``*x1p*_ASAP7*``,
``*xp*_ASAP7*``, ``DFFHQx4*``) at every stage it runs on; fill and decap cells, which the filler
step lays from the platform's list, are left out and counted. On run 23's floorplan DEF::

    FAIL barred_masters: 10371 instances of barred masters, 0 fill and decap cells left out {HB1xp67_ASAP7_75t_R 2} {HB1xp67_ASAP7_75t_SL 4} {HB3xp67_ASAP7_75t_R 1} {INVxp33_ASAP7_75t_L 102}

Run 27's floorplan, placed and final DEFs pass it: 0 instances, and 84,489 fill and decap cells
left out in the final DEF.

The table gives the placement of each run (``make report-place`` at SS, ideal clocks, wires from
placement; ``make utilization``). Run 26 differs from run 23 before the tree only by the cell set
of the floorplan repair.

=====================================  ==============  ==============  ==============
Placement                              Run 23          Run 26          Run 27
=====================================  ==============  ==============  ==============
xp cells in the placed DEF             9,194           0               0
Worst setup slack at SS                -45.4 ps        -9.8 ps         +2.0 ps
Total setup slack at SS                -1,106.3 ps     -9.8 ps         0.0 ps
Worst hold slack at SS                 +17.8 ps        +17.4 ps        +18.2 ps
Cell area, taps and macros left out    10,213.5 um2    10,176.1 um2    10,190.2 um2
Utilization over the L core            55.3%           55.2%           55.2%
=====================================  ==============  ==============  ==============

The xp cells are the platform's weakest drives (``INVxp33``, ``NAND2xp33`` and the like), and
the floorplan repair had taken them to save area. Without them the placement of run 26 comes
within 9.8 ps of setup with 37.4 um2 less cell area than run 23's.

5. Hold before routing
----------------------

5.1 What an endpoint loses from the tree to the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/hold_endpoints.tcl`` times every register and SRAM input at FF, once on the tree stage's
database with wires estimated from placement and once on the routed database with extracted
wires, and writes a table of endpoints. The loss of an endpoint is its tree-stage slack less its
routed slack; the global route stage's repair lies between the two, so a padded endpoint shows a
gain. The table gives run 23, all endpoints and those within 20 ps at the tree stage, which are
the ones that a hold margin decides.

======================  ======  ========  ========  ========  ========
Class, run 23           Ends    p50       p90       p99       Most
======================  ======  ========  ========  ========  ========
Scan input (SI), < 20   8,550   -0.2 ps   0.8 ps    2.7 ps    6.6 ps
Scan input, all         15,918  0.0 ps    1.1 ps    3.8 ps    30.0 ps
Register D, < 20        650     -4.7 ps   0.5 ps    2.5 ps    4.6 ps
Register D, all         15,871  0.8 ps    5.9 ps    12.2 ps   38.9 ps
SRAM input, all         1,112   14.6 ps   42.7 ps   59.8 ps   71.7 ps
Scan enable (SE), all   15,831  10.0 ps   21.6 ps   28.4 ps   33.9 ps
======================  ======  ========  ========  ========  ========

No SRAM or SE endpoint came within 20 ps at the tree stage: their least slacks were 57.7 ps and
23.4 ps. The tree and global route repairs therefore take a margin of 15 ps
(``HOLD_SLACK_MARGIN``): the ECO's 10 ps plus 5 ps for the loss of an endpoint near the margin,
over the 99th percentile of both classes that decide it and under the largest loss, 6.6 ps.

On run 27 the same tables give, within 20 ps at the tree stage, a loss of at most 4.6 ps on a
scan input (p99 2.3 ps, 1,691 ends) and 4.5 ps on a register's D (p99 2.3 ps, 1,002 ends). The
least routed hold slack at FF is 11.1 ps on a scan input, 13.1 ps on a D pin, 38.3 ps on an SRAM
input and 34.9 ps on an SE pin.

5.2 The routed ECO
~~~~~~~~~~~~~~~~~~

Run 24's ECO found 158 endpoints under 10 ps and inserted 1,524 hold buffers: by default the
hold repair also pads the endpoints that meet its margin narrowly. Of the 1,417 scan inputs that
it padded, 111 were under 10 ps and the others up to 20.0 ps. The ECO now calls the hold repair
with ``-hold_missed_only``. On run 27 it started from +56.3 ps of setup and +11.08 ps of hold
(the flow's extraction) and changed no cell::

    [INFO RCX-0910] Routed: setup slack 56.300, total 0.000, hold slack 11.081, pins at or over limits 0.

5.3 Hold cells by stage
~~~~~~~~~~~~~~~~~~~~~~~

=============================  ============  ============
Hold buffers inserted          Run 23/24     Run 27
=============================  ============  ============
Tree stage                     1,630         1,723
Global route stage             1,336         697
Routed ECO                     1,524         0
All, in the final layout       4,490         2,420
On scan inputs                 3,550         1,122
On SRAM inputs                 0             0
On the scan_en tree            0             4
=============================  ============  ============

The final layout counts are those of the hold cell report (``make hold-cells``: run 25 on run
24's layout, and run 27). Of the 4 cells on the scan_en tree of run 27, 3 lie on branches of the
tree and 1 drives the SE pins of four ``u_sched.slot_path`` registers. They come from the tree
and global route repairs in the flow's mode, where scan_en is free and its port has an input
delay; the hold cell report counts them apart and passes.

6. Scan inputs and the chain order
----------------------------------

A scan link is the short path from one flop's QN to the next flop's SI. Where both flops hang on
one leaf net of the clock tree, their clock paths share everything down to that net. Between
two leaves the paths part above the leaf buffers: their skew and the early and late derates of
the parted paths come off the hold slack. The tables of section 5.1 give, for each link, the
clock net of both flops and the repeaters between them.

===================================================  ==============  ==============
Scan links, tree stage                               Run 23          Run 27
===================================================  ==============  ==============
Links on one leaf                                    7,762           13,921
Links between two leaves                             8,148           1,989
Padded links on one leaf                             43              216
Padded links between two leaves                      1,075           803
===================================================  ==============  ==============

In run 23, 1,075 of the 1,118 padded scan inputs at the tree stage were links between leaves:
the chain order set by location alone was the cause. ``flow/scan_reorder.tcl`` now orders each
chain after the tree, before the repair: it keeps the chain's flops and its two ends, groups the
flops between by leaf net, walks the groups as a serpentine over their centres and each group
nearest first. Its log of run 27::

    Scan links between leaves: 8253 before the order by leaf, 1989 after

The chains' wire between flop centres grows from 23,850 um to 29,339 um (run 27, chains 0 to 7);
the 5,489 um more are 1.5% of the 369,141 um of signal wire of run 25's layout. The
order by leaf is written to ``scan_chains_tree.tsv``, which the ECO variant takes as its chain
report; the scan flush on run 27's final netlist passes (8 chains, 4,549 shifts at 100 MHz, 9
macros unchanged).

The padding left on links of one leaf (216 at the tree stage) has another cause: a flop's own
clock-to-QN time at FF against its SI hold time, the 10 ps hold uncertainty and the 15 ps
margin. The order can't remove it. A chain still changes leaf where it passes from one group to
the next: 1,989 links, 803 of them padded at the tree stage.

7. Margins
----------

``signoff run --only slack,electrical -j 4`` on each final DEF (folders ``build/signoff/run26``
and ``run27``; the electrical check took 510 s of run 26):

==============================  ==========  ==========  ==========
Sign-off slack                  Run 24/25   Run 26      Run 27
==============================  ==========  ==========  ==========
Setup, func, SS                 +33.7 ps    +22.8 ps    +62.9 ps
Hold, func, FF                  +10.5 ps    +12.0 ps    +12.2 ps
==============================  ==========  ==========  ==========

Run 26 lost 10.9 ps of setup against run 25: the repairs aimed at 0 ps, and its routed layout
met setup by 16.2 ps in the flow. Run 27 gives the floorplan, tree and global route repairs a
setup margin of 30 ps (``SETUP_SLACK_MARGIN``). The worst setup endpoint of run 26 was
``u_update_corrector.gen_factor[1].partial_low[26]``, a multiplier partial product, as in run 25.
Run 27's Vt mix after closure is SLVT 7.4%, LVT 17.1%, RVT 75.5% of 62,373 cells (``make
vt-mix``), within the limits before the recovery stage.

8. Not run or not checked
-------------------------

The global route of run 27 ends with 14 gcell edges over the derated capacity by one track each,
all with free tracks, on M6 at the M8 strap rows over the state macros (x 157 to 218 um, y 38 to
53 um), where M6 is the only horizontal signal layer; run 26 ended with 3 and run 23 with none.
The detailed route has no marker. The overflow was not removed.

The hold loss was measured on runs 23 and 27 alone. The margins of 15 ps hold and 30 ps setup
were each tried once; no other value was run. The sign-off's slack runs time the functional
mode; the whole sign-off times both modes. The chain order by leaf was not compared with other
orders.
