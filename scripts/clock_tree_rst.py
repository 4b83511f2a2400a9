#!/usr/bin/env python3
"""Receive clock tree tables"""

import argparse
import re
import sys
from collections import defaultdict

COLUMNS = ["clock", "level", "kind", "name", "master", "driver", "in_ps", "out_ps",
           "fanout", "wire_um", "x_um", "y_um", "distance_um"]
BRANCHES = ["trunk", "capture", "capture and pointers", "pointers and synchronizers",
            "to the gates", "gates"]
CAPTURE = re.compile(r"u_rx_capture\d+\.cap_")
ENTRY = re.compile(r"g_entry\\?\[(\d+)\\?\]")
FIELDS = {"capture": "capture", "other": "pointers and synchronizers"}


class TableError(Exception):
    pass


def read_table(path):
    """Return the header lines and the rows of one corner's table, refusing any gap."""
    header = {}
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                key, _, value = line[2:].partition(" ")
                header[key] = value
                continue
            fields = line.split("\t")
            if fields == COLUMNS:
                continue
            if len(fields) != len(COLUMNS):
                raise TableError(f"{path}:{number}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            if "NA" in fields:
                raise TableError(f"{path}:{number}: {row['name']} has an arrival that was not measured")
            rows.append(row)
    if header.get("corner") not in ("ss", "ff"):
        raise TableError(f"{path}: no corner ss or ff in its header")
    if not rows:
        raise TableError(f"{path}: no rows")
    return header, rows


class Tree:
    """One clock's tree at one corner, with each cell and register sorted into a branch."""

    def __init__(self, rows):
        self.port = next(row for row in rows if row["kind"] == "port")
        self.nodes = [row for row in rows if row["kind"] != "port"]
        self.by_name = {row["name"]: row for row in self.nodes}
        self.children = defaultdict(list)
        for row in self.nodes:
            row["level"] = int(row["level"])
            self.children[row["driver"]].append(row)
        if not any(row["kind"] == "register" for row in self.nodes):
            raise TableError(f"{self.port['name']} reaches no register")
        self.reach = {}
        self.sort_branches(self.port["name"], None)

    def reached(self, name):
        """Return what the cell reaches: gates, capture registers and other registers."""
        if name in self.reach:
            return self.reach[name]
        found = set()
        for child in self.children[name]:
            if child["kind"] == "gate":
                found.add("gate")
            elif child["kind"] == "register":
                found.add("capture" if CAPTURE.search(child["name"]) else "other")
            else:
                found |= self.reached(child["name"])
        self.reach[name] = found
        return found

    def sort_branches(self, name, gate):
        for child in self.children[name]:
            under = gate
            if child["kind"] == "gate":
                child["branch"] = "gates"
                under = child
            elif gate is not None:
                match = ENTRY.search(gate["name"])
                child["branch"] = f"entry {match.group(1)}" if match else f"under {gate['name']}"
                child["gate"] = gate
            elif child["kind"] == "register":
                parent = self.by_name.get(name)
                if parent is None or parent["branch"] in ("trunk", "to the gates"):
                    child["branch"] = FIELDS["capture" if CAPTURE.search(child["name"]) else "other"]
                else:
                    child["branch"] = parent["branch"]
            else:
                found = self.reached(child["name"])
                if found == {"gate"}:
                    child["branch"] = "to the gates"
                elif "gate" in found:
                    child["branch"] = "trunk"
                elif found == {"capture"}:
                    child["branch"] = "capture"
                elif found == {"other"}:
                    child["branch"] = "pointers and synchronizers"
                else:
                    child["branch"] = "capture and pointers"
            self.sort_branches(child["name"], under)

    def branches(self):
        """Return the branch names in the order of the tables."""
        names = {row["branch"] for row in self.nodes}
        entries = sorted((name for name in names if name not in BRANCHES),
                         key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        return [name for name in BRANCHES if name in names] + entries

    def registers(self, test=lambda row: True):
        return [row for row in self.nodes if row["kind"] == "register" and test(row)]


def plain(name):
    """Drop the layout's escapes from an instance name."""
    return name.replace("\\", "")


def short_master(master):
    return master.replace("_ASAP7_75t", "")


def span(values, digits=1):
    """Write the least and greatest of some numbers, or the one number."""
    low, high = min(values), max(values)
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def numbers(rows, key):
    return [float(row[key]) for row in rows]


def masters(rows):
    counts = defaultdict(int)
    for row in rows:
        counts[short_master(row["master"])] += 1
    ordered = sorted(counts.items(), key=lambda item: (-item[1], item[0]))
    return ", ".join(name if count == 1 and len(rows) == 1 else f"{name} ({count})" for name, count in ordered)


def simple_table(head, rows):
    """Return an RST simple table."""
    widths = [max(len(str(cell)) for cell in column) for column in zip(head, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return [rule, line(head), rule, *[line(row) for row in rows], rule, ""]


def list_table(title, head, rows):
    """Return an RST list table."""
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for cells in [head, *rows]:
        lines.append(f"   * - {cells[0]}")
        lines.extend(f"     - {cell}" for cell in cells[1:])
    return lines + [""]


def level_rows(tree):
    """One row for each branch, level and kind of cell."""
    rows = []
    for branch in tree.branches():
        members = [row for row in tree.nodes if row["branch"] == branch]
        for level in sorted({row["level"] for row in members}):
            for kind in ("cell", "gate", "register"):
                group = [row for row in members if row["level"] == level and row["kind"] == kind]
                if not group:
                    continue
                count = f"{len(group)} registers" if kind == "register" else str(len(group))
                if kind == "register":
                    fanout = wire = output = "-"
                else:
                    fanout = span(numbers(group, "fanout"), 0)
                    wire = span(numbers(group, "wire_um"))
                    output = span(numbers(group, "out_ps"))
                rows.append([branch, level, count, masters(group), fanout, wire,
                             span(numbers(group, "in_ps")), output, span(numbers(group, "distance_um"))])
    return rows


def latest_rows(tree):
    """One row for each branch that ends on registers, with its latest register."""
    rows = []
    for branch in tree.branches():
        group = tree.registers(lambda row: row["branch"] == branch)
        if not group:
            continue
        latest = max(group, key=lambda row: float(row["in_ps"]))
        rows.append([branch, len(group), f"``{plain(latest['name'])}``", latest["in_ps"], latest["distance_um"]])
    return rows


def summary(tree):
    """Depth and arrivals of one tree at one corner, for the summary table."""
    gates = [row for row in tree.nodes if row["kind"] == "gate"]
    entries = tree.registers(lambda row: "gate" in row)
    captures = tree.registers(lambda row: CAPTURE.search(row["name"]))
    registers = tree.registers()
    latest = max(registers, key=lambda row: float(row["in_ps"]))
    figures = {
        "gate_levels": span([row["level"] - 1 for row in gates], 0) if gates else "no gates",
        "gate_input": span(numbers(gates, "in_ps")) if gates else "-",
        "gate_to_register": span([float(row["in_ps"]) - float(row["gate"]["in_ps"]) for row in entries]) if entries else "-",
        "entry_levels": span([row["level"] - row["gate"]["level"] - 1 for row in entries], 0) if entries else "-",
        "capture_levels": span([row["level"] - 1 for row in captures], 0) if captures else "no capture",
        "capture": span(numbers(captures, "in_ps")) if captures else "-",
        "latest": f"``{plain(latest['name'])}``",
        "insertion": latest["in_ps"],
    }
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", nargs=3, action="append", required=True, metavar=("LABEL", "SS_TABLE", "FF_TABLE"),
                        help="a build's label and its tables at SS and FF")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # read every table
    builds = []
    try:
        for label, *paths in args.build:
            corners = {}
            for path in paths:
                header, rows = read_table(path)
                header["path"] = path
                clocks = defaultdict(list)
                for row in rows:
                    clocks[row["clock"]].append(row)
                corners[header["corner"]] = (header, {clock: Tree(rows) for clock, rows in clocks.items()})
                print(f"clock tree rst: {label} {header['corner']} from {path}, clocks {' '.join(clocks)}")
            if set(corners) != {"ss", "ff"}:
                raise TableError(f"{label}: the tables give corners {' '.join(sorted(corners))}, not ss and ff")
            builds.append((label, corners))
        clocks = sorted({clock for _, corners in builds for _, trees in corners.values() for clock in trees})
        for label, corners in builds:
            for corner, (_, trees) in corners.items():
                if set(trees) != set(clocks):
                    raise TableError(f"{label} {corner}: clocks {' '.join(sorted(trees))}, not {' '.join(clocks)}")
    except (OSError, TableError, StopIteration, KeyError) as error:
        sys.exit(f"clock tree rst: {error}")

    # write the sources
    lines = [".. Generated by scripts/clock_tree_rst.py from the tables below. Do not edit.", ".."]
    for label, corners in builds:
        for corner in ("ss", "ff"):
            header = corners[corner][0]
            lines.append(f"   {label} {corner.upper()}: {header['path']}, from {header.get('layout', '?')}"
                         f" at commit {header.get('commit', 'unknown')}")
    lines.append("")

    # write the summary of each clock
    for clock in clocks:
        head = ["Build", "Corner", "Levels to the gates", "Gate input (ps)", "Gate to register (ps)",
                "Levels under a gate", "Capture levels", "Capture (ps)", "Latest register", "Insertion (ps)"]
        rows = []
        for label, corners in builds:
            for corner in ("ss", "ff"):
                figures = summary(corners[corner][1][clock])
                rows.append([label, corner.upper(), figures["gate_levels"], figures["gate_input"],
                             figures["gate_to_register"], figures["entry_levels"], figures["capture_levels"],
                             figures["capture"], figures["latest"], figures["insertion"]])
        lines += list_table(f"Summary of ``{clock}``, late arrivals from the pin", head, rows)

    # write each tree by branch and level
    for clock in clocks:
        for label, corners in builds:
            for corner in ("ss", "ff"):
                tree = corners[corner][1][clock]
                title = f"``{clock}``, {label}, {corner.upper()}"
                lines += [title, "~" * len(title), ""]
                port = tree.port
                lines += [f"The pin is at ({float(port['x_um']):.1f}, {float(port['y_um']):.1f}) um, and its net "
                          f"has {port['wire_um']} um of wire to {port['fanout']} sink{'' if port['fanout'] == '1' else 's'}.", ""]
                lines += simple_table(["Branch", "Level", "Cells", "Masters", "Fanout", "Wire (um)",
                                       "Input (ps)", "Output (ps)", "Distance (um)"], level_rows(tree))
                lines += simple_table(["Branch", "Registers", "Latest register", "Arrival (ps)", "Distance (um)"],
                                      latest_rows(tree))

    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    print(f"clock tree rst: {args.output}")


if __name__ == "__main__":
    main()
