Metal-only ECO of release 1.2
=============================

Release 1.2 adds CTRL bit 2, ``sat_pause``, and INFO ``[31:24]``, REVISION ``0x12``
(interface specification, sections 3 and 3.2). The change is made on release 1.1's final
database in metal alone: release 1.1's spare cells take the new logic.

Run 48 is ``make metal-eco`` on commit ``b88ffe9``, the ECO in three stages; run 49 is ``signoff
run signoff/lmm_stepper.toml --only routing,drc,lvs,frozen,equiv,slack,electrical -j 4`` on run
48's layout, in its own output folder. Runs 45 to 47 were the same change in one stage, on commit
``edb4fe5``'s flow; their layout let the detailed router move two held nets, and is replaced
(section 4).

1. Start
--------

* ``make release-1.1`` extracts commit ``93fd601`` into ``build/release_1.1``, links release
  1.0's rebuilt tree into it and runs its ``make func-vt``.
* The final DEF's sha256 must be ``27fac066cb74...`` (runs 42 to 44) before the database, SDC,
  GDS, netlist, SPEF, chain report and cell report are copied to its ``start/``.
* On this machine the rebuild took 4 min 10 s with release 1.0's tree already built; the digest
  matched.

2. Patch
--------

The patch (``flow/eco_metal_patch.tcl``) names release 1.1's nets that it reads and, for each new
gate, the spare cluster whose gate of that kind takes it. The nets were found by signature on
32,768 random patterns of release 1.1's database (selects of CTRL and INFO, write accepted,
the clamp pulses, the forced-zero read data) and read back from their cones.

* The only functional load of ``u_regs.cmd_pause`` is ``_7418_``, a NAND2 of ``cmd_clear_n``
  and ``cmd_pause_n``: the RUNNING state's pause or clear request. Its B pin takes
  ``pause_request_n``, which is exactly the RTL change (the RTL reads ``cmd_pause`` in that
  state alone).
* ``ack_rdata[2]`` and ``[25]`` take an AO22 of their release 1.1 D (on both A pins) and the new
  read term; ``ack_rdata[28]`` takes an AOI21 and an inverter of cluster 47 with the same
  function, since cluster 47's AO22 pins could not be reached with every other wire held
  (section 4).
* ``clamp_weights`` takes cluster 48's AOI21 with its B input on the tie, a NAND2 of A1 and A2,
  and ``clamp_predictor`` the cluster's second NAND2; the first NAND2 is left (section 4).
* The stage checks the patched layout against the new synthesized netlist by simulation on
  32,768 patterns of another seed at every endpoint: 18,639 endpoints, 0 differ (run 48).
  Sign-off's equiv proves it (run 49, 6 of 6 items).

Map (run 48, ``eco_metal_map.tsv``; wire is the output net's routed length):

================  ======================  ===========  =======  ========================  =========
Gate              Spare                   Master       Cluster  Output net                Wire (um)
================  ======================  ===========  =======  ========================  =========
ctrl_write_n      spare_c036_nand2_1      NAND2x1 R    36       u_regs.ctrl_write_n       1.96
ctrl_write        spare_c036_mux2_inv     INVx1 R      36       u_regs.ctrl_write         1.66
sat_pause_next_n  spare_c036_mux2_ao22    AO22x1 R     36       u_regs.sat_pause_next_n   1.58
sat_pause_d       spare_c036_nor2_1       NOR2x1 R     36       u_regs.sat_pause_d        0.56
sat_pause         spare_c036_sdff         SDFHx1 R     36       u_regs.sat_pause_n        27.76
clamp_corrector   spare_c037_nand2_1      NAND2x1 R    37       u_sched.clamp_corrector   2.93
clamp_predictor   spare_c048_nand2_2      NAND2x1 R    48       u_sched.clamp_predictor   24.67
clamp_weights     spare_c048_aoi21        AOI21x1 R    48       u_sched.clamp_weights     20.10
clamp_updates_n   spare_c037_nor2_1       NOR2x1 R     37       u_sched.clamp_updates_n   1.57
clamp_updates     spare_c037_inv_1        INVx1 R      37       u_sched.clamp_updates     3.20
clamp_any_n       spare_c037_nor2_2       NOR2x1 R     37       u_sched.clamp_any_n       25.22
pause_request     spare_c036_oai21        OAI21x1 R    36       u_sched.pause_request     1.49
pause_request_n   spare_c036_inv_1        INVx1 R      36       u_sched.pause_request_n   2.97
ctrl_read_sat     spare_c024_nor2_1       NOR2x1 R     24       u_regs.ctrl_read_sat      1.24
ack_rdata_2_d     spare_c024_mux2_ao22    AO22x1 R     24       u_regs.ack_rdata_2_d      31.21
ack_rdata_25_d    spare_c048_mux2_ao22    AO22x1 R     48       u_regs.ack_rdata_25_d     41.18
ack_rdata_28_d_n  spare_c047_aoi21        AOI21x1 R    47       u_regs.ack_rdata_28_d_n   2.50
ack_rdata_28_d    spare_c047_inv_1        INVx1 R      47       u_regs.ack_rdata_28_d     10.42
================  ======================  ===========  =======  ========================  =========

Clusters: 24 at (32.7, 31.7) um, 36 at (45.0, 45.5) um, 37 at (69.9, 44.7) um, 47 at
(35.0, 55.5) um, 48 at (58.6, 54.9) um.

3. The new register's clock and scan
------------------------------------

* ``spare_c036_sdff`` takes ``sat_pause``. It stands on ``clknet_leaf_152_clk``, the leaf of
  ``u_regs.cmd_run``, ``u_regs.cmd_pause`` and ``u_sched.state[1:0]``, which no clock gate
  precedes. The flop captures every cycle, so every CTRL write and the reset reach it; its
  clock pin is not rewired.
* Its SE joins ``net4542``, the scan enable of ``u_sched.state[1:0]`` beside it.
* Its SI takes ``u_regs.cmd_pause``'s QN, and ``u_regs.window_reading``'s SI takes its QN: chain
  3 grows from 2,269 to 2,270 flops (chains 87, 2,263, 2,264, 2,270, 2,264, 2,262, 2,262, 2,259).
* ``make bench-netlist BENCH_NETLIST=`` run 48's final netlist: 50 of 50 runs pass (10 runs from
  each of 5 starts: flops at x, at 1 and from three random seeds; 5 min 45 s). Runs ``sat_pause``
  and ``sat_meets`` write CTRL with bit 2 at 0 and at 1, read it back after reset, after writes
  while idle and at each pause, and pause or run on as the last written value says, so the flop
  takes the CTRL writes on the final netlist.
* The scan flush test on run 48's final netlist passes: 8 chains flushed in 4,565 shifts
  (``make scan-flush SCAN_STAGE=6_final``).

4. Routing
----------

* 41 nets change their pins: 18 existing nets gain or lose pins, 5 tie nets lose 4 to 16 pins,
  18 nets are new (``eco_metal_nets.tsv``). The patch stage (``flow/eco_metal.tcl``) destroys
  their wires and writes the patched database and its DEF.
* The route stage (``flow/eco_metal_route.tcl``) reads that DEF into a scratch session and makes
  every other signal net special: 67,364 nets, their wires turned into 1,175,295 special boxes of
  the same shapes, which the routers take as fixed. The changed nets get M2 to M5
  (``ECO_METAL_TOP_LAYER``).
* The global route of the 41 nets read no overflow: 0 gcell edges in its congestion report, and
  GRT reports "Max H / Max V / Total Congestion" 0 on every layer. The global router's grid
  counts no held wire against its capacity, neither special wires in the scratch session nor the
  nets' own wires in a session from the database (the resources are those of the empty die less
  the grid and macros, 3,288,938 tracks in both), so this overflow concerns the changed nets
  alone. The room among the held wires is shown by the detailed route, which takes every held
  shape as fixed: 0 violations after 3 iterations (12, 1, 0).
* The splice stage (``flow/eco_metal_splice.tcl``) writes each changed net's wire from the route
  stage's DEF into the patched database with the wire encoder, and checks its 1,722 shapes against
  those the route stage read after routing: equal. It checks every cell's master, place and
  orientation against the patch stage's record: equal.
* Every other net keeps its wires: in release 1.1's and run 48's final DEF, 41 net statements
  differ, the changed nets alone; the components section is the same. Sign-off's frozen check
  counts 41 nets rerouted (run 49).
* On the first map, with ``ack_rdata_28_d`` on cluster 47's AO22 and ``clamp_predictor`` on
  cluster 48's first NAND2, the detailed route ended with 10 M2 end-of-line and spacing
  violations between pins of those two cells, after three calls. In run 45, whose router could
  move held nets, the same two places were cleared by moving one via each of ``_4933_`` (beside
  cluster 47) and ``_5901_`` (beside cluster 48). The map now leaves those two cells.
* Stages: patch 71 s, route 7 s, splice 1 s; ``make metal-eco`` to GDS 1 min 37 s (run 48).

5. Masks
--------

``make gds-compare`` (``scripts/gds_compare.py``, flat merge per layer, 4 threads, 120 s)
between release 1.1's GDS and run 48's GDS; merged polygons in one GDS only:

======  ============  ============
Layer   1.1 only      1.2 only
======  ============  ============
M2      91            129
V1      62            81
V2      124           243
M3      74            196
V3      63            176
M4      45            139
V4      35            117
M5      27            57
V5      20            0
M6      22            0
V6      25            0
M7      12            0
======  ============  ============

* 12 of 47 layers differ: M2 to M7 and V1 to V6. This is the mask set of a re-spin.
* V5 to M7 differ only by shapes removed: old wires of rerouted nets.
* M1 and every front-end, V0, implant and Vt layer, V7, M8, V8 and M9 are the same (the 19
  layers of ``GDS_FIXED_LAYERS`` have no shape in one GDS only).

6. Sign-off figures (run 49)
----------------------------

* frozen: PASS, 9 of 9 items (base_layers, placement, pins, pin_order, outline, layers V7, M8,
  V8, M9); cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 41.
* routing: PASS, 5 of 5 items; router violations 0; wire 380,582 um, 592,833 vias.
* drc: PASS, 3 of 3 items, 0 violations in judged rules; 1,249 s.
* lvs: PASS, 7 of 7 items.
* equiv: PASS, 6 of 6 items, against the resynthesized release 1.2 RTL.
* slack: PASS, 36 of 36 items; setup +36.3 ps at SS (release 1.1: +36.7 ps), hold +11.9 ps at
  FF (release 1.1: +11.9 ps); shift setup +5,394.6 ps.
* electrical: PASS, 13 of 13 items.
* The worst setup path is not patched (section 9); it is 0.4 ps under release 1.1's.

7. Spares after the ECO
-----------------------

``make spare-report`` on run 48:

* Used: 18 spares in 5 clusters (cluster 24: 2, 36: 7, 37: 4, 47: 2, 48: 3).
* Left: 1,317 spares; cluster 36 has no OAI21, MUX2 or spare flop left, and one NAND2, NOR2 and
  INV; cluster 48 keeps one NAND2, its first, whose pins the route could not reach with every
  other wire held, and no AOI21 or MUX2.
* Farthest register from a free spare of each kind: TIELO 18.74 um, NAND2 16.98 um, NOR2
  23.41 um, INV 17.60 um, BUF 17.66 um, AOI21 22.11 um, OAI21 23.89 um, XOR2 17.74 um, MUX2
  24.57 um, SDFF 23.65 um.

8. Hand-off
-----------

* ``make handoff`` on run 48 rebuilt the views (GDS, netlist, SPEF and Liberty at SS, TT and FF,
  SDC of each mode, LEF).
* ``make lef-compare`` of release 1.1's hand-off LEF with release 1.2's: 0 differences (237 pins,
  300 shapes, obstructions on 19 layers with 657 shapes). Release 1.1's LEF comes from ``make
  release-1.1-lef``, which runs release 1.1's own LEF rule in its extracted tree on its rebuilt
  final database; the file it made equals, byte for byte, the copy used before.
* ``make signoff`` ends with the spare report, ``make gds-compare`` with the fixed layers held,
  ``make release-1.1-lef`` and ``make lef-compare`` against that LEF.

9. Paths (run 49)
-----------------

Ten worst setup endpoints, functional mode at SS (slack in ps):

=====  ==========================================================  ====================================================================
Slack  Endpoint                                                    Start
=====  ==========================================================  ====================================================================
36.3   u_fwd_out.clockgate$_178/ENA                                m_axis_fwd_tready
38.4   u_fwd_out.clockgate$_180/ENA                                m_axis_fwd_tready
39.3   u_fwd_out.clockgate$_42/ENA                                 m_axis_fwd_tready
39.6   u_fwd_out.clockgate$_100/ENA                                m_axis_fwd_tready
40.0   u_update_corrector.product[0][41]/D                         u_update_corrector.gen_factor[0].partial_low[12]/QN
40.1   u_fwd_out.clockgate$_102/ENA                                m_axis_fwd_tready
40.3   u_update_predictor.gen_factor[3].partial_high[28]/D         u_update_predictor.gen_factor[3].operand[13]/QN
40.4   u_fwd_out.clockgate$_40/ENA                                 m_axis_fwd_tready
41.5   u_update_corrector.gen_factor[2].partial_high[24]/D         u_update_corrector.gen_factor[2].loading_operand[17]/QN
42.3   u_fwd_out.clockgate$_70/ENA                                 m_axis_fwd_tready
=====  ==========================================================  ====================================================================

None of them passes a patched net. The worst, from ``m_axis_fwd_tready`` to
``u_fwd_out.clockgate$_178/ENA``, has the cells, wires and stage delays of release 1.1 and of
run 46; its data arrive 0.6 ps later than in run 46 because the input budget counts from the
register nearest the mean clock arrival (``signoff help timing``), which is now
``u_fwd_out.store[15][23]/CLK`` at 413.2 ps, where run 46 took ``select_fields[85]/CLK`` at
412.5 ps. Between the two layouts only the rerouted nets' wires differ; they change the
coupling of a few clock nets (``clknet_leaf_163_clk`` +0.79 fF, ``clknet_5_5__f_clk`` +0.53 fF
in sign-off's SS extraction), and with it the mean arrival. The layout stays the
right one: the margin is 36.3 ps, and winning back 0.4 ps would mean moving held wires, which
the release forbids.

The flow's final report on run 48 names a patched path as its worst: from
``u_update_predictor.update_saturated_out`` (QN, ``eco_net_5``, 91.4 um from an SDFHx1) through
``spare_c048_nand2_2``, cluster 37's gates, ``spare_c036_oai21``, ``spare_c036_inv_1`` and
``_7418_`` to ``u_nrm_in.s_axis_nrm_tready/D``, +27.2 ps with the flow's extraction (15.8 fF on
``eco_net_5``, 252 ps slew at the NAND2). On run 45 the same path arrived 29.3 ps earlier in the
flow's report (13.9 fF). A probe in the flow's timer with the flow's SDC and sign-off's SS
extraction of run 49 gives +55.3 ps for it (14.5 fF); sign-off's worst over every endpoint is
+36.3 ps, on the path above. The long, weakly driven clamp nets are the patch's slowest paths.



The endpoints of the patch, setup at SS and hold at FF:

* ``u_regs.ack_rdata[2]/D``: setup +80.9 ps, hold +65.2 ps.
* ``u_regs.ack_rdata[25]/D``: setup +102.4 ps, hold +79.0 ps.
* ``u_regs.ack_rdata[28]/D``: setup +162.7 ps, hold +62.5 ps.
* ``spare_c036_sdff/D`` (sat_pause): setup +295.5 ps, hold +68.4 ps.
* ``u_sched.state[0]/D``: setup +404.5 ps; ``u_sched.state[1]/D``: setup +412.8 ps (from a clamp
  pulse flop, 100 um away).
* Scan links: ``spare_c036_sdff/SI`` hold +23.6 ps; ``u_regs.window_reading/SI`` hold +42.2 ps.
* Worst hold at FF: +11.9 ps at ``u_update_predictor.product[0][30]/SI``, as in release 1.1.

10. Whole sign-off (run 50)
---------------------------

Run 50 is ``signoff run signoff/lmm_stepper.toml --record -j 4`` in the project's folder on run
48's layout, on the tree of commit ``38cd829`` with the ``make signoff`` additions of the release
commit (which change no input of the command):

* SIGNOFF PASS, 29 checks passed; N/A antenna, rebuilt, levels, faults, record; 2,047 s.
* Setup +36.3 ps at SS, +183.1 ps at TT, +265.1 ps at FF; hold +11.9 ps at FF, +29.8 ps at SS;
  shift setup +5,394.6 ps.
* frozen 9 of 9 items: cells added, removed, resized and moved 0, nets rerouted 41.
* Power 61.95 mW at TT; IR 2.44% (17.1 mV) on VDD and 2.67% (18.7 mV) on VSS; wire 380,582 um,
  592,833 vias; synthesized cells 53,156.
* rtl: 15,051 of 15,931 registers' next states proved, the rest on random cycles; gatesim 20 of
  20; bench 14 of 14; coverage 100% of 645 lines and 319 branches; mutants 30 of 30 and 20 of 20.
* ``runs/signoff.csv`` is the command's ``--record`` output of this run.

Run 47, the same command on run 45's layout (SIGNOFF PASS, 29 checks, 2,038 s), judged the
layout that run 48 replaced.

11. Release runs (runs 51 and 52)
---------------------------------

* Run 51 is ``signoff run signoff/lmm_stepper.toml --release -j 4`` in the project's folder on
  commit ``8ecbac8``, tag ``v1.2``: SIGNOFF PASS at the release bars, 30 checks passed, the
  record 18 of 18 among them; N/A antenna, rebuilt, levels, faults; about 2,085 s.
* Run 52 is ``make signoff`` from nothing in a clean clone of commit ``8ecbac8`` with an empty
  home folder, 53 min 45 s, 10.8 GB resident at most:

  * release 1.0 rebuilt from ``6b1083b``, final DEF ``136f5fde14bd``: OK; release 1.1 rebuilt
    from ``93fd601``, final DEF ``27fac066cb74``: OK;
  * the three ECO stages as in run 48: 18 spares, 18,639 endpoints with 0 differences, 41
    changed nets, overflow 0, 0 violations, 1,722 shapes equal;
  * final DEF and database equal to run 48's by sha256 (``ef0d3d9345fb``, ``ae619aab8583``); the
    GDS differs in 1,494 bytes, all inside the time stamps of its 249 library and structure
    header records;
  * SIGNOFF PASS, 29 checks passed, the record 18 of 18 among them; lock N/A, since the clone has
    no lock folder beside it;
  * power split, layout check, layout reports, utilization, four-state check, scan flush (4,565
    shifts), spare report (18 used), ``make gds-compare`` with the 19 fixed layers held (12
    layers differ, M2 to M7 and V1 to V6), ``make release-1.1-lef`` and ``make lef-compare`` (0
    differences): all pass.

