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
if differing:
    fail("the kept layers differ")
