#!/usr/bin/env python3
"""Which parts of the die the sign-off DRC runs drew.

Sign-off's drc check runs the deck on a sample of the die's 10 um windows
(its note: "the deck ran on 40 of the die's 200 windows; --seed draws
others") and keeps each window's clip as drc/windowN.gds under its --out
folder. This script reads those clips from every run folder given, places
each in the die's grid of windows, and prints how many windows and how much
of the die's area the runs drew together, and where the windows that none
drew lie against the macros of the final DEF. It checks nothing itself.

A clip holds the shapes of the window and a margin; layers whose box in the
clip is no wider or taller than 15 um are taken as clipped, and the box of
those layers, shrunk by 1.3 um for the margin, as the window. A clip with no
such layer fails the script.

    $PYTHON_EXE scripts/drc_windows.py --def build/flow/6_final.def \\
        --lef LEF... -- build/signoff/galena_rmp build/signoff/drc_seed1 ...

Needs the klayout Python module ($PYTHON_EXE).
"""
import argparse
import glob
import os
import re
import sys

import klayout.db as db

CLIPPED_UM = 15.0
MARGIN_UM = 1.3


def window_box(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    box = db.DBox()
    for index in layout.layer_indexes():
        layer_box = top.dbbox_per_layer(index)
        if layer_box.empty() or layer_box.width() > CLIPPED_UM or layer_box.height() > CLIPPED_UM:
            continue
        box = box + layer_box
    if box.empty():
        sys.exit(f"drc_windows: {path} has no clipped layer")
    return box.enlarged(-MARGIN_UM, -MARGIN_UM)


def to_box(dbox):
    return db.Box(round(dbox.left * 1000), round(dbox.bottom * 1000),
                  round(dbox.right * 1000), round(dbox.top * 1000))


def read_def(path, lefs):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    die = db.DBox(*(int(value) / units for value in area.groups()))
    sizes = {}
    for lef in lefs:
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S | re.M):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    macros = db.Region()
    count = 0
    for match in re.finditer(r"- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        if match.group(2) not in sizes:
            continue
        width, height = sizes[match.group(2)]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(match.group(3)) / units
        y = int(match.group(4)) / units
        macros.insert(to_box(db.DBox(x, y, x + width, y + height)))
        count += 1
    return die, macros.merged(), count


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the macros")
    parser.add_argument("--window-um", type=float, default=None,
                        help="window pitch; default: the die split into 20 by 10")
    parser.add_argument("runs", nargs="+", help="sign-off --out folders")
    args = parser.parse_args()

    die, macros, macro_count = read_def(args.def_file, args.lef)
    columns, rows = 20, 10
    pitch_x = args.window_um or die.width() / columns
    pitch_y = args.window_um or die.height() / rows
    die_region = db.Region(to_box(die))

    drawn = set()
    covered = db.Region()
    runs = 0
    for run in args.runs:
        clips = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not clips:
            sys.exit(f"drc_windows: {run} holds no drc/window*.gds")
        runs += 1
        for clip in clips:
            box = window_box(clip)
            centre = box.center()
            drawn.add((int((centre.x - die.left) // pitch_x), int((centre.y - die.bottom) // pitch_y)))
            covered.insert(to_box(box))
        share = (covered.merged() & die_region).area() / die_region.area()
        print(f"{run}: {len(clips)} windows; after {runs} runs {len(drawn)} of "
              f"{columns * rows} windows drawn, {100 * share:.1f}% of the die's area")

    never = [(x, y) for x in range(columns) for y in range(rows) if (x, y) not in drawn]
    whole = part = 0
    for x, y in never:
        window = db.Region(to_box(db.DBox(die.left + x * pitch_x, die.bottom + y * pitch_y,
                                          die.left + (x + 1) * pitch_x, die.bottom + (y + 1) * pitch_y)))
        share = (window & macros).area() / window.area()
        if share > 0.99:
            whole += 1
        elif share > 0:
            part += 1
    print(f"never drawn: {len(never)} windows; {whole} wholly and {part} partly over the "
          f"{macro_count} macros, {len(never) - whole - part} clear of them")
    print("never drawn (column, row from the south-west corner): " + " ".join(f"{x},{y}" for x, y in never))


if __name__ == "__main__":
    main()
