#!/usr/bin/env python3
# Abstract against the layout: outline, pins, layers and obstructions
import argparse
import re
import sys

import klayout.db as db

# The kit's stream numbers: drawn metal, pin shapes and pin labels
METALS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70, "M8": 80, "M9": 90}
PIN_DATATYPE = 251
LABEL_DATATYPE = 2


def read_lef(path):
    text = open(path).read()
    macro = re.search(r"MACRO (\S+)(.*?)END \1\s*$", text, re.S | re.M)
    body = macro.group(2)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1$", body, re.S | re.M):
        pins[name] = layer_rects(pin_body)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", body, re.S | re.M)
    return macro.group(1), width, height, pins, layer_rects(obstruction.group(1) if obstruction else "")


def layer_rects(text):
    rects = {}
    layer = None
    for line in text.splitlines():
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
            continue
        found = re.match(r"\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;", line)
        if found and layer:
            rects.setdefault(layer, []).append(tuple(map(float, found.groups())))
    return rects


def region(rects, dbu):
    result = db.Region()
    for x1, y1, x2, y2 in rects:
        result.insert(db.Box(round(x1 / dbu), round(y1 / dbu), round(x2 / dbu), round(y2 / dbu)))
    return result.merged()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    args = parser.parse_args()

    name, width, height, pins, obstructions = read_lef(args.lef)
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(name)
    if top is None:
        print(f"lef_gds: FAIL, no cell {name} in {args.gds}")
        return 1
    dbu = layout.dbu
    failures = []

    def shapes(layer, datatype):
        index = layout.find_layer(layer, datatype)
        if index is None:
            return db.Region(), db.Texts()
        return db.Region(top.begin_shapes_rec(index)).merged(), db.Texts(top.begin_shapes_rec(index))

    # Outline
    outline = top.dbbox()
    if abs(outline.width() - width) > dbu or abs(outline.height() - height) > dbu:
        failures.append(f"outline {outline.width()} x {outline.height()} um in the GDS, {width} x {height} um in the LEF")

    # Pins: each LEF pin has a label of its name on its layer, and the pin
    # shapes of each layer are the union of the LEF's pin rectangles
    labels = {}
    rows = []
    for layer, number in METALS.items():
        pin_shapes, _ = shapes(number, PIN_DATATYPE)
        _, texts = shapes(number, LABEL_DATATYPE)
        for text in texts.each():
            labels.setdefault(text.string, set()).add(layer)
        lef_shapes = region([rect for rects in pins.values() for rect in rects.get(layer, [])], dbu)
        if pin_shapes.is_empty() and lef_shapes.is_empty():
            continue
        mismatch = pin_shapes ^ lef_shapes
        if not mismatch.is_empty():
            failures.append(f"{layer}: pin shapes differ over {mismatch.area() * dbu * dbu:.4f} um2")
        lef_count = sum(1 for rects in pins.values() if layer in rects)
        rows.append(f"{layer}: {lef_count} LEF pins, {texts.count()} GDS labels, {pin_shapes.count()} pin shapes")
    for pin, rects in sorted(pins.items()):
        if set(rects) != labels.get(pin, set()):
            failures.append(f"pin {pin}: LEF layers {sorted(rects)}, GDS labels on {sorted(labels.get(pin, []))}")
    for label in sorted(set(labels) - set(pins)):
        failures.append(f"GDS label {label} is no LEF pin")

    # Layers: every drawn metal lies under the LEF's obstruction or pins of that layer
    for layer, number in METALS.items():
        drawn, _ = shapes(number, 0)
        if drawn.is_empty():
            continue
        covered = region(obstructions.get(layer, []), dbu) + region(
            [rect for rects in pins.values() for rect in rects.get(layer, [])], dbu)
        outside = drawn - covered.merged()
        if outside.is_empty():
            rows.append(f"{layer}: {drawn.count()} drawn shapes, all under the obstruction or a pin")
        else:
            box = outside.bbox().to_dtype(dbu)
            failures.append(f"{layer}: {outside.count()} drawn shapes outside the LEF's obstruction, within {box}")

    print(f"LEF {args.lef} against GDS {args.gds}")
    print(f"outline {width} x {height} um, {len(pins)} pins")
    for row in rows:
        print(row)
    for failure in failures:
        print("DIFFERS " + failure)
    if failures:
        print(f"lef_gds: FAIL, {len(failures)} differences")
        return 1
    print("lef_gds: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
