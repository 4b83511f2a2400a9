#!/usr/bin/env python3
"""How many positions of a prefix stand between a probe and its source in the sizes run"""

import argparse
import collections
import re
import sys


def read_taps(hash_rtl):
    """Return the index taps of the transmit hash, bit 0 first, from its RTL."""
    text = open(hash_rtl).read()
    taps = [int(value, 16) for value in re.findall(r"32'h([0-9a-fA-F_]{8,9})", text)]
    if len(taps) != 11:
        sys.exit("prefix_count: %d index taps in %s, expected 11" % (len(taps), hash_rtl))
    return list(reversed(taps))


def parity(value):
    return bin(value).count("1") & 1


def read_beats(dump):
    """Return each beat at the probe stage: position, 16 bytes, first beat, follows the one before."""
    beats = []
    for line in open(dump):
        fields = line.split()
        if len(fields) != 7:
            sys.exit("prefix_count: unparsed line in %s: %s" % (dump, line.strip()))
        beats.append((int(fields[2]), bytes.fromhex(fields[3])[::-1], fields[4] == "1", fields[5] == "1"))
    if not beats:
        sys.exit("prefix_count: no beats in %s" % dump)
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("dump", help="beat dump of a sizes run (tests/trials/beat_dump.sv)")
    parser.add_argument("hash_rtl", help="the transmit hash's RTL, for its taps")
    args = parser.parse_args()
    taps = read_taps(args.hash_rtl)
    beats = read_beats(args.dump)

    # Probe and insert each beat as the interface's rules do: the lowest index of each bank.
    def bank(prefix):
        value = int.from_bytes(prefix, "little")
        return sum(parity(value & tap) << bit for bit, tap in enumerate(taps[:3]))

    probes = []
    inserts = collections.defaultdict(list)
    previous = None
    for number, (position, data, first, follows) in enumerate(beats):
        prefixes = {}
        for place in range(-3, 13):
            if place < 0 and (not follows or previous is None):
                continue
            window = (previous[16 + place:] + data[:place + 4]) if place < 0 else data[place:place + 4]
            prefixes[place] = window
        banks = collections.defaultdict(list)
        for place in sorted(prefixes):
            banks[bank(prefixes[place])].append(place)
        for places in banks.values():
            probed = [place for place in places if place >= 0 or not first]
            crossing = [place for place in places if place < 0]
            if probed:
                probes.append(((position + probed[0]) & 0xFFFF, prefixes[probed[0]], number))
            inserted = crossing[0] if crossing else places[0]
            inserts[prefixes[inserted]].append(((position + inserted) & 0xFFFF, number))
        previous = data

    # Find the judged flits of the three rows by their place in the run.
    flits = [number for number, beat in enumerate(beats) if beat[2]]

    def flit(index):
        return b"".join(beats[flits[index] + k][1] for k in range(4))

    def fields(data):
        return len(set(data)) <= 2 and all(len(set(data[8 * k:8 * k + 8])) == 1 for k in range(8))

    start = next((k for k in range(len(flits) - 80)
                  if all(flit(k + 2 * i) == flit(k + 2 * i + 1) and fields(flit(k + 2 * i)) for i in range(40))), None)
    if start is None:
        sys.exit("prefix_count: no run of 40 repeated flits of complement fields in the dump")
    rows = {"repeat, 64 bytes back": [(start + 2 * i + 1, 64) for i in range(40)]}
    k = start + 80
    shifted = []
    for _ in range(3):
        for distance in range(65, 81):
            shifted.append((k + 2, distance))
            k += 3
    rows["shifted, 65 to 80 bytes back"] = shifted
    for period in (16, 17, 18, 19, 20, 21, 22, 23, 24, 64, 1024):
        warm = (period + 64 + 63) // 64
        for _ in range(2):
            if period == 1024:
                rows.setdefault("period 1,024", []).extend((k + warm + f, 1024) for f in range(5))
            k += warm + 5

    # Check that each judged flit repeats its source, then count.
    for name, judged in rows.items():
        for index, distance in judged:
            first = flits[index]
            run = b"".join(beats[n][1] for n in range(first - (distance + 15) // 16 - 1, first + 4))
            if run[-64:] != run[-64 - distance:len(run) - distance]:
                sys.exit("prefix_count: flit %d of row '%s' does not repeat %d bytes back" % (index, name, distance))

    print("%-30s %6s %9s %8s %8s %8s %8s %8s | inserts within 64, 80, 1024 bytes (mean)"
          % ("row", "probes", "inserted", "newer 0", "1", "2", "3", "4+"))
    for name, judged in rows.items():
        counts = collections.Counter()
        within = collections.defaultdict(list)
        total = 0
        best_first = []
        for index, distance in judged:
            first = flits[index]
            best = None
            for position, prefix, number in probes:
                if not first <= number < first + 4:
                    continue
                total += 1
                source = (position - distance) & 0xFFFF
                earlier = [spot for spot, at in inserts[prefix] if at < number]
                backs = [(position - spot) & 0xFFFF for spot in earlier]
                for reach in (64, 80, 1024):
                    within[reach].append(sum(1 for back in backs if 16 <= back <= reach))
                if source in earlier:
                    newer = sum(1 for back in backs if 16 <= back < distance)
                    counts[min(newer, 4)] += 1
                    if number == first:
                        best = newer if best is None else min(best, newer)
                else:
                    counts["none"] += 1
            best_first.append(best)
        print("%-30s %6d %9d %8d %8d %8d %8d %8d | %.1f, %.1f, %.1f"
              % (name, total, total - counts["none"], counts[0], counts[1], counts[2], counts[3], counts[4],
                 *(sum(within[reach]) / max(1, len(within[reach])) for reach in (64, 80, 1024))))
        shares = ["%d: %.3f" % (kept, sum(1 for best in best_first if best is not None and best < kept) / len(judged))
                  for kept in (1, 2, 4)]
        print("%-30s first beats with a probe that sees its source when an entry keeps the latest n inserts, n = %s"
              % ("", ", ".join(shares)))


if __name__ == "__main__":
    main()
