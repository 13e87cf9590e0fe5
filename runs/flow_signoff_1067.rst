Flow against sign-off, lmm_stepper_1067
=======================================

1. Layout and method
--------------------

The 1,066.7 MHz grade's trial layout is the ``g1067`` variant's routed database, before the
ECO and the Vt recovery. Sign-off's slack check passes on it with +22.97 ps of setup at SS
and +7.96 ps of hold at FF (``signoff run signoff/lmm_stepper_1067.toml --only slack -D
layout=g1067 -j 4 --out build/signoff/g1067_trial_slack``, 295 s). At a 937.5 ps period a
flow that reads slack better than sign-off leaves paths failing, and one that reads it worse
spends LVT and SLVT cells that nothing needs.

``scripts/slack_compare.tcl`` times the routed database in the place-and-route tool as the
routed repair does: the flow's SS libraries, the constraints of the grade after the tree,
propagated clocks and the flow's own parasitics (``6_final.spef``, or a new extraction with
the platform's rules). It writes the worst setup endpoints with their slack.
``scripts/slack_compare.py`` joins that file with sign-off's per-endpoint facts of the
functional mode at SS and prints the distribution of flow minus sign-off over sign-off's
worst endpoints. A positive difference means that the flow is optimistic. Both scripts were
seen to fail on bad inputs (section 6).

Every run below is ``$(LAYOUT_TOOL) -exit scripts/slack_compare.tcl`` with
``LAYOUT_ODB=build/slack_compare/g1067/6_final.odb`` (a copy of the variant's final database,
with its SPEF), ``SLACK_COUNT=2000`` and the settings in the table, writing
``build/slack_compare/final/NAME.tsv``, and then ``python3 scripts/slack_compare.py
build/slack_compare/final/NAME.tsv build/signoff/g1067_trial_slack/timing/func/SS/sta.tsv``.
Each timing run took 3 to 10 s on one thread.

=============================  ===========================================================
Run (NAME)                     Settings
=============================  ===========================================================
base                           flow SPEF, func mode, constraints read before the parasitics
extract                        new extraction with the platform's rules in place of the SPEF
base_flowmode                  as base, flow mode (``scan_en`` free), the routed repair's
signoff_spef                   sign-off's SS SPEF in place of the flow's
base_pfirst                    as base, parasitics read before the constraints
signoff_spef_pfirst            sign-off's SPEF, parasitics before the constraints
signoff_spef_pfirst_joint0     as signoff_spef_pfirst, the multi-input switching term off
margin                         as base_flowmode, ``SLACK_SDC`` a copy of the constraints
                               with the 6.5 ps input margin of section 5
margin35_pfirst                as margin with 3.5 ps, parasitics before the constraints
proposed                       as base_flowmode, a copy of the constraints with a late
                               clock derate of 1.065 in the flow mode
base_wide,                     as base, base_flowmode, margin, proposed and
base_flowmode_wide,            margin35_pfirst with ``SLACK_COUNT=10000``, compared
margin_wide, proposed_wide,    with ``--worst 3000``
margin35_pfirst_wide
=============================  ===========================================================

2. Distribution
---------------

The table gives flow minus sign-off in ps over sign-off's 300 worst setup endpoints (23.0 to
65.7 ps at sign-off), and the count of endpoints where the flow is optimistic by more than 2,
5 and 10 ps.

===========================  =====  =====  =====  =====  =====  =====  =====  ============
Run                          Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
===========================  =====  =====  =====  =====  =====  =====  =====  ============
base                         -14.5  -10.1  -5.0   +1.3   +2.2   +3.4   +8.3   96 / 1 / 0
extract                      -14.5  -10.1  -5.0   +1.3   +2.2   +3.4   +8.3   96 / 1 / 0
base_flowmode                -14.5  -10.1  -5.0   +1.3   +2.2   +3.4   +8.3   96 / 1 / 0
signoff_spef                 -9.1   -2.1   -0.0   +2.7   +2.8   +2.8   +2.9   210 / 0 / 0
base_pfirst                  -14.5  -10.1  -5.0   -1.6   -0.7   +0.5   +5.4   1 / 1 / 0
signoff_spef_pfirst          -9.1   -2.1   -0.0   +0.3   +0.3   +0.4   +0.4   0 / 0 / 0
signoff_spef_pfirst_joint0   -0.2   -0.1   -0.0   +0.3   +0.3   +0.4   +0.4   0 / 0 / 0
===========================  =====  =====  =====  =====  =====  =====  =====  ============

The flow reads the worst endpoint, ``rst_n`` to ``u_reset.u_apb_sync.stage_first[0]/D``, at
+31.3 ps, where sign-off reads +23.0 ps. The flow's own SPEF and a new extraction give the same
slacks. 210 of the 300 endpoints start at an input port (209 at ``m_axis_fwd_tready``, one at
``rst_n``); on them the flow is optimistic by 0.1 to 8.3 ps. On the 90 register paths it is
pessimistic by 4.4 to 14.5 ps.

3. Causes
---------

The runs of section 1 differ in one input each, so the difference splits into four terms per
endpoint. The table gives each term over the 300 endpoints, in ps.

==============================================  =========================  ====================
Term (runs compared)                            Input-port paths (210)     Register paths (90)
==============================================  =========================  ====================
Reference register (base - base_pfirst)         +2.9 on every one          0
Extraction (base_pfirst - signoff_spef_pfirst)  -3.1 to +5.0, median -1.3  -13.3 to -4.3
Switching term (signoff_spef_pfirst - joint0)   -0.2 to 0                  -9.1 to 0
Timer and libraries (joint0 - sign-off)         +0.3 to +0.4               -0.2 to +0.1
==============================================  =========================  ====================

3.1 Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival, which the
constraints choose when they are read. The routed repair and the Vt recovery read the
constraints before they extract the routed wires, so the flow chooses it on unextracted
wires: ``u_fwd_out.store[0][0]/CLK`` for ``clk``. Sign-off reads its SPEF first and chooses
``u_carry_drift_p.gen_stage[2].data[59]/CLK``. With sign-off's SPEF in the flow's timer the
first arrives at 440.0 ps (late) and the second at 442.9 ps, so every input budget on ``clk``
starts 2.9 ps earlier in the flow. The flow's SPEF read first chooses a third register,
``u_carry_read.gen_stage[2].data[42]/CLK``.

3.2 Extraction
~~~~~~~~~~~~~~

With the flow's netlist and timer, the flow's SPEF against sign-off's moves the worst path by
+5.0 ps and the register paths by -4.3 to -13.3 ps. Sign-off extracts the same database with
the same rules file and sets the via cut resistances itself (17.2 ohm on V1 to V3, 11.8 on V4
and V5, 8.2 on V6 and V7). Over the 70,195 nets that both files hold, the flow's SPEF has 11.2%
more capacitance (59.2 pF against 53.3 pF) and 1.9% less resistance. The flow grounds more of
it: 47.0 pF grounded and 12.2 pF of coupling counted from both sides, against 30.3 pF and
23.0 pF.

A least-squares fit of each net's capacitance and resistance to its routed length per layer
and its via cuts (54,810 nets longer than 0.5 um, lengths from ``6_final.def``) gives the
values below.

=====  =========================  ==========================  =======
Layer  C flow / sign-off (fF/um)  R flow / sign-off (ohm/um)  C ratio
=====  =========================  ==========================  =======
M2     0.185 / 0.155              29.7 / 29.7                 1.20
M3     0.134 / 0.124              31.3 / 31.3                 1.09
M4     0.151 / 0.141              18.0 / 18.0                 1.07
M5     0.135 / 0.123              19.0 / 19.0                 1.10
M6     0.140 / 0.141              11.9 / 11.9                 1.00
M7     0.116 / 0.121              12.5 / 12.5                 0.95
=====  =========================  ==========================  =======

Wire resistance per layer is the same. Per via cut the flow's rules give 17.0 to 17.2 ohm on
V1 to V3, 11.6 on V4 and V5 and 8.1 on V6, and sign-off 17.6 to 17.8, 12.2 to 12.3 and 8.5.

The register paths run on M2 and M3, where the flow reads 9 to 20% more capacitance. On the
19 nets of the worst register path (``segment_slope[9]`` to ``interpolation_step[26]``) the
flow reads 5.14 fF and sign-off 4.48 fF.

The clock trunks run on M6 and M7, where the flow reads less. The table gives the nets of the
tree from the port to the leaves of the ``m_axis_fwd_tready`` paths.

===================  =============================  =================  =====
Net                  Routed length (um)             C flow / sign-off  Ratio
===================  =============================  =================  =====
clk (port)           M6 69.6, M7 129.7              25.36 / 27.29 fF   0.929
clknet_1_0_0_clk     M6 201.6, M7 163.6             41.65 / 42.04 fF   0.991
clknet_2_0_0_clk     M6 171.1, M7 55.5              26.93 / 27.19 fF   0.990
clknet_3_2__f_clk    M6 91.7, M7 35.6               15.87 / 16.31 fF   0.973
clknet_4_7__f_clk    M5 17.4, M6 27.1, M7 20.1      8.28 / 8.35 fF     0.991
clknet_leaf_108_clk  M3 3.6, M4 18.2, M5 19.6       5.49 / 4.98 fF     1.102
===================  =============================  =================  =====

The port net is driven through the constraints' driving cell (BUFx2) with a slew near 240 ps,
so its 1.9 fF less makes the port 3.6 ps faster, and the tree's registers are clocked 5.7 to
5.9 ps earlier in the flow. Launch and capture both move on most paths. The worst path has a
``set_max_delay -ignore_clock_latency`` bound, so only its launch, the reference register of
the input budget, moves: +5.0 ps.

3.3 Derates and uncertainty
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read the same constraints file in the functional mode of the grade: 5% late and early on
cells and nets, 10% on the SRAM macros, 32 ps of setup uncertainty on ``clk``. Sign-off
enables the recovery, removal and clock-gating checks and takes out the ``when`` condition of
the clock gates' falling CLK to GCLK arc in its copy of the sequential libraries. With the same
SPEF, the same constraint order and the switching term off the flow reads -0.2 to +0.4 ps
from sign-off on all 300 endpoints (run signoff_spef_pfirst_joint0), so these differences,
and those of the two timers, stay under 0.4 ps.

3.4 Switching term
~~~~~~~~~~~~~~~~~~

The place-and-route tool's timer adds a multi-input switching term to a gate whose inputs
carry one signal; sign-off's timer (OpenSTA) has none. It only makes the flow pessimistic: 23
of the 300 endpoints by more than 1 ps, at most 9.1 ps at
``u_dwu_predictor.interpolation_step[26]/D``. There it costs 9.3 ps in the func mode and 4.5
ps in the flow mode, which the routed repair reads (run base_flowmode against the same run with
the term off: +41.0 ps against +45.5 ps). No endpoint gains from it.

4. What leaves the flow optimistic
----------------------------------

Only input-port paths are optimistic, by the 2.9 ps of the reference register and, where the
launch alone moves, by the lighter clock trunks. Over sign-off's 3,000 worst endpoints (23.0
to 236.7 ps; ``SLACK_COUNT=10000``, ``--worst 3000``) the base run reads -57.9 to +8.6 ps; the
545 input-port paths -3.8 to +8.6 ps (323 over 2 ps), the 2,389 register paths -57.9 to +3.8
ps (14 over 2 ps, the worst at SRAM ``wmask_in`` pins with 219 ps of slack), and the 66
output-port paths -33.4 to -23.9 ps.

5. Setting
----------

The flow mode of the grade takes its maximum input delays 6.5 ps later. Sign-off never reads
the flow mode, and hold and the register paths do not change. A late derate of 1.065 on the
clock network in the flow mode was also tried. It brings the input paths to -2.3 ps and the
worst path to +2.1 ps, but it takes more than 1 ps (at most 3.6 ps) of hold at FF from 24,874 of
the 51,523 hold endpoints in the flow's view (worst hold 8.28 ps to 4.87 ps), so the margin is
proposed instead.

The table gives the band before and after, flow minus sign-off in ps, and the endpoints on
which the flow is optimistic by more than 2 ps among the 300 and the 3,000 worst.

===============================  =============  =============  =================
Run                              300 worst      3,000 worst    Over +2 ps
===============================  =============  =============  =================
base_flowmode                    -14.5 to +8.3  -57.9 to +8.6  96 and 337
margin (6.5 ps)                  -14.5 to +1.8  -57.9 to +3.8  0 and 17
margin 3.5 ps, parasitics first  -14.5 to +1.9  -57.9 to +3.8  0 and 18
clock late derate 1.065          -16.0 to +2.1  -60.0 to +2.4  1 and 7
===============================  =============  =============  =================

With the margin the flow reads the worst endpoint at +24.8 ps, sign-off's +23.0 ps. Of the 17
endpoints left over 2 ps on the wider list, 13 are the register paths to one state macro's
write mask (+3.8 ps, 219 ps of slack at sign-off), one is a register path at +2.9 ps (203 ps of
slack) and three are input paths at +2.0 to +2.1 ps (91 to 209 ps of slack). A new extraction in place of the SPEF gives the same band.
Where the routed stages read the constraints after their extraction, the reference register
term goes, and 3.5 ps of margin gives the same band. The margin stands in the constraints'
flow mode, so the tree and global route repairs take it too.

The hold figures come from a copy of the script that reads the FF libraries, in the flow
mode on the same database (worst hold 8.28 ps, no endpoint changed with the margin).

6. Checks on bad input
----------------------

``slack_compare.tcl`` exits 1 with an ``Error: slack_compare:`` line when ``LAYOUT_ODB`` is
unset, when the SPEF is missing, when ``SLACK_COUNT`` is 0, and when a loaded driver has no
parasitics (the flow's SPEF with the ``rst_n`` net taken out: ``1 drivers with a load and 0
partly without parasitics``). The 179 drivers without parasitics in a good run are unused
adder outputs without a net.

``slack_compare.py`` exits 1 with a ``FAIL`` line on a flow file with a header alone, on a
slack that is no number (``bad/unparsed.tsv:5: slack is no number: 'abc'``), on a flow
endpoint that sign-off does not time, on a sign-off slack line with five fields, on a sign-off
file without setup lines, on a missing file and on ``--worst 0``. With the script's default of
400 endpoints the base run's file misses 2 of sign-off's 300 worst, which the flow reads
better than its 400th (``FAIL 2 of sign-off's worst 300 endpoints not in the flow's file``);
the runs above write 2,000.

7. Not run
----------

- The setting's band in section 5 comes from the constraints read on the trial layout; the
  layout that the repair made with it is compared in section 8 (run 80).
- The margin is fitted on one layout. The clock trunks' share (5.0 ps here) moves with the
  tree's routing, so each new routed layout wants this comparison again.
- Only setup at SS in the functional mode was compared endpoint by endpoint. Hold at FF was
  read in the flow's view alone.
- The per-layer figures are fitted, not read per layer from either extraction, and the
  estimates before routing (the layer values of the parasitics file) were not compared.

8. Final layout
---------------

Run 80 repeats the comparison on the grade's final layout (run 77) against its whole sign-off
(run 78): ``scripts/slack_compare.tcl`` with ``SLACK_SDC_MODE=flow`` (the routed repair's view,
with the 6.5 ps input margin), the final database and its SPEF, ``SLACK_COUNT=3000``, in
``build/slack_compare/final78``.

=============================  =====  =====  =====  =====  =====  =====  =====  ============
Run                            Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
=============================  =====  =====  =====  =====  =====  =====  =====  ============
final layout, flow mode        -13.9  -11.0  -8.9   -7.6   -6.1   -1.5   -0.8   0 / 0 / 0
=============================  =====  =====  =====  =====  =====  =====  =====  ============

Sign-off's worst 300 endpoints lie at +39.2 to +50.0 ps; the flow reads its worst at +35.0 ps,
the Vt recovery's margin. The flow reads no endpoint better than sign-off. The nearest are the
``m_axis_fwd_tready`` paths, 0.8 to 1.5 ps under sign-off; the register paths lie 6 to 14 ps
under, the extraction's term of section 3. The band that remains is thus 0.8 to 13.9 ps on the
safe side, and the Vt recovery's 35 ps in the flow stands as 39.2 ps at sign-off.
