# lmm_stepper

`lmm_stepper` is the forward-rate path stepper of a LIBOR-market-model Monte Carlo accelerator.
It evolves the log-forwards of 32 resident paths with a four-factor log-Euler predictor-corrector
step in spot measure and sustains one forward update per cycle of its 937.5 MHz core clock.
Normals enter on a 64-bit AXI4-Stream from a generator in the die's notch, updated log-forwards
leave on a 64-bit AXI4-Stream, and an APB3 register file on a 250 MHz clock configures a run.
The block is one level, hardened flat on ASAP7 in an L-shaped die with nine SRAM macros.
The specification, the interface specification and the floorplan are in `doc/`.

<img src="doc/layout.png" width="520" alt="Signed-off layout: L die, four loading macros in the north-west, five state macros in the south-east arm">

The figures in this file come from commit 1b3c94a: its whole sign-off, `make signoff` in a clean
clone (run 25, record "Whole sign-off" in `runs/`), and the runs named beside them.

## 1. Targets and results

The block is signed off. `make signoff` in a clean clone of commit 1b3c94a, with an empty home
folder, rebuilt the design from the RTL to the GDS with the ECO and the hand-off views, gave
SIGNOFF PASS (27 checks passed, every mode and corner, 3,328 s on 4 cores), and then passed every
own check: Vt mix, clock gating, clock tree at SS and FF, hold cells, utilization, the four-state
reset check and the scan flush (run 25, 70 min 10 s in all). The lock, which a clone has no copy
of, was not applicable there; `signoff run --only lock` passes in the project's folder. The macros
have typical-only timing views and a power figure of their own, so slack through them, power and
IR drop are estimates.

The table gives each target of the specification against its measured result.

| Target of the specification | Measured | Run |
|---|---|---|
| Core clock 937.5 MHz (1,066.7 ps), setup at SS (0.63 V, 100 C) with 5% OCV and 32 ps uncertainty | worst setup slack +33.7 ps; TT +224.6 ps, FF +291.2 ps | whole sign-off |
| Hold met at FF as well, 10 ps uncertainty | worst hold slack +10.5 ps at FF, +25.3 ps at SS | whole sign-off |
| APB clock 250 MHz, asynchronous to the core | timed in both modes; 8 of 8 crossing items pass | whole sign-off |
| Scan shift at 100 MHz, full scan | 15,918 of 15,918 flops on 8 chains; shift setup +5,427.4 ps, hold +10.5 ps | whole sign-off; scan flush |
| Clock gating throughout | 97.8% of registers behind a clock gate (1,325 gates) | own check in `make signoff` |
| I/O budgets: normals 430 ps, output stream 530 ps, APB 1.8 ns | all ports within budget; port skew 17.8 ps | whole sign-off |
| One forward update per cycle, sustained | 1.0000 cycles per update over the steady state | bench `workload` |
| Bit-exact to the C model | the bench passes on the RTL, the synthesized and the final netlist | whole sign-off (bench, gatesim) |
| About 50,000 cells and nine SRAM macros | 54,431 cells at K = 4 (15,918 registers), nine macros | synthesis |
| Outline: L, 2:1 box, north-east quarter notched, 54% starting utilization | 293.76 x 146.88 um die, 54.0% starting utilization | runs 19 and 23 |
| Edges: normals on the notch edges, output on the south edge, APB, clocks and scan on the west | every signal pin on its edge | layout check |
| Signals on M1 to M7, M8 and M9 power only | signals on M2 to M7, 369,141 um; none on M8 or M9 | whole sign-off |
| Static IR drop at most 3% per rail | VDD 2.44% (17.1 mV), VSS 2.67% (18.7 mV), bumps on a 50 um pitch per rail (estimate) | whole sign-off |
| Vt mix after recovery: SLVT at most 25%, RVT at least 35% of cells | SLVT 4.8%, LVT 13.9%, RVT 81.3% of 63,877 cells | own check in `make signoff` |
| DRC and LVS, no class of error beyond a stock block's | 0 DRC markers in judged rules, 0 router markers, LVS 7 of 7 | whole sign-off |
| Global route without overflow | 0 gcell edges over capacity; tightest area 89% | run 23 |
| Power (no limit) | 61.9 mW at TT on the sustained workload, macros 48.9 mW (estimate) | whole sign-off |

The SRAM clock pins lead the registers' mean arrival by 59.8 to 132.7 ps at FF (at least 50 ps
asked), and the worst hold slack at an SRAM input is 51.4 ps at FF (own checks of run 25).

## 2. Closed and open

Closed:

- The sign-off command passes on the layout after the ECO, and every own check after it
  (section 1).
- The flow runs from the RTL to the GDS in one command, `make signoff`, with a saved database a
  stage; a stage is redone when its hooks' or the configuration's content changes.
- Global routing ends with no gcell edge over capacity (run 23). The last edge, over a state
  macro, came from the via stacks' M6 pads under the M8 straps; the grid now has 0.8 um M8 straps
  every 5.4 um with two rows of cuts a stack (record "Routing overflow").
- No sign-off item fails, so the project keeps no `signoff/pending` list.
- The synthesized and the placed netlist are proved equal to the RTL (eqcheck, 40 s and 42 s).
- Each own check was seen to fail on a bad input (the run records of checks on bad inputs).
- `make test` passes from a clean clone of commit 50c2430 with an empty home folder: 10 of 10
  steps in 13 min 50 s.

Open, and weaknesses found:

- The IR drop of 2.67% leaves 0.33 points to the limit, on macro power that is an estimate.
- The cell count lies 8.9% over the planned 50,000 (section 5).
- Timing through the macros, the power and the IR drop rest on typical-only macro views.
- Sign-off's RTL comparison proves 48,263 of 49,141 points and rests 878, multiplier partial
  products among them, on 20,000 random cycles. eqcheck proves the synthesized and the placed
  netlist equal to the RTL, and sign-off's equivalence check the final netlist equal to the
  synthesized one.
- The DRC deck ran on 90 of the die's 450 windows.
- The ECO takes hold from 5.0 to 10 ps of margin with 1,524 buffers (run 24). Of the layout's
  4,490 hold cells, 3,550 sit on scan inputs and none on an SRAM input.
- The scan flush test checks function only. A chip enable that is wrong on a macro that only
  reads shows in its enable check, never as a changed word.
- The hand-off LEF blocks M1 to M9 over the whole L, and its timing models leave out the
  crossing bounds. Neither has been tried at a chip's top level.
- Setup slack after the ECO is 26.3 ps in the flow and 33.7 ps at sign-off, 3.2% of the period.
  The worst paths are multiplier partial products.
- The flow's stages bar the platform's `xp` cells, but the final layout holds 8,865 of them (fill
  left out), most of them `INVxp33` from synthesis and from the stock floorplan step's repair.
- The mutant draw has no survivor now. The carry stages' valid bits only enable their clock
  gates, so a mutant on them changes no output.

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
| `make signoff` | RTL to GDS with the ECO, the hand-off views, the whole sign-off and the own layout checks |
| `make handoff` | GDS, LEF, Liberty at SS and FF, netlist, SPEF and SDC of the signed-off layout in `build/handoff/` |
| `make function` | sign-off's bench, coverage and mutant checks |
| `make synth` and `make synth-trials` | synthesis at K = 4, and the trial syntheses at K = 2, 3 and 4 |
| `make place`, `make final`, `make eco` | the layout flow to placement, to the routed GDS, and the ECO on the routed database |
| `make layout-reports` | Vt mix, clock gating, clock tree and hold cells of the signed-off layout |
| `make scan-flush SCAN_STAGE=6_final` | the scan flush test on the signed-off netlist |
| `make xcheck` | the four-state reset check on the RTL and the synthesized netlist |

`make test` runs these steps and prints a line for each: the C model's tests, the comparison of
the generated drift-weight table, the unit testbenches, sign-off's lock, design, bench, coverage
and mutant checks, synthesis, equivalence of the synthesized netlist, the flow to placement with
the layout check, equivalence of the placed netlist, sign-off's early checks on the placed DEF,
and the four-state reset check.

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

At K = 4 the design holds 54,431 cells, 8.9% over the planned 50,000. With the registers kept,
K = 3 now lies nearer, 3,909 cells under 50,000 against 4,431 over. The design is neither padded
nor cut to meet the figure.

## 6. Outline, scan and clock

The outline is sized from the synthesized netlist: its cells, each flip-flop at its scan
flip-flop's area, and the macros, 16,959.4 um2, at 54% over the L core give a 293.76 x 146.88 um
die, a 2:1 box with its 146.88 x 73.44 um north-east quarter notched, with a 1.08 um core margin
and a 31,413.5 um2 L core (run 19, 54.0%). After placement the cells and taps take 55.3% of the L
core (own utilization script, runs 19 and 23). Placed timing at SS in the functional mode, with
scan flops, clock gates, 5% OCV and 32 ps uncertainty, is -45.4 ps worst and -1,106.3 ps total
setup slack (run 23; run 19 gave -46.3 ps and -1,099.5 ps), within the 5% of the period (-53 ps)
that the trial netlist allows; the clock tree's repair and the ECO close it.

Scan has 8 chains, stitched by location after global placement, one clock domain each. Each
chain starts and ends on its band's two westmost flops; the table gives the layout check's
figures on the placement of run 23. Chain 1's band lies beside the loading macros, so its ends
stand in the east loading channel.

| Chain | Domain | Flops | Ends, x from the west edge |
|---|---|---:|---|
| 0 | apb_pclk | 87 | 1.8 um and 2.1 um |
| 1 | clk | 2,262 | 69.6 um and 69.6 um |
| 2 | clk | 2,262 | 35.7 um and 36.0 um |
| 3 | clk | 2,262 | 2.7 um and 3.6 um |
| 4 | clk | 2,262 | 1.5 um and 2.5 um |
| 5 | clk | 2,262 | 2.5 um and 2.4 um |
| 6 | clk | 2,262 | 2.5 um and 2.4 um |
| 7 | clk | 2,259 | 6.9 um and 6.9 um |

No chain ends on a synchronizer's first stage. The SRAMs' chip and write enables are held off
while `scan_en` is 1, and the flush test shows a shift leaves all nine macros' contents
unchanged. The clock tree puts each SRAM clock pin on its own tap buffer. The core clock's
insertion delay is 379.8 ps at SS and 216.5 ps at FF, with 28.7 ps of skew (whole sign-off).

## 7. Review

The table gives every finding of the design review (DR-1 to DR-10, L1 to L10) and of the second
review (R2-1, R2-2) in short. `doc/design_review.rst` holds each in full, with the run that closed
it.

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

## 8. RTL freeze

The RTL is frozen at commit b972227. That commit is the last RTL change of the first full pass,
which the sign-off's RTL comparison called for: each carry stage's registers now stand in their
own block, so the RTL and the netlist name them alike. A later RTL change names its reason (a
report, a review finding or a failing test) in its commit.

## 9. Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module a file, and `files.f` |
| `sim/` | behavioural models of the two SRAM macros |
| `model/` | the bit-exact C model, the drift-weight table generator and the vector generator |
| `tb/` | the top-level testbench |
| `tests/` | test cases, unit testbenches, the scan flush test and the four-state reset check |
| `constraints/` | the constraints of every mode |
| `flow/` | layout flow settings, hooks, the ECO stage and the hand-off views |
| `scripts/` | layout checks, reports, the IR feed points and the landing check runner |
| `tools/` | synthesis, equivalence and tool-specific make includes |
| `signoff/` | the sign-off configuration and the specification's limits |
| `runs/` | the table of layout runs and a record of each run that decided something |
| `doc/` | specification, interface, floorplan, model and design review |
