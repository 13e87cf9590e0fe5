Hand-off views
==============

1. Run
------

This run is a trial of the hand-off on the layout of commit ``1b3c94a``: the ECO results of run
24 in the runs table, with final DEF sha256 ``4e9f97e47ea5``, ``6_final.odb`` ``2c516459b2b2``
and ``6_final.gds`` ``9aaa7ed6f554``. The released layout is made again by ``make signoff``,
and this record is then brought to that layout. ``make handoff`` ran on a copy of those
results, with no flow stage rerun. The die is an L of 293.76 x 146.88 um with its north-east
quarter notched. It holds 152,774 instances, 63,886 of them cells with a function (the 9
macros among them). The whole target took 61 s of wall time, with 4 threads in each layout
run.

2. Views
--------

The table gives each view in ``build/handoff`` with its size and how it was made.

==========================  ============  ============  ==================================================
View                        Bytes         sha256        Made by
==========================  ============  ============  ==================================================
``lmm_stepper.gds``         86,849,812    9aaa7ed6f554  copy of ``6_final.gds``
``lmm_stepper.lef``         65,388        73b6635bff1c  ``write_abstract_lef -bloat_occupied_layers``,
                                                        obstructions cut to the L outline and clear of
                                                        the pins, none on Pad
``lmm_stepper.v``           12,259,769    9860a3f7ee21  ``write_verilog``, 88,888 taps, fill and decap
                                                        cells (22 masters) left out
``lmm_stepper_SS.lib``      652,354       8f3a588fb7dc  ``write_timing_model`` at SS (0.63 V, 100 C)
``lmm_stepper_TT.lib``      643,522       cccf3973aaf8  ``write_timing_model`` at TT (0.70 V, 25 C)
``lmm_stepper_FF.lib``      652,876       a63acae5a952  ``write_timing_model`` at FF (0.77 V, 0 C)
``lmm_stepper_SS.spef``     63,738,690    ea0fd906b668  ``extract_parasitics``, 68,308 nets
``lmm_stepper_TT.spef``     63,738,784    298b270aaf1c  ``extract_parasitics``, 68,308 nets
``lmm_stepper_FF.spef``     63,738,871    892b0270b703  ``extract_parasitics``, 68,308 nets
``lmm_stepper_func.sdc``    7,606         d15db2ad50b0  the constraints with ``sdc_mode`` func
``lmm_stepper_shift.sdc``   7,609         74668a0b0e69  the constraints with ``sdc_mode`` shift
``lmm_stepper_vt_mix.txt``  2,272         5cf849023b89  the Vt-mix report of ``6_final``, once it passed
==========================  ============  ============  ==================================================

Each corner has a layout run of its own, since with two corners loaded the fast model takes
the slow clock-to-output. Each run extracts the final database with the kit's rules, as the
flow's final report does, reads the SPEF back, reads the func constraints without the
``set_driving_cell`` line, and writes the model. The driving cell is left out because a timing
model counts the clock port's driver into every arc, which the integrating level counts again.

The kit's extraction rules hold one model, so the three SPEF files come from the same rules.
They hold the same 68,308 nets with the same total capacitance on each, 59.33 pF in all. 934
of the SS file's 2,465,224 lines differ from FF and 603 from TT, all capacitance entries inside
such nets: the split of a net's capacitance between ground and coupling. No corner has RC of
its own.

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
strap runs 4.5 um west of each VDD strap.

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
SPEF, SS, TT and FF      read back; every driver with a load is annotated, none in part; the 259
                         drivers without parasitics drive no load (unused adder carries and macro
                         outputs)
Netlist                  links from the SS Liberty alone with no black box: 63,886 instances, the
                         database's cells less the physical-only ones, and 235 ports
SDC                      each file read on the netlist: ``clk`` 1,066.667 ps and ``apb_pclk``
                         4,000 ps in func, both 10,000 ps in shift
Vt mix                   SLVT 4.8% of 63,877 standard cells (at most 25%), RVT 81.3% (at least 35%)
=======================  =============================================================================

5. Checks on bad inputs
-----------------------

The supply pin checks and the new coverage rule were run on bad inputs made from this run's
files, with ``W=build/handoff_work``::

    tclsh flow/handoff_check.tcl lef BAD.lef $W/outline.txt $W/ports.tsv $W/layers.tsv \
        $W/supplies.tsv M9

The M8 case stated M8 and read the straps that the abstract step wrote for M8. The M5 case
read a layer list with no shape on M5. The table gives each bad input and the checks that
failed. Each run exited 1, and the LEF of this run passed the same command with ``0 failed``.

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
Worst setup slack                           +26.3 ps            +240.1 ps           +301.5 ps
Worst hold slack                            +30.0 ps            +14.8 ps            +8.5 ps
``clk`` insertion                           58.2 to 325.4 ps    46.2 to 250.2 ps    38.5 to 210.0 ps
``apb_pclk`` insertion                      75.2 to 93.8 ps     55.4 to 67.1 ps     43.9 to 53.0 ps
``clk`` minimum period                      1,040.4 ps          731.3 ps            577.1 ps
``apb_pclk`` minimum period                 691.7 ps            501.5 ps            396.9 ps
==========================================  ==================  ==================  ==================

The SS setup slack equals the flow's figure for run 24. Sign-off read 33.7 ps of setup at SS
and 10.5 ps of hold at FF on the same layout (run 25). The FF hold slack here, 8.5 ps, is
the layout tool's on the func constraints without the driving cell.

7. Limits
---------

* This is a trial on the layout of run 24. The views of the released layout are not made yet.
* The timing models leave out the exceptions that end on a clock (``-to``), so the crossing
  bounds of the constraints are not in them. The arcs of ``rst_n`` and ``apb_presetn`` to the
  other domain's clock may be tighter than the constraints.
* The LEF blocks M1 to M9 over the L outside the pin shapes, so the integrating level routes no
  signal wire over the block. It joins the supply pins on M9, or from Pad through V9. The
  notch is free on every layer.
* The hand-off SDC files source the sign-off helper for the mean clock arrival, as the
  constraints do, so they read where that helper is installed.
* No DRC, LVS or timing sign-off was run on the views, and the LEF has not been read at a
  chip's top level.
