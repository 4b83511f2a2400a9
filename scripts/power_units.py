#!/usr/bin/env python3
"""Power by unit and class from sign-off's per-instance power and the final netlist."""

import argparse
import collections
import csv
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
MACRO_OUTPUT = re.compile(r"^rdata_out$")
CLOCK_PINS = {"CLK", "wclk", "rclk"}
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def read_netlist(path):
    """Return {instance: (cell, {pin: net})} for every cell instance of a flat netlist."""
    instances = {}
    statement = []
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                in_module = True
                continue
            if not in_module or not stripped:
                continue
            if stripped.startswith(("input ", "output ", "inout ", "wire ", "assign ", "endmodule")):
                statement = []
                continue
            statement.append(stripped)
            if stripped.endswith(");"):
                match = INSTANCE.match(" ".join(statement))
                statement = []
                if not match:
                    continue
                cell, name, body = match.groups()
                name = name.lstrip("\\")
                pins = {pin: [net.strip().lstrip("\\").strip() for net in nets.strip("{} ").split(",")]
                        for pin, nets in PIN.findall(body)}
                instances[name] = (cell, pins)
    return instances


def cell_kind(name, cell):
    if cell.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fill"
    if cell.startswith("fakeregfile"):
        return "macro"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL")):
        return "flop"
    if cell.startswith(("ICG", "CKINV")) or name.startswith(("clkbuf", "clkload", "clknet")):
        return "clock"
    if name.startswith("hold"):
        return "hold"
    return "logic"


def unit_of(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("--out", required=True, help="TSV of power by unit and class")
    parser.add_argument("--flops", help="TSV of every register group with its enable and gate")
    args = parser.parse_args()

    print(f"power_units: reading {args.netlist}", flush=True)
    instances = read_netlist(args.netlist)
    if len(instances) < 1000:
        sys.exit(f"power_units: only {len(instances)} instances read from {args.netlist}")

    # drivers and loads of every net
    driver = {}
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        kind = cell_kind(name, cell)
        for pin, nets in pins.items():
            output = pin in OUTPUT_PINS or (kind == "macro" and MACRO_OUTPUT.match(pin))
            for net in nets:
                if not net or net.startswith("1'b"):
                    continue
                if output:
                    driver[net] = name
                else:
                    loads[net].append((name, pin))

    # Each logic and hold cell takes the unit of the first register, macro or port that it
    # feeds, by a breadth-first search backwards from the data pins of every sequential cell.
    label = {}
    queue = collections.deque()
    for name, (cell, pins) in instances.items():
        kind = cell_kind(name, cell)
        if kind in ("flop", "macro"):
            label[name] = unit_of(name)
            for pin, nets in pins.items():
                if pin in OUTPUT_PINS or pin in CLOCK_PINS or (kind == "macro" and MACRO_OUTPUT.match(pin)):
                    continue
                for net in nets:
                    queue.append((net, label[name]))
    while queue:
        net, unit = queue.popleft()
        source = driver.get(net)
        if source is None or source in label:
            continue
        cell, pins = instances[source]
        if cell_kind(source, cell) not in ("logic", "hold"):
            continue
        label[source] = unit
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                for input_net in nets:
                    queue.append((input_net, unit))

    # Clock cells take the unit that most of the registers they reach belong to.
    def clock_sinks(name, seen):
        cell, pins = instances[name]
        counts = collections.Counter()
        for pin, nets in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            for load, load_pin in (item for net in nets for item in loads.get(net, [])):
                if load in seen:
                    continue
                seen.add(load)
                load_kind = cell_kind(load, instances[load][0])
                if load_kind in ("flop", "macro") and load_pin in CLOCK_PINS:
                    counts[unit_of(load)] += 1
                elif load_kind == "clock":
                    counts.update(clock_sinks(load, seen))
        return counts

    for name, (cell, pins) in instances.items():
        if cell_kind(name, cell) == "clock" and name not in label:
            counts = clock_sinks(name, set())
            label[name] = counts.most_common(1)[0][0] if counts else "top"

    # Registers behind a clock gate: follow each clock pin back through the tree.
    def gated(net):
        for _ in range(64):
            source = driver.get(net)
            if source is None:
                return None
            cell, pins = instances[source]
            if cell.startswith("ICG"):
                return source
            inputs = [n for p, nets in pins.items() if p not in OUTPUT_PINS for n in nets]
            if len(inputs) != 1:
                return None
            net = inputs[0]
        return None

    print(f"power_units: reading {args.instances}", flush=True)
    rows = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.defaultdict(collections.Counter)
    totals = collections.defaultdict(float)
    seen = 0
    with open(args.instances) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            name = row["instance"]
            if name not in instances:
                if not row["cell"].startswith(("FILLER", "TAPCELL", "DECAP")):
                    sys.exit(f"power_units: {name} is not in the netlist")
                continue
            seen += 1
            cell = instances[name][0]
            kind = cell_kind(name, cell)
            if kind == "fill":
                continue
            unit = label.get(name, "unattributed")
            for field in ("internal_w", "switching_w", "leakage_w", "total_w"):
                value = float(row[field])
                rows[(unit, kind)][field] += value
                totals[field] += value
            counts[unit][kind] += 1
    print(f"power_units: {seen} instances matched", flush=True)

    with open(args.out, "w") as out:
        out.write("unit\tclass\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
        for (unit, kind) in sorted(rows):
            values = rows[(unit, kind)]
            out.write(f"{unit}\t{kind}\t{counts[unit][kind]}\t" + "\t".join(
                f"{1e3 * values[f]:.3f}" for f in ("internal_w", "switching_w", "leakage_w", "total_w")) + "\n")
        out.write("all\tall\t" + str(sum(sum(c.values()) for c in counts.values())) + "\t" + "\t".join(
            f"{1e3 * totals[f]:.3f}" for f in ("internal_w", "switching_w", "leakage_w", "total_w")) + "\n")
    print(f"power_units: wrote {args.out}, total {1e3 * totals['total_w']:.2f} mW", flush=True)

    if args.flops:
        groups = collections.defaultdict(lambda: [0, 0, 0, set()])
        for name, (cell, pins) in instances.items():
            if cell_kind(name, cell) != "flop":
                continue
            base = re.sub(r"\$_.*$", "", name)
            group = re.sub(r"\[\d+\]$", "", base)
            group = re.sub(r"\[\d+\]", "[*]", group)
            entry = groups[group]
            entry[0] += 1
            if "DFFE" in name or "SDFFCE" in name or "DFFCE" in name:
                entry[1] += 1
            gate = gated(pins.get("CLK", [""])[0])
            if gate:
                entry[2] += 1
                entry[3].add(gate)
        with open(args.flops, "w") as out:
            out.write("group\tflops\tenable_flops\tgated_flops\n")
            for group in sorted(groups):
                bits, enabled, gate_count, _ = groups[group]
                out.write(f"{group}\t{bits}\t{enabled}\t{gate_count}\n")
        print(f"power_units: wrote {args.flops}, {len(groups)} register groups", flush=True)


if __name__ == "__main__":
    main()
