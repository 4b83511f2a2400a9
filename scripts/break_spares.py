#!/usr/bin/env python3
"""Broken spare cell layout for the check's self-test"""

import re
import sys


def fail(message):
    print(f"break spares: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 4 or sys.argv[3] not in ("signal", "missing"):
        print("usage: break_spares.py LAYOUT.def OUT.def signal|missing", file=sys.stderr)
        sys.exit(1)
    source, out, mode = sys.argv[1:]
    text = open(source).read()

    # Take the first input of the first spare gate off its tie net.
    tie_net = re.search(r"^\s*- (spare_\d+_\w+) \( spare_\d+_tie \w+ \)(.*?);", text, re.S | re.M)
    if not tie_net:
        fail("no spare tie net")
    load = re.search(r"\( (spare_\d+_\d+) (\w+) \)", tie_net[2])
    if not load:
        fail(f"tie net {tie_net[1]} ties no spare gate")
    spare, pin = load[1], load[2]
    statement = tie_net[0].replace(load[0] + " ", "", 1)
    text = text.replace(tie_net[0], statement, 1)

    if mode == "signal":
        # Move it to a signal net between cells that holds no port and no scan pin.
        for net in re.finditer(r"^\s*- (_\d+_) ((?:\( \S+ \S+ \) )+)\+ USE SIGNAL", text, re.M):
            if "PIN" not in net[2] and not re.search(r" (SI|SE) \)", net[2]):
                break
        else:
            fail("no signal net to move a spare input to")
        start = net.start(2)
        text = text[:start] + f"( {spare} {pin} ) " + text[start:]
        print(f"break spares: moved {spare}/{pin} from {tie_net[1]} to {net[1]}")
    else:
        # Remove the spare altogether.
        component = re.search(rf"^\s*- {spare} \S+ .*?;\n", text, re.S | re.M)
        if not component:
            fail(f"no component {spare}")
        text = text.replace(component[0], "", 1)
        count = re.search(r"^COMPONENTS (\d+) ;", text, re.M)
        text = text.replace(count[0], f"COMPONENTS {int(count[1]) - 1} ;", 1)
        if re.search(rf"\( {spare} \w+ \)", text):
            fail(f"{spare} is still on a net")
        print(f"break spares: removed {spare}")

    with open(out, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
