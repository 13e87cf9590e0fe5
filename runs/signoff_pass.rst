Whole sign-off
==============

Release 1.1
-----------

The released layout of release 1.1 is that of run 41 (commit ``a274414``): the functional ECO
on release 1.0's final database and the Vt recovery of its new cells (final DEF sha256
``27fac066cb74``, database ``8a2f7347ab23``; record "Functional ECO of release 1.1"). Three
whole sign-offs judge it.

- Run 42: ``signoff run signoff/lmm_stepper.toml --record -j 4`` in the project's folder, with
  the lock beside it and ``[frozen]`` on release 1.0's final DEF. Every check, both modes, the
  SS, TT and FF corners; 1,964 s. It wrote its figures to ``runs/signoff.csv``, which the
  sign-off command generates and the project commits as it is (commit ``93fd601``, release 1.1).
- Run 43: ``signoff run signoff/lmm_stepper.toml --release -j 4`` in the project's folder on
  commit ``93fd601``: it ended ``SIGNOFF PASS lmm_stepper: 30 passed; not applicable: antenna, rebuilt,
  levels, faults`` in 2,019 s. Its check ``record`` passed 18 of 18 items: every main figure lies
  within the sign-off's bounds of ``runs/signoff.csv``. Its figures equal run 42's but for the
  RTL simulation's time.
- Run 44: ``make signoff`` in a clean clone of commit ``93fd601`` with an empty home folder,
  from nothing: it rebuilt release 1.0 and matched its final DEF's digest, ran the ECO to the
  same final DEF (sha256 ``27fac066cb74``) and database, gave ``SIGNOFF PASS lmm_stepper: 29
  passed; not applicable: lock, antenna, rebuilt, levels, faults`` with ``record`` 18 of 18 and
  ``frozen`` 5 of 5, and every own check after it passed (frozen exception list, hand-off views,
  power split, layout check, layout reports, utilization, four-state check, scan flush); 2,511 s
  for the whole command. The lock had nothing to compare in the clone.

Run 39, the whole sign-off of run 37's layout, failed (record "Functional ECO of release 1.1",
section 4); run 41 replaced that layout.

Run 42 ended::

    SIGNOFF PASS lmm_stepper: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The table gives each check's line of run 42.

===========  ======  =========================================================
Check        Result  Items and time
===========  ======  =========================================================
lock         PASS    2 of 2 items passed, 0 s
rebuilt      N/A     no [[rebuilt]] view is listed
design       PASS    14 of 14 items passed, 1 s
size         PASS    2 of 2 items passed, 24 s
structure    PASS    7 of 7 items passed, 28 s
antenna      N/A     the kit has no antenna rules
coverage     PASS    3 of 3 items passed, 49 s
bench        PASS    12 of 12 items passed, 83 s
placement    PASS    4 of 4 items passed, 92 s
crossings    PASS    8 of 8 items passed, 158 s
frozen       PASS    5 of 5 items passed, 235 s
lvs          PASS    7 of 7 items passed, 339 s
equiv        PASS    6 of 6 items passed, 403 s
grid         PASS    7 of 7 items passed, 437 s
parasitics   PASS    3 of 3 items passed, 596 s
electrical   PASS    13 of 13 items passed, 596 s
slack        PASS    36 of 36 items passed, 599 s
corners      PASS    11 of 11 items passed, 599 s
power        PASS    4 of 4 items passed, 690 s
routing      PASS    5 of 5 items passed, 757 s
rtl          PASS    7 of 7 items passed, 901 s
ir           PASS    2 of 2 items passed, 930 s
macros       PASS    11 of 11 items passed, 1137 s
exceptions   PASS    3 of 3 items passed, 1248 s
constrained  PASS    19 of 19 items passed, 1248 s
clocks       PASS    16 of 16 items passed, 1248 s
sdc          PASS    21 of 21 items passed, 1249 s
gatesim      PASS    16 of 16 items passed, 1396 s
mutants      PASS    2 of 2 items passed, 1907 s
drc          PASS    3 of 3 items passed, 1945 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    3 of 3 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     16 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

Figures of run 42:

- Setup slack, func: +36.7 ps at SS, +183.0 ps at TT, +265.4 ps at FF; shift +5,395.1 ps at SS.
- Hold slack, func: +11.9 ps at FF, +29.8 ps at SS, +20.5 ps at TT; shift the same.
- 86,063 timed endpoints, 510 of them under 6 exceptions.
- Clock ``clk``: mean insertion 382.6 ps at SS, 277.5 ps at TT, 220.5 ps at FF; skew 24.8 ps;
  port skew 14.7 ps; worst clock slew 33.3 ps.
- Frozen: 1,638 cells added, 64 removed, 759 resized, 0 moved, 1,086 nets rerouted.
- Equivalence with the resynthesized RTL: 15,930 of 15,930 registers, 101 of 101 outputs,
  1,286 of 1,286 macro inputs proved; the RTL comparison proves 15,049 registers' next states and
  rests 881 on 64 random runs of 20,000 cycles with 0 differences.
- Power at TT on the sustained workload: 61.95 mW; macros 48.90 mW, clock 5.57 mW, registers
  5.32 mW, logic 2.17 mW; leakage 1.19 mW within them.
- IR drop: VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV).
- Wire: 380,250 um on M2 to M7, 592,545 vias; 0 router violations; DRC 0 markers in judged
  rules, 39,610 stock markers in 13 rules, 90 of 450 windows; LVS 7 of 7, 0 of 67,389 nets open.
- Cells: 54,708 after synthesis, 63,947 placed, 10,818.1 um2.

The ten worst setup endpoints of run 43 in the functional mode at SS, and the ten worst hold
endpoints at FF (``timing/func/SS/sta.tsv`` and ``timing/func/FF/sta.tsv`` of the run):

========  =====================================================================  =================================================================
Slack     Startpoint                                                             Endpoint
========  =====================================================================  =================================================================
+36.7 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_178/ENA``
+38.9 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_180/ENA``
+39.8 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_42/ENA``
+40.0 ps  ``u_update_corrector.gen_factor[0].partial_low[12]$_DFFE_PP_/QN``      ``u_update_corrector.product[0][41]$_DFFE_PP_/D``
+40.0 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_100/ENA``
+40.3 ps  ``u_update_predictor.gen_factor[3].operand[13]$_DFFE_PP_/QN``          ``u_update_predictor.gen_factor[3].partial_high[28]$_DFFE_PP_/D``
+40.5 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_102/ENA``
+40.8 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_40/ENA``
+41.5 ps  ``u_update_corrector.gen_factor[2].loading_operand[17]$_DFFE_PP_/QN``  ``u_update_corrector.gen_factor[2].partial_high[24]$_DFFE_PP_/D``
+42.8 ps  ``m_axis_fwd_tready``                                                  ``u_fwd_out.clockgate$_70/ENA``
========  =====================================================================  =================================================================

========  ========================================================  ================================================================
Slack     Startpoint                                                Endpoint
========  ========================================================  ================================================================
+11.9 ps  ``u_carry_update_p.gen_stage[3].data[180]$_DFFE_PP_/QN``  ``u_update_predictor.product[0][30]$_DFFE_PP_/SI``
+12.3 ps  ``u_dwu_corrector.interpolation_step[11]$_DFFE_PP_/QN``   ``u_carry_update_p.gen_stage[2].data[115]$_DFFE_PP_/SI``
+12.5 ps  ``u_carry_drift_c.gen_stage[1].data[178]$_DFFE_PP_/QN``   ``u_carry_drift_c.gen_stage[1].data[262]$_DFFE_PP_/SI``
+12.6 ps  ``u_sched.slot_base[14][7]$_DFFE_PP_/QN``                 ``u_sched.slot_base[15][1]$_DFFE_PP_/SI``
+12.9 ps  ``u_carry_drift_c.gen_stage[1].data[90]$_DFFE_PP_/QN``    ``u_carry_weight_c.gen_stage[2].data[198]$_DFFE_PP_/SI``
+13.2 ps  ``u_carry_update_p.gen_stage[1].data[385]$_DFFE_PP_/QN``  ``u_carry_update_p.gen_stage[1].data[387]$_DFFE_PP_/SI``
+13.4 ps  ``u_carry_update_p.gen_stage[2].data[181]$_DFFE_PP_/QN``  ``u_carry_drift_p.gen_stage[2].data[51]$_DFFE_PP_/SI``
+13.4 ps  ``u_sched.slot_base[30][3]$_DFFE_PP_/QN``                 ``u_sched.slot_base[31][3]$_DFFE_PP_/SI``
+13.4 ps  ``u_carry_update_p.gen_stage[3].data[292]$_DFFE_PP_/QN``  ``u_carry_weight_c.gen_stage[1].data[54]$_DFFE_PP_/SI``
+13.4 ps  ``u_carry_update_p.gen_stage[1].data[251]$_DFFE_PP_/QN``  ``u_drift_predictor.gen_factor[1].accumulator[34]$_DFFE_PP_/SI``
========  ========================================================  ================================================================

The worst setup paths are those of release 1.0: ``m_axis_fwd_tready`` into the output stage's
clock gates, and the multipliers. The worst hold endpoints are scan inputs, as in release 1.0.

Release 1.0
-----------

1. Runs
~~~~~~~

The released layout is that of run 29 (commit ``d68b048``): the flow on the locked outline, an
ECO that changed no cell and the Vt recovery at 35 ps of setup margin (final DEF sha256
``136f5fde14bd``; records "Closure on the locked outline" and "Vt recovery on the routed
database"). Three whole sign-offs judge it.

- Run 30: ``signoff run signoff/lmm_stepper.toml --record -j 4`` in the project's folder, with
  the lock beside it. Every check, both modes, the SS, TT and FF corners; 3,349 s. It wrote its
  figures to ``runs/signoff.csv``, which the sign-off command generates and the project commits as
  it is (commit ``6b1083b``, release 1.0).
- Run 31: ``signoff run signoff/lmm_stepper.toml --release -j 4`` in the project's folder on
  commit ``6b1083b``: it ended ``SIGNOFF PASS lmm_stepper: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`` in 53 min 9 s. Its check ``record`` passed 18 of 18
  items: every main figure lies within the sign-off's bounds of ``runs/signoff.csv``. Its 97
  figures equal run 30's but for the RTL simulation's time.
- Run 32: ``make signoff`` in a clean clone of commit ``6b1083b`` with an empty home folder:
  it rebuilt the same final DEF (sha256 ``136f5fde14bd``), gave ``SIGNOFF PASS lmm_stepper: 28
  passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults`` with ``record`` 18 of
  18, and every own check after it passed; 70 min 6 s. The clone's flow had first run with
  ``make vt handoff`` in the same clone; the lock had nothing to compare there.

Run 30 ended::

    SIGNOFF PASS lmm_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

2. Checks
~~~~~~~~~

The table gives each check's line of run 30. The lock compares the locked limits with their
copy in the project; the goals hold the die's box area (43,147.5 um2) within the locked 43,140
to 43,150 um2.

===========  ======  =========================================================
Check        Result  Items and time
===========  ======  =========================================================
frozen       N/A     the configuration freezes nothing
lock         PASS    2 of 2 items passed, 0 s
rebuilt      N/A     no [[rebuilt]] view is listed
design       PASS    14 of 14 items passed, 1 s
antenna      N/A     the kit has no antenna rules
coverage     PASS    3 of 3 items passed, 63 s
size         PASS    2 of 2 items passed, 67 s
placement    PASS    4 of 4 items passed, 74 s
structure    PASS    7 of 7 items passed, 76 s
grid         PASS    7 of 7 items passed, 102 s
lvs          PASS    7 of 7 items passed, 464 s
bench        PASS    12 of 12 items passed, 589 s
equiv        PASS    6 of 6 items passed, 682 s
parasitics   PASS    3 of 3 items passed, 747 s
electrical   PASS    13 of 13 items passed, 748 s
slack        PASS    36 of 36 items passed, 753 s
corners      PASS    11 of 11 items passed, 754 s
crossings    PASS    8 of 8 items passed, 762 s
macros       PASS    11 of 11 items passed, 1252 s
rtl          PASS    7 of 7 items passed, 1331 s
exceptions   PASS    3 of 3 items passed, 1496 s
constrained  PASS    19 of 19 items passed, 1497 s
clocks       PASS    16 of 16 items passed, 1497 s
sdc          PASS    21 of 21 items passed, 1498 s
routing      PASS    5 of 5 items passed, 1881 s
power        PASS    4 of 4 items passed, 2264 s
gatesim      PASS    16 of 16 items passed, 2369 s
ir           PASS    2 of 2 items passed, 2497 s
mutants      PASS    2 of 2 items passed, 3230 s
drc          PASS    3 of 3 items passed, 3330 s
levels       N/A     no macro is a hardened block with a gds and no netlist
goals        PASS    3 of 3 items passed, 0 s
faults       N/A     no [[fault]] is listed for this run
record       N/A     16 figures were written to runs/signoff.csv, not compared
===========  ======  =========================================================

3. Main figures
~~~~~~~~~~~~~~~

The table gives run 30's main figures. The macros have typical-only timing views and a power
figure of the specification's, so the slacks of paths through them, the power and the IR drop
are estimates.

======================================  ==============================================
Figure                                  Value
======================================  ==============================================
Worst setup slack, func, SS             36.5 ps
Worst setup slack, func, TT and FF      183.0 ps, 265.1 ps
Worst hold slack, func, FF              11.6 ps (SS 27.0 ps, TT 20.5 ps)
Worst setup and hold slack, shift       5,394.7 ps at SS, 11.6 ps at FF
Timed endpoints                         86,003, of which 510 under 6 exceptions
Clock insertion, clk                    381.9 ps at SS, 277.4 ps at TT, 220.7 ps at FF
                                        (mean at the registers)
Clock skew, clk                         25.0 ps; port skew 14.9 ps; clock slew 28.9 ps
Power, TT, sustained workload           61.9 mW: macros 48.9 mW, clock 5.5 mW,
                                        registers 5.3 mW, logic 2.2 mW; leakage 1.2 mW
Static IR drop                          VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV)
Wire length                             376,536 um on M2 to M7, 585,107 vias
Router and DRC markers                  0 and 0; 39,316 markers in 13 rules that
                                        stock blocks break too, not judged
Die, core, cells                        43,147.5 um2 die, 42,200.4 um2 core box,
                                        10,655.5 um2 in 62,373 placed cells
Bench                                   1.0000 cycles per update over the steady state
Coverage, mutants                       100% of lines and branches; 30 of 30 and
                                        20 of 20 mutants caught
RTL comparison                          48,261 of 49,141 points proved; 880 on 20,000
                                        random cycles, 64 runs, no difference
======================================  ==============================================

The split of the power, from the sign-off's instance power (``make power-split``, run 30):

=============================================  ========
Part                                           mW
=============================================  ========
Macros, their Liberty power                    36.50
Macros, the specification's 1.6 mW a 256 x     12.40
128 and 1.2 mW a 128 x 64 macro
Clock network                                  5.55
Registers                                      5.28
Logic                                          2.15
Total                                          61.87
Leakage, all parts, within the total           1.19
=============================================  ========

The specification sizes the grid for 12.4 mW of macro power at full rate. The sign-off's macro
figure, and so the IR analysis, holds the macros' Liberty power and the specification's figure
together: 48.9 mW, about four times the macro current that the specification assumes. The IR
drop stays at 2.67% or less on both rails with it.

4. Ten worst setup and hold endpoints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the ten worst setup endpoints of the functional mode at SS, from the sign-off's
timing of that mode and corner (``timing/func/SS/sta.tsv``). Six end on clock gate enables of
the output stream unit, from the port ``m_axis_fwd_tready``, whose input budget the constraints
set; four end on the update units' multipliers.

========  ===============================================================  ===================================================
Slack     Endpoint                                                         Startpoint
========  ===============================================================  ===================================================
36.5 ps   ``u_fwd_out.clockgate$_178/ENA``                                 port ``m_axis_fwd_tready``
38.7 ps   ``u_fwd_out.clockgate$_180/ENA``                                 port ``m_axis_fwd_tready``
39.1 ps   ``u_update_corrector.gen_factor[0].operand[17]/D``               ``u_drift_corrector.gen_factor[0].accumulator[0]``
39.5 ps   ``u_fwd_out.clockgate$_42/ENA``                                  port ``m_axis_fwd_tready``
39.8 ps   ``u_fwd_out.clockgate$_100/ENA``                                 port ``m_axis_fwd_tready``
40.1 ps   ``u_update_corrector.product[0][41]/D``                          ``u_update_corrector.gen_factor[0].partial_low[12]``
40.2 ps   ``u_update_predictor.gen_factor[3].partial_high[28]/D``          ``u_update_predictor.gen_factor[3].operand[13]``
40.3 ps   ``u_fwd_out.clockgate$_102/ENA``                                 port ``m_axis_fwd_tready``
40.6 ps   ``u_fwd_out.clockgate$_40/ENA``                                  port ``m_axis_fwd_tready``
41.3 ps   ``u_update_predictor.product[0][41]/D``                          ``u_update_predictor.gen_factor[0].partial_low[12]``
========  ===============================================================  ===================================================

The table gives the ten worst hold endpoints of the functional mode at FF (``timing/func/FF/sta.tsv``).
All are scan inputs, each behind the QN of the flop before it on its chain.

========  ============================================================  ==================================================
Slack     Endpoint                                                      Startpoint
========  ============================================================  ==================================================
11.6 ps   ``u_update_predictor.product[0][30]/SI``                      ``u_carry_update_p.gen_stage[3].data[180]``
12.3 ps   ``u_carry_update_p.gen_stage[2].data[115]/SI``                ``u_dwu_corrector.interpolation_step[11]``
12.5 ps   ``u_carry_drift_c.gen_stage[1].data[262]/SI``                 ``u_carry_drift_c.gen_stage[1].data[178]``
12.6 ps   ``u_sched.slot_base[15][1]/SI``                               ``u_sched.slot_base[14][7]``
12.9 ps   ``u_carry_weight_c.gen_stage[2].data[198]/SI``                ``u_carry_drift_c.gen_stage[1].data[90]``
13.2 ps   ``u_carry_update_p.gen_stage[1].data[387]/SI``                ``u_carry_update_p.gen_stage[1].data[385]``
13.4 ps   ``u_sched.slot_base[31][3]/SI``                               ``u_sched.slot_base[30][3]``
13.4 ps   ``u_drift_predictor.gen_factor[1].accumulator[34]/SI``        ``u_carry_update_p.gen_stage[1].data[251]``
13.4 ps   ``u_carry_weight_c.gen_stage[1].data[54]/SI``                 ``u_carry_update_p.gen_stage[3].data[292]``
13.4 ps   ``u_carry_drift_p.gen_stage[2].data[51]/SI``                  ``u_carry_update_p.gen_stage[2].data[181]``
========  ============================================================  ==================================================

5. Own checks on the same layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the project's own checks on run 29's layout, run in the project's folder after
the layout was made (``make check-final layout-reports utilization xcheck`` and ``make
scan-flush SCAN_STAGE=6_final``; ``make power-split`` after run 30).

==========================  ===============================================================
Check                       Result
==========================  ===============================================================
Layout check, final DEF     PASS: 0 instances of barred masters, 84,071 fill and decap cells
                            left out; 56.69% of the L core without them; chains, scan_en
                            tree (1,623 repeaters, widest net 64 loads) and grid pass
Vt mix                      PASS: SLVT 1.9%, LVT 8.5%, RVT 89.6% of 62,373 standard cells
Clock gating                PASS: 97.8% of 15,918 registers behind 1,325 clock gates
Clock report, SS and FF     PASS: SRAM clocks 122.9 to 259.5 ps ahead of the registers' mean
                            at SS, 59.3 to 136.5 ps at FF (at least 50 ps); clk skew at the
                            registers 24.4 ps at SS, 17.9 ps at FF
Hold cells                  PASS: 2,420 hold cells, none on an SRAM input, 4 on the
                            ``scan_en`` tree, 1,122 on scan inputs; SRAM input hold slack
                            38.1 ps at FF
Utilization                 PASS: 55.2% of the L core after placement
Power split                 PASS: the parts add to the macro figure and the total
Four-state reset check      PASS on the RTL and the synthesized netlist
Scan flush                  PASS: 8 chains flushed in 4,549 shifts, 9 macros unchanged
==========================  ===============================================================

6. Earlier runs
~~~~~~~~~~~~~~~

Whole sign-off 5 (run 25, ``make signoff`` in a clean clone of commit ``1b3c94a``) passed with 27
checks on the layout before the locked outline, the chain order by leaf and the Vt recovery:
setup 33.7 ps at SS, hold 10.5 ps at FF, IR drop 2.44% and 2.67%. Whole sign-off 4 (run 22,
commit ``c929ea6``) and 3 (run 21, commit ``22262d7``) ran on the grid of 1.6 um M8 straps. This
record's runs replace them.

7. Not run or not judged
~~~~~~~~~~~~~~~~~~~~~~~~

The DRC deck ran on 90 of the die's 450 windows, a sample that the sign-off draws. Antenna rules
are not part of the kit. The macros are black boxes in DRC and LVS, taken as their LEF pins. The
own checks ran once on the layout in the project's folder; run 32 runs them again in the clone.
