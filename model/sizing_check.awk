# Reads the output of bank_queue and checks the planned depths against the limit.

$1 == "lookups" || $1 == "records" || $1 == "occupancy" {
    section = $0
    next
}

NF == 5 && $1 ~ /^[0-9]+$/ {
    if (section == "lookups plan_mixed") {
        lookup_rate[$1 + 0] = $4
        lookup_wait[$1 + 0] = $5
    }
    if (section == "records plan_mixed space after_drain") {
        record_rate[$1 + 0] = $4
        record_wait[$1 + 0] = $5
    }
}

function smallest(rate,    depth, best) {
    best = "none"
    for (depth in rate)
        if (rate[depth] + 0 < limit && (best == "none" || depth + 0 < best))
            best = depth + 0
    return best
}

END {
    failed = 0
    if (!(queue in lookup_rate)) {
        print "sizing: no lookup row for depth " queue
        exit 1
    }
    if (!(record in record_rate)) {
        print "sizing: no record row for depth " record
        exit 1
    }
    verdict = lookup_rate[queue] + 0 < limit ? "meets" : "misses"
    printf "sizing: bank queue of %d loses %s of lookups, longest wait %d cycles (%s %s)\n", \
        queue, lookup_rate[queue], lookup_wait[queue], verdict, limit
    failed += verdict == "misses"
    verdict = record_rate[record] + 0 < limit ? "meets" : "misses"
    printf "sizing: record queue of %d drops %s of records, longest wait %d cycles (%s %s)\n", \
        record, record_rate[record], record_wait[record], verdict, limit
    failed += verdict == "misses"
    printf "sizing: smallest depths under %s: bank queue %s, record queue %s\n", \
        limit, smallest(lookup_rate), smallest(record_rate)
    exit failed > 0
}
