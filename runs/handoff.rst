Hand-off views
==============

1. Run
------

The views are those of release 1.1's layout: the final database of the flow's ``func_vt``
variant, run 41 in the record "Functional ECO of release 1.1 on release 1.0's layout". That run
patched the netlist of the RTL of commit ``6480c6d`` into release 1.0's final database (run 29),
added 89 spare-cell clusters and recovered the Vt mix of the new cells, with every cell of
release 1.0 in its place (that record, section 3). The die is an L of 293.76 x 146.88 um with
its north-east quarter notched. It holds 151,929 instances: 63,956 cells of the netlist, the 9
macros and the 1,335 spare cells among them, and 87,973 taps, fill and decap cells. Its final
DEF has sha256 ``27fac066cb74``, its ``6_final.odb`` ``8a2f7347ab23`` and its ``6_final.gds``
``c062e0397827``.

``make handoff`` ran once on this layout, from 05:58 to 06:00 UTC on commit ``a274414``, whose
hand-off scripts are those of commit ``e222784``. It took its default results folder, that of
the ``func_vt`` variant, with no flow stage rerun. The stamp of the database and the GDS gave a
new layout, so every view was made anew. Each layout run used 4 threads and ran alone, and each
OpenSTA session used 4 threads. The target took about 115 s of wall time by the times of its
files, printed 53 PASS lines and no FAIL, and ended with ``rc=0``. The whole sign-off of run 42
ran on the same machine at the same time. On release 1.0's layout the target took 119.8 s.

Run 42, the whole sign-off of the same layout, gave SIGNOFF PASS: the final netlist's registers,
outputs and macro inputs are proved equal to the synthesized netlist, and every bench passes on
the final netlist. The views carry that netlist.

The earlier run of this record made release 1.0's views from the rebuild of release 1.0, whose
final DEF (sha256 ``136f5fde14bd``) and ``6_final.odb`` (``06e18719b545``) are run 29's files byte
for byte, with the scripts of commit ``e222784``. Its figures are given where this record
compares the two releases. Its rebuilt ``6_final.gds`` (``86ca497607b0``) held the same
9,112,751 records as run 29's (``39a0a481d20b``), and only the time stamps differed.

2. Views
--------

The table gives each view in ``build/handoff`` with its size and how it was made, from this
record's run, and the size of release 1.0's view.

==========================  ============  ============  ============  ==================================================
View                        Bytes         sha256        Release 1.0   Made by
                                                        bytes
==========================  ============  ============  ============  ==================================================
``lmm_stepper.gds``         87,623,732    c062e0397827  86,672,470    copy of ``6_final.gds``
``lmm_stepper.lef``         65,388        73b6635bff1c  65,388        ``write_abstract_lef -bloat_occupied_layers``,
                                                                      obstructions cut to the L outline and clear of
                                                                      the pins, none on Pad
``lmm_stepper.v``           12,278,500    72f5a7702e2a  12,137,518    ``write_verilog``, 87,973 taps, fill and decap
                                                                      cells (22 masters) left out
``lmm_stepper_SS.lib``      661,673       dc3f37c97580  661,964       ``write_timing_model`` at SS (0.63 V, 100 C)
``lmm_stepper_TT.lib``      645,895       410a216fd7a4  646,144       ``write_timing_model`` at TT (0.70 V, 25 C)
``lmm_stepper_FF.lib``      669,062       49f6c521c52d  669,095       ``write_timing_model`` at FF (0.77 V, 0 C)
``lmm_stepper_SS.spef``     64,486,427    98b623e51794  63,693,145    ``extract_parasitics``, 67,133 nets
``lmm_stepper_TT.spef``     64,486,420    508e0f655041  63,693,142    ``extract_parasitics``, 67,133 nets
``lmm_stepper_FF.spef``     64,486,693    2f28df12cd78  63,693,413    ``extract_parasitics``, 67,133 nets
``lmm_stepper_func.sdc``    8,580         deb08a950a06  8,580         the constraints with ``sdc_mode`` func and the
                                                                      layout's reference pins (section 4)
``lmm_stepper_shift.sdc``   8,583         698eb43b29d6  8,583         the constraints with ``sdc_mode`` shift and the
                                                                      layout's reference pins (section 4)
``lmm_stepper_vt_mix.txt``  2,268         325e73774dc2  2,318         the Vt-mix report of ``6_final``, once it passed
==========================  ============  ============  ============  ==================================================

The LEF is byte for byte release 1.0's. The functional ECO changes no pin, strap or outline, and
every routing layer from M1 to M9 holds shapes in both releases, so the obstructions are the same
(the abstract step's shape counts rise by 1.0% to 2.2% a layer on M1 to M7 and stay the same on
M8 and M9). The SDC files differ from release 1.0's in six lines: the database's sha256 in the
header comment, the three ``clk`` rows and the ``apb_pclk`` TT row of its figure table, and the
``clk`` reference pin. The Vt-mix report names the path of the DEF that it read,
so its size follows the results folder.

Each corner has an extraction run and a model run of its own, since with two corners loaded
the fast model takes the slow clock-to-output. The extraction run extracts the final database
with the kit's rules, as the flow's final report does, reads the SPEF back and checks it. The
model run reads that SPEF, checks it again, reads the func constraints of the views without the
``set_driving_cell`` line, and writes the model. The driving cell is left out because a timing
model counts the clock port's driver into every arc, which the integrating level counts again.

The kit's extraction rules hold one model, and each run extracts with model 0 of the same
rules. No corner has RC of its own. The three SPEF files hold the same 67,133 nets, 61.43 pF in
all (release 1.0: 66,805 nets, 60.77 pF). Each net has the same total capacitance in the three
files. 224 of the SS file's 2,488,201 lines differ from TT, in 82 nets, and 1,176 differ from
FF, in 101 nets (release 1.0: 226 and 1,181 of 2,459,530, in 82 and 102 nets). These are
capacitance and resistance entries: a net's ground capacitance differs by at most 4 ppm and its
summed resistance by at most 0.3%. In 6 of the FF file's nets the count of entries differs too:
the FF run extracted 715,739 pieces of metal and 241,491 coupling capacitances, the SS and TT
runs 715,737 and 241,490. On release 1.0's layout each corner's file of this record's earlier
run was byte for byte that corner's file of run 29, so the extraction repeats exactly, and the
small differences between corners follow the libraries that each run loads. The FF file is byte
for byte the flow's ``6_final.spef`` (sha256 ``2f28df12cd78``), which the flow's final report
reads with both corners loaded. The figures of this paragraph come from a script that compared
the three files net by net and from ``diff``.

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
strap runs 4.5 um west of each VDD strap. The LEF of run 41 is byte for byte the LEF of release
1.0 (run 29) and of the trial on run 24 (sha256 ``73b6635bff1c``): outline, pins and straps are
the same.

The abstract as the tool writes it blocks every layer over the whole box, each pin's own
layer over the pin and Pad, the routing layer above M9, included. ``flow/handoff_lef.tcl``
cuts each obstruction to the L, cuts it clear of every pin shape on its layer, and leaves
out the obstructions of a routing layer on which the block draws nothing. The abstract step
counts the block's shapes on each routing layer (signal and supply wires, ports, and the
pins and obstructions of the masters). Pad holds none, so it carries no obstruction, and the
integrating level reaches the M9 straps from above through V9. M9 is blocked over the L
between and beyond the straps, in 231 rectangles. M1 to M8 are blocked over the L except
under the signal pins, which lie on M4 (68), M5 (50), M6 (68) and M7 (49).

4. Constraints
--------------

The port budgets count from the mean clock arrival at the block's registers, as the
specification's limits state them. ``constraints/lmm_stepper.sdc`` takes that reference from
the sign-off's SDC procedures. It sources ``/opt/signoff/sdc.tcl`` and sets the clock words of
every budget from ``at_mean_arrival clk`` and ``at_mean_arrival apb_pclk``. Before the tree
the procedure gives ``-clock CLOCK``. In a session that sets ``clock_tree_built``, it propagates
the clocks and gives ``-clock CLOCK -reference_pin PIN``, with PIN the register clock pin nearest
the mean arrival at every corner loaded. Clock gates and macros are no sinks. The timer then
counts each budget from that pin's own arrival, early or late, at each corner.

The hand-off SDC files of run 29 were that file with ``sdc_mode`` set ahead of it, so they
sourced ``/opt/signoff/sdc.tcl`` too. Where the sign-off is not installed, that command finds
no file and the read fails. No such machine was at hand, so the check of section 5 refuses
every ``source`` command in its place. On this machine a plain OpenSTA session read run 29's func file (sha256
``d15db2ad50b0``) on the hand-off netlist without a message, because it found the procedures
in ``/opt/signoff``. The session set no ``clock_tree_built``, so the budgets counted from the
clock ports: its ``write_sdc`` holds no ``-reference_pin``, for instance::

    set_input_delay 1800.000 -clock [get_clocks {apb_pclk}] -max -add_delay [get_ports {apb_paddr[0]}]

The timing models did take reference pins, because the model runs set ``clock_tree_built``.

The hand-off files now hold the figures of the layout in place of the procedures. Two stages
make them:

* ``flow/handoff_arrival.tcl`` reads the final database with the libraries and the hand-off
  SPEF of SS, TT and FF in one layout run, sets ``clock_tree_built``, reads the func
  constraints, and asks the procedures for each clock's reference pin and each corner's mean.
  It writes them, with that pin's early and late arrival at each corner and the database's
  sha256, into ``build/handoff_work/arrival.tsv``. It fails where a clock gets no reference pin
  or a figure cannot be read, and then writes nothing.
* ``flow/handoff_sdc.tcl`` writes each mode's file as the constraints with ``sdc_mode`` set. The
  ``source`` line and the comment above it give way to a comment table of the figures and to
  ``set_propagated_clock [all_clocks]``. Each ``at_mean_arrival`` call gives way to
  ``[list -clock CLOCK -reference_pin [get_pins {PIN}]]``. The stage fails where the
  constraints source any other file, where a clock has no figure, and where a call of the
  procedures is left outside a comment. The copy for the timing views is the func file less its
  ``set_driving_cell`` line.

The files read as the sign-off reads the constraints at this layout, with one reference pin for
all corners in place of one for each session's corner. The table gives the figures of this
record's arrival run on release 1.1's layout, in ps, with ``BUFx2_ASAP7_75t_R`` driving the clock
port. The middle is the mean of the pin's early and late arrival.

============  ======  =====  ==========  =========  ================  ===============================
Clock         Corner  Mean   Pin, early  Pin, late  Middle less mean  Reference pin
============  ======  =====  ==========  =========  ================  ===============================
``clk``       SS      376.3  346.5       405.9      -0.06             ``select_fields[87]$_DFFE_PP_``
``clk``       TT      272.7  251.8       293.4      -0.07             same
``clk``       FF      216.3  200.2       232.3      -0.07             same
``apb_pclk``  SS      108.6  98.4        118.9      +0.03             ``u_apb.req_wdata[22]$_DFFE_PP_``
``apb_pclk``  TT      76.7   69.9        83.6       +0.01             same
``apb_pclk``  FF      59.0   53.9        64.0       -0.09             same
============  ======  =====  ==========  =========  ================  ===============================

The pins are the clock pins ``CLK`` of these registers. On release 1.0's layout the earlier run
took ``select_fields[85]$_DFFE_PP_/CLK`` for ``clk``, with means of 374.8, 271.8 and 215.8 ps,
and the same ``apb_pclk`` pin and figures to 0.01 ps. The ``clk`` means of release 1.1 lie 1.5,
0.8 and 0.5 ps later. In trial runs of one corner on release 1.0's files, the procedures gave
the same means and other pins: at SS ``u_carry_drift_p.gen_stage[1].data[142]$_DFFE_PP_/CLK`` for ``clk``, at FF
``u_carry_update_c.gen_stage[4].data[26]$_DFFE_PP_/CLK``. A trial arrival run in the shift mode
gave that layout's pins and means. These trials were not repeated on release 1.1's layout.

Sign-off's mean ``clk`` arrival on run 42 is 382.6 ps at SS and 220.5 ps at FF, on its own
extraction in sessions of its own. The 6.3 ps and 4.2 ps by which the table lies below it were
not traced. On release 1.0's layout the gap was 7.1 ps and 4.9 ps (run 30: 381.9 and 220.7 ps).

5. Checks
---------

Every view is checked in ``build/handoff_work`` and copied only when its check passed. The
table gives the checks and what they read on this record's run.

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
SPEF, SS, TT and FF      read back in the extraction run and again in the model run; every driver
                         with a load is annotated, none in part; the 1,508 drivers without
                         parasitics drive no load: the 1,246 open outputs of the spare cells, 14 a
                         cluster, and 262 as on release 1.0 (unused adder and macro outputs among
                         them)
Netlist                  links from the SS Liberty alone with no black box: 63,956 instances, the
                         database's cells less the physical-only ones, and 235 ports
Clock arrival            a reference pin for each clock and a mean at each corner (section 4)
SDC, read back           each file read on the netlist in a layout run: ``clk`` 1,066.667 ps and
                         ``apb_pclk`` 4,000 ps in func, both 10,000 ps in shift
SDC, without sign-off    each file read by plain OpenSTA (below): no line that reads or runs a file,
                         no file sourced, no warning or error from the read on; the periods above;
                         233 signal ports besides the clocks, each with a minimum and a maximum
                         delay; 2 reference pins, each a register clock pin of the netlist; case
                         analysis ``scan_en`` 0 in func and none in shift
Vt mix                   SLVT 2.4% of 63,947 standard cells (at most 25%), RVT 89.1% (at least 35%)
=======================  =============================================================================

The check without the sign-off (``flow/handoff_standalone.tcl``, judged by
``flow/handoff_check.tcl standalone``) copies the netlist, both SDC files, the SS SPEF, the
port list and the kit's SS Liberty into ``build/handoff_work/standalone``. In that folder it
starts OpenSTA once for each mode with the environment cleared but for ``HANDOFF_MODE``, a
``PATH`` of ``/usr/bin:/bin`` and ``HOME`` on the folder. The session scans the file for
``source``, ``open``, ``exec``, ``load`` and ``package``, and replaces ``source`` by a command
that fails, so a file that reads anything from outside the views cannot pass, even on a machine
where that file exists. It writes back the constraints that it holds (``write_sdc``) and takes
each port's delays and reference pin from them. A session passes only when it exited 0, printed
``0 failed`` and gave no warning or error below the line that opens the constraints. The kit's
Liberty gives warnings of its own above that line. The SDC files reach ``build/handoff`` only
after both sessions and the read-back passed. The func session took 37 s and the shift session
35 s by the times of their files, beside run 42. On release 1.0's layout each took 31 s.

The spare report of the same layout (the script of ``make spare-report`` on run 41's final
DEF) found every spare output open: no spare cell drives a pin. So the 1,246 drivers above are
the 14 cells of each of the 89 clusters other than the tie cell, whose net takes the cluster's
inputs.

6. Checks on bad inputs
-----------------------

The bad-input runs of this section belong to the earlier run of this record: they were made from
release 1.0's files and from the trial layout of run 24. The hand-off scripts are those of commit
``e222784`` in both runs, and no bad input was made from release 1.1's files.

6.1 Constraints
~~~~~~~~~~~~~~~

The check without the sign-off, the SDC stage and the arrival run were run on bad inputs made
from the files of release 1.0's layout. Each bad SDC took the place of ``lmm_stepper_func.sdc`` in a copy of
the scratch folder, and the session and the judge ran as ``make handoff`` runs them. The table
gives each bad input and what failed. Each run exited 1.

=================================================================  ===================================================
Bad input                                                          Failed
=================================================================  ===================================================
Run 29's func file, which sources ``/opt/signoff/sdc.tcl``         ``sdc_func_text``, ``sdc_func_read``,
                                                                   ``sdc_func_source``; ``standalone_func``
Reference pin renamed to ``select_fields[999]$_DFFE_PP_/CLK``,     ``sdc_func_read`` (error), a warning below the
which the netlist lacks                                            constraints line; ``standalone_func``
The two maximum delays of the APB ports left out                   ``sdc_func_ports``: 82 ports lack a delay;
                                                                   ``standalone_func``
Constraints with a second ``source`` line                          the SDC stage: ``sources /opt/signoff/extra.tcl,
                                                                   which no figure replaces``
Constraints with ``at_mean_arrival`` named in a later comment      the SDC stage: ``left in the hand-off
                                                                   constraints``
Arrival figures without ``apb_pclk``                               the SDC stage: ``no reference pin of apb_pclk``
A clock ``pclk`` that the constraints do not define                the arrival run stopped after the ``clk`` figures,
                                                                   with no ``arrival.tsv``
=================================================================  ===================================================

Run 29's func file gave::

    FAIL sdc_func_text: 1 line(s) that read or run a file {source /opt/signoff/sdc.tcl}
    FAIL sdc_func_read: Error: lmm_stepper_func.sdc, 105 the constraints source /opt/signoff/sdc.tcl,
        which the views do not hold
    FAIL sdc_func_source: files sourced: 1 /opt/signoff/sdc.tcl
    3 failed

The renamed reference pin gave::

    Warning 363: lmm_stepper_func.sdc line 123, pin 'select_fields[999]$_DFFE_PP_/CLK' not found.
    FAIL sdc_func_read: Error 130: lmm_stepper_func.sdc line 129, pin  not found.
    FAIL standalone_func: exit 1, '1 failed', 1 FAIL line(s) ..., 1 warning or error line(s) ...

A file made from one layout names registers of that netlist, so this is also what the check
gives on one layout's SDC read with another layout's netlist.

6.2 Abstract
~~~~~~~~~~~~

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
"Layout check on bad inputs", section "Hand-off view checks on bad inputs"). That record's SPEF
case ran ``flow/handoff_corner.tcl`` with ``HANDOFF_SPEF`` naming a SPEF with nets left out.
The model run of this record still reads and checks the SPEF that ``HANDOFF_SPEF`` names, with
the same code, which the extraction run shares (``flow/handoff_spef.tcl``). The Liberty check
at TT is the same code as at SS and FF and was not run on a bad input of its own.

7. Timing read by the views' runs
---------------------------------

7.1 Slacks
~~~~~~~~~~

The table gives the worst slacks that each corner's model run read before it wrote its model,
in the functional mode without the driving cell, on the hand-off SPEF, and the model's clock
figures: the insertion delays at zero input slew, earliest to latest, and the minimum period.
Each cell holds release 1.1's figure of this record's run and, after the slash, release 1.0's of
the earlier run. These are the place-and-route tool's figures, not sign-off's. The clock figures
were read from the models by a script. The macros have a typical view only, which serves at
every corner, so figures through them are estimates.

==============================  ============================  ============================  ============================
Figure                          SS                            TT                            FF
==============================  ============================  ============================  ============================
Worst setup slack               +30.2 / +30.2 ps              +195.7 / +195.7 ps            +273.7 / +273.8 ps
Worst hold slack                +35.0 / +34.1 ps              +19.1 / +19.2 ps              +11.0 / +10.6 ps
``clk`` insertion               58.5 to 327.9 /               46.4 to 255.2 /               38.7 to 218.2 /
                                57.9 to 327.8 ps              46.0 to 253.6 ps              38.3 to 215.0 ps
``apb_pclk`` insertion          74.4 to 90.7 /                55.2 to 65.2 /                44.0 to 51.8 /
                                74.4 to 90.7 ps               55.2 to 65.2 ps               44.0 to 51.7 ps
``clk`` minimum period          1,036.4 / 1,036.4 ps          741.0 / 734.4 ps              584.4 / 572.0 ps
``apb_pclk`` minimum period     585.8 / 585.7 ps              429.5 / 429.5 ps              342.4 / 342.4 ps
==============================  ============================  ============================  ============================

The ``clk`` minimum period of the TT and FF models rose by 6.6 and 12.3 ps. Trial runs of the
place-and-route tool at 2 threads on both final databases, each with its hand-off SPEF of the
corner and the model run's constraints, read the clock's minimum period and the worst path from
a register to a register. At FF release 1.1's worst ends on the new register
``u_update_corrector.operand_saturated_out$_SDFF_PP0_/D``, from
``u_drift_corrector.gen_factor[3].accumulator[3]``, through the operand adder and the patch's
copy of the saturation detect (``eco_gate_93``, ``eco_gate_92``), with 482.3 ps of slack;
release 1.0's worst ends on ``u_drift_corrector.gen_factor[1].product[33]$_DFFE_PP_/D`` with
494.6 ps. At TT the same new register binds with 325.7 ps. The periods of these runs, 584.35 and
572.03 ps at FF and 740.99 and 734.36 ps at TT, are those of the models. At SS the
interpolation path of section 7.2 binds in both releases.

The plain OpenSTA sessions of the check read the hand-off files, with the driving cell, on the
SS SPEF. The table gives their worst slacks at SS, release 1.1 first.

=====  =========================  =================  =========================================================
Mode   Setup                      Hold               Worst setup endpoint
=====  =========================  =================  =========================================================
func   +32.8 / +33.1 ps           +35.0 / +34.1 ps   ``u_fwd_out.clockgate$_178/ENA``, from ``m_axis_fwd_tready``
shift  +5,392.5 / +5,392.8 ps     +35.0 / +34.1 ps   ``u_sched.clockgate$_117/SE`` on release 1.1, not listed
                                                     on release 1.0
=====  =========================  =================  =========================================================

Sign-off's worst func setup on run 42, +36.7 ps at SS, ends on the same clock gate enable, on
its own extraction (run 30: +36.5 ps).

7.2 The setup slack at SS, traced
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow's final report of the release 1.0 rebuild (``6_finish.rpt`` of the ``vt`` variant,
files of run 29) reads +35.03 ps of setup at SS, and the SS model run +30.2 ps, 4.8 ps less.
The two reports' worst paths were read side by side, and each possible cause was tried alone
in trial runs of the place-and-route tool on the final database with the hand-off SS SPEF. The
flow's report ends on ``u_update_corrector.gen_factor[3].partial_low[21]$_DFFE_PP_/D``, the
model run on ``u_dwu_predictor.interpolation_step[26]$_DFFE_PP_/D``, from
``u_dwu_predictor.segment_slope[4]$_DFFE_PP_``. Both are register paths on ``clk``. The table
gives the slack of both endpoints and the worst slack under each reading, in ps.

==========================================================  ==========================  ===============  =======
Reading at SS                                               ``interpolation_step[26]``  partial_low[21]  Worst
==========================================================  ==========================  ===============  =======
Flow constraints as the flow wrote them, ``scan_en`` free   +38.319                     +35.029          +35.029
The same, both corners loaded, as in the flow's report      +38.319                     +35.029          +35.029
Func constraints with the driving cell (run 29's view)      +30.238                     +35.029          +30.238
Func constraints without it (the model run's)               +30.238                     +35.029          +30.238
Flow constraints with ``scan_en`` held at 0                 +30.238                     +35.029          +30.238
Flow constraints with ``scan_in[0]`` held at 0              +38.319                     +35.029          +35.029
Func, multi-input switching term off                        +39.063                     +41.231          +32.794
Model run's constraints, that term off                      +39.064                     +41.232          +35.124
Flow constraints, that term off                             +39.063                     +41.231          +35.124
Plain OpenSTA, hand-off func file                           +39.128                     +41.273          +33.1
==========================================================  ==========================  ===============  =======

The readings differ at one cell of the model run's path. The last gate,
``u_dwu_predictor._2025_`` (``XOR2x1_ASAP7_75t_L``), takes 36.655 ps from a falling A to a
falling Y in the func mode and 28.575 ps in the flow mode, on the same 16.94 ps input slew and
0.57 fF load. Its table gives 27.214 ps, which the 5% late derate takes to 28.575 ps. In the
func mode the tool's delay calculation adds a multi-input switching term of 7.695 ps to that
arc before the derate, (27.214 + 7.695) x 1.05 = 36.655 ps, and terms of 3.0 to 6.8 ps to each
of the cell's seven other arcs. In the flow mode it adds none to this cell. Both inputs of the gate
carry the same register's output: A and B start at ``segment_slope[4]`` and share its first
gates. Their fan-in cones are the same in both modes, 27 and 13 start points, 389 and 38
cells. The term is counted only while ``scan_en`` is held at 0. Holding another port,
``scan_in[0]``, leaves it out. The 8.081 ps that it costs takes ``interpolation_step[26]``
from +38.319 to +30.238 ps, below ``partial_low[21]``, whose +35.029 ps is the same in both
modes. 35.029 - 30.238 = 4.791 ps, the 4.8 ps of run 29's record.

The other causes give nothing:

* Parasitics. The flow's report reads its own ``6_final.spef``, the trial runs the hand-off SS
  SPEF. Both give +35.03 ps, and the FF SPEF is byte for byte ``6_final.spef``.
* Corners loaded at once. The flow constraints give +35.029 ps with SS alone and with both
  corners.
* The driving cell. With it and without it the func constraints give +30.238 ps. The common
  clock path from the port to ``clkbuf_4_3__f_clk`` takes its delay into both clock paths, and
  clock reconvergence pessimism removal gives it back: 38.389 ps of credit with the driver and
  27.247 ps without.
* The derates. Both constraint files derate cells and nets by 5%, and the macros by 10%.
* The clock arrival figures. Both endpoints are register paths, which no port budget reaches.
  Run 29's view and this record's read the same +30.238 ps.
* The model's arcs. The slack is read before the model is written. The model's SS minimum
  period, 1,036.4 ps, is the period less that slack.

So the difference is no fault of the views. The model runs time the func mode, the mode of the
views, and the flow's final report the flow mode, with ``scan_en`` free. In the func mode the
place-and-route tool counts the two inputs of ``u_dwu_predictor._2025_`` as switching
together. OpenSTA, which the sign-off runs, has no such term, and reads +39.128 ps on that path.
Nothing was changed for it. The SS model carries the term, so its minimum period of ``clk``,
1,036.4 ps, is 4.8 ps over the 1,031.64 ps of the flow's report.

On release 1.1's layout the two readings repeat. The flow's final report of the ``func_vt``
variant (run 41) reads +35.15 ps of setup at SS on
``u_update_corrector.gen_factor[2].partial_low[24]$_DFFE_PP_/D``, and the SS model run +30.2 ps.
A trial run of the place-and-route tool at 2 threads on run 41's final database, with the
hand-off SS SPEF and the model run's constraints, read both modes in one session, in ps:

=========================================================  ==========================  ===============  =======
Reading at SS, release 1.1                                 ``interpolation_step[26]``  partial_low[24]  Worst
=========================================================  ==========================  ===============  =======
Model run's constraints, ``scan_en`` held at 0             +30.230                     +35.145          +30.230
The same with the case analysis on ``scan_en`` removed      +38.311                     +35.145          +35.145
=========================================================  ==========================  ===============  =======

The term costs 38.311 - 30.230 = 8.081 ps on ``interpolation_step[26]``, as on release 1.0, and
35.145 - 30.230 = 4.915 ps separate the model run from the flow's report, against 4.791 ps on
release 1.0: the flow's worst endpoint is another, with 0.12 ps more slack than release 1.0's. The second
endpoint of the model run is ``u_dwu_corrector.interpolation_step[26]$_DFFE_PP_/D`` at
+32.447 ps. ``partial_low[21]``, the flow's worst on release 1.0, reads +84.790 ps in both modes.
The SS model's ``clk`` minimum period, 1,036.44 ps, is the period less 30.230 ps, and 4.9 ps
over the 1,031.52 ps of the flow's report. The trial did not rerun the other readings of the
table above. Sign-off reads +46.0 ps on ``interpolation_step[26]`` on its own extraction (run
42). The tool's command that takes the term out is named in the document "lmm_stepper tools",
section 7.

7.3 The views against release 1.0's
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A script compared the timing models of the two releases arc by arc: for each pin, related pin,
timing type and table, the largest difference of the values, release 1.1 less release 1.0. The
two releases' models hold the same 1,380 tables of the same pins. The table gives every arc that
moved by more than 1 ps at any corner, in ps.

=============================  ==================  ======  ======  ======
Pin                            Arc                 SS      TT      FF
=============================  ==================  ======  ======  ======
``clk``                        minimum period      +0.01   +6.63   +12.32
``scan_in[1]``                 setup to ``clk``    -11.57  -8.42   -6.04
``scan_in[1]``                 hold to ``clk``     +11.12  +8.00   +7.48
``scan_out[2]``                clock to output     +5.11   +3.36   +2.11
``clk``                        minimum pulse       +4.26   +0.53   +1.56
                               width
``clk``                        latest insertion    +0.06   +1.59   +3.17
``s_axis_nrm_tvalid``          hold to ``clk``     +1.04   +0.84   +1.17
=============================  ==================  ======  ======  ======

Every other arc moved by at most 0.8 ps at each corner, the most on the clock-to-output arc of
``apb_prdata[20]``. The functional ports' setup arcs moved by at most 0.72 ps, on
``s_axis_nrm_tdata[17]`` at SS. The minimum period follows the new register of section 7.1.

The ``scan_in[1]`` arcs follow the spare flops. Trial runs of the place-and-route tool at 2
threads on both final databases, each with its hand-off SS SPEF and the model run's
constraints, traced the hold path from the port. ``scan_in[1]`` reaches the SI pin of
``u_ldmem.window_write$_SDFF_PP0_``, the first flop of chain 1, whose leaf net
``clknet_leaf_178_clk`` clocked that flop alone in release 1.0 and also clocks ``spare_c079_sdff``
and ``spare_c084_sdff`` in release 1.1. The flop's clock arrives at 318.93 ps on release 1.0 and
326.35 ps on release 1.1, 7.4 ps later, and its hold time rises from 10.31 to 14.77 ps with the
slower clock slew. A later capture clock lowers a setup arc and raises a hold arc by about as
much. ``clknet_leaf_176_clk``, the leaf of ``u_nrm_in.write_pointer[0]$_SDFF_PP0_`` behind
``s_axis_nrm_tvalid``, went from 5 sinks to 6 with ``spare_c069_sdff``. The hold arc of that port
moved by 1.0 ps, and the arcs of ``scan_out[2]`` and of the ``clk`` pulse width, were not traced.

The same kind of trial session read the worst setup and hold slack from and to each port
group. They differ between the releases by at most 0.29 ps:

==========================  ==================  ==================  ==================  ==================
Paths                       Setup, release 1.1  Setup, release 1.0  Hold, release 1.1   Hold, release 1.0
==========================  ==================  ==================  ==================  ==================
from ``s_axis_nrm_*``       +65.89 ps           +65.90 ps           +75.88 ps           +75.86 ps
to ``s_axis_nrm_*``         +350.06 ps          +350.35 ps          +143.27 ps          +143.07 ps
from ``m_axis_fwd_*``       +56.96 ps           +57.00 ps           +81.04 ps           +80.83 ps
to ``m_axis_fwd_*``         +240.09 ps          +240.06 ps          +85.17 ps           +85.19 ps
from the APB ports          +893.77 ps          +893.80 ps          +36.54 ps           +36.57 ps
to the APB ports            +1,861.79 ps        +1,861.85 ps        +121.84 ps          +121.81 ps
==========================  ==================  ==================  ==================  ==================

These sessions take the views' constraints without the driving cell, as the model runs do, so
the port paths read more slack than at sign-off, whose worst from ``m_axis_fwd_*`` is +36.7 ps
(run 42). Both releases were read with the same constraints. The same session on release 1.1
reads +173.13 ps of setup into the SAT_POINTS registers and +541.85 ps from them.

8. Limits
---------

* Run 42 signed off the layout of these views. No check of this record reads function; the
  netlist view is the final netlist that sign-off's ``equiv`` and ``gatesim`` judged.
* The bad-input runs of section 6 were made from release 1.0's files and the trial layout of
  run 24, not from release 1.1's.
* Each clock has one reference pin for all corners, within 0.1 ps of each corner's mean on both
  releases' layouts. The sign-off picks the pin of each session's corner.
* The SDC files name registers of the layout that they were made from. They serve with that
  layout's netlist alone, and ``make handoff`` makes them anew for another layout.
* The arrival run sources the sign-off's SDC procedures, as the constraints do, so the views
  are made only where the sign-off is installed. They are read without it.
* The arrival figures lie 6.3 ps (SS) and 4.2 ps (FF) below sign-off's mean ``clk`` arrival of
  run 42. The difference was not traced.
* The SS model's setup and minimum period carry the place-and-route tool's multi-input
  switching term at ``u_dwu_predictor._2025_``, 8.1 ps, which the tool counts only with
  ``scan_en`` held at 0 and which OpenSTA does not count (section 7.2).
* The traces of sections 7.1 and 7.2 and the comparisons of section 7.3 ran in trial runs
  outside ``make handoff``, which repeats none of them on another layout.
* The models' arcs of ``scan_out[2]``, ``s_axis_nrm_tvalid`` (hold) and the ``clk`` pulse width
  moved against release 1.0's for reasons not traced (section 7.3).
* The check without the sign-off ran on this machine, where ``/opt/signoff`` exists. It refuses
  every ``source`` command in place of a machine without the sign-off.
* The timing models leave out the exceptions that end on a clock (``-to``), so the crossing
  bounds of the constraints are not in them. The arcs of ``rst_n`` and ``apb_presetn`` to the
  other domain's clock may be tighter than the constraints.
* The LEF blocks M1 to M9 over the L outside the pin shapes, so the integrating level routes no
  signal wire over the block. It joins the supply pins on M9, or from Pad through V9. The
  notch is free on every layer.
* No DRC, LVS or timing sign-off was run on the views. The sign-off's configuration reads the
  constraints and the final DEF, not ``build/handoff``, so no ``signoff run --only`` group reads
  them. The LEF has not been read at a chip's top level.
* This record's run went beside run 42 on the same machine, so its times are no measure of the
  target.
