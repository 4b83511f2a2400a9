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

eco=eco1

# function of the current release, whose sources are release 1.0's with eco/$eco.patch
check signoff-function make ECO=$eco signoff-function
check hash-taps make ECO=$eco hash-taps
check hash-taps-selftest make hash-taps-selftest

# The rule checks of the current release run before the flows, because their runs must stay
# under 40 seconds together and release 1.11's runs take about 36 seconds on an idle machine.
mkdir -p build
check rtl-rules make GRADE=1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew sim-verilator SIM_THREADS=4

# release 1.0 from the RTL to GDS
check flow make finish THREADS="$threads"
check floorplan-targets make check-floorplan
check signoff-early make early
check signoff-routed make routed-checks
check power-sources make check-power-sources
check equivalence make equiv EQUIV_STAGE=9_final THREADS="$threads"

# the ECO on the release layout, through detailed routing
check eco-flow make ECO=$eco finish THREADS="$threads"
check eco-routed make ECO=$eco routed-checks
check eco-equivalence make ECO=$eco equiv EQUIV_STAGE=9_final THREADS="$threads"

# the current release 1.11, built from its sources through detailed routing; releases 1.2 to
# 1.10 are rebuilt and judged only by make signoff, to keep this run near 40 minutes
release=1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew
check grade-flow make GRADE=$release finish THREADS="$threads"
check grade-routed make GRADE=$release routed-checks
check grade-layout-checks make GRADE=$release layout-checks THREADS="$threads"
check grade-rx-trees make GRADE=$release rx-trees THREADS="$threads"
check grade-equivalence make GRADE=$release equiv EQUIV_STAGE=9_final THREADS="$threads"
check grade-spares make GRADE=$release check-spares
check grade-spares-selftest make GRADE=$release check-spares-selftest
check grade-checkpoint-unit make GRADE=$release checkpoint-unit
check grade-checkpoint-unit-selftest make GRADE=$release checkpoint-unit-selftest

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
if ((listed)); then
    echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed"
((failed == 0))
