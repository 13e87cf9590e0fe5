lmm_stepper C model
===================

1. Design
---------

The C model in ``model/`` is the bit-exact reference of the lmm_stepper specification. It
holds every quantity as an ``int64_t`` integer scaled by the fraction bits of its format, computes
each narrowing point of section 3.3 in a function of its own, and runs a whole configuration in the
scheduler order of section 4.1. The case generator builds the bench's test cases from it. The model
is C11 and builds with ``gcc -O2``.

The files are listed below.

======================================  ===============================================================
File                                    Content
======================================  ===============================================================
``lmm_model.h``, ``lmm_model.c``        rounding, saturation, narrowing points, drift weight, run order
``lmm_dwu_table.h``                     drift-weight table ``T`` and ``D``, generated
``gen_dwu_table.py``                    table generator, also writes ``rtl/lmm_dwu_table.sv``
``lmm_profile.h``, ``lmm_profile.c``    seeded random numbers, realistic, extreme and point inputs
``lmm_gen.c``                           case generator
``test_model.c``                        unit, table, accuracy and scheduler checks
``Makefile``                            build, tests and generated files
======================================  ===============================================================

2. Arithmetic
-------------

``lmm_rne(v, s)`` divides by ``2^s`` with floor division and rounds the remainder to nearest, ties
to even. ``lmm_sat(v, W)`` clamps to ``W`` signed bits and counts each clamp at its lower or upper
bound. Every narrowing point passes its own counter pair, so a run reports how often each point
saturated.

The narrowing points map to the functions below. ``k`` runs over the ``K`` factors.

=====  ================================  ========================================================
Point  Function                          Operation
=====  ================================  ========================================================
N1     ``lmm_n1_weight_argument``        ``sat_24(x + t * 2^7)``
N2     ``lmm_n2_drift_weight``           ``sat_18(rne(T[j] * 2^15 + D[j] * f, 15))``
N3     ``lmm_n3_accumulate``             ``A_k + w * l_k``, exact
N4     ``lmm_n4_predictor_operand``      ``sat_24(rne(A_k + Z_k * 2^22, 16))``
N5     ``lmm_n5_predicted``              ``sat_24(rne(x * 2^16 + sum l_k * S_k - h * 2^16, 16))``
N6     ``lmm_n6_weight_argument``        ``sat_24(xp + t * 2^7)``
N7     ``lmm_n7_drift_weight``           as N2, on ``yc``
N8     ``lmm_n8_accumulate``             ``C_k + wc * l_k``, exact
N9     ``lmm_n9_corrector_operand``      ``sat_24(rne(A_k + C_k + Z_k * 2^23, 17))``
N10    ``lmm_n10_updated``               ``sat_24(rne(x * 2^16 + sum l_k * R_k - h * 2^16, 16))``
=====  ================================  ========================================================

N2 and N7 go through ``lmm_drift_weight``, which offsets the argument by ``2^23`` and takes the
segment ``j`` from bits ``[23:15]`` and the fraction ``f`` from bits ``[14:0]``. Their ``sat_18``
never acts, because the table stays within 0 to ``2^17 - 1``, and their counters stay at 0 in
every case.

``lmm_path_step`` performs one path step of one path. It clears ``A`` and ``C`` at ``i = n`` and
updates the forwards ``i = n .. N-1`` in place, in the order N1 to N10 for each forward. Each
forward's clamps are counted apart first and then added to the run's counters, so the model also
gives the SAT_POINTS bits of each forward's own update.

``lmm_sat_points`` turns a set of counters into the SAT_POINTS register of the interface
specification, section 3.1: bit 0 to 5 for N1, N4, N5, N6, N9 and N10, each set when its point
clamped at either bound. ``lmm_status_saturated`` gives STATUS bit 5 of a SAT_POINTS value.
``lmm_info`` gives INFO for a factor count, with REVISION ``0x12`` in bits ``[31:24]``
(``LMM_REVISION_MAJOR`` and ``LMM_REVISION_MINOR``).

3. Drift-weight table
---------------------

``gen_dwu_table.py`` computes ``T[0..512]`` and ``D[0..511]`` as section 3.4 states, in double
precision with ties to even, using the Python 3 standard library alone. It then evaluates every
entry again with 40-digit decimal arithmetic and stops unless both agree and each scaled value lies
at least ``1e-6`` from a rounding tie, so the table does not depend on the C library's ``exp``. The
closest entry is ``T[159]``, 0.0016 LSB from a tie. The largest slope is ``D[255] = D[256] = 2047``.

The RTL table ``rtl/lmm_dwu_table.sv`` holds ``T[0..511]`` and ``D`` as two constant arrays indexed
by ``segment``. ``T[512]`` is needed only for ``D[511]``. Both generated files state their
generator in their banner.

4. Run order
------------

``lmm_run`` takes ``N``, ``NUM_STEPS``, ``PATH_COUNT``, ``K``, ``X0``, the packed 128-bit rows and the
normals beats. It refuses the start (returns -1, no beat) unless ``1 <= N <= 40`` and
``1 <= NUM_STEPS <= N``. Slots 0 to ``min(32, PATH_COUNT) - 1`` take paths 0 upwards. Turns go round
the active slots in slot order, each turn takes the next normals beat and sends forwards ``n`` to
``N-1``, and a slot whose path has finished takes the next unstarted path at step 0. At step 0
``X0`` replaces the state. Each forward gives one output beat, passed to a callback with ``tdata``
in the layout of the interface specification, section 2.2, ``tlast`` on forward ``N-1`` and the
run's SAT_POINTS once that forward is updated: the points of this forward and of every forward
issued before it, and the SAT_POINTS bits of that forward's own update. ``PATH_COUNT`` times
``base_{NUM_STEPS}`` beats leave in all. The run's SAT_POINTS at its end is ``lmm_sat_points`` of
its counters, and the last beat's value.

``lmm_sat_pause_next`` gives the pause on saturation of the interface specification, section 3.2,
for a run with sat_pause set that starts or resumes at the first beat of a path step, ``from``. It
takes each beat's own SAT_POINTS bits and ``tlast``. Beat ``b`` issues in cycle ``b - from``, one
forward a cycle, as the block issues at full rate. Each clamped forward requests the pause in cycle
``b - from + c``, where ``c`` is the cycle of its earliest point in ``lmm_sat_point_cycle`` (4, 11,
14, 15, 22 and 25 for N1, N4, N5, N6, N9 and N10, as ``lmm_clamp_cycle`` gives it). The earliest
request ``T`` counts. The turn that holds beat ``from + T + 1`` is the last to issue, and the pause
falls at its end. The result names the clamped beat, its cycle and the stop, the beats issued
when issue stops. A run whose last turn has started by then, or that has no clamp left, completes
first, and the stop is the run's beat count. The model holds only where issue has no bubble from
``from`` to the stop, as at full rate with enough active slots, normals and credits. A bubble
makes the pause come earlier.

5. Case generator
-----------------

The generator writes one case folder in the format that the bench reads:

::

   lmm_gen --name NAME --forwards N --steps S --paths P --seed SEED
           --profile realistic|extreme|point --out DIR [--factors K]
           [--point 1|5|6|10 [--every 1]] [--sat-points MASK]

``K`` defaults to 3. The folder holds ``config.hex``, ``x0.hex``, ``rows.hex``, ``normals.hex``,
``expected.hex``, ``saturation.hex`` and ``pause_stops.hex``, each with a first comment line naming
the generator. ``saturation.hex`` has one line a beat, in beat order: SAT_POINTS once that beat's
forward is updated. A read returns that value once every forward up to this one has passed the
pipeline and none after it has issued. ``pause_stops.hex`` has one line a beat too. For the first
beat of a path step it holds the stop of ``lmm_sat_pause_next`` from that beat, and 0 for the other
beats. The generator prints the pauses of a run with sat_pause set that resumes at once after
each. ``tests/cases/cases.list`` holds one command line a case, and ``make -C model cases``
runs them all from the repository root.

The realistic profile has these inputs.

======================  ====================================================================
Input                   Value
======================  ====================================================================
time step               0.25 years, loadings scaled by ``sqrt(0.25)``
volatility              ``(0.06 + 0.10 tau) exp(-0.7 tau) + 0.15``, 0.15 to 0.23, ``tau = (i - n) / 4``
factor shapes           level 1, slope ``0.5 (2u - 1)``, curvature ``0.25 cos(2 pi u)``,
                        twist ``0.12 sin(3 pi u)`` (``K = 4`` only), ``u = tau / 10``,
                        normalized over the first ``K``
loadings                ``rne`` to 17 fraction bits, unused factors 0
half-variance ``h``     ``1/2 sum l_k^2`` from the quantized loadings, ``rne`` to 19 fraction bits
log-accrual ``t``       ``ln 0.25``, ``rne`` to 12 fraction bits (-5678)
initial curve           ``ln F_i``, ``F_i`` from a short rate of 3.0 to 3.5 % to a long rate of 4.5 to 5.0 %
normals                 splitmix64 and Box-Muller, ``rne`` to 12 fraction bits, clamped to the format
seed                    draws the two curve rates, then the normals in beat order
======================  ====================================================================

Every normals lane is filled, those at and above ``K`` too. The block ignores them, and the rows
hold 0 loadings there, so a case made for ``K = 3`` gives the same outputs at ``K = 4``.

The extreme profile uses the bounds of every input format: loadings -1 and ``1 - 2^-17``, normals
-8 and ``8 - 2^-12``, ``X0`` at or near +16 for the first three quarters of the forwards and at or
near -16 for the rest, ``t`` at either bound or anywhere, ``h`` small, at either bound or anywhere.
Each factor of a step is all at +1, all at -1, at random bounds or anywhere, and step 0 holds factor 0
at +1 and factor 1 at -1. The generator tries candidates from the seed until N1, N4, N5, N6, N9 and
N10 each reach both bounds, prints the counts and fails after 1,000 candidates. With
``--sat-points MASK`` it tries them until the run's SAT_POINTS equals ``MASK`` instead. N4 and N9 can
saturate only when ``|A|`` exceeds 24, which needs more than 24 forwards in one sweep, so an extreme
case needs ``N`` of 25 or more.

The point profile (``--point P``) makes one step in which only point P clamps, for P = 1, 5, 6 or
10, and the generator fails unless the run's SAT_POINTS holds that point's bit alone. ``N`` may be
as small as the point's leading rows: 2 for N5 and 1 for the others. The leading
rows put the point's bound inside the range of factor 0's normal, which is drawn for each path, so
some path steps clamp and others do not. The other rows carry no loading, no half-variance and no
accrual, and their forwards keep an ``X0`` drawn from -4 to 4. The leading rows are below, in real
units, with loadings of ``1 - 2^-17`` and factor 1's normal at -8.

=====  ====  ========================================================  ================
Point  Rows  Leading rows (``X0``, ``t``, ``h``, loadings)                 Factor 0 normal
=====  ====  ========================================================  ================
N1     all   ``X0`` 14.5 to 15.9, ``t`` 1, ``h`` 1, no loading             any
N5     2     row 0: 10, -3, 15.5, factors 0 and 1;                     7.5 to 8
             row 1: 8, -2, 1.75, factor 0
N6     1     11.5, 4, 0.5, factor 0                                    -2 to 3
N10    1     8.5, -8, 0.272, factor 0                                  6.8 to 7.1
=====  ====  ========================================================  ================

With ``--every 1`` every path step clamps at the point, and the generator fails unless each does.
The profile then draws ``X0`` from 15.1 to 15.9 for N1, and factor 0's normal from 7.8 to 8 for N5,
from 0.1 to 3 for N6 and from 7.0 to 7.1 for N10.

N5 alone and N10 alone rest on the corrector's weights. In the N10 case ``wc`` exceeds ``w`` (``y``
is 0.5, ``yc`` near 7.9), so ``x'`` lies 0.19 above ``xp``, and only ``x'`` reaches 16. In the N5 case
row 0 drives its ``xp`` to -3.5 through factor 1, so ``wc`` is near 0 and ``C`` falls 0.5 behind
``A``; row 1's ``xp`` reaches 16 while its ``x'`` stays 0.25 below.

The committed cases are listed below, with the counts from ``make -C model cases``.

============  ==  =====  =====  =========  ======  =======  ==========  ==================================
Case          N   Steps  Paths  Profile    Beats   Outputs  SAT_POINTS  Saturations
============  ==  =====  =====  =========  ======  =======  ==========  ==================================
workload      40  40     64     realistic  2,560   52,480   00          none
stalls        40  3      40     realistic  120     4,680    00          none
edge_one      1   1      5      realistic  5       5        00          none
edge_short    9   4      37     realistic  148     1,110    00          none
edge_few      40  2      3      realistic  6       237      00          none
saturation    40  8      6      extreme    48      1,752    3f          every bound of N1, N4, N5, N6,
                                                                        N9 and N10
pause         24  22     36     realistic  792     10,692   00          none
point_n1      6   1      12     point 1    12      72       01          N1 upper, 60
point_n5      4   1      20     point 5    20      80       04          N5 upper, 12
point_n6      4   1      20     point 6    20      80       08          N6 upper, 11
point_n10     4   1      20     point 10   20      80       20          N10 upper, 12
extreme_n9    32  1      3      extreme    3       96       3d          every point but N4
pause_n1      1   1      480    point 1    480     480      01          N1 upper, 480, every path step
pause_n10     1   1      400    point 10   400     400      20          N10 upper, 400, every path step
sparse_n10    1   1      118    point 10   118     118      20          N10 upper, 51
============  ==  =====  =====  =========  ======  =======  ==========  ==================================

The saturation case gives these counts, lower and upper, with candidate 0 of seed 6. Its beat 1
sets N5 and N10, beat 3 N1 and N6, and beat 24 N4 and N9. extreme_n9 (candidate 0 of seed 12,
SAT_POINTS ``0x3d`` asked for) gives N1 15/33, N5 0/87, N6 0/38, N9 16/8, N10 0/88 and no N4.

=====  =====  =====
Point  Lower  Upper
=====  =====  =====
N1     61     724
N4     114    244
N5     33     1315
N6     19     730
N9     136    293
N10    39     1304
=====  =====  =====

The generator gives these pauses on saturation for a run with sat_pause set from its start and
resumed at once after each pause. Every run ends with ``done``: sparse_n10 after a resume that
meets no further clamp, and the others with a pause request that completion overrides.

============  ======  =========================================================================
Case          Pauses  Stops, in beats issued
============  ======  =========================================================================
point_n1      11      6, 12 .. 66, one each path step
point_n5      3       24, 48, 68
point_n6      3       20, 40, 60
point_n10     2       36, 64
extreme_n9    2       32, 64, one each path step
saturation    47      40, 80, 120 .. , one each path step
pause_n1      79      6, 12 .. 474, every 6 beats, ``c + 2`` of N1
pause_n10     14      27, 54 .. 378, every 27 beats, ``c + 2`` of N10
sparse_n10    4       28, 59, 86, 113
============  ======  =========================================================================

6. Accuracy
-----------

``make -C model test`` gave the figures below. An LSB of ``g`` is ``2^-17`` and an LSB of the
log-forward is ``2^-19``.

========================================================  ================================  =======
Figure                                                    Measured                          Bound
========================================================  ================================  =======
largest ``|w - g(y)|``, all ``2^24`` arguments            5.07e-5 (6.64 LSB) at y = -1.469  7.1 LSB
mean ``w - g(y)``, y in [-5, -4]                          +0.37 LSB
largest ``|x' - x'_double|``, all 820 updates             12.51 LSB                         64 LSB
mean ``|x' - x'_double|``, all 820 updates                3.85 LSB
largest ``|x' - x'_double|``, last value of each forward  12.38 LSB                         64 LSB
mean ``|x' - x'_double|``, last value of each forward     4.12 LSB
========================================================  ================================  =======

The ``g`` bound is the interpolation error of section 3.4 (6.1 LSB) plus half an LSB each for the
table's and the weight's rounding. The path figures compare one realistic path (40 forwards, 40
steps, seed 1) with the same algorithm in double precision on the same quantized inputs. The error is
mostly the weight's systematic error at the workload's arguments (y near -4.5), which the drift sums
carry over the steps. The 64 LSB bound is ``2^-13`` in the log-forward, a relative error of
``1.2e-4`` in ``F``.

7. Tests and targets
--------------------

``test_model`` prints PASS or FAIL for each check and exits 1 if any fails. The checks are listed
below.

==========  ==============================================================================
Check       Content
==========  ==============================================================================
rne         29 fixed cases (ties, negatives, large values), 1,000,000 random values against ``rint``
sat         both bounds of 24 and 18 bits, one beyond each, and the counters
table       ``T`` against the formula, monotone, at most ``2^17 - 1``; ``D = T[j+1] - T[j]``, 0 to 2048
g           every 24-bit argument, error bound, monotone weight, no saturation
packing     row layout, normals lanes, output beat fields
schedule    turn order for 33 paths of 2 steps, ``PATH_COUNT = 0``, four refused starts
path        fixed point against double precision, section 6
range       the workload's configuration saturates nowhere
satpoints   the bit of each point and none for N2, N3, N7, N8; STATUS bit 5; each point profile
            sets its bit alone in some beats but not all; four workload paths give 00 and the
            saturation case's candidate 3f; the value after each beat only gains bits and ends
            at the run's
satpause    INFO ``0x12282004`` at ``K = 4``; the cycle of each point's pulse and the earliest of
            several; pauses of synthetic streams with turns of one and of four forwards, a clamp
            on a turn's last forward, a later forward with an earlier cycle, requests that
            completion overrides; a point case of ``N = 1`` whose every step clamps at N1 pauses
            every 6 beats
==========  ==============================================================================

The Makefile targets are listed below. ``BUILD`` defaults to ``../build/model``.

===================  ===========================================================================
Target               Action
===================  ===========================================================================
``all``              builds ``lmm_gen`` and ``test_model`` in ``BUILD``
``test``             runs ``test_model``
``table``            regenerates ``rtl/lmm_dwu_table.sv`` and ``model/lmm_dwu_table.h``
``cases``            regenerates every case of ``tests/cases/cases.list``
``check-generated``  regenerates the table and the cases and fails on any difference or new file
===================  ===========================================================================
