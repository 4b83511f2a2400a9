#!/usr/bin/env python3
"""Rules of the transmit hash"""

import re
import sys

INDEX_BITS = 11
CHECK_BITS = 16
PREFIX_BITS = 32


def read_hash(path):
    """Return the index and check rows of tx_hash, as 32-bit masks of prefix bits."""
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"INDEX_TAPS = \{([^}]*)\}", text)
    if not body:
        sys.exit("check_hash_taps: no INDEX_TAPS in %s" % path)
    taps = [int(value, 16) for value in re.findall(r"32'h([0-9a-fA-F]{8})", body.group(1))]
    if len(taps) != INDEX_BITS:
        sys.exit("check_hash_taps: %d index taps in %s, not %d" % (len(taps), path, INDEX_BITS))
    index = list(reversed(taps))
    rule = re.search(r"check\[j\]\[k\] = prefix\[j\]\[k\] \^ prefix\[j\]\[16 \+ \(k \+ (\d+)\) % 16\];", text)
    if not rule:
        sys.exit("check_hash_taps: the check bits of %s are not in the expected form" % path)
    shift = int(rule.group(1))
    check = [(1 << k) | (1 << (16 + (k + shift) % 16)) for k in range(CHECK_BITS)]
    return index, check


def kernel(rows):
    """Return every prefix difference that no row sees."""
    pivots = {}
    for row in rows:
        for bit, pivot in pivots.items():
            if row >> bit & 1:
                row ^= pivot
        if row:
            bit = row.bit_length() - 1
            for other in pivots:
                if pivots[other] >> bit & 1:
                    pivots[other] ^= row
            pivots[bit] = row
    free = [bit for bit in range(PREFIX_BITS) if bit not in pivots]
    basis = []
    for bit in free:
        vector = 1 << bit
        for pivot_bit, pivot in pivots.items():
            if pivot >> bit & 1:
                vector |= 1 << pivot_bit
        basis.append(vector)
    patterns = {0}
    for vector in basis:
        patterns |= {pattern ^ vector for pattern in patterns}
    return len(pivots), patterns


def byte_count(pattern):
    return sum(1 for byte in range(4) if pattern >> (8 * byte) & 0xFF)


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_hash_taps.py tx_hash.sv")
    index, check = read_hash(sys.argv[1])
    print("check_hash_taps: %s, index taps %s" % (sys.argv[1], " ".join("%08x" % row for row in reversed(index))))
    results = []

    # rank and collision patterns of the whole hash
    rank, patterns = kernel(index + check)
    results.append((rank == INDEX_BITS + CHECK_BITS, "the hash has rank %d of %d" % (rank, INDEX_BITS + CHECK_BITS)))
    nonzero = [pattern for pattern in patterns if pattern]
    fewest_bytes = min(byte_count(pattern) for pattern in nonzero)
    fewest_bits = min(bin(pattern).count("1") for pattern in nonzero)
    results.append((fewest_bytes == 4, "%d collision patterns, the narrowest changing %d bytes" % (len(patterns), fewest_bytes)))
    results.append((fewest_bits >= 8, "the lightest collision pattern changes %d bits" % fewest_bits))

    # every index bit reads every byte
    blind = ["%d" % bit for bit, row in enumerate(index) if byte_count(row) < 4]
    results.append((not blind, "index bits that miss a byte: %s" % (" ".join(blind) or "none")))

    # Prefixes made of bytes b and ~b differ by a mask of whole bytes, so none of the 15 such
    # masks may leave the index unchanged. The complement is the mask of all four bytes.
    _, same_index = kernel(index)
    masks = [sum(0xFF << (8 * byte) for byte in range(4) if chosen >> byte & 1) for chosen in range(1, 16)]
    shared = ["%08x" % mask for mask in masks if mask in same_index]
    results.append((0xFFFFFFFF not in same_index, "a prefix and its complement %s bank, row and half"
                    % ("share" if 0xFFFFFFFF in same_index else "never share")))
    results.append((not shared, "byte masks that keep the index: %s" % (" ".join(shared) or "none")))

    # every change inside one byte moves the index
    kept = ["byte %d by %02x" % (byte, value) for byte in range(4) for value in range(1, 256)
            if value << (8 * byte) in same_index]
    results.append((not kept, "changes inside one byte that keep the index: %s" % (", ".join(kept) or "none")))

    for passed, text in results:
        print("%s %s" % ("PASS" if passed else "FAIL", text))
    failed = sum(1 for passed, _ in results if not passed)
    print("check_hash_taps: %d passed, %d failed" % (len(results) - failed, failed))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
