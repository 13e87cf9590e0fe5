lmm_stepper integration notes
=============================

``lmm_stepper`` is the forward-rate path stepper, hardened flat on ASAP7 as one block. Its die is
an L, a 293.76 x 146.88 um box with the 146.88 x 73.44 um north-east quarter notched for the
normals generator, and it holds nine SRAM macros. The block runs on a 937.5 MHz core clock and a
250 MHz APB clock. Normals enter on a 64-bit AXI4-Stream at the notch, and updated log-forwards
leave on a 64-bit AXI4-Stream at the south edge. These notes give what the chip's top level needs
to place, supply, time and test the block. Section 10 gives what differs in the block's speed
grade ``lmm_stepper_1067`` at 1,066.7 MHz, section 11 the notes of the long-tenor derivative
``lmm_stepper_f60`` and section 12 those of its power revision.

These notes describe release 1.2, commit ``8ecbac8``, tag ``v1.2``. Release 1.2 is release 1.1 with CTRL bit 2,
``sat_pause``, and INFO REVISION ``0x12`` (section 9), wired from release 1.1's spare cells in
metal alone: it changes the metal and via layers M2 to M7 and V1 to V6 only, and every cell,
pin, the outline, the macros, the power grid and the clock tree stay release 1.1's. Its views
are rebuilt from its layout (run 48; ``make handoff``); its hand-off LEF equals release 1.1's,
rebuilt from release 1.1's commit (``make lef-compare``: 0 differences; record "Metal-only ECO
of release 1.2", section 8). Run 50, ``signoff run signoff/lmm_stepper.toml --record -j 4`` on
run 48's layout, gave SIGNOFF PASS with 29 checks: setup +36.3 ps at SS, hold +11.9 ps at FF,
IR 2.67%, power 61.95 mW; run 51 (``--release``) and run 52 (``make signoff`` in a clean
clone, the same final DEF, sha256 ``ef0d3d9345fb``) passed too. The figures in the sections below are release 1.1's (run 42) where
they name it; the metal change moves slack by under 1 ps at the block's worst paths. In the
hand-off check of run 48's views, the SS model's own timing with the hand-off extraction reads
+27.2 ps, on a patched path from a clamp pulse flop to ``u_nrm_in.s_axis_nrm_tready``; no
boundary arc passes it. Release 1.1 adds the saturation status (SAT_POINTS at ``0x040`` and
STATUS bit 5, the interface specification, sections 3 and 3.1) to release 1.0 as a functional
ECO on release 1.0's final database. The ports, pins, outline, macros, power grid and clock tree
of release 1.0 stay as they were, and so does the place of every cell that release 1.0 holds.
The layout of release 1.1 is run 41, the final database of the flow's ``func_vt`` variant.
``make release-1.0`` rebuilds release 1.0's layout (run 29, commit ``6b1083b``, tag ``v1.0``) and
checks it by digest, ``make func-eco`` patches the netlist of the RTL of commit ``6480c6d`` into
it and adds the spare cells, and ``make func-vt`` recovers the Vt mix of the new cells (record
"Functional ECO of release 1.1 on release 1.0's layout", sections 2 and 3). Run 41's final DEF
has sha256 ``27fac066cb74``, its database ``8a2f7347ab23`` and its GDS ``c062e0397827``. A
clean clone of commit ``a274414``, the ECO's sources as the release commit holds them, rebuilt
release 1.0's layout, checked it by digest and then made the same final DEF and database, by
sha256, in 480 s. Section 8 lists what differs from release 1.0.

Release 1.1 is signed off. Run 42, ``signoff run signoff/lmm_stepper.toml --record -j 4`` in
the project's folder on run 41's layout, gave SIGNOFF PASS in 1,964 s: 29 checks passed, and
antenna, rebuilt, levels, faults and record do not apply. Sign-off figures below are run 42's.
The earlier ECO layouts failed sign-off's comparison of the final netlist: run 37 on 3 registers
(run 39) and run 40 on 5, because the stage's random patterns left a few nets of the patch near
constant, so that other nets of the layout matched them (record "Functional ECO of release 1.1
on release 1.0's layout", section 4).

The views and their checks come from the run record "Hand-off views", whose run made them with
``make handoff`` from run 41's final database and GDS. The layout check and the layout reports
(the scripts of ``make check-final``, ``make clock-gating``, ``make hold-cells``, ``make
clock-report`` and ``make spare-report``) and the scan flush (the steps of ``make scan-flush``)
read run 41's final DEF and SPEF. Figures of release 1.0 are named as such, with the run of its
layout (29) or of its sign-off (30). Figures through the SRAM macros rest on their typical-only
views and are estimates.

1. Views
--------

``make handoff`` writes the views of the layout that sign-off judges into ``build/handoff/``.
That layout is the final stage of the flow's ``func_vt`` variant, after the functional ECO and
the Vt recovery of its new cells. ``HANDOFF_RESULTS=FOLDER`` on the command line takes the
final stage of another results folder. A stamp of the database's and the GDS's sha256 makes
every view anew when they change. Each view is written and checked in ``build/handoff_work/`` and copied only
when its check has passed. ``make signoff`` makes the views too, after the Vt recovery and before
the sign-off command. The views include the supply pins on the M9 straps (section 5.1) and the
Liberty model at TT beside SS and FF. On release 1.1's layout the target took about 115 s, with
4 threads in each layout run and OpenSTA session and one run at a time, while run 42 ran on the
same machine. On release 1.0's layout it took 119.8 s (record "Hand-off views", section 1).

The table gives each view, how it is made and what its check read on release 1.1's layout
(record "Hand-off views", sections 2 and 5).

==========================  ================================  ======================================
View                        Made by                           Check on release 1.1's layout
==========================  ================================  ======================================
``lmm_stepper.gds``         copy of the final GDS             equal to it byte for byte, sha256
                                                              ``c062e0397827``
``lmm_stepper.lef``         abstract of the final database,   SIZE 293.76 x 146.88 um, the die box;
                            obstructions cut to the L and     237 pins for the 235 signal ports and
                            clear of the pin shapes, none on  VDD and VSS; all pins inside the L; no
                            Pad                               obstruction in the notch; M1 to M9
                                                              covered over the L; byte for byte
                                                              release 1.0's LEF
``lmm_stepper.v``           netlist of the final database     links from the SS Liberty alone, no
                            less 87,973 taps, fill and decap  black box; 63,956 instances, the 9
                            cells (22 masters)                macros and the 1,335 spare cells among
                                                              them; 235 ports
``lmm_stepper_SS.spef``     extraction with the kit's rules,  read back twice; each driver with a
                            one layout run a corner, also     load annotated; 67,133 nets, 61.43 pF
                            ``_TT.spef`` and ``_FF.spef``
``lmm_stepper_SS.lib``      timing model on the corner's      235 pins; ``clk`` and ``apb_pclk``
                            SPEF, one layout run a corner:    with pulse-width checks; 121 inputs
                            SS (0.63 V, 100 C), also          with setup and hold arcs; 109 outputs
                            ``_TT.lib`` at TT (0.70 V, 25 C)  with clock-to-output arcs
                            and ``_FF.lib`` at FF (0.77 V, 0
                            C)
``lmm_stepper_func.sdc``    the constraints with              read on the netlist: ``clk`` 1,066.667
                            ``sdc_mode`` set to func and the  ps, ``apb_pclk`` 4,000 ps; read by
                            layout's reference pins in place  plain OpenSTA without the sign-off:
                            of the sign-off's procedures      233 ports with both delays, 2
                            (section 2.2)                     reference pins on registers
``lmm_stepper_shift.sdc``   the same, ``sdc_mode`` set to     read on the netlist: both clocks
                            shift                             10,000 ps; read by plain OpenSTA as
                                                              the func file
``lmm_stepper_vt_mix.txt``  Vt-mix report of the final stage  passed: SLVT 2.4% and RVT 89.1% of
                                                              63,947 cells
==========================  ================================  ======================================

Each corner's model is written in a separate layout run, because with two corners loaded the
fast model takes the slow clock-to-output. The models are written from the func file without
``set_driving_cell``. A timing model counts the clock port's driving cell into each
arc, and the top's driver would count it a second time. ``apb_paddr[1:0]``, which drive no
cell, and ``scan_en``, which the functional mode holds at 0, have no arcs.

The kit's extraction rules hold one model, and each corner's run extracts with the same model,
so no corner has RC of its own. The three SPEF files hold the same 67,133 nets, and each net has
the same total capacitance in the three. 224 of the SS file's 2,488,201 lines differ from TT, in
82 nets, and 1,176 differ from FF, in 101 nets. A net's ground capacitance differs by at most
4 ppm and its resistance by at most 0.3%. On release 1.0's layout each corner's file came out
byte for byte the same in two runs, so the differences follow the libraries of each corner's run
and are no spread from run to run (record "Hand-off views", section 2).

2. Pins
-------

2.1 Edges
~~~~~~~~~

Each signal pin stands on the edge that the specification gives its interface (the
specification, section 9). The table gives the edges of the final layout, with the count of
input and output pins, their layers and their span (the floorplan document, section 3, run 25).
The functional ECO moves no pin, and sign-off's frozen check finds no change of pins or pin order
against release 1.0's final DEF (run 42). The LEF of run 41 is byte for byte that of release 1.0
(run 29) and of the trial on run 24, with the same outline and pins (record "Hand-off views",
section 3). The notch's west edge lies at x = 146.88 um and its south edge at y = 73.44 um.

============  ====================================  ===  ===  ======  =====================
Edge          Ports                                 In   Out  Layers  Span
============  ====================================  ===  ===  ======  =====================
West          ``clk``, ``rst_n``, ``apb_pclk``,     60   42   M4, M6  y = 3.3 to 55.1 um
              ``apb_presetn``, APB, ``scan_en``,
              ``scan_in[7:0]``, ``scan_out[7:0]``
Notch, west   ``s_axis_nrm_tvalid``,                33   1    M4, M6  y = 75.9 to 103.1 um
              ``s_axis_nrm_tready``,
              ``s_axis_nrm_tdata[31:0]``
Notch, south  ``s_axis_nrm_tdata[63:32]``           32   0    M5, M7  x = 149.3 to 176.5 um
South         ``m_axis_fwd_tdata[63:0]``,           1    66   M5, M7  x = 222.6 to 262.0 um
              ``m_axis_fwd_tvalid``,
              ``m_axis_fwd_tlast``,
              ``m_axis_fwd_tready``
============  ====================================  ===  ===  ======  =====================

The pins of an edge alternate between its two layers, each on a track of its layer. The LEF
holds the signal pins on M4 (68), M5 (50), M6 (68) and M7 (49) (record "Hand-off views",
section 3, run 41). The pins on the notch edges stand 0.2 um back from them, which is the
router's spacing to the notch. The pins on the west and south edges touch the die edge. Inside
the block signals route on M2 to M7, and M8 and M9 carry power and ground only (layout check on
run 41's final DEF).

2.2 Budgets
~~~~~~~~~~~

A port budget is the part of the period that the logic outside the block may take. It counts
from the mean clock arrival at the block's registers, not from the clock port, and the block's
logic takes the rest of the period. The minimum input and output delays are 0 ps. Each port is
driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF, in both modes. The table gives the
budgets of the constraints, which the specification's limits hold them to.

========================================  ============  ===========================  ========
Ports                                     Clock         Func, input and output       Shift
========================================  ============  ===========================  ========
``s_axis_nrm_*``                          ``clk``       430 ps                       4,000 ps
``m_axis_fwd_*``                          ``clk``       530 ps                       4,000 ps
APB ports, ``apb_presetn`` among them     ``apb_pclk``  1,800 ps                     4,000 ps
``rst_n``, ``scan_en``, ``scan_in[7:1]``  ``clk``       426.7 ps, 40% of the period  4,000 ps
``scan_out[7:1]``                         ``clk``       426.7 ps, 40% of the period  4,000 ps
``scan_in[0]``, ``scan_out[0]``           ``apb_pclk``  1,600 ps, 40% of the period  4,000 ps
========================================  ============  ===========================  ========

The specification gives no budget to the reset and scan pins, so they take 40% of their clock's
period. In shift all ports take 4,000 ps, 40% of the 10,000 ps shift period. On run 42 all
ports met their budgets, and the registers on port paths lay within 14.7 ps of the mean
clock arrival (the port skew). The budgets assume that the top clocks the registers of the
generator and of the payoff engine in step with the mean register arrival of the block (section
3.1).

The constraints take the mean arrival from the sign-off's SDC procedures, which they source.
The hand-off SDC files hold the layout's figures in their place and source nothing, so they
read where the sign-off is not installed. For each clock they name a reference pin, the
register clock pin nearest the mean arrival at SS, TT and FF together, and every budget of that
clock counts from it: ``set_input_delay -clock clk -reference_pin [get_pins {PIN}]``. The timer
then counts each budget from that pin's own early or late arrival at the corner that it times,
with its derates, as the sign-off does. The files also set ``set_propagated_clock [all_clocks]``,
which the reference pins need. The table gives the pins of release 1.1's layout, from the
hand-off's arrival run on the hand-off SPEF (record "Hand-off views", section 4). A header
comment in each file gives the means and the pin's arrivals at each corner, and the database's
sha256.

============  =======================================  ===================================
Clock         Reference pin                            Pin's middle less the mean
============  =======================================  ===================================
``clk``       ``select_fields[87]$_DFFE_PP_/CLK``      -0.06 ps SS, -0.07 ps TT, -0.07 ps FF
``apb_pclk``  ``u_apb.req_wdata[22]$_DFFE_PP_/CLK``    +0.03 ps SS, +0.01 ps TT, -0.09 ps FF
============  =======================================  ===================================

The pins are registers of that layout's netlist. ``make handoff`` picks them anew on each
layout. A file serves only with the netlist of its own layout, because another layout's netlist
may lack its pins or hold them away from the mean. Release 1.0's files named
``select_fields[85]$_DFFE_PP_/CLK`` for ``clk``.

The block's worst setup path in the func mode is a port path (run 42, section 6). It starts at
``m_axis_fwd_tready``, an input of the ``m_axis_fwd_*`` group, whose input delay of 530 ps counts
from the mean clock arrival at the registers. It ends on the enables of the clock gates of
``u_fwd_out``, the worst ``u_fwd_out.clockgate$_178/ENA`` with +36.7 ps at SS. The block's
logic on that path takes what the 1,066.667 ps period leaves after the 530 ps budget, 536.7 ps,
less the 32 ps setup uncertainty and the gate's setup time. The gates take their clock on leaf
nets of the tree, above the registers that they gate, so the capture edge at a gate comes before
the mean register arrival from which the budget counts. The payoff engine must drive
``m_axis_fwd_tready`` within its 530 ps budget. Any delay over the budget comes off the
36.7 ps.

2.3 Notch
~~~~~~~~~

The notch holds the normal-number generator that drives the normals stream (the specification,
section 9). It spans x = 146.88 to 293.76 um and y = 73.44 to 146.88 um. No cell, row, pin or
supply wire of the block lies in it, the power grid's straps end at its edges, and the LEF
blocks no layer over it (record "Hand-off views", section 5, and the layout check on run 41).
No spare cell stands in it (the floorplan document, section 8.2). Both normals spans start at
the inner corner, next to the block's front end.

3. Clocks and resets
--------------------

3.1 Clocks
~~~~~~~~~~

The block has two clocks, each on the port of the same name. The table gives their figures in
the constraints.

============  ========================  ======================  ============  ============
Clock         Func                      Shift                   Setup         Hold
                                                                uncertainty   uncertainty
============  ========================  ======================  ============  ============
``clk``       937.5 MHz (1,066.667 ps)  100 MHz (10,000 ps)     32 ps         10 ps
``apb_pclk``  250 MHz (4,000 ps)        100 MHz (10,000 ps)     120 ps        10 ps
============  ========================  ======================  ============  ============

The two clocks are asynchronous in both modes. All functional registers are on ``clk``, and the
APB slave alone is on ``apb_pclk`` (the specification, section 7.1). The constraints derate
cells and nets by 5% early and late, and the SRAM macros, whose Liberty views are typical only,
by 10%.

The table gives the clock figures that the top's tree must balance against. The mean arrival
is sign-off's and the skew that of the layout reports' clock report, both with the
``BUFx2_ASAP7_75t_R`` driver at the port. The model figures are the insertion delays of the
timing models at zero input slew, earliest to latest.

=======================================  =================  ================  =================  ========
Figure                                   SS                 TT                FF                 Run
=======================================  =================  ================  =================  ========
``clk``, mean arrival at the registers   382.6 ps           277.5 ps          220.5 ps           42
``apb_pclk``, mean at the registers      109.8 ps           77.5 ps           59.5 ps            42
``clk``, mean, hand-off SDC              376.3 ps           272.7 ps          216.3 ps           hand-off
``apb_pclk``, mean, hand-off SDC         108.6 ps           76.7 ps           59.0 ps            hand-off
``clk``, skew at the registers           24.4 ps            not recorded      19.8 ps            41
``clk``, arrival range, clock report     394.1 to 418.5 ps  not recorded      193.3 to 213.1 ps  41
``clk``, insertion in the model          58.5 to 327.9 ps   46.4 to 255.2 ps  38.7 to 218.2 ps   hand-off
``apb_pclk``, insertion in the model     74.4 to 90.7 ps    55.2 to 65.2 ps   44.0 to 51.8 ps    hand-off
``clk``, minimum period in the model     1,036.4 ps         741.0 ps          584.4 ps           hand-off
``apb_pclk``, minimum period             585.8 ps           429.5 ps          342.4 ps           hand-off
=======================================  =================  ================  =================  ========

The run 42 figures are sign-off's. The hand-off rows are those of the views' own runs on the
hand-off SPEF (record "Hand-off views", sections 4 and 7.1), which the hand-off SDC files quote
and the models carry. The SDC means lie 6.3 ps (SS) and 4.2 ps (FF) below sign-off's,
which extracts afresh. The difference was not traced. The skews and arrival ranges come from
the clock report on run 41's final DEF and SPEF. It counts the 15,932 registers on ``clk``, the
89 spare flops among them, and reads a mean ``clk`` arrival of 406.4 ps at SS and 200.2 ps at
FF on the flow's extraction. The budgets count from sign-off's mean. Sign-off's clock check
gives 24.8 ps of ``clk`` skew, 14.7 ps of port skew and 33.3 ps of clock slew at TT
(run 42), the worst slew at the clock pin of the spare flop ``spare_c000_sdff``. The ``clk``
minimum periods of the TT and FF models lie 6.6 and 12.3 ps over release 1.0's, because the
new register ``u_update_corrector.operand_saturated_out`` ends the worst register path at TT
and FF (section 8).

The 89 spare flops take their clock from leaves of the ``clk`` tree, at most two a leaf, on 85
leaves (the floorplan document, section 8.3). On a leaf that also clocks a port register they
shift that register's clock, and the timing models' arcs with it (section 8).

3.2 Resets
~~~~~~~~~~

``rst_n`` resets the core and ``apb_presetn`` the APB slave. Both are active low and
asynchronous at the pins. Each passes a two-flop synchronizer in its domain and a second one
into the other domain. The synchronizer flops have no reset, and the other flops have a
synchronous reset or none, because the scan flops have no asynchronous reset. Both clocks must
therefore run during a reset. Each reset must be held for at least 8 ``apb_pclk`` cycles
(32 ns), alone or together with the other (the specification, section 7.2).

The table gives what each reset does alone (the specification, section 7.2, and the interface
specification, section 4.2).

===================  ==========================================================================
Reset                Effect
===================  ==========================================================================
``rst_n``            The run is lost and the core registers take their reset values, SAT_POINTS
                     among them. Both ends of the APB handshake are held in reset. The third
                     ``clk`` edge after the pin falls drives ``tready`` and ``tvalid`` low, so a
                     transfer can still complete at that edge and none after it; the normals
                     generator is reset, with ``tvalid`` low, before the next start. An APB
                     access during the reset, or up to 5 ``apb_pclk`` cycles after it ends,
                     completes with PSLVERR and no effect. An access that starts 6 or more
                     ``apb_pclk`` cycles after ``rst_n`` rises is served.
``apb_presetn``      The APB slave and both ends of the handshake are held in reset. The core
                     and its run continue unchanged. The third ``apb_pclk`` edge after the pin
                     falls drives ``pready`` low until the reset ends, so no access completes
                     after that edge. An access that starts in the first ``apb_pclk`` cycle
                     after the pin rises, or later, is served in 4 to 8 cycles.
===================  ==========================================================================

The block needs no order between the two resets. Each reaches both domains, and the handshake
stays in reset while either is asserted, so either reset may be released first. At power-up the
top starts both clocks, asserts both resets for at least 32 ns and releases them in either
order. The first APB access starts 6 or more ``apb_pclk`` cycles after ``rst_n`` rises. A run
starts only by an APB write, so the normals generator needs no reset order. After an
aborted run the generator must be reset, with ``tvalid`` low, before the next start (the
specification, section 6.2).

3.3 Crossing constraints
~~~~~~~~~~~~~~~~~~~~~~~~

Each path between ``clk`` and ``apb_pclk`` ends on a two-flop synchronizer, or carries data that
is held stable while a handshake toggle crosses (the specification, section 7.1). The
constraints bound each such path to one core period without clock latency, so the data reaches
its register before the toggle leaves its synchronizer, and they remove its hold check. They
declare no ``set_clock_groups`` and no full false path between the clocks, because either would
remove the bound. The table gives the exceptions of the constraints.

=======================================  ==================  ============  ============  ===========
Exception                                From                To            Func          Shift
=======================================  ==================  ============  ============  ===========
``set_max_delay -ignore_clock_latency``  clock ``clk``       ``apb_pclk``  1,066.667 ps  10,000 ps
``set_false_path -hold``                 clock ``clk``       ``apb_pclk``  all paths     all paths
``set_max_delay -ignore_clock_latency``  clock ``apb_pclk``  ``clk``       1,066.667 ps  10,000 ps
``set_false_path -hold``                 clock ``apb_pclk``  ``clk``       all paths     all paths
``set_max_delay -ignore_clock_latency``  port                ``clk``       2,866.667 ps  14,000 ps
                                         ``apb_presetn``
``set_case_analysis 0``                  port ``scan_en``    none          applied       not applied
=======================================  ==================  ============  ============  ===========

The bound from ``apb_presetn`` is its pin budget plus one core period. On run 42, 510 of the
86,063 timed endpoints lie under the 6 exceptions. Sign-off counts 82 crossings, and
its 8 crossing items pass. A read of SAT_POINTS crosses as every register read does: the core
samples it into its read-data register, which the acknowledge's handshake carries into the
``apb_pclk`` domain under the first bound of the table, and ``apb_prdata`` leaves from the APB
slave's own registers.

The timing models leave out the exceptions that end on a clock (``-to``), so the bounds above
are not in them (record "Hand-off views", section 8). The crossings inside the block are closed
by its sign-off and do not reach the model's pins. Two arcs of the models are affected: ``rst_n``
into the ``apb_pclk`` synchronizer and ``apb_presetn`` into the ``clk`` synchronizer. The models
can time them as plain setup arcs against the other clock, which may be tighter than the bounds.
A top that times the block by its models gives these two pins the bounds of the table, 1,066.667
ps for ``rst_n`` and 2,866.667 ps for ``apb_presetn`` in func. A top that times the block flat,
from its netlist and SPEF, reads ``build/handoff/lmm_stepper_func.sdc`` and
``lmm_stepper_shift.sdc`` for the block. They need nothing beyond the views and the kit's
Liberty, and they propagate the clocks themselves. It must not place the two clocks in
asynchronous clock groups, which would remove the bounds inside the block.

4. Scan
-------

4.1 Chains
~~~~~~~~~~

All functional flip-flops are scan flip-flops, and the 15,930 stand on 8 chains of one clock
domain each (layout check on run 41's final DEF). The 89 spare flops are scan flops on no chain,
with D, SI and SE tied low (the floorplan document, section 8.3). The chains are stitched by
location after the first global placement. After the clock tree, ``flow/scan_reorder.tcl``
orders the flops between each chain's first and last flop along the tree's leaves: it groups
them by the leaf net at their clock pin, walks the groups as a serpentine over their centres and
each group nearest first, so that neighbours on a chain share a clock leaf. On run 27 the order
cut the scan links between two leaves from 8,253 to 1,989 (record "Closure on the locked
outline", section 6). Release 1.0 keeps run 27's order. The functional ECO puts each of its 12
new registers into the link of a ``clk`` chain that it lengthens least and keeps every other
flop's place in its chain and each chain's two ends (record "Functional ECO of release 1.1 on
release 1.0's layout", section 3). The order of the final layout is in
``build/flow/results/asap7/lmm_stepper/func_vt/scan_chains.tsv``.

The table gives each chain with its ports, its clock, its length, whether it inverts, and the x
of the left edge of its first and last flop on run 41's final DEF (layout check and scan flush).

=====  ================================  ============  =====  =======  ==========================
Chain  Ports                             Clock         Flops  Inverts  Ends, x from the west edge
=====  ================================  ============  =====  =======  ==========================
0      ``scan_in[0]``, ``scan_out[0]``   ``apb_pclk``  87     yes      11.0 and 12.3 um
1      ``scan_in[1]``, ``scan_out[1]``   ``clk``       2,263  yes      45.8 and 69.6 um
2      ``scan_in[2]``, ``scan_out[2]``   ``clk``       2,264  no       16.0 and 35.9 um
3      ``scan_in[3]``, ``scan_out[3]``   ``clk``       2,269  yes      1.9 and 1.9 um
4      ``scan_in[4]``, ``scan_out[4]``   ``clk``       2,264  no       1.2 and 1.2 um
5      ``scan_in[5]``, ``scan_out[5]``   ``clk``       2,262  no       2.2 and 2.2 um
6      ``scan_in[6]``, ``scan_out[6]``   ``clk``       2,262  no       3.2 and 4.3 um
7      ``scan_in[7]``, ``scan_out[7]``   ``clk``       2,259  yes      7.7 and 7.9 um
=====  ================================  ============  =====  =======  ==========================

A scan flop shifts ``QN = !SI``, so a chain inverts when its flops and inverters add up to an odd
count. The Inverts column is the scan flush's chain trace on run 41's final DEF. Chain 1 took one
new flop, chains 2 and 4 two each and chain 3 seven, so chains 1 and 3 invert in release 1.1 and
chains 2 and 4 do not. On release 1.0's final DEF (run 29) the same trace finds chains 0 and 7
inverting and the other six not. The scan flush on run 41's final netlist passed (section 4.3).
Each scan port has a separate buffer beside its pin. No chain ends on a synchronizer's first
stage. ``scan_out[c]`` is defined only in a shift, since the last flop of a chain has no reset
(the interface specification, section 1, note 1).

4.2 Shift clocking and scan_en
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In shift both clocks run at 100 MHz (10,000 ps). The shift constraints keep them asynchronous,
with the crossing bound of 10,000 ps, and each chain holds one domain, so no chain crosses
between the clocks. The scan flush test ran both clocks in phase (record "Scan flush on the
routed netlist", section 1). The clock gates take ``scan_en`` as their test enable, so a shift
clocks all chains. On run 41, 97.7% of the 16,019 registers, the 89 spare flops among them,
stand behind 1,325 clock gates (clock-gating report).

``scan_en`` is a data input on ``clk``; its hold into chain 0's ``apb_pclk`` scan flops and the
``apb_pclk`` clock gates' test enables is timed on ``apb_pclk`` as well (section 13.2). The func
constraints hold it at 0 by case analysis, and the top must hold it at 0 in functional operation. In shift its budget is 4,000 ps, as for the
other ports. The placement's repair builds its buffer tree. The tree's figures are these:

* 1,623 repeaters over 17,269 pins, at most 64 loads on a net, on the final DEF of run 41
  (layout check). Release 1.0 had 1,623 repeaters over 17,257 pins (run 29).
* 4 hold cells on the tree on run 41 (hold cell report), as on release 1.0. On run 27, whose hold
  cells release 1.0 keeps, 3 lie on branches of the tree and 1 drives the SE pins of four
  ``u_sched.slot_path`` registers (record "Closure on the locked outline", section 5.3).

The shift mode met setup with +5,395.1 ps at SS (+5,561.9 ps at TT, +5,637.4 ps at FF) and
hold with +11.9 ps at FF on run 42. The timing models hold no arc of ``scan_en``, so the top
must time the shift mode flat, from the netlist, the SPEF and ``lmm_stepper_shift.sdc``.

4.3 SRAMs in shift
~~~~~~~~~~~~~~~~~~

The SRAM wrappers gate the macro enables with ``scan_en``. While ``scan_en`` is 1, a loading
macro's chip and write enables and a state macro's read and write enables are held at 0. A shift
therefore neither reads nor writes a macro, and the macros keep their contents. In the project's
macro models the read data holds while the enables are off. The macros are not on the chains.

On run 41 the scan flush (the steps of ``make scan-flush`` on the final DEF) shifted the 8
chains in 4,563 shifts at 100 MHz and left the 9 macros unchanged. Release 1.0's layout took
4,549 shifts (run 29). In the same test on an earlier ECO layout, each chip, read and write
enable was 0 at each shift edge (record "Scan flush on the routed netlist", section 3).

5. Power
--------

5.1 Supply pins
~~~~~~~~~~~~~~~

The block has one supply domain, VDD and VSS. Its supply pins are the straps of the grid's top
layer, M9, which the top joins from above through V9. In the LEF, ``VDD`` is an INOUT pin of USE
POWER and ``VSS`` one of USE GROUND, with the straps as their shapes, and Pad carries no
obstruction. The LEF check holds each supply pin's shapes to the database's M9 special wires,
one for one. The table gives the straps (record "Hand-off views", sections 3 and 5, run 41).

=====  ======  ======  ======  =================  =======================  =====================
Net    Straps  Width   Pitch   Centres            West arm                 East arm
=====  ======  ======  ======  =================  =======================  =====================
VDD    32      1.6 um  9.0 um  x = 7.58 + 9k um,  y = 1.071 to 145.809 um  y = 1.071 to 72.44 um
                               k < 32
VSS    33      1.6 um  9.0 um  x = 3.08 + 9k um,  y = 1.071 to 145.809 um  y = 1.071 to 72.44 um
                               k < 33
=====  ======  ======  ======  =================  =======================  =====================

A VSS strap runs 4.5 um west of each VDD strap. The west arm holds 16 straps of each net, and
the east arm 16 VDD and 17 VSS straps.

5.2 Grid
~~~~~~~~

The table gives each layer of the grid (the floorplan document, section 4.1, run 25). Runs 26
to 29 take the same grid, that of commit ``1b3c94a`` (record "Closure on the locked outline",
section 2), and the functional ECO keeps it unchanged in run 41. Widths, spacings and pitches are
in um.

=====  ==========  =====  ===========  =====  ==========================================
Layer  Direction   Width  VDD to VSS   Pitch  Purpose
=====  ==========  =====  ===========  =====  ==========================================
M1     horizontal  0.018  rows         0.54   rails along the rows
M2     horizontal  0.018  rows         0.54   rails over the M1 rails
M5     vertical    0.120  0.072        5.4    straps across the core and the macros
M6     horizontal  0.288  2.412        5.4    straps across the core
M7     none        pads   none         none   landings of the M5 to M8 via stacks
M8     horizontal  0.800  1.900        5.4    mesh
M9     vertical    1.600  2.900        9.0    mesh, the supply pins
=====  ==========  =====  ===========  =====  ==========================================

Vias join M1 to M2, M2 to M5, M5 to M6, M5 to M8 by stacks where the straps cross, and M8 to
M9. The SRAMs' supplies are horizontal M4 stripes, joined to the M5 straps that cross them. The
straps end at the notch edges.

5.3 Feed points
~~~~~~~~~~~~~~~

Sign-off's static IR analysis holds each rail ideal at points on its M9 straps, listed in the
sign-off configuration (table ``power``, ``sources``). They stand for package bumps (the
floorplan document, section 4.3, run 25):

* A 50 um grid of bumps for each rail, in rows at y = 10.5, 60.5 and 110.5 um.
* VDD bumps at x = 12.5 + 50k um and VSS bumps at x = 37.5 + 50k um, 25 um apart within a row.
* A bump's 16 um pad feeds every M9 strap of its rail under it, at points 1.6 um apart over the
  pad's height.
* A bump whose pad leaves the L feeds nothing.
* VDD has 15 bumps on 270 points and VSS 13 bumps on 180 points. Run 42 fed VDD at 270 points
  and VSS at 180 points, as run 30 did on release 1.0's layout.

The bump rows and pitch are not taken from a package drawing (record "IR feed points", section
4). A top that feeds the straps more sparsely gives the block a larger drop than section 5.5
gives.

5.4 Power by part
~~~~~~~~~~~~~~~~~

Sign-off's power on run 42 is 62.0 mW (61.95 mW) at TT on the activity of the sustained
workload, against 61.87 mW on release 1.0 (run 30). ``scripts/power_split.tcl``, the script of
``make power-split``, split it on the output folder of run 42 and found that the parts add to the
macro figure and the total within 0.05 mW. The table gives the split, with release 1.0's
figures of run 30.

================================================  ========  ============  ======================================
Part                                              Run 42    Release 1.0   Source
                                                            (run 30)
================================================  ========  ============  ======================================
Macros, Liberty power, 4 ``fakeram_256x128``      10.62 mW  10.62 mW      sign-off's power by instance
Macros, Liberty power, 5 ``fakeregfile_128x64``   25.88 mW  25.88 mW      sign-off's power by instance
Macros, Liberty power of the 9 instances          36.50 mW  36.50 mW      sign-off's power by instance
Macros, the specification's figure                12.40 mW  12.40 mW      the specification's limits, 4 x 1.6 mW
                                                                          (256x128) and 5 x 1.2 mW (128x64) at
                                                                          full rate, added to the instances
Macros in all, sign-off's figure                  48.90 mW  48.90 mW      sign-off
Clock network                                     5.57 mW   5.55 mW       sign-off
Registers                                         5.32 mW   5.28 mW       sign-off
Logic                                             2.17 mW   2.15 mW       sign-off
Total, sign-off's figure                          61.95 mW  61.87 mW      sign-off
Leakage of all parts, within the parts above      1.19 mW   1.19 mW       sign-off
================================================  ========  ============  ======================================

The total lies 0.08 mW over release 1.0's, in the clock network, the registers and the logic;
the macro figures are the same. The 1,335 spare cells draw leakage alone, since their inputs are
tied, and the spare flops' clock pins load their leaves. The specification asks the IR analysis to assume 1.6 mW for each 256x128 macro and
1.2 mW for each 128x64 macro at full rate, 12.4 mW in all. The sign-off's macro power holds that
figure and the macros' own Liberty power, 36.5 mW, together: 48.9 mW. The IR analysis carries
the sign-off's power, so it carries 36.5 mW more macro power than the specification assumes: at
0.70 V about 70 mA of macro current against the 18 mA of the specification's figures (run
42). The Liberty power comes from the typical-only views, so the power and the drop are
estimates.

5.5 IR drop by rail
~~~~~~~~~~~~~~~~~~~

The table gives the static drop of each rail at TT (0.70 V) with the feed of section 5.3 on
release 1.1's layout (run 42). The functional ECO keeps release 1.0's grid and feed points, and
the drop is that of release 1.0 (run 30) to 0.1 mV.

=====  ========  ======  ============  =====================  ========================
Rail   Drop      Share   Limit         Left to the limit      Worst at
=====  ========  ======  ============  =====================  ========================
VDD    17.1 mV   2.44%   3% (21 mV)    3.9 mV (0.56 points)   ``u_state.gen_macro[3]``
VSS    18.7 mV   2.67%   3% (21 mV)    2.3 mV (0.33 points)   ``u_state.gen_macro[0]``
=====  ========  ======  ============  =====================  ========================

The specification's 3% per rail is divided between the levels of the chip, because their drops
add. The top's drop from its supply to the block's M9 straps must stay within what the block
leaves, 0.56 points on VDD and 0.33 points on VSS (run 42).

6. Timing
---------

The table gives the worst slack of each mode and corner at sign-off, on the sign-off's
extraction with 5% derates (run 42).

=====  ======  ============  ============  ============
Mode   Check   SS            TT            FF
=====  ======  ============  ============  ============
func   setup   +36.7 ps      +183.0 ps     +265.4 ps
func   hold    +29.8 ps      +20.5 ps      +11.9 ps
shift  setup   +5,395.1 ps   +5,561.9 ps   +5,637.4 ps
shift  hold    +29.8 ps      +20.5 ps      +11.9 ps
=====  ======  ============  ============  ============

Setup binds at SS on a port path: from ``m_axis_fwd_tready`` to
``u_fwd_out.clockgate$_178/ENA``, a clock gate's enable, with +36.7 ps, 3.4% of the period, as
on release 1.0 (+36.5 ps, run 30). It takes the 530 ps input budget of the ``m_axis_fwd_*``
ports (section 2.2). The worst path that ends on a register ends on
``u_update_corrector.product[0][41]/D``, from ``u_update_corrector.gen_factor[0].partial_low[12]``
in the corrector's update multiplier, with +40.0 ps. Hold binds at FF on a scan link:
``u_update_predictor.product[0][30]/SI`` from ``u_carry_update_p.gen_stage[3].data[180]``, with
+11.9 ps (run 42), the link that bound in release 1.0 too (+11.6 ps, run 30). At SS hold binds
from a loading macro's read data, ``u_ldmem.gen_macro[0].u_ram.u_macro/rd_out[94]``, to
``u_ldmem.row_half_variance[22]/D``, with +29.8 ps, an estimate on the macros' typical-only
views.

The table gives the worst slacks that each corner's model run read before it wrote its model, in
the func mode without the driving cell, on release 1.1's layout (record "Hand-off views",
section 7.1). These are the place-and-route tool's figures, not sign-off's.

=====  ============  ============  ============
Check  SS            TT            FF
=====  ============  ============  ============
setup  +30.2 ps      +195.7 ps     +273.7 ps
hold   +35.0 ps      +19.1 ps      +11.0 ps
=====  ============  ============  ============

Plain OpenSTA reads the hand-off files on the netlist and the SS SPEF with +32.8 ps of setup and
+35.0 ps of hold at SS in func, the setup on ``u_fwd_out.clockgate$_178/ENA`` as at sign-off,
and +5,392.5 ps and +35.0 ps in shift (record "Hand-off views", section 7.1).

On the same layout the flow's final report reads +35.15 ps of setup at SS and +10.97 ps of hold
at FF on the flow's constraints, where the SS model run reads +30.2 ps. The 4.9 ps come from one
gate and the mode, as the 4.8 ps on release 1.0 (record "Hand-off views", section 7.2). The
model run's worst path, from ``u_dwu_predictor.segment_slope[4]`` to
``u_dwu_predictor.interpolation_step[26]/D``, ends on an XOR2 (``u_dwu_predictor._2025_``) whose
two inputs both come from that register. With ``scan_en`` held at 0, as the func mode holds it,
the place-and-route tool counts a multi-input switching term on that gate, 8.1 ps after the
late derate, and the path falls from +38.3 ps to +30.2 ps. With ``scan_en`` free, as the flow's
constraints leave it, the tool counts no term there, and the worst path is
``u_update_corrector.gen_factor[2].partial_low[24]/D`` at +35.15 ps, the flow's figure.
OpenSTA, which the sign-off runs, has no such term: sign-off reads +46.0 ps on the model run's
path on its own extraction (run 42). The SS model carries the term in its ``clk`` minimum
period, 1,036.4 ps against the flow's 1,031.5 ps. Nothing in the views was changed for it.

The setup uncertainty is 32 ps on ``clk``. Beyond it, the flow keeps 35 ps of setup at SS on
every path that its late stages touch, for the top's own derates on the block's clock insertion
and its extraction and crosstalk on the block's paths: release 1.0's Vt recovery on every path
through a cell that it swapped (``VT_RECOVERY_SETUP_MARGIN``, record "Vt recovery on the routed
database", section 2), and in release 1.1 the functional ECO's repair of its touched paths
(``ECO_FUNCTION_SETUP_MARGIN``) and the Vt recovery of its new cells. Sign-off reads
+36.7 ps at SS on run 42.

The hold uncertainty of 10 ps applies to all hold checks. Beyond it, the flow keeps a hold
margin at FF, because timing at the chip's top reads the block's inner hold paths a few ps worse
than the block alone (record "ECO on the routed database", section 1). Release 1.0's ECO repairs
hold to 10 ps (``ECO_HOLD_MARGIN``), and its Vt recovery lets no hold endpoint at SS or FF fall
below that (record "Vt recovery on the routed database", section 2). The functional ECO repairs
its touched paths to 12.5 ps (``ECO_FUNCTION_HOLD_MARGIN``), and the data inputs of the registers
on a leaf that took a new clock pin count as touched (record "Functional ECO of release 1.1 on
release 1.0's layout", section 3). Sign-off reads +11.9 ps at FF on run 42, so the top keeps
11.9 ps of inner hold margin beyond the uncertainty. The FF model run read +11.0 ps on
the same layout. The SRAM inputs hold with 38.1 ps at FF, because each SRAM clock pin leads the
registers' mean arrival by 59.4 to 136.2 ps at FF (run 41, hold cell report and clock report).
The port hold checks take minimum delays of 0 ps against the mean register arrival.

7. Open weaknesses and limits
-----------------------------

The list gives the open weaknesses of the block and the limits of its analysis, each with the
document or run that shows it.

* The functional ECO's own check by simulation, a test on random patterns, passed on the
  layouts of runs 37 and 40, which sign-off's comparison of the final netlist then failed on 3
  and 5 registers. Sign-off's ``equiv`` is the proof of each ECO layout; on run 41 it proves all
  15,930 registers' next states (run 42, record "Functional ECO of release 1.1 on release 1.0's
  layout", section 4).
* Sign-off's RTL comparison proves 15,049 of the 15,930 registers' next states and rests 881
  of its 49,177 compare points on 20,000 random cycles (``rtl``, run 42).
* The SRAM macros have typical-only Liberty views, which serve at all corners. Slack through
  the macros, the power and the IR drop are estimates (the README, section 2).
* The kit's SRAM macros have no layout. The GDS merge leaves the 9 macros as empty cells
  (``GDS_ALLOW_EMPTY``), and DRC and LVS take them as black boxes by their LEF pins (record
  "Whole sign-off", section 7).
* The DRC deck ran on 90 of the die's 450 windows, a sample that the sign-off draws
  (run 42).
* 39,610 DRC markers in 13 rules that stock blocks break too were not judged (run 42).
* The kit has no antenna rules, so no antenna check ran (run 42).
* The global route of runs 27 to 29 ends with 14 gcell edges over the derated capacity by one
  track each, all with free tracks, on M6 over the state macros at the M8 strap rows. The
  functional ECO routes its 657 changed nets on that global route incrementally and did not
  count the overflow again (run 41). The detailed route has 0 violations (run 42). The overflow
  was not removed (records "Closure on the locked outline", section 8, and "Layout runs").
* The timing models leave out the crossing bounds, and their reset arcs to the other clock may
  be tighter than the constraints (section 3.3).
* The LEF blocks M1 to M9 over the L outside the pin shapes, so the top routes no signal over
  the block.
* The LEF macro is the 293.76 x 146.88 um box, because the kit's technology LEF has no OVERLAP
  layer. The L is given by the obstructions alone, so a tool that takes a macro's box as its
  footprint keeps the notch empty.
* The LEF has not been read at a chip's top level (record "Hand-off views", section 8).
* No DRC, LVS or timing sign-off ran on the views themselves. The sign-off reads the
  constraints and the final DEF, not the views (record "Hand-off views", section 8).
* The supply pin checks and the LEF coverage rule were seen to fail on bad inputs made from the
  trial layout of run 24, not from release 1.0's or release 1.1's files (record "Hand-off views",
  section 6.2).
* The SS model carries an 8.1 ps multi-input switching term on one gate, which the
  place-and-route tool counts only with ``scan_en`` held at 0 and OpenSTA does not count, so it
  reads +30.2 ps of setup where the flow's final report reads +35.15 ps (record "Hand-off
  views", section 7.2).
* The timing models' arcs differ from release 1.0's by up to 11.6 ps at SS, on ``scan_in[1]``:
  two spare flops joined the clock leaf of the port register behind it, whose clock came 7.4 ps
  later at SS. The ``clk`` minimum period of the FF model is 12.3 ps over release 1.0's, on the
  path into the new register ``u_update_corrector.operand_saturated_out`` (record "Hand-off
  views", section 7.3).
* 78 of the 89 spare flops stand on gated leaves and take their clock only while that gate is
  open. A change that needs a free-running flop there moves its clock pin to an ungated leaf
  (the floorplan document, section 8.3).
* Chains 1 and 3 invert in release 1.1 and did not in release 1.0, and chains 2 and 4 keep
  their release 1.0 sense with two more flops each, so a test program written for release 1.0's
  chains does not serve (section 4.1).
* Sign-off's worst clock slew lies at a spare flop's clock pin, 33.3 ps at TT against 28.9 ps
  on release 1.0 (runs 42 and 30).
* No run of ``make signoff`` from a clean clone of release 1.1 is recorded. A clean clone of
  commit ``a274414`` rebuilt release 1.0's layout, checked it by digest and made run 41's final
  DEF and database again, by sha256, in 480 s; run 42 ran in the project's folder.
* The RTL of release 1.1 needs 54.01% of the locked outline's core, over the 54% starting
  utilization, so a layout of it from scratch does not meet the starting utilization. The
  released layout is the ECO on release 1.0's placement (record "Functional ECO of release 1.1
  on release 1.0's layout", section 5).
* The three SPEF files come from one extraction model and carry no RC of a corner.
* The hand-off SDC files name one reference pin for each clock, for all corners, within 0.1 ps
  of each corner's mean arrival. They name registers of the layout that they were made from.
  They read without the sign-off, but ``make handoff`` needs it to make them (record "Hand-off
  views", section 4).
* The mean arrival in the hand-off SDC files lies 6.3 ps (SS) and 4.2 ps (FF) below
  sign-off's of run 42. The difference was not traced.
* The IR drop of 2.67% on VSS leaves 0.33 points to the limit, on macro power that is an
  estimate (run 42).
* The drop is static and at TT alone. No dynamic drop ran (record "IR feed points", section 4).
* The feed points stand for a package's bumps and are not taken from a package drawing.
* Setup slack is +36.7 ps at SS, 3.4% of the period, on the port path from
  ``m_axis_fwd_tready``, and holds only while the top keeps that port within its 530 ps budget
  (run 42).
* The scan flush test checks function alone, without cell delays beyond 20 ps at each register
  output, without parasitics and without a capture cycle (record "Scan flush on the routed
  netlist", section 5).
* The macro models take an unknown enable as off, so a wrong chip enable on a macro that only
  reads shows in the enable check and never as a changed word (the README, section 2).
* No test patterns were generated and no fault coverage was measured.
* The block holds 54,717 cells at synthesis, 9.4% over the planned 50,000 (record "Functional
  ECO of release 1.1 on release 1.0's layout", section 3). Sign-off counts 54,708 (run 42).
* The carry stages' valid bits only enable their clock gates, so a mutant on them changes no
  output (the README, section 2).

8. Changes from release 1.0
---------------------------

The table gives what differs between the two releases, each figure with its run.

==================================  ================================  ================================
Item                                Release 1.0                       Release 1.1
==================================  ================================  ================================
Register at ``0x040``               none, an access completes with    SAT_POINTS, read only
                                    PSLVERR
STATUS bit 5                        reads 0                           ``saturated``
Ports, pins, outline, macros,       release 1.0's                     unchanged, the LEF byte for
grid, clock tree                                                      byte the same
Standard cells                      62,373 (run 29)                   63,947, 1,335 spare cells in 89
                                                                      clusters among them (run 41)
Registers on the chains             15,918                            15,930
Spare flops                         none                              89, on no chain
Chains 1 to 7, flops                2,262 each, chain 7 2,259         2,263, 2,264, 2,269, 2,264,
                                                                      2,262, 2,262, 2,259
Inverting chains                    0 and 7                           0, 1, 3 and 7
Reference pin of ``clk``            ``select_fields[85]``             ``select_fields[87]``
Netlist view                        62,382 instances                  63,956 instances
SPEF views                          66,805 nets, 60.77 pF             67,133 nets, 61.43 pF
Vt mix, SLVT and RVT                1.9% and 89.6% (run 29)           2.4% and 89.1% (run 41)
Setup at SS, sign-off               +36.5 ps (run 30)                 +36.7 ps (run 42)
Hold at FF, sign-off                +11.6 ps (run 30)                 +11.9 ps (run 42)
Setup at SS, SS model run and flow  +30.2 ps and +35.03 ps (run 29)   +30.2 ps and +35.15 ps (run 41)
``clk`` minimum period, FF model    572.0 ps (run 29)                 584.4 ps (run 41)
Clock slew at TT, sign-off          28.9 ps (run 30)                  33.3 ps (run 42)
Power at TT, sign-off               61.87 mW (run 30)                 61.95 mW (run 42)
IR drop, VDD and VSS                2.44% and 2.67% (run 30)          2.44% and 2.67% (run 42)
Sign-off                            SIGNOFF PASS (run 30)             SIGNOFF PASS, 29 checks passed
                                                                      (run 42)
==================================  ================================  ================================

Beyond the table:

* Every view is made anew from run 41. The LEF comes out byte for byte release 1.0's, so the top
  places the block as before. The spare cells stand inside the block and show in the netlist,
  the SPEF and the GDS alone.
* The 12 new registers and their logic lie inside the core. The worst setup and hold slack
  from or to each port group in the model run's constraints at SS differs from release 1.0's by
  at most 0.29 ps (record "Hand-off views", section 7.3).
* The timing models differ from release 1.0's at SS by up to 11.6 ps on ``scan_in[1]``, 5.1 ps
  on the clock-to-output arc of ``scan_out[2]``, 4.3 ps on the pulse-width check of ``clk``,
  1.0 ps on the hold arc of ``s_axis_nrm_tvalid`` and at most 0.8 ps on every other arc. The
  first follows two spare flops on the clock leaf of the port register behind ``scan_in[1]``. The ``clk`` minimum periods of the TT and FF models lie
  6.6 and 12.3 ps over release 1.0's, on the path into the new register
  ``u_update_corrector.operand_saturated_out``; at SS the period moves by 0.01 ps. The ``clk``
  insertion figures move by at most 3.2 ps over the three corners (record "Hand-off views",
  section 7.3). The top times the block anew with the new models.
* The hand-off SDC files name another reference pin for ``clk`` and hold release 1.1's means.
  Files of one release serve with that release's netlist alone.
* The traced gap between the SS model and the flow's report stands on release 1.1 too, on the
  same gate and the same term: 4.9 ps against release 1.0's 4.8 ps (section 6).
* The SPEF check finds 1,508 drivers without a load where release 1.0 had 262. The other 1,246
  are the open outputs of the spare cells, 14 in each of the 89 clusters.

9. Release revision
-------------------

INFO bits ``[31:24]`` hold REVISION, the major release in ``[31:28]`` and the minor in ``[27:24]``
(interface specification, section 3). Release 1.2 reads ``0x12`` there. Releases 1.0 and 1.1 read
0, since the bits were reserved, and INFO reads ``0x00282004`` on both. Software tells those two
apart by SAT_POINTS at ``0x040``, which release 1.1 serves and release 1.0 refuses with PSLVERR.
Software that sets CTRL bit 2, sat_pause (interface specification, section 3.2), reads REVISION
first: releases 1.0 and 1.1 ignore the bit, never pause on saturation and read the bit as 0.

10. Speed grade lmm_stepper_1067
--------------------------------

``lmm_stepper_1067`` is the block at 1,066.7 MHz, the DFI clock of LPDDR5X-8533 channels, for the
card's next revision: release 1.2's function and registers (INFO REVISION ``0x12``) on a new
layout at a core period of 937.5 ps (specification, section 10; record "Speed grade
lmm_stepper_1067"). It takes the 937.5 MHz part's place in the array: the outline, the pins and
the pin order are release 1.2's (sign-off ``frozen`` against release 1.2's final DEF), and its
hand-off LEF equals release 1.2's (``make lef-compare-1067``: 0 differences). The RTL is
release 1.2's; software sees the same block.

10.1 Views
~~~~~~~~~~

``make handoff-1067`` writes the views of the grade's final layout (run 77) into
``build/handoff_1067``; every view's check passed (run 79). The files are named
``lmm_stepper_1067*``; the LEF macro, the Liberty cell and the netlist module keep the name
``lmm_stepper``, so that the grade drops into the 937.5 MHz part's instance.

* ``lmm_stepper_1067.gds``, ``.lef``, ``.v`` (63,980 instances without physical-only cells).
* ``lmm_stepper_1067_SS.lib``, ``_TT.lib``, ``_FF.lib`` and the SPEF of each corner.
* ``lmm_stepper_1067_func.sdc`` and ``_shift.sdc``: each sets ``sdc_mode`` and ``sdc_grade 1067``
  ahead of the constraints and reads in plain OpenSTA; ``clk`` is 937.5 ps in func and 10 ns in
  shift.
* ``lmm_stepper_1067_vt_mix.txt``.

10.2 What differs from the 937.5 MHz part
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ==============================  ==============================
Figure                          lmm_stepper_1067 (runs 77-79)   Release 1.2 (runs 48-50)
==============================  ==============================  ==============================
Core clock                      1,066.7 MHz, 937.5 ps           937.5 MHz, 1,066.7 ps
Port budgets                    430, 530 and 1,800 ps           the same
Reset and scan pins (func)      375 ps, 40% of the period       426.7 ps
Setup at SS, hold at FF         +39.2 ps, +12.6 ps              +36.3 ps, +11.9 ps
Mean clock arrival at the       346.0 ps SS, 261.0 ps TT,       382.6 ps SS, 220.5 ps FF
registers                       214.2 ps FF
Vt mix (cells)                  SLVT 2.6%, LVT 11.6%,           SLVT 2.4%, LVT 8.5%,
                                RVT 85.8% of 64,177             RVT 89.1% of 63,947
Grid                            M5 straps 0.216 um, M8 1.6 um   M5 0.120 um, M8 0.8 um
M9 straps and bumps             the same                        the same
Macro power at full rate        1.83 and 1.37 mW                1.6 and 1.2 mW
==============================  ==============================  ==============================

* The top's clock tree is balanced again for the grade: its registers take the clock 36.6 ps
  earlier at SS and 6.3 ps earlier at FF than release 1.2's, since a BUFx12f stands at the
  ``clk`` port (record "Speed grade lmm_stepper_1067", section 6). The SS, TT and FF models hold
  the grade's own clock-to-output and setup arcs.
* The neighbours' shares of the port budgets are unchanged in picoseconds, so the generator in
  the notch and the payoff engine keep their timing.
* The package bumps and the M9 straps are release 1.2's; the bumps carry the grade's higher
  current (section 10.3).

10.3 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~

Power at TT on the sustained workload and the static drop per rail are sign-off's (run 78), with
the macros' typical-only views and the limits' macro power; they are estimates.

* Power: 70.16 mW (release 1.2: 61.95 mW): macros 55.49 mW (41.32 mW of their Liberty power and
  14.17 mW of the limits' macro power), clock network 6.50 mW, registers 5.76 mW, logic 2.40 mW;
  leakage 1.19 mW within the total (``make grade-1067-power-split``).
* IR drop: VDD 1.59% (11.1 mV at state macro 3), VSS 1.84% (12.9 mV at an SRAM clock tap beside
  state macro 3), against 3% (release 1.2: 2.44% and 2.67%), with the bumps of section 5.3.

11. Long-tenor derivative lmm_stepper_f60
-----------------------------------------

``lmm_stepper_f60`` is the block for 60 forwards (specification, section 11): the function and
registers of release 1.2 with up to 60 forwards, the ports and port names of ``lmm_stepper``, four
``fakeram7_256x256`` loading macros and eight ``fakeregfile_128x64`` state macros, at 937.5 MHz
with the 937.5 MHz part's budgets, modes and corners. The top ``lmm_stepper_f60`` holds the
stepper as instance ``u_stepper``. It is a cell of its own, on a larger L with the same edges and
pin order as ``lmm_stepper``; it does not drop into ``lmm_stepper``'s instance.

The views are those of run 171, ``make handoff-f60`` and ``make views-f60`` on the derivative's
final layout of run 159 (``make vt-f60`` on commit ``7894fdc``, the ``f60_vt`` variant, final DEF
sha256 ``e1935996fca5``, database ``560bc096f6f3``, GDS ``e404fee46204``), with the LEF's pin
approaches (``HANDOFF_PIN_EDGE=clear``) and the neutral header lines. The committed views are run
171's (``views/lmm_stepper_f60``). The figures read on the views are those of runs 176 to 181,
the scripts of record "Hand-off views of lmm_stepper_f60", section 6, on copies of run 171's views
and of run 159's layout. Sign-off figures are those of run 172, the whole sign-off of the same
layout (record "lmm_stepper_f60 closure and release"). Figures through the SRAM macros rest on
their typical-only views and are estimates.

11.1 Views
~~~~~~~~~~

``make handoff-f60`` runs the rules of section 1 with the derivative's design name, its twelve
macros, ``sdc_grade 937``, ``sdc_part f60`` and the 1,066.667 ps core period, and writes the views
into ``build/handoff_f60``. It takes the final stage of ``build/flow_f60``'s ``f60_vt`` variant, or
the folder that ``HANDOFF_RESULTS`` names. The stamp of the database's and the GDS's sha256 makes
every view anew from whatever layout lies there. Each layout run takes 4 threads, and each corner's
model is written in a layout run of its own, from the func constraints without ``set_driving_cell``,
as in section 1. Run 171 made every view anew from run 159's layout with the LEF's approaches and
the neutral header lines. Its check files hold 63 PASS lines and no FAIL, the LEF's approach check
and the nine layers of its GDS check among them (record "Hand-off views of lmm_stepper_f60",
section 6). The files are named ``lmm_stepper_f60*``; the LEF macro, the Liberty cell and the
netlist module are ``lmm_stepper_f60``, and the libraries ``lmm_stepper_f60_SS``, ``_TT`` and
``_FF``.

==============================  ===========  ====================================================
View                            Bytes        Check on run 171
==============================  ===========  ====================================================
``lmm_stepper_f60.gds``         105,134,246  equal to the final GDS byte for byte
``lmm_stepper_f60.lef``         70,082       SIZE 346.68 x 173.34 um, the die box; 237 pins for
                                             the 235 signal ports and VDD and VSS, all inside
                                             the L; VDD 38 and VSS 39 M9 pin shapes, one for
                                             each strap; no obstruction in the notch or on Pad;
                                             M1 to M9 covered over the 3 parts of the L but for
                                             the 66 notch pins' approaches, which hold no metal
                                             of the GDS
``lmm_stepper_f60.v``           15,973,118   links from the SS Liberty alone, no black box;
                                             66,377 instances, the 12 macros and the 1,650 spare
                                             cells among them; 235 ports; 108,266 taps, fill and
                                             decap cells (22 masters) left out
``lmm_stepper_f60_SS.spef``     84,555,542   read back twice; every driver with a load
                                             annotated, 1,825 drivers without one; 70,043 nets,
                                             92.46 pF; also ``_TT.spef`` (84,555,591) and
                                             ``_FF.spef`` (84,555,744)
``lmm_stepper_f60_SS.lib``      628,880      235 pins; ``clk`` and ``apb_pclk`` with
                                             pulse-width checks; 121 inputs with setup and hold
                                             arcs; 109 outputs with clock-to-output arcs;
                                             ``apb_paddr[1:0]`` drive no cell; ``scan_en`` held,
                                             no arc; also ``_TT.lib`` (624,179) and ``_FF.lib``
                                             (630,699)
``lmm_stepper_f60_func.sdc``    12,188       sets ``sdc_mode func``, ``sdc_grade 937`` and
                                             ``sdc_part f60``; read on the netlist: ``clk``
                                             1,066.667 ps, ``apb_pclk`` 4,000 ps; read by plain
                                             OpenSTA without the sign-off: 233 ports with both
                                             delays, 2 reference pins on registers, no warning
``lmm_stepper_f60_shift.sdc``   12,191       the same with ``sdc_mode shift``: both clocks
                                             10,000 ps, no case analysis
``lmm_stepper_f60_vt_mix.txt``  612          passed: SLVT 2.3%, LVT 8.4% and RVT 89.3% of
                                             66,365 standard cells
==============================  ===========  ====================================================

The LEF, the three models and the Vt-mix report begin with one line, "generated by make
handoff-f60 from the layout of final DEF sha256 e1935996fca5", which takes the place of the
writer's own header line and of the report's session banner and file paths
(``flow/handoff_header.tcl``, set by ``HANDOFF_HEADER`` in ``flow/f60_handoff.mk``). The body of
each file is as the writer left it. The committed LEF and models begin with that line, and no
committed view names a program or a work path (run 171). The three SPEF files, which are not
committed, keep the extraction's own header with the place-and-route tool's name and version.
Release 1.2's and the grade's views keep their header lines.

``make views-f60`` makes the views and copies the LEF, the three Liberty models and the two SDC
files into the committed folder ``views/lmm_stepper_f60``, whose ``README.rst`` names the
generator, its commit and the layout's digests. The copy is refused while the generator has
uncommitted changes. Run 171 copied the final layout's six files into the folder (commit
``d227924``), each equal byte for byte to its built view, and the README names the generator at
commit ``36aa30c`` and the final DEF ``e1935996fca5``. The sign-off configuration holds each
committed file to the one just built (its ``rebuilt`` entries). The whole sign-off of run 172,
on commit ``ecc268c``, passed the ``rebuilt`` check 6 of 6 on the final layout's views as that
commit holds them, made before the LEF's approaches and the neutral header lines; run 171's
committed views are checked again by the sign-off of the release. The GDS, the netlist and the
SPEF are not committed.

11.2 Outline and notch
~~~~~~~~~~~~~~~~~~~~~~

The die is an L: a 346.68 x 173.34 um box with its north-east quarter notched for the normals
generator. Its corners, in um from the die origin, counter-clockwise from the origin, are (0, 0),
(346.68, 0), (346.68, 86.67), (173.34, 86.67), (173.34, 173.34) and (0, 173.34) (the outline of
run 171's database). The box covers 60,093.5 um2 and the L 45,070.1 um2. The core is the L inset
by 1.08 um on every edge, the notch edges among them: 43,951.6 um2.

The notch spans x = 173.34 to 346.68 um and y = 86.67 to 173.34 um. Its corners are (173.34, 86.67),
the inner corner of the L, (346.68, 86.67), (346.68, 173.34) and (173.34, 173.34). Its west edge is
the east face of the west arm, 86.67 um long; its south edge is the north face of the south-east
arm, 173.34 um long. The LEF draws no obstruction in the notch on any layer (LEF check, run 171).

The LEF macro is the 346.68 x 173.34 um box, because the kit's technology LEF has no OVERLAP layer,
as for ``lmm_stepper`` (section 7). The L is given by the obstructions alone.

The block is placed in R0 only, with the notch to the north-east. The LEF has no SYMMETRY
statement, and none is added: a mirrored block would turn the notch away from the generator and
put the west pins on the east edge, and because 346.68 um and 173.34 um are not whole multiples of
the M5 and M6 pitches (7,222.5 x 0.048 um and 2,708.4 x 0.064 um), a mirrored pin would leave its
track.

The pins lie on the kit's routing tracks counted from the block's origin: M4 and M5 at 0.048 um
pitch and 0.012 um offset, M6 and M7 at 0.064 um pitch and 0.016 um offset. The top's tracks have
the same offsets from its own origin, so the block's origin must lie on a multiple of 0.192 um
(the common multiple of both pitches) in x and in y. The reach test of section 11.3 routes all 235
pins at the origin (19.2, 19.2) um, and fails with no access point on any of the 235 pins at
(19.224, 19.17) um, a point of the 0.054 x 0.27 um site grid that is off the 0.192 um grid (runs
162 and 164). The origin need not lie on the site grid, because the LEF blocks the cell layers
over the whole L.

The M9 straps keep ``lmm_stepper``'s 9.0 um pitch and x offsets (section 11.6). A top Pad mesh or
bump pattern drawn for ``lmm_stepper``'s straps lands on the derivative's too when the two blocks'
origins differ in x by a multiple of 9.0 um. With both origins on the 0.192 um grid, that is a
multiple of 72 um.

11.3 Pins
~~~~~~~~~

The pins keep ``lmm_stepper``'s edges, order and layers (specification, section 11.7): each of the
235 signal pins stands on the same edge side, in the same order and on the same layer as in release
1.2's LEF, on spans that follow the larger outline. ``scripts/lef_pins.tcl`` puts each LEF pin on
its nearest outline edge. The table gives the edges of run 171's LEF, with the centres of the pins'
shapes along the edge, in um (run 176). They are the edges, spans and steps of run 132's LEF:
the final layout leaves every pin in place.

==============  ============================================  ===  ===  ======  ==========================
Edge            Ports                                         In   Out  Layers  Span of the centres
==============  ============================================  ===  ===  ======  ==========================
West            ``scan_out[7:0]``, ``scan_in[7:0]``,          60   42   M4, M6  y = 3.468 to 80.848 um
                ``scan_en``, ``clk``, ``rst_n``,
                ``apb_pclk``, ``apb_presetn``, APB
Notch, west     ``s_axis_nrm_tvalid``,                        33   1    M4, M6  y = 89.100 to 116.240 um
                ``s_axis_nrm_tready``,
                ``s_axis_nrm_tdata[31:0]``
Notch, south    ``s_axis_nrm_tdata[63:32]``                   32   0    M5, M7  x = 175.788 to 202.896 um
South           ``m_axis_fwd_tvalid``, ``m_axis_fwd_tlast``,  1    66   M5, M7  x = 266.316 to 305.724 um
                ``m_axis_fwd_tready``,
                ``m_axis_fwd_tdata[63:0]``
==============  ============================================  ===  ===  ======  ==========================

The table gives each port group in its order along the edge, from the die origin's end: the
centre of its lowest bit, of its highest bit and the mean step between neighbouring pins, in um
along the edge (y on the west edges, x on the south edges).

==============  ============================  ====  =======  ===========  ============  ======
Edge            Ports                         Pins  Layers   Lowest bit   Highest bit   Step
==============  ============================  ====  =======  ===========  ============  ======
West            ``scan_out[7:0]``             8     M4, M6   3.468        8.848         0.769
                ``scan_in[7:0]``              8     M4, M6   9.612        14.928        0.759
                ``scan_en``                   1     M4       15.708
                ``clk``                       1     M6       16.464
                ``rst_n``                     1     M4       17.244
                ``apb_pclk``                  1     M6       18.000
                ``apb_presetn``               1     M4       18.780
                ``apb_psel``                  1     M6       19.536
                ``apb_penable``               1     M4       20.316
                ``apb_pwrite``                1     M6       21.072
                ``apb_paddr[11:0]``           12    M4, M6   21.852       30.288        0.767
                ``apb_pwdata[31:0]``          32    M4, M6   31.068       54.800        0.766
                ``apb_prdata[31:0]``          32    M4, M6   55.548       79.312        0.767
                ``apb_pready``                1     M4       80.076
                ``apb_pslverr``               1     M6       80.848
Notch, west     ``s_axis_nrm_tvalid``         1     M4       89.100
                ``s_axis_nrm_tready``         1     M6       89.936
                ``s_axis_nrm_tdata[31:0]``    32    M4, M6   90.732       116.240       0.823
Notch, south    ``s_axis_nrm_tdata[63:32]``   32    M5, M7   175.788      202.896       0.874
South           ``m_axis_fwd_tvalid``         1     M5       266.316
                ``m_axis_fwd_tlast``          1     M7       266.896
                ``m_axis_fwd_tready``         1     M5       267.516
                ``m_axis_fwd_tdata[63:0]``    64    M5, M7   268.112      305.724       0.597
==============  ============================  ====  =======  ===========  ============  ======

Each pin is a 0.384 um stub normal to its edge, 0.024 um wide on M4 and M5 and 0.032 um on M6 and
M7, on a track of its layer; the pins of an edge alternate between its two layers. The LEF holds the
signal pins on M4 (68), M5 (50), M6 (68) and M7 (49). The pins on the west and south edges touch the
die edge, with their centres at x = 0.192 um and y = 0.192 um. The drawn metal of the pins on the
notch edges stands 0.2 um back from them, with its centres at x = 172.948 um and y = 86.278 um, and
the block's own wires run in that 0.2 um strip between the pins. The west span lies below the
loading macros, and both notch spans start next to the inner corner (floorplan document, section
11.3). The exact shapes stand in the LEF.

The LEF keeps each notch pin at its drawn metal and opens an approach to it: on the pin's layer,
the rectangle from the pin to the notch edge, as wide as the pin plus 0.072 um on each side, is
free of obstruction (``HANDOFF_PIN_EDGE=clear`` in ``flow/f60_handoff.mk``). 0.072 um is the
kit's spacing on M4 to M7 between a minimum wire and a wide shape, which the router takes every
obstruction to be. The GDS is unchanged and holds no metal in any of the 66 approaches
(``scripts/lef_gds.py`` and the LEF check ``lef_pin_approach``, runs 169 and 171). The top's
wire to a notch pin therefore runs 0.2 um into the block's box and ends on the drawn metal. A
LEF whose pin shapes were drawn out to the notch edge over the empty strip was tried first (run
160): the router then ended all 66 notch wires in the part of the shape that has no metal, which
would leave each of them open in the merged GDS.

``make lef-reach-f60`` checks the LEF as a top-level router sees it (``scripts/lef_reach.tcl``).
It places the block at (19.2, 19.2) um in a 385.9 x 212.5 um top with the kit's technology and
cell LEFs, wires a ``BUFx2_ASAP7_75t_R`` 2.16 um outside the facing edge to each of the 235 signal
pins, routes on M2 to M7 and fails on a routing error, a violation in the router's DRC report, a
net without a wire, or a wire that does not overlap its pin's drawn metal. The table gives its
runs. Run 175 is the test on the final layout's LEF of run 171, the committed LEF.

=====  ==========================================  ===============  ======================================
Run    LEF                                         Origin (um)      Result
=====  ==========================================  ===============  ======================================
160    notch pins drawn out to the edge            (19.2, 19.2)     FAIL: 0 violations, but 66 notch
                                                                    wires miss the drawn metal
162    run 169's, with approaches                  (19.2, 19.2)     PASS: 235 nets, 0 violations, every
                                                                    wire on its pin's metal
163    run 132's, committed before run 171         (19.2, 19.2)     FAIL: 182 shorts with the block's
                                                                    obstructions, 16 wires off the metal
164    run 169's, with approaches                  (19.224, 19.17)  FAIL: no access point on all 235 pins
165    release 1.2's (``lmm_stepper``)             (19.2, 19.2)     FAIL: 265 shorts and 46 end-of-line
                                                                    keep-out violations, 18 wires off
                                                                    the metal
175    run 171's, with approaches, committed       (19.2, 19.2)     PASS: 235 pins, 0 violations, every
                                                                    wire on its pin's drawn metal
=====  ==========================================  ===============  ======================================

11.4 Budgets
~~~~~~~~~~~~

The budgets are those of section 2.2, in the same picoseconds: 430 ps on ``s_axis_nrm_*``, 530 ps
on ``m_axis_fwd_*`` and 1,800 ps on the APB ports, 426.7 ps (40% of the core period) on ``rst_n``,
``scan_en``, ``scan_in[7:1]`` and ``scan_out[7:1]``, 1,600 ps on ``scan_in[0]`` and
``scan_out[0]``, and 4,000 ps on every port in shift. The minimum delays are 0 ps, and the
constraints drive each input with a ``BUFx2_ASAP7_75t_R`` and load each output with 5 fF. The
generator in the notch and the payoff engine keep their shares of the period.

The budgets count from the mean clock arrival at the block's registers. The hand-off SDC files
name for each clock the register clock pin nearest that mean at SS, TT and FF together (section
2.2); run 171 picked these.

============  ==================================================================  ==========================
Clock         Reference pin                                                       Pin's middle less the mean
============  ==================================================================  ==========================
``clk``       ``u_stepper.u_sched.slot_base[27][6]$_DFFE_PP_/CLK``                +0.06 ps SS, +0.04 ps TT,
                                                                                  +0.00 ps FF
``apb_pclk``  ``u_stepper.u_apb.apb_prdata[14]$_SDFFE_PP0P_/CLK``                 -0.02 ps SS, +0.01 ps TT,
                                                                                  +0.02 ps FF
============  ==================================================================  ==========================

The pins are registers of run 159's netlist, under ``u_stepper``. A file serves only with the
netlist of its own layout.

The APB inputs hold with the least margin. In the model runs, which drop the driving cell
(section 1), ``apb_paddr[8]`` into ``u_stepper.u_apb.req_addr[8]`` reads -1.2 ps of hold at FF,
-0.7 ps at TT and +4.6 ps at SS; the next endpoint, ``u_stepper.u_apb.req_wdata[0]``, reads
-0.23 ps at FF and +0.25 ps at TT (run 178, ``scripts/model_timing.tcl`` on the views'
constraints; run 171's model runs print the same worst slacks). The path at FF is the port's input buffer alone,
21.6 ps, into a register whose clock comes 11.4 ps after the reference pin's early arrival. With
the constraints' driver at the port, sign-off passes hold with +11.9 ps at FF (run 172), the APB
input group reads +12.7 ps at FF on the hand-off netlist and SPEF (run 179, section 11.12), and
plain OpenSTA on the hand-off files +37.3 ps at SS (run 171). The models carry the hold arcs as
they are, so the top meets them when its APB driver and wire are at least as slow as a
``BUFx2_ASAP7_75t_R`` on the port; a faster source than that needs its own hold delay.

11.5 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~~

The clocks are those of section 3.1: ``clk`` at 937.5 MHz (1,066.667 ps) in func, ``apb_pclk`` at
250 MHz (4,000 ps), both at 100 MHz in shift, asynchronous in both modes, with 32 ps and 120 ps of
setup uncertainty and 10 ps of hold uncertainty. The resets are those of section 3.2, and the
crossing constraints those of section 3.3, with bounds of 1,066.667 ps between the clocks and
2,866.667 ps from ``apb_presetn`` into the ``clk`` domain in func. Each data input port drives a
single buffer inside the block (``flow/repair_f60.tcl``); ``rst_n`` drives the
``BUFx3_ASAP7_75t_R`` ``input1755``.

The top balances its clock tree against the mean register arrival measured from the block's clock
pin. The table gives it for the rising edge, which clocks every register, as run 179 measured it
on the hand-off netlist and SPEF of run 171 with the func constraints (``scripts/clock_sinks.tcl``).
The clock port is driven there by a 0 ps transition in place of the constraints'
``BUFx2_ASAP7_75t_R``, which is the arrival that the pin sees from the top's own tree. Each
register's arrival is the middle of its early and late arrival with the 5% derates. The means are
taken over 16,493 ``clk`` and 87 ``apb_pclk`` register clock pins, the 110 spare flops among them,
without the macros.

==================================================  ================  ================  ================  ====
Figure (rising edge)                                SS                TT                FF                Run
==================================================  ================  ================  ================  ====
``clk``, register mean from the pin                 348.3 ps          262.4 ps          215.0 ps          179
``clk``, register middles from the pin              339.2 to 359.5    253.3 to 273.0    205.9 to 226.2    179
``clk``, earliest early and latest late arrival     312.5 and 387.0   234.5 and 292.6   191.3 and 242.0   179
``apb_pclk``, register mean from the pin            143.8 ps          105.9 ps          84.8 ps           179
``apb_pclk``, register middles from the pin         140.6 to 145.0    104.6 to 107.2    83.6 to 85.8      179
``clk``, register mean with the port's driver       362.3 ps          271.9 ps          221.6 ps          171
``apb_pclk``, register mean with the port's driver  153.2 ps          112.0 ps          89.1 ps           171
``clk``, arrival with the driver, sign-off          366.0 ps          not listed        224.8 ps          172
==================================================  ================  ================  ================  ====

The top sets the block's insertion to the register mean from the pin: the arrival at the block's
``clk`` pin plus 348.3 ps (SS), 262.4 ps (TT) or 215.0 ps (FF) is the arrival at the top's own
registers, and the same holds for ``apb_pclk`` with 143.8, 105.9 and 84.8 ps. The generator in the
notch and the payoff engine are clocked in step with that figure, because the port budgets of
section 11.4 count from it. The driver rows are the hand-off SDC's figures of run 171, which
include the ``BUFx2_ASAP7_75t_R`` at the port (14.0 ps on ``clk`` and 9.4 ps on ``apb_pclk`` at
SS); run 179 reads the same means with the driver within 0.1 ps. They lie 3.7 ps (SS) and 3.2 ps
(FF) below sign-off's, which extracts afresh. The project's clock report reads 21.8 ps of ``clk``
skew at the registers at SS and 19.1 ps at FF on the flow's extraction (run 170).

The models' clock-tree arcs do not hold the register mean. The table gives each arc by edge at zero
input slew (``scripts/lib_clocks.py``, run 176).

=====================================================  ============  ============  ============
Arc of the model                                       SS            TT            FF
=====================================================  ============  ============  ============
``clk`` ``min_clock_tree_path``, rise and fall         169.5, 178.3  136.2, 147.4  117.4, 128.7
``clk`` ``max_clock_tree_path``, rise and fall         368.6, 382.2  278.8, 294.2  230.6, 245.7
``apb_pclk`` ``min_clock_tree_path``, rise and fall    138.3, 143.7  102.0, 104.7  81.7, 83.2
``apb_pclk`` ``max_clock_tree_path``, rise and fall    148.1, 159.5  108.8, 114.2  87.2, 89.7
``clk`` minimum period                                 1,031.7       732.1         572.4
``apb_pclk`` minimum period                            659.7         478.5         379.3
=====================================================  ============  ============  ============

Each rise arc is the arrival of one sink without derates, from a 0 ps transition at the pin. The
``min_clock_tree_path`` rise of ``clk`` is the earliest clock sink, loading macro 2's SRAM clock
pin (169.5 ps at SS), and the ``max_clock_tree_path`` rise the latest register,
``u_stepper.select_fields[32]`` (368.6 ps at SS); for ``apb_pclk`` they are the earliest and latest
of its 87 registers (138.4 and 148.2 ps). Run 179 reads these figures on the flat netlist with the
derates set to 1, within 0.1 ps of the arcs at every corner. The fall arcs belong to the falling
edge, which clocks no register. A tool that balances the top's tree on these arcs sets the
block's registers off the register mean: the mean of the ``clk`` max arcs' rise and fall, 375.4,
286.5 and 238.2 ps, lies 27.1, 24.1 and 23.2 ps above it. Such a tool is given the register mean
of the first table as the block pin's insertion in place of the model's arcs.

The project's clock report on the flow's extraction reads the registers' late arrivals at SS,
381.4 to 403.1 ps, and their early arrivals at FF, 197.1 to 216.2 ps, both with the driver at the
port (run 170; floorplan document, section 11.6). On the hand-off SPEF with the driver, the latest
late arrival at SS is 403.1 ps and the earliest early arrival at FF 197.1 ps, and the registers'
middles span 353.2 to 373.6 ps at SS and 212.5 to 232.8 ps at FF (run 179).

The final layout gives the state row a clock branch of its own from the root buffer's net (section
11.8), which takes the long tap wires off the tree's level-1 node. Against run 104's layout, the
``clk`` register mean from the pin falls by 18.1 ps at SS (366.4 to 348.3 ps), 17.7 ps at TT
(280.1 to 262.4 ps) and 17.6 ps at FF (232.6 to 215.0 ps), runs 166 and 179.

Against release 1.2, measured the same way on its hand-off views (run 166), the ``clk`` register
mean from the pin rises by 55.6 ps at SS (292.7 to 348.3 ps), 38.4 ps at TT (224.0 to 262.4 ps)
and 29.1 ps at FF (185.9 to 215.0 ps), and the ``apb_pclk`` mean by 64.0, 46.9 and 37.7 ps (79.8,
59.0 and 47.1 ps in release 1.2), since the trees span a larger die. With the port's driver the
``clk`` means point the other way: 376.3 ps in release 1.2's hand-off SDC and 362.3 ps in the
derivative's at SS, because release 1.2's driver adds 83.7 ps at SS where the derivative's adds
14.0 ps. A top that keeps its registers in step therefore drives the derivative's ``clk`` pin
55.6 ps earlier at SS than ``lmm_stepper``'s, and 38.4 and 29.1 ps earlier at TT and FF.

11.6 Supply pins, grid and the top's connection
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has one supply domain, VDD and VSS. Its supply pins are the straps of the grid's top
layer, M9: in the LEF, ``VDD`` is an INOUT pin of USE POWER and ``VSS`` one of USE GROUND, with
each M9 strap as a shape, one for one (LEF check, run 171). The table gives the straps of run 171's
LEF.

=====  ======  ======  ======  =====================  =========================  =======================
Net    Straps  Width   Pitch   Centres                West arm (x < 173.34 um)   South-east arm
=====  ======  ======  ======  =====================  =========================  =======================
VDD    38      1.6 um  9.0 um  x = 7.58 + 9k um,      19 straps, y = 1.071 to    19 straps, y = 1.071 to
                               k = 0 to 37            172.269 um                 85.67 um
VSS    39      1.6 um  9.0 um  x = 3.08 + 9k um,      19 straps, y = 1.071 to    20 straps, y = 1.071 to
                               k = 0 to 38            172.269 um                 85.67 um
=====  ======  ======  ======  =====================  =========================  =======================

A VSS strap runs 4.5 um west of each VDD strap. No strap reaches the die edge: the straps end
1.071 um inside the south and north edges and 1.0 um below the notch's south edge. The table gives
each layer of the grid on the final DEF of run 159, which the views carry (``flow/pdn_f60.tcl``;
floorplan document, section 11.5). Widths, pitches and offsets are in um; each pitch is that of
one net's straps.

=====  ==========  =====  ===========================  ===========================  =====  ===========================
Layer  Direction   Width  VDD centres                  VSS centres                  Pitch  Extent
=====  ==========  =====  ===========================  ===========================  =====  ===========================
M1     horizontal  0.018  rails along the rows         rails along the rows         0.54   the rows
M2     horizontal  0.018  over the M1 rails            over the M1 rails            0.54   the rows
M5     vertical    0.216  x = 1.668 + 5.4k, 64         x = 1.380 + 5.4k, 64         5.4    the core, macros included
M6     horizontal  0.288  y = 4.293 + 5.4k, 32         y = 1.593 + 5.4k, 32         5.4    the core
M7     none        pads   landings of the stacks       landings of the stacks       none   none
M8     horizontal  1.600  y = 5.643 + 5.4k, 31         y = 2.943 + 5.4k, 32         5.4    x = 1.272 to 345.88 below
                                                                                           the notch, to 170.38 above
M9     vertical    1.600  x = 7.58 + 9k, 38            x = 3.08 + 9k, 39            9.0    as the table above
=====  ==========  =====  ===========================  ===========================  =====  ===========================

Vias join M1 to M2, M2 to M5, M5 to M6, M5 to M8 by stacks where the straps cross, and M8 to M9.
The SRAMs' supplies are horizontal M4 stripes, joined to the M5 straps that cross them.

The top joins the block's grid on the 77 M9 straps alone, from above: its Pad layer lands on a
strap through V9, anywhere along the strap. The LEF blocks M1 to M8 over the whole L and M9 over
the L outside the supply pins, and leaves the Pad layer and the via layers free. The M9
obstructions close every strap at both ends and on both sides (for the VDD strap at x = 7.58 um,
(6.78, 0) to (8.38, 1.071) um, (6.78, 172.269) to (8.38, 173.34) um, and the 2.9 um between it and
each neighbouring strap), so no M8 or M9 wire of the top reaches a strap, and an M9 wire laid
inside a strap's shape joins nothing else of the top. The top's own M8 and M9 wires stop at the
block's outline; over the notch its grid is free.

Sign-off's static IR analysis feeds the straps at points that stand for package bumps (sign-off
configuration, table ``power``, written by ``scripts/power_sources.tcl`` from the final DEF;
floorplan document, section 11.5). The bumps lie on a 50 um grid for each rail, in rows 50 um
apart, with VDD and VSS alternating 25 um apart within a row. A bump's 16 um pad feeds every M9
strap of its rail under it, at points 1.6 um apart over the pad's height, and a bump whose pad
leaves the L feeds nothing. The sources were written from run 92's final DEF and serve the final
layout unchanged, whose M9 straps are the same (final DEF of run 159, run 171's supply pins).
Sign-off's IR analysis of run 172 reads them. The table gives the bumps by row, x and y in um
from the block's origin.

==========  ====  =========================================  =======  ======
Row y       Net   Bump centres x                             Bumps    Points
==========  ====  =========================================  =======  ======
10.5        VDD   12.5, 62.5, 112.5, 162.5, 212.5, 262.5,    7        120
                  312.5
10.5        VSS   37.5, 87.5, 137.5, 187.5, 237.5, 287.5,    7        100
                  337.5
60.5        VDD   as the row at 10.5                         7        120
60.5        VSS   as the row at 10.5                         7        100
110.5       VDD   12.5, 62.5, 112.5, 162.5                   4        70
110.5       VSS   37.5, 87.5, 137.5                          3        40
160.5       VDD   12.5, 62.5, 112.5, 162.5                   4        70
160.5       VSS   37.5, 87.5, 137.5                          3        40
==========  ====  =========================================  =======  ======

VDD has 22 bumps on 380 points and VSS 20 bumps on 280 points. The rows at 110.5 and 160.5 um lie
in the west arm alone. The bump rows and pitch are not taken from a package drawing. A top that
feeds the straps more sparsely gives the block a larger drop than section 11.11 gives.

11.7 Keep-outs
~~~~~~~~~~~~~~

* The LEF blocks M1 to M9 over the L outside the pins' shapes and the notch pins' approaches,
  so the top routes no signal and no supply over the block, and places no cell on it (LEF check,
  run 171).
* The notch is free on every layer: the LEF draws no obstruction there (run 171), and no M5, M6,
  M8 or M9 supply wire of the block enters it (final DEF of run 159).
* The Pad layer is free over the whole box; V9 is free, so the top's Pad wires join the M9
  supply pins from above.
* The signal pins are reached on their own layer from outside the die edge. On the west and south
  edges each pin touches the edge. On the notch edges each pin's metal ends 0.2 um inside the
  edge, and the LEF leaves an approach free on the pin's layer between the pin and the edge, the
  pin's width plus 0.072 um on each side (section 11.3). The top's wire runs into the approach and
  ends on the pin's metal.
* The block's macros, their halos and channels lie inside the L and are covered by the LEF's
  obstructions; the top sees no macro. The loading macros stand as the floorplan document,
  section 11.2, places them, D at (132.462, 84.240) um with the C-D channel 14.918 um wide. The
  final DEF holds the two soft placement blockages over the loading channels' south mouths and
  no routing blockage: the global route's M6 blockage over B and C is removed before the
  detailed route (``flow/grt_f60_end.tcl``). Neither reaches the LEF.

11.8 SRAM clock taps
~~~~~~~~~~~~~~~~~~~~

The twelve macros have 20 SRAM clock pins: ``clk`` of each loading macro and ``rclk`` and
``wclk`` of each state macro. Each pin hangs off the ``clk`` tree on a tap buffer of its own,
``sram_clock_tap_0`` to ``sram_clock_tap_19``, each a ``BUFx6f_ASAP7_75t_L``, placed after the tree
so that the macro's clock comes ahead of the registers' mean arrival (floorplan document, sections
6 and 11.6). The four loading taps hang on nodes of the tree: taps 0 and 1 on the net of the
level-1 buffer ``clkbuf_1_0_0_clk``, taps 2 and 3 on that of the tree's root ``clkbuf_0_clk``. The
sixteen state taps hang on the hub of the state row's own branch: five ``BUFx12f`` buffers,
``state_clock_branch_0`` to ``_4``, from the clk port's root buffer's net along the south edge,
at most 90 um apart, to a hub 2 um above the row at (232.1, 83.2) um, the net
``state_clock_branch_net_4`` (``flow/state_clock_branch.tcl``; record "lmm_stepper_f60 closure
and release", section 1; the netlist view of run 171). The
taps and the branch are internal: the top sees the ``clk`` port alone, and the models hold the
paths through the macros in their arcs. The table gives how far each macro's clock pin comes
ahead of the registers' mean ``clk`` arrival, as the middle of its early and late arrival, on run
171's hand-off SPEF with the func constraints (run 177, ``scripts/sram_taps.tcl``).

=================================================  ========  ======  ==========  ==========  ==========
Macro                                              Pin       Tap     Ahead, SS   Ahead, TT   Ahead, FF
=================================================  ========  ======  ==========  ==========  ==========
``u_stepper.u_ldmem.gen_wide.gen_macro[0]``        ``clk``   0       141.6 ps    99.6 ps     76.7 ps
``u_stepper.u_ldmem.gen_wide.gen_macro[1]``        ``clk``   1       141.1 ps    99.1 ps     76.3 ps
``u_stepper.u_ldmem.gen_wide.gen_macro[2]``        ``clk``   2       177.0 ps    124.9 ps    96.4 ps
``u_stepper.u_ldmem.gen_wide.gen_macro[3]``        ``clk``   3       176.0 ps    124.0 ps    95.5 ps
``u_stepper.u_state.gen_macro[0]``                 ``wclk``  4       138.2 ps    102.7 ps    83.3 ps
                                                   ``rclk``  5       138.1 ps    102.6 ps    83.2 ps
``u_stepper.u_state.gen_macro[1]``                 ``wclk``  6       138.9 ps    103.5 ps    84.2 ps
                                                   ``rclk``  7       138.9 ps    103.5 ps    84.1 ps
``u_stepper.u_state.gen_macro[2]``                 ``wclk``  8       139.5 ps    104.2 ps    84.9 ps
                                                   ``rclk``  9       139.0 ps    103.8 ps    84.5 ps
``u_stepper.u_state.gen_macro[3]``                 ``wclk``  10      142.4 ps    107.2 ps    88.0 ps
                                                   ``rclk``  11      142.1 ps    107.0 ps    87.8 ps
``u_stepper.u_state.gen_macro[4]``                 ``wclk``  12      142.9 ps    107.7 ps    88.6 ps
                                                   ``rclk``  13      142.3 ps    107.2 ps    88.1 ps
``u_stepper.u_state.gen_macro[5]``                 ``wclk``  14      139.9 ps    104.6 ps    85.3 ps
                                                   ``rclk``  15      139.9 ps    104.6 ps    85.3 ps
``u_stepper.u_state.gen_macro[6]``                 ``wclk``  16      139.4 ps    104.1 ps    84.7 ps
                                                   ``rclk``  17      138.9 ps    103.6 ps    84.3 ps
``u_stepper.u_state.gen_macro[7]``                 ``wclk``  18      138.5 ps    103.0 ps    83.7 ps
                                                   ``rclk``  19      138.5 ps    103.0 ps    83.6 ps
=================================================  ========  ======  ==========  ==========  ==========

Every pin comes at least 76.3 ps ahead at FF on the hand-off SPEF, over the 50 ps of the
floorplan document's section 6; the sixteen state pins lie within 5.4 ps of each other at FF
(83.2 to 88.6 ps), since they share the hub. The project's clock report, on the flow's
extraction, reads the 20 pins 68.7 to 87.6 ps ahead at FF and 151.5 to 194.6 ps at SS and
passes (run 170; floorplan document, section 11.6). The SRAM inputs meet hold at FF with no hold
cell, the worst at +62.7 ps (run 170), and sign-off passes hold (run 172).

11.9 Scan
~~~~~~~~~

The derivative has the 8 chains of section 4, one clock domain each, stitched on the final layout
as the floorplan document, section 11.7, gives them. The table gives each chain with its ports,
its clock, its length in the stitch report of run 159 (``scan_chains.tsv``, sha256
``810493e03a5e``) and the places of its first and last flop as that report gives them, in um.
Each chain inverts from ``scan_in[c]`` to ``scan_out[c]``: traced on the hand-off netlist in the
report's order, through each flop's ``QN`` and every inverter on the links and at the ports (run
181, ``scripts/scan_inversion.py``).

=====  ================================  ============  =====  =======  ================================
Chain  Ports                             Clock         Flops  Inverts  First and last flop (x, y)
=====  ================================  ============  =====  =======  ================================
0      ``scan_in[0]``, ``scan_out[0]``   ``apb_pclk``  87     yes      (2.67, 17.68), (2.62, 45.23)
1      ``scan_in[1]``, ``scan_out[1]``   ``clk``       2,341  yes      (28.16, 69.25), (29.13, 70.06)
2      ``scan_in[2]``, ``scan_out[2]``   ``clk``       2,341  yes      (27.19, 52.78), (27.95, 52.52)
3      ``scan_in[3]``, ``scan_out[3]``   ``clk``       2,341  yes      (24.87, 48.20), (26.81, 45.23)
4      ``scan_in[4]``, ``scan_out[4]``   ``clk``       2,341  yes      (27.03, 40.37), (27.08, 41.45)
5      ``scan_in[5]``, ``scan_out[5]``   ``clk``       2,341  yes      (27.84, 32.53), (27.78, 33.34)
6      ``scan_in[6]``, ``scan_out[6]``   ``clk``       2,341  yes      (2.62, 17.41), (29.89, 24.16)
7      ``scan_in[7]``, ``scan_out[7]``   ``clk``       2,337  yes      (32.70, 14.45), (33.45, 12.82)
=====  ================================  ============  =====  =======  ================================

The chains hold 16,470 flops; the longest holds 2,341, against 2,269 in ``lmm_stepper``'s chains
(section 4.1). The scan flush test shifted all 8 chains in 4,707 shifts at 100 MHz and left the 12
macros unchanged, on run 104's netlist (run 112) and on run 159's (run 173). The clock gates
take ``scan_en`` as their test enable, and the SRAM wrappers hold every macro enable off while
``scan_en`` is 1 (section 4.3). The func constraints hold ``scan_en`` at 0, and the models have
no arc on it.

Shift is timed on the block alone. ``lmm_stepper_f60_shift.sdc`` names the block's own ports
(``get_ports clk``, ``scan_in[*]``) and reference pins under ``u_stepper``, so it is read with the
netlist and the SPEF with ``lmm_stepper_f60`` as the top design, as the hand-off check reads it:
+4,112.5 ps of setup and +37.3 ps of hold at SS (run 171); sign-off reads +4,148.0 ps of shift
setup at SS (run 172). A top that holds the block as an instance does not read the file. It
times its own side of each scan port against the block pin with the shift budget of section
11.4, 4,000 ps of the 10,000 ps shift period on ``scan_in[c]``, ``scan_out[c]`` and ``scan_en``, with chain 0 on ``apb_pclk`` and chains 1 to 7 on ``clk``. ``scan_out[c]`` is
defined only in a shift (interface specification, section 1, note 1).

11.10 Spare cells
~~~~~~~~~~~~~~~~~

The derivative takes release 1.1's spare-cell clusters (floorplan document, sections 8.2, 10.4
and 11.7): 110 clusters of 15 cells, 1,650 cells in the netlist view (run 171) and 173.21 um2
(run 170), named ``spare_cNNN_MEMBER`` with each cluster's TIELO on the net ``spare_cNNN_tie``. The cluster
grid follows the placement; the C-D channel's 0.918 um more width gives 110 clusters in place of
run 104's 107. Every register lies within 16.25 um of a cluster, and the 110 spare flops stand on
no chain, each on one of 60 ungated leaves of ``clk`` (runs 159 and 170). The spare cells'
outputs are open, so the SPEF check counts their drivers among the 1,825 without a load. A change
in metal alone uses them inside the block; the top sees none of them.

11.11 Power and IR drop
~~~~~~~~~~~~~~~~~~~~~~~

Power at TT on the sustained workload and the static drop per rail are sign-off's (run 172), with
the macros' typical-only views and the limits' macro power, 4 x 3.2 + 8 x 1.2 = 22.4 mW; they are
estimates.

=====================================  ===========================  ===========================
Figure                                 lmm_stepper_f60 (run 172)    lmm_stepper (run 42)
=====================================  ===========================  ===========================
Power at TT, workload                  88.17 mW                     61.95 mW
Macros and clock                       74.44 and 6.01 mW            48.90 and 5.57 mW
Leakage, within the total              1.58 mW                      1.19 mW
Static IR drop, VDD                    1.60%, 11.2 mV               2.44%, 17.1 mV
Static IR drop, VSS                    2.06%, 14.4 mV               2.67%, 18.7 mV
Left to the 3% limit                   1.40 points VDD, 0.94        0.56 and 0.33 points
                                       points VSS
=====================================  ===========================  ===========================

The ``lmm_stepper`` column is release 1.1's sign-off (section 5.4); release 1.2 gave the same
61.95 mW and 2.67% on VSS (run 50). The specification's 3% per rail is divided between the chip's
levels. The top's drop from its supply to the block's M9 straps stays within what the block
leaves: 1.40 points on VDD and 0.94 points on VSS (run 172). The drop is static and at TT alone.
The registers' and the logic's shares and the places of the worst drop of run 172 are not given
here; run 121 on run 104's layout put the worst VDD point at state macro 3 and the worst VSS point
at ``sram_clock_tap_16``.

11.12 Timing
~~~~~~~~~~~~

Sign-off on run 159's layout (run 172): setup +38.0 ps at SS in func, +183.2 ps at TT and
+263.7 ps at FF; hold +11.9 ps at FF, +19.0 ps at TT and +35.4 ps at SS; shift setup +4,148.0 ps at
SS. The port ``m_axis_fwd_tready`` is the worst port group at SS on the flat netlist, +34.4 ps of
setup (run 179); its worst paths end on clock gates of ``u_fwd_out`` at TT and FF (run 178). It
holds only while the payoff engine keeps that port within its 530 ps budget.

The table gives the worst slacks that each corner's model run read before it wrote its model, in
the func mode without the driving cell (run 171; run 178 reads the same). These are the
place-and-route tool's figures, not sign-off's.

=====  ============  ============  ============
Check  SS            TT            FF
=====  ============  ============  ============
setup  +35.0 ps      +187.5 ps     +266.8 ps
hold   +4.6 ps       -0.7 ps       -1.2 ps
=====  ============  ============  ============

The hold figures are the APB inputs of section 11.4. The SS setup figure ends on
``u_stepper.u_drift_corrector.gen_factor[2].partial_low[25]``, a register of the drift corrector's
factor multiplier, through a chain of full adders; the next endpoints read +35.01 to +35.07 ps.
The TT and FF setup figures end on clock gates of ``u_fwd_out`` from ``m_axis_fwd_tready``. The
SS figure lies 3.0 ps under sign-off's +38.0 ps, which extracts afresh; the difference was not
traced. Plain OpenSTA reads the hand-off files on the netlist and the SS SPEF with +34.4 ps of
setup and +37.3 ps of hold at SS in func, and +4,112.5 ps and +37.3 ps in shift (run 171).

The table gives each port group's worst slack on the flat netlist with the func constraints as
shipped, setup at SS and hold at FF (run 179, ``scripts/clock_sinks.tcl``). It bounds how far the
block's registers may be clocked off the register mean of section 11.5. An input group fails when
they are clocked later than the mean by more than its hold slack or earlier by more than its setup
slack, and an output group when they are clocked later by more than its setup slack or earlier by
more than its hold slack. The least margins are the hold slacks of the APB inputs (+12.7 ps) and
of ``m_axis_fwd_tready`` (+16.6 ps) against a late block clock at FF, and the setup slack of
``m_axis_fwd_tready`` (+34.4 ps) against an early one at SS.

============================================  ====  ============  ==========
Port group                                    Dir.  Setup at SS   Hold at FF
============================================  ====  ============  ==========
``s_axis_nrm_tvalid``, ``s_axis_nrm_tdata``   in    +125.9 ps     +24.5 ps
``m_axis_fwd_tready``                         in    +34.4 ps      +16.6 ps
APB inputs (47 ports)                         in    +1,688.4 ps   +12.7 ps
``apb_presetn``                               in    +755.2 ps     +18.3 ps
``rst_n``                                     in    +187.0 ps     +31.2 ps
``scan_in[7:0]``                              in    +328.1 ps     +18.5 ps
``s_axis_nrm_tready``                         out   +372.3 ps     +83.1 ps
``m_axis_fwd_*`` (66 ports)                   out   +274.8 ps     +55.8 ps
APB outputs (34 ports)                        out   +1,783.8 ps   +67.1 ps
``scan_out[7:0]``                             out   +321.3 ps     +65.2 ps
============================================  ====  ============  ==========

The models' setup and hold arcs hold the block's derates, 5% on cells and nets and 10% on the
macros. Their clock-to-output arcs and clock-tree arcs hold none. Run 180
(``scripts/model_arcs.tcl``, on run 171's views) times one input and one output at SS with a 0 ps
transition on ``clk`` and the input, 0 ps input and output delays and 5 fF on the output, once on
the flat netlist and SPEF and once on the model in a one-cell top with no derate of its own.

==============================================  =================  =================  ============
Figure at SS                                    Flat, derated      Flat, underated    Model
==============================================  =================  =================  ============
``s_axis_nrm_tdata[0]`` setup slack             +1,178.15 ps       +1,203.29 ps       +1,178.15 ps
``s_axis_nrm_tdata[0]`` hold slack              -216.46 ps         -191.54 ps         -216.45 ps
``clk`` to ``m_axis_fwd_tlast``, early arrival  467.96 ps          492.59 ps          492.53 ps
``clk`` to ``m_axis_fwd_tlast``, late arrival   549.52 ps          523.35 ps          523.67 ps
==============================================  =================  =================  ============

The negative hold slack comes from the 0 ps input delay of this comparison. The top therefore
derates the block instance's cell delays as it derates its own cells, so that the clock-to-output
arcs take the 5%, and leaves the instance's timing checks underated, since the check arcs already
hold the block's derates. A top that leaves the instance out of its derates reads the outputs'
late arrival 25.9 ps early and their early arrival 24.6 ps late against the flat figures at SS,
both optimistic.

11.13 What differs from lmm_stepper at the array's top level
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============================  ===================================  ===================================
Item                            lmm_stepper_f60 (run 171 views)      lmm_stepper, release 1.2
==============================  ===================================  ===================================
Cell, module, library           ``lmm_stepper_f60``,                 ``lmm_stepper``, ``lmm_stepper_SS``
                                ``lmm_stepper_f60_SS`` and so on     and so on
Die box                         346.68 x 173.34 um, 1.18 times in    293.76 x 146.88 um
                                each direction
Notch                           x = 173.34 to 346.68 um,             x = 146.88 to 293.76 um,
                                y = 86.67 to 173.34 um               y = 73.44 to 146.88 um
Signal ports, order, layers     the same 235 ports, edge sides,      235 ports
                                order and layers
West span (centres)             y = 3.468 to 80.848 um               y = 3.324 to 55.056 um
Notch west span                 y = 89.100 to 116.240 um             y = 75.852 to 103.056 um
Notch south span                x = 175.788 to 202.896 um            x = 149.340 to 176.464 um
South span                      x = 266.316 to 305.724 um            x = 222.636 to 262.044 um
Pin step, west and south        0.77 and 0.60 um                     0.51 and 0.60 um
M9 supply straps                38 VDD, 39 VSS; 1.6 um, 9.0 um       32 VDD, 33 VSS; 1.6 um, 9.0 um
                                pitch, the same x offsets            pitch
M8 straps                       1.6 um                               0.8 um
Budgets, clocks, modes          the same                             section 2.2
``clk`` mean arrival, SS and    366.0 and 224.8 ps (sign-off,        382.6 and 220.5 ps (sign-off,
FF                              run 172)                             run 42)
``clk`` register mean from the  348.3 and 215.0 ps (run 179)         292.7 and 185.9 ps (run 166)
pin, SS and FF
Macros inside                   4 ``fakeram7_256x256``, 8            4 ``fakeram_256x128``, 5
                                ``fakeregfile_128x64``               ``fakeregfile_128x64``
Power at TT, sign-off           88.17 mW (run 172)                   61.95 mW (run 50)
IR drop, VDD and VSS            1.60% and 2.06% (run 172)            2.44% and 2.67% (run 50)
Scan chains                     87 and 7 of 2,337 to 2,341 flops,    87 and 7 of 2,259 to 2,269 flops
                                all inverting
Spare clusters                  110                                  89
Function                        up to 60 forwards, INFO forwards     up to 40 forwards
                                field 60 (specification, section
                                11.2)
INFO                            reads ``0x123C2004``                 reads ``0x12282004``
NUM_FWD                         ``[5:0]``, a start accepted for 1    a start accepted for 1 to 40
                                to 60
LD_INDEX                        ``[10:0]``, rows 0 to 2,047          ``[9:0]``, rows 0 to 1,023
X0                              X0[0..59] at ``0x100`` to ``0x1EC``  X0[0..39] at ``0x100`` to
                                                                     ``0x19C``
LD_CMD write                    completes in 4 to 9 ``apb_pclk``     4 to 8 ``apb_pclk`` cycles
                                cycles
Other APB accesses              4 to 8 ``apb_pclk`` cycles           4 to 8 ``apb_pclk`` cycles
==============================  ===================================  ===================================

* The derivative takes a site of its own in the array's floorplan: a box 52.92 um wider and 26.46
  um taller, with the notch's inner corner at (173.34, 86.67) um from the block's origin in place
  of (146.88, 73.44) um. The generator in the notch sees the same two normals spans, each starting
  next to the inner corner.
* The edges and the pin order are ``lmm_stepper``'s, so the top's channels to the generator, the
  payoff engine and the APB reach the same edges in the same order; each span is longer on the
  west edge and shifted along every edge.
* The M9 straps keep the 9.0 um pitch and the x offsets of ``lmm_stepper`` (VDD at 7.58 + 9k um,
  VSS at 3.08 + 9k um), so a top Pad mesh aligned to ``lmm_stepper``'s straps lands on the
  derivative's too when the two origins differ in x by a multiple of 9.0 um, 72 um with both on
  the 0.192 um grid (section 11.2); the derivative has six more straps of each net.
* The register rows of the table follow the interface specification, section 5. A top's APB
  bridge or bus monitor that times out after release 1.2's 8 cycles flags a valid LD_CMD write of
  the derivative, and an address map that stops at ``0x19C`` hides X0[40] to X0[59].
* The SDC files set ``sdc_part f60``, which changes only the flow's mode of the constraints; func
  and shift read the same as for ``lmm_stepper``.

11.14 Open weaknesses and limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The model runs read -1.2 ps of hold at FF and -0.7 ps at TT on ``apb_paddr[8]``, and -0.23 ps at
  FF on ``u_stepper.u_apb.req_wdata[0]``, without the driving cell; the top must drive the APB
  inputs at least as slowly as a ``BUFx2_ASAP7_75t_R`` or add hold delay (section 11.4).
* Each notch pin's metal ends 0.2 um inside its edge. The LEF opens an approach to it on the pin's
  layer (section 11.3), so the top's wire runs 0.2 um into the block's box. The reach test routes
  all 235 pins of the committed LEF in a small top (run 175); the LEF has not been read at the
  array's top level.
* Release 1.2's and the grade's released LEFs keep the obstruction strip in front of their 66
  notch pins and are not changed. In the reach test at (19.2, 19.2) um, release 1.2's LEF gives
  265 shorts and 46 end-of-line keep-out violations with the block's obstructions and 18 notch
  wires that miss the pin's metal (run 165); the grade's LEF is the same file (sha256
  ``73b6635bff1c``). A top that routes to them needs their views remade with
  ``HANDOFF_PIN_EDGE=clear``, a new release of those views.
* The release sign-off has yet to check the committed views of run 171 against the built ones;
  the ``rebuilt`` check of run 172 passed on the views that commit ``ecc268c`` holds, made from
  the same layout before the LEF's approaches and the neutral header lines (section 11.1).
* The three SPEF files keep the extraction's header, which names the place-and-route tool and its
  version; they are not committed (section 11.1).
* The sign-off's registers and logic power and the places of its worst IR drop on the final
  layout are not given here (section 11.11).
* The SS model run's worst setup, +35.0 ps, lies 3.0 ps under sign-off's +38.0 ps; the difference
  was not traced (section 11.12).
* The SRAM macros have typical-only Liberty views, which serve at all corners. Slack through the
  macros, the power and the IR drop are estimates.
* The three SPEF files come from one extraction model and carry no RC of a corner (section 1).
* The timing models leave out the crossing bounds (section 3.3).
* The hand-off SDC files name reference pins of run 159's netlist, which serve with that netlist
  alone.
* No DRC, LVS or timing sign-off ran on the views themselves.

12. Power revision of lmm_stepper_f60
-------------------------------------

The power revision of ``lmm_stepper_f60`` (specification, section 12) gates each of the 20 SRAM
clock pins to the cycles that access its port. Each pin is driven by its tap buffer, now a
``BUFx6f_ASAP7_75t_SL``, and a kit clock gate ``ICGx2_ASAP7_75t_SL`` stands ahead of each tap,
opened by the port's enable, with its test enable tied low. The state row's clock branch starts
on the ``clk`` port's own net, beside the port buffer of the register tree, so the port drives
two cells. Function, host view, INFO, ports, port names, outline, notch, pins and pin order are
those of ``v1.2-f60`` (tag ``v1.2-f60``, final DEF ``e1935996fca5``), and the revision takes
``v1.2-f60``'s site in the array's floorplan.

The views are those of the revision's final layout, the ``f60_vt`` variant of ``build/flow_f60``
(final DEF sha256 ``611b70f18438``, database ``5581e1f057f3``, GDS ``4838146b35b4``). ``make
handoff-f60`` made them, and ``make views-f60`` copied them into ``views/lmm_stepper_f60`` (commit
``8fada49``, its README naming the generator at commit ``334d50e``). ``v1.2-f60``'s committed
views stay at its release commit ``f306e22``. The figures read on the views come from runs 204a
to 204o, the scripts of record "Hand-off views of lmm_stepper_f60", section 8, on copies of the
views, of their work folder and of the final layout. The revision's sign-off figures are those
of run 202 (``--only slack,electrical,clocks,frozen``), run 203 (``--only power``) and run 205,
the whole sign-off with ``--record`` (SIGNOFF PASS, 30 checks), whose figures equal runs 202's and
203's; run 224 gives the whole workload's power. ``v1.2-f60``'s figures are those of section 11, with
their runs. Figures through the SRAM macros rest on their typical-only views and are estimates.

12.1 Views
~~~~~~~~~~

The views are the files of section 11.1, made by the same rules from the revision's layout. The
table gives each view with its size, its sha256 and how it differs from ``v1.2-f60``'s view of
run 171. The work folder's check files and logs hold 74 PASS lines and no FAIL; the committed
six files equal the built ones (sign-off's ``rebuilt`` check, 6 of 6, run 204k).

==============================  ===========  ============  ==============================================
View                            Bytes        sha256        Against v1.2-f60's view
==============================  ===========  ============  ==============================================
``lmm_stepper_f60.gds``         105,288,776  4838146b35b4  the revision's final GDS, by its digest
``lmm_stepper_f60.lef``         70,082       00c308e17efc  the same file but for its first line, which
                                                           names the final DEF (section 12.7)
``lmm_stepper_f60.v``           16,254,201   7c5a44575304  66,951 instances (66,377), the 12 macros, the
                                                           20 SRAM clock gates and the 1,650 spare cells
                                                           among them; 235 ports
``lmm_stepper_f60_SS.spef``     80,973,081   d9ee84bf747f  70,504 nets (70,043), 84.93 pF (92.46 pF);
                                                           1,863 drivers without a load (1,825); also
                                                           ``_TT.spef`` (80,973,086) and ``_FF.spef``
                                                           (80,973,127)
``lmm_stepper_f60_SS.lib``      630,081      f147130c3c49  the same 235 pins and kinds of arc; new
                                                           figures (sections 12.3 and 12.6); also
                                                           ``_TT.lib`` (629,007, ``72830d5919d6``) and
                                                           ``_FF.lib`` (640,930, ``d98f02528c4c``)
``lmm_stepper_f60_func.sdc``    12,177       576d247072b9  new reference pins and means in the header
                                                           (section 12.3); otherwise the same
``lmm_stepper_f60_shift.sdc``   12,180       94ec2c1abfde  the same change
``lmm_stepper_f60_vt_mix.txt``  612          57460c2b85da  SLVT 2.0%, LVT 8.5% and RVT 89.6% of 66,939
                                                           standard cells (2.3%, 8.4% and 89.3% of 66,365)
==============================  ===========  ============  ==============================================

The LEF, the models and the Vt-mix report begin with "generated by make handoff-f60 from the
layout of final DEF sha256 611b70f18438". A file serves only with the netlist of its own layout:
the revision's SDC files name registers of the revision's netlist, and ``v1.2-f60``'s models and
SDC files do not describe it.

12.2 Power and the top's supply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off measures power at TT over the workload's steady window, 282,420 to 405,189 ns of the
bench's workload run (122,769 ns), where the stepper runs at one update a cycle; the rest of the
run is the rows' load over APB. The table gives both layouts in that window with the split of
``scripts/power_split.tcl``. The macro figure is the macros' Liberty power and the limits'
macro power, 4 x 3.2 + 8 x 1.2 = 22.4 mW, which both layouts carry alike. The current is the power
over the 0.7 V of TT.

==================================  =====================  =====================  ===========
Figure, steady window, TT           v1.2-f60 (run 190)     Revision (run 203)     Change
==================================  =====================  =====================  ===========
Power                               107.03 mW              63.99 mW               -43.04 mW
Macros                              74.50 mW               31.52 mW               -42.98 mW
Macros, Liberty: loading, state     10.68 and 41.42 mW     3.07 and 6.05 mW       -42.98 mW
Clock network                       9.84 mW                9.54 mW                -0.30 mW
Registers                           15.31 mW               15.28 mW               -0.03 mW
Logic                               7.39 mW                7.64 mW                +0.25 mW
Leakage, within the total           1.57 mW                1.57 mW                0
Energy over the window              13,140 nJ              7,856 nJ               -5,284 nJ
Mean supply current at 0.7 V        152.9 mA               91.4 mA                -61.5 mA
==================================  =====================  =====================  ===========

The gating takes 42.98 mW off the macros, against the plan's 42.9 mW (specification, section
12.7), and leaves each share of the standard cells within 0.3 mW of ``v1.2-f60``'s. The macro
figure, 31.52 mW, lies within the specification's goal of at most 34.0 mW; run 203 ran the power
check alone, not sign-off's goals. The top's supply to the block at full rate is 91.4 mA at TT,
61.5 mA less than ``v1.2-f60``'s in the same window. These are mean figures of a run without cell
delays, so they leave out glitch power, and the macros' share rests on their typical-only
views.

Over the whole workload run, 405,490 ns, the revision draws 39.91 mW at TT (run 224, ``make
power-whole-f60``): macros 26.29 mW (their Liberty power 3.89 mW), clock 5.83 mW, registers
5.39 mW, logic 2.40 mW, leakage 1.58 mW within the total; ``v1.2-f60`` drew 88.17 mW on the same
run (runs 172 and 225: macros 74.44, clock 6.01, registers 5.40, logic 2.32 mW). The whole run's
mean lies below the steady window's, since the rows' load over APB leaves the pipeline idle. The
peak mean is the window's 63.99 mW, 91.4 mA at 0.7 V. Sign-off's static IR drop at the window's
power is 0.84% on VDD (5.89 mV) and 1.08% on VSS (7.56 mV), at the same bump points (run 205),
against ``v1.2-f60``'s 1.60% and 2.06% on the whole workload's 88.17 mW (run 172). The grid is
unchanged: the LEF's supply pins, the M9 straps and their obstructions
are byte for byte ``v1.2-f60``'s (section 12.7), and sign-off's bump points of section 11.6 serve
both layouts. The top joins the straps as section 11.6 gives.

The workload has two phases: the rows' load over APB, with the pipeline idle, and the steady
window. Their means follow from sign-off's figures: the whole run's energy less the window's,
over the 282,721 ns outside the window. The step from the load phase into the steady window is
what the top's supply meets when a run starts; it grows by 7.5 mW, since the load phase lost
more to the gating than the window did.

==========================================  ======================  ======================
Figure at TT, from sign-off's means         v1.2-f60                Revision
==========================================  ======================  ======================
Whole workload, 405,490 ns                  88.17 mW, 126.0 mA      39.91 mW, 57.0 mA
                                            (runs 172, 225)         (run 224)
Load phase, outside the window              79.97 mW, 114.2 mA      29.45 mW, 42.1 mA
Steady window                               107.03 mW, 152.9 mA     63.99 mW, 91.4 mA
                                            (run 190)               (run 203)
Step from the load phase to the window      +27.06 mW, +38.7 mA     +34.54 mW, +49.3 mA
==========================================  ======================  ======================

Both phases carry the specification's 22.4 mW of macro power, which sign-off adds at full rate
whatever the accesses, so the real step is larger by up to that figure. No power trace in time,
no idle power with the clocks running and no power at FF or SS is given, and the di/dt of a run's
start is not bounded here. At a ``clk`` edge at most 3 of the 20 SRAM clock pins now take their
1.345 pJ, 4.0 pJ against 26.9 pJ at every edge in ``v1.2-f60``, so the charge per edge falls.

The kit's technology LEF has no current-density rules, so no electromigration limit is checked.
Sign-off's IR run at the window's power (run 205) carries at most 1.45 mA in a VDD grid segment
and 1.34 mA in a VSS one; the 91.4 mA of the window spread over the 38 VDD straps gives about
2.4 mA a strap (integrator review H17, run 227).

12.3 Clocks, arrivals and the models' clock arcs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clocks, modes, uncertainties, resets and crossing bounds are those of section 11.5. The
``clk`` port drives two cells: the port buffer ``clkbuf_port9138`` (``BUFx12f_ASAP7_75t_L``), whose
net feeds the register tree's root ``clkbuf_0_clk`` and two loading gates, and the state row's
first branch buffer ``state_clock_branch_0`` (``BUFx12f_ASAP7_75t_SL``). In ``v1.2-f60`` the port
drove the port buffer alone. The table gives the rising edge's register arrivals from the block's
clock pin, measured as in section 11.5 on the hand-off netlist and SPEF with the func constraints
(``scripts/clock_sinks.tcl``, run 204c): the pin driven by a 0 ps transition, each register's
middle of its early and late arrival with the 5% derates, over 16,493 ``clk`` and 87
``apb_pclk`` registers, the 110 spare flops among them, without the macros.

==================================================  ===============  ===============  ===============  ====
Figure (rising edge), revision (v1.2-f60)           SS               TT               FF               Run
==================================================  ===============  ===============  ===============  ====
``clk``, register mean from the pin                 310.2 (348.3)    227.5 (262.4)    183.4 (215.0)    204c
``clk``, register middles from the pin              297.4 to 323.3   219.5 to 236.9   175.7 to 192.1   204c
``clk``, earliest early and latest late arrival     277.1 and 346.4  203.5 and 255.0  163.3 and 207.2  204c
``apb_pclk``, register mean from the pin            146.7 (143.8)    108.7 (105.9)    87.1 (84.8)      204c
``apb_pclk``, register middles from the pin         144.8 to 148.1   106.9 to 110.2   85.3 to 88.7     204c
``clk``, register mean with the port's driver       334.6 (362.3)    243.7 (271.9)    195.0 (221.6)    views
``apb_pclk``, register mean with the port's driver  153.3 (153.2)    113.1 (112.0)    90.2 (89.1)      views
``clk``, arrival with the driver, sign-off          337.4 (366.0)    246.6            197.8 (224.8)    202
==================================================  ===============  ===============  ===============  ====

Figures are in ps; the ``v1.2-f60`` figures in parentheses are those of section 11.5 (runs 179, 171
and 172). The driver rows are the hand-off SDC's header (``make handoff-f60``), which run 204c
reads within 0.2 ps. The top sets the revision's insertion to the register mean from the pin:
the arrival at the block's ``clk`` pin plus 310.2 ps (SS), 227.5 ps (TT) or 183.4 ps (FF) is the
arrival at its registers, and for ``apb_pclk`` the pin plus 146.7, 108.7 and 87.1 ps. Against
``v1.2-f60`` the ``clk`` mean falls by 38.1, 34.9 and 31.6 ps; the tree was rebuilt for the
revision, and the state row's branch moved from the port buffer's net to the port's own. A top
that keeps its registers in step therefore drives the revision's ``clk`` pin 38.1 ps (SS),
34.9 ps (TT) and 31.6 ps (FF) later than ``v1.2-f60``'s, and its ``apb_pclk`` pin 2.9, 2.8 and
2.3 ps earlier. The generator in the notch and the payoff engine are clocked in step with these
means, because the budgets count from them. Sign-off's clock check on the revision reads 25.8 ps
of ``clk`` skew (its ``clock_skew`` figure over the corners), 9.8 ps of ``clk`` port skew at SS in func and 26.1 ps of clock slew at TT at the
register clock pins (run 202).

The port's driver adds more than before: 24.4 ps (SS), 16.2 ps (TT) and 11.6 ps (FF) from the
pin's ideal edge to the register mean, against 14.0, 9.5 and 6.6 ps in ``v1.2-f60``, because the
port now drives two cells and their wires. The models give the ``clk`` pin's load (its
``capacitance`` attribute, run 204b):

========================  ========  ========  ========
``clk`` pin capacitance   SS        TT        FF
========================  ========  ========  ========
v1.2-f60                  2.43 fF   2.61 fF   2.88 fF
Revision                  4.77 fF   5.15 fF   5.72 fF
========================  ========  ========  ========

The top's clock driver at the block pin sees 2.3 to 2.8 fF more than for ``v1.2-f60``. A top that
times its driver into the pin takes this load from the revision's models, not from
``v1.2-f60``'s.

The table gives the models' clock arcs by edge at zero input slew (``scripts/lib_clocks.py``,
run 204b), with ``v1.2-f60``'s of section 11.5 in parentheses.

=================================================  ===============  ===============  ===============
Arc of the model, revision (v1.2-f60)              SS               TT               FF
=================================================  ===============  ===============  ===============
``clk`` ``min_clock_tree_path``, rise              131.2 (169.5)    109.8 (136.2)    98.9 (117.4)
``clk`` ``min_clock_tree_path``, fall              144.3 (178.3)    123.4 (147.4)    109.9 (128.7)
``clk`` ``max_clock_tree_path``, rise              329.8 (368.6)    243.0 (278.8)    197.4 (230.6)
``clk`` ``max_clock_tree_path``, fall              336.2 (382.2)    250.8 (294.2)    205.9 (245.7)
``apb_pclk`` ``min_clock_tree_path``, rise, fall   141.2, 146.2     104.2, 106.8     83.4, 85.0
``apb_pclk`` ``max_clock_tree_path``, rise, fall   151.6, 163.5     112.4, 117.9     90.3, 93.8
``clk`` minimum period                             1,032.9          729.7            578.5
                                                   (1,031.7)        (732.1)          (572.4)
``clk`` minimum pulse width, rise and fall         205.2, 208.9     201.8, 202.7     202.4, 202.5
``apb_pclk`` minimum period                        834.6 (659.7)    605.6 (478.5)    474.8 (379.3)
=================================================  ===============  ===============  ===============

Each rise arc is the arrival of one sink without derates, from a 0 ps transition at the pin. The
``clk`` ``min_clock_tree_path`` rise is loading macro 2's SRAM clock pin (131.2 ps at SS), and the
``max_clock_tree_path`` rise the latest register, ``u_stepper.u_regs.ld_wdata[108]`` (329.9 ps at
SS); run 204c reads both on the flat netlist with the derates set to 1, within 0.1 ps of the arcs
at every corner. The mean of the ``clk`` max arcs' rise and fall, 333.0, 246.9 and 201.6 ps, lies
22.8, 19.4 and 18.2 ps above the register mean from the pin. A tool that balances the top's tree
on the arcs is given the register mean of the first table as the block pin's insertion, as in
section 11.5.

The ``clk`` pulse-width arcs rose from 63.8 to 139.8 ps to 201.8 to 208.9 ps. They come from
loading gates 2 and 3: the kit's ``ICGx2_ASAP7_75t_SL`` asks a clock pulse as wide as the slew at
its clock pin, and gate 3 sees 195.8 ps there at SS (section 12.4), which with the pulse's
shrink on the way gives the model's 205.2 ps (integrator review H15, run 227). The block's own
flat timing prints no pulse-width check for these gates, since the kit's arcs are conditional;
a one-cell top on the model checks it, +324.4 ps at SS. At 937.5 MHz each phase of ``clk`` lasts
533.3 ps. The ``apb_pclk`` minimum period rose by 174.9 ps at SS, to 834.6 ps against the
4,000 ps period; the flat netlist gives the same figure, and its path was not traced.

The models' check arcs serve the top's timing with propagated clocks. Before the top's clock tree
exists, an ideal clock at the block pin sets the model's earliest clock-tree arc (131.2 ps at SS,
an SRAM pin) against setup and its latest (329.8 ps) against hold: a one-cell top then reads
-56.0 ps of setup on ``m_axis_fwd_tready`` (+75.2 ps with propagated clocks) and +412.7 ps of
hold on the normals (+82.9 ps), as ``v1.2-f60``'s models did. Such a top gives the block pin the
register mean of the first table as its latency and repairs nothing at the block's ports before
its own tree stands (integrator review H19, run 227).

The ``apb_pclk`` pin's capacitance fell from 1.46 to 0.96 fF at SS in the models. The SDC files'
reference pins are ``u_stepper.u_x0.curve[58][16]$_DFFE_PP_/CLK`` for ``clk`` and
``u_stepper.u_apb.req_wdata[0]$_DFFE_PP_/CLK`` for ``apb_pclk`` (``v1.2-f60``:
``u_stepper.u_sched.slot_base[27][6]$_DFFE_PP_/CLK`` and
``u_stepper.u_apb.apb_prdata[14]$_SDFFE_PP0P_/CLK``); the ``apb_pclk`` pin lies 0.44 ps off its
register mean at SS.

12.4 SRAM clock gates and taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the 20 SRAM clock pins is driven by its tap ``sram_clock_tap_N``
(``BUFx6f_ASAP7_75t_SL``), whose input is the gated clock of the pin's own
``ICGx2_ASAP7_75t_SL``: ``gen_clock_gate.u_clock_gate`` in each loading macro's wrapper,
``gen_clock_gates.u_write_clock_gate`` (``wclk``) and ``gen_clock_gates.u_read_clock_gate``
(``rclk``) in each state macro's. Each gate's test enable is on a ``TIELOx1_ASAP7_75t_R`` of its
own. The gates' clock inputs hang on three nets: loading gates
0 and 1 on the level-1 node ``clknet_1_0_0_clk``, loading gates 2 and 3 on the port buffer's net
``clknet_port9138``, ahead of the tree's root, and the 16 state gates on the hub
``state_clock_branch_net_4`` of the state row's branch, five ``BUFx12f_ASAP7_75t_SL`` buffers from
the ``clk`` port's net (netlist view). The gates, taps and branch are internal: the top sees the
``clk`` port alone, and the models hold the paths through the macros in their arcs.

``scripts/sram_taps.tcl`` runs unchanged with a gate ahead of each tap. It times the macro pin
through the gate and prints the cell that drives the pin, the tap (run 204d). The table gives how
far each pin comes ahead of the registers' mean ``clk`` arrival, as the middle of its early and
late arrival, on the hand-off SPEF with the func constraints, with ``v1.2-f60``'s figure at FF of
section 11.8 (run 177) and the pin's rise slew at TT from the project's clock report on the final
DEF and its SPEF (``scripts/clock_report.tcl``, run 204g).

=============================================  ========  ===  ========  ========  ========  ========  =========
Macro                                          Pin       Tap  Ahead,    Ahead,    Ahead,    v1.2-f60  Rise slew
                                                              SS        TT        FF        FF        TT
=============================================  ========  ===  ========  ========  ========  ========  =========
``u_stepper.u_ldmem.gen_wide.gen_macro[0]``    ``clk``   0    147.2     103.3     78.1      76.7      26.3
``u_stepper.u_ldmem.gen_wide.gen_macro[1]``    ``clk``   1    146.5     102.8     77.7      76.3      27.7
``u_stepper.u_ldmem.gen_wide.gen_macro[2]``    ``clk``   2    176.5     115.6     82.3      96.4      26.7
``u_stepper.u_ldmem.gen_wide.gen_macro[3]``    ``clk``   3    175.3     114.6     81.4      95.5      27.3
``u_stepper.u_state.gen_macro[0]``             ``wclk``  4    126.4     82.3      57.8      83.3      26.3
                                               ``rclk``  5    126.6     82.5      58.0      83.2      26.2
``u_stepper.u_state.gen_macro[1]``             ``wclk``  6    128.0     83.9      59.4      84.2      26.3
                                               ``rclk``  7    128.0     83.8      59.4      84.1      26.4
``u_stepper.u_state.gen_macro[2]``             ``wclk``  8    128.7     84.6      60.2      84.9      26.1
                                               ``rclk``  9    128.4     84.3      60.0      84.5      26.6
``u_stepper.u_state.gen_macro[3]``             ``wclk``  10   132.7     88.8      64.7      88.0      26.3
                                               ``rclk``  11   132.5     88.6      64.6      87.8      26.6
``u_stepper.u_state.gen_macro[4]``             ``wclk``  12   133.1     89.3      65.3      88.6      26.1
                                               ``rclk``  13   133.0     89.1      65.1      88.1      26.5
``u_stepper.u_state.gen_macro[5]``             ``wclk``  14   129.4     85.3      60.9      85.3      26.3
                                               ``rclk``  15   128.7     84.8      60.6      85.3      26.4
``u_stepper.u_state.gen_macro[6]``             ``wclk``  16   128.6     84.5      60.0      84.7      26.1
                                               ``rclk``  17   128.1     84.0      59.6      84.3      27.1
``u_stepper.u_state.gen_macro[7]``             ``wclk``  18   127.6     83.3      58.8      83.7      26.2
                                               ``rclk``  19   127.3     83.1      58.6      83.6      26.7
=============================================  ========  ===  ========  ========  ========  ========  =========

Figures are in ps. On the hand-off SPEF every pin comes 57.8 to 82.3 ps ahead at FF, the 16 state
pins 57.8 to 65.3 ps and the loading pins 77.7 to 82.3 ps, against 76.3 to 96.4 ps in ``v1.2-f60``.
The state pins lose 23.0 to 25.5 ps and loading macros 2 and 3 lose 14.1 ps,
while loading macros 0 and 1 gain 1.4 ps. The project's clock report, on the flow's extraction and
against the registers' mean early arrival, reads the 20 pins 53.4 to 75.5 ps ahead at FF (the state
pins 53.4 to 59.7 ps) and 137.7 to 192.6 ps at SS, and passes against the specification's 50 ps
floor; the pins' rise slew at TT is 26.1 to 27.7 ps, against sign-off's 60 ps clock-pin slew (run
204g).

The gates' clock inputs see slower edges than the pins. The table gives the rise slew at the
gates' ``CLK`` pins on the hand-off netlist, SPEF and func constraints with the port's driver (an
ad-hoc query in OpenSTA, run 204l). Each gate's output, which drives its tap alone, rises in 12
to 18 ps at SS (run 204l).

==============================================  =====  ==============  ==============  ==============
Gates                                           Count  Slew at SS      Slew at TT      Slew at FF
==============================================  =====  ==============  ==============  ==============
Loading 0 and 1, on ``clknet_1_0_0_clk``        2      105.3 to 106.0  98.4 to 99.2    96.8 to 97.7
Loading 2 and 3, on ``clknet_port9138``         2      194.7 to 195.8  189.4 to 190.6  189.1 to 190.4
State, on ``state_clock_branch_net_4``          16     57.4 to 67.4    45.1 to 57.8    40.4 to 55.8
==============================================  =====  ==============  ==============  ==============

Sign-off's electrical check names loading gate 3's ``CLK`` pin as the design's worst slew at TT
and FF, 188.2 ps against its 320 ps limit, and passes (run 202). Its clock-slew item counts
register clock pins alone.

The gates' enables are timed in the functional mode at the gate's clock pin (specification,
section 12.5). ``scripts/sram_gate_timing.tcl`` on the final DEF and its SPEF reads the worst
setup slack at a gate's enable at SS +104.7 ps, at loading gate 0, beside +162.6 ps at that
macro's chip enable, and the worst hold slack at FF +130.6 ps, at state macro 6's write gate
(run 204o). The SRAM inputs meet hold at FF with no hold cell on any of them, the worst
+35.1 ps at ``u_stepper.u_state.gen_macro[7]``'s ``wdata_in[10]`` (``scripts/hold_cells.tcl``,
run 204n), against +62.7 ps in ``v1.2-f60`` (run 170). Sign-off passes setup and hold on the
revision (run 202, section 12.6).

12.5 Scan
~~~~~~~~~

The revision keeps the 8 chains of section 11.9 with the same ports, clock domains and lengths,
stitched anew on its layout: 87 flops on chain 0 (``apb_pclk``), 2,341 on chains 1 to 6 and 2,337
on chain 7 (``clk``), 16,470 in all, from the final layout's stitch report (``scan_chains.tsv``,
sha256 ``1e389640d4e5``). Each chain inverts from ``scan_in[c]`` to ``scan_out[c]`` on the hand-off
netlist (``scripts/scan_inversion.py``, run 204h). The table gives the places of each chain's
first and last flop, in um, which the new placement moved.

=====  ================================  ================================
Chain  First and last flop (x, y)        v1.2-f60 (section 11.9)
=====  ================================  ================================
0      (2.08, 17.95), (12.29, 38.48)     (2.67, 17.68), (2.62, 45.23)
1      (30.81, 67.64), (30.81, 67.91)    (28.16, 69.25), (29.13, 70.06)
2      (25.35, 53.87), (25.41, 52.78)    (27.19, 52.78), (27.95, 52.52)
3      (24.81, 46.58), (25.57, 47.38)    (24.87, 48.20), (26.81, 45.23)
4      (24.54, 37.94), (26.81, 39.55)    (27.03, 40.37), (27.08, 41.45)
5      (26.22, 33.34), (27.03, 33.88)    (27.84, 32.53), (27.78, 33.34)
6      (1.86, 17.68), (27.73, 24.16)     (2.62, 17.41), (29.89, 24.16)
7      (30.43, 13.90), (30.86, 14.45)    (32.70, 14.45), (33.45, 12.82)
=====  ================================  ================================

The SRAM clocks are off in a shift. The gates' test enables are tied low, so a gate opens only on
its port's enable, and the SRAM wrappers hold every macro enable at 0 while ``scan_en`` is 1
(specification, section 12.3); the register clock gates keep ``scan_en`` as their test enable. The
scan flush test shifted all 8 chains in 4,707 shifts at 100 MHz on the final DEF's netlist and
left the 12 macros unchanged (``make scan-flush-f60``, run 204i), and the scan-mode run on that
netlist found no macro enable at a ``clk`` edge while ``scan_en`` was 1 (``make scan-mode-f60``
with ``F60_SCAN_MODE_NETLIST=final``, run 204m).

In a capture cycle the SRAM clocks pulse on the enables that the scanned-in state gives, so a
test pattern may read and write the macros, which hold no scan state; a pattern set accounts for
their read data as unknown unless it writes the macros first. The 20 gates are latches outside
the chains with their test enables tied low: faults in a gate's latch and test enable are not
tested by scan. The paths from ``scan_en`` to the gates' and macros' enables are timed at the
shift clock only: ``scan_en`` settles within 2,072 ps at SS, which the top leaves before the
first capture edge; launch on the last shift edge at speed is not supported. No test pattern and
no fault coverage are given. With the SRAM clocks off, a shift at 100 MHz draws about 5.4 mW less
than it would with all 20 pins clocked, 20 x 2 x 1.345 pJ at 100 MHz (integrator review H16).
Shift is timed on the block alone, as in section 11.9: ``lmm_stepper_f60_shift.sdc`` differs from
the func file only in ``sdc_mode shift`` and holds no case analysis. Plain OpenSTA on the hand-off
files reads +3,697.9 ps of shift setup and +43.9 ps of hold at SS (the views' own check in ``make
handoff-f60``), and sign-off +3,738.6 ps of shift setup at SS (run 202), against
+4,112.5 ps (run 171) and +4,148.0 ps (run 172) for ``v1.2-f60``. The worst shift path runs from
``scan_en`` through 24 buffers and inverters of its tree, 2,072 ps at SS, to the test enable of
``u_stepper.u_fwd_out.clockgate$_42`` (``scripts/model_timing.tcl`` with the shift file, run 204f).
The top keeps the shift budget of section 11.4, 4,000 ps of the 10,000 ps shift period on
``scan_in[c]``, ``scan_out[c]`` and ``scan_en``, with chain 0 on ``apb_pclk`` and chains 1 to 7 on
``clk``.

12.6 Timing
~~~~~~~~~~~

Sign-off on the revision's layout (run 202): setup +40.1 ps at SS in func, +194.6 ps at TT and
+279.3 ps at FF; hold +13.5 ps at FF, +22.3 ps at TT and +41.8 ps at SS; shift setup +3,738.6 ps
at SS; the frozen check 3 of 3 (pins, pin order and outline against ``v1.2-f60``'s final DEF).
The worst setup at SS ends on ``u_stepper.u_dwu_corrector.interpolation_step[24]``, and at TT and
FF on the clock gate ``u_stepper.u_fwd_out.clockgate$_202`` from ``m_axis_fwd_tready``.

The table gives the worst slacks of the models' runs, the place-and-route tool's timing of the
final database on each corner's hand-off SPEF with the func constraints without the driving cell
(``scripts/model_timing.tcl``, one corner a session, run 204e), with ``v1.2-f60``'s of section
11.12 (run 178) in parentheses. The model runs of ``make handoff-f60`` printed the same figures.

=====  ================  ================  ================
Check  SS                TT                FF
=====  ================  ================  ================
setup  +33.8 (+35.0) ps  +209.2 (+187.5)   +289.3 (+266.8)
hold   +10.4 (+4.6) ps   +2.9 (-0.7)       +1.1 (-1.2)
=====  ================  ================  ================

The SS setup figure, +33.79 ps, ends on ``u_stepper.u_dwu_predictor.interpolation_step[26]`` from
``u_stepper.u_dwu_predictor.segment_slope[2]``; the next endpoints read +35.07 to +35.22 ps. The
TT and FF setup figures end on ``u_stepper.u_fwd_out.clockgate$_202`` from ``m_axis_fwd_tready``.
The hold figures are the APB inputs: ``apb_paddr[4]`` into ``u_stepper.u_apb.req_addr[4]``, +1.07 ps
at FF, +2.88 ps at TT and +10.37 ps at SS, then ``req_addr[5]`` at +1.18 ps at FF. The path at FF is
the port's input buffer ``BUFx4_ASAP7_75t_R`` alone, 23.21 ps, into a register whose clock comes
11.98 ps after the reference pin's early arrival, with 10 ps of uncertainty. The worst ``clk``
hold at FF is +14.55 ps. The model runs no longer read a negative hold, but the APB inputs keep
1.1 ps at FF without the driving cell, so the advice of section 11.4 stands: the top drives the
APB inputs no faster than a ``BUFx2_ASAP7_75t_R`` on the port or adds hold delay. The SS setup
figure lies 6.3 ps under sign-off's +40.1 ps, which extracts afresh; the difference was not
traced. Plain OpenSTA on the hand-off files reads +35.2 ps of setup and +43.9 ps of hold at SS in
func.

The table gives each port group's worst slack on the flat netlist with the func constraints as
shipped, setup at SS and hold at FF (``scripts/clock_sinks.tcl``, run 204c), with ``v1.2-f60``'s
of section 11.12 (run 179) in parentheses. It bounds how far the block's registers may be clocked
off the register mean of section 12.3, as section 11.12 explains.

============================================  ====  ====================  ==================
Port group                                    Dir.  Setup at SS           Hold at FF
============================================  ====  ====================  ==================
``s_axis_nrm_tvalid``, ``s_axis_nrm_tdata``   in    +87.8 (+125.9) ps     +17.2 (+24.5) ps
``m_axis_fwd_tready``                         in    +42.0 (+34.4)         +27.9 (+16.6)
APB inputs (47 ports)                         in    +1,737.9 (+1,688.4)   +15.5 (+12.7)
``apb_presetn``                               in    +804.4 (+755.2)       +15.2 (+18.3)
``rst_n``                                     in    +214.0 (+187.0)       +35.0 (+31.2)
``scan_in[7:0]``                              in    +341.6 (+328.1)       +18.6 (+18.5)
``s_axis_nrm_tready``                         out   +341.5 (+372.3)       +92.7 (+83.1)
``m_axis_fwd_*`` (66 ports)                   out   +259.8 (+274.8)       +57.1 (+55.8)
APB outputs (34 ports)                        out   +1,787.3 (+1,783.8)   +60.0 (+67.1)
``scan_out[7:0]``                             out   +359.0 (+321.3)       +67.6 (+65.2)
============================================  ====  ====================  ==================

The least margins are now the hold slacks of ``apb_presetn`` (+15.2 ps) and the APB inputs
(+15.5 ps) against a late block clock at FF, and the setup slack of ``m_axis_fwd_tready``
(+42.0 ps) against an early one at SS. The normals input lost 38.1 ps of setup at SS and keeps
+87.8 ps, and 7.3 ps of hold at FF and keeps +17.2 ps.

The table bounds the ``clk`` pin's arrival against the top's registers: at most 42.0 ps earlier
at SS and at most 17.2 ps later at FF than the arrival that sets the block's register mean in
step. A top that swaps the revision in without re-balancing keeps ``v1.2-f60``'s pin arrival, so
the block's registers come 38.1 ps early at SS and 31.6 ps early at FF: ``m_axis_fwd_tready``
keeps +3.9 ps of setup at SS by this table, +37.1 ps in a one-cell top on the SS model, and the
``m_axis_fwd_*`` outputs +25.5 ps of hold at FF (integrator review H14, run 227). A delay at the
top scales otherwise over the corners than the 38.1, 34.9 and 31.6 ps; the top re-balances its
tree to the means of section 12.3 at each corner.

The models' check arcs hold the block's derates and their clock-to-output arcs none, as in
section 11.12. Run 204j (``scripts/model_arcs.tcl`` at SS, as run 180) reads the setup slack of
``s_axis_nrm_tdata[0]`` +1,162.36 ps flat with the derates and +1,162.40 ps in the model, and the
late arrival of ``m_axis_fwd_tlast`` 522.78 ps flat with the derates, 497.89 ps flat without and
498.33 ps in the model. The top therefore derates the instance's cell delays and leaves its timing
checks underated; a top that leaves the instance out of its derates reads the outputs' late
arrival 24.5 ps early and their early arrival 23.3 ps late at SS.

12.7 LEF and pins
~~~~~~~~~~~~~~~~~

The revision's LEF is ``v1.2-f60``'s but for its first line, which names the final DEF
(``611b70f18438`` in place of ``e1935996fca5``). ``scripts/lef_compare.py`` finds 0 differences
between ``v1.2-f60``'s committed LEF (commit ``f306e22``) and the revision's, each with 237 pins on
312 shapes and obstructions on 19 layers with 765 shapes (run 204a). ``scripts/lef_pins.tcl`` on
both gives the same 235 pin lines, 4 edge lines and 27 bus lines, line for line (run 204a): 102 pins
on the west edge, 34 on the notch's west edge, 32 on its south edge and 67 on the south edge, with
the spans, steps and layers of section 11.3. The outline, notch, pins, pin order, layers, supply
pins, keep-outs and the notch pins' approaches are those of sections 11.2, 11.3, 11.6 and 11.7, and
sign-off's frozen check finds 0 changes of pins, pin order and outline against ``v1.2-f60``'s final
DEF (run 202). ``make lef-reach-f60`` on the revision's LEF routed all 235 pins from a small top
with 0 violations, every wire on its pin's drawn metal (run 211).

12.8 What does not change, and open weaknesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hand-off netlist holds, among its sequential cells, 20 ``ICGx2_ASAP7_75t_SL`` (the SRAM clock
gates), 1 ``SDFHx1_ASAP7_75t_SL`` and 22 ``SDFHx1_ASAP7_75t_L`` beside the RVT flops and gates, so
flat timing, simulation and test of the netlist need the kit's SEQ libraries of all three
thresholds at each corner (``asap7sc7p5t_SEQ_RVT``, ``_LVT`` and ``_SLVT``); ``v1.2-f60``'s
netlist linked with the RVT SEQ library alone. Linked without the LVT and SLVT SEQ libraries, the
revision's netlist leaves the 20 gates and 23 scan flops as black boxes with a warning only
(integrator review H13, run 227). The kit ships Verilog models of its RVT cells only; the
project's run-time models (``tests/scan/cell_models.tcl``) rename them for the other thresholds.

For the top, the revision keeps ``v1.2-f60``'s cell name, module, die box, notch,
235 signal pins with their edges, order and layers, supply pins and M9 straps, keep-outs, budgets,
clocks, modes, crossing bounds, resets, register map, INFO value and LD_CMD write length
(sections 11.2 to 11.7 and 11.13), 8 scan chains of the same lengths and the 110 spare clusters of
15 cells. It changes the timing models, the SDC files' reference pins and means, the ``clk`` pin's
load, the register means from the pins (section 12.3) and the power (section 12.2).

* Power and IR drop are sign-off's static figures at mean power (section 12.2); no power trace,
  peak current, di/dt or power at FF or SS is given, and the kit has no current-density rules.
* The step from the load phase into the steady window grows from +27.06 to +34.54 mW at TT
  (section 12.2).
* The hand-off netlist needs the SEQ libraries of all three thresholds (this section).
* The 20 SRAM clock gates are not tested by scan, and no pattern or coverage is given (section
  12.5).
* The SRAM macros have typical-only Liberty views, which serve at all corners. The power saving of
  42.98 mW rests on the Liberty's energy per clock edge of the macros, and slack through the macros,
  the power and the IR drop are estimates.
* The state pins come 57.8 to 65.3 ps ahead of the register mean at FF on the hand-off SPEF and
  53.4 to 59.7 ps in the clock report, 3.4 ps over the specification's 50 ps floor at the worst and
  under its 75 ps aim (section 12.4).
* Loading gates 2 and 3 take their clock from the port buffer's net with 189 to 196 ps of slew at
  their clock pins, within sign-off's 320 ps; no project check holds a gate's clock input slew
  (section 12.4).
* The ``clk`` pulse-width arcs rose to 201.8 to 208.9 ps, set by loading gates 2 and 3's input
  slew and not checked by the block's flat timing; the ``apb_pclk`` minimum period at SS rose to
  834.6 ps, its path not traced (section 12.3).
* The model runs read +1.1 ps of hold at FF on ``apb_paddr[4]`` without the driving cell; the top
  must drive the APB inputs no faster than a ``BUFx2_ASAP7_75t_R`` or add hold delay (section 12.6).
* The SS model run's worst setup, +33.8 ps, lies 6.3 ps under sign-off's +40.1 ps; the difference
  was not traced (section 12.6).
* The revision's figures come from sign-off runs 202, 203 and 205 and runs 204a to 204o; no DRC,
  LVS or timing sign-off on the views themselves is given here; the reach test routed the
  revision's LEF with 0 violations (run 211, section 12.7).
* The three SPEF files keep the extraction's header, which names the place-and-route tool, and are
  not committed; the models leave out the crossing bounds (section 3.3).
* The hand-off SDC files name reference pins of the revision's netlist and serve with it alone.

13. Release 1.2.1 of the three parts
------------------------------------

``lmm_stepper`` (tag ``v1.2.1``), ``lmm_stepper_1067`` (tag ``v1.2.1-1067``) and
``lmm_stepper_f60`` (tag ``v1.2-f60.2``) are laid out anew from one RTL and one constraint file.
Ports, pins, pin order, outline, INFO value, function and host view are those of release 1.2,
``v1.2-1067`` and ``v1.2-f60.1``. This section gives what changes for the integrator; the record
"Write-accept term and scan_en hold: the three parts laid out anew" gives the runs.

13.1 Register file
~~~~~~~~~~~~~~~~~~

A write that ``apb_presetn`` or ``rst_n`` cuts acts whole or not at all, at every offset of the
reset against the access (specification, section 7.2). A CTRL write cut so either starts, pauses
or clears with its sat_pause value written, or leaves CTRL and the engine as they were. The host
still sees no completion of a cut access and writes it again.

13.2 scan_en in shift
~~~~~~~~~~~~~~~~~~~~~

``scan_en`` reaches 87 ``apb_pclk`` scan flops and 7 ``apb_pclk`` clock gates as well as the
``clk`` registers. The shift constraints, and the hand-off files ``*_shift.sdc``, give it a
minimum input delay of 0 ps on ``apb_pclk`` beside its delays on ``clk``, so its hold into both
domains is timed; its setup stays timed from ``clk``. A top that times shift flat drives
``scan_en`` with a hold margin to both clocks' register arrivals. Worst hold from ``scan_en`` into
``apb_pclk`` at FF, in the shift and flow modes (``make scan-en-hold`` and its part forms):
+28.6 ps on ``lmm_stepper`` (run 238), +156.9 ps on ``lmm_stepper_1067`` (run 240) and
+85.1 ps on ``lmm_stepper_f60`` (run 253).

13.3 Clocks
~~~~~~~~~~~

The trees are new, so the register arrivals differ from the predecessors'. The hand-off SDC
files give each clock's mean register arrival from the pin, with the driving cell, in ps;
release 1.2's figures come from its hand-off SDC, made in its own tree from its rebuilt layout
(run 260):

======================  ======  ============  =================  ========================
Part                    Corner  ``clk`` mean  ``apb_pclk`` mean  Predecessor's ``clk``
======================  ======  ============  =================  ========================
``lmm_stepper``         SS      332.1         106.5              376.3 (release 1.2)
\                       FF      201.8         58.0               216.3
``lmm_stepper_1067``    SS      348.4         138.6              not read
\                       FF      213.7         80.4
``lmm_stepper_f60``     SS      327.0         148.7              334.6 (``v1.2-f60.1``)
\                       FF      197.2         87.0               195.0
======================  ======  ============  =================  ========================

Sign-off's mean ``clk`` arrival at SS (``clock_latency``) is 337.2 ps on ``lmm_stepper``,
against release 1.2's 382.6 ps, and 349.7 ps on ``lmm_stepper_1067``, against ``v1.2-1067``'s
346.0 ps (runs 247 and 248). A top balances its tree to the new views' arrivals. The SRAM clock
pins stand ahead of the register mean at FF by 55.1 to 90.9 ps on ``lmm_stepper`` (14 pins),
57.4 to 94.8 ps on ``lmm_stepper_1067`` (14 pins) and 55.4 to 79.1 ps on ``lmm_stepper_f60`` (20
pins), against the specification's 50 ps floor (own clock reports, runs 249, 250 and 253).

13.4 Views
~~~~~~~~~~

* ``lmm_stepper`` and ``lmm_stepper_1067``: each LEF equals release 1.2's hand-off LEF, pins,
  shapes and obstructions, with 0 differences (``make lef-compare``, ``make lef-compare-1067``).
  Their models and SDC files are rebuilt from the new layouts (``make handoff``, ``make
  handoff-1067``).
* ``lmm_stepper_f60``: the committed LEF equals ``v1.2-f60.1``'s but for its header line; the
  notch pins' open approaches now hold no metal, since routing obstructions keep the block's wires
  out of them; models and SDC files are committed anew in ``views/lmm_stepper_f60``.

