// ---------------------------------------------------------------------------
// lmm_profile.h: seeded inputs for the model's test cases
// ---------------------------------------------------------------------------

#ifndef LMM_PROFILE_H
#define LMM_PROFILE_H

#include <stdint.h>

#include "lmm_model.h"

// Largest path count a case may hold in memory
#define LMM_CASE_MAX_PATHS (1u << 20)

// splitmix64 with a Box-Muller spare
typedef struct {
    uint64_t state;
    int      has_spare;
    double   spare;
} lmm_random_t;

// Inputs of one run: configuration, loading rows and normals beats
typedef struct {
    lmm_config_t config;
    lmm_row_t    rows[LMM_ROWS_CAPACITY];
    int          row_count;
    int64_t      beat_count;
    uint64_t    *normals;
} lmm_case_t;

void     lmm_random_seed(lmm_random_t *random, uint64_t seed);
uint64_t lmm_random_next(lmm_random_t *random);
double   lmm_random_uniform(lmm_random_t *random);
double   lmm_random_gaussian(lmm_random_t *random);
int64_t  lmm_random_range(lmm_random_t *random, int64_t minimum, int64_t maximum);
int64_t  lmm_quantize(double value, int fraction, int width);

// Each returns 0, or -1 when the sizes are out of range or memory runs out.
// N may be up to LMM_FORWARDS_CAPACITY; the case's part is the smallest that
// holds N (config.max_forwards), and a caller may set a larger one.
// lmm_case_point aims at one narrowing point (1, 5, 6 or 10) alone, in one
// step of at least its leading rows (2 for N5, 1 for the others) and 2 or
// more factors. With every set, every path step clamps at that point, and
// otherwise some do and others do not.
int  lmm_case_realistic(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, uint64_t seed);
int  lmm_case_extreme(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, uint64_t seed);
int  lmm_case_point(lmm_case_t *run, int forwards, int steps, uint32_t paths, int factors, int point,
                    int every, uint64_t seed);
void lmm_case_free(lmm_case_t *run);

#endif
