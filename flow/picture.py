# Floorplan picture from a DEF: cells, clock cells, macros, top straps and signal pins (klayout -zz -r)
import re

import pya

sizes = {}
for path in lef_files.split():
    with open(path) as handle:
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", handle.read(), re.S | re.M):
            sizes[name] = (float(width), float(height))

with open(def_file) as handle:
    text = handle.read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
pin_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

picture = pya.Layout()
picture.dbu = 1.0 / units
canvas = picture.create_cell("placement")
outline = picture.layer(1, 0)
cells = picture.layer(2, 0)
macros = picture.layer(3, 0)
pins = picture.layer(4, 0)
canvas.shapes(outline).insert(pya.Box(*die))

clock_cells = picture.layer(5, 0)
straps = picture.layer(6, 0)

for name, master, x, y, orient in re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
    if re.match(r"(TAPCELL|FILLER|DECAP)", master) or master not in sizes:
        continue
    width, height = (round(v * units) for v in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    layer = macros if master.startswith("fake") else cells
    if re.match(r"(clock_|clkbuf|clock_balance)", name) or master.startswith("ICG"):
        layer = clock_cells
    canvas.shapes(layer).insert(pya.Box(int(x), int(y), int(x) + width, int(y) + height))

# Signal pins, drawn larger than life so that they show
for record in pin_section.split(";"):
    if re.search(r"USE (POWER|GROUND)", record):
        continue
    place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", record)
    if place:
        x, y = int(place.group(1)), int(place.group(2))
        size = units // 4
        canvas.shapes(pins).insert(pya.Box(x - size, y - size, x + size, y + size))

# Top supply straps, from the special nets of a routed DEF
special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
if special:
    for width, x0, y0, x1, y1 in re.findall(r"M7 (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", special.group(1)):
        x0, y0, half = int(x0), int(y0), int(width) // 2
        x1 = x0 if x1 == "*" else int(x1)
        y1 = y0 if y1 == "*" else int(y1)
        canvas.shapes(straps).insert(pya.Box(min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half))

view = pya.LayoutView()
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
# the last layer in the list is drawn on top
for layer, frame, fill in ((outline, 0x000000, 0xffffff), (cells, 0xc3cad4, 0xdde2e8),
                           (straps, 0xe0b050, 0xf0d080), (macros, 0x1f4e9c, 0x6d93d6),
                           (clock_cells, 0xd06010, 0xf08030), (pins, 0xc81e1e, 0xc81e1e)):
    props = pya.LayerPropertiesNode()
    props.source = f"{picture.get_info(layer).layer}/0"
    props.frame_color = frame
    props.fill_color = fill
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.zoom_fit()
view.save_image(out_file, int(width_px), int(width_px) * (die[3] - die[1]) // (die[2] - die[0]) + 40)
