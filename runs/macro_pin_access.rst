Macro pin access
================

1. Failure
----------

Run 6, a global route on the clock tree of run 5, stopped before routing. The router found
no access point on any signal pin of the nine macros::

    [ERROR DRT-0073] No access point for u_ldmem.gen_macro\[0\].u_ram.u_macro/rd_out[0]
    (fakeram_256x128). 2038 pins have none ... 2038 pins of blocks lie on no track of their
    layer (place_macro puts them on tracks), or fixed metal shuts them in.

2. Diagnosis
------------

Both macros have their pins as 0.024 um M4 stubs at 0.048 um plus a multiple of 0.048 um from
their origin, so they sit on the M4 tracks (0.012 + n 0.048 um) only when the macro's y is a
multiple of 0.048 um. The floorplan had placed the macros at y = 48.870 um and 29.430 um,
multiples of the row height alone.

3. Fix
------

``flow/floorplan.tcl`` now puts each macro's y on a multiple of 2.16 um, the least common
multiple of the row height (0.27 um) and the M4 pitch, rounded down so the gaps to the edges
above stay at least 2 um and 4 um. The layout check gained a test that every macro signal pin
lies on an M4 track; on the DEF of run 3 it reports 2,118 pins off the tracks.

The table compares the two floorplans.

==========================  ========================  ==========================
Figure                      Runs 3 to 6               Runs 7 to 9
==========================  ========================  ==========================
Loading macros, y           48.870 um                 47.520 um
State macros, y             29.430 um                 28.080 um
Macro pins off the tracks   2,118                     0
Global route                DRT-0073, not run         routed, 422,697 um
Overflow at global route    not run                   6 tracks on 6 gcell edges
==========================  ========================  ==========================

At global route the guides reach the notch only where a gcell straddles a notch edge, by
0.15 um at most; none lies more than 0.6 um inside it.
