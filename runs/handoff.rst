Hand-off views
==============

1. Run
------

``make handoff`` wrote the views from the final database of the flow, ``6_final.odb`` (sha256
``3ecf305607b6``) and ``6_final.gds`` (``4655dcf263ac``): an L die of 284.04 x 142.02 um with
its north-east quarter notched, and 144,726 instances, 63,001 of them cells with a function
(the 9 macros among them). The whole target took 42 s of wall time, with 4 threads in each corner's
layout run. This is the only hand-off run. Sign-off of the database was not part of it, and no
ECO results folder exists yet (``HANDOFF_RESULTS`` names one when it does).

2. Views
--------

The table gives each view in ``build/handoff`` with its size and how it was made.

=========================  ============  ============  ==================================================
View                       Bytes         sha256        Made by
=========================  ============  ============  ==================================================
``lmm_stepper.gds``        86,203,682    4655dcf263ac  copy of ``6_final.gds``
``lmm_stepper.lef``        43,188        9ac6cd39d572  ``write_abstract_lef -bloat_occupied_layers``,
                                                       obstructions cut to the L outline
``lmm_stepper.v``          12,177,978    46fd1793da0d  ``write_verilog``, 81,725 taps, fill and decap
                                                       cells (22 masters) left out
``lmm_stepper_SS.lib``     650,797       0dde57b26edc  ``write_timing_model`` at SS (0.63 V, 100 C)
``lmm_stepper_FF.lib``     652,720       2973666faa8f  ``write_timing_model`` at FF (0.77 V, 0 C)
``lmm_stepper_SS.spef``    66,276,690    8601aca4bb79  ``extract_parasitics``, 67,427 nets
``lmm_stepper_FF.spef``    66,276,763    8892f9365280  ``extract_parasitics``, 67,427 nets
``lmm_stepper_func.sdc``   7,606         d15db2ad50b0  the constraints with ``sdc_mode`` func
``lmm_stepper_shift.sdc``  7,609         74668a0b0e69  the constraints with ``sdc_mode`` shift
=========================  ============  ============  ==================================================

Each corner has a layout run of its own, since with both corners loaded the fast model takes the
slow clock-to-output. Each run extracts the final database with the kit's rules, as the
flow's final report does, reads the SPEF back, reads the func constraints without the
``set_driving_cell`` line, and writes the model. The driving cell is left out because a timing
model counts the clock port's driver into every arc, which the integrating level counts again.

The kit's extraction rules hold one model, so the SS and the FF SPEF come from the same rules.
They hold the same 67,427 nets with the same total capacitance on each. 4,452 of their
2,539,313 lines differ, all capacitance entries inside such nets: the split of a net's
capacitance between ground and coupling. No corner has RC of its own.

3. Checks
---------

Every view is checked in ``build/handoff_work`` and copied only when its check passed. The
table gives the checks and what they read on this run.

=======================  =============================================================================
View                     Check and result
=======================  =============================================================================
GDS                      byte for byte equal to ``6_final.gds``
LEF                      macro ``lmm_stepper``, SIZE 284.04 x 142.02 um equal to the die box; 237 pins
                         for the 237 ports, each with the database's direction and use, every pin
                         shape inside the L; no obstruction in the notch; each of M1 to M9 blocked
                         over the three parts of the L
Liberty, SS and FF       library ``lmm_stepper_SS`` (0.63 V) and ``lmm_stepper_FF`` (0.77 V), cell
                         ``lmm_stepper``, VDD and VSS; 235 pins for the 235 signal ports, with their
                         directions; ``clk`` and ``apb_pclk`` with pulse-width checks; 121 inputs
                         with setup and hold arcs; 109 outputs with clock-to-output arcs;
                         ``apb_paddr[1:0]``, which drive no cell, and ``scan_en``, which the
                         functional mode holds at 0, without arcs
SPEF, SS and FF          read back; every driver with a load is annotated, none in part; the 259
                         drivers without parasitics drive no load (unused adder carries and macro
                         outputs)
Netlist                  links from the SS Liberty alone with no black box: 63,001 instances, the
                         database's cells less the physical-only ones, and 235 ports
SDC                      each file read on the netlist: ``clk`` 1,066.667 ps and ``apb_pclk``
                         4,000 ps in func, both 10,000 ps in shift
=======================  =============================================================================

Each check but the GDS comparison was also seen to fail on a bad input (run record "Layout
check on bad inputs", section "Hand-off view checks on bad inputs").

4. Timing read by the corner runs
---------------------------------

The table gives the worst slacks that each corner's run read before it wrote its model,
in the functional mode on the extracted parasitics, and the clock insertion delays of the
model at zero input slew. These are the layout tool's figures, not sign-off's. The macros
have a typical view only, which serves at both corners, so figures through them are
estimates.

==========================================  ==================  ==================
Figure                                      SS                  FF
==========================================  ==================  ==================
Worst setup slack                           +14.7 ps            +313.4 ps
Worst hold slack                            +11.7 ps            +4.5 ps
``clk`` insertion, earliest to latest       57.4 to 317.4 ps    37.4 to 208.7 ps
``apb_pclk`` insertion, earliest to latest  87.1 to 97.6 ps     51.3 to 57.4 ps
==========================================  ==================  ==================

5. Limits
---------

* The timing models leave out the exceptions that end on a clock (``-to``), so the crossing
  bounds of the constraints are not in them. The arcs of ``rst_n`` and ``apb_presetn`` to the
  other domain's clock may be tighter than the constraints.
* The abstract blocks M1 to M9 over the whole L, so the integrating level routes no wire over
  the block. The notch is free on every layer.
* The hand-off SDC files source the sign-off helper for the mean clock arrival, as the
  constraints do, so they read where that helper is installed.
* No DRC, LVS or timing sign-off was run on the views. The Vt-mix report of the hand-over is
  not among the views of ``make handoff``.
