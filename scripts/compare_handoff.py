#!/usr/bin/env python3
"""Differences between two sets of hand-off views"""

import os
import re
import sys


def lef_pins(path):
    """Return the abstract's size, each pin's direction and shapes, and its obstructions."""
    with open(path) as handle:
        text = handle.read()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M).group(1)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        body = match.group(2)
        direction = re.search(r"DIRECTION\s+(\S+)", body)
        shapes = tuple(re.findall(r"^\s*(LAYER\s+\S+|RECT[^;]*);", body, re.M))
        pins[match.group(1)] = (direction.group(1) if direction else None, shapes)
    obstruction = re.search(r"^\s*OBS(.*?)^\s*END\s*$", text, re.M | re.S)
    return size, pins, obstruction.group(1) if obstruction else ""


def liberty_arcs(path):
    """Return each timing arc of a model with its numbers, keyed by pin, related pin and kind."""
    with open(path) as handle:
        text = handle.read()
    arcs = {}
    for pin in re.finditer(r"\bpin\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text):
        start = pin.end()
        depth = 1
        position = start
        while depth:
            brace = re.compile(r"[{}]").search(text, position)
            depth += 1 if brace.group() == "{" else -1
            position = brace.end()
        body = text[start:position]
        for timing in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
            inner_start = timing.end()
            depth = 1
            inner = inner_start
            while depth:
                brace = re.compile(r"[{}]").search(body, inner)
                depth += 1 if brace.group() == "{" else -1
                inner = brace.end()
            arc = body[inner_start:inner]
            related = re.search(r"related_pin\s*:\s*\"?([^\s\";]+)", arc)
            kind = re.search(r"timing_type\s*:\s*\"?([^\s\";]+)", arc)
            numbers = [[float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE]-?\d+)?", group)]
                       for group in re.findall(r"values\s*\(([^)]*)\)", arc)]
            key = (pin.group(1), related.group(1) if related else "", kind.group(1) if kind else "combinational")
            arcs.setdefault(key, []).append(numbers)
    return arcs


def sdc_lines(path):
    with open(path) as handle:
        return [line.rstrip() for line in handle if line.strip() and not line.startswith("#")]


def ports(path):
    with open(path) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S).group(1)
    return sorted(re.findall(r"[A-Za-z_][\w\[\]]*", header))


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: compare_handoff.py OLD_FOLDER NEW_FOLDER")
    old, new = sys.argv[1:]
    print("compare_handoff: %s against %s" % (new, old))

    # abstract
    old_size, old_pins, old_obstruction = lef_pins(os.path.join(old, "lzc.lef"))
    new_size, new_pins, new_obstruction = lef_pins(os.path.join(new, "lzc.lef"))
    moved = [name for name in old_pins if name in new_pins and old_pins[name] != new_pins[name]]
    print("lzc.lef: size %s, %s; %d pins, %d added, %d removed, %d changed; obstructions %s"
          % (new_size, "same" if old_size == new_size else "was %s" % old_size, len(new_pins),
             len(set(new_pins) - set(old_pins)), len(set(old_pins) - set(new_pins)), len(moved),
             "same" if old_obstruction == new_obstruction else "differ"))

    # netlist ports
    same_ports = ports(os.path.join(old, "lzc.v")) == ports(os.path.join(new, "lzc.v"))
    print("lzc.v: ports %s" % ("same" if same_ports else "differ"))

    # constraints
    for name in sorted(os.listdir(new)):
        if name.endswith(".sdc"):
            old_lines = sdc_lines(os.path.join(old, name))
            new_lines = sdc_lines(os.path.join(new, name))
            changed = len(set(old_lines) ^ set(new_lines))
            print("%s: %d lines, %s" % (name, len(new_lines), "same" if not changed else "%d lines differ" % changed))

    # timing models
    for name in sorted(os.listdir(new)):
        if not name.endswith(".lib"):
            continue
        old_arcs = liberty_arcs(os.path.join(old, name))
        new_arcs = liberty_arcs(os.path.join(new, name))
        largest = 0.0
        where = None
        reshaped = set()
        for key in set(old_arcs) & set(new_arcs):
            for old_values, new_values in zip(old_arcs[key], new_arcs[key]):
                # Compare table by table; an arc with any table of another shape is only counted.
                if [len(table) for table in old_values] != [len(table) for table in new_values]:
                    reshaped.add(key)
                    continue
                for before, after in zip(sum(old_values, []), sum(new_values, [])):
                    if abs(after - before) > largest:
                        largest = abs(after - before)
                        where = key
        print("%s: %d arcs, %d added, %d removed, %d with tables of another size, largest change of the others %g%s"
              % (name, len(new_arcs), len(set(new_arcs) - set(old_arcs)), len(set(old_arcs) - set(new_arcs)),
                 len(reshaped), largest, " (%s from %s, %s)" % where if where else ""))


if __name__ == "__main__":
    main()
