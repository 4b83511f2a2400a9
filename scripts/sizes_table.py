#!/usr/bin/env python3
"""Figures of the bench's sizes run by seed, or two such tables side by side"""

import argparse
import re
import sys


def read_log(path):
    """Return a run's verdict and figures; a run without a verdict stops the table."""
    seed = re.search(r"seed(\d+)\.log$", path)
    if not seed:
        sys.exit("sizes_table: no seed in the name %s" % path)
    figures = {}
    verdict = None
    status = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"FIGURE (\S+) (\S+)$", line.strip())
            if match:
                figures[match.group(1)] = float(match.group(2))
            elif re.match(r"BENCH (PASS|FAIL)\b", line.strip()):
                verdict = line.split()[1]
            elif re.match(r"EXIT \d+$", line.strip()):
                status = int(line.split()[1])
    if verdict is None or not figures or status is None:
        sys.exit("sizes_table: %s has no verdict, no figure or no exit status" % path)
    if status != 0:
        verdict = "FAIL"
    figures.pop("cycles", None)
    return int(seed.group(1)), verdict, figures


def read_table(path):
    """Return a table's rows as seed, verdict and figures."""
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["seed", "verdict"]:
            sys.exit("sizes_table: %s is no sizes table" % path)
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            rows[int(fields[0])] = (fields[1], {name: float(value) for name, value in zip(header[2:], fields[2:])
                                                if value != "-"})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="*", help="sizes run logs named seedN.log")
    parser.add_argument("--compare", nargs=2, metavar=("BEFORE", "AFTER"), help="two tables to compare")
    args = parser.parse_args()

    if args.compare:
        before, after = (read_table(path) for path in args.compare)
        seeds = sorted(set(before) & set(after))
        if not seeds:
            sys.exit("sizes_table: the tables share no seed")
        names = sorted(set().union(*(set(before[seed][1]) | set(after[seed][1]) for seed in seeds)))
        print("figure\tseeds\tmean before\tmean after\tlowest before\tlowest after\tseeds lower\tseeds higher")
        for name in names:
            both = [seed for seed in seeds if name in before[seed][1] and name in after[seed][1]]
            if not both:
                sys.exit("sizes_table: no seed has %s in both tables" % name)
            old = [before[seed][1][name] for seed in both]
            new = [after[seed][1][name] for seed in both]
            lower = [str(seed) for seed, a, b in zip(both, old, new) if b < a - 1e-9]
            higher = sum(1 for a, b in zip(old, new) if b > a + 1e-9)
            print("%s\t%d\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%d" % (name, len(both), sum(old) / len(old), sum(new) / len(new),
                                                           min(old), min(new), ",".join(lower) or "none", higher))
        print("verdict\t%d of %d failed\t%d of %d failed" % (
            sum(before[seed][0] == "FAIL" for seed in seeds), len(seeds),
            sum(after[seed][0] == "FAIL" for seed in seeds), len(seeds)))
        return

    runs = sorted(read_log(path) for path in args.logs)
    if not runs:
        sys.exit("sizes_table: no log given")
    names = sorted(set().union(*(figures for _, _, figures in runs)))
    print("\t".join(["seed", "verdict"] + names))
    # A failing run can stop before its later figures, which stand as "-".
    for seed, verdict, figures in runs:
        missing = [name for name in names if name not in figures]
        if missing and verdict == "PASS":
            sys.exit("sizes_table: seed %d passed without %s" % (seed, missing[0]))
        print("\t".join([str(seed), verdict] + ["%.3f" % figures[name] if name in figures else "-" for name in names]))


if __name__ == "__main__":
    main()
