SRAM clock taps
===============

1. Aim
------

Each of the 14 SRAM clock pins is held off the tree and then hung on a tap buffer at a node of
the register tree, so that its clock comes at least 50 ps ahead of the registers' mean arrival
at the fast corner. Runs 2, 4 and 5 tried two ways of choosing the node. Runs 4 and 5 share one
placement; run 2 had the placement of the first power grid. In run 5 the tree has 1,419
buffers in 7 levels, 14,105 sinks, 272.7 to 289.1 ps of latency and 16.5 ps of skew.

2. Runs
-------

Runs 2 and 4 chose the node whose driver's arrival at the fast corner, plus an assumed tap
delay of 20 ps, was nearest the target (60 ps ahead in run 2, 65 ps in run 4). They then moved
each tap by its measured error in up to four rounds and kept the best node seen. The taps'
own wires made their delay unlike the assumed one, and the tree's nodes near the macros are
sparse in arrival, so the corrections overshot.

Run 5 tries, for each pin, the eight nodes whose arrival, tap delay and wire length foresee the
nearest arrival, measures each with the parasitics estimated again, and keeps the best. The
target is 65 ps ahead at the fast corner.

The table gives the advance over the registers' mean arrival at the fast corner, after repair.

=====================  ====================  ====================  ====================
Figure                 Run 2                 Run 4                 Run 5
=====================  ====================  ====================  ====================
Advance, fast corner   41.4 to 96.1 ps       35.8 to 135.9 ps      56.2 to 155.0 ps
Pins under 50 ps       10                    6                     0
Setup WNS after        +20.4 ps              +5.3 ps               +18.2 ps
Hold WNS after         +5.7 ps               +5.1 ps               +6.9 ps
Hold buffers           1,094                 1,091                 1,113
=====================  ====================  ====================  ====================

3. Decision and open points
---------------------------

The flow keeps the trials of run 5. Loading macro 0 comes 155 ps ahead at the fast corner
(300 ps at SS), since none of its eight nodes came nearer; its input paths still met setup
after repair. Most hold buffers sit on scan paths (SI pins), not on SRAM inputs; the count on
SRAM inputs is not split out yet. These figures rest on placement estimates and the macros'
typical-only views, so they are estimates until the routed design is extracted.
