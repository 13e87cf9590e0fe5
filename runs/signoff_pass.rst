Whole sign-off
==============

1. Run
------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``1b3c94a`` with an empty
home folder (run 25). It synthesized the RTL (54,431 cells, 15,918 registers, netlist sha256
``5a5950e9df99``), ran the flow to the routed GDS and the ECO (the same final DEF as runs 23 and
24, sha256 ``4e9f97e47ea5``), made the hand-off views, ran ``signoff run
signoff/lmm_stepper.toml -j 4 --record`` (every check, both modes, the SS, TT and FF corners),
and then the project's own checks. The sign-off took 3,328 s and ended::

    SIGNOFF PASS lmm_stepper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every own check after it passed (section 5), and the whole command took 70 min 10 s on 8
threads for the flow and ``-j 4`` for the sign-off. The clone stands outside the project's own
folder, so the lock had nothing to compare; ``signoff run --only lock`` in the project's folder
passed 2 of 2 items on the same configuration. The run wrote its figures to
``runs/signoff.csv``, which the sign-off command generates and the project commits as it is.

2. Checks
---------

The table gives each check's line of the run.

===========  ======  =========================================================
Check        Result  Items and time
===========  ======  =========================================================
frozen       N/A     the configuration freezes nothing
lock         N/A     no lock folder beside the clone, so nothing was compared
rebuilt      N/A     no [[rebuilt]] view is listed
design       PASS    14 of 14 items passed, 1 s
antenna      N/A     the kit has no antenna rules
placement    PASS    4 of 4 items passed, 63 s
coverage     PASS    3 of 3 items passed, 64 s
size         PASS    2 of 2 items passed, 75 s
structure    PASS    7 of 7 items passed, 81 s
bench        PASS    12 of 12 items passed, 87 s
grid         PASS    7 of 7 items passed, 109 s
crossings    PASS    8 of 8 items passed, 270 s
equiv        PASS    6 of 6 items passed, 381 s
lvs          PASS    7 of 7 items passed, 479 s
rtl          PASS    7 of 7 items passed, 927 s
parasitics   PASS    3 of 3 items passed, 986 s
electrical   PASS    13 of 13 items passed, 986 s
slack        PASS    36 of 36 items passed, 990 s
corners      PASS    11 of 11 items passed, 990 s
macros       PASS    11 of 11 items passed, 1455 s
routing      PASS    5 of 5 items passed, 1806 s
power        PASS    4 of 4 items passed, 1809 s
exceptions   PASS    3 of 3 items passed, 1848 s
constrained  PASS    19 of 19 items passed, 1848 s
clocks       PASS    16 of 16 items passed, 1849 s
sdc          PASS    21 of 21 items passed, 1849 s
ir           PASS    2 of 2 items passed, 1989 s
gatesim      PASS    16 of 16 items passed, 2400 s
mutants      PASS    2 of 2 items passed, 3270 s
drc          PASS    3 of 3 items passed, 3328 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    1 of 1 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     16 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

3. Main figures
---------------

The table gives the run's main figures. The macros have typical-only timing views and a power
figure of their own, so the slacks of paths through them, the power and the IR drop are
estimates.

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Worst setup slack, func, SS             33.7 ps
Worst setup slack, func, TT and FF      224.6 ps, 291.2 ps
Worst hold slack, func, FF              10.5 ps (SS 25.3 ps, TT 17.1 ps)
Worst setup and hold slack, shift       5,427.4 ps at SS, 10.5 ps at FF
Timed endpoints                         86,003, of which 510 under 6 exceptions
Clock insertion, clk                    379.8 ps at SS, 216.5 ps at FF (mean at the
                                        registers)
Clock skew, clk                         28.7 ps; port skew 17.8 ps
Power, TT, sustained workload           61.9 mW: macros 48.9 mW, clock 5.5 mW,
                                        leakage 1.2 mW
Static IR drop                          VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV)
Wire length                             369,141 um on M2 to M7, 584,837 vias
Router and DRC markers                  0 and 0; 39,313 markers in 12 rules that
                                        stock blocks break too, not judged
Die, core, cells                        43,147 um2 die, 42,200 um2 core box,
                                        10,781.9 um2 in 63,877 placed cells
Bench                                   1.0000 cycles per update over the steady state
Coverage, mutants                       100% of lines and branches; 30 of 30 and
                                        20 of 20 mutants caught
======================================  ==============================================

4. Ten worst setup endpoints
----------------------------

The table gives the ten worst setup endpoints of the functional mode at SS, from the sign-off's
timing of that mode and corner (``timing/func/SS/sta.tsv``). Nine end on partial products or
products of the predictor's update and drift multipliers; one ends on the update unit's
output ``x_out[21]``.

========  =======================================================  =======================================================
Slack     Endpoint                                                 Startpoint
========  =======================================================  =======================================================
33.7 ps   ``u_update_predictor.gen_factor[0].partial_low[18]/D``   ``u_update_predictor.gen_factor[0].operand[0]``
36.2 ps   ``u_update_predictor.x_out[21]/D``                       ``u_update_predictor.difference_product[0]``
44.6 ps   ``u_update_predictor.gen_factor[3].partial_low[25]/D``   ``u_update_predictor.gen_factor[3].loading_operand[0]``
45.1 ps   ``u_update_predictor.gen_factor[3].partial_low[24]/D``   ``u_update_predictor.gen_factor[3].loading_operand[0]``
47.0 ps   ``u_drift_predictor.gen_factor[1].product[35]/D``        ``u_drift_predictor.gen_factor[1].partial_low[9]``
48.2 ps   ``u_update_predictor.gen_factor[0].partial_low[28]/D``   ``u_update_predictor.gen_factor[0].operand[0]``
50.5 ps   ``u_update_predictor.gen_factor[0].partial_low[25]/D``   ``u_update_predictor.gen_factor[0].operand[0]``
50.6 ps   ``u_update_predictor.gen_factor[3].partial_high[22]/D``  ``u_update_predictor.gen_factor[3].operand[12]``
51.3 ps   ``u_update_predictor.gen_factor[3].partial_low[29]/D``   ``u_update_predictor.gen_factor[3].loading_operand[0]``
51.6 ps   ``u_update_predictor.gen_factor[0].partial_low[29]/D``   ``u_update_predictor.gen_factor[0].operand[0]``
========  =======================================================  =======================================================

The three worst hold endpoints at FF are scan inputs of neighboring flops in a chain, 10.5 to
11.5 ps (``u_drift_predictor.gen_factor[2].accumulator[35]/SI`` the worst).

5. Own checks on the same layout
--------------------------------

The table gives the project's own checks that ``make signoff`` ran after the sign-off, on the
layout of section 1.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Vt mix                      PASS: SLVT 4.8%, LVT 13.9%, RVT 81.3% of 63,877 standard cells
Clock gating                PASS: 97.8% of 15,918 registers behind 1,325 clock gates
Clock report, SS and FF     PASS: SRAM clocks 121.7 to 257.3 ps ahead of the registers' mean
                            at SS, 59.8 to 132.7 ps at FF (at least 50 ps); clk skew at the
                            registers 27.6 ps at SS, 18.2 ps at FF
Hold cells                  PASS: 4,490 hold cells, none on an SRAM input, none on the
                            ``scan_en`` tree, 3,550 on scan inputs; SRAM input hold slack
                            51.4 ps at FF
Utilization                 PASS: 55.3% of the L core after placement
Four-state reset check      PASS on the RTL and the synthesized netlist
Scan flush                  PASS: 8 chains flushed in 4,549 shifts, 9 macros unchanged
==========================  ===============================================================

6. Earlier runs
---------------

Whole sign-off 4 (run 22) ran ``make signoff`` the same way on commit ``c929ea6``, with the grid
of 1.6 um M8 straps every 10.8 um, and passed in one piece in 66 min: SIGNOFF PASS with 27
checks, setup 26.8 ps at SS, hold 10.9 ps at FF, IR drop 2.73% and 2.77%, and every own check.
Whole sign-off 3 (run 21, commit ``22262d7``) gave the same sign-off figures, and ``make
signoff`` stopped there at the hold cell report, which commit ``d9c6595`` mended. The first whole
sign-off of this configuration (commit ``81fe9e0``) ran on the 284.04 x 142.02 um outline. This
record's run replaces them.

7. Not run or not judged
------------------------

The DRC deck ran on 90 of the die's 450 windows, a sample that the sign-off draws. Antenna rules are
not part of the kit. The macros are black boxes in DRC and LVS, taken as their LEF pins.
