#!/usr/bin/env python3
"""Scan chain table from the chain report and the netlist"""

import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")


def fail(message):
    print(f"scan chain table: {message}", file=sys.stderr)
    sys.exit(1)


def read_report(path):
    chains = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no chain report: {error}")
    for line in lines:
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        if header:
            index, clock, length = int(header[1]), header[2], int(header[3])
            if index != len(chains):
                fail(f"{path}: chain {index} out of order")
            chains.append({"clock": clock, "length": length, "members": []})
        elif line.startswith("  ") and chains:
            chains[-1]["members"].append(line.split()[0].replace("\\", ""))
        elif line.strip():
            fail(f"{path}: unexpected line: {line}")
    if not chains:
        fail(f"{path}: no chains")
    for index, chain in enumerate(chains):
        if len(chain["members"]) != chain["length"]:
            fail(f"{path}: chain {index} lists {len(chain['members'])} flops for length {chain['length']}")
    return chains


# Split a connection list into (pin, net) pairs. Escaped names run to the next blank.
def connections(text):
    pairs = []
    for match in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)?\s*\)", text):
        pairs.append((match[1], match[2] or ""))
    return pairs


def read_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist unreadable: {error}")
    if not re.search(r"^module lzc\b", text, re.M) or "endmodule" not in text:
        fail(f"{path}: no complete module lzc")

    # Record the master, pins and loads of every instance.
    masters = {}
    pins = {}
    loads = {}
    aliases = {}
    for statement in text.split(";"):
        statement = statement.strip()
        assign = re.match(r"assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)$", statement)
        if assign:
            aliases.setdefault(assign[2], []).append(assign[1])
            continue
        instance = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
        if not instance or instance[1] in ("module", "input", "output", "wire", "inout"):
            continue
        master, name = instance[1], instance[2].lstrip("\\")
        masters[name] = master
        pins[name] = dict(connections(instance[3]))
        for pin, net in pins[name].items():
            loads.setdefault(net, []).append((name, pin))
    if not masters:
        fail(f"{path}: no instances")
    return masters, pins, loads, aliases


# Follow a net through buffers and inverters to the scan inputs and ports it reaches.
def reach(net, netlist, inversions=0, depth=0):
    masters, pins, loads, aliases = netlist
    if depth > 64:
        fail(f"net {net}: buffer path too deep")
    found = []
    if re.match(r"scan_out\[\d+\]$", net):
        found.append(("port", net, inversions))
    for alias in aliases.get(net, []):
        found += reach(alias, netlist, inversions, depth + 1)
    for name, pin in loads.get(net, []):
        master = masters[name]
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append(("flop", name, inversions))
        elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
            output = pins[name].get("Y")
            if output:
                found += reach(output, netlist, inversions + bool(INVERTER.match(master)), depth + 1)
    return found


def trace(index, chain, netlist):
    masters, pins = netlist[0], netlist[1]
    net = f"scan_in[{index}]"
    inversions = 0
    for position, expected in enumerate(chain["members"] + [f"scan_out[{index}]"]):
        found = reach(net, netlist)
        if len(found) != 1:
            targets = ", ".join(target for _, target, _ in found) or "nothing"
            fail(f"chain {index} stage {position}: {net} reaches {targets}, expected {expected}")
        kind, target, stage_inversions = found[0]
        if target != expected:
            fail(f"chain {index} stage {position}: {net} reaches {target}, expected {expected}")
        inversions += stage_inversions
        if kind == "flop":
            inversions += 1
            net = pins[target].get("QN", "")
            if not net:
                fail(f"chain {index}: {target} ({masters[target]}) has no QN net")
    return inversions


def main():
    if len(sys.argv) != 4:
        fail("usage: scan_chain_table.py REPORT NETLIST TABLE")
    report, netlist_path, table = sys.argv[1:]
    chains = read_report(report)
    netlist = read_netlist(netlist_path)

    # Trace each chain and write one line per chain.
    rows = []
    for index, chain in enumerate(chains):
        inversions = trace(index, chain, netlist)
        rows.append(f"{index} {chain['clock']} {chain['length']} {inversions}")
        print(f"chain {index:2d} {chain['clock']:9s} {chain['length']:4d} flops, {inversions} inversions")
    with open(table, "w") as out:
        out.write("\n".join(rows) + "\n")
    print(f"{len(chains)} chains traced in {netlist_path}")


if __name__ == "__main__":
    main()
