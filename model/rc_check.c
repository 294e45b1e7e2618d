// ============================================================================
// rc_check.c : self-test of the reference model
// ============================================================================

#include <stdio.h>

#include "rc_model.h"
#include "rc_tables.h"

static unsigned checks;
static unsigned failures;

static void expect(const char *name, uint64_t got, uint64_t want)
{
    checks++;
    if (got == want)
        return;
    failures++;
    printf("FAIL %-28s got 0x%llX, expected 0x%llX\n", name, (unsigned long long)got,
           (unsigned long long)want);
}

static void check_tables(void)
{
    expect("RECIP[0]", RECIP[0], 65280);
    expect("RECIP[122]", RECIP[122], 33487);
    expect("RECIP[127]", RECIP[127], 32832);
    expect("LOG2T[0]", LOG2T[0], 1);
    expect("LOG2T[122]", LOG2T[122], 248);
    expect("LOG2T[127]", LOG2T[127], 255);
}

static void check_banks(void)
{
    unsigned bijective = 0;
    for (unsigned m = 0; m < 16; m++)
        for (unsigned k = 0; k < 16; k++)
            bijective += (unsigned)rc_bank_bijective(k, m);
    expect("bijection for every K, M", bijective, 256);

    struct rc_bank_choice choice;
    expect("W 60 search", (uint64_t)rc_bank_search(60, &choice), 1);
    expect("W 60 K", choice.k, 3);
    expect("W 60 M", choice.m, 0);
    expect("W 60 5x2 groups", (uint64_t)choice.groups_5x2, 1);
    expect("bank of 100 at K 3", rc_bank(100, 3, 0), 6);
    expect("word of 100", rc_word(100), 6);

    unsigned covered = 0;
    for (unsigned width = 2; width <= 1024; width++)
        covered += rc_bank_search(width, &choice)
                && rc_bank_groups_distinct(width, RC_MAX_BLOCKS / width, choice.k, choice.m, 2, 2);
    expect("2x2 groups for W 2 to 1024", covered, 1023);
}

static void check_example(void)
{
    uint32_t amount = rc_amount(1000, 250, 0, 0x10);
    expect("amount", amount, 191613);
    expect("amount, intra 0", rc_amount(0, 0, 5000, 0x10), 0);
    expect("amount, inter above intra", rc_amount(1000, 1300, 0, 0x10), 0);

    struct rc_pass pass = { 5, TYPE_B, 0, 1, 0, 0 };
    struct rc_record record = { 1000, 250, SEL_BI, 80, -20, -7, 3 };
    struct rc_job jobs[2];
    expect("record round trip", rc_pack_record(&record) >> 34,
           (uint64_t)0x50 | (uint64_t)0x6C << 8 | (uint64_t)0xF9 << 15 | (uint64_t)0x03 << 23);
    expect("bi-predicted jobs", rc_jobs(&pass, &record, amount, jobs), 2);
    expect("list 0 share", jobs[0].value, 95806);
    expect("list 1 share", jobs[1].value, 95807);
    expect("list 0 half", jobs[0].half, 0);
    expect("list 1 half", jobs[1].half, 1);

    struct rc_target targets[4];
    rc_targets(80, -20, 2, 1, 8, 6, targets);
    const unsigned pos[4] = { 3, 4, 11, 12 };
    const unsigned weight[4] = { 960, 320, 2112, 704 };
    const uint32_t part[4] = { 44909, 14969, 98800, 32933 };
    for (unsigned corner = 0; corner < 4; corner++) {
        expect("corner valid", targets[corner].valid, 1);
        expect("corner position", targets[corner].pos, pos[corner]);
        expect("corner weight", targets[corner].weight, weight[corner]);
        expect("corner part", rc_part(amount, targets[corner].weight), part[corner]);
    }

    rc_targets(-128, -64, 1, 0, 8, 6, targets);
    expect("corners outside the frame", targets[0].valid | targets[1].valid << 1
           | targets[2].valid << 2 | targets[3].valid << 3, 0);

    expect("saturating add", rc_saturating_add(0xFFFFFFF0u, 0x20), RC_SATURATE);
    expect("LOG2 of 512000", rc_log2(512000), 4856);
    expect("offset", rc_offset(1000, 256000, 0x20), 0x78);
    expect("offset clamp", rc_offset(1, RC_SATURATE, 0xFF), 0x50);
    expect("offset word", rc_offset_word(0x78, 10, 3), 0x03000A78);
    expect("descriptor", rc_descriptor(4, TYPE_P, 0, 2040, 3, 0), 0x006FF044);
}

static void check_decision(void)
{
    static struct rc_input input;
    struct rc_plan plan;
    const uint32_t ratio[8] = { 0, 20, 20, 53, 62, 20, 20, 20 };
    const unsigned type[8] = { TYPE_I, TYPE_B, TYPE_B, TYPE_P, TYPE_I, TYPE_B, TYPE_B, TYPE_P };

    input.config.frames = 8;
    input.config.cut_thr = 0x3A;
    input.config.b_thr = 0x30;
    for (unsigned frame = 0; frame < 8; frame++) {
        input.intra_sum[frame] = 64000;
        input.inter_sum[frame] = 1000 * ratio[frame];
    }
    rc_decide(&input, &plan);
    for (unsigned frame = 0; frame < 8; frame++)
        expect("frame type", plan.type[frame], type[frame]);

    rc_plan_passes(&input.config, &plan);
    expect("pass count", plan.pass_count, 7);
    expect("first pass", plan.pass[0].frame, 5);
    expect("launched pass", plan.pass[6].frame, 3);
    expect("launched pass flag", plan.pass[6].launch, 1);
    expect("launched pass halves", plan.pass[6].prev_half << 1 | plan.pass[6].next_half, 1);
    expect("I pass takes", plan.pass[3].take, 1);

    // GOP_MAX 2 and 1
    const unsigned type_2[8] = { TYPE_I, TYPE_B, TYPE_P, TYPE_P, TYPE_I, TYPE_B, TYPE_P, TYPE_P };
    const unsigned type_1[8] = { TYPE_I, TYPE_P, TYPE_P, TYPE_P, TYPE_I, TYPE_P, TYPE_P, TYPE_P };

    input.config.gop_max = 2;
    rc_decide(&input, &plan);
    for (unsigned frame = 0; frame < 8; frame++)
        expect("frame type, GOP_MAX 2", plan.type[frame], type_2[frame]);
    expect("anchors, GOP_MAX 2", plan.anchor_count, 6);

    input.config.gop_max = 1;
    rc_decide(&input, &plan);
    for (unsigned frame = 0; frame < 8; frame++)
        expect("frame type, GOP_MAX 1", plan.type[frame], type_1[frame]);
    expect("anchors, GOP_MAX 1", plan.anchor_count, 8);
}

int rc_self_test(void)
{
    check_tables();
    check_banks();
    check_example();
    check_decision();

    printf("self-test: %u checks, %u failed\n", checks, failures);
    return failures != 0;
}
