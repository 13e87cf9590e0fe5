// ---------------------------------------------------------------------------
// lmm_model.c: bit-exact model of the forward-rate path stepper
// ---------------------------------------------------------------------------

#include "lmm_model.h"

#include "lmm_dwu_table.h"

// ---------------------------------------------------------------------------
// Rounding and saturation
// ---------------------------------------------------------------------------

// value / 2^shift, rounded to nearest, ties to even
int64_t lmm_rne(int64_t value, int shift)
{
    if (shift == 0)
        return value;

    int64_t divisor   = (int64_t)1 << shift;
    int64_t quotient  = value / divisor;
    int64_t remainder = value % divisor;

    // floor division
    if (remainder < 0) {
        quotient  -= 1;
        remainder += divisor;
    }

    int64_t half = divisor / 2;
    if (remainder > half || (remainder == half && (quotient & 1)))
        quotient += 1;
    return quotient;
}

// clamp to a signed width, counting each clamp at its bound
int64_t lmm_sat(int64_t value, int width, uint64_t *lower, uint64_t *upper)
{
    int64_t minimum = -((int64_t)1 << (width - 1));
    int64_t maximum = ((int64_t)1 << (width - 1)) - 1;

    if (value < minimum) {
        if (lower)
            *lower += 1;
        return minimum;
    }
    if (value > maximum) {
        if (upper)
            *upper += 1;
        return maximum;
    }
    return value;
}

int64_t lmm_sign_extend(uint64_t value, int width)
{
    uint64_t mask = ((uint64_t)1 << width) - 1;
    uint64_t sign = (uint64_t)1 << (width - 1);

    value &= mask;
    if (value & sign)
        return (int64_t)value - (int64_t)((uint64_t)1 << width);
    return (int64_t)value;
}

static int64_t saturate_at(int64_t value, int width, lmm_saturation_t *saturation, int point)
{
    if (!saturation)
        return lmm_sat(value, width, 0, 0);
    return lmm_sat(value, width, &saturation->lower[point], &saturation->upper[point]);
}

// ---------------------------------------------------------------------------
// SAT_POINTS and STATUS bit 5
// ---------------------------------------------------------------------------

// Points of SAT_POINTS bits 0 .. 5
const int lmm_sat_point[LMM_SAT_POINT_COUNT] = {1, 4, 5, 6, 9, 10};

unsigned lmm_sat_points(const lmm_saturation_t *saturation)
{
    unsigned points = 0;

    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
        int point = lmm_sat_point[b];
        if (saturation->lower[point] || saturation->upper[point])
            points |= 1u << b;
    }
    return points;
}

unsigned lmm_status_saturated(unsigned sat_points)
{
    return sat_points != 0 ? LMM_STATUS_SATURATED : 0;
}

// ---------------------------------------------------------------------------
// INFO
// ---------------------------------------------------------------------------

uint32_t lmm_info_part(int factors, int max_forwards)
{
    uint32_t info = (uint32_t)LMM_REVISION << 24;

    info |= (uint32_t)max_forwards << 16;
    info |= (uint32_t)LMM_SLOTS << 8;
    info |= (uint32_t)factors & 0xFu;
    return info;
}

uint32_t lmm_info(int factors)
{
    return lmm_info_part(factors, LMM_MAX_FORWARDS);
}

// ---------------------------------------------------------------------------
// Parts
// ---------------------------------------------------------------------------

int lmm_part_max_forwards(const lmm_config_t *config)
{
    return config->max_forwards == 0 ? LMM_MAX_FORWARDS : config->max_forwards;
}

int lmm_part_row_count(int max_forwards)
{
    return max_forwards > LMM_MAX_FORWARDS ? LMM_F60_ROW_COUNT : LMM_ROW_COUNT;
}

// ---------------------------------------------------------------------------
// Pause on saturation
// ---------------------------------------------------------------------------

// N1, N4, N5, N6, N9, N10
const int lmm_sat_point_cycle[LMM_SAT_POINT_COUNT] = {4, 11, 14, 15, 22, 25};

int lmm_clamp_cycle(unsigned forward_points)
{
    int cycle = -1;

    for (int b = 0; b < LMM_SAT_POINT_COUNT; b++) {
        if ((forward_points & (1u << b)) && (cycle < 0 || lmm_sat_point_cycle[b] < cycle))
            cycle = lmm_sat_point_cycle[b];
    }
    return cycle;
}

// Beat b issues in cycle b - from. The earliest clamp is registered in cycle
// T, its pulse with it, and the state register leaves running at the edge
// of cycle T + 1. A turn that has issued its first forward by that edge runs
// to its end: the turn of beat from + T + 1.
void lmm_sat_pause_next(const unsigned *forward_points, const int *tlast, int64_t beats, int64_t from,
                        lmm_sat_pause_t *pause)
{
    int64_t request = -1;

    pause->clamped   = -1;
    pause->cycle     = -1;
    pause->stop      = beats;
    pause->completes = 1;

    // earliest registered clamp; a forward issued after it cannot be earlier
    // by more than the largest cycle
    for (int64_t b = from; b < beats; b++) {
        int cycle = lmm_clamp_cycle(forward_points[b]);
        if (request >= 0 && b - from > request)
            break;
        if (cycle >= 0 && (request < 0 || b - from + cycle < request)) {
            request        = b - from + cycle;
            pause->clamped = b;
            pause->cycle   = cycle;
        }
    }
    if (request < 0)
        return;

    // the turn that holds the last first forward to issue
    int64_t last = from + request + 1;
    if (last >= beats)
        return;
    while (!tlast[last])
        last += 1;
    pause->stop      = last + 1;
    pause->completes = pause->stop == beats;
}

// ---------------------------------------------------------------------------
// Drift weight
// ---------------------------------------------------------------------------

#define SEGMENT_SHIFT 15
#define FRACTION_MASK ((1 << SEGMENT_SHIFT) - 1)

// g(y) by segment table and linear interpolation; y is a 24-bit weight argument
int64_t lmm_drift_weight(int64_t argument, lmm_saturation_t *saturation, int point)
{
    int64_t offset   = argument + ((int64_t)1 << (LMM_LFWD_WIDTH - 1));
    int     segment  = (int)(offset >> SEGMENT_SHIFT);
    int64_t fraction = offset & FRACTION_MASK;

    int64_t interpolated = (int64_t)lmm_dwu_base[segment] * ((int64_t)1 << SEGMENT_SHIFT)
                         + (int64_t)lmm_dwu_slope[segment] * fraction;
    return saturate_at(lmm_rne(interpolated, SEGMENT_SHIFT), LMM_WEIGHT_WIDTH, saturation, point);
}

// ---------------------------------------------------------------------------
// Narrowing points N1 .. N10
// ---------------------------------------------------------------------------

// N1: y = sat_24(x + t * 2^7)
int64_t lmm_n1_weight_argument(int64_t lfwd, int64_t accrual, lmm_saturation_t *saturation)
{
    return saturate_at(lfwd + accrual * 128, LMM_LFWD_WIDTH, saturation, 1);
}

// N2: w = rne(T[j] * 2^15 + D[j] * f, 15)
int64_t lmm_n2_drift_weight(int64_t argument, lmm_saturation_t *saturation)
{
    return lmm_drift_weight(argument, saturation, 2);
}

// N3: A_k + w * l_k, exact
int64_t lmm_n3_accumulate(int64_t accum, int64_t weight, int64_t loading)
{
    return accum + weight * loading;
}

// N4: S_k = sat_24(rne(A_k + Z_k * 2^22, 16))
int64_t lmm_n4_predictor_operand(int64_t accum, int64_t normal, lmm_saturation_t *saturation)
{
    int64_t sum = accum + normal * ((int64_t)1 << 22);
    return saturate_at(lmm_rne(sum, 16), LMM_OPERAND_WIDTH, saturation, 4);
}

// x * 2^16 + sum_k l_k * operand_k - h * 2^16, exact
static int64_t projection(int64_t lfwd, const int64_t *loading, const int64_t *operand,
                          int64_t half_variance, int factors)
{
    int64_t sum = lfwd * ((int64_t)1 << 16) - half_variance * ((int64_t)1 << 16);

    for (int k = 0; k < factors; k++)
        sum += loading[k] * operand[k];
    return sum;
}

// N5: xp = sat_24(rne(x * 2^16 + sum_k l_k * S_k - h * 2^16, 16))
int64_t lmm_n5_predicted(int64_t lfwd, const int64_t *loading, const int64_t *operand,
                         int64_t half_variance, int factors, lmm_saturation_t *saturation)
{
    int64_t sum = projection(lfwd, loading, operand, half_variance, factors);
    return saturate_at(lmm_rne(sum, 16), LMM_LFWD_WIDTH, saturation, 5);
}

// N6: yc = sat_24(xp + t * 2^7)
int64_t lmm_n6_weight_argument(int64_t predicted, int64_t accrual, lmm_saturation_t *saturation)
{
    return saturate_at(predicted + accrual * 128, LMM_LFWD_WIDTH, saturation, 6);
}

// N7: wc from yc as N2
int64_t lmm_n7_drift_weight(int64_t argument, lmm_saturation_t *saturation)
{
    return lmm_drift_weight(argument, saturation, 7);
}

// N8: C_k + wc * l_k, exact
int64_t lmm_n8_accumulate(int64_t accum, int64_t weight, int64_t loading)
{
    return accum + weight * loading;
}

// N9: R_k = sat_24(rne(A_k + C_k + Z_k * 2^23, 17))
int64_t lmm_n9_corrector_operand(int64_t accum, int64_t corrector_accum, int64_t normal,
                                 lmm_saturation_t *saturation)
{
    int64_t sum = accum + corrector_accum + normal * ((int64_t)1 << 23);
    return saturate_at(lmm_rne(sum, 17), LMM_OPERAND_WIDTH, saturation, 9);
}

// N10: x' = sat_24(rne(x * 2^16 + sum_k l_k * R_k - h * 2^16, 16))
int64_t lmm_n10_updated(int64_t lfwd, const int64_t *loading, const int64_t *operand,
                        int64_t half_variance, int factors, lmm_saturation_t *saturation)
{
    int64_t sum = projection(lfwd, loading, operand, half_variance, factors);
    return saturate_at(lmm_rne(sum, 16), LMM_LFWD_WIDTH, saturation, 10);
}

// ---------------------------------------------------------------------------
// Rows, normals and beats
// ---------------------------------------------------------------------------

#define HALF_VARIANCE_LSB 72
#define ACCRUAL_LSB       96

// base_n = sum of (N - m) over m < n
int lmm_row_base(int forwards, int step)
{
    int base = 0;

    for (int m = 0; m < step; m++)
        base += forwards - m;
    return base;
}

// bits [lsb + width - 1 : lsb] of a row
static uint64_t row_field(lmm_row_t row, int lsb, int width)
{
    uint64_t mask = ((uint64_t)1 << width) - 1;

    if (lsb >= 64)
        return (row.high >> (lsb - 64)) & mask;
    if (lsb + width <= 64)
        return (row.low >> lsb) & mask;
    return ((row.low >> lsb) | (row.high << (64 - lsb))) & mask;
}

static void row_set_field(lmm_row_t *row, int lsb, int width, int64_t value)
{
    uint64_t field = (uint64_t)value & (((uint64_t)1 << width) - 1);

    if (lsb >= 64) {
        row->high |= field << (lsb - 64);
        return;
    }
    row->low |= field << lsb;
    if (lsb + width > 64)
        row->high |= field >> (64 - lsb);
}

void lmm_row_unpack(lmm_row_t row, lmm_row_fields_t *fields)
{
    for (int k = 0; k < LMM_MAX_FACTORS; k++) {
        uint64_t bits = row_field(row, LMM_LOADING_WIDTH * k, LMM_LOADING_WIDTH);
        fields->loading[k] = lmm_sign_extend(bits, LMM_LOADING_WIDTH);
    }
    fields->half_variance = lmm_sign_extend(row_field(row, HALF_VARIANCE_LSB, LMM_LFWD_WIDTH), LMM_LFWD_WIDTH);
    fields->accrual       = lmm_sign_extend(row_field(row, ACCRUAL_LSB, LMM_ACCRUAL_WIDTH), LMM_ACCRUAL_WIDTH);
}

lmm_row_t lmm_row_pack(const lmm_row_fields_t *fields)
{
    lmm_row_t row = {0, 0};

    for (int k = 0; k < LMM_MAX_FACTORS; k++)
        row_set_field(&row, LMM_LOADING_WIDTH * k, LMM_LOADING_WIDTH, fields->loading[k]);
    row_set_field(&row, HALF_VARIANCE_LSB, LMM_LFWD_WIDTH, fields->half_variance);
    row_set_field(&row, ACCRUAL_LSB, LMM_ACCRUAL_WIDTH, fields->accrual);
    return row;
}

// factor k of a normals beat, tdata[16k+15:16k]
int64_t lmm_beat_normal(uint64_t beat, int factor)
{
    return lmm_sign_extend(beat >> (LMM_NORMAL_WIDTH * factor), LMM_NORMAL_WIDTH);
}

uint64_t lmm_beat_tdata(int64_t lfwd, int forward, int step, uint32_t path)
{
    uint64_t tdata = (uint64_t)lfwd & (((uint64_t)1 << LMM_LFWD_WIDTH) - 1);

    tdata |= (uint64_t)forward << LMM_BEAT_FORWARD_SHIFT;
    tdata |= (uint64_t)step << LMM_BEAT_STEP_SHIFT;
    tdata |= ((uint64_t)path & (((uint64_t)1 << LMM_PATH_BITS) - 1)) << LMM_BEAT_PATH_SHIFT;
    return tdata;
}

// ---------------------------------------------------------------------------
// One path step
// ---------------------------------------------------------------------------

void lmm_path_step(int64_t *lfwd, const lmm_row_t *rows, int forwards, int step, int factors,
                   uint64_t normals, lmm_saturation_t *saturation, unsigned *forward_points)
{
    int64_t normal[LMM_MAX_FACTORS];
    int64_t accum[LMM_MAX_FACTORS]           = {0};
    int64_t corrector_accum[LMM_MAX_FACTORS] = {0};
    int64_t operand[LMM_MAX_FACTORS];
    int     base = lmm_row_base(forwards, step);

    for (int k = 0; k < factors; k++)
        normal[k] = lmm_beat_normal(normals, k);

    for (int i = step; i < forwards; i++) {
        lmm_row_fields_t row;
        lmm_saturation_t own;
        lmm_row_unpack(rows[base + i - step], &row);
        int64_t x = lfwd[i];

        // this forward's clamps, counted apart first
        for (int point = 0; point < LMM_POINTS; point++) {
            own.lower[point] = 0;
            own.upper[point] = 0;
        }

        // predictor
        int64_t argument = lmm_n1_weight_argument(x, row.accrual, &own);
        int64_t weight   = lmm_n2_drift_weight(argument, &own);
        for (int k = 0; k < factors; k++)
            accum[k] = lmm_n3_accumulate(accum[k], weight, row.loading[k]);
        for (int k = 0; k < factors; k++)
            operand[k] = lmm_n4_predictor_operand(accum[k], normal[k], &own);
        int64_t predicted = lmm_n5_predicted(x, row.loading, operand, row.half_variance, factors, &own);

        // corrector
        int64_t corrector_argument = lmm_n6_weight_argument(predicted, row.accrual, &own);
        int64_t corrector_weight   = lmm_n7_drift_weight(corrector_argument, &own);
        for (int k = 0; k < factors; k++)
            corrector_accum[k] = lmm_n8_accumulate(corrector_accum[k], corrector_weight, row.loading[k]);
        for (int k = 0; k < factors; k++)
            operand[k] = lmm_n9_corrector_operand(accum[k], corrector_accum[k], normal[k], &own);
        lfwd[i] = lmm_n10_updated(x, row.loading, operand, row.half_variance, factors, &own);

        // run counts and the forward's SAT_POINTS bits
        if (saturation) {
            for (int point = 0; point < LMM_POINTS; point++) {
                saturation->lower[point] += own.lower[point];
                saturation->upper[point] += own.upper[point];
            }
        }
        if (forward_points)
            forward_points[i] = lmm_sat_points(&own);
    }
}

// ---------------------------------------------------------------------------
// Whole run in scheduler order
// ---------------------------------------------------------------------------

typedef struct {
    int      active;
    uint32_t path;
    int      step;
    int64_t  lfwd[LMM_FORWARDS_CAPACITY];
} slot_t;

int64_t lmm_output_count(int forwards, int steps, uint32_t paths)
{
    return (int64_t)paths * lmm_row_base(forwards, steps);
}

int64_t lmm_run(const lmm_config_t *config, lmm_emit_t emit, void *context, lmm_saturation_t *saturation)
{
    slot_t        slot[LMM_SLOTS];
    int           forwards = config->forwards;
    int           steps    = config->steps;
    int           maximum  = lmm_part_max_forwards(config);

    // start test of section 6.2
    if (maximum != LMM_MAX_FORWARDS && maximum != LMM_F60_MAX_FORWARDS)
        return -1;
    if (forwards < 1 || forwards > maximum || steps < 1 || steps > forwards)
        return -1;
    if (config->factors < 1 || config->factors > LMM_MAX_FACTORS)
        return -1;

    // slots 0 .. min(32, PATH_COUNT) - 1 take paths 0 upwards
    uint32_t started = 0;
    int      active  = 0;
    for (int s = 0; s < LMM_SLOTS; s++) {
        slot[s].active = started < config->paths;
        slot[s].path   = started;
        slot[s].step   = 0;
        if (slot[s].active) {
            started += 1;
            active  += 1;
        }
    }

    // turns in strict slot order, inactive slots skipped; SAT_POINTS gathers
    // the points of every forward in issue order
    int64_t  beats      = 0;
    int64_t  outputs    = 0;
    unsigned sat_points = 0;
    while (active > 0) {
        for (int s = 0; s < LMM_SLOTS; s++) {
            if (!slot[s].active)
                continue;

            int step = slot[s].step;
            if (step == 0) {
                for (int i = 0; i < forwards; i++)
                    slot[s].lfwd[i] = config->x0[i];
            }

            unsigned forward_points[LMM_FORWARDS_CAPACITY];
            lmm_path_step(slot[s].lfwd, config->rows, forwards, step, config->factors,
                          config->normals[beats], saturation, forward_points);
            beats += 1;

            for (int i = step; i < forwards; i++) {
                uint64_t tdata = lmm_beat_tdata(slot[s].lfwd[i], i, step, slot[s].path);
                sat_points |= forward_points[i];
                if (emit)
                    emit(context, tdata, i == forwards - 1, sat_points, forward_points[i]);
                outputs += 1;
            }

            // finished path: the slot takes the next unstarted path
            slot[s].step = step + 1;
            if (slot[s].step == steps) {
                if (started < config->paths) {
                    slot[s].path = started;
                    slot[s].step = 0;
                    started += 1;
                } else {
                    slot[s].active = 0;
                    active -= 1;
                }
            }
        }
    }
    return outputs;
}
