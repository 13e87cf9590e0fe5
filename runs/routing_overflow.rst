Routing overflow
================

1. Failure
----------

Run 14, the first full pass at K = 4, routed with 0 markers, but its global route left gcell
edges over the router's adjusted capacity. The first count and the tightest area were::

    [INFO GRT-9010] 38 gcell edges exceed the adjusted capacity by 38 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (68.4, 53.6) (70.7, 55.9) um: 103% of what detailed routing
    can fill; 0.0% of the die is above 100%.

The repair after global route brought the count to 34 edges. The tightest area lies just east
of loading macro C's east edge (67.48 um) and just below the macros' south edge (54.0 um): the
south mouth of the east loading channel, between C and D. Each loading channel carries the
534 pin nets of its two pin faces, and they leave it through that mouth. Global placement had
packed 1,534 cells into the lowest 14 um of the channels and the 6 um below them, so the nets
met the logic there.

2. Fixes
--------

Two trials in work folders of their own each changed one thing; both went into the flow.

* Run 15 (commit ``6182215``): a soft placement blockage over each loading channel's south
  mouth, from 6 um below to 14 um above the macros' south edge, channel wide. Global placement
  keeps out of it; repair and legalization may still put the macro inputs' hold buffers there.
  The boxes held 131 cells in place of 1,534.
* Run 16 (commit ``7a913e6``): run 15 with at most four rows of cuts in each M5-to-M8 via stack.
  The stack's M6 pad fell from 1.536 um to 0.396 um tall. The change came from sign-off's DRC
  (record "First whole sign-off"); it also gives M6 tracks back under every M8 strap.

Run 17 is the committed flow with both fixes, on the netlist after the carry stages' change
(record "K = 4 first pass"). Run 19 is the committed flow on the same netlist with the outline
sized for the scan flops, 293.76 x 146.88 um in place of 284.04 x 142.02 um, and the new chain
ends (record "Outline and scan chain ends").

The table gives the global route of each run (flow logs ``5_1_grt``). The first count is that
of global route, the last that after the repair's incremental route.

=====  ============================  ===========  ==========  ==================================  ========
Run    Change                        First count  Last count  Tightest area, um                   Share
=====  ============================  ===========  ==========  ==================================  ========
14     none (commit ``f9b4334``)     38 edges     34 edges    (68.4, 53.6) to (70.7, 55.9)        103%
15     mouth blockages               31 edges     26 edges    (63.8, 63.8) to (66.1, 66.1)        96%
16     mouth blockages, 4-row        13 edges     11 edges    (63.8, 63.8) to (66.1, 66.1)        94%
       stacks
17     committed flow, new netlist   21 edges     17 edges    (180.1, 39.9) to (182.4, 42.2)      94%
19     outline for the scan flops,   1 edge       1 edge      (182.4, 39.9) to (184.7, 42.2)      93%
       new chain ends
23     M8 every 5.4 um, 2-row        0 edges      0 edges     (182.4, 38.8) to (184.7, 41.0)      89%
       stacks
=====  ============================  ===========  ==========  ==================================  ========

Every edge in runs 14 to 19 is over by one track and has free tracks. Every run left 0 markers after
detailed routing, and the final setup and hold slacks were positive in each (record "Layout
runs"). Runs 16 and 17 run the same flow; the six edges between them come from the new netlist
and the placer's spread from one run to the next. Run 19's global route reads::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (182.4, 39.9) (184.7, 42.2) um: 93% of what detailed routing
    can fill; 0.0% of the die is above 100%.

3. What is left
---------------

In runs 15 to 17 the tightest area no longer lay at a channel but over a macro: loading macro
C in runs 15 and 16, state macro S2 in run 17. The congestion report after the repair of run 17
(``congestion_post_repair_timing.rpt``) listed its 17 edges, all horizontal, each 0.57 um
across. The table groups them, at run 17's macro positions.

=============================  ============  =====  ========  ====================================
Place                          y (um)        Edges  Tracks    M8 strap row
=============================  ============  =====  ========  ====================================
Over state macros S0 to S3     37.6 to 38.2  5      1         VDD at y = 38.04 um
Over loading macros B and C    67.3 to 79.2  6      2 to 4    VSS at y = 67.74 and 78.54 um
Loading macro B's west edge    66.7 to 79.0  5      2 to 6    four at VSS, y = 67.74 and 78.54 um,
                                                              one at y = 76.4 um, off the rows
Logic below S2, x = 184.7 um   14.8          1      13        none
=============================  ============  =====  ========  ====================================

Tracks is the edge's capacity. A macro blocks M1 to M4, so over it M6 is the only horizontal
signal layer. Where an M8 strap crosses an M5 strap, the via stack's M6 pad takes the M6 tracks
under it, and at a strap row the pads leave 1 to 4 M6 tracks across a gcell. Wires that run
east or west over a macro at such a row have nowhere else to go. The five edges at B's west
edge straddled its pin face, where wires from the channel run onto the area over the macro.

The same report of run 19 lists one edge, the first kind of run 17's table::

    violation type: Horizontal congestion
        srcs: net:u_state._263_ net:u_state._445_
        comment: capacity:1 usage:2 congestion:1
        bbox = (163.0200, 37.6200) - (163.5900, 38.1900) on Layer -

It lies over state macro S1 (x = 162.0 to 170.4 um), under the VDD strap row of M8 at
y = 38.04 um, and carries two nets of the state macros' logic. The M8 rows keep their y on the
larger die, so the loading macros, now 4.32 um higher, still stand under the VSS rows at
y = 67.74 and 78.54 um, and the edges over them and at B's west edge are gone. The tightest
area, at 93%, lies at state macro S2's west edge, its pin face. The overflow is no longer at
the channels' mouths or at a pin face's access: the router reached every macro pin with 0
markers.

4. Last fix
-----------

Run 19's last edge lay in the gcell over S1 from y = 37.62 to 38.19 um, at x = 163.02 to
163.59 um. The VDD stack of the M5 strap at x = 163.51 um stood there, its M6 pad 0.12 um wide
and 0.396 um tall (y = 37.845 to 38.241 um, four rows of cuts). With the M6 pitch of 0.064 um
and its spacing, the pad kept about eight of the gcell's nine M6 tracks, and the two state
nets that cross the macro row there (``u_state._263_`` from S0's ``rdata_out[35]`` to a read
multiplexer at x = 201.9 um, and ``u_state._445_``) found one track after the router's
derating. Every M8 strap row over a macro has such a pad at each M5 strap: the gcells there
are the only narrow ones on the one horizontal layer over the macros.

Commit ``1b3c94a`` keeps the M8 metal and the cuts but spreads them: M8 straps of 0.8 um every
5.4 um in place of 1.6 um every 10.8 um, and two rows of cuts a stack in place of four. Each
M5 strap now meets a stack of its net every 5.4 um, with the same four cuts per 10.8 um, and
each M6 pad is 0.168 um tall, which keeps about four M6 tracks in place of eight. Each M8 strap
stays in an M6 gap of its own net, 0.4 um below the M6 strap above it.

Run 23 is the committed flow of that commit on the same netlist, run 24 the ECO on its routed
database. The table compares the global route of runs 19 and 23 (flow logs ``5_1_grt``).

====================================  ===============================  ===============================
Figure                                Run 19                           Run 23
====================================  ===============================  ===============================
M6 pad of a stack                     0.396 um, four rows of cuts      0.168 um, two rows of cuts
M8 straps                             1.6 um every 10.8 um a net       0.8 um every 5.4 um a net
M6 capacity after derating            490,550                          489,647
Overflow of the first routes          7,214 tracks on 4,511 edges      7,351 tracks on 4,648 edges
Extra rounds of the router            6, ending at 1 edge              5, ending at 0 edges
Last count, after every repair        1 edge, 1 track                  0 edges
Tightest area                         (182.4, 39.9) to (184.7, 42.2),  (182.4, 38.8) to (184.7, 41.0),
                                      93%                              89%
Global route wire length              491,078 um                       492,630 um
Detailed route markers                0                                0
====================================  ===============================  ===============================

The router's last repair passes wrote no congestion report in run 23, since no edge was over.
The setup, hold and IR figures of the new grid are in the table "Layout runs" (runs 23 to 25).

5. Not run or not checked
-------------------------

No run tried a wider channel, or a routing blockage to steer the wires over the macros. The
cells in the mouth boxes were not counted again for runs 17, 19 and 23. Run 19 changed the
outline and the chain ends together, so the fall from 17 edges to 1 is not laid to one of them,
nor to the placer's spread. Run 23 changed the grid alone, on the same netlist and outline as
run 19. Congestion was read from the global router's report and log only; detailed routing was
not checked for detours or lengthened nets at these edges.
