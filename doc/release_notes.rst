lmm_stepper release notes
=========================

Release 1.2.1 of the three parts
--------------------------------

Releases 1.2.1 (``lmm_stepper``, tag ``v1.2.1``), 1.2.1-1067 (``lmm_stepper_1067``, tag
``v1.2.1-1067``) and f60.2 (``lmm_stepper_f60``, tag ``v1.2-f60.2``) are each part laid out
anew from one RTL and one constraint file (record "Write-accept term and scan_en hold: the three
parts laid out anew"). Outline, pins, pin order, INFO value, function and host view are those of
release 1.2, ``v1.2-1067`` and ``v1.2-f60.1``.

What differs
~~~~~~~~~~~~

- RTL: the register file's write-accept term is qualified by the core end's handshake reset. A
  write that ``apb_presetn`` or ``rst_n`` cuts acts whole or not at all: a cut CTRL write no
  longer writes sat_pause while its run, pause or clear is dropped.
- Constraints: in the shift and flow modes ``scan_en`` has a minimum input delay of 0 ps on
  ``apb_pclk`` as well, so its hold into the 87 ``apb_pclk`` scan flops and 7 ``apb_pclk`` clock
  gates is timed, repaired and signed off; the hand-off shift SDC files carry it.
- Layouts: new for all three parts; ``lmm_stepper`` takes the grade's clock tree hooks. Clock
  arrivals differ from the predecessors': ``lmm_stepper``'s mean ``clk`` register arrival from
  the pin is 332.1 ps at SS and 201.8 ps at FF, against release 1.2's 376.3 ps and 216.3 ps, so a
  top balances its tree again (integration notes, section 13.3).
- Views: the 40-forward parts' LEFs equal release 1.2's; the derivative's equals ``v1.2-f60.1``'s
  but for its header. Models and SDC files are new.
- Margins (sign-off): setup +36.6, +40.1 and +34.8 ps at SS; hold +11.5, +11.7 and +13.5 ps at
  FF; ``scan_en`` into ``apb_pclk`` at FF +28.6, +156.9 and +85.1 ps.

Known limits
~~~~~~~~~~~~

- INFO REVISION reads ``0x12`` as in release 1.2: a host cannot tell the releases apart by INFO.
- ``lmm_stepper_f60``: the state SRAM pins stand 55.4 to 61.4 ps ahead of the register mean at FF,
  over the 50 ps floor and under the 75 ps aim; loading gate 3's clock input sees 180.4 ps of slew
  at FF (limit 320 ps); mutant survivor 0 stays unproven.
- Release 1.2's and the grade's LEFs keep the notch obstruction strip.
- Macro power, IR and timing through the macros rest on typical-only views; DRC is sampled.

Power revision of lmm_stepper_f60
---------------------------------

The power revision of ``lmm_stepper_f60`` is tag ``v1.2-f60.1``. It is ``v1.2-f60``'s function,
host view, INFO, ports, outline, pins and pin order, with each of the 20 SRAM clock pins gated to
the cycles that access its port (specification, section 12; record "lmm_stepper_f60 power
revision"): run 200, ``make vt-f60`` on commit ``2b5eb50`` with the gate count check, made the
layout (final DEF sha256 ``611b70f18438``); run 205, ``signoff run signoff/lmm_stepper_f60.toml
--record``, gave SIGNOFF PASS with 30 checks; run 206, the same with ``--release`` on commit ``0568c70`` (the design files of the tag; the tag's
later commits change documents alone), passed 31 checks with the record (18 of 18) and nothing
pending. Run 211, ``make signoff-f60`` in a clean clone of the tag (commit ``0ea0138``), rebuilt
``v1.2-f60`` to ``e1935996fca5`` and the same final DEF, and passed.

What differs from v1.2-f60
~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: a kit clock gate ``ICGx2_ASAP7_75t_SL`` ahead of each SRAM clock pin, opened by that port's
  enable (loading ``clk`` by the chip enable, state ``rclk`` by the read enable, ``wclk`` by the
  write enable), test enable tied low; set by the parameter ``SRAM_CLOCK_GATES`` of
  ``lmm_stepper`` (1 in ``lmm_stepper_f60``, 0 in the 40-forward parts, whose netlists stay
  byte-identical). Each loading macro's merge and half select stand in its kept wrapper, each
  pair's select in the kept module ``lmm_ldmem_pair``.
- Power at TT in the workload's steady window: 63.99 mW, of which the macros 31.52 mW (goal at
  most 34.0 mW), against ``v1.2-f60``'s 107.03 mW and 74.50 mW; over the whole workload 39.91 mW
  against 88.17 mW. Static IR drop at the window's power VDD 0.84%, VSS 1.08%.
- Clock: each gate stands ahead of an SLVT tap buffer that drives the pin; the state row's branch
  starts on the ``clk`` port's own net, so the port drives two cells (the models' ``clk`` pin
  capacitance 4.77 fF at SS against 2.43 fF). The ``clk`` register mean from the pin is 310.2,
  227.5 and 183.4 ps at SS, TT and FF (``v1.2-f60``: 348.3, 262.4 and 215.0 ps): a top drives the
  revision's ``clk`` pin 38.1, 34.9 and 31.6 ps later to keep its registers in step (hand-off
  notes, section 12.3). SRAM pins 53.4 to 75.5 ps ahead of the registers' mean at FF, rise slew
  26.1 to 27.7 ps at TT.
- Scan: the SRAM clocks stay off in shift; chains, lengths and ports unchanged.
- Margins: setup +40.1 ps at SS, hold +13.5 ps at FF; shift setup +3,738.6 ps.
- Layout: the same L; 56,696 cells after synthesis and 66,939 placed; SLVT 2.0%, RVT 89.6%;
  the loading channels' global route with no edge over the derated capacity (mouths 191 and 305
  nets).
- Views: the LEF equals ``v1.2-f60``'s but for its header line; new timing models and SDC files,
  committed in ``views/lmm_stepper_f60``.

Known limits of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The state pins' advance at FF, 53.4 to 59.7 ps, meets the 50 ps floor but not the 75 ps aim.
- Loading gates 2 and 3 see 188.2 ps of slew at their clock inputs at SS (limit 320 ps).
- Mutant survivor 0 stays unproven.
- Macro power, IR and timing through the macros rest on typical-only views; DRC is sampled:
  seeds 0 to 4 judged 273 distinct windows with layout of the die's 630 (runs 206 to 210).

Long-tenor derivative lmm_stepper_f60
-------------------------------------

The long-tenor derivative ``lmm_stepper_f60`` is tag ``v1.2-f60``. It is release 1.2's function
with up to 60 forwards and 2,048 loading rows, at 937.5 MHz with the 937.5 MHz part's budgets,
modes, corners, layers, IR and Vt bars, on a larger L die with the same edges and pin order
(record "lmm_stepper_f60 closure and release"): run 159, ``make vt-f60`` on commit ``7894fdc``,
made the layout (final DEF sha256 ``e1935996fca5``); run 172, ``signoff run
signoff/lmm_stepper_f60.toml --record`` in the project's folder, gave SIGNOFF PASS with 29 checks;
run 174, the same with ``--release`` on commit ``1cbe706`` (the design files of the tag; the tag's
later commits change documents alone), passed 30 checks with the record and nothing pending. Run
188, ``make signoff-f60`` in a clean clone of the tag (commit ``f306e22``), made the same final DEF
and passed.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function: NUM_FWD 1 to 60 (``N = 0`` and 61 to 63 refused), LD_INDEX ``[10:0]`` over 2,048
  rows, X0[0..59] at ``0x100 + 4i``, INFO ``0x123C2004``; an LD_CMD write is a read-modify-write
  of a 256-bit word and completes in 4 to 9 ``apb_pclk`` cycles (interface specification,
  section 5). Every other register, field, beat and port is release 1.2's.
- RTL: ``lmm_stepper`` with ``MAX_FORWARDS`` = 60 as ``u_stepper`` of the top ``lmm_stepper_f60``;
  four ``fakeram7_256x256`` loading macros and eight ``fakeregfile_128x64`` state macros; the RTL
  is frozen at ``8aa1390``. Release 1.2's and the grade's netlists stay byte-identical.
- Layout: the 346.68 x 173.34 um L (60,093.5 um2, the outline goal), 55,979 cells after synthesis
  and 66,365 placed (release 1.2: 53,156 and 63,947); SLVT 2.3%, LVT 8.4%, RVT 89.3%.
- Clock: a root buffer at the ``clk`` port and a buffered branch from it to the state row;
  sign-off's registers' mean arrival 366.0 ps at SS and 224.8 ps at FF with the port's driving
  cell; measured from the ``clk`` pin 348.3 ps at SS (release 1.2: 292.7 ps). A chip top level
  balances its tree again (hand-off notes, section 11).
- Grid: the grade's strap widths (M5 0.216 um, M8 1.6 um); IR drop VDD 1.60%, VSS 2.06%
  (release 1.2: 2.44% and 2.67%).
- Margins on run 174: setup +38.0 ps at SS, hold +11.9 ps at FF; power 88.17 mW at TT on the
  sustained workload (release 1.2: 61.95 mW), macros 74.44 mW of it.
- Spare cells: release 1.1's clusters, 110 of them, every spare flop on an ungated leaf of
  ``clk``.
- Hand-off views named ``lmm_stepper_f60*`` with the cell ``lmm_stepper_f60``; the LEF gives the
  notch pins clear approaches to their edge, which release 1.2's LEF does not, and the views begin
  with a line naming the layout's digest. The LEF, the three models and the two SDC files are
  committed in ``views/lmm_stepper_f60``.

Known limits of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- The global route ends with 14 gcell edges over the derated capacity at the loading channels,
  each with free tracks; detailed route is clean.
- Two mutants survive unproven (record "lmm_stepper_f60 mutant survivors").
- Macro power, IR and timing through the macros rest on typical-only views.
- DRC is sampled: seeds 0 to 4 judged 274 distinct windows with layout of the die's 630 (runs
  174 and 183 to 186).

Speed grade lmm_stepper_1067
----------------------------

The speed grade ``lmm_stepper_1067`` is commit ``6fa9106`` (tag ``v1.2-1067``). It is release 1.2's function at
1,066.7 MHz (937.5 ps), the DFI clock of LPDDR5X-8533 channels, on release 1.2's outline, pins
and pin order, as a new layout (record "Speed grade lmm_stepper_1067"): run 77, ``make
vt-1067``, made the layout; run 78, ``signoff run signoff/lmm_stepper_1067.toml --record`` in
the project's folder, gave SIGNOFF PASS with 29 checks, ``frozen`` against release 1.2's final DEF
among them. Run 82, the same with ``--release`` on commit ``6fa9106``, passed 30 checks with the
record; run 83, ``make signoff-1067`` in a clean clone of that commit, rebuilt releases 1.0, 1.1
and 1.2 to their digests, made the same final DEF (sha256 ``c8b43d52fd23``) and passed.

What differs from release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- Function and registers: none. The RTL is release 1.2's (commit ``583f413``); INFO REVISION
  reads ``0x12``. The bench passes 14 of 14 items at 937.5 ps, one update per cycle.
- Core clock 1,066.7 MHz (937.5 ps); the port budgets keep their picoseconds (430, 530 and
  1,800 ps); the reset and scan pins take 375 ps in the functional mode.
- Layout: synthesis at 937.5 ps (55,434 cells, release 1.2: 53,156), a new placement, tree,
  route, repair and Vt recovery; 64,177 placed cells (release 1.2: 63,947).
- Vt mix: SLVT 2.6%, LVT 11.6%, RVT 85.8% of cells (release 1.2: 2.4%, 8.5%, 89.1%).
- Grid: M5 straps 0.216 um and M8 straps 1.6 um (release 1.2: 0.120 um and 0.8 um); M6, M9 and
  the bumps unchanged. IR drop VDD 1.59%, VSS 1.84% (release 1.2: 2.44% and 2.67%).
- Clock: a BUFx12f at the ``clk`` port; the registers' mean arrival is 346.0 ps at SS and 214.2 ps
  at FF (release 1.2: 382.6 ps and 220.5 ps). A chip top level balances its tree again.
- Spare cells: release 1.1's 89 clusters, inserted before the tree, every spare flop on an
  ungated leaf of ``clk``.
- Margins on run 78: setup +39.2 ps at SS, hold +12.6 ps at FF; power 70.16 mW at TT on the
  sustained workload (release 1.2: 61.95 mW), leakage 1.19 mW within it.
- Hand-off views named ``lmm_stepper_1067*`` with the cell ``lmm_stepper``; the LEF equals
  release 1.2's (``make lef-compare-1067``).
- The macro power at full rate is the limits' 1.83 mW and 1.37 mW, the 937.5 MHz part's scaled
  with the access rate.

Release 1.2's record: its frozen check now also holds V0 (run 54); M1 is not held, since 39 new
V1 vias land on it (run 53).

Release 1.2
-----------

Release 1.2 is commit ``8ecbac8`` (tag ``v1.2``). It adds CTRL bit 2, ``sat_pause``, and INFO ``[31:24]``,
REVISION ``0x12``, by a metal-only ECO on release 1.1's final layout (record "Metal-only ECO of
release 1.2"): the layout is run 48, ``make metal-eco``; run 50, ``signoff run
signoff/lmm_stepper.toml --record`` in the project's folder, gave SIGNOFF PASS with 29 checks,
``frozen`` against release 1.1's final DEF among them. Run 51, the same with ``--release`` on
commit ``8ecbac8``, passed 30 checks with the record; run 52, ``make signoff`` in a clean clone
of that commit, rebuilt releases 1.0 and 1.1 to their digests and made the same final DEF
(sha256 ``ef0d3d9345fb``), and passed.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

- Function: CTRL bit 2, ``sat_pause``, read-write, reset 0, written by every served CTRL write.
  While it is 1, a clamp at a narrowing point while the engine runs acts as a pause request;
  the engine leaves running one cycle after the clamped value is registered, and STATUS reads
  paused with saturated (interface specification, section 3.2). With ``sat_pause`` at 0 the
  block behaves as release 1.1.
- INFO ``[31:24]``, REVISION, reads ``0x12``. Releases 1.0 and 1.1 read 0 there.
- RTL: one register (``u_regs.sat_pause``), the pause request of the RUNNING state widened to
  ``cmd_pause | (sat_pause & any clamp pulse)``, CTRL read bit 2 and INFO bits 25 and 28.
- Layout: 18 spare gates and one spare flop of release 1.1 take the logic; no cell added,
  removed, moved or resized; fillers unchanged. The 41 nets whose pins change are routed anew at
  or under M5; every other net keeps release 1.1's wires.
- Masks that change: M2, M3, M4, M5, M6, M7 and V1, V2, V3, V4, V5, V6 (12 of 47 GDS layers,
  ``make gds-compare`` on run 48). M1, V0 and every front-end, implant and Vt layer, V7, M8, V8
  and M9 are the same as release 1.1's. A re-spin orders these twelve masks. Merged polygons
  found in one release's GDS only:

  ======  ============  ============
  Layer   1.1 only      1.2 only
  ======  ============  ============
  M2      91            129
  V1      62            81
  V2      124           243
  M3      74            196
  V3      63            176
  M4      45            139
  V4      35            117
  M5      27            57
  V5      20            0
  M6      22            0
  V6      25            0
  M7      12            0
  ======  ============  ============

- Margins on run 50: setup +36.3 ps at SS (release 1.1: +36.7 ps), hold +11.9 ps at FF, IR
  2.67% on the worse rail, power 61.95 mW at TT. The worst setup path is not patched; its input
  budget's reference moves 0.7 ps with the mean clock arrival.
- Hand-off views rebuilt from the new layout; the LEF is the same as release 1.1's (``make
  lef-compare`` against release 1.1's LEF rebuilt from its commit).
- Release 1.1's records now reconcile the 764 swaps of its ECO with sign-off's 759 resized cells:
  5 cells were swapped twice, RVT to LVT to SLVT.

Release 1.1
-----------

Release 1.1 is commit ``93fd601`` (tag ``v1.1``). It adds the saturation status to
release 1.0 by a functional ECO on release 1.0's signed-off layout, with spare-cell clusters
for the next change, and a hand-off whose SDC files read without the sign-off command.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

- Function: SAT_POINTS at ``0x040`` (read-only), bit 0 for N1, 1 for N4, 2 for N5, 3 for N6,
  4 for N9, 5 for N10; STATUS bit 5 ``saturated``. A bit is set one cycle after the clamped
  value is registered, 2 (N10) to 23 (N1) cycles before the forward's beat is valid at the
  output port with the output FIFO empty; bits clear on a start request, on clear once it takes
  effect and on ``rst_n`` (interface specification, section 3). A write to ``0x040`` ends with
  PSLVERR; a read no longer does.
- RTL: 12 new registers (one pulse register at each point, SAT_POINTS in the scheduler); the
  RTL freeze was lifted for this change and is declared again at commit ``6480c6d``.
- Layout: release 1.0's final database with every start cell in its place (sign-off ``frozen``:
  placement, pins, pin order and outline kept). The ECO adds 165 cells of logic, 138 hold
  buffers and 1,335 spare cells, removes 64 gates and sets 759 start cells on touched paths a
  threshold flavour faster in place (764 swaps, 5 cells twice) (record "Functional ECO of release 1.1").
- Scan: the 12 new registers stand on chains 1 to 4 (chain lengths 87, 2,263, 2,264, 2,269,
  2,264, 2,262, 2,262, 2,259 flops).
- Spare cells: 89 clusters of 15 cells (NAND2, NOR2, INV, BUF, AOI21, OAI21, XOR2, a MUX2 of
  AO22 and INV, a scan flop and a tie cell), 140.14 um2, 1.31% of the standard-cell area; every
  register within 16.63 um of one. The spare flops are clocked from leaves of ``clk`` and stand
  on no chain.
- Hand-off: the SDC of each mode holds the layout's reference pins in place of the sign-off's
  procedures, and a check reads each in plain OpenSTA without the sign-off command. The 4.8 ps
  by which the SS model reads less setup than the flow is traced to a switching term of the
  place-and-route tool on one gate (integration notes, section 6).
- Build: ``make signoff`` rebuilds release 1.0 from its commit, checks its final DEF's digest
  and runs the ECO on it. Release 1.0 stays buildable from commit ``6b1083b``.

Figures
~~~~~~~

Each figure comes from the whole sign-off of the release layout in the project's folder (run
42, ``signoff run signoff/lmm_stepper.toml --record``) unless another run is named.

======================================  ==================================================
Figure                                  Value
======================================  ==================================================
Core clock                              937.5 MHz (1,066.7 ps)
Setup slack, func, SS, TT, FF           +36.7 ps, +183.0 ps, +265.4 ps
Hold slack, func, FF, SS, TT            +11.9 ps, +29.8 ps, +20.5 ps
Setup and hold slack, shift             +5,395.1 ps at SS, +11.9 ps at FF
Vt mix                                  SLVT 2.4%, LVT 8.5%, RVT 89.1% of 63,947 cells
                                        (run 41, own Vt report)
Frozen layout                           1,638 cells added, 64 removed, 0 moved, 759
                                        resized, 1,086 nets rerouted
Power, TT, sustained workload           62.0 mW: macros 48.9 mW, clock 5.6 mW,
                                        registers 5.3 mW, logic 2.2 mW; leakage
                                        1.2 mW
Static IR drop                          VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV)
Wire                                    380,250 um on M2 to M7, 592,545 vias
DRC, LVS                                0 markers in judged rules, 0 router
                                        markers; LVS 7 of 7, 0 opens, 0 shorts
Equivalence                             15,930 of 15,930 registers proved against
                                        the resynthesized RTL
======================================  ==================================================

Runs
~~~~

- Run 41: ``make func-vt`` on commit ``a274414``, the layout of the release (record "Functional
  ECO of release 1.1").
- Run 42: ``signoff run signoff/lmm_stepper.toml --record`` in the project's folder: SIGNOFF
  PASS, 29 checks passed with frozen, the lock and the outline goal, 1,964 s.
- Run 43: ``signoff run signoff/lmm_stepper.toml --release`` in the project's folder on commit
  ``93fd601``: SIGNOFF PASS, 30 checks passed, frozen and the record among them, 2,019 s.
- Run 44: ``make signoff`` from nothing in a clean clone of the release commit with an empty home
  folder: release 1.0 rebuilt to its digest, the same final DEF (``27fac066cb74``), SIGNOFF PASS
  with the record within bounds, every own check passed, 2,511 s.
- Run 38: ``make reference``, the same RTL through the flow from scratch, for comparison only.

Known limits
~~~~~~~~~~~~

- The limits of release 1.0 below stand, but for the hand-off SDC, which now stands alone.
- The patch matches nets by random simulation; sign-off's ``equiv`` proves the result. Two
  earlier ECO layouts (runs 37 and 40) failed that proof on 3 and 5 registers.
- 759 start cells (764 swaps; sign-off's frozen cells_resized 759) went to a faster flavour to
  win back the setup that the new loads and wires took; the Vt mix stays within its bars (SLVT 2.4%, RVT 89.1%, own Vt report, run 41).
- 78 of the 89 spare flops stand on gated clock leaves; a change that needs a free-running flop
  there moves its clock pin to an ungated leaf, in metal.
- The flow from scratch needs 54.01% of the locked outline's core for the new netlist; its
  outline check stands at 54.1%.

Release 1.0
-----------

Release 1.0 is commit ``6b1083b`` (tag ``v1.0``). It holds the block signed off on its locked
outline, after closure and the Vt recovery, with the hand-off views and notes for the chip's
top level.

1. Contents
~~~~~~~~~~~

- RTL of ``lmm_stepper`` at K = 4 factors, frozen at commit ``b972227``, with its testbench, the
  bit-exact C model and the four-state reset check.
- Constraints of the functional and the shift mode, and of the flow.
- Synthesis, scan, floorplan, power grid, placement, clock tree, routing, ECO and Vt recovery
  scripts, run by ``make signoff`` from the RTL to the GDS.
- Hand-off views, made by ``make signoff`` or ``make handoff`` from the signed-off layout: GDS,
  abstract LEF of the L with VDD and VSS pins on the M9 straps, netlist, SPEF at SS, TT and FF,
  Liberty timing models at SS, TT and FF, and the SDC of each mode (record "Hand-off views").
- Integration notes: the document "lmm_stepper integration notes".
- Sign-off configuration, the specification's locked limits and the record of the release's
  figures (``runs/signoff.csv``, written by the sign-off's ``--record``).

2. Layout
~~~~~~~~~

- Die: an L in a 293.76 x 146.88 um box, its 146.88 x 73.44 um north-east quarter notched;
  43,147.5 um2 of box, within the locked goal of 43,140 to 43,150 um2.
- Cells: 62,373 standard cells with a timing view, 15,918 of them scan flip-flops; 9 SRAM
  macros (4 of 256 x 128, 5 of 128 x 64).
- Flow: floorplan repair under the flow's cell set (no ``xp`` cell in the layout), scan chains
  ordered along the clock tree's leaves, hold repaired to 15 ps before routing, an ECO that
  changed no cell, and a Vt recovery that swapped 9,636 cells to slower flavours of the same
  footprint (run 29; records "Closure on the locked outline" and "Vt recovery on the routed
  database").
- Final DEF sha256 ``136f5fde14bd``; GDS sha256 ``39a0a481d20b`` (run 29).

3. Figures
~~~~~~~~~~

Each figure comes from the sign-off of the release layout in the project's folder (run 30,
``signoff run signoff/lmm_stepper.toml --record``) unless another run is named. The macros have
typical-only timing views and a power figure of the specification's, so slack through them,
power and IR drop are estimates.

======================================  ==================================================
Figure                                  Value
======================================  ==================================================
Core clock                              937.5 MHz (1,066.7 ps)
Setup slack, func, SS, TT, FF           +36.5 ps, +183.0 ps, +265.1 ps
Hold slack, func, FF, SS, TT            +11.6 ps, +27.0 ps, +20.5 ps
Setup and hold slack, shift             +5,394.7 ps at SS, +11.6 ps at FF
Vt mix                                  SLVT 1.9%, LVT 8.5%, RVT 89.6% of 62,373 cells
                                        (run 29, own Vt report)
Clock gating                            97.8% of 15,918 registers behind 1,325 gates
Hold cells                              2,420; 1,122 on scan inputs, 0 on SRAM inputs
Power, TT, sustained workload           61.9 mW: macros 48.9 mW (36.5 mW of
                                        Liberty, 12.4 mW of the specification),
                                        clock 5.5 mW, registers 5.3 mW, logic
                                        2.2 mW; leakage 1.2 mW
Static IR drop                          VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV)
Wire                                    376,536 um on M2 to M7, 585,107 vias
DRC, LVS                                0 markers in judged rules, 0 router
                                        markers; LVS 7 of 7, 0 opens, 0 shorts
======================================  ==================================================

4. Runs
~~~~~~~

- Run 29: ``make vt`` on commit ``d68b048``, the layout of the release.
- Run 30: ``signoff run signoff/lmm_stepper.toml --record`` in the project's folder: SIGNOFF PASS, 28 checks passed with the lock and the outline goal, 55 min 49 s.
- Run 31: ``signoff run signoff/lmm_stepper.toml --release`` in the project's folder: SIGNOFF PASS, 29 checks passed, nothing open, figures within the record, 53 min 9 s.
- Run 32: ``make signoff`` from a clean clone of the release commit with an empty home folder:
  the same final DEF, SIGNOFF PASS with 28 checks and the record within bounds, every own check
  passed, 70 min 6 s.

5. Known limits
~~~~~~~~~~~~~~~

- The SRAM macros have typical-only timing views, and their power is the specification's
  figure added to their Liberty power; slack through them, power and IR drop are estimates.
- The sign-off's IR analysis carries the macros' Liberty power and the specification's 12.4 mW
  together, more macro current than the specification assumes.
- The DRC deck runs on a sample of the die's windows (90 of 450 windows).
- Sign-off's RTL comparison rests some compare points on random cycles (880 of 49,141 points on 20,000 random cycles); eqcheck proves
  the synthesized and the placed netlist equal to the RTL.
- The timing models leave out the crossing bounds between ``clk`` and ``apb_pclk``; the
  integration notes give them as constraints for the top.
- The LEF and the timing models have not been tried at a chip's top level.
- The global route ends with 14 gcell edges over the derated capacity by one track each, all
  with free tracks, on M6 over the state macros; the detailed route has no marker.
- The cell count lies 8.9% over the planned 50,000 (54,431 after synthesis).
- The scan flush test checks function only; no test patterns or fault coverage are part of the
  release.
