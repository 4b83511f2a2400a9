#!/usr/bin/env bash
# Broken scan chain netlist
set -euo pipefail

if [ $# -lt 6 ]; then
    echo "usage: break_scan_chain.sh NETLIST REPORT OUT tie CHAIN STAGE" >&2
    echo "       break_scan_chain.sh NETLIST REPORT OUT swap CHAIN STAGE CHAIN STAGE" >&2
    exit 1
fi
netlist=$1
report=$2
out=$3
mode=$4
shift 4

# Print the name of a chain member from the report, without its escapes. Stages count
# from 0 at scan_in.
member() {
    awk -v chain="$1" -v stage="$2" '
        $1 == "chain" { inside = ($2 == chain); count = 0; next }
        inside && count++ == stage { gsub(/\\/, "", $1); print $1; exit }' "$report"
}

# Print the line that holds the scan input connection of an instance
scan_input_line() {
    NAME="\\$1" awk '$2 == ENVIRON["NAME"] { found = 1 } found && /\.SI\(/ { print NR; exit }' "$netlist"
}

# Print the net on the scan input connection of a line
scan_input_net() {
    sed -n "$1s/.*\.SI(\([^)]*\)).*/\1/p" "$netlist"
}

# Print the scan input line and name of a chain member.
locate() {
    local name line
    name=$(member "$1" "$2")
    [ -n "$name" ] || { echo "break_scan_chain: chain $1 has no stage $2" >&2; exit 1; }
    line=$(scan_input_line "$name")
    [ -n "$line" ] || { echo "break_scan_chain: no scan input found for $name" >&2; exit 1; }
    echo "$line $name"
}

# Tie the scan input to 1, or swap two scan inputs.
case $mode in
tie)
    read -r line name < <(locate "$1" "$2")
    echo "tie SI of chain $1 stage $2 ($name, line $line) to 1"
    sed "${line}s/\.SI([^)]*)/.SI(1'b1)/" "$netlist" > "$out"
    ;;
swap)
    read -r first first_name < <(locate "$1" "$2")
    read -r second second_name < <(locate "$3" "$4")
    first_net=$(scan_input_net "$first")
    second_net=$(scan_input_net "$second")
    echo "swap SI of chain $1 stage $2 ($first_name, net $first_net) and chain $3 stage $4 ($second_name, net $second_net)"
    sed -e "${first}s/\.SI([^)]*)/.SI(${second_net//\\/\\\\})/" \
        -e "${second}s/\.SI([^)]*)/.SI(${first_net//\\/\\\\})/" "$netlist" > "$out"
    ;;
*)
    echo "break_scan_chain: unknown mode $mode" >&2
    exit 1
    ;;
esac

# Check that the copy differs from the netlist.
if cmp -s "$netlist" "$out"; then
    echo "break_scan_chain: $out is unchanged" >&2
    exit 1
fi
diff "$netlist" "$out" | grep '^[<>]' || true
