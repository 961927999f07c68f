#!/usr/bin/env python3
# Spare islands picture

import argparse
import math
import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spare_map

# A flip-flop is drawn linked to its island when its box is further than
# this from the box of the island's gates and ties.
FLOP_AWAY = 5.0

ISLAND_SIZE = 18.0
FLOP_SIZE = 12.0
REVISION_SIZE = 16.0
LINK_WIDTH = 3.0

# layer, colour, frame width in pixels and fill pattern (0 solid, 1 hollow)
LAYERS = {
    "rows": (1, "#3a3a3a", 0, 0),
    "notch": (2, "#8c4a78", 2, 5),
    "sram": (3, "#9a9a9a", 2, 2),
    "pad": (4, "#707070", 1, 1),
    "die": (5, "#ffffff", 2, 1),
    "link": (6, "#42d4f4", 0, 0),
    "flop": (7, "#42d4f4", 1, 0),
    "island": (8, "#ff7f0e", 1, 0),
    "revision": (9, "#f032e6", 1, 0),
}


def step(text):
    print(f"picture: {text}", flush=True)


def octagon(x, y, size):
    radius = size / 2 / math.cos(math.pi / 8)
    return db.DPolygon([db.DPoint(x + radius * math.cos(math.pi / 8 * (2 * k + 1)),
                                  y + radius * math.sin(math.pi / 8 * (2 * k + 1))) for k in range(8)])


def diamond(x, y, size):
    half = size / 2
    return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)])


def square(x, y, size):
    return db.DBox(x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def merged(boxes):
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def main():
    parser = argparse.ArgumentParser(description="Spare islands picture")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--outline", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--colors", type=int, default=32)
    args = parser.parse_args()

    # Read the layout and its islands as the check does
    check = spare_map.SpareMap(args)
    try:
        check.load()
        check.sort_components()
    except (spare_map.SpareMapError, OSError) as error:
        sys.exit(f"picture: ERROR: {error}")

    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("spares")
    shapes = {name: cell.shapes(picture.layer(number, 0)) for name, (number, _, _, _) in LAYERS.items()}

    # floorplan: die, rows, notch, SRAMs and pads
    die = db.DBox(*check.die)
    shapes["die"].insert(die)
    rows = db.Region()
    row_height = 3.78
    for _, x0, y0, x1 in check.rows:
        rows.insert(db.Box(round(x0 * 1000), round(y0 * 1000), round(x1 * 1000), round((y0 + row_height) * 1000)))
    shapes["rows"].insert(rows.merged())
    shapes["notch"].insert(db.DBox(*check.notch))
    for name in check.srams:
        shapes["sram"].insert(db.DBox(*check.boxes[name]))
    pads = 0
    for name, master in check.masters.items():
        if master.startswith(("sg13g2_IOPad", "sg13g2_Corner")) and name in check.boxes:
            shapes["pad"].insert(db.DBox(*check.boxes[name]))
            pads += 1
    step(f"{len(check.rows)} rows, {len(check.srams)} SRAMs and {pads} pad cells")

    # islands at their centres, with far flip-flops linked to them
    labels = []
    away = 0
    for number, island in sorted(check.islands.items()):
        x, y = island["centre"]
        flops = island["types"][spare_map.FLOP]
        rest = merged([check.boxes[name] for name in list(island["spares"]) + list(island["ties"])
                       if name not in flops])
        for flop in flops:
            box = check.boxes[flop]
            if rest is None:
                continue
            dx, dy = spare_map.box_gaps(box, rest)
            if dx + dy > FLOP_AWAY:
                fx, fy = check.centre(flop)
                shapes["link"].insert(db.DPath([db.DPoint(x, y), db.DPoint(fx, fy)], LINK_WIDTH))
                shapes["flop"].insert(octagon(fx, fy, FLOP_SIZE))
                away += 1
        shapes["island"].insert(square(x, y, ISLAND_SIZE))
        labels.append((x, y, number))
    step(f"{len(check.islands)} islands, {away} flip-flops further than {FLOP_AWAY:g} um from their gates")

    # revision pairs
    revision = []
    for bit in range(spare_map.REVISION_BITS):
        pair = [spare_map.REVISION_NAME.format(bit, side) for side in ("high", "low")]
        boxes = [check.boxes[name] for name in pair if name in check.boxes]
        if boxes:
            box = merged(boxes)
            revision.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            shapes["revision"].insert(diamond(revision[-1][0], revision[-1][1], REVISION_SIZE))
    step(f"{len(revision)} revision pairs")

    # Render on a black ground
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(picture, False)
    view.max_hier()
    view.clear_layers()
    for number, colour, width, pattern in LAYERS.values():
        node = lay.LayerPropertiesNode()
        node.source = f"{number}/0@1"
        node.frame_color = node.fill_color = int(colour[1:], 16)
        node.dither_pattern = pattern
        node.width = width
        view.insert_layer(view.end_layers(), node)
    margin = 0.01 * die.width()
    frame = die.enlarged(margin, margin)
    width = args.width
    height = round(width * frame.height() / frame.width())
    work = tempfile.TemporaryDirectory()
    drawn = os.path.join(work.name, "drawn.png")
    view.save_image_with_options(drawn, width, height, 0, 0, 0, frame, False)

    def pixel(x, y):
        return (round((x - frame.left) * width / frame.width()), round((frame.top - y) * height / frame.height()))

    # Write the island numbers beside their markers, and the legend below
    legend = [
        ("island", f"spare island at its centre, with its number ({len(check.islands)})"),
        ("flop", f"flip-flop more than {FLOP_AWAY:g} um from its island's gates, linked to it ({away})"),
        ("revision", f"revision cell pair ({len(revision)})"),
        ("notch", "notch, kept free"),
        ("sram", "SRAM (pad cells are outlined)"),
        ("rows", "standard cell rows"),
    ]
    legend_height = 34 * ((len(legend) + 1) // 2) + 16
    command = ["convert", drawn, "-background", "black", "-gravity", "north", "-extent",
               f"{width}x{height + legend_height}",
               "-gravity", "northwest", "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "white"]
    for x, y, number in labels:
        px, py = pixel(x, y)
        command += ["-annotate", f"+{px + 7}+{py - 17}", number]
    if revision:
        px, py = pixel(min(x for x, _ in revision), min(y for _, y in revision))
        command += ["-pointsize", "16", "-fill", LAYERS["revision"][1], "-annotate", f"+{px - 50}+{py + 28}",
                    "revision cells"]
    command += ["-pointsize", "18"]
    for index, (layer, text) in enumerate(legend):
        x = 20 + (index % 2) * width // 2
        y = height + 12 + 34 * (index // 2)
        command += ["-fill", LAYERS[layer][1], "-draw", f"rectangle {x},{y + 4} {x + 26},{y + 22}",
                    "-fill", "white", "-annotate", f"+{x + 38}+{y}", text]
    command += ["-colors", str(args.colors), "-define", "png:exclude-chunks=date,time", args.out]
    subprocess.run(command, check=True)
    work.cleanup()
    step(f"{args.out} ({os.path.getsize(args.out) // 1024} kB)")


if __name__ == "__main__":
    main()
