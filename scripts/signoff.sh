#!/usr/bin/env bash
# Sign-off of the block: the whole command and the project's own checks, each run to its end.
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

# Build to GDS first; nothing else can run without it.
if ! make finish THREADS="$threads"; then
    echo "signoff: the layout did not build"
    exit 1
fi

check power-sources make check-power-sources
check layout-checks make layout-checks THREADS="$threads"
check clock-slew make clock-slew THREADS="$threads"
check scan-shift make scan-sim
check reset-x make reset-x-sim
check handoff make handoff-check THREADS="$threads"
check signoff signoff run signoff/lzc.toml ${SIGNOFF_ARGS:-}

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
if ((listed)); then
    echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed"
((failed == 0))
