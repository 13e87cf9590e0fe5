// ---------------------------------------------------------------------------
// lmm_gen.c: test case generator for the bench
// ---------------------------------------------------------------------------

#include <errno.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "lmm_model.h"
#include "lmm_profile.h"

#define DEFAULT_FACTORS  3
#define EXTREME_ATTEMPTS 1000
#define ATTEMPT_STRIDE   0x632BE59BD9B4E019ull

// Ties profile: N9's sum, bits [17:0], at a tie with an odd or an even
// quotient, or one LSB below a tie with an odd quotient
static const int64_t tie_target[] = {0x2FFFF, 0x10000, 0x30000};
#define TIE_TARGETS   (int)(sizeof(tie_target) / sizeof(tie_target[0]))
#define TIE_LOW_MASK  0x3FFFF
#define TIE_ATTEMPTS  64        // offsets of the predicted log-forward from x
#define TIE_OFFSET_STEP 512     // about 0.001, which moves wc by about one LSB
#define TIE_LOADING   65536     // 0.5 with 17 fraction bits, the smallest loading
#define TIE_NORMAL    0.5       // bound of path 0's normals

// Clamp profile: factor CLAMP_FACTOR's predictor sum is driven below N4's
// lower bound by the first CLAMP_LEAD forwards, whose weight argument is
// CLAMP_LEAD_ARGUMENT; each later forward carries the clamped operand to x'
#define CLAMP_FACTOR        1
#define CLAMP_LEAD          30
#define CLAMP_LEAD_ARGUMENT 2.0
#define CLAMP_LEAD_ACCRUAL  0.25    // accrual of a quarter year
#define CLAMP_SEARCH        8192

// Narrowing points that saturate, printed and required by the extreme profile
static const int saturating_point[] = {1, 4, 5, 6, 9, 10};
#define SATURATING_POINTS (int)(sizeof(saturating_point) / sizeof(saturating_point[0]))

// Parts that a case is made for: the forwards that a start accepts, which
// are also the X0 registers that x0.hex holds
typedef struct {
    const char *name;
    int         forwards;
} part_t;

static const part_t parts[] = {
    {"lmm_stepper", LMM_MAX_FORWARDS},
    {"lmm_stepper_f60", LMM_F60_MAX_FORWARDS},
};
#define PARTS (int)(sizeof(parts) / sizeof(parts[0]))

typedef struct {
    const char *name;
    const part_t *part;
    const char *profile;
    const char *out;
    int         forwards;
    int         steps;
    long long   paths;
    int         factors;
    int         point;
    int         every;
    int         sat_points;
    int         clamp_high;
    uint64_t    seed;
} arguments_t;

static void usage(void)
{
    fprintf(stderr, "usage: lmm_gen --name NAME --forwards N --steps S --paths P --seed SEED\n"
                    "               --profile realistic|extreme|point --out DIR [--factors K]\n"
                    "               [--part lmm_stepper|lmm_stepper_f60]\n"
                    "               (--profile ties or clamp: --steps 1 --paths 1)\n"
                    "               [--bound lower|upper, with --profile clamp]\n"
                    "               [--point 1|5|6|10 [--every 1]] [--sat-points MASK]\n");
    exit(2);
}

static void fail(const char *message, const char *detail)
{
    fprintf(stderr, "lmm_gen: %s%s%s\n", message, detail ? ": " : "", detail ? detail : "");
    exit(1);
}

// ---------------------------------------------------------------------------
// Command line
// ---------------------------------------------------------------------------

static long long parse_integer(const char *text)
{
    char     *end;
    long long value;

    errno = 0;
    value = strtoll(text, &end, 0);
    if (errno || *end != '\0' || end == text)
        fail("not an integer", text);
    return value;
}

static const part_t *find_part(const char *name)
{
    for (int p = 0; p < PARTS; p++) {
        if (!strcmp(parts[p].name, name))
            return &parts[p];
    }
    fail("unknown part", name);
    return 0;
}

static arguments_t parse_arguments(int argc, char **argv)
{
    arguments_t arguments = {0, &parts[0], 0, 0, -1, -1, -1, DEFAULT_FACTORS, 0, 0, -1, 0, 0};
    int         has_seed  = 0;

    for (int a = 1; a < argc; a += 2) {
        if (a + 1 >= argc)
            usage();
        const char *option = argv[a];
        const char *value  = argv[a + 1];

        if (!strcmp(option, "--name"))
            arguments.name = value;
        else if (!strcmp(option, "--part"))
            arguments.part = find_part(value);
        else if (!strcmp(option, "--bound")) {
            if (strcmp(value, "lower") && strcmp(value, "upper"))
                fail("--bound is lower or upper", value);
            arguments.clamp_high = !strcmp(value, "upper");
        }
        else if (!strcmp(option, "--profile"))
            arguments.profile = value;
        else if (!strcmp(option, "--out"))
            arguments.out = value;
        else if (!strcmp(option, "--forwards"))
            arguments.forwards = (int)parse_integer(value);
        else if (!strcmp(option, "--steps"))
            arguments.steps = (int)parse_integer(value);
        else if (!strcmp(option, "--paths"))
            arguments.paths = parse_integer(value);
        else if (!strcmp(option, "--factors"))
            arguments.factors = (int)parse_integer(value);
        else if (!strcmp(option, "--point"))
            arguments.point = (int)parse_integer(value);
        else if (!strcmp(option, "--every"))
            arguments.every = (int)parse_integer(value);
        else if (!strcmp(option, "--sat-points"))
            arguments.sat_points = (int)parse_integer(value);
        else if (!strcmp(option, "--seed")) {
            arguments.seed = (uint64_t)parse_integer(value);
            has_seed       = 1;
        } else
            usage();
    }

    if (!arguments.name || !arguments.profile || !arguments.out || !has_seed)
        usage();
    if (strcmp(arguments.profile, "realistic") && strcmp(arguments.profile, "extreme")
        && strcmp(arguments.profile, "point") && strcmp(arguments.profile, "ties")
        && strcmp(arguments.profile, "clamp"))
        fail("unknown profile", arguments.profile);
    if (!strcmp(arguments.profile, "point") != (arguments.point != 0))
        fail("--point goes with the point profile, and only there", 0);
    if (arguments.every != 0 && (arguments.every != 1 || arguments.point == 0))
        fail("--every is 1, with --point", 0);
    if (arguments.clamp_high && strcmp(arguments.profile, "clamp"))
        fail("--bound goes with the clamp profile", 0);
    if (arguments.sat_points != -1 && strcmp(arguments.profile, "extreme"))
        fail("--sat-points goes with the extreme profile", 0);
    if (arguments.sat_points != -1 && (arguments.sat_points < 1 || arguments.sat_points > 0x3F))
        fail("--sat-points must be 0x01 to 0x3f", 0);
    if (arguments.forwards < 1 || arguments.forwards > arguments.part->forwards)
        fail("--forwards must be 1 to the part's forwards", arguments.part->name);
    if (arguments.steps < 1 || arguments.steps > arguments.forwards)
        fail("--steps must be 1 to the forwards", 0);
    if (arguments.paths < 0 || arguments.paths > LMM_CASE_MAX_PATHS)
        fail("--paths must be 0 to 1048576", 0);
    if (arguments.factors < 1 || arguments.factors > LMM_MAX_FACTORS)
        fail("--factors must be 1 to 4", 0);
    return arguments;
}

// ---------------------------------------------------------------------------
// Files
// ---------------------------------------------------------------------------

static void make_folder(const char *path)
{
    char partial[4096];
    size_t length = strlen(path);

    if (length >= sizeof(partial))
        fail("output path too long", path);
    for (size_t c = 1; c <= length; c++) {
        if (path[c] != '/' && path[c] != '\0')
            continue;
        memcpy(partial, path, c);
        partial[c] = '\0';
        if (mkdir(partial, 0777) && errno != EEXIST)
            fail("cannot make folder", partial);
    }
}

static FILE *open_case_file(const arguments_t *arguments, const char *file)
{
    char path[4096];

    snprintf(path, sizeof(path), "%s/%s", arguments->out, file);
    FILE *stream = fopen(path, "w");
    if (!stream)
        fail("cannot write", path);
    fprintf(stream, "// generated by model/lmm_gen (case %s, %s profile, seed %llu); do not edit\n",
            arguments->name, arguments->profile, (unsigned long long)arguments->seed);
    return stream;
}

static void close_case_file(FILE *stream)
{
    if (ferror(stream) || fclose(stream))
        fail("write error", 0);
}

static void write_config(const arguments_t *arguments, const lmm_case_t *run, int64_t outputs)
{
    FILE *stream = open_case_file(arguments, "config.hex");

    fprintf(stream, "%08x\n", (unsigned)run->config.forwards);
    fprintf(stream, "%08x\n", (unsigned)run->config.steps);
    fprintf(stream, "%08x\n", (unsigned)run->config.paths);
    fprintf(stream, "%08x\n", (unsigned)run->row_count);
    fprintf(stream, "%08x\n", (unsigned)run->beat_count);
    fprintf(stream, "%08x\n", (unsigned)outputs);
    fprintf(stream, "%08x\n", (unsigned)run->config.factors);
    close_case_file(stream);
}

// One line for each X0 register of the part, 0 beyond N
static void write_x0(const arguments_t *arguments, const lmm_case_t *run)
{
    FILE *stream = open_case_file(arguments, "x0.hex");

    for (int i = 0; i < arguments->part->forwards; i++) {
        int64_t value = i < run->config.forwards ? run->config.x0[i] : 0;
        fprintf(stream, "%06llx\n", (unsigned long long)value & 0xFFFFFFull);
    }
    close_case_file(stream);
}

static void write_rows(const arguments_t *arguments, const lmm_case_t *run)
{
    FILE *stream = open_case_file(arguments, "rows.hex");

    for (int r = 0; r < run->row_count; r++)
        fprintf(stream, "%016llx%016llx\n", (unsigned long long)run->rows[r].high,
                (unsigned long long)run->rows[r].low);
    close_case_file(stream);
}

static void write_normals(const arguments_t *arguments, const lmm_case_t *run)
{
    FILE *stream = open_case_file(arguments, "normals.hex");

    for (int64_t beat = 0; beat < run->beat_count; beat++)
        fprintf(stream, "%016llx\n", (unsigned long long)run->normals[beat]);
    close_case_file(stream);
}

// Expected outputs, a line a beat in both files, and each beat's tlast and
// own SAT_POINTS bits for the pauses on saturation
typedef struct {
    FILE     *beats;
    FILE     *sat_points;
    int64_t   count;
    int      *tlast;
    unsigned *forward_points;
} expected_t;

// expected.hex: tlast in bit 64, tdata in bits 63:0. saturation.hex: SAT_POINTS
// once the beat's forward is updated, which a read returns once every forward
// up to this one has passed the pipeline and none after it has issued.
static void emit_expected(void *context, uint64_t tdata, int tlast, unsigned sat_points, unsigned forward_points)
{
    expected_t *expected = context;

    fprintf(expected->beats, "%d%016llx\n", tlast ? 1 : 0, (unsigned long long)tdata);
    fprintf(expected->sat_points, "%02x\n", sat_points);
    expected->tlast[expected->count]          = tlast;
    expected->forward_points[expected->count] = forward_points;
    expected->count += 1;
}

// pause_stops.hex, a line a beat: for a beat that starts a path step, the
// beats issued when a run with sat_pause set, started or resumed there, stops
// issue for a pause on saturation, or the run's beat count when it completes
// first; 0 for the other beats. The pauses of a run resumed at once after
// each are printed.
static void write_pause_stops(const arguments_t *arguments, const expected_t *expected)
{
    FILE           *stream = open_case_file(arguments, "pause_stops.hex");
    lmm_sat_pause_t pause;

    for (int64_t b = 0; b < expected->count; b++) {
        int starts_step = b == 0 || expected->tlast[b - 1];
        if (!starts_step) {
            fprintf(stream, "%08x\n", 0u);
            continue;
        }
        lmm_sat_pause_next(expected->forward_points, expected->tlast, expected->count, b, &pause);
        fprintf(stream, "%08llx\n", (unsigned long long)pause.stop);
    }
    close_case_file(stream);

    int64_t from   = 0;
    int     pauses = 0;
    printf("%s: with sat_pause, pauses at beats", arguments->name);
    for (;;) {
        lmm_sat_pause_next(expected->forward_points, expected->tlast, expected->count, from, &pause);
        if (pause.completes)
            break;
        if (pauses < 12)
            printf(" %lld", (long long)pause.stop);
        pauses += 1;
        from = pause.stop;
    }
    printf("%s; %d pauses, then %s\n", pauses > 12 ? " .." : "", pauses,
           pause.clamped < 0 ? "no clamp to the end" : "a request that completion overrides");
}

// With --every, every path step clamps at the point
static void check_every(const arguments_t *arguments, const expected_t *expected)
{
    unsigned target   = 0;
    int64_t  unclamped = 0;
    unsigned step_points = 0;

    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
        if (lmm_sat_point[b] == arguments->point)
            target = 1u << b;
    }
    for (int64_t b = 0; b < expected->count; b++) {
        step_points |= expected->forward_points[b];
        if (expected->tlast[b]) {
            if (!(step_points & target))
                unclamped += 1;
            step_points = 0;
        }
    }
    if (unclamped)
        fail("--every 1: some path steps do not clamp at the point", arguments->name);
}

// ---------------------------------------------------------------------------
// Profiles
// ---------------------------------------------------------------------------

static int reaches_every_bound(const lmm_saturation_t *saturation)
{
    for (int p = 0; p < SATURATING_POINTS; p++) {
        int point = saturating_point[p];
        if (!saturation->lower[point] || !saturation->upper[point])
            return 0;
    }
    return 1;
}

static void print_saturation(const char *name, const lmm_saturation_t *saturation)
{
    printf("%s: saturations lower/upper", name);
    for (int point = 1; point < LMM_POINTS; point++) {
        if (point == 3 || point == 8)
            continue;
        printf(" N%d %llu/%llu", point, (unsigned long long)saturation->lower[point],
               (unsigned long long)saturation->upper[point]);
    }
    printf("\n");
}

// SAT_POINTS bit of a narrowing point, or 0
static unsigned point_bit(int point)
{
    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
        if (lmm_sat_point[b] == point)
            return 1u << b;
    }
    return 0;
}

// ---------------------------------------------------------------------------
// Ties profile
// ---------------------------------------------------------------------------
// One path, one path step. In every forward, the sum that N9 narrows to
// R_k lies at its rounding boundary (tie_target, in turn, the turn moved on
// with each offset below) for every other factor, and the other factors
// take a random loading. Each factor is thus aimed at in every other
// forward; the random sums in between keep the loadings that meet the next
// targets apart, where targets close to the last ones would rule each
// other out.
// A change of one LSB in a drift accumulator, or in its clear, then moves
// R_k by one, and a loading of at least 0.5 carries that move into x'.
// The corrector weight is fixed ahead of the loadings: h is chosen so that
// the predicted log-forward is x plus an offset, which is tried from 0 up
// until w + wc is odd, so that the loadings reach every residue of the sum.

typedef struct {
    int64_t accum[LMM_MAX_FACTORS];
    int64_t corrector_accum[LMM_MAX_FACTORS];
} tie_sums_t;

static int ties_clamped(const lmm_saturation_t *saturation)
{
    for (int point = 1; point < LMM_POINTS; point++) {
        if (saturation->lower[point] || saturation->upper[point])
            return 1;
    }
    return 0;
}

// The loading of magnitude 0.5 to 1 whose N9 sum meets the target, or 0.
// With odd weights, loading = (target - sum) / weights modulo 2^18 is the
// one residue that meets it.
static int64_t tie_loading(int64_t sum, int64_t weights, int64_t target)
{
    uint64_t inverse  = (uint64_t)weights;
    int64_t  largest  = ((int64_t)1 << (LMM_LOADING_WIDTH - 1)) - 1;
    int64_t  smallest = -largest - 1;

    // inverse of the odd weights modulo 2^64, by Newton's iteration
    for (int round = 0; round < 6; round++)
        inverse *= 2 - (uint64_t)weights * inverse;

    int64_t residue = (int64_t)(((uint64_t)(target - sum) * inverse) & TIE_LOW_MASK);
    if (residue >= TIE_LOADING && residue <= largest)
        return residue;
    if (residue - (TIE_LOW_MASK + 1) <= -TIE_LOADING && residue - (TIE_LOW_MASK + 1) >= smallest)
        return residue - (TIE_LOW_MASK + 1);
    return 0;
}

// Row of forward i, or -1 when no loading meets a target with this offset
static int tie_aimed(int forward, int factor)
{
    return (forward + factor) % 2 == 0;
}

static int tie_row(int64_t x, int64_t offset, const int64_t *normal, int factors, int forward,
                   lmm_random_t *random, tie_sums_t *sums, lmm_row_fields_t *fields, int64_t *updated)
{
    lmm_saturation_t own;
    int64_t          operand[LMM_MAX_FACTORS];
    tie_sums_t       next = *sums;

    int64_t accrual   = fields->accrual;
    int64_t predicted = x + offset;

    memset(&own, 0, sizeof(own));
    memset(fields, 0, sizeof(*fields));
    fields->accrual = accrual;

    int64_t weight           = lmm_n2_drift_weight(lmm_n1_weight_argument(x, accrual, &own), &own);
    int64_t corrector_weight = lmm_n7_drift_weight(lmm_n6_weight_argument(predicted, accrual, &own), &own);
    if (((weight + corrector_weight) & 1) == 0)
        return -1;

    for (int k = 0; k < factors; k++) {
        int64_t target  = tie_target[(forward + k + offset / TIE_OFFSET_STEP) % TIE_TARGETS];
        int64_t sum     = sums->accum[k] + sums->corrector_accum[k];
        int64_t loading = tie_loading(sum, weight + corrector_weight, target);
        if (!tie_aimed(forward, k)) {
            loading = lmm_random_range(random, TIE_LOADING, (int64_t)1 << (LMM_LOADING_WIDTH - 1));
            loading = lmm_random_range(random, 0, 2) ? -loading : loading;
        }
        if (!loading)
            return -1;
        fields->loading[k] = loading;
        next.accum[k]           = lmm_n3_accumulate(sums->accum[k], weight, loading);
        next.corrector_accum[k] = lmm_n8_accumulate(sums->corrector_accum[k], corrector_weight, loading);
    }

    // h so that the predicted log-forward is x + offset
    int64_t projection = 0;
    for (int k = 0; k < factors; k++) {
        operand[k] = lmm_n4_predictor_operand(next.accum[k], normal[k], &own);
        projection += fields->loading[k] * operand[k];
    }
    fields->half_variance = lmm_rne(projection, 16) - offset;
    if (fields->half_variance != lmm_sign_extend((uint64_t)fields->half_variance, LMM_LFWD_WIDTH))
        return -1;
    if (lmm_n5_predicted(x, fields->loading, operand, fields->half_variance, factors, &own) != predicted)
        return -1;

    for (int k = 0; k < factors; k++) {
        int64_t tie_sum = next.accum[k] + next.corrector_accum[k] + normal[k] * ((int64_t)1 << 23);
        int64_t target  = tie_target[(forward + k + offset / TIE_OFFSET_STEP) % TIE_TARGETS];
        if (tie_aimed(forward, k) && (tie_sum & TIE_LOW_MASK) != target)
            return -1;
        operand[k] = lmm_n9_corrector_operand(next.accum[k], next.corrector_accum[k], normal[k], &own);
    }
    *updated = lmm_n10_updated(x, fields->loading, operand, fields->half_variance, factors, &own);
    if (ties_clamped(&own))
        return -1;
    *sums = next;
    return 0;
}

static int tie_count(int forwards, int factors)
{
    int count = 0;

    for (int i = 0; i < forwards; i++) {
        for (int k = 0; k < factors; k++)
            count += tie_aimed(i, k);
    }
    return count;
}

// Updated log-forwards of the run, against the prediction
typedef struct {
    const int64_t *updated;
    int64_t        count;
    int64_t        differ;
} tie_check_t;

static void tie_emit(void *context, uint64_t tdata, int tlast, unsigned sat_points, unsigned forward_points)
{
    tie_check_t *check = context;

    (void)tlast;
    (void)sat_points;
    (void)forward_points;
    if ((tdata & 0xFFFFFFull) != ((uint64_t)check->updated[check->count] & 0xFFFFFFull))
        check->differ += 1;
    check->count += 1;
}

static int build_ties(const arguments_t *arguments, lmm_case_t *run, uint64_t seed)
{
    lmm_random_t random;
    int64_t      normal[LMM_MAX_FACTORS] = {0};
    int64_t      updated[LMM_FORWARDS_CAPACITY];
    tie_sums_t   sums;

    if (arguments->steps != 1 || arguments->paths != 1 || arguments->factors < 1)
        fail("the ties profile needs --steps 1 and --paths 1", arguments->name);
    if (lmm_case_realistic(run, arguments->forwards, 1, 1, arguments->factors, seed))
        fail("cannot build the case", arguments->name);
    lmm_random_seed(&random, seed ^ ATTEMPT_STRIDE);

    // small normals keep h and every sum within its format
    for (int k = 0; k < arguments->factors; k++)
        normal[k] = lmm_quantize(TIE_NORMAL * (2.0 * lmm_random_uniform(&random) - 1.0),
                                 LMM_NORMAL_FRACTION, LMM_NORMAL_WIDTH);
    uint64_t beat = 0;
    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        beat |= ((uint64_t)normal[k] & 0xFFFFu) << (LMM_NORMAL_WIDTH * k);
    run->normals[0] = beat;

    memset(&sums, 0, sizeof(sums));
    for (int i = 0; i < arguments->forwards; i++) {
        lmm_row_fields_t fields;
        lmm_row_t        row    = run->rows[i];
        int              placed = 0;

        for (int offset = 0; offset < TIE_ATTEMPTS && !placed; offset++) {
            lmm_row_unpack(row, &fields);
            placed = !tie_row(run->config.x0[i], offset * TIE_OFFSET_STEP, normal, arguments->factors, i, &random,
                              &sums, &fields, &updated[i]);
        }
        if (!placed)
            return -1;
        run->rows[i] = lmm_row_pack(&fields);
    }

    // the model gives the predicted x' for every forward, and clamps nothing
    lmm_saturation_t saturation;
    tie_check_t      check = {updated, 0, 0};
    memset(&saturation, 0, sizeof(saturation));
    lmm_run(&run->config, tie_emit, &check, &saturation);
    if (check.count != arguments->forwards || check.differ || lmm_sat_points(&saturation))
        fail("the model's updates differ from the ties profile's, or clamp", arguments->name);
    return 0;
}

// ---------------------------------------------------------------------------
// Clamp profile
// ---------------------------------------------------------------------------
// One path, one path step, 4 factors, N above CLAMP_LEAD. The leading
// forwards drive the predictor sum A of factor CLAMP_FACTOR past N4's lower
// bound (loading -1, normal -8, w near 0.88), or its upper bound with the
// signs turned. Every later forward clamps there, and is built so that S one
// or two LSB inside the bound would give another x': a loading of -0.25
// (0.25 at the upper bound) moves xp by one LSB (xp's discarded bits are
// chosen by h and the low loading bits of factor 2), the accrual puts wc at
// a step of its table, and a loading near 1 in factor 0 carries the change
// of wc through R_0 into x'. So the clamped value of N4, not only the clamp,
// shows at the output.

typedef struct {
    int64_t accum[LMM_MAX_FACTORS];
    int64_t corrector_accum[LMM_MAX_FACTORS];
} clamp_sums_t;

// One forward from its row; shift moves the clamped operand of CLAMP_FACTOR.
// Returns x', with the forward's clamps in own.
static int64_t clamp_forward(int64_t x, const lmm_row_fields_t *fields, const int64_t *normal, int64_t shift,
                             clamp_sums_t *sums, lmm_saturation_t *own)
{
    int64_t operand[LMM_MAX_FACTORS];

    int64_t weight = lmm_n2_drift_weight(lmm_n1_weight_argument(x, fields->accrual, own), own);
    for (int k = 0; k < LMM_MAX_FACTORS; k++) {
        sums->accum[k] = lmm_n3_accumulate(sums->accum[k], weight, fields->loading[k]);
        operand[k]     = lmm_n4_predictor_operand(sums->accum[k], normal[k], own);
    }
    operand[CLAMP_FACTOR] += shift;
    int64_t predicted = lmm_n5_predicted(x, fields->loading, operand, fields->half_variance, LMM_MAX_FACTORS, own);

    int64_t corrector_weight = lmm_n7_drift_weight(lmm_n6_weight_argument(predicted, fields->accrual, own), own);
    for (int k = 0; k < LMM_MAX_FACTORS; k++) {
        sums->corrector_accum[k] = lmm_n8_accumulate(sums->corrector_accum[k], corrector_weight, fields->loading[k]);
        operand[k] = lmm_n9_corrector_operand(sums->accum[k], sums->corrector_accum[k], normal[k], own);
    }
    return lmm_n10_updated(x, fields->loading, operand, fields->half_variance, LMM_MAX_FACTORS, own);
}

// A clamping forward's row: the first accrual, low bits and h that meet
// every condition, or -1
static int clamp_row(int64_t x, const int64_t *normal, int sign, int high, const clamp_sums_t *sums,
                     lmm_row_fields_t *fields, int64_t *updated)
{
    for (int64_t attempt = 0; attempt < CLAMP_SEARCH; attempt++) {
        lmm_saturation_t own;
        clamp_sums_t     trial = *sums;
        int64_t          operand[LMM_MAX_FACTORS];

        memset(fields, 0, sizeof(*fields));
        fields->accrual                = attempt % 512 - 256;
        fields->loading[0]             = sign * (((int64_t)1 << 17) - 1);
        fields->loading[CLAMP_FACTOR]  = high ? (1 << 15) : -(1 << 15);
        fields->loading[2]             = 1 + attempt / 512;

        // h so that xp lands on x, and xp's discarded bits in [0x8001, 0xFFFF],
        // which S one LSB inside the bound, times the loading, takes below
        // the half
        memset(&own, 0, sizeof(own));
        int64_t weight = lmm_n2_drift_weight(lmm_n1_weight_argument(x, fields->accrual, &own), &own);
        int64_t projection = 0;
        for (int k = 0; k < LMM_MAX_FACTORS; k++) {
            operand[k] = lmm_n4_predictor_operand(lmm_n3_accumulate(sums->accum[k], weight, fields->loading[k]),
                                                  normal[k], &own);
            projection += fields->loading[k] * operand[k];
        }
        int64_t discarded = projection & 0xFFFF;
        if (discarded <= 0x8000)
            continue;
        fields->half_variance = lmm_rne(projection, 16);
        if (fields->half_variance != lmm_sign_extend((uint64_t)fields->half_variance, LMM_LFWD_WIDTH))
            continue;

        // the clamped operand, one and two LSB off the bound, changes x'
        memset(&own, 0, sizeof(own));
        int64_t exact = clamp_forward(x, fields, normal, 0, &trial, &own);
        if (!(high ? own.upper[4] : own.lower[4]) || own.lower[5] || own.upper[5] || own.lower[10] || own.upper[10] || own.lower[6]
            || own.upper[6] || own.lower[1] || own.upper[1])
            continue;
        int moved = 1;
        for (int64_t shift = 1; shift <= 2; shift++) {
            lmm_saturation_t other;
            clamp_sums_t     shifted = *sums;
            memset(&other, 0, sizeof(other));
            moved &= clamp_forward(x, fields, normal, high ? -shift : shift, &shifted, &other) != exact;
        }
        if (!moved)
            continue;
        *updated = exact;
        return 0;
    }
    return -1;
}

static int build_clamp(const arguments_t *arguments, lmm_case_t *run, uint64_t seed)
{
    int64_t      normal[LMM_MAX_FACTORS] = {0};
    int64_t      updated[LMM_FORWARDS_CAPACITY];
    clamp_sums_t sums;

    if (arguments->steps != 1 || arguments->paths != 1 || arguments->factors != LMM_MAX_FACTORS
        || arguments->forwards <= CLAMP_LEAD)
        fail("the clamp profile needs --steps 1, --paths 1, 4 factors and more forwards than its lead",
             arguments->name);
    if (lmm_case_realistic(run, arguments->forwards, 1, 1, arguments->factors, seed))
        fail("cannot build the case", arguments->name);

    int high = arguments->clamp_high;
    normal[CLAMP_FACTOR] = high ? ((int64_t)1 << (LMM_NORMAL_WIDTH - 1)) - 1 : -((int64_t)1 << (LMM_NORMAL_WIDTH - 1));
    uint64_t beat = 0;
    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        beat |= ((uint64_t)normal[k] & 0xFFFFu) << (LMM_NORMAL_WIDTH * k);
    run->normals[0] = beat;

    memset(&sums, 0, sizeof(sums));
    for (int i = 0; i < arguments->forwards; i++) {
        lmm_row_fields_t fields;
        lmm_saturation_t own;

        memset(&fields, 0, sizeof(fields));
        memset(&own, 0, sizeof(own));
        if (i < CLAMP_LEAD) {
            // lead: w near 0.88 and loading -1 in the aimed factor alone
            fields.accrual = lmm_quantize(log(CLAMP_LEAD_ACCRUAL), LMM_ACCRUAL_FRACTION, LMM_ACCRUAL_WIDTH);
            run->config.x0[i] = lmm_quantize(CLAMP_LEAD_ARGUMENT, LMM_LFWD_FRACTION, LMM_LFWD_WIDTH)
                              - fields.accrual * 128;
            fields.loading[CLAMP_FACTOR] = high ? ((int64_t)1 << 17) - 1 : -((int64_t)1 << 17);
            updated[i] = clamp_forward(run->config.x0[i], &fields, normal, 0, &sums, &own);
        } else {
            run->config.x0[i] = (int64_t)(seed % 1024) - 512;
            if (clamp_row(run->config.x0[i], normal, (i % 2) ? -1 : 1, high, &sums, &fields, &updated[i]))
                return -1;
            clamp_forward(run->config.x0[i], &fields, normal, 0, &sums, &own);
        }
        run->rows[i] = lmm_row_pack(&fields);
    }

    // the model gives the predicted x' for every forward
    lmm_saturation_t saturation;
    tie_check_t      check = {updated, 0, 0};
    memset(&saturation, 0, sizeof(saturation));
    lmm_run(&run->config, tie_emit, &check, &saturation);
    if (check.count != arguments->forwards || check.differ)
        fail("the model's updates differ from the clamp profile's", arguments->name);
    return 0;
}

static void build_case(const arguments_t *arguments, lmm_case_t *run, lmm_saturation_t *saturation)
{
    int      forwards = arguments->forwards;
    int      steps    = arguments->steps;
    uint32_t paths    = (uint32_t)arguments->paths;
    int      factors  = arguments->factors;

    // point: the run's SAT_POINTS must hold that point's bit alone
    if (!strcmp(arguments->profile, "point")) {
        unsigned target = point_bit(arguments->point);
        if (!target)
            fail("--point must be 1, 5, 6 or 10", 0);
        if (lmm_case_point(run, forwards, steps, paths, factors, arguments->point, arguments->every,
                           arguments->seed))
            fail("the point profile needs 1 step, its leading rows and 2 or more factors", arguments->name);
        memset(saturation, 0, sizeof(*saturation));
        lmm_run(&run->config, 0, 0, saturation);
        if (lmm_sat_points(saturation) != target) {
            print_saturation(arguments->name, saturation);
            fail("the run clamps other points than the one asked for, or none", arguments->name);
        }
        return;
    }

    // ties: candidates from the seed until every forward meets its targets
    if (!strcmp(arguments->profile, "ties")) {
        for (int attempt = 0; attempt < EXTREME_ATTEMPTS; attempt++) {
            uint64_t candidate = arguments->seed + ATTEMPT_STRIDE * (uint64_t)attempt;
            if (!build_ties(arguments, run, candidate)) {
                printf("%s: ties candidate %d of seed %llu, %d sums at their rounding boundary\n", arguments->name,
                       attempt, (unsigned long long)arguments->seed, tie_count(arguments->forwards, arguments->factors));
                memset(saturation, 0, sizeof(*saturation));
                lmm_run(&run->config, 0, 0, saturation);
                return;
            }
            lmm_case_free(run);
        }
        fail("no candidate puts every N9 sum at its rounding boundary", arguments->name);
    }

    // clamp: candidates from the seed until every later forward carries its clamp
    if (!strcmp(arguments->profile, "clamp")) {
        for (int attempt = 0; attempt < EXTREME_ATTEMPTS; attempt++) {
            uint64_t candidate = arguments->seed + ATTEMPT_STRIDE * (uint64_t)attempt;
            if (!build_clamp(arguments, run, candidate)) {
                printf("%s: clamp candidate %d of seed %llu, %d forwards carry N4's clamped value at its %s bound to x'\n",
                       arguments->name, attempt, (unsigned long long)arguments->seed, arguments->forwards - CLAMP_LEAD,
                       arguments->clamp_high ? "upper" : "lower");
                memset(saturation, 0, sizeof(*saturation));
                lmm_run(&run->config, 0, 0, saturation);
                return;
            }
            lmm_case_free(run);
        }
        fail("no candidate carries every clamp to x'", arguments->name);
    }

    if (!strcmp(arguments->profile, "realistic")) {
        if (lmm_case_realistic(run, forwards, steps, paths, factors, arguments->seed))
            fail("cannot build the case", arguments->name);
        memset(saturation, 0, sizeof(*saturation));
        lmm_run(&run->config, 0, 0, saturation);
        return;
    }

    // extreme: candidates from the seed until every saturating point reaches
    // both bounds, or until SAT_POINTS is the mask asked for
    for (int attempt = 0; attempt < EXTREME_ATTEMPTS; attempt++) {
        uint64_t candidate = arguments->seed + ATTEMPT_STRIDE * (uint64_t)attempt;

        if (lmm_case_extreme(run, forwards, steps, paths, factors, candidate))
            fail("cannot build the case", arguments->name);
        memset(saturation, 0, sizeof(*saturation));
        lmm_run(&run->config, 0, 0, saturation);
        int found = arguments->sat_points == -1 ? reaches_every_bound(saturation)
                                                : lmm_sat_points(saturation) == (unsigned)arguments->sat_points;
        if (found) {
            printf("%s: extreme candidate %d of seed %llu\n", arguments->name, attempt,
                   (unsigned long long)arguments->seed);
            return;
        }
        lmm_case_free(run);
    }
    print_saturation(arguments->name, saturation);
    if (arguments->sat_points != -1)
        fail("no candidate gives the SAT_POINTS asked for", arguments->name);
    fail("no candidate reaches both bounds of N1, N4, N5, N6, N9 and N10", arguments->name);
}

int main(int argc, char **argv)
{
    arguments_t      arguments = parse_arguments(argc, argv);
    lmm_case_t      *run       = malloc(sizeof(lmm_case_t));
    lmm_saturation_t saturation;

    if (!run)
        fail("out of memory", 0);
    build_case(&arguments, run, &saturation);
    run->config.max_forwards = arguments.part->forwards;

    // inputs
    make_folder(arguments.out);
    int64_t outputs = lmm_output_count(run->config.forwards, run->config.steps, run->config.paths);
    write_config(&arguments, run, outputs);
    write_x0(&arguments, run);
    write_rows(&arguments, run);
    write_normals(&arguments, run);

    // expected output beats and SAT_POINTS
    expected_t expected;
    expected.beats          = open_case_file(&arguments, "expected.hex");
    expected.sat_points     = open_case_file(&arguments, "saturation.hex");
    expected.count          = 0;
    expected.tlast          = calloc((size_t)outputs + 1, sizeof(int));
    expected.forward_points = calloc((size_t)outputs + 1, sizeof(unsigned));
    if (!expected.tlast || !expected.forward_points)
        fail("out of memory", 0);
    int64_t emitted = lmm_run(&run->config, emit_expected, &expected, 0);
    close_case_file(expected.beats);
    close_case_file(expected.sat_points);
    if (emitted != outputs || expected.count != outputs)
        fail("output count differs from the configuration", arguments.name);
    if (arguments.every)
        check_every(&arguments, &expected);
    write_pause_stops(&arguments, &expected);

    printf("%s: %d forwards, %d steps, %u paths, %d rows, %lld beats, %lld outputs\n", arguments.name,
           run->config.forwards, run->config.steps, run->config.paths, run->row_count,
           (long long)run->beat_count, (long long)outputs);
    print_saturation(arguments.name, &saturation);
    unsigned sat_points = lmm_sat_points(&saturation);
    printf("%s: SAT_POINTS %02x, STATUS bit 5 %u at the end of the run\n", arguments.name, sat_points,
           lmm_status_saturated(sat_points) ? 1u : 0u);

    free(expected.tlast);
    free(expected.forward_points);
    lmm_case_free(run);
    free(run);
    return 0;
}
