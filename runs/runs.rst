Layout runs
===========

Each run below took the netlist of ``make synth`` with 45,256 cells (sha256 ``8189a3672c85``)
through the flow of ``flow/`` on ASAP7, 8 threads. Slacks are at SS (0.63 V, 100 C) with the
flow constraints, 5% derates and 32 ps of setup uncertainty; hold at the fast corner once the
tree is built. Wires are estimated from placement; no run has been routed yet, so overflow and
DRC are not measured. Area is the standard-cell area, taps included, macros left out.

The table lists the runs in order; each one that decided something has a record of its own.

====  =========  ===========  ==========  =========  ========  =====  ==========  ===========================
Run   Stage      WNS (ps)     TNS (ps)    Hold (ps)  Overflow  DRC    Area (um2)  Record
====  =========  ===========  ==========  =========  ========  =====  ==========  ===========================
1     place      -10.0        -20.5       17.3       not run   n/a    8,897.9     Power grid via stacks
2     cts        +20.4        0.0         5.7        not run   n/a    not read    SRAM clock taps
3     place      -9.8         -15.4       17.4       not run   n/a    8,897.9     First placement
4     cts        +5.3         0.0         5.1        not run   n/a    not read    SRAM clock taps
5     cts        +18.2        0.0         6.9        not run   n/a    9,216.2     SRAM clock taps
====  =========  ===========  ==========  =========  ========  =====  ==========  ===========================

Runs 1 and 2 had the first power grid, whose mesh did not reach the rails. Hold at placement
is read at SS with ideal clocks; after the tree, at both corners with propagated clocks.
