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

# Build release 1.0 to GDS and the functional ECO of the current release on it; nothing else
# can run without them.
eco=${ECO:-eco1}
if ! make finish THREADS="$threads" || ! make ECO="$eco" finish THREADS="$threads"; then
    echo "signoff: the layout did not build"
    exit 1
fi

# the project's own checks on the ECO's layout
check power-sources make ECO="$eco" check-power-sources
check layout-checks make ECO="$eco" layout-checks THREADS="$threads"
check clock-slew make ECO="$eco" clock-slew THREADS="$threads"
check scan-shift make ECO="$eco" scan-sim
check reset-x make ECO="$eco" reset-x-sim
check handoff make ECO="$eco" handoff-check THREADS="$threads"
check hash-taps make ECO="$eco" hash-taps
check equivalence make ECO="$eco" equiv EQUIV_STAGE=9_final THREADS="$threads"

# the whole sign-off command on release 1.0 and on the ECO, one after the other
check signoff signoff run signoff/lzc.toml ${SIGNOFF_ARGS:-}
check signoff-$eco signoff run signoff/lzc_$eco.toml ${SIGNOFF_ARGS:-}

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
if ((listed)); then
    echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed"
((failed == 0))
