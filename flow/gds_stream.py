# GDS stream and seal ring

import collections
import os
import re
import subprocess
import sys
import time

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_common import fail, settings, step  # noqa: E402


def def_counts(path, lef_vias):
    """Via placements by name, wires by layer and instances by master in the DEF."""
    text = open(path).read()
    via_names = set(re.findall(r"^\s*- (\S+)", text.partition("\nVIAS ")[2].partition("\nEND VIAS")[0], re.M))
    vias, segments = collections.Counter(), collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        body = text.partition(f"\n{section} ")[2].partition(f"\nEND {section}")[0]
        for layer, rest in re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\w+) (.*)", body):
            points = 0
            for token in re.findall(r"\(\s*\S+\s+\S+(?:\s+\S+)?\s*\)|RECT|[A-Za-z_][\w\[\]]*", rest):
                if token.startswith("("):
                    points += 1
                elif token in via_names or token in lef_vias:
                    vias[token] += 1
            if points >= 2:
                segments[layer] += 1
    masters = collections.Counter(re.findall(r"^\s*- \S+ (\S+)", text.partition("\nCOMPONENTS ")[2].partition("\nEND COMPONENTS")[0], re.M))
    return vias, segments, masters


def lef_via_names(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^VIA (\S+)", open(path).read(), re.M))
    return names


flow_dir = os.path.dirname(os.path.abspath(__file__))
def_file = os.path.abspath(globals().get("def_file", ""))
gds_file = os.path.abspath(globals().get("gds_file", ""))
work_dir = os.path.abspath(globals().get("work_dir", os.path.dirname(gds_file)))
top_name = globals().get("top", "ddc_chip")
if not os.path.isfile(def_file):
    fail(f"no DEF at {def_file}")
for name in ("PDK_ROOT", "FLOW_HOME"):
    if name not in os.environ:
        fail(f"{name} is not set")
start = time.time()

# technology and cell views from the flow settings
(tech_lef,), cell_lefs, (platform_dir,) = settings(flow_dir, ["tech_lef", "cell_lefs", "platform_dir"])
lefs = [tech_lef] + cell_lefs
gds_files = [re.sub(r"/lef/([^/]+)\.lef$", r"/gds/\1.gds", path) for path in cell_lefs]
map_file = os.path.join(platform_dir, "sg13g2.map")
for path in lefs + gds_files + [map_file, os.path.join(platform_dir, "sg13g2.lyt")]:
    if not os.path.isfile(path):
        fail(f"missing view {path}")
lef_vias = lef_via_names([tech_lef])

# DEF with the LEFs given by absolute path, since a .lyt counts them from the DEF's folder
technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map_file
config.lef_files = lefs
config.read_lef_with_def = False
options.warn_level = 1
layout = pya.Layout()
step(f"reading {def_file}")
layout.read(def_file, options)
if not layout.has_cell(top_name):
    fail(f"the DEF holds no design {top_name}")
top = layout.cell(top_name)

# empty the LEF views, keep the via cells, and merge the cells' layouts
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    step(f"merging {path}")
    layout.read(path)

# copy the design's tree alone, which leaves the libraries' other cells behind
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top_name)
stream_top.copy_tree(top)
del layout

# every master has a layout and no cell hangs loose; some SRAM leaf cells are empty in the kit itself
vias_expected, segments_expected, masters = def_counts(def_file, lef_vias)
empty = sorted(name for name in masters if not stream.has_cell(name) or stream.cell(name).is_empty())
if empty:
    fail(f"{len(empty)} cells have no layout: {' '.join(empty[:10])}")
orphans = [cell.name for cell in stream.top_cells() if cell.name != top_name]
if orphans:
    fail(f"cells outside {top_name}: {' '.join(orphans[:10])}")
placed = collections.Counter()
vias_found = collections.Counter()
for instance in stream_top.each_inst():
    name = instance.cell.name
    if name.startswith("VIA_"):
        vias_found[name[4:]] += instance.size()
    else:
        placed[name] += instance.size()
for master, count in masters.items():
    if placed[master] != count:
        fail(f"{master}: {count} in the DEF, {placed[master]} in the GDS")
step(f"{sum(placed.values())} instances of {len(placed)} masters")

# every via of the DEF is a via cell in the GDS
for via, count in sorted(vias_expected.items()):
    if vias_found[via] != count:
        fail(f"via {via}: {count} in the DEF, {vias_found[via]} in the GDS")
step(f"{sum(vias_found.values())} vias of {len(vias_found)} kinds")

# every wire layer of the DEF holds shapes in the top cell
for layer_name, segments in sorted(segments_expected.items()):
    if segments == 0:
        continue
    number = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}[layer_name]
    index = stream.find_layer(number, 0)
    shapes = stream_top.shapes(index).size() if index is not None else 0
    if shapes < segments:
        fail(f"{layer_name}: {segments} wires in the DEF, {shapes} shapes in the GDS")
    step(f"{layer_name}: {segments} wires, {shapes} shapes")

# Copy pin shapes (purpose 2) onto the drawing purpose where the DEF left
# them apart, because KLayout's deck reads metal from drawing alone.
copied = 0
for number in (8, 10, 30, 50, 67, 126, 134):
    pin_layer = stream.find_layer(number, 2)
    if pin_layer is None:
        continue
    drawing_layer = stream.layer(number, 0)
    pins = pya.Region(stream_top.shapes(pin_layer))
    bare = pins - pya.Region(stream_top.shapes(drawing_layer))
    if not bare.is_empty():
        stream_top.shapes(drawing_layer).insert(bare)
        copied += bare.count()
step(f"{copied} pin shapes copied to drawing")

os.makedirs(work_dir, exist_ok=True)
stream_file = os.path.join(work_dir, "stream.gds")
save = pya.SaveLayoutOptions()
save.write_context_info = False
stream.write(stream_file, save)
dbu = stream.dbu
instances = stream_top.child_instances()
die_layer = stream.find_layer(189, 4)
die = stream_top.bbox(die_layer) if die_layer is not None else pya.Box()
if die.empty():
    fail("the stream holds no die area (189/4)")
del stream
step(f"streamed in {time.time() - start:.0f} s")

# Seal ring by the kit's script, where it lies. Its PCell takes w along y
# and l along x, and the script passes width as w, so the die's height goes
# in as width.
seal_start = time.time()
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout")
seal_script = os.path.join(kit_klayout, "tech", "scripts", "sealring.py")
command = ["klayout", "-n", "sg13g2", "-zz", "-r", seal_script,
           "-rd", f"width={die.height() * dbu:.3f}", "-rd", f"height={die.width() * dbu:.3f}",
           "-rd", f"input={stream_file}", "-rd", f"output={gds_file}"]
environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
if os.path.exists(gds_file):
    os.remove(gds_file)
result = subprocess.run(command, env=environment, cwd=os.path.dirname(seal_script), capture_output=True, text=True)
if result.returncode != 0 or not os.path.isfile(gds_file):
    print(result.stdout[-2000:], result.stderr[-2000:])
    fail(f"sealring.py failed with exit {result.returncode}")

# the sealed layout keeps the design as its one top cell and rings the die exactly
sealed = pya.Layout()
sealed.read(gds_file)
tops = [cell.name for cell in sealed.top_cells()]
if tops != [top_name]:
    fail(f"the sealed layout has top cells {tops}")
sealed_top = sealed.cell(top_name)
edge_seal = sealed.find_layer(39, 4)
ring = pya.Region(sealed_top.begin_shapes_rec(edge_seal)) if edge_seal is not None else pya.Region()
if ring.bbox() != die:
    fail(f"seal ring boundary {ring.bbox()} is not the die {die}")
if sealed_top.child_instances() != instances + 1:
    fail(f"{sealed_top.child_instances()} instances after the seal ring, {instances + 1} expected")
step(f"seal ring around {die.to_dtype(dbu)} in {time.time() - seal_start:.0f} s")
step(f"wrote {gds_file}")
