lmm_stepper interface specification
===================================

1. Ports
--------

``lmm_stepper`` has the ports below and no others. Every output is driven by a register.
The long-tenor derivative ``lmm_stepper_f60`` has the same ports, and section 5 gives where its
host view differs.

=========================  =====  ======  ============  ==========================================
Port                       Dir    Width   Clock         Function
=========================  =====  ======  ============  ==========================================
``clk``                    in     1       n/a           core clock, 937.5 MHz
``rst_n``                  in     1       async         core reset, active low
``s_axis_nrm_tdata``       in     64      ``clk``       normals beat
``s_axis_nrm_tvalid``      in     1       ``clk``       normals beat valid
``s_axis_nrm_tready``      out    1       ``clk``       normals beat accepted
``m_axis_fwd_tdata``       out    64      ``clk``       updated log-forward and its tags
``m_axis_fwd_tvalid``      out    1       ``clk``       output beat valid
``m_axis_fwd_tlast``       out    1       ``clk``       last forward of a path step
``m_axis_fwd_tready``      in     1       ``clk``       output beat accepted
``apb_pclk``               in     1       n/a           APB clock, 250 MHz
``apb_presetn``            in     1       async         APB reset, active low
``apb_psel``               in     1       ``apb_pclk``  APB select
``apb_penable``            in     1       ``apb_pclk``  APB enable
``apb_pwrite``             in     1       ``apb_pclk``  APB write
``apb_paddr``              in     12      ``apb_pclk``  APB byte address
``apb_pwdata``             in     32      ``apb_pclk``  APB write data
``apb_prdata``             out    32      ``apb_pclk``  APB read data
``apb_pready``             out    1       ``apb_pclk``  APB ready
``apb_pslverr``            out    1       ``apb_pclk``  APB error
``scan_en``                in     1       n/a           scan shift enable
``scan_in``                in     8       ``clk``       scan chain inputs
``scan_out``               out    8       ``clk``       scan chain outputs, 0 in the RTL (note 1)
=========================  =====  ======  ============  ==========================================

Note 1: after stitching, ``scan_out[c]`` shows the last flip-flop of chain ``c``. It is defined in a
shift (``scan_en = 1``) and is not defined in functional mode, since that flip-flop has no reset.

2. Streams
----------

2.1 Normals input
~~~~~~~~~~~~~~~~~

The normals port is an AXI4-Stream slave. One beat carries the normals of one path step, factor
``k`` in ``tdata[16k+15:16k]`` as a signed 16-bit number with 12 fraction bits. Lanes at and above
``NUM_FACTORS`` are ignored. A beat is taken when ``tvalid`` and ``tready`` are both 1 at a rising
edge of ``clk``.

``tready`` is 1 only while a run is in progress, the input FIFO (4 beats) has room, and fewer than
``PATH_COUNT * NUM_STEPS`` beats have been taken in this run. Beats are used in the path-step order of
the specification (section 4.1), one per path step. The generator must present them in that order.

2.2 Updated log-forwards output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output port is an AXI4-Stream master. One beat carries one updated log-forward.

===========  =====================================================================
Bits         Field
===========  =====================================================================
``[23:0]``   updated log-forward ``x'``, signed, 19 fraction bits
``[29:24]``  forward index ``i``
``[35:30]``  step ``n`` just taken
``[63:36]``  path number
===========  =====================================================================

``tlast`` is 1 on the beat of forward ``N-1``, the last of a path step. Beats leave in issue order.
``tdata`` and ``tlast`` are 0 while ``tvalid`` is 0. A beat, once valid, stays valid and unchanged
until it is taken.

3. Registers
------------

The APB3 slave decodes ``apb_paddr[11:2]``. Bits ``[1:0]`` are ignored and every access is 32 bits
wide. ``PSTRB`` and ``PPROT`` are absent. The table lists the registers. Fields not listed read 0 and
ignore writes.

===========  ==============  ======  =============================================================================================
Offset       Name            Access  Fields
===========  ==============  ======  =============================================================================================
``0x000``    INFO            RO      ``[3:0]`` NUM_FACTORS, ``[15:8]`` slots (32), ``[23:16]`` forwards (40), ``[31:24]`` REVISION
``0x004``    CTRL            RW      ``[0]`` run, ``[1]`` clear, ``[2]`` sat_pause (section 3.2)
``0x008``    STATUS          RO      ``[0]`` running, ``[1]`` paused, ``[2]`` idle, ``[3]`` done, ``[4]`` error, ``[5]`` saturated
``0x00C``    NUM_FWD         RW      ``[5:0]`` ``N``, the number of forwards, reset 0
``0x010``    NUM_STEPS       RW      ``[5:0]`` the steps of each path, reset 0
``0x014``    PATH_COUNT      RW      ``[27:0]`` the paths of a run, reset 0
``0x018``    PATHS_DONE      RO      ``[27:0]`` paths whose last beat has left in this run
``0x01C``    CYCLES          RO      ``[31:0]`` ``clk`` cycles spent running or pausing in this run
``0x020``    STALLS          RO      ``[31:0]`` cycles in the running state, not pausing, with no issue in this run
``0x024``    LD_INDEX        RW      ``[9:0]`` loading row of the window
``0x028``    LD_CMD          WO      ``[0]`` write the window to the row, ``[1]`` read the row into it
``0x030``    LD_DATA0        RW      row bits ``[31:0]``
``0x034``    LD_DATA1        RW      row bits ``[63:32]``
``0x038``    LD_DATA2        RW      row bits ``[95:64]``
``0x03C``    LD_DATA3        RW      row bits ``[127:96]``
``0x040``    SAT_POINTS      RO      ``[5:0]`` narrowing points that clamped in this run: N1, N4, N5, N6, N9, N10 (section 3.1)
``0x100``    X0[0..39]       RW      ``[23:0]`` initial log-forward ``i`` at ``0x100 + 4 i``
===========  ==============  ======  =============================================================================================

Every register resets to 0 on ``rst_n``, except STATUS, which reads ``idle`` after reset, and
INFO, which is constant. CYCLES and STALLS stop at their maximum value.

A row written through the window holds the loadings ``l_k`` in bits ``[18k+17:18k]`` (``k < 4``,
unused factors 0), ``h`` in ``[95:72]`` and ``t`` in ``[111:96]``; bits ``[127:112]`` are stored and
read back, and a run ignores them. The loading
macros have no reset, so rows must be written before a run reads them.

INFO bits ``[31:24]`` hold REVISION, the release of the block: the major release in ``[31:28]``
and the minor release in ``[27:24]``. Release 1.2 reads ``0x12``. Releases 1.0 and 1.1 read 0
there, since the bits were reserved, so INFO reads ``0x12282004`` in release 1.2 and
``0x00282004`` in releases 1.0 and 1.1.

3.1 Saturation status
~~~~~~~~~~~~~~~~~~~~~

SAT_POINTS shows which narrowing points of the specification (section 3.3) have clamped in this
run. A point's bit is set when its ``sat_24`` changes a value of a forward update of the run. N4
and N9 set their bit for a clamp in any factor. STATUS bit 5, ``saturated``, reads 1 exactly when
SAT_POINTS is not 0, in every state.

The table gives each bit with the cycle after issue (specification, section 5.1) in which the
point's clamped value is registered and the cycle in which the bit is registered. The last column
counts the cycles from the bit to the forward's output beat, which the output register takes in
cycle 28 when the output FIFO is empty. The beat can leave the port one cycle later at the earliest,
and a beat that waits in the FIFO leaves later still.

===  =====  ===========================  =====================  ===============  =================
Bit  Point  Value clamped                Clamped value, cycle   Bit set, cycle   Cycles to the beat
===  =====  ===========================  =====================  ===============  =================
0    N1     weight argument ``y``        4                      5                23
1    N4     predictor operand ``S_k``    11                     12               16
2    N5     predicted ``xp``             14                     15               13
3    N6     weight argument ``yc``       15                     16               12
4    N9     corrector operand ``R_k``    22                     23               5
5    N10    updated ``x'``               25                     26               2
===  =====  ===========================  =====================  ===============  =================

A bit is therefore set at the ``clk`` edge after the one that registers the clamped value, at least
2 cycles before the forward's beat is valid at the output port. A read that reaches the core in or
after the first cycle in which that beat is valid returns the bit set.

A read during a run returns the points that have clamped so far in the run, sampled in the cycle the
request reaches the core, as STATUS is (section 4.3). While issue has stopped and the pipeline is
empty, as while paused or while every output credit is taken, SAT_POINTS holds exactly the points of
the forwards issued so far.

SAT_POINTS is cleared in these cases, and bits are never cleared one at a time:

* by ``rst_n``;
* by a start request, a CTRL write with ``run = 1`` and ``clear = 0`` that reaches an idle engine,
  whether the start is accepted, refused or of ``PATH_COUNT = 0``, as PATHS_DONE, CYCLES and STALLS
  are;
* by a clear once it takes effect: at once while idle or paused, and when the abort reaches idle
  while running or pausing.

A resume written before the abort reaches idle cancels the clear, and SAT_POINTS keeps the run's
points. A run that completes while its clear waits ends with ``done`` and keeps its points. After a
run ends, SAT_POINTS holds until one of the cases above. The pipeline is empty at each of them, so
a clamp and a clear never meet.

3.2 Control and pause on saturation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives the fields of CTRL. Every CTRL write that is served acts by its run and clear bits
(specification, section 6.2) and writes sat_pause, whatever the engine's state.

===  =========  ===============================================  ========================
Bit  Field      Write                                            Read
===  =========  ===============================================  ========================
0    run        with clear 0: 1 starts while idle and resumes    1 while running, 0 while
                while pausing or paused, 0 pauses while running  pausing, paused or idle
1    clear      1 clears, and wins over run                      0
2    sat_pause  the pause on saturation, on at 1, reset 0        the value last written
===  =========  ===============================================  ========================

While sat_pause is 1, a clamp at any narrowing point of a forward update (section 3.1) while the
engine is running acts as a pause request, as a CTRL write with run 0 does. The engine moves to
pausing, issue stops at the next path-step boundary, and the run is paused when every issued
forward has left the output port. A run that completes before the pause ends idle with ``done``,
as for a pause after the last issue (section 4.3). A resume continues the run, and a later clamp
pauses it again. A clamp while pausing or paused changes nothing. With sat_pause at 0 a clamp
only sets its SAT_POINTS bit, as in release 1.1.

A clamp requests the pause in the cycle in which its point registers the clamped value, cycle
``c`` after the forward's issue in the table of section 3.1. The engine leaves running at the next
``clk`` edge, 1 cycle later, at the edge that also sets the point's SAT_POINTS bit. A turn whose
first forward issues in cycle ``c + 1`` or earlier runs to its end, and no later turn starts. Where
issue runs at one forward a cycle, exactly ``c + 1`` forwards issue after the clamped one, the last
at the edge at which the engine leaves running, and the turn that holds the last of them
completes. Bubbles in issue
only make that number smaller. The table gives these figures for each point. Where two forwards
clamp, the earlier request counts.

=====  =====================  ============================  ======================================
Point  Clamped value, cycle   Engine leaves running, cycle  Forwards after the clamped one, at most
=====  =====================  ============================  ======================================
N1     4                      5                             5
N4     11                     12                            12
N5     14                     15                            15
N6     15                     16                            16
N9     22                     23                            23
N10    25                     26                            26
=====  =====================  ============================  ======================================

The last column leaves out the rest of the turn that holds the last of those forwards, which
issues too. With one forward a path step (``N = 1``) at full rate, the run pauses exactly ``c + 2``
beats after the clamped forward's beat began, that beat included. The output beats before each
pause and after each resume are those of an uninterrupted run, in the same order.

STATUS and CTRL show the pause on saturation as follows, each sampled in the cycle the read
reaches the core:

* up to cycle ``c``: STATUS reads running and CTRL bit 0 reads 1;
* from cycle ``c + 1``, while pausing: STATUS reads running and saturated, and CTRL bit 0 reads 0;
* once paused: STATUS reads paused and saturated, and CTRL reads ``0x4``.

A host tells a pause on saturation from its own pause by its own writes. Its own pause is a CTRL
write with run 0. STATUS paused while the host's last CTRL write had run 1, clear 0 and sat_pause
1 is a pause on saturation, and SAT_POINTS names the points that have clamped so far. STATUS
running with CTRL bit 0 at 0 shows a pause in progress, of either kind. A host pause and a clamp
that act in the same cycle give one pause.

Since every CTRL write writes sat_pause, a host that keeps the pause on saturation writes bit 2 as 1
in each CTRL write: ``0x5`` to start or resume and ``0x4`` to pause. The new value applies from
the cycle in which the write acts on the engine, so a clamp in that same cycle meets the new value.
The table gives what each CTRL value does while a run is in progress.

================  =================================================  =======================================
Value             Running                                            Pausing or paused
================  =================================================  =======================================
``0x0``           pause; later clamps do not pause                   nothing
``0x1``           nothing; later clamps do not pause                 resume; later clamps do not pause
``0x2``, ``0x3``  clear: pause, then abort to idle (specification,   clear: abort to idle when pausing ends,
                  section 6.2); later clamps do not pause            at once while paused
``0x4``           pause; sat_pause stays 1 for the resume            nothing
``0x5``           the next clamp pauses, one in the write's own      resume; the next clamp pauses
                  cycle included
``0x6``, ``0x7``  clear, as ``0x2``; sat_pause stays 1 for the next  clear, as ``0x2``; sat_pause stays 1
                  run
================  =================================================  =======================================

While idle, ``0x1`` and ``0x5`` start a run, a value with clear 1 clears ``done``, ``error`` and
SAT_POINTS, and every value writes sat_pause. ``rst_n`` resets sat_pause to 0, and
``apb_presetn`` alone leaves it unchanged.

4. Register accesses
--------------------

4.1 Transfers
~~~~~~~~~~~~~

An access completes with ``pready`` after its request and acknowledge have crossed both ways, in 4 to
8 ``apb_pclk`` cycles. The count runs from the access's setup cycle (``psel`` 1, ``penable`` 0) to its
completing cycle (``penable`` and ``pready`` 1), both included. ``apb_prdata`` is 0 outside the
completing cycle of a read. A write has taken
effect when it completes, and an LD_CMD command has finished by then: a read of LD_DATA after a read
command returns the row.

4.2 Errors
~~~~~~~~~~

An access completes with ``pslverr`` and no effect in these cases:

* the offset is not in the register table;
* a write to INFO, STATUS, PATHS_DONE, CYCLES, STALLS or SAT_POINTS;
* a read of LD_CMD;
* while the engine is not idle, a write to NUM_FWD, NUM_STEPS, PATH_COUNT, LD_INDEX, LD_CMD, LD_DATA0
  to LD_DATA3 or X0;
* the core reset is seen in the ``apb_pclk`` domain. It is seen from 2 to 3 ``apb_pclk`` cycles
  after ``rst_n`` falls until 4 to 5 cycles after it rises, because the pin passes a two-flop
  synchronizer. An access that starts in that window, or is in flight when it opens, completes with
  PSLVERR and no effect within 3 ``apb_pclk`` cycles of its setup cycle, or of the window's opening
  for an access in flight then. An access that starts 6 or more cycles after
  ``rst_n`` rises is served. One access is an exception, in ``lmm_stepper_f60`` alone: an LD_CMD
  write whose read-modify-write has issued its write before the core reset takes effect completes
  with PSLVERR, and the loading word holds the merged row (section 5.4).

An erroneous read returns 0.

4.3 Meeting requests
~~~~~~~~~~~~~~~~~~~~

Only one access is in flight at a time, because the APB protocol issues one. Where an access meets
the engine, the outcome is fixed:

* A CTRL write that starts a run and the engine's own completion cannot meet, because completion
  only happens in a run.
* A CTRL write with ``run = 0`` in the cycle a run completes leaves the engine idle with ``done``.
* A CTRL write with ``run = 1`` and ``clear = 1`` clears. Clear wins.
* STATUS, PATHS_DONE, CYCLES, STALLS and SAT_POINTS are sampled in the cycle the request reaches the
  core. STATUS bit 5 agrees with SAT_POINTS of the same cycle. A read of each is two accesses, so a
  clamp that falls between them shows in the second alone.
* A CTRL write with ``clear = 1`` while running or pausing, after the last issue of the run: the run
  completes before the pause does, so the engine ends idle with ``done``, and SAT_POINTS keeps the
  run's points.
* With sat_pause at 1, a clamp in the cycle in which a CTRL write with run 0 acts while running
  gives one pause. A clamp in the cycle of a clear while running gives one pause, which the clear
  turns into an abort; the clamp's bit is among the points that the abort clears when it reaches
  idle.
* With sat_pause at 1, a clamp in the cycle in which a resume acts while pausing changes nothing,
  and the engine runs. A clamp in the next cycle, of a forward still in the pipeline, pauses it
  again after the turn that starts in that cycle.
* A clamp whose pause request comes after the last turn of the run has started: the run completes
  before the pause, and the engine ends idle with ``done``. SAT_POINTS keeps the run's points.
* LD_CMD with both bits set writes the row and leaves LD_DATA unchanged.
* A CTRL write with ``run = 1`` and ``clear = 0`` while running or pausing can meet the run's
  completion. In the completion cycle it only writes sat_pause, and the engine ends idle with
  ``done``. After that cycle it reaches an idle engine and starts a run with the same registers, as
  any start does. A host that must not start another run resumes only once STATUS reads paused.

5. Long-tenor derivative lmm_stepper_f60
----------------------------------------

5.1 Ports and registers
~~~~~~~~~~~~~~~~~~~~~~~

``lmm_stepper_f60`` has exactly the ports of section 1, with their names, widths and clocks. It
takes up to 60 forwards and 2,048 loading rows (specification, section 11). Its host view is that
of sections 1 to 4, except for the registers and fields in the table.

===========  ==============  ======  ==================================================================
Offset       Name            Access  Fields in ``lmm_stepper_f60``
===========  ==============  ======  ==================================================================
``0x000``    INFO            RO      reads ``0x123C2004``, forwards field 60
``0x00C``    NUM_FWD         RW      ``[5:0]`` ``N``, a start is accepted for 1 to 60, reset 0
``0x024``    LD_INDEX        RW      ``[10:0]`` loading row of the window, 0 to 2,047, reset 0
``0x100``    X0[0..59]       RW      ``[23:0]`` initial log-forward ``i`` at ``0x100 + 4 i``, up to ``0x1EC``
===========  ==============  ======  ==================================================================

The table gives the fields of INFO.

===========  =============  ============  ==========
Bits         Field          Value         Hex
===========  =============  ============  ==========
``[3:0]``    NUM_FACTORS    4             ``0x4``
``[7:4]``    reserved       0             ``0x0``
``[15:8]``   slots          32            ``0x20``
``[23:16]``  forwards       60            ``0x3C``
``[31:24]``  REVISION       release 1.2   ``0x12``
===========  =============  ============  ==========

A start is accepted when ``1 <= N <= 60`` and ``1 <= NUM_STEPS <= N``. Any other start is
refused as release 1.2 refuses ``N = 41``: like every start request it clears PATHS_DONE, CYCLES,
STALLS, SAT_POINTS, ``done`` and ``error``, and then it sets ``error``, leaves ``CTRL.run`` at 0,
issues nothing and takes no normals beat. NUM_FWD keeps bits ``[5:0]`` of a write, so ``N = 0`` and
``N = 61`` to ``63`` are refused, and a write of 64 or more keeps its low six bits. NUM_FWD cannot
change while the engine is not idle (section 4.2), so a resume runs with the ``N`` of its start.

LD_INDEX keeps bits ``[10:0]`` of a write. The X0 offsets ``0x1F0`` to ``0x1FC`` are not in the
register table, as the X0 offsets beyond forward 39 are not in release 1.2's: an access to them
completes with PSLVERR and no effect, and a read returns 0.

In the output beat the forward index ``[29:24]`` holds 0 to 59 and the step ``[35:30]`` holds 0 to
59. ``tlast`` marks forward ``N - 1``.

5.2 Loading window
~~~~~~~~~~~~~~~~~~

Two rows share a 256-bit word of a loading macro: row ``r`` is half ``r[0]`` of word ``r[8:1]`` of
macro ``r[10:9]`` (specification, section 11.3). A row keeps the layout of section 3 within its
128 bits.

* LD_CMD read returns the addressed 128-bit row in LD_DATA0 to LD_DATA3. The other row of the word
  is not returned.
* LD_CMD write is a read-modify-write of the word: the 128 bits of LD_DATA0 to LD_DATA3 replace the
  addressed row and the other row of the word keeps its value. A read of the other row after the
  write returns its earlier value.
* LD_CMD with both bits set writes the row and leaves LD_DATA unchanged.

An LD_CMD access completes only when its command has finished: a read with the row in LD_DATA, a
write with the merged word written in the macro. A window write takes one ``clk`` cycle more than in
release 1.2, because the macro reads the word before it writes it. That cycle, 1.07 ns, can move
the acknowledge past one more ``apb_pclk`` edge, so an LD_CMD write completes in 4 to 9 ``apb_pclk``
cycles. Every other access completes in 4 to 8 cycles, as in section 4.1.

The loading macros have no reset. A row that has never been written reads an undefined value, also
when the other row of its word has been written.

5.3 Pipeline timing
~~~~~~~~~~~~~~~~~~~

The cycles of the tables of sections 3.1 and 3.2, and the forwards that issue after a clamped one,
hold for the derivative with the stages of the specification, section 5.1. Where a travel stage is
added in the derivative (specification, section 11.5), every cycle of those tables that lies after
the stage comes one cycle later. A clamp at a point after the stage then lets one more forward
issue before the engine leaves running, and a point before the stage has one more cycle to the
forward's beat.

5.4 Meeting requests
~~~~~~~~~~~~~~~~~~~~

Section 4.3 holds for the derivative. The window reaches the loading macros only while the engine
is idle, and idle means that the pipeline is empty, so a run's reads and a window command never
share a macro. The APB slave carries one access at a time. The table gives the outcome of each
case in which two requests meet on the loading memory, a reset or scan shift cuts a window command,
or a size reaches its limit.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - LD_CMD write, then a CTRL write that starts a run
     - The LD_CMD access completes after the merged word has been written, and only then can the
       start be issued. The run reads the new row.
   * - A CTRL write that starts a run, then an access to LD_INDEX, LD_CMD or LD_DATA0 to LD_DATA3
     - The engine has left idle before the start's access completes. The window access completes
       with PSLVERR and no effect, and the word is unchanged. It is served again once the engine
       is idle: the run has completed with ``done``, or a clear has aborted it. A refused start, or
       a start with ``PATH_COUNT = 0``, leaves the engine idle, and the window access is served.
   * - A CTRL write with ``clear = 1`` and a window write's read-modify-write
     - They cannot meet. The LD_CMD access is in flight until the merged word has been written, so
       the clear reaches the core after it. A clear while idle clears ``done``, ``error`` and
       SAT_POINTS and does not touch the loading memory.
   * - ``rst_n`` alone during an LD_CMD write
     - The word is either unchanged or holds the merged row. The other row of the word keeps its
       value in both cases. The access completes with PSLVERR and no further effect (section 4.2),
       and LD_INDEX and LD_DATA0 to LD_DATA3 read 0 after the reset. The host writes the row again.
   * - ``apb_presetn`` alone during an LD_CMD write
     - An access still in flight never completes: ``pready`` stays low until the reset ends
       (specification, section 7.2). A command that has reached the core completes its
       read-modify-write, and the word holds the merged row. A command that has not is dropped,
       and the word is unchanged. The reset lasts at least 8 ``apb_pclk`` cycles, 30 ``clk``
       cycles, and the read-modify-write ends 3 ``clk`` cycles after its command reaches the
       loading memory, so the first access after the reset finds the word settled. LD_INDEX and
       LD_DATA0 to LD_DATA3 keep their values. The host writes the row again.
   * - ``scan_en`` at 1, during a window command or at any other time
     - No macro is read or written while ``scan_en`` is 1, and a shift alone keeps every word. A
       shift replaces every flip-flop's state, the window command's included. The ``clk`` edges
       after ``scan_en`` falls run from the shifted state until a core reset takes effect and can
       write any loading word. An access in flight while ``scan_en`` is 1 has no defined outcome:
       it can complete with or without PSLVERR, whether or not its command wrote the word. A
       shift also replaces the APB slave's state, which ``rst_n`` does not reset, so
       ``apb_prdata`` can be nonzero outside a completing cycle, and a refused read can return a
       nonzero value, until an access has completed or ``apb_presetn`` has reset the slave. After
       a scan test the host resets the core and the APB slave, ``rst_n`` and ``apb_presetn``, and
       writes the loading rows and X0 again.
   * - LD_CMD write to row 2,046 or 2,047 (LD_INDEX ``0x7FE`` or ``0x7FF``)
     - The rows share word 255 of macro 3, the last word. The write keeps the other of the two
       rows. A write of ``0x800`` to LD_INDEX selects row 0.
   * - A start with ``N = 60``
     - Accepted with NUM_STEPS 1 to 60. The run reads rows 0 to 1,829 and X0[0] to X0[59], and its
       output beats carry the forward index up to 59, with ``tlast`` on index 59.
   * - A start with ``N = 61``, 62, 63 or 0
     - Refused: ``error`` is set, ``CTRL.run`` reads 0, nothing issues and no normals beat is taken
       (section 5.1).
   * - An access to X0 at ``0x1EC`` and at ``0x1F0``
     - ``0x1EC`` is X0[59], served as every X0 entry is. ``0x1F0`` to ``0x1FC`` complete with
       PSLVERR and no effect, and a read returns 0.
