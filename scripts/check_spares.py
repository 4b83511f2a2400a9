#!/usr/bin/env python3
"""Spare cell check of a layout"""

import math
import os
import re
import subprocess
import sys
from collections import Counter, defaultdict

SPARE = re.compile(r"^spare_(\d+)_(\d+|tie)$")
LIST_HEADER = "instance\tcell\tx_um\ty_um\torient"
PLACED = {"PLACED", "FIXED", "COVER"}

results = {"passed": 0, "failed": 0}


def fail(message):
    print(f"FAIL {message}")
    print(f"check-spares: could not run, {results['passed']} passed, {results['failed'] + 1} failed")
    sys.exit(1)


def judge(name, problems):
    if problems:
        results["failed"] += 1
        print(f"FAIL {name}: {len(problems)} problems")
        for problem in problems[:10]:
            print(f"  {problem}")
    else:
        results["passed"] += 1
        print(f"PASS {name}")


def read_settings():
    try:
        output = subprocess.run(["tclsh", "scripts/spare_settings.tcl"], capture_output=True, text=True,
                                check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"settings not read: {error}")
    settings = {"mix": [], "lef": [], "flop": None}
    for line in output.splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "mix":
            settings["mix"].append((words[1], int(words[2])))
        elif len(words) == 2 and words[0] == "lef":
            settings["lef"].append(words[1])
        elif len(words) == 2 and words[0] in ("clusters", "flop_step"):
            settings[words[0]] = int(words[1])
        elif len(words) == 2 and words[0] in ("flop", "tie"):
            settings[words[0]] = words[1]
        else:
            fail(f"settings: unexpected line: {line}")
    if settings.get("clusters", 0) <= 0 or not settings["mix"]:
        fail("the build's settings ask for no spare cells")
    return settings


def read_pins(paths, masters):
    """Direction of each signal pin of the given masters, from the cell LEFs."""
    pins = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            fail(f"no cell LEF: {error}")
        for macro in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1\b", text, re.S | re.M):
            if macro[1] not in masters:
                continue
            directions = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\b", macro[2], re.S | re.M):
                direction = re.search(r"DIRECTION (\w+)", pin[2])
                use = re.search(r"USE (\w+)", pin[2])
                if use and use[1] in ("POWER", "GROUND"):
                    continue
                if not direction:
                    fail(f"{path}: pin {pin[1]} of {macro[1]} has no direction")
                directions[pin[1]] = direction[1]
            pins[macro[1]] = directions
    missing = sorted(set(masters) - set(pins))
    if missing:
        fail(f"no LEF view of {', '.join(missing)}")
    return pins


def statements(text):
    """Split a DEF section into its statements, each a list of tokens."""
    for statement in text.split(";"):
        tokens = statement.split()
        if tokens:
            yield tokens


def section(text, name, path):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        fail(f"{path}: no {name} section")
    return int(match[1]), match[2]


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"no layout: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"{path}: no UNITS line")
    dbu = int(units[1])

    count, body = section(text, "COMPONENTS", path)
    components = {}
    for tokens in statements(body):
        if tokens[0] != "-" or len(tokens) < 3:
            fail(f"{path}: unparsed component: {' '.join(tokens[:8])}")
        name, master = tokens[1], tokens[2]
        place = None
        for index, token in enumerate(tokens):
            if token in PLACED | {"UNPLACED"}:
                if token == "UNPLACED":
                    place = ("UNPLACED", None, None, None)
                elif len(tokens) > index + 5 and tokens[index + 1] == "(" and tokens[index + 4] == ")":
                    place = (token, int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                else:
                    fail(f"{path}: unparsed placement of {name}")
        if place is None:
            place = ("UNPLACED", None, None, None)
        components[name.replace("\\", "")] = (master,) + place
    if len(components) != count:
        fail(f"{path}: {len(components)} components read of {count}")

    count, body = section(text, "NETS", path)
    nets = {}
    pin_net = {}
    for tokens in statements(body):
        if tokens[0] != "-" or len(tokens) < 2:
            fail(f"{path}: unparsed net: {' '.join(tokens[:8])}")
        name = tokens[1].replace("\\", "")
        members = []
        index = 2
        while index < len(tokens) and tokens[index] != "+":
            if tokens[index] != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                fail(f"{path}: unparsed connection of net {name}: {' '.join(tokens[index:index + 6])}")
            owner, pin = tokens[index + 1].replace("\\", ""), tokens[index + 2]
            members.append((owner, pin))
            if owner != "PIN":
                pin_net[(owner, pin)] = name
            index += 4
        nets[name] = members
    if len(nets) != count:
        fail(f"{path}: {len(nets)} nets read of {count}")
    return dbu, components, nets, pin_net


def read_list(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"no spare list: {error}")
    if len(lines) < 2 or not lines[0].startswith("# generated-by: ") or lines[1] != LIST_HEADER:
        fail(f"{path}: no generated-by line and column header")
    listed = {}
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}: unparsed line: {line}")
        try:
            x, y = float(fields[2]), float(fields[3])
        except ValueError:
            fail(f"{path}: unparsed location: {line}")
        if fields[0] in listed:
            fail(f"{path}: {fields[0]} listed twice")
        listed[fields[0]] = (fields[1], x, y, fields[4])
    return listed


def main():
    if len(sys.argv) != 3:
        print("usage: check_spares.py LAYOUT.def SPARE_LIST", file=sys.stderr)
        sys.exit(1)
    def_path, list_path = sys.argv[1:]
    settings = read_settings()
    clusters = settings["clusters"]
    print(f"check-spares: {clusters} clusters expected, reading {def_path}")
    dbu, components, nets, pin_net = read_def(def_path)
    listed = read_list(list_path)

    spares = {name: entry for name, entry in components.items() if SPARE.match(name)}
    print(f"check-spares: {len(spares)} spare cells and ties in {len(components)} components")
    tie = settings["tie"]
    tie_masters = {tie, tie.replace("TIELO", "TIEHI")}
    masters = {entry[0] for entry in spares.values()} | tie_masters
    pins = read_pins(settings["lef"], masters)

    # count and mix, cluster by cluster
    problems = []
    found = defaultdict(Counter)
    for name, entry in spares.items():
        found[int(SPARE.match(name)[1])][entry[0]] += 1
    for cluster in range(clusters):
        expected = Counter({cell: count for cell, count in settings["mix"]})
        expected[tie] = 1
        if settings["flop"] and cluster % settings["flop_step"] == 0:
            expected[settings["flop"]] += 1
        if found[cluster] != expected:
            missing = expected - found[cluster]
            extra = found[cluster] - expected
            problems.append(f"cluster {cluster}: missing {dict(missing)}, extra {dict(extra)}")
    for cluster in sorted(set(found) - set(range(clusters))):
        problems.append(f"cluster {cluster} is beyond the {clusters} expected")
    total = sum(count for cell, count in settings["mix"]) * clusters
    if settings["flop"]:
        total += math.ceil(clusters / settings["flop_step"])
    gates = sum(1 for entry in spares.values() if entry[0] not in tie_masters)
    if gates != total:
        problems.append(f"{gates} spare cells, expected {total}")
    judge(f"count and mix ({gates} cells in {len(found)} clusters, expected {total} in {clusters})", problems)

    # placed
    problems = [f"{name} is {entry[1]}" for name, entry in sorted(spares.items()) if entry[1] not in PLACED]
    judge("every spare placed", problems)

    # inputs tied, outputs open
    tie_problems = []
    open_problems = []
    tie_cells = {name for name, entry in components.items() if entry[0] in tie_masters}
    inputs = 0
    for name, entry in sorted(spares.items()):
        if entry[0] in tie_masters:
            continue
        for pin, direction in sorted(pins[entry[0]].items()):
            net = pin_net.get((name, pin))
            if direction == "INPUT":
                inputs += 1
                if net is None:
                    tie_problems.append(f"{name}/{pin} is on no net")
                    continue
                ties = [owner for owner, member in nets[net] if owner in tie_cells]
                strangers = [owner for owner, member in nets[net] if owner not in tie_cells and not SPARE.match(owner)]
                if len(ties) != 1 or strangers:
                    tie_problems.append(f"{name}/{pin} is on {net}, with {len(ties)} tie cells and "
                                        f"{len(strangers)} other cells or ports")
            elif net is not None:
                open_problems.append(f"{name}/{pin} drives {net}")
    for name in sorted(name for name, entry in spares.items() if entry[0] in tie_masters):
        for pin in pins[spares[name][0]]:
            net = pin_net.get((name, pin))
            loads = [owner for owner, member in nets.get(net, []) if (owner, member) != (name, pin)]
            strangers = [owner for owner in loads if not SPARE.match(owner)]
            if not loads:
                tie_problems.append(f"{name}/{pin} ties nothing")
            if strangers:
                tie_problems.append(f"{name}/{pin} also ties {strangers[:3]}")
    judge(f"every spare input on a spare tie net ({inputs} inputs)", tie_problems)
    judge("every spare output open", open_problems)

    # off the scan chains
    problems = []
    for name, entry in sorted(spares.items()):
        scan_pins = sorted(set(pins[entry[0]]) & {"SI", "SE"})
        if scan_pins:
            problems.append(f"{name} ({entry[0]}) has scan pins {scan_pins}")
        for pin in pins[entry[0]]:
            net = pin_net.get((name, pin))
            if net is None:
                continue
            if "scan" in net or any(owner == "PIN" or member in ("SI", "SE") for owner, member in nets[net]):
                problems.append(f"{name}/{pin} is on {net}, which reaches a port or a scan pin")
    judge("no spare on a scan chain", problems)

    # the hand-off list
    problems = []
    for name, entry in sorted(spares.items()):
        if name not in listed:
            problems.append(f"{name} is not listed")
            continue
        cell, x, y, orient = listed[name]
        if entry[1] not in PLACED:
            continue
        if (cell, orient) != (entry[0], entry[4]) or abs(x * dbu - entry[2]) > 0.5 or abs(y * dbu - entry[3]) > 0.5:
            problems.append(f"{name} listed as {cell} at {x} {y} {orient}, placed as {entry[0]} at "
                            f"{entry[2] / dbu} {entry[3] / dbu} {entry[4]}")
    for name in sorted(set(listed) - set(spares)):
        problems.append(f"{name} is listed but not in the layout")
    judge(f"spare list matches the layout ({len(listed)} listed)", problems)

    print(f"check-spares: {results['passed']} passed, {results['failed']} failed")
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
