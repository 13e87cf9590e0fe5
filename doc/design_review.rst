lmm_stepper design review
=========================

1. Scope
--------

The plan was reviewed against the requirements before any RTL, by reviewers who had no part in it.
Each row below gives a failing case that they showed, its severity, the answer in the design and the
test or run that covers it. A second round of cases, found by reading the plan, follows in section 3.
Section 4 holds the review of the saturation status that release 1.1 adds, section 5 that of
the pause on saturation that release 1.2 adds, section 6 that of the plan of the speed grade
``lmm_stepper_1067``, section 7 that of the plan of the long-tenor derivative
``lmm_stepper_f60``, and section 8 that of the derivative's hand-off views and notes, read as an
integrator reads them. The state column says
whether the covering test or run has passed on the current design.

2. First review
---------------

The table lists the findings of the first review. Severity S is serious and L is lesser.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Covered by
     - State
   * - DR-1
     - With the credit counter at the output FIFO, credits return 33 to 35 cycles after issue, so 32
       credits give 0.91 to 0.97 updates a cycle, and a registered count over-issues by 2 when
       ``tready`` is low for 32 cycles.
     - S
     - The credit counter is in the scheduler, taken at issue and returned two cycles after a pop.
       The FIFO has 40 entries against a credit loop of 31 cycles (specification, section 5.3).
     - bench runs ``workload`` (cycles per update) and ``stalls`` (tready low for 64 cycles or more,
       overflow assertion, scoreboard)
     - closed: make function, commit b972227 (bench runs ``workload``, 1.0 cycle per update, and
       ``stalls``)
   * - DR-2
     - Fifteen multipliers hang on the loading row at K = 3, six of them 18 x 48 bits.
     - S
     - The normals are folded into the projections: ``4K`` multipliers, twelve at K = 3 and sixteen
       at the chosen K = 4. The model fixes the operand narrowing (N4, N9).
     - first synthesis report by unit; bench runs bit-exact to the model
     - closed: make function, commit b972227; cells and flops by unit at synthesis for K = 2, 3 and
       4 (specification, section 1)
   * - DR-3
     - A core reset alone after a CTRL write replays the write from the APB side's toggle, and an APB
       reset alone starts a transfer nobody issued.
     - S
     - Each reset is synchronized into the other domain and holds both ends of the handshake in reset.
       During a core reset an access completes at once with PSLVERR.
     - bench run ``resets``
     - closed: make function, commit b972227 (bench run ``resets``)
   * - DR-4
     - A paused run counted as idle accepts a new NUM_STEPS and then hangs.
     - S
     - Idle means no run in progress. A paused run is not idle. Configuration, X0 and window writes
       complete with PSLVERR while not idle. Clear aborts a paused run.
     - bench runs ``pause`` and ``apb``
     - closed: make function, commit b972227 (bench runs ``pause`` and ``apb``)
   * - DR-5
     - A start with ``N = 0`` or ``NUM_STEPS = 0`` hangs on an empty sweep or wraps the sweep.
     - S
     - A start is refused unless ``1 <= N <= 40`` and ``1 <= NUM_STEPS <= N``. ``PATH_COUNT = 0``
       completes at once.
     - bench run ``edges``
     - closed: make function, commit b972227 (bench run ``edges``)
   * - DR-6
     - A window read while running takes the single-port loading macro from the pipeline.
     - S
     - Window commands complete with PSLVERR unless idle.
     - bench run ``apb``
     - closed: make function, commit b972227 (bench run ``apb``)
   * - DR-7
     - Abutted macros block three of four loading pin faces and four of five state pin faces.
     - S
     - Loading macros in two mirrored pairs and state macros mirrored, each pin face on a channel.
     - floorplan run: layout picture, global route overflow, pin access
     - closed: every pin face on a channel in the floorplan's picture; runs 19 and 23 routed with
       0 markers and no unreachable macro pin; run 19's one global route edge over capacity lay
       over state macro S1, at a via stack of the grid, and run 23's grid left none (run record
       "Routing overflow")
   * - DR-8
     - A 50 ps SRAM clock advance at SS is about 26 ps at FF, so thousands of hold cells appear.
     - S
     - Each SRAM clock pin has its own tap buffer, hung on the register tree after the tree is built and
       advanced by at least 50 ps at FF.
     - clock-tree run: SRAM clock arrival at FF and SS, hold cells on SRAM inputs
     - closed: layout reports on run 20, SRAM clocks 60.2 to 138.9 ps ahead at FF and 122.7 to 260.8
       ps at SS, no hold cell on an SRAM input (run record "Layout reports")
   * - DR-9
     - ``scan_en`` held at 1 by case analysis leaves the chains untimed in the flow.
     - S
     - Case analysis ``scan_en = 0`` in the functional mode only. The shift mode and the flow leave it
       free.
     - sign-off timing in shift mode
     - closed: whole sign-off 3 (run 21, run 20's layout), checks ``slack`` 36 of 36 and ``clocks``
       16 of 16 in modes func and shift, hold met at FF, worst hold slack 10.9 ps (table "Layout
       runs")
   * - DR-10
     - The plan's 8,000 flops leaves out storage and pipeline carry, about 11,000 to 12,500 flops.
     - S
     - Flops and cells are counted by unit at the first synthesis for K = 2, 3 and 4.
     - first synthesis report
     - closed: synthesis at K = 2, 3 and 4, cells and flops counted by unit (specification, section
       1)
   * - L1
     - The stage list lacked the state-read travel stage.
     - L
     - Cycle 2 registers the read data (specification, section 5.1).
     - bench runs bit-exact; placed timing
     - closed: make function, commit b972227; run 19 routed and extracted with setup met by 18.0 ps
   * - L2
     - The kit's register-file model has single-port pins and no write mask, and both kit models OR
       writes into the word.
     - L
     - Own behavioural models of both macros, pin for pin with their LEF.
     - sign-off check ``macros``; bench runs
     - closed: sign-off check ``macros`` 11 of 11 (whole sign-off 3, run 21); make function,
       commit b972227
   * - L3
     - ``tdata`` and ``tlast`` at 0 while ``tvalid`` is 0 needs a reset output register.
     - L
     - The output register is reset.
     - bench AXI rule checks
     - closed: make function, commit b972227
   * - L4
     - Beats beyond a run, or buffered at an abort, shift the next run's normals.
     - L
     - A run takes exactly ``PATH_COUNT * NUM_STEPS`` beats, and an abort empties the FIFO.
     - bench runs ``edges`` and ``pause``
     - closed: make function, commit b972227 (bench runs ``edges`` and ``pause``)
   * - L5
     - A check that rows exceed 1,024 could never fire.
     - L
     - Removed. ``N <= 40`` needs 820 rows.
     - none needed
     - closed
   * - L6
     - Scan shift drives the SRAMs' enables.
     - L
     - The wrappers hold chip and write enables off while ``scan_en`` is 1.
     - scan shift simulation with macro contents checked
     - closed: scan flush on the final layout of run 18, 8 chains flushed and 9 macros unchanged,
       every enable off in the shift (run record "Scan flush on the routed netlist")
   * - L7
     - Chain ends far from the west edge miss their port budget.
     - L
     - Chain ends sit near the west edge.
     - floorplan check script; sign-off port timing
     - closed: whole sign-off 3 (run 21, table "Layout runs"), check ``slack`` 36 of 36 with the
       port budgets; every chain end within 69.7 um of the west
       edge on run 20's final layout, layout check passes its chain and pin side tests (run 19,
       run record "Outline and scan chain ends")
   * - L8
     - A routing obstruction over a box die's notch blocks the generator in the abstract.
     - L
     - The die is an L polygon.
     - floorplan run
     - closed: the L die in every run, and the hand-off LEF leaves the notch free (run record
       "Hand-off views")
   * - L9
     - No power figure stood behind the IR budget.
     - L
     - Power is estimated at synthesis and placement before the grid is sized.
     - placement run power estimate; sign-off ``ir``
     - closed: placement power estimated (run record "First placement"); whole sign-off 3 (run
       21), check ``ir`` 2 of 2, VDD 2.73% and VSS 2.78% against 3% at 61.8 mW, estimates on the
       macros' typical-only views (table "Layout runs")
   * - L10
     - M7 via landings exist only where M8 crosses M6, and pass-through registers need hold repair.
     - L
     - Via stacks where straps cross. Hold cells on pass-through registers are counted.
     - power-grid run; clock-tree run hold-cell count
     - closed: grid with stacks where the straps cross, sign-off check ``grid`` 7 of 7 (whole
       sign-off 3, run 21); 814 hold cells on 534 pass-through registers counted on run 20 (run
       record "Layout reports")

3. Second review
----------------

The table lists the cases of the second review, found by reading the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Covered by
     - State
   * - R2-1
     - After a clear, a beat held at the port by the generator is taken as path 0, step 0 of the next
       run, so every later path step is one beat late.
     - S
     - The port takes beats only in a run. After an abort the generator must be reset, with
       ``tvalid`` low, before the next start (specification, section 6.2).
     - bench run ``pause``: abort with a beat held at the port, generator reset, restart bit-exact
     - closed: make function, commit b972227 (bench run ``pause``)
   * - R2-2
     - A clear written while a pause waits for its path-step boundary, with credits exhausted, has no
       defined result.
     - S
     - A clear while running or pausing acts as a pause and aborts to idle when the pause completes.
       Only complete path steps leave the port.
     - bench run ``pause``: clear during a stalled sweep
     - closed: make function, commit b972227 (bench run ``pause``)

4. Saturation status of release 1.1
-----------------------------------

Release 1.1 adds SAT_POINTS at ``0x040`` and STATUS bit 5 (interface specification, section 3.1).
The table lists the failing cases of the change, one row for each bench case that covers it. The
closing runs are ``make function`` on commit c5807ec (bench 12 of 12 items, coverage 100% of lines
and branches, mutants 30 of 30 and 20 of 20), ``make bench-netlist`` on the synthesized netlist of
the RTL of commit 6480c6d (40 of 40 runs from five start states), and the sign-off's gatesim check
on that netlist (8 of 8 runs from four start states). The final netlist has not been run: there is
no layout of this RTL yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Covered by
     - State
   * - R3-1
     - In the saturation case N5 and N10 first clamp in one forward (beat 1), and N4 and N9 in one
       forward (beat 24), so a bench on that case alone passes with the bits of either pair swapped.
     - S
     - Each point gives its own pulse, from the stage that registers its clamped value. Four cases
       clamp N1, N5, N6 or N10 alone, and one clamps every point but N4.
     - bench run ``saturation``: cases ``point_n1``, ``point_n5``, ``point_n6``, ``point_n10``,
       ``extreme_n9`` and ``saturation``; unit benches of the drift-weight and update units
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-2
     - A bubble after a clamped forward keeps that forward's data in the stage registers, so a pulse
       not gated by the stage's valid bit sets a point in a run that clamps nowhere.
     - S
     - Every pulse is gated by the valid bit of its stage. A run with no clamp reads 0 in SAT_POINTS
       and in STATUS bit 5.
     - every bench run checks both at done, and the realistic cases clamp nowhere (runs
       ``workload``, ``stalls``, ``edges``, ``apb``, ``pause``, ``resets``); unit benches with
       bubbles
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-3
     - After the saturation case ends with SAT_POINTS ``3f``, a run started next reports ``3f``
       from its first cycle although it has not clamped.
     - S
     - A start request clears SAT_POINTS, as it clears PATHS_DONE, CYCLES and STALLS, whether the
       start is accepted, refused or of ``PATH_COUNT = 0``. A clear while idle and ``rst_n`` clear it
       too.
     - bench run ``saturation``: each case starts with its normals held and reads 0 after a case
       with points set; a clear while idle, a refused start, a start of ``PATH_COUNT = 0`` and
       ``rst_n`` after a case with points set
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-4
     - A clear in a stalled sweep (row R2-2) waits for the pause. A clear at the write would be undone
       by the clamps of the turn that completes after ``tready`` returns, and a resume before the
       abort would lose the run's points.
     - S
     - A clear takes effect at once while idle or paused, and while running or pausing when the abort
       reaches idle. A resume before then cancels it. A run that completes first ends with ``done``
       and keeps its points.
     - bench run ``pause`` on the saturation case: a clear from paused, a clear in a stalled sweep,
       a resume before the abort, a clear after the last issue
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-5
     - A host takes the beat of a forward whose N10 clamped and then reads SAT_POINTS. N10 is
       registered 3 cycles before the beat is valid, so a bit set later than that reads clear.
     - S
     - A bit is registered one cycle after its clamped value, at least 2 cycles before the beat is
       valid at the output port with the FIFO empty.
     - bench run ``saturation``: SAT_POINTS read with the first clamped beat of each point held at
       the port, which the read must show set
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-6
     - A read during a run has no defined value: forwards issued behind the beat at the port may
       already have clamped.
     - L
     - A read returns the points clamped so far, sampled in the cycle the request reaches the core.
       While issue has stopped and the pipeline is empty, SAT_POINTS holds exactly the points of
       the forwards issued.
     - bench run ``saturation``: the path steps before the first clamp drained (bits clear), every
       credit taken (bits of the forwards issued); run ``pause``: paused and stalled
     - closed: make function, commit c5807ec; bench-netlist
   * - R3-7
     - STATUS bit 5 taken from a register of its own can disagree with SAT_POINTS for a cycle.
     - L
     - STATUS bit 5 is decoded from SAT_POINTS in the cycle of the read.
     - STATUS read beside SAT_POINTS while running, paused and done in bench runs ``saturation``
       and ``pause``; unit bench of the APB side, each bit alone
     - closed: make function, commit c5807ec; unit benches
   * - R3-8
     - ``0x040`` was an unmapped offset. A write to it must not reach the register once it is mapped.
     - L
     - SAT_POINTS is read-only. A write completes with PSLVERR and no effect.
     - bench runs ``apb`` (read-only list, ``0x044`` now in the unmapped list) and ``saturation``
       (a write refused with points set); unit bench of the APB side
     - closed: make function, commit c5807ec; unit benches

5. Pause on saturation of release 1.2
-------------------------------------

Release 1.2 adds CTRL bit 2, sat_pause, which turns a clamp into a pause request, and REVISION in
INFO (interface specification, section 3.2). The table lists the failing cases of the change. The
closing runs are ``make function`` on commit f44517a (bench 10 of 10 runs, coverage
100% of lines and branches, mutants 30 of 30 and 20 of 20) and ``make bench-netlist`` on the
synthesized netlist of the RTL of commit 583f413 with the bench of commit f44517a (50 of 50 runs
from five start states, 287 s). The final netlist has not been run: there is no layout of this RTL
yet.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Covered by
     - State
   * - R4-1
     - A clamp on the last forward of a path step. At ``N = 1`` (case sparse_n10) path step 1's only
       forward clamps at N10, registered 25 cycles after its issue, when its turn and 25 more have
       issued. A rule that stops at the clamped path step cannot be met, and a host that expects it
       finds 28 beats delivered, not 2.
     - S
     - The engine leaves running one cycle after the clamped value is registered, cycle ``c + 1``
       after the forward's issue, and the turn that then holds the last first forward completes. The
       interface specification, section 3.2, gives the count for each point, exactly ``c + 2`` beats
       from the clamped one at ``N = 1`` and full rate.
     - bench run ``sat_pause``: sparse_n10 pauses at 28, 59, 86 and 113 beats, pause_n10 every 27
       and pause_n1 every 6, each where the model puts it
     - closed: make function, commit f44517a; bench-netlist
   * - R4-2
     - A clamp in the cycle of a host pause. In pause_n1 every forward clamps at N1, so while the run
       goes at full rate a clamp is registered in every cycle. A CTRL write of ``0x4`` acts in a
       cycle with a clamp and sets sat_pause in that cycle: two requests meet.
     - S
     - Both are one pause request of the running state, so they give one pause. The write's sat_pause
       applies from the cycle in which the write acts, so the clamp of that cycle meets it.
     - bench run ``sat_meets``: ``0x4`` while running through clamps pauses once, within the beats of
       the write's start and completion; ``0x4`` in the cycle of a clamp while pausing changes nothing
     - closed: make function, commit f44517a; bench-netlist
   * - R4-3
     - A clamp in the cycle of a clear. In pause_n1, ``0x6`` (clear and sat_pause) acts in a cycle
       with a clamp. A pause taken for the clamp alone would end the run paused, not idle.
     - S
     - Clear wins, as before: the run pauses and aborts to idle when the pause completes, and the abort
       clears SAT_POINTS. sat_pause keeps the written 1 for the next run.
     - bench run ``sat_meets``: ``0x6`` in the cycle of a clamp while running and while pausing ends
       idle, without ``done``, with SAT_POINTS 0 and CTRL ``0x4``
     - closed: make function, commit f44517a; bench-netlist
   * - R4-4
     - A clamp in the cycle of a resume. In pause_n10 the 27 forwards issued up to the pause clamp at N10
       in the 26 cycles after the engine left running. A resume that acts in one of those cycles meets
       a clamp in its own cycle and one in the next.
     - S
     - A clamp while pausing changes nothing, so the resume moves the engine to running. The clamp of
       the next cycle meets the running state and pauses again, after the one turn that starts in
       that cycle.
     - bench run ``sat_meets``: a resume written in those cycles pauses again after exactly one more
       path step, at 55 beats where the model's stop is 54; an RTL copy that holds the resume while
       a clamp is seen failed there with 54 (record "Bench checks of the pause on saturation on bad
       inputs")
     - closed: make function, commit f44517a; bench-netlist
   * - R4-5
     - A clamp while pausing or paused. In pause_n1 the 5 forwards issued after the first clamp clamp
       too, while pausing. A request held until the resume would pause the run again at once, with
       no new clamp.
     - S
     - Only a clamp pulse in the running state requests the pause, and none is held. A paused run has
       an empty pipeline, so no clamp comes while paused.
     - bench run ``sat_pause``: pause_n1 pauses 79 times and pause_n10 14 times, each exactly ``c + 2``
       beats after its resume, as the model puts them
     - closed: make function, commit f44517a; bench-netlist
   * - R4-6
     - A clamp in the last path step. In point_n1, resumed at beat 66, the run's last path step
       (beats 66 to 71) clamps at N1 and requests the pause while it issues. A pause that wins would
       leave the run paused with every beat delivered, and a resume with nothing to issue.
     - S
     - Completion is tested before the pause, as for a host pause after the last issue. The run ends
       idle with ``done`` and keeps SAT_POINTS.
     - bench run ``sat_pause``: 7 of the 9 cases, point_n1 among them, end with a request that
       completion overrides, each with ``done``
     - closed: make function, commit f44517a; bench-netlist
   * - R4-7
     - sat_pause written during a run. Every CTRL write writes it, so a resume with ``0x1`` or a pause
       with ``0x0`` turns the pause on saturation off, and ``0x5`` while running, meant to set it, meets
       clamps at once.
     - S
     - The interface specification, section 3.2, gives what each of the eight CTRL values does while
       running and while pausing or paused, and that the new value applies from the write's own
       cycle.
     - bench run ``sat_meets``: ``0x5`` while running through clamps pauses at once, a resume with
       ``0x1`` runs on through clamps, ``0x0`` and ``0x4`` while paused change the bit alone; run
       ``sat_pause``: read-back while idle, ``apb_presetn`` keeps the bit and ``rst_n`` clears it,
       point_n5 resumed with ``0x1`` runs to the end; unit bench of the APB side: each value
     - closed: make function, commit f44517a; bench-netlist
   * - R4-8
     - A resume after a pause on saturation that meets no further clamp. A request kept from before the
       pause would stop the run again, and the run would never complete.
     - S
     - No request outlives the pause. The run goes on to ``done``.
     - bench run ``sat_pause``: sparse_n10, whose last 5 path steps after its pause at 113 beats
       clamp nowhere
     - closed: make function, commit f44517a; bench-netlist
   * - R4-9
     - STATUS has no bit for the cause of a pause, so a host that polls it reads paused after its own
       pause and after a pause on saturation alike.
     - L
     - A pause on saturation shows as paused and saturated while the host's last write had run 1 and
       sat_pause 1, and CTRL bit 0 reads 0 from the cycle the engine leaves running. SAT_POINTS names
       the points.
     - bench runs ``sat_pause`` and ``sat_meets``: STATUS paused and saturated with CTRL ``0x4`` at each
       pause, running and saturated with CTRL ``0x4`` while a pause on saturation waits for tready
     - closed: make function, commit f44517a; bench-netlist
   * - R4-10
     - A driver cannot tell release 1.2 from 1.1. Release 1.1 ignores CTRL bit 2, so ``0x5`` starts a
       run there that never pauses on saturation.
     - L
     - INFO ``[31:24]`` reads REVISION ``0x12``. Releases 1.0 and 1.1 read 0 there.
     - every bench run reads INFO and checks REVISION; model check ``satpause``; unit bench of the APB
       side
     - closed: make function, commit f44517a; bench-netlist
   * - R4-11
     - The request for release 1.2 says that CTRL bits 0 and 1 read 0. Release 1.1 reads the run state in
       bit 0, and its bench expects ``0x1`` while running.
     - L
     - Bit 0 keeps its release 1.1 read, as a block with sat_pause at 0 must behave as release 1.1. Bit
       1 reads 0 and bit 2 reads sat_pause (interface specification, section 3.2).
     - bench runs ``apb`` and ``pause`` (CTRL ``0x1`` while running), ``sat_pause`` and ``sat_meets``
     - closed: make function, commit f44517a; bench-netlist
   * - R4-12
     - Bubbles in issue between a clamp and the engine leaving running let fewer forwards issue, so the
       pause comes earlier than at full rate, and the model's stop does not hold.
     - L
     - The model and the specification give the stop at full rate, and an upper bound otherwise. The
       cases of the exact checks run at full rate.
     - bench run ``sat_pause``: sparse_n10 and pause_n10 with tvalid gaps and tready stalls pause at a
       path-step boundary at or before the model's stop, 22 of 23 pauses before it
     - closed: make function, commit f44517a; bench-netlist

6. Review of the speed grade lmm_stepper_1067 plan
--------------------------------------------------

The plan of the speed grade ``lmm_stepper_1067`` (specification, section 10, and floorplan
document, section 10) was reviewed for budget failures: every path class and mode, the port
budgets, the crossings, scan shift, IR drop, the Vt mix, area and power. The cases were worked
from the plan's own figures and from sign-off's slack, power and ir checks on the grade's layouts:
the trial (runs 55 and 56) and the recovered layout of the flow's chain without spare cells
(run 59). Severity S is serious and L is lesser. The table lists the failing cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Closed by
     - State
   * - R5-1
     - The plan keeps 35 ps of setup at SS for the chip's top level, but the Vt recovery reads
       that margin in the flow's timer, which is optimistic on input-port paths by up to 8.3 ps
       (record "Flow against sign-off, lmm_stepper_1067"). Run 59's layout, which the flow reads
       at +35.0 ps, reads +32.4 ps in sign-off at ``m_axis_fwd_tready`` to ``u_fwd_out.count[4]``,
       with 16 endpoints under 35 ps, all from that port. The 6.5 ps input margin of the flow's
       mode is fitted on the trial alone and has not been through the flow. Sign-off passes setup
       at 0 ps, so no check fails when the margin is lost.
     - S
     - The grade's flow mode takes 6.5 ps more on every input budget (record "Flow against
       sign-off, lmm_stepper_1067"), so the Vt recovery's 35 ps in the flow's view lies under
       sign-off's on every path. The final layout is compared with sign-off endpoint by
       endpoint. No own check reads sign-off's slack against 35 ps: sign-off's bar is 0 ps, and
       the margin is the flow's.
     - Run 78: sign-off setup +39.2 ps at SS on the final layout, where the flow reads
       +35.0 ps. Run 80: over sign-off's worst 300 endpoints the flow reads 0.8 to 13.9 ps less,
       none more; the ready input's paths are the nearest (0.8 ps).
     - closed
   * - R5-2
     - ``m_axis_fwd_tready`` to the enables of the output unit's 242 clock gates binds the grade
       and has no spread to absorb a change. The gates take their clock 118 to 121 ps before the
       registers' mean arrival at SS, so the port's 530 ps budget leaves the path about 250 ps
       in a 937.5 ps period. On run 59's layout 148 of the 242 enables lie within 10 ps of the
       worst, +33.1 ps. A later tree, a spare flop's clock wire on a neighbouring leaf or a
       slower input buffer takes the whole class under the margin at once.
     - S
     - Synthesis at 937.5 ps and the repairs close the class; the output unit's gates and
       their leaves are as the tree builder made them. The root buffer at the ``clk`` port moves
       every clock pin alike.
     - Run 78: the class's worst +45.1 ps at SS, 105 of 242 endpoints within 10 ps of it;
       setup binds on the factor multipliers (+39.2 ps) first. The spread stays small, and the
       README lists it.
     - closed
   * - R5-3
     - The integration notes give the clock figures that the top's tree balances against, and
       the port budgets count from the registers' mean arrival. The grade's mean arrival at SS
       is 411.0 ps on the trial and 423.4 ps on run 59's layout, against 382.6 ps in release
       1.2. At FF it is 222.4 ps and 230.9 ps against 220.5 ps. A top built for release 1.2
       loses up to 40.8 ps at SS on the port paths, more than the 35 ps kept for it, and a top
       delay that corrects SS leaves about 13 ps of error at FF, since the growth is not in the
       corners' ratio. The plan also quotes two sets of arrivals (442.9 against 413.2 ps and
       411.0 against 382.6 ps).
     - S
     - A BUFx12f at the ``clk`` port takes the port's wire (``flow/clock_port_buffer.tcl``).
       The integration notes (section 10) give the grade's own mean arrivals, and say that a top
       balances its tree again for the grade: it takes release 1.2's place by outline, pins and
       pin order.
     - Run 79: mean arrival 346.0 ps at SS, 261.0 ps at TT and 214.2 ps at FF with the
       hand-off's extraction (release 1.2: 382.6 ps and 220.5 ps). No top-level run with the
       grade's models was made.
     - closed; the top run is not made
   * - R5-4
     - The requirements start the outline at 54% utilization. The grade's netlist fills 54.9% of
       the core after the scan swap (run 55), and the plan moves the fit check to 55.0%, which
       leaves 0.1 point. A synthesis with 0.2% more cell area fails the floorplan check. The
       trial's routed layout stands at 57.83% without spare cells. The 89 clusters, the hold cells
       of the repair after the spare cells and the ECO's cells are not counted against the fixed
       outline.
     - L
     - The locked outline goal fixes the die; the grade's fit check stands at 55.0% of the
       core, its starting utilization, stated in the floorplan document (section 10.1) as a
       departure from the 54% at which the 937.5 MHz part's outline was sized.
     - Run 78: placement, routing and DRC pass with the 89 spare clusters and the repairs'
       cells; run 81: 57.51% over the L core (layout check).
     - closed as a stated departure
   * - R5-5
     - Release 1.2's grid on the trial's layout gives VSS 3.02% and VDD 2.77% at 70.09 mW in
       sign-off's power and ir checks, so the grid must change. The resized grid widens the M5
       straps from 0.12 to 0.216 um and the M8 straps to 1.6 um over the whole core, so the
       grid takes more M5 tracks, and M5 is the upper vertical signal layer. The specification's
       grid table is empty, and its 2.8% at 72.0 mW has no run on a layout placed and routed from
       the floorplan with the new grid.
     - L
     - ``flow/pdn_1067.tcl``: M5 straps 0.216 um, M8 straps 1.6 um, two columns of cuts a stack;
       the flow builds it at the floorplan and places, routes and repairs on it.
     - Run 78: IR VDD 1.59%, VSS 1.84% on the final layout at 70.16 mW; grid, routing and
       DRC pass; setup by class no worse than on the trial with release 1.2's grid (run 56).
     - closed
   * - R5-6
     - The repair after the spare cells and the Vt recovery keep 10 ps of hold at FF in the flow's
       view, and only setup was compared with sign-off endpoint by endpoint. The flow clocks its
       registers 5.7 to 5.9 ps earlier through the lighter trunks, which moves hold on paths whose
       launch and capture hang on different branches. Sign-off reads the trial's worst hold at
       +8.0 ps (``rst_n`` into the core synchronizer). On run 59's layout 6,430 of 15,931 scan
       links lie within 10 ps of the worst, +11.6 ps.
     - L
     - The ECO keeps 10 ps of hold at FF in the flow's view. Hold is compared at the worst
       endpoint only.
     - Run 78: hold +12.6 ps at FF at sign-off, the flow's +13.4 ps. Runs 85 and 86 compare hold
       endpoint by endpoint on the grade's final layout: over sign-off's 3,000 worst at FF the
       flow reads -6.0 to +2.7 ps from sign-off, all of it extraction on the data path (record
       "Hold, flow against sign-off, lmm_stepper_1067"). The derivative's flow keeps 13 ps after
       the route and 18 ps at the tree, and runs 110 and 111 read it at most 3.1 ps optimistic.
     - closed

The review found no failing case in the other parts of the plan:

* The drift accumulators, the factor multipliers, the interpolation, the other clock-gate
  enables and the other register paths meet at +39.7 to +46.4 ps in sign-off on run 59's layout,
  above the 35 ps margin.
* The SRAM input paths meet at +83.1 ps and the SRAM read paths at +350.6 ps on run 59's layout.
  With the macros' delays at the standard cells' SS-to-TT ratio of 1.47, the read paths keep
  +269.9 ps, and the macros' 50 ps setup at that ratio takes about 19 ps from the inputs. These
  figures rest on the macros' typical-only views and are estimates.
* The reset and crossing bounds meet at +43.8 ps on run 59's layout, where the trial read
  +23.0 ps.
* Scan shift at 100 MHz meets setup from ``scan_en`` by 4,257 ps at SS on run 59's layout. Leaving
  that setup out of the flow's mode loses no sign-off check.
* The Vt mix after the recovery is 2.7% SLVT and 86.0% RVT of 64,607 cells (run 61), far inside
  the bars.
* The power estimate of 70.46 mW agrees with sign-off's 70.09 mW on the trial's layout, and the
  faster cells' leakage adds about 0.1 mW.

7. Review of the long-tenor derivative lmm_stepper_f60 plan
-----------------------------------------------------------

The plan of the long-tenor derivative ``lmm_stepper_f60`` (specification, section 11, interface
specification, section 5, and the release 1.2 sections that they cite) was reviewed for failures
at limits, errors and mode changes and against its budgets. The floorplan document had no section
11 at the review, so its plan was read from specification sections 11.6 and 11.7 and the
floorplan document's sections 1 to 6 and 10. Kit figures are from the ASAP7 Liberty and LEF views
of ``fakeram7_256x256``, ``fakeram_256x128`` and ``fakeregfile_128x64`` and the kit's routing
tracks. Severity S is serious and L is lesser. The table lists the failing cases.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Closed by
     - State
   * - R6-1
     - Every SRAM clock pin has 1.345 pJ on each edge in its Liberty view, 2.522 mW at 937.5 MHz
       whatever the accesses; 14 pins give release 1.2's 35.31 mW (run 50: 35.34 mW). The
       derivative has 20 pins, 50.44 mW, so the block draws 88.4 mW at TT, against the plan's
       73.3 to 85.1 mW from accesses per update.
     - S
     - The macros' Liberty power is counted by clock pin: 50.47 mW with toggles, 74.4 mW of
       macros, 51.0 mW of them in the eight state macros at 6.37 mW each, and about 88 to 91 mW
       at TT, marked as plan figures and estimates (specification, section 11.6).
     - Run 121, whole sign-off of the first full pass: macros 74.44 mW, total 88.24 mW at TT on
       the workload.
     - closed
   * - R6-2
     - The grid is sized for 3% at 22.4 mW of macro power, but sign-off's ir check drives the
       whole 88.4 mW. Release 1.2's grid, 2.44% and 2.67% at 61.95 mW (run 50), scales to 3.48%
       on VDD and 3.81% on VSS, and eight state macros draw 51.0 mW in one row. A 3% aim leaves no
       room between the flow's and sign-off's readings.
     - S
     - The grid is sized from the IR map for the whole 88 to 91 mW, starting from the grade's M5
       0.216 um and M8 1.6 um straps and stacks of two columns of two cuts (run 67: 1.59% and
       1.81% at 69.88 mW, 2.01% and 2.29% scaled to 88.4 mW), aiming at 2.8% or less on each rail
       (specification, section 11.8).
     - Runs 106 and 121: VDD 1.60% (11.2 mV at state macro 3), VSS 2.17% (15.2 mV beside the
       state row's SRAM taps), with the grade's strap widths (floorplan document, section 11.5).
     - closed
   * - R6-3
     - With the half select after the macro select, a loading channel's mouth carries the two pin
       faces' 2 x 523 = 1,046 nets, more than the 867 to 962 vertical tracks of a 13.52 to 15 um
       mouth. Release 1.2's 534 nets in 867 tracks reached 103% of detailed-route capacity.
     - S
     - Each ``fakeram7_256x256`` merges its own word and selects its own 128-bit half, then the
       pair's macro select (RTL, commit 8aa1390). A pair's channel carries 128 read bits out and
       the written row, the 8 address bits and 9 enable, select and clock nets in: 273 nets,
       about 290 with buffer trees (specification, section 11.4).
     - Bench of the derivative (run 121, 14 of 14) and byte-identical released netlists (commit
       8aa1390). Run 104: global route with 92 gcell edges over the derated capacity by 95 tracks,
       each with free tracks (run 92 before the change: 95 by 99); detailed route 0 violations;
       the tightest area is 109% in the log (108% first stated), at mid-height of the channel
       between C and D, over release 1.2's 96%. Runs 133 to 144 (record "lmm_stepper_f60 loading
       channel congestion"): synthesis merges the selects into cells that take read bits of both
       pairs, so the mouths carry up to 540 nets and about 400 nets cross B and C on M6 in the
       lower half of the pin faces. An M6 blockage over B and C along the read pins for the
       global route alone and a 14.92 um C-D channel give, on the final layout (run 159), 24
       edges by 25 tracks, 14 of them at the channels, 12 vertical in the C-D channel at the
       mouth box's top edge, each with free tracks; detailed route 0 violations.
     - open: 14 edges at the channels, one or two tracks over
   * - R6-4
     - The plan gives a clock tap for each of the twelve macros. ``fakeregfile_128x64`` has
       ``rclk`` and ``wclk``, so the macros have 20 SRAM clock pins, and a tap shared by two pins
       departs from the 937.5 MHz part's hold basis.
     - L
     - 20 SRAM clock pins, each on its own tap buffer, advanced ahead of the registers' mean at
       FF as in the 937.5 MHz part (specification, section 11.7).
     - Run 104: 20 tap buffers, 0 hold cells on SRAM inputs, SRAM inputs' hold +29.2 ps at FF
       (run 110). The clock report fails five state macro clock pins 34.2 to 35.7 ps ahead of the
       registers' mean at FF, under the 50 ps floor: five state taps hung behind another tap, and
       no tree node near the row was early enough (run 150). A buffered branch for the state row
       from the root buffer to a hub above the row, every state tap on the hub (floorplan
       document, section 11.6): on the final layout (runs 159 and 170) the 20 pins stand 68.7 to
       87.6 ps ahead at FF, the clock report passes, 0 hold cells on SRAM inputs, SRAM inputs'
       hold +62.7 ps at FF.
     - closed
   * - R6-L1
     - An 84 um loading macro with the 1.08 um core margin and the 2 um north keep needs 87.08 um,
       more than the plan box's 86.94 um quarter. On the 2.16 um grid its halo reaches y = 84.40
       um, below the notch level, while the plan says the macros fit the quarter's height.
     - L
     - The macros' south edge lies at y = 86.40 um and their halo at y = 84.40 um in the plan's
       box; the front end's rows start below the halo (specification, section 11.6).
     - Floorplan document, section 11.2: on the frozen outline (H = 173.34 um) the loading
       macros' lower edge is y = 84.24 um.
     - closed
   * - R6-L2
     - The plan's power arithmetic gives 73.3 to 85.1 mW and its target 75 to 85 mW.
     - L
     - One range, about 88 to 91 mW, in the targets and the power plan (specification, sections
       11.1 and 11.6); its figure is closed with R6-1.
     - Specification, sections 11.1 and 11.6.
     - closed in the text
   * - R6-L3
     - The no-overflow argument of the accumulators counts at most 40 products a sum; at N = 60 a
       sum has 60.
     - L
     - 60 products below ``2^34`` each stay below ``2^40``, inside the 48-bit accumulator's
       ``2^47`` (specification, section 11.2).
     - Specification, section 11.2.
     - closed in the text
   * - R6-L4
     - Interface section 4.2 says that an access cut by the core reset has no effect, but an LD_CMD
       write cut in cycle 2 or later leaves the merged word.
     - L
     - Section 4.2 names the exception: such a write completes with PSLVERR and the word holds the
       merged row (interface specification, sections 4.2 and 5.4).
     - Interface specification, section 4.2.
     - closed in the text
   * - R6-L5
     - Specification sections 11.6 and 11.7 cite the floorplan document's section 11 for the
       macros, channels, front end and grid, and the section does not exist.
     - L
     - The floorplan document's section 11 gives the derivative's placement, channels and grid.
     - Floorplan document, section 11.
     - closed
   * - R6-L6
     - Declared with ``:header-rows: 0``, this table renders its heading row as data.
     - L
     - One header row, as in sections 2 to 6.
     - This table.
     - closed in the text

The review found no failing case in the other parts of the plan:

* Rows 2,046 and 2,047 lie in word 255 of macro 3, halves 0 and 1. LD_INDEX ``0x800`` keeps bits
  ``[10:0]`` and selects row 0.
* At ``N = 60`` row (59, 59) is ``base_59 = 1,829``, in macro 3, word 146, half 1, and
  ``base_60 = 1,830`` fits in 11 bits.
* Output index 59 fits the 6-bit field. X0 at ``0x1EC`` is forward 59, and ``0x1F0`` completes
  with PSLVERR. A NUM_FWD write of 64 keeps 0 and is refused, as are ``N = 61`` to 63.
* The 32-cycle bound holds with one added stage: commit at cycle 29, slot free at 31, next turn
  issued at 32, next read at 33; credit loop 32 cycles against 38.
* The window write's path from the macro's read data to its write data has 218 ps from clock to
  read data against 50 ps of hold and 10 ps of uncertainty, so it needs no hold cell. A clear and
  a window write cannot meet. With ``apb_presetn`` alone the reset's 8 ``apb_pclk`` cycles, 30
  ``clk`` cycles, outlast the read-modify-write's 3. With ``rst_n`` alone the word is unchanged
  or merged and its other row is kept. Scan shift is stated with its post-shift hazard.
* The outline arithmetic of the plan: 57,000 cells at 0.16124 um2 give 9,190.7 um2; the core at
  ``H = 173.88`` um is 44,229.3 um2, while 173.34 um gives 43,951.6 um2, below the 44,097.8 um2
  needed; the starting utilization is 53.8%; the loading row with 13.52 um channels spans
  x = 3.24 to 163.84 um, west of the notch edge at 172.80 um.
* Travel: macro A's read pins lie about 75 um farther from the front end than in release 1.2,
  whose SRAM read paths had +350.6 ps at 937.5 ps (run 59). The trial placement decides, within
  the room for one added stage.

8. Review of lmm_stepper_f60's hand-off
---------------------------------------

The hand-off notes of ``lmm_stepper_f60`` (hand-off notes, section 11) and its views of run 132
were reviewed as an integrator reads them, with a reach test of the LEF in a small top, flat timing
of the netlist and SPEF, and a one-cell top on the models. Severity S is serious and L is lesser.
The answers were made and run on a copy of run 104's layout (runs 160 to 169); a row stays open
until its answer is shown on the final layout's views. Those are run 171's views of run 159's
layout (final DEF ``e1935996fca5``), read in runs 172 and 175 to 181.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Covered by
     - State
   * - H1
     - The 66 notch pins end 0.2 um inside their edge behind an obstruction of their layer. A router
       finds no access point on ``s_axis_nrm_tdata[0]`` (DRT-0073), and release 1.2's LEF fails the
       same way.
     - S
     - The derivative's LEF keeps each notch pin at its drawn metal and cuts the obstructions of its
       layer back over an approach to the edge, the pin plus 0.072 um on each side
       (``HANDOFF_PIN_EDGE=clear``; hand-off notes, section 11.3). The GDS is unchanged and holds no
       metal in the approaches. Pins drawn out to the edge over the empty strip were tried and
       rejected: the router ended all 66 wires off the metal (run 160). Release 1.2's and the
       grade's LEFs keep the strip, listed as open weaknesses (section 11.14).
     - ``make lef-reach-f60``: 235 pins, 0 violations, every wire on its pin's metal (run 162);
       182 shorts on run 132's LEF (run 163), 311 violations on release 1.2's (run 165). LEF
       checks ``lef_pin_approach`` and ``scripts/lef_gds.py`` (runs 169 and 171). On the final
       views' committed LEF: PASS, 235 pins, 0 violations, every wire on its pin's drawn metal
       (run 175).
     - closed (run 175) for the derivative; release 1.2's and the grade's LEFs stay open
       weaknesses
   * - H2
     - No figure gives the register mean from the clock pin that the top drives. The model's
       clock-tree arcs are the earliest macro pin and the latest register; a tool that balances on
       them sets the registers about 32 ps off at SS. The notes give no boundary slack by port group.
     - S
     - Section 11.5 gives the register mean from the pin, without the port's driver: ``clk`` 348.3,
       262.4 and 215.0 ps, ``apb_pclk`` 143.8, 105.9 and 84.8 ps at SS, TT and FF on the final
       views, and states that the top sets the block's insertion to it. It names what the model's
       arcs hold and replaces the model comparison with the change of the mean from release 1.2:
       +55.6 ps at SS, while the means with the driver differ the other way (362.3 against
       376.3 ps), since the driver's delay differs between the parts (14.0 against 83.7 ps).
       Section 11.12 gives each port group's worst setup at SS and hold at FF.
     - ``scripts/clock_sinks.tcl`` on both parts' views (run 166) and on the final views (run
       179: 16,493 ``clk`` and 87 ``apb_pclk`` registers, every port group with a path).
     - closed (run 179)
   * - H3
     - The model rows join the rise arc's early end to the fall arc's late end (404.8 ps is the fall
       arc; the rise is 391.7 ps), and the clock-report rows put SS late and FF early arrivals
       beside means.
     - L
     - Each clock row names its edge and arrival kind. The arcs are listed by edge, and the
       clock-report figures are labelled late at SS and early at FF beside the middles' range.
       ``scripts/lib_clocks.py`` prints rise and fall apart.
     - ``scripts/lib_clocks.py`` on run 169's models; section 11.5.
     - closed in the text
   * - H4
     - The notes do not say which arcs carry the derates. The clock-to-output arcs carry none, so a
       top that leaves the instance out of its derates reads the outputs about 29 ps optimistic at
       SS.
     - L
     - Section 11.12 states that the check arcs hold the block's 5% and 10% derates and the
       clock-to-output and clock-tree arcs none, and that the top derates the instance's cell
       delays and leaves its checks underated.
     - ``scripts/model_arcs.tcl`` (run 167): setup +1,193.37 ps in the model against +1,193.28 ps
       flat with derates; clock to ``m_axis_fwd_tlast`` 572.38 ps late against 572.07 ps flat
       without derates and 600.68 ps with them. On the final views (run 180): +1,178.15 ps in the
       model and flat with derates; 523.67 ps late against 523.35 ps and 549.52 ps.
     - closed in the text
   * - H5
     - No orientation or origin grid is given. At a site-legal origin (19.224, 19.17) um every pin
       is off the routing grid and pin access fails.
     - S
     - Section 11.2: R0 only with the notch to the north-east, no SYMMETRY (the die is no whole
       multiple of the M5 and M6 pitches), origin on a multiple of 0.192 um in x and y, and an x
       distance from ``lmm_stepper``'s origin of a multiple of 9.0 um (72 um on both grids) for one
       Pad mesh over both parts' M9 straps.
     - ``make lef-reach-f60`` passes at (19.2, 19.2) um (run 162) and fails with no access point on
       all 235 pins at (19.224, 19.17) um (run 164).
     - closed in the text
   * - H6
     - The text offers an M9 wire within a strap's shape, which joins nothing because the M9
       obstruction closes every strap; the derivative's bump places are missing.
     - L
     - Section 11.6 states that the top feeds the straps through V9 from its Pad layer alone and
       gives the bump rows and columns of the sign-off sources: 22 VDD bumps on 380 points and 20
       VSS bumps on 280 points in rows at y = 10.5, 60.5, 110.5 and 160.5 um.
     - The ``power`` table of ``signoff/lmm_stepper_f60.toml``, read bump by bump.
     - closed in the text
   * - H7
     - The built GDS, netlist, SPEF and Vt-mix report are not in the main build folder that the
       notes and the six ``rebuilt`` entries name.
     - L
     - ``make handoff-f60`` is run on the final layout in the main build, and the views are
       committed from that run.
     - ``signoff run signoff/lmm_stepper_f60.toml --only rebuilt``: 6 of 6 on run 169's views in a
       scratch copy of the folder. Run 171 made the final layout's views, the GDS, netlist, SPEF
       and Vt-mix report among them, in the main build folder and committed six of them (commit
       ``d227924``). The whole sign-off of run 172 passed the ``rebuilt`` check 6 of 6 on the
       views that commit ``ecc268c`` held, of the same layout before the LEF's approaches and the
       neutral header lines; the sign-off of the release checks run 171's committed views again.
     - closed (runs 171 and 172); the release run re-checks
   * - H8
     - Table 11.13 leaves out what the top's APB side sees; a bus monitor that times out at 8
       cycles flags a valid LD_CMD write, which takes up to 9.
     - L
     - Table 11.13 gives INFO ``0x123C2004``, NUM_FWD 1 to 60, LD_INDEX ``[10:0]``, X0 up to
       ``0x1EC`` and the LD_CMD write's 4 to 9 ``apb_pclk`` cycles, from the interface
       specification, section 5.
     - Interface specification, section 5.
     - closed in the text
   * - H9
     - The committed LEF and models begin with the writer's name and version, and the Vt-mix view
       with a session banner and a work path, so it cannot be tied to its DEF.
     - L
     - The derivative's LEF, models and Vt-mix view begin with "generated by make handoff-f60 from
       the layout of final DEF sha256 ..." in place of those lines, in the built views themselves
       (``HANDOFF_HEADER=neutral``, ``flow/handoff_header.tcl``). Release 1.2's and the grade's 12
       views each keep their sha256.
     - Run 169: no program name in the views; run 168: release 1.2's and the grade's views equal
       before and after by sha256. The committed views of run 171 (commit ``d227924``): the LEF
       and the three models begin with "generated by make handoff-f60 from the layout of final
       DEF sha256 e1935996fca5", and so does the built Vt-mix report; none names a program or a
       work path. The uncommitted SPEF files keep the extraction's header with the tool's name.
     - closed (run 171)
   * - H10
     - "The top times the shift mode flat" does not say how: the shift SDC names block ports and
       pins that a top holding the block as an instance cannot read.
     - L
     - Section 11.9: shift is timed on the block alone with its netlist, SPEF and shift SDC (+4,176.5
       ps setup and +41.9 ps hold at SS, run 132; +4,112.5 ps and +37.3 ps on the final views, run
       171), and the top times its own side of each scan port against the 4,000 ps shift budget at
       the block pin, chain 0 on ``apb_pclk``.
     - Hand-off check of run 169 (plain OpenSTA on the shift constraints).
     - closed in the text

9. Review of the power revision of lmm_stepper_f60
--------------------------------------------------

The plan of the power revision (specification, section 12) was reviewed twice. The first reading
of the plan, with the specification, the floorplan document, the RTL and sign-off's help, gave P1
to P3. The second reading, of the plan and the changed RTL and flow at commit ``cb22e9a``, with
sign-off runs on the changed RTL and what-if timing on ``v1.2-f60``'s extraction, gave R7-1 to
R7-8; it found no failing case in ordinary operation, resets in any cycle, gatesim from random
starts, X propagation, equivalence of the synthesized netlist, the gate's electrical limits, the
Vt count, the spare cells or the kept modules. Severity S is serious and L is lesser. The layout
figures are those of the revision's final layout (final DEF ``611b70f18438``, run 200).

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the design
     - Closed by
     - State
   * - P1
     - A gate as the pin's last stage drives the 25 fF SRAM clock pin: ``ICGx2_ASAP7_75t_R``, the
       project's register gate, gives about 103 ps of rise transition at TT against sign-off's
       60 ps, and the flow's repairs may not resize it.
     - S
     - The gate ``ICGx2_ASAP7_75t_SL`` stands ahead of the pin's tap buffer ``BUFx6f_ASAP7_75t_SL``,
       which drives the pin (specification, section 12.4). The clock report gives each pin's rise
       slew at TT and fails above 60 ps (``sram_slew``).
     - Final layout: 26.1 to 27.7 ps at TT (clock report at TT, run 200's layout); the check fails
       at 93.2 ps with a ``BUFx2`` tap and at 92.4 ps with an ``ICGx2`` as the last stage (record
       "SRAM clock pins' rise slew at TT").
     - closed
   * - P2
     - The state hub arrives 108.1 ps ahead of the registers' mean at FF and the pins stand 68.7 to
       87.6 ps ahead; a gate in the path adds 12 to 48 ps and leaves the worst state pins near or
       under the 50 ps floor.
     - S
     - The branch, hub, gate and tap are SLVT, and the branch starts on the clk port's own net
       beside the root buffer, which takes the root buffer's delay and loads out of the state
       path; taps and gates aim at 75 ps (specification, section 12.4).
     - Tree stage 61.8 to 77.1 ps ahead at FF (run 198); final layout 53.4 to 75.5 ps, the state
       pins 53.4 to 59.7 ps, the loading pins 71.0 to 75.5 ps (clock report at FF). SRAM input
       hold +35.1 ps at FF with no hold cell on an SRAM input. The aim of 75 ps is met by the
       loading pins only.
     - closed at the floor; the aim open for the state pins
   * - P3
     - The steady window is about 30% of the workload; a goal on 60% of the whole-run total fails
       above about 33 mW of standard cells although the gating works.
     - S
     - ``v1.2-f60`` is measured in the window first; the goal is on ``macro_power_mw`` at most
       34.0 mW (31.5 mW planned at three accesses a cycle), beside an own count of each SRAM clock
       pin's edges against its accesses (specification, sections 12.7 and 12.8).
     - Run 190: ``v1.2-f60`` 107.03 mW in the window, 74.50 mW of macros, 32.54 mW of standard
       cells. Run 203: the revision 63.99 mW, 31.52 mW of macros. ``make sram-edges-f60``: 343,584
       edges equal to 343,584 accesses on the RTL, the synthesized and the final netlist.
     - closed
   * - R7-1
     - ``make scan-mode-f60`` on the RTL, the RTL half of ``xcheck-f60`` and
       ``mutant-short-reset-f60`` stop at the kit clock gate in the RTL: the simulator has no
       model for it.
     - S
     - Each RTL run takes the cell models ahead of the RTL (``tests/scan_mode``,
       ``tests/xcheck``, ``tools/checks.mk``).
     - Run 221: scan-mode on the RTL, the synthesized and the final netlist, xcheck on the RTL and
       the final netlist, and the short-reset run pass.
     - closed
   * - R7-2
     - The scan-mode watch samples at the macro's own clock pin; with ``rclk`` gated by the read
       enable it never samples a state write enable raised while ``scan_en`` is 1. A copy with the
       write enable not held off by ``scan_en`` passes.
     - S
     - The watch samples every enable at the core clock ``clk`` (``tests/scan_mode``).
     - The bad copy fails with 27 enables at a clk edge while scan_en is 1; the design passes
       (record "lmm_stepper_f60 power revision: SRAM clock edges against accesses", run 218J).
     - closed
   * - R7-3
     - ``ICGx8DC_ASAP7_75t_R``'s clock input takes 5.94 to 6.46 fF against the tap's 1.25 to
       1.39 fF; the 16 state gates add about 75 fF to the hub, which the branch's trials never
       see, and the state pins lose about 20 ps of advance.
     - S
     - The gate is ``ICGx2_ASAP7_75t_SL`` (2.34 fF) ahead of the tap; see P2.
     - Runs 193 and 194 with ``ICGx8DC``: state pins 20.5 to 34.1 ps and 25.8 to 29.8 ps at the
       tree stage. Run 198 and the final layout: see P2.
     - closed
   * - R7-4
     - Sign-off's clock-slew item counts register clock pins only; the clock report had no slew
       check at the SRAM pins.
     - L
     - ``scripts/clock_report.tcl`` at TT checks the 20 SRAM pins' rise slew against 60 ps.
     - See P1.
     - closed
   * - R7-5
     - Section 12.3 said that shift mode times no path into a macro; shift mode leaves
       ``scan_en`` free and times it into the enables at 10 ns.
     - L
     - Section 12.3 corrected.
     - Run 202: shift setup +3,738.6 ps at SS, hold +13.5 ps at FF.
     - closed
   * - R7-6
     - Section 12.5 understated the enable's setup: the gate's setup is about 108 to 114 ps at SS
       and its clock comes a gate delay before the macro's pin.
     - L
     - Section 12.5 states the check, and ``make f60-report-sram-gate-timing`` gives each gate's
       enable slack beside its macro enable's.
     - Final layout: worst setup at a gate's enable +104.7 ps at SS (loading macro 0), worst hold
       +130.6 ps at FF; a gate moved to the die's far corner reads -760.0 ps and fails (run 222).
     - closed
   * - R7-7
     - The flow and the layout check do not hold the count of gated pins: a cell between a gate and
       its pin would leave the pin ungated, and ``macro_gate_test_enable`` passes with 0 gates.
     - L
     - ``flow/cts.tcl`` fails unless the configuration's ``SRAM_CLOCK_GATES`` pins are gated (20
       for the derivative, 0 elsewhere), and the layout check holds the gates to the same count
       with their SE tied low.
     - Run 201: the tree stage fails with 19 expected. Run 223: the layout check fails with one
       gate's SE on ``scan_en`` and with 19 expected; the final layout passes, 20 of 20.
     - closed
   * - R7-8
     - A gate held open changes no port, so the bench cannot catch a sign-off mutant that only adds
       edges, and equivalence gives no verdict on it.
     - L
     - ``make sram-edges-f60`` counts each pin's edges against its accesses on the RTL, the
       synthesized and the final netlist; ``make sram-edges-bad-f60`` shows it failing on a gate
       held open. A sign-off mutant that only adds edges is listed with this check as its test.
     - Run 221 (final netlist) and run 218; the sign-off mutants of the revision are listed in
       the record "lmm_stepper_f60 power revision".
     - closed

10. Review of the power revision's hand-off
-------------------------------------------

The hand-off notes of the power revision (hand-off notes, section 12) and its committed views were
read as the chip top's integrator who swaps the revision in for ``v1.2-f60``, with probes on the
flat hand-off netlist and SPEF, a one-cell top on the models at SS and FF, pulse-width tests of one
gate and one flop, link tests of both netlists and ``scripts/clock_sinks.tcl`` at SS and FF (run
227). The LEF against ``v1.2-f60``'s, the models' pin capacitances and arcs, the SDC headers'
arrivals, the register means from the pin and the port-group slacks were found right. Severity S
is serious and L is lesser.

.. list-table::
   :header-rows: 1
   :widths: 6 30 4 30 20 10

   * - Id
     - Failing case
     - Sev
     - Answer in the notes
     - Closed by
     - State
   * - H11
     - The notes said the revision's whole-workload power and IR drop were not measured and pointed
       to ``v1.2-f60``'s 1.60% and 2.06% at 88.17 mW, which mixes the whole workload with the
       window's 63.99 mW.
     - S
     - Section 12.2 gives both whole-workload figures (88.17 and 39.91 mW) and the revision's IR
       drop at the window's power, 0.84% and 1.08%.
     - Runs 224, 225 and 205.
     - closed
   * - H12
     - Only mean figures: the step in supply current from the rows' load to a run grows, and the
       notes gave no phase figures.
     - S
     - Section 12.2 gives each phase's mean and the step, +27.06 to +34.54 mW (+38.7 to +49.3 mA),
       the charge per edge, and states that no trace, idle, di/dt or FF figure is given.
     - Sign-off's means of runs 190, 203, 224 and 225.
     - closed in the text; no power trace
   * - H13
     - The hand-off netlist needs the SEQ LVT and SLVT libraries (20 ``ICGx2_ASAP7_75t_SL``, 1
       ``SDFHx1_ASAP7_75t_SL``, 22 ``SDFHx1_ASAP7_75t_L``), and section 12.8 said the libraries are
       kept; without them 20 gates and 23 scan flops link as black boxes.
     - L
     - Section 12.8 lists the cells and the libraries of all three thresholds.
     - Run 227's link tests.
     - closed in the text
   * - H14
     - The notes do not say what a top gets when it swaps the revision in without re-balancing its
       tree: ``m_axis_fwd_tready`` keeps +3.9 ps of setup at SS.
     - L
     - Section 12.6 gives the pin-arrival window (42.0 ps early at SS, 17.2 ps late at FF), the
       drop-in slacks and the normals' hold loss, and asks for re-balancing at each corner.
     - Run 227's one-cell top; run 204c's port-group table.
     - closed in the text
   * - H15
     - The 205 ps pulse-width arc was not traced; it comes from loading gates 2 and 3's input slew,
       and the block's flat timing does not check it.
     - L
     - Section 12.3 names its source and states the checks.
     - Run 227: +324.4 ps at SS on a one-cell top.
     - closed in the text; the gates' input slew stays a listed weakness
   * - H16
     - Test-mode behaviour of the SRAM clocks and the gates in test is not stated.
     - L
     - Section 12.5: capture pulses the SRAM clocks on scanned-in enables, the gates are untested
       by scan, ``scan_en`` settles within 2,072 ps at SS, no launch on the last shift edge at
       speed, no patterns.
     - Run 204f's shift path.
     - closed in the text
   * - H17
     - Electromigration and current per strap are missing.
     - L
     - Section 12.2: the kit has no current-density rules; worst grid segments 1.45 and 1.34 mA,
       about 2.4 mA a VDD strap.
     - Run 205's IR files.
     - closed in the text
   * - H18
     - The ``apb_pclk`` pin capacitance, the new reference pins and two corner and run labels are
       missing, and the FF arc mean was off by 0.1 ps.
     - L
     - Sections 12.3 and 12.4 corrected.
     - Run 204b and 204c figures.
     - closed in the text
   * - H19
     - With ideal clocks before the top's tree, the model's arcs give -56.0 ps of setup on
       ``m_axis_fwd_tready`` and +412.7 ps of hold on the normals, so a top would over-repair.
     - L
     - Section 12.3: the check arcs serve propagated clocks; before the tree the register mean is
       the pin's latency.
     - Run 227's one-cell top.
     - closed in the text
