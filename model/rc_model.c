// ============================================================================
// rc_model.c : bit-exact arithmetic, frame types and passes
// ============================================================================

#include <string.h>

#include "rc_model.h"
#include "rc_tables.h"

// ----------------------------------------------------------------------------
// Record fields
// ----------------------------------------------------------------------------

static int sign_extend(uint64_t raw, unsigned bits)
{
    int value = (int)raw;
    return value >= (1 << (bits - 1)) ? value - (1 << bits) : value;
}

static uint64_t field(int value, unsigned bits)
{
    return (uint64_t)((unsigned)value & ((1u << bits) - 1));
}

uint64_t rc_pack_record(const struct rc_record *record)
{
    return (uint64_t)(record->intra & 0xFFFF)
         | (uint64_t)(record->inter & 0xFFFF) << 16
         | (uint64_t)(record->select & 3) << 32
         | field(record->mv0x, 8) << 34
         | field(record->mv0y, 7) << 42
         | field(record->mv1x, 8) << 49
         | field(record->mv1y, 7) << 57;
}

void rc_unpack_record(uint64_t word, struct rc_record *record)
{
    record->intra  = (unsigned)(word & 0xFFFF);
    record->inter  = (unsigned)(word >> 16 & 0xFFFF);
    record->select = (unsigned)(word >> 32 & 3);
    record->mv0x   = sign_extend(word >> 34 & 0xFF, 8);
    record->mv0y   = sign_extend(word >> 42 & 0x7F, 7);
    record->mv1x   = sign_extend(word >> 49 & 0xFF, 8);
    record->mv1y   = sign_extend(word >> 57 & 0x7F, 7);
}

// ----------------------------------------------------------------------------
// Amount
// ----------------------------------------------------------------------------

static unsigned leading_zeros(uint32_t value, unsigned bits)
{
    unsigned count = 0;
    for (unsigned bit = bits; bit-- > 0 && !(value >> bit & 1);)
        count++;
    return count;
}

static uint32_t clamp32(uint64_t value)
{
    return value > RC_SATURATE ? RC_SATURATE : (uint32_t)value;
}

uint32_t rc_amount(unsigned intra, unsigned inter, uint32_t prop_in, unsigned factor_f)
{
    if (intra == 0)
        return 0;

    unsigned difference = intra - (inter < intra ? inter : intra);
    unsigned lz = leading_zeros(intra, 16);
    unsigned index = ((intra << lz) & 0xFFFF) >> 8 & 0x7F;
    uint64_t quotient = ((uint64_t)difference * RECIP[index]) >> (15 - lz);

    uint64_t base = clamp32(((uint64_t)intra * factor_f << 4) + prop_in);
    return clamp32((base * quotient) >> 16);
}

// ----------------------------------------------------------------------------
// Lane jobs, targets and weights
// ----------------------------------------------------------------------------

unsigned rc_jobs(const struct rc_pass *pass, const struct rc_record *record,
                 uint32_t amount, struct rc_job jobs[2])
{
    struct rc_job list0 = { record->mv0x, record->mv0y, pass->prev_half, amount };
    struct rc_job list1 = { record->mv1x, record->mv1y, pass->next_half, amount };

    if (pass->type == TYPE_I || record->select == SEL_NONE)
        return 0;

    if (pass->type == TYPE_P) {
        jobs[0] = list0;
        return 1;
    }

    switch (record->select) {
    case SEL_LIST0:
        jobs[0] = list0;
        return 1;
    case SEL_LIST1:
        jobs[0] = list1;
        return 1;
    default:
        jobs[0] = list0;
        jobs[1] = list1;
        jobs[0].value = amount >> 1;
        jobs[1].value = amount - jobs[0].value;
        return 2;
    }
}

void rc_targets(int vx, int vy, unsigned x, unsigned y, unsigned width, unsigned height,
                struct rc_target targets[4])
{
    int fx = vx & 63;
    int fy = vy & 63;
    int bx = (vx - fx) / 64;
    int by = (vy - fy) / 64;

    for (unsigned corner = 0; corner < 4; corner++) {
        int dx = corner & 1;
        int dy = corner >> 1;
        int tx = (int)x + bx + dx;
        int ty = (int)y + by + dy;
        unsigned wx = dx ? fx : 64 - fx;
        unsigned wy = dy ? fy : 64 - fy;
        struct rc_target *target = &targets[corner];

        target->weight = wx * wy;
        target->valid = tx >= 0 && tx < (int)width && ty >= 0 && ty < (int)height
                     && target->weight != 0;
        target->pos = target->valid ? (unsigned)ty * width + (unsigned)tx : 0;
    }
}

uint32_t rc_part(uint32_t value, unsigned weight)
{
    return (uint32_t)(((uint64_t)value * weight) >> 12);
}

uint32_t rc_saturating_add(uint32_t a, uint32_t b)
{
    return clamp32((uint64_t)a + b);
}

// ----------------------------------------------------------------------------
// Offsets and output words
// ----------------------------------------------------------------------------

unsigned rc_log2(uint32_t value)
{
    unsigned lz = leading_zeros(value, 32);
    unsigned mantissa = (unsigned)((uint32_t)(value << lz) >> 24) & 0x7F;
    return (31 - lz) * 256 + LOG2T[mantissa];
}

unsigned rc_offset(unsigned intra, uint32_t take, unsigned factor_s)
{
    uint32_t scaled = (uint32_t)(intra > 0 ? intra : 1) << 8;
    uint32_t sum = clamp32((uint64_t)scaled + take);
    unsigned difference = rc_log2(sum) - rc_log2(scaled);
    unsigned magnitude = (factor_s * difference + 512) >> 10;

    if (magnitude > 48)
        magnitude = 48;
    return (0u - magnitude) & 0x7F;
}

uint64_t rc_offset_word(unsigned offset, unsigned pos, unsigned frame)
{
    return (uint64_t)(offset & 0x7F) | (uint64_t)(pos & 0x7FF) << 8 | (uint64_t)(frame & 0x3F) << 24;
}

uint64_t rc_descriptor(unsigned frame, unsigned type, unsigned zero_map, unsigned count,
                       unsigned length, unsigned sequence)
{
    return (uint64_t)(frame & 0x3F)
         | (uint64_t)(type & 3) << 6
         | (uint64_t)(zero_map & 1) << 8
         | (uint64_t)(count & 0xFFF) << 9
         | (uint64_t)(length & 7) << 21
         | (uint64_t)(sequence & 0xFF) << 24;
}

// ----------------------------------------------------------------------------
// Bank mapping
// ----------------------------------------------------------------------------

unsigned rc_bank(unsigned pos, unsigned k, unsigned m)
{
    return (pos + k * (pos >> 4) + m * (pos >> 8)) & 15;
}

unsigned rc_word(unsigned pos)
{
    return pos >> 4;
}

// ----------------------------------------------------------------------------
// Frame types and pass order
// ----------------------------------------------------------------------------

int rc_config_valid(const struct rc_config *config)
{
    return config->width >= 2 && config->height >= 1
        && config->width * config->height <= RC_MAX_BLOCKS
        && config->frames >= 2 && config->frames <= RC_MAX_FRAMES;
}

void rc_decide(const struct rc_input *input, struct rc_plan *plan)
{
    const struct rc_config *config = &input->config;
    unsigned last = config->frames - 1;

    memset(plan, 0, sizeof *plan);
    for (unsigned frame = 1; frame < config->frames; frame++) {
        uint64_t inter = (uint64_t)input->inter_sum[frame] * 64;
        plan->cut[frame]  = inter >= (uint64_t)config->cut_thr * input->intra_sum[frame];
        plan->easy[frame] = inter <= (uint64_t)config->b_thr * input->intra_sum[frame];
    }

    // GOP_MAX 0 keeps mini-GOPs of up to four frames
    unsigned longest = config->gop_max ? config->gop_max : 4;

    plan->type[0] = TYPE_I;
    plan->anchor[plan->anchor_count++] = 0;
    for (unsigned a = 0; a < last;) {
        unsigned n = 1;
        while (n < longest && a + n < last && !plan->cut[a + n] && plan->easy[a + n])
            n++;

        unsigned anchor = a + n;
        plan->type[anchor] = plan->cut[anchor] ? TYPE_I : TYPE_P;
        for (unsigned frame = a + 1; frame < anchor; frame++)
            plan->type[frame] = TYPE_B;
        plan->anchor[plan->anchor_count++] = anchor;
        a = anchor;
    }
}

static void add_pass(struct rc_plan *plan, unsigned frame, unsigned type, unsigned prev_half,
                     unsigned next_half, unsigned launch)
{
    struct rc_pass *pass = &plan->pass[plan->pass_count++];
    pass->frame = frame;
    pass->type = type;
    pass->prev_half = prev_half;
    pass->next_half = next_half;
    pass->take = type != TYPE_B;
    pass->launch = launch;
}

void rc_plan_passes(const struct rc_config *config, struct rc_plan *plan)
{
    plan->pass_count = 0;
    for (unsigned j = plan->anchor_count - 1; j >= 1; j--) {
        unsigned first = plan->anchor[j - 1] + 1;
        unsigned anchor = plan->anchor[j];
        unsigned prev_half = (j - 1) & 1;
        unsigned next_half = j & 1;
        unsigned launch = j == 1 && !config->uncoded_anchor;

        for (unsigned frame = first; frame < anchor; frame++)
            add_pass(plan, frame, TYPE_B, prev_half, next_half, 0);
        add_pass(plan, anchor, plan->type[anchor], prev_half, next_half, launch);
    }

    // Frame 0 is taken from its own half as an I frame, so prev and next are both half 0.
    if (config->uncoded_anchor)
        add_pass(plan, 0, TYPE_I, 0, 0, 1);
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

static void run_pass(const struct rc_input *input, const struct rc_pass *pass,
                     struct rc_result *result)
{
    const struct rc_config *config = &input->config;
    unsigned blocks = config->width * config->height;

    for (unsigned pos = 0; pos < blocks; pos++) {
        struct rc_record record;
        struct rc_job jobs[2];
        uint32_t take = 0;

        rc_unpack_record(input->records[pass->frame][pos], &record);
        if (pass->take) {
            take = result->acc[pass->next_half][pos];
            result->acc[pass->next_half][pos] = 0;
        }
        if (pass->launch) {
            unsigned offset = rc_offset(record.intra, take, config->factor_s);
            result->offset[result->offset_count++] = rc_offset_word(offset, pos, pass->frame);
        }

        uint32_t amount = 0;
        if (pass->type != TYPE_I && record.select != SEL_NONE)
            amount = rc_amount(record.intra, record.inter, take, config->factor_f);

        unsigned job_count = rc_jobs(pass, &record, amount, jobs);
        for (unsigned job = 0; job < job_count; job++) {
            struct rc_target targets[4];
            rc_targets(jobs[job].vx, jobs[job].vy, pos % config->width, pos / config->width,
                       config->width, config->height, targets);
            for (unsigned corner = 0; corner < 4; corner++) {
                if (!targets[corner].valid)
                    continue;
                uint32_t *cell = &result->acc[jobs[job].half][targets[corner].pos];
                *cell = rc_saturating_add(*cell, rc_part(jobs[job].value, targets[corner].weight));
            }
        }
    }
}

void rc_run(const struct rc_input *input, struct rc_plan *plan, struct rc_result *result)
{
    const struct rc_config *config = &input->config;
    unsigned blocks = config->width * config->height;

    memset(result, 0, sizeof *result);
    memset(plan, 0, sizeof *plan);
    if (!rc_config_valid(config)) {
        result->invalid = 1;
        return;
    }

    rc_decide(input, plan);
    rc_plan_passes(config, plan);

    unsigned launch_length = config->uncoded_anchor ? 0 : plan->anchor[1] - 1;
    for (unsigned index = 0; index < plan->pass_count; index++) {
        const struct rc_pass *pass = &plan->pass[index];
        if (pass->launch)
            result->descriptor[result->descriptor_count++] =
                rc_descriptor(pass->frame, pass->type, 0, blocks, launch_length, 0);
        run_pass(input, pass, result);
    }

    if (!config->uncoded_anchor)
        for (unsigned frame = 1; frame < plan->anchor[1]; frame++)
            result->descriptor[result->descriptor_count++] =
                rc_descriptor(frame, TYPE_B, 1, 0, launch_length, 0);
}
