SRAM clock pins' rise slew at TT
================================

The run table numbers the runs of this record run 219, its parts 1 to 9. The final layout's
figures are those of run 200's layout (record "lmm_stepper_f60 power revision", section 4).

1. Check
--------

The clock report (``scripts/clock_report.tcl``) runs one corner a session. At TT it reads
the TT views of the cell libraries (the SS and FF file patterns with TT) and the macros'
typical-only Liberty views, which it reads at every corner. It checks the tree below each
clock port, then gives each SRAM clock pin's late rise slew, after the pin's wire, with the
cell that drives the pin. The check ``sram_slew`` holds the worst pin to sign-off's
clock-pin slew limit on ASAP7, 60 ps (specification, section 12), and names it, PASS or
FAIL. The layout's SPEF is read when ``LAYOUT_SPEF`` is given; without it the wires are
estimated from placement. At TT the report ends there; insertion delay and the SRAM advance
stay at SS and FF, where their arrival side is defined.

``make f60-report-clock-report`` runs SS, FF and TT (``REPORT_CORNERS='SS FF TT'`` in
``F60_REPORTS``, ``flow/f60.mk``). ``REPORT_CORNERS`` in ``flow/reports.mk`` stays
``SS FF``, so the 937.5 MHz part's ``make clock-report`` and the grade's
``make grade-1067-clock-report`` run SS and FF as before.

The SS and FF code is unchanged. Run 9 shows it: the script of commit ``cb22e9a`` and this
one give byte-identical SS and FF reports on one layout.

2. Layouts read
---------------

Every layout is read as the flow left it. The gated layouts are read from copies in the
build folder, with digests equal to the source files when they were copied.

==========  =====================================  ==============  ==============
Layout      Pin drivers                            DEF (sha256)    SPEF (sha256)
==========  =====================================  ==============  ==============
v1.2-f60    ``BUFx6f_ASAP7_75t_L`` tap buffers     e1935996fca5    41db721f7a80
gated A     ``ICGx8DC_ASAP7_75t_R`` clock gates    b19c9d515747    802868c5ff21
gated B     ``BUFx6f_ASAP7_75t_SL`` taps behind    2f9b5a0c9922    242d64984210
            ``ICGx2_ASAP7_75t_SL`` gates
gated C     as gated B                             06b233df3d4b    c20e3fca2390
==========  =====================================  ==============  ==============

* v1.2-f60 is the released final layout in ``build/flow_f60/results/asap7/lmm_stepper_f60/f60_vt``.
  Its folder was replaced by another layout (DEF ``611b70f18438``) during run 1's TT session.
* Gated A, B and C are three successive final layouts in
  ``build/flow_f60g/results/asap7/lmm_stepper_f60/f60_vt``; each replaced the one before.
  Gated A matches specification section 12 (the gate drives the pin). Gated B and C put
  the gate ahead of the pin's tap buffer.

3. Runs
-------

Each run uses 4 threads.

===  ==========  ==================================================  ========================
Run  Layout      Reading                                             Result
===  ==========  ==================================================  ========================
1    v1.2-f60    SS, FF and TT, SPEF                                 SS PASS, FF PASS, TT
                                                                     failed: DEF gone
2    v1.2-f60    TT, SPEF                                            PASS
3    v1.2-f60    TT, placement estimates, copy of the DEF            PASS
4    gated A     SS, FF and TT, SPEF                                 SS PASS, FF FAIL, TT PASS
5    gated B     SS, FF and TT, SPEF                                 SS PASS, FF FAIL, TT PASS
6    gated C     SS, FF and TT, SPEF                                 PASS at every corner
7    bad tap     TT, v1.2-f60's SPEF                                 FAIL
8    bad gate    TT, gated A's SPEF                                  FAIL
9    gated B     SS and FF by the script of ``cb22e9a``              identical to run 5
===  ==========  ==================================================  ========================

The commands, from the worktree's root, with ``V`` v1.2-f60's results folder::

    # Run 1; runs 4, 5 and 6 with F60_FINAL=$PWD/build/f60g_copy1, f60g_copy2, f60g_copy3
    make f60-report-clock-report F60_FINAL=$V

    # Runs 2 and 3
    make clock-report FLOW_SIGNOFF_RESULTS=$V FLOW_CONFIG=$PWD/flow/config_f60.mk \
        LAYOUT_MACROS='fakeram7_256x256 fakeregfile_128x64' REPORT_CORNERS=TT \
        REPORT_DIR=$PWD/build/reports/tt_v1.2
    make clock-report FLOW_CONFIG=$PWD/flow/config_f60.mk \
        LAYOUT_MACROS='fakeram7_256x256 fakeregfile_128x64' REPORT_CORNERS=TT \
        REPORT_DEF=$PWD/build/v12_def/6_final.def REPORT_SPEF= \
        REPORT_DIR=$PWD/build/reports/tt_v1.2_est

    # Runs 7 and 8
    make clock-report FLOW_CONFIG=$PWD/flow/config_f60.mk \
        LAYOUT_MACROS='fakeram7_256x256 fakeregfile_128x64' REPORT_CORNERS=TT \
        REPORT_STAGE=bad REPORT_DEF=build/reports/bad/f60_weak_tap.def \
        REPORT_SPEF=$V/6_final.spef
    make clock-report FLOW_CONFIG=$PWD/flow/config_f60.mk \
        LAYOUT_MACROS='fakeram7_256x256 fakeregfile_128x64' REPORT_CORNERS=TT \
        REPORT_STAGE=bad_gate REPORT_DEF=build/reports/bad/f60g_weak_gate.def \
        REPORT_SPEF=$PWD/build/f60g_copy1/6_final.spef

Run 9 runs ``git show cb22e9a:scripts/clock_report.tcl`` with the environment of run 5's
SS and FF sessions and compares the reports with ``diff``.

* Run 1's TT session stopped with ``[ERROR ORD-0003] .../f60_vt/6_final.def does not exist``
  and the target failed. The folder was replaced during that session. Runs 2 and 3 give
  v1.2-f60's TT figures.
* Run 3 reads a copy of the DEF, rebuilt from run 7's input by restoring its one changed
  line. The copy's digest is e1935996fca5.
* Each TT session takes about 1.5 min and the three corners about 4 min.

4. Rise slew at TT
------------------

Rise slew at each SRAM clock pin, in ps; the limit is 60 ps. Run 6 gives the same figure
as run 5 at every pin.

==================  ============  ============  ============  ============
Pin                 v1.2-f60,     v1.2-f60,     gated A,      gated B and
                    SPEF (run 2)  estimates     SPEF (run 4)  C, SPEF
                                  (run 3)                     (runs 5, 6)
==================  ============  ============  ============  ============
loading 0 ``clk``   30.0          31.2          27.5          26.3
loading 1 ``clk``   31.5          31.5          28.5          27.7
loading 2 ``clk``   31.2          33.5          28.3          26.7
loading 3 ``clk``   32.3          33.7          28.4          27.3
state 0 ``wclk``    29.1          30.0          26.9          26.3
state 0 ``rclk``    29.3          30.1          27.0          26.2
state 1 ``wclk``    29.3          30.2          27.5          26.3
state 1 ``rclk``    29.4          30.0          27.5          26.4
state 2 ``wclk``    29.3          30.1          26.9          26.1
state 2 ``rclk``    30.2          29.8          27.6          27.1
state 3 ``wclk``    29.3          30.0          26.8          26.3
state 3 ``rclk``    29.8          29.9          27.3          26.6
state 4 ``wclk``    29.1          29.9          27.4          26.1
state 4 ``rclk``    30.2          29.7          27.9          26.5
state 5 ``wclk``    29.3          30.1          26.9          26.3
state 5 ``rclk``    29.3          30.0          27.3          26.4
state 6 ``wclk``    29.1          30.0          26.9          26.1
state 6 ``rclk``    30.2          29.8          26.9          27.1
state 7 ``wclk``    29.3          30.2          26.8          26.2
state 7 ``rclk``    29.4          30.0          27.3          26.7
Range               29.1 to 32.3  29.7 to 33.7  26.8 to 28.5  26.1 to 27.7
Worst pin           loading 3     loading 3     loading 1     loading 1
==================  ============  ============  ============  ============

Loading n is ``u_stepper.u_ldmem.gen_wide.gen_macro[n].u_ram.u_macro`` and state n is
``u_stepper.u_state.gen_macro[n].u_ram.u_macro``.

5. Advance at FF on the same layouts
------------------------------------

The same runs give the SRAM advance over the registers' mean at FF (floor 50 ps):

* v1.2-f60 (run 1): 68.7 to 87.6 ps, PASS, as in the release.
* Gated A (run 4): loading 63.9 to 66.2 ps, state 27.0 to 29.8 ps; FAIL, 16 faults, all
  state pins.
* Gated B (run 5): loading 71.0 to 75.0 ps, state 39.5 to 45.8 ps; FAIL, 16 faults, all
  state pins.
* Gated C (run 6): 53.6 to 76.4 ps, PASS.

6. Bad inputs
-------------

Each bad input is a copy of a final DEF, in ``build/reports/bad/``, with one SRAM pin's
driver given a weak master on its COMPONENTS line. Nothing else in the copy changes.

* ``f60_weak_tap.def`` (``80d9722488ce``): v1.2-f60's DEF with ``sram_clock_tap_3``, the
  tap of loading macro 3, changed from ``BUFx6f_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_R``.
  Run 7 timed it with v1.2-f60's SPEF::

    FAIL sram_slew: 20 SRAM clock pins 29.1 to 93.2 ps rise slew at TT, at most 60.0 ps; worst u_stepper.u_ldmem.gen_wide.gen_macro[3].u_ram.u_macro/clk 93.2 ps from BUFx2_ASAP7_75t_R; 1 faults {u_stepper.u_ldmem.gen_wide.gen_macro[3].u_ram.u_macro/clk 93.2 ps}
    1 failed
    make: *** [flow/reports.mk:34: clock-report] Error 1

* ``f60g_weak_gate.def`` (``2360e859b638``): gated A's DEF with
  ``u_stepper.u_state.gen_macro\[6\].u_ram.gen_clock_gates.u_read_clock_gate`` changed from
  ``ICGx8DC_ASAP7_75t_R`` to ``ICGx2_ASAP7_75t_R``. Run 8 timed it with gated A's SPEF::

    FAIL sram_slew: 20 SRAM clock pins 26.7 to 92.4 ps rise slew at TT, at most 60.0 ps; worst u_stepper.u_state.gen_macro[6].u_ram.u_macro/rclk 92.4 ps from ICGx2_ASAP7_75t_R; 1 faults {u_stepper.u_state.gen_macro[6].u_ram.u_macro/rclk 92.4 ps}
    1 failed
    make: *** [flow/reports.mk:34: clock-report] Error 1

The missing DEF in run 1's TT session also failed the target (section 3).

7. Not run
----------

* No single ``make f60-report-clock-report`` passed all three corners on v1.2-f60. Its
  folder was replaced during run 1, so SS and FF come from run 1 and TT from runs 2 and 3.
* The 937.5 MHz part's and the grade's clock reports were not run again. Their corners and
  the SS and FF code are unchanged (section 1, run 9).
* A gated layout written to ``build/flow_f60g`` after gated C is not read.
* Sign-off's own clock-pin slew check was not run on these layouts.
