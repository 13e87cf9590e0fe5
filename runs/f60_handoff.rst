Hand-off views of lmm_stepper_f60
=================================

1. Run
------

Run 132 is ``make handoff-f60`` on the derivative's final layout of run 104: the final stage of
``build/flow_f60``'s ``f60_vt`` variant, final DEF sha256 ``587960fbec10``, ``6_final.odb``
``849fe17f2fca``, ``6_final.gds`` ``47de2d5b638c``. It ran on commit ``b4ea666`` from 06:18:49 to
06:20:55 UTC, 2 min 6 s of wall time (3 min 44 s of user time), with no flow stage rerun. The
work and view folders were empty, so the stamp gave a new layout and every view was made anew.
Each layout run used 4 threads and ran alone, and each OpenSTA session used 4 threads. The target
printed 53 PASS lines and no FAIL, and ended with exit 0::

    make handoff-f60

It runs ``make handoff`` with ``HANDOFF_DESIGN=lmm_stepper_f60``, ``HANDOFF_NAME=lmm_stepper_f60``,
``HANDOFF_MACROS='fakeram7_256x256 fakeregfile_128x64'``, ``HANDOFF_SDC_GRADE=937``,
``HANDOFF_SDC_PART=f60``, ``HANDOFF_CORE_PERIOD=1066.667`` and the folders
``build/handoff_f60`` and ``build/handoff_work_f60`` (``flow/f60_handoff.mk``).

An earlier run of the same target, on the same rules before they were committed and before the
Tcl scripts took lmm_stepper's names as defaults (06:12:13 to 06:13:58 UTC, 1 min 45 s), printed
the same 53 PASS lines and the same figures; its views were removed before run 132.

2. Views
--------

The table gives each view of ``build/handoff_f60`` with its size, its sha256 and the check line
that run 132 printed for it.

==============================  ===========  ============  ===========================================
View                            Bytes        sha256        Check
==============================  ===========  ============  ===========================================
``lmm_stepper_f60.gds``         104,605,688  47de2d5b638c  ``cmp`` with ``6_final.gds``: equal
``lmm_stepper_f60.lef``         67,588       f0717563a745  11 PASS, ``0 failed``: macro
                                                           ``lmm_stepper_f60``, SIZE 346.68 173.34,
                                                           237 pins for 237 ports, VDD 38 shapes for
                                                           38 straps, VSS 39 for 39, no obstruction
                                                           in the notch, M1 to M9 covered over the 3
                                                           parts of the L
``lmm_stepper_f60.v``           15,946,224   3968dfe20249  ``PASS netlist_link``, ``netlist_cells``
                                                           (66,606 instances), ``netlist_ports`` (235)
``lmm_stepper_f60_SS.spef``     82,585,255   eceb6426a31f  ``PASS spef: every driven net annotated,
                                                           1796 drivers without a load``, at the
                                                           extraction and again in the model run
``lmm_stepper_f60_TT.spef``     82,585,344   d3caea3a6326  the same
``lmm_stepper_f60_FF.spef``     82,585,457   9f4d1ff0d47a  the same
``lmm_stepper_f60_SS.lib``      623,600      8e9740d84453  6 PASS, ``0 failed``: library
                                                           ``lmm_stepper_f60_SS``, cell
                                                           ``lmm_stepper_f60``, 0.63 V; 235 pins; 2
                                                           clocks, 121 inputs, 109 outputs, 2 inputs
                                                           that drive no cell; ``scan_en`` without
                                                           arcs
``lmm_stepper_f60_TT.lib``      621,983      89b442c9d655  the same, 0.70 V
``lmm_stepper_f60_FF.lib``      642,819      47224bc86c09  the same, 0.77 V
``lmm_stepper_f60_func.sdc``    12,202       3c10c6429306  ``PASS sdc_func``: clk 1066.667, apb_pclk
                                                           4000.000 ps; ``PASS standalone_func``:
                                                           exit 0, 0 warnings
``lmm_stepper_f60_shift.sdc``   12,205       12b0490c054c  ``PASS sdc_shift``: both 10000.000 ps;
                                                           ``PASS standalone_shift``: exit 0, 0
                                                           warnings
``lmm_stepper_f60_vt_mix.txt``  2,308        7a09ffc96370  3 PASS: 66,594 standard cells, SLVT 2.2%,
                                                           RVT 89.4%
==============================  ===========  ============  ===========================================

The arrival run printed 8 PASS lines: reference pin
``u_stepper.u_carry_drift_c.gen_stage[2].data[250]$_DFFE_PP_/CLK`` for ``clk``, means 380.4,
289.6 and 239.3 ps at SS, TT and FF; ``u_stepper.u_apb.apb_prdata[26]$_SDFFE_PP0P_/CLK`` for
``apb_pclk``, 165.7, 121.6 and 97.1 ps. The model runs printed their worst slacks: setup +28.9,
+193.0 and +272.5 ps, hold +3.6, -0.2 and -1.0 ps at SS, TT and FF. The LEF step printed 19
obstructions cut to the outline, 5 cleared of the pins and none on Pad.

3. Release 1.2's and the grade's views, before and after
--------------------------------------------------------

The hand-off scripts now take the design, its macros and the SDC part (commit ``fb922b3``). Each
part's views were made before the change, in a tree of commit ``c6e9650`` extracted into the
build folder, and after it, on commit ``b4ea666``, from the same copies of the layouts: release
1.2's final layout (``release_1.2/start``, final DEF ``ef0d3d9345fb``) and the grade's
(``g1067_vt``, final DEF ``c8b43d52fd23``), copied into ``build/ref/r12`` and ``build/ref/g1067``::

    make handoff HANDOFF_RESULTS=$PWD/build/ref/r12
    make handoff-1067 HANDOFF_RESULTS=$PWD/build/ref/g1067

Each run printed 53 PASS lines and no FAIL. The runs took 1 min 34 s and 1 min 33 s before, 1 min
41 s and 1 min 34 s after. All 12 files of each part have the same sha256 before and after:

===========================  ============  ================================  ============
Release 1.2                  sha256        Grade                             sha256
===========================  ============  ================================  ============
``lmm_stepper.gds``          cf57faba8bb2  ``lmm_stepper_1067.gds``          a1e403df2fa1
``lmm_stepper.lef``          73b6635bff1c  ``lmm_stepper_1067.lef``          73b6635bff1c
``lmm_stepper.v``            14f90f763c3c  ``lmm_stepper_1067.v``            fc107d1322a8
``lmm_stepper_SS.lib``       bdd0a499fd91  ``lmm_stepper_1067_SS.lib``       08c22e0fef23
``lmm_stepper_TT.lib``       d6f42745b4a4  ``lmm_stepper_1067_TT.lib``       8ed65be3c88d
``lmm_stepper_FF.lib``       b632e503bf02  ``lmm_stepper_1067_FF.lib``       f52316da6b64
``lmm_stepper_SS.spef``      dc29883e5d6d  ``lmm_stepper_1067_SS.spef``      7ccce5cc0c0f
``lmm_stepper_TT.spef``      0efa55e48c80  ``lmm_stepper_1067_TT.spef``      eaf21717b9a3
``lmm_stepper_FF.spef``      68254ea81213  ``lmm_stepper_1067_FF.spef``      d29c212718dc
``lmm_stepper_func.sdc``     79acf9d64b90  ``lmm_stepper_1067_func.sdc``     6895e841d58a
``lmm_stepper_shift.sdc``    979ffd02822c  ``lmm_stepper_1067_shift.sdc``    a8ea38d75320
``lmm_stepper_vt_mix.txt``   7224ac5fb52f  ``lmm_stepper_1067_vt_mix.txt``   e02183a51ad7
===========================  ============  ================================  ============

The Vt-mix report names the DEF's path, so both runs of a part read the layout from the same
path. The LEF of both parts equals release 1.1's hand-off LEF (``73b6635bff1c``, record "Hand-off
views", section 2).

4. Committed views
------------------

``make views-f60`` on commit ``e9d9896`` found the views current (only the Vt-mix report ran
again), copied the LEF, the three models and the two SDC files into ``views/lmm_stepper_f60`` and
wrote its ``README.rst``; the same target took 6.9 s on commit ``b4ea666``, before the README's
wording changed. The six files are those of section 2, byte for byte. With a line
added to ``flow/views_readme.tcl`` and not committed, the target stopped before the copy: "the
generator has uncommitted changes; commit them first", exit 2.

The six ``[[rebuilt]]`` entries of ``signoff/lmm_stepper_f60.toml`` name each committed file
against ``build/handoff_f60``::

    signoff run signoff/lmm_stepper_f60.toml --only rebuilt --out build/signoff/rebuilt_f60

gave ``PASS rebuilt 6 of 6 items passed`` and SIGNOFF PARTIAL, in 1.2 s. In a scratch copy of
commit ``a61f430`` (``git archive``, with ``build/handoff_f60`` linked to the built views), the
committed LEF's ``clk`` pin was moved up by one M6 track, from ``RECT 0 16.448 0.384 16.48`` to
``RECT 0 16.512 0.384 16.544``. The same command there, with ``--out build/signoff/rebuilt_bad
-v``, gave ``FAIL rebuilt 5 of 6 items passed``: "views/lmm_stepper_f60/lmm_stepper_f60.lef:
differs from build/handoff_f60/lmm_stepper_f60.lef", the five other items passing, and SIGNOFF
FAIL, exit 1. The moved LEF was never committed.

``signoff run ... --only lock`` could not compare anything from this working folder, which has no
copy of the lock beside it (N/A); the lock check of the changed configuration was not run.

5. Figures of the notes
-----------------------

The figures of section 11 of the hand-off notes came from run 132's files and these runs until
the final views; section 6 gives the runs that now make them. These runs used the scripts as
commit ``78c7bac`` holds them, with ``W=build/handoff_work_f60``, ``R`` the layout folder of
section 1, ``P`` the kit's platform folder and ``$LAYOUT_TOOL`` the place-and-route tool, one
layout run at a time on 4 threads::

    tclsh scripts/lef_pins.tcl build/handoff_f60/lmm_stepper_f60.lef $W/outline.txt
    python3 scripts/lib_clocks.py build/handoff_f60/lmm_stepper_f60_SS.lib      # also TT, FF
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS='fakeram7_256x256 fakeregfile_128x64' HANDOFF_ODB=$R/6_final.odb \
        PLATFORM_DIR=$P HANDOFF_SDC=constraints/lmm_stepper.sdc HANDOFF_SDC_GRADE=937 \
        HANDOFF_SDC_PART=f60 $LAYOUT_TOOL -exit scripts/sram_taps.tcl
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS='fakeram7_256x256 fakeregfile_128x64' HANDOFF_ODB=$R/6_final.odb \
        PLATFORM_DIR=$P HANDOFF_CORNER=FF HANDOFF_SDC=$W/views.sdc \
        $LAYOUT_TOOL -exit scripts/model_timing.tcl                            # also SS, TT

* ``lef_pins.tcl``: 102 pins on the west edge, 34 on the notch's west edge, 32 on its south edge
  and 67 on the south edge; the 235 pins in the same order, on the same layers and edge sides as
  in release 1.2's LEF of section 3 (the two pin lists compared line by line).
* ``lib_clocks.py``: ``clk`` insertion 154.8 to 404.8 ps, 125.6 to 317.9 ps and 108.9 to 268.5 ps
  at SS, TT and FF, minimum period 1,037.8, 739.4 and 579.9 ps; ``apb_pclk`` 142.7 to 166.1,
  107.1 to 121.6 and 86.6 to 97.5 ps, 652.1, 477.8 and 382.8 ps. On release 1.2's models of
  section 3 the script gives the insertions of the notes' section 3.1, which are release 1.1's,
  within 0.1 ps (58.5 to 327.9 ps for ``clk`` at SS), and the ``clk`` minimum period at SS 3.1 ps
  over it (1,039.5 ps against 1,036.4 ps).
* ``sram_taps.tcl``: the 20 macro clock pins, each driven by its own ``BUFx6f_ASAP7_75t_L``
  ``sram_clock_tap_N``, 38.4 to 122.9 ps ahead of the mean at FF and 76.3 to 210.2 ps at SS; five
  pins of state macros 1 to 3 at 38.4 to 40.0 ps at FF.
* ``model_timing.tcl``: the worst hold at FF is ``apb_paddr[9]`` into
  ``u_stepper.u_apb.req_addr[9]``, -1.03 ps (the port's input buffer, 20.69 ps, and its wire,
  0.77 ps, against a capture clock 12.43 ps after the reference pin's early arrival and 10 ps of
  uncertainty); -0.21 ps at TT and +3.63 ps at SS on the same path. The worst ``clk`` hold at FF is
  +15.98 ps. The worst setup at SS, +28.87 ps, ends on the XOR2 ``u_dwu_predictor._2854_`` before
  ``u_dwu_predictor.interpolation_step[26]``; the next endpoints read +35.00 ps.
* The M8 and the other straps of the grid table come from the final DEF's special nets; the M9
  straps from ``$W/supplies.tsv``; the spare cells from the netlist view (1,605 cells in 107
  clusters of 15); the chain lengths and ends from ``$R/scan_chains.tsv`` (sha256
  ``345b258c3df7``); 70,301 nets and 90.42 pF from the SS SPEF's ``*D_NET`` lines.

Each script was seen to fail once on a bad input: ``lef_pins.tcl`` on a LEF with ``clk`` moved
5 um into the block ("pin clk lies 5.192 um from every edge", exit 1); ``lib_clocks.py`` on a
pin that is no clock (``apb_psel``: lacks the clock arcs, exit 1); ``sram_taps.tcl`` with the
constraints and ``set_disable_timing`` on ``sram_clock_tap_0`` (the pin "no arrival" at each
corner, "3 macro clock pin arrivals not found", exit 1); ``flow/views_readme.tcl`` with a view
missing from the folder (exit 1). ``model_timing.tcl`` judges nothing.

6. Final views
--------------

Run 171 is ``make handoff-f60`` and ``make views-f60`` in the project's folder on the final layout
of run 159 (``make vt-f60`` on commit ``7894fdc``: final DEF sha256 ``e1935996fca5``,
``6_final.odb`` ``560bc096f6f3``, ``6_final.gds`` ``e404fee46204``), with
``HANDOFF_PIN_EDGE=clear`` and ``HANDOFF_HEADER=neutral`` as ``flow/f60_handoff.mk`` sets them.
``make views-f60`` copied the six files into ``views/lmm_stepper_f60`` (commit ``d227924``, the
README naming the generator at commit ``36aa30c``)::

    make handoff-f60
    make views-f60

The table gives each view of run 171's ``build/handoff_f60`` with its size, its sha256 and the
check lines of the work folder ``build/handoff_work_f60``. The committed files of
``views/lmm_stepper_f60`` have the same size and sha256, each equal to its built view by
``cmp``; the README lists the same figures.

==============================  ===========  ============  ===========================================
View                            Bytes        sha256        Check
==============================  ===========  ============  ===========================================
``lmm_stepper_f60.gds``         105,134,246  e404fee46204  ``cmp`` with ``6_final.gds``: equal
``lmm_stepper_f60.lef``         70,082       32843c3421e1  12 PASS, ``0 failed``: macro
                                                           ``lmm_stepper_f60``, SIZE 346.68 173.34,
                                                           237 pins for 237 ports, VDD 38 shapes for
                                                           38 straps, VSS 39 for 39,
                                                           ``lef_pin_approach`` 66 pins back from
                                                           their edge, none without a clear approach,
                                                           no obstruction in the notch, M1 to M9
                                                           covered over the 3 parts of the L; GDS
                                                           check 9 PASS, 0 GDS shapes in the 0.571,
                                                           0.538, 0.598 and 0.563 um2 open on M4 to M7
``lmm_stepper_f60.v``           15,973,118   8407a77d9487  ``PASS netlist_link``, ``netlist_cells``
                                                           (66,377 instances), ``netlist_ports`` (235)
``lmm_stepper_f60_SS.spef``     84,555,542   bc45991a032d  ``PASS spef: every driven net annotated,
                                                           1825 drivers without a load``, at the
                                                           extraction and again in the model run
``lmm_stepper_f60_TT.spef``     84,555,591   08dc065fab75  the same
``lmm_stepper_f60_FF.spef``     84,555,744   41db721f7a80  the same
``lmm_stepper_f60_SS.lib``      628,880      8d082de7b302  6 PASS, ``0 failed``: library
                                                           ``lmm_stepper_f60_SS``, cell
                                                           ``lmm_stepper_f60``, 0.63 V; 235 pins; 2
                                                           clocks, 121 inputs, 109 outputs, 2 inputs
                                                           that drive no cell; ``scan_en`` without
                                                           arcs
``lmm_stepper_f60_TT.lib``      624,179      97892c9cba90  the same, 0.70 V
``lmm_stepper_f60_FF.lib``      630,699      dcf14c6cddc2  the same, 0.77 V
``lmm_stepper_f60_func.sdc``    12,188       c9e964a45b4a  ``PASS sdc_func``: clk 1066.667, apb_pclk
                                                           4000.000 ps; ``PASS standalone_func``:
                                                           exit 0, 0 warnings
``lmm_stepper_f60_shift.sdc``   12,191       d95fc5bbe555  ``PASS sdc_shift``: both 10000.000 ps;
                                                           ``PASS standalone_shift``: exit 0, 0
                                                           warnings
``lmm_stepper_f60_vt_mix.txt``  612          707b7128e5fa  3 PASS: 66,365 standard cells, SLVT 2.3%,
                                                           RVT 89.3%
==============================  ===========  ============  ===========================================

The work folder's check files hold 63 PASS lines and no FAIL. The arrival run printed 8 PASS
lines: reference pin ``u_stepper.u_sched.slot_base[27][6]$_DFFE_PP_/CLK`` for ``clk``, means
362.3, 271.9 and 221.6 ps at SS, TT and FF; ``u_stepper.u_apb.apb_prdata[14]$_SDFFE_PP0P_/CLK``
for ``apb_pclk``, 153.2, 112.0 and 89.1 ps. The model runs printed their worst slacks: setup
+35.0, +187.5 and +266.8 ps, hold +4.6, -0.7 and -1.2 ps at SS, TT and FF. Plain OpenSTA on the
hand-off files read +34.4 ps of setup and +37.3 ps of hold in func, +4,112.5 ps and +37.3 ps in
shift, at SS. The LEF, the three models and the Vt-mix report begin with "generated by make
handoff-f60 from the layout of final DEF sha256 e1935996fca5"; no committed view and no Vt-mix
report names a program or a work path. The three SPEF files begin with the extraction's own
header, whose program and version lines name the place-and-route tool. The build folder holds no
log of the target's own output, so its run time and printed lines are not given here.

Run 175 is ``make lef-reach-f60`` on run 171's LEF in the project's folder: PASS, 235 pins
routed at (19.2, 19.2) um, 0 violations, every wire on its pin's drawn metal.

Runs 176 to 181 read the figures of the hand-off notes, section 11, from copies of run 171's
views and work folder and of run 159's final layout (``build/handoff_f60``,
``build/handoff_work_f60`` and ``build/layout`` of a working folder of their own), one session
at a time on at most 4 threads. Runs 176 to 180 ran from 08:26:25 to 08:30:07 UTC with the
scripts of commit ``1cbe706``, run 181 at 08:36 UTC with ``scripts/scan_inversion.py`` of commit
``4ed83b8``. With ``V`` and ``W`` the copied views and work folder, ``R`` the copied layout,
``P`` the kit's platform folder, ``M`` the two macro masters and ``$LAYOUT_TOOL`` the
place-and-route tool::

    tclsh scripts/lef_pins.tcl $V/lmm_stepper_f60.lef $W/outline.txt                # run 176
    python3 scripts/lib_clocks.py $V/lmm_stepper_f60_SS.lib                         # also TT, FF
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS="$M" HANDOFF_ODB=$R/6_final.odb PLATFORM_DIR=$P \
        HANDOFF_SDC=constraints/lmm_stepper.sdc HANDOFF_SDC_GRADE=937 HANDOFF_SDC_PART=f60 \
        $LAYOUT_TOOL -exit scripts/sram_taps.tcl                                   # run 177
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS="$M" HANDOFF_ODB=$R/6_final.odb PLATFORM_DIR=$P HANDOFF_CORNER=FF \
        HANDOFF_SDC=$W/views.sdc $LAYOUT_TOOL -exit scripts/model_timing.tcl       # run 178, also SS, TT
    SINKS_CORNER=SS SINKS_VIEWS=$V SINKS_DESIGN=lmm_stepper_f60 SINKS_MACROS="$M" \
        SINKS_WORK=build/runs/sinks_work SINKS_CLOCKS='clk apb_pclk' SINKS_PART=ports \
        sta -no_init -threads 4 -exit scripts/clock_sinks.tcl                     # run 179, also pin; TT, FF
    ARCS_CORNER=SS ARCS_VIEWS=$V ARCS_DESIGN=lmm_stepper_f60 ARCS_MACROS="$M" ARCS_PART=flat \
        ARCS_INPUT='s_axis_nrm_tdata[0]' ARCS_OUTPUT=m_axis_fwd_tlast \
        sta -no_init -threads 4 -exit scripts/model_arcs.tcl                      # run 180, also model
    python3 scripts/scan_inversion.py $V/lmm_stepper_f60.v $R/scan_chains.tsv      # run 181

Each session ended with exit 0 and, where the script counts, ``0 failed``.

* Run 176, ``lef_pins.tcl``: 102 pins on the west edge, 34 on the notch's west edge, 32 on its
  south edge and 67 on the south edge, with the spans and steps of run 132's LEF (hand-off notes,
  section 11.3).
* Run 176, ``lib_clocks.py``: ``clk`` ``min_clock_tree_path`` rise 169.5, 136.2 and 117.4 ps and
  ``max_clock_tree_path`` rise 368.6, 278.8 and 230.6 ps at SS, TT and FF, minimum period
  1,031.7, 732.1 and 572.4 ps; ``apb_pclk`` 138.3 to 148.1, 102.0 to 108.8 and 81.7 to 87.2 ps
  rise, minimum period 659.7, 478.5 and 379.3 ps.
* Run 177, ``sram_taps.tcl``: the 20 macro clock pins, each on its own ``BUFx6f_ASAP7_75t_L``
  ``sram_clock_tap_N``, 76.3 to 96.4 ps ahead of the registers' mean at FF and 138.1 to 177.0 ps
  at SS; the 16 state pins 83.2 to 88.6 ps at FF; means 362.3, 271.9 and 221.6 ps.
* Run 178, ``model_timing.tcl``: worst setup +35.01 ps at SS on
  ``u_stepper.u_drift_corrector.gen_factor[2].partial_low[25]``, +187.45 and +266.84 ps at TT and
  FF on ``u_stepper.u_fwd_out.clockgate$_182`` from ``m_axis_fwd_tready``; worst hold -1.23 ps at
  FF, -0.66 ps at TT and +4.64 ps at SS on ``apb_paddr[8]`` into ``u_stepper.u_apb.req_addr[8]``
  (the port's input buffer ``BUFx4_ASAP7_75t_R``, 21.64 ps at FF, against a capture clock 11.36 ps
  after the reference pin's early arrival and 10 ps of uncertainty), then
  ``u_stepper.u_apb.req_wdata[0]`` at -0.23 ps at FF; the worst ``clk`` hold at FF +14.77 ps.
* Run 179, ``clock_sinks.tcl``: part ports, each group's setup at SS and hold at FF as the notes'
  section 11.12 gives them, ``clk`` with the driver 362.3, 271.9 and 221.6 ps; part pin, ``clk``
  register mean 348.3, 262.4 and 215.0 ps and ``apb_pclk`` 143.8, 105.9 and 84.8 ps over 16,493
  and 87 registers; without derates the latest register ``u_stepper.select_fields[32]`` at
  368.6 ps and the earliest macro clock pin, loading macro 2's, at 169.5 ps at SS.
* Run 180, ``model_arcs.tcl``: ``s_axis_nrm_tdata[0]`` setup +1,178.15 ps in the model and flat
  with derates, +1,203.29 ps flat without; ``clk`` to ``m_axis_fwd_tlast`` late 523.67 ps in the
  model against 523.35 ps flat without derates and 549.52 ps with them.
* Run 181, ``scan_inversion.py``: 8 chains of 87, six of 2,341 and 2,337 flops, each inverting
  from ``scan_in[c]`` to ``scan_out[c]``, 1.7 s. Every chain counts more inversions than flops
  (95 on chain 0, 2,355 to 2,391 on the others), so the final netlist's links hold inverters as
  well, where run 112 found none on run 104's netlist; their count is even on every chain. The script failed once on a bad input: with two
  flops of chain 1 swapped in the report, "FAIL chain_1: 2341 flops, 3 links not traced", exit 1.
* The chain ends come from run 159's ``scan_chains.tsv`` (sha256 ``810493e03a5e``); the spare
  cells from the netlist view (1,650 cells, 110 clusters of 15); 70,043 nets and 92.46 pF from the
  SS SPEF's ``*D_NET`` lines; the grid's straps from the final DEF's special nets.

Run 172's sign-off report was not read: run 174 had begun to write the same folder when these
runs started, so the sign-off figures of the notes are those that the record of run 172 gives.

7. What was not run or stays open
---------------------------------

* The views of sections 1 to 5 are those of run 104's layout; section 6 gives the final layout's.
* The model runs read -1.2 ps (FF) and -0.7 ps (TT) of hold on ``apb_paddr[8]`` without the
  driving cell; with it, sign-off passes hold at +11.9 ps at FF (run 172). The models carry these
  arcs; the top must drive the APB inputs no faster than a ``BUFx2_ASAP7_75t_R``.
* Each notch pin ends 0.2 um inside the notch edge; the LEF opens an approach to it, and the reach
  test passes on run 171's LEF (run 175). No top-level read of the LEF was made at the array's
  top level. Release 1.2's LEF keeps the obstruction strip.
* ``signoff run signoff/lmm_stepper_f60.toml`` runs ``rebuilt``, which needs
  ``build/handoff_f60``: a whole sign-off of the derivative fails that check unless ``make
  handoff-f60`` ran first. Run 172's ``rebuilt`` check passed on commit ``ecc268c``'s committed
  views; run 171's committed views are checked by the sign-off of the release.
* The SPEF files name the place-and-route tool in their header (section 6).
* The lock check was not run from this folder (section 4).
* No DRC, LVS or timing sign-off ran on the views themselves.

8. Power revision views
-----------------------

The power revision's views (hand-off notes, section 12) are those of its final layout, the
``f60_vt`` variant of ``build/flow_f60``: final DEF sha256 ``611b70f18438``, ``6_final.odb``
``5581e1f057f3``, ``6_final.gds`` ``4838146b35b4``. ``make handoff-f60`` made them and ``make
views-f60`` copied the six files into ``views/lmm_stepper_f60`` (commit ``8fada49``, the README
naming the generator at commit ``334d50e``), in a run outside this record. Its work folder's check
files and logs hold 74 PASS lines and no FAIL; its model runs printed setup +33.8, +209.2 and
+289.3 ps and hold +10.4, +2.9 and +1.1 ps at SS, TT and FF, and its read-back of the views by
plain OpenSTA +35.2 ps of setup and +43.9 ps of hold in func, +3,697.9 ps and +43.9 ps in shift,
at SS.

Runs 204a to 204o read the figures of the notes' section 12 from copies of that run's
``build/handoff_f60`` and ``build/handoff_work_f60`` and of the final layout's DEF, database,
SDC, SPEF, netlist and stitch report (``build/layout``), in a working folder of its own on commit
``8fada49``. The copied database and DEF have the digests above, and the six committed files
equal the copied views by ``cmp``. ``v1.2-f60``'s LEF and models were taken from its release
commit with ``git show f306e22:views/lmm_stepper_f60/FILE`` into a folder ``O``. The runs took
place on 2026-12-25 from 13:54 to 14:18 UTC, one session at a time on 4 threads; runs 204h and
204k, each under 2 s on one or two threads, ran beside a 4-thread session. With ``V`` and ``W``
the copied views and work folder, ``R`` the copied layout, ``P`` the kit's platform folder, ``M``
the two macro masters and ``$LAYOUT_TOOL`` the place-and-route tool::

    tclsh scripts/lef_pins.tcl $V/lmm_stepper_f60.lef $W/outline.txt                # run 204a
    tclsh scripts/lef_pins.tcl $O/lmm_stepper_f60.lef $W/outline.txt                # compared by diff
    $PYTHON_EXE scripts/lef_compare.py $O/lmm_stepper_f60.lef $V/lmm_stepper_f60.lef
    python3 scripts/lib_clocks.py $V/lmm_stepper_f60_SS.lib                         # run 204b, also TT, FF, O
    grep -A4 'pin("clk")' $V/lmm_stepper_f60_SS.lib                                 # also TT, FF, O
    SINKS_CORNER=SS SINKS_VIEWS=$V SINKS_DESIGN=lmm_stepper_f60 SINKS_MACROS="$M" \
        SINKS_WORK=build/runs/sinks_work SINKS_CLOCKS='clk apb_pclk' SINKS_PART=ports \
        sta -no_init -threads 4 -exit scripts/clock_sinks.tcl                     # run 204c, also pin; TT, FF
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS="$M" HANDOFF_ODB=$R/6_final.odb PLATFORM_DIR=$P \
        HANDOFF_SDC=constraints/lmm_stepper.sdc HANDOFF_SDC_GRADE=937 HANDOFF_SDC_PART=f60 \
        $LAYOUT_TOOL -exit scripts/sram_taps.tcl                                   # run 204d
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS="$M" HANDOFF_ODB=$R/6_final.odb PLATFORM_DIR=$P HANDOFF_CORNER=SS \
        HANDOFF_SDC=$W/views.sdc $LAYOUT_TOOL -exit scripts/model_timing.tcl       # run 204e, also TT, FF
    env -u SDC_GRADE -u SDC_PART HANDOFF_WORK=$W HANDOFF_DESIGN=lmm_stepper_f60 \
        HANDOFF_MACROS="$M" HANDOFF_ODB=$R/6_final.odb PLATFORM_DIR=$P HANDOFF_CORNER=SS \
        HANDOFF_SDC=$V/lmm_stepper_f60_shift.sdc \
        $LAYOUT_TOOL -exit scripts/model_timing.tcl                                # run 204f
    LAYOUT_DEF=$R/6_final.def LAYOUT_SDC=constraints/lmm_stepper.sdc LAYOUT_SPEF=$R/6_final.spef \
        FLOW_CONFIG=flow/config_f60.mk PLATFORM_DIR=$P LAYOUT_MACROS="$M" LAYOUT_MACRO_COUNTS='4 8' \
        SDC_PART=f60 SDC_GRADE=937 REPORT_CORNER=FF \
        openroad -exit -threads 4 scripts/clock_report.tcl                         # run 204g, also SS, TT
    python3 scripts/scan_inversion.py $V/lmm_stepper_f60.v $R/scan_chains.tsv      # run 204h
    make scan-flush-f60 F60_FINAL=$PWD/build/layout                                 # run 204i
    ARCS_CORNER=SS ARCS_VIEWS=$V ARCS_DESIGN=lmm_stepper_f60 ARCS_MACROS="$M" ARCS_PART=flat \
        ARCS_INPUT='s_axis_nrm_tdata[0]' ARCS_OUTPUT=m_axis_fwd_tlast \
        sta -no_init -threads 4 -exit scripts/model_arcs.tcl                      # run 204j, also model
    signoff run signoff/lmm_stepper_f60.toml --only rebuilt --out build/signoff/rebuilt_rev   # run 204k
    make scan-mode-f60 F60_SCAN_MODE_NETLIST=final F60_FINAL=$PWD/build/layout      # run 204m

Run 204g's environment, with ``scripts/hold_cells.tcl`` in place of the clock report and no
corner, is run 204n, and with ``scripts/sram_gate_timing.tcl``, ``SDC_MODE=func`` and
``REPORT_CORNER`` SS and FF, run 204o. These are the sessions that ``make f60-report-clock-report``,
``f60-report-hold-cells`` and ``f60-report-sram-gate-timing`` start, pointed at the copy.
``F60_FINAL`` on the make command line points runs 204i and 204m at the copy, and their outputs go
to the working folder's ``build/checks_f60``. Run 204l is an ad-hoc query in OpenSTA, not a
project script, one corner a session: it reads the corner's kit Liberty and the macros' views, the
copied netlist, the corner's SPEF and the func SDC, and prints ``slew_max_rise`` at the ``CLK``
and ``GCLK`` pins of each ``ICGx2_ASAP7_75t_SL`` with the net on its ``CLK``; its last line,
``report_check_types -min_pulse_width -verbose``, printed nothing. Its first attempt stopped at
each corner with exit 1 on an error of the query itself (a list passed where one object was
needed) and was mended before run 204l.

Each session ended with exit 0 and, where the script counts, ``0 failed``.

* Run 204a: both LEFs give the same 266 lines of ``lef_pins.tcl`` (235 pins, 4 edges, 27 buses):
  102 pins on the west edge, 34 on the notch's west edge, 32 on its south edge and 67 on the south
  edge. ``lef_compare.py``: "PASS: 0 differences", each LEF 237 pins with 312 shapes and
  obstructions on 19 layers with 765 shapes. ``diff`` of the two files shows the first line alone,
  the final DEF's digest.
* Run 204b, ``lib_clocks.py``: ``clk`` ``min_clock_tree_path`` rise 131.2, 109.8 and 98.9 ps and
  ``max_clock_tree_path`` rise 329.8, 243.0 and 197.4 ps at SS, TT and FF (``v1.2-f60``: 169.5,
  136.2 and 117.4; 368.6, 278.8 and 230.6 ps, as run 176); minimum period 1,032.9, 729.7 and
  578.5 ps; pulse width 205.2 and 208.9, 201.8 and 202.7, 202.4 and 202.5 ps rise and fall
  (``v1.2-f60``: 139.8 and 123.9, 90.5 and 92.8, 63.8 and 80.8 ps); ``apb_pclk`` 141.2 to 151.6,
  104.2 to 112.4 and 83.4 to 90.3 ps rise, minimum period 834.6, 605.6 and 474.8 ps. ``clk``
  capacitance 4.7746, 5.1454 and 5.7249 fF (``v1.2-f60``: 2.4252, 2.6051 and 2.8823 fF).
* Run 204c, ``clock_sinks.tcl``: part pin, ``clk`` register mean 310.2, 227.5 and 183.4 ps and
  ``apb_pclk`` 146.7, 108.7 and 87.1 ps over 16,493 and 87 registers; without derates the latest
  register ``u_stepper.u_regs.ld_wdata[108]`` at 329.9 ps and the earliest macro clock pin, loading
  macro 2's, at 131.2 ps at SS (109.8 and 98.9 ps at TT and FF). Part ports: each group's setup at
  SS and hold at FF as the notes' section 12.6 gives them; ``clk`` with the driver 334.8, 243.6
  and 195.0 ps. Sessions of 32 to 36 s.
* Run 204d, ``sram_taps.tcl``: means 334.6, 243.7 and 195.0 ps; each of the 20 macro clock pins
  driven by its ``sram_clock_tap_N``, a ``BUFx6f_ASAP7_75t_SL``, and timed through its gate;
  57.8 to 82.3 ps ahead of the registers' mean at FF (state pins 57.8 to 65.3 ps, loading pins 77.7
  to 82.3 ps) and 126.4 to 176.5 ps at SS; 11.9 s.
* Run 204e, ``model_timing.tcl``: worst setup +33.79 ps at SS on
  ``u_stepper.u_dwu_predictor.interpolation_step[26]`` from ``segment_slope[2]``, next endpoints
  +35.07 to +35.22 ps; +209.16 and +289.34 ps at TT and FF on ``u_stepper.u_fwd_out.clockgate$_202``
  from ``m_axis_fwd_tready``; worst hold +1.07 ps at FF, +2.88 ps at TT and +10.37 ps at SS on
  ``apb_paddr[4]`` into ``u_stepper.u_apb.req_addr[4]`` (the input buffer ``BUFx4_ASAP7_75t_R``,
  23.21 ps at FF, against a capture clock 11.98 ps after the reference pin's early arrival and
  10 ps of uncertainty), then ``req_addr[5]`` at +1.18 ps at FF; worst ``clk`` hold at FF +14.55 ps.
* Run 204f, ``model_timing.tcl`` with the shift SDC at SS: worst setup +3,697.97 ps, ``scan_en``
  through 24 buffers and inverters (2,072.4 ps) to ``u_stepper.u_fwd_out.clockgate$_42/SE``; worst
  hold +43.85 ps on ``apb_paddr[4]``.
* Run 204g, ``clock_report.tcl``: SS, ``clk`` late arrivals 346.0 to 374.6 ps, skew 28.7 ps, SRAM
  pins 137.7 to 192.6 ps ahead; FF, early arrivals 173.5 to 189.5 ps, skew 16.1 ps,
  ``sram_advance`` PASS, 20 pins 53.4 to 75.5 ps ahead against 50 ps, the state pins 53.4 to
  59.7 ps; TT, ``sram_slew`` PASS, 20 pins 26.1 to 27.7 ps rise slew against 60 ps, each from its
  ``BUFx6f_ASAP7_75t_SL``, the worst loading macro 1's ``clk``; 86, 87 and 81 s.
* Run 204h, ``scan_inversion.py``: 8 chains of 87, six of 2,341 and 2,337 flops, each inverting,
  1.4 s; the stitch report has sha256 ``1e389640d4e5``.
* Run 204i, ``make scan-flush-f60``: 16,470 of 16,470 flops on 8 chains traced, 110 spare flops
  on none; "SCAN PASS: 8 chains flushed in 4707 shifts at 100 MHz, 12 macros unchanged"; 15 s.
* Run 204j, ``model_arcs.tcl`` at SS: ``s_axis_nrm_tdata[0]`` setup +1,162.36 ps flat with derates,
  +1,184.73 ps flat without, +1,162.40 ps in the model; hold -198.30, -174.49 and -198.29 ps;
  ``clk`` to ``m_axis_fwd_tlast`` early 445.42, 468.87 and 468.67 ps, late 522.78, 497.89 and
  498.33 ps.
* Run 204k: "PASS rebuilt 6 of 6 items passed", SIGNOFF PARTIAL, 1.3 s.
* Run 204l, the gates' ``CLK`` rise slew: loading gates 0 and 1 on ``clknet_1_0_0_clk`` 105.3 to
  106.0, 98.4 to 99.2 and 96.8 to 97.7 ps at SS, TT and FF; loading gates 2 and 3 on
  ``clknet_port9138`` 194.7 to 195.8, 189.4 to 190.6 and 189.1 to 190.4 ps; the 16 state gates on
  ``state_clock_branch_net_4`` 57.4 to 67.4, 45.1 to 57.8 and 40.4 to 55.8 ps; each ``GCLK`` 12.4
  to 18.3 ps at SS; about 31 s a corner.
* Run 204m, ``make scan-mode-f60`` on the final DEF's netlist of run 204i: "scan_en raised while
  idle: 1742 loading macro accesses before it, none while scan_en was 1", 1,722 beats bit-exact
  after the shift, BENCH PASS, 11.7 s.
* Run 204n, ``hold_cells.tcl``: 2,651 hold cells, 0 on SRAM inputs; worst hold at 1,960 timed
  SRAM input pins +35.1 ps at FF (``u_stepper.u_state.gen_macro[7].u_ram.u_macro/wdata_in[10]``);
  84 s.
* Run 204o, ``sram_gate_timing.tcl``: 20 gates found; worst enable setup +104.7 ps at SS at
  loading gate 0 (its macro's chip enable +162.6 ps), worst enable hold +130.6 ps at FF at state
  macro 6's write gate; 70 and 68 s.

The sign-off figures of the notes' section 12 are those of runs 190, 202 and 203, read from their
reports; sign-off's electrical item of run 202 names loading gate 3's ``CLK`` pin as the worst
slew at TT and FF, 188.2 ps against 320 ps.

Not run or open:

* The revision's whole-workload power and static IR drop: not measured by these runs.
* ``make lef-reach-f60`` on the revision's LEF: not run; its body is that of run 175's LEF.
* ``make sram-edges-f60`` on the final netlist and ``make xcheck-f60`` were not run in this
  record.
* The pin behind the models' ``clk`` pulse-width arcs and the cause of the ``apb_pclk`` minimum
  period at SS were not traced.
* No DRC, LVS or timing sign-off ran on the views themselves; no whole sign-off of the revision is
  in this record.
