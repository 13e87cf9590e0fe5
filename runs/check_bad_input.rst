Layout check on bad inputs
==========================

``scripts/check_layout.tcl`` holds a DEF to the floorplan and scan targets and exits 1 on any
failure. It passed all 15 checks on the placed DEF of run 13. It was then run on two DEFs made
bad on purpose, to see it fail.

The first is the placed DEF of run 13 with three faults: loading macro 0 turned from MY to R0,
``apb_psel`` moved to the south edge, and the SI pin of one scan flop of chain 3 left open. The
check exited 1 with three failures::

    FAIL macro_orientation: 2 faults {u_ldmem.gen_macro\[0\].u_ram.u_macro faces no macro} ...
    FAIL pin_sides: 1 faults {apb_psel on south, not west}
    FAIL chains: 13375 flops on 8 chains, 2 faults {chain 3 ends at ''} {752 scan flops on no chain}
    3 failed

The second is the floorplan of run 3 with the first power grid built on it again (record "Power
grid via stacks"), whose mesh does not reach the rails. The check exited 1::

    [ERROR PSM-0069] Check connectivity failed on VDD.
    FAIL grid_VDD: check_power_grid gives 0
    FAIL grid_VSS: check_power_grid gives 0
    2 failed

The macro pin test failed likewise on the DEF of run 3, with 2,118 macro pins off the M4
tracks (record "Macro pin access"). A missing DEF or a crash of the script also exits non-zero,
and ``make check-place`` passes only when the script ran to its end and printed ``0 failed``.
