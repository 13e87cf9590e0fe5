// ---------------------------------------------------------------------------
// lmm_profile.c: seeded inputs for the model's test cases
// ---------------------------------------------------------------------------

#include "lmm_profile.h"

#include <math.h>
#include <stdlib.h>
#include <string.h>

#define PI 3.14159265358979323846

// Realistic profile: quarterly steps, a 3 to 5 % curve, humped volatility
#define TIME_STEP        0.25
#define CURVE_SHORT_MIN  0.030
#define CURVE_LONG_MIN   0.045
#define CURVE_SPREAD     0.005
#define CURVE_BEND       8.0
#define VOL_SHORT        0.06
#define VOL_SLOPE        0.10
#define VOL_DECAY        0.7
#define VOL_FLOOR        0.15
#define SHAPE_SPAN_YEARS 10.0

// Extreme profile: share of the forwards whose initial value is near +16
#define EXTREME_HIGH_SHARE 0.75

// ---------------------------------------------------------------------------
// Random numbers
// ---------------------------------------------------------------------------

void lmm_random_seed(lmm_random_t *random, uint64_t seed)
{
    random->state     = seed;
    random->has_spare = 0;
    random->spare     = 0.0;
}

// splitmix64
uint64_t lmm_random_next(lmm_random_t *random)
{
    random->state += 0x9E3779B97F4A7C15ull;
    uint64_t z = random->state;
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

// uniform in (0, 1), never 0
double lmm_random_uniform(lmm_random_t *random)
{
    return ((double)(lmm_random_next(random) >> 11) + 0.5) * 0x1p-53;
}

// standard normal by Box-Muller, both values of a pair used
double lmm_random_gaussian(lmm_random_t *random)
{
    if (random->has_spare) {
        random->has_spare = 0;
        return random->spare;
    }

    double radius = sqrt(-2.0 * log(lmm_random_uniform(random)));
    double angle  = 2.0 * PI * lmm_random_uniform(random);
    random->spare     = radius * sin(angle);
    random->has_spare = 1;
    return radius * cos(angle);
}

int64_t lmm_random_range(lmm_random_t *random, int64_t minimum, int64_t maximum)
{
    uint64_t span = (uint64_t)(maximum - minimum) + 1;
    return minimum + (int64_t)(lmm_random_next(random) % span);
}

// rne to the given fraction bits, then clamp to the width
int64_t lmm_quantize(double value, int fraction, int width)
{
    double  scaled  = rint(ldexp(value, fraction));
    double  limit   = ldexp(1.0, width - 1);
    int64_t integer;

    if (scaled >= limit)
        integer = (int64_t)limit - 1;
    else if (scaled < -limit)
        integer = -(int64_t)limit;
    else
        integer = (int64_t)scaled;
    return integer;
}

// ---------------------------------------------------------------------------
// Common
// ---------------------------------------------------------------------------

static int case_open(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors)
{
    memset(run, 0, sizeof(*run));
    if (forwards < 1 || forwards > LMM_FORWARDS_CAPACITY || steps < 1 || steps > forwards)
        return -1;
    if (factors < 1 || factors > LMM_MAX_FACTORS || paths > LMM_CASE_MAX_PATHS)
        return -1;

    run->config.forwards = forwards;
    run->config.steps    = steps;
    run->config.paths    = paths;
    run->config.factors  = factors;
    run->config.max_forwards = forwards > LMM_MAX_FORWARDS ? LMM_F60_MAX_FORWARDS : LMM_MAX_FORWARDS;
    run->row_count       = lmm_row_base(forwards, steps);
    run->beat_count      = (int64_t)paths * steps;

    run->normals = calloc((size_t)run->beat_count + 1, sizeof(uint64_t));
    if (!run->normals)
        return -1;
    run->config.rows    = run->rows;
    run->config.normals = run->normals;
    return 0;
}

// half-variance h = 1/2 sum_k l_k^2, rne from 35 to 19 fraction bits
static int64_t half_variance(const int64_t *loading)
{
    int64_t squares = 0;

    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        squares += loading[k] * loading[k];
    return lmm_sat(lmm_rne(squares, 16), LMM_LFWD_WIDTH, 0, 0);
}

static uint64_t pack_normals(const int64_t *normal)
{
    uint64_t beat = 0;

    for (int k = 0; k < LMM_MAX_FACTORS; k++) {
        uint64_t lane = (uint64_t)normal[k] & 0xFFFFu;
        beat |= lane << (LMM_NORMAL_WIDTH * k);
    }
    return beat;
}

// ---------------------------------------------------------------------------
// Realistic profile
// ---------------------------------------------------------------------------

// humped volatility of a forward tau years from fixing
static double volatility(double tau)
{
    return (VOL_SHORT + VOL_SLOPE * tau) * exp(-VOL_DECAY * tau) + VOL_FLOOR;
}

// level, slope, curvature and twist shapes, normalized over the first K
static void factor_shape(double tau, int factors, double *shape)
{
    double span = tau / SHAPE_SPAN_YEARS;
    double norm = 0.0;

    shape[0] = 1.0;
    shape[1] = 0.5 * (2.0 * span - 1.0);
    shape[2] = 0.25 * cos(2.0 * PI * span);
    shape[3] = 0.12 * sin(3.0 * PI * span);

    for (int k = 0; k < factors; k++)
        norm += shape[k] * shape[k];
    norm = sqrt(norm);
    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        shape[k] = k < factors ? shape[k] / norm : 0.0;
}

int lmm_case_realistic(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, uint64_t seed)
{
    lmm_random_t random;

    if (case_open(run, forwards, steps, paths, factors))
        return -1;
    lmm_random_seed(&random, seed);

    // initial curve, 3 to 5 %
    double short_rate = CURVE_SHORT_MIN + CURVE_SPREAD * lmm_random_uniform(&random);
    double long_rate  = CURVE_LONG_MIN + CURVE_SPREAD * lmm_random_uniform(&random);
    for (int i = 0; i < forwards; i++) {
        double rate = short_rate + (long_rate - short_rate) * (1.0 - exp(-i / CURVE_BEND));
        run->config.x0[i] = lmm_quantize(log(rate), LMM_LFWD_FRACTION, LMM_LFWD_WIDTH);
    }

    // loading rows of (n, i), scaled by the square root of the time step
    int64_t accrual = lmm_quantize(log(TIME_STEP), LMM_ACCRUAL_FRACTION, LMM_ACCRUAL_WIDTH);
    for (int n = 0; n < steps; n++) {
        for (int i = n; i < forwards; i++) {
            lmm_row_fields_t fields;
            double           shape[LMM_MAX_FACTORS];
            double           tau = (i - n) * TIME_STEP;

            factor_shape(tau, factors, shape);
            for (int k = 0; k < LMM_MAX_FACTORS; k++) {
                double loading = volatility(tau) * sqrt(TIME_STEP) * shape[k];
                fields.loading[k] = lmm_quantize(loading, LMM_LOADING_FRACTION, LMM_LOADING_WIDTH);
            }
            fields.half_variance = half_variance(fields.loading);
            fields.accrual       = accrual;
            run->rows[lmm_row_base(forwards, n) + i - n] = lmm_row_pack(&fields);
        }
    }

    // normals, every lane filled; lanes at and above K are ignored by the block
    for (int64_t beat = 0; beat < run->beat_count; beat++) {
        int64_t normal[LMM_MAX_FACTORS];
        for (int k = 0; k < LMM_MAX_FACTORS; k++)
            normal[k] = lmm_quantize(lmm_random_gaussian(&random), LMM_NORMAL_FRACTION, LMM_NORMAL_WIDTH);
        run->normals[beat] = pack_normals(normal);
    }
    return 0;
}

// ---------------------------------------------------------------------------
// Extreme profile
// ---------------------------------------------------------------------------

// one of the two bounds of a signed width, or any value in it
static int64_t extreme_value(lmm_random_t *random, int width, int choice)
{
    int64_t minimum = -((int64_t)1 << (width - 1));
    int64_t maximum = ((int64_t)1 << (width - 1)) - 1;

    if (choice == 0)
        return maximum;
    if (choice == 1)
        return minimum;
    return lmm_random_range(random, minimum, maximum);
}

int lmm_case_extreme(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, uint64_t seed)
{
    lmm_random_t random;
    int64_t      near = (int64_t)1 << 16;

    if (case_open(run, forwards, steps, paths, factors))
        return -1;
    lmm_random_seed(&random, seed);

    // initial curve at or near +16 first, then at or near -16
    int64_t top    = ((int64_t)1 << (LMM_LFWD_WIDTH - 1)) - 1;
    int64_t bottom = -((int64_t)1 << (LMM_LFWD_WIDTH - 1));
    for (int i = 0; i < forwards; i++) {
        int     high   = i < (int)ceil(EXTREME_HIGH_SHARE * forwards);
        int64_t offset = lmm_random_range(&random, 0, 3) == 0 ? 0 : lmm_random_range(&random, 0, near);
        run->config.x0[i] = high ? top - offset : bottom + offset;
    }

    // rows: each factor of a step is all at +1, all at -1, bounds at random, or any value.
    // Step 0 holds factor 0 at +1 and factor 1 at -1, so the sums reach both operand bounds.
    for (int n = 0; n < steps; n++) {
        int mode[LMM_MAX_FACTORS];
        for (int k = 0; k < LMM_MAX_FACTORS; k++)
            mode[k] = (int)lmm_random_range(&random, 0, 3);
        if (n == 0) {
            mode[0] = 0;
            mode[1] = 1;
        }

        for (int i = n; i < forwards; i++) {
            lmm_row_fields_t fields;

            for (int k = 0; k < LMM_MAX_FACTORS; k++) {
                int choice = mode[k] == 2 ? (int)lmm_random_range(&random, 0, 1) : mode[k];
                fields.loading[k] = k < factors ? extreme_value(&random, LMM_LOADING_WIDTH, choice) : 0;
            }

            int spread = (int)lmm_random_range(&random, 0, 5);
            if (spread < 3)
                fields.half_variance = lmm_random_range(&random, -((int64_t)1 << LMM_LFWD_FRACTION),
                                                        (int64_t)1 << LMM_LFWD_FRACTION);
            else
                fields.half_variance = extreme_value(&random, LMM_LFWD_WIDTH, spread - 3);

            fields.accrual = extreme_value(&random, LMM_ACCRUAL_WIDTH, (int)lmm_random_range(&random, 0, 2));
            run->rows[lmm_row_base(forwards, n) + i - n] = lmm_row_pack(&fields);
        }
    }

    // normals at their bounds or anywhere in range
    for (int64_t beat = 0; beat < run->beat_count; beat++) {
        int64_t normal[LMM_MAX_FACTORS];
        for (int k = 0; k < LMM_MAX_FACTORS; k++)
            normal[k] = extreme_value(&random, LMM_NORMAL_WIDTH, (int)lmm_random_range(&random, 0, 2));
        run->normals[beat] = pack_normals(normal);
    }
    return 0;
}

// ---------------------------------------------------------------------------
// Point profile
// ---------------------------------------------------------------------------

// Values in real units, quantized to their formats
typedef struct {
    double x;
    double accrual;
    double half_variance;
    double loading[LMM_MAX_FACTORS];
} point_row_t;

static lmm_row_t point_row_pack(const point_row_t *row)
{
    lmm_row_fields_t fields;

    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        fields.loading[k] = lmm_quantize(row->loading[k], LMM_LOADING_FRACTION, LMM_LOADING_WIDTH);
    fields.half_variance = lmm_quantize(row->half_variance, LMM_LFWD_FRACTION, LMM_LFWD_WIDTH);
    fields.accrual       = lmm_quantize(row->accrual, LMM_ACCRUAL_FRACTION, LMM_ACCRUAL_WIDTH);
    return lmm_row_pack(&fields);
}

// One step in which only the given point can clamp. The leading rows are
// set up so that the point's bound lies inside the range of the drawn
// normals, so some path steps clamp and others do not. The other rows carry
// no loading, no half-variance and no accrual: their forwards keep X0, drawn
// well inside the range, and clamp nowhere. With loadings of 1 and weights
// near 1 in the leading rows (real units):
//   N1:  x + t reaches 16 for X0 above 15, and x - h + t stays below 16.
//   N6:  y = 15.5, xp = 12 + Z0, so yc = xp + 4 reaches 16 for Z0 above 0.
//   N10: y = 0.5 (w 0.62), yc near 7.9 (wc near 1), so x' exceeds xp by
//        (wc - w) / 2 = 0.19 and only x' reaches 16, for Z0 above 6.96.
//   N5:  row 0 drives its xp to -3.5 with factor 1, so wc is near 0 and C
//        falls 0.5 behind A; row 1's xp reaches 16 for Z0 above 7.75, and
//        its x' stays 0.25 below.
// With every set, X0 (N1) or factor 0's normal (the others) is drawn above
// the point's bound alone.
int lmm_case_point(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, int point,
                   int every, uint64_t seed)
{
    lmm_random_t random;
    point_row_t  lead[2];
    int          leading;
    double       normal_low;
    double       normal_high;
    double       x_low  = 14.5;
    double       x_span = 1.4;
    double       loading_max = 1.0;

    memset(lead, 0, sizeof(lead));
    switch (point) {
    case 1:
        leading     = 0;
        normal_low  = -8.0;
        normal_high = 8.0;
        if (every) {
            x_low  = 15.1;
            x_span = 0.8;
        }
        break;
    case 6:
        leading = 1;
        lead[0] = (point_row_t){11.5, 4.0, 0.5, {loading_max, 0.0, 0.0, 0.0}};
        normal_low  = every ? 0.1 : -2.0;
        normal_high = 3.0;
        break;
    case 10:
        leading = 1;
        lead[0] = (point_row_t){8.5, -8.0, 0.272, {loading_max, 0.0, 0.0, 0.0}};
        normal_low  = every ? 7.0 : 6.8;
        normal_high = 7.1;
        break;
    case 5:
        leading = 2;
        lead[0] = (point_row_t){10.0, -3.0, 15.5, {loading_max, loading_max, 0.0, 0.0}};
        lead[1] = (point_row_t){8.0, -2.0, 1.75, {loading_max, 0.0, 0.0, 0.0}};
        normal_low  = every ? 7.8 : 7.5;
        normal_high = 8.0;
        break;
    default:
        return -1;
    }

    if (steps != 1 || forwards < leading || factors < 2)
        return -1;
    if (case_open(run, forwards, steps, paths, factors))
        return -1;
    lmm_random_seed(&random, seed);

    // initial curve and rows of the one step
    for (int i = 0; i < forwards; i++) {
        point_row_t row = {0.0, 0.0, 0.0, {0.0, 0.0, 0.0, 0.0}};

        if (point == 1) {
            // N1 clamps for X0 above 15: x' = X0 - 1, and yc = X0 stays below 16
            row.x             = x_low + x_span * lmm_random_uniform(&random);
            row.accrual       = 1.0;
            row.half_variance = 1.0;
        } else if (i < leading) {
            row = lead[i];
        } else {
            row.x = -4.0 + 8.0 * lmm_random_uniform(&random);
        }
        run->config.x0[i] = lmm_quantize(row.x, LMM_LFWD_FRACTION, LMM_LFWD_WIDTH);
        run->rows[i]      = point_row_pack(&row);
    }

    // normals: factor 0 drawn across the point's bound, factor 1 at -8, others 0
    for (int64_t beat = 0; beat < run->beat_count; beat++) {
        int64_t normal[LMM_MAX_FACTORS] = {0, 0, 0, 0};
        double  factor_0 = normal_low + (normal_high - normal_low) * lmm_random_uniform(&random);

        normal[0] = lmm_quantize(factor_0, LMM_NORMAL_FRACTION, LMM_NORMAL_WIDTH);
        normal[1] = lmm_quantize(-8.0, LMM_NORMAL_FRACTION, LMM_NORMAL_WIDTH);
        run->normals[beat] = pack_normals(normal);
    }
    return 0;
}

void lmm_case_free(lmm_case_t *run)
{
    free(run->normals);
    run->normals = 0;
}
