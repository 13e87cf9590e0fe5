Trial route
===========

1. Runs
-------

Runs 10 to 13 took the netlist with 45,280 cells and 14,127 registers (sha256
``c9772a7f68c8``) through placement, clock tree and detailed route, each in under 4 minutes on
8 threads. Routing lies beyond the first round; these runs test the floorplan against the
router. Each run changed one thing in the floorplan.

2. Router markers
-----------------

Run 10 left 930 markers after five rounds and some nets unrouted::

    [WARNING DRT-9910] 930 violations are left after 5 rounds; this layout does not close.
    Error: detail_route.tcl, 79 Design has unrouted nets.

786 of them stood at two state macro pin faces (S1 east, S4 west), M4 spacing between a pin's
via and the macro's own M4 supply stripes, 0.048 um inside its edge. Only the faces with an M5
track over their pin stubs had them: there the router reached the pins by a via, elsewhere
along M4. 132 stood at the 66 pins on the notch edges, end-of-line spacing and shorts against
the notch, which the router takes as an obstruction. Two came from back-to-back macros 0.01 and
0.02 um apart, whose obstructions broke M1 and M4 spacing.

Run 11 put each macro's x where no M5 track crosses its pin stubs, and the back-to-back macros
0.54 um apart. Runs 12 and 13 stood the notch pins back from the notch edges.

The table gives the markers of each run.

=====  =================================================  ==============  ========
Run    Floorplan                                          Markers         Unrouted
=====  =================================================  ==============  ========
10     macro x on the site grid only, notch pins at edge  930             yes
11     pin faces clear of M5 tracks, 0.54 um back gap     132 (notch)     no
12     notch pins 0.064 um back                           66 (spacing)    no
13     notch pins 0.2 um back                             0               no
=====  =================================================  ==============  ========

3. Run 13
---------

The table gives the figures of run 13, the flow as committed.

==========================================  ========================================
Figure                                      Value
==========================================  ========================================
Outline                                     272.16 x 136.08 um, 53.9% starting
Utilization after placement                 59.1% over the L core
Setup WNS and TNS after placement, SS       -25.6 ps, -232.6 ps
Hold WNS after placement, SS                18.1 ps
Power after placement, TT, default          92.3 mW: cells 55.8, macros 36.5
Clock tree                                  1,394 buffers, 7 levels, 269.3 to 286.5 ps,
                                            skew 17.3 ps
SRAM clock advance, fast corner             54.5 to 143.5 ps
Setup and hold WNS after the tree's repair  +20.0 ps, +7.1 ps, 1,077 hold buffers
Global route                                423,684 um, 6 tracks over on 6 gcell edges
Detailed route                              316,965 um on M2 to M7, none on M8 and M9,
                                            497,957 vias, 0 markers
Run time                                    floorplan 12 s, placement 30 s, tree
                                            55 s, global route 13 s, detailed route 45 s
Layout check on the placed DEF              all 15 checks PASS
Early sign-off on the placed DEF            SIGNOFF PARTIAL: lock, placement, sdc,
                                            constrained, exceptions PASS (3 min 23 s)
==========================================  ========================================

The ten worst setup endpoints after placement, at SS, are all in the core clock's group;
the crossings' worst slack is 353.3 ps and the APB group's 1,768.7 ps.

=======================================================  ========  ========  ========
Endpoint                                                 Required  Arrival   Slack
=======================================================  ========  ========  ========
u_update_corrector.gen_factor[0].partial_high[18]        992.4     1,018.0   -25.6
u_dwu_corrector.interpolation_step[25]                   992.4     1,018.0   -25.6
u_dwu_corrector.interpolation_step[26]                   1,000.8   1,024.4   -23.6
u_dwu_corrector.interpolation_step[24]                   993.2     1,013.5   -20.3
u_dwu_corrector.interpolation_step[21]                   992.4     1,011.8   -19.3
u_update_predictor.gen_factor[1].partial_low[29]         992.5     1,009.4   -16.9
u_update_corrector.gen_factor[1].partial_low[29]         1,005.3   1,018.9   -13.6
u_update_predictor.gen_factor[0].partial_low[29]         1,011.0   1,024.3   -13.3
u_update_predictor.gen_factor[0].partial_high[26]        992.4     1,004.3   -11.9
u_update_corrector.gen_factor[1].partial_high[26]        1,002.7   1,014.4   -11.7
=======================================================  ========  ========  ========

The partial products run from the operand registers through a recoding stage and a chain of
full adders (``FAx1``, 45 to 92 ps each) to the final adder; the interpolation runs through a
ripple of full adders. Their wires hold 1 to 2 fF a stage, so the paths are logic: the cure lies
in synthesis (adder structure) or in the staging of the multipliers and the drift-weight unit.
The same netlist placed at -5.8 ps and -15.8 ps in run 10, so part of the miss is the placer's
spread between runs.

4. Not run or not checked
-------------------------

The routed design has not been extracted, timed at both corners, or checked by sign-off. The
abstract LEF of the L and the hold cells on SRAM inputs are not counted yet.
