// ---------------------------------------------------------------------------
// test_model.c: unit, table, accuracy and scheduler checks of the model
// ---------------------------------------------------------------------------

#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "lmm_dwu_table.h"
#include "lmm_model.h"
#include "lmm_profile.h"

// Bounds of the accuracy checks.
// g: the specification's interpolation bound of 6.1 LSB, plus 0.5 LSB for the table's rounding
// and 0.5 LSB for the weight's.
#define WEIGHT_ERROR_BOUND_LSB 7.1
// Path: 2^-13 in the log-forward after 40 steps, a relative error of 1.2e-4 in F.
#define PATH_ERROR_BOUND_LSB   64.0
#define RANDOM_RNE_VALUES      1000000
#define WORKLOAD_ARGUMENT_LOW  (-5 * ((int64_t)1 << LMM_LFWD_FRACTION))
#define WORKLOAD_ARGUMENT_HIGH (-4 * ((int64_t)1 << LMM_LFWD_FRACTION))
#define PATH_SEED              1
#define WORKLOAD_PATHS         64

static int failures;

static void report(const char *check, int failed, const char *figures)
{
    printf("%-10s %s  %s\n", check, failed ? "FAIL" : "PASS", figures);
    if (failed)
        failures += 1;
}

// g(y) = e^y / (1 + e^y) in double precision
static double drift_weight_double(double argument)
{
    double growth = exp(argument);
    return growth / (1.0 + growth);
}

// ---------------------------------------------------------------------------
// rne and sat
// ---------------------------------------------------------------------------

typedef struct {
    int64_t value;
    int     shift;
    int64_t expected;
} rne_case_t;

static void check_rne(void)
{
    static const rne_case_t cases[] = {
        {0, 1, 0},   {1, 1, 0},   {2, 1, 1},   {3, 1, 2},   {5, 1, 2},   {7, 1, 4},
        {-1, 1, 0},  {-2, 1, -1}, {-3, 1, -2}, {-5, 1, -2}, {-7, 1, -4},
        {5, 2, 1},   {6, 2, 2},   {7, 2, 2},   {10, 2, 2},  {14, 2, 4},  {9, 2, 2},
        {-5, 2, -1}, {-6, 2, -2}, {-7, 2, -2}, {-10, 2, -2}, {-14, 2, -4}, {-9, 2, -2},
        {-7, 0, -7}, {7, 0, 7},
        {((int64_t)1 << 62) + ((int64_t)1 << 15), 16, (int64_t)1 << 46},
        {((int64_t)1 << 62) + 3 * ((int64_t)1 << 15), 16, ((int64_t)1 << 46) + 2},
        {-((int64_t)1 << 62) - ((int64_t)1 << 15), 16, -((int64_t)1 << 46)},
        {-((int64_t)1 << 62) - 3 * ((int64_t)1 << 15), 16, -((int64_t)1 << 46) - 2},
    };
    int  count  = (int)(sizeof(cases) / sizeof(cases[0]));
    int  wrong  = 0;
    char figures[160];

    for (int c = 0; c < count; c++) {
        int64_t result = lmm_rne(cases[c].value, cases[c].shift);
        if (result != cases[c].expected) {
            printf("  rne(%lld, %d) = %lld, expected %lld\n", (long long)cases[c].value, cases[c].shift,
                   (long long)result, (long long)cases[c].expected);
            wrong += 1;
        }
    }

    // rint rounds half to even, and v / 2^s is exact in double for |v| < 2^52
    lmm_random_t random;
    lmm_random_seed(&random, 0x726E65);
    for (int r = 0; r < RANDOM_RNE_VALUES; r++) {
        int64_t value  = lmm_random_range(&random, -((int64_t)1 << 52), (int64_t)1 << 52);
        int     shift  = (int)lmm_random_range(&random, 1, 30);
        int64_t result = lmm_rne(value, shift);
        if ((double)result != rint(ldexp((double)value, -shift)))
            wrong += 1;
    }

    snprintf(figures, sizeof(figures), "%d fixed cases, %d random values against rint, %d wrong", count,
             RANDOM_RNE_VALUES, wrong);
    report("rne", wrong != 0, figures);
}

typedef struct {
    int64_t  value;
    int      width;
    int64_t  expected;
    uint64_t lower;
    uint64_t upper;
} sat_case_t;

static void check_sat(void)
{
    static const sat_case_t cases[] = {
        {8388607, 24, 8388607, 0, 0},   {8388608, 24, 8388607, 0, 1},  {-8388608, 24, -8388608, 0, 0},
        {-8388609, 24, -8388608, 1, 0}, {0, 24, 0, 0, 0},              {-1, 24, -1, 0, 0},
        {131071, 18, 131071, 0, 0},     {131072, 18, 131071, 0, 1},    {-131072, 18, -131072, 0, 0},
        {-131073, 18, -131072, 1, 0},   {(int64_t)1 << 50, 24, 8388607, 0, 1},
        {-((int64_t)1 << 50), 24, -8388608, 1, 0},
    };
    int  count = (int)(sizeof(cases) / sizeof(cases[0]));
    int  wrong = 0;
    char figures[160];

    for (int c = 0; c < count; c++) {
        uint64_t lower  = 0;
        uint64_t upper  = 0;
        int64_t  result = lmm_sat(cases[c].value, cases[c].width, &lower, &upper);
        if (result != cases[c].expected || lower != cases[c].lower || upper != cases[c].upper) {
            printf("  sat_%d(%lld) = %lld, counts %llu/%llu\n", cases[c].width, (long long)cases[c].value,
                   (long long)result, (unsigned long long)lower, (unsigned long long)upper);
            wrong += 1;
        }
    }

    snprintf(figures, sizeof(figures), "%d cases at and beyond the bounds, %d wrong", count, wrong);
    report("sat", wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// Drift-weight table and accuracy of g
// ---------------------------------------------------------------------------

static void check_table(void)
{
    int64_t maximum = ((int64_t)1 << LMM_WEIGHT_FRACTION) - 1;
    int     wrong   = 0;
    int     largest = 0;
    char    figures[160];

    for (int m = 0; m <= LMM_DWU_SEGMENTS; m++) {
        double  scaled   = ldexp(drift_weight_double(-16.0 + m / 16.0), LMM_WEIGHT_FRACTION);
        int64_t expected = (int64_t)rint(scaled);
        if (expected > maximum)
            expected = maximum;

        int bad = lmm_dwu_base[m] != expected || lmm_dwu_base[m] < 0 || lmm_dwu_base[m] > maximum;
        if (m > 0 && lmm_dwu_base[m] < lmm_dwu_base[m - 1])
            bad = 1;
        if (bad) {
            printf("  T[%d] = %d, expected %lld\n", m, lmm_dwu_base[m], (long long)expected);
            wrong += 1;
        }
    }

    for (int j = 0; j < LMM_DWU_SEGMENTS; j++) {
        int slope = lmm_dwu_slope[j];
        if (slope != lmm_dwu_base[j + 1] - lmm_dwu_base[j] || slope < 0 || slope > 2048) {
            printf("  D[%d] = %d\n", j, slope);
            wrong += 1;
        }
        if (slope > largest)
            largest = slope;
    }

    snprintf(figures, sizeof(figures), "T monotone, T <= 2^17-1, D = T[j+1]-T[j] <= 2048 (largest %d), %d wrong",
             largest, wrong);
    report("table", wrong != 0, figures);
}

// every 24-bit argument: |w - g(y)|, and w monotone in y
static void check_weight_accuracy(void)
{
    lmm_saturation_t saturation;
    int64_t          count          = (int64_t)1 << LMM_LFWD_WIDTH;
    int64_t          previous       = -1;
    int64_t          worst_y        = 0;
    double           worst          = 0.0;
    double           workload_bias  = 0.0;
    double           workload_count = 0.0;
    int              wrong          = 0;
    char             figures[300];

    memset(&saturation, 0, sizeof(saturation));
    for (int64_t u = 0; u < count; u++) {
        int64_t argument = u - (count >> 1);
        int64_t weight   = lmm_drift_weight(argument, &saturation, 2);
        double  exact    = drift_weight_double(ldexp((double)argument, -LMM_LFWD_FRACTION));
        double  signed_error = ldexp((double)weight, -LMM_WEIGHT_FRACTION) - exact;
        double  error        = fabs(signed_error);

        // signed error over the workload's arguments, y in [-5, -4]
        if (argument >= WORKLOAD_ARGUMENT_LOW && argument <= WORKLOAD_ARGUMENT_HIGH) {
            workload_bias  += signed_error;
            workload_count += 1;
        }

        if (error > worst) {
            worst   = error;
            worst_y = argument;
        }
        if (weight < previous)
            wrong += 1;
        previous = weight;
    }
    if (saturation.lower[2] || saturation.upper[2])
        wrong += 1;

    double worst_lsb = ldexp(worst, LMM_WEIGHT_FRACTION);
    double bias_lsb  = ldexp(workload_bias / workload_count, LMM_WEIGHT_FRACTION);
    snprintf(figures, sizeof(figures),
             "largest |w - g(y)| over 2^24 arguments %.3e = %.3f LSB at y = %.6f (bound %.1f LSB); "
             "mean w - g(y) over y in [-5, -4] %+.3f LSB; %d not monotone or saturated",
             worst, worst_lsb, ldexp((double)worst_y, -LMM_LFWD_FRACTION), WEIGHT_ERROR_BOUND_LSB, bias_lsb,
             wrong);
    report("g", worst_lsb > WEIGHT_ERROR_BOUND_LSB || wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// Row, normals and beat packing
// ---------------------------------------------------------------------------

static void check_packing(void)
{
    lmm_row_fields_t fields = {{-131072, 131071, -1, 77}, -8388608, 32767};
    lmm_row_fields_t back;
    int              wrong = 0;
    char             figures[160];

    // row layout: l_k at [18k+17:18k], h at [95:72], t at [111:96], [127:112] zero
    lmm_row_t row = lmm_row_pack(&fields);
    lmm_row_unpack(row, &back);
    if (memcmp(&fields, &back, sizeof(fields)))
        wrong += 1;
    if ((row.high >> 48) != 0)
        wrong += 1;
    if ((row.low & 0x3FFFFull) != 0x20000ull || ((row.high >> 8) & 0xFFFFFFull) != 0x800000ull)
        wrong += 1;
    if (((row.high >> 32) & 0xFFFFull) != 0x7FFFull)
        wrong += 1;

    // normals: factor k in tdata[16k+15:16k]
    uint64_t beat = 0x8000FFFF7FFF0001ull;
    if (lmm_beat_normal(beat, 0) != 1 || lmm_beat_normal(beat, 1) != 32767)
        wrong += 1;
    if (lmm_beat_normal(beat, 2) != -1 || lmm_beat_normal(beat, 3) != -32768)
        wrong += 1;

    // output beat: x' [23:0], i [29:24], n [35:30], path [63:36]
    uint64_t tdata = lmm_beat_tdata(-1, 39, 38, 0x0FFFFFFF);
    if (tdata != (0xFFFFFFull | (39ull << 24) | (38ull << 30) | (0x0FFFFFFFull << 36)))
        wrong += 1;

    snprintf(figures, sizeof(figures), "row layout, normals lanes and output beat fields, %d wrong", wrong);
    report("packing", wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// Scheduler order
// ---------------------------------------------------------------------------

#define RECORD_LIMIT 4096

typedef struct {
    int      count;
    uint64_t tdata[RECORD_LIMIT];
    int      tlast[RECORD_LIMIT];
    unsigned sat_points[RECORD_LIMIT];
    unsigned forward_points[RECORD_LIMIT];
} record_t;

static void record_beat(void *context, uint64_t tdata, int tlast, unsigned sat_points, unsigned forward_points)
{
    record_t *record = context;

    if (record->count < RECORD_LIMIT) {
        record->tdata[record->count]          = tdata;
        record->tlast[record->count]          = tlast;
        record->sat_points[record->count]     = sat_points;
        record->forward_points[record->count] = forward_points;
    }
    record->count += 1;
}

static int field(uint64_t tdata, int shift, int width)
{
    return (int)((tdata >> shift) & ((1ull << width) - 1));
}

// expected turn t of N = 3, NUM_STEPS = 2, PATH_COUNT = 33:
// paths 0 .. 31 at step 0, then at step 1, then path 32 (slot 0) at steps 0 and 1
static void expected_turn(int turn, int *path, int *step)
{
    if (turn < 64) {
        *path = turn % 32;
        *step = turn / 32;
        return;
    }
    *path = 32;
    *step = turn - 64;
}

static void check_schedule(void)
{
    static record_t record;
    static uint64_t normals[66];
    static lmm_row_t rows[5];
    lmm_config_t    config;
    int             wrong = 0;
    int             turn  = 0;
    char            figures[200];

    memset(&config, 0, sizeof(config));
    config.forwards = 3;
    config.steps    = 2;
    config.paths    = 33;
    config.factors  = 3;
    config.rows     = rows;
    config.normals  = normals;

    // beats of each turn: forwards n .. N-1, tlast on N-1
    record.count = 0;
    int64_t outputs = lmm_run(&config, record_beat, &record, 0);
    if (outputs != 165 || record.count != 165 || lmm_output_count(3, 2, 33) != 165)
        wrong += 1;
    for (int b = 0; b < record.count && b < RECORD_LIMIT; turn++) {
        int path;
        int step;
        expected_turn(turn, &path, &step);
        for (int i = step; i < 3; i++, b++) {
            uint64_t tdata = record.tdata[b];
            if (field(tdata, LMM_BEAT_PATH_SHIFT, LMM_PATH_BITS) != path
                || field(tdata, LMM_BEAT_STEP_SHIFT, 6) != step
                || field(tdata, LMM_BEAT_FORWARD_SHIFT, 6) != i || record.tlast[b] != (i == 2))
                wrong += 1;
        }
    }
    if (turn != 66)
        wrong += 1;
    int beats = record.count;

    // PATH_COUNT = 0 completes with no beat
    config.paths = 0;
    record.count = 0;
    if (lmm_run(&config, record_beat, &record, 0) != 0 || record.count != 0)
        wrong += 1;

    // refused starts: N = 0, N = 41, NUM_STEPS = 0, NUM_STEPS > N
    static const int refused[4][2] = {{0, 1}, {41, 1}, {3, 0}, {3, 4}};
    config.paths = 1;
    for (int r = 0; r < 4; r++) {
        config.forwards = refused[r][0];
        config.steps    = refused[r][1];
        if (lmm_run(&config, record_beat, &record, 0) != -1)
            wrong += 1;
    }

    snprintf(figures, sizeof(figures), "N 3, 2 steps, 33 paths: %d turns, %d beats in slot order; "
             "PATH_COUNT 0 and refused starts, %d wrong", turn, beats, wrong);
    report("schedule", wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// Fixed point against double precision, one path of N steps
// ---------------------------------------------------------------------------

// the algorithm of section 2 in double precision on the same quantized inputs
static void path_double(const lmm_case_t *run, double updated[LMM_FORWARDS_CAPACITY][LMM_FORWARDS_CAPACITY])
{
    double lfwd[LMM_FORWARDS_CAPACITY];
    int    forwards = run->config.forwards;
    int    factors  = run->config.factors;

    for (int i = 0; i < forwards; i++)
        lfwd[i] = ldexp((double)run->config.x0[i], -LMM_LFWD_FRACTION);

    for (int n = 0; n < run->config.steps; n++) {
        double accum[LMM_MAX_FACTORS]           = {0};
        double corrector_accum[LMM_MAX_FACTORS] = {0};
        double normal[LMM_MAX_FACTORS];

        for (int k = 0; k < factors; k++)
            normal[k] = ldexp((double)lmm_beat_normal(run->normals[n], k), -LMM_NORMAL_FRACTION);

        for (int i = n; i < forwards; i++) {
            lmm_row_fields_t row;
            double           loading[LMM_MAX_FACTORS];
            lmm_row_unpack(run->rows[lmm_row_base(forwards, n) + i - n], &row);
            double half_variance = ldexp((double)row.half_variance, -LMM_LFWD_FRACTION);
            double accrual       = ldexp((double)row.accrual, -LMM_ACCRUAL_FRACTION);
            for (int k = 0; k < factors; k++)
                loading[k] = ldexp((double)row.loading[k], -LMM_LOADING_FRACTION);

            // predictor
            double weight    = drift_weight_double(lfwd[i] + accrual);
            double predicted = lfwd[i] - half_variance;
            for (int k = 0; k < factors; k++) {
                accum[k] += weight * loading[k];
                predicted += loading[k] * (accum[k] + normal[k]);
            }

            // corrector
            double corrector_weight = drift_weight_double(predicted + accrual);
            double next             = lfwd[i] - half_variance;
            for (int k = 0; k < factors; k++) {
                corrector_accum[k] += corrector_weight * loading[k];
                next += loading[k] * ((accum[k] + corrector_accum[k]) / 2.0 + normal[k]);
            }
            lfwd[i]       = next;
            updated[n][i] = next;
        }
    }
}

// N forwards and N steps on the part that holds N, under the check's name
static void check_path(const char *check, int forwards)
{
    static record_t  record;
    static lmm_case_t run;
    static double    updated[LMM_FORWARDS_CAPACITY][LMM_FORWARDS_CAPACITY];
    lmm_saturation_t saturation;
    char             figures[300];
    int              wrong   = 0;
    int              updates = lmm_row_base(forwards, forwards);

    if (lmm_case_realistic(&run, forwards, forwards, 1, 3, PATH_SEED)) {
        report(check, 1, "cannot build the realistic case");
        return;
    }
    memset(&saturation, 0, sizeof(saturation));
    record.count = 0;
    lmm_run(&run.config, record_beat, &record, &saturation);
    path_double(&run, updated);
    if (record.count != updates)
        wrong += 1;

    // every update, and each forward's last value (after step i)
    double largest       = 0.0;
    double sum           = 0.0;
    double final_largest = 0.0;
    double final_sum     = 0.0;
    for (int b = 0; b < record.count && b < RECORD_LIMIT; b++) {
        uint64_t tdata = record.tdata[b];
        int      i     = field(tdata, LMM_BEAT_FORWARD_SHIFT, 6);
        int      n     = field(tdata, LMM_BEAT_STEP_SHIFT, 6);
        double   fixed = (double)lmm_sign_extend(tdata, LMM_LFWD_WIDTH);
        double   error = fabs(fixed - ldexp(updated[n][i], LMM_LFWD_FRACTION));

        sum += error;
        if (error > largest)
            largest = error;
        if (i == n) {
            final_sum += error;
            if (error > final_largest)
                final_largest = error;
        }
    }
    for (int point = 1; point < LMM_POINTS; point++) {
        if (saturation.lower[point] || saturation.upper[point])
            wrong += 1;
    }

    double mean       = sum / record.count;
    double final_mean = final_sum / forwards;
    snprintf(figures, sizeof(figures),
             "%d forwards, %d steps, seed %d, |x' - x'_double| in LSB of 2^-19: all %d updates largest %.2f "
             "mean %.3f; last value of each forward largest %.2f mean %.3f (bound %.0f LSB)",
             forwards, forwards, PATH_SEED, updates, largest, mean, final_largest, final_mean, PATH_ERROR_BOUND_LSB);
    report(check, largest > PATH_ERROR_BOUND_LSB || wrong != 0, figures);
    lmm_case_free(&run);
}

// the workload's configuration, N forwards and N steps, stays clear of every bound
static void check_workload_range(const char *check, int forwards)
{
    static lmm_case_t run;
    lmm_saturation_t  saturation;
    uint64_t          total = 0;
    char              figures[160];
    int64_t           expected = (int64_t)WORKLOAD_PATHS * lmm_row_base(forwards, forwards);

    if (lmm_case_realistic(&run, forwards, forwards, WORKLOAD_PATHS, 3, 1)) {
        report(check, 1, "cannot build the realistic case");
        return;
    }
    memset(&saturation, 0, sizeof(saturation));
    int64_t outputs = lmm_run(&run.config, 0, 0, &saturation);
    for (int point = 1; point < LMM_POINTS; point++)
        total += saturation.lower[point] + saturation.upper[point];

    snprintf(figures, sizeof(figures), "realistic, %d forwards, %d steps, %d paths: %lld outputs, %llu saturations",
             forwards, forwards, WORKLOAD_PATHS, (long long)outputs, (unsigned long long)total);
    report(check, total != 0 || outputs != expected, figures);
    lmm_case_free(&run);
}

// ---------------------------------------------------------------------------
// SAT_POINTS and STATUS bit 5
// ---------------------------------------------------------------------------

// SAT_POINTS of a run, checked against its counts and its beats: the value
// after each beat only gains bits, and the last one is the run's
static unsigned run_sat_points(const lmm_case_t *run, int *wrong, uint64_t *clamps)
{
    static record_t  record;
    lmm_saturation_t saturation;
    unsigned         previous = 0;

    memset(&saturation, 0, sizeof(saturation));
    record.count = 0;
    lmm_run(&run->config, record_beat, &record, &saturation);
    unsigned points = lmm_sat_points(&saturation);

    if (record.count > RECORD_LIMIT) {
        *wrong += 1;
        return points;
    }
    for (int b = 0; b < record.count; b++) {
        if ((record.sat_points[b] & previous) != previous)
            *wrong += 1;
        previous = record.sat_points[b];
    }
    if (previous != points)
        *wrong += 1;

    *clamps = 0;
    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++)
        *clamps += saturation.lower[lmm_sat_point[b]] + saturation.upper[lmm_sat_point[b]];
    return points;
}

static void check_sat_points(void)
{
    static lmm_case_t run;
    static const int  point_case[4] = {1, 5, 6, 10};
    lmm_saturation_t  saturation;
    uint64_t          clamps;
    int               wrong = 0;
    char              figures[300];
    char              text[200];
    size_t            used = 0;

    // each counted point sets its own bit, N2, N3, N7 and N8 none
    for (int point = 1; point < LMM_POINTS; point++) {
        unsigned expected = 0;
        for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
            if (lmm_sat_point[b] == point)
                expected = 1u << b;
        }
        for (int bound = 0; bound < 2; bound++) {
            memset(&saturation, 0, sizeof(saturation));
            if (bound)
                saturation.upper[point] = 1;
            else
                saturation.lower[point] = 1;
            if (lmm_sat_points(&saturation) != expected)
                wrong += 1;
        }
    }
    memset(&saturation, 0, sizeof(saturation));
    if (lmm_sat_points(&saturation) != 0 || lmm_status_saturated(0) != 0)
        wrong += 1;
    for (unsigned points = 1; points < 64; points++) {
        if (lmm_status_saturated(points) != LMM_STATUS_SATURATED)
            wrong += 1;
    }

    // each point profile clamps its point alone, in some beats and not in others
    for (int c = 0; c < 4; c++) {
        unsigned target = 0;
        for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
            if (lmm_sat_point[b] == point_case[c])
                target = 1u << b;
        }
        if (lmm_case_point(&run, 4, 1, 16, 4, point_case[c], 0, 11)) {
            wrong += 1;
            continue;
        }
        unsigned points = run_sat_points(&run, &wrong, &clamps);
        if (points != target || clamps == 0 || clamps >= (uint64_t)lmm_output_count(4, 1, 16))
            wrong += 1;
        used += (size_t)snprintf(text + used, sizeof(text) - used, "N%d %02x in %llu of 64, ", point_case[c],
                                 points, (unsigned long long)clamps);
        lmm_case_free(&run);
    }
    if (lmm_case_point(&run, 4, 2, 16, 4, 1, 0, 11) != -1 || lmm_case_point(&run, 4, 1, 16, 4, 4, 0, 11) != -1)
        wrong += 1;

    // four paths of the workload clamp nowhere; the saturation case's
    // candidate clamps at every point
    if (lmm_case_realistic(&run, 40, 40, 4, 4, 1)) {
        wrong += 1;
    } else {
        unsigned points = run_sat_points(&run, &wrong, &clamps);
        if (points != 0 || lmm_status_saturated(points) != 0)
            wrong += 1;
        lmm_case_free(&run);
    }
    unsigned extreme = 0;
    if (lmm_case_extreme(&run, 40, 8, 6, 4, 6)) {
        wrong += 1;
    } else {
        extreme = run_sat_points(&run, &wrong, &clamps);
        if (extreme != 0x3Fu || lmm_status_saturated(extreme) != LMM_STATUS_SATURATED)
            wrong += 1;
        lmm_case_free(&run);
    }

    snprintf(figures, sizeof(figures), "bit of each point, STATUS bit 5; point cases %sworkload paths 00, "
             "extreme %02x; %d wrong", text, extreme, wrong);
    report("satpoints", wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// INFO and the pause on saturation
// ---------------------------------------------------------------------------

// SAT_POINTS bit of a narrowing point
static unsigned bit_of_point(int point)
{
    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
        if (lmm_sat_point[b] == point)
            return 1u << b;
    }
    return 0;
}

// One pause of a synthetic stream against its expected stop and clamp
static void expect_pause(const unsigned *points, const int *tlast, int64_t beats, int64_t from,
                         int64_t stop, int64_t clamped, int completes, int *wrong)
{
    lmm_sat_pause_t pause;

    lmm_sat_pause_next(points, tlast, beats, from, &pause);
    if (pause.stop != stop || pause.clamped != clamped || pause.completes != completes) {
        printf("  pause from %lld: stop %lld clamped %lld completes %d, expected %lld %lld %d\n",
               (long long)from, (long long)pause.stop, (long long)pause.clamped, pause.completes,
               (long long)stop, (long long)clamped, completes);
        *wrong += 1;
    }
}

static void check_sat_pause(void)
{
    static const int cycle_of_point[LMM_POINTS] = {0, 4, 0, 0, 11, 14, 15, 0, 0, 22, 25};
    static lmm_case_t run;
    static record_t   record;
    unsigned          points[64];
    int               tlast[64];
    int               wrong = 0;
    char              figures[200];

    // INFO: REVISION 0x12, 40 forwards, 32 slots, the factors
    if (lmm_info(4) != 0x12282004u || lmm_info(2) != 0x12282002u || (lmm_info(3) >> 24) != 0x12u)
        wrong += 1;

    // cycle of each point's pulse, and the earliest of several
    if (lmm_clamp_cycle(0) != -1)
        wrong += 1;
    for (int point = 1; point < LMM_POINTS; point++) {
        if (bit_of_point(point) && lmm_clamp_cycle(bit_of_point(point)) != cycle_of_point[point])
            wrong += 1;
    }
    if (lmm_clamp_cycle(bit_of_point(10) | bit_of_point(6)) != 15 || lmm_clamp_cycle(0x3Fu) != 4)
        wrong += 1;

    // turns of one forward: the pause ends c + 2 beats after the clamped one
    for (int b = 0; b < 64; b++) {
        points[b] = 0;
        tlast[b]  = 1;
    }
    points[3] = bit_of_point(10);
    expect_pause(points, tlast, 64, 0, 30, 3, 0, &wrong);
    expect_pause(points, tlast, 64, 4, 64, -1, 1, &wrong);
    points[3] = bit_of_point(1);
    expect_pause(points, tlast, 64, 0, 9, 3, 0, &wrong);

    // a later forward with an earlier cycle requests first
    points[3] = bit_of_point(10);
    points[5] = bit_of_point(1);
    expect_pause(points, tlast, 64, 0, 11, 5, 0, &wrong);

    // a clamp whose request falls after the last turn started: the run completes
    points[3] = 0;
    points[5] = 0;
    points[50] = bit_of_point(9);
    expect_pause(points, tlast, 64, 0, 64, 50, 1, &wrong);
    points[50] = 0;
    points[40] = bit_of_point(9);
    expect_pause(points, tlast, 64, 0, 64, 40, 1, &wrong);
    expect_pause(points, tlast, 64, 41, 64, -1, 1, &wrong);

    // turns of four: a clamp on a turn's last forward, and the turn that
    // holds the last first forward to issue
    for (int b = 0; b < 64; b++) {
        points[b] = 0;
        tlast[b]  = (b % 4) == 3;
    }
    points[7] = bit_of_point(5);
    expect_pause(points, tlast, 64, 0, 24, 7, 0, &wrong);
    expect_pause(points, tlast, 64, 4, 24, 7, 0, &wrong);
    points[7] = bit_of_point(1);
    expect_pause(points, tlast, 64, 0, 16, 7, 0, &wrong);
    points[7] = 0;
    points[1] = bit_of_point(1);
    expect_pause(points, tlast, 64, 0, 8, 1, 0, &wrong);
    expect_pause(points, tlast, 64, 8, 64, -1, 1, &wrong);

    // a case whose every path step clamps at N1, one forward a step: a
    // pause every 6 beats, and the last request overridden by completion
    int stops = 0;
    if (lmm_case_point(&run, 1, 1, 40, 4, 1, 1, 3)) {
        wrong += 1;
    } else {
        record.count = 0;
        lmm_run(&run.config, record_beat, &record, 0);
        int64_t from = 0;
        for (;;) {
            lmm_sat_pause_t pause;
            lmm_sat_pause_next(record.forward_points, record.tlast, record.count, from, &pause);
            if (pause.completes) {
                if (pause.clamped != from || pause.stop != record.count)
                    wrong += 1;
                break;
            }
            if (pause.clamped != from || pause.cycle != 4 || pause.stop != from + 6)
                wrong += 1;
            stops += 1;
            from = pause.stop;
        }
        if (stops != 6)
            wrong += 1;
        lmm_case_free(&run);
    }

    snprintf(figures, sizeof(figures), "INFO %08x; cycle of each point; synthetic streams; every N1 step of "
             "40: %d pauses; %d wrong", lmm_info(4), stops, wrong);
    report("satpause", wrong != 0, figures);
}

// ---------------------------------------------------------------------------
// Parts: lmm_stepper and lmm_stepper_f60
// ---------------------------------------------------------------------------

// INFO, the start test by the part's largest N, rows at N = 60 and the
// schedule of a 60-forward path against the same path on a 40-forward
// prefix of its inputs
static void check_parts(void)
{
    static lmm_case_t run;
    static record_t   record;
    static uint64_t   normals[2];
    static lmm_row_t  rows[LMM_ROWS_CAPACITY];
    lmm_config_t      config;
    int               wrong = 0;
    char              figures[240];

    // INFO: forwards field 40 or 60
    if (lmm_info_part(4, LMM_MAX_FORWARDS) != 0x12282004u || lmm_info_part(4, LMM_F60_MAX_FORWARDS) != 0x123C2004u)
        wrong += 1;
    if (lmm_part_row_count(LMM_MAX_FORWARDS) != 1024 || lmm_part_row_count(LMM_F60_MAX_FORWARDS) != 2048)
        wrong += 1;

    // rows of N = 60: 1,830, the last base 1,829, within 2,048
    int rows_60 = lmm_row_base(60, 60);
    if (rows_60 != 1830 || lmm_row_base(60, 59) != 1829 || rows_60 > LMM_F60_ROW_COUNT)
        wrong += 1;

    // start test: N = 41 refused on lmm_stepper, accepted on lmm_stepper_f60;
    // N = 0 and N = 61 refused on lmm_stepper_f60; N = 60 runs 60 beats
    memset(&config, 0, sizeof(config));
    config.steps   = 1;
    config.paths   = 1;
    config.factors = 3;
    config.rows    = rows;
    config.normals = normals;

    static const int trial[][3] = {
        // max_forwards, N, beats or -1
        {0, 41, -1},
        {LMM_MAX_FORWARDS, 41, -1},
        {LMM_MAX_FORWARDS, 40, 40},
        {LMM_F60_MAX_FORWARDS, 0, -1},
        {LMM_F60_MAX_FORWARDS, 41, 41},
        {LMM_F60_MAX_FORWARDS, 59, 59},
        {LMM_F60_MAX_FORWARDS, 60, 60},
        {LMM_F60_MAX_FORWARDS, 61, -1},
        {LMM_F60_MAX_FORWARDS, 64, -1},
        {50, 41, -1},
    };
    int trials = (int)(sizeof(trial) / sizeof(trial[0]));
    for (int t = 0; t < trials; t++) {
        config.max_forwards = trial[t][0];
        config.forwards     = trial[t][1];
        record.count        = 0;
        int64_t beats       = lmm_run(&config, record_beat, &record, 0);
        if (beats != trial[t][2] || (beats < 0 && record.count != 0))
            wrong += 1;
    }

    // a case of N = 60 takes lmm_stepper_f60, one of N = 40 lmm_stepper
    if (lmm_case_realistic(&run, 60, 60, 1, 3, PATH_SEED) || run.config.max_forwards != LMM_F60_MAX_FORWARDS
        || run.row_count != 1830) {
        wrong += 1;
    } else {
        // beats of N = 60: index 0 to 59, tlast on 59, step in 6 bits
        record.count = 0;
        int64_t beats = lmm_run(&run.config, record_beat, &record, 0);
        if (beats != 1830)
            wrong += 1;
        int b = 0;
        for (int n = 0; n < 60 && b < record.count && b < RECORD_LIMIT; n++) {
            for (int i = n; i < 60; i++, b++) {
                if (field(record.tdata[b], LMM_BEAT_FORWARD_SHIFT, 6) != i
                    || field(record.tdata[b], LMM_BEAT_STEP_SHIFT, 6) != n || record.tlast[b] != (i == 59))
                    wrong += 1;
            }
        }
        lmm_case_free(&run);
    }
    if (lmm_case_realistic(&run, 40, 2, 1, 3, PATH_SEED) || run.config.max_forwards != LMM_MAX_FORWARDS)
        wrong += 1;
    lmm_case_free(&run);
    if (lmm_case_realistic(&run, 61, 1, 1, 3, PATH_SEED) != -1)
        wrong += 1;

    snprintf(figures, sizeof(figures), "INFO %08x and %08x; rows of N 60 %d; %d start tests on both parts; "
             "N 60 beats in order; %d wrong", lmm_info_part(4, LMM_MAX_FORWARDS),
             lmm_info_part(4, LMM_F60_MAX_FORWARDS), rows_60, trials, wrong);
    report("parts", wrong != 0, figures);
}

int main(void)
{
    check_rne();
    check_sat();
    check_table();
    check_weight_accuracy();
    check_packing();
    check_schedule();
    check_path("path", LMM_MAX_FORWARDS);
    check_workload_range("range", LMM_MAX_FORWARDS);
    check_sat_points();
    check_sat_pause();
    check_parts();
    check_path("path60", LMM_F60_MAX_FORWARDS);
    check_workload_range("range60", LMM_F60_MAX_FORWARDS);

    printf("test_model: %s\n", failures ? "FAIL" : "PASS");
    return failures ? 1 : 0;
}
