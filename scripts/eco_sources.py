#!/usr/bin/env python3
"""Patched sources of a functional ECO"""

import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

SOURCES = ["rtl", "tb", "models", "design.json"]


def split_patch(text):
    """Return the patch's pieces, one a file, keyed by the file's path."""
    pieces = {}
    for piece in re.split(r"(?m)^(?=diff --git )", text):
        match = re.match(r"diff --git a/(\S+) b/(\S+)", piece)
        if match:
            pieces[match.group(2)] = piece
        elif piece.strip():
            sys.exit("eco_sources: text outside a file's diff in the patch")
    return pieces


def sync(source, target):
    """Make target equal source, writing only the files whose content differs."""
    written = 0
    for folder, _, files in os.walk(source):
        relative = os.path.relpath(folder, source)
        os.makedirs(os.path.join(target, relative), exist_ok=True)
        for name in files:
            new = os.path.join(folder, name)
            old = os.path.join(target, relative, name)
            if not os.path.exists(old) or not filecmp.cmp(new, old, shallow=False):
                shutil.copyfile(new, old)
                written += 1
    for folder, _, files in os.walk(target):
        relative = os.path.relpath(folder, target)
        for name in files:
            if not os.path.exists(os.path.join(source, relative, name)):
                os.remove(os.path.join(folder, name))
                written += 1
    return written


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch")
    parser.add_argument("sources", help="folder for the patched copy")
    parser.add_argument("design", help="design.json to write for the copy")
    parser.add_argument("--only", help="apply only the patch's files under this folder")
    parser.add_argument("--then", action="append", default=[], metavar="PATCH",
                        help="a further patch, applied after the first (repeatable)")
    parser.add_argument("--last-only", help="apply only the last patch's files under these folders or of these "
                        "names, separated by commas")
    parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS",
                        help="give a clock of the copy's design.json this period (repeatable)")
    parser.add_argument("--sdc", action="append", default=[], metavar="FILE",
                        help="name this constraints file as the copy's flow SDC (repeatable)")
    args = parser.parse_args()

    # Pick each patch's files.
    patches = []
    names = [args.patch] + args.then
    for name in names:
        with open(name) as handle:
            pieces = split_patch(handle.read())
        only = args.only or (args.last_only if name == names[-1] else None)
        if only:
            kept = [item.rstrip("/") for item in only.split(",")]
            pieces = {path: piece for path, piece in pieces.items()
                      if any(path == item or path.startswith(item + "/") for item in kept)}
        if not pieces:
            sys.exit("eco_sources: nothing to apply from %s" % name)
        outside = [path for path in pieces if path.split("/")[0] not in SOURCES]
        if outside:
            sys.exit("eco_sources: %s changes files outside the sources: %s" % (name, " ".join(outside)))
        print("eco_sources: applying %s to %s" % (name, " ".join(sorted(pieces))))
        patches.append((name, pieces))

    # Copy the sources and apply the patch; any rejected hunk stops the build.
    parent = os.path.dirname(os.path.abspath(args.sources))
    os.makedirs(parent, exist_ok=True)
    with tempfile.TemporaryDirectory(dir=parent) as work:
        for name in SOURCES:
            if os.path.isdir(name):
                shutil.copytree(name, os.path.join(work, name))
            else:
                shutil.copyfile(name, os.path.join(work, name))
        for name, pieces in patches:
            result = subprocess.run(
                ["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-r", "-", "-d", work],
                input="".join(pieces.values()), text=True, capture_output=True)
            print(result.stdout, end="")
            if result.returncode != 0:
                print(result.stderr, end="", file=sys.stderr)
                sys.exit("eco_sources: %s does not apply" % name)
        written = sync(work, args.sources)
    print("eco_sources: %d files written in %s" % (written, args.sources))

    # Write the copy's design.json with its paths from the project's root.
    with open(os.path.join(args.sources, "design.json")) as handle:
        design = json.load(handle)
    with open("design.json") as handle:
        base = json.load(handle)
    if design["files"] != base["files"]:
        sys.exit("eco_sources: the patch changes the list of design files")
    prefix = os.path.relpath(args.sources) + "/"
    design["files"] = [prefix + name for name in design["files"]]
    design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
    design["model"] = prefix + design["model"]
    for setting in args.clock:
        port, _, period = setting.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1:
            sys.exit("eco_sources: design.json has no clock %s" % port)
        clocks[0]["period_ns"] = clocks[0]["target_ns"] = float(period)
    if args.sdc:
        design["flow"]["sdc"] = args.sdc
    text = json.dumps(design, indent=2) + "\n"
    if not os.path.exists(args.design) or open(args.design).read() != text:
        with open(args.design, "w") as handle:
            handle.write(text)
        print("eco_sources: wrote %s" % args.design)


if __name__ == "__main__":
    main()
