lmm_stepper_f60 power revision: SRAM clock edges against accesses
=================================================================

The power revision gates each of the 20 SRAM clock pins with a kit clock gate opened by that
port's enable (specification, section 12.2). The check "edges against accesses" (section 12.8)
holds each pin's rising edges to its port's accesses over the workload's steady window. This
record gives the check, its runs on the RTL and on the synthesized netlist, its bad input, and
the change to the scan mode watch that the gating asks for. Runs A to H and J are on commit
``1441eba``; the synthesized netlist is ``make synth-f60`` of that commit's RTL (56,040 cells,
sha256 ``c1a8ddf52e11``). Every simulation ran on 4 threads. The run table numbers them run 218,
its parts A to J; those runs had the first gate cell, ``ICGx8DC_ASAP7_75t_R``. Run 221 repeats the
check and its bad input on the final RTL (``ICGx2_ASAP7_75t_SL``) and on the final netlist of run
200 (record "lmm_stepper_f60 power revision", section 7).

1. The check
------------

``make sram-edges-f60`` runs the bench's ``workload`` run (``+test=workload``) with a watch
(``tests/sram_edges/lmm_sram_edges_watch.sv``) bound into every macro model: one on each
loading macro's ``clk`` with ``ce_in``, one on each state macro's ``rclk`` with ``ren_in`` and one
on its ``wclk`` with ``wen_in``, 20 in all. The bench and its cases are unchanged.

* An edge is a rising edge to 1 at the macro's own clock pin.
* An access is a rising edge of the bench's ungated core clock ``lmm_tb.clk`` with the port's
  enable pin at 1, sampled before the edge's register updates.
* The watch writes every edge and access with its time in ps to ``events.txt``, and an unknown
  value at a pin edge or at an enable at a core clock edge as an unknown event.
* After the run, ``tests/sram_edges/sram_edges_verdict.py`` reads the window from the log's lines
  ``FIGURE steady_from_ns`` and ``FIGURE steady_to_ns`` and counts each pin's events inside it.

The simulation has no delays, so a gated edge comes at the time of the core clock edge that it
passes. The verdict pairs each edge with the access at its own time: an extra edge has no access
at its time, a missed access no edge at its time. The check passes when every pin has no extra
edge, no missed access and no unknown event in the window. It fails when the run does not end
with ``BENCH PASS``, when the log has no single window, when an events line does not parse, when
other than 20 pins are watched, or when the window holds no access.

The RTL instantiates ``ICGx8DC_ASAP7_75t_R``, so every run takes the cell models that the other
netlist checks build (``tests/scan/cell_models.tcl``), without specify blocks.
``F60_SRAM_EDGES_NETLIST=synth`` runs the synthesized netlist. ``=final`` runs the final DEF's
netlist, which ``make scan-flush-f60`` writes to ``build/checks_f60/scan/6_final.v``.
``make checks-f60`` runs the check on that netlist after the scan flush test.

``make sram-edges-bad-f60`` writes the bad input with ``tests/sram_edges/held_open_gate.py``: a
copy of the same design in which state macro 3's write clock gate has ``ENA`` tied to 1. In the
RTL copy, ``lmm_ram_state`` takes a parameter ``HELD_OPEN`` that ``lmm_state`` sets for macro 3
alone; in a netlist copy that one gate instance's ``ENA`` becomes ``1'b1``. The target passes
only when the check fails at that pin alone, with extra edges.

2. Runs
-------

======  ================================================  =========================================
Run     Command                                           Result
======  ================================================  =========================================
A       ``make sram-edges-f60``                           PASS, 343,584 edges and 343,584 accesses;
                                                          7.3 s (simulation 5.6 s)
B       ``make sram-edges-f60 F60_SRAM_EDGES_NETLIST=     PASS, 343,584 edges and 343,584 accesses;
        synth``                                           43.2 s (simulation 41.8 s)
C       ``make sram-edges-bad-f60``                       check FAIL at the held-open pin alone,
                                                          target PASS; 8.3 s
D       ``make sram-edges-bad-f60                         check FAIL at the held-open pin alone,
        F60_SRAM_EDGES_NETLIST=synth``                    target PASS; 48.7 s
E       ``make scan-mode-f60``                            PASS, 4.5 s
F       ``make scan-mode-f60 F60_SCAN_MODE_NETLIST=       PASS, 18.6 s
        synth``
G       the verdict on changed copies of run A's files    each FAIL, as section 5 lists
H       the verdict on run A's and run B's events over    PASS on both
        the whole run after the reset
I       ``make scan-mode-f60`` on commit ``cb22e9a``      FAIL: no model of the kit clock gate
J       the scan mode runner on a copy without the        FAIL with the new watch, PASS with the
        state write enable's scan gating                  watch of ``cb22e9a``
======  ================================================  =========================================

The steady window of run A is 282,420.2 ns to 405,189.3 ns and that of run B 285,284.5 ns to
408,053.6 ns; each holds 115,168 clock cycles (the log's ``workload window`` line). The table gives
each pin's edges in the window; in both runs each pin's accesses equal its edges, with no extra
edge, no missed access and no unknown event.

==============================  =====  ================  ================
Macro                           Pin    Run A, RTL        Run B, synthesized
==============================  =====  ================  ================
u_ldmem.gen_wide.gen_macro[0]   clk    30,819            30,820
u_ldmem.gen_wide.gen_macro[1]   clk    32,768            32,768
u_ldmem.gen_wide.gen_macro[2]   clk    32,768            32,768
u_ldmem.gen_wide.gen_macro[3]   clk    18,813            18,812
u_state.gen_macro[0]            rclk   1,785             1,785
u_state.gen_macro[0]            wclk   2,046             2,047
u_state.gen_macro[1]            rclk   5,880             5,880
u_state.gen_macro[1]            wclk   6,144             6,144
u_state.gen_macro[2]            rclk   9,976             9,976
u_state.gen_macro[2]            wclk   10,240            10,240
u_state.gen_macro[3]            rclk   14,074            14,075
u_state.gen_macro[3]            wclk   14,336            14,336
u_state.gen_macro[4]            rclk   18,176            18,176
u_state.gen_macro[4]            wclk   18,432            18,432
u_state.gen_macro[5]            rclk   22,272            22,272
u_state.gen_macro[5]            wclk   22,528            22,528
u_state.gen_macro[6]            rclk   26,368            26,368
u_state.gen_macro[6]            wclk   26,624            26,624
u_state.gen_macro[7]            rclk   14,717            14,716
u_state.gen_macro[7]            wclk   14,818            14,817
Total                                  343,584           343,584
==============================  =====  ================  ================

Macro paths stand below ``u_stepper``, each ending in ``.u_ram.u_macro``. In each run the loading
clocks sum to 115,168 edges (one loading access a cycle), the state write clocks to 115,168 and
the state read clocks to 113,248: no state read gate opens at step 0, which reads X0 (section
12.2). The netlist's window begins 2,864.3 ns later than the RTL's, so the counts at its ends
differ by one at six pins. Without the gates every pin would take 115,168 edges in the window,
as the held-open pin does in runs C and D.

Run H ran the verdict on the events of runs A and B with a log holding the window 3.7 ns (after
the last unknown event, at 2.665 ns) to the run's last event, rounded down to 0.1 ns: 351,179
edges and accesses on the RTL and 351,180 on the netlist, all paired. That span holds the row
load over APB with its 1,830 window writes, which the steady window leaves out.

3. Bad input
------------

Run C, on the RTL copy; run D, on the netlist copy, ended with the same lines::

    held_open_gate: the bad input: u_stepper.u_state.gen_macro[3].u_ram.gen_clock_gates.u_write_clock_gate with ENA tied to 1, so u_stepper.u_state.gen_macro[3].u_ram.u_macro wclk rises at every core clock edge; ...
    u_stepper.u_state.gen_macro[3].u_ram.u_macro           wclk    115168     14336  100832       0        0  100832 extra edges
    sram-edges: FAIL: u_stepper.u_state.gen_macro[3].u_ram.u_macro wclk: 100832 extra edges
    sram-edges: FAIL, 1 of 20 pins differ, 444416 edges and 343584 accesses
    sram-edges-bad: PASS: the check fails on the bad input, the gate of u_stepper.u_state.gen_macro[3].u_ram.u_macro wclk held open, at that pin alone

The bench passed on both copies (``BENCH PASS``): a held-open gate changes no function, and this
check alone tells it from the design.

4. Scan mode watch
------------------

Run I: on commit ``cb22e9a`` ``make scan-mode-f60`` did not compile, since its RTL file list held
no model of the kit clock gate::

    scan-mode: FAIL: exit code 1, last line: rtl/lmm_ram_state.sv:45: error: no module, interface, program or primitive is named ICGx8DC_ASAP7_75t_R, ...

The scan mode runner now puts the cell models ahead of the RTL too, and ``make scan-mode`` runs
the RTL without specify blocks, as the netlists.

The watch of ``tests/scan_mode/lmm_tb_macro_watch.sv`` sampled the enables at the macro's own
clock pin: ``clk`` for a loading macro, ``rclk`` for both enables of a state macro. With the gates
a pin rises only when its port's enable is 1, so the watch saw only the edges that the gates
passed. It missed a state write enable in a cycle without a read of the same macro, and a loading
write enable without the chip enable, and it counted no state write that came without a read.
Section 12.3 asks for every edge of ``clk``, so the watch now samples at the bench's core clock
``lmm_tb.clk``. On the design the two watches give the same log: the RTL run of the old watch
with the cell models and the new one's run E match line for line, as do the old watch's run on
the synthesized netlist and run F.

Run J took a copy of the design file's RTL with ``assign write_enable = write;`` in
``lmm_ram_state.sv`` (the state write enable not held off while ``scan_en`` is 1), and a design
file naming the copy, through copies of ``tests/scan_mode/run_scan_mode.tcl`` that name each
watch in turn, in ``build/checks_f60/scan_mode_demo``. The watch of ``cb22e9a`` passed it::

    scan-mode: PASS on rtl, 4.0 s, ...

The new watch failed it::

    ERROR: .../watch.sv:50: MACRO lmm_tb.dut.u_stepper.u_state.gen_macro[3].u_ram.u_macro.u_watch: enable 0, write 1 at a clk edge with scan_en 1
    scan-mode: FAIL: exit code 1, last line: BENCH FAIL: 27 macro enables at a clk edge while scan_en was 1 (at 292555.5 ns, case f60_n41, scan_en raised in mid-run), ...

5. Failing inputs of the verdict
--------------------------------

Run G ran ``sram_edges_verdict.py`` on changed copies of run A's files. Each exits 1 with these
last lines.

The log without its window lines::

    sram-edges: FAIL: .../no_window.log holds 0 lines 'FIGURE steady_from_ns', not one

State macro 7's ``wclk`` left out, its PIN line and its events::

    sram-edges: FAIL: 19 pins watched, not 20

The PIN lines alone::

    sram-edges: FAIL: no access in the window

An events line with a word for its time::

    sram-edges: FAIL: .../unparsed.txt:702501: unparsed line: E 3 notatime

State macro 0's ``wclk`` edge lines that stand on even lines of the file left out::

    sram-edges: FAIL: u_stepper.u_state.gen_macro[0].u_ram.u_macro wclk: 256 missed accesses

State macro 0's ``rclk`` edges moved one cycle late (counts stay equal, 1,785 each)::

    sram-edges: FAIL: u_stepper.u_state.gen_macro[0].u_ram.u_macro rclk: 447 extra edges, 447 missed accesses

6. Not run and weaknesses
-------------------------

* The final netlist was not run: the revision's final layout does not exist yet. The netlist
  edit of ``held_open_gate.py`` was tried on the synthesized netlist and on a sample instance in
  the layout netlist's format (pins after the name on one line), not on a final netlist.
* ``make test`` now runs ``sram-edges-f60`` after ``scan-mode-f60``; the whole of ``.ci/run``
  was not run.
* The simulation has no delays. The check proves the gates' logic, an edge exactly when the
  enable was 1 before it, not their timing: the gate's setup and hold and a glitch from a late
  enable are sign-off timing's (section 12.5). With delays the pairing by time would need a
  tolerance.
* The steady window leaves out the row load over APB; run H covers it once, by hand.
* The bench prints the window to 0.1 ns. Edges and accesses fall at the same times, so the
  rounding moves both alike.
* A gate held shut fails the bench, since the macro then misses its accesses; a missed access
  was seen only on changed events (run G).
* Sign-off's lock reads N/A in this worktree (no lock to compare), as in earlier records.
  ``tb/`` and ``tests/cases`` are unchanged.
