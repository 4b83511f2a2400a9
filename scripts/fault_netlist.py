#!/usr/bin/env python3
"""One-gate fault in a netlist"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)(\S+)(\s+)(\S+)(\s*\()")
SWAP = {"XOR2": "XNOR2", "XNOR2": "XOR2"}
PARITY_CELL = re.compile(r"^(XOR2|XNOR2)(x\w+)$")


def fail(message):
    print(f"fault_netlist: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one XOR2 cell made an XNOR2, or the reverse.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("instance")
    args = parser.parse_args()
    if args.netlist == args.output:
        fail("the copy must not overwrite the netlist")

    # Find the instance, at the start of its statement
    try:
        lines = open(args.netlist).read().splitlines(keepends=True)
    except OSError as error:
        fail(f"cannot read the netlist: {error}")
    found = [number for number, line in enumerate(lines)
             if (match := INSTANCE.match(line)) and match[4] == args.instance]
    if not found:
        fail(f"no instance {args.instance} in {args.netlist}")
    if len(found) > 1:
        fail(f"instance {args.instance} stands {len(found)} times in {args.netlist}")

    # Swap the function and keep the drive and threshold flavour
    number = found[0]
    match = INSTANCE.match(lines[number])
    cell = match[2]
    parity = PARITY_CELL.match(cell)
    if not parity:
        fail(f"{args.instance} is a {cell}, not an XOR2 or XNOR2 cell")
    faulty = SWAP[parity[1]] + parity[2]
    lines[number] = match[1] + faulty + lines[number][match.end(2):]

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"fault_netlist: {args.instance} changed from {cell} to {faulty} "
          f"(line {number + 1}), written to {args.output}")


if __name__ == "__main__":
    main()
