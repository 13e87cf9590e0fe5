Scan flush on the routed netlist
================================

1. Run
------

``make scan-flush SCAN_STAGE=6_final SCAN_FLOW_TARGET=`` ran on the final DEF of the flow after
the ECO (``6_final.def`` of the eco variant, sha256 ``37382eb2286a``). That layout was made
from the synthesized netlist with 54,431 cells and 15,918 registers (sha256 ``5a5950e9df99``).
The target wrote the Verilog netlist of the DEF, with 146,607 instances (sha256
``1f60444d6df2``), traced the 8 chains in it and held them to the stitch report
(``scan_chains.tsv``, sha256 ``5813d760fe52``). It then shifted every chain in simulation on the
kit's cell models without timing. The whole target took 25.4 s with 4 threads, 3.8 s of it in
the simulator.

The bench holds ``scan_en`` at 1 and runs both clocks in phase at 100 MHz. Every other input is
unknown. Each chain takes a 0011 run until it is full and then a single one in a field of zeros,
at a place that differs by chain. There were 4,549 rising edges, which is 45.49 us of
simulated time.

2. Chains
---------

The trace found all 15,918 flops on the 8 chains, each chain in the order of the stitch report.
Buffers and inverters are the cells on the path between flops, hold buffers of the repair
among them. The table gives each chain with the bench's comparison. A chain inverts when its
flops (each drives QN only) and inverters add up to an odd count.

=====  ========  =====  =========  =======  =========  ========  ==============  ========
Chain  Clock     Flops  Inverters  Buffers  Inverting  Compared  One out (edge)  One in
=====  ========  =====  =========  =======  =========  ========  ==============  ========
0      apb_pclk  87     0          8        yes        4,463     2,357           2,271
1      clk       2,262  16         647      no         2,288     4,534           2,273
2      clk       2,262  16         645      no         2,288     4,536           2,275
3      clk       2,262  4          519      no         2,288     4,538           2,277
4      clk       2,262  12         514      no         2,288     4,540           2,279
5      clk       2,262  14         594      no         2,288     4,542           2,281
6      clk       2,262  8          506      no         2,288     4,544           2,283
7      clk       2,259  8          338      yes        2,291     4,543           2,285
=====  ========  =====  =========  =======  =========  ========  ==============  ========

Every compared bit matched. Each single one left its chain exactly its length minus one edge
after it entered.

3. Macros
---------

All 9 macros were watched: the 4 loading macros (256 words of 128 bits) and the 5 state macros
(128 words of 64 bits). Each was filled with random words at time 0. Every chip, read and
write enable was 0 at every shift edge, and no word changed. The bench ended with::

    SCAN PASS: 8 chains flushed in 4549 shifts at 100 MHz, 9 macros unchanged
    scan-flush: PASS: 3.8 s, log build/checks/scan/flush.log

The chip and write enables are held off in a shift, as the design review asks in finding L6.

4. Before the ECO
-----------------

The same target on the final DEF before the ECO (sha256 ``a79dbd4d2768``, 144,041 instances,
netlist ``33b52631b38e``) passed with the same chains, inversions and comparisons in 26.2 s.
Its chains held 2,186 buffers, against 3,771 after the ECO.

5. Not checked
--------------

The run is functional only. The cell models run without delays beyond 20 ps at each register
output, and no parasitics are read, so the shift's hold margins rest on the sign-off timing
of the shift mode. No capture cycle is simulated, since ``scan_en`` never falls. The macro
models take an unknown enable as off, so an unknown enable shows in the enable check only and
never as a changed word. The test was seen to fail on a broken chain and on ungated macro
enables (record "Layout check on bad inputs", section "Scan flush test on bad inputs").
