# Layers kept by a metal-only change, compared between two GDS files

import os
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_common import fail, step  # noqa: E402

before_path = globals()["before"]
after_path = globals()["after"]
changed = {int(number) for number in globals()["changed"].split()}
before = pya.Layout()
before.read(before_path)
after = pya.Layout()
after.read(after_path)


def top(layout, name):
    cells = layout.top_cells()
    if len(cells) != 1:
        fail(f"{name} has {len(cells)} top cells")
    return cells[0]


before_top = top(before, "before")
after_top = top(after, "after")
store = pya.DeepShapeStore()


def region(layout, cell, number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    return pya.Region(cell.begin_shapes_rec(index), store)


# Compare every layer of either file but the layer numbers that may change,
# each datatype, through the whole hierarchy
layers = set()
for layout in (before, after):
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        layers.add((info.layer, info.datatype))
kept = sorted(layer for layer in layers if layer[0] not in changed)
differing = []
for number, datatype in kept:
    difference = region(before, before_top, number, datatype) ^ region(after, after_top, number, datatype)
    count = difference.count()
    if count:
        differing.append((number, datatype, count))
        step(f"layer {number}/{datatype}: {count} shapes differ")
step(f"{len(kept)} kept layers compared, {len(differing)} differ; "
     f"left out: {' '.join(str(number) for number in sorted(changed))}")

# Table of the layers that may change and whether they did
METAL_NAMES = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4", 67: "Metal5",
               19: "Via1", 29: "Via2", 49: "Via3", 66: "Via4"}
rows = []
for number, datatype in sorted(layer for layer in layers if layer[0] in changed):
    difference = region(before, before_top, number, datatype) ^ region(after, after_top, number, datatype)
    rows.append((METAL_NAMES.get(number, str(number)), f"{number}/{datatype}", difference.count()))
step("layers that a metal-only change may alter:")
print(f"  {'layer':<8}  {'GDS':<7}  shapes that differ")
for name, number, count in rows:
    print(f"  {name:<8}  {number:<7}  {count}")
table_path = globals().get("table", "")
if table_path:
    with open(table_path, "w") as table:
        table.write("layer\tgds\tshapes_differing\n")
        for name, number, count in rows:
            table.write(f"{name}\t{number}\t{count}\n")
    step(f"table written to {table_path}")
if differing:
    fail("the kept layers differ")
