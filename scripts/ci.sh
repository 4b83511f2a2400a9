#!/usr/bin/env bash
# Landing checks, each run to its end; the closing line counts them.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
passed=0
failed=0
listed=0
failures=()

# run one check and count it; a failure whose name stands in the pending
# list is counted as a listed miss
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name passed in $((SECONDS - start)) s"
    elif grep -q "^$name " signoff/pending; then
        listed=$((listed + 1))
        echo "=== $name failed in $((SECONDS - start)) s, listed in signoff/pending"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name FAILED in $((SECONDS - start)) s"
    fi
}

check signoff-function signoff run signoff/lzc.toml --only lock,design,bench,coverage,mutants
check rtl-rules make sim-verilator
check flow make finish THREADS="$threads"
check floorplan-targets make check-floorplan
check signoff-early make early
check signoff-routed make routed-checks
check power-sources make check-power-sources
check equivalence make equiv EQUIV_STAGE=9_final THREADS="$threads"

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
if ((listed)); then
    echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed"
((failed == 0))
