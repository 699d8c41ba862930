#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define LOOKUPS_PER_CYCLE 4
#define BANKS 8
#define INDEX_BITS 7
#define QUEUE_DEPTH_MAX 16
#define RECORD_DEPTH_MAX 4
#define RECORD_DRAIN 4
#define OCCUPANCY_MAX (QUEUE_DEPTH_MAX + 1)

struct lookup {
    uint8_t completion;
    uint8_t index;
    uint64_t arrival;
};

struct bank {
    struct lookup entry[QUEUE_DEPTH_MAX];
    int head;
    int count;
    int recent[2];              /* indices of the completions issued one and two cycles ago, -1 for none */
    int space;                  /* entries the group of this cycle may write */
};

/* One set of eight record queues. Only arrival cycles matter here. */
struct record_queues {
    uint64_t arrival[BANKS][RECORD_DEPTH_MAX];
    int head[BANKS];
    int count[BANKS];
};

struct record_result {
    uint64_t records;
    uint64_t dropped;
    uint64_t longest_wait;
};

/* space: 1 if a record may take the place that this cycle's drain frees in its queue */
struct result {
    uint64_t lookups;
    uint64_t lost;
    uint64_t longest_wait;
    uint64_t occupancy[OCCUPANCY_MAX];          /* bank-cycles ending with this many entries */
    struct record_result record[2][RECORD_DEPTH_MAX + 1];
};

/*
 * plan: the head always issues, and the space counts the entry behind it as staying.
 * interlock: the first banked version, in which a completion holds its index for two
 * cycles after its issue, nothing issues past a held head, and the space is counted after
 * the whole issue.
 */
struct traffic {
    const char *name;
    int completions_only;
    int read_stream;            /* two requests, then an NDR and a DRS of one location */
    int interlock;              /* cycles after its issue in which a completion holds its index */
    int second_stays;
};

static uint64_t random_state;

static uint64_t next_random(void)
{
    uint64_t z = (random_state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

static int held(const struct bank *b, int index, int interlock)
{
    for (int k = 0; k < interlock; k++)
        if (b->recent[k] == index)
            return 1;
    return 0;
}

static void drain_and_write(struct record_queues *q, struct record_result *r, int depth,
                            int space_after_drain, const int made[BANKS], int pointer,
                            uint64_t cycle)
{
    int full[BANKS];
    int taken = 0;

    for (int b = 0; b < BANKS; b++)
        full[b] = q->count[b] >= depth;

    /* DRAIN: the first four non-empty queues from the pointer */
    for (int k = 0; k < BANKS && taken < RECORD_DRAIN; k++) {
        int b = (pointer + k) % BANKS;
        if (q->count[b] == 0)
            continue;
        uint64_t wait = cycle - q->arrival[b][q->head[b]];
        if (wait > r->longest_wait)
            r->longest_wait = wait;
        q->head[b] = (q->head[b] + 1) % RECORD_DEPTH_MAX;
        q->count[b]--;
        taken++;
    }

    /* PAIRS OF THIS CYCLE */
    for (int b = 0; b < BANKS; b++) {
        if (!made[b])
            continue;
        r->records++;
        if (space_after_drain ? q->count[b] >= depth : full[b]) {
            r->dropped++;
            continue;
        }
        q->arrival[b][(q->head[b] + q->count[b]) % RECORD_DEPTH_MAX] = cycle;
        q->count[b]++;
    }
}

static void run(const struct traffic *t, int depth, int with_records, uint64_t cycles,
                uint64_t seed, struct result *r)
{
    static struct bank bank[BANKS];
    static struct record_queues records[2][RECORD_DEPTH_MAX + 1];

    memset(r, 0, sizeof *r);
    memset(bank, 0, sizeof bank);
    memset(records, 0, sizeof records);
    for (int b = 0; b < BANKS; b++)
        bank[b].recent[0] = bank[b].recent[1] = -1;
    random_state = seed;

    for (uint64_t cycle = 1; cycle <= cycles; cycle++) {
        int made[BANKS] = {0};
        uint64_t bits = next_random();
        unsigned read_location = (unsigned)(bits >> 44) & 1023;

        /* ISSUE: the head, and the entry behind it when it is the other kind and another index */
        for (int b = 0; b < BANKS; b++) {
            struct bank *k = &bank[b];
            int completion_index = -1;
            int issued = 0;

            if (k->count >= 1) {
                struct lookup *head = &k->entry[k->head];
                if (!held(k, head->index, t->interlock)) {
                    issued = 1;
                    if (head->completion)
                        completion_index = head->index;
                    if (cycle - head->arrival > r->longest_wait)
                        r->longest_wait = cycle - head->arrival;

                    if (k->count >= 2) {
                        struct lookup *next = &k->entry[(k->head + 1) % QUEUE_DEPTH_MAX];
                        if (next->completion != head->completion && next->index != head->index
                            && !held(k, next->index, t->interlock)) {
                            issued = 2;
                            if (next->completion)
                                completion_index = next->index;
                            if (cycle - next->arrival > r->longest_wait)
                                r->longest_wait = cycle - next->arrival;
                        }
                    }
                }
            }
            k->space = depth - k->count + (issued >= 1 ? 1 : 0);
            if (issued == 2 && !t->second_stays)
                k->space++;
            k->head = (k->head + issued) % QUEUE_DEPTH_MAX;
            k->count -= issued;
            k->recent[1] = k->recent[0];
            k->recent[0] = completion_index;

            /* every completion pairs, the most records the bank can make */
            made[b] = completion_index >= 0;
        }

        /* GROUP: written in order into the space left after the issue */
        for (int i = 0; i < LOOKUPS_PER_CYCLE; i++) {
            unsigned location = (unsigned)bits & 1023;
            struct lookup l;
            l.completion = t->completions_only ? 1 : (uint8_t)((bits >> 10) & 1);
            if (t->read_stream) {
                l.completion = i >= 2;
                if (l.completion)
                    location = read_location;
            }
            struct bank *k = &bank[location & (BANKS - 1)];
            l.index = (uint8_t)(location >> 3);
            l.arrival = cycle;
            bits >>= 11;
            r->lookups++;
            if (k->space == 0) {
                r->lost++;
                continue;
            }
            k->entry[(k->head + k->count) % QUEUE_DEPTH_MAX] = l;
            k->count++;
            k->space--;
        }
        for (int b = 0; b < BANKS; b++)
            r->occupancy[bank[b].count]++;

        /* RECORD QUEUES, every depth and both space rules from the same pairs */
        if (!with_records)
            continue;
        for (int s = 0; s < 2; s++)
            for (int d = 1; d <= RECORD_DEPTH_MAX; d++)
                drain_and_write(&records[s][d], &r->record[s][d], d, s, made,
                                (int)(cycle % BANKS), cycle);
    }
}

static void print_lookups(const char *title, const struct result *row, const int *depths,
                          int depth_count)
{
    printf("\nlookups %s\n", title);
    printf("depth  lookups      lost       lost_rate   longest_wait\n");
    for (int d = 0; d < depth_count; d++)
        printf("%-6d %-12llu %-10llu %-11.2e %llu\n", depths[d],
               (unsigned long long)row[d].lookups, (unsigned long long)row[d].lost,
               (double)row[d].lost / (double)row[d].lookups,
               (unsigned long long)row[d].longest_wait);
}

static void print_records(const char *title, const struct result *r)
{
    static const char *space_name[2] = {"before_drain", "after_drain"};

    for (int s = 0; s < 2; s++) {
        printf("\nrecords %s space %s\n", title, space_name[s]);
        printf("depth  records      dropped    drop_rate   longest_wait\n");
        for (int d = 1; d <= RECORD_DEPTH_MAX; d++) {
            const struct record_result *x = &r->record[s][d];
            printf("%-6d %-12llu %-10llu %-11.2e %llu\n", d, (unsigned long long)x->records,
                   (unsigned long long)x->dropped,
                   x->records ? (double)x->dropped / (double)x->records : 0.0,
                   (unsigned long long)x->longest_wait);
        }
    }
}

int main(int argc, char **argv)
{
    static const int depths[] = {4, 5, 6, 7, 8, 9, 10, 11, 12};
    static const struct traffic traffics[] = {
        {"plan_mixed", 0, 0, 0, 1},
        {"plan_completions", 1, 0, 0, 1},
        {"plan_reads", 0, 1, 0, 1},
        {"interlock_mixed", 0, 0, 2, 0},
        {"interlock_completions", 1, 0, 2, 0},
        {"interlock_reads", 0, 1, 2, 0},
    };
    enum { DEPTH_COUNT = sizeof depths / sizeof depths[0] };
    enum { TRAFFIC_COUNT = sizeof traffics / sizeof traffics[0] };
    static struct result rows[TRAFFIC_COUNT][DEPTH_COUNT];
    uint64_t cycles = argc > 1 ? strtoull(argv[1], NULL, 10) : 30000000ull;
    uint64_t seed = argc > 2 ? strtoull(argv[2], NULL, 10) : 1;
    int record_source = argc > 3 ? atoi(argv[3]) : 8;

    printf("cycles %llu, seed %llu, %d lookups per cycle, %d banks\n",
           (unsigned long long)cycles, (unsigned long long)seed, LOOKUPS_PER_CYCLE, BANKS);

    for (int t = 0; t < TRAFFIC_COUNT; t++) {
        for (int d = 0; d < DEPTH_COUNT; d++)
            run(&traffics[t], depths[d], t < 2 && depths[d] == record_source, cycles, seed,
                &rows[t][d]);
        print_lookups(traffics[t].name, rows[t], depths, DEPTH_COUNT);
    }

    /* entries per bank at the end of a cycle, at the deepest queue */
    printf("\noccupancy plan_mixed, depth %d\n", depths[DEPTH_COUNT - 1]);
    printf("entries  share_of_bank_cycles_at_least\n");
    for (int n = 1; n <= depths[DEPTH_COUNT - 1]; n++) {
        uint64_t at_least = 0;
        for (int j = n; j < OCCUPANCY_MAX; j++)
            at_least += rows[0][DEPTH_COUNT - 1].occupancy[j];
        if (at_least == 0)
            break;
        printf("%-8d %.2e\n", n, (double)at_least / (double)(cycles * BANKS));
    }

    /* record queues fed by the pairs of the bank queues at the planned depth */
    for (int t = 0; t < 2; t++)
        for (int d = 0; d < DEPTH_COUNT; d++)
            if (depths[d] == record_source)
                print_records(traffics[t].name, &rows[t][d]);

    /* With no loss seen in n lookups, 3/n bounds the rate at 95% confidence. */
    printf("\nbound for no loss seen: %.2e\n", 3.0 / (double)rows[0][0].lookups);
    return 0;
}
