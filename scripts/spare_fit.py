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


if __name__ == "__main__":
    main()
