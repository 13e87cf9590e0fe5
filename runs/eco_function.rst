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

The stage, in order (figures of run 37, the released layout):

- Leaves of registers with little slack: 567 clock leaf nets clock a register with setup slack
  under 45 ps at SS or hold slack under 17.5 ps at FF on the start layout's routed wires. They
  take no new clock pin.
- Logic patch (``flow/eco_patch.tcl``). Both netlists are simulated on 4,096 random patterns
  from the same leaf values (register outputs by name, macro outputs, input ports, ties). An
  endpoint of the new netlist whose signature differs from the layout's, or that a new register
  reaches, is changed:

  - 12 new registers: the six pulse registers (``saturated_out`` of both drift-weight units,
    ``operand_saturated_out`` and ``update_saturated_out`` of both update units) and
    ``u_sched.sat_points[5:0]``
  - 7 changed registers: ``u_regs.ack_rdata[5:0]`` and ``u_regs.ack_error``
  - no changed clock-gate enable, macro input or output port

  Each changed input is rebuilt from the new netlist's gates back towards the leaves. A net
  whose function the layout already carries is taken from the layout (125 nets), 19 through a
  new inverter; every other net gets a copy of its driving gate. The patch adds 137 cells (12
  registers, 125 gates) and sweeps 66 gates of the read-data mux that nothing reads any more.
- Check by simulation: on a second set of 4,096 patterns the patched layout and the new netlist
  agree at all 18,638 endpoints. On release 1.0's layout the same check finds 17 endpoints
  that differ (12 registers missing, 5 of the 7 changed ones; the other two differ only for one
  address of the 1,024, which these patterns do not draw). The check is a test; sign-off's
  ``equiv`` is the proof.
- Places: each new cell starts at the mean of its neighbours' centres and is legalized with
  every start cell LOCKED; the stage fails if a start cell moves. Legalization moved 3 cells
  over 12 rows, the farthest 8.0 um (DPL-9537).
- Clock: each new register takes the leaf net and scan enable of a near register with the same
  clock source (all twelve are ungated on ``clk``), one new register a leaf, none on the 567
  leaves above.
- Scan: each new register goes into the link of a ``clk`` chain that it lengthens least, before
  the flop named:

  ============================================  =====  ========  ==============================================
  Register                                      Chain  Position  Before
  ============================================  =====  ========  ==============================================
  ``u_update_corrector.operand_saturated_out``  5      1528      ``select_fields[208]``
  ``u_update_corrector.update_saturated_out``   3      757       ``u_carry_read.gen_stage[2].data[64]``
  ``u_dwu_corrector.saturated_out``             1      1672      ``u_carry_drift_p.gen_stage[1].data[65]``
  ``u_update_predictor.operand_saturated_out``  1      1673      ``u_carry_drift_p.gen_stage[1].data[65]``
  ``u_update_predictor.update_saturated_out``   2      1192      ``u_carry_weight_p.gen_stage[4].data[65]``
  ``u_dwu_predictor.saturated_out``             4      377       ``u_x0.curve[39][20]``
  ``u_sched.sat_points[0]``                     3      1997      ``u_regs.ld_wdata[5]``
  ``u_sched.sat_points[1]``                     3      254       ``u_regs.ld_wdata[100]``
  ``u_sched.sat_points[2]``                     3      258       ``u_regs.ld_wdata[34]``
  ``u_sched.sat_points[3]``                     3      257       ``u_regs.ld_wdata[102]``
  ``u_sched.sat_points[4]``                     3      1975      ``u_regs.ld_wdata[1]``
  ``u_sched.sat_points[5]``                     3      2003      ``u_regs.ld_wdata[4]``
  ============================================  =====  ========  ==============================================

  Chain lengths, chains 0 to 7: release 1.0 87, 2,262, 2,262, 2,262, 2,262, 2,262, 2,262,
  2,259; release 1.1 87, 2,264, 2,263, 2,269, 2,263, 2,263, 2,262, 2,259 flops. Chain 3 takes
  the six SAT_POINTS flops, which stand beside the register file's window flops.
- Spare cells (``flow/spare_cells.tcl``): 89 clusters, 1,335 cells, 140.14 um2, 1.31% of the
  10,675.1 um2 of standard cells; every register within 16.63 um (Manhattan, cell centres) of
  a spare cell. Each cluster holds a TIELO, two NAND2x1, two NOR2x1, two INVx1, two BUFx2,
  AOI21x1, OAI21x1, XOR2x1, a MUX2 made of AO22x1 and an INVx1 on the select (the kit has no
  MUX2 cell) and an SDFHx1, all RVT. Inputs are tied to the cluster's TIELO, outputs are open.
  The spare flop is clocked from a leaf of ``clk`` (two a leaf at most, none on the 567 leaves
  above; an ungated leaf where one lies within 5 um), so that a change that uses it routes no
  clock wire and finds it on the balanced tree; 77 of the 89 stand on gated leaves. Its D, SI
  and SE are tied low and it is on no chain. A register with its clock tied would be an
  unclocked register to timing (``check_setup``).
- Routing: 587 nets whose pins changed lose their wires; incremental global route and detailed
  route, 0 violations after 4 passes.
- Repair of the touched paths: every start cell and every net but the touched ones is
  dont-touch. The data inputs of the sinks of the leaves that took a new clock pin count as
  touched. Setup repair at a 35 ps margin and hold repair at 12.5 ps add 141 cells (8 buffers,
  133 hold buffers); 278 nets are routed again, 0 violations.
- Faster flavours: a new load on a start net slows the start path through it, and start cells
  may not move or grow. Their _R, _L and _SL views share footprint, pins and routing
  obstructions, so 379 start logic cells on the touched paths below 36 ps go one flavour faster
  in place, with no change to placement or wires, in two rounds (a third that gained nothing
  was taken back). The worst paths so slowed are the N5 and N10 update adders', whose top
  quotient bits now also feed the saturation detect (run 33: +15.5 ps before repair), and the
  multipliers of release 1.0's critical set, which the new wires and later leaves slowed by up
  to 1.3 ps.
- Fillers back; the database is the variant's ``5_route.odb``. The stage ran in 48 s.
- Vt recovery of the new cells (``func_vt``): 23 candidates, 11 SLVT to RVT, 3 SLVT to LVT, 10
  LVT to RVT; the digests of every net's wire and every cell's place agree before and after.

Outputs beside the database: ``eco_cells.tsv`` (1,613 added, 66 removed, 379 faster flavours)
and ``scan_chains.tsv``.

4. Runs
-------

Flow figures are the flow's final report (setup at SS, hold at FF); sign-off figures are
``signoff run --only frozen,slack,electrical`` (and structure, clocks, constrained for run 37).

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
====  ==============================================  ===========  ==========  =============  ============

Run 33's hold miss came from a BUFx4 leaf that took two new registers and captured a scan input
at 9.87 ps. Run 35's new spare flops on the multipliers' leaves, up to 47 um from their leaf
pin, took 0.8 ps from those paths; runs 36 and 37 keep those leaves free.

Run 37 at sign-off: frozen 5 of 5 (placement with the 66 listed removals), structure 7 of 7,
electrical 13 of 13, slack 36 of 36, clocks 16 of 16, constrained 19 of 19, 86,063 timed
endpoints. Worst setup: ``m_axis_fwd_tready`` to ``u_fwd_out.clockgate$_178/ENA``, the path
that was worst in release 1.0 too. Worst hold: ``u_update_predictor.product[0][30]/SI``.

5. Reference from scratch
-------------------------

``make reference`` takes the same netlist through the whole flow from scratch, in a work
folder of its own (run 38). The outline check had to move from 54% to 54.1%: the new netlist
needs 54.01% of the locked outline's core. Figures by ``scripts/layout_figures.tcl`` and by
``signoff run --only slack,electrical``:

=======================  ============  ============  ============
Figure                   Release 1.0   ECO (run 37)  Reference
=======================  ============  ============  ============
Setup at SS, sign-off    +36.5 ps      +37.0 ps      +37.3 ps
Hold at FF, sign-off     +11.6 ps      +11.9 ps      +12.8 ps
Standard cells           62,373        63,920        62,144
of them spares           0             1,335         0
Cell area                10,655.5 um2  10,815.2 um2  10,651.4 um2
Signal and clock wire    377,058 um    380,444 um    375,291 um
=======================  ============  ============  ============

The ECO layout is the one released:

- Every start cell keeps its place, and 66,968 start instances are unchanged in place; the
  ``frozen`` check proves it against release 1.0's final DEF.
- Its power grid, macros, pins, clock tree, chains and the rest of its routing are release
  1.0's, which sign-off, the hand-off views and the chip's top have already taken.
- The reference is a new layout: every cell moves, its clock tree and chains are new, and the
  top would have to take new views whole.
- It carries the spare clusters for the next change in metal alone; the reference has none.
- Its margins meet release 1.0's; the reference's are a few tenths of a ps better, and come
  with a new layout.
