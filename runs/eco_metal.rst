Metal-only ECO of release 1.2
=============================

Release 1.2 adds CTRL bit 2, ``sat_pause``, and INFO ``[31:24]``, REVISION ``0x12``
(interface specification, sections 3 and 3.1). The change is made on release 1.1's final
database in metal alone: release 1.1's spare cells take the new logic.

Run 45 is ``make metal-eco`` on commit ``edb4fe5``; run 46 is ``signoff run
signoff/lmm_stepper.toml --only slack,electrical,frozen,equiv -j 4`` on run 45's layout, in its
own output folder. The whole sign-off of release 1.2 has not run yet.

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
* ``ack_rdata[2]``, ``[25]`` and ``[28]`` take an AO22 of their release 1.1 D (on both A pins)
  and the new read term.
* The stage checks the patched layout against the new synthesized netlist by simulation on
  32,768 patterns of another seed at every endpoint: 18,639 endpoints, 0 differ (run 45).
  Sign-off's equiv proves it (run 46, 6 of 6 items).

Map (run 45, ``eco_metal_map.tsv``; wire is the output net's routed length):

================  ======================  ===========  =======  ========================  =========
Gate              Spare                   Master       Cluster  Output net                Wire (um)
================  ======================  ===========  =======  ========================  =========
ctrl_write_n      spare_c036_nand2_1      NAND2x1 R    36       u_regs.ctrl_write_n       1.80
ctrl_write        spare_c036_mux2_inv     INVx1 R      36       u_regs.ctrl_write         1.51
sat_pause_next_n  spare_c036_mux2_ao22    AO22x1 R     36       u_regs.sat_pause_next_n   1.64
sat_pause_d       spare_c036_nor2_1       NOR2x1 R     36       u_regs.sat_pause_d        0.56
sat_pause         spare_c036_sdff         SDFHx1 R     36       u_regs.sat_pause_n        27.80
clamp_corrector   spare_c037_nand2_1      NAND2x1 R    37       u_sched.clamp_corrector   3.04
clamp_predictor   spare_c048_nand2_1      NAND2x1 R    48       u_sched.clamp_predictor   25.66
clamp_weights     spare_c048_nand2_2      NAND2x1 R    48       u_sched.clamp_weights     19.87
clamp_updates_n   spare_c037_nor2_1       NOR2x1 R     37       u_sched.clamp_updates_n   1.64
clamp_updates     spare_c037_inv_1        INVx1 R      37       u_sched.clamp_updates     3.22
clamp_any_n       spare_c037_nor2_2       NOR2x1 R     37       u_sched.clamp_any_n       25.45
pause_request     spare_c036_oai21        OAI21x1 R    36       u_sched.pause_request     1.49
pause_request_n   spare_c036_inv_1        INVx1 R      36       u_sched.pause_request_n   2.79
ctrl_read_sat     spare_c024_nor2_1       NOR2x1 R     24       u_regs.ctrl_read_sat      1.24
ack_rdata_2_d     spare_c024_mux2_ao22    AO22x1 R     24       u_regs.ack_rdata_2_d      30.96
ack_rdata_25_d    spare_c048_mux2_ao22    AO22x1 R     48       u_regs.ack_rdata_25_d     40.81
ack_rdata_28_d    spare_c047_mux2_ao22    AO22x1 R     47       u_regs.ack_rdata_28_d     10.85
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
* The scan flush test on run 45's final netlist passes: 8 chains flushed in 4,565 shifts
  (``make scan-flush SCAN_STAGE=6_final``).

4. Routing
----------

* 40 nets change their pins: 18 existing nets gain or lose pins, 5 tie nets lose 4 to 16 pins,
  17 nets are new (``eco_metal_nets.tsv``). They lose their wires and are routed anew at or under
  M5 (``ECO_METAL_TOP_LAYER``); every other signal net is dont_touch during the route.
* The incremental global route stored no congestion marker (GRT-1279): its overflow is 0.
* The detailed route ended with 0 violations after 6 iterations (6, 3, 1, 1, 1, 0).
* Sign-off's frozen check counts 42 nets rerouted: the 40 above and two held nets, ``_4933_``
  and ``_5901_``, whose wires the detailed router moved although they were dont_touch. The
  requirement that every other net keeps its wires is therefore not met for these two nets
  (open).
* The stage took 64 s; ``make metal-eco`` to GDS 80 s.

5. Masks
--------

``make gds-compare`` (``scripts/gds_compare.py``, flat merge per layer, 4 threads, 108 s)
between release 1.1's GDS and run 45's GDS; merged polygons in one GDS only:

======  ============  ============
Layer   1.1 only      1.2 only
======  ============  ============
M2      68            115
V1      61            71
V2      97            200
M3      62            181
V3      47            172
M4      38            143
V4      32            128
M5      25            59
V5      20            0
M6      22            0
V6      25            0
M7      12            0
======  ============  ============

* 12 of 47 layers differ: M2 to M7 and V1 to V6. This is the mask set of a re-spin.
* V5 to M7 differ only by shapes removed: old wires of rerouted nets.
* M1 and every front-end, V0, implant and Vt layer, V7, M8, V8 and M9 are the same (19 layers
  listed under ``GDS_FIXED_LAYERS``, PASS).

6. Sign-off figures (run 46)
----------------------------

* frozen: PASS, 9 of 9 items (base_layers, placement, pins, pin_order, outline, layers V7, M8,
  V8, M9); cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 42.
* equiv: PASS, 6 of 6 items, against the resynthesized release 1.2 RTL.
* slack: PASS; setup +36.9 ps at SS (release 1.1: +36.7 ps), hold +11.9 ps at FF (release 1.1:
  +11.9 ps); shift setup +5,395.2 ps.
* electrical: PASS, 13 of 13 items.
* Not yet run on this layout: rtl, bench, gatesim, power, ir, drc, lvs and the rest of the whole
  sign-off.

7. Spares after the ECO
-----------------------

``make spare-report`` on run 45:

* Used: 17 spares in 5 clusters (cluster 24: 2, 36: 7, 37: 4, 47: 1, 48: 3).
* Left: 1,318 spares; cluster 36 has no OAI21, MUX2 or spare flop left, and one NAND2, NOR2 and
  INV.
* Farthest register from a free spare of each kind: TIELO 18.74 um, NAND2 20.93 um, NOR2
  23.41 um, INV 17.60 um, BUF 17.66 um, AOI21 18.12 um, OAI21 23.89 um, XOR2 17.74 um, MUX2
  34.13 um, SDFF 23.65 um.

8. Hand-off
-----------

* ``make handoff`` on run 45 rebuilt the views (GDS, netlist, SPEF and Liberty at SS, TT and FF,
  SDC of each mode, LEF).
* ``make lef-compare`` of release 1.1's hand-off LEF with release 1.2's: 0 differences (237 pins,
  300 shapes, obstructions on 19 layers). Release 1.1's LEF is the copy made from release 1.1's
  views before this run, kept in the release 1.1 start folder; it is not rebuilt from its
  commit by a make target.

9. Paths (run 46)
-----------------

Ten worst setup endpoints, functional mode at SS (slack in ps):

=====  ==========================================================  ====================================================================
Slack  Endpoint                                                    Start
=====  ==========================================================  ====================================================================
36.9   u_fwd_out.clockgate$_178/ENA                                m_axis_fwd_tready
39.1   u_fwd_out.clockgate$_180/ENA                                m_axis_fwd_tready
40.0   u_fwd_out.clockgate$_42/ENA                                 m_axis_fwd_tready
40.0   u_update_corrector.product[0][41]/D                         u_update_corrector.gen_factor[0].partial_low[12]/QN
40.2   u_fwd_out.clockgate$_100/ENA                                m_axis_fwd_tready
40.3   u_update_predictor.gen_factor[3].partial_high[28]/D         u_update_predictor.gen_factor[3].operand[13]/QN
40.7   u_fwd_out.clockgate$_102/ENA                                m_axis_fwd_tready
41.0   u_fwd_out.clockgate$_40/ENA                                 m_axis_fwd_tready
41.5   u_update_corrector.gen_factor[2].partial_high[24]/D         u_update_corrector.gen_factor[2].loading_operand[17]/QN
42.9   u_update_corrector.gen_factor[2].partial_high[26]/D         u_update_corrector.gen_factor[2].loading_operand[17]/QN
=====  ==========================================================  ====================================================================

None of them passes a patched net. The endpoints of the patch, setup at SS and hold at FF:

* ``u_regs.ack_rdata[2]/D``: setup +92.0 ps, hold +62.1 ps.
* ``u_regs.ack_rdata[25]/D``: setup +115.2 ps, hold +76.2 ps.
* ``u_regs.ack_rdata[28]/D``: setup +157.2 ps, hold +67.1 ps.
* ``spare_c036_sdff/D`` (sat_pause): setup +296.1 ps, hold +66.9 ps.
* ``u_sched.state[0]/D``: setup +410.2 ps; ``u_sched.state[1]/D``: setup +439.5 ps (from a clamp
  pulse flop, 100 um away).
* Scan links: ``spare_c036_sdff/SI`` hold +23.6 ps; ``u_regs.window_reading/SI`` hold +40.3 ps.
* Worst hold at FF: +11.9 ps at ``u_update_predictor.product[0][30]/SI``, as in release 1.1.

10. Whole sign-off (run 47)
---------------------------

Run 47 is ``signoff run signoff/lmm_stepper.toml --record -j 4`` in the project's folder on run
45's layout, on the tree of commit ``e44dbcf`` (bench of ``bef5e43``):

* SIGNOFF PASS, 29 checks passed; N/A antenna, rebuilt, levels, faults, record; 2,038 s.
* Setup +36.9 ps at SS, hold +11.9 ps at FF; power 61.95 mW; IR 2.67% (18.7 mV) on the worse
  rail; wire 380,577 um; synthesized cells 53,156.
* ``runs/signoff.csv`` is the command's ``--record`` output of this run.
* The release run (``--release``) and ``make signoff`` in a clean clone have not run on release
  1.2.
