lmm_stepper specification
=========================

1. Design
---------

``lmm_stepper`` is the forward-rate path stepper of a LIBOR-market-model Monte Carlo accelerator.
It evolves the log-forwards of up to 32 resident paths with a log-Euler predictor-corrector step
in spot measure, driven by ``K = NUM_FACTORS = 4`` factors, and sustains one forward update per cycle of the
937.5 MHz core clock. Normals arrive from a generator on one AXI4-Stream, updated log-forwards
leave for a payoff engine on another, and an APB3 register file configures the run.

The block is one level, hardened flat on ASAP7. It contains nine SRAM macros: four
``fakeram_256x128`` for the loadings and five ``fakeregfile_128x64`` for the resident log-forwards.
The long-tenor derivative ``lmm_stepper_f60`` holds up to 60 forwards in larger memories
(section 11).

The C model is the bit-exact reference of this specification. Ports and registers are specified in
the interface specification.

2. Algorithm
------------

One path step ``n`` updates the live forwards ``i = n .. N-1`` of one path. Its inputs are the
log-forwards ``x_i = ln F_i``, the loading row of ``(n, i)`` and the normals ``Z_k`` of this path
step. A row holds the loadings ``l_ik`` (``k < K``, already scaled by the square root of the time
step), the half-variance ``h_i = 1/2 sum_k l_ik^2`` and the log-accrual ``t_i = ln tau_i``.

Predictor, for ``i = n .. N-1`` in order:

* ``y_i = x_i + t_i`` and ``w_i = g(y_i)``, where ``g(y) = e^y / (1 + e^y) = tau F / (1 + tau F)``.
* ``A_k = sum_{j=n..i} w_j l_jk``.
* ``xp_i = x_i + sum_k l_ik (A_k + Z_k) - h_i``.

Corrector, for the same ``i``:

* ``wc_i = g(xp_i + t_i)``.
* ``C_k = sum_{j=n..i} wc_j l_jk``.
* ``x'_i = x_i + sum_k l_ik ((A_k + C_k) / 2 + Z_k) - h_i``, with ``A_k`` the predictor's sum at the same ``i``.

``x'_i`` is the log-forward after step ``n``. The normals are folded into the projections, so the
loading row feeds ``4K`` multipliers: ``K`` for ``w l``, ``K`` for ``wc l`` and ``K`` for each
projection, sixteen in all.

``K`` is set in the package ``lmm_pkg``. The first synthesis at SS gave 37,814, 45,280 and 53,159
cells for ``K = 2, 3`` and ``4``. ``K = 4`` lies nearest the planned 50,000 cells. The ports, the row layout and the throughput do not depend on ``K``.

3. Number formats and narrowing
-------------------------------

3.1 Formats
~~~~~~~~~~~

Every quantity is a two's-complement fixed-point number. The table gives its width and fraction bits.

============================  ==========  =============  ======================================
Quantity                      Width       Fraction bits  Range
============================  ==========  =============  ======================================
log-forward ``x``, ``xp``     24          19             -16 to 16 - 2^-19
half-variance ``h``           24          19             as the log-forward
log-accrual ``t``             16          12             -8 to 8 - 2^-12
loading ``l``                 18          17             -1 to 1 - 2^-17
normal ``Z``                  16          12             -8 to 8 - 2^-12
weight argument ``y``         24          19             as the log-forward
drift weight ``w``, ``wc``    18          17             0 to 1 - 2^-17
accumulator ``A``, ``C``      48          34             -2^13 to 2^13 - 2^-34
projection operand ``S, R``   24          18             -32 to 32 - 2^-18
============================  ==========  =============  ======================================

3.2 Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``rne(v, s)`` divides the integer ``v`` by ``2^s`` and rounds to nearest, ties to even.
``sat_W(v)`` clamps ``v`` to ``[-2^(W-1), 2^(W-1) - 1]``. Every narrowing below applies both, in
that order. Sums inside one narrowing are exact.

A clamp is not an error: the result stays bit-exact to the C model. The block reports it, so that a
host can tell a run whose results were clamped. Each ``sat_24`` that changes a value of a forward
update sets the bit of its point in the SAT_POINTS register, for N1, N4, N5, N6, N9 and N10, and
STATUS bit 5 reads 1 while any bit is set (interface specification, section 3.1). N4 and N9 count a
clamp in any factor. The ``sat_18`` of N2 and N7 never acts, as section 3.3 shows, and has no bit.

3.3 Narrowing points
~~~~~~~~~~~~~~~~~~~~

The block computes exactly these expressions, on integers scaled by their fraction bits.

=====  ===================================================================  ==============================
Point  Expression                                                           Result
=====  ===================================================================  ==============================
N1     ``y = sat_24(x + t * 2^7)``                                          weight argument, predictor
N2     ``w = rne(T[j] * 2^15 + D[j] * f, 15)`` (section 3.4)                drift weight
N3     ``A_k = A_k + w * l_k``, cleared to 0 before ``i = n``               accumulator (exact)
N4     ``S_k = sat_24(rne(A_k + Z_k * 2^22, 16))``                          predictor operand
N5     ``xp = sat_24(rne(x * 2^16 + sum_k l_k * S_k - h * 2^16, 16))``      predicted log-forward
N6     ``yc = sat_24(xp + t * 2^7)``                                        weight argument, corrector
N7     ``wc`` from ``yc`` as N2                                             drift weight
N8     ``C_k = C_k + wc * l_k``, cleared to 0 before ``i = n``              accumulator (exact)
N9     ``R_k = sat_24(rne(A_k + C_k + Z_k * 2^23, 17))``                    corrector operand
N10    ``x' = sat_24(rne(x * 2^16 + sum_k l_k * R_k - h * 2^16, 16))``      updated log-forward
=====  ===================================================================  ==============================

N4 and N9 give ``A + Z`` and ``(A + C) / 2 + Z`` with 18 fraction bits. The accumulators cannot
overflow: a product is below ``2^34`` in magnitude and a sum has at most 40 of them. The drift weight
cannot leave its range, because the table holds values from 0 to ``2^17 - 1``.

3.4 Drift-weight table
~~~~~~~~~~~~~~~~~~~~~~

``g`` is approximated by linear interpolation over 512 segments of width 1/16 that cover the
argument range. The argument ``y`` is offset to ``u = y + 2^23`` (the sign bit inverted). The
segment is ``j = u[23:15]`` and the fraction is ``f = u[14:0]``.

* ``T[m] = min(round(g(-16 + m / 16) * 2^17), 2^17 - 1)`` for ``m = 0 .. 512``, rounded to nearest even
  in double precision.
* ``D[j] = T[j + 1] - T[j]`` for ``j = 0 .. 511``, from 0 to 2048.

``model/gen_dwu_table.py`` computes both and writes the RTL table (``rtl/lmm_dwu_table.sv``) and the
model's header (``model/lmm_dwu_table.h``). Both files are generated and committed. The largest
interpolation error of ``g`` is about ``4.7e-5`` (6 LSB), as ``(1/16)^2 / 8`` times the largest
``|g''|`` of 0.096. With the final rounding, the model's tests measure 6.64 LSB (5.07e-5) over all
``2^24`` arguments.

4. Schedule
-----------

4.1 Slots and paths
~~~~~~~~~~~~~~~~~~~

The path scheduler holds 32 slots. A slot holds one path: its path number, its next step ``n``, the
row base of that step and a busy bit. Paths are numbered from 0. At the start of a run, slots 0 to
``min(32, PATH_COUNT) - 1`` take paths 0 upwards at step 0, and the other slots are inactive.

A turn of a slot issues one path step: the forwards ``i = n .. N-1`` in consecutive issue slots of
the pipeline. After the turn the slot's step is ``n + 1``. When ``n + 1 = NUM_STEPS`` the path is
finished, and the slot takes the next unstarted path number at step 0, or becomes inactive when all
``PATH_COUNT`` paths have started.

Turns go round the active slots in strict slot order: slot 0, 1, 2 .. 31, then 0 again, skipping
inactive slots. The scheduler waits at a slot until it can issue. The order of path steps is
therefore a function of ``N``, ``NUM_STEPS`` and ``PATH_COUNT`` alone. The normals beats are taken,
and the output beats leave, in that order.

4.2 Issue conditions
~~~~~~~~~~~~~~~~~~~~

A forward issues in a cycle when all of these hold:

* the run is running and no pause request, of the host or on saturation, has stopped issue
  (section 6.2);
* for the first forward of a turn, the slot is not busy and the normals FIFO holds a beat, which the
  issue takes;
* an output credit is free.

Busy is set at the issue of the last forward of a turn and cleared by the write-back of that forward.
The credit counter starts at the output FIFO depth. Each issue takes a credit, and each beat that
leaves the output port returns one.

A normals beat taken at a ``clk`` edge can be issued at the next edge. With the FIFO empty and the
slot free, the turn's first beat is valid at the output port from the 29th edge after the one that
took its normals beat.

4.3 Rows and state addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The row of ``(n, i)`` is ``base_n + (i - n)``, with ``base_0 = 0`` and
``base_{n+1} = base_n + (N - n)``. ``N = 40`` needs 820 rows of the 1,024. Row ``r`` lies in loading
macro ``r[9:8]`` at address ``r[7:0]``.

The log-forward of slot ``s`` and forward ``i`` lies in state macro ``i div 8``, word
``4 s + (i mod 8) div 2``, half ``i mod 2`` (bits ``[23:0]`` or ``[55:32]`` of the 64-bit word). A
write enables only its half by the write mask. At step 0 the initial curve ``X0[i]`` replaces the
state read.

5. Pipeline
-----------

5.1 Stages
~~~~~~~~~~

The pipeline has a fixed latency and never stalls. An issue slot that carries no forward travels as a
bubble with its valid bit at 0. The table gives each stage by the cycle after issue in which its
result is registered.

=====  ========================================  ==================
Cycle  Work                                      Unit
=====  ========================================  ==================
0      issue: tag, row, state address            ``lmm_sched``
1      macro read (loading and state), X0 read   ``lmm_ldmem``, ``lmm_state``, ``lmm_x0``
2      read data registered, travel              ``lmm_ldmem``, ``lmm_state``
3      select ``x``, unpack the row              ``lmm_stepper``
4-7    N1 and N2: ``w``                          ``lmm_dwu`` (predictor)
8-10   ``w l_k`` (8-9), N3 (10)                  ``lmm_drift`` (predictor)
11-14  N4 (11), ``l_k S_k`` (12-13), N5 (14)     ``lmm_update`` (predictor)
15-18  N6 and N7: ``wc``                         ``lmm_dwu`` (corrector)
19-21  ``wc l_k`` (19-20), N8 (21)               ``lmm_drift`` (corrector)
22-25  N9 (22), ``l_k R_k`` (23-24), N10 (25)    ``lmm_update`` (corrector)
26     travel to the state macros and FIFO       ``lmm_stepper``
27     write issue, output FIFO write            ``lmm_state``, ``lmm_fwd_out``
28     write committed in the state macro        ``lmm_state``
=====  ========================================  ==================

With the output FIFO empty, the output register takes a forward's beat in cycle 28, and the beat is
valid at the port from then on.

5.2 Hazard bound
~~~~~~~~~~~~~~~~

A slot can issue again no earlier than 32 cycles after the last forward of its previous turn, when
32 slots are active and each turn has one forward. The write-back of that forward commits in cycle 28,
and its busy clear reaches the scheduler in cycle 29. The slot's next turn issues in cycle 31 at the
earliest. A read at cycle 33 therefore finds the value written. With fewer active slots, or after a stall, busy holds the slot and the scheduler issues
bubbles. A read never finds a stale value.

5.3 Output credits
~~~~~~~~~~~~~~~~~~

The output FIFO has 40 entries, the output register among them. A credit returns to the scheduler
two cycles after a beat leaves the output port, so the credit loop from issue to credit return is
31 cycles, under the 38 that full rate with a depth of 40 allows. At most 40 forwards are issued
beyond the beats that have left. The FIFO never overflows, because nothing issues without a credit.

6. Control
----------

6.1 States
~~~~~~~~~~

The engine is in one of four states. STATUS shows them (interface specification, section 3).

==========  ====================================================================
State       Meaning
==========  ====================================================================
idle        no run in progress: no active slot, pipeline and output FIFO empty
running     a run in progress, issuing or able to issue
pausing     a run whose pause has been requested and has not yet completed
paused      a run stopped at a path-step boundary with nothing in flight
==========  ====================================================================

Running and pausing both show as ``running`` in STATUS. Paused is not idle.

6.2 Start, pause, resume and clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Start: writing ``CTRL.run = 1`` while idle starts a run if ``1 <= N <= 40`` and
  ``1 <= NUM_STEPS <= N``. A start clears ``PATHS_DONE``, the cycle and stall counters, SAT_POINTS,
  ``done`` and ``error``. A start that fails this test sets ``error``, leaves ``CTRL.run`` at 0 and issues nothing.
  With ``PATH_COUNT = 0`` a valid start completes at once with ``done``.
* Pause: writing ``CTRL.run = 0`` while running moves to pausing. Issue stops at the next path-step
  boundary: a turn in progress completes. The run is paused when every issued forward has left the
  output port.
* Resume: writing ``CTRL.run = 1`` while paused or pausing continues the run where it stopped.
* Clear: writing ``CTRL.clear = 1`` while paused aborts the run to idle at once. While running or
  pausing, clear acts as a pause and then aborts to idle as soon as the pause completes. A clear while
  idle only clears ``done``, ``error`` and SAT_POINTS. An abort empties the normals FIFO and clears
  SAT_POINTS when it reaches idle. An abort sets no ``done``, and PATHS_DONE, CYCLES and STALLS keep
  their values until the next start. Clear wins over a run bit written in the same access.
* Pause on saturation: while ``CTRL.sat_pause`` is 1, a clamp at a narrowing point of a forward
  update while running requests a pause, as writing ``CTRL.run = 0`` does. The engine leaves
  running one cycle after the point registers the clamped value. A clamp while pausing or paused
  changes nothing. Every CTRL write writes ``sat_pause`` (interface specification, section 3.2).
* Completion: when the last forward of the last path has left the output port, the run ends. The
  engine is idle, ``done`` is set and ``CTRL.run`` returns to 0. A run that completes while
  pausing ends idle with ``done`` too.

A run accepts exactly ``PATH_COUNT * NUM_STEPS`` normals beats. The normals port accepts beats only
in a run (running, pausing or paused) and while the FIFO has room. After an abort the generator must
be reset, with ``tvalid`` low, before the next start: a beat held at the port is never accepted
outside a run, and beats taken before an abort are lost.

6.3 Configuration while not idle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

While not idle, a write to NUM_FWD, NUM_STEPS, PATH_COUNT, X0 or any loading-window register
completes with PSLVERR and changes nothing. Reads of these registers are served. The loading window
reaches the single-port loading macros only while idle, so a run never shares their port.

7. Clocks and resets
--------------------

7.1 Clocks
~~~~~~~~~~

``clk`` is the core clock at 937.5 MHz (1066.667 ps). ``apb_pclk`` is the APB clock at 250 MHz and is
asynchronous to ``clk``. Every functional register is on ``clk``. The APB slave alone is on
``apb_pclk`` and reaches the register file by a request and acknowledge toggle handshake. Address,
write data, read data and the error flag are held stable while the toggles cross. Each toggle
crosses through a two-flop synchronizer.

7.2 Resets
~~~~~~~~~~

``rst_n`` resets the core and ``apb_presetn`` the APB slave. Both are active low and asynchronous
at the pins. Each passes a two-flop synchronizer in its own domain and is also synchronized into the
other domain. Every flip-flop has a synchronous reset or none, so both clocks must run during a reset.
Datapath registers have no reset. Each reset must be held for at least 8 ``apb_pclk`` cycles (32 ns),
which covers both synchronizers and the handshake.

============================  =====================================================================
Reset alone                   Effect
============================  =====================================================================
``rst_n``                     The run is lost and every register of the core takes its reset value.
                              Both ends of the handshake are held in reset. An APB access during
                              the reset, and up to 5 ``apb_pclk`` cycles after it, completes with
                              PSLVERR and no effect (interface specification, section 4.2). The
                              third ``clk`` edge after ``rst_n`` falls drives ``tready`` and
                              ``tvalid`` low, so a transfer can still complete at that edge and
                              none after it. As after an abort, the normals generator is reset,
                              with ``tvalid`` low, before the next start.
``apb_presetn``               The APB slave and both ends of the handshake are held in reset. The
                              run and every register of the core continue unchanged. The third
                              ``apb_pclk`` edge after the pin falls drives ``pready`` low until
                              the reset ends, so no access completes after that edge. An access
                              that starts in the first ``apb_pclk`` cycle after the pin rises, or
                              later, is served in 4 to 8 cycles.
============================  =====================================================================

An access that the handshake had started when either reset arrived never completes its effect later:
the core end discards it.

8. Design for test and clock gating
-----------------------------------

Every flip-flop is replaced by a scan flip-flop. The chains are stitched by location after the first
global placement, one clock domain each, and never end on a synchronizer's first stage. The block has
8 chains (``scan_in[7:0]``, ``scan_out[7:0]``). Chain 0 holds the ``apb_pclk`` domain. The scan ports
stand in the RTL, with ``scan_out`` tied low, and are stitched in the flow.

Clock gates are inferred at synthesis from the register enables (stage valid bits, write enables).
Their test enable is ``scan_en``, so a shift clocks every chain. The target is 90% of flip-flops behind
a gate. While ``scan_en`` is 1 the SRAMs' chip and write enables are held off, so a shift never writes
a macro.

9. Floorplan
------------

The die is an L: a 2:1 box of width ``W`` and height ``H = W / 2`` with its north-east quarter
removed for the normals generator. The pipeline follows the L. It starts at the loading macros in the
north-west, runs down the west arm, turns at the south-west corner and ends in the south-east arm.

* The four loading macros stand in the north-west as two mirrored pairs. Their pin faces meet across
  channels that hold the row select.
* The scheduler, the normals FIFO and the predictor's drift-weight unit lie between them and the
  notch's west edge, where the normals enter.
* The predictor and the corrector's drift-weight unit run down the west arm. The APB register file
  lies at the west edge.
* The five state macros stand in the south-east arm next to the corner, mirrored so that each pin face
  has a channel.
* The corrector, the final update and the output FIFO fill the south-east arm, with the output pins on
  the south edge.

Ports by edge: normals on the two notch edges, the output stream on the south edge, APB, clocks,
resets and scan on the west edge. Signals route on M1 to M7. M8 and M9 carry power only.

10. Speed grade lmm_stepper_1067
--------------------------------

10.1 Targets
~~~~~~~~~~~~

``lmm_stepper_1067`` is the same block at 1,066.7 MHz, the DFI clock of LPDDR5X-8533 channels. It
has the function of release 1.2 (INFO REVISION 0x12) and the 937.5 MHz part's outline, pins and pin
order, so that it takes that part's place in the array. Its layout is new: the RTL is synthesized at
the grade's period and laid out from scratch. The table gives the grade's targets, as its sign-off
limits hold them, beside those of the 937.5 MHz part.

==========================  ==================================================  ========================
Target                      lmm_stepper_1067                                    937.5 MHz part
==========================  ==================================================  ========================
Core clock                  1,066.7 MHz (937.5 ps), met at SS, 0.63 V, 100 C,   937.5 MHz (1,066.7 ps)
                            with 5% OCV; hold met at FF
APB clock                   250 MHz, asynchronous to the core                   the same
Uncertainty                 setup 32 ps on the core clock, 120 ps on APB;       the same
                            hold 10 ps
Modes                       functional; scan shift at 100 MHz                   the same
Normals stream              430 ps input and output delay                       the same
Output stream               530 ps input and output delay                       the same
APB                         1.8 ns input and output delay                       the same
Reset and scan pins         40% of the core period, 375 ps                      426.7 ps
(functional mode)
Outline                     293.76 x 146.88 um L, bounding box 43,147.5 um2     the same
                            (goal 43,140 to 43,150 um2)
Pins and pin order          those of release 1.2's final layout                 set by the floorplan
Layers                      signals on M1 to M7; M8 and M9 carry power          the same
Static IR drop              3% per rail                                         the same
Macro power at full rate    1.83 mW per 256x128, 1.37 mW per 128x64 macro       1.6 mW and 1.2 mW
Vt mix after recovery       SLVT at most 25%, RVT at least 35% of cells         the same
Cells                       at most 100,000                                     the same
Throughput                  one forward update per cycle                        the same
==========================  ==================================================  ========================

The port budgets stay in picoseconds, because the neighbours' clock-to-output, wire and setup do not
shorten with the clock. The block's own share of each cycle therefore shrinks by the whole
difference of the periods. The macro power is the 937.5 MHz part's, scaled with the access rate by
1,066.7 / 937.5 = 1.138 and rounded up.

10.2 Path classes
~~~~~~~~~~~~~~~~~

Every register-to-register path, and every port path with a budget in picoseconds, loses
1,066.7 - 937.5 = 129.2 ps at the grade's period. Release 1.2's layout has 36.3 ps of setup slack at
SS (run 50), so at 937.5 ps it would miss by 92.9 ps to first order. ``scripts/path_classes.py``
sorts the sign-off endpoints into path classes by the names of their endpoint and startpoint, and
gives each class's worst slack. The reset and scan pins lose 77.5 ps, because their budget is 40%
of the period and shrinks by 51.7 ps with it.

The grade's trial is release 1.2's RTL synthesized at 937.5 ps (55,368 cells, 15,931 registers)
and laid out from scratch to the routed database (run 55), then timed by sign-off (run 56). The
table gives the worst setup slack of each class at SS in ps: release 1.2's layout at its own period
(run 51), the same less 129.2 ps with the count of endpoints under 0 ps, the trial's placed design
with ideal clocks and wires estimated from placement (run 55), and the trial's routed design
(run 56).

====================  =========  =======  ===========  ========  ==========  =======
Class                 Endpoints  Run 51   At 937.5 ps  Under 0   Run 55      Run 56
                      (run 56)            first order  ps        placed
====================  =========  =======  ===========  ========  ==========  =======
Ready input to the    242        +36.3    -92.9        240       +107.2      +40.0
output unit's clock
gates
Factor multipliers    2,272      +40.0    -89.2        806       -64.5       +46.6
Other register to     12,638     +43.5    -85.7        269       +15.3       +108.5
register
Drift accumulators    384        +44.0    -85.2        37        +82.4       +129.3
Drift-weight          286        +44.6    -84.6        71        -3.7        +49.5
interpolation
SRAM inputs           1,112      +50.2    -79.0        27        +200.0      +142.7
Other input ports     353        +52.5    -76.7        16        +44.7       +47.4
Other clock-gate      834        +53.4    -75.8        56        +219.8      +171.3
enables
Reset and crossing    246        +141.1   +11.9        0         +320.2      +23.0
bounds
Output ports          109        +272.2   +143.0       0         +170.5      +197.8
Scan inputs           15,931     +318.2   +189.0       0         +313.0      +248.3
====================  =========  =======  ===========  ========  ==========  =======

Factor multipliers are the partial products, products and operands of ``lmm_update`` and
``lmm_drift``, and drift accumulators their 48-bit loops. The SRAM read data form no class of their
own at SS, because the worst path to each read register starts at the macro select register. At
first order 1,522 endpoints miss, in eight classes that each lie 76 to 93 ps short. Release 1.2's
layout has 36 to 53 ps of slack in each of them, so no single class holds the deficit.

The table gives the worst hold slack at FF in ps of the classes that bind.

=====================  =======  =======  ==============================================
Class                  Run 51   Run 56   Worst endpoint in run 56
=====================  =======  =======  ==============================================
Reset and crossing     +16.1    +8.0     ``rst_n`` to the core reset synchronizer
bounds
Scan inputs            +11.9    +12.4    14,894 of 15,931 links within 20 ps of it
Other input ports      +13.5    +14.1    ``apb_pwdata[19]``
Other register to      +14.2    +14.4    ``u_carry_drift_p`` stage to stage
register
Factor multipliers     +15.1    +14.4    ``u_drift_corrector`` product
Ready input to clock   +67.8    +27.9    ``u_fwd_out`` clock gate
gates
=====================  =======  =======  ==============================================

10.3 Closure by class
~~~~~~~~~~~~~~~~~~~~~

The Vt recovery keeps 35 ps of setup at SS for the chip's top level (section 10.4). Each class must
therefore gain its first-order deficit and 35 ps. The table gives that need and the trial's gain
over release 1.2's layout at 937.5 ps, in ps. The reset and crossing class is split into its two
worst paths, each at its own first order: the reset pin's path with its 40% budget, and the
synchronized reset's fan-out from the core synchronizer, +142.4 ps in run 51 and +121.5 ps in
run 56.

====================  ========  ======  =======  ====================================================
Class                 Deficit   Need    Gain     Fix
                                        run 56
====================  ========  ======  =======  ====================================================
Ready input to the    -92.9     127.9   132.9    synthesis at 937.5 ps and the repairs shorten the
output unit's clock                              ready fan-out
gates
Factor multipliers    -89.2     124.2   135.8    synthesis at 937.5 ps, then the repairs after the
                                                 tree and on the routed database
Other register to     -85.7     120.7   194.3    synthesis at 937.5 ps
register
Drift accumulators    -85.2     120.2   214.5    synthesis at 937.5 ps
Drift-weight          -84.6     119.6   134.1    synthesis at 937.5 ps and the repairs
interpolation
SRAM inputs           -79.0     114.0   221.8    synthesis at 937.5 ps
Other input ports     -76.7     111.7   124.1    synthesis at 937.5 ps and the repairs
Other clock-gate      -75.8     110.8   247.0    synthesis at 937.5 ps
enables
Reset pin to the      +63.6     none    -40.6    hold padding on the core synchronizer's branch
APB synchronizer                                 alone
Synchronized reset    +13.2     21.8    108.3    synthesis at 937.5 ps
fan-out
====================  ========  ======  =======  ====================================================

Synthesis at the grade's period gives the multiplier trees, the interpolation and the scheduler
faster flavours and larger gates. The trial's cells are 11.0% SLVT and 20.0% LVT (run 56), against
2.4% and 8.5% in release 1.2 (run 50). On the placed design the classes of plain logic already meet
at 937.5 ps. The factor multipliers stand at -64.5 ps with 91 endpoints under 0 ps, and the
drift-weight interpolation at -3.7 ps (run 55). The repairs after the tree and on the routed
database take the multipliers to +46.6 ps and the interpolation to +49.5 ps (run 56). In the final
layout the repair on the routed database runs again after the spare cells, with a setup margin of
0 ps and a hold margin of 10 ps (floorplan document, section 7).

The ready input ``m_axis_fwd_tready`` enters with its 530 ps budget counted from the registers'
mean clock arrival. It drives the enables of the 242 clock gates of the output unit and its FIFO
count, whose worst endpoint (+47.4 ps in run 56) counts among the other input ports. A gate's
clock pin comes 118 to 121 ps before the registers' mean arrival at SS, in both layouts, so the
gate's enable has that much less time than a register. The path from the port to the worst gate
takes 278.2 ps in release 1.2 (run 51) and 143.0 ps in the trial (run 56). The trial's path has an
SLVT input buffer and 5 cells in place of 7, and no hold buffer at the port. The class has little
spread: 152 of the 242 enables lie within 20 ps of the worst. The placed design, timed with ideal
clocks, does not show the gates' early clock and reads +107.2 ps here.

The reset pin ``rst_n`` reaches the APB domain's reset synchronizer under the crossing bound of one
core period, which ignores clock latency. Its input delay counts from the core clock's mean arrival,
so a later tree takes slack from this path one for one. Release 1.2's layout would give +63.6 ps at
937.5 ps, since the pin's budget shrinks to 375 ps. The trial gives +23.0 ps (run 56). Its mean
clock arrival at SS is 29.7 ps later (442.9 ps against 413.2 ps). The hold repair put three
buffers, 44.2 ps, on the pin's net ahead of the branch to both synchronizers, and the SLVT input
buffer wins back 23.3 ps of them. Those buffers serve the hold of ``rst_n`` into the core's own
synchronizer, +8.0 ps at FF, the trial's worst hold. In the final layout the hold padding goes on
the branch to the core synchronizer alone, which returns the 44.2 ps to the crossing, so the path
stands at about +67 ps. Left as it is, it stays under the recovery's 35 ps, and the repair at a
10 ps hold margin would add to the shared buffers.

The flow's own mode leaves ``scan_en`` free, so that the repairs see the hold of the shift paths. At
937.5 ps the pin's 375 ps budget against the scan-enable pins of 15,931 flops and the test-enable
pins of 1,325 clock gates missed by up to 81 ps in the flow, and the repairs, which take the worst
endpoint first, worked on it before the functional paths. That path belongs to neither sign-off
mode. The functional mode holds ``scan_en`` at 0, and the shift mode times it at 100 MHz, where it
meets by 5,409 ps at SS (run 56). The grade's flow constraints therefore leave setup from
``scan_en`` to the shift mode, with a written reason. Its hold stays timed in the flow.

Hold on the scan inputs does not depend on the period. The chains are ordered again along the
tree's leaves before the hold repair, as in release 1.2 (floorplan document, section 5), and the
trial's scan links meet at +12.4 ps at FF (run 56).

10.4 Vt mix
~~~~~~~~~~~

The trial already lies within the specification's Vt bars before any recovery. The table gives its
mix beside release 1.2's.

==========================  ========================  ========================  ==============
Figure                      Release 1.2 (run 50)      Trial (run 56)            Bar
==========================  ========================  ========================  ==============
Cells                       63,947                    65,961                    100,000 at most
SLVT                        2.4%                      11.0%                     25% at most
LVT                         8.5%                      20.0%
RVT                         89.1%                     69.0%                     35% at least
==========================  ========================  ========================  ==============

The Vt recovery on the routed database (floorplan document, section 7) takes LVT and SLVT cells back
to the slowest flavour of the same footprint whose paths keep 35 ps of setup at SS and 10 ps of
hold. It only lowers the faster share, so the final mix stays within the bars by at least the
trial's 14 points of SLVT and 34 points of RVT, less the cells that the repairs add. The classes
that lie near the margin in the trial (the ready fan-out, the multipliers, the interpolation and the
other input ports, +40.0 to +49.5 ps) keep most of their faster cells. The classes with more than
100 ps (other register to register, the accumulators, the SRAM inputs and the other clock gates)
give theirs back where the slack allows. The flow's chain through the spare cells, the repair on the
routed database and the Vt recovery gives SLVT 2.7% and RVT 86.0% of 64,607 cells, at +35.0 ps of
setup and +10.4 ps of hold as the flow reads them (run 61).

10.5 Power
~~~~~~~~~~

The grade's power is estimated from release 1.2's sign-off power at TT on the sustained workload
(run 50). The macros' Liberty power and the standard cells' dynamic power scale with the clock by
1.138. The macros' added power takes the grade's locked figures, and the standard cells' leakage
takes the trial's Vt mix at release 1.2's leakage per cell of each flavour at TT (10.1 nW SLVT,
1.52 nW LVT, 0.158 nW RVT). The table gives each part in mW.

=============================================  ====================  =================
Part                                           Release 1.2 (run 50)  lmm_stepper_1067
=============================================  ====================  =================
Macros, Liberty views at the workload          35.34                 40.21
Macros, added power at full rate               12.40                 14.17
Macros, leakage                                1.16                  1.16
Clock, registers and logic, dynamic            13.02                 14.82
Standard cells, leakage                        0.03                  0.10
Total                                          61.95                 70.46
=============================================  ====================  =================

Release 1.2's split by group is 48.9 mW of macros, 5.6 mW of clock, 5.3 mW of registers and 2.2 mW
of logic, with 1.2 mW of leakage among them. The grade's power is expected at 70.5 mW, within 70.4
to 72.0 mW. The lower end takes the standard cells' leakage at run 61's recovered mix, 0.04 mW. The
upper end allows 10% more dynamic power in the standard cells for the trial's 3.1% more cells and
its larger, faster gates. The figure is an estimate, since the macros' power rests on their
typical-only views. Sign-off's power check on the routed trial reads 70.09 mW: macros 55.49 mW,
leakage 1.28 mW (run 65).

10.6 Power grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static drop scales with the current, which rises with the power at the same supply. Release
1.2's grid and feed points gave 2.44% on VDD and 2.67% on VSS at 61.95 mW (run 50). At the expected
70.5 mW the same grid would give 2.78% and 3.04%, and at 72.0 mW 2.84% and 3.10%, so VSS misses the
3% limit. On the routed trial the same grid reads 2.77% on VDD and 3.02% on VSS at 70.09 mW
(run 65), and the VSS check fails. The map puts the drop over the five state macros of the
south-east arm: a 128x64 macro is 8.36 um wide, one M5 strap of each rail crosses it and takes its
whole current, about 10.4 mA on VSS at state macro 0, and passes it to M8 through via stacks of one
column of two cuts. The grid is therefore sized again at the macros' stacks, the feed points stay
at the package bumps, and the grid must give at most 2.8% on each rail at 72.0 mW.
The table gives the resized grid.

==========================================  ====================================
Figure                                      lmm_stepper_1067
==========================================  ====================================
Straps changed (layer, width, pitch)        M5 0.120 to 0.216 um, 5.4 um pitch;
                                            M8 0.8 to 1.6 um, 5.4 um pitch
Via stacks M5 to M8                         two columns of two cuts a level,
                                            in place of one column
Static IR drop, VDD and VSS, routed trial   1.59% and 1.81% at 69.88 mW (run 67)
Same netlist, release 1.2's grid            2.76% and 3.03% at 69.91 mW (run 66)
==========================================  ====================================

11. Long-tenor derivative lmm_stepper_f60
-----------------------------------------

11.1 Targets
~~~~~~~~~~~~

``lmm_stepper_f60`` is the block for long-dated callables, which are priced on 15-year quarterly
SOFR curves. Such a curve has 60 forwards and 1,830 step-forward pairs, beyond the 40 forwards
and 1,024 loading rows of ``lmm_stepper``. The derivative has the function of release 1.2
(sat_pause, SAT_POINTS, INFO REVISION 0x12) with up to 60 forwards, and the ports and port names
of ``lmm_stepper``. Its loadings and state move to larger memories: four ``fakeram7_256x256``
and eight ``fakeregfile_128x64``. It runs at 937.5 MHz with the budgets, modes, corners, layers,
IR drop and Vt bars of the 937.5 MHz part. The table gives its targets, as its sign-off limits
hold them, beside those of the 937.5 MHz part.

==========================  ==================================================  ========================
Target                      lmm_stepper_f60                                     937.5 MHz part
==========================  ==================================================  ========================
Core clock                  937.5 MHz (1,066.7 ps), met at SS, 0.63 V, 100 C,   the same
                            with 5% OCV; hold met at FF
APB clock                   250 MHz, asynchronous to the core                   the same
Uncertainty                 setup 32 ps on the core clock, 120 ps on APB;       the same
                            hold 10 ps
Modes                       functional; scan shift at 100 MHz                   the same
Corners                     SS (0.63 V, 100 C), TT, FF (0.77 V, 0 C)            the same
Normals stream              430 ps input and output delay                       the same
Output stream               530 ps input and output delay                       the same
APB                         1.8 ns input and output delay                       the same
Reset and scan pins         40% of the core period, 426.7 ps                    the same
(functional mode)
Outline                     the L of section 9, sized at 54% utilization        293.76 x 146.88 um
                            (section 11.7)
Layers                      signals on M1 to M7; M8 and M9 carry power          the same
Static IR drop              3% per rail                                         the same
Macro power at full rate    3.2 mW per 256x256, 1.2 mW per 128x64 macro;        1.6 mW and 1.2 mW;
                            22.4 mW in all                                      12.4 mW in all
Vt mix after recovery       SLVT at most 25%, RVT at least 35% of cells         the same
Cells                       at most 114,000 (plan 57,000)                       at most 100,000
Power at TT, workload       88 to 91 mW (plan)                                  61.95 mW (run 50)
Throughput                  one forward update per cycle; a 60-forward step     one forward update per
                            takes 60 cycles                                     cycle
==========================  ==================================================  ========================

A ``fakeram7_256x256`` access moves a 256-bit word, twice the 128 bits for which the requirements
give 1.6 mW, so its power at full rate is 3.2 mW. The macro power is 4 x 3.2 + 8 x 1.2 = 22.4 mW.
Sign-off's power check adds this figure to the macros' Liberty power, which their clock pins
set. The power at TT is a plan figure (section 11.6). The outline goal joins the derivative's limits at
its RTL freeze.

11.2 One RTL for three parts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``lmm_stepper`` takes one integer parameter, ``MAX_FORWARDS``, its largest number of forwards,
40 by default. The 937.5 MHz
part and ``lmm_stepper_1067`` are ``lmm_stepper`` at 40 forwards. ``lmm_stepper_f60``
(``rtl/lmm_stepper_f60.sv``) is a top with exactly the ports of ``lmm_stepper``, which holds
``lmm_stepper`` at 60 forwards as instance ``u_stepper``. Every size that differs follows from the
parameter. The table lists them.

============================  ============================  ================================
Size                          40 forwards                   60 forwards
============================  ============================  ================================
Forwards ``N``                1 to 40                       1 to 60
Rows used at the largest N    820                           1,830
Loading rows                  1,024                         2,048
Loading macros                4 x ``fakeram_256x128``,      4 x ``fakeram7_256x256``,
                              one row a word                two rows a word
Loading macro wrapper         ``lmm_ram_loading``           ``lmm_ram_loading_wide``
State macros                  5 x ``fakeregfile_128x64``    8 x ``fakeregfile_128x64``
Log-forwards held             1,280                         2,048, of which 1,920 are used
Row base and LD_INDEX         10 bits                       11 bits
Initial curve X0              40 entries                    60 entries
INFO forwards field           40                            60
============================  ============================  ================================

The parts at 40 forwards keep the function of release 1.2 cycle for cycle, with the same register
names. Their synthesized netlists are those of release 1.2's RTL, or are proven equal to them. Logic
of the derivative alone may stand in a generate block, but no existing register of the released
parts moves into one, so their flattened names do not change. Sections 1 to 9 hold for the
derivative except where this section differs.

The accumulators of section 3.3 cannot overflow at 60 forwards. A product is below ``2^34`` in
magnitude and a sum has at most 60 of them, so a sum stays below ``2^40``, inside the 48-bit
accumulator's ``2^47``.

11.3 Rows and state addresses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start is accepted when ``1 <= N <= 60`` and ``1 <= NUM_STEPS <= N``, and is refused otherwise as
in section 6.2. Rows follow section 4.3: the row of ``(n, i)`` is ``base_n + (i - n)``, with ``base_0 = 0`` and
``base_{n+1} = base_n + (N - n)``. ``N = 60`` needs ``60 x 61 / 2 = 1,830`` rows, 0 to 1,829, so the
row base has 11 bits. Rows 1,830 to 2,047 are not read by a run and are reached through the window
alone.

A ``fakeram7_256x256`` word holds two rows. Row ``r`` (11 bits) lies in loading macro ``r[10:9]``,
word ``r[8:1]``, half ``r[0]``. Half 0 is word bits ``[127:0]`` and half 1 is bits ``[255:128]``, so
rows ``2w`` and ``2w + 1`` share word ``w``. Macro ``k`` holds rows ``512k`` to ``512k + 511``. The
last word of the memory, word 255 of macro 3, holds rows 2,046 and 2,047. Within its half a row has
the layout of release 1.2 (interface specification, section 3).

The state follows section 4.3: the log-forward of slot ``s`` and forward ``i`` lies in state macro
``i div 8``, word ``4 s + (i mod 8) div 2``, half ``i mod 2``. Forwards 56 to 59 lie in macro 7, of
which words ``4 s`` and ``4 s + 1`` are used. The eight macros hold 2,048 log-forwards for the
1,920 of 32 slots at 60 forwards.

11.4 Loading memory accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``fakeram7_256x256`` has no write mask: a write stores the whole 256-bit word. The loading
memory makes three kinds of access, and the pipeline and the window never meet, since the window
reaches the macros only while idle (section 6.3) and idle means that the pipeline is empty.

* Pipeline read. In cycle 1 the macro ``r[10:9]`` reads word ``r[8:1]``. In cycle 2 the row
  passes three selects, the half ``r[0]`` at each macro, the macro ``r[9]`` of each pair and the
  pair ``r[10]``, and the row fields are registered. The stages of section 5.1 do not change.
* Window read (LD_CMD read). The macro reads the word of row ``LD_INDEX``, and the addressed half,
  128 bits, goes to LD_DATA0 to LD_DATA3 as row bits ``[127:0]``. The other half is not returned.
* Window write (LD_CMD write). A read-modify-write of the word, on consecutive ``clk`` cycles: the
  macro reads the word of row ``LD_INDEX``; the 128 bits of LD_DATA0 to LD_DATA3 replace the
  addressed half, the other half keeps the value just read, and the macro writes the merged word.
  The command reports done in the cycle after the write has been issued, so the access completes
  only when the word holds the merged value. The other row of the word is kept.

LD_CMD with both bits set writes the row and leaves LD_DATA unchanged, as in release 1.2. Its read
of the word serves the merge alone.

The table gives the ``clk`` cycles of a window command, counted from the cycle in which the
command reaches the loading memory (cycle 0), beside release 1.2's. In each cycle named the macro
access is issued, and it takes effect at the cycle's closing edge.

===============================  ==========  ===========  ===========
Command                          Word read   Word write   Done
===============================  ==========  ===========  ===========
Window read                      1                        2
Window write                     1           2            3
Window write, release 1.2                    1            2
===============================  ==========  ===========  ===========

The selects and the merge stand at each macro, so that a loading channel carries rows, not
words. Macros ``2p`` and ``2p + 1`` form pair ``p``, and their pin faces meet across the pair's
channel (section 9). The table lists the logic of the loading memory by place.

===============  ======================================================  =========================
Place            Logic                                                   Size
===============  ======================================================  =========================
Each macro       merge: the written row into half ``LD_INDEX[0]``, the   256 two-way selects
                 other half from the macro's own read data, to the
                 macro's write data
Each macro       half select: half ``r[0]`` of the macro's read data     128 two-way selects
Each pair        macro select: macro ``2p`` or ``2p + 1`` by ``r[9]``    128 two-way selects
Both pairs       pair select by ``r[10]``; row register of cycle 2       128 two-way selects,
                                                                         112 registers
===============  ======================================================  =========================

A pair's channel carries the 128 bits of its selected row out, and the 128 written bits, the 8
word-address bits, the two chip enables, the write enable, ``scan_en``, the three select bits
(written half, half, macro) and the two SRAM clocks in: 273 nets at its mouth, about 290 with the
buffer trees of the select nets. With the half select after the macro select, the mouth would
carry the two faces' 2 x 523 = 1,046 signal nets, more than its vertical tracks. The table gives
the mouth of a loading channel beside the 937.5 MHz part's (floorplan document, section 2.4).

=============================================  ==========================  ==========================
Figure                                         937.5 MHz part              lmm_stepper_f60
=============================================  ==========================  ==========================
Signal pins of the two pin faces               534                         1,046
Nets through the mouth                         534                         273, about 290 with
                                                                           buffer trees
Channel width                                  13.52 um                    about 14 um
Vertical tracks across the mouth (M3, M5, M7)  375 + 281 + 211 = 867       388 + 291 + 218 = 897
Nets a track                                   0.62                        0.30 to 0.32
=============================================  ==========================  ==========================

The cells of a channel's merges and selects, 896 two-way selects, take about 120 um2 at the
0.131 um2 of an AO22x1, in about 800 um2 of rows between the macros' 2 um halos (plan figure).
The merge runs along one pin face: read bit ``k`` and write bit ``k`` of a macro lie 39.70 um
apart. Its path in cycle 2 is the macro's 218 ps from clock to read data, one select and about
40 um of wire, against 1,066.7 ps less 32 ps of uncertainty and the macro's 50 ps of setup. Its
hold is the same 218 ps against 50 ps of hold and 10 ps of uncertainty, from and to one clock pin,
so it needs no hold cell. These delays rest on the macro's typical-only view. The floorplan
document, section 11, places the channels and keeps global placement out of their mouths.

The merged word is written at one ``clk`` edge, from the read of the same word with no access
between them. A core reset during the read-modify-write therefore leaves the word either
unchanged, when the synchronized reset is high in cycle 1 or earlier, or fully merged, when it
rises in cycle 2 or later, and never changes the other row. ``rst_n`` alone ends the command, and
an access that it cuts off completes with PSLVERR. ``apb_presetn`` alone resets the APB slave and
the handshake but not the loading memory: a command that has reached the core completes, and its
access is dropped. The host writes the row again after either reset. The
interface specification, section 5.4, gives what the host sees.

While ``scan_en`` is 1 the chip and write enables of every macro are held off, as in section 8,
so a shift neither reads nor writes a word. A shift replaces the state of every flip-flop, the
read-modify-write's included, and the ``clk`` edges after ``scan_en`` falls run from the shifted
state until a core reset takes effect. Those edges can write any loading word. After a scan test
the core is reset and the loading rows and X0 are written again.

11.5 Pipeline and latency
~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has the stages of section 5.1, one update a cycle, fixed latency and no stall. A
60-forward step takes 60 cycles. The die is larger and the state memory spans eight macros, so
the travel from the state macros to the front end and back to them is longer than in the 937.5
MHz part. The first trial keeps the stages of section 5.1. A travel stage is added in the
derivative alone only if the trial placement shows the travel paths to the state or loading
macros failing, and only if the bound below holds. The parts at 40 forwards keep their latency.

The hazard bound of section 5.2 counts as follows. With 32 active slots a slot's next turn starts
no earlier than 32 cycles after the issue of its last forward, since every other slot issues at
least one forward in between. The write of that forward commits in cycle ``c``, the busy clear
reaches the scheduler in cycle ``c + 1``, the issue decision sees the slot free in cycle ``c + 2``,
and the slot's next turn issues in cycle ``c + 3``, one edge after that decision. The next turn is
in time when ``c + 3 <= 32``, so ``c <= 29``. The release 1.2 stages commit at ``c = 28``, which
leaves room for one added stage between issue and commit. The state
read of the next turn comes in cycle 33, after the commit in every case. Each added stage also
lengthens the credit loop of section 5.3 by one cycle, against 38 that full rate allows with 40
output FIFO entries. The table gives the figures in cycles after issue.

================================================  =========  ===========  =========
Figure                                            Section    One stage    Bound
                                                  5.1        added
================================================  =========  ===========  =========
Write committed in the state macro                28         29           29
Slot free at the issue decision                   30         31           31
Next turn issues, earliest                        31         32           32
State read of the slot's next turn, earliest      33         33           after the
                                                                          commit
Credit loop, issue to credit return               31         32           38
Output register takes the beat (FIFO empty)       28         29
================================================  =========  ===========  =========

A stage added before a narrowing point moves that point's cycles in the interface specification's
tables (sections 3.1 and 3.2) one cycle later, and the forwards that issue after a clamped one
grow by one. With fewer than 32 active slots, busy holds a slot that comes back early, as in
section 5.2.

11.6 Budgets
~~~~~~~~~~~~

The figures of this section are plan figures, which the trial synthesis replaces. The cells are
planned at 57,000 after synthesis, against 53,156 for release 1.2's netlist (run 50), with about
16,500 registers against 15,931. The added cells are the 20 added X0 entries (480 registers with
their write enables and read select), the merge of the window write and the half select at each
loading macro and the macro and pair selects after them (section 11.4), three more state macros'
enables and read select, and the 11-bit row bases and LD_INDEX. The limit of 114,000 cells is twice the plan.

The outline is sized by the rule of the floorplan document (section 1.2): the least height ``H``,
in steps of 0.54 um, at which the netlist's cells, its flops at the area of their scan flops, and
its macros fill at most 54% of the L core. Cells are counted at release 1.0's mean of
0.1612 um2 a cell and the scan flops at 0.0729 um2 more a register. The table gives the plan.

===============================  ==============  ========================================
Quantity                         Plan            Source
===============================  ==============  ========================================
Cells of the netlist             9,190.8 um2     57,000 cells at 0.1612 um2
Scan flops over the plain flops  1,202.8 um2     16,500 registers at 0.0729 um2
Macros                           13,419.2 um2    4 x 2,793.0 + 8 x 280.9 um2
Netlist total                    23,812.8 um2
Core area needed at 54%          44,097.8 um2    23,812.8 / 0.54
Margin ``m``                     1.08 um         4 rows
Height ``H``                     173.88 um       322 steps of 0.54 um
Width ``W``                      347.76 um       ``2 H``
Core area ``A_core``             44,229.3 um2
Starting utilization             53.8%
===============================  ==============  ========================================

The macros take 56% of the netlist's area, against 41% in the 937.5 MHz part. The north-west
quarter of the plan's box is 173.88 x 86.94 um. The four loading macros, 33.25 um wide and 84 um
tall, take 133 um of its width. With the core margin of 1.08 um and the 2 um kept from the core's
north edge, an 84 um macro needs 87.08 um, more than the quarter's height. On the 2.16 um grid the
macros' south edge lies at y = 86.40 um and their halo reaches y = 84.40 um, below the notch's
south edge at y = 86.94 um; the west arm continues below them. No front end fits beside them in
that quarter, and the front end's rows start below y = 84.40 um in the plan's box. The floorplan
document (section 11) places them and the state macros on the frozen outline.

The power plan at TT on the sustained workload starts from release 1.2's sign-off power (run 50).
In the kit's Liberty views every SRAM clock pin has an internal energy of 1.345 pJ on the rise and
1.345 pJ on the fall, with no condition, on ``fakeram_256x128``, ``fakeram7_256x256`` and both
``rclk`` and ``wclk`` of ``fakeregfile_128x64``. Every other macro pin has 0.013 pJ a toggle. One
clock pin at 937.5 MHz therefore draws 2 x 1.345 pJ x 0.9375 GHz = 2.522 mW on every cycle,
whatever the accesses, and the macros' Liberty power is the count of SRAM clock pins times
2.522 mW. The table checks this against sign-off's readings.

=======================  ======================  =====================  ==========================
Part                     SRAM clock pins         Pins x 2.522 mW        Sign-off, Liberty views
=======================  ======================  =====================  ==========================
Release 1.2              4 + 5 x 2 = 14          35.31 mW               35.34 mW (run 50)
lmm_stepper_1067         14, at 1.138 x clock    40.18 mW               40.16 mW (run 65)
lmm_stepper_f60          4 + 8 x 2 = 20          50.44 mW               plan
=======================  ======================  =====================  ==========================

The grade's figure is its macro group of 55.49 mW less 14.17 mW of added power and 1.16 mW of
leakage. The pins' toggles add about 0.03 mW. The three added state macros add 6 x 2.522 =
15.1 mW, and a ``fakeram7_256x256`` has the clock energy of a ``fakeram_256x128``. Each macro
leaks 0.129 mW by its Liberty view. A state macro draws 2 x 2.522 + 1.2 + 0.129 = 6.37 mW and a
loading macro 2.522 + 3.2 + 0.129 = 5.85 mW. The standard cells' dynamic power scales with the
cells, by 57,000 / 53,156, at the lower end, and takes 20% more at the upper end: release 1.2's
5.6 mW of clock grows with a die 40% larger and 20 SRAM taps in place of 14. The table gives each
part in mW.

=============================================  ====================  =================
Part                                           Release 1.2 (run 50)  lmm_stepper_f60,
                                                                     plan
=============================================  ====================  =================
Macros, Liberty views at the workload          35.34                 50.47
Macros, added power at full rate               12.40                 22.40
Macros, leakage                                1.16                  1.55
Macros, in all                                 48.90                 74.42
Clock, registers and logic, dynamic            13.02                 13.96 to 16.75
Standard cells, leakage                        0.03                  0.03
Total                                          61.95                 88.4 to 91.2
=============================================  ====================  =================

The plan takes about 88 to 91 mW at TT, of which the macros draw 74.4 mW in sign-off's view and
the eight state macros 51.0 mW. The figures are plan figures and estimates: they rest on the
macros' typical-only views, and sign-off's power check on the trial's routed layout replaces
them. The power grid is sized for this power (section 11.8).

11.7 Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is the L of section 9, a 2:1 box with its north-east quarter notched for the normals
generator, about 348 x 174 um by the plan of section 11.6. The trial netlist sizes it by the same
rule, and the outline is then frozen. Ports by edge and the pin order on each edge are those of
``lmm_stepper``. The pipeline follows the L from the loading macros to the state macros and the
output on the south edge. Full scan in 8 chains, clock gating and release 1.1's spare clusters are
as in the 937.5 MHz part. The twelve macros have 20 SRAM clock pins, ``clk`` of each loading
macro and ``rclk`` and ``wclk`` of each state macro, and each pin hangs on its own tap buffer,
advanced ahead of the registers' mean arrival at FF as in the 937.5 MHz part (floorplan document,
section 6). The floorplan document, section 11, gives the placement of the macros, the channels
on their pin faces, the front end next to the notch's normals pins and the power grid.

11.8 Power grid and static IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off's ir check drives the whole power of its power check, and the static drop scales with the
current (section 10.6). The grid is therefore sized for the block's 88 to 91 mW at TT (section
11.6), not for the macros' added power alone, with the eight state macros' 51.0 mW placed where
the floorplan puts them. Its style is the 937.5 MHz part's (M1 and M2 rails, M5 and M6 straps, M7
landings, an M8 and M9 mesh, via stacks), it starts from the grade's strap widths and stacks
(section 10.6), and it is sized from the IR map of the trial's routed layout for at most 2.8% on
each rail, which leaves the room between the flow's and sign-off's readings that the grade kept.
The table scales the two grids' sign-off readings to the plan's power.

================  =======================  ======================  ===============  ===============
Grid              Straps and stacks        Sign-off, VDD and VSS   At 88.4 mW       At 91.2 mW
================  =======================  ======================  ===============  ===============
937.5 MHz part    M5 0.120 um, M8 0.8 um;  2.44% and 2.67% at      3.48% and 3.81%  3.59% and 3.93%
                  one column of cuts       61.95 mW (run 50)
lmm_stepper_1067  M5 0.216 um, M8 1.6 um;  1.59% and 1.81% at      2.01% and 2.29%  2.08% and 2.36%
                  two columns of two cuts  69.88 mW (run 67)
================  =======================  ======================  ===============  ===============

The 937.5 MHz part's grid fails on both rails. The grade's meets 2.8% by the scaling, which keeps
the map's shape, while the derivative's map changes. A state macro draws 6.37 mW against the
grade's 7.24 mW, so each macro's via stacks carry less. The row of eight state macros draws
51.0 mW over about 105 to 117 um, against five macros' 31.9 mW over 67 um in the 937.5 MHz part,
so the mesh carries more of the drop. The IR map at the state-macro row and at the loading macros
decides where the grid is widened. A loading channel of about 14 um is crossed by two or three
pairs of the 0.216 um M5 straps, which take 24 to 36 of its 291 M5 tracks and leave the mouth's
273 to 290 nets at least 861 of its 897 vertical tracks (section 11.4).

12. Power revision of lmm_stepper_f60
-------------------------------------

12.1 Targets
~~~~~~~~~~~~

The power revision of ``lmm_stepper_f60`` gates each of its 20 SRAM clock pins to the cycles that
access its port. The macros draw 74.44 mW of the block's 88.17 mW at TT on the whole workload
(run 172), and 50.4 mW of those are the SRAM clock pins: their Liberty views charge 1.345 pJ on
each edge whether or not the macro is accessed (section 11.6). At one update a cycle a cycle
accesses 3 of the 20 pins: the ``clk`` of one loading macro, the ``rclk`` of one state macro and
the ``wclk`` of one. Function, host view, INFO, ports, outline, pins and pin order are those of
``v1.2-f60``, and the power grid stands as it is. The 40-forward parts keep their netlists: the
gating is set by the parameter ``SRAM_CLOCK_GATES`` of ``lmm_stepper``, 1 in ``lmm_stepper_f60``
and 0 by default.

==========================================  ========================================================
Target                                      Power revision
==========================================  ========================================================
SRAM clock edges                            each pin's rising edges equal its port's accesses, in the
                                            workload's steady window
Macro power, steady window, TT              at most 34.0 mW (``macro_power_mw``; plan 31.5 mW)
SRAM clock advance                          every pin at least 50 ps ahead of the registers' mean
                                            arrival at FF, aimed at 75 ps, with the gate in the path
SRAM clock-pin slew                         at most 60 ps at TT
Gate enables                                setup met at SS against the early SRAM clock, hold at FF
SRAM inputs                                 hold met at FF with no hold cell on an SRAM input
Loading mouths                              about 290 nets a mouth; no gcell edge of the macro
                                            channels over the derated capacity at global route
Everything else                             the targets of section 11.1
==========================================  ========================================================

12.2 Gates and their enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin is driven by its own clock gate, a kit integrated clock-gating cell
instantiated in the macro's wrapper. Its enable is the enable pin of the port it clocks, the same
net: a loading macro's ``clk`` opens with its chip enable ``ce_in``, a state macro's ``rclk`` with
its read enable ``ren_in`` and its ``wclk`` with its write enable ``wen_in``. Each of these is
already held at 0 while ``scan_en`` is 1 (section 8). The gate's latch is open while the clock is
low and closes at the rising edge, so the gated clock rises at an edge exactly when the enable is 1
before that edge, and the macro sees the same enable there as without the gate.

A macro acts at a rising edge only when that edge's enable is 1: it reads or writes, and its read
data hold otherwise. An edge removed where the enable is 0 therefore changes no macro state and no
read data, and the function stays cycle for cycle as in ``v1.2-f60``. The table lists the accesses
and the cycles in which each gate opens (cycles of section 11.4 and section 5.1).

===============================  ===============================  ==================================
Access                           Gate that opens, and its enable  Cycle whose closing edge it passes
===============================  ===============================  ==================================
Pipeline read of a row           loading macro ``r[10:9]``,       cycle 1
                                 chip enable
Window read (LD_CMD read)        loading macro of ``LD_INDEX``,   cycle 1
                                 chip enable
Window write, read of the word   loading macro of ``LD_INDEX``,   cycle 1
                                 chip enable
Window write, write-back         the same macro, chip enable      cycle 2
                                 (write enable also 1)
Pipeline read of a log-forward   state macro ``i div 8``,         cycle 1, steps 1 and later
                                 read enable
X0 read at step 0                none: step 0 reads X0 registers  no state read gate opens
Write-back of a log-forward      state macro ``i div 8``,         cycle 27
                                 write enable
===============================  ===============================  ==================================

A reset reaches the enables as before: they come from reset registers (the issue register's valid,
the window's command registers, the state write enables) or from registers behind them, so a gate
opens in a reset cycle only where the macro's enable is 1 in that cycle without the gate. In the
window write, a reset up to cycle 1 leaves the word unchanged and one in cycle 2 comes after the
write-back has been issued (section 11.4). At step 0 the log-forward comes from X0 (section 4.3),
and the state macros' read gates stay closed.

12.3 Test enable in scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates' test enable is tied to 0. In scan shift the macros' enables are 0, so no SRAM clock
pin sees an edge: the macros hold no scan state, and a shift neither reads nor writes them nor
draws their clock energy. The other choice, the test enable on ``scan_en``, would clock all 20 pins
on every shift cycle with their enables held off, for 20 x 2.522 mW at 937.5 MHz's rate of edges and
for nothing that scan needs. The register clock gates keep their test enable on ``scan_en``
(section 8), since their registers shift. The scan step leaves a gate that clocks a macro with its
test enable low, and the layout check holds it there (``macro_gate_test_enable``).

Sign-off's shift mode leaves ``scan_en`` free and times it at the shift clock's 10 ns, so the paths
from ``scan_en`` and the registers into the gates' enables and the macros' enable pins are timed in
shift as in the functional mode. No SRAM clock pin toggles in a shift: ``make scan-mode-f60``
checks at every edge of ``clk`` that no macro enable is 1 while ``scan_en`` is 1, on the RTL, the
synthesized and the final netlist, and ``make sram-edges-f60`` counts each pin's edges against
its accesses.

12.4 Gate cell and its place in the tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gate is ``ICGx2_ASAP7_75t_SL``, and it stands ahead of the pin's tap buffer
``BUFx6f_ASAP7_75t_SL``, which drives the 25 fF clock pin as before (section 11.7). By the kit's
Liberty views, with a 25 ps input transition into 27 fF (the pin's 25 fF and a short wire), the
candidate last stages compare as the table gives; the clock input's capacitance is what the
tree's node drives.

=========================================  ==========  ==========  ==========  ===============
Last stage into 27 fF                      Delay, TT   Rise slew,  Delay, FF   Clock input
                                                       TT                      capacitance
=========================================  ==========  ==========  ==========  ===============
``BUFx6f_ASAP7_75t_L``, v1.2-f60's tap     30.9 ps     38.1 ps     23.3 ps     1.39 fF
``ICGx2_ASAP7_75t_R``                      71.7 ps     120.9 ps    49.6 ps     2.34 fF
``ICGx2_ASAP7_75t_R`` and the tap buffer   47.3 ps     37.9 ps     35.2 ps     2.34 fF
``ICGx5_ASAP7_75t_R``                      47.8 ps     53.5 ps     35.1 ps     2.33 fF
``ICGx8DC_ASAP7_75t_R``                    31.7 ps     33.0 ps     23.0 ps     6.46 fF
=========================================  ==========  ==========  ==========  ===============

``ICGx2`` alone misses sign-off's 60 ps clock-pin slew at TT, and ``ICGx5`` leaves 6.5 ps. An
``ICGx8DC_ASAP7_75t_R`` as the pin's last stage has the tap buffer's delay, but its clock input
takes 6.46 fF: the state row's 16 gates put 103 fF on the hub of the branch, and at the tree stage
the state pins stood 20.5 to 34.1 ps ahead of the registers' mean at FF (record "lmm_stepper_f60
power revision", runs 193 and 194). With the small gate ahead of the tap buffer the hub carries
16 x 2.34 fF, and the gate adds its delay to the path. The branch, hub, gate and tap are of the
fastest threshold (SLVT), and the branch starts on the ``clk`` port's own net, beside the clk root
buffer, as the port's second load, so that it skips the root buffer's delay and loads. The gate
and the tap are kit cells of the RTL and of the flow, so synthesis and the repairs leave their
sizes as written.

The clock tree treats each gate with its tap as it treated the tap buffer. Before the tree is
built the gates' clock pins come off the clock net, so that the tree builder puts no SRAM on a
macro tree. After it, each gate and its tap stand at the pin, and the gate's clock input hangs on
the tree node that brings the pin nearest the registers' mean arrival at FF less 75 ps: the state
row's 16 gates on the hub of its buffered branch, the four loading gates on nodes of the register
tree (floorplan document, section 11). The flow fails unless exactly the part's gated pins (20)
are found behind a gate. The clock report gives each SRAM pin's advance at FF and SS and its rise
slew at TT.

The advance is aimed at 75 ps and must be at least 50 ps. The state row stands about 300 um of
wire from the clock port, so the branch's hub comes at about 92 to 98 ps at FF by the tree's
estimate, and the gate and the tap add about 31 ps: the state pins reach the floor with about
4 to 10 ps to spare on the final layout, and the aim of 75 ps is met by the loading pins alone
(record "lmm_stepper_f60 power revision", clock section).

12.5 Timing of the gates
~~~~~~~~~~~~~~~~~~~~~~~~

A gate's enable is checked at the gate's clock pin, which comes before the macro's pin by the gate's
and the tap's delay, and before the registers' mean by the advance and that delay. Its setup at SS
is the path from the enable's registers through the enable logic into the gate, against that early
clock; it is the path into the macro's own enable pin, with the gate's setup and earlier clock in
place of the macro's. Its hold at FF has the advance as margin, since the enable's registers are
clocked later than the gate. The macros' inputs keep their hold at FF against the pin's early
clock, with no hold cell on an SRAM input. ``make f60-report-sram-gate-timing`` gives each gate's
enable slack beside its macro's enable pin's, setup at SS and hold at FF in the functional mode.

12.6 Loading mouths
~~~~~~~~~~~~~~~~~~~

The merge of a window write into the word read and the select of the read row's half stand in the
macro's wrapper ``lmm_ram_loading_wide``, and the macro select of each pair in ``lmm_ldmem_pair``.
Both modules are kept through synthesis, so that no select of another macro or pair is merged into
them. A pair's channel then carries the 128 read bits of its selected half out and the written row,
the address, the enables, the selects and the gates' clocks in: about 290 nets a mouth, in place
of up to 540 when synthesis merged the selects (review R6-3). The check is the global route: no
gcell edge of the macro channels over the derated capacity.

12.7 Power plan
~~~~~~~~~~~~~~~

Sign-off's power check runs over the workload's steady window, from the bench's
``steady_from_ns`` to ``steady_to_ns``, where the stepper runs at one update a cycle. The window is
about 30% of the workload; the rest is the rows' load over APB. In the window each cycle has one
loading read, one state read and one state write at most, so the macros' clock pins draw at most
3 x 2.522 = 7.57 mW, against 20 x 2.522 = 50.44 mW without the gates. The macros' added power at
full rate is 22.4 mW and their leakage 1.55 mW, so the macro figure is planned at 31.5 mW; the
goal ``macro_power_mw`` is at most 34.0 mW. The gating saves 17 x 2.522 = 42.9 mW in the window.
The 20 gates' own clock pins toggle every cycle and add a few tens of microwatts each.

The baseline is ``v1.2-f60``'s final layout measured in the same window, split into macros, clock,
registers and logic; the revision's layout is measured the same way, and both stand beside the
whole-workload figures (README, power revision).

12.8 Checks of the revision
~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Edges against accesses: over the workload's steady window, each SRAM clock pin's rising edges
  equal its port's accesses (loading: chip enable; state: read enable for ``rclk``, write enable
  for ``wclk``), on the RTL and on the final netlist. A gate held open is the bad input on which
  the check fails. A sign-off mutant that only adds edges changes no port, and this check is its
  test.
* Clock report: the 20 pins' advance at FF (at least 50 ps) and rise slew at TT (at most 60 ps).
* Scan mode: no macro enable at a ``clk`` edge while ``scan_en`` is 1 (section 12.3).
* Released parts: ``v1.2-f60``, release 1.2 and the grade rebuild to their digests, and the
  40-forward configurations' ``equiv`` and ``rtl`` pass on release 1.2's rebuilt layout with the
  changed RTL.
