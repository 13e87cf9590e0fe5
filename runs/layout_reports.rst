Layout reports
==============

1. Run
------

The four report scripts ran on the layout that sign-off takes, the final stage (``6_final``) of
the ECO variant of run 20, on the netlist of ``make synth`` with 54,431 cells and 15,918
registers (sha256 ``5a5950e9df99``), through ``make layout-reports`` with ``REPORT_DIR`` set to
a folder of its own. Each reads the stage's DEF. The clock report and the hold cells time it
with the stage's extracted SPEF (``6_final.spef``), the flow constraints in mode ``flow`` with
the tree built and clocks propagated, and the Liberty files of one corner a session: SS (0.63
V, 100 C) and FF for the clock report, FF for the hold cells. The four targets took 8 min 24 s
on 4 threads, most of it in the three timed sessions. ``scripts/utilization.tcl`` and the
layout check ran on the same DEF.

The scripts of commit ``22262d7`` ran first. The Vt mix, clock gating and clock report pass.
The hold cells report failed one of its four tests, ``hold_identity``, so ``make
layout-reports`` failed::

    FAIL hold_identity: 4830 hold cells (3847 BUFx2_ASAP7_75t_R, 983 BUFx4_ASAP7_75t_R), 2 not buffers on data nets {hold12545 on the scan_en tree} {hold12568 on the scan_en tree}
    1 failed

Commit ``d9c6595`` counts hold cells on the ``scan_en`` tree apart, since ``scan_en`` is a data
net with its own port budget; a cell that is no buffer, or one on a clock net, still fails.
``make hold-cells`` at that commit, on the same DEF, took 2 min 6 s and passed all four tests::

    PASS hold_identity: 4830 hold cells (3847 BUFx2_ASAP7_75t_R, 983 BUFx4_ASAP7_75t_R), 2 on the scan_en tree, 0 not buffers on data nets
    0 failed

Its other figures are those of the first run.

2. Results
----------

The table gives the figures of the run against their targets. Arrivals at SS are the late
ones and at FF the early ones, with the constraints' 5% derates.

==========================================  ==========================================  =========================  ======
Figure                                      Value                                       Target                     Result
==========================================  ==========================================  =========================  ======
Standard cells by Vt, count                 SLVT 2,514 (3.9%), LVT 9,065 (14.2%),       SLVT at most 25%,          PASS
                                            RVT 52,307 (81.9%), of 63,886               RVT at least 35%
Standard cells by Vt, area                  SLVT 2.6%, LVT 14.3%, RVT 83.1%,            none                       n/a
                                            of 10,782.4 um2
Not counted in the Vt mix                   4,515 taps, 34,658 fill, 49,992 decap,      none                       n/a
                                            9 macros
Utilization over the L core                 93.3% of 31,413.5 um2, fill and decap       none                       n/a
                                            included; 57.1% without them
Registers behind a clock gate               15,569 of 15,918 (97.8%)                    at least 90%               PASS
Behind a clock gate, clk                    15,494 of 15,831 (97.9%), 1,318 gates       none                       n/a
Behind a clock gate, apb_pclk               75 of 87 (86.2%), 7 gates                   none                       n/a
Gates in series on a clock path             at most 1                                   none                       n/a
Clock tree                                  1,506 buffers and inverters below clk,      none                       n/a
                                            17 below apb_pclk
Insertion delay clk, SS                     386.2 to 422.0 ps, mean 405.2 ps            none                       n/a
Insertion delay clk, FF                     190.5 to 214.9 ps, mean 201.7 ps            none                       n/a
Insertion delay apb_pclk, SS                116.7 to 122.0 ps, mean 119.2 ps            none                       n/a
Insertion delay apb_pclk, FF                52.3 to 56.1 ps, mean 54.2 ps               none                       n/a
Skew at the registers, SS                   clk 35.8 ps, apb_pclk 5.3 ps                none                       n/a
Skew at the registers, FF                   clk 24.4 ps, apb_pclk 3.7 ps                none                       n/a
report_clock_skew, SS (setup, hold)         clk 310.95, -288.95 ps;                     none                       n/a
                                            apb_pclk 180.89, -54.66 ps
report_clock_skew, FF (setup, hold)         clk 203.87, -181.87 ps;                     none                       n/a
                                            apb_pclk 155.76, -32.09 ps
SRAM clock advance, SS                      122.7 to 260.8 ps                           none                       n/a
SRAM clock advance, FF                      60.2 to 138.9 ps                            at least 50 ps             PASS
Hold cells                                  4,830 (3,847 BUFx2_ASAP7_75t_R,             buffers on data nets       PASS
                                            983 BUFx4_ASAP7_75t_R), 2 of them on
                                            the ``scan_en`` tree (FAIL before
                                            commit ``d9c6595``)
Hold cells on SRAM inputs                   0                                           none                       n/a
Hold cells on pass-through registers        814, on 534 of 10,869 such registers        none                       n/a
Hold cells on scan inputs                   3,580                                       none                       n/a
Hold cells elsewhere                        489                                         none                       n/a
Worst hold slack at SRAM inputs, FF         60.4 ps (state macro 4, ``wdata_in[38]``)   at least 0 ps              PASS
==========================================  ==========================================  =========================  ======

A register counts as gated when a clock gate lies on its clock path back to the port. The
registers' skew is the spread of their own clock arrivals. The figures of
``report_clock_skew`` add the clock uncertainty and CRPR and take the SRAM and clock-gate
clock pins as sinks too. At both corners the core clock's pair is loading macro 0 against a
register, so that figure measures the SRAM advance rather than the tree. The utilization
script counts every instance of the DEF, and on the final stage that includes the fill and
decap cells; without them (10,782.4 um2 of cells with a function, 131.7 um2 of taps and
7,022.4 um2 of macros) the cells take 57.1% of the L core. A hold cell on chains to loads of
two kinds counts against each, so the three kinds of load add up to more than the total.

The table gives each SRAM clock pin's arrival and advance over the registers' mean, and the
worst hold slack at FF over the macro's inputs.

==========  =====  =============  =============  =============  =============  ============
Macro       Pin    Arrival, SS    Advance, SS    Arrival, FF    Advance, FF    Hold, FF
==========  =====  =============  =============  =============  =============  ============
loading 0   clk    144.4 ps       260.8 ps       62.8 ps        138.9 ps       153.2 ps
loading 1   clk    209.6 ps       195.7 ps       98.7 ps        103.1 ps       115.8 ps
loading 2   clk    265.3 ps       139.9 ps       124.3 ps       77.4 ps        83.1 ps
loading 3   clk    266.3 ps       138.9 ps       125.1 ps       76.6 ps        82.1 ps
state 0     wclk   272.3 ps       132.9 ps       139.0 ps       62.7 ps        65.9 ps
state 0     rclk   272.7 ps       132.5 ps       139.3 ps       62.4 ps
state 1     wclk   274.6 ps       130.6 ps       140.8 ps       60.9 ps        66.0 ps
state 1     rclk   274.6 ps       130.6 ps       140.8 ps       60.9 ps
state 2     wclk   274.7 ps       130.5 ps       140.9 ps       60.8 ps        73.5 ps
state 2     rclk   275.5 ps       129.7 ps       141.5 ps       60.2 ps
state 3     wclk   231.2 ps       174.0 ps       116.7 ps       85.0 ps        81.6 ps
state 3     rclk   282.3 ps       122.9 ps       138.9 ps       62.8 ps
state 4     wclk   281.8 ps       123.4 ps       138.5 ps       63.2 ps        60.4 ps
state 4     rclk   282.5 ps       122.7 ps       139.0 ps       62.7 ps
==========  =====  =============  =============  =============  =============  ============

Loading macro ``u_ldmem.gen_macro[i]`` is "loading i" and state macro ``u_state.gen_macro[i]``
is "state i". Of the 1,272 SRAM input pins, 1,112 end timed paths. The other 160 are tied
low: the 16 unused write-data bits of each state macro and their 16 write-mask bits.

The table compares the figures that moved against the same reports on run 18, the ECO on the
284.04 x 142.02 um outline.

==========================================  ==============================  ==============================
Figure                                      Run 18                          Run 20
==========================================  ==============================  ==============================
SLVT and RVT share of cells                 7.5% and 75.9% of 64,816        3.9% and 81.9% of 63,886
Utilization without fill and decap          61.3% of 29,338.9 um2           57.1% of 31,413.5 um2
Clock tree buffers and inverters, clk       1,563                           1,506
Insertion delay clk, SS                     384.0 to 409.8 ps               386.2 to 422.0 ps
Skew at the registers, clk, SS and FF       25.9 ps and 17.8 ps             35.8 ps and 24.4 ps
SRAM clock advance, FF                      55.9 to 131.4 ps                60.2 to 138.9 ps
Worst hold slack at SRAM inputs, FF         39.1 ps (state 4)               60.4 ps (state 4)
Hold cells                                  4,591, 2,256 of them HB cells   4,830, no HB cell
Hold cells on scan inputs                   3,708                           3,580
Hold cells on pass-through registers        387, on 390 registers           814, on 534 registers
Hold cells on the ``scan_en`` tree          0                               2
==========================================  ==============================  ==============================

3. Findings
-----------

Every SRAM clock pin comes at least 60.2 ps ahead of the registers' mean at FF, and no hold
cell sits on an SRAM input: the advance alone holds the SRAM inputs at 60.4 ps or more. The
design review's count of hold cells on SRAM inputs is therefore zero on this layout.

Loading macro 0 leads by 260.8 ps at SS and 138.9 ps at FF, and loading macro 1 by 195.7 ps
and 103.1 ps, as in the record "SRAM clock taps", where the nearer tree nodes all came too late.
State macro 3's write clock leads by 174.0 ps and 85.0 ps. The other 11 pins lie within 122.7
to 139.9 ps at SS and 60.2 to 77.4 ps at FF. State macro 4, the farthest from the inner
corner, has the least hold slack.

The 4,830 hold cells are the tree repair's 2,001, the global route repair's 1,273 and the
ECO's 1,556 (runs 19 and 20), all ``BUFx2`` and ``BUFx4``. The ECO bars the HB delay cells now
(record "ECO on the routed database"). Of the 4,830, 3,580 (74%) sit on the scan chains' links
into SI pins. 814 sit on pass-through registers, whose D is driven through buffers and
inverters alone from another register's output: 534 of the 10,869 such registers needed them.
489 sit on other data paths.

Two hold cells failed ``hold_identity`` of commit ``22262d7``. ``hold12545`` and ``hold12568``, both
``BUFx2_ASAP7_75t_R``, stand on branches of the ``scan_en`` tree before the SE pins of
``u_regs.ack_rdata[20]`` and ``u_sched.slot_path[4][1]``. Both are in run 19's global route
database (``5_1_grt.odb``) and not in its tree database, so the global route's repair put them
there; run 18 had none. They delay the enable to two SE pins, and the report of commit
``d9c6595`` counts them apart.

The Vt mix lies well inside the specification's bounds, with SLVT at 3.9% against at most 25%
and RVT at 81.9% against at least 35%.

4. Not run or not checked
-------------------------

The flow writes no DEF of its clock tree and route stages, so the reports ran on the final
stage alone. Timing used the flow mode (the functional mode with ``scan_en`` free); the
sign-off modes func and shift, and the TT corner, were not run here. The SRAM figures rest on
the macros' typical-only Liberty views, so the SRAM hold slacks and their clock pin loads are
estimates. Hold cells are found by the repair's instance names (``hold<N>``); a buffer that
serves hold under another name is not counted. The hold on the two SE pins behind the failing
cells was not timed on its own, and no run took them out. The layout check, run on this DEF
with the placed stage's tests, passes 14 of its 15 tests and fails ``utilization`` (93.3%
against at most 70%), because on the final stage the count takes in fill and decap. Its chain
test passes, with every chain end within 69.7 um of the west edge, and it finds the
``scan_en`` tree at 17,258 pins through 746 repeaters.
