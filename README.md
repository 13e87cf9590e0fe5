# lmm_stepper

`lmm_stepper` is the forward-rate path stepper of a LIBOR-market-model Monte Carlo accelerator.
It evolves the log-forwards of 32 resident paths with a four-factor log-Euler predictor-corrector
step in spot measure and sustains one forward update per cycle of its core clock: 937.5 MHz in
the part `lmm_stepper` (release 1.2.1) and 1,066.7 MHz in its speed grade `lmm_stepper_1067`
(release 1.2.1-1067). The long-tenor derivative `lmm_stepper_f60` holds up to 60 forwards at
937.5 MHz, with each SRAM clock pin gated to its accesses (release f60.2).
Normals enter on a 64-bit AXI4-Stream from a generator in the die's notch, updated log-forwards
leave on a 64-bit AXI4-Stream, and an APB3 register file on a 250 MHz clock configures a run.
The block is one level, hardened flat on ASAP7 in an L-shaped die with nine SRAM macros.
The specification, the interface specification and the floorplan are in `doc/`.

## Release 1.2.1 of the three parts

<img src="doc/layout.png" width="430" alt="Layout of lmm_stepper release 1.2.1: L die, four loading macros in the north-west, five state macros in the south-east arm, spare-cell clusters marked"> <img src="doc/layout_1067.png" width="430" alt="Layout of lmm_stepper_1067 release 1.2.1-1067 on the same L die"> <img src="doc/layout_f60.png" width="430" alt="Layout of lmm_stepper_f60 release f60.2: larger L die, four 256x256 loading macros along the north edge of the west arm, eight state macros in one row in the south-east arm, spare-cell clusters marked">

The three parts are laid out anew from one RTL and one constraint file for two mends, and keep
their predecessors' outline, pins, pin order, INFO value, function and host view:

- The register file's write-accept term is qualified by the handshake reset, so a write that
  either reset cuts acts whole or not at all (specification, section 7.2).
- `scan_en` has a minimum input delay of 0 ps on `apb_pclk` as well as its delays on `clk` in the
  shift and flow modes, so its hold into chain 0's 87 `apb_pclk` scan flops and 7 `apb_pclk` clock
  gates is timed, repaired by the flow and signed off.

| Part | Release, tag | Predecessor | Layout (final DEF) | Sign-off |
|---|---|---|---|---|
| `lmm_stepper` | 1.2.1, `v1.2.1` | release 1.2 (`v1.2`) | run 232, `make vt` (32e3c34d5316) | run 252, `--release` on commit 01e774c: SIGNOFF PASS, 30 checks, record 18 of 18, 36 min 45 s |
| `lmm_stepper_1067` | 1.2.1-1067, `v1.2.1-1067` | `v1.2-1067` | run 233, `make vt-1067` (0417ee9863e9) | run 256, `--release` on commit 4f294e5: SIGNOFF PASS, 30 checks, record 18 of 18, 36 min 58 s |
| `lmm_stepper_f60` | f60.2, `v1.2-f60.2` | `v1.2-f60.1` | run 245, `make vt-f60` (c66d1a107885) | run 258, `--release` on commit 695889d: SIGNOFF PASS, 31 checks (`rebuilt` 6 of 6 among them), record 18 of 18, 54 min 20 s |

The figures come from the runs of the record "Write-accept term and scan_en hold: the three parts
laid out anew": the layouts above on commit b0c5b50 (the RTL frozen at
a2a841a, the constraints of b416c71), sign-off runs 246, 247 and 251 with `--record` (every check
but drc; their figures are the rows of `runs/signoff.csv`), the whole `--release` runs in the
table, and the own checks of runs 238 to 240, 249, 250 and 253.

| Figure | `lmm_stepper` | `lmm_stepper_1067` | `lmm_stepper_f60` |
|---|---|---|---|
| Setup at SS, func (sign-off) | +36.6 ps (release 1.2: +36.3) | +40.1 ps (+39.2) | +34.8 ps (+40.1) |
| Hold at FF, func and shift (sign-off) | +11.5 ps (+11.9) | +11.7 ps (+12.6) | +13.5 ps (+13.5) |
| Hold from `scan_en` into `apb_pclk` at FF, shift and flow (`scan-en-hold`) | +28.6 ps, 94 endpoints | +156.9 ps, 94 endpoints | +85.1 ps, 94 endpoints |
| Shift setup at SS | +5,388.1 ps | +3,856.5 ps | +4,057.5 ps |
| Power at TT (sign-off's workload; f60: steady window) | 62.19 mW (61.95) | 70.23 mW (70.16) | 63.98 mW (63.99), macros 31.55 mW against the goal of 34.0 |
| Static IR drop, worst rail | 2.67% (2.67%) | 1.88% (1.84%) | 1.05% (1.08%) |
| Cells after synthesis, placed | 53,467; 62,330 | 55,488; 64,421 | 56,083; 66,627 |
| Vt mix (own check): SLVT, RVT | 2.1%, 89.0% | 3.0%, 85.5% | 1.9%, 89.9% |
| Mutants caught (sign-off's draw) | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| SRAM clock pins ahead of the register mean at FF (own clock report) | 55.1 to 90.9 ps | 57.4 to 94.8 ps | 55.4 to 79.1 ps |
| Hand-off LEF | equal to release 1.2's, 0 differences | equal to release 1.2's, 0 differences | equal to `v1.2-f60.1`'s but for its header |

Closed:

- The cut write: the APB side's unit testbench sweeps `apb_presetn` over the 40 `clk` cycles from
  a CTRL access's setup cycle for 0x5, 0x0 and 0x2, and requires the command pulse and the
  sat_pause write together or neither; it fails on the RTL without the mend (run 228) and passes
  at 8 of 8 seeds with it (run 229). CI runs it (`make unit-tests`).
- The `scan_en` hold: timed in both modes in which `scan_en` is free; `make scan-en-hold` fails
  with the constraints before the mend (0 endpoints timed, run 239) and passes on every part's
  final layout; sign-off's slack check passes in both modes at every corner.
- Layouts, each from scratch: `lmm_stepper` now takes the grade's tree hooks (spare clusters
  before the tree, a root buffer at the `clk` port); its `[frozen]` check holds release 1.2's
  outline, pins and pin order. On `lmm_stepper_f60` routing obstructions keep the block's wires
  out of the notch pins' open approaches, which the hand-off LEF's own check holds (run 248).
- Hand-off views rebuilt (`make handoff`, `make handoff-1067`, `make handoff-f60`), the
  derivative's committed in `views/lmm_stepper_f60`; integration notes section 13 gives what
  changes for the integrator, the new clock arrivals among them.
- One command: run 261, `make signoff SIGNOFF_ARGS=--release` in a clean clone of commit 695889d
  beside the lock, with empty build and home folders, rebuilt release 1.2 to ef0d3d9345fb and the
  same final DEF (32e3c34d5316), gave SIGNOFF PASS with 30 checks (lock 3 of 3, record 18 of 18)
  and passed every own check, the LEF against release 1.2's among them, in 71 min 39 s. Run 257
  rebuilt all three layouts in a clean clone of 4f294e5 to the same final DEFs. Run 263, `make
  signoff-1067 SIGNOFF_ARGS=--release` in a clean clone of commit 07486c0 beside the lock, with
  empty build and home folders, rebuilt release 1.2 and the grade's same final DEF (0417ee9863e9),
  gave SIGNOFF PASS with 30 checks (lock 3 of 3, record 18 of 18) and passed every own check of
  `make checks-1067`, in 76 min 9 s.
- Continuous integration: `.ci/run` passes 17 of 17 steps from a clean clone with an empty home
  folder, on commit 4f294e5 in 16 min 8 s (run 254) and on commit 695889d, the design files of
  the three releases, in 20 min 52 s (run 262).
- The releases' ECO scripts (release 1.1's functional ECO, release 1.2's metal-only ECO) stay in
  `flow/`, outside this build and CI; they run at commits 93fd601 (`make func-vt`) and 8ecbac8
  (`make metal-eco`), which `make release-1.1` and `make release-1.2` extract and run.

Open, with reasons:

- INFO REVISION reads `0x12` in all three releases, as in release 1.2: the mends add no feature,
  and the top-level bench and its cases hold INFO, so a host cannot tell release 1.2.1 from
  release 1.2 by INFO.
- `lmm_stepper_f60`: the eight state macros' pins stand 55.4 to 61.4 ps ahead of the register mean
  at FF, over the 50 ps floor and under the 75 ps aim (specification, section 12), as in
  `v1.2-f60.1`. Loading gate 3's clock input has sign-off's worst slew at TT and FF, 180.4 ps at
  FF against the 320 ps limit (run 251; `v1.2-f60.1`: 188.2 ps); no project check holds a gate's
  clock input slew.
- Mutant survivor 0 of the derivative's draw (`lmm_regs.sv` line 297, `window_busy` held set)
  survives again (29 of 30, run 251) and stays unproven; `make mutant-proofs-f60` was not rerun.
  The 40-forward parts' draws catch 30 of 30.
- A window read whose `ld_done` comes in the first cycle of the handshake reset still loads LD_DATA
  while its acknowledge is dropped; LD_DATA is that access's only effect, so it acts whole, and the
  term was left as it is (record, section 1).
- Release 1.2's and the grade's LEFs keep the notch obstruction strip (run 165); the new layouts'
  LEFs equal them.
- Macro power, IR and timing through the macros rest on typical-only views (estimates); DRC is
  sampled by windows (one draw in each whole run).
- The one-command rebuild from nothing was run for `lmm_stepper` and `lmm_stepper_1067` (runs 261
  and 263). `make signoff-f60` was not run from nothing for release f60.2; its layout was rebuilt
  in a clean clone to the same final DEF (run 257), and its whole sign-off ran in the project's
  folder (run 258).

## Power revision lmm_stepper_f60, tag v1.2-f60.1

The revision's layout picture is `doc/layout_f60.png` at tag `v1.2-f60.1`; the file in this tree shows release f60.2.

The power revision of `lmm_stepper_f60` gates each of its 20 SRAM clock pins to the cycles that
access its port (specification, section 12). A kit clock gate `ICGx2_ASAP7_75t_SL`, test enable
tied low, stands ahead of each pin's tap buffer and opens with that port's enable: a loading
macro's `clk` with its chip enable, a state macro's `rclk` with its read enable and its `wclk`
with its write enable. The loading memory's merge and half select stand in each macro's kept
wrapper, and each pair's macro select in the kept module `lmm_ldmem_pair`. Function, host view,
INFO, ports, outline, pins and pin order are those of `v1.2-f60`; the 40-forward parts keep
their netlists (`SRAM_CLOCK_GATES` 0). The reason for the RTL change is run 172's power report:
50.4 of the macros' 74.44 mW at TT were the SRAM clock pins, charged on every edge whether or not
the port is accessed. The record "lmm_stepper_f60 power revision" gives the runs.

The revision is signed off: SIGNOFF PASS with `--release`, nothing pending, released as tag `v1.2-f60.1`. Run 206, `signoff run signoff/lmm_stepper_f60.toml --release -j 4` in the project's folder on commit 0568c70 (the design files of the release; later commits change documents alone), gave SIGNOFF PASS with 31 checks passed, the record within its bounds (18 of 18), nothing pending, in 51 min 19 s.
Its layout is run 200, `make vt-f60` in the project's folder on commit 2b5eb50 with the gate
count check (final DEF sha256 611b70f18438). Run 205, `signoff run signoff/lmm_stepper_f60.toml
--record -j 4` with the lock, gave SIGNOFF PASS with 30 checks, the goals among them, in 46 min
0 s. The figures are the rows `lmm_stepper_f60` of `runs/signoff.csv`. Run 211, `make
signoff-f60` in a clean clone of tag `v1.2-f60.1` (commit 0ea0138) beside the lock, with empty
build and home folders, rebuilt `v1.2-f60` to e1935996fca5, the revision's same final DEF
(611b70f18438) and views, gave SIGNOFF PASS with 31 checks (lock 3 of 3, record 18 of 18) and
passed every own check, in 71 min 58 s. Continuous integration, `.ci/run` from a clean clone of
commit 2777546 with an empty home folder, passed 17 of 17 steps in 16 min 49 s (run 212); the
later commits change documents alone.

| Target | Revision (runs 200 to 205) | v1.2-f60 (runs 172 to 190) |
|---|---|---|
| Core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +40.1 ps; TT +194.6 ps, FF +279.3 ps | +38.0 ps; TT +183.2 ps, FF +263.7 ps |
| Hold at FF, TT and SS, 10 ps uncertainty | +13.5 ps at FF, +22.3 ps at TT, +41.8 ps at SS | +11.9, +19.0 and +35.4 ps |
| Scan shift at 100 MHz | setup +3,738.6 ps at SS, hold +13.5 ps at FF | +4,148.0 ps |
| Function, bit-exact, one update per cycle; the locked testbench | bench 15 of 15, `cycles_per_update` 1.0; gatesim 22 of 22; equiv 6 of 6, rtl 7 of 7; coverage 100% of lines and branches; mutants 29 of 30 and 20 of 20 | the same bench; mutants 28 of 30 and 20 of 20 |
| `macro_power_mw` at most 34.0 mW, steady window at TT | 31.52 mW (plan 31.5 mW) | 74.50 mW in the same window (run 190) |
| Each SRAM clock pin's edges equal its port's accesses (own check) | 343,584 edges, 343,584 accesses, 20 of 20 pins, on the RTL, the synthesized and the final netlist | no gates: 20 edges a cycle |
| SRAM clock advance at FF at least 50 ps, aim 75 ps (own clock report) | 53.4 to 75.5 ps: state pins 53.4 to 59.7 ps, loading pins 71.0 to 75.5 ps | 68.7 to 87.6 ps |
| SRAM clock-pin rise slew at TT at most 60 ps | 26.1 to 27.7 ps | 29.1 to 32.3 ps |
| Gate enables: setup at SS, hold at FF | +104.7 ps, +130.6 ps | no gates |
| SRAM input hold at FF, no hold cell on an SRAM input | +35.1 ps, 0 hold cells | +62.7 ps, 0 hold cells |
| Outline, pins and pin order of v1.2-f60 (`[frozen]`) | 3 of 3, 0 changes; die 60,093.5 um2 (outline goal) | the start: rebuilt by `make release-f60` to e1935996fca5 |
| Loading channels at global route: no gcell edge of a channel over the derated capacity | 0 in the channels; 3 edges by 4 tracks in all (one at B's pin face, one over C, one below the row); mouths 191 and 305 nets | 24 edges by 25 tracks, 14 at the channels; mouths 280 and 547 nets |
| Static IR drop at most 3% per rail | VDD 0.84%, VSS 1.08% at the window's power (estimate) | VDD 1.60%, VSS 2.06% on the whole workload |
| Vt mix: SLVT at most 25%, RVT at least 35% of cells | SLVT 2.0%, LVT 8.5%, RVT 89.6% of 66,939 cells | SLVT 2.3%, RVT 89.3% of 66,365 |
| Cells at most 114,000 | 56,696 after synthesis, 66,939 placed | 55,979 and 66,365 |
| DRC and LVS | 0 markers in judged rules; seeds 0 to 4 (runs 206 to 210) each PASS, 273 distinct windows with layout of the die's 630; LVS 7 of 7 | 0 markers; seeds 0 to 4 judged 274 windows |

Power at TT by group, in mW (sign-off's power check, split by `scripts/power_split.tcl`):

| Group | v1.2-f60, steady window (run 190) | Revision, steady window (run 203) | v1.2-f60, whole workload (run 225) | Revision, whole workload (run 224) |
|---|---|---|---|---|
| Macros (`macro_power_mw`) | 74.50 | 31.52 | 74.44 | 26.29 |
| of which the macros' Liberty power | 52.10 | 9.12 | 52.04 | 3.89 |
| of which the specification's 22.4 mW | 22.40 | 22.40 | 22.40 | 22.40 |
| Clock network | 9.84 | 9.54 | 6.01 | 5.83 |
| Registers | 15.31 | 15.28 | 5.40 | 5.39 |
| Logic | 7.39 | 7.64 | 2.32 | 2.40 |
| Total | 107.03 | 63.99 | 88.17 | 39.91 |
| Leakage, within the total | 1.57 | 1.57 | 1.58 | 1.58 |

The steady window is 282,420 to 405,189 ns of the workload run, the stepper at one update a
cycle; the rest of the run is the rows' load over APB. Run 225 gives run 172's 88.17 mW again.

Closed in the revision:

- The gates: one per SRAM clock pin, a kit cell in the RTL, opened by its port's enable (specification, section 12.2); test enable tied low, so the macros' clocks stay off in scan shift (section 12.3); the scan step and the layout check hold the 20 gates' SE low.
- Edges against accesses: `make sram-edges-f60` holds each pin's rising edges to its port's accesses over the steady window on the RTL, the synthesized and the final netlist, and fails on a gate held open (`make sram-edges-bad-f60`).
- Clock tree (review P1, P2, R7-3): each gate ahead of an SLVT tap buffer that drives the pin; the state row's SLVT branch from the `clk` port's net; the flow fails unless the 20 gated pins are found; clock report with the pins' slew at TT; the gates' enables timed by `make f60-report-sram-gate-timing`.
- Power (review P3): `v1.2-f60` measured in the window first; the goal met.
- Loading mouths (review R6-3): the kept modules bring the mouths to 191 and 305 nets, and no channel edge is over the derated capacity.
- Layout: `[frozen]` outline, pins and pin order against `v1.2-f60`'s rebuilt final DEF; setup and hold in both modes at every corner; Vt mix; 110 spare clusters with every spare flop on an ungated leaf; scan flush, four-state reset check and `make scan-mode-f60` on the RTL, the synthesized and the final netlist.
- Released parts: `make release-f60` rebuilds `v1.2-f60` to e1935996fca5 (276.5 s); `make release-1.2` gives ef0d3d9345fb and `make vt-1067` c8b43d52fd23; both parts pass lock, design and bench (14 of 14) and equiv and rtl on their rebuilt layouts with the changed RTL (runs 213 to 217).
- Hand-off: views rebuilt and committed in `views/lmm_stepper_f60`, held by `rebuilt` (6 of 6); the LEF equals `v1.2-f60`'s but for its header; notes section 12 gives what changes for the integrator.
- Reviews: the plan's P1 to P3 and R7-1 to R7-8 closed (design review, section 9); the integrator's review of the notes: H11 to H19, each answered in the notes (design review, section 10).

Open in the revision, with reasons:

- SRAM clock advance aim: the state pins stand 53.4 to 59.7 ps ahead at FF, above the 50 ps floor but under the 75 ps aim. The state row lies about 300 um of wire from the clock port, and the gate and the tap add about 31 ps after the hub; larger buffers, a split hub and a wider wire gave no gain (runs 193 to 199). A delay ahead of the register tree would add the advance at the price of insertion delay and was not taken.
- The loading gates 2 and 3 hang on the clock root buffer's net over about 270 um of unbuffered wire: 188.2 ps of slew at their clock inputs at SS (the cell's limit is 320 ps), as `v1.2-f60`'s taps 2 and 3 had on the tree's level-0 net. No project check holds a gate's or a tap's input slew.
- Mutant survivor 0 (`lmm_regs.sv` line 297, `window_busy` held set), drawn again in the revision's draw (29 of 30 caught, 20 of 20 in control logic, runs 205 and 206), stays unproven; `make mutant-proofs-f60` fails on it, a listed miss. The target keeps `v1.2-f60`'s survivor 29 too, which the revision's draw no longer holds, and was not run on the revision's RTL. No mutant of the draw touches a gate's enable or test enable, so none adds SRAM clock edges alone; `make sram-edges-f60` is the test for such a mutant.
- Release 1.2's and the grade's released LEFs keep the notch obstruction strip (run 165).
- Macro power, IR and timing through the macros rest on their typical-only views (estimates); DRC is sampled by windows.

## Long-tenor derivative lmm_stepper_f60

This section gives `v1.2-f60`, the release that the power revision revises; the picture above is the revision's layout, whose outline, macros and pins are `v1.2-f60`'s.

`lmm_stepper_f60` is release 1.2's function with up to 60 forwards, for 15-year quarterly curves
(1,830 step-forward pairs), at 937.5 MHz with the 937.5 MHz part's budgets, modes, corners,
layers, IR and Vt bars. The host sees INFO `0x123C2004`, NUM_FWD 1 to 60, LD_INDEX `[10:0]` over
2,048 rows and X0[0..59] at `0x100 + 4i`; an LD_CMD write completes in 4 to 9 `apb_pclk` cycles;
every other register, field, beat and port is release 1.2's (interface specification, section
5). The loadings lie in four `fakeram7_256x256`, two rows a word, so a row written through the
window is a read-modify-write that keeps the word's other row; the state lies in eight
`fakeregfile_128x64` (specification, section 11). One RTL serves the three parts: `lmm_stepper`
takes `MAX_FORWARDS` (40 by default), and the top `lmm_stepper_f60` instantiates it with 60 as
`u_stepper`. Limits `signoff/lmm_stepper_f60.limits.toml`, configuration
`signoff/lmm_stepper_f60.toml`, design file `designs/lmm_stepper_f60.json`, flow variants `f60`,
`f60_eco` and `f60_vt` in `build/flow_f60` (`make vt-f60`), hand-off views `make handoff-f60`,
committed abstract views `views/lmm_stepper_f60` (`make views-f60`), integration notes in
`doc/handoff.rst`, section 11.

The derivative is signed off: SIGNOFF PASS with `--release`, nothing pending. The release is
commit f306e22, tag `v1.2-f60`. Its layout is run 159, `make vt-f60` on commit 7894fdc in the
project's folder (RTL 8aa1390, final DEF sha256 e1935996fca5). Run 172, `signoff run
signoff/lmm_stepper_f60.toml --record -j 4` in the project's folder with the lock, gave SIGNOFF
PASS with 29 checks passed, the outline goal and `rebuilt` among them, in 40 min 22 s; its
figures are the rows `lmm_stepper_f60` of `runs/signoff.csv`. Run 174, the same with `--release`
on commit 1cbe706 (the design files of the release; later commits change documents alone), gave
SIGNOFF PASS with 30 checks passed, the record within its bounds (18 of 18), in 46 min 48 s. Run 188, `make signoff-f60` in a clean clone of the release commit f306e22 with an empty
build folder and an empty home folder, rebuilt the same final DEF (e1935996fca5) and views and
gave SIGNOFF PASS with 29 checks passed (`lock` not applicable without a lock) and every own check
passing, in 71 min 5 s. The record "lmm_stepper_f60 closure and release"
gives the closure runs.

The table gives the derivative's targets against the release run's figures and release 1.2's.

| Target of the derivative's limits | lmm_stepper_f60 (runs 172 and 174) | Release 1.2 (run 50) |
|---|---|---|
| Core clock 937.5 MHz, setup at SS with 5% OCV and 32 ps uncertainty | +38.0 ps (the output ready into the output unit's clock gates); TT +183.2 ps, FF +263.7 ps | +36.3 ps; TT +183.1 ps, FF +265.1 ps |
| Hold met at FF as well, 10 ps uncertainty | +11.9 ps at FF (`apb_paddr[8]`), +19.0 ps at TT, +35.4 ps at SS | +11.9 ps at FF, +29.8 ps at SS |
| APB clock 250 MHz; scan shift at 100 MHz | timed in both modes; shift setup +4,148.0 ps at SS | timed in both modes |
| Port budgets 430, 530 and 1,800 ps | all ports within budget | the same |
| Function, bit-exact, one update per cycle | bench 15 of 15 items, `cycles_per_update` 1.0 at N = 60; gatesim 22 of 22; equiv and rtl pass | bench 14 of 14 (run 187), 1.0 at N = 40 |
| Outline goal: die 60,088 to 60,098 um2 | 60,093.5 um2, the 346.68 x 173.34 um L, frozen | 43,147.5 um2 against its goal of 43,140 to 43,150 um2 |
| Signals on M1 to M7 | M2 to M7, 524,823 um; none on M8 or M9 | M2 to M7, 380,582 um |
| Static IR drop at most 3% per rail | VDD 1.60% (11.2 mV), VSS 2.06% (14.4 mV) (estimate) | VDD 2.44%, VSS 2.67% |
| Vt mix: SLVT at most 25%, RVT at least 35% of cells | SLVT 2.3%, LVT 8.4%, RVT 89.3% of 66,365 cells (own check, run 170) | SLVT 2.4%, LVT 8.5%, RVT 89.1% of 63,947 cells |
| Cells at most 114,000 | 55,979 after synthesis, 66,365 placed | 53,156 after synthesis, 63,947 placed |
| DRC and LVS, no class of error beyond a stock block's | 0 DRC markers in judged rules; seed 0 judged 126 of the 630 windows; LVS 7 of 7 | 0 markers in judged rules, LVS 7 of 7 |
| Power (no limit) | 88.17 mW at TT on the sustained workload: macros 74.44 mW, clock 6.01 mW, leakage 1.58 mW among them (estimate) | 61.95 mW |
| SRAM clock advance at FF, at least 50 ps (own clock report) | 68.7 to 87.6 ps, 0 hold cells on SRAM inputs (run 170) | at least 50 ps (clock report, runs 20 and 25) |

Closed in the derivative's closure (record "lmm_stepper_f60 closure and release"):

- SRAM clock advance: a buffered clock branch for the state row from the root buffer to a hub above the row, every state tap on the hub, no tap on another tap's net; the clock report passes at SS and FF on the final layout, 20 pins 68.7 to 87.6 ps ahead at FF, SRAM inputs' hold +62.7 ps at FF with 0 hold cells on them (runs 150 to 158, 170). Review R6-4 closed; `signoff/pending` is empty.
- Hand-off views: GDS, final netlist, SPEF at SS, TT and FF, Liberty models at SS, TT and FF (one corner a session, from constraints without the driving cell), the LEF abstract, standalone SDC for func and shift (`make handoff-f60`, run 171); the LEF, models and SDC committed in `views/lmm_stepper_f60` and held to the built ones by sign-off's `rebuilt` (6 of 6). The LEF's notch pins have clear approaches: `make lef-reach-f60` routes all 235 pins from a small top with 0 violations (run 175).
- Integrator review of the hand-off (design review, section 8, H1 to H10): every finding answered; H1 closed for the derivative's LEF (run 175), H2 to H10 closed in the notes and views.
- Bench: every APB access timed in `apb_pclk` cycles against its bound (window writes 6 to 7 cycles against 4 to 9; every other access 5 to 6 against 4 to 8; release 1.2's parts 5 to 6 and 6); run `scan_mode` raises `scan_en` while idle, in 116 window writes and mid-run, then resets and runs N = 41 bit-exact; `make scan-mode-f60` asserts no macro enable at a `clk` edge while `scan_en` is 1 on the RTL (CI), the synthesized and the final netlist (runs 130, 131, 173).
- Own checks on the final layout: Vt mix, clock gating (97.0%), clock report, hold cells, 110 spare clusters with every spare flop on an ungated leaf, the layout check (16 of 16), the scan flush test (8 chains, 4,707 shifts), the four-state reset check (run 173).
- Extra DRC draws: sign-off's DRC with `--seed 1` to `4` (runs 183 to 186), each with its own `--out`, each PASS with 0 markers in judged rules; with run 174's draw they judged 274 distinct windows with layout of the die's 630, and 15 cuts held no layout but the nearest tap, in the notch (`scripts/drc_windows.py`).
- Released parts: on commit 1cbe706, from a clean clone, `make release-1.2` gives ef0d3d9345fb and `make vt-1067` c8b43d52fd23 (run 182, 11 min 38 s); both parts' bench items pass, 14 of 14 each (run 187); release 1.2's case files are unchanged and `tests/cases/cases.list` is only extended.
- Continuous integration: `.ci/run` passes 16 of 16 steps from a clean clone of f306e22 with an empty home folder, in 20 min 28 s, `scan-mode-f60` among them (run 189).

Open for the derivative, and weaknesses found:

- Congestion (review R6-3): the global route ends with 24 gcell edges over the derated capacity by 25 tracks (first pass: 92 by 95), 14 of them at the loading channels, 12 vertical in the C-D channel at the mouth box's top edge, each with free tracks; detailed route 0 violations. Synthesis merges the half, macro and pair selects into cells that take read bits of both pairs, so the mouths carry up to 540 nets against the plan's 290 (record "lmm_stepper_f60 loading channel congestion").
- Mutants: 28 of 30 and 20 of 20 killed (bar met). Survivor 0 (`lmm_regs.sv` line 297, `window_busy` set whatever `ld_done` is) shows at the ports only after a reset shorter than the specification's, and eqcheck refutes it only with resets of one tick (runs 128, 128c); survivor 29 (`lmm_carry.sv` line 31, a carry stage's valid stuck at 1) reaches no port by reasoning, and its proof is undecided at its budget (run 129). Both stay listed as unproven; `make mutant-proofs-f60` fails on them (record "lmm_stepper_f60 mutant survivors").
- Sign-off's bench drives the ports alone: the macro enables held off while `scan_en` is 1 are asserted at the macro pins by `make scan-mode-f60` and the scan flush test. The RTL has no chains, so `scan_mode` tests no shifted state.
- Hold at FF binds on the APB address inputs at +11.9 ps with the constraints' BUFx2 driving cell; the timing models, written without the driving cell, read that input's hold margin smaller, and a top must drive the APB address no faster than that buffer (integration notes, section 11).
- Release 1.2's and the grade's released LEFs keep the 0.2 um obstruction strip at the notch pins that the derivative's LEF opens: a strict top-level router finds no access on them (run 165); they are released views and stay as they are.
- Macro power, IR and timing through the macros rest on their typical-only views (estimates).
- A scan shift without a reset after it can leave a window read-modify-write's registers in a state that writes a loading word: the host resets the core and the APB slave after a scan test (interface specification, section 5.4).

## Speed grade lmm_stepper_1067

The grade's layout picture of `v1.2-1067` is `doc/layout_1067.png` at that tag; the file in this tree shows release 1.2.1-1067.

`lmm_stepper_1067` is release 1.2's function at 1,066.7 MHz (937.5 ps), the DFI clock of
LPDDR5X-8533 channels, on the 937.5 MHz part's outline, pins and pin order, so that it takes that
part's place in the array. It is a new layout, not an ECO: release 1.2's RTL, unchanged, is
synthesized at the grade's period and laid out from scratch (specification and floorplan
document, section 10; record "Speed grade lmm_stepper_1067"). The grade's release is commit
6fa9106, tag `v1.2-1067`. Its figures come from run 77, `make vt-1067` on commit 83fcbc2 (the
grade's layout), and run 78, `signoff run signoff/lmm_stepper_1067.toml --record -j 4` in the
project's folder on that layout: SIGNOFF PASS, 29 checks passed, every mode and corner, 36 min on
4 cores (`runs/signoff.csv`, rows `lmm_stepper_1067`). Run 82, the same with `--release` on
commit 6fa9106, passed 30 checks with the record. `make signoff-1067` is the one command that
rebuilds release 1.2's start, builds the grade and signs it off; run 83 ran it from nothing in a
clean clone of commit 6fa9106 (SIGNOFF PASS, the same final DEF and database as run 77, every own check
passed, 58 min 19 s).

| Target of the grade's limits | Measured | Run |
|---|---|---|
| Core clock 1,066.7 MHz (937.5 ps), setup at SS with 5% OCV and 32 ps uncertainty | worst setup slack +39.2 ps; TT +147.2 ps, FF +202.5 ps | 78 |
| Hold met at FF as well, 10 ps uncertainty | worst hold slack +12.6 ps at FF, +21.8 ps at TT, +33.6 ps at SS | 78 |
| APB clock 250 MHz; scan shift at 100 MHz | timed in both modes; crossings 8 of 8 items; shift setup +4,142.3 ps at SS | 78 |
| Port budgets 430, 530 and 1,800 ps, as the 937.5 MHz part's | all ports within budget | 78 |
| Function of release 1.2, bit-exact, one update per cycle | bench 14 of 14 items at 937.5 ps, 1.0 cycles per update; gatesim, equiv and rtl pass | 78 |
| Outline, pins and pin order of release 1.2 | `frozen` against release 1.2's rebuilt final DEF: pins, pin order, outline; the hand-off LEF equals release 1.2's | 78; 81 |
| Signals on M1 to M7 | signals on M2 to M7, 383,453 um; none on M8 or M9 | 78 |
| Static IR drop at most 3% per rail, macro power 1.83 and 1.37 mW | VDD 1.59% (11.1 mV), VSS 1.84% (12.9 mV), bumps as release 1.2's (estimate) | 78 |
| Vt mix: SLVT at most 25%, RVT at least 35% of cells | SLVT 2.6%, LVT 11.6%, RVT 85.8% of 64,177 cells | own check, 81 |
| Cells at most 100,000 | 55,434 after synthesis (release 1.2: 53,156), 64,177 placed (release 1.2: 63,947) | 78 |
| DRC and LVS, no class of error beyond a stock block's | 0 DRC markers in judged rules, LVS 7 of 7 | 78 |
| Power (no limit) | 70.16 mW at TT on the sustained workload (release 1.2: 61.95 mW): macros 55.49 mW, clock 6.50 mW, registers 5.76 mW, logic 2.40 mW; leakage 1.19 mW among them (estimate) | 78 |
| Outline goal 43,140 to 43,150 um2 | 43,147.5 um2 | 78 |

What differs from the 937.5 MHz part (integration notes, section 10):

- Core period 937.5 ps; port budgets the same picoseconds; reset and scan pins 375 ps in the functional mode.
- No RTL change: release 1.2's RTL (commit 583f413), INFO REVISION `0x12`; a host sees the same block and registers.
- Synthesis at 937.5 ps; the flow's mode leaves setup from `scan_en` to the shift mode and takes 6.5 ps more on every input budget (record "Flow against sign-off, lmm_stepper_1067").
- Vt mix after the recovery: SLVT 2.6%, LVT 11.6%, RVT 85.8% (release 1.2: 2.4%, 8.5%, 89.1%).
- Grid: M5 straps 0.216 um and M8 straps 1.6 um (release 1.2: 0.120 um and 0.8 um); M6, M9 and the bumps unchanged.
- Clock: a BUFx12f at the `clk` port; the registers' mean clock arrival is 346.0 ps at SS and 214.2 ps at FF (release 1.2: 382.6 ps and 220.5 ps).
- Spare cells: release 1.1's 89 clusters, inserted before the clock tree, every spare flop on an ungated leaf of `clk`.
- Power 70.16 mW against 61.95 mW: the macros' 55.49 mW carry the limits' higher access power.

Closed for the grade:

- Plan and review: specification and floorplan document, section 10 (targets, the 129.2 ps by path class, closure by class, Vt plan, power, grid); review R5-1 to R5-6 (section 8).
- Flow against sign-off: on the trial the flow read input paths up to 8.3 ps better than sign-off; with the flow's input margin it reads the final layout's worst 300 sign-off endpoints 0.8 to 13.9 ps worse than sign-off, never better (run 80).
- The layout from scratch with the grid re-sized from the IR map, the spare clusters, scan in 8 chains (scan flush on the final netlist, 4,553 shifts, run 81), the Vt recovery by `flow/vt_recovery.tcl` to SLVT 2.6% and RVT 85.8%, fill and GDS.
- Sign-off: run 78, SIGNOFF PASS with 29 checks at the grade's limits, with the lock and the locked testbench (no `tb/pending` row is needed: every bench item passes); run 82, `--release` on commit 6fa9106, SIGNOFF PASS with 30 checks, the record (18 of 18) among them.
- Clean clone: run 83, `make signoff-1067` from nothing in a clean clone of commit 6fa9106 with an empty home folder: releases 1.0, 1.1 and 1.2 rebuilt to their digests, the same final DEF and database as run 77 (sha256 c8b43d52fd23 and a72cff49d175), SIGNOFF PASS with the record within bounds (lock N/A: the clone has no lock folder beside it), every own check passed, 58 min 19 s, 13 GB of build.
- Release 1.2 with this tree's constraints: `signoff run signoff/lmm_stepper.toml --only slack,sdc` on release 1.2's layout passes (run 84), so the grade switch leaves release 1.2's constraints as they were.
- Hand-off views in `build/handoff_1067` (`make handoff-1067`, run 79); LEF equal to release 1.2's, rebuilt in release 1.2's own tree (`make lef-compare-1067`, run 81).
- Own checks on the grade's layout (`make checks-1067`, run 81): layout check, Vt mix, clock gating, clock tree, hold cells, spare report, power split, four-state reset check.
- Release 1.2's frozen check now also holds V0 (run 54, PASS); section 2.

Open for the grade, and weaknesses found:

- The grade's mean clock arrival differs from release 1.2's (346.0 against 382.6 ps at SS): a chip top level balances its tree again for the grade.
- The factor multipliers bind setup: the ten worst paths are all partial products and products of `lmm_update` and `lmm_drift`, +39.2 to +41.7 ps, with 205 endpoints within 10 ps of the worst (run 78).
- Hold was compared between the flow and sign-off at the worst endpoint only in the grade's sign-off (flow +13.4 ps, sign-off +12.6 ps at FF); runs 85 and 86 then compared it endpoint by endpoint on the grade's final layout (review R5-6, closed; record "Hold, flow against sign-off, lmm_stepper_1067").
- The grade's netlist fills 54.9% of the fixed outline's core after the scan swap, over the 54% at which the outline was sized (review R5-4).
- Power, IR drop and timing through the macros rest on their typical-only views and the limits' macro power.
- The flow's input margin of 6.5 ps is fitted on the grade's trial; it is re-checked on the final layout (run 80) but not on other layouts.

## Release 1.2, the 937.5 MHz part

The release's layout picture is `doc/layout.png` at tag `v1.2`; the file in this tree shows release 1.2.1.

Release 1.2 of the block, the 937.5 MHz part, is commit 8ecbac8, tag `v1.2` (release notes in `doc/release_notes.rst`,
integration notes in `doc/handoff.rst`). Release 1.2 adds CTRL bit 2, `sat_pause` (a clamp
while running pauses the run), and INFO `[31:24]`, REVISION `0x12`, by a metal-only ECO on
release 1.1's final layout from release 1.1's spare cells: only M2 to M7 and V1 to V6 change.
The figures in this file come from the release's layout (run 48, `make metal-eco`, commit
b88ffe9's flow) and its whole sign-off, run 50, `signoff run signoff/lmm_stepper.toml --record`
in the project's folder, run 51, the same with `--release` on commit 8ecbac8, and run 52, `make
signoff` in a clean clone of that commit (record "Metal-only ECO of release 1.2" in `runs/`),
and from the runs named beside them. Release 1.1 is commit 93fd601, tag `v1.1`, and release 1.0 commit 6b1083b,
tag `v1.0`; both stay buildable from their commits, and `make signoff` rebuilds both first.

Release 1.2 in short (record "Metal-only ECO of release 1.2"):

- RTL changed at 583f413 (section 9); interface specification sections 3, 3.2 and 4.3, the C model (`lmm_info`, `lmm_sat_pause_next`) and review rows R4-1 to R4-12 give the function.
- CTRL bit 0 still reads the run state and bit 1 reads 0; every CTRL write writes bit 2. The engine leaves running one cycle after the clamped value is registered; a pause on saturation reads STATUS paused with saturated.
- Bench: runs `sat_pause` and `sat_meets` (10 of 12 runs); `make function` on f44517a: bench 10 of 10 runs, coverage 100% of 645 lines and 319 branches, mutants 30 of 30 and 20 of 20; `make bench-netlist` 50 of 50 runs on the synthesized netlist and 50 of 50 on run 48's final netlist.
- `make release-1.1` rebuilds release 1.1 from 93fd601 and checks its final DEF's digest (27fac066cb74) first.
- 18 spare gates and one spare flop in clusters 24, 36, 37, 47 and 48 take the logic; no cell is added, removed, moved or resized, and the fillers stay. The new register `sat_pause` is `spare_c036_sdff` on `clknet_leaf_152_clk`, an ungated leaf, in chain 3 (2,270 flops).
- The ECO runs in three stages: the patch and its check by simulation (18,639 endpoints, 0 differ), the route of the 41 changed nets in a scratch session in which every other net is special and so fixed, and the splice of their wires into the patched database, checked shape by shape (run 48).
- Every other net keeps its wires: 41 net statements of the final DEF differ from release 1.1's, the changed nets alone; sign-off's frozen check counts 41 nets rerouted, cells added, removed, resized and moved 0, with base layers, placement, pins, pin order, outline and layers V7, M8, V8, M9 kept (run 50).
- Global route overflow 0 on the changed nets; the global router counts no held wire against its capacity, so the room among them is shown by the detailed route: 0 violations (run 48).
- Masks that change: M2 to M7 and V1 to V6, 12 of 47 GDS layers (`make gds-compare`, run 48); the 19 fixed layers are the same.
- Setup +36.3 ps at SS, hold +11.9 ps at FF (run 50; release 1.1: +36.7 ps and +11.9 ps). The worst setup path, `m_axis_fwd_tready` to `u_fwd_out.clockgate$_178/ENA`, is not patched and keeps release 1.1's cells and wires; its input budget counts from the register nearest the mean clock arrival, which the rerouted nets' coupling onto clock nets moves 0.7 ps later. Winning the 0.4 ps back would move held wires.
- The hand-off views are rebuilt from run 48's layout; the hand-off LEF equals release 1.1's, rebuilt from its commit (`make release-1.1-lef`, `make lef-compare`: 0 differences).

## 1. Targets and results

Release 1.2 is signed off. Run 50 judged run 48's layout in the project's folder, with the lock,
the locked outline goal and the frozen layout against release 1.1's final DEF: SIGNOFF PASS, 29
checks passed, every mode and corner, 2,047 s on 4 cores. Run 51 (`--release`) passed 30
checks with the record; run 52, `make signoff` in a clean clone, rebuilt releases 1.0 and 1.1
to their digests, made the same final DEF and passed again. The macros have typical-only timing
views and a power figure of the specification's, so slack through them, power and IR drop are
estimates.

The table gives each target of the specification against its measured result.

| Target of the specification | Measured | Run |
|---|---|---|
| Core clock 937.5 MHz (1,066.7 ps), setup at SS (0.63 V, 100 C) with 5% OCV and 32 ps uncertainty | worst setup slack +36.3 ps; TT +183.1 ps, FF +265.1 ps | 50 |
| Hold met at FF as well, 10 ps uncertainty | worst hold slack +11.9 ps at FF, +29.8 ps at SS | 50 |
| APB clock 250 MHz, asynchronous to the core | timed in both modes; 8 of 8 crossing items pass | 50 |
| Scan shift at 100 MHz, full scan | 15,931 of 15,931 flops on 8 chains; shift setup +5,394.6 ps, hold +11.9 ps | 50; scan flush, run 48 |
| Clock gating throughout | 1,325 clock gates, as in release 1.0; release 1.1's 12 registers and `sat_pause` are ungated | 50 (clocks) |
| I/O budgets: normals 430 ps, output stream 530 ps, APB 1.8 ns | all ports within budget; port skew 14.7 ps | 50 |
| One forward update per cycle, sustained | 1.0000 cycles per update over the steady state | 50, bench `workload` |
| Bit-exact to the C model | the bench passes on the RTL, the synthesized and the final netlist | 50 (bench, gatesim) |
| About 50,000 cells and nine SRAM macros | 53,156 cells after synthesis (53,095 without buffers and ties; 15,931 registers), nine macros | 50 (size) |
| Outline: L, 2:1 box, north-east quarter notched, 54% starting utilization | release 1.0's 293.76 x 146.88 um die (43,147.5 um2, locked goal 43,140 to 43,150 um2), kept by both ECOs | 50 (goals, frozen) |
| Edges: normals on the notch edges, output on the south edge, APB, clocks and scan on the west | every signal pin on its edge, pins and pin order unchanged from release 1.0 | 50 (frozen); layout check, run 48 |
| Signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, 380,582 um, 592,833 vias; none on M8 or M9 | 50 |
| Static IR drop at most 3% per rail | VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV), bumps on a 50 um pitch per rail (estimate) | 50 |
| Vt mix after recovery: SLVT at most 25%, RVT at least 35% of cells | SLVT 2.4%, LVT 8.5%, RVT 89.1% of 63,947 cells, release 1.1's cells unchanged | own check, run 41; frozen, run 50 |
| DRC and LVS, no class of error beyond a stock block's | 0 DRC markers in judged rules, 0 router markers, LVS 7 of 7 | 50 |
| Power (no limit) | 61.95 mW at TT on the sustained workload; macros 48.9 mW, clock 5.6 mW, registers 5.3 mW, logic 2.2 mW, leakage 1.2 mW (estimate) | 50 |

Release 1.2 against release 1.1 (record "Metal-only ECO of release 1.2"):

| Figure | Release 1.1 (run 42) | Release 1.2, metal ECO (run 50) |
|---|---|---|
| Setup at SS, sign-off | +36.7 ps | +36.3 ps |
| Hold at FF, sign-off | +11.9 ps | +11.9 ps |
| Standard cells | 63,947, 1,335 of them spares | 63,947, 18 spares used |
| Wire, sign-off | 380,250 um | 380,582 um |
| Nets rerouted against the start | 1,086 | 41 |
| Mask layers that differ from the previous release | all | 12 of 47 (M2 to M7, V1 to V6) |
| Power at TT | 61.95 mW | 61.95 mW |
| IR drop, worse rail | 2.67% | 2.67% |
| Run time, 8 threads | 210 s for the ECO and the Vt recovery | 97 s for the ECO to GDS |

Release 1.1 against release 1.0 and against the same RTL taken through the flow from scratch
(record "Functional ECO of release 1.1", section 5):

| Figure | Release 1.0 (run 30) | Release 1.1, ECO (run 42) | From scratch (run 38) |
|---|---|---|---|
| Setup at SS, sign-off | +36.5 ps | +36.7 ps | +37.3 ps |
| Hold at FF, sign-off | +11.6 ps | +11.9 ps | +12.8 ps |
| Standard cells | 62,373 | 63,947, 1,335 of them spares | 62,144 |
| Cell area | 10,655.5 um2 | 10,818.1 um2 | 10,651.4 um2 |
| Wire (own figures script) | 377,058 um | 380,777 um | 375,291 um |
| Run time, 8 threads | n/a | 210 s for the ECO and the Vt recovery | 230 s from floorplan to GDS |

Release 1.1's ECO layout kept every start cell's place (sign-off `frozen`: placement, pins,
pin order and outline against release 1.0's final DEF, with the 64 removed gates listed), so the
grid, macros, pins, clock tree, chains and most of the routing are those that release 1.0's
sign-off and hand-off took, and it carries the spare cells. Release 1.2 keeps all of release
1.1's cells, their places and every wire but those of the 41 changed nets.

## 2. Closed and open

Closed in release 1.2:

- The function, its specification, model, review rows, bench, coverage and mutants, as the
  release 1.2 list above gives them.
- The metal-only ECO as a scripted stage in three files (`flow/eco_metal.tcl`,
  `flow/eco_metal_route.tcl`, `flow/eco_metal_splice.tcl`; patch in `flow/eco_metal_patch.tcl`),
  made from release 1.1's rebuilt and digest-checked database; map, clusters and net lengths in
  the record "Metal-only ECO of release 1.2", section 2.
- Held wires: in the scratch session every unchanged net is special, so the detailed router
  cannot move it; the splice writes only the changed nets' wires, and the final DEF differs from
  release 1.1's in those 41 nets alone. Two cells of the first map (cluster 47's AO22, cluster
  48's first NAND2) could not be reached with every wire held, and the map leaves them.
- `frozen` with release 1.1's final DEF as start: base layers, placement, pins, pin order, outline
  and layers V7, M8, V8, M9; no `except`; cells added, removed, resized and moved 0, nets
  rerouted 41 (run 50).
- `frozen` now also holds V0: `signoff run signoff/lmm_stepper.toml --only frozen` on release
  1.2's rebuilt layout passes 10 of 10 items with layers V0, V7, M8, V8 and M9 (run 54). M1 is not
  held: the check counts a via's landing as wiring on its bottom layer, and 39 new V1 vias
  (VIA12) land on M1, so with M1 the check fails on those 39 (run 53), though their M1
  enclosures lie within the cells' M1 pins and the M1 mask is release 1.1's (`make
  gds-compare`, run 48).
- `equiv` proves the final netlist against the resynthesized 1.2 RTL; `rtl`, the bench and
  gatesim pass (run 50); `make bench-netlist` passes 50 of 50 runs on the final netlist.
- The masks that change, layer by layer (`make gds-compare`, seen to fail once on bad inputs):
  M2 to M7 and V1 to V6.
- The spare report after the ECO: 18 used in 5 clusters, 1,317 left, the farthest register from
  a free MUX2 24.57 um (`make spare-report`, run 48).
- The 764 swaps of release 1.1 against sign-off's 759 resized cells: 5 cells were swapped twice,
  RVT to LVT to SLVT (records and release notes say which).
- Run 50, `signoff run signoff/lmm_stepper.toml --record -j 4` in the project's folder on run 48's
  layout: SIGNOFF PASS, 29 checks passed, 2,047 s; `runs/signoff.csv` is its output.
- Run 51, `signoff run signoff/lmm_stepper.toml --release -j 4` in the project's folder on commit
  8ecbac8: SIGNOFF PASS at the release bars, 30 checks passed, `frozen` and the record (18 of 18)
  among them.
- Run 52, `make signoff` from nothing in a clean clone of commit 8ecbac8 with an empty home
  folder: releases 1.0 and 1.1 rebuilt to their digests (136f5fde14bd, 27fac066cb74), the same
  final DEF and database as run 48 (sha256 ef0d3d9345fb and ae619aab8583; the GDS differs only in
  the time stamps of its library and structure headers), SIGNOFF PASS with the record within
  bounds (lock N/A: the clone has no lock folder beside it), and every own check after it passed,
  the GDS and LEF comparisons with release 1.1 among them; 53 min 45 s, 10.8 GB at most.
- `make test` (`.ci/run`) passes from a clean clone of commit 8ecbac8 with an empty home folder:
  10 of 10 steps.

Open in release 1.2, and weaknesses found:

- The pause count is measured exactly only at full rate and for N1, N5, N6 and N10; N4 and N9
  and stalled runs are checked as bounds.
- The clamp pulse nets are long and weakly driven (`eco_net_5`, 91.4 um from an SDFHx1 QN); the
  flow's final report reads +27.2 ps on that path with its own extraction, where a probe with
  sign-off's SS extraction reads +55.3 ps and sign-off's worst path elsewhere is +36.3 ps.
- The global router counts no held wire against its capacity, so its overflow of 0 speaks for the
  changed nets alone.
- Worst setup 0.4 ps under release 1.1's, on an unpatched path (section above).
- The spare report counts cluster 47's AO22 and cluster 48's first NAND2 as free, though with
  release 1.2's wires held the router could not reach their pins; the report does not judge pin
  access.

Closed in release 1.1:

- SAT_POINTS and STATUS bit 5 stand in the interface specification (section 3), the C model,
  the RTL and the bench: each bit is seen set and seen clear beside another, a run without a
  clamp reads 0, the bits clear at the next start and on clear during a stalled pause, and STATUS
  bit 5 follows SAT_POINTS while running, paused and done (review rows R3-1 to R3-8). The bench
  passes on the RTL (12 of 12 items), on the synthesized netlist (`make bench-netlist`, 40 of 40
  runs) and on the final netlist (gatesim 16 of 16, run 42); coverage 100% of lines and branches,
  mutants 100%.
- The RTL freeze was lifted for this change alone and stands again at commit 6480c6d.
- `make signoff` rebuilds release 1.0 from commit 6b1083b, checks its final DEF against the
  released digest (136f5fde14bd), and runs the functional ECO on it (record "Functional ECO of
  release 1.1"): 12 new registers and the changed registers' fan-in cones patched in, 64 dead
  gates swept, new cells placed with every start cell locked, the new registers on the clock tree
  and in chains 1 to 4, incremental routing, repair of the touched paths only, faster flavours in
  place on 759 start cells of touched paths (764 swaps in six rounds; 5 cells went from RVT through
  LVT to SLVT), the Vt recovery on the new cells, fill and GDS.
- Sign-off's `frozen` passes: cells_added 1,638, cells_removed 64, cells_resized 759, cells_moved 0,
  nets_rerouted 1,086 (run 42). `equiv` proves the final netlist against the resynthesized RTL
  (15,930 of 15,930 registers), and `rtl` passes.
- Spare cells: 89 clusters, 1,335 cells, 140.14 um2 (1.31% of the standard-cell area), every
  register within 16.63 um of one, each cluster with NAND2, NOR2, INV, BUF, AOI21, OAI21, XOR2,
  a MUX2 of AO22 and INV (the kit has no MUX2), a scan flop and a tie cell; all RVT, no barred
  master, inputs tied, names `spare_*`, marked in the layout picture (`make spare-report`, run
  41). The spare flops are clocked from leaves of `clk`, two a leaf at most, so that a change
  that uses one routes no clock wire; a flop with its clock tied would be an unclocked register
  to timing.
- The hand-off SDC of each mode reads without the sign-off command: the reference pins of the
  clocks' mean arrival are written from the layout, and a check reads each SDC in plain OpenSTA
  with every `source` refused (`make handoff`, 53 checks passed on run 41). The 4.8 ps by which
  the SS model read less setup than the flow is the place-and-route tool's switching term on one
  gate in the func mode (integration notes, section 6).
- Margins: setup +36.7 ps at SS and hold +11.9 ps at FF, against release 1.0's +36.5 ps and
  +11.6 ps; IR 2.44% and 2.67%; the Vt mix within its bars.
- Run 43, `signoff run signoff/lmm_stepper.toml --release` in the project's folder on commit
  93fd601, gave SIGNOFF PASS at the release bars, 30 checks passed, `frozen` and the record (18
  of 18) among them, 2,019 s. Run 44, `make signoff` from nothing in a clean clone of commit
  93fd601 with an empty home folder, rebuilt release 1.0 to its digest, made the same final DEF
  (sha256 27fac066cb74), gave SIGNOFF PASS with the record within bounds, and every own check
  after it passed, in 2,511 s (record "Whole sign-off").
- `make test` (`.ci/run`) passes from a clean clone of commit ee43ccd with an empty home
  folder: 10 of 10 steps in 9 min 4 s.
- No sign-off item fails, so the project keeps no `signoff/pending` list.

Open in release 1.1, and weaknesses found:

- The patch matches nets by random simulation, and only sign-off's `equiv` proves it. Two earlier
  ECO layouts failed that proof: run 37 on 3 registers (uniform patterns left the operand
  saturation detect near constant) and run 40 on 5 (too few patterns); run 41 draws 32,768
  patterns in five density classes.
- 759 start cells went faster in place to win back the setup that the new loads, wires and clock
  pins took: 754 by one flavour and 5 from RVT to SLVT in two rounds, 764 swaps in all (the
  ECO's report writes a line a swap; sign-off's cells_resized 759 counts cells); SLVT rose from
  1.9% to 2.4% of cells.
- 78 of the 89 spare flops stand on gated clock leaves, up to 47 um of wire from the leaf's
  nearest pin; a change that needs a free-running flop there moves its clock pin in metal.
- The flow from scratch needs 54.01% of the locked outline's core for the new netlist; its
  outline check stands at 54.1% (`OUTLINE_UTILIZATION`).
- The IR drop of 2.67% leaves 0.33 points to the limit. It carries the macros' Liberty power and
  the specification's 12.4 mW together, about four times the macro current that the
  specification assumes.
- Timing through the macros, the power and the IR drop rest on typical-only macro views.
- Release 1.0's global route ended with 14 gcell edges over the derated capacity by one track
  each, all with free tracks, on M6 over the state macros; the ECO's incremental routes were not
  read for overflow. The detailed route has no marker.
- The cell count lies 9.4% over the planned 50,000 (section 5).
- Sign-off's RTL comparison proves 15,049 of 15,930 registers' next states and rests 881,
  multiplier partial products among them, on 64 random runs of 20,000 cycles (run 42).
- The DRC deck ran on 90 of the die's 450 windows.
- The scan flush test checks function only.
- The timing models leave out the crossing bounds; the integration notes give them. The LEF and
  the models have not been tried at a chip's top level.
- A second mutant draw (`--seed 2`, on commit c5807ec) passes its bars with 3 survivors, none in
  the saturation status: the lowest active slot at a wrap of the slot order, which is slot 0 in
  every schedule; the busy bit of slot 16, since in strict slot order a slot other than slot 0
  comes back at most one cycle before its own busy bit clears; and the state read enable at step
  0, whose data X0 replaces.

## 3. Tools

The project needs these installed tools. `tools/README.rst` gives their versions and the steps
that each runs.

| Tool | Use |
|---|---|
| `signoff` | sign-off: every check of the hand-off, and the early constraint checks |
| gatesyn | synthesis |
| laypnr | placement, clock tree, routing and ECO, as the OPENROAD_EXE of OpenROAD-flow-scripts |
| Poppy | simulation of the four-state reset check and the scan flush test |
| eqcheck | equivalence of the synthesized and placed netlists with the RTL |
| OpenROAD-flow-scripts (`$FLOW_HOME`) | the layout flow, with the ASAP7 platform |
| OpenROAD (`openroad`) | layout checks, reports and pictures |
| Verilator | the unit testbenches |
| KLayout | the GDS merge |
| gcc, make, python3, tclsh with tcllib | the C model, the build and the scripts |

## 4. Build and test

Every target runs from the repository root and writes to `build/`.

| Command | What it does |
|---|---|
| `make test` | the landing checks, as continuous integration runs them (`.ci/run`) |
| `make synth-f60`, `make vt-f60` | the derivative's synthesis at 1,066.7 ps; its layout from the floorplan through the tree, the route, the ECO and the Vt recovery (variants `f60`, `f60_eco`, `f60_vt` in `build/flow_f60`); `make place-f60`, `make route-f60`, `make final-f60` stop earlier |
| `make function-f60`, `make bench-f60`, `make coverage-f60`, `make mutants-f60` | sign-off's function checks on the derivative's configuration |
| `make eqcheck-f60`, `make early-f60`, `make check-place-f60` | equivalence of the derivative's netlist, sign-off's early checks and the layout check on its placement |
| `make scan-flush-f60`, `make xcheck-f60`, `make layout-picture-f60`, `make power-sources-f60` | the scan flush test and four-state reset check on the derivative's final netlist; `doc/layout_f60.png`; the IR feed points of its configuration |
| `make release-f60` | `v1.2-f60`'s layout rebuilt from its release commit f306e22 and checked by digest (e1935996fca5): the start of the revision's `[frozen]` check |
| `make power-whole-f60`, `make f60-report-sram-gate-timing` | sign-off's power over the whole workload, from a copy of the configuration without the steady window; the SRAM clock gates' enable slacks, setup at SS and hold at FF |
| `make signoff-f60` | the derivative from its committed files: `v1.2-f60` rebuilt by `make release-f60`, synthesis, layout through the Vt recovery and GDS, the final DEF's digest, the hand-off views, the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`) and `make checks-f60` |
| `signoff run signoff/lmm_stepper_f60.toml -j 4` | the derivative's whole sign-off on its `f60_vt` layout (needs `make handoff-f60` first, for `rebuilt`) |
| `make checks-f60` | the own checks of the derivative's final layout: layout reports, clock paths, the SRAM gates' enables, the hold from `scan_en` into `apb_pclk`, power split, spare clusters, final layout check, LEF reach, scan flush, SRAM clock edges, reset check |
| `make handoff-f60`, `make views-f60`, `make lef-reach-f60` | the derivative's views in `build/handoff_f60/`; its LEF, models and SDC copied into `views/lmm_stepper_f60`; the LEF's 235 pins routed from a small top |
| `make f60-report-clock-report` | the clock report of the derivative's final layout, one session a corner: insertion delay, skew and the SRAM clock pins' advance at SS and FF (at least 50 ps at FF), the SRAM clock pins' rise slew at TT (at most 60 ps) |
| `make f60-report-clock-paths`, `make grt-f60`, `make congestion-picture-f60` | the tree's path to each SRAM clock pin and its early nodes; the derivative to global route; the loading channels' congestion picture |
| `make sram-edges-f60`, `make sram-edges-bad-f60` | the workload run with each SRAM clock pin's rising edges held to its port's accesses over the steady window (`F60_SRAM_EDGES_NETLIST=synth` or `final` for a netlist); the same on a copy with one gate held open, which passes only when the check fails at that pin |
| `make scan-mode-f60`, `make mutant-proofs-f60`, `make mutant-short-reset-f60` | the bench's `scan_mode` run with the macro pins watched (`F60_SCAN_MODE_NETLIST=synth` or `final` for a netlist); eqcheck in mode reset of the surviving mutants; the directed APB reset run on a mutated copy |
| `make signoff-1067` | the grade: release 1.2 rebuilt from its commit and checked by digest, the grade's synthesis and layout from scratch, its hand-off views, its whole sign-off and `make checks-1067` |
| `make synth-1067`, `make vt-1067` | the grade's synthesis at 937.5 ps; its layout from the floorplan through the spare clusters, the tree, the route, the ECO and the Vt recovery (variants `g1067`, `g1067_eco`, `g1067_vt`); `make route-1067`, `make final-1067` and `make eco-1067` stop earlier |
| `make release-1.2`, `make release-1.2-lef` | release 1.2's layout from its commit (after releases 1.0 and 1.1), checked by digest, the start of the 40-forward parts' `[frozen]` checks; its hand-off LEF made in its own tree |
| `make handoff-1067`, `make lef-compare-1067` | the grade's views in `build/handoff_1067/`; its LEF against release 1.2's |
| `make checks-1067`, `make grade-1067-TARGET` | the own checks of the grade's layout after its sign-off; one own check (`check-final`, `layout-reports`, `spare-report`, ...) on the grade's layout |
| `make signoff` | the 937.5 MHz part: release 1.2 rebuilt from its commit and checked by digest, synthesis and layout from scratch, the hand-off views, the whole sign-off (`SIGNOFF_ARGS=--record` or `--release`), the own layout checks, the spare report and the LEF against release 1.2's |
| `make release-1.1`, `make release-1.0` | release 1.1's and release 1.0's layouts from their commits, checked by digest; release 1.1's functional ECO (`make func-vt`) and release 1.2's metal-only ECO (`make metal-eco`) run in their own commits, 93fd601 and 8ecbac8, whose scripts stay in `flow/` outside this build |
| `make gds-compare`, `make lef-compare LEF_A=...`, `make release-1.1-lef` | two GDS files layer by layer; two hand-off LEFs (`LEF_ALLOW=OBS` prints obstruction differences as allowed); release 1.1's hand-off LEF made in its own tree |
| `make scan-en-hold`, `make grade-1067-scan-en-hold`, `make f60-report-scan-en-hold` | hold from `scan_en` into the `apb_pclk` scan flops and clock gates at FF in the shift and flow modes, on each part's final layout |
| `make spare-report` | the spare-cell report of the signed-off DEF (`SPARE_DEF=...` for another) |
| `make layout-picture-final` | `doc/layout.png` from the signed-off DEF, spare cells marked |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of the signed-off layout in `build/handoff/` |
| `make function` | sign-off's bench, coverage and mutant checks |
| `make synth` and `make synth-trials` | synthesis at K = 4, and the trial syntheses at K = 2, 3 and 4 |
| `make place`, `make final`, `make eco`, `make vt` | the 937.5 MHz part's layout from scratch to placement, to the routed GDS, the timing ECO on the routed database, and the Vt recovery after it, whose final database is the signed-off layout (variants `base`, `eco`, `vt` in `build/flow`) |
| `make layout-reports` | Vt mix, clock gating, clock tree and hold cells of the signed-off layout |
| `make check-final`, `make power-split` | the layout check on the signed-off DEF, and the sign-off's power split by part |
| `make scan-flush SCAN_STAGE=6_final` | the scan flush test on the signed-off netlist |
| `make xcheck` | the four-state reset check on the RTL and the synthesized netlist |
| `make bench-netlist` | every run of the top-level bench on the synthesized netlist (`BENCH_NETLIST=...` for another), from five start states of the flops |

`make test` runs these steps and prints a line for each: the C model's tests, the comparison of
the generated drift-weight table, the unit testbenches (the APB side's among them, with the cut
CTRL write swept over 40 `clk` cycles), sign-off's lock, design, bench, coverage
and mutant checks, synthesis, equivalence of the synthesized netlist, the flow to placement with
the layout check, equivalence of the placed netlist, sign-off's early checks on the placed DEF,
and the four-state reset check; then for the derivative its function checks, the scan mode run
with the macro pins watched, the SRAM clock edges against accesses on the RTL, synthesis,
equivalence, the flow to placement with the layout check, and sign-off's early checks.

## 5. Size by unit and factor count

The plan sets the factor count K within 2 to 4 to the first synthesis nearest 50,000 cells. The
first synthesis at SS gave 37,814, 45,280 and 53,159 cells for K = 2, 3 and 4 (commit af840b5),
so K = 4. Registers have since been kept by name for sign-off's RTL comparison, which adds 0.9 to
2.4% of cells. The table gives the counts of `make synth-trials` on the RTL of commit b972227.

| Unit | Cells, K = 2 | Cells, K = 3 | Cells, K = 4 | Flops, K = 2 | Flops, K = 3 | Flops, K = 4 |
|---|---:|---:|---:|---:|---:|---:|
| `lmm_stepper` (top level) | 1,617 | 1,825 | 2,032 | 251 | 285 | 319 |
| `u_apb` | 149 | 149 | 149 | 83 | 83 | 83 |
| `u_carry_busy_clear` | 14 | 14 | 14 | 6 | 6 | 6 |
| `u_carry_drift_c` | 1,494 | 1,944 | 2,394 | 735 | 960 | 1,185 |
| `u_carry_drift_p` | 1,088 | 1,283 | 1,475 | 540 | 642 | 744 |
| `u_carry_read` | 323 | 389 | 455 | 160 | 192 | 224 |
| `u_carry_update_c` | 394 | 394 | 394 | 187 | 187 | 187 |
| `u_carry_update_p` | 2,037 | 2,588 | 3,155 | 1,048 | 1,348 | 1,648 |
| `u_carry_weight_c` | 2,048 | 2,672 | 3,296 | 984 | 1,284 | 1,584 |
| `u_carry_weight_p` | 1,472 | 1,756 | 2,038 | 720 | 856 | 992 |
| `u_drift_corrector` | 2,174 | 3,366 | 4,656 | 281 | 419 | 557 |
| `u_drift_predictor` | 2,215 | 3,359 | 4,746 | 281 | 419 | 557 |
| `u_dwu_corrector` | 1,504 | 1,493 | 1,500 | 134 | 134 | 134 |
| `u_dwu_predictor` | 1,452 | 1,469 | 1,474 | 134 | 134 | 134 |
| `u_fwd_out` | 4,400 | 4,397 | 4,429 | 2,662 | 2,662 | 2,662 |
| `u_ldmem` | 120 | 141 | 160 | 82 | 100 | 118 |
| `u_nrm_in` | 350 | 419 | 483 | 170 | 234 | 298 |
| `u_regs` | 1,380 | 1,335 | 1,318 | 267 | 267 | 267 |
| `u_reset` | 12 | 12 | 12 | 8 | 8 | 8 |
| `u_sched` | 5,240 | 5,334 | 5,517 | 1,699 | 1,715 | 1,731 |
| `u_state` | 288 | 282 | 292 | 73 | 73 | 73 |
| `u_update_corrector` | 3,489 | 5,114 | 6,652 | 391 | 535 | 679 |
| `u_update_predictor` | 3,122 | 4,580 | 5,950 | 391 | 535 | 679 |
| `u_x0` | 1,779 | 1,776 | 1,840 | 1,049 | 1,049 | 1,049 |
| **total** | 38,161 | 46,091 | 54,431 | 12,336 | 14,127 | 15,918 |

At K = 4 the design holds 54,431 cells, 8.9% over the planned 50,000; release 1.1's RTL gives
54,708 (sign-off's count, run 42), 9.4% over. With the registers kept,
K = 3 now lies nearer, 3,909 cells under 50,000 against 4,431 over. The design is neither padded
nor cut to meet the figure.

## 6. Outline, scan and clock

The outline is frozen with the RTL and locked: the netlist's cells, each flip-flop at its scan
flip-flop's area, and the macros, 16,959.4 um2, at 54% over the L core gave a 293.76 x 146.88 um
die, a 2:1 box with its 146.88 x 73.44 um north-east quarter notched, with a 1.08 um core margin
and a 31,413.5 um2 L core. `OUTLINE_HEIGHT` fixes it, and the outline hook fails on a netlist
that needs more than 54% of it. After placement the cells and taps take 55.2% of the L core
(own utilization script, run 27). Placed timing at SS in the functional mode, with scan flops,
clock gates, 5% OCV and 32 ps uncertainty, is +2.0 ps worst and 0.0 ps total setup slack (run
27; run 23, with the floorplan repair's `xp` cells, gave -45.4 ps and -1,106.3 ps).

Scan has 8 chains, stitched by location after global placement, one clock domain each, and
ordered again along the clock tree's leaves after the tree. Each chain starts and ends on its
band's two westmost flops; the table gives the layout check's figures on the final DEF of run
29, and the lengths of release 1.1, whose ECO put its 12 new registers inside chains 1 to 4 and
left every chain's ends as they were. Chain 1's band lies beside the loading macros, so its ends
stand in the east loading channel. The 89 spare flops stand on no chain.

| Chain | Domain | Flops, release 1.1 | Ends, x from the west edge |
|---|---|---:|---|
| 0 | apb_pclk | 87 | 11.0 um and 12.3 um |
| 1 | clk | 2,263 | 45.8 um and 69.6 um |
| 2 | clk | 2,264 | 16.0 um and 35.9 um |
| 3 | clk | 2,269 | 1.9 um and 1.9 um |
| 4 | clk | 2,264 | 1.2 um and 1.2 um |
| 5 | clk | 2,262 | 2.2 um and 2.2 um |
| 6 | clk | 2,262 | 3.2 um and 4.3 um |
| 7 | clk | 2,259 | 7.7 um and 7.9 um |

No chain ends on a synchronizer's first stage. The SRAMs' chip and write enables are held off
while `scan_en` is 1, and the flush test shows a shift leaves all nine macros' contents
unchanged. The clock tree puts each SRAM clock pin on its own tap buffer. The core clock's
insertion delay is 382.6 ps at SS and 220.5 ps at FF, with 24.8 ps of skew (run 42; run 30: 381.9 ps, 220.7 ps and 25.0 ps).

## 7. Releases

Releases 1.2.1 (`lmm_stepper`, tag `v1.2.1`), 1.2.1-1067 (`lmm_stepper_1067`, tag
`v1.2.1-1067`) and f60.2 (`lmm_stepper_f60`, tag `v1.2-f60.2`) are the three parts laid out
anew from one RTL and one constraint file: the register file's write-accept term qualified by
the handshake reset, and `scan_en`'s hold into the `apb_pclk` registers timed. Each keeps its
predecessor's outline, pins and pin order and INFO value. The section "Release 1.2.1 of the three
parts" above gives their runs.

The power revision of `lmm_stepper_f60` is tag `v1.2-f60.1`: `v1.2-f60` with each SRAM clock
pin gated to its accesses and the loading selects kept at the macros. Run 200 made its layout,
run 205 recorded its figures and run 206 is its release run; run 211 is its clean-clone run,
`make signoff-f60`, which rebuilt the same final DEF and passed. `make release-f60` rebuilds `v1.2-f60` from its commit, the start of the
revision's frozen check.

The long-tenor derivative `lmm_stepper_f60` is tag `v1.2-f60`: release 1.2's function with up
to 60 forwards on a larger L die with the same edges, from the RTL frozen at 8aa1390. Run 159
made its layout, run 172 recorded its figures and run 174 is its release run (on commit 1cbe706,
the design files of the tag); run 188 is its clean-clone run, `make signoff-f60`, which rebuilt
the same final DEF and passed. Its abstract
views are committed in `views/lmm_stepper_f60`.

The speed grade `lmm_stepper_1067` is commit 6fa9106, tag `v1.2-1067`: release 1.2's RTL laid
out from scratch at 937.5 ps on release 1.2's outline, pins and pin order. Run 77 made its
layout and run 78 recorded its figures; runs 82 and 83 are its release run and its clean-clone
run. Release 1.2 stays buildable and signed off from its tag, and
`make release-1.2` rebuilds it from its commit in this tree.

Release 1.2 is commit 8ecbac8, tag `v1.2`: release 1.1 with `sat_pause` and REVISION, made by the metal-only
ECO on release 1.1's final database from its spare cells (run 48); only M2 to M7 and V1 to V6
change. Run 50 recorded its figures; runs 51 and 52 are its release run and its clean-clone
run. `make release-1.1` rebuilds release 1.1 from its commit.

Release 1.1 is commit 93fd601, tag `v1.1`: release 1.0 with the saturation status, made by
the functional ECO on release 1.0's final database, the spare cells, and hand-off SDC files that
read without the sign-off command. Run 42 recorded its figures; runs 43 and 44 are its release
run and its clean-clone run.

Release 1.0 is commit 6b1083b, tag `v1.0`. It holds the RTL frozen at b972227, the flow with
the ECO and the Vt recovery, and the hand-off views of its layout. Run 31 signed it off at the
release bars; run 32 rebuilt it from a clean clone and passed. `make release-1.0` rebuilds it
from its commit.

## 8. Review

The table gives every finding of the design review (DR-1 to DR-10, L1 to L10), of the second
review (R2-1, R2-2), of the saturation status of release 1.1 (R3-1 to R3-8) and of the speed
grade's plan (R5-1 to R5-6), of the long-tenor derivative's plan (R6-1 to R6-4, R6-L1 to R6-L6),
of its hand-off (H1 to H10), and of its power revision (P1 to P3, R7-1 to R7-8, H11 and later) in
short.
`doc/design_review.rst` holds each in full, with the run that closed it.

| Id | Failing case | Answer in the design | Covered by | State |
|---|---|---|---|---|
| DR-1 | Output credits and busy clear did not cover the latency bound | credit counter in the scheduler, 40-entry FIFO | bench `workload`, `stalls` | closed |
| DR-2 | Fifteen multipliers on the loading row | normals folded into the projections, 4K multipliers | synthesis by unit; bench bit-exact | closed |
| DR-3 | A reset of one domain replays or invents an APB transfer | each reset synchronized into both domains, PSLVERR during a core reset | bench `resets` | closed |
| DR-4 | A paused run counted as idle | configuration, X0 and window writes refused while not idle | bench `pause`, `apb` | closed |
| DR-5 | Start accepted with N = 0 or NUM_STEPS = 0 | start refused outside 1 <= N <= 40, 1 <= NUM_STEPS <= N | bench `edges` | closed |
| DR-6 | A window read while running takes the loading macro | window accesses refused unless idle | bench `apb` | closed |
| DR-7 | Abutted macros block their pin faces | mirrored pairs, every pin face on a channel | layout picture, routing (runs 19 and 23) | closed |
| DR-8 | A 50 ps SRAM clock advance at SS is too little at FF | own tap buffer per SRAM clock pin, at least 50 ps ahead at FF | clock report (runs 20 and 25) | closed |
| DR-9 | scan_en held at 1 leaves shift untimed | case analysis scan_en = 0 in func only | sign-off shift timing (runs 21 and 25) | closed |
| DR-10 | The plan's flop count was low | cells and flops counted by unit for K = 2, 3, 4 | synthesis trials | closed |
| L1 | Missing state-read travel stage | cycle 2 registers the read data | bench; timing | closed |
| L2 | Kit macro models wrong | own models pin for pin with LEF and Liberty | sign-off `macros`; bench | closed |
| L3 | Output data not 0 while tvalid is 0 | output register reset | bench | closed |
| L4 | Stray normals beats across runs | exactly PATH_COUNT x NUM_STEPS beats, flush at abort | bench `edges`, `pause` | closed |
| L5 | Row-count check could never fire | removed | none needed | closed |
| L6 | Scan shift drives the SRAM enables | enables held off while scan_en is 1 | scan flush test | closed |
| L7 | Chain ends far from the west edge | chain ends on each band's westmost flops | layout check; sign-off port timing | closed |
| L8 | Obstruction over a box die's notch | L polygon die | floorplan; hand-off LEF | closed |
| L9 | No power figure behind the IR budget | power estimated before sizing the grid | sign-off `power`, `ir` | closed |
| L10 | M7 via landings and pass-through hold cells | via stacks where straps cross; hold cells counted | sign-off `grid`; hold cell report | closed |
| R2-1 | A held beat after a clear shifts the next run | beats taken only in a run; generator reset after an abort | bench `pause` | closed |
| R2-2 | Clear during a stalled pause undefined | clear acts as a pause, then aborts to idle | bench `pause` | closed |
| R3-1 | N5 and N10, N4 and N9 clamp together in the saturation case | a pulse per point; cases that clamp N1, N5, N6 or N10 alone, and all but N4 | bench `saturation`; unit benches | closed |
| R3-2 | A bubble with stale data sets a point | pulses gated by the stage valid bit | every bench run at done | closed |
| R3-3 | The last run's points read in the next run | a start request clears SAT_POINTS, as clear while idle and `rst_n` do | bench `saturation` | closed |
| R3-4 | Clear in a stalled sweep (R2-2) with points set | clear takes effect at idle; a resume before it keeps the points | bench `pause` | closed |
| R3-5 | A host reads SAT_POINTS after the clamped beat | bit set one cycle after the clamp, at least 2 cycles before the beat | bench `saturation` | closed |
| R3-6 | A read during a run undefined | points clamped so far; exact while issue is stopped | bench `saturation`, `pause` | closed |
| R3-7 | STATUS bit 5 and SAT_POINTS disagree | bit 5 decoded from SAT_POINTS in the read's cycle | bench `saturation`, `pause`; unit bench | closed |
| R3-8 | A write to the newly mapped 0x040 | read-only, PSLVERR and no effect | bench `apb`, `saturation`; unit bench | closed |
| R5-1 | The 35 ps setup margin for the top level is read in the flow, which was optimistic on input paths by up to 8.3 ps | flow input margin of 6.5 ps in the grade's flow mode | run 78: +39.2 ps at sign-off; run 80: the flow never reads sign-off's worst 300 better | closed |
| R5-2 | The ready input to the output unit's 242 clock gates binds with little spread | synthesis at 937.5 ps and the repairs; gates unchanged | run 78: the class at +45.1 ps, 105 endpoints within 10 ps | closed |
| R5-3 | The grade's mean clock arrival moves from release 1.2's | root buffer at the `clk` port; the integration notes give the grade's arrivals | run 79: 346.0 ps at SS, 214.2 ps at FF (release 1.2: 382.6, 220.5) | closed; a top rebalances its tree |
| R5-4 | The netlist fills 54.9% of the fixed outline's core, over the 54% of the sizing | the locked outline stands; the fit check at 55.0% | run 78: placement, routing and DRC pass at 57.5% over the L core (run 81) | closed as a stated departure |
| R5-5 | Release 1.2's grid fails VSS at the grade's current (3.02%) | M5 straps 0.216 um, M8 1.6 um | run 78: VDD 1.59%, VSS 1.84%; grid and routing pass | closed |
| R5-6 | Hold compared with sign-off only at the worst endpoint | endpoint-by-endpoint comparison at FF; the derivative's flow keeps 13 ps after the route, 18 ps at the tree | runs 85, 86: the flow -6.0 to +2.7 ps from sign-off over its 3,000 worst; runs 110, 111 on the derivative: -2.2 to +3.1 ps | closed |
| R6-1 | 20 SRAM clock pins at 2.522 mW each in Liberty: about 88 mW at TT, not 75 to 85 | power plan by clock pin | run 121: macros 74.44 mW, total 88.24 mW | closed |
| R6-2 | A grid sized for 22.4 mW of macro power fails at the whole 88 mW | grid from the IR map with the grade's strap widths, aim 2.8% | runs 106, 121: VDD 1.60%, VSS 2.17% | closed |
| R6-3 | A loading channel's mouth carries 1,046 nets against 867 to 962 tracks | each macro selects its own half and merges its own word (8aa1390); an M6 blockage over B and C for the global route and a 14.92 um C-D channel; in the power revision the selects in kept modules | run 159: 24 gcell edges by 25 tracks, 14 at the channels; run 200: 3 edges by 4 tracks, none in a channel, mouths 191 and 305 nets | closed in the revision |
| R6-4 | Twelve taps planned for 20 SRAM clock pins | a tap for each clock pin; a buffered branch for the state row | runs 159, 170: 20 pins 68.7 to 87.6 ps ahead at FF, clock report PASS | closed |
| H1 to H10 | The hand-off of the derivative, read as the array's integrator: notch pins unreachable, no clock figure from the pin, orientation and origin grid, power joins, APB-side table, tool names in views, and lesser points | clear approaches to the notch pins in the derivative's LEF; clock means from the pin; notes section 11 completed | runs 160 to 181; `make lef-reach-f60` (run 175) | closed for the derivative; release 1.2's and the grade's LEFs keep the notch strip |
| P1 | A gate as the last stage drives the 25 fF SRAM clock pin at about 103 ps of slew against 60 ps | the gate ahead of an SLVT tap buffer that drives the pin; the clock report checks the slew at TT | final layout 26.1 to 27.7 ps | closed |
| P2 | The gate's delay takes the advance under the 50 ps floor | SLVT branch, hub, gate and tap; the branch from the `clk` port's net | final layout 53.4 to 75.5 ps at FF, state pins 53.4 to 59.7 ps | closed at the floor; aim open for the state pins |
| P3 | A goal on the whole-run baseline fails although the gating works | baseline in the steady window; goal on `macro_power_mw` at most 34 mW | runs 190, 203: 74.50 to 31.52 mW | closed |
| R7-1 to R7-8 | The power revision at cb22e9a: RTL runs without the gate's model, a scan-mode watch blind to state writes, the strong gate's input load on the hub, no SRAM pin slew check, two specification errors, unenforced gate counts, no test for edge-only mutants | cell models in every RTL run; watch at the core clock; small gate and tap; slew check; corrected sections 12.3 and 12.5; count checks; `make sram-edges-f60` | runs 193 to 201, 218, 221 to 223 | closed |
| R6-L1 to R6-L6 | Macro height against the quarter, power range, accumulator count, reset exception, missing floorplan section, table header | corrected in the documents | floorplan document section 11; specification section 11; interface specification section 4.2 | closed |

## 9. RTL freeze

The RTL of release 1.0 is frozen at commit b972227, the last RTL change of the first full pass,
which the sign-off's RTL comparison called for: each carry stage's registers stand in their own
block, so the RTL and the netlist name them alike.

Release 1.1 lifts the freeze for one change: the saturation status (SAT_POINTS at `0x040` and
STATUS bit 5). The RTL is frozen again at the commit of that change.

Release 1.2 lifts the freeze for one change: CTRL bit 2, `sat_pause`, and INFO REVISION. The RTL
is frozen again at commit 583f413, the commit of that change. A later RTL change names its
reason (a report, a review finding or a failing test) in its commit.

The speed grade `lmm_stepper_1067` changes no RTL: every path class closes at 937.5 ps with
release 1.2's RTL (run 78), so the freeze at commit 583f413 stands for both parts, and sign-off's
equiv and rtl checks of the grade compare its final netlist with that RTL.

The long-tenor derivative lifts the freeze of `lmm_stepper` for one change: `MAX_FORWARDS` and
the derivative's sizes, loading macros and window read-modify-write, merged at commit 809a18d.
`lmm_stepper` keeps release 1.2's function cycle for cycle: `make synth` and `make synth-1067`
give byte-identical netlists (sha256 0cd67981876e and c75d3803c4d6), and sign-off's equiv and rtl
checks of release 1.2's and the grade's rebuilt layouts pass against the changed RTL (runs 122
and 123). The freeze of `lmm_stepper` is declared again at commit 809a18d; the one later change
to a shared file, the derivative's loading select by macro at 8aa1390 (review R6-3), lies in a
block that only the derivative elaborates, and leaves both netlists byte-identical.

The RTL of `lmm_stepper_f60` is frozen at commit 8aa1390. Its synthesized netlist at 1,066.7 ps
has 55,991 cells (16,470 registers) and 22,299.2 um2 of cells and macros in the synthesis
report (`make synth-f60`). With its scan flops and twelve macros it takes 23,710.0 um2, which
the sizing rule at 54% turns into the outline 346.68 x 173.34 um (53.9% of the 43,951.6 um2
L core), the outline frozen in `flow/config_f60.mk` from the trial netlist (run 91).

Release 1.2.1 lifts the freeze of all three parts for one change, named by a failing test (run
228): the register file's write-accept term is qualified by the handshake reset
(`rtl/lmm_regs.sv`). The RTL is frozen again at commit a2a841a.

The power revision of `lmm_stepper_f60` lifts the freeze for two changes, both named by a report
or a review: the SRAM clock gates (run 172's power report; commits 74ed133 and 2b5eb50, the gate
cell chosen by the tree-stage trials of review R7-3) and the loading selects in kept modules
(review R6-3). `lmm_stepper`'s netlists stay byte-identical, and sign-off's equiv and rtl checks of
release 1.2's and the grade's rebuilt layouts pass against the changed RTL (runs 215 to 217). The
RTL is frozen again at commit 2b5eb50.

## 10. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, and `files.f` |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the bit-exact C model, the drift-weight table generator and the vector generator |
| `tb/` | the top-level testbench |
| `tests/` | test cases, unit testbenches, the scan flush test and the four-state reset check |
| `constraints/` | the constraints of every mode |
| `flow/` | layout flow settings, hooks, the ECO and Vt recovery stages and the hand-off views |
| `scripts/` | layout checks, reports, the IR feed points and the landing check runner |
| `tools/` | synthesis, equivalence and tool-specific make includes |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, model, design review, hand-off notes and release notes |
