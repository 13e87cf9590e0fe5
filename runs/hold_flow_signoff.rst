Hold, flow against sign-off, lmm_stepper_1067
=============================================

1. Layout and method
--------------------

The layout is the 1,066.7 MHz grade's final layout, the ``g1067_vt`` variant of run 77 (final
DEF sha256 ``c8b43d52fd23``). Run 85 is ``signoff run signoff/lmm_stepper_1067.toml --only
slack --out build/signoff/hold_1067 -j 4`` on it: PASS, 36 of 36 items, 338 s for the check
and 5 min 39 s in all. Hold at FF is +12.61 ps in both modes, at the SI pin of
``u_update_corrector.gen_factor[2].partial_low[16]``; setup at SS is +39.20 ps, run 78's
figures. Sign-off times 34,361 hold endpoints in the functional mode at FF.

Sign-off extracts the routed database once with the platform's rules and its own via cut
resistances (``parasitics/SS.tcl``) and reads the same SPEF at SS, TT and FF. Its FF session
reads the FF libraries that the flow reads, with its own copy of the sequential libraries
(the clock gates' falling CLK to GCLK arc without its ``when`` condition), then the SPEF, the
constraints and the SPEF again, and writes every endpoint's slack to
``timing/MODE/FF/sta.tsv`` (rows ``slack min``). ``report.json`` holds the worst figure of each
mode and corner (``hold_slack_func_FF_ns`` 0.012606).

The flow reads hold at FF in its routed repair and its Vt recovery: both hold every endpoint at
``ECO_HOLD_MARGIN`` (10 ps) or more. The routed repair reads the constraints in the flow mode
(``scan_en`` free) before it extracts the routed wires with the platform's rules. The tree and
global route repairs aim at ``HOLD_SLACK_MARGIN`` (15 ps) on estimated wires.

``scripts/slack_compare.tcl`` with ``SLACK_CHECK=hold`` times the final database in the
place-and-route tool with the flow's FF libraries, the grade's constraints after the tree,
propagated clocks and the flow's parasitics, and writes the worst hold endpoints.
``SLACK_TERMS`` also writes each endpoint's terms: the launch register's clock arrival, the
data arrival, the capture clock arrival, the clock reconvergence credit and the library's hold
time. ``scripts/slack_compare.py --check hold`` joins the file with sign-off's ``sta.tsv`` and
prints the distribution of flow minus sign-off over sign-off's worst endpoints; ``--classes``
splits it by the path classes of ``scripts/path_classes.py`` (``--class-prefix u_stepper.``
takes the derivative's top instance off the names first), and ``--terms A B`` splits the
difference of two flow runs by term. A positive difference means that the flow is optimistic.

Run 86 is the set of timing runs below, each ``$(LAYOUT_TOOL) -exit scripts/slack_compare.tcl``
with ``LAYOUT_ODB`` and ``SLACK_SPEF`` the variant's ``6_final.odb`` and ``6_final.spef``,
``SLACK_CHECK=hold``, ``SLACK_COUNT=10000`` (60,000 for the runs named ``_all``) and the
settings in the table, writing ``build/slack_compare/hold_final/NAME.tsv`` and
``NAME.terms.tsv``. Each took 3 to 8 s on one thread; four ran at a time.

==========================  ==============================================================
Run (NAME)                  Settings
==========================  ==============================================================
base                        flow SPEF, func mode, constraints read before the parasitics
                            (the routed repair's order)
base_flowmode               as base, flow mode, the routed repair's view
extract                     as base, a new extraction with the platform's rules
base_pfirst                 as base, parasitics read before the constraints
signoff_spef                sign-off's FF SPEF in place of the flow's
signoff_spef_pfirst         sign-off's SPEF, parasitics before the constraints
signoff_spef_pfirst_joint0  as signoff_spef_pfirst, the multi-input switching term off
base_joint0                 as base, the switching term off
shift, shift_pfirst,        as base, base_pfirst and signoff_spef_pfirst in the shift mode,
shift_signoff_spef_pfirst   against sign-off's shift mode at FF
base_all, base_pfirst_all,  as base, base_pfirst and base_flowmode with every endpoint
base_flowmode_all
==========================  ==============================================================

The flow's own final report (``6_finish.rpt`` of ``g1067_vt``) reads the worst hold path at
+13.44 ps at the SI pin of ``u_update_corrector.gen_factor[0].partial_low[19]``; run
base_pfirst reads the same endpoint at +13.44 ps.

2. Distribution
---------------

The table gives flow minus sign-off in ps over sign-off's 300 worst hold endpoints at FF (12.6
to 16.0 ps at sign-off), and the count of endpoints where the flow is optimistic by more than
2, 5 and 10 ps.

===========================  =====  =====  =====  =====  =====  =====  =====  ============
Run                          Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
===========================  =====  =====  =====  =====  =====  =====  =====  ============
base                         -4.6   0.0    +0.3   +0.5   +0.8   +1.2   +1.6   0 / 0 / 0
base_flowmode                -4.6   0.0    +0.3   +0.5   +0.8   +1.2   +1.6   0 / 0 / 0
extract                      -4.6   0.0    +0.3   +0.5   +0.8   +1.2   +1.6   0 / 0 / 0
base_pfirst                  -0.2   0.0    +0.3   +0.5   +0.7   +1.1   +1.6   0 / 0 / 0
signoff_spef                 -5.9   -0.0   -0.0   0.0    0.0    +0.1   +1.1   0 / 0 / 0
signoff_spef_pfirst          -0.3   -0.0   -0.0   0.0    0.0    0.0    0.0    0 / 0 / 0
signoff_spef_pfirst_joint0   -0.3   -0.0   -0.0   0.0    0.0    0.0    0.0    0 / 0 / 0
base_joint0                  -4.6   0.0    +0.3   +0.5   +0.8   +1.2   +1.6   0 / 0 / 0
shift                        -4.6   0.0    +0.3   +0.5   +0.8   +1.2   +1.6   0 / 0 / 0
===========================  =====  =====  =====  =====  =====  =====  =====  ============

The next table gives the same over sign-off's 3,000 worst hold endpoints (12.6 to 20.1 ps).

===========================  =====  =====  =====  =====  =====  =====  =====  ============
Run                          Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
===========================  =====  =====  =====  =====  =====  =====  =====  ============
base                         -6.0   -0.0   +0.2   +0.5   +0.7   +1.2   +2.7   6 / 0 / 0
base_flowmode                -6.0   -0.0   +0.2   +0.5   +0.7   +1.2   +2.7   6 / 0 / 0
base_pfirst                  -0.8   0.0    +0.2   +0.5   +0.7   +1.1   +2.7   6 / 0 / 0
signoff_spef_pfirst          -0.3   -0.0   -0.0   0.0    0.0    0.0    +0.1   0 / 0 / 0
shift                        -6.0   -0.0   +0.2   +0.5   +0.7   +1.2   +2.7   6 / 0 / 0
===========================  =====  =====  =====  =====  =====  =====  =====  ============

Over all 34,361 endpoints (12.6 to 256.1 ps at sign-off) run base_all reads -20.5 to +7.1 ps,
median +0.7 ps, 3,392 endpoints over +2 ps and 59 over +5 ps.

Each of the 3,000 worst endpoints has the same start point in both. The flow mode, the shift
mode and a new extraction in place of the flow's SPEF read the 10,000 endpoints of run base
within 0.003 ps of it. Over all endpoints (run base_flowmode_all) the flow mode adds 17,162 SE
pins and clock-gate test enables timed from ``scan_en``, the worst at +26.5 ps, and moves 25
others, each at +56.2 ps or more, by -0.9 to +8.5 ps. The shift mode gives the functional
mode's figures against sign-off's shift mode.

The routed repair's view (run base_flowmode) reads the worst endpoint at +10.33 ps, at
``u_nrm_in.beat[2][8]`` from ``s_axis_nrm_tdata[8]``, which sign-off reads at +16.0 ps. Of the
flow's 300 worst endpoints, 122 start at an input port, and the flow reads them -6.0 to +1.3
ps from sign-off.

3. Causes
---------

The runs of section 1 differ in one input each. The table gives each term of flow minus
sign-off over sign-off's 3,000 worst endpoints, in ps.

===============================================  ==========================================
Term (runs compared)                             Flow minus sign-off
===============================================  ==========================================
Reference register (base - base_pfirst)          -5.6 on the clk input ports, +1.1 on the
                                                 apb_pclk input ports, 0 elsewhere
Extraction (base_pfirst - signoff_spef_pfirst)   -0.8 to +2.7, median +0.5
Switching term (base - base_joint0)              0 on every endpoint
Timer, libraries, constraints                    -0.3 to +0.1, median 0.0
(signoff_spef_pfirst - sign-off)
===============================================  ==========================================

3.1 Reference register of the port budgets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets count from the register nearest the mean clock arrival, which the
constraints choose when they are read (record "Flow against sign-off, lmm_stepper_1067",
section 3.1). The hold budget of every input is 0 ps after that register's clock. Read before
the parasitics (the routed repair's order), the constraints choose
``u_update_predictor.gen_factor[3].loading_operand[10]/CLK``, clocked at 192.1 ps at FF; read
after them, ``u_nrm_in.beat[1][44]/CLK`` at 197.7 ps. The inputs on ``clk`` thus arrive 5.6 ps
earlier in the routed repair's view, which reads them pessimistic: -5.1 to -6.0 ps against
sign-off. The repair pads them for it: ``s_axis_nrm_tdata[8]`` passes the hold buffers
``hold6518`` and ``hold6519``. The inputs on ``apb_pclk`` move the other way by 1.1 ps. The
output ports' hold budgets move by up to +7.2 ps; sign-off reads the output ports at 50 ps or
more and the flow 0.2 to 17.6 ps under it.

3.2 Extraction
~~~~~~~~~~~~~~

With the flow's netlist, timer and constraint order, the flow's SPEF against sign-off's moves
hold by -0.8 to +2.7 ps over the 3,000 worst endpoints. ``--terms`` splits it as below, in ps
(positive: the flow reads more slack).

=======================  =====  =====  =====  =====  =====
Term                     Min    p5     p50    p95    Max
=======================  =====  =====  =====  =====  =====
Slack                    -0.81  +0.05  +0.49  +1.13  +2.68
Launch clock             -0.29  +0.37  +0.66  +0.90  +1.27
Data path                -0.40  +0.18  +0.54  +1.14  +2.52
Capture clock            -1.53  -0.96  -0.68  -0.33  +0.39
Both clocks              -1.01  -0.18  -0.02  +0.14  +0.97
Reconvergence credit     -0.03  -0.00  +0.03  +0.05  +0.09
Library hold time        -0.55  -0.23  -0.04  +0.11  +0.46
=======================  =====  =====  =====  =====  =====

The data path carries the difference. The flow's extraction reads 7 to 20% more capacitance
per um on M2 to M5 than sign-off's (record "Flow against sign-off, lmm_stepper_1067", section
3.2), so its data wires are slower, which adds hold slack. The clocks arrive later in the flow
at both ends, by 0.66 ps at launch and 0.68 ps at capture at the median, and the two ends
cancel to within 1.0 ps. The slew that the wires give moves the library's hold time by at most
0.55 ps.

The difference grows with the data path. Over every endpoint (run base_pfirst_all and the same
with sign-off's SPEF), the flow reads at most 1.8 ps more on data paths under 40 ps, 4.7 ps at
40 to 60 ps, 5.0 ps at 60 to 80 ps and 7.1 ps beyond; at the 99th percentile it is 3 to 4% of
the data path's delay. Sign-off's worst endpoints have short data paths: the 2,818 endpoints
under 20 ps at sign-off read at most 2.7 ps more in the flow, the 17,230 at 20 to 30 ps at
most 4.8 ps.

3.3 Derates, uncertainty and libraries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both read the same constraints file in the grade's functional mode: 5% early on cells and
nets, 10% on the SRAM macros, 10 ps of hold uncertainty on both clocks. Sign-off enables the
recovery, removal and clock-gating checks and uses its copy of the sequential libraries. With
sign-off's SPEF and constraint order the flow reads -0.3 to +0.1 ps from sign-off on the 3,000
worst endpoints (run signoff_spef_pfirst), -0.3 ps on input ports, so these differences, and
those of the two timers, stay under 0.3 ps.

3.4 Switching term
~~~~~~~~~~~~~~~~~~

The place-and-route tool's multi-input switching term, which takes up to 9.1 ps of setup
(record "Flow against sign-off, lmm_stepper_1067", section 3.4), changes no hold slack: runs
base and base_joint0 agree on every endpoint.

4. Path classes
---------------

The table gives flow minus sign-off by the path classes of ``scripts/path_classes.py`` (run
base, the routed repair's order): endpoints, minimum, median and maximum in ps, and endpoints
over +2 ps, over sign-off's 300 and 3,000 worst and over all endpoints (run base_all).

====================  ==========================  ============================  ==================================
Class                 300 worst                   3,000 worst                   All
====================  ==========================  ============================  ==================================
scan_inputs           231: -0.2 / +0.5 / +1.6, 0  2,128: -5.4 / +0.5 / +2.6, 1  15,931: -5.4 / +0.6 / +5.0, 81
ready_gates           none                        none                          242: -5.5 / -4.9 / -3.9, 0
reset_crossing        none                        1: +1.4, 0                    51: -5.8 / +2.8 / +4.1, 38
sram_inputs           none                        none                          1,112: -4.5 / +1.1 / +6.1, 173
sram_read             none                        none                          73: -0.3 / +0.9 / +2.1, 1
drift_accumulators    none                        none                          384: -10.2 / +0.7 / +2.9, 8
factor_multipliers    4: -0.1 / +0.1 / +0.3, 0    43: -0.8 / +0.6 / +2.5, 1     2,286: -20.5 / +0.7 / +6.6, 295
drift_weight          none                        none                          291: -10.7 / +1.1 / +2.8, 20
output_ports          none                        none                          108: -17.6 / -13.4 / -0.2, 0
input_ports           15: -4.6 / +1.2 / +1.4, 0   125: -6.0 / -5.1 / +1.9, 0    346: -7.3 / -5.2 / +2.4, 7
gate_enables          none                        none                          833: -0.7 / +2.4 / +7.1, 506
register_to_register  50: -0.0 / +0.5 / +1.2, 0   703: -0.5 / +0.6 / +2.7, 4    12,704: -10.5 / +1.0 / +6.2, 2,263
====================  ==========================  ============================  ==================================

Sign-off's worst hold endpoints are scan inputs and short register paths. The SRAM inputs
start at 53.9 ps at sign-off; on those under 80 ps the flow reads at most 2.3 ps more. The
clock-gate enables, at 72.6 ps and more, have the longest data paths and the largest
difference (+7.1 ps at ``u_carry_drift_p.clockgate$_34/ENA``, 216.2 ps at sign-off).

5. Margin
---------

The routed repair and the Vt recovery hold every endpoint at ``ECO_HOLD_MARGIN`` in the flow's
view, and sign-off's bar is 0 ps. The 10 ps over the bar are for the chip's top level (record
"ECO on the routed database"). Where the flow reads an endpoint at the margin, sign-off reads
it at the margin less the flow's optimism on it. On the grade's final layout that optimism is
at most 2.7 ps on the endpoints under 20 ps at sign-off, where the repair's endpoints lie, and
at most 7.1 ps on any endpoint.

The margin for the derivative's flow is ``ECO_HOLD_MARGIN`` = 13 ps: 10 ps plus 3 ps, the optimism over
sign-off's 3,000 worst endpoints rounded up. ``HOLD_SLACK_MARGIN`` follows config.mk's rule,
the routed margin plus the 5 ps that an endpoint loses from the tree to the routed database:
18 ps. With 13 ps, sign-off reads 10 ps or more on every endpoint whose optimism is within the
grade's band near the margin, and 5.9 ps or more on any endpoint, so the flow is never
optimistic by more than 4.1 ps against the 10 ps that it aims at. The released parts' flow
configuration stays as it is.

On the grade's layout the higher margin costs little. In the routed repair's view (run
base_all) 49 endpoints lie under 13 ps and 131 under 15 ps; the 49 are all input-port paths on
``clk``, which the reference register term of section 3.1 reads 5.1 to 6.0 ps pessimistic. Read
with the parasitics first (run base_pfirst_all) no endpoint lies under 13 ps and 44 lie under
15 ps. A routed repair that read the constraints after its extraction would leave these input
paths unpadded; the flow's scripts were not changed for it.

6. Checks on bad input
----------------------

The hold mode and the term split were each seen to fail on a bad input (record "Hold
comparison of the flow and sign-off on bad inputs"). On the good inputs above every run
exits 0. The setup mode writes run 80's ``flow_mode.tsv`` byte for byte, and
``slack_compare.py`` prints the same comparison and joined table for it as before the change.

7. Not run
----------

- The margin of section 5 is fitted on the grade's final layout; section 8 checks it on the
  derivative's final layout.
- The flow's repairs time both corners in one session, where the constraints choose the
  reference register over both corners; ``slack_compare.tcl`` times FF alone, so the input
  ports' reference term of the repairs was not read directly.
- Sign-off's copy of the sequential libraries was not read in the flow's timer; its share
  stands inside the 0.3 ps of section 3.3.
- The tree and global route stages' hold on estimated wires was not compared with sign-off;
  their 5 ps loss term comes from run 23 (config.mk).

8. lmm_stepper_f60's final layout
---------------------------------

8.1 Layout and method
~~~~~~~~~~~~~~~~~~~~~

The layout is the long-tenor derivative's final layout, the ``f60_vt`` variant of run 104
(final DEF sha256 ``587960fbec10``), and its synthesized netlist. Run 110 is ``signoff run
signoff/lmm_stepper_f60.toml --only slack --out build/signoff/hold_f60 -j 4`` on it: PASS, 36 of
36 items, 346 s for the check and 5 min 48 s in all. Hold at FF is +15.20 ps in both modes, at
the SI pin of ``u_stepper.u_carry_weight_p.gen_stage[4].data[13]`` from
``u_stepper.u_drift_predictor.gen_factor[0].product[35]``; setup at SS is +40.5 ps, run 105's
figures. Sign-off times 36,327 hold endpoints in the functional mode at FF. It reads the
constraints in the 937.5 MHz part's grade (``sdc_grade`` 937) and the same SPEF at every corner,
as section 1 describes.

Run 111 is the set of timing runs below, each ``$(LAYOUT_TOOL) -exit scripts/slack_compare.tcl``
with ``LAYOUT_ODB`` and ``SLACK_SPEF`` the variant's ``6_final.odb`` and ``6_final.spef``,
``SLACK_CHECK=hold``, ``SLACK_SDC_GRADE=937``, ``SDC_PART=f60``, ``SLACK_MACROS`` the
derivative's ``fakeram7_256x256`` and ``fakeregfile_128x64``, ``SLACK_COUNT=60000`` (every
endpoint), ``SLACK_TERMS`` and the settings in the table, writing
``build/slack_compare/hold_f60/NAME.tsv`` and ``NAME.terms.tsv``. ``slack_compare.py --check hold
--class-prefix u_stepper.`` joins each with run 110's ``timing/func/FF/sta.tsv`` (the shift runs
with ``timing/shift/FF/sta.tsv``). Each run took about 5 s on one thread; two to four ran at a
time.

==========================  ==============================================================
Run (NAME)                  Settings
==========================  ==============================================================
base                        flow SPEF, func mode, constraints read before the parasitics
                            (the routed repair's order)
base_flowmode               as base, flow mode, the routed repair's view
base_pfirst_flowmode        as base_flowmode, parasitics read before the constraints
extract                     as base, a new extraction with the platform's rules
base_pfirst                 as base, parasitics read before the constraints
signoff_spef                run 110's FF SPEF in place of the flow's
signoff_spef_pfirst         run 110's SPEF, parasitics before the constraints
signoff_spef_pfirst_joint0  as signoff_spef_pfirst, the multi-input switching term off
base_joint0                 as base, the switching term off
shift, shift_pfirst,        as base, base_pfirst and signoff_spef_pfirst in the shift mode,
shift_signoff_spef_pfirst   against sign-off's shift mode at FF
==========================  ==============================================================

The flow mode's runs write 54,068 endpoints: the 36,327 that sign-off times and 17,741 SE pins
timed from ``scan_en``, which the functional mode holds at 0 (the worst at +23.7 ps).
``slack_compare.py`` refuses a flow endpoint that sign-off does not time, so the flow mode is
compared on a copy of its file with the SE pins left out.

The flow's own final report (``6_finish.rpt`` of ``f60_vt``) reads the worst hold path at
+16.23 ps at ``u_stepper.u_apb.req_addr[9]`` from ``apb_paddr[9]``; runs base and base_pfirst
read the same endpoint at +15.90 ps and +15.75 ps.

8.2 Distribution
~~~~~~~~~~~~~~~~

The table gives flow minus sign-off in ps over sign-off's 300 worst hold endpoints at FF (15.2
to 18.7 ps at sign-off), and the count of endpoints where the flow is optimistic by more than
2, 5 and 10 ps.

===========================  =====  =====  =====  =====  =====  =====  =====  ============
Run                          Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
===========================  =====  =====  =====  =====  =====  =====  =====  ============
base                         -1.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
base_flowmode                -1.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
base_pfirst_flowmode         -0.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
extract                      -1.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
base_pfirst                  -0.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
signoff_spef                 -2.5   -0.0   -0.0   0.0    0.0    0.0    +0.3   0 / 0 / 0
signoff_spef_pfirst          -0.1   -0.0   -0.0   0.0    0.0    0.0    +0.3   0 / 0 / 0
signoff_spef_pfirst_joint0   -0.1   -0.0   -0.0   0.0    0.0    0.0    +0.3   0 / 0 / 0
base_joint0                  -1.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
shift                        -1.8   +0.1   +0.4   +0.7   +0.9   +1.4   +3.1   2 / 0 / 0
===========================  =====  =====  =====  =====  =====  =====  =====  ============

The next table gives the same over sign-off's 3,000 worst hold endpoints (15.2 to 20.3 ps).

===========================  =====  =====  =====  =====  =====  =====  =====  ============
Run                          Min    p5     p25    p50    p75    p95    Max    > 2 / 5 / 10
===========================  =====  =====  =====  =====  =====  =====  =====  ============
base                         -2.2   +0.1   +0.3   +0.5   +0.7   +1.1   +3.1   11 / 0 / 0
base_flowmode                -2.2   +0.1   +0.3   +0.5   +0.7   +1.1   +3.1   11 / 0 / 0
base_pfirst                  -2.2   +0.1   +0.3   +0.5   +0.7   +1.1   +3.1   11 / 0 / 0
signoff_spef_pfirst          -0.1   -0.0   -0.0   0.0    0.0    0.0    +0.3   0 / 0 / 0
shift                        -2.2   +0.1   +0.3   +0.5   +0.7   +1.1   +3.1   11 / 0 / 0
===========================  =====  =====  =====  =====  =====  =====  =====  ============

Over all 36,327 endpoints (15.2 to 245.8 ps at sign-off) run base reads -18.4 to +8.9 ps,
median +0.7 ps, 3,688 endpoints over +2 ps, 47 over +5 ps and none over +10 ps. The most
optimistic is ``u_stepper.u_carry_drift_p.gen_stage[3].data[186]``, +81.8 ps in the flow and
+72.9 ps at sign-off.

Each of the 3,000 worst endpoints has the same start point in both; over all endpoints 35,619
of 36,327 do. A new extraction reads every endpoint within 0.001 ps of run base. The flow mode
moves 9 of the shared endpoints, each at +63.5 ps or more in run base, by -0.1 to +8.3 ps, and
the shift mode gives the functional mode's figures over the 3,000 worst against sign-off's
shift mode. The routed repair's view (run base_flowmode) reads the worst endpoint at +15.90 ps,
at ``u_stepper.u_apb.req_addr[9]``. The flow's 300 worst endpoints (15.9 to 19.2 ps in the flow)
read -2.2 to +1.8 ps from sign-off; 10 of them start at an input port.

8.3 Causes
~~~~~~~~~~

The runs of section 8.1 differ in one input each. The table gives each term of flow minus
sign-off over sign-off's 3,000 worst endpoints, in ps.

===============================================  ==========================================
Term (runs compared)                             Flow minus sign-off
===============================================  ==========================================
Reference register (base - base_pfirst)          -2.6 on the clk input ports, +0.1 to +0.2
                                                 on the apb_pclk input ports, 0 elsewhere
Extraction (base_pfirst - signoff_spef_pfirst)   -2.2 to +3.1, median +0.5
Switching term (base - base_joint0)              0 on every endpoint
Timer, libraries, constraints                    -0.1 to +0.3, median 0.0
(signoff_spef_pfirst - sign-off)
===============================================  ==========================================

Reference register. Read before the parasitics (the routed repair's order), the constraints'
reference register clocks the inputs on ``clk`` 2.6 ps earlier than read after them, and those
on ``apb_pclk`` 0.1 to 0.2 ps later. The routed repair's view reads the four beat registers of
``s_axis_nrm_tdata[24]`` among the 3,000 worst 1.6 to 1.8 ps under sign-off; read with the
parasitics first, 0.8 to 1.0 ps over it. The 937.5 MHz part's constraints, which the derivative
takes, add no input margin in the flow's mode. On the grade the term was -5.6 ps and +1.1 ps.

Extraction. ``--terms`` splits the flow's SPEF against sign-off's as below, in ps (positive:
the flow reads more slack), over the 3,000 worst endpoints.

=======================  =====  =====  =====  =====  =====
Term                     Min    p5     p50    p95    Max
=======================  =====  =====  =====  =====  =====
Slack                    -2.18  +0.10  +0.52  +1.05  +3.07
Launch clock             -3.78  -2.75  -2.20  -1.77  -0.77
Data path                -2.35  +0.18  +0.55  +1.10  +2.98
Capture clock            +0.67  +1.97  +2.45  +3.04  +3.59
Both clocks              -2.01  +0.07  +0.27  +0.39  +0.68
Reconvergence credit     -0.35  -0.30  -0.26  -0.22  -0.00
Library hold time        -0.62  -0.26  -0.04  +0.10  +0.57
=======================  =====  =====  =====  =====  =====

The data path carries the difference, as on the grade: its wires are slower in the flow's
extraction, which holds 9.5% more capacitance and 1.8% less resistance on the signal nets than
sign-off's SPEF, summed over the nets of both files. The clocks go the other way than on the
grade: both ends arrive earlier in the flow, by 2.20 ps at launch and 2.45 ps at capture at the
median (the grade: 0.66 and 0.68 ps later), and cancel to +0.27 ps at the median and +0.68 ps at
most. The reconvergence credit takes 0.26 ps from the flow's slack at the median.

The difference grows with the data path. Over every endpoint with a launch register (runs
base_pfirst and signoff_spef_pfirst), the flow reads at most 1.9 ps more on data paths of 20
to 40 ps, 3.6 ps at 40 to 60 ps, 5.1 ps at 60 to 80 ps and 8.8 ps beyond; at the 99th
percentile it is 3.2 to 4.9% of the data path's delay. The next table gives flow minus
sign-off (run base) by the endpoint's slack at sign-off.

=====================  =========  ========  ========
Sign-off slack (ps)    Endpoints  Min (ps)  Max (ps)
=====================  =========  ========  ========
15 to 20               1,999      -2.2      +3.1
20 to 25               12,584     -2.5      +3.0
25 to 30               6,069      -6.3      +3.7
30 to 40               3,343      -9.8      +4.2
40 to 60               2,807      -16.1     +6.2
60 and more            9,525      -18.4     +8.9
=====================  =========  ========  ========

Timer, libraries and constraints. Both read the same constraints file in the functional mode of
the 937.5 MHz grade: 5% early on cells and nets, 10% on the SRAM macros, 10 ps of hold
uncertainty on both clocks. With sign-off's SPEF and constraint order the flow reads -0.1 to
+0.3 ps from sign-off on the 3,000 worst endpoints. Over every endpoint it reads -20.1 to +1.0
ps; the 1,973 endpoints more than 0.5 ps apart are at 23.8 ps or more at sign-off, and the flow
is optimistic on none by more than 1.0 ps.

Switching term. The place-and-route tool's multi-input switching term changes none of the
3,000 worst endpoints. Over every endpoint it takes up to 19.8 ps from 1,817 endpoints, each at
+22.2 ps or more in run base (the most at ``u_stepper.u_update_predictor.gen_factor[0].
partial_low[16]``); it makes the flow more pessimistic only. On the grade it changed no hold
slack.

8.4 Path classes and the SRAM faces
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives flow minus sign-off by the path classes of ``scripts/path_classes.py`` (run
base, names without ``u_stepper.``): endpoints, minimum, median and maximum in ps, and endpoints
over +2 ps, over sign-off's 300 and 3,000 worst and over all endpoints.

====================  ==========================  ============================  ==================================
Class                 300 worst                   3,000 worst                   All
====================  ==========================  ============================  ==================================
scan_inputs           135: -0.5 / +0.6 / +1.8, 0  2,331: -1.8 / +0.5 / +3.0, 2  16,470: -2.3 / +0.6 / +4.2, 98
ready_gates           none                        none                          242: -1.3 / -0.6 / +0.6, 0
reset_crossing        none                        none                          71: -2.2 / +1.5 / +4.6, 19
sram_inputs           none                        none                          1,960: -6.7 / +0.9 / +6.5, 264
sram_read             none                        none                          113: -3.6 / +1.0 / +3.5, 9
drift_accumulators    none                        none                          384: -10.9 / +0.9 / +3.1, 19
factor_multipliers    8: +0.1 / +0.5 / +1.4, 0    20: -0.5 / +0.6 / +1.6, 0     2,286: -18.4 / +0.7 / +5.3, 229
drift_weight          none                        4: +0.3 / +1.0 / +1.6, 0      292: -11.0 / +1.1 / +5.6, 53
output_ports          none                        none                          109: -16.5 / -15.4 / +1.7, 0
input_ports           6: -1.8 / -0.2 / +0.9, 0    34: -1.8 / +0.3 / +1.1, 0     336: -2.5 / -1.3 / +2.2, 1
gate_enables          none                        none                          878: -2.7 / +2.1 / +5.7, 461
register_to_register  151: -0.0 / +0.7 / +3.1, 2  611: -2.2 / +0.6 / +3.1, 9    13,186: -18.0 / +1.0 / +8.9, 2,535
====================  ==========================  ============================  ==================================

Sign-off's worst hold endpoints are scan inputs and short register paths between carry stages.
No SRAM pin is among sign-off's 3,000 worst. The next table splits the SRAM classes by macro
and pin (run base): endpoints, flow minus sign-off minimum, median and maximum in ps, and the
worst slack at sign-off.

================================  =========  ===========================  ================
Macro pins                        Endpoints  Flow - sign-off (ps)         Sign-off worst
================================  =========  ===========================  ================
fakeram7_256x256 wd_in            1,024      -5.1 / +0.6 / +6.5           122.5 ps
fakeram7_256x256 addr_in          32         -6.7 / +0.2 / +2.6           147.6 ps
fakeram7_256x256 ce_in            4          -6.1 / -4.9 / -3.7           147.1 ps
fakeram7_256x256 we_in            4          +2.7 / +3.1 / +3.6           172.5 ps
fakeram7_256x256 read data        113        -3.6 / +1.0 / +3.5           94.1 ps
fakeregfile_128x64 raddr_in       56         +0.4 / +1.5 / +2.5           29.2 ps
fakeregfile_128x64 ren_in         8          +1.5 / +2.5 / +4.1           63.4 ps
fakeregfile_128x64 waddr_in       56         -0.2 / +1.4 / +2.9           50.0 ps
fakeregfile_128x64 wdata_in       384        -0.8 / +1.0 / +2.7           48.0 ps
fakeregfile_128x64 wmask_in       384        -0.6 / +1.1 / +1.7           51.2 ps
fakeregfile_128x64 wen_in         8          +0.7 / +1.8 / +3.1           43.3 ps
================================  =========  ===========================  ================

The loading macros' 525-pin faces take 1,064 hold endpoints at 122.5 to 213.8 ps at sign-off
(the flow's worst 125.1 ps). Their data paths are 112 to 263 ps, median 231 ps, and the flow
reads them -6.7 to +6.5 ps from sign-off, at most 4.1% of the data path's delay: the long data
path, not the pin face, sets the difference. The state macros' inputs start at 29.2 ps at
sign-off (30.1 ps in the flow; run 104 recorded 29.9 ps); the 80 under 60
ps at sign-off read 0.0 to +2.3 ps from it. No endpoint's worst hold path starts at a state
macro.

8.5 Margin
~~~~~~~~~~

The derivative's flow keeps ``ECO_HOLD_MARGIN`` = 13 ps in the routed repair and the Vt
recovery and ``HOLD_SLACK_MARGIN`` = 18 ps in the tree and global route repairs
(``flow/config_f60.mk``). In run base no endpoint lies under 15 ps and 59 lie under 18 ps;
the routed repair's view (run base_flowmode) reads the same.

On the derivative's final layout the flow is at most 3.1 ps optimistic over sign-off's 3,000
worst endpoints, and at most 3.1 ps over every endpoint under 25 ps at sign-off, where an
endpoint held at the margin lies. An endpoint that the flow holds at 13 ps thus reads 9.9 ps
or more at sign-off: 0.1 ps under the 10 ps that the margin aims at, against 0.3 ps of
headroom on the grade (2.7 ps). Over every endpoint the optimism is at most 8.9 ps, on data
paths over 80 ps, so sign-off reads 4.1 ps or more on an endpoint that the flow holds at 13 ps.

The margins stand: with 13 ps and 18 ps the flow is never optimistic by more than 3.1 ps near
the margin, and sign-off's hold stays 9.9 ps or more over its 0 ps bar there. The rule of
section 5 applied to this layout (10 ps plus the optimism over the 3,000 worst, rounded up)
gives 14 ps and 19 ps; the 0.1 ps that the 13 ps margin lacks is within the rounding, and the
flow configuration was not changed. The optimism grows with the data path (section 8.3): an
endpoint held at the margin through a data path of 60 to 80 ps could read up to 5.1 ps
optimistic, one beyond 80 ps up to 8.8 ps, so that sign-off reads 7.9 ps or 4.2 ps there. On
this layout the extraction term of the 213 such endpoints of 60 to 80 ps under 25 ps at
sign-off is at most 2.6 ps, and no endpoint beyond 80 ps lies under 25 ps.

8.6 Not run
~~~~~~~~~~~

- The earlier clocks of the flow's extraction were not split into wire capacitance and via
  resistance; the flow's SPEF holds 12.4% more capacitance and 2.2% less resistance on the
  clock nets than sign-off's, summed over the nets.
- The reference registers' names were not read: the term of section 8.3 is read from the
  slacks of the input-port endpoints.
- The 0.33 ps between the flow's final report (+16.23 ps) and run base_pfirst (+15.75 ps) at
  ``u_stepper.u_apb.req_addr[9]`` was not split; the final report times both corners in one
  session, ``slack_compare.tcl`` FF alone.
- The tree and global route stages' hold on estimated wires was not compared with sign-off.
