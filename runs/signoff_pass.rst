Whole sign-off
==============

1. Run
------

``make signoff SIGNOFF_ARGS=--record`` ran in a clean clone of commit ``22262d7`` with an empty
home folder. It synthesized the RTL (54,431 cells, 15,918 registers, netlist sha256
``5a5950e9df99``), ran the flow to the routed GDS and the ECO (runs 19 and 20), made the hand-off
views, and ran ``signoff run signoff/lmm_stepper.toml -j 4 --record``: every check, both modes and
the SS, TT and FF corners. The sign-off took 60 min and ended::

    SIGNOFF PASS lmm_stepper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone stands outside the project's own folder, so the lock had nothing to compare. The same
configuration gave ``lock`` PASS (2 of 2) in the project's folder in the run of section 6. The
run wrote its figures to ``runs/signoff.csv``, which the sign-off command generates and the
project commits as it is.

The own checks that ``make signoff`` runs next then ran on the same layout, with the hold cell
report of commit ``d9c6595``: layout reports, scan flush and the four-state reset check all
passed (section 5).

2. Checks
---------

The table gives each check's line of the run.

===========  ======  =========================================================
Check        Result  Items and time
===========  ======  =========================================================
frozen       N/A     the configuration freezes nothing
lock         N/A     no lock folder beside the clone, so nothing was compared
rebuilt      N/A     no [[rebuilt]] view is listed
design       PASS    14 of 14 items passed, 2 s
antenna      N/A     the kit has no antenna rules
bench        PASS    12 of 12 items passed, 62 s
coverage     PASS    3 of 3 items passed, 62 s
placement    PASS    4 of 4 items passed, 63 s
size         PASS    2 of 2 items passed, 68 s
structure    PASS    7 of 7 items passed, 80 s
grid         PASS    7 of 7 items passed, 97 s
equiv        PASS    6 of 6 items passed, 325 s
lvs          PASS    7 of 7 items passed, 373 s
crossings    PASS    8 of 8 items passed, 493 s
macros       PASS    11 of 11 items passed, 755 s
parasitics   PASS    3 of 3 items passed, 1034 s
electrical   PASS    13 of 13 items passed, 1034 s
slack        PASS    36 of 36 items passed, 1040 s
corners      PASS    11 of 11 items passed, 1041 s
routing      PASS    5 of 5 items passed, 1791 s
power        PASS    4 of 4 items passed, 1905 s
exceptions   PASS    3 of 3 items passed, 2000 s
constrained  PASS    19 of 19 items passed, 2001 s
clocks       PASS    16 of 16 items passed, 2001 s
sdc          PASS    21 of 21 items passed, 2002 s
ir           PASS    2 of 2 items passed, 2259 s
rtl          PASS    7 of 7 items passed, 2284 s
gatesim      PASS    16 of 16 items passed, 2398 s
mutants      PASS    2 of 2 items passed, 3473 s
drc          PASS    3 of 3 items passed, 3615 s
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
Worst setup slack, func, SS             26.8 ps
Worst setup slack, func, TT and FF      214.4 ps, 285.3 ps
Worst hold slack, func, FF              10.9 ps (SS 25.4 ps, TT 18.1 ps)
Worst setup and hold slack, shift       5,428.8 ps at SS, 10.9 ps at FF
Timed endpoints                         86,003, of which 510 under 6 exceptions
Clock insertion, clk                    379.5 ps at SS, 221.5 ps at FF (mean at the
                                        registers)
Clock skew, clk                         33.2 ps; port skew 17.8 ps
Power, TT, sustained workload           61.8 mW: macros 48.9 mW, clock 5.4 mW,
                                        leakage 1.2 mW
Static IR drop                          VDD 2.73%, VSS 2.78% (19.4 mV worst)
Wire length                             368,942 um on M2 to M7, 585,069 vias
Router and DRC markers                  0 and 0; 39,837 markers in 13 rules that
                                        stock blocks break too, not judged
Die, core, cells                        43,147 um2 die, 42,200 um2 core box,
                                        10,782.4 um2 in 63,886 placed cells
Bench                                   1.0000 cycles per update over the steady state
Coverage, mutants                       100% of lines and branches; 30 of 30 and
                                        20 of 20 mutants caught
======================================  ==============================================

4. Ten worst setup endpoints
----------------------------

The table gives the ten worst setup endpoints of the functional mode at SS, from the sign-off's
timing of that mode and corner. All lie in the multipliers' partial products and the
interpolation of the drift-weight unit.

========  =======================================================  ========================================================
Slack     Endpoint                                                 Startpoint
========  =======================================================  ========================================================
26.8 ps   ``u_update_corrector.gen_factor[1].partial_low[26]/D``   ``u_update_corrector.gen_factor[1].operand[3]``
29.8 ps   ``u_update_corrector.product[0][41]/D``                  ``u_update_corrector.gen_factor[0].partial_high[0]``
30.2 ps   ``u_update_corrector.gen_factor[1].partial_low[29]/D``   ``u_update_corrector.gen_factor[1].loading_operand[0]``
31.1 ps   ``u_update_corrector.gen_factor[1].partial_low[18]/D``   ``u_update_corrector.gen_factor[1].loading_operand[0]``
31.4 ps   ``u_dwu_predictor.interpolation_step[26]/D``             ``u_dwu_predictor.segment_slope[2]``
33.8 ps   ``u_update_corrector.gen_factor[1].partial_high[24]/D``  ``u_update_corrector.gen_factor[1].loading_operand[14]``
34.2 ps   ``u_update_corrector.gen_factor[1].partial_low[17]/D``   ``u_update_corrector.gen_factor[1].loading_operand[0]``
34.3 ps   ``u_drift_predictor.gen_factor[1].product[35]/D``        ``u_drift_predictor.gen_factor[1].partial_low[9]``
34.7 ps   ``u_update_corrector.gen_factor[1].partial_low[28]/D``   ``u_update_corrector.gen_factor[1].loading_operand[0]``
35.0 ps   ``u_update_corrector.gen_factor[1].partial_high[26]/D``  ``u_update_corrector.gen_factor[1].loading_operand[14]``
========  =======================================================  ========================================================

The three worst hold endpoints at FF are scan inputs of neighboring flops in a chain, 10.9 to
11.5 ps (``u_update_corrector.x_out[18]/SI`` the worst).

5. Own checks on the same layout
--------------------------------

The table gives the project's own checks on the ECO layout of this commit.

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Vt mix                      PASS: SLVT 3.9%, RVT 81.9% of the standard cells
Clock gating                PASS: 97.8% of 15,918 registers behind 1,325 clock gates
Clock report, SS and FF     PASS: SRAM clocks 122.7 to 260.8 ps ahead of the registers' mean
                            at SS, 60.2 to 138.9 ps at FF (at least 50 ps)
Hold cells                  PASS: 4,830 hold cells, none on an SRAM input, 2 on the
                            ``scan_en`` tree; SRAM input hold slack 60.4 ps at FF
Scan flush                  PASS: 8 chains flushed in 4,549 shifts, 9 macros unchanged
Four-state reset check      PASS on the RTL and the synthesized netlist
==========================  ===============================================================

In the clone, the hold cell report of commit ``22262d7`` still failed its identity test on the
two hold buffers on the ``scan_en`` tree, so ``make signoff`` stopped there. Commit ``d9c6595``
counts them apart, and the reports above ran with it in the project's folder.

6. Earlier run
--------------

The first whole sign-off of this configuration ran on commit ``81fe9e0``, on the 284.04 x
142.02 um outline, and gave SIGNOFF PASS with 28 checks (lock included): setup 57.8 ps at SS,
hold 11.0 ps at FF, IR drop 2.91%. Its outline began placement at 57.8% of the L core, because it
counted the flip-flops before the scan swap, and its ECO used delay cells that the flow's stages
bar. Commits ``1e185cd``, ``3c39bc9`` and ``22262d7`` changed that, and this record's run
replaces it.

7. Not run or not judged
------------------------

The DRC deck ran on a sample of the die's windows, as the sign-off draws them. Antenna rules are
not part of the kit. The macros are black boxes in DRC and LVS, taken as their LEF pins.
