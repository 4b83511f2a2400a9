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

# Build release 1.0 to GDS, the functional ECO of release 1.1 on it, the speed grade of
# release 1.1, its power recovery, the receive tree repair and the continuation ECO on that, and
# releases 1.6 to 1.11 from their sources; nothing else can run without them.
eco=${ECO:-eco1}
grade=${GRADE:-1600}
power=${POWER_GRADE:-1600_lp}
tree=${TREE_GRADE:-1600_lp_rx}
edit=${EDIT_GRADE:-1600_lp_rx_cont}
base=${BASE_GRADE:-1600_lp_rx_cont_flit}
lanes=${LANES_GRADE:-1600_lp_rx_cont_flit_lanes}
quiet=${QUIET_GRADE:-1600_lp_rx_cont_flit_lanes_quiet}
pair=${PAIR_GRADE:-1600_lp_rx_cont_flit_lanes_quiet_pair}
start=${START_GRADE:-1600_lp_rx_cont_flit_lanes_quiet_pair_start}
release=${RELEASE_GRADE:-1600_lp_rx_cont_flit_lanes_quiet_pair_start_skew}
if ! make finish THREADS="$threads" || ! make ECO="$eco" finish THREADS="$threads" \
    || ! make GRADE="$grade" finish THREADS="$threads" || ! make GRADE="$power" finish THREADS="$threads" \
    || ! make GRADE="$tree" finish THREADS="$threads" || ! make GRADE="$edit" finish THREADS="$threads" \
    || ! make GRADE="$base" finish THREADS="$threads" || ! make GRADE="$lanes" finish THREADS="$threads" \
    || ! make GRADE="$quiet" finish THREADS="$threads" || ! make GRADE="$pair" finish THREADS="$threads" \
    || ! make GRADE="$start" finish THREADS="$threads" || ! make GRADE="$release" finish THREADS="$threads"; then
    echo "signoff: a layout did not build"
    exit 1
fi
md5sum build/lzc/9_final.def build/lzc_$eco/9_final.def build/lzc_$grade/9_final.def \
    build/lzc_$power/9_final.def build/lzc_$tree/9_final.def build/lzc_$edit/9_final.def \
    build/lzc_$base/9_final.def build/lzc_$lanes/9_final.def build/lzc_$quiet/9_final.def \
    build/lzc_$pair/9_final.def build/lzc_$start/9_final.def build/lzc_$release/9_final.def

# the project's own checks on each layout, named after the build they judge
for build in "" "ECO=$eco" "GRADE=$grade" "GRADE=$power" "GRADE=$tree" "GRADE=$edit" "GRADE=$base" \
    "GRADE=$lanes" "GRADE=$quiet" "GRADE=$pair" "GRADE=$start" "GRADE=$release"; do
    name=${build#*=}
    suffix=${name:+-$name}
    check power-sources$suffix make $build check-power-sources THREADS="$threads"
    check layout-checks$suffix make $build layout-checks THREADS="$threads"
    check clock-slew$suffix make $build clock-slew THREADS="$threads"
    check scan-shift$suffix make $build scan-sim THREADS="$threads"
    check reset-x$suffix make $build reset-x-sim THREADS="$threads"
    check handoff$suffix make $build handoff-check THREADS="$threads"
    check equivalence$suffix make $build equiv EQUIV_STAGE=9_final THREADS="$threads"
done
check hash-taps make ECO="$eco" hash-taps THREADS="$threads"
for spared in "$power" "$tree" "$edit" "$base" "$lanes" "$quiet" "$pair" "$start" "$release"; do
    check spares-$spared make GRADE="$spared" check-spares THREADS="$threads"
    check spares-selftest-$spared make GRADE="$spared" check-spares-selftest THREADS="$threads"
done
check rx-trees-$tree make GRADE="$tree" rx-trees THREADS="$threads"
check rx-trees-$edit make GRADE="$edit" rx-trees THREADS="$threads"
check rx-trees-$base make GRADE="$base" rx-trees THREADS="$threads"
check rx-trees-$lanes make GRADE="$lanes" rx-trees THREADS="$threads"
check rx-trees-$quiet make GRADE="$quiet" rx-trees THREADS="$threads"
check rx-trees-$pair make GRADE="$pair" rx-trees THREADS="$threads"
check rx-trees-$start make GRADE="$start" rx-trees THREADS="$threads"
check rx-trees-$release make GRADE="$release" rx-trees THREADS="$threads"
check spare-fit-$edit make GRADE="$edit" spare-fit THREADS="$threads"
check spare-fit-$base make GRADE="$base" spare-fit THREADS="$threads"
check rtl-rules-$edit make GRADE="$edit" sim-verilator SIM_THREADS=4
check rtl-rules-$base make GRADE="$base" sim-verilator SIM_THREADS=4
check rtl-rules-$lanes make GRADE="$lanes" sim-verilator SIM_THREADS=4
check rtl-rules-$quiet make GRADE="$quiet" sim-verilator SIM_THREADS=4
check rtl-rules-$pair make GRADE="$pair" sim-verilator SIM_THREADS=4
check rtl-rules-$start make GRADE="$start" sim-verilator SIM_THREADS=4
check rtl-rules-$release make GRADE="$release" sim-verilator SIM_THREADS=4
check patch-proof make GRADE="$release" patch-proof
check checkpoint-unit make GRADE="$release" checkpoint-unit
check checkpoint-unit-selftest make GRADE="$release" checkpoint-unit-selftest

# the whole sign-off command on each configuration, one after the other
check signoff signoff run signoff/lzc.toml ${SIGNOFF_ARGS:-}
check signoff-$eco signoff run signoff/lzc_$eco.toml ${SIGNOFF_ARGS:-}
check signoff-$grade signoff run signoff/lzc_$grade.toml ${SIGNOFF_ARGS:-}
check signoff-$power signoff run signoff/lzc_$power.toml ${SIGNOFF_ARGS:-}
check signoff-$tree signoff run signoff/lzc_$tree.toml ${SIGNOFF_ARGS:-}
check signoff-$edit signoff run signoff/lzc_$edit.toml ${SIGNOFF_ARGS:-}
check signoff-$base signoff run signoff/lzc_$base.toml ${SIGNOFF_ARGS:-}
check signoff-$lanes signoff run signoff/lzc_$lanes.toml ${SIGNOFF_ARGS:-}
check signoff-$quiet signoff run signoff/lzc_$quiet.toml ${SIGNOFF_ARGS:-}
check signoff-$pair signoff run signoff/lzc_$pair.toml ${SIGNOFF_ARGS:-}
check signoff-$start signoff run signoff/lzc_$start.toml ${SIGNOFF_ARGS:-}
check signoff-$release signoff run signoff/lzc_$release.toml ${SIGNOFF_ARGS:-}
check release-$release signoff run signoff/lzc_$release.toml --release --out build/signoff/lzc_$release.release

if ((failed)); then
    echo "failed: ${failures[*]}"
fi
if ((listed)); then
    echo "$listed listed misses, see signoff/pending"
fi
echo "$passed passed, $failed failed"
((failed == 0))
