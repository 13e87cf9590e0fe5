Hand-off views
==============

1. Run
------

The views are those of the released layout: the final database of the flow's ``vt`` variant,
run 29 in the runs table, on commit ``d68b048``. Run 29's ECO changed no cell. Its Vt recovery
kept 35 ps of setup margin at SS (``VT_RECOVERY_SETUP_MARGIN``) and swapped 9,636 cells to
slower flavours of the same footprint: 2,569 SLVT to RVT, 856 SLVT to LVT and 6,211 LVT to RVT
(record "Vt recovery on the routed database", section 4). The final DEF has sha256
``136f5fde14bd``, ``6_final.odb`` ``06e18719b545`` and ``6_final.gds`` ``39a0a481d20b``.
``make handoff`` ran once more on this layout, on ``build/flow/results/asap7/lmm_stepper/vt``,
with no flow stage rerun and 4 threads in each layout run. Its wall time on run 29 was not
recorded. On run 28's layout (commit ``5f74707``) the whole target took 54 s of wall time. The
die is an L of 293.76 x 146.88 um with its north-east quarter notched. It holds 150,968
instances, 62,382 of them cells with a function (the 9 macros among them).

2. Views
--------

The table gives each view in ``build/handoff`` with its size and how it was made.

==========================  ============  ============  ==================================================
View                        Bytes         sha256        Made by
==========================  ============  ============  ==================================================
``lmm_stepper.gds``         86,672,470    39a0a481d20b  copy of ``6_final.gds``
``lmm_stepper.lef``         65,388        73b6635bff1c  ``write_abstract_lef -bloat_occupied_layers``,
                                                        obstructions cut to the L outline and clear of
                                                        the pins, none on Pad
``lmm_stepper.v``           12,137,518    35ef0f22f809  ``write_verilog``, 88,586 taps, fill and decap
                                                        cells (22 masters) left out
``lmm_stepper_SS.lib``      662,018       ef8dd63cda1c  ``write_timing_model`` at SS (0.63 V, 100 C)
``lmm_stepper_TT.lib``      646,146       3d1bd0c71b2c  ``write_timing_model`` at TT (0.70 V, 25 C)
``lmm_stepper_FF.lib``      669,089       43621fcc9f04  ``write_timing_model`` at FF (0.77 V, 0 C)
``lmm_stepper_SS.spef``     63,693,145    fd892751455b  ``extract_parasitics``, 66,805 nets
``lmm_stepper_TT.spef``     63,693,142    3f8e3b4bd01b  ``extract_parasitics``, 66,805 nets
``lmm_stepper_FF.spef``     63,693,413    bf1ebc260ec7  ``extract_parasitics``, 66,805 nets
``lmm_stepper_func.sdc``    7,606         d15db2ad50b0  the constraints with ``sdc_mode`` func
``lmm_stepper_shift.sdc``   7,609         74668a0b0e69  the constraints with ``sdc_mode`` shift
``lmm_stepper_vt_mix.txt``  2,258         c6e11867a4e9  the Vt-mix report of ``6_final``, once it passed
==========================  ============  ============  ==================================================

Each corner has a layout run of its own, since with two corners loaded the fast model takes
the slow clock-to-output. Each run extracts the final database with the kit's rules, as the
flow's final report does, reads the SPEF back, reads the func constraints without the
``set_driving_cell`` line, and writes the model. The driving cell is left out because a timing
model counts the clock port's driver into every arc, which the integrating level counts again.

The kit's extraction rules hold one model, and each run extracts with model 0 of the same
rules. No corner has RC of its own. The three SPEF files hold the same 66,805 nets, 60.77 pF
in all. Each net has the same total capacitance in the three files, but one net at TT, which
differs in the sixth digit. 226 of the SS file's 2,459,530 lines differ from TT, in 82 nets,
and 1,181 differ from FF, in 102 nets. These are capacitance and resistance entries: a net's
ground capacitance differs by at most 4 ppm and its resistance by at most 0.3%. In 6 of the FF
file's nets the count of entries differs too: the FF run extracted 707,141 pieces of metal and
239,036 coupling capacitances, the SS and TT runs 707,139 and 239,035. The SS and TT runs read
the same database with the same rules, so these differences are the extraction's spread from
run to run. The FF file is byte for byte the flow's ``6_final.spef`` of run 29.

3. Supply pins
--------------

The integrating level joins the block's grid on its top layer, M9, where the package bumps
land (floorplan document, section 4.3). The grid is defined with its pins on M9, and the
database's VDD and VSS ports are its M9 straps. The LEF gives ``VDD`` (``USE POWER``) and
``VSS`` (``USE GROUND``) as ``DIRECTION INOUT`` pins with those straps as their shapes. The
table gives the straps of this layout.

=====  ======  =========  =========  =================  ==============  ==============
Net    Straps  Width      Pitch      Centres (x, um)    West arm (y)    East arm (y)
=====  ======  =========  =========  =================  ==============  ==============
VDD    32      1.6 um     9.0 um     7.58 + 9k          1.071 to        1.071 to
                                                        145.809 um      72.44 um
VSS    33      1.6 um     9.0 um     3.08 + 9k          1.071 to        1.071 to
                                                        145.809 um      72.44 um
=====  ======  =========  =========  =================  ==============  ==============

The west arm holds 16 straps of each net, and the east arm 16 VDD and 17 VSS straps. A VSS
strap runs 4.5 um west of each VDD strap. The LEF of run 29 is byte for byte the LEF of the
trial on run 24 (sha256 ``73b6635bff1c``): outline, pins and straps are the same.

The abstract as the tool writes it blocks every layer over the whole box, each pin's own
layer over the pin and Pad, the routing layer above M9, included. ``flow/handoff_lef.tcl``
cuts each obstruction to the L, cuts it clear of every pin shape on its layer, and leaves
out the obstructions of a routing layer on which the block draws nothing. The abstract step
counts the block's shapes on each routing layer (signal and supply wires, ports, and the
pins and obstructions of the masters). Pad holds none, so it carries no obstruction, and the
integrating level reaches the M9 straps from above through V9. M9 is blocked over the L
between and beyond the straps, in 231 rectangles. M1 to M8 are blocked over the L except
under the signal pins, which lie on M4 (68), M5 (50), M6 (68) and M7 (49).

4. Checks
---------

Every view is checked in ``build/handoff_work`` and copied only when its check passed. The
table gives the checks and what they read on this run.

=======================  =============================================================================
View                     Check and result
=======================  =============================================================================
GDS                      byte for byte equal to ``6_final.gds``
LEF                      macro ``lmm_stepper``, SIZE 293.76 x 146.88 um equal to the die box; 237 pins
                         for the 237 ports, each with the database's direction and use, every pin
                         shape inside the L; no obstruction in the notch; obstructions and pin shapes
                         together cover the three parts of the L on M1 to M9
LEF supply pins          ``VDD`` and ``VSS`` are the database's two supply nets, each an INOUT pin of
                         USE POWER or GROUND; every shape of them is on M9, the stated layer, which
                         is the highest layer of each net's special wires; the shapes equal the
                         database's special wires on M9 one for one (VDD 32 for 32, VSS 33 for 33);
                         no obstruction overlaps a pin shape on its layer, nor a supply pin on Pad
Liberty, SS, TT and FF   library ``lmm_stepper_SS`` (0.63 V), ``lmm_stepper_TT`` (0.70 V) and
                         ``lmm_stepper_FF`` (0.77 V), cell ``lmm_stepper``, VDD and VSS; 235 pins for
                         the 235 signal ports, with their directions; ``clk`` and ``apb_pclk`` with
                         pulse-width checks; 121 inputs with setup and hold arcs; 109 outputs with
                         clock-to-output arcs; ``apb_paddr[1:0]``, which drive no cell, and
                         ``scan_en``, which the functional mode holds at 0, without arcs
SPEF, SS, TT and FF      read back; every driver with a load is annotated, none in part; the 262
                         drivers without parasitics drive no load (unused adder and macro outputs
                         among them)
Netlist                  links from the SS Liberty alone with no black box: 62,382 instances, the
                         database's cells less the physical-only ones, and 235 ports
SDC                      each file read on the netlist: ``clk`` 1,066.667 ps and ``apb_pclk``
                         4,000 ps in func, both 10,000 ps in shift
Vt mix                   SLVT 1.9% of 62,373 standard cells (at most 25%), RVT 89.6% (at least 35%)
=======================  =============================================================================

5. Checks on bad inputs
-----------------------

The bad-input runs of this section were made on the trial layout, not on run 29: the layout of
commit ``1b3c94a``, run 24 in the runs table, with final DEF sha256 ``4e9f97e47ea5``. The supply
pin checks and the coverage rule were run on bad inputs made from that trial's files, with
``W=build/handoff_work`` of the trial::

    tclsh flow/handoff_check.tcl lef BAD.lef $W/outline.txt $W/ports.tsv $W/layers.tsv \
        $W/supplies.tsv M9

The M8 case stated M8 and read the straps that the abstract step wrote for M8. The M5 case
read a layer list with no shape on M5. The table gives each bad input and the checks that
failed. Each run exited 1, and the trial's LEF passed the same command with ``0 failed``. On run
29 the hand-off ran the same command on its LEF, byte for byte the trial's, with ``0 failed``;
no bad input was made from run 29's files.

=============================================================  ======================================
Bad input                                                      Failed
=============================================================  ======================================
VDD strap with its west edge at 123.78 um left out             lef_supply_straps, lef_outline
VSS strap with its west edge at 128.28 um moved 0.5 um east    lef_supply_straps, lef_pin_access,
                                                               lef_outline
Obstructions cut to the L only (LEF step of ``fdd110c``)       lef_pin_access (237 pins)
Pad blocked over the south arm                                 lef_pin_access (VDD and VSS on Pad)
M8 stated, with the M8 straps written by the abstract step     lef_supply_layer, lef_supply_straps
VDD given USE SIGNAL                                           lef_pin_kinds, lef_supply_pins
No M5 obstruction, and M5 counted empty                        lef_outline
=============================================================  ======================================

The VSS strap moved east gave::

    FAIL lef_supply_straps: VDD 32 shapes for 32 straps, missing none, extra none; VSS 33 shapes
        for 33 straps, missing 1, such as {128.28 1.071 129.88 145.809}, extra 1, such as
        {128.78 1.071 130.38 145.809}
    FAIL lef_pin_access: routing layers above M9: Pad; pins under an obstruction: 1, such as
        {VSS (M9)}
    FAIL lef_outline: 9 routing layers (M1 to M9) covered by obstructions and pins over the 3
        parts of the L; open on 1, such as {M9 {128.28 1.071 128.78 73.44}}
    3 failed

The M8 run of the abstract step wrote 53 straps, and the check gave::

    FAIL lef_supply_layer: stated layer M8; top layer of the special wires: VDD M9, VSS M9; off
        the stated layer: 4, such as {VDD (M9)} {VDD (grid top M9)} {VSS (M9)} {VSS (grid top M9)}
    FAIL lef_supply_straps: VDD 0 shapes for 26 straps, missing 26, ...; VSS 0 shapes for 27
        straps, missing 27, ...
    2 failed

The other checks of the views were seen to fail on bad inputs of an earlier layout (run record
"Layout check on bad inputs", section "Hand-off view checks on bad inputs"). The Liberty check
at TT is the same code as at SS and FF and was not run on a bad input of its own.

6. Timing read by the corner runs
---------------------------------

The table gives the worst slacks that each corner's run read before it wrote its model, in the
functional mode on the extracted parasitics, and the model's clock figures: the insertion
delays at zero input slew, earliest to latest, and the minimum period. These are the layout
tool's figures, not sign-off's. The macros have a typical view only, which serves at every
corner, so figures through them are estimates.

==========================================  ==================  ==================  ==================
Figure                                      SS                  TT                  FF
==========================================  ==================  ==================  ==================
Worst setup slack                           +30.2 ps            +195.7 ps           +273.6 ps
Worst hold slack                            +34.1 ps            +19.2 ps            +10.6 ps
``clk`` insertion                           57.9 to 327.8 ps    46.0 to 253.6 ps    38.3 to 215.0 ps
``apb_pclk`` insertion                      74.4 to 90.7 ps     55.2 to 65.2 ps     44.0 to 51.7 ps
``clk`` minimum period                      1,036.4 ps          734.4 ps            572.0 ps
``apb_pclk`` minimum period                 585.7 ps            429.5 ps            342.4 ps
==========================================  ==================  ==================  ==================

The flow's final report of run 29 (``6_finish.rpt`` of the ``vt`` variant) reads +35.03 ps of
setup at SS and +10.57 ps of hold at FF, on the flow's constraints. The SS corner run reads
4.8 ps less setup; the cause of the difference was not traced. The FF hold slack here, 10.6
ps, is the layout tool's on the func constraints without the driving cell. This record cites
no sign-off figure of run 29; record "Whole sign-off" gives them.

7. Limits
---------

* The bad-input runs of section 5 were on the trial layout of run 24, not on run 29.
* The SS corner run's setup slack, +30.2 ps, is below the flow's +35.03 ps on run 29; the
  difference was not traced.
* The timing models leave out the exceptions that end on a clock (``-to``), so the crossing
  bounds of the constraints are not in them. The arcs of ``rst_n`` and ``apb_presetn`` to the
  other domain's clock may be tighter than the constraints.
* The LEF blocks M1 to M9 over the L outside the pin shapes, so the integrating level routes no
  signal wire over the block. It joins the supply pins on M9, or from Pad through V9. The
  notch is free on every layer.
* The hand-off SDC files source the sign-off's SDC procedures for the mean clock arrival, as
  the constraints do, so they read only where the sign-off is installed.
* No DRC, LVS or timing sign-off was run on the views, and the LEF has not been read at a
  chip's top level.
