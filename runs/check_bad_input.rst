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
