#!/usr/bin/env bash
# Bank latency and hazard targets
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD_DIR:-$root/build/checks/bank_targets}
latency_limit=${LATENCY_LIMIT:-9}
hazard_limit=${HAZARD_LIMIT:-1}

# Cycles at the top before the bank port (E0 and E1), and from read to write
top_cycles=2
read_to_write=5

# Run the bank testbench
mkdir -p "$build"
log=$build/bank_targets.log
echo "bank_targets: running tests/bank/run.sh in $build"
BUILD_DIR=$build bash "$root/tests/bank/run.sh" > "$log" 2>&1
bench_status=$?
grep -E '^(run.sh|accumulate|hot set|rate|MISS)' "$log"

# Port to write latency of isolated and paced pairs, the worst over all seeds
latency=$(grep -E '^(accumulate: latency|rate \( *paced\):)' "$log" \
    | sed -E 's/.*latency ([0-9]+) to ([0-9]+).*/\2/' | sort -n | tail -n 1)

# Same-set read spacing of the hot set, the worst over all seeds
spacing=$(grep -E '^hot set: [0-9]+ reads' "$log" \
    | sed -E 's/.* ([0-9]+) to ([0-9]+) cycles apart.*/\2/' | sort -n | tail -n 1)

status=0
if [ $bench_status -ne 0 ]; then
    echo "bank_targets: MISS: the bank testbench failed (exit $bench_status), see $log"
    status=1
fi
if ! [[ $latency =~ ^[0-9]+$ ]]; then
    echo "bank_targets: MISS: no latency figure in $log"
    status=1
else
    top_latency=$((latency + top_cycles))
    echo "bank_targets: port to table write $latency cycles in the bank, $top_latency at the top (limit $latency_limit)"
    if [ $top_latency -gt "$latency_limit" ]; then
        echo "bank_targets: MISS: latency $top_latency cycles, over $latency_limit"
        status=1
    fi
fi
if ! [[ $spacing =~ ^[0-9]+$ ]]; then
    echo "bank_targets: MISS: no hot set figure in $log"
    status=1
else
    # A same-set read waits for the write at R+5, then for the hazard check
    hazard=$((spacing - read_to_write))
    echo "bank_targets: same-set reads $spacing cycles apart, so the hazard check takes $hazard cycle(s) after the write (limit $hazard_limit)"
    if [ $hazard -gt "$hazard_limit" ]; then
        echo "bank_targets: MISS: hazard check $hazard cycles, over $hazard_limit"
        status=1
    fi
fi

# Verdict
if [ $status -ne 0 ]; then
    echo "bank_targets: FAIL"
else
    echo "bank_targets: PASS"
fi
exit $status
