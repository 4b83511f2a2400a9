#!/usr/bin/env bash
# Preview of sign-off's DRC draw for one seed
set -uo pipefail
config=$1
seed=$2
table=$3
name=$(basename "$config" .toml)
out=build/signoff/$name.preview$seed

# Start the run and stop it once the deck starts on its first window, when every window has
# been cut from the layout. Its windows are listed without markers, and the run is removed.
# The run leads a process group of its own, so that it stops with every tool it started, and
# with nothing else.
rm -rf "$out"
setsid signoff run "$config" --only drc --seed "$seed" -j 1 --out "$out" > "$out.log" 2>&1 &
run=$!
for second in $(seq 600); do
    if ls "$out"/drc/window*.log > /dev/null 2>&1 || ! kill -0 $run 2> /dev/null; then break; fi
    sleep 1
done
sleep 2
kill -TERM -- -$run 2> /dev/null
for wait in $(seq 10); do
    kill -0 -- -$run 2> /dev/null || break
    sleep 1
done
if kill -0 -- -$run 2> /dev/null; then
    kill -KILL -- -$run 2> /dev/null
    sleep 1
fi
echo "drc_preview: seed $seed stopped after $second s"
"${PYTHON_EXE:-python3}" scripts/drc_windows.py "$out/drc" --out "$table" --windows-only
status=$?
rm -rf "$out" "$out.log"
exit $status
