First placement
===============

1. Run
------

Run 3 took the netlist of ``make synth`` with 45,256 cells and 14,192 registers (sha256
``8189a3672c85``) through floorplan, power grid, scan swap, global placement, scan stitch,
repair and detailed placement (``make check-place utilization report-place``). The outline came
out at 272.16 x 136.08 um, the plan's size, at 53.98% starting utilization. Timing is at SS with
the flow constraints, ideal clocks and wires estimated from placement.

2. Results
----------

The table gives the figures of the run.

========================================  =======================================
Figure                                    Value
========================================  =======================================
Instances                                 48,261 cells, 4,145 taps, 9 macros
Scan flops, chains                        14,192 on 8 chains (87, then 7 x 2,015)
scan_en tree                              926 repeaters, widest net 45 loads
Cell area                                 8,777.0 um2, taps 120.9 um2
Utilization over the L core               59.2% (44.8% of the core beside the macros)
Worst setup slack, SS                     -9.8 ps
Total negative slack, SS                  -15.4 ps on 3 endpoints
Worst hold slack, SS                      17.4 ps
Power, TT, default activity               103.6 mW: cells 67.1, macros 36.5
Power, SS, default activity               90.5 mW: cells 54.0, macros 36.5
Run time                                  floorplan 14 s, placement 41 s
Layout check                              all 13 checks of the time PASS
Early sign-off on the placed DEF          SIGNOFF PARTIAL: lock, placement, sdc,
                                          constrained, exceptions PASS (3 min 43 s)
========================================  =======================================

The power figures take the default input activity and the macros' typical-only views at that
activity, so they are estimates. The cells alone are above the plan's 40 to 60 mW for the whole
block; with the specification's 12.4 mW for the macros at full rate, the estimate is 79.5 mW at
TT, which the grid's IR drop must be checked against.

3. Ten worst paths
------------------

The ten worst setup endpoints at SS are all in the core clock's group; the APB group's worst
slack is 1,792.6 ps and the crossings' 411.2 ps.

==========================================================================  ========  ========  ========
Endpoint                                                                    Required  Arrival   Slack
==========================================================================  ========  ========  ========
u_dwu_predictor.interpolation_step[17]                                      991.9     1,001.8   -9.8
u_drift_corrector.gen_factor[0].partial_low[26]                             992.5     997.2     -4.7
u_update_corrector.gen_factor[2].partial_low[29]                            1,011.5   1,012.3   -0.9
u_drift_corrector.gen_factor[0].partial_low[25]                             994.4     992.5     1.9
u_update_predictor.gen_factor[1].partial_high[18]                           999.8     996.3     3.5
u_update_predictor.gen_factor[1].partial_high[17]                           983.8     979.2     4.7
u_update_corrector.gen_factor[2].partial_low[28]                            1,000.4   994.8     5.6
u_dwu_predictor.interpolation_step[21]                                      992.4     985.6     6.9
u_dwu_predictor.interpolation_step[16]                                      994.1     986.8     7.3
u_update_corrector.gen_factor[1].partial_high[26]                           1,002.6   994.8     7.8
==========================================================================  ========  ========  ========

The worst path starts at ``u_dwu_predictor.fraction[0]`` and runs through an OR4, a NOR2 and a
chain of 13 full adders (``FAx1``, 36 to 95 ps each) to ``interpolation_step[17]``: the
interpolation's product is a ripple adder, so the path is logic, not wire. The multiplier
endpoints are the partial products' final adders. Placement wires add little to them, so the
fix lies in synthesis (adder structure) or in the drift-weight unit's staging, not in the
floorplan. Repair after the tree (run 5) met them with 18.2 ps to spare.

4. Not run or not checked
-------------------------

Routing, extraction, static IR drop and sign-off beyond the early checks have not been run.
Timing at the fast corner is judged after the tree only. The scan shift simulation of the
stitched chains belongs to the scan test and has not been run on this netlist.
