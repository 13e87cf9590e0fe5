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
The credit counter starts at the output FIFO depth. Each issue takes a credit, and each pop of the
output FIFO returns one.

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
32 slots are active and each turn has one forward. The write-back of that forward commits at cycle 28,
and its busy clear reaches the scheduler by cycle 30. A read at cycle 33 therefore finds the value
written. With fewer active slots, or after a stall, busy holds the slot and the scheduler issues
bubbles. A read never finds a stale value.

5.3 Output credits
~~~~~~~~~~~~~~~~~~

The output FIFO has 40 entries. A credit returns to the scheduler two cycles after a pop, so the
credit loop from issue to credit return is 31 cycles, under the 38 that full rate with a depth of 40
allows. The FIFO never overflows, because nothing issues without a credit.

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
  SAT_POINTS when it reaches idle. Clear wins over a run bit written in the same access.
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
                              PSLVERR and no effect (interface specification, section 4.2). Both
                              streams hold ``tready`` and ``tvalid`` low from the third ``clk``
                              edge after ``rst_n`` falls.
``apb_presetn``               The APB slave and both ends of the handshake are held in reset. The
                              run and every register of the core continue unchanged. ``pready`` is
                              low from the third ``apb_pclk`` edge after the pin falls until the
                              reset ends, so no access completes.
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
