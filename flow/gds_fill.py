# Density fill

import os
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_common import fail, settings, step  # noqa: E402


flow_dir = os.path.dirname(os.path.abspath(__file__))
gds_in = os.path.abspath(globals().get("gds_in", ""))
gds_out = os.path.abspath(globals().get("gds_out", ""))
def_file = os.path.abspath(globals().get("def_file", ""))
top_name = globals().get("top", "ddc_chip")
for path in (gds_in, def_file):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
start = time.time()

layout = pya.Layout()
layout.read(gds_in)
if not layout.has_cell(top_name):
    fail(f"{gds_in} holds no cell {top_name}")
top = layout.cell(top_name)
if top.parent_cells():
    fail(f"{top_name} is not the top cell")
dbu = layout.dbu


def um(value):
    return round(value / dbu)


def flat(number, datatype, skip=()):
    """Every shape of a layer below the top cell, as one merged region."""
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    shapes = top.begin_shapes_rec(index)
    if skip:
        shapes.unselect_cells(list(skip))
    return pya.Region(shapes).merged()


# Fill tiles: pitch and one box a layer. Each tile's pitch box holds half
# the fill-to-fill gap around its shapes, so tiles on one grid keep the gap
# between them. Metal tiles run along the layer's routing direction, and two
# passes of smaller tiles fill the channels that the router leaves: with
# large tiles alone, the routed core's 800 um windows stayed near 22% on
# Metal2, Metal3 and Metal5. Front-end tiles lay GatPoly over Activ with an
# end cap of 0.35 um (GFil.j asks 0.18), so that both layers reach their
# density on the little free ground that the pad ring and the rows leave.
#   name: (keep-out to drawn shapes, fill-to-fill gap, [(pitch x, pitch y, [(layer, datatype, x0, y0, x1, y1)])])


def metal_passes(number, vertical, pitch_along, pitch_across):
    """Large, medium and small tiles of one metal layer, long along its routing direction."""
    passes = []
    for along, across, gap_along, gap_across in ((5.0, 2.0, pitch_along - 5.0, pitch_across - 2.0), (2.0, 1.0, 0.6, 0.6), (1.0, 1.0, 0.6, 0.6)):
        size_x, size_y, gap_x, gap_y = (across, along, gap_across, gap_along) if vertical else (along, across, gap_along, gap_across)
        passes.append((size_x + gap_x, size_y + gap_y, [(number, 22, gap_x / 2, gap_y / 2, gap_x / 2 + size_x, gap_y / 2 + size_y)]))
    return passes


patterns = {
    "FrontEnd": (1.5, 0.8, [(5.0, 5.0, [(1, 22, 0.8, 0.8, 4.2, 4.2), (5, 22, 0.45, 0.45, 4.55, 4.55)])]),
    "Metal1": (0.6, 0.6, metal_passes(8, False, 6.2, 3.2)),
    "Metal2": (0.6, 0.6, metal_passes(10, True, 5.6, 2.6)),
    "Metal3": (0.6, 0.6, metal_passes(30, False, 7.0, 3.4)),
    "Metal4": (0.6, 0.6, metal_passes(50, True, 7.0, 3.4)),
    "Metal5": (0.6, 0.6, metal_passes(67, False, 7.0, 3.4)),
    "TopMetal1": (4.9, 3.0, [(8.0, 13.0, [(126, 22, 1.5, 1.5, 6.5, 11.5)])]),
    "TopMetal2": (4.9, 3.0, [(13.0, 8.0, [(134, 22, 1.5, 1.5, 11.5, 6.5)])]),
}
metal_numbers = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# area inside the seal ring
seal = flat(39, 0)
if seal.is_empty():
    fail("no seal ring (EdgeSeal 39/0) in the layout")
frame = seal.holes().merged().sized(-um(2.0))
if frame.is_empty():
    fail("the seal ring encloses no area")
step(f"fill frame {frame.bbox().to_dtype(dbu)}")

# cell outlines by kind, taken from each instance's full extent
outlines = pya.Region()
pads = pya.Region()
srams = pya.Region()
seal_cells = set()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        continue
    if not instance.cell.bbox(layout.layer(39, 0)).empty():
        seal_cells.add(instance.cell_index)
        continue
    box = instance.bbox()
    outlines.insert(box)
    if name.startswith("bondpad"):
        pads.insert(box)
    elif name.startswith("RM_IHPSG13"):
        srams.insert(box)
outlines.merge()
pads.merge()
srams.merge()
if outlines.is_empty() or pads.is_empty():
    fail("no cells or no bond pads in the layout")
step(f"{outlines.count()} outline polygons, bond pads {pads.area() * dbu * dbu / 1e6:.3f} mm2, SRAMs {srams.area() * dbu * dbu / 1e6:.3f} mm2")

# Keep front-end fill off the rows even where they have gaps, because the
# final layout closes the gaps with filler cells.
(row_height,), = settings(flow_dir, ["row_height"])
rows = pya.Region()
scale = 1.0
with open(def_file) as text:
    for line in text:
        if line.startswith("UNITS DISTANCE MICRONS"):
            scale = 1.0 / (int(line.split()[3]) * dbu)
        elif line.startswith("ROW "):
            words = line.split()
            x, y, count, pitch = (round(int(words[index]) * scale) for index in (3, 4, 7, 11))
            rows.insert(pya.Box(x, y, x + count * pitch, y + um(float(row_height))))
        elif line.startswith("COMPONENTS"):
            break
rows.merge()
step(f"{rows.count()} row polygons from {def_file}")


def place(name, region, pitch_x, pitch_y, boxes, origin):
    """Tile a region and add the tiles' shapes to the top cell."""
    tile = layout.create_cell(f"fill_{name}")
    for number, datatype, x0, y0, x1, y1 in boxes:
        tile.shapes(layout.layer(number, datatype)).insert(pya.Box(um(x0), um(y0), um(x1), um(y1)))
    holder = layout.create_cell(f"fill_{name}_holder")
    holder.fill_region(region, tile.cell_index(), pya.Box(0, 0, um(pitch_x), um(pitch_y)), origin)

    # snap tiles placed off the die's grid to the 5 nm grid, a shift far below the margins
    grid = um(0.005)
    for instance in holder.each_inst():
        shift = instance.trans.disp
        snapped = pya.Vector(grid * round(shift.x / grid), grid * round(shift.y / grid))
        if snapped != shift:
            instance.trans = pya.Trans(instance.trans.rot, instance.trans.is_mirror(), snapped)
    holder.flatten(True)
    placed = pya.Region()
    for number, datatype, *_ in boxes:
        index = layout.layer(number, datatype)
        placed += pya.Region(holder.shapes(index))
        top.shapes(index).insert(holder.shapes(index))
    holder.delete()
    return placed


def fill(name, blocked):
    """Run a layer's passes, each into what the drawn shapes and the earlier passes leave; returns the tile count."""
    keep_out, gap, passes = patterns[name]
    placed = pya.Region()
    tiles = 0
    for number, (pitch_x, pitch_y, boxes) in enumerate(passes):
        inner = min(min(x0, y0, pitch_x - x1, pitch_y - y1) for _, _, x0, y0, x1, y1 in boxes)
        region = frame - blocked.sized(um(max(keep_out - inner, 0.0))) - placed.sized(um(max(gap - inner, 0.0)))
        # Align the later passes to each free polygon, not to the die's grid:
        # in the routed core that fits half as many tiles again into the
        # channels between wires.
        origin = pya.Point(0, 0) if number == 0 else None
        shapes = place(name, region, pitch_x, pitch_y, boxes, origin)
        if not shapes.grid_check(um(0.005), um(0.005)).is_empty():
            fail(f"{name} fill is off the 5 nm grid")
        tiles += shapes.count() // len(boxes)
        placed += shapes
    return tiles


# Activ and GatPoly: off every cell and row by 1.5 um from their extent,
# which covers the rules' 1.1 um of GatPoly fill and 1.5 um of Activ fill
# to the layers that a cell draws up to its edge. The notch is kept free of
# cells, routing and straps, not of fill: without fill there, global Activ
# and several 800 um windows of Activ and Metal1 fall below their minimum.
blocked = outlines + rows
for number, datatype in ((1, 23), (5, 23), (26, 0)):
    blocked += flat(number, datatype)
tiles = fill("FrontEnd", blocked)
step(f"FrontEnd: {tiles} tiles")
if tiles == 0:
    fail("no front-end fill placed")

# Metals: off every drawn shape of the layer by the keep-out, off the bond
# pads, and off the SRAMs on the layers that they use inside (Metal1 to
# Metal4). The I/O cells take fill between their own shapes, since their
# Metal2 covers only a seventh of the pad ring.
sram_layers = {"Metal1", "Metal2", "Metal3", "Metal4"}
for name, number in metal_numbers.items():
    blocked = flat(number, 0, seal_cells) + flat(number, 2, seal_cells) + flat(number, 23) + pads
    blocked += flat(160, 0) + flat(26, 0)
    if name in sram_layers:
        blocked += srams
    tiles = fill(name, blocked.merged())
    step(f"{name}: {tiles} tiles")
    if tiles == 0:
        fail(f"no {name} fill placed")

# drop cells that only held the tiles
for cell in list(layout.top_cells()):
    if cell.name != top_name:
        cell.delete()
if len(layout.top_cells()) != 1:
    fail("the filled layout has more than one top cell")

save = pya.SaveLayoutOptions()
save.write_context_info = False
layout.write(gds_out, save)
if not os.path.isfile(gds_out) or os.path.getsize(gds_out) == 0:
    fail(f"no GDS written to {gds_out}")
step(f"wrote {gds_out} in {time.time() - start:.0f} s")
