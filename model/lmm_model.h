// ---------------------------------------------------------------------------
// lmm_model.h: bit-exact model of the forward-rate path stepper
// ---------------------------------------------------------------------------
// Every quantity is an int64_t holding the integer of its fixed-point format
// (specification, section 3.1). The functions lmm_n1 .. lmm_n10 are the
// narrowing points N1 .. N10 of section 3.3, one each.

#ifndef LMM_MODEL_H
#define LMM_MODEL_H

#include <stdint.h>

// Sizes
#define LMM_MAX_FACTORS  4
#define LMM_SLOTS        32

// Parts: the largest N and the loading rows of lmm_stepper (release 1.2 and
// the grade lmm_stepper_1067) and of the long-tenor derivative lmm_stepper_f60
#define LMM_MAX_FORWARDS     40
#define LMM_ROW_COUNT        1024
#define LMM_F60_MAX_FORWARDS 60
#define LMM_F60_ROW_COUNT    2048

// Array sizes, the largest part's
#define LMM_FORWARDS_CAPACITY 60
#define LMM_ROWS_CAPACITY     2048

// Widths and fraction bits
#define LMM_LFWD_WIDTH       24
#define LMM_LFWD_FRACTION    19
#define LMM_ACCRUAL_WIDTH    16
#define LMM_ACCRUAL_FRACTION 12
#define LMM_LOADING_WIDTH    18
#define LMM_LOADING_FRACTION 17
#define LMM_NORMAL_WIDTH     16
#define LMM_NORMAL_FRACTION  12
#define LMM_WEIGHT_WIDTH     18
#define LMM_WEIGHT_FRACTION  17
#define LMM_ACCUM_WIDTH      48
#define LMM_ACCUM_FRACTION   34
#define LMM_OPERAND_WIDTH    24
#define LMM_OPERAND_FRACTION 18

// Output beat fields
#define LMM_BEAT_FORWARD_SHIFT 24
#define LMM_BEAT_STEP_SHIFT    30
#define LMM_BEAT_PATH_SHIFT    36
#define LMM_PATH_BITS          28

// Narrowing points that saturate, indexed 1 .. 10 as N1 .. N10
#define LMM_POINTS 11

typedef struct {
    uint64_t lower[LMM_POINTS];
    uint64_t upper[LMM_POINTS];
} lmm_saturation_t;

// SAT_POINTS register (interface specification, section 3): bit b is set
// when point lmm_sat_point[b] clamps a value of a forward update of the run.
// STATUS bit 5 is set when SAT_POINTS is not 0.
#define LMM_SAT_POINT_COUNT  6
#define LMM_STATUS_SATURATED 0x20u

extern const int lmm_sat_point[LMM_SAT_POINT_COUNT];

// Cycle after issue (specification, section 5.1) in which the point of
// SAT_POINTS bit b registers its clamped value, and its pulse with it
extern const int lmm_sat_point_cycle[LMM_SAT_POINT_COUNT];

// INFO register (interface specification, section 3): REVISION in [31:24],
// the major release in [31:28] and the minor in [27:24]
#define LMM_REVISION_MAJOR 1
#define LMM_REVISION_MINOR 2
#define LMM_REVISION       ((LMM_REVISION_MAJOR << 4) | LMM_REVISION_MINOR)

// One loading row, 128 bits
typedef struct {
    uint64_t low;    // bits [63:0]
    uint64_t high;   // bits [127:64]
} lmm_row_t;

// Fields of one loading row
typedef struct {
    int64_t loading[LMM_MAX_FACTORS];
    int64_t half_variance;
    int64_t accrual;
} lmm_row_fields_t;

// One run of the engine, as the registers, the loading macros and the normals stream give it
typedef struct {
    int             forwards;      // NUM_FWD, N
    int             steps;         // NUM_STEPS
    uint32_t        paths;         // PATH_COUNT
    int             factors;       // NUM_FACTORS, K
    int             max_forwards;  // the part's largest N: LMM_MAX_FORWARDS or LMM_F60_MAX_FORWARDS, 0 for the first
    int64_t         x0[LMM_FORWARDS_CAPACITY];
    const lmm_row_t *rows;         // rows 0 .. base(steps) - 1
    const uint64_t  *normals;      // beats, paths * steps of them, in the order taken
} lmm_config_t;

// Output beat consumer: tdata and tlast, in pipeline order, SAT_POINTS
// once the beat's forward is updated (the points that this forward and every
// forward issued before it in the run have clamped) and the SAT_POINTS bits of
// this forward's own update
typedef void (*lmm_emit_t)(void *context, uint64_t tdata, int tlast, unsigned sat_points,
                           unsigned forward_points);

// Pause on saturation (CTRL bit 2, sat_pause, interface specification,
// section 3.2): the pause that a run meets after it starts or resumes at the
// first beat of a path step, with one forward issued in every cycle from there
// on. The engine leaves running one cycle after the earliest clamped value is
// registered, a turn whose first forward issues in that cycle or before runs
// to its end, and no later turn starts.
typedef struct {
    int64_t clamped;    // beat of the forward whose clamp requests the pause, -1 for none
    int     cycle;      // cycle after that forward's issue in which its clamped value is registered
    int64_t stop;       // beats issued before issue stops, a path-step boundary
    int     completes;  // 1 when the run completes first: no request, or one after the last turn started
} lmm_sat_pause_t;

// Rounding and saturation (section 3.2)
int64_t lmm_rne(int64_t value, int shift);
int64_t lmm_sat(int64_t value, int width, uint64_t *lower, uint64_t *upper);
int64_t lmm_sign_extend(uint64_t value, int width);

// SAT_POINTS of a run's counts, and STATUS bit 5 of a SAT_POINTS value
unsigned lmm_sat_points(const lmm_saturation_t *saturation);
unsigned lmm_status_saturated(unsigned sat_points);

// INFO of lmm_stepper with the given factor count, and of the part with the given largest N
uint32_t lmm_info(int factors);
uint32_t lmm_info_part(int factors, int max_forwards);

// Largest N and loading rows of a run's part
int lmm_part_max_forwards(const lmm_config_t *config);
int lmm_part_row_count(int max_forwards);

// Earliest cycle after issue of a forward's clamps, -1 when it clamps nowhere
int lmm_clamp_cycle(unsigned forward_points);

// The pause of a run with sat_pause set, started or resumed at beat `from`,
// from the SAT_POINTS bits of each forward's own update and tlast of each beat
void lmm_sat_pause_next(const unsigned *forward_points, const int *tlast, int64_t beats, int64_t from,
                        lmm_sat_pause_t *pause);

// Drift weight by table and interpolation (section 3.4)
int64_t lmm_drift_weight(int64_t argument, lmm_saturation_t *saturation, int point);

// Narrowing points (section 3.3)
int64_t lmm_n1_weight_argument(int64_t lfwd, int64_t accrual, lmm_saturation_t *saturation);
int64_t lmm_n2_drift_weight(int64_t argument, lmm_saturation_t *saturation);
int64_t lmm_n3_accumulate(int64_t accum, int64_t weight, int64_t loading);
int64_t lmm_n4_predictor_operand(int64_t accum, int64_t normal, lmm_saturation_t *saturation);
int64_t lmm_n5_predicted(int64_t lfwd, const int64_t *loading, const int64_t *operand,
                         int64_t half_variance, int factors, lmm_saturation_t *saturation);
int64_t lmm_n6_weight_argument(int64_t predicted, int64_t accrual, lmm_saturation_t *saturation);
int64_t lmm_n7_drift_weight(int64_t argument, lmm_saturation_t *saturation);
int64_t lmm_n8_accumulate(int64_t accum, int64_t weight, int64_t loading);
int64_t lmm_n9_corrector_operand(int64_t accum, int64_t corrector_accum, int64_t normal,
                                 lmm_saturation_t *saturation);
int64_t lmm_n10_updated(int64_t lfwd, const int64_t *loading, const int64_t *operand,
                        int64_t half_variance, int factors, lmm_saturation_t *saturation);

// Rows, normals and beats
int      lmm_row_base(int forwards, int step);
void     lmm_row_unpack(lmm_row_t row, lmm_row_fields_t *fields);
lmm_row_t lmm_row_pack(const lmm_row_fields_t *fields);
int64_t  lmm_beat_normal(uint64_t beat, int factor);
uint64_t lmm_beat_tdata(int64_t lfwd, int forward, int step, uint32_t path);

// One path step of one path: log-forwards step .. N-1 updated in place.
// forward_points[i], when given, takes the SAT_POINTS bits of forward i's own update.
void lmm_path_step(int64_t *lfwd, const lmm_row_t *rows, int forwards, int step, int factors,
                   uint64_t normals, lmm_saturation_t *saturation, unsigned *forward_points);

// A whole run in the scheduler order of section 4.1; returns the beat count, or -1 on a refused start
// (N from 1 to the part's largest, NUM_STEPS from 1 to N)
int64_t lmm_run(const lmm_config_t *config, lmm_emit_t emit, void *context, lmm_saturation_t *saturation);
int64_t lmm_output_count(int forwards, int steps, uint32_t paths);

#endif
