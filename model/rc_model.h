// ============================================================================
// rc_model.h : reference model types and entry points
// ============================================================================

#ifndef RC_MODEL_H
#define RC_MODEL_H

#include <stdint.h>

// ----------------------------------------------------------------------------
// Sizes and codes
// ----------------------------------------------------------------------------

#define RC_MAX_BLOCKS  2048
#define RC_MAX_FRAMES  64
#define RC_MAX_PASSES  (RC_MAX_FRAMES + 1)
#define RC_BANKS       16
#define RC_SATURATE    0xFFFFFFFFu

enum { TYPE_I = 0, TYPE_P = 1, TYPE_B = 2 };
enum { SEL_LIST0 = 0, SEL_LIST1 = 1, SEL_BI = 2, SEL_NONE = 3 };

// register addresses
enum {
    REG_SUMMARY_BASE = 0x10,
    REG_RECORD_BASE  = 0x14,
    REG_FRAME_STRIDE = 0x18,
    REG_GEOMETRY     = 0x1C,
    REG_FRAMES       = 0x20,
    REG_FACTORS      = 0x24,
    REG_THRESHOLDS   = 0x28,
    REG_BANKMAP      = 0x2C,
    REG_OPTIONS      = 0x30
};

// fixed address map of every case
#define RC_SUMMARY_BASE  0x00000000u
#define RC_RECORD_BASE   0x00001000u
#define RC_FRAME_STRIDE  0x00004000u

// ----------------------------------------------------------------------------
// Run description
// ----------------------------------------------------------------------------

struct rc_config {
    unsigned width;
    unsigned height;
    unsigned frames;
    unsigned factor_f;
    unsigned factor_s;
    unsigned cut_thr;
    unsigned b_thr;
    unsigned bank_k;
    unsigned bank_m;
    unsigned uncoded_anchor;
    unsigned gop_max;
};

struct rc_input {
    struct rc_config config;
    uint32_t intra_sum[RC_MAX_FRAMES];
    uint32_t inter_sum[RC_MAX_FRAMES];
    uint64_t records[RC_MAX_FRAMES][RC_MAX_BLOCKS];
};

struct rc_pass {
    unsigned frame;
    unsigned type;
    unsigned prev_half;
    unsigned next_half;
    unsigned take;
    unsigned launch;
};

struct rc_plan {
    unsigned type[RC_MAX_FRAMES];
    unsigned cut[RC_MAX_FRAMES];
    unsigned easy[RC_MAX_FRAMES];
    unsigned anchor[RC_MAX_FRAMES];
    unsigned anchor_count;
    struct rc_pass pass[RC_MAX_PASSES];
    unsigned pass_count;
};

struct rc_result {
    int invalid;
    uint32_t acc[2][RC_MAX_BLOCKS];
    uint64_t offset[RC_MAX_BLOCKS];
    unsigned offset_count;
    uint64_t descriptor[RC_MAX_FRAMES];
    unsigned descriptor_count;
};

// ----------------------------------------------------------------------------
// Record fields and lane jobs
// ----------------------------------------------------------------------------

struct rc_record {
    unsigned intra;
    unsigned inter;
    unsigned select;
    int mv0x, mv0y, mv1x, mv1y;
};

struct rc_job {
    int vx, vy;
    unsigned half;
    uint32_t value;
};

struct rc_target {
    unsigned valid;
    unsigned pos;
    unsigned weight;
};

uint64_t rc_pack_record(const struct rc_record *record);
void     rc_unpack_record(uint64_t word, struct rc_record *record);

uint32_t rc_amount(unsigned intra, unsigned inter, uint32_t prop_in, unsigned factor_f);
unsigned rc_jobs(const struct rc_pass *pass, const struct rc_record *record,
                 uint32_t amount, struct rc_job jobs[2]);
void     rc_targets(int vx, int vy, unsigned x, unsigned y, unsigned width, unsigned height,
                    struct rc_target targets[4]);
uint32_t rc_part(uint32_t value, unsigned weight);
uint32_t rc_saturating_add(uint32_t a, uint32_t b);

unsigned rc_log2(uint32_t value);
unsigned rc_offset(unsigned intra, uint32_t take, unsigned factor_s);
uint64_t rc_offset_word(unsigned offset, unsigned pos, unsigned frame);
uint64_t rc_descriptor(unsigned frame, unsigned type, unsigned zero_map, unsigned count,
                       unsigned length, unsigned sequence);

unsigned rc_bank(unsigned pos, unsigned k, unsigned m);
unsigned rc_word(unsigned pos);

int  rc_config_valid(const struct rc_config *config);
void rc_decide(const struct rc_input *input, struct rc_plan *plan);
void rc_plan_passes(const struct rc_config *config, struct rc_plan *plan);
void rc_run(const struct rc_input *input, struct rc_plan *plan, struct rc_result *result);

// ----------------------------------------------------------------------------
// Bank table, cases, cycle estimate, self-test
// ----------------------------------------------------------------------------

struct rc_bank_choice {
    unsigned k, m;
    int groups_2x2;
    int groups_5x2;
};

int  rc_bank_search(unsigned width, struct rc_bank_choice *choice);
int  rc_bank_groups_distinct(unsigned width, unsigned height, unsigned k, unsigned m,
                             unsigned columns, unsigned rows);
int  rc_bank_bijective(unsigned k, unsigned m);
int  rc_write_bank_table(const char *path);

int  rc_build_case(const char *name, struct rc_input *input);
int  rc_write_cases(const char *directory, const char *only);

struct rc_cycles {
    uint64_t run;
    uint64_t stall;
};

#define RC_AXI_LATENCY 64

void rc_estimate(const struct rc_input *input, const struct rc_plan *plan, unsigned lanes,
                 int merge, unsigned latency, struct rc_cycles *cycles);
int  rc_print_estimate(void);

int  rc_self_test(void);

#endif
