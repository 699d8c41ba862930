#include <stdint.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define LOOKUPS_PER_CYCLE 4
#define BANKS 8
#define LOCATIONS 1024
#define DEPTH_MAX 32

struct lookup {
    uint16_t location;
    uint8_t completion;
    uint64_t arrival;
};

/*
 * plan: a buffer entry freed by an issue takes a new lookup in the same cycle.
 * slots: every lookup takes a slot from its arrival to the cycle after its issue, and
 * the next group's slots are chosen a cycle ahead.
 * read_ports below eight share one completion port between banks r and r+read_ports.
 */
struct structure {
    const char *name;
    int read_ports;
    int slots_ahead;
};

struct result {
    uint64_t lookups;
    uint64_t lost;
    uint64_t longest_wait;
    uint64_t occupancy[DEPTH_MAX + 1];   /* cycles ending with this many waiting */
};

static uint64_t random_state;

static uint64_t next_random(void)
{
    uint64_t z = (random_state += 0x9e3779b97f4a7c15ull);
    z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
    z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
    return z ^ (z >> 31);
}

static struct result run(const struct structure *s, int depth, int completions_only,
                         uint64_t cycles, uint64_t seed)
{
    struct result r;
    struct lookup buffer[DEPTH_MAX];
    struct lookup candidate[DEPTH_MAX + LOOKUPS_PER_CYCLE];
    int count = 0;
    int slots_free = depth;

    /* per location: last cycle a completion to it is in T1 or T2, and marks of the current cycle */
    static uint64_t completion_busy_until[LOCATIONS];
    static uint64_t issued_in[LOCATIONS];
    static uint64_t waiting_in[LOCATIONS];

    memset(&r, 0, sizeof r);
    memset(completion_busy_until, 0, sizeof completion_busy_until);
    memset(issued_in, 0, sizeof issued_in);
    memset(waiting_in, 0, sizeof waiting_in);
    random_state = seed;

    for (uint64_t cycle = 1; cycle <= cycles; cycle++) {
        int total = 0;
        int kept = 0;
        int admitted = 0;
        uint8_t read_busy[BANKS] = {0};
        uint8_t write_busy[BANKS] = {0};
        uint64_t bits = next_random();

        /* CANDIDATES, BUFFER FIRST */
        for (int i = 0; i < count; i++)
            candidate[total++] = buffer[i];
        for (int i = 0; i < LOOKUPS_PER_CYCLE; i++) {
            struct lookup l;
            l.location = (uint16_t)(bits & (LOCATIONS - 1));
            l.completion = completions_only ? 1 : (uint8_t)((bits >> 10) & 1);
            l.arrival = cycle;
            bits >>= 11;
            r.lookups++;

            /* lanes beyond the slots chosen last cycle are lost */
            if (s->slots_ahead && admitted >= slots_free) {
                r.lost++;
                continue;
            }
            candidate[total++] = l;
            admitted++;
        }

        /* next group's slots: free now, not held by a waiting lookup or by this group */
        if (s->slots_ahead)
            slots_free = depth - count - admitted;

        /* ISSUE, OLDEST FIRST */
        for (int i = 0; i < total; i++) {
            struct lookup *l = &candidate[i];
            int bank = l->location % BANKS;
            uint8_t *port = l->completion ? &read_busy[bank % s->read_ports] : &write_busy[bank];
            int blocked = completion_busy_until[l->location] >= cycle
                          || issued_in[l->location] == cycle
                          || waiting_in[l->location] == cycle
                          || *port;

            if (!blocked) {
                *port = 1;
                issued_in[l->location] = cycle;
                if (l->completion)
                    completion_busy_until[l->location] = cycle + 2;
                if (cycle - l->arrival > r.longest_wait)
                    r.longest_wait = cycle - l->arrival;
            } else if (kept < depth) {
                waiting_in[l->location] = cycle;
                buffer[kept++] = *l;
            } else {
                r.lost++;
            }
        }
        count = kept;
        r.occupancy[count]++;
    }
    return r;
}

int main(int argc, char **argv)
{
    static const int depths[] = {4, 8, 12, 16, 20, 24};
    static const struct structure structures[] = {
        {"plan", BANKS, 0},
        {"slots", BANKS, 1},
    };
    const int depth_count = sizeof depths / sizeof depths[0];
    uint64_t cycles = argc > 1 ? strtoull(argv[1], NULL, 10) : 30000000ull;
    uint64_t seed = argc > 2 ? strtoull(argv[2], NULL, 10) : 1;
    struct result r;

    printf("cycles %llu, seed %llu\n", (unsigned long long)cycles, (unsigned long long)seed);
    for (size_t k = 0; k < sizeof structures / sizeof structures[0]; k++) {
        const struct structure *s = &structures[k];

        printf("\nstructure %s\n", s->name);
        printf("depth  lookups      lost       loss_rate   longest_wait\n");
        for (int d = 0; d < depth_count; d++) {
            r = run(s, depths[d], 0, cycles, seed);
            printf("%-6d %-12llu %-10llu %-11.2e %llu\n",
                   depths[d],
                   (unsigned long long)r.lookups,
                   (unsigned long long)r.lost,
                   (double)r.lost / (double)r.lookups,
                   (unsigned long long)r.longest_wait);
        }

        /* occupancy tail of the deepest buffer, cycles ending with at least k waiting */
        printf("\nwaiting  share_of_cycles\n");
        for (int n = 1; n <= depths[depth_count - 1]; n++) {
            uint64_t at_least = 0;
            for (int j = n; j <= DEPTH_MAX; j++)
                at_least += r.occupancy[j];
            if (at_least == 0)
                break;
            printf("%-8d %.2e\n", n, (double)at_least / (double)cycles);
        }
    }

    /* a burst of completions only, at the planned depth */
    printf("\ncompletions only, depth 16\n");
    for (size_t k = 0; k < sizeof structures / sizeof structures[0]; k++) {
        struct result b = run(&structures[k], 16, 1, cycles / 8, seed);
        printf("%-6s %-12llu %-10llu %.2e\n",
               structures[k].name,
               (unsigned long long)b.lookups,
               (unsigned long long)b.lost,
               (double)b.lost / (double)b.lookups);
    }

    /* With no loss seen in n lookups, 3/n bounds the rate at 95% confidence. */
    printf("\nbound for no loss seen: %.2e\n", 3.0 / (double)r.lookups);
    return 0;
}
