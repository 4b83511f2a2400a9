#!/usr/bin/env bash
# Sources of the candidate trials: release 1.5's, with tests/trials/candidate_trials.patch
set -euo pipefail
cd "$(dirname "$0")/.."

base=build/lzc_1600_lp_rx_cont
out=$1

# copy release 1.5's sources and apply the trial patch
echo "candidate trials: release 1.5's sources with tests/trials/candidate_trials.patch in $out"
make --no-print-directory GRADE=1600_lp_rx_cont grade-sources >/dev/null
make --no-print-directory GRADE=1600_lp_rx_cont $base/sim/files.f >/dev/null
rm -rf "$out"
mkdir -p "$out"
cp -r $base/src "$out/src"
patch -s -d "$out/src" -p1 < tests/trials/candidate_trials.patch

# list the files without the rule checks, which follow release 1.5's rules
sed -e "s#^$base/src/#$out/src/#" -e "/lzc_tx_rules/d" $base/sim/files.f > "$out/files.f"
grep -q "^$out/src/rtl/tx_candidate.sv$" "$out/files.f" || { echo "candidate trials: no trial RTL in the list"; exit 1; }
