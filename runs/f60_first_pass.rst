lmm_stepper_f60 first full pass
===============================

The long-tenor derivative ``lmm_stepper_f60`` went from its trial netlist to a routed, Vt-recovered
GDS in the flow variants ``f60``, ``f60_eco`` and ``f60_vt`` (``make vt-f60``, work folder
``build/flow_f60``, 8 threads). Runs 90 to 108 made it; the floorplan document's section 11 gives
the floorplan and the figures of the final layout. The partial sign-off runs below each had their own
``--out``; section 5 gives the whole sign-off.

1. Shakedown and trial
----------------------

Run 90 took the flow of commit ``b5b8a53`` from the floorplan to the Vt recovery on a netlist of
the RTL as it stood before its first commit (55,988 cells), in a work folder of its own. It found
two faults of the flow, both fixed before the trial.

* The first loading macro's SRAM tap hung on the clk port's own net. The port then drove 30.5 fF
  ahead of the root buffer, 243 ps of slew and 91 ps at SS, and the registers' clock arrived at
  587 ps at SS on the sampled path. ``flow/repair_f60.tcl`` keeps the taps off a net that a port
  drives; the sampled path's clock then arrived at 441 ps.
* The tree's depth counts into the scan_en port's budget, and the apb_pclk registers' scan
  enables have a crossing bound without clock latency: the tree stage's repair ended at -127.3 ps
  on ``u_reset.u_apb_sync.stage_first[1]/SE``. Neither sign-off mode times that path at the core
  period, so the derivative's flow mode leaves setup from scan_en to the shift mode, as the grade's
  does (``sdc_part f60``, released parts unchanged).

Run 91 is the trial: ``make synth-f60`` at 1,066.7 ps on RTL ``dc70890`` (55,965 cells, 16,470
registers, 1,365 clock gates, against the planned 57,000 cells), the outline by the sizing rule at
54% (346.68 x 173.34 um, 53.96% of the core, frozen in ``flow/config_f60.mk``), floorplan and global
placement with scan flops and clock gates. Timing at SS with ideal clocks, 5% OCV and 32 ps of
uncertainty (``make report-place-f60`` and ``scripts/place_classes.tcl``)::

    worst slack max -42.0
    tns max -284.9
    in u_update_corrector                                     -42.0       521        15
    in u_dwu_corrector                                        -18.1       115         3
    in u_update_predictor                                      -8.0       521         3
    travel: u_dwu_predictor to u_drift_predictor                1.0       222         0
    from loading macro pins                                   357.4
    to loading macro pins                                     202.0
    from state macro pins                                     454.5
    to state macro pins                                       262.4

Every failing class lies inside a unit, in the multipliers' partial products and the drift-weight
interpolation, and the worst misses by 3.9% of the period, within the 5% at which the RTL would
take a change. Travel to and from the eight state macros and the four loading macros keeps over
200 ps, so the derivative needs no travel stage. On RTL ``8aa1390`` (each loading macro selects its
own half, review finding R6-3) the same placement step gave -5.7 ps and -5.7 ps (run 99's and run
104's placement).

2. First full pass and sign-off's checks
----------------------------------------

Run 92 is ``make vt-f60`` on commit ``e94dddb``, with the hold margins of the record "Hold, flow
against sign-off, lmm_stepper_1067" (13 ps routed, 18 ps at the tree and global route), 4 min 33 s:
global route with 95 gcell edges over the derated capacity by 99 tracks, each with free tracks,
detailed route with 0 violations, setup +35.09 ps at SS and hold +13.03 ps at FF after the Vt
recovery, SLVT 2.5% and RVT 88.5% of 66,272 cells. Run 93 (``--only power,ir``) read 88.07 mW at TT
and 1.61% and 2.13% of drop, run 94 (``--only slack,electrical``) setup +36.7 ps and hold +12.4 ps,
both passing, and run 95 (``--early`` on the placed DEF) passed sdc, constrained, exceptions and
placement. Run 96 is ``make vt-1067`` in the same tree after the changes to the constraints, the
flow's makefile and the report scripts: the grade's final DEF keeps its digest ``c8b43d52fd23``.

Run 97 repeated the pass on RTL ``8aa1390`` (55,991 cells). The clock report failed five state
macro clock pins 34.0 to 35.4 ps ahead of the registers' mean at FF, against the 50 ps floor of the
floorplan document's section 6. The tap trials that followed did not mend it:

====  ==========================================================  ==================================
Run   Taps                                                        Result
====  ==========================================================  ==================================
97    937.5 MHz part's: 65 ps target, 8 nodes tried               5 pins 34.0 to 35.4 ps at FF
98    32 nodes tried; a 90 ps target for all macros               loading macros 154 ps ahead at FF
99    loading at 65 ps, state at 110 ps on BUFx12f taps           50.7 to 84.4 ps, clock report PASS
100   sign-off of run 99                                          FAIL electrical, see below
103   nodes within 80 um, then 150 um, of the pin                 state taps 8 to 58 ps, later still
104   937.5 MHz part's taps                                       5 pins 34.2 to 35.7 ps at FF
108   one BUFx12f branch driving all 16 state macro clock pins    pins' mean 80.9 ps after the
                                                                  registers' at FF
====  ==========================================================  ==================================

Run 100 (``--only slack,electrical`` on run 99) failed on two counts::

    fail slew/func/SS: 15 pins over; worst sram_clock_tap_15/A 0.4525 ns (at most 0.32)
    fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n

Run 99's state taps had reached their advance by hanging on the root buffer's net at the west edge,
which then ran some 300 um across the die, so the later targets were dropped. Its rst_n fault came
from placement: the timing-driven rebuffering removed the port buffer and left rst_n driving an
inverter and the apb_pclk reset synchronizer's D pin. ``flow/repair_f60.tcl`` now gives every data
input that drives anything but one buffer a buffer of its own after the tree (rst_n and six APB
inputs in run 104) and keeps the input ports' nets from the repairs.

Run 104 is ``make vt-f60`` on commit ``476b0e0``, the final layout (DEF sha256 ``587960fbec10``).
Run 105 (``--only slack,electrical``) and run 106 (``--only power,ir``) on it::

    PASS  electrical   13 of 13 items passed, 313 s
    PASS  slack        36 of 36 items passed, 315 s
    figures: period_ns=1.0667 setup_slack_ns=0.040545 hold_slack_ns=0.015199
    ir drop/VDD 1.5997 % (at most 3), 11.2 mV at u_stepper.u_state.gen_macro[3].u_ram.u_macro
    ir drop/VSS 2.1737 % (at most 3), 15.2 mV at sram_clock_tap_16 (265.14, 79.38)
    figures: power_mw=88.238

The table gives the passes before and after.

========================================  ====================  ====================  ====================
Figure                                    Run 92                Run 99                Run 104
========================================  ====================  ====================  ====================
RTL                                       dc70890               8aa1390               8aa1390
Setup, flow, SS                           +35.09 ps             +35.03 ps             +35.00 ps
Hold, flow, FF                            +13.03 ps             +15.19 ps             +16.23 ps
Setup, sign-off, SS                       +36.7 ps              +40.9 ps              +40.5 ps
Hold, sign-off, FF                        +12.4 ps              +14.0 ps              +15.2 ps
Electrical, sign-off                      PASS                  FAIL (slew, rst_n)    PASS
Power at TT                               88.07 mW              88.40 mW              88.24 mW
IR, VDD and VSS                           1.61%, 2.13%          1.61%, 2.68%          1.60%, 2.17%
SRAM clocks ahead at FF                   41.1 to 135.4 ps      50.7 to 84.4 ps       34.2 to 112.1 ps
                                          (tree stage)
Hold cells on SRAM inputs                 not read              3                     0
Global route, edges over derated          95 by 99 tracks       119 by 125 tracks     92 by 95 tracks
Standard cells                            66,272                66,161                66,594
SLVT, RVT                                 2.5%, 88.5%           1.7%, 89.8%           2.2%, 89.4%
========================================  ====================  ====================  ====================

Sign-off's worst setup paths at SS on run 104 are the factor multipliers, +40.5 ps
(``u_update_corrector.gen_factor[3].operand[14]`` to its ``partial_high[18]``), and the output
stream's ready into the output unit's clock gates, +42.2 ps; hold at FF binds on scan links and
pass-through registers at +15.2 to +15.5 ps (``scripts/path_classes.py --prefix u_stepper.``).
No class fails.

3. Checks and continuous integration
------------------------------------

On run 104's layout the derivative's own reports pass: Vt mix (SLVT 2.2%, RVT 89.4%), clock gating
(97.0% of 16,577 registers behind a gate), hold cells (2,891, 0 on SRAM inputs, 1,494 on scan
inputs), the layout check on the placement (16 of 16). The clock report fails its SRAM advance
floor on the five pins above. Run 102 is ``make eqcheck-f60`` on the synthesized netlist of RTL
``dc70890``: EQUIVALENT, the 12 macros compared at their pins, 23 s.

Run 107 ran the derivative's CI steps in a clean clone of commit ``0ab8c01`` with an empty build
folder, one make target a step as ``scripts/run_checks.sh`` runs them, with the 937.5 MHz part's
``check-place`` after them to show the changed layout check still passing there::

    synth-f60        pass     8 s
    eqcheck-f60      pass    19 s
    check-place-f60  pass   159 s
    early-f60        pass   145 s
    check-place      pass   138 s

The four steps add 331 s to CI.

Runs 112 and 113 are the project's scan flush test and four-state reset check on run 104's final
layout, with the benches' device set to ``lmm_stepper_f60`` and its twelve macros (``make
scan-flush-f60``, ``make xcheck-f60``). Run 112 traces 16,470 of 16,470 flops on the 8 chains in the
final DEF's netlist, in the order of the stitch report, with 107 spare flops on none; chain 0
(``apb_pclk``) holds 87 flops, chains 1 to 6 2,341 each and chain 7 2,337, every chain inverting
through an odd count of flops and no inverter. All 8 chains flush in 4,707 shifts at 100 MHz, and
the 4 loading and 8 state macros keep every word with their enables held off at each shift edge:
PASS. Run 113 passes on the design file's RTL and on the final netlist, 1,424 samples each with no
unknown output, a refused STATUS read in the window after reset and ``0x00000004`` (idle) after
it; on the final netlist ``scan_out`` is left out, since it shows each chain's last flop, which
has no reset. Both checks fail on bad inputs: two flops of chain 3 swapped, loading macro 0's
enables on ``scan_en`` (18 of 256 words changed), the macro count of ``lmm_stepper``, ``scan_out``
checked on the stitched netlist (1,424 faults) and the output valid register's D on a data input.

4. What failed or went unchecked
--------------------------------

* The clock report's 50 ps floor on the SRAM clock advance at FF fails on five state macro pins
  (34.2 to 35.7 ps). A single branch buffer for the row's 16 pins (run 108, tree stage in a work
  folder of its own) found no node early enough within 16 tried, and its pins came 285.8 ps at FF
  against a 124.9 ps target. The planned fix is a branch for the state row buffered along the arm
  from an upper node of the tree, built with the tree (a clock net of its own for the tree
  builder) rather than hung on it afterwards.
* The scan flush test and the reset check run on the final layout by hand (runs 112 and 113),
  not in continuous integration, which builds no layout of the derivative, and not in a whole
  sign-off.
* The reset check on the final netlist leaves ``scan_out`` out: after the stitch it shows each
  chain's last flop, a register without reset (interface specification, section 1, note 1).
* The derivative's placed netlist was not proven against the RTL: there is no ``eqcheck-place``
  of the derivative. ``eqcheck-f60`` proves the synthesized netlist (run 102 on RTL ``dc70890``,
  run 107 on ``8aa1390``).
* Power and drop rest on the macros' typical-only views and are estimates (runs 120 and 121,
  section 5).
* Release 1.2's thinner grid was not tried on the derivative.

5. Whole sign-off
-----------------

Run 120 is ``signoff run signoff/lmm_stepper_f60.toml -j 4`` in the project's folder on commit
``f3ca8ea``, on run 104's layout rebuilt there by ``make vt-f60`` (the same DEF, sha256
``587960fbec10``), 40 min 32 s. Every check ran, and one failed::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lmm_stepper_f60: run once with --record, and commit it
    SIGNOFF FAIL lmm_stepper_f60 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative had no row in ``runs/signoff.csv``. Run 121 is the same command with ``--record``
on commit ``050a964`` (the bench's last cases added, RTL and layout unchanged), 40 min 15 s::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: survivor 0 (all): rtl/lmm_regs.sv:297: the value after 'window_busy <= 1'b0;' stuck at 1, in the logic of u_stepper.u_regs.window_busy
            note: survivor 29 (all): rtl/lmm_carry.sv:31: u_stepper.u_carry_drift_c.gen_stage[2].valid stuck at 1
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
            drop/VDD 1.5997 % (at most 3), 11.2 mV at u_stepper.u_state.gen_macro[3].u_ram.u_macro (221.908, 64.464)
            drop/VSS 2.1737 % (at most 3), 15.2 mV at sram_clock_tap_16 (265.14, 79.38)
    PASS  drc          3 of 3 items passed
            note: the deck ran on 126 of the die's 630 windows; --seed draws others
    SIGNOFF PASS lmm_stepper_f60: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures are the rows ``lmm_stepper_f60`` of ``runs/signoff.csv``. The table gives them
against release 1.2's whole sign-off (run 50).

==================================  ==========================  ==========================
Figure                              lmm_stepper_f60, run 121    release 1.2, run 50
==================================  ==========================  ==========================
Setup at SS, func                   +40.5 ps                    +36.3 ps
Setup at TT and FF                  +186.3 ps, +268.0 ps        not listed here
Hold at FF, func and shift          +15.2 ps                    +11.9 ps
Setup at SS, shift                  +4,200.6 ps                 not listed here
Mean clk arrival at SS and FF       383.2 ps, 241.6 ps          382.6 ps, 220.5 ps
Clock skew                          26.2 ps                     not listed here
Static IR drop, VDD and VSS         1.60%, 2.17%                2.44%, 2.67%
Power at TT, workload               88.24 mW                    61.95 mW
Macros, clock, registers, logic     74.44, 6.08, 5.39, 2.32 mW  not listed here
Leakage                             1.58 mW                     not listed here
Cells after synthesis               55,979                      53,156
Cells placed                        66,594                      63,947
Wire, M2 to M7                      519,386 um                  not listed here
Die box                             346.68 x 173.34 um          293.76 x 146.88 um
Coverage, lines and branches        661 of 661, 333 of 333      645 of 645, 319 of 319
Mutants                             28 of 30, 20 of 20          30 of 30, 20 of 20
==================================  ==========================  ==========================

The ten worst setup endpoints at SS are the factor multipliers (+40.5 to +42.3 ps) and one
clock-gate enable from ``m_axis_fwd_tready`` (+42.2 ps); the ten worst hold endpoints at FF are
scan links, pass-through registers of the drift-weight carry and one APB input (+15.2 to +16.5
ps), from ``scripts/path_classes.py --list 10 --prefix u_stepper.``::

    1     +40.5  factor_multipliers     u_update_corrector.gen_factor[3].operand[14]$_DFFE_PP_/QN -> u_update_corrector.gen_factor[3].partial_high[18]$_DFFE_PP_/D
    8     +42.2  ready_gates            m_axis_fwd_tready -> u_fwd_out.clockgate$_195/ENA
    1     +15.2  scan_inputs            u_drift_predictor.gen_factor[0].product[35]$_DFFE_PP_/QN -> u_carry_weight_p.gen_stage[4].data[13]$_DFFE_PP_/SI
    2     +15.4  input_ports            apb_paddr[8] -> u_apb.req_addr[8]$_DFFE_PP_/D

Sign-off passes, but the derivative is not signed off. The project's clock report fails its SRAM
advance floor on five state macro clock pins (section 4; ``signoff/pending`` row
``f60_clock_report``), the two surviving mutants are answered by reasoning alone, and the
outline goal is not yet among the derivative's limits. The violations by class are:

* SRAM clock advance (own check): five pins 34.2 to 35.7 ps ahead at FF against 50 ps. Cause: no
  node of the tree near the state row is early enough on the larger die. Fix: a branch for the
  state row built with the tree.
* Routing congestion (no check fails): 92 gcell edges over the derated capacity, each with free
  tracks, tightest area 108% in the C-D loading channel, detailed route clean. Fix: a wider C-D
  channel or a soft blockage at mid-height, judged at global route.
* Mutants (the bar passes): the two survivors above change no port in the bench's reasoning, and
  sign-off did not prove them. Fix: a test that tells them apart, if one exists.

The released parts on the same commit: runs 122 and 123, ``--only equiv,rtl`` of release 1.2's
and the grade's rebuilt layouts (DEF ``ef0d3d9345fb`` and ``c8b43d52fd23``), each with its own
``--out``: equiv 6 of 6 and rtl 7 of 7 for both (880 and 887 of 49,180 compare points on random
cycles). Run 124, ``make vt-1067`` in a new work folder (``build/flow_chk1067``), rebuilds the
grade's final DEF to ``c8b43d52fd23`` in 3 min 31 s. Runs 125 and 126, ``--only lock,design,bench``
on the grade's and the 937.5 MHz part's configurations, pass 14 of 14 items each. Release 1.2's
layout is rebuilt from its own commit (``make release-1.2``), which the RTL change does not touch;
its final DEF in the project's folder has the digest ``ef0d3d9345fb``.

