Vt recovery on the routed database
==================================

1. Aim
------

The specification closes the block at 937.5 MHz and then brings it to the product's Vt mix:
SLVT at most 25% and RVT at least 35% of cells, with setup and hold met in every mode. Closure
leaves LVT and SLVT cells on paths with slack to spare, and most of the standard cells' leakage
sits in them. The recovery stage takes them back on the routed database after the ECO. It is
also the stage that a later speed grade or leakage target runs again.

2. Stage
--------

``make vt`` copies the ECO's routed database (``5_route.odb``, fillers in) into the flow's
``vt`` variant, runs ``flow/vt_recovery.tcl`` on it as the variant's step ``5_5_vt_recovery``,
writes the variant's ``5_route.odb`` and runs the flow's final stages and the GDS merge on it.
The variant's final database is the signed-off layout: sign-off, the hand-off views and the own
reports read it.

- Candidates are the LVT and SLVT standard cells, registers among them.
- Cells with a pin on a clock net keep their flavour: tree buffers, clock gates, SRAM clock taps.
- A cell goes to RVT, or an SLVT cell to LVT, only within the same footprint.
- Every path through a swapped cell keeps ``VT_RECOVERY_SETUP_MARGIN`` (30 ps) of setup at SS.
- No hold endpoint at SS or FF falls below ``ECO_HOLD_MARGIN`` (10 ps).
- No slew, capacitance or fanout violation is added.
- The swaps run in rounds by slack above the margin (256 ps down to 1 ps); after each round the
  design is timed on the routed extraction, and the swaps on the path of each broken endpoint
  are taken back.

Registers are candidates: on run 24's layout, with logic cells alone, the LVT and SLVT registers
left 72.4 uW of leakage at SS, more than the 44.7 uW of the LVT and SLVT logic left.

The margin is 35 ps, 3.3% of the period (``flow/config.mk``). It is left for the chip's top
level: its own derates on the block's 400 ps of clock insertion at SS (5% is 20 ps) and its
extraction and crosstalk on the block's paths (10 ps), over the ECO's 0 ps. Run 28 took 30 ps,
the setup margin that the floorplan, tree and global route repairs aim at (record "Closure on
the locked outline", section 7); after it the flow read the worst path at 30.0 ps and sign-off
at 31.1 ps, under run 25's 33.7 ps. At 35 ps (run 29) sign-off keeps run 25's margin or more.

3. Same footprint, same wires
-----------------------------

The platform's LEF views of a cell's ``_R``, ``_L`` and ``_SL`` flavours have the same size,
site, symmetry, pins and routing-layer obstructions; they differ only in the implant layers of
the obstructions, which the router does not read. The stage compares each pair of masters that
it swaps between and stops on any other difference. It takes a digest of every net's routed
wire and of every cell's place before and after, and stops where one differs. It then runs the
router's design rule check on the result and stops on any marker.

Each check was seen to fail once on a bad input, in a copy of the stage on run 24's layout:

=========================================  ========================================================================
Bad input                                  Stage's message
=========================================  ========================================================================
INVx2 mapped to INVx3 as its RVT twin      ``Error: vt_recovery: INVx2_ASAP7_75t_SL and INVx3_ASAP7_75t_R differ
                                           in size, pins or obstructions``
one net's routed wire removed              ``Error: vt_recovery: routed wires of nets: 1 differ, first _0001_``
one INVx2 swapped to a BUFx12f             ``[INFO DRT-9903] check_drc: 6 violations.`` and ``Error: vt_recovery:
                                           the design rule check found 6 markers``
swaps never taken back                     ``Error: vt_recovery: 2256 endpoints break the setup or hold rules``
TT power report without its figure         ``Error: vt_recovery: the TT power report of before has no figure
                                           leakage_all``
``VT_RECOVERY_SETUP_MARGIN`` unset         ``Error: vt_recovery: VT_RECOVERY_SETUP_MARGIN is not set``
=========================================  ========================================================================

4. Runs 28 and 29
-----------------

Runs 28 and 29 are ``make vt`` on the layout of run 27: the flow and the ECO gave the same final
DEF again (sha256 ``e421af7e30ac``), and the recovery ran at 30 ps (run 28, commit ``5f74707``)
and at 35 ps (run 29). Run 29's log::

    Endpoints below the margins before: 0 setup, 0 hold
    Candidates: 13729 LVT and SLVT cells, 2068 of them registers; kept: 1554 in a clock network, 0 dont-touch, 0 without timing view, 0 without a slower flavour
    Footprints compared: 193 pairs of masters, all the same
    Check timing: no endpoint breaks the setup or hold rules, worst setup slack 35.0 ps at or above 35.0 ps
    Check routed wires of nets: 67061 the same before and after
    Check places of cells: 150968 the same before and after
    [INFO DRT-9903] check_drc: 0 violations.
    Swaps: 2569 SLVT to RVT, 856 SLVT to LVT, 6211 LVT to RVT, 1777 of them on registers; 5724 taken back in 11 rounds
    Run time 43 s

The table gives the stage's own figures: leakage and power from ``flow/vt_power.tcl`` at TT and
the flow's session at SS, both with the default activity of the inputs, and the flow's timing on
its extraction. Run 28 swapped 9,751 cells.

====================================  ================  ================  ================
Figure                                Before            Run 28, 30 ps     Run 29, 35 ps
====================================  ================  ================  ================
SLVT cells                            4,627 (7.4%)      1,171 (1.9%)      1,202 (1.9%)
LVT cells                             10,656 (17.1%)    5,177 (8.3%)      5,301 (8.5%)
RVT cells                             47,090 (75.5%)    56,025 (89.8%)    55,870 (89.6%)
Leakage at SS, standard cells         505.78 uW         233.61 uW         236.62 uW
Leakage at SS, with the macros        1,665.88 uW       1,393.71 uW       1,396.72 uW
Leakage at TT, standard cells         64.40 uW          23.33 uW          23.74 uW
Leakage at TT, with the macros        1,224.50 uW       1,183.43 uW       1,183.84 uW
Total power at TT, default activity   125.02 mW         123.91 mW         123.95 mW
Worst setup slack at SS, flow         56.30 ps          30.00 ps          35.03 ps
Worst hold slack at FF, flow          11.09 ps          10.57 ps          10.57 ps
Setup at SS, sign-off                 +62.9 ps          +31.1 ps          +36.5 ps
Hold at FF, sign-off                  +12.2 ps          +11.6 ps          +11.6 ps
====================================  ================  ================  ================

The sign-off rows are ``signoff run --only slack,electrical`` on each final DEF (folders
``build/signoff/run27``, ``run28`` and ``run29``). The counts are of the 62,373 cells with a
timing view. Taps, fill and decap cells keep their flavour and have no Liberty view; their
leakage is in no figure. The macros' leakage comes from their typical-only views.

The sign-off's power at TT on the bench's sustained workload (run 30, on run 29's layout) gives
1.19 mW of leakage: 1.16 mW in the nine macros' Liberty views and 29.1 uW in the standard cells
(from its instance power). Run 25, on run 24's layout before the recovery stage existed, gave
1.26 mW in all; its split by instance was not kept. The total is 61.87 mW in run 30 and 61.87 mW
in run 25.

5. Trial on run 24's layout
---------------------------

The stage was first run on run 24's ECO database, in a work folder of its own, at margins of 0,
5, 10, 15, 20 and 26 ps, to see what the margin costs. Standard-cell leakage at TT ran from
19.28 uW at 0 ps to 20.89 uW at 26 ps, against 49.98 uW before: the margin decides little of the
leakage. At 10 ps the stage swapped 7,213 cells in 56 s, and the final DEF's NETS and
SPECIALNETS sections were byte for byte those of the ECO's final DEF.

6. Not run or not checked
-------------------------

The stage times the flow's mode, scan_en free; sign-off times the functional and the shift
mode on its result. Leakage and power of the stage's log take the default activity; the
sign-off's power figure takes the bench's workload. Repair's own power recovery
(``repair_timing -recover_power``, with footprints matched) was tried once on a copy of run 24's
layout: it changed no cell and took the detailed wires off 61 nets, so it is not used.
