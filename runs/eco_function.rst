Functional ECO of release 1.1 on release 1.0's layout
=====================================================

1. Aim
------

Release 1.1 adds the saturation status (SAT_POINTS at ``0x040`` and STATUS bit 5) to a block
that is signed off and handed over as release 1.0. The change goes in as a functional ECO on
release 1.0's final database, not as a new layout: every start cell keeps its place, and only
what the new function needs is added, removed or rewired. The same pass adds spare-cell
clusters, so that the next change can be made in metal alone.

2. Start
--------

``make release-1.0`` extracts commit ``6b1083b`` (tag ``v1.0``) into ``build/release_1.0``, runs
its own ``make vt`` there and checks the final DEF against the digest of the released layout
(sha256 ``136f5fde14bd09b1...``, run 32). Only then are ``6_final.odb``, ``6_final.def``, the
GDS, the SDC and the scan chain report copied to ``build/release_1.0/start``. On this machine
the rebuild took about 3 min on 8 threads and gave the same DEF, database (``06e18719b545``)
and chain report.

3. Stage
--------

``make func-eco`` copies the start database into the flow's ``func_eco`` variant and runs
``flow/eco_function.tcl`` on it with the new synthesized netlist (54,717 cells, 15,930
registers; RTL of commit ``6480c6d``). ``make func-vt`` then runs the Vt recovery on the ECO's
new cells alone (``VT_RECOVERY_CELLS_FILE``), in the ``func_vt`` variant, whose final database
is the signed-off layout. Both run the flow's final stages and the GDS merge.

The stage, in order (figures of run 41, the released layout):

- Leaves of registers with little slack: 567 clock leaf nets clock a register with setup slack
  under 45 ps at SS or hold slack under 17.5 ps at FF on the start layout's routed wires. They
  take no new clock pin.
- Logic patch (``flow/eco_patch.tcl``). Both netlists are simulated on 32,768 random patterns
  from the same leaf values (register outputs by name, macro outputs, input ports, ties), in
  five classes of leaf density: uniform, and 1 with a chance of 1/8, 7/8, 1/32 and 31/32. An
  endpoint of the new netlist whose signature differs from the layout's, or that a new register
  reaches, is changed:

  - 12 new registers: the six pulse registers (``saturated_out`` of both drift-weight units,
    ``operand_saturated_out`` and ``update_saturated_out`` of both update units) and
    ``u_sched.sat_points[5:0]``
  - 7 changed registers: ``u_regs.ack_rdata[5:0]`` and ``u_regs.ack_error``
  - no changed clock-gate enable, macro input or output port

  Each changed input is rebuilt from the new netlist's gates back towards the leaves. A net
  whose function the layout already carries is taken from the layout; every other net gets a
  copy of its driving gate. The patch takes 174 nets from
  the layout, 16 of them through a new inverter, adds 165 cells (12 registers, 153 gates) and
  sweeps 64 gates of the read-data mux that nothing reads any more.
- Check by simulation: on a second set of 32,768 patterns the patched layout and the new
  netlist agree at all 18,638 endpoints. On release 1.0's layout the same check finds the 19
  endpoints that differ (12 registers missing, 7 changed). The check is a test; sign-off's
  ``equiv`` is the proof (section 4).
- Places: each new cell starts at the mean of its neighbours' centres and is legalized with
  every start cell LOCKED; the stage fails if a start cell moves. Legalization moved 3 new
  cells over 12 rows, the farthest 7.9 um (DPL-9537).
- Clock: each new register takes the leaf net and scan enable of a near register with the same
  clock source (all twelve are ungated on ``clk``), one new register a leaf, none on the 567
  leaves above.
- Scan: each new register goes into the link of a ``clk`` chain that it lengthens least, before
  the flop named:

  ============================================  =====  ========  ==============================================
  Register                                      Chain  Position  Before
  ============================================  =====  ========  ==============================================
  ``u_update_corrector.operand_saturated_out``  4      1594      ``u_state.read_x[5]``
  ``u_update_corrector.update_saturated_out``   3      757       ``u_carry_read.gen_stage[2].data[64]``
  ``u_dwu_corrector.saturated_out``             1      2179      ``u_carry_weight_p.gen_stage[4].data[82]``
  ``u_update_predictor.operand_saturated_out``  2      1179      ``u_carry_weight_p.gen_stage[4].data[58]``
  ``u_update_predictor.update_saturated_out``   2      1193      ``u_carry_weight_p.gen_stage[4].data[65]``
  ``u_dwu_predictor.saturated_out``             4      348       ``u_x0.curve[29][14]``
  ``u_sched.sat_points[0]``                     3      1999      ``u_regs.num_fwd[4]``
  ``u_sched.sat_points[1]``                     3      1997      ``u_regs.ld_wdata[5]``
  ``u_sched.sat_points[2]``                     3      1984      ``u_sched.stalls[5]``
  ``u_sched.sat_points[3]``                     3      1985      ``u_sched.stalls[5]``
  ``u_sched.sat_points[4]``                     3      2002      ``u_sched.sat_points[0]``
  ``u_sched.sat_points[5]``                     3      1974      ``u_sched.stalls[4]``
  ============================================  =====  ========  ==============================================

  Positions are those at each insertion, in the order of the table.

  Chain lengths, chains 0 to 7: release 1.0 87, 2,262, 2,262, 2,262, 2,262, 2,262, 2,262,
  2,259; release 1.1 87, 2,263, 2,264, 2,269, 2,264, 2,262, 2,262, 2,259 flops. Chain 3 takes
  the six SAT_POINTS flops, which stand beside the register file's flops.
- Spare cells (``flow/spare_cells.tcl``): 89 clusters, 1,335 cells, 140.14 um2, 1.31% of the
  10,675.1 um2 of standard cells; every register within 16.63 um (Manhattan, cell centres) of
  a spare cell. Each cluster holds a TIELO, two NAND2x1, two NOR2x1, two INVx1, two BUFx2,
  AOI21x1, OAI21x1, XOR2x1, a MUX2 made of AO22x1 and an INVx1 on the select (the kit has no
  MUX2 cell) and an SDFHx1, all RVT. Inputs are tied to the cluster's TIELO, outputs are open.
  The spare flop is clocked from a leaf of ``clk`` (two a leaf at most, none on the 567 leaves
  above; an ungated leaf where one lies within 5 um), so that a change that uses it routes no
  clock wire and finds it on the balanced tree; the 89 stand on 85 leaves, 78 of them gated,
  at most 47.31 um from the leaf's nearest pin. Its D, SI
  and SE are tied low and it is on no chain. A register with its clock tied would be an
  unclocked register to timing (``check_setup``).
- Routing: 657 nets whose pins changed lose their wires; incremental global route and detailed
  route, 0 violations after 4 passes.
- Repair of the touched paths: every start cell and every net but the touched ones is
  dont-touch. The data inputs of the sinks of the leaves that took a new clock pin count as
  touched. Setup repair at a 35 ps margin resizes 10 cells; hold repair at 12.5 ps adds 138
  hold buffers; 273 nets are routed again, 0 violations.
- Faster flavours: a new load on a start net slows the start path through it, and start cells
  may not move or grow. Their _R, _L and _SL views share footprint, pins and routing
  obstructions, so start logic cells on the touched paths below 36 ps go one flavour faster
  in place, with no change to placement or wires, in six rounds, from -35.19 ps to +35.35 ps at
  SS: 764 swaps on 759 cells, 5 of which went faster twice (section 6). The paths so slowed
  are the operand adders of N4 and N9, whose sums now also feed the
  copied saturation detects (-119.4 ps after the routed patch), the N5 and N10 update adders
  (run 33: +15.5 ps before repair), and the multipliers of release 1.0's critical set, which
  the new wires and later leaves slowed by up to 1.3 ps.
- Fillers back; the database is the variant's ``5_route.odb``. The stage ran in 152 s, most of
  it the two simulations at 32,768 patterns.
- Vt recovery of the new cells (``func_vt``): 53 candidates, 11 SLVT to RVT, 8 SLVT to LVT, 21
  LVT to RVT; the digests of every net's wire and every cell's place agree before and after.
  The Vt mix of the 63,947 cells: SLVT 2.4%, LVT 8.5%, RVT 89.1%.

Outputs beside the database: ``eco_cells.tsv`` (1,638 added, 64 removed, 764 flavour swaps on
759 cells) and ``scan_chains.tsv``.

4. Runs
-------

Flow figures are the flow's final report (setup at SS, hold at FF); sign-off figures are
``signoff run`` with ``--only frozen,slack,electrical`` (and structure, clocks, constrained for
run 37, equiv for runs 40 and 41) unless the row says otherwise.

====  ==============================================  ===========  ==========  =============  ============
Run   Change                                          Flow setup   Flow hold   Sign-off       Sign-off
                                                      (ps)         (ps)        setup (ps)     hold (ps)
====  ==============================================  ===========  ==========  =============  ============
33    patch, repair, faster flavours, no spares       +34.98       +10.49      +36.4          +9.87
34    one new register a leaf, hold margin 12.5 ps    +34.98       +10.57      +36.8          +11.65
35    spares, two flops a leaf                        +34.27       not read    not run        not run
36    spares off the 567 leaves, one flop a leaf      +34.43       not read    not run        not run
37    coupling-slowed endpoints, aim 36 ps, two a     +34.98       +10.98      +37.0          +11.89
      leaf
39    whole sign-off of run 37 (``--record``)         n/a          n/a         +37.0          +11.89
40    patterns in five density classes, 4,096         +35.15       not read    not run        not run
41    32,768 patterns; sign-off figures of run 42     +35.15       +10.97      +36.7          +11.9
====  ==============================================  ===========  ==========  =============  ============

Run 33's hold miss came from a BUFx4 leaf that took two new registers and captured a scan input
at 9.87 ps. Run 35's new spare flops on the multipliers' leaves, up to 47 um from their leaf
pin, took 0.8 ps from those paths; runs 36 and 37 keep those leaves free.

Run 39 gave SIGNOFF FAIL: equiv and rtl found 3 of 15,930 registers whose next state differs
(``u_regs.ack_rdata[3]`` and both ``operand_saturated_out``), and gatesim, power and ir failed
with them, since STATUS read ``0x2c`` for ``0x0c``. On uniform patterns the sum of the operand
adder leaves the 24-bit range on almost every pattern, so its saturation detect read 1 nearly
always and matched another near-constant net of the layout; the check by simulation, on
uniform patterns too, did not see it. Run 40 drew the patterns in five density classes: its
check found those 3 registers on run 37's layout, but sign-off's equiv found 5 registers of the
read-data mux that differ, since a fifth of 4,096 patterns drew too few address and access
combinations. Run 41, with 32,768 patterns, passes equiv (6 of 6 items) and is the released
layout; its whole sign-off is in the record "Whole sign-off".

5. Reference from scratch
-------------------------

``make reference`` takes the same netlist through the whole flow from scratch, in a work
folder of its own (run 38). The outline check had to move from 54% to 54.1%: the new netlist
needs 54.01% of the locked outline's core. Figures by ``scripts/layout_figures.tcl``, by
``signoff run --only slack,electrical`` (run 38) and by the whole sign-off of run 41's layout
(run 42); run times on 8 threads beside a 4-core sign-off run, the ECO's from ``make func-vt``
with release 1.0's start already built (its rebuild from nothing, with both syntheses, takes
480 s in all):

=======================  ============  =============  ============
Figure                   Release 1.0   ECO (run 41)   Reference
=======================  ============  =============  ============
Setup at SS, sign-off    +36.5 ps      +36.7 ps       +37.3 ps
Hold at FF, sign-off     +11.6 ps      +11.9 ps       +12.8 ps
Standard cells           62,373        63,947         62,144
of them spares           0             1,335          0
Cell area                10,655.5 um2  10,818.1 um2   10,651.4 um2
Signal and clock wire    377,058 um    380,777 um     375,291 um
Run time                 n/a           210 s          230 s
=======================  ============  =============  ============

The ECO layout is the one released:

- Every start cell keeps its place: the ``frozen`` check proves it against release 1.0's final
  DEF, with the 64 removed gates listed.
- Its power grid, macros, pins, clock tree, chains and the rest of its routing are release
  1.0's, which sign-off, the hand-off views and the chip's top have already taken.
- The reference is a new layout: every cell moves, its clock tree and chains are new, and the
  top would have to take new views whole.
- It carries the spare clusters for the next change in metal alone; the reference has none.
- Its margins meet release 1.0's; the reference's are a few tenths of a ps better, and come
  with a new layout.

6. Flavour swaps against the frozen count
-----------------------------------------

The stage's log gives the faster-flavour rounds of run 41 as 613, 73, 53, 17, 2 and 6 start
cells, 764 in all, and ``eco_cells.tsv`` holds one flavour line for each swap of each round.
Sign-off's ``frozen`` check counts ``cells_resized`` 759 (run 42): the logic cells of release
1.0's netlist that stand in the final netlist with another master, each once. Fill, decap and
tap cells hold no pins in the netlist and stay out of that count.

``scripts/flavour_swaps.tcl`` reads release 1.0's final DEF, a later DEF and the ECO's report,
and counts both. On the ``func_eco`` and on the ``func_vt`` final DEF it gives the same lines::

    tclsh scripts/flavour_swaps.tcl build/release_1.0/start/6_final.def \
        build/flow/results/asap7/lmm_stepper/func_vt/6_final.def \
        build/flow/results/asap7/lmm_stepper/func_vt/eco_cells.tsv

    PASS start_cells: 0 swapped cells that the start lacks
    PASS final_masters: 0 swapped cells whose final master is not the last swap
    PASS listed: 0 start logic cells changed master with no swap
      swap lines:         764
      swapped cells:      759
      cells swapped more than once: 5
    ...
      start logic cells of another master in the final layout: 759
    0 failed

The 5 lines of difference are 5 start cells that went one flavour faster in two rounds, from
RVT to SLVT. All 5 stand in the two update units.

The table lists the 5 cells with the rounds of their swaps.

==============================  ===========================  ======  ======
Cell                            Masters                      Round   Round
                                                             to L    to SL
==============================  ===========================  ======  ======
``u_update_predictor._11705_``  OAI21x1 R, then L, then SL   1       2
``u_update_predictor._11718_``  OAI21x1 R, then L, then SL   1       2
``u_update_predictor._11722_``  OAI21x1 R, then L, then SL   1       2
``u_update_predictor._11726_``  OAI21x1 R, then L, then SL   1       2
``u_update_corrector._12605_``  AO332x1 R, then L, then SL   1       6
==============================  ===========================  ======  ======

The rounds follow from the order of the report's lines and the log's count of each round. Of
the 759 cells, 448 went from RVT to LVT, 306 from LVT to SLVT and 5 from RVT to SLVT. No swapped
cell was removed, no start cell of another master is missing from the report, and the Vt
recovery of ``func_vt`` changed no start cell: its final DEF gives the same counts as that of
``func_eco``. The two figures therefore agree: 764 swaps, 759 cells.

7. Layers that release 1.1 changes
----------------------------------

``make gds-compare`` (``scripts/gds_compare.py``) compared release 1.0's final GDS with release
1.1's (run 41), each flattened and merged by layer, on 4 threads in 92 s (287 s of processor
time, 0.75 GB). Of 47 layers with shapes, 26 differ: the front-end and Vt layers, because the
ECO adds 1,638 cells, swaps 759 to faster flavours and lays the fill again (10,376 fill and
decap cells of release 1.0 keep their names with another master), and the signal layers M1 to
M7 with V0 to V6, because of the new and rerouted wires. V7, M8, V8 and M9, which carry the
power grid, are the same.

The table gives the merged polygons in one release only, for the drawn layers that differ.
Label differences stand on the pin layers alone (``well.PIN``, ``P_SUB.PIN``, ``M1.PIN`` and
``M2.PIN``), from the cells added and changed.

==========  ==============  ==============
Layer       Release 1.0     Release 1.1
            only            only
==========  ==============  ==============
GATE        109             50
GCut        2,428           3,546
Active      6,160           7,328
LIG         8,214           6,876
LISD        29,887          33,981
V0          27,958          36,998
M1          11,777          18,994
M2          1,655           4,384
V1          989             5,872
V2          2,188           5,081
M3          1,485           2,878
V3          1,130           2,016
M4          710             1,225
V4          407             728
M5          263             488
V5          138             328
M6          103             242
V6          69              205
M7          30              96
SDT         25,090          28,425
SLVT        1,613           255
LVT         2,831           642
==========  ==============  ==============

A change in metal alone must leave ``GDS_FIXED_LAYERS`` of ``flow/reports.mk`` (front end, V0,
implant and Vt layers, boundary, die area, V7 to M9) as they are. On release 1.0 against release
1.1 nine of them differ, as they should for this ECO (record "GDS comparison on bad inputs").
