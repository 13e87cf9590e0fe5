Layout reports
==============

1. Run
------

The four report scripts ran on the layout that sign-off takes, the final stage (``6_final``) of
the ECO variant of run 18, on the netlist of ``make synth`` with 54,431 cells and 15,918
registers (sha256 ``5a5950e9df99``), through ``make layout-reports``. Each reads the stage's
DEF. The clock report and the hold cells time it with the stage's extracted SPEF
(``6_final.spef``), the flow constraints in mode ``flow`` with the tree built and clocks
propagated, and the Liberty files of one corner a session: SS (0.63 V, 100 C) and FF for the
clock report, FF for the hold cells. The four targets took 9 min 2 s on 4 threads, most of it
in the three timed sessions. ``scripts/utilization.tcl`` ran on the same DEF, as the
``utilization`` target runs it on the placed one.

2. Results
----------

The table gives the figures of the run against their targets. Arrivals at SS are the late
ones and at FF the early ones, with the constraints' 5% derates.

==========================================  ==========================================  =========================  ======
Figure                                      Value                                       Target                     Result
==========================================  ==========================================  =========================  ======
Standard cells by Vt, count                 SLVT 4,861 (7.5%), LVT 10,744 (16.6%),      SLVT at most 25%,          PASS
                                            RVT 49,211 (75.9%), of 64,816               RVT at least 35%
Standard cells by Vt, area                  SLVT 4.8%, LVT 16.8%, RVT 78.4%,            none                       n/a
                                            of 10,825.5 um2
Not counted in the Vt mix                   4,337 taps, 34,236 fill, 43,209 decap,      none                       n/a
                                            9 macros
Utilization over the L core                 92.6% of 29,338.9 um2, fill and decap       none                       n/a
                                            included; 61.3% without them
Registers behind a clock gate               15,569 of 15,918 (97.8%)                    at least 90%               PASS
Behind a clock gate, clk                    15,494 of 15,831 (97.9%), 1,318 gates       none                       n/a
Behind a clock gate, apb_pclk               75 of 87 (86.2%), 7 gates                   none                       n/a
Gates in series on a clock path             at most 1                                   none                       n/a
Clock tree                                  1,563 buffers and inverters below clk,      none                       n/a
                                            11 below apb_pclk
Insertion delay clk, SS                     384.0 to 409.8 ps, mean 397.5 ps            none                       n/a
Insertion delay clk, FF                     186.7 to 204.5 ps, mean 194.1 ps            none                       n/a
Insertion delay apb_pclk, SS                119.5 to 123.2 ps, mean 121.9 ps            none                       n/a
Insertion delay apb_pclk, FF                54.2 to 58.4 ps, mean 56.1 ps               none                       n/a
Skew at the registers, SS                   clk 25.9 ps, apb_pclk 3.7 ps                none                       n/a
Skew at the registers, FF                   clk 17.8 ps, apb_pclk 4.2 ps                none                       n/a
report_clock_skew, SS (setup, hold)         clk 308.82, -286.82 ps;                     none                       n/a
                                            apb_pclk 182.06, -53.63 ps
report_clock_skew, FF (setup, hold)         clk 202.14, -180.14 ps;                     none                       n/a
                                            apb_pclk 158.31, -32.57 ps
SRAM clock advance, SS                      114.1 to 253.4 ps                           none                       n/a
SRAM clock advance, FF                      55.9 to 131.4 ps                            at least 50 ps             PASS
Hold cells                                  4,591 (2,056 BUFx2_ASAP7_75t_R,             none                       n/a
                                            279 BUFx4_ASAP7_75t_R,
                                            1,925 HB1xp67_ASAP7_75t_R,
                                            331 HB2xp67_ASAP7_75t_R)
Hold cells on SRAM inputs                   0                                           none                       n/a
Hold cells on pass-through registers        387, on 390 of 10,869 such registers        none                       n/a
Hold cells on scan inputs                   3,708                                       none                       n/a
Hold cells elsewhere                        518                                         none                       n/a
Worst hold slack at SRAM inputs, FF         39.1 ps (state macro 4, ``wmask_in[0]``)    at least 0 ps              PASS
==========================================  ==========================================  =========================  ======

A register counts as gated when a clock gate lies on its clock path back to the port. The
registers' skew is the spread of their own clock arrivals. The figures of
``report_clock_skew`` add the clock uncertainty and CRPR and take the SRAM and clock-gate
clock pins as sinks too. At both corners the core clock's pair is loading macro 0 against a
register, so that figure measures the SRAM advance rather than the tree. The utilization
script counts every instance of the DEF, and on the final stage that includes the fill and
decap cells; without them (10,825.5 um2 of cells with a function, 126.5 um2 of taps and
7,022.4 um2 of macros) the cells take 61.3% of the L core.

The table gives each SRAM clock pin's arrival and advance over the registers' mean, and the
worst hold slack at FF over the macro's inputs.

==========  =====  =============  =============  =============  =============  ============
Macro       Pin    Arrival, SS    Advance, SS    Arrival, FF    Advance, FF    Hold, FF
==========  =====  =============  =============  =============  =============  ============
loading 0   clk    144.1 ps       253.4 ps       62.6 ps        131.4 ps       137.1 ps
loading 1   clk    207.1 ps       190.4 ps       97.3 ps        96.8 ps        107.1 ps
loading 2   clk    262.9 ps       134.6 ps       123.4 ps       70.7 ps        73.4 ps
loading 3   clk    263.1 ps       134.5 ps       123.5 ps       70.6 ps        73.5 ps
state 0     wclk   262.5 ps       135.0 ps       130.0 ps       64.0 ps        80.8 ps
state 0     rclk   262.5 ps       135.1 ps       130.0 ps       64.1 ps
state 1     wclk   263.6 ps       134.0 ps       130.9 ps       63.2 ps        78.6 ps
state 1     rclk   263.6 ps       133.9 ps       130.9 ps       63.2 ps
state 2     wclk   226.7 ps       170.9 ps       111.8 ps       82.3 ps        91.4 ps
state 2     rclk   277.9 ps       119.6 ps       133.4 ps       60.7 ps
state 3     wclk   282.6 ps       114.9 ps       137.5 ps       56.5 ps        40.6 ps
state 3     rclk   282.6 ps       114.9 ps       137.5 ps       56.5 ps
state 4     wclk   282.7 ps       114.8 ps       137.6 ps       56.4 ps        39.1 ps
state 4     rclk   283.4 ps       114.1 ps       138.2 ps       55.9 ps
==========  =====  =============  =============  =============  =============  ============

Loading macro ``u_ldmem.gen_macro[i]`` is "loading i" and state macro ``u_state.gen_macro[i]``
is "state i". Of the 1,272 SRAM input pins, 1,112 end timed paths. The other 160 are tied
low: the 16 unused write-data bits of each state macro and their 16 write-mask bits.

3. Findings
-----------

Every SRAM clock pin comes at least 55.9 ps ahead of the registers' mean at FF, and no hold
cell sits on an SRAM input: the advance alone holds the SRAM inputs at 39.1 ps or more. The
design review's count of hold cells on SRAM inputs is therefore zero on this layout.

Loading macro 0 leads by 253.4 ps at SS and 131.4 ps at FF, and loading macro 1 by 190.4 ps
and 96.8 ps, as in the record "SRAM clock taps", where the nearer tree nodes all came too late.
State macro 2's write clock leads by 170.9 ps and 82.3 ps. The other 11 pins lie within 114.1
to 135.1 ps at SS and 55.9 to 70.7 ps at FF. State macros 3 and 4, the farthest from the inner
corner, have the least advance and the least hold slack.

Of the 4,591 hold cells, 3,708 (81%) sit on the scan chains' links into SI pins. 387 sit on
pass-through registers, whose D is driven through buffers and inverters alone from another
register's output: 390 of the 10,869 such registers needed them. 518 sit on other data paths.
The routed repair of the ECO inserted 1,859 hold buffers and resized 398 (run record "ECO on
the routed database"). The 2,256 ``HB1xp67`` and ``HB2xp67`` cells among the hold cells come
from it, although the flow's own stages keep every ``xp`` cell out by their don't-use list.

The Vt mix lies well inside the specification's bounds, with SLVT at 7.5% against at most 25%
and RVT at 75.9% against at least 35%.

4. Not run or not checked
-------------------------

The flow writes no DEF of its clock tree and route stages, so the reports ran on the final
stage alone. Timing used the flow mode (the functional mode with ``scan_en`` free); the
sign-off modes func and shift, and the TT corner, were not run here. The SRAM figures rest on
the macros' typical-only Liberty views, so the SRAM hold slacks and their clock pin loads are
estimates. Hold cells are found by the repair's instance names (``hold<N>``); a buffer that
serves hold under another name is not counted. The layout check, run on this DEF with the
placed stage's tests, passes 14 of its 15 tests and fails ``utilization`` (92.6% against at
most 70%), because on the final stage the count takes in fill and decap.
