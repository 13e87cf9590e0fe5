Whole sign-off of the first full pass
=====================================

1. Run
------

``signoff run signoff/lmm_stepper.toml -j 4 --record`` ran on commit ``81fe9e0``: the netlist of
``make synth`` with 54,431 cells and 15,918 registers (sha256 ``5a5950e9df99``), through
``make eco`` (runs 17 and 18), every check, both modes and the SS, TT and FF corners. It took
58 min 15 s and ended::

    SIGNOFF PASS lmm_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv``, which the sign-off command generates and the
project commits as it is.

2. Checks
---------

The table gives each check's line of the run.

===========  ======  =========================================================
Check        Result  Items and time
===========  ======  =========================================================
rebuilt      N/A     no [[rebuilt]] view is listed
lock         PASS    2 of 2 items passed, 0 s
frozen       N/A     the configuration freezes nothing
design       PASS    14 of 14 items passed, 2 s
antenna      N/A     the kit has no antenna rules
coverage     PASS    3 of 3 items passed, 53 s
bench        PASS    12 of 12 items passed, 55 s
size         PASS    2 of 2 items passed, 60 s
structure    PASS    7 of 7 items passed, 72 s
grid         PASS    7 of 7 items passed, 102 s
placement    PASS    4 of 4 items passed, 106 s
equiv        PASS    6 of 6 items passed, 467 s
lvs          PASS    7 of 7 items passed, 543 s
crossings    PASS    8 of 8 items passed, 550 s
macros       PASS    11 of 11 items passed, 1184 s
electrical   PASS    13 of 13 items passed, 1229 s
parasitics   PASS    3 of 3 items passed, 1231 s
slack        PASS    36 of 36 items passed, 1236 s
corners      PASS    11 of 11 items passed, 1236 s
routing      PASS    5 of 5 items passed, 1705 s
exceptions   PASS    3 of 3 items passed, 2040 s
constrained  PASS    19 of 19 items passed, 2041 s
clocks       PASS    16 of 16 items passed, 2042 s
sdc          PASS    21 of 21 items passed, 2042 s
rtl          PASS    7 of 7 items passed, 2219 s
power        PASS    4 of 4 items passed, 2311 s
gatesim      PASS    16 of 16 items passed, 2334 s
ir           PASS    2 of 2 items passed, 2500 s
mutants      PASS    2 of 2 items passed, 3360 s
drc          PASS    3 of 3 items passed, 3472 s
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
Worst setup slack, func, SS             57.8 ps
Worst setup slack, func, TT and FF      226.3 ps, 293.3 ps
Worst hold slack, func, FF              11.0 ps (SS 29.6 ps, TT 17.3 ps)
Worst setup and hold slack, shift       5,427.6 ps at SS, 11.0 ps at FF
Timed endpoints                         86,003, of which 510 under 6 exceptions
Clock insertion, clk, SS and FF         373.9 ps, 213.4 ps (mean at the registers)
Clock skew, clk                         24.8 ps; port skew 13.7 ps
Power, TT, sustained workload           61.9 mW: macros 48.9 mW, clock 5.5 mW,
                                        leakage 1.3 mW
Static IR drop                          VDD 2.91%, VSS 2.79% (20.3 mV worst)
Wire length                             376,955 um on M2 to M7, 586,137 vias
Router and DRC markers                  0 and 0; 36,288 markers in 13 rules that
                                        stock blocks break too, not judged
Die, core, cells                        40,339 um2 die, 39,424 um2 core box,
                                        10,825.5 um2 in 64,816 placed cells
Bench                                   1.0000 cycles per update over the steady state
Coverage, mutants                       100% of lines and branches; 30 of 30 and
                                        20 of 20 mutants caught
======================================  ==============================================

4. Ten worst setup endpoints
----------------------------

The table gives the ten worst setup endpoints of the functional mode at SS, from the sign-off's
timing of that mode and corner.

========  ===========================================================  ==================================================
Slack     Endpoint                                                     Startpoint
========  ===========================================================  ==================================================
57.8 ps   ``u_regs.ld_wdata[113]/D``                                   ``u_regs.access_addr[2]``
79.4 ps   ``u_update_predictor.gen_factor[2].partial_low[24]/D``       ``u_update_predictor.gen_factor[2].loading_operand[1]``
83.2 ps   ``u_drift_corrector.gen_factor[2].partial_low[18]/D``        ``u_dwu_corrector.w_out[1]``
84.3 ps   ``u_update_predictor.gen_factor[2].partial_high[27]/D``      ``u_update_predictor.gen_factor[2].loading_operand[15]``
85.2 ps   ``u_update_predictor.gen_factor[2].partial_high[29]/D``      ``u_update_predictor.gen_factor[2].loading_operand[15]``
86.5 ps   ``u_dwu_predictor.interpolation_step[26]/D``                 ``u_dwu_predictor.segment_slope[2]``
86.6 ps   ``u_dwu_predictor.interpolation_step[21]/D``                 ``u_dwu_predictor.segment_slope[2]``
89.1 ps   ``u_regs.ld_wdata[8]/D``                                     ``u_ldmem.macro_select[0]``
89.6 ps   ``u_update_corrector.gen_factor[3].partial_high[28]/D``      ``u_update_corrector.gen_factor[3].loading_operand[3]``
90.1 ps   ``u_update_predictor.gen_factor[2].partial_high[28]/D``      ``u_update_predictor.gen_factor[2].loading_operand[15]``
========  ===========================================================  ==================================================

The five worst hold endpoints at FF are scan inputs of neighboring flops in a chain, 11.0 to
12.2 ps (``u_sched.slot_current[3]/SI`` the worst).

5. Changes after the run
------------------------

The IR feed points of the run came from the generator before it dropped bumps whose pad leaves
the L: 15 VDD and 13 VSS bumps (180 VSS points), one VSS pad standing over the notch edge at
(137.5, 110.5) um. The committed configuration has 12 VSS bumps (170 points). ``signoff run
--only ir`` on the same layout with it passed: VDD 2.91%, VSS 2.80%, 958 s.

6. Not run or not judged
------------------------

The DRC deck ran on 87 of the die's 435 windows, as the sign-off draws them. Antenna rules are
not part of the kit. The macros are black boxes in DRC and LVS, taken as their LEF pins. The
own scripts (layout reports, scan flush, reset check) are recorded apart.
