// ============================================================================
// rc_cycles.c : bank-level cycle estimate of a run
// ============================================================================

#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#include "rc_model.h"

// ----------------------------------------------------------------------------
// Pipeline figures
// ----------------------------------------------------------------------------

#define MAX_LANES        4
#define BURST_BEATS      16
#define CHUNK_BEATS      64
#define BUFFERS          2
#define READ_TO_FIFO     2
#define FIFO_DEPTH       8
#define FIFO_AFULL       5
#define SLOTS            8
#define ORDER_DEPTH      16
#define TAKE_ROUND_TRIP  7
#define PIPE_STAGES      6
#define OUT_DEPTH        4
#define OUT_STALL        2
#define OFS_DEPTH        8
#define OFS_AFULL        5
#define OFS_TAIL         6
#define BANK_WRITE       5
#define DRAIN_DETECT     3
#define DESCRIPTOR_TRIP  3
#define CLEAR_CYCLES     128
#define NEVER            UINT64_MAX

// ----------------------------------------------------------------------------
// Bank operations of one pass
// ----------------------------------------------------------------------------

struct job_ops {
    unsigned mask;
    unsigned half;
    unsigned bank[4];
    unsigned word[4];
};

struct record_ops {
    unsigned take_bank;
    unsigned jobs;
    struct job_ops job[2];
};

static void pass_ops(const struct rc_input *input, const struct rc_pass *pass,
                     struct record_ops *ops)
{
    const struct rc_config *config = &input->config;
    unsigned blocks = config->width * config->height;

    for (unsigned pos = 0; pos < blocks; pos++) {
        struct rc_record record;
        struct rc_job jobs[2];

        rc_unpack_record(input->records[pass->frame][pos], &record);
        ops[pos].take_bank = rc_bank(pos, config->bank_k, config->bank_m);
        ops[pos].jobs = rc_jobs(pass, &record, 0, jobs);
        for (unsigned job = 0; job < ops[pos].jobs; job++) {
            struct rc_target targets[4];
            struct job_ops *out = &ops[pos].job[job];

            rc_targets(jobs[job].vx, jobs[job].vy, pos % config->width, pos / config->width,
                       config->width, config->height, targets);
            out->mask = 0;
            out->half = jobs[job].half;
            for (unsigned corner = 0; corner < 4; corner++) {
                out->mask |= targets[corner].valid << corner;
                out->bank[corner] = rc_bank(targets[corner].pos, config->bank_k, config->bank_m);
                out->word[corner] = rc_word(targets[corner].pos);
            }
        }
    }
}

// ----------------------------------------------------------------------------
// Lanes
// ----------------------------------------------------------------------------

struct entry {
    int record;
    int job;
    uint64_t ready;
};

struct bundle {
    int record;
    int job;
    unsigned pending;
};

struct lane {
    int fifo[FIFO_DEPTH];
    unsigned fifo_head, fifo_count;

    int unpack_record;

    int take_valid;
    unsigned take_entry;

    struct entry order[ORDER_DEPTH];
    unsigned order_head, order_count;

    struct entry pipe[PIPE_STAGES];
    int pipe_valid[PIPE_STAGES];

    struct bundle out[OUT_DEPTH];
    unsigned out_head, out_count;

    unsigned ofs_count;
};

struct arrival {
    uint64_t time;
    int record;
};

struct chunk {
    unsigned pass;
    unsigned first;
    unsigned count;
    uint64_t full;
};

struct machine {
    const struct rc_plan *plan;
    unsigned lanes;
    int merge;
    unsigned latency;
    unsigned blocks;
    uint64_t now;

    struct record_ops *ops[RC_MAX_PASSES];

    // AXI address and read channels
    uint64_t ar_free;
    uint64_t r_free;

    // record buffers and chunks in claim order
    struct chunk *chunk;
    unsigned chunk_count;
    unsigned claimed;
    unsigned released;
    unsigned fetch_limit;

    // dispatch
    int pass;
    unsigned next_record;
    struct arrival *arrival;
    unsigned arrival_head, arrival_count;

    struct lane lane[MAX_LANES];
    unsigned pointer[RC_BANKS];
    uint64_t last_grant;

    unsigned ofs_pointer;
    uint64_t ofs_last;

    struct rc_cycles *cycles;
};

static int lane_idle(const struct lane *lane)
{
    int idle = !lane->fifo_count && lane->unpack_record < 0 && !lane->take_valid
            && !lane->order_count && !lane->out_count && !lane->ofs_count;
    for (unsigned stage = 0; stage < PIPE_STAGES; stage++)
        idle &= !lane->pipe_valid[stage];
    return idle;
}

static int machine_idle(const struct machine *machine)
{
    if (machine->arrival_count)
        return 0;
    for (unsigned index = 0; index < machine->lanes; index++)
        if (!lane_idle(&machine->lane[index]))
            return 0;
    if (machine->last_grant != NEVER && machine->now <= machine->last_grant + BANK_WRITE)
        return 0;
    return machine->ofs_last == NEVER || machine->now > machine->ofs_last + OFS_TAIL;
}

// ----------------------------------------------------------------------------
// AXI reader and record buffers
// ----------------------------------------------------------------------------

static uint64_t fetch_bursts(struct machine *machine, uint64_t start, unsigned beats)
{
    uint64_t last_beat = start;
    for (unsigned burst = 0; burst * BURST_BEATS < beats; burst++) {
        unsigned length = beats - burst * BURST_BEATS;
        if (length > BURST_BEATS)
            length = BURST_BEATS;
        uint64_t address = start > machine->ar_free ? start : machine->ar_free;
        machine->ar_free = address + 1;
        uint64_t first = address + machine->latency;
        if (first < machine->r_free)
            first = machine->r_free;
        machine->r_free = first + length;
        last_beat = first + length - 1;
    }
    return last_beat + 1;
}

static void claim_chunks(struct machine *machine)
{
    unsigned in_use = machine->claimed - machine->released;
    if (machine->claimed < machine->chunk_count && in_use < BUFFERS
        && machine->chunk[machine->claimed].pass < machine->fetch_limit) {
        struct chunk *chunk = &machine->chunk[machine->claimed++];
        unsigned beats = (chunk->count + 3) / 4;
        chunk->full = fetch_bursts(machine, machine->now + 1, beats);
    }
}

// ----------------------------------------------------------------------------
// Record dispatch
// ----------------------------------------------------------------------------

static void dispatch(struct machine *machine)
{
    if (machine->pass < 0 || machine->next_record >= machine->blocks)
        return;

    unsigned first = machine->next_record;
    unsigned count = machine->blocks - first < machine->lanes ? machine->blocks - first : machine->lanes;
    unsigned index = machine->released;
    if (index >= machine->claimed)
        return;

    struct chunk *chunk = &machine->chunk[index];
    unsigned last = first + count - 1;
    if (last >= chunk->first + chunk->count) {
        if (index + 1 >= machine->claimed || machine->chunk[index + 1].full > machine->now)
            return;
    }
    if (chunk->full > machine->now)
        return;

    for (unsigned record = first; record <= last; record++) {
        const struct lane *lane = &machine->lane[record % machine->lanes];
        if (lane->fifo_count >= FIFO_AFULL) {
            machine->cycles->stall++;
            return;
        }
    }

    for (unsigned record = first; record <= last; record++) {
        unsigned slot = (machine->arrival_head + machine->arrival_count++) % (2 * MAX_LANES * 4);
        machine->arrival[slot].time = machine->now + READ_TO_FIFO;
        machine->arrival[slot].record = (int)record;
    }
    machine->next_record = last + 1;

    while (machine->released < machine->claimed) {
        const struct chunk *head = &machine->chunk[machine->released];
        if (machine->next_record < head->first + head->count || head->pass != (unsigned)machine->pass)
            break;
        machine->released++;
    }
}

static void deliver(struct machine *machine)
{
    while (machine->arrival_count && machine->arrival[machine->arrival_head].time <= machine->now) {
        int record = machine->arrival[machine->arrival_head].record;
        struct lane *lane = &machine->lane[record % machine->lanes];
        if (lane->fifo_count >= FIFO_DEPTH) {
            fprintf(stderr, "estimate: record FIFO overflow\n");
            exit(1);
        }
        lane->fifo[(lane->fifo_head + lane->fifo_count++) % FIFO_DEPTH] = record;
        machine->arrival_head = (machine->arrival_head + 1) % (2 * MAX_LANES * 4);
        machine->arrival_count--;
    }
}

// ----------------------------------------------------------------------------
// Crossbar and banks
// ----------------------------------------------------------------------------

struct request {
    int lane;
    int corner;
    unsigned word;
    unsigned half;
};

static void arbitrate(struct machine *machine, const struct record_ops *ops,
                      unsigned take_granted[MAX_LANES])
{
    unsigned granted_corners[MAX_LANES] = { 0 };
    int busy = 0;

    for (unsigned bank = 0; bank < RC_BANKS; bank++) {
        struct request winner = { -1, -1, 0, 0 };

        for (unsigned step = 0; step < machine->lanes && winner.lane < 0; step++) {
            unsigned index = (machine->pointer[bank] + step) % machine->lanes;
            struct lane *lane = &machine->lane[index];

            if (lane->take_valid) {
                int record = lane->order[lane->take_entry % ORDER_DEPTH].record;
                if (ops[record].take_bank == bank) {
                    winner.lane = (int)index;
                    winner.corner = -1;
                    continue;
                }
            }
            if (!lane->out_count)
                continue;
            const struct bundle *head = &lane->out[lane->out_head];
            const struct job_ops *job = &ops[head->record].job[head->job];
            for (unsigned corner = 0; corner < 4; corner++)
                if (head->pending >> corner & 1 && job->bank[corner] == bank) {
                    winner.lane = (int)index;
                    winner.corner = (int)corner;
                    winner.word = job->word[corner];
                    winner.half = job->half;
                    break;
                }
        }
        if (winner.lane < 0)
            continue;

        busy = 1;
        machine->pointer[bank] = ((unsigned)winner.lane + 1) % machine->lanes;
        if (winner.corner < 0) {
            take_granted[winner.lane] = 1;
            continue;
        }
        granted_corners[winner.lane] |= 1u << winner.corner;

        if (!machine->merge)
            continue;
        for (unsigned index = 0; index < machine->lanes; index++) {
            const struct lane *lane = &machine->lane[index];
            if ((int)index == winner.lane || !lane->out_count)
                continue;
            const struct bundle *head = &lane->out[lane->out_head];
            const struct job_ops *job = &ops[head->record].job[head->job];
            for (unsigned corner = 0; corner < 4; corner++)
                if (head->pending >> corner & 1 && job->bank[corner] == bank
                    && job->word[corner] == winner.word && job->half == winner.half)
                    granted_corners[index] |= 1u << corner;
        }
    }

    for (unsigned index = 0; index < machine->lanes; index++) {
        struct lane *lane = &machine->lane[index];
        if (!lane->out_count)
            continue;
        lane->out[lane->out_head].pending &= ~granted_corners[index];
        if (!lane->out[lane->out_head].pending) {
            lane->out_head = (lane->out_head + 1) % OUT_DEPTH;
            lane->out_count--;
        }
    }
    if (busy)
        machine->last_grant = machine->now;
}

// ----------------------------------------------------------------------------
// Lane step
// ----------------------------------------------------------------------------

static void push_order(struct lane *lane, int record, int job, uint64_t ready)
{
    struct entry *entry = &lane->order[(lane->order_head + lane->order_count++) % ORDER_DEPTH];
    entry->record = record;
    entry->job = job;
    entry->ready = ready;
}

static void step_lane(struct machine *machine, struct lane *lane, const struct rc_pass *pass,
                      const struct record_ops *ops, int take_granted, unsigned out_count,
                      unsigned ofs_count)
{
    if (take_granted) {
        lane->order[lane->take_entry % ORDER_DEPTH].ready = machine->now + TAKE_ROUND_TRIP;
        lane->take_valid = 0;
    }

    if (out_count >= OUT_STALL || (pass->launch && ofs_count >= OFS_AFULL))
        return;

    // amount and weights
    if (lane->pipe_valid[PIPE_STAGES - 1]) {
        const struct entry *done = &lane->pipe[PIPE_STAGES - 1];
        if (done->job >= 0) {
            struct bundle *bundle = &lane->out[(lane->out_head + lane->out_count++) % OUT_DEPTH];
            if (lane->out_count > OUT_DEPTH) {
                fprintf(stderr, "estimate: bundle FIFO overflow\n");
                exit(1);
            }
            bundle->record = done->record;
            bundle->job = done->job;
            bundle->pending = ops[done->record].job[done->job].mask;
        }
    }
    for (unsigned stage = PIPE_STAGES - 1; stage > 0; stage--) {
        lane->pipe[stage] = lane->pipe[stage - 1];
        lane->pipe_valid[stage] = lane->pipe_valid[stage - 1];
    }
    lane->pipe_valid[0] = 0;

    // take wait, in order
    if (lane->order_count && lane->order[lane->order_head].ready <= machine->now) {
        lane->pipe[0] = lane->order[lane->order_head];
        lane->pipe_valid[0] = 1;
        lane->order_head = (lane->order_head + 1) % ORDER_DEPTH;
        lane->order_count--;
        if (pass->launch) {
            lane->ofs_count++;
            if (lane->ofs_count > OFS_DEPTH) {
                fprintf(stderr, "estimate: offset FIFO overflow\n");
                exit(1);
            }
        }
    }

    // unpack and take issue
    if (lane->unpack_record >= 0) {
        push_order(lane, lane->unpack_record, 1, machine->now + 1);
        lane->unpack_record = -1;
        return;
    }
    // A full slot table blocks only new records. Holding the pipeline as well would never free a slot.
    if (!lane->fifo_count || (pass->take && (lane->take_valid || lane->order_count >= SLOTS)))
        return;

    int record = lane->fifo[lane->fifo_head];
    lane->fifo_head = (lane->fifo_head + 1) % FIFO_DEPTH;
    lane->fifo_count--;

    if (pass->take) {
        lane->take_entry = lane->order_head + lane->order_count;
        lane->take_valid = 1;
        push_order(lane, record, ops[record].jobs ? 0 : -1, NEVER);
    } else if (ops[record].jobs) {
        push_order(lane, record, 0, machine->now + 1);
        if (ops[record].jobs == 2)
            lane->unpack_record = record;
    }
}

// ----------------------------------------------------------------------------
// Offset unit
// ----------------------------------------------------------------------------

static void drain_offsets(struct machine *machine)
{
    for (unsigned step = 0; step < machine->lanes; step++) {
        unsigned index = (machine->ofs_pointer + step) % machine->lanes;
        if (machine->lane[index].ofs_count) {
            machine->lane[index].ofs_count--;
            machine->ofs_pointer = (index + 1) % machine->lanes;
            machine->ofs_last = machine->now;
            return;
        }
    }
}

// ----------------------------------------------------------------------------
// Run
// ----------------------------------------------------------------------------

static void cycle(struct machine *machine)
{
    const struct rc_pass *pass = machine->pass >= 0 ? &machine->plan->pass[machine->pass] : NULL;
    const struct record_ops *ops = pass ? machine->ops[machine->pass] : NULL;
    unsigned out_count[MAX_LANES], ofs_count[MAX_LANES];
    unsigned take_granted[MAX_LANES] = { 0 };

    for (unsigned index = 0; index < machine->lanes; index++) {
        out_count[index] = machine->lane[index].out_count;
        ofs_count[index] = machine->lane[index].ofs_count;
    }

    claim_chunks(machine);
    if (pass) {
        arbitrate(machine, ops, take_granted);
        drain_offsets(machine);
        for (unsigned index = 0; index < machine->lanes; index++)
            step_lane(machine, &machine->lane[index], pass, ops, take_granted[index],
                      out_count[index], ofs_count[index]);
        dispatch(machine);
    }
    deliver(machine);
    machine->now++;
}

static void wait_until(struct machine *machine, uint64_t time)
{
    while (machine->now < time)
        cycle(machine);
}

static void build_chunks(struct machine *machine)
{
    unsigned records_per_chunk = CHUNK_BEATS * 4;
    unsigned per_pass = (machine->blocks + records_per_chunk - 1) / records_per_chunk;

    machine->chunk = calloc((size_t)machine->plan->pass_count * per_pass, sizeof *machine->chunk);
    machine->chunk_count = 0;
    for (unsigned pass = 0; pass < machine->plan->pass_count; pass++)
        for (unsigned first = 0; first < machine->blocks; first += records_per_chunk) {
            struct chunk *chunk = &machine->chunk[machine->chunk_count++];
            chunk->pass = pass;
            chunk->first = first;
            chunk->count = machine->blocks - first < records_per_chunk ? machine->blocks - first
                                                                       : records_per_chunk;
            chunk->full = NEVER;
        }
}

void rc_estimate(const struct rc_input *input, const struct rc_plan *plan, unsigned lanes,
                 int merge, unsigned latency, struct rc_cycles *cycles)
{
    static struct machine machine;
    const struct rc_config *config = &input->config;

    memset(&machine, 0, sizeof machine);
    memset(cycles, 0, sizeof *cycles);
    machine.plan = plan;
    machine.lanes = lanes;
    machine.merge = merge;
    machine.latency = latency;
    machine.blocks = config->width * config->height;
    machine.pass = -1;
    machine.last_grant = NEVER;
    machine.ofs_last = NEVER;
    machine.cycles = cycles;
    machine.arrival = calloc(2 * MAX_LANES * 4, sizeof *machine.arrival);
    for (unsigned index = 0; index < MAX_LANES; index++)
        machine.lane[index].unpack_record = -1;

    for (unsigned index = 0; index < plan->pass_count; index++) {
        machine.ops[index] = calloc(machine.blocks, sizeof(struct record_ops));
        pass_ops(input, &plan->pass[index], machine.ops[index]);
    }
    build_chunks(&machine);

    // geometry, summaries, decision and clear
    wait_until(&machine, config->height);
    uint64_t summaries = fetch_bursts(&machine, machine.now + 1, config->frames);
    wait_until(&machine, summaries + 2 * config->frames + 4);
    wait_until(&machine, machine.now + CLEAR_CYCLES + 2);

    // walk
    machine.fetch_limit = 1;
    for (unsigned index = 0; index < plan->pass_count; index++) {
        if (plan->pass[index].launch)
            wait_until(&machine, machine.now + DESCRIPTOR_TRIP);
        machine.pass = (int)index;
        machine.next_record = 0;
        machine.fetch_limit = index + 2;

        while (machine.next_record < machine.blocks || !machine_idle(&machine))
            cycle(&machine);
        wait_until(&machine, machine.now + DRAIN_DETECT);
    }

    // B descriptors of the launched mini-GOP
    if (!config->uncoded_anchor)
        wait_until(&machine, machine.now + (plan->anchor[1] - 1) + DESCRIPTOR_TRIP);
    cycles->run = machine.now;

    for (unsigned index = 0; index < plan->pass_count; index++)
        free(machine.ops[index]);
    free(machine.chunk);
    free(machine.arrival);
}

// ----------------------------------------------------------------------------
// Report for the reference workload
// ----------------------------------------------------------------------------

int rc_print_estimate(void)
{
    static struct rc_input input;
    struct rc_plan plan;
    static struct rc_result result;

    if (rc_build_case("workload", &input))
        return 1;
    rc_run(&input, &plan, &result);

    printf("Reference workload, %u x %u blocks, %u frames, %u passes\n\n",
           input.config.width, input.config.height, input.config.frames, plan.pass_count);
    printf("  lanes  merge  rerun cycles  stall cycles  target (320000/L)\n");
    for (unsigned lanes = 2; lanes <= 4; lanes++)
        for (int merge = 0; merge <= 1; merge++) {
            struct rc_cycles cycles;
            rc_estimate(&input, &plan, lanes, merge, RC_AXI_LATENCY, &cycles);
            printf("  %5u  %5s  %12llu  %12llu  %17u\n", lanes, merge ? "yes" : "no",
                   (unsigned long long)cycles.run, (unsigned long long)cycles.stall, 320000 / lanes);
        }

    printf("\nWith the first beat 128 cycles after the address\n\n");
    printf("  lanes  merge  rerun cycles  stall cycles\n");
    for (unsigned lanes = 2; lanes <= 4; lanes++) {
        struct rc_cycles cycles;
        rc_estimate(&input, &plan, lanes, 1, 2 * RC_AXI_LATENCY, &cycles);
        printf("  %5u  %5s  %12llu  %12llu\n", lanes, "yes", (unsigned long long)cycles.run,
               (unsigned long long)cycles.stall);
    }
    return 0;
}
