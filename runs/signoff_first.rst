First whole sign-off
====================

1. Run
------

Whole sign-off 1 ran ``signoff run signoff/lmm_stepper.toml -j 4`` on run 14, the first full
pass at K = 4 (record "K = 4 first pass"), at commit ``f9b4334``. It took 64.6 min of wall
time. Its verdict::

    SIGNOFF FAIL lmm_stepper (not signed off): 24 passed; failed: rtl, structure, ir, drc, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

The run's figures line gave these values.

==============================  ==============================
Figure                          Value
==============================  ==============================
Worst setup slack               22.7 ps
Worst hold slack                3.9 ps
Power                           62.0 mW
Wire length                     382,410 um
Timed endpoints                 86,003
Cell area                       10,702 um2
Cycles per update, bench        1.0
==============================  ==============================

Power comes from the bench's activity without cell delays, and the macros' share is only what
their typical-only views and the configuration state, so the power and the slacks through the
SRAMs are estimates.

2. Failures, causes and fixes
-----------------------------

2.1 structure
~~~~~~~~~~~~~

::

    FAIL  structure    5 of 6 items passed, 62 s
            fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": apb_paddr[0], apb_paddr[1]

The registers are 32-bit words at word-aligned byte addresses, so the two low address bits
select nothing and no cell reads them. The configuration now lists them as allowed unread
inputs, with that reason (commit ``06869b0``).

2.2 ir
~~~~~~

::

    FAIL  ir           0 of 2 items passed, 2024 s
            fail drop/VDD: 4.2519 % (at most 3), 29.8 mV at u_state.gen_macro[3].u_ram.u_macro (190.804, 47.184)
            fail drop/VSS: 6.2044 % (at most 3), 43.4 mV at u_state.gen_macro[3].u_ram.u_macro (190.804, 46.8)

Each package bump fed a single 1.6 um point of one M9 strap, VDD at 12 points and VSS at 7.
A bump's pad lands on every strap of its rail under it, and the south-east arm held one row of
each rail. ``scripts/power_sources.tcl`` now feeds each bump over its 16 um pad on every M9
strap of its rail, in rows from 10.5 um above the south edge, so the south-east arm holds two
(commit ``06869b0``, record "IR feed points").

2.3 drc
~~~~~~~

::

    FAIL  drc          3 of 4 items passed, 3565 s
            fail rule/M6.W.2: 309 of 'Max. vertical width of M6 : 640nm' at (93.18, 24.54) in lmm_stepper, (93.37, 27.24) in lmm_stepper, (71.77, 48.84) in lmm_stepper and 306 more; stock blocks have none

The 309 markers are the M6 pads of the M5-to-M8 via stacks, 1.536 um tall across the full
1.6 um M8 strap against a maximum of 0.64 um. Each stack now takes at most four rows of cuts,
centred on the strap, and its M6 pad is 0.396 um tall (commit ``7a913e6``). The shorter pads
also leave more M6 tracks, which cut the global route overflow (record "Routing overflow").
The deck ran on 87 of the die's 435 windows.

2.4 rtl
~~~~~~~

::

    FAIL  rtl          4 of 6 items passed, 3855 s
            fail registers: 1225 of 9726 registers' next states differ from the RTL: u_carry_drift_c.valid_stage[1], ...
            fail macros: 9 of 1286 macro inputs differ from the RTL: u_state.gen_macro[4].u_ram.u_macro/ren_in, ...
            note: 6305 registers of the RTL have no partner: busy_clear_slot[3], busy_clear_slot[2], ...
            note: 6194 registers of the final netlist have no partner: u_carry_busy_clear.data_stage[1][0], ...

The carry module kept its stages in one unpacked array. The check read that array as one flat
vector in the RTL and as ``[stage][bit]`` in the netlist, so 6,305 RTL registers found no
partner, and the next states and macro enables that depend on them could not be matched.
Commit ``b972227`` declares each stage's registers in the stage's own generate block, so the
RTL and the netlist name every bit alike (``gen_stage[d].data[b]``). The behaviour is
unchanged: bench 12 of 12, coverage 100% and mutants 30 of 30 and 20 of 20 pass
(``make function``).

2.5 record
~~~~~~~~~~

::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for lmm_stepper: run once with --record, and commit it

The figures of a run enter the record only through ``make signoff SIGNOFF_ARGS=--record``.
Whole sign-off 1 ran without it.

3. Before and after
-------------------

Whole sign-off 2 ran on run 18, the committed flow with all four fixes and the ECO (record
"ECO on the routed database"), with its figures recorded, and gave::

    SIGNOFF PASS lmm_stepper: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The table compares the two runs item by item where the first failed, and their figures.

==============================  ======================================  ======================================
Item or figure                  Whole sign-off 1, run 14                Whole sign-off 2, run 18
==============================  ======================================  ======================================
Verdict                         FAIL, 24 passed                         PASS, 28 passed
structure                       5 of 6, ``apb_paddr[1:0]`` unread       7 of 7, 2 unread inputs listed
ir                              0 of 2, VDD 4.25%, VSS 6.20%            2 of 2, VDD 2.91%, VSS 2.79%
drc                             3 of 4, 309 markers of M6.W.2           3 of 3
rtl                             4 of 6, 1,225 next states and 9         7 of 7
                                macro inputs differ
record                          error, no row                           not applicable, 16 figures written
                                                                        to ``runs/signoff.csv``
Worst setup slack               22.7 ps                                 57.8 ps
Worst hold slack                3.9 ps                                  11.0 ps
Power                           62.0 mW                                 61.9 mW
Wire length                     382,410 um                              376,955 um
Cell area                       10,702 um2                              10,826 um2
Timed endpoints                 86,003                                  86,003
Wall time                       64.6 min                                58.3 min
==============================  ======================================  ======================================

The IR figures of sign-off 2 come from its drop reports (VDD 20.3 mV, VSS 19.6 mV, against
21 mV). They lie above those of the feed trial on run 14 (2.12% and 2.09%, record "IR feed
points"), on another layout with 1,859 more hold buffers; both rest on the macros'
typical-only views and are estimates. The hold slack of sign-off 2 carries the ECO's 10 ps
margin.

4. Not run or not checked
-------------------------

Sign-off's DRC deck ran on 87 of the die's 435 windows in both runs, and does not judge the
markers of the 13 rules that stock blocks break too (36,288 in sign-off 2). Its rtl check in
sign-off 2 rests 878 of its 49,141 compare points on 20,000 random cycles instead of a proof.
Equivalence and rtl compare with ``scan_en`` at 0 only; the scan shift is covered by the scan
flush test (record "Scan flush on the routed netlist"). IR drop is static, at one corner, with
ideal supplies at the bumps. Sign-off 2 fed VSS at 180 points, among them the 13th VSS bump
whose pad reaches into the notch (record "IR feed points"); the 12-bump feed of the committed
configuration ran afterwards alone and gave 2.91% and 2.80%. The record "Whole sign-off of the
first full pass" gives every check and figure of sign-off 2.
