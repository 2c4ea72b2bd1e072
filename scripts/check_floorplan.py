#!/usr/bin/env python3
"""Hold the placed design to its floorplan and scan targets, and fail on any miss."""
import argparse
import json
import re
import sys

MACROS = ("fakeregfile_64x64", "fakeram7_64x28")
LAYERS = [f"M{n}" for n in range(1, 10)]
ORIENT = {"N": "R0", "S": "R180", "E": "R90", "W": "R270",
          "FN": "MY", "FS": "MX", "FE": "MXR90", "FW": "MYR90"}


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([A-Z_]+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def sections(text):
    found = {}
    for name in ("COMPONENTS", "PINS", "SPECIALNETS"):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        found[name] = match.group(1) if match else ""
    return found


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    parts = sections(text)

    components = []
    for record in parts["COMPONENTS"].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", record)
        halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", record)
        components.append({
            "name": match.group(1).replace("\\", ""),
            "master": match.group(2),
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": ORIENT.get(place.group(4), place.group(4)) if place else None,
            "halo": [float(v) / units for v in halo.groups()] if halo else None,
        })

    pins = {}
    for record in parts["PINS"].split(";"):
        match = re.search(r"-\s+(\S+)", record)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
        layer = re.search(r"\+ LAYER (\S+)", record)
        if match and not re.search(r"\+ USE (POWER|GROUND)", record):
            pins[match.group(1).replace("\\", "")] = {
                "x": float(place.group(2)) / units if place else None,
                "y": float(place.group(3)) / units if place else None,
                "layer": layer.group(1) if layer else None,
            }
    supply_layers = set(re.findall(r"\b(M\d)\b", parts["SPECIALNETS"]))
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(
                r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)]
    return die, components, pins, supply_layers, rows


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(
                r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--start", required=True, help="floorplan.json of the floorplan stage")
    parser.add_argument("--settings", required=True, help="flow/config.mk")
    parser.add_argument("--platform", default="/opt/orfs/flow/platforms/asap7")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    die, components, pins, supply_layers, rows = read_def(args.def_path)
    with open(args.start) as handle:
        start = json.load(handle)
    sizes = macro_sizes([f"{args.platform}/lef/{name}.lef" for name in MACROS])
    failures = []
    checked = []

    def check(condition, what):
        checked.append(what)
        if not condition:
            failures.append(what)

    # Start utilization and outline
    target = float(settings["CORE_UTILIZATION"])
    check(abs(start["utilization"] - target) <= 0.01,
          f"start utilization {100 * start['utilization']:.1f}% within 1 point of {100 * target:.0f}%")
    width, height = die[2] - die[0], die[3] - die[1]
    fixed = float(settings["DIE_WIDTH_UM"]), float(settings["DIE_HEIGHT_UM"])
    check(abs(width - fixed[0]) < 0.001 and abs(height - fixed[1]) < 0.001,
          f"outline {width:.2f} x {height:.2f} um is the fixed {fixed[0]:g} x {fixed[1]:g} um")
    check(width * height <= 19531 and 1.99 <= width / height <= 2.01,
          f"outline {width * height:.0f} um2 at {width / height:.3f}:1 (at most 19,531 um2, 1.99 to 2.01)")

    # Macros: upright, inside, keep-outs, and a channel in front of each pin edge
    macros = [c for c in components if c["master"] in MACROS]
    check(len(macros) == 18, f"{len(macros)} macros placed, 18 expected")
    channel_min = float(settings["CHANNEL_MIN_UM"])
    boxes = []
    for macro in macros:
        w, h = sizes[macro["master"]]
        if macro["x"] is None:
            check(False, f"macro {macro['name']} is placed")
            continue
        boxes.append((macro, macro["x"], macro["y"], macro["x"] + w, macro["y"] + h))
        check(macro["orient"] in ("R0", "MY"), f"macro {macro['name']} stands R0 or MY ({macro['orient']})")
        check(macro["halo"] is not None and min(macro["halo"]) >= float(settings["MACRO_HALO_UM"]) - 1e-6,
              f"macro {macro['name']} has a keep-out of {settings['MACRO_HALO_UM']} um")
    for macro, x0, y0, x1, y1 in boxes:
        pins_west = macro["orient"] == "R0"
        edge = x0 if pins_west else x1
        # distance to the nearest macro or die edge in front of the pin edge
        gap = (edge - die[0]) if pins_west else (die[2] - edge)
        for other, ox0, oy0, ox1, oy1 in boxes:
            if other is macro or oy1 <= y0 or oy0 >= y1:
                continue
            if pins_west and ox1 <= edge + 1e-6:
                gap = min(gap, edge - ox1)
            if not pins_west and ox0 >= edge - 1e-6:
                gap = min(gap, ox0 - edge)
        check(gap >= channel_min, f"pin edge of {macro['name']} faces {gap:.2f} um of channel")

    # Every row segment, also the short ones beside macros, holds a tap
    taps = {}
    for component in components:
        if component["master"].startswith("TAPCELL") and component["x"] is not None:
            taps.setdefault(round(component["y"], 3), []).append(component["x"])
    untapped = [row for row in rows
                if not any(row[0] - 1e-6 <= x <= row[0] + row[2] for x in taps.get(round(row[1], 3), []))]
    check(rows and not untapped, f"{len(rows) - len(untapped)} of {len(rows)} row segments hold a tap")

    # Pin sides
    def side(pin):
        if pin["x"] is None:
            return "unplaced"
        if abs(pin["y"] - die[3]) < 1.0:
            return "north"
        if abs(pin["y"] - die[1]) < 1.0:
            return "south"
        if abs(pin["x"] - die[0]) < 1.0:
            return "west"
        if abs(pin["x"] - die[2]) < 1.0:
            return "east"
        return "inside"

    rules = [
        (r"fab_", "north"),
        (r"(rx_data|tx_data|rx_clk|tx_fclk|rx_rst_n)\d", "south"),
        (r"(core_clk|core_rst_n|pclk|presetn|apb_|scan_)", "west"),
    ]
    for name, pin in sorted(pins.items()):
        wanted = next((edge for pattern, edge in rules if re.match(pattern, name)), None)
        check(wanted is not None, f"pin {name} has a rule")
        if wanted:
            check(side(pin) == wanted, f"pin {name} on the {wanted} edge ({side(pin)})")
        check(pin["layer"] in LAYERS[:7], f"pin {name} on M1 to M7 ({pin['layer']})")
    for lane in (0, 1):
        lane_pins = [p for n, p in pins.items() if re.match(rf"(rx_data|tx_data|rx_clk|tx_fclk|rx_rst_n){lane}", n)]
        low, high = (die[0], (die[0] + die[2]) / 2) if lane == 0 else ((die[0] + die[2]) / 2, die[2])
        check(lane_pins and all(low <= p["x"] <= high for p in lane_pins),
              f"lane {lane} pins in the {'west' if lane == 0 else 'east'} half")
        centre = (low + high) / 2
        for clock in (f"rx_clk{lane}", f"tx_fclk{lane}"):
            if clock in pins:
                check(abs(pins[clock]["x"] - centre) <= 0.05 * (high - low),
                      f"{clock} at the lane centre ({pins[clock]['x']:.1f} um against {centre:.1f})")
            else:
                check(False, f"port {clock} exists")

    # Each fabric data slice over its column pair: bits 64s to 64s+63 carry words s and s+4
    write_macros = {}
    for macro, x0, y0, x1, y1 in boxes:
        if macro["master"] == "fakeregfile_64x64" and "write" in macro["name"].lower() \
                and not re.search(r"strobe|strb", macro["name"], re.I):
            word = int(re.findall(r"\d+", macro["name"].replace("_64x64", ""))[-1])
            write_macros[word] = (x0, x1)
    for slice_index in range(4):
        pair = [write_macros.get(slice_index), write_macros.get(slice_index + 4)]
        bits = [pins.get(f"fab_wdata_data[{64 * slice_index + bit}]") for bit in range(64)]
        if None in pair or None in bits:
            check(False, f"slice {slice_index} and its pair are found")
            continue
        mean = sum(p["x"] for p in bits) / 64
        low, high = min(x for x, _ in pair), max(x for _, x in pair)
        check(low <= mean <= high, f"fabric slice {slice_index} centred over words {slice_index} and {slice_index + 4} "
                                   f"({mean:.1f} um in {low:.1f} to {high:.1f})")

    # Scan
    scan = [c for c in components if re.match(r"SDF[HL]x", c["master"])]
    plain = [c for c in components if re.match(r"DFF[HL]Q", c["master"])]
    check(len(scan) > 0, f"{len(scan)} scan flops")
    check(not plain, f"no plain flop with a scan twin is left ({len(plain)})")
    for port in ["scan_en", "scan_mode", "scan_in_apb", "scan_out_apb"] + \
            [f"scan_{d}_core[{i}]" for d in ("in", "out") for i in range(8)] + \
            [f"scan_{d}_rx{lane}[{i}]" for d in ("in", "out") for lane in (0, 1) for i in range(2)]:
        check(port in pins and side(pins[port]) == "west", f"scan port {port} on the west edge")

    # Routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings.get(key) in LAYERS[:7], f"{key} {settings.get(key)} within M1 to M7")
    check(supply_layers and supply_layers <= set(LAYERS[:7]),
          f"supply wiring on {', '.join(sorted(supply_layers)) or 'nothing'}, within M1 to M7")

    for failure in failures:
        print(f"FAIL {failure}")
    print(f"check_floorplan: {len(checked) - len(failures)} of {len(checked)} checks passed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
