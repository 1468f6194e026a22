#!/usr/bin/env python3
"""Drop maps of each rail, as PNG pictures, from the voltage files of a sign-off ir run."""

import argparse
import csv
import glob
import os
import re
import sys

from klayout import db, lay

# Colour scale from no drop (blue) through green and yellow to the limit (red)
SCALE = [(0.0, (40, 60, 170)), (0.35, (40, 170, 200)), (0.6, (90, 190, 70)),
         (0.8, (240, 210, 40)), (1.0, (220, 40, 30))]
STEPS = 20
OVER = (120, 0, 90)


def blend(fraction):
    for (low, low_colour), (high, high_colour) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + part * (b - a)) for a, b in zip(low_colour, high_colour))
    return SCALE[-1][1]


def as_int(colour):
    return (colour[0] << 16) | (colour[1] << 8) | colour[2]


def read_pins(path, supply):
    pins = []
    with open(path, newline="") as file:
        rows = csv.reader(file)
        header = next(rows)
        if header[-3:] != ["X location", "Y location", "Voltage"]:
            sys.exit(f"drop map: {path} has an unknown header {header}")
        for row in rows:
            pins.append((row[0], float(row[-3]), float(row[-2]), float(row[-1])))
    if not pins:
        sys.exit(f"drop map: {path} holds no pins")

    # A ground net sits near 0 V, a supply net near the supply
    ground = sum(pin[3] for pin in pins) / len(pins) < supply / 2
    return [(name, x, y, 100.0 * (volts if ground else supply - volts) / supply)
            for name, x, y, volts in pins]


def read_macros(def_path, lef_paths):
    sizes = {}
    for lef_path in lef_paths:
        macro = None
        with open(lef_path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                    macro = None
    boxes = []
    units = 1000.0
    placed = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = placed.match(line)
            if not match or match.group(2) not in sizes:
                continue
            width, height = sizes[match.group(2)]
            if match.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            x = int(match.group(3)) / units
            y = int(match.group(4)) / units
            boxes.append((match.group(1), x, y, x + width, y + height))
    return boxes


def draw(net, pins, limit, bin_size, macros, title, image, width):
    worst = {}
    for name, x, y, drop in pins:
        key = (int(x // bin_size), int(y // bin_size))
        if drop > worst.get(key, -1.0):
            worst[key] = drop
    top = max(pins, key=lambda pin: pin[3])
    x_max = max(pin[1] for pin in pins)
    y_max = max(pin[2] for pin in pins)
    for _, x0, y0, x1, y1 in macros:
        x_max = max(x_max, x1)
        y_max = max(y_max, y1)

    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("drop_" + net)
    layers = [layout.layer(step + 1, 0) for step in range(STEPS + 1)]
    outline = layout.layer(100, 0)
    text = layout.layer(101, 0)
    marker = layout.layer(102, 0)

    def step(drop):
        return STEPS if drop > limit else min(STEPS - 1, int(drop / limit * STEPS))

    # Bins, each the worst pin inside it, and each macro in the colour of its own pin
    for (column, row), drop in worst.items():
        cell.shapes(layers[step(drop)]).insert(db.DBox(column * bin_size, row * bin_size,
                                                       (column + 1) * bin_size, (row + 1) * bin_size))
    macro_drops = {}
    for name, x, y, drop in pins:
        macro_drops[name] = max(drop, macro_drops.get(name, -1.0))
    for name, x0, y0, x1, y1 in macros:
        if name in macro_drops:
            cell.shapes(layers[step(macro_drops[name])]).insert(db.DBox(x0, y0, x1, y1))

    # Macros and the worst pin
    for name, x0, y0, x1, y1 in macros:
        cell.shapes(outline).insert(db.DPath([db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1),
                                              db.DPoint(x0, y1), db.DPoint(x0, y0)], 0.6))
    cell.shapes(marker).insert(db.DPath([db.DPoint(top[1] - 6, top[2]), db.DPoint(top[1] + 6, top[2])], 1.2))
    cell.shapes(marker).insert(db.DPath([db.DPoint(top[1], top[2] - 6), db.DPoint(top[1], top[2] + 6)], 1.2))

    # Scale and labels
    scale_x = x_max + 15
    scale_height = y_max / (STEPS + 1)
    for step in range(STEPS + 1):
        y = step * scale_height
        cell.shapes(layers[step]).insert(db.DBox(scale_x, y, scale_x + 10, y + scale_height))
    for step in range(0, STEPS + 1, 5):
        label = f"{limit * step / STEPS:.2f}%"
        cell.shapes(text).insert(db.DText(label, db.DTrans(db.DVector(scale_x + 13, step * scale_height))))
    cell.shapes(text).insert(db.DText(f"over {limit:.2f}%", db.DTrans(db.DVector(scale_x + 13, y_max - scale_height / 2))))
    heading = f"{title}: {net}, worst {top[3]:.2f}% at ({top[1]:.1f}, {top[2]:.1f}) on {top[0]}"
    cell.shapes(text).insert(db.DText(heading, db.DTrans(db.DVector(0, y_max + 12))))
    cell.shapes(text).insert(db.DText(f"worst pin in each {bin_size:g} um bin, percent of the supply",
                                      db.DTrans(db.DVector(0, y_max + 4))))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("default-text-size", "7")
    view.show_layout(layout, False)
    view.clear_layers()
    colours = [as_int(blend(step / (STEPS - 1))) for step in range(STEPS)] + [as_int(OVER)]
    for layer, colour in zip(layers + [outline, text, marker], colours + [0x000000, 0x000000, 0xffffff]):
        properties = lay.LayerPropertiesNode()
        properties.source_layer_index = layer
        properties.source_cellview = 0
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-10, -10, scale_x + 60, y_max + 22))
    height = round(width * (y_max + 32) / (scale_x + 70))
    view.save_image(image, width, height)
    return top


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ir", help="the ir folder of a sign-off run, holding NET.voltage.csv")
    parser.add_argument("out", help="folder for the pictures, one NET_drop.png a rail")
    parser.add_argument("--supply", type=float, default=0.7, help="supply in volts")
    parser.add_argument("--limit", type=float, default=2.0, help="drop at the red end of the scale, percent")
    parser.add_argument("--bin", type=float, default=2.0, help="bin size in um")
    parser.add_argument("--def", dest="def_path", help="DEF whose macros are outlined")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs giving the macros' sizes")
    parser.add_argument("--title", default="", help="run named above each map")
    parser.add_argument("--width", type=int, default=1600, help="picture width in pixels")
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.ir, "*.voltage.csv")))
    if not files:
        sys.exit(f"drop map: no voltage files in {arguments.ir}")
    macros = read_macros(arguments.def_path, arguments.lef) if arguments.def_path else []
    os.makedirs(arguments.out, exist_ok=True)
    for path in files:
        net = os.path.basename(path)[:-len(".voltage.csv")]
        pins = read_pins(path, arguments.supply)
        image = os.path.join(arguments.out, f"{net}_drop.png")
        top = draw(net, pins, arguments.limit, arguments.bin, macros, arguments.title or arguments.ir,
                   image, arguments.width)
        print(f"drop map: {image}, {len(pins)} pins, worst {top[3]:.2f}% at ({top[1]:.1f}, {top[2]:.1f}) {top[0]}")


if __name__ == "__main__":
    main()
