// ---------------------------------------------------------------------------
// lmm_gen.c: test case generator for the bench
// ---------------------------------------------------------------------------

#include <errno.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>
#include <sys/stat.h>

#include "lmm_model.h"
#include "lmm_profile.h"

#define DEFAULT_FACTORS  3
#define EXTREME_ATTEMPTS 1000
#define ATTEMPT_STRIDE   0x632BE59BD9B4E019ull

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
    uint64_t    seed;
} arguments_t;

static void usage(void)
{
    fprintf(stderr, "usage: lmm_gen --name NAME --forwards N --steps S --paths P --seed SEED\n"
                    "               --profile realistic|extreme|point --out DIR [--factors K]\n"
                    "               [--part lmm_stepper|lmm_stepper_f60]\n"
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
    arguments_t arguments = {0, &parts[0], 0, 0, -1, -1, -1, DEFAULT_FACTORS, 0, 0, -1, 0};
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
        && strcmp(arguments.profile, "point"))
        fail("unknown profile", arguments.profile);
    if (!strcmp(arguments.profile, "point") != (arguments.point != 0))
        fail("--point goes with the point profile, and only there", 0);
    if (arguments.every != 0 && (arguments.every != 1 || arguments.point == 0))
        fail("--every is 1, with --point", 0);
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
