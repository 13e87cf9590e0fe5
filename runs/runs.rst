Layout runs
===========

Every run took a netlist of ``make synth`` through the flow of ``flow/`` on ASAP7, 8 threads:
runs 1 to 9 the one with 45,256 cells (sha256 ``8189a3672c85``), runs 10 to 13 the one with
45,280 cells (``c9772a7f68c8``), runs 14 to 16 the first one at K = 4, with 54,431 cells and
15,918 registers (``83045bd36df5``), and runs 17 to 20 the one with the same counts after the
carry stages' change (``5a5950e9df99``), as do runs 22 to 29. Slacks are at SS (0.63 V, 100 C) with the flow
constraints, 5% derates and 32 ps of setup uncertainty; before the tree with ideal clocks,
after it with hold at both corners. Wires are estimated from placement up to the tree and
extracted after detailed routing. Area is the standard-cell area, taps included, macros left
out. Overflow is the global router's last count, DRC the detailed router's markers.

The table lists the runs in order, each with the record that covers it.

====  ==========  ========  =========  =========  ============  =====  ==========  =======================
Run   Stage       WNS (ps)  TNS (ps)   Hold (ps)  Overflow      DRC    Area (um2)  Record
====  ==========  ========  =========  =========  ============  =====  ==========  =======================
1     place       -10.0     -20.5      17.3       not run       n/a    8,897.9     Power grid via stacks
2     cts         +20.4     0.0        5.7        not run       n/a    not read    SRAM clock taps
3     place       -9.8      -15.4      17.4       not run       n/a    8,897.9     First placement
4     cts         +5.3      0.0        5.1        not run       n/a    not read    SRAM clock taps
5     cts         +18.2     0.0        6.9        not run       n/a    9,216.2     SRAM clock taps
6     grt         failed    failed     failed     not run       n/a    n/a         Macro pin access
7     place       -6.3      -8.7       16.8       not run       n/a    8,890.2     Macro pin access
8     cts         +18.5     0.0        3.4        not run       n/a    not read    SRAM clock taps
9     grt         not read  not read   not read   6 tracks      n/a    not read    Macro pin access
10    route       +19.1     0.0        6.6        1 track       930    not read    Trial route
11    route       not read  not read   not read   not read      132    not read    Trial route
12    route       not read  not read   not read   not read      66     not read    Trial route
13    route       +20.0     0.0        7.1        6 tracks      0      8,882.6     Trial route
14    final       +14.7     0.0        4.5        34 tracks     0      10,828.6    K = 4 first pass
15    final       +61.0     0.0        6.1        26 tracks     0      10,818.6    Routing overflow
16    final       +38.6     0.0        6.8        11 tracks     0      10,824.6    Routing overflow
17    final       +45.3     0.0        5.5        17 tracks     0      10,846.6    K = 4 first pass
18    eco         +45.3     0.0        11.1       17 tracks     0      10,951.6    ECO on the routed database
19    final       +18.0     0.0        6.1        1 track       0      10,796.6    Outline and scan chain ends
20    eco         +18.0     0.0        11.1       1 track       0      10,913.6    ECO on the routed database
21    signoff     +26.8     not read   10.9       1 track       0      10,913.6    notes below the table
22    signoff     +26.8     not read   10.9       1 track       0      10,913.6    notes below the table
23    final       +26.3     0.0        5.0        0 tracks      0      10,798.0    Routing overflow
24    eco         +26.3     0.0        10.8       0 tracks      0      10,913.5    Routing overflow
25    signoff     +33.7     not read   10.5       0 tracks      0      10,913.5    Whole sign-off
26    eco         +16.2     0.0        10.1       3 tracks      0      10,756.3    Closure on the outline
27    eco         +56.3     0.0        11.1       14 tracks     0      10,787.1    Closure on the outline
28    vt          +30.0     0.0        10.6       14 tracks     0      10,787.1    Vt recovery
29    vt          +35.0     0.0        10.6       14 tracks     0      10,787.1    Vt recovery
30    signoff     +36.5     not read   11.6       14 tracks     0      10,787.1    Whole sign-off
31    signoff     +36.5     not read   11.6       14 tracks     0      10,787.1    Whole sign-off
32    signoff     +36.5     not read   11.6       14 tracks     0      10,787.1    Whole sign-off
33    func_vt     +34.98    0.0        10.49      not read      0      not read    Functional ECO
34    func_vt     +34.98    0.0        10.57      not read      0      not read    Functional ECO
35    func_vt     +34.27    0.0        not read   not read      0      not read    Functional ECO
36    func_vt     +34.43    0.0        not read   not read      0      not read    Functional ECO
37    func_vt     +34.98    0.0        10.98      not read      0      10,946.9    Functional ECO
38    vt          +35.04    0.0        12.95      not read      0      10,783.1    Functional ECO
39    signoff     +37.0     not read   11.9       not read      0      10,946.9    Functional ECO
40    func_vt     +35.15    0.0        not read   not read      0      not read    Functional ECO
41    func_vt     +35.15    0.0        10.97      not read      0      10,949.8    Functional ECO
42    signoff     +36.7     not read   11.9       not read      0      10,949.8    Whole sign-off
43    signoff     +36.7     not read   11.9       not read      0      10,949.8    Whole sign-off
44    signoff     +36.7     not read   11.9       not read      0      10,949.8    Whole sign-off
85    signoff     +39.2     not read   12.6       not read      n/a    not read    Hold, flow against sign-off
86    compare     not read  not read   10.3       not read      n/a    not read    Hold, flow against sign-off
90    vt          +35.0     0.0        not read   103 tracks    0      not read    lmm_stepper_f60 first pass
91    place       -42.0     -284.9     7.8        not run       n/a    10,775.5    lmm_stepper_f60 first pass
92    vt          +35.09    0.0        13.03      99 tracks     0      11,410.7    lmm_stepper_f60 first pass
93    signoff     not read  not read   not read   99 tracks     n/a    11,410.7    lmm_stepper_f60 first pass
94    signoff     +36.7     not read   12.4       99 tracks     n/a    11,410.7    lmm_stepper_f60 first pass
95    early       not read  not read   not read   not run       n/a    10,775.5    lmm_stepper_f60 first pass
96    g1067_vt    not read  not read   not read   not read      0      not read    lmm_stepper_f60 first pass
97    vt          +35.00    0.0        15.82      95 tracks     0      not read    lmm_stepper_f60 first pass
98    cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 first pass
99    vt          +35.03    0.0        15.19      125 tracks    0      11,395.4    lmm_stepper_f60 first pass
100   signoff     +40.9     not read   14.0       125 tracks    n/a    11,395.4    lmm_stepper_f60 first pass
101   signoff     not read  not read   not read   125 tracks    n/a    11,395.4    lmm_stepper_f60 first pass
102   eqcheck     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
103   cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 first pass
104   vt          +35.00    0.0        16.23      95 tracks     0      11,469.4    lmm_stepper_f60 first pass
105   signoff     +40.5     not read   15.2       95 tracks     n/a    11,469.4    lmm_stepper_f60 first pass
106   signoff     not read  not read   not read   95 tracks     n/a    11,469.4    lmm_stepper_f60 first pass
107   CI          not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 first pass
108   cts         +49.4     0.0        not read   not run       n/a    not read    lmm_stepper_f60 first pass
110   signoff     +40.5     not read   15.2       not read      n/a    not read    Hold, flow against sign-off
111   compare     not read  not read   15.9       not read      n/a    not read    Hold, flow against sign-off
112   scan-flush  n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
113   xcheck      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
120   signoff     +40.5     not read   15.2       92 tracks     0      11,310.2    lmm_stepper_f60 first pass
121   signoff     +40.5     not read   15.2       92 tracks     0      11,310.2    lmm_stepper_f60 first pass
122   signoff     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
123   signoff     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
124   g1067_vt    not read  not read   not read   not read      0      not read    lmm_stepper_f60 first pass
125   bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
126   bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
127   CI          n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 first pass
128   mutants     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
128a  mutants     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
128b  mutants     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
128c  reset       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
128d  mutants     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
128e  reset       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
129   mutants     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
129a  bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
129b  eqcheck     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 mutant survivors
130   bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 bench: window write length and scan mode
131   function    n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 bench: window write length and scan mode
132   handoff     n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
133   grt         -5.7      -5.7       not read   92 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
134   grt         -7.3      -8.5       not read   113 tracks    n/a    n/a         lmm_stepper_f60 loading channel congestion
135   grt         -5.7      -5.7       not read   65 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
136   grt         +13.9     0.0        not read   30 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
137   route       +13.9     0.0        not read   30 tracks     0      n/a         lmm_stepper_f60 loading channel congestion
138   route       +13.9     0.0        not read   30 tracks     0      n/a         lmm_stepper_f60 loading channel congestion
139   grt         +12.7     0.0        not read   28 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
140   grt         -6.7      -6.7       not read   52 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
141   grt         +13.9     0.0        not read   30 tracks     n/a    n/a         lmm_stepper_f60 loading channel congestion
142   f60_vt      +35.11    0.0        14.16      30 tracks     0      n/a         lmm_stepper_f60 loading channel congestion
143   signoff     +39.8     not read   13.6       30 tracks     0      n/a         lmm_stepper_f60 loading channel congestion
144   signoff     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 loading channel congestion
150   report      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
151   cts         not read  not read   not read   not run       n/a    n/a         lmm_stepper_f60 closure and release
152   f60_vt      +35.0     0.0        15.6       not read      0      n/a         lmm_stepper_f60 closure and release
153   report      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
154   signoff     +39.4     not read   15.0       not read      0      n/a         lmm_stepper_f60 closure and release
155   f60_vt      not read  not read   not read   not read      0      n/a         lmm_stepper_f60 closure and release
156   f60_vt      +35.0     0.0        13.2       not read      0      n/a         lmm_stepper_f60 closure and release
157   report      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
158   signoff     +39.6     not read   13.2       not read      0      n/a         lmm_stepper_f60 closure and release
159   f60_vt      +35.01    0.0        13.21      24 tracks     0      n/a         lmm_stepper_f60 closure and release
160   handoff     n/a       n/a        n/a        n/a           0      n/a         Hand-off of lmm_stepper_f60 after the integrator review
161   handoff     n/a       n/a        n/a        n/a           n/a    n/a         Hand-off of lmm_stepper_f60 after the integrator review
162   lef-reach   n/a       n/a        n/a        n/a           0      n/a         Hand-off of lmm_stepper_f60 after the integrator review
163   lef-reach   n/a       n/a        n/a        n/a           182    n/a         Hand-off of lmm_stepper_f60 after the integrator review
164   lef-reach   n/a       n/a        n/a        n/a           fail   n/a         Hand-off of lmm_stepper_f60 after the integrator review
165   lef-reach   n/a       n/a        n/a        n/a           311    n/a         Hand-off of lmm_stepper_f60 after the integrator review
166   sta         n/a       n/a        n/a        n/a           n/a    n/a         Hand-off of lmm_stepper_f60 after the integrator review
167   sta         n/a       n/a        n/a        n/a           n/a    n/a         Hand-off of lmm_stepper_f60 after the integrator review
168   handoff     n/a       n/a        n/a        n/a           n/a    n/a         Hand-off of lmm_stepper_f60 after the integrator review
169   handoff     n/a       n/a        n/a        n/a           n/a    n/a         Hand-off of lmm_stepper_f60 after the integrator review
170   report      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
171   handoff     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
172   signoff     +38.0     not read   11.9       24 tracks     0      11,249.9    lmm_stepper_f60 closure and release
173   checks      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
174   signoff     +38.0     not read   11.9       24 tracks     0      11,249.9    lmm_stepper_f60 closure and release
175   lef-reach   n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 closure and release
176   lef-lib     n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
177   sram-taps   n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
178   model       +35.0     not read   -1.2       n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
179   sinks       n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
180   arcs        n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
181   scan-inv    n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
182   rebuild     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
183   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 closure and release
184   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 closure and release
185   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 closure and release
186   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 closure and release
187   bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
188   signoff     n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
189   CI          n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 closure and release
190   power       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
191   bench       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
192   synth       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
193   cts         not read  not read   not read   6 tracks      n/a    not read    lmm_stepper_f60 power revision
194   cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 power revision
195   cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 power revision
196   cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 power revision
197   cts         not read  not read   not read   not run       n/a    not read    lmm_stepper_f60 power revision
198   final       +35.1     0.0        +13.8      4 tracks      0      not read    lmm_stepper_f60 power revision
199   final       not read  not read   not read   not read      0      not read    lmm_stepper_f60 power revision
200   final       +35.1     0.0        +13.8      4 tracks      0      11,314.5    lmm_stepper_f60 power revision
201   cts         failed    failed     failed     not run       n/a    n/a         lmm_stepper_f60 power revision
202   signoff     +40.1     n/a        +13.5      n/a           n/a    n/a         lmm_stepper_f60 power revision
203   power       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
204   views       n/a       n/a        n/a        n/a           n/a    n/a         Hand-off views of lmm_stepper_f60
205   signoff     +40.1     n/a        +13.5      n/a           0      11,314.5    lmm_stepper_f60 power revision
206   signoff     +40.1     n/a        +13.5      n/a           0      11,314.5    lmm_stepper_f60 power revision
207   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 power revision
208   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 power revision
209   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 power revision
210   drc         n/a       n/a        n/a        n/a           0      n/a         lmm_stepper_f60 power revision
211   signoff     +40.1     n/a        +13.5      n/a           0      11,314.5    lmm_stepper_f60 power revision
212   CI          n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
213   rebuild     n/a       n/a        n/a        n/a           n/a    n/a         Release starts and released parts for the power revision of lmm_stepper_f60
214   signoff     n/a       n/a        n/a        n/a           n/a    n/a         Release starts and released parts for the power revision of lmm_stepper_f60
215   rebuild     n/a       n/a        n/a        n/a           n/a    n/a         Release starts and released parts for the power revision of lmm_stepper_f60
216   bench       n/a       n/a        n/a        n/a           n/a    n/a         Release starts and released parts for the power revision of lmm_stepper_f60
217   signoff     n/a       n/a        n/a        n/a           n/a    n/a         Release starts and released parts for the power revision of lmm_stepper_f60
218   edges       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision: SRAM clock edges against accesses
219   slew        n/a       n/a        n/a        n/a           n/a    n/a         SRAM clock pins' rise slew at TT
220   review      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
221   checks      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
222   gate-time   n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
223   check-bad   n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
224   power       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
225   power       n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
226   CI          n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
227   review      n/a       n/a        n/a        n/a           n/a    n/a         lmm_stepper_f60 power revision
====  ==========  ========  =========  =========  ============  =====  ==========  =======================

Runs 1 and 2 had the first power grid, whose mesh did not reach the rails. The slacks of runs
10 and 13 are those after the tree's repair, on estimated wires. Run 10 routed with unrouted
nets left.

Runs 14 to 20 are extracted. The slacks of runs 15 to 20 are the flow's final report
(``6_finish.rpt``), setup at SS and hold at FF; those of run 14 are the hand-off corner runs'
on its final database in the functional mode (record "Hand-off views"), since the next run
overwrote its final report. Run 14's placement gave -9.0 ps and -20.8 ps before the tree. Area
is the flow's ``report_design_area`` at the last stage less the 7,022.4 um2 of the macros. Runs
15 and 16 were trials in work folders of their own (record "Routing overflow"). Run 17 was
the committed flow and run 18 the ECO on its routed database. Whole sign-off 1 failed on run 14
(record "First whole sign-off") and whole sign-off 2 passed on run 18 (record "Whole sign-off
of the first full pass"); the IR feed trials ran on run 14's layout (record "IR feed points").

Runs 19 and 20 take the outline sized for the scan flops, 293.76 x 146.88 um, and the chain
ends of commit ``22262d7``. Run 19 is the committed flow at that commit and run 20 the ECO on
its routed database, without HB delay cells (commit ``3c39bc9``), the layout that sign-off and
the hand-off take. Run 19's placement gave -46.3 ps and -1,099.5 ps before the tree, with 17.6
ps of hold at SS and 55.3% utilization over the L core. Before run 19, the placement of commit
``3c39bc9`` on the new outline failed the layout check on the ends of chains 1 and 7 and was
not routed; it has no run number (record "Outline and scan chain ends").

Run 21 is whole sign-off 3, ``make signoff`` from a clean checkout of commit ``22262d7`` on 8
threads for the flow and ``-j 4`` for the sign-off command. Its synthesis gave the same netlist
(sha256 ``5a5950e9df99``), and its flow and ECO the same final DEF as run 20 (sha256
``29fdba9d401e``), so its area and overflow are run 20's. Its slacks are the sign-off
command's, in both modes at SS, TT and FF with extracted parasitics: the worst setup slack in
the functional mode at SS and the worst hold slack at FF. The command reports no TNS. DRC is
the sign-off deck's count beyond a stock block's. The command ended::

    SIGNOFF PASS lmm_stepper: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The table gives its main figures.

=========================================  ==================================================
Figure                                     Value
=========================================  ==================================================
Setup WNS, func, SS, TT, FF                +26.8, +214.4, +285.3 ps
Hold WNS, func, SS, TT, FF                 +25.4, +18.1, +10.9 ps
Setup WNS, shift, SS                       +5,428.8 ps
Hold WNS, shift, FF                        +10.9 ps
Static IR drop, VDD and VSS                2.73% (19.1 mV) and 2.78% (19.4 mV), at most 3%
Power from the bench's activity            61.8 mW, 48.9 mW of it in the macros
Bench                                      1.0 cycle per update over the workload's steady state
Coverage, mutants                          lines and branches 100%, mutants 30 of 30 caught
Equivalence with the synthesized netlist   15,918 of 15,918 registers, 101 of 101 outputs
LVS, DRC                                   0 shorts, 0 of 68,567 nets open; 0 markers
Check time                                 3,615 s; whole ``make signoff`` 76 min 5 s
=========================================  ==================================================

The worst setup path in the functional mode at SS runs from
``u_update_corrector.gen_factor[1].operand[3]`` to its ``partial_low[26]``, and the worst hold
path at FF from ``u_update_corrector.x_out[16]`` to the SI pin of ``x_out[18]``. The static IR
drop and the power rest on the macros' typical-only views and are estimates. The IR drop was
fed at the points of the sign-off configuration, which lack one VSS bump of run 20's grid
(floorplan document, section 4.3). Check ``lock`` found nothing to compare in the clean
checkout and stood not applicable, where whole sign-off 2 passed it.

After the sign-off command, ``make signoff`` stopped at the layout reports: ``hold-cells``
failed on two hold buffers on the ``scan_en`` tree (record "Layout reports"), so the
utilization, the layout cross-check and the scan flush on the final stage did not run. The
design is therefore not signed off by run 21. The hold cell report of commit ``d9c6595``
passes on the same DEF; ``make signoff`` ran in one piece as run 22.

Run 22 is whole sign-off 4, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``c929ea6`` with an empty home folder. It built the same netlist and the same final DEF
as runs 20 and 21 (sha256 ``29fdba9d401e``), gave the same figures as run 21 and SIGNOFF PASS
with 27 checks passed, and then ran every own check of ``make signoff`` to the end: layout
reports (Vt mix, clock gating, clock tree at SS and FF, hold cells), utilization, the
four-state reset check and the scan flush, each PASS. The whole command took 66 min.

Runs 23 and 24 take the grid of commit ``1b3c94a``: M8 straps of 0.8 um every 5.4 um and via
stacks of two rows of cuts (record "Routing overflow"). Run 23 is the committed flow and run 24
the ECO on its routed database, in a work folder of its own. Sign-off's slack, electrical,
routing, grid, LVS and IR checks passed on run 24 (``--only``, 30 min): setup +33.7 ps at SS,
hold +10.5 ps at FF, IR drop 2.44% on VDD and 2.67% (18.7 mV) on VSS, wire length 369,141 um.
Run 23's placement gave -45.4 ps and -1,106.3 ps before the tree, with 17.8 ps of hold at SS
(``make report-place``).

Run 25 is whole sign-off 5, ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
commit ``1b3c94a`` with an empty home folder. It built the same final DEF as run 24 (sha256
``4e9f97e47ea5``), gave SIGNOFF PASS with 27 checks passed, setup +33.7 ps at SS, hold +10.5 ps
at FF, IR drop 2.44% and 2.67%, and every own check after it passed; the whole command took
70 min 10 s (record "Whole sign-off").

Runs 26 to 29 take the locked outline (record "Closure on the locked outline"): the floorplan
repair under the flow's cell set, the scan chains ordered along the clock tree's leaves after
the tree, hold repair at 15 ps before routing and an ECO that pads only the endpoints under its
margin. Run 26 ran with the repairs' setup margin at 0 ps, run 27 (commit ``7828b40``) at 30 ps;
neither ECO changed a cell, so each row gives the flow's final report on the ECO variant. Their
placements gave -9.8 ps and -9.8 ps, and +2.0 ps and 0.0 ps, before the tree. Runs 28 and 29 add
the Vt recovery stage (record "Vt recovery on the routed database") on run 27's layout, at 30 ps
(commit ``5f74707``) and 35 ps of setup margin; the flow and the ECO gave run 27's final DEF
(sha256 ``e421af7e30ac``) again. Their rows give the flow's final report on the vt variant. The
global route of runs 27 to 29 ends with 14 gcell edges over the derated capacity by one track
each, all with free tracks, on M6 over the state macros at the M8 strap rows; run 26 ended with
3. The detailed route of each has no marker.

Runs 30 and 31 are whole sign-offs of run 29's layout in the project's folder, with the lock:
run 30 with ``--record`` (SIGNOFF PASS, 28 checks passed), run 31 with ``--release`` (SIGNOFF
PASS, 29 checks passed, the record among them) on commit ``6b1083b``, release 1.0. Their slacks
are the sign-off command's: setup in the functional mode at SS, hold at FF (record "Whole
sign-off").

Run 32 is ``make signoff`` in a clean clone of commit ``6b1083b`` (record "Whole sign-off").

Runs 33 to 41 are the functional ECO of release 1.1 on release 1.0's final database (record
"Functional ECO of release 1.1"): the ``func_eco`` variant patches the logic, adds the spare
cells and repairs the touched paths, and the ``func_vt`` variant recovers the Vt of the new
cells; each row gives the flow's final report on ``func_vt``, whose area counts the 1,335
spare cells of runs 35 to 41 (140.1 um2). The incremental routes had no marker; the global
route's overflow was not read. Run 38 is ``make reference``, the same netlist through the whole
flow from scratch in a work folder of its own, at 54.1% outline check. Run 39, the whole
sign-off of run 37 with ``--record``, failed equiv, rtl, gatesim, power and ir on 3 registers
that the patch got wrong; its slacks are the sign-off's. Run 40 failed sign-off's equiv on 5
registers. Run 41 (commit ``a274414``) is the layout of release 1.1; run 42 is its whole
sign-off with ``--record`` in the project's folder (SIGNOFF PASS, 29 checks passed), and run 43
the same with ``--release`` on commit ``93fd601`` (SIGNOFF PASS, 30 checks passed, the record
among them); run 44 is ``make signoff`` from nothing in a clean clone of that commit (SIGNOFF PASS,
the same final DEF).

Run 45 is ``make metal-eco`` on commit ``edb4fe5``: the metal-only ECO of release 1.2 on release
1.1's final database (record "Metal-only ECO of release 1.2"): 17 spare gates and a spare flop,
40 nets routed anew, detailed route 0 violations, incremental global route without overflow,
80 s to GDS. Run 46 is ``signoff run signoff/lmm_stepper.toml --only
slack,electrical,frozen,equiv -j 4`` on run 45's layout: the four checks pass; setup +36.9 ps
at SS, hold +11.9 ps at FF; cells added, removed, resized and moved 0, nets rerouted 42.

Run 47 is the whole sign-off of run 45's layout with ``--record`` in the project's folder:
SIGNOFF PASS, 29 checks passed, 2,038 s (record "Metal-only ECO of release 1.2", section 10).

Run 48 is ``make metal-eco`` on commit ``b88ffe9``: the same change in three stages (patch,
route of the changed nets in a scratch session with every other net special, splice), so that
every other net keeps its wires: 18 spare gates and a spare flop, 41 nets routed anew, global
route overflow 0 on the changed nets alone, detailed route 0 violations, 41 net statements of the
final DEF differ from release 1.1's, 1 min 37 s to GDS. It replaces run 45's layout, in which the
router moved two held nets. Run 49 is ``signoff run signoff/lmm_stepper.toml --only
routing,drc,lvs,frozen,equiv,slack,electrical -j 4`` on run 48's layout: the seven checks pass;
setup +36.3 ps at SS, hold +11.9 ps at FF; cells added, removed, resized and moved 0, nets
rerouted 41 (record "Metal-only ECO of release 1.2").

Run 50 is the whole sign-off of run 48's layout with ``--record`` in the project's folder:
SIGNOFF PASS, 29 checks passed, 2,047 s; setup +36.3 ps at SS, hold +11.9 ps at FF, power
61.95 mW, IR 2.67% (record "Metal-only ECO of release 1.2", section 10).

Run 51 is the same command with ``--release`` on commit ``8ecbac8`` (tag ``v1.2``): SIGNOFF PASS,
30 checks passed, the record among them. Run 52 is ``make signoff`` from nothing in a clean clone
of that commit: the same final DEF as run 48 (sha256 ``ef0d3d9345fb``), SIGNOFF PASS, every own
check after it passed, 53 min 45 s (record "Metal-only ECO of release 1.2", section 11).


Run 53 is ``signoff run signoff/lmm_stepper.toml --only frozen -j 2`` on release 1.2's rebuilt
layout with M1 and V0 added to the frozen layers: FAIL on layer M1, 39 changes, each a new V1 via
(VIA12) whose bottom landing the check counts as wiring on M1; 10 of 11 items pass, 107 s. Run 54
is the same with V0 alone added: PASS, 10 of 10 items, 98 s (record "Speed grade
lmm_stepper_1067", section 9).

Run 55 is ``make route-1067 final-1067``: the grade's netlist (release 1.2's RTL synthesized at
937.5 ps, 55,368 cells) through the flow from scratch to the routed GDS, 2 min 13 s to route on 8
threads. Run 56 is ``signoff run signoff/lmm_stepper_1067.toml --only slack -D layout=g1067``
on it: PASS, setup +23.0 ps at SS, hold +8.0 ps at FF, 295 s. Run 57 is ``make vt-1067`` on it,
with the flow mode still timing setup from ``scan_en``: the repairs end at -14.7 ps in the flow
on ``scan_en`` paths alone. Run 58 is ``make release-1.2``: release 1.2 rebuilt from ``8ecbac8``
to its final DEF's digest (``ef0d3d9345fb``).

Run 59 is ``make vt-1067`` in a work folder of its own with setup from ``scan_en`` left to the
shift mode in the grade's flow mode: 3 min 53 s from the floorplan; +35.0 ps and +12.2 ps in the
flow after the Vt recovery. Run 60 is ``--only slack,electrical`` on it: setup +32.4 ps at SS,
hold +11.6 ps at FF. Run 61 is the same chain with the spare-cell stage: 4 min 18 s, 89 spare
flops on ungated leaves. Run 62 is ``--only lock,design,bench,size`` of the grade: the bench
passes 14 of 14 items at 937.5 ps, 1.0 cycles per update. Run 63 is the chain with the flow's
6.5 ps input margin (record "Flow against sign-off, lmm_stepper_1067"), and run 64 its
``--only slack,electrical``: setup +39.3 ps at SS where the flow reads +35.0 ps, hold +9.3 ps.

Runs 65 to 68 size the grade's grid (record "Speed grade lmm_stepper_1067", section 4): ``--only
power,ir`` on run 55's layout (VSS 3.02%, FAIL) and on the same netlist as run 67's (VSS 3.03%,
FAIL), then the flow with ``flow/pdn_1067.tcl`` and ``--only power,ir`` on it (VDD 1.59%, VSS
1.81% at 69.88 mW), and ``--only grid,routing`` on that layout (PASS). Run 69 is the set of flow
timing runs of the record "Flow against sign-off, lmm_stepper_1067", and run 70 the path classes
of the specification, section 10.2.

Run 71 is ``make vt-1067`` on commit ``e7ff5a1``: the grade's layout from scratch in the
project's work folder, 3 min 56 s on 8 threads; +35.0 ps at SS and +12.6 ps at FF in the flow;
SLVT 2.6%, LVT 12.0%, RVT 85.4% of 63,971 cells.

Run 72 is the whole sign-off of run 71's layout with ``--record``: SIGNOFF FAIL, 28 checks
passed, ``clocks`` failed on 87 spare-flop clock pins over the 60 ps slew limit at TT (spare
flops inserted after the route on far ungated leaves); its figures were not kept. Run 73 is
``make handoff-1067`` on run 71's layout. Run 74 is ``make vt-1067`` with the spare clusters
inserted before the tree, and run 75 its ``--only slack,clocks,electrical``: the three checks
pass, setup +39.4 ps, hold +12.9 ps. Run 76 adds the root buffer at the ``clk`` port (flow's mean
insertion at SS 374.9 ps against run 74's 461.0 ps). Run 77 is ``make vt-1067`` on commit
``83fcbc2`` in the project's work folder: the same final DEF as run 76 (sha256
``c8b43d52fd23``), 4 min 8 s (record "Speed grade lmm_stepper_1067").

Run 78 is the whole sign-off of run 77's layout with ``--record`` in the project's folder:
SIGNOFF PASS, 29 checks passed, 36 min; setup +39.2 ps at SS, hold +12.6 ps at FF, power
70.16 mW, IR 1.84% on the worse rail. Run 79 is ``make handoff-1067`` on run 77's layout, run 80
the flow's setup against run 78's on the final layout, and run 81 ``make checks-1067``, every own
check passed (record "Speed grade lmm_stepper_1067", sections 7 and 8).

Run 82 is ``signoff run signoff/lmm_stepper_1067.toml --release`` on commit ``6fa9106`` (tag
``v1.2-1067``): SIGNOFF PASS, 30 checks passed, the record among them. Run 83 is ``make
signoff-1067`` from nothing in a clean clone of that commit: the same final DEF as run 77, SIGNOFF
PASS, every own check passed, 58 min 19 s. Run 84 is ``--only slack,sdc``
of release 1.2 with this tree's constraints: PASS, release 1.2's figures (record "Speed grade
lmm_stepper_1067", section 10).

Runs 85 and 86 compare hold at FF between the flow and sign-off on run 77's layout, the grade's
final layout (record "Hold, flow against sign-off, lmm_stepper_1067"). Run 85 is ``signoff run
signoff/lmm_stepper_1067.toml --only slack --out build/signoff/hold_1067 -j 4``: PASS, setup
+39.2 ps at SS, hold +12.6 ps at FF, 5 min 39 s. Run 86 is the set of the flow's hold timing
runs of ``scripts/slack_compare.tcl`` on the same database with ``SLACK_CHECK=hold``; its row
gives the routed repair's view (run base_flowmode), +10.33 ps. The flow reads sign-off's 3,000
worst hold endpoints -6.0 to +2.7 ps from sign-off, and 13 ps of routed hold margin follows for
the derivative's flow.

Runs 90 to 108 are the long-tenor derivative ``lmm_stepper_f60``'s trial and first full pass in
its own work folder, ``build/flow_f60``, 8 threads (record "lmm_stepper_f60 first pass"). Run 90
is a shakedown of the derivative's flow on the RTL before its first commit, in a folder of its
own. Runs 91 and 92 take RTL ``dc70890`` (55,965 cells), runs 97 to 107 RTL ``8aa1390`` (55,991
cells). Run 91 is the trial placement and the outline by the sizing rule; runs 92, 97, 99 and 104
are ``make vt-f60``, run 104 on commit ``476b0e0`` the final layout. Runs 93, 101 and 106 are
``signoff run signoff/lmm_stepper_f60.toml --only power,ir`` (88.07, 88.40 and 88.24 mW; VSS, the
worse rail, 2.13%, 2.68% and 2.17%), runs 94, 100 and 105 ``--only slack,electrical`` (run 100
failed electrical), run 95 ``--early`` on run 92's placed DEF. Run 96 is ``make vt-1067`` after
the derivative's changes to the shared flow files: the grade's final DEF keeps ``c8b43d52fd23``.
Runs 98, 103 and 108 are tree-stage trials of the SRAM taps (run 108 in a work folder of its own), run 102 ``make eqcheck-f60`` (EQUIVALENT),
and run 107 the derivative's CI steps in a clean clone (331 s added). The slacks of the vt rows
are the flow's final report, setup at SS and hold at FF; the signoff rows' are the sign-off
command's. Area is the standard-cell area with taps, macros, fill and decap left out; overflow is
the count of gcell edges over the global router's derated capacity, each with free tracks.

Runs 120 and 121 are the derivative's whole sign-off on run 104's layout in the project's folder
(record "lmm_stepper_f60 first pass", section 5): run 120 on commit f3ca8ea, SIGNOFF FAIL on
``record`` alone (no row of the derivative in ``runs/signoff.csv``), 28 checks passed; run 121
with ``--record`` on commit 050a964, SIGNOFF PASS, 28 checks passed. Their overflow column is run
104's global route, and their area the sign-off's standard-cell area. Runs 122 and 123 are
``--only equiv,rtl`` of release 1.2's and the grade's rebuilt layouts against the RTL of commit
050a964, both passing; run 124 is ``make vt-1067`` in a new work folder on that commit, the
grade's final DEF ``c8b43d52fd23``; runs 125 and 126 are the grade's and the 937.5 MHz part's
bench items on that commit, 14 of 14 each. Run 127 is ``.ci/run`` in a clean clone of commit
6d9f724 with an empty home folder: 15 of 15 steps in 15 min 10 s.

Runs 110 and 111 compare hold at FF between the flow and sign-off on run 104's layout, the
derivative's final layout (record "Hold, flow against sign-off, lmm_stepper_1067", section 8).
Run 110 is ``signoff run signoff/lmm_stepper_f60.toml --only slack --out build/signoff/hold_f60
-j 4``: PASS, setup +40.5 ps at SS, hold +15.2 ps at FF, 5 min 48 s. Run 111 is the set of the
flow's hold timing runs of ``scripts/slack_compare.tcl`` on the same database with
``SLACK_CHECK=hold`` and the derivative's grade, part and macros; its row gives the routed
repair's view (run base_flowmode), +15.90 ps. The flow reads sign-off's 3,000 worst hold
endpoints -2.2 to +3.1 ps from sign-off, and the derivative's 13 ps and 18 ps of hold margin
stand.

Runs 112 and 113 are the project's own checks on run 104's final layout (DEF ``587960fbec10``), 4
threads (record "lmm_stepper_f60 first pass", section 3). Run 112 is ``make scan-flush-f60``: the
netlist of the final DEF, its 8 chains traced and held to the stitch report (``345b258c3df7``),
then shifted: 16,470 of 16,470 flops on the chains (87, six of 2,341 and 2,337 flops, each
inverting, no inverters, 40 to 267 buffers), 107 spare flops on none, 4,707 shifts at 100 MHz,
12 macros unchanged, PASS, 17.6 s. Run 113 is ``make xcheck-f60``: the design file's RTL and the
final netlist (``75f7cde83e1b``, ``scan_out`` left out), each PASS with 1,424 samples over 300
``apb_pclk`` cycles and no unknown output, 1.3 s. On the same benches the flush test of release
1.2's final DEF (``ef0d3d9345fb``, 4,565 shifts, 9 macros) and of the grade's (``c8b43d52fd23``,
4,553 shifts) and the reset check on both parts' synthesized netlists pass as before.

Runs 128 to 189 close the long-tenor derivative and release it (record "lmm_stepper_f60 closure
and release", which names the records of each part). Runs 128 to 129b answer the two surviving
mutants (record "lmm_stepper_f60 mutant survivors"); runs 130 and 131 are the bench items of the
three parts and the derivative's coverage and mutants after the window write's length and the
scan mode run joined the bench; run 132 is the first ``make handoff-f60``, on run 104's layout;
runs 133 to 144 are the loading channels' congestion trials and checks, judged at global route
(their overflow column is the global route's last count); runs 150 to 158 are the SRAM clock
advance's report and attempts, each in a work folder of its own; run 159 is ``make vt-f60`` on
commit 7894fdc in the project's folder, the released layout (final DEF ``e1935996fca5``); runs
160 to 169 answer the integrator's review of the hand-off on a copy of run 104's layout (record
"Hand-off of lmm_stepper_f60 after the integrator review"); run 170 is the layout reports and
run 173 the other own checks on run 159's layout; run 171 is ``make handoff-f60`` and ``make
views-f60`` on it; run 172 is the whole sign-off with ``--record`` and run 174 with
``--release``, both in the project's folder; run 175 is ``make lef-reach-f60`` on the committed
LEF; runs 176 to 181 read the hand-off notes' figures; run 182 rebuilds release 1.2 and the grade
from a clean clone of commit 1cbe706; runs 183 to 186 are sign-off's DRC with seeds 1 to 4; run
187 is both released parts' bench items; run 188 is ``make signoff-f60`` from a clean clone of
the release; run 189 is continuous integration. The slacks of the signoff rows are sign-off's,
setup at SS and hold at FF; their area is sign-off's standard-cell area.

Runs 190 to 227 make the power revision of ``lmm_stepper_f60`` and release it (record
"lmm_stepper_f60 power revision", which names the records of each part). Run 190 is sign-off's
power check on ``v1.2-f60``'s layout over the steady window; runs 191 and 192 are the bench and
the synthesis of the first gated RTL; runs 193 to 199 are the clock tree trials in
``build/flow_f60g``, judged at the tree stage and runs 198 and 199 on the final layout too; run 200
is ``make vt-f60`` in the project's folder (final DEF ``611b70f18438``); run 201 the tree stage's
count check on a bad input; runs 202 and 203 sign-off's slack, electrical, clock and frozen checks
and its power check on run 200's layout; run 204 the hand-off views and the notes' figures (204a
to 204o); run 205 the whole sign-off with ``--record`` and run 206 with ``--release``; runs 207 to
210 sign-off's DRC with seeds 1 to 4; run 211 ``make signoff-f60`` from a clean clone of the
release; run 212 continuous integration on commit ``2777546``; runs 213 to 217 the release start
and the released parts; run 218 the edges check and the scan-mode watch; run 219 the clock
report's slew check; run 220 the plan's review with its sign-off runs on the changed RTL; runs 221
to 223 the own checks on run 200's layout and their bad inputs; runs 224 and 225 the whole
workload's power of both layouts; run 226 continuous integration on commit ``9e8d3f7``; run 227 the
integrator's review of the hand-off. Runs 193 to 199 give the flow's final slack where they
reached the final stage and the tree stage's SRAM advance in the record; runs 193 and 194 had the
netlist with ``ICGx8DC_ASAP7_75t_R`` gates (56,040 cells, ``c1a8ddf52e11``), runs 195 and 196 the
one with ``ICGx2_ASAP7_75t_R`` gates and runs 197 to 200 the final one with ``ICGx2_ASAP7_75t_SL``
gates (56,708 cells each; the final ``f973c7dc7dca``).
