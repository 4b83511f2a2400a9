#!/usr/bin/env python3
"""List the windows that one sign-off DRC run checked, with the markers found in each."""

import argparse
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("drc_folder", help="the drc folder of a sign-off run")
    parser.add_argument("--out", required=True, help="TSV of windows")
    args = parser.parse_args()

    windows = sorted(glob.glob(os.path.join(args.drc_folder, "window*.gds")),
                     key=lambda path: int(re.search(r"window(\d+)\.gds$", path).group(1)))
    if not windows:
        sys.exit(f"drc_windows: no window in {args.drc_folder}")
    print(f"drc_windows: {len(windows)} windows in {args.drc_folder}", flush=True)

    rows = []
    for gds in windows:
        name = os.path.basename(gds)[:-4]
        # The clip keeps whole cells and the rails, straps and long wires that cross it, so the
        # window is taken as the mean box of the layers whose shapes span under 20 um.
        layout = db.Layout()
        layout.read(gds)
        boxes = []
        for index in layout.layer_indexes():
            layer_box = layout.top_cell().dbbox_per_layer(index)
            if not layer_box.empty() and layer_box.width() < 20 and layer_box.height() < 20:
                boxes.append(layer_box)
        if not boxes:
            sys.exit(f"drc_windows: {name} has no layer confined to a window")
        box = db.DBox(sum(b.left for b in boxes) / len(boxes), sum(b.bottom for b in boxes) / len(boxes),
                      sum(b.right for b in boxes) / len(boxes), sum(b.top for b in boxes) / len(boxes))
        report = os.path.join(args.drc_folder, name + ".lyrdb")
        if not os.path.exists(report):
            sys.exit(f"drc_windows: {name} has no report")
        database = rdb.ReportDatabase("")
        database.load(report)
        markers = database.num_items()
        rows.append((name, box.left, box.bottom, box.right, box.top, markers))

    with open(args.out, "w") as out:
        out.write("window\tcentre_x_um\tcentre_y_um\tmarkers\n")
        for name, x0, y0, x1, y1, markers in rows:
            out.write(f"{name}\t{(x0 + x1) / 2:.1f}\t{(y0 + y1) / 2:.1f}\t{markers}\n")
    print(f"drc_windows: wrote {args.out}, {sum(row[5] for row in rows)} markers in all", flush=True)


if __name__ == "__main__":
    main()
