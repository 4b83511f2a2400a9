#!/usr/bin/env python3
"""Failing endpoints of scripts/failing_paths.tcl, counted by cause"""

import collections
import csv
import re
import sys

# Each cause by the check and the start and end of its paths; the first that matches counts.
MACROS = r"u_(cand_table\.g_bank|tx_history\.g_copy|rx_history\.g_bank)\["
CAUSES = [
    ("hold into macros", lambda row: row["check"] == "hold" and re.match(MACROS, row["end"])),
    ("TX window", lambda row: row["end_clock"].startswith("tx_fclk")),
    ("RX capture", lambda row: row["start"].startswith("phy_rx")),
    ("north ports", lambda row: re.match(r"(ll|pl)_", row["start"]) or re.match(r"(ll|pl)_", row["end"])),
    ("insert forwarding loop", lambda row: row["start"].startswith("u_tx_hash.") and row["end"].startswith("u_tx_probe.")),
    ("table macro to candidate", lambda row: row["start"].startswith(("u_cand_table.", "u_tx_candidate."))
     and row["end"].startswith(("u_tx_candidate.", "u_tx_history."))),
    ("history macro to verify", lambda row: row["start"].startswith("u_tx_history.") and row["end"].startswith("u_tx_verify.")),
    ("verify to packer, token carry", lambda row: row["start"].startswith(("u_tx_verify.", "u_tx_packer."))
     and row["end"].startswith("u_tx_packer.")),
    ("ingress window", lambda row: row["start"].startswith("u_tx_ingress.") and row["end"].startswith("u_tx_ingress.")),
    ("retry checkpoint", lambda row: row["start"].startswith("u_tx_checkpoint.") and row["end"].startswith("u_tx_checkpoint.")),
    ("receive parser and copy", lambda row: row["start"].startswith(("u_rx_parser.", "u_rx_copy.", "u_rx_history."))
     and row["end"].startswith(("u_rx_parser.", "u_rx_copy.", "u_rx_history."))),
]


def unit(pin):
    name = pin.split("/")[0]
    match = re.match(r"(u_\w+)\.(\w+)", name)
    return match.group(1) + "." + match.group(2) if match else re.sub(r"\[.*", "", name)


def cause(row):
    for name, test in CAUSES:
        if test(row):
            return name
    return "other"


def main():
    with open(sys.argv[1]) as handle:
        lines = handle.readlines()
    if not lines or not lines[0].startswith("#") or not lines[1].startswith("check\t"):
        sys.exit("group_paths: %s is not a list of failing paths" % sys.argv[1])
    notes = [line.strip() for line in lines[2:] if line.startswith("#")]
    rows = list(csv.DictReader([line for line in lines[1:] if not line.startswith("#")], delimiter="\t"))
    print(lines[0].strip())
    for note in notes:
        print(note)
    if not rows:
        print("no failing endpoints")
        return

    # Count each check and cause, with its worst path
    causes = collections.defaultdict(list)
    pairs = collections.defaultdict(list)
    for row in rows:
        key = (row["check"], row["scene"], cause(row))
        causes[key].append(row)
        pairs[key + (unit(row["start"]), unit(row["end"]))].append(row)
    print("%-5s %-10s %-30s %9s %9s" % ("check", "scene", "cause", "endpoints", "worst_ps"))
    for key, members in sorted(causes.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1])):
        print("%-5s %-10s %-30s %9d %9.1f" % (key + (len(members), min(float(row["slack_ps"]) for row in members))))
    print()
    for key, members in sorted(pairs.items(), key=lambda item: min(float(row["slack_ps"]) for row in item[1])):
        worst = min(members, key=lambda row: float(row["slack_ps"]))
        print("%-5s %-10s %-30s %4d %7.1f  %s -> %s, %s levels, %s ps cells, %s ps wires" % (
            key[0], key[1], key[2], len(members), float(worst["slack_ps"]), key[3], key[4],
            worst["levels"], worst["cell_ps"], worst["wire_ps"]))


if __name__ == "__main__":
    main()
