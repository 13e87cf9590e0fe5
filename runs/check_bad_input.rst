Layout check on bad inputs
==========================

``scripts/check_layout.tcl`` holds a DEF to the floorplan and scan targets and exits 1 on any
failure. It passed all 15 checks on the placed DEF of run 13. It was then run on two DEFs made
bad on purpose, to see it fail.

The first is the placed DEF of run 13 with three faults: loading macro 0 turned from MY to R0,
``apb_psel`` moved to the south edge, and the SI pin of one scan flop of chain 3 left open. The
check exited 1 with three failures::

    FAIL macro_orientation: 2 faults {u_ldmem.gen_macro\[0\].u_ram.u_macro faces no macro} ...
    FAIL pin_sides: 1 faults {apb_psel on south, not west}
    FAIL chains: 13375 flops on 8 chains, 2 faults {chain 3 ends at ''} {752 scan flops on no chain}
    3 failed

The second is the floorplan of run 3 with the first power grid built on it again (record "Power
grid via stacks"), whose mesh does not reach the rails. The check exited 1::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL grid_VDD: check_power_grid gives 0
    FAIL grid_VSS: check_power_grid gives 0
    2 failed

The macro pin test failed likewise on the DEF of run 3, with 2,118 macro pins off the M4
tracks (record "Macro pin access"). A missing DEF or a crash of the script also exits non-zero,
and ``make check-place`` passes only when the script ran to its end and printed ``0 failed``.

Equivalence of the placed netlist on bad inputs
===============================================

``make eqcheck-place`` writes the netlist of ``3_place.odb`` without its taps, removes the scan
outputs from it and from the reference, and proves it equal to the RTL with ``scan_en`` held at
0. It passes only on the checker's exit code 0. On the K = 4 placement (``3_place.odb`` sha256
``203b63dbf200``, netlist copy ``8bfc7d8c7ff0``, 15,918 scan flops on 8 chains) it passed in
42 s on 4 threads. It was then run on three bad inputs. The checker's own lines for each stand
in the tools README, section 5.3.

The first bad input is the database before the stitch, ``3_1_place_gp_skip_io.odb``, whose scan
flops have open SI pins. The target stopped before the proof::

    make -o place -o build/synth/lmm_stepper.v eqcheck-place \
        EQCHECK_PLACE_ODB=build/flow/results/asap7/lmm_stepper/base/3_1_place_gp_skip_io.odb

    eqcheck_layout: 15918 scan flops with an open SI, such as {select_fields\[0\]$_DFFE_PP_} ...
    make: *** [tools/tools.mk:113: eqcheck-place] Error 1

The second is the netlist copy with the inverter ahead of the output buffer of
``s_axis_nrm_tready`` made a buffer. The job of the passing run was run again on a copy of its
inputs, changed by one line::

    sed -i '62682s/^ INVx1_ASAP7_75t_R _6994_ / BUFx2_ASAP7_75t_R _6994_ /' in/lmm_stepper.v

The check exited 1 after 160 s. It found the difference at ``s_axis_nrm_tready``, with a trace
of six cycles.

The third is the netlist copy with the write-enable gate of state macro 0
(``u_state.gen_macro[0].u_ram._019_``) turned from NOR2 to AND2, which holds the enable low::

    sed -i '238516s/^ NOR2x1_ASAP7_75t_L / AND2x2_ASAP7_75t_L /' in/lmm_stepper.v

The check exited 2, no answer, after 906 s, so it failed. A cell of the scheduler turned from
AND2 to OR2 (``u_sched._05277_``) ended the same way after 930 s. In both the checker found no
relation between the registers and gave no trace; it names the missing reset in the job as the
likely cause. Such a failure takes about 15 minutes of the 20 that CI aims at. The line numbers
of the ``sed`` commands are those of the netlist copy ``8bfc7d8c7ff0``.

Vt mix report on bad inputs
===========================

``scripts/vt_mix.tcl`` counts the standard cells of a DEF by threshold voltage, taps, fill,
decap and macros apart, and holds the count to the specification's Vt mix after recovery. On
the final DEF of the netlist ``83045bd36df5`` it passed (record "Layout reports"). The bad
input is that DEF with every RVT standard cell (49,375) turned into its SLVT twin. The target
exited with an error::

    make vt-mix REPORT_STAGE=bad REPORT_DEF=build/reports/bad/vt_slvt.def

    FAIL slvt_share: SLVT 83.6 % of cells (84.4 % of area), at most 25 %
    FAIL rvt_share: RVT 0.0 % of cells (0.0 % of area), at least 35 %
    2 failed
    make: *** [flow/reports.mk:24: vt-mix] Error 1

Clock gating report on bad inputs
=================================

``scripts/clock_gating.tcl`` traces every register's clock pin back through the tree's
repeaters and the clock gates to a clock port, and fails on a trace that stops short. On the
same final DEF it passed. The bad input is that DEF with the leaf clock buffer
``clkbuf_leaf_10_clk`` made an ``AND2x2_ASAP7_75t_L`` (its A and Y pins kept), and the clock
pin of ``u_regs.access_valid$_SDFF_PP0_`` moved from its leaf net to a new net with no driver.
The target exited with an error::

    make clock-gating REPORT_STAGE=bad REPORT_DEF=build/reports/bad/clock_unknown.def

    FAIL clock_trace: 15804 registers and 1316 gates traced to clk or apb_pclk, 123 cells untraced {122 where clkbuf_leaf_10_clk (AND2x2_ASAP7_75t_L) drives the clock} {1 where net orphan_clock has no driver}
    1 failed
    make: *** [flow/reports.mk:27: clock-gating] Error 1

The 122 cells are the registers and clock gates on that leaf buffer.

Clock report on bad inputs
==========================

``scripts/clock_report.tcl`` reports insertion delay and skew at the registers and each SRAM
clock pin's advance over the registers' mean, at one corner a session, and fails where an
advance at FF is under 50 ps. On the same final DEF with its SPEF it passed at SS and FF.

The first bad input names a SPEF that does not exist. The target stopped before timing::

    make clock-report REPORT_STAGE=bad REPORT_DEF=build/reports/bad/sram_late.def \
        REPORT_SPEF=build/reports/bad/missing.spef REPORT_CORNERS=FF

    FAIL parasitics: LAYOUT_SPEF build/reports/bad/missing.spef is not there
    1 failed
    make: *** [flow/reports.mk:31: clock-report] Error 1

The second is the final DEF with the read clock of state macro 2 moved late, from its tap net
``sram_clock_9`` to the leaf net ``clknet_leaf_0_u_drift_corrector__00368_`` of the register
tree, timed with the stage's SPEF (which warns that the pin has left ``sram_clock_9``). Both
corners ran. SS, which has no limit, passed with that pin 42.4 ps behind the registers' mean.
FF failed, so the target exited with an error::

    make clock-report REPORT_STAGE=bad REPORT_DEF=build/reports/bad/sram_late.def \
        REPORT_SPEF=build/flow/results/asap7/lmm_stepper/base/6_final.spef

      u_state.gen_macro[2].u_ram.u_macro       rclk  clk          221.2     -21.1
    FAIL sram_advance: 14 SRAM clock pins -21.1 to 137.9 ps ahead of the registers' mean, at least 50.0 ps; 1 faults {u_state.gen_macro[2].u_ram.u_macro/rclk -21.1 ps ahead}
    1 failed
    make: *** [flow/reports.mk:31: clock-report] Error 1

Hold cell report on bad inputs
==============================

``scripts/hold_cells.tcl`` counts the repair's hold cells by the loads they drive and times
the SRAM inputs' hold at FF. It fails on a hold cell that is no buffer on a data net and on
negative hold slack at an SRAM input. On the same final DEF with its SPEF it passed. The bad
input is the DEF of the second clock report case, with the hold cell ``hold10000`` also made
an ``AND2x2_ASAP7_75t_R``. The target exited with an error::

    make hold-cells REPORT_STAGE=bad REPORT_DEF=build/reports/bad/sram_late.def \
        REPORT_SPEF=build/flow/results/asap7/lmm_stepper/base/6_final.spef

    FAIL hold_identity: 3193 hold cells (1 AND2x2_ASAP7_75t_R, 2561 BUFx2_ASAP7_75t_R, 631 BUFx4_ASAP7_75t_R), 1 not buffers on data nets {hold10000 is AND2x2_ASAP7_75t_R}
      u_state.gen_macro[2].u_ram.u_macro                0        -32.6
    FAIL sram_hold: worst hold slack at 1112 timed of 1272 SRAM input pins -32.6 ps at FF (u_state.gen_macro[2].u_ram.u_macro/raddr_in[4]), at least 0.0 ps
    2 failed
    make: *** [flow/reports.mk:36: hold-cells] Error 1

The late read clock takes state macro 2's worst input hold slack from 60.0 ps to -32.6 ps,
at a read address pin.

A missing DEF or a crash of a script also exits non-zero, and each of these targets passes
only when its script ran to its end and printed ``0 failed``.

Hand-off view checks on bad inputs
==================================

``make handoff`` checks each view in ``build/handoff_work`` and copies it to ``build/handoff``
only when its check passed. On the final database (``6_final.odb`` sha256 ``3ecf305607b6``)
every check passed. Each check was then run on a bad input made from that run's files. The
commands run from the repository root, with ``W=build/handoff_work``, ``R`` the flow's results
folder, ``P=$FLOW_HOME/platforms/asap7`` and ``$LAYOUT_TOOL`` the layout tool of
``tools/layout.mk``.

The abstract as the layout tool writes it, before the notch is cut out, failed the LEF check::

    tclsh flow/handoff_check.tcl lef $W/abstract.lef $W/outline.txt $W/ports.tsv

    FAIL lef_notch: 1 notch part(s) of the box; layers with an obstruction there: 20, such as
        {Active {0 0 284.04 142.02}} {Gate {0 0 284.04 142.02}} ...
    1 failed

A timing model written from the shift constraints, in which ``scan_en`` is free, failed the
Liberty check. The functional mode holds ``scan_en``, so its model has no arc on it::

    HANDOFF_ODB=$R/6_final.odb HANDOFF_CORNER=SS HANDOFF_SDC=$W/lmm_stepper_shift.sdc \
        HANDOFF_WORK=$W/bad_mode PLATFORM_DIR=$P $LAYOUT_TOOL -exit flow/handoff_corner.tcl
    tclsh flow/handoff_check.tcl liberty $W/bad_mode/lmm_stepper_SS.lib $W/ports.tsv SS \
        "clk apb_pclk" scan_en

    FAIL lib_held: 1 port(s) held by case analysis (scan_en), with arcs on 1, such as scan_en
    1 failed

The SS SPEF with every 500th net left out (134 of 67,427 nets) failed the SPEF check of the
corner run, which read it in place of a fresh extraction. The run exited 1::

    awk '/^\*D_NET/ {count++; drop = (count % 500 == 0)} !drop' $W/lmm_stepper_SS.spef > $W/bad_cts/dropped.spef
    HANDOFF_SPEF=$W/bad_cts/dropped.spef HANDOFF_ODB=$R/6_final.odb HANDOFF_CORNER=SS \
        HANDOFF_SDC=$W/views.sdc HANDOFF_WORK=$W/bad_cts PLATFORM_DIR=$P \
        $LAYOUT_TOOL -exit flow/handoff_corner.tcl

    FAIL spef: 0 drivers annotated in part, 134 driving a net without parasitics, such as
        {s_axis_nrm_tdata[0]} _7187_/Y _7707_/Y _8214_/Y clkbuf_0_u_carry_weight_c__1217_/Y
    1 failed

The same run on the clock tree database ``4_cts.odb``, which has no wires, stopped in the
extraction, and exited 1 before it wrote a SPEF.

A netlist written from the final database with its taps, fill and decap (``write_verilog``
without ``-remove_cells``, in ``$W/bad_fill``) failed the read-back, which links from Liberty
alone. The run exited 1::

    HANDOFF_WORK=$W/bad_fill PLATFORM_DIR=$P $LAYOUT_TOOL -exit flow/handoff_readback.tcl

    FAIL netlist_link: link_design gives 0

The read-back of the constraints failed when the functional-mode file was a copy of the shift
file (``$W/bad_mode/lmm_stepper_func.sdc``)::

    FAIL sdc_func: periods clk 10000.000, apb_pclk 10000.000 ps
    1 failed

Four-state reset check on bad inputs
====================================

``make xcheck`` runs the reset bench of ``tests/xcheck`` in four states on the RTL and on the
synthesized netlist. Every register starts unknown, and both resets are held for the
specification's minimum of 32 ns and released together. For the 300 ``apb_pclk`` cycles after
the release every control output must be 0 or 1 at each cycle of its clock, and a STATUS read
after the refusal window must show idle. A run passes only on exit code 0 with the bench's pass
line. The variable ``XCHECK_NETLIST`` points the netlist run at a copy.

The bench first held the output stream's ``m_axis_fwd_tready`` at 1. On the netlist with
54,431 cells and 15,918 registers (sha256 ``5a5950e9df99``) it passed on the RTL in 0.3 s and
on the netlist in 1.3 s, each with 1,424 samples and no unknown output. The bench now leaves
``m_axis_fwd_tready`` unknown, and the same RTL and netlist pass in 0.2 s and 1.2 s, with the
same 1,424 samples.

The first bad input is that netlist with the reset taken out of the ``m_axis_fwd_tvalid``
register: the reset net at the B pin of the AOI21 ahead of its D pin is replaced by 0. With
``m_axis_fwd_tready`` at 1 the check passed, because the register then takes the value of the
reset ``head_valid`` register, which is 0 from the first core edge of the reset. With
``m_axis_fwd_tready`` unknown the register stays unknown, and the check fails::

    sed -e '84599s/(_5487_)/(1'\''b0)/' build/synth/lmm_stepper.v > build/simchecks/tvalid_noreset.v
    make -o build/synth/lmm_stepper.v xcheck-netlist XCHECK_NETLIST=build/simchecks/tvalid_noreset.v

    ERROR: tests/xcheck/lmm_xcheck_tb.sv:116: XCHECK at 33.046 ns: m_axis_fwd_tvalid is x
    ERROR: tests/xcheck/lmm_xcheck_tb.sv:116: XCHECK at 33.046 ns: m_axis_fwd_tvalid is not 0 without a run
    ERROR: tests/xcheck/lmm_xcheck_tb.sv:116: XCHECK at 35.178 ns: m_axis_fwd_tlast is x
    ERROR: tests/xcheck/lmm_xcheck_tb.sv:232: XCHECK FAIL: 4492 faults in 1424 samples
    xcheck: FAIL: netlist, exit code 1, 1.7 s, log build/checks/xcheck/netlist.log
    make: *** [tools/checks.mk:38: xcheck-netlist] Error 1

The second is the netlist with the reset taken out of the scheduler's engine state
(``u_sched.state[1:0]``): in the NOR2 and the AND2 ahead of the two D pins the reset net is
replaced by a constant, so each register holds its unknown start value. The check failed
with the bench in either form. With ``m_axis_fwd_tready`` unknown::

    sed -e '65386s/(_5487_)/(1'\''b0)/' -e '65391s/(_5486_)/(1'\''b1)/' \
        build/synth/lmm_stepper.v > build/simchecks/state_noreset.v
    make -o build/synth/lmm_stepper.v xcheck-netlist XCHECK_NETLIST=build/simchecks/state_noreset.v

    ERROR: tests/xcheck/lmm_xcheck_tb.sv:116: XCHECK at 33.046 ns: s_axis_nrm_tready is x
    ERROR: tests/xcheck/lmm_xcheck_tb.sv:116: XCHECK at 33.046 ns: s_axis_nrm_tready is not 0 without a run
    XCHECK early STATUS read: data 00000000, pslverr 1
    XCHECK late STATUS read: data 0000000x, pslverr 0
    ERROR: tests/xcheck/lmm_xcheck_tb.sv:232: XCHECK FAIL: 2250 faults in 1424 samples
    xcheck: FAIL: netlist, exit code 1, 1.5 s, log build/checks/xcheck/netlist.log
    make: *** [tools/checks.mk:38: xcheck-netlist] Error 1

The bench reports the first 20 faults only. The line numbers of the ``sed`` commands are those
of the netlist ``5a5950e9df99``.

Scan flush test on bad inputs
=============================

``make scan-flush`` writes the netlist of a layout stage's DEF, traces the 8 chains in it and
holds them to the stitch report (``scan_chains.tsv``). It then shifts every chain in
simulation with ``scan_en`` at 1, checks each macro's enables at every shift edge and checks
each macro's contents after the shift. On the routed DEF after the ECO (``6_final.def`` of the
eco variant, sha256 ``37382eb2286a``) it passed in 25.4 s (record "Scan flush on the routed
netlist").

Each bad input is that DEF with one pin moved from its net to another net in the NETS section,
by a text edit. ``net654`` is driven by a TIELO cell. ``SCAN_DEF`` points the target at the
copy, ``SCAN_STAGE`` names its netlist, and ``SCAN_REPORT`` names the stitch report of the
passing run. For the first bad input the command was::

    make scan-flush SCAN_STAGE=si_tied SCAN_FLOW_TARGET= SCAN_DEF=build/simchecks/eco_bad/si_tied.def \
        SCAN_REPORT=build/flow/results/asap7/lmm_stepper/eco/scan_chains.tsv

The first bad input breaks chain 3. The SI pin of its flop at position 1000
(``u_regs.path_count[10]``) is moved from net ``_1348_``, driven by the flop at position 999,
to ``net654``. The trace failed, and the target stopped before the shift::

    trace_chains: FAULT: chain 3 stops at u_dwu_corrector.segment_slope[11]$_DFFE_PP__654 (TIELOx1_ASAP7_75t_R), which drives net654 from pin L
    trace_chains: FAULT: 1000 flops on no chain, such as {select_fields[182]$_DFFE_PP_ (SDFHx1_ASAP7_75t_R)} ...
    trace_chains: FAULT: chain 3 has 1262 flops in the netlist and 2262 in the stitch report
    trace_chains: FAULT: chain 3 position 0 holds u_regs.path_count[10]$_SDFFE_PP0P_ in the netlist and u_sched.slot_path[28][17]$_DFFE_PP_ in the stitch report
    trace_chains: 14918 of 15918 flops on 8 chains
    trace_chains: FAIL, 4 faults
    make: *** [tools/checks.mk:62: scan-flush] Error 1

The shift of that netlist was then run alone, with the chain lengths and inversions of the
passing run. The simulator command is the one of ``tools/checks.mk``. Chain 3 failed from its
first compared bit::

    tclsh tests/scan/run_scan.tcl build/simchecks/eco_bad/si_tied/sim build/checks/scan/si_tied.v \
        build/checks/cells/cells.f build/simchecks/eco_good/chains.args -- \
        SIMULATOR -nospecify -f build/simchecks/eco_bad/si_tied/sim/flush.f --top lmm_scan_tb

    ERROR: tests/scan/lmm_scan_tb.sv:131: SCAN at 22621.0 ns: chain 3 after edge 2261: scan_out 0, expected 1 (bit of edge 0)
    SCAN chain 3: 2262 flops, not inverting, 2288 bits compared, single one out after edge -1 (in at 2277)
    ERROR: tests/scan/lmm_scan_tb.sv:199: SCAN FAIL: 1136 faults
    scan-flush: FAIL: exit code 1, 8.8 s, log build/simchecks/eco_bad/si_tied/sim/flush.log

The second bad input breaks chain 5 where the trace cannot see it. The SE pin of its flop at
position 1000 (``u_carry_weight_p.gen_stage[1].data[98]``) is moved from its ``scan_en`` net
to ``net654``, so the flop takes its D input in the shift. The trace passed and the shift
failed::

    trace_chains: 15918 of 15918 flops on 8 chains
    trace_chains: PASS
    ERROR: tests/scan/lmm_scan_tb.sv:131: SCAN at 22621.0 ns: chain 5 after edge 2261: scan_out 1, expected 0 (bit of edge 0)
    SCAN chain 5: 2262 flops, not inverting, 2288 bits compared, single one out after edge -1 (in at 2281)
    ERROR: tests/scan/lmm_scan_tb.sv:199: SCAN FAIL: 1138 faults
    scan-flush: FAIL: exit code 1, 3.9 s, log build/checks/scan/flush.log
    make: *** [tools/checks.mk:63: scan-flush] Error 1

The third bad input lets a shift write state macro 0. The B pin of its write-enable gate
(``u_state.gen_macro[0].u_ram._019_``, a NOR2 of the write enable and ``scan_en``) is moved
from ``net3992`` of the ``scan_en`` tree to ``net654``. ``wen_in`` then follows the register
``u_state.write_enable[0]``, which holds chain data in the shift. The chains passed and the
contents check failed, with 16 of the macro's 128 words changed::

    ERROR: tests/scan/lmm_scan_macro_watch.sv:55: SCAN lmm_scan_tb.dut.u_state.gen_macro[0].u_ram.u_macro.u_scan_watch: word 35 changed from 1e5cad6f49143b58 to 1e91947949143b58
    SCAN lmm_scan_tb.dut.u_state.gen_macro[0].u_ram.u_macro.u_scan_watch: 128 words, 16 changed, 3414 enable faults
    ERROR: tests/scan/lmm_scan_tb.sv:131: SCAN at 45492.0 ns: 3430 macro faults during the shift
    ERROR: tests/scan/lmm_scan_tb.sv:199: SCAN FAIL: 1 faults
    scan-flush: FAIL: exit code 1, 5.2 s, log build/checks/scan/flush.log
    make: *** [tools/checks.mk:63: scan-flush] Error 1

The fourth bad input bypasses the chip-enable gate of loading macro 0. Its ``ce_in`` pin is
moved from the output of ``u_ldmem.gen_macro[0].u_ram._004_`` (an AND2 of the enable and a
term that holds it off while ``scan_en`` is 1) to the gate's enable input, ``net2944``. The
write enable stays gated, so the macro only reads and no word changed. The enable check
failed at 2,463 of the 4,549 shift edges::

    ERROR: tests/scan/lmm_scan_macro_watch.sv:43: SCAN lmm_scan_tb.dut.u_ldmem.gen_macro[0].u_ram.u_macro.u_scan_watch: enable x, write 0 at a shift edge
    SCAN lmm_scan_tb.dut.u_ldmem.gen_macro[0].u_ram.u_macro.u_scan_watch: 256 words, 0 changed, 2463 enable faults
    ERROR: tests/scan/lmm_scan_tb.sv:131: SCAN at 45492.0 ns: 2463 macro faults during the shift
    scan-flush: FAIL: exit code 1, 5.9 s, log build/checks/scan/flush.log
    make: *** [tools/checks.mk:63: scan-flush] Error 1

The contents check cannot see a chip enable that reads only. The macro models also take an
unknown enable as off, so an unknown write enable shows in the enable check and never as a
changed word. The four inputs made from the routed DEF before the ECO (sha256
``a79dbd4d2768``) failed with the same lines. Each failing run of the target took 22 to 29 s.

IR feed points on bad inputs
============================

``scripts/power_sources.tcl`` reads the M9 straps of VDD and VSS from the final DEF and writes
the feed points of the sign-off's IR analysis. It exits 1 when a rail has fewer than two M9
straps, when an M9 stripe is not vertical, when an M9 line does not parse and when no bump of
a rail lands on a strap. On the final DEF after the ECO (sha256 ``37382eb2286a``) the script
of commit ``06869b0`` wrote 270 VDD points from 15 bumps and 170 VSS points from 12 bumps in
8.9 s.

It was then run on two short DEFs written for the purpose, each with the die's L outline and
the two supply nets only. The first has three M8 straps per rail and no M9::

    tclsh scripts/power_sources.tcl build/simchecks/power/no_m9.def > build/simchecks/power/no_m9.out

    power_sources: fewer than two M9 straps on VDD

The second has two vertical M9 straps per rail, and one VDD stripe that runs east from
(1.071, 50.58) um to (277.58, 50.58) um::

    tclsh scripts/power_sources.tcl build/simchecks/power/m9_horizontal.def > build/simchecks/power/m9_horizontal.out

    power_sources: M9 stripe of VDD is not vertical:       NEW M9 1600 + SHAPE STRIPE ( 1071 50580 ) ( 277580 50580 )

Both runs exited 1 and wrote nothing to standard output, so ``make power-sources`` stops at
that line.

Spare cells on bad inputs
=========================

``spare_cells_insert`` (``flow/spare_cells.tcl``) adds the spare-cell clusters on a routed
database and ``scripts/spare_report.tcl`` reports them. The trial ran on a copy of release 1.0's
final database (``6_final.odb`` sha256 ``06e18719b545``) in the flow's environment on 4 threads.
It removed the fillers, locked every instance, called ``spare_cells_insert`` with its defaults,
set the instances back to their status, checked the placement, placed the fillers again and
wrote the DEF (sha256 ``481f746ec00a``). The procedure logged::

    [INFO FLW-0948] spare_cells: 89 clusters (88 on the 13.0 um lattice), 1335 cells, 140.14 um2, 1.32 % of 10655.5 um2 of standard cells
    [INFO FLW-0949] spare_cells: 15918 registers within 16.63 um of a cluster (Manhattan); 89 spare flops on 69 leaves of clk, 42 of them behind a clock gate, flop to leaf pin at most 46.40 um; spares moved at most 0.000 um by legalization; 66897 existing instances unchanged; 0.7 s

The report passed all 7 checks on that DEF in 4.8 s::

    make spare-report SPARE_DEF=build/trial/results/asap7/lmm_stepper/spares/6_spares.def

    PASS kinds: 89 of 89 clusters hold all of tielo nand2 nor2 inv buf aoi21 oai21 xor2 mux2 sdff, 0 members of a wrong master
    PASS reach: 15918 registers, the farthest 16.63 um from a spare cell (u_carry_weight_c.gen_stage\[3\].data\[12\]$_DFFE_PP_), 0 beyond 20.0 um (Manhattan, cell centres)
    0 failed

The bad input is that DEF with seven faults, made in OpenROAD by a short script that reads the
DEF, makes these edits and writes the DEF again (sha256 ``6f67e4948504``). Its procedure
``spare NAME`` finds an instance and lifts its dont-touch, which would refuse the edit::

    foreach inst [$block getInsts] {
      if { [string match spare_c040_* [$inst getName]] } { $inst setDoNotTouch 0; odb::dbInst_destroy $inst }
    }
    set net [$block findNet spare_c040_tie]; $net setDoNotTouch 0; odb::dbNet_destroy $net
    odb::dbInst_destroy [spare spare_c010_xor2]
    [spare spare_c020_nand2_1] swapMaster [$db findMaster NAND2xp5_ASAP7_75t_R]
    [[spare spare_c030_nor2_1] findITerm B] disconnect
    [[spare spare_c050_sdff] findITerm CLK] disconnect
    [spare spare_c060_buf_1] swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
    [spare spare_c070_inv_1] rename spare_inv_70

Cluster 40 loses every cell and its tie net, cluster 10 its XOR2, and ``spare_c020_nand2_1``
becomes an xp cell. An input and the flop's clock of two clusters are left open, a buffer turns
LVT, and an inverter leaves the naming scheme. Every check failed, so the target
exited with an error::

    make spare-report SPARE_DEF=build/reports/bad/spares_bad.def

    FAIL names: 88 clusters, 1318 cells, 1 spare names unparsed spare_inv_70
    FAIL kinds: 87 of 88 clusters hold all of tielo nand2 nor2 inv buf aoi21 oai21 xor2 mux2 sdff, 1 members of a wrong master {cluster 10 lacks xor2} {spare_c020_nand2_1 is NAND2xp5_ASAP7_75t_R}
    FAIL flavour: 1 spares not RVT {spare_c060_buf_1 is BUFx2_ASAP7_75t_L}
    FAIL barred_masters: 1 spares of barred masters {spare_c020_nand2_1 is NAND2xp5_ASAP7_75t_R}
    FAIL ties: 1 inputs of unused spares not tied {spare_c030_nor2_1/B open}
    FAIL flop_clocks: 88 unused spare flops, 87 clocked from clk (41 behind a clock gate), 1 not {spare_c050_sdff/CLK open}
    FAIL reach: 15918 registers, the farthest 23.92 um from a spare cell (u_drift_corrector.gen_factor\[2\].partial_high\[25\]$_DFFE_PP_), 15 beyond 20.0 um (Manhattan, cell centres)
    7 failed
    make: *** [flow/reports.mk:63: spare-report] Error 1

Without cluster 40, 15 registers lie 20 to 23.92 um from the nearest spare. A DEF that does not
exist fails with ``FAIL inputs: LAYOUT_DEF ... is not there``. Release 1.0's final DEF, which
has no spare cells, fails ``names``, ``kinds``, ``flop_clocks`` and ``reach`` (``15918
registers and no spare cell to measure from``).

The procedure's own checks stop the stage. Each case ran in its own session on the same copy
of the database, with the other steps of the trial before the call::

    one instance (clkbuf_leaf_134_clk) left PLACED:
    [ERROR FLW-0941] spare_cells: 1 instances are not locked, such as clkbuf_leaf_134_clk

    fillers not removed:
    [ERROR FLW-0941] spare_cells: 84071 fill cells are placed; remove_fillers first

    detailed_placement wrapped so that it also moves clkbuf_leaf_134_clk by one site, then locks it again:
    [ERROR FLW-0946] spare_cells: 1 existing instances moved or changed, such as clkbuf_leaf_134_clk

    -pitch 40.0, with the fill of the lattice's gaps held off up to 50 um (::spare_gap_margin -30.0):
    [ERROR FLW-0947] spare_cells: a register lies 44.01 um from the nearest cluster, over 20.0 um

The database itself refuses to move a locked instance (``ODB-0359``), which is why the wrapper
unlocks the cell before it moves it. The check of the procedure compares every existing
instance's place, orientation and status, so it also catches a placer that changes a status.

Functional ECO checks on bad inputs
===================================

The ECO's check by simulation (``eco::check_patch`` in ``flow/eco_patch.tcl``) compares a
layout with the new synthesized netlist at every endpoint on 4,096 random patterns. On run 37's
final database it finds 0 of 18,638 endpoints that differ. On release 1.0's final database,
which lacks the change, it finds 17::

    check by simulation on .../release_1.0/start/6_final.odb: 18638 endpoints compared, 17 differ:
    {register u_update_corrector.operand_saturated_out$_SDFF_PP0_/D (missing)} ...

The frozen layout's exception list (``make frozen-except``) holds the ``[frozen]`` list of the
configuration to the ECO's cell report. With one removed cell deleted from a copy of the
configuration::

    frozen_except: FAIL: 1 removed cells not listed (u_regs._1120_), 0 listed cells not removed ()

The layout check and the scan trace count spare flops apart from the chains. On a copy of run
37's final DEF in which the chained flop ``u_sched.sat_points[0]`` is renamed ``spare_bad_flop``::

    FAIL chains: 15930 flops on 8 chains, 90 spare flops, 2 faults {-1 scan flops on no chain} {spare flop spare_bad_flop is on chain 3}

    trace_chains: FAULT: spare flop spare_bad_flop is on chain 3
    trace_chains: FAULT: chain 3 position 2001 holds spare_bad_flop in the netlist and u_sched.sat_points[0]$_SDFF_PP0_ in the stitch report
    trace_chains: FAIL, 2 faults

(The layout check's line then still read "spare flops on none"; it now reads "spare flops".)

Flavour swap count on bad inputs
================================

``scripts/flavour_swaps.tcl`` counts the ECO's flavour lines against release 1.0's final DEF and
a later one (record "Functional ECO of release 1.1", section 6). On run 41's ``func_vt`` DEF and
report it passes with 764 swap lines on 759 cells. The bad input is a copy of that report with
two lines deleted: the second swap of ``u_update_predictor._11718_`` (to SLVT) and the only swap
of ``u_update_predictor._11871_``. The script exited 1::

    FAIL final_masters: 1 swapped cells whose final master is not the last swap {u_update_predictor._11718_ is OAI21x1_ASAP7_75t_SL, last swap OAI21x1_ASAP7_75t_L}
    FAIL listed: 1 start logic cells changed master with no swap {u_update_predictor._11871_ OR5x1_ASAP7_75t_R to OR5x1_ASAP7_75t_L}
    2 failed

A DEF that does not exist fails with ``FAIL inputs: ... is missing``, a DEF without a whole
COMPONENTS section or with a component line that it cannot read fails the same way, and so does
a report without its header or with an unknown change.

GDS comparison on bad inputs
============================

``scripts/gds_compare.py`` (``make gds-compare``) compares two GDS files of the block layer by
layer, flattened, as merged polygons in A only and in B only, and labels apart. It ran on
release 1.0's final GDS against release 1.1's (run 41): 26 of 47 layers differ, front-end
layers among them, since release 1.1 adds and swaps cells. With ``GDS_EXPECT_SAME`` set to the
layers that a change in metal alone keeps, the target failed::

    make gds-compare GDS_A=build/release_1.0/start/6_final.gds \
        GDS_B=build/flow/results/asap7/lmm_stepper/func_vt/6_final.gds \
        GDS_EXPECT_SAME='$(GDS_FIXED_LAYERS)'

    FAIL expect_same: 9 of 19 layers differ: GATE GCut Active LIG LISD V0 SDT SLVT LVT
    make: *** [flow/reports.mk:86: gds-compare] Error 1

Release 1.1's GDS against itself gives 0 of 47 layers and passes the same list. The script
exits 2 on each of these bad inputs, with the line shown::

    GDS cut at 30,000,000 bytes:
    gds_compare: FAIL input: truncated.gds cannot be read: Unexpected end-of-file (position=30000000, record number=3193094, cell=lmm_stepper), in file: truncated.gds in Layout.read

    a copy with its top cell renamed:
    gds_compare: FAIL input: top cells differ: lmm_stepper in A, lmm_stepper_renamed in B

    a DEF in place of a GDS:
    gds_compare: FAIL input: .../6_final.def does not start with a GDSII header record

    a GDS whose one cell holds no shape:
    gds_compare: FAIL input: neither layout has a shape on any layer

    --expect-same M10:
    gds_compare: FAIL input: --expect-same names M10, which is no layer of the map or of either layout

LEF comparison on bad inputs
============================

``scripts/lef_compare.py`` (``make lef-compare``) compares two LEF abstracts of the block: macro
statements, pins with their statements and shapes, and obstructions by layer, the geometry as
merged area. Release 1.1's hand-off LEF (``build/handoff/lmm_stepper.lef``, made from the
database ``8a2f7347ab23`` and GDS ``c062e0397827`` of run 41) against itself passes with 0
differences; against a copy with one M4 rectangle of the VDD pin cut in two it passes too. The
uncut abstract of the same layout (``build/handoff_work/abstract.lef``) against the hand-off LEF
gives 20 differences, one for each obstruction layer, such as::

    MACRO lmm_stepper OBS LAYER Active: 1 polygons, 10786.9 um2 in A only from (146.88, 73.44)
    MACRO lmm_stepper OBS LAYER Pad: 1 polygons, 43147.5 um2 in A only from (0, 0)

The 10,786.9 um2 is the notch (146.88 um by 73.44 um), which the hand-off LEF leaves free. The
first bad input is a copy of the hand-off LEF with the shape of ``apb_paddr[0]`` moved up by
0.048 um and ``apb_paddr[10]`` made an output. The script exited 1::

    MACRO lmm_stepper PIN apb_paddr[0] LAYER M4: 1 polygons, 0.009216 um2 in A only from (0, 15.6); 1 polygons, 0.009216 um2 in B only from (0, 15.648)
    MACRO lmm_stepper PIN apb_paddr[10] DIRECTION: INPUT in A, OUTPUT in B
    FAIL: 2 differences

It exits 2 on each of these bad inputs::

    the first 1,000 lines:
    lef_compare: FAIL input: truncated.lef: MACRO lmm_stepper PIN m_axis_fwd_tdata[45] PORT: the file ends inside it

    RECT written RECTT once:
    lef_compare: FAIL input: garbled.lef: MACRO lmm_stepper PIN apb_paddr[0] PORT: unread statement: RECTT 0 15.6 0.384 15.624

    a file that does not exist:
    lef_compare: FAIL input: missing.lef is not a readable file

``make lef-compare`` without ``LEF_A`` stops with ``lef-compare: LEF_A, the abstract to compare
with, is not set``.

Spare report after a change in metal alone
==========================================

``scripts/spare_report.tcl`` (``make spare-report``) now also reports the spares used, by
cluster, the spares left by kind and cluster, and for each kind the farthest register from a
free spare of that kind. A spare is used when a data input is off its cluster's tie net or its
output drives a pin; the tie cell is used when its net reaches a pin outside its cluster. The
``ties`` check now asks that no spare input is open and that every cluster has its tie net
(the entry above shows its earlier wording), and a new check, ``used_outputs``, that every
used spare drives a pin.

On release 1.1's final DEF (run 41) it passes with 0 spares used, 89 of each kind left (178 of
NAND2, NOR2, INV and BUF), and the farthest register 16.98 um (NAND2) to 18.74 um (TIELO) from
a free spare of each kind; it ran in 7 s. The used path was tried on a scratch copy of run 41's
database, rewired in metal alone by a scratch odb script in the router's shell, not kept: the
NAND2 of cluster 1 takes a register output on A and drives its cluster's INV, which drives the
A input of ``u_sched._07977_``; the BUF of cluster 40 takes a register output and drives
``u_drift_corrector._07970_``; and cluster 50's tie net takes the A input of
``u_drift_predictor._06359_``. The report passed::

    used: 4 spares in 3 clusters (an input off the cluster's tie net, or an output that drives a pin)
      cluster   1: spare_c001_inv_1 spare_c001_nand2_1
      cluster  40: spare_c040_buf_1
      cluster  50: spare_c050_tielo
    PASS ties: 0 open spare inputs and 0 clusters without a tie net
    PASS used_outputs: 4 used spares, 0 of them drive nothing
          total     88    177    178    177    177     89     89     89     89     89
      tielo   24.14 um (u_carry_drift_p.gen_stage\[2\].data\[44\]$_DFFE_PP_), 59 registers beyond 20.0 um

The bad input is the same copy with the A input of cluster 60's NAND2 also taken off its tie
and left open. The target failed::

    FAIL ties: 1 open spare inputs and 0 clusters without a tie net spare_c060_nand2_1/A
    FAIL used_outputs: 5 used spares, 1 of them drive nothing spare_c060_nand2_1
    2 failed
    make: *** [flow/reports.mk:63: spare-report] Error 1

Release 1.0's final DEF, with no spare, still fails ``names``, ``kinds``, ``flop_clocks`` and
``reach``, and a DEF that does not exist fails with ``FAIL inputs``.

Bench checks of the pause on saturation on bad inputs
=====================================================

The bench runs ``sat_pause`` and ``sat_meets`` hold each pause on saturation to the stop that the
model writes into ``pause_stops.hex``, and ``test_model``'s ``satpause`` check holds the model to
hand-worked streams. Each was run on a copy of commit ``bef5e43`` (``git archive``) with one fault,
by ``signoff run signoff/lmm_stepper.toml --only design,bench`` in the copy, or ``make -C model
test``. On the commit itself both runs and the check pass.

The first fault registers the clamp's pause request once more in the scheduler, so the engine
leaves running two cycles after the clamped value, not one. Both runs failed::

    fail run/test=sat_pause: BENCH FAIL: point_n1: pause 1, resumed at beat 0: paused after 12 beats, expected 6
    fail run/test=sat_meets: BENCH FAIL: resume with sat_pause: the first clamp pauses: paused after 259 beats, expected 258

The second holds a resume while pausing when a clamp comes in the same cycle
(``cmd_run & ~cmd_clear & ~sat_stop``)::

    fail run/test=sat_meets: BENCH FAIL: resumed in the cycle of a clamp: one more path step, paused by the next cycle's clamp: paused after 54 beats, expected 55

The third writes sat_pause only from CTRL writes with clear 0::

    fail run/test=sat_pause: BENCH FAIL: clear with sat_pause 0 while idle: read of 004 returned 00000004, expected 00000000
    fail run/test=sat_meets: BENCH FAIL: aborted by a clear in the cycle of a clamp: read of 004 returned 00000000, expected 00000004

The fourth moves pause_n10's first stop in ``pause_stops.hex`` from 27 to 28 beats, still at a
path-step boundary::

    fail run/test=sat_pause: BENCH FAIL: pause_n10: pause 1, resumed at beat 0: paused after 27 beats, expected 28
    fail run/test=sat_meets: BENCH FAIL: pause_n10 started with sat_pause: paused after 27 beats, expected 28

The fifth puts 7 into point_n1's first ``pause_stops.hex`` line, inside a path step of 6 forwards.
Every run that loads the case stopped there::

    fail run/test=saturation: BENCH FAIL: case point_n1: pause_stops.hex is short or holds 00000007 at beat 0

The sixth gives N10 cycle 26 in the model's ``lmm_sat_point_cycle``::

      pause from 0: stop 31 clamped 3 completes 0, expected 30 3 0
    satpause   FAIL  INFO 12282004; cycle of each point; synthetic streams; every N1 step of 40: 6 pauses; 2 wrong
    test_model: FAIL

The stalled pauses of run ``sat_pause`` were then seen to fail apart, on a copy of commit
``f44517a`` whose bench runs them alone, with sparse_n10's first stop in ``pause_stops.hex`` moved
from 28 beats to 2. The run paused earlier than the full-rate 28, but later than the bound::

    fail run/test=sat_pause: BENCH FAIL: sparse_n10 with stalls: pause 1, resumed at beat 0: paused after 18 beats, expected 1 to 2

Metal-only ECO route and splice on bad inputs
=============================================

``flow/eco_metal_route.tcl`` fails when the detailed route of the changed nets leaves a
violation among the held wires, and ``flow/eco_metal_splice.tcl`` fails when a spliced wire
differs from the routed one by a shape, when the route stage's DEF holds a token that it does
not read, and when a cell differs from the patch stage's record. Each was run in the metal_eco
flow environment with the flow of the commit that brings the three stages, on the changes named.

The route stage on the first map of the patch, with ``ack_rdata_28_d`` on cluster 47's AO22
and ``clamp_predictor`` on cluster 48's first NAND2, left M2 end-of-line violations between
pins of those two cells after three calls of the detailed router. The stage failed::

    eco_metal_route: detailed route violations: 10
    eco_metal_route: FAIL: detailed route leaves 10 violations (.../5_6_eco_metal_drc.rpt)

The splice stage on the finished route with one shape of ``eco_metal_route_shapes.tsv`` moved
by 1 nm failed::

    eco_metal_splice: FAIL: the spliced wires differ from the routed ones: route stage {_0538_	M2	45505	42336	45774	42354}, database {_0538_	M2	45504	42336	45774	42354}

with one via of ``u_regs.ctrl_write_n`` in the routed DEF renamed VIA99::

    eco_metal_splice: FAIL: u_regs.ctrl_write_n: token VIA99 is neither a via nor understood

and with one cell of ``eco_metal_cells.tsv`` moved by one site::

    eco_metal_splice: FAIL: 1 cells were added, moved or resized, or cells were removed

On the unchanged inputs both stages pass (run 48).

Checks of the speed grade on bad inputs
=======================================

Each check that the grade brings was run once on a bad input, in the place-and-route tool on a
copy of the grade's layouts (run 76), with a short script that makes the one change named and
then sources the project's file.

``flow/spares_1067.tcl`` on the placed database, with ``spare_cells_insert`` wrapped so that
spare flop ``spare_c000_sdff`` takes its clock from ``rst_n``'s net after the insertion::

    [ERROR FLW-0960] spares_1067: 1 spare flops are not on the net of port clk: {spare_c000_sdff: rst_n}

``flow/spares_check_1067.tcl`` on the final database, with that flop's clock pin moved to the
gated clock of ``clockgate$_1``::

    [ERROR FLW-0961] spares_check_1067: 1 spare flops are not on an ungated leaf of clk: {spare_c000_sdff: gated by clockgate$_1}

``flow/clock_port_buffer.tcl`` on the final database with the ``clk`` port disconnected::

    [ERROR FLW-0962] clock_port_buffer: port clk has no net

On the unchanged layouts all three pass (runs 76 and 77).

``scripts/slack_compare.tcl`` and ``scripts/slack_compare.py`` failed with ``LAYOUT_ODB`` unset,
a missing SPEF, ``SLACK_COUNT=0``, the flow's SPEF without the ``rst_n`` net, a flow file with a
header alone, a slack that is no number, a flow endpoint that sign-off lacks, a sign-off slack
row of 5 fields, a sign-off file without setup rows, a missing file and ``--worst 0`` (record
"Flow against sign-off, lmm_stepper_1067", section 6). ``scripts/path_classes.py`` exited 2 on
an inserted line that it does not read, a renamed endpoint that falls in no class, an empty file,
a file cut short, a slack that is no number, a file without slack rows and a missing folder.
``scripts/lef_compare.py --allow OBS`` failed on the grade's LEF with one pin moved by 0.576 um
and on one with another ``SIZE``, and passed with an obstruction added (printed as allowed). The
hand-off's SDC writer failed on release 1.2's constraints, which do not read ``sdc_grade``, for
grade 1067.

Hold comparison of the flow and sign-off on bad inputs
======================================================

``scripts/slack_compare.tcl`` with ``SLACK_CHECK=hold`` and ``scripts/slack_compare.py --check
hold`` (record "Hold, flow against sign-off, lmm_stepper_1067") were each run on the grade's
final layout (run 77) and run 85's sign-off facts with one input made bad, from the repository
root with ``R=build/flow/results/asap7/lmm_stepper/g1067_vt`` and ``S`` run 85's
``timing/func/FF/sta.tsv``.

The timing script with ``SLACK_CHECK=slow`` stopped before it read a library::

    Error: slack_compare: SLACK_CHECK is neither setup nor hold: slow

with ``SLACK_MACROS="fakeram7_256x999 fakeregfile_128x64"``::

    Error: slack_compare: no library of macro fakeram7_256x999

and with ``SLACK_MACROS=fakeregfile_128x64``, which leaves the loading macros without a timing
view. Before the check on the layout's macros this run passed and read the worst hold at
+7.14 ps, where the good run reads +10.33 ps; with it the run stops::

    Error: slack_compare: macro u_ldmem.gen_macro\[0\].u_ram.u_macro (fakeram_256x128) has no library; set SLACK_MACROS

The comparison script exited 1 on a setup file given in hold mode (run 80's ``flow_mode.tsv``)::

    FAIL build/slack_compare/setup_check/flow_mode.tsv:2: check 'setup' is no hold check

on sign-off's file with its ``slack min`` rows taken out::

    FAIL build/slack_compare/bad_hold/signoff_no_min.tsv: no hold slack line

with ``--classes``, on both files with sign-off's worst endpoint renamed ``bad_endpoint``::

    FAIL bad_endpoint: endpoint bad_endpoint from u_update_corrector.gen_factor[2].partial_low[2]$_DFFE_PP_/QN falls in no class

with ``--terms``, on a terms file cut after 999 endpoints::

    FAIL 2001 of the compared endpoints not in build/slack_compare/bad_hold/terms_cut.tsv, first select_fields[109]$_DFFE_PP_/D

and on a terms file with a slack ``x1``::

    FAIL build/slack_compare/bad_hold/terms_nan.tsv:3: term is no number: 'x1'

On the good inputs every run of run 86 exits 0. The setup mode's bad inputs of section 6 of the
record "Flow against sign-off, lmm_stepper_1067" were not run again.

Checks of the long-tenor derivative on bad inputs
=================================================

The layout check takes the part's macro masters and counts from ``LAYOUT_MACROS`` and
``LAYOUT_MACRO_COUNTS`` (``make check-place-f60``). On run 104's placed DEF with the derivative's
counts, ``4 8``, it exits 0 with every check passed. With the counts of ``lmm_stepper``, ``4 5``,
it exits 1::

    FAIL macro_count: 4 loading and 8 state macros
    1 failed

Without ``LAYOUT_MACROS`` it reads ``lmm_stepper``'s macro views, and the derivative's DEF does
not load (``ODB-0092 unknown library cell referenced (fakeram7_256x256)``), so the script ends with
no ``0 failed`` line and the target fails.

``scripts/design_files.tcl`` lists the RTL of a design file for synthesis. Given a file that does
not exist it exits 1 with ``design_files: cannot read nothing.json``, so ``make synth-f60`` stops
before synthesis.

The derivative's equivalence check (``make eqcheck-f60``) and early sign-off run the commands of
the 937.5 MHz part's steps, whose bad inputs are in the sections above; they were not run on bad
inputs of the derivative.
