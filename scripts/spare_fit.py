#!/usr/bin/env python3
"""Whether the spare cells near a set of registers can carry an ECO's gates"""

import argparse
import collections
import math
import re
import sys


def placed_cells(def_file):
    """Return each placed instance's cell and origin in um, keyed by its name."""
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    section = text[start:text.index("END COMPONENTS", start)]
    cells = {}
    pattern = r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
    for match in re.finditer(pattern, section):
        name = match.group(1).replace("\\", "")
        cells[name] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    if not cells:
        sys.exit("spare_fit: no placed cells in %s" % def_file)
    return cells


def netlist_cells(netlist):
    """Count a netlist's cells by kit cell."""
    counts = collections.Counter(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", open(netlist).read(), re.M))
    if not counts:
        sys.exit("spare_fit: no kit cells in %s" % netlist)
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="the layout's DEF")
    parser.add_argument("spares", help="the spare list (instance, cell, x_um, y_um, orient)")
    parser.add_argument("netlist", help="the gates mapped to the spare cells' mix")
    parser.add_argument("--register", action="append", required=True, metavar="PREFIX",
                        help="name prefix of the registers that the gates join (repeatable)")
    parser.add_argument("--reach", type=float, action="append", required=True, metavar="UM",
                        help="distance from the registers' centre to count spares within (repeatable)")
    parser.add_argument("--paths", help="synthesis path report of the mapped gates; its worst path is laid "
                        "on the nearest free spares of its cells")
    parser.add_argument("--slack", help="stage slack table of the layout (scripts/stage_slack.tcl)")
    parser.add_argument("--slack-group", default="candidate: continuation",
                        help="group of the stage slack table that the gates' outputs join")
    args = parser.parse_args()

    # Find the centre of the registers that the gates join.
    cells = placed_cells(args.def_file)
    points = [(x, y) for name, (cell, x, y) in cells.items()
              if any(name.startswith(prefix) for prefix in args.register)]
    if not points:
        sys.exit("spare_fit: no register matches %s" % " ".join(args.register))
    centre_x = sum(x for x, y in points) / len(points)
    centre_y = sum(y for x, y in points) / len(points)
    print("spare_fit: %d registers, centre (%.1f, %.1f) um" % (len(points), centre_x, centre_y))

    # Read the spares and their clusters.
    spares = []
    with open(args.spares) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or fields[0] == "instance":
                continue
            if len(fields) != 5:
                sys.exit("spare_fit: unreadable line in %s: %s" % (args.spares, line.strip()))
            name, cell = fields[0], fields[1]
            if name not in cells:
                sys.exit("spare_fit: spare %s is not in the layout" % name)
            if cell.startswith("TIE"):
                continue
            spares.append((name, cell, math.hypot(cells[name][1] - centre_x, cells[name][2] - centre_y)))
    if not spares:
        sys.exit("spare_fit: no spare cells in %s" % args.spares)

    # Compare what the gates need with what lies within each reach.
    need = netlist_cells(args.netlist)
    kinds = sorted(set(need) | {cell for _, cell, _ in spares})
    reaches = sorted(args.reach)
    print("%-22s %6s" % ("cell", "needed") + "".join("%10s" % ("<= %g um" % reach) for reach in reaches)
          + "%10s" % "die")
    short = {}
    for kind in kinds:
        counts = [sum(1 for _, cell, distance in spares if cell == kind and distance <= reach) for reach in reaches]
        total = sum(1 for _, cell, _ in spares if cell == kind)
        print("%-22s %6d" % (kind, need[kind]) + "".join("%10d" % count for count in counts) + "%10d" % total)
        if need[kind] > total:
            short[kind] = need[kind] - total
    print("%-22s %6d" % ("all", sum(need.values()))
          + "".join("%10d" % sum(1 for _, _, distance in spares if distance <= reach) for reach in reaches)
          + "%10d" % len(spares))
    if short:
        print("spare_fit: the spares cannot carry the gates; the die is short of "
              + ", ".join("%d %s" % (count, kind) for kind, count in sorted(short.items())))
    else:
        print("spare_fit: the die holds enough spares of each kind; see the reach columns for their distance")
    if args.paths:
        path_through_spares(args, cells, spares, centre_x, centre_y)


def worst_path(report):
    """Return the first path of a synthesis path report: its slack, input delay, cells and arrival."""
    text = open(report).read()
    match = re.search(r"^Endpoint (\S+), slack (-?[\d.]+)\n(.*?)^\s*(-?[\d.]+)\s+arrival", text, re.M | re.S)
    if not match:
        sys.exit("spare_fit: no path in %s" % report)
    body = match.group(3)
    start = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+input delay", body, re.M)
    if not start:
        sys.exit("spare_fit: no input delay on the worst path of %s" % report)
    hops = re.findall(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) [v^].*\((\w+_ASAP7_75t_\w+)\)", body, re.M)
    if not hops:
        sys.exit("spare_fit: no cells on the worst path of %s" % report)
    return match.group(1), float(match.group(2)), float(start.group(2)), hops, float(match.group(4))


def path_through_spares(args, cells, spares, centre_x, centre_y):
    """Lay the gates' worst path on the nearest free spare of each of its cells and give its length."""
    endpoint, slack, start, hops, arrival = worst_path(args.paths)
    free = sorted(spares, key=lambda spare: spare[2])
    x, y = centre_x, centre_y
    wire = 0.0
    print("spare_fit: worst path of the mapped gates, to %s, from synthesis without wires at SS:" % endpoint)
    for delay, _, kind in hops:
        index = next((i for i, spare in enumerate(free) if spare[1] == kind), None)
        if index is None:
            sys.exit("spare_fit: no free spare %s for the worst path" % kind)
        name = free.pop(index)[0]
        spare_x, spare_y = cells[name][1], cells[name][2]
        hop = abs(spare_x - x) + abs(spare_y - y)
        wire += hop
        print("  %-22s %-14s %6.1f ps, %5.1f um from the cell before" % (kind, name, float(delay), hop))
        x, y = spare_x, spare_y
    wire += abs(centre_x - x) + abs(centre_y - y)
    print("spare_fit: %d cells, %.1f ps from the registers' outputs to the inputs, %.1f ps of slack "
          "in synthesis, %.1f um of wire through the placed spares and back" % (len(hops), arrival - start, slack, wire))
    if args.slack:
        rows = [line.rstrip("\n").split("\t") for line in open(args.slack) if not line.startswith("#")]
        group = [row for row in rows if row and row[0] == args.slack_group]
        if not group:
            sys.exit("spare_fit: no group '%s' in %s" % (args.slack_group, args.slack))
        layout_slack = float(group[0][2])
        print("spare_fit: the layout leaves %.1f ps of setup slack ahead of %s; the gates' path takes %.1f ps "
              "before any wire, so a change of this size %s at 625 ps"
              % (layout_slack, args.slack_group, arrival - start,
                 "fits" if slack >= 0 and layout_slack >= 0 else "does not fit"))


if __name__ == "__main__":
    main()
