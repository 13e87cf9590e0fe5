lmm_stepper floorplan
=====================

The block is hardened flat on an L-shaped die. Its loading macros stand in the north-west,
its state macros in the south-east arm next to the inner corner, and the pipeline follows the
L between them. The scripts in ``flow/`` build this floorplan, and ``scripts/check_layout.tcl``
holds each placed design to it.

.. image:: layout.png

The picture shows the placed design of section 7 with the power grid hidden. It is made by
``flow/picture.tcl`` (``make layout-picture``).

1. Outline
----------

1.1 Shape
~~~~~~~~~

The die is an L polygon of six vertices in a box of width ``W`` and height ``H = W / 2``, with
the north-east quarter (``x > W/2``, ``y > H/2``) removed for the normals generator. The place
and route tool takes a polygon for the die and the core (``initialize_floorplan -die_area`` and
``-core_area`` with a list of x y pairs), the database keeps it, and the DEF carries it as a
six-point ``DIEAREA``. Rows are cut to the L, the power grid's straps end at the notch edges,
and no cell, row, pin or supply wire lies in the notch (check ``notch`` of the layout check).
A box die with a blockage over the notch is therefore not needed. The global router's guides
reach into the notch only where a routing cell straddles its edge, by 0.15 um at most. The
detailed router treats the notch as an obstruction, so it keeps wires out of it, and holds pins
to its spacing: the pins on the notch edges therefore stand 0.2 um back from them (section 3).
A trial route of the placed design then left no marker (run record "Trial route"). The abstract
LEF of the L has not been written yet.

1.2 Size
~~~~~~~~

The core is the L inset by a margin ``m`` on every edge, the notch edges included. Its area is

``A_core = (W - 2m)(H/2 - 2m) + (W/2 - 2m)(H/2)``

``flow/outline.tcl`` sizes the outline from the synthesized netlist before the floorplan is
made. It sums the area of every cell and macro of the netlist and takes the least ``H``, in
steps of 0.54 um, for which that sum is at most 54% of ``A_core``. With the step of 0.54 um
both arms hold whole rows (0.27 um) and both widths whole sites (0.054 um). Once the outline is
frozen, ``OUTLINE_HEIGHT`` in ``flow/config.mk`` fixes it.

The table gives the sizing figures of the netlist of section 7.

===============================  ==============  ===================================
Quantity                         Value           Source
===============================  ==============  ===================================
Cells of the netlist             7,484.0 um2     45,280 cells, 14,127 registers
Macros                           7,022.4 um2     4 x 1,404.5 + 5 x 280.9 um2
Netlist total                    14,506.4 um2
Core area needed at 54%          26,863.7 um2    14,506.4 / 0.54
Margin ``m``                     1.08 um         4 rows
Height ``H``                     136.08 um       252 steps of 0.54 um
Width ``W``                      272.16 um       ``2 H``
Core area ``A_core``             26,899.5 um2
Starting utilization             53.93%
===============================  ==============  ===================================

The margin of four rows leaves room between the die edge and the first row for the pins'
wires to turn onto the tracks.

2. Macros
---------

2.1 Loading macros
~~~~~~~~~~~~~~~~~~

The four ``fakeram_256x128`` (16.72 x 84.0 um, 267 pins on one edge on M4) stand upright in
the north-west. Their pins face west at orientation R0 and east at MY. They form two mirrored
pairs whose pin faces meet across a channel, and the two middle macros stand back to back:

``A (MY) | channel | B (R0) C (MY) | channel | D (R0)``

B and C stand 0.54 um apart, so their obstructions keep their spacing.

The channel is 13.5 um wide, within the plan's 12 to 15 um. It holds the row-select registers
and the hold buffers of the macro inputs, and gives each face's 267 pins room to leave on M3
(375 tracks across the channel) and on M5 and M7 over the macros, which block M1 to M4 only.
Each macro keeps 2 um from the core's west edge and at least 2 um from its north edge. Macro
``k`` holds rows ``256k`` to ``256k + 255``, and the macros are taken in the order of their
instance names.

2.2 State macros
~~~~~~~~~~~~~~~~

The five ``fakeregfile_128x64`` (8.36 x 33.6 um, 210 pins on one edge) stand in one row in the
south-east arm:

``S0 (R0) S1 (MY) | channel | S2 (R0) S3 (MY) | channel | S4 (R0)``

S0 and S1, and S2 and S3, stand back to back 0.54 um apart.

S0's pins face west, towards the west arm's logic at the inner corner, where the state read
travels to the front end. The other faces share two channels of 12.1 um. The row starts 6 um east
of the inner corner and its top stands at least 4 um below the core's notch edge, so the
normals pins on the notch's south edge keep a path into the core.

2.3 Positions and keep-outs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/floorplan.tcl`` finds the macros by master name, places them with ``place_macro``, and
fixes them. Each y lies on a multiple of 2.16 um, which puts the macro's edges on row
boundaries and its M4 pins, 0.048 um apart, on the M4 tracks; off the tracks the router finds no
access point on any macro pin (run record "Macro pin access"). Each x lies on the site grid
(0.054 um) where no M5 track crosses the pin stubs, so the router reaches the pins along M4
from the channel; a via onto a stub comes too close to the macro's own M4 supply stripes
(run record "Trial route"). Rows are cut 2 um around every macro (``MACRO_ROWS_HALO_X`` and
``_Y``), so no cell stands within 2 um of a macro. The table gives
the positions of the run of section 7, in um from the die origin.

====  ==================  ======  =========================  ====================
Name  Master              Orient  Lower left                 Channel on pin face
====  ==================  ======  =========================  ====================
A     fakeram_256x128     MY      (3.240, 47.520)            13.52 to B
B     fakeram_256x128     R0      (33.480, 47.520)           13.52 to A
C     fakeram_256x128     MY      (50.760, 47.520)           13.52 to D
D     fakeram_256x128     R0      (81.000, 47.520)           13.52 to C
S0    fakeregfile_128x64  R0      (142.290, 28.080)          open to the corner
S1    fakeregfile_128x64  MY      (151.200, 28.080)          12.11 to S2
S2    fakeregfile_128x64  R0      (171.666, 28.080)          12.11 to S1
S3    fakeregfile_128x64  MY      (180.576, 28.080)          12.11 to S4
S4    fakeregfile_128x64  R0      (201.042, 28.080)          12.11 to S3
====  ==================  ======  =========================  ====================

The front end between D and the notch's west edge is 38.4 um wide.

3. Pins
-------

``flow/floorplan.tcl`` places every port with ``place_pin`` on a track of its layer, the ports
of an edge spread evenly over a span and alternating between two layers of the edge's
direction. Signal pins use M4 to M7 only. The table gives the edges.

=================  ========================================  ================================  ======
Edge               Ports                                     Span                              Layers
=================  ========================================  ================================  ======
West               scan_out, scan_in, scan_en, clk, rst_n,   y = 3.1 to 44.5 um, below the     M4, M6
                   apb_pclk, apb_presetn, APB (102 pins)     loading macros
Notch, west        s_axis_nrm_tvalid, tready,                y = H/2 + 2 to H/2 + 30 um        M4, M6
                   tdata[31:0] (34 pins)
Notch, south       s_axis_nrm_tdata[63:32] (32 pins)         x = W/2 + 2 to W/2 + 30 um        M5, M7
South              m_axis_fwd_* (67 pins)                    40 um centred at x = 0.825 W,     M5, M7
                                                             below the output FIFO
=================  ========================================  ================================  ======

Both notch spans start at the inner corner, next to the front end and the state macros. The
pins on the notch edges stand 0.2 um back from them: the router keeps pins that far from the
notch, which it takes as an obstruction. The pins on the west and south edges touch the die
edge.

4. Power grid
-------------

4.1 Layers
~~~~~~~~~~

``flow/pdn.tcl`` builds the grid. The table gives each layer's shapes; widths, spacings and
pitches are in um, and the offset is that of the first (VSS) strap's centre from the core's
origin.

=====  ==========  ========  ===========  ======  ======  ========================================
Layer  Direction   Width     VDD to VSS   Pitch   Offset  Purpose
=====  ==========  ========  ===========  ======  ======  ========================================
M1     horizontal  0.018     rows         0.54    rows    rails along the rows
M2     horizontal  0.018     rows         0.54    rows    rails over the M1 rails
M5     vertical    0.120     0.072        5.4     0.300   straps across the core and the macros
M6     horizontal  0.288     2.412        5.4     0.513   straps across the core
M7     none        pads      none         none    none    landings of the M5 to M8 via stacks
M8     horizontal  1.600     11.900       27.0    1.863   mesh
M9     vertical    1.600     11.900       27.0    2.000   mesh, the block's supply pins
=====  ==========  ========  ===========  ======  ======  ========================================

Vias join M1 to M2, M2 to M5, M5 to M6, M5 to M8 (stacks where the straps cross) and M8 to M9.
The SRAMs' supplies are horizontal M4 stripes, joined to the M5 straps that cross them. Every
via of the stacks and of the mesh has a cut pitch of 0.114 um, which keeps the spacing of V6
(0.045 um), V7 (0.046 um) and V8 (0.057 um) cuts.

4.2 Via stacks
~~~~~~~~~~~~~~

M8 runs parallel to M6, so it cannot land on M6 directly. It lands on the M5 straps by via
stacks where they cross, and the stacks' M6 and M7 pads are the only M7 shapes. The grid
builder makes no stack whose pad would touch a strap of the pad's own layer. With M8 over the
M6 straps the first grid had no stack at all, and the lower grid was cut off from the mesh
(run record "Power grid via stacks"). Each M8 strap therefore lies in the 2.41 um gap between an
M6 VSS strap and the next M6 VDD strap, 0.4 um clear of both, which gives 375 stacks.

4.3 Feed points
~~~~~~~~~~~~~~~

The table gives the M9 straps, on which sign-off's feed points must lie. Each strap runs the
full height of its arm.

=====  ==========================================  ==========================
Net    Strap centres (x, um)                       Strap centres on M8 (y, um)
=====  ==========================================  ==========================
VDD    16.58 + 27k, k = 0 to 9                     16.443 + 27k
VSS    3.08 + 27k, k = 0 to 9                      2.943 + 27k
=====  ==========================================  ==========================

The grid passes the connectivity check of every shape and cell on both nets (check ``grid`` of
the layout check). Static IR drop has not been run on it yet.

5. Scan
-------

After the floorplan, ``flow/scan_swap.tcl`` replaces every ``DFFHQNxN`` by the ``SDFHxN`` of the
same threshold voltage and joins every clock gate's SE pin to ``scan_en``. Both flops store D and
drive ``QN = !D``, so the logic is unchanged. In shift, ``QN = !SI``, so every chain inverts.

After the first global placement, ``flow/scan_stitch.tcl`` stitches 8 chains by location. Chain 0
holds the ``apb_pclk`` domain. Chains 1 to 7 hold the ``clk`` domain in seven bands of equal count,
north to south. Each band is walked as a serpentine of an even number of sub-rows 3 um high, so
a chain starts and ends at its band's west end, near the scan ports. A flop whose D sees,
within two gates, a flop of the other domain or an asynchronous reset pin is taken as a
synchronizer's first stage, and no chain ends on one. Each scan port gets its own buffer. The
chain order is written to ``scan_chains.tsv`` in the flow's results. The placement's repair
builds the ``scan_en`` tree.

The table gives the chains of the run of section 7.

=====  ========  =====  ================================
Chain  Domain    Flops  Ends (x from the west edge, um)
=====  ========  =====  ================================
0      apb_pclk  87     24.7 and 13.8
1      clk       2,006  76.6 and 22.9
2      clk       2,006  22.2 and 22.1
3      clk       2,006  22.1 and 2.0
4      clk       2,006  2.0 and 4.5
5      clk       2,006  3.6 and 6.4
6      clk       2,006  13.6 and 13.7
7      clk       2,004  15.4 and 15.8
=====  ========  =====  ================================

Chain 1 starts 76.6 um from the west edge: the top sub-row of its band holds no flop west of
the second macro channel. The ``scan_en`` tree has 1,040 repeaters, with at most 64 loads on a
net.

6. Clock tree
-------------

The tree builder would give the SRAMs a macro tree of their own, clocked far from the
registers. ``flow/cts.tcl`` therefore takes the 14 SRAM clock pins off their net before the tree
is built, and clock wires are estimated on M5 (``flow/parasitics.tcl``). After the tree,
``flow/repair.tcl`` hangs each pin on its own tap buffer (``BUFx6f_ASAP7_75t_L``) at a node of
the register tree. Of the tree's ungated nodes, the eight whose arrival, tap delay and wire
length foresee the nearest arrival to the target are tried, and the one measured nearest is
kept. The target is the mean arrival of the registers less 65 ps at the fast corner, where the
SRAM inputs' hold binds. The repair hook then sets ``clock_tree_built``, reads the flow
constraints again so the port budgets take their reference pins, and repairs setup and hold
before legalizing. In the run of section 7 the SRAM clocks came 54.5 to 143.5 ps ahead of the
registers' mean at the fast corner, and loading macro 0, whose nearer nodes all came too late,
came the earliest (run record "SRAM clock taps").

7. First placement
------------------

The figures below come from the netlist of ``make synth`` with 45,280 cells (sha256
``c9772a7f68c8``), through detailed placement, timed at SS (0.63 V, 100 C) with the flow
constraints, 5% derates and 32 ps of setup uncertainty, ideal clocks and wires estimated from
placement. Power is at TT with the default activity, so it is an estimate, and the macros'
share rests on their typical-only views.

========================================  ===================================
Figure                                    Value
========================================  ===================================
Instances placed                          52,571 (48,411 cells, 4,151 taps, 9 macros)
Cell area after placement                 8,761.6 um2, taps 121.0 um2
Utilization over the L core               59.1%
Worst setup slack, SS                     -25.6 ps
Total negative slack, SS                  -232.6 ps
Worst hold slack, SS                      18.1 ps
Power, TT, default activity               92.3 mW (cells 55.8, macros 36.5)
Run time, floorplan                       12 s
Run time, placement                       30 s
========================================  ===================================

The failing endpoints are the multipliers' partial products in the update stage and the
corrector's drift-weight interpolation, logic-bound paths through chains of full adders. The
same netlist placed 20 ps better on the floorplan before the last macro and pin moves (run 10),
so a part of the miss is the placer's spread from one run to the next. Repair after the tree met
setup with 20.0 ps to spare and hold with 7.1 ps. The run record "Trial route" lists the ten
worst paths, the clock tree and the route of this run.
