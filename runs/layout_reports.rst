Layout reports
==============

1. Run
------

The four report scripts ran on the final stage (``6_final``) of the flow on the netlist of
``make synth`` with 54,431 cells and 15,918 registers (sha256 ``83045bd36df5``), through
``make layout-reports``. Each reads the stage's DEF. The clock report and the hold cells
time it with the stage's extracted SPEF (``6_final.spef``), the flow constraints in mode
``flow`` with the tree built and clocks propagated, and the Liberty files of one corner a
session: SS (0.63 V, 100 C) and FF for the clock report, FF for the hold cells. The four
targets took 8 min 30 s on 4 threads, most of it in the three timed sessions.

2. Results
----------

The table gives the figures of the run against their targets. Arrivals at SS are the late
ones and at FF the early ones, with the constraints' 5% derates.

==========================================  ==========================================  =========================  ======
Figure                                      Value                                       Target                     Result
==========================================  ==========================================  =========================  ======
Standard cells by Vt, count                 SLVT 3,282 (5.2%), LVT 10,335 (16.4%),      SLVT at most 25%,          PASS
                                            RVT 49,375 (78.4%), of 62,992               RVT at least 35%
Standard cells by Vt, area                  SLVT 2.9%, LVT 15.6%, RVT 81.4%,            none                       n/a
                                            of 10,702.3 um2
Not counted in the Vt mix                   4,337 taps, 33,819 fill, 43,569 decap,      none                       n/a
                                            9 macros
Registers behind a clock gate               15,569 of 15,918 (97.8%)                    at least 90%               PASS
Behind a clock gate, clk                    15,494 of 15,831 (97.9%), 1,318 gates       none                       n/a
Behind a clock gate, apb_pclk               75 of 87 (86.2%), 7 gates                   none                       n/a
Gates in series on a clock path             at most 1                                   none                       n/a
Insertion delay clk, SS                     385.0 to 420.2 ps, mean 406.0 ps            none                       n/a
Insertion delay clk, FF                     185.1 to 213.7 ps, mean 200.1 ps            none                       n/a
Insertion delay apb_pclk, SS                121.4 to 126.2 ps, mean 123.9 ps            none                       n/a
Insertion delay apb_pclk, FF                57.1 to 60.9 ps, mean 59.0 ps               none                       n/a
Skew at the registers, SS                   clk 35.2 ps, apb_pclk 4.8 ps                none                       n/a
Skew at the registers, FF                   clk 28.6 ps, apb_pclk 3.8 ps                none                       n/a
report_clock_skew, SS (setup, hold)         clk 318.13, -296.13 ps;                     none                       n/a
                                            apb_pclk 182.85, -50.2 ps
report_clock_skew, FF (setup, hold)         clk 203.7, -185.75 ps;                      none                       n/a
                                            apb_pclk 156.63, -30.76 ps
SRAM clock advance, SS                      128.3 to 262.7 ps                           none                       n/a
SRAM clock advance, FF                      58.1 to 137.9 ps                            at least 50 ps             PASS
Hold cells                                  3,193 (2,561 BUFx2_ASAP7_75t_R,             none                       n/a
                                            632 BUFx4_ASAP7_75t_R)
Hold cells on SRAM inputs                   0                                           none                       n/a
Hold cells on pass-through registers        294, on 186 of 10,869 such registers        none                       n/a
Hold cells on scan inputs                   2,440                                       none                       n/a
Hold cells elsewhere                        503                                         none                       n/a
Worst hold slack at SRAM inputs, FF         49.4 ps (state macro 4, ``raddr_in[4]``)    at least 0 ps              PASS
==========================================  ==========================================  =========================  ======

A register counts as gated when a clock gate lies on its clock path back to the port. The
registers' skew is the spread of their own clock arrivals. The figures of
``report_clock_skew`` add the clock uncertainty and CRPR and take the SRAM and clock-gate
clock pins as sinks too. At FF the core clock's pair is loading macro 0 against a register,
so that figure measures the SRAM advance rather than the tree.

The table gives each SRAM clock pin's arrival and advance over the registers' mean, and the
worst hold slack at FF over the macro's inputs.

==========  =====  =============  =============  =============  =============  ============
Macro       Pin    Arrival, SS    Advance, SS    Arrival, FF    Advance, FF    Hold, FF
==========  =====  =============  =============  =============  =============  ============
loading 0   clk    143.2 ps       262.7 ps       62.2 ps        137.9 ps       159.0 ps
loading 1   clk    277.2 ps       128.8 ps       141.7 ps       58.4 ps        86.3 ps
loading 2   clk    275.7 ps       130.3 ps       140.6 ps       59.5 ps        84.3 ps
loading 3   clk    275.4 ps       130.6 ps       140.4 ps       59.7 ps        83.1 ps
state 0     wclk   267.4 ps       138.5 ps       134.0 ps       66.1 ps        69.8 ps
state 0     rclk   267.4 ps       138.6 ps       133.9 ps       66.2 ps
state 1     wclk   272.5 ps       133.5 ps       138.0 ps       62.1 ps        63.8 ps
state 1     rclk   272.4 ps       133.6 ps       138.0 ps       62.1 ps
state 2     wclk   273.6 ps       132.4 ps       138.9 ps       61.2 ps        60.0 ps
state 2     rclk   274.2 ps       131.8 ps       139.4 ps       60.7 ps
state 3     wclk   208.4 ps       197.5 ps       103.0 ps       97.1 ps        51.8 ps
state 3     rclk   276.5 ps       129.5 ps       141.1 ps       59.0 ps
state 4     wclk   277.0 ps       129.0 ps       141.5 ps       58.6 ps        49.4 ps
state 4     rclk   277.6 ps       128.3 ps       142.0 ps       58.1 ps
==========  =====  =============  =============  =============  =============  ============

Loading macro ``u_ldmem.gen_macro[i]`` is "loading i" and state macro ``u_state.gen_macro[i]``
is "state i". Of the 1,272 SRAM input pins, 1,112 end timed paths. The other 160 are tied
low: the 16 unused write-data bits of each state macro and their 16 write-mask bits.

3. Findings
-----------

Every SRAM clock pin comes at least 58.1 ps ahead of the registers' mean at FF, and no hold
cell sits on an SRAM input: the advance alone holds the SRAM inputs at 49.4 ps or more. The
design review's count of hold cells on SRAM inputs is therefore zero on this layout.

Loading macro 0 leads by 262.7 ps at SS and 137.9 ps at FF, about twice the others, as in the
record "SRAM clock taps", where none of its eight trial nodes came nearer the target. State
macro 3's write clock leads by 197.5 ps and 97.1 ps. The other 12 pins lie within 128.3 to
138.6 ps at SS and 58.1 to 66.2 ps at FF.

Of the 3,193 hold cells, 2,440 (76%) sit on the scan chains' links into SI pins. 294 sit on
pass-through registers, whose D is driven through buffers and inverters alone from another
register's output: 186 of the 10,869 such registers needed them. 503 sit on other data paths.

The Vt mix lies well inside the specification's bounds, with SLVT at 5.2% against at most 25%
and RVT at 78.4% against at least 35%.

4. Not run or not checked
-------------------------

The flow of this netlist writes no DEF of its clock tree and route stages, so the reports ran
on the final stage alone. Timing used the flow mode (the functional mode with ``scan_en``
free); the sign-off modes func and shift, and the TT corner, were not run here. The SRAM
figures rest on the macros' typical-only Liberty views, so the SRAM hold slacks and their clock
pin loads are estimates. Hold cells are found by the repair's instance names (``hold<N>``); a
buffer that serves hold under another name is not counted. The layout check was not run on
this stage.
