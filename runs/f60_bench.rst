lmm_stepper_f60 bench: window write length and scan mode
========================================================

The top-level bench gains two checks. Every APB access is timed in ``apb_pclk`` cycles and held
to its bound, and the derivative has a new run, ``scan_mode``, in which ``scan_en`` rises while
idle, during window writes and in mid-run. Runs 130 and 131 are the sign-off items on commit
``7ac7ea3``, runs 130a to 130d the project's own runs on the same bench.

1. Access length
----------------

The APB master of the bench counts each access from its setup cycle (``psel`` 1, ``penable`` 0)
to its completing cycle (``penable`` and ``pready`` 1), both included, as the interface
specification counts in section 4.1 and the APB unit bench does. The check it replaces counted
the access cycles alone against 8, one cycle looser. Each access has a kind and a bound:

=============  ==============================================  ====================  ==============
Kind           Access                                          lmm_stepper_f60       Release 1.2
=============  ==============================================  ====================  ==============
window write   LD_CMD write with bit 0, alone or with bit 1,   4 to 9 (section 5.2)  4 to 8
               served without PSLVERR
window read    LD_CMD write of the read command alone          4 to 8                4 to 8
write          every other write, a refused LD_CMD write too   4 to 8                4 to 8
read           every read                                      4 to 8                4 to 8
=============  ==============================================  ====================  ==============

Release 1.2's parts specify no other bound for their window write, so section 4.1 holds for it.
An access that a reset or a scan window meets is not timed: the bench stops timing when a reset
or ``scan_en`` rises and starts again 12 ``apb_pclk`` cycles after the release. The bench prints
the count, least and most length of each kind at the end of each case and of each run
(``APB LENGTH`` lines). The sequences that sweep a reset over every cycle of an access now cover
9 cycles of the derivative's window write.

The table gives the lengths over all runs of run 130, in ``apb_pclk`` cycles.

==================  ============  ==============  ==============  ==============  ========
Part                Read          Write           Window read     Window write    Untimed
==================  ============  ==============  ==============  ==============  ========
lmm_stepper         5 to 6        5 to 6          6               6               92
                    (2,753)       (15,312)        (58)            (2,629)
lmm_stepper_1067    5             5               6               6               92
                    (2,729)       (15,313)        (58)            (2,629)
lmm_stepper_f60     5 to 6        5 to 6          6               6 to 7          315
                    (6,556)       (41,714)        (680)           (7,377)
==================  ============  ==============  ==============  ==============  ========

The derivative's window write ends one cycle later than release 1.2's at most, 7 cycles against
the bound of 9. No access reached the release's bound of 8.

2. Scan mode run
----------------

The RTL has no scan chains, since they are stitched in the layout. In RTL simulation
``scan_en`` at 1 therefore shifts nothing: it holds the macro enables off and the flops go on
from their own state. The run tests that a window write cut by ``scan_en`` and the core reset
leaves its word as the interface specification allows (section 5.4, rows "scan_en at 1" and
"rst_n alone during an LD_CMD write"), and that every other loading word keeps its value. It
does not test a shift, nor the shifted state and the ``clk`` edges that run from it after
``scan_en`` falls. The scan flush test covers the chains and the macros on the final netlist
(run 112).

The run loads f60_n41 (861 rows in macros 0 and 1, X0) and 10 rows outside it in the first or
last word of each macro. Then:

* ``scan_en`` rises while idle for 4,096 ``clk`` cycles, longer than any of the layout's chains
  (2,341 flops at most), so that a shift shows at ``scan_out``.
* ``scan_en`` rises in 116 window writes of rows 600 and 601 (macro 1, word 44): LD_CMD 1 and 3,
  at each ``clk`` offset from 0 to 28 after the setup, held 24 cycles before ``rst_n`` with row
  600 and 2 cycles with row 601. Each write puts the case's value over another. Before it a
  window read of the next word of the macro leaves other data at the macro's output, so that a
  merge after a cut read would change the other row.
* ``scan_en`` rises in mid-run, a third of the way through f60_n41's run.

Each time ``rst_n`` falls while ``scan_en`` is 1, and ``scan_en`` falls 5 ``clk`` cycles later,
2 after the reset has reached the core, so that no ``clk`` edge runs with ``scan_en`` at 0
before the reset acts. The reset ends at its minimum length of 32 ns. The ports are not checked
while ``scan_en`` is 1, and the streams are checked low from the third ``clk`` edge after it
falls. After each cut write the bench checks that the row reads unchanged or merged, that the
other row of the word keeps the case's value, and that LD_INDEX and LD_DATA0 to LD_DATA3 read
0. The host then writes the row again. After the windows f60_n41 runs bit-exact on the loadings
written before, and the 10 outside rows read back.

A netlist whose chains shift shows it at ``scan_out`` in the first window. The run then resets
the APB slave as well, writes every row and X0 again, runs bit-exact and ends, since a shift
leaves no loading word defined (section 5.4).

Sign-off's bench drives the design through its ports alone. With watches bound into the macro
models in ``tb/lmm_tb.sv`` the design check failed::

    fail bench/inside: 2 places where the bench reaches inside the design: tb/lmm_tb.sv:86 bind fakeram7_256x256, tb/lmm_tb.sv:103 bind fakeregfile_128x64

The watches therefore stand in ``tests/scan_mode/lmm_tb_macro_watch.sv``, which ``make
scan-mode-f60`` compiles with the bench and sign-off's bench leaves out. They see each macro's
chip, read and write enables at its own pins, 4 loading and 8 state macros, and fail the run on
any enable at a ``clk`` edge while ``scan_en`` is 1. With ``+watch_macros`` the bench requires
all 12 watches, and tells from the pins whether the macro had read or written the word when
``scan_en`` rose. The word must then read merged exactly when the pins showed the write.

The table gives the outcome of the 116 cut writes of run 130b on the RTL, by what the pins showed
when ``scan_en`` rose.

=====  ==============================  ======================  ==========  ========
Hold   scan_en rose                    Access completed        Row         Windows
=====  ==============================  ======================  ==========  ========
24     before the read                 without PSLVERR         unchanged   15
24     after the read, before the      without PSLVERR         unchanged   3
       write
24     after the write                 without PSLVERR         merged      40
2      before the read                 with PSLVERR            unchanged   16
2      after the read, before the      with PSLVERR            unchanged   1
       write
2      after the write                 with PSLVERR            merged      3
2      after the write                 without PSLVERR         merged      38
=====  ==============================  ======================  ==========  ========

The read reached the macro 8.4 to 9.4 ns after the setup and the write 9.4 to 10.5 ns after it.
In the long hold the command runs to its end with both macro accesses held off, so the access
completes without PSLVERR and the word is unchanged. The other row kept its value in all 116.

The released parts do not run ``scan_mode``: their interface sections give ``scan_en`` no outcome
that a host sees. Their design files are unchanged.

The interface specification was silent on two rules that the bench needs, and now states them:
section 4.1 says where the count of an access starts and ends, and section 5.4 says that an
access in flight while ``scan_en`` is 1 has no defined outcome and that a shift also replaces the
APB slave's state, which ``rst_n`` does not reset (``apb_prdata`` is cleared only by
``apb_presetn`` or the cycle after a completion), so the host resets both after a scan test.
The specification, section 11.4, still says that the core is reset.

3. Runs
-------

The table lists the runs. Each bench run passes only with ``BENCH PASS`` as its last line.

=====  ==============================================================  ==========================
Run    Command                                                         Result
=====  ==============================================================  ==========================
130    ``signoff run signoff/NAME.toml -j 3 --only lock,design,bench   lmm_stepper_f60: bench 15
       --out build/signoff/run130_NAME`` for lmm_stepper_f60,          of 15 items (11 runs),
       lmm_stepper and lmm_stepper_1067                                5.69 s of simulation, 15 s;
                                                                       lmm_stepper and
                                                                       lmm_stepper_1067: 14 of 14
                                                                       (10 runs), 2.28 s and
                                                                       2.42 s, 13 s each; design
                                                                       14 of 14; lock N/A
131    ``signoff run signoff/lmm_stepper_f60.toml -j 3 --only          coverage 661 of 661 lines
       design,bench,coverage``, then ``-j 4 --only                     and 333 of 333 branches
       design,bench,mutants`` (the commands of ``make coverage-f60``   (100%), 31 s; mutants 28
       and ``make mutants-f60`` with ``-j``)                           of 30 and 20 of 20, 211 s
130a   every run of each part's design file in the simulator on the    31 of 31 runs pass, 0.2 to
       RTL, four states                                                0.9 s a run
130b   ``make scan-mode-f60``, and ``make scan-mode                    RTL, synthesized netlist
       SCAN_MODE_NETLIST=...`` on the synthesized netlist of run 121   (``edee7b7bb811``) and
       and on the netlist of run 104's final DEF (``587960fbec10``)    final netlist
       that run 121 wrote                                              (``008b5dfb8237``) pass:
                                                                       0.7 s, 10.8 s, 11.3 s
130c   the bench in Verilator on run 121's final netlist, flattened    pass from two random starts
       with its cells, ``+test=scan_mode``                             and from all ones, about
                                                                       57 s each
130d   the failing inputs of section 4                                 each fails as listed
=====  ==============================================================  ==========================

Lock reads N/A in run 130: the worktree has no copy of the lock beside it. The limits files are
unchanged.
In run 130b the final netlist shifted in the idle window, and the run wrote the rows again and
ran bit-exact. The synthesized netlist gave the RTL's outcomes within one window of each class.
The mutants' survivors are the two named before, ``rtl/lmm_regs.sv`` line 297 (``window_busy``
held after ``ld_done``) and ``rtl/lmm_carry.sv`` line 31 (a carry stage's valid stuck at 1).

Run 130a found that the ``apb`` run of both parts failed in the simulator on the commit before,
because a row never written reads unknown in four states::

    BENCH FAIL: Loading window: the first and last rows of each macro, the other row of each word kept: read of 030 completed with unknown pslverr or prdata

The run now writes the other row of each tested word first, and passes.

4. Failing inputs
-----------------

Each check was run on a bad input made in the build folder: an RTL copy with one change, run by
``poppy sim --threads 4 --timescale 1ns/1ps -f build/bad/NAME/bench.f --top lmm_tb +test=RUN
+period_ns=1.06667``, where ``bench.f`` lists the design file's files with the copy's RTL, or
by ``make scan-mode CHECKS_DIR=build/checks_f60 SCAN_MODE_DESIGN=build/bad/NAME/design.json``.
The same copies fail in Verilator on the same accesses.

The derivative's window write reporting done 12 ``clk`` cycles later (``merge_late``, a 12-stage
delay of ``window_merge`` in ``lmm_ldmem.sv``), run ``apb``::

    BENCH FAIL: Loading window: the first and last rows of each macro, the other row of each word kept: write of 00000001 to 028, a window write, took 10 apb_pclk cycles, outside 4 to 9

With 8 cycles of delay its window writes take 8 to 9 cycles and the run passes. Release 1.2's
window write reporting done 10 ``clk`` cycles later, run ``apb`` of ``lmm_stepper``::

    BENCH FAIL: Loading window: the first and last rows of each macro, the other row of each word kept: write of 00000001 to 028, a window write, took 9 apb_pclk cycles, outside 4 to 8

The APB slave answering without the acknowledge (``assign ack_arrived = waiting;`` in
``lmm_apb.sv``), run ``apb``::

    BENCH FAIL: start: read of 000, a read, took 3 apb_pclk cycles, outside 4 to 8

The loading wrappers without the scan gating (``chip_enable = enable``, ``write_enable = write``
in ``lmm_ram_loading_wide.sv``), ``make scan-mode``::

    ERROR: tests/scan_mode/lmm_tb_macro_watch.sv:39: MACRO lmm_tb.dut.u_stepper.u_ldmem.gen_wide.gen_macro[1].u_ram.u_macro.u_watch: enable 1, write 0 at a clk edge with scan_en 1
    scan-mode: FAIL: exit code 1, last line: BENCH FAIL: 5 macro enables at a clk edge while scan_en was 1 (at 142599.5 ns, case f60_n41, scan_en 0 clk cycles after the setup of LD_CMD 1 to row 600, held 24), ...

The state wrapper without the scan gating (``lmm_ram_state.sv``), ``make scan-mode``::

    ERROR: tests/scan_mode/lmm_tb_macro_watch.sv:39: MACRO lmm_tb.dut.u_stepper.u_state.gen_macro[2].u_ram.u_macro.u_watch: enable 1, write 0 at a clk edge with scan_en 1
    scan-mode: FAIL: exit code 1, last line: BENCH FAIL: 48 macro enables at a clk edge while scan_en was 1 (at 292555.5 ns, case f60_n41, scan_en raised in mid-run), ...

The loading wrapper that holds off only a read while ``scan_en`` is 1 (``chip_enable = enable &
~(scan_en & ~write)``, ``write_enable = write``), run ``scan_mode`` of sign-off's bench, without
the watches::

    BENCH FAIL: scan_en 0 clk cycles after the setup of LD_CMD 1 to row 600, held 24, the other row of the word: row 601 reads 0000e9d2000790fedd3f5e4ff7802a86, expected 0000e9d200081cff37ff708fee442c57

``make scan-mode`` on the same copy fails on the write pin (``enable 0, write 1``). The bench
with ``+watch_macros`` and no watches compiled in::

    BENCH FAIL: 0 loading and 0 state macros watched, the part has 4 and 8 (at 32.0 ns, case , start)

5. Open items and weaknesses
----------------------------

* Sign-off's bench cannot see the macro pins. On the two ungated copies above its ``scan_mode``
  run passes, because a cut write that goes through reads merged, which section 5.4 allows. The
  gating assertion rests on ``make scan-mode-f60``, which CI does not run.
* The lower bound of 4 cycles is not reached: the slave's two synchronizer stages give 5 at the
  least. The bench's own check of it was seen to fail only on a slave without the acknowledge.
* The word check "neither unchanged nor merged" was not seen to fail on a bad input. A copy that
  writes the merge after a cut read changes the other row, which the next check catches.
* In the RTL a window write whose read and write fall while ``scan_en`` is 1 completes without
  PSLVERR and leaves its word unchanged (15 windows). The host cannot tell it from the response,
  which section 5.4 now leaves undefined.
* Sign-off's gatesim check was not run. On the final netlist the ``scan_mode`` run shifts the
  chains and takes about 57 s in Verilator (run 130c). Gatesim repeats it from four starts on
  each netlist, against 1,693 s for the whole check in run 121.
* ``SCAN_IDLE_HOLD`` takes the longest chain of the present layout (2,341 flops). A layout with
  a chain longer than 4,096 flops needs a longer idle window.
