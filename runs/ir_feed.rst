IR feed points
==============

1. Failure
----------

Whole sign-off 1 on run 14 failed static IR drop on both rails, against the specification's 3%
per rail (record "First whole sign-off")::

    FAIL  ir           0 of 2 items passed, 2024 s
            fail drop/VDD: 4.2519 % (at most 3), 29.8 mV at u_state.gen_macro[3].u_ram.u_macro (190.804, 47.184)
            fail drop/VSS: 6.2044 % (at most 3), 43.4 mV at u_state.gen_macro[3].u_ram.u_macro (190.804, 46.8)
            note: static, with ideal supplies: VDD at the 12 points of power.sources; VSS at the 7 points of power.sources

The feed points of the sign-off configuration then came from ``scripts/power_sources.tcl`` of
commit ``f9b4334``: bumps on a 50 um grid per rail, VSS 25 um off VDD in x and y, each feeding
the nearest M9 strap of its rail at a single 1.6 um point. The south-east arm, 71 um tall, held
one row of VDD bumps at y = 25 um and one of VSS bumps at y = 50 um, and the notch took the
north rows east of x = 142 um. Both rails peaked at state macro 3, among the SRAMs of the
south-east arm.

2. Diagnosis
------------

A package bump is a pad about 16 um across, which lands on every M9 strap of its rail that runs
under it, over the pad's height. At a strap pitch of 9.0 um per rail a pad covers one or two
straps. One point a bump left most of the grid's M9 straps unfed and put the whole current of a
bump through one 1.6 um square.

3. Trials
---------

Both trials ran ``signoff run --only ir`` on run 14's final layout, each with an output folder
of its own. Each bump of a trial feeds every M9 strap of its rail under its 16 um pad, as points
1.6 um apart over the pad's height; a bump whose pad leaves the L feeds nothing.

* Trial 1 put the rows of both rails at y = 25, 75 and 125 um. The south-east arm held one row,
  and its top edge was left 38 um from the nearest VSS bump::

      fail drop/VSS: 3.3831 % (at most 3), 23.7 mV at sram_clock_tap_10 (197.37, 62.1)

* Trial 2 moved the rows to y = 10.5, 60.5 and 110.5 um, so the south-east arm holds two rows,
  each 10.5 um from an edge of the arm. Both rails passed. This is the feed of commit
  ``06869b0``.

The table gives the three feeds on the same layout.

==========================  ==================  ==================  ==================
Figure                      Whole sign-off 1    Trial 1             Trial 2
==========================  ==================  ==================  ==================
Bump rows, y (um)           25, 75, 125 (VDD),  25, 75, 125         10.5, 60.5, 110.5
                            50, 100 (VSS)
Points fed, VDD and VSS     12 and 7            210 and 150         270 and 180
Bumps, VDD and VSS          12 and 7            not counted         15 and 13
Static IR drop, VDD         4.25%               2.72%               2.12%
Static IR drop, VSS         6.20%               3.38%               2.09%
Worst point                 state macro 3,      (197.4, 62.1) um,   not reported
                            (190.8, 46.8) um    top of the arm
Result against 3%           FAIL                FAIL (VSS)          PASS
Run time                    in the whole run    16 min 24 s         15 min 34 s
==========================  ==================  ==================  ==================

The drops rest on sign-off's power, whose macro share is only what the macros' typical-only
Liberty views and the configuration's macro power state, so every figure here is an estimate.

4. What is left
---------------

The table of trial 2 held a 13th VSS bump at (137.5, 110.5) um, whose 10 points lie on the VSS
strap at x = 138.08 um inside the west arm but whose pad reaches 3.5 um into the notch. The
committed script drops it by its rule that a pad stays on the L, and on the final DEF of run 18
it gives 15 VDD bumps and 12 VSS bumps (270 and 170 points). Whole sign-off 2 on run 18 still
fed the 13-bump table and passed with 2.91% on VDD and 2.79% on VSS. The configuration now
holds the 12-bump table, and ``signoff run --only ir`` with it on the same layout gave 2.91%
and 2.80% (record "Whole sign-off of the first full pass"). These are estimates like the
others. The bump rows and pitch stand for the package's and are not taken from a package
drawing. The static drop was not run at the other corners, and no dynamic drop was run.
