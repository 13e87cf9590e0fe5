Power grid via stacks
=====================

1. Failure
----------

In run 1 the grid builder placed the M8 straps over the M6 straps of their own net and joined
M8 to M5 with ``add_pdn_connect -layers {M5 M8}``. It made no via stack at all, and reported
the whole lower grid cut off from the mesh, whose M9 straps are the block's supply pins::

    [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 4145 cell and
    9 block pins.

The DEF of that grid held vias from V1 to V5 and V8, and none on V6 or V7. The layout check
had no grid test then, so it passed.

2. Diagnosis
------------

Trial grids on the same floorplan isolated the cause. With the M6 straps left out, the same
connect gave 372 stacks. Joining M6 to M8 directly gave 10 V7 cuts and no V6 cut, since the
two layers run parallel. The builder makes no stack whose M6 pad would touch an M6 strap,
and a 1.6 um M8 strap over a 0.288 um M6 strap always puts the pad across the strap's edge.

3. Fix
------

Each M8 strap now lies in the 2.41 um gap between an M6 VSS strap and the next M6 VDD strap,
0.4 um clear of both (M8 offset 1.863 um in place of -0.143 um). The layout check gained the
``grid_VDD`` and ``grid_VSS`` tests, which run ``check_power_grid`` on the DEF.

The table compares the grids.

=======================  =========================  ==========================
Figure                   Run 1                      Run 3
=======================  =========================  ==========================
M5 to M8 via stacks      0                          375
V6 and V7 cuts           none                       in every stack
Grid connectivity        lower grid cut off         all shapes connected
Layout check             no grid test               grid_VDD, grid_VSS PASS
=======================  =========================  ==========================

The DEF of the first grid now fails the check (record "Layout check on bad inputs"). Static IR
drop is not run yet.
