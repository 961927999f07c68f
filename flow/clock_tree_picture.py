#!/usr/bin/env python3
"""Clock tree picture"""
import argparse
import glob
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--png", required=True, help="full-colour picture as drawn")
parser.add_argument("--out", required=True, help="picture with legend, cut to a few colours")
parser.add_argument("--width", type=int, default=1600)
parser.add_argument("--colors", type=int, default=32)
args = parser.parse_args()

CLOCK_PADS = ["core_clk", "smp_clk", "res_clk", "spi_sclk"]

# The muxes give every domain the core_clk pin in test mode, so the walk from
# that pad stops at them, and each mux output is drawn in its own domain.
TEST_CLOCK = "core_clk"

BUFFER = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
GATE = re.compile(r"^sg13g2_s?lgcp")
MUX = re.compile(r"^sg13g2_mux2")
SRAM = re.compile(r"^RM_IHPSG13")
PAD = re.compile(r"^sg13g2_(IOPad|Corner)")

# domain, colour, line width in pixels and label; the first is drawn on top
DOMAINS = [
    ("core_clk", "#ff7f0e", 3, "core_clk trunk and ungated"),
    ("core_clk gated", "#ffe119", 1, "core_clk below its clock gates"),
    ("smp_clk", "#42d4f4", 2, "smp_clk"),
    ("res_clk", "#f032e6", 2, "res_clk"),
    ("spi_sclk", "#3cb44b", 2, "spi_sclk"),
]


def plain(name):
    return name.replace("\\", "")


def step(text):
    print(f"picture: {text}", flush=True)


# views of the kit's cells
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
lef_files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
             os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
             os.path.join(kit, "sg13g2_io", "lef", "sg13g2_io.lef"),
             os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef", "bondpad_70x70.lef")]
lef_files += sorted(glob.glob(os.path.join(kit, "sg13g2_sram", "lef", "*.lef")))

# Read each cell's size and output pins
sizes = {}
outputs = {}
for lef in lef_files:
    macro = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro, pin = words[1], None
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[:2] == ["DIRECTION", "OUTPUT"]:
                outputs.setdefault(macro, set()).add(pin)

# Read the die, the placed cells and the connections of every net
die = None
masters = {}
places = {}
loads = {}
drivers = {}
clock_use = set()
section = None
with open(args.def_file) as handle:
    net = None
    routing = False
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = db.DBox(numbers[0] / units, numbers[1] / units, numbers[2] / units, numbers[3] / units)
        elif words[0] in ("COMPONENTS", "NETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            name, master = plain(words[1]), words[2]
            masters[name] = master
            if "(" in words:
                at = words.index("(")
                places[name] = (int(words[at + 1]) / units, int(words[at + 2]) / units, words[at + 4])
        elif section == "NETS":
            if words[0] == "-":
                net, routing = plain(words[1]), False
                loads[net] = []
                words = words[2:]
            if routing or net is None:
                continue
            for at, word in enumerate(words):
                if word == "+":
                    if words[at + 1:at + 3] == ["USE", "CLOCK"]:
                        clock_use.add(net)
                    routing = True
                    break
                if word == "(" and at + 3 < len(words) and words[at + 3] == ")":
                    inst, pin = plain(words[at + 1]), words[at + 2]
                    if inst == "PIN":
                        continue
                    if pin in outputs.get(masters.get(inst), ()):
                        drivers[(inst, pin)] = net
                    else:
                        loads[net].append((inst, pin))
step(f"read {len(masters)} cells and {len(loads)} nets from {args.def_file}")


def output_net(inst):
    for pin in outputs.get(masters[inst], ()):
        if (inst, pin) in drivers:
            return drivers[(inst, pin)]
    return None


# Walk each clock pad's tree down to its sinks. Gated branches get a colour
# of their own only where DOMAINS lists one.
gated = {name.split()[0]: name for name, _, _, _ in DOMAINS if name.endswith(" gated")}
domain_of = {}
for clock in CLOCK_PADS:
    pad = [name for name in masters if name.endswith(f"u_pad_{clock}") and PAD.match(masters[name])]
    if len(pad) != 1 or output_net(pad[0]) is None:
        sys.exit(f"picture: ERROR: no pad with a core net for {clock}")
    waiting = [(output_net(pad[0]), clock)]
    while waiting:
        net, domain = waiting.pop()
        if net is None or net in domain_of:
            continue
        domain_of[net] = domain
        for inst, pin in loads[net]:
            master = masters[inst]
            if BUFFER.match(master):
                waiting.append((output_net(inst), domain))
            elif GATE.match(master) and pin == "CLK":
                waiting.append((output_net(inst), gated.get(clock, clock)))
            elif MUX.match(master) and pin.startswith("A") and clock != TEST_CLOCK:
                waiting.append((output_net(inst), domain))
left_out = sorted(clock_use - set(domain_of))
step(f"{len(domain_of)} clock nets reached from {len(CLOCK_PADS)} pads; "
     f"{len(left_out)} nets marked as clock are not{': ' + ', '.join(left_out[:5]) if left_out else ''}")

# Read the routed wires with their net names
options = db.LoadLayoutOptions()
options.warn_level = 0
config = options.lefdef_config
config.lef_files = lef_files
config.read_lef_with_def = False
config.produce_net_names = True
config.net_property_name = "net"
for kind in ("cell_outlines", "placement_blockages", "regions", "obstructions", "lef_pins", "pins",
             "via_geometry", "special_routing", "labels", "blockages"):
    setattr(config, f"produce_{kind}", False)
routed = db.Layout()
routed.read(args.def_file, options)
top = routed.top_cell()

# Copy each clock net's wires into the layer of its domain
picture = db.Layout()
picture.dbu = routed.dbu
cell = picture.create_cell("clock_tree")
layers = {name: picture.layer(10 + index, 0) for index, (name, _, _, _) in enumerate(DOMAINS)}
die_layer = picture.layer(1, 0)
sram_layer = picture.layer(2, 0)
pad_layer = picture.layer(3, 0)
nets = {name: set() for name in layers}
length = {name: 0.0 for name in layers}
names = {}
for layer in routed.layer_indexes():
    for shape in top.shapes(layer).each():
        if shape.prop_id == 0:
            continue
        if shape.prop_id not in names:
            names[shape.prop_id] = plain(str(routed.properties(shape.prop_id)[0][1]))
        domain = domain_of.get(names[shape.prop_id])
        if domain is None:
            continue
        cell.shapes(layers[domain]).insert(shape)
        nets[domain].add(names[shape.prop_id])
        box = shape.dbbox()
        length[domain] += max(box.width(), box.height())

# Draw the die, the SRAMs and the pad cells as outlines
cell.shapes(die_layer).insert(die)
macro_counts = {"SRAM": 0, "pad": 0}
for name, (x, y, orient) in places.items():
    master = masters[name]
    kind = "SRAM" if SRAM.match(master) else "pad" if PAD.match(master) else None
    if kind is None or master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell.shapes(sram_layer if kind == "SRAM" else pad_layer).insert(db.DBox(x, y, x + width, y + height))
    macro_counts[kind] += 1
step(f"{macro_counts['SRAM']} SRAMs and {macro_counts['pad']} pad cells outlined")

# Render on a black ground, wires solid and outlines hollow
view = lay.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
drawn = [(10 + index, colour, width, 0) for index, (_, colour, width, _) in enumerate(DOMAINS)]
drawn += [(2, "#b0b0b0", 2, 1), (3, "#707070", 1, 1), (1, "#ffffff", 2, 1)]
for layer_number, colour, width, pattern in drawn:
    node = lay.LayerPropertiesNode()
    node.source = f"{layer_number}/0@1"
    node.frame_color = node.fill_color = int(colour[1:], 16)
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
margin = 0.01 * die.width()
frame = die.enlarged(margin, margin)
height = round(args.width * frame.height() / frame.width())
view.save_image_with_options(args.png, args.width, height, 0, 0, 0, frame, False)
step(f"drawn {sum(len(value) for value in nets.values())} clock nets into {args.png}")

# Add the legend below the picture, one domain to an entry
legend_height = 34 * ((len(DOMAINS) + 1) // 2) + 16
command = ["convert", args.png, "-background", "black", "-gravity", "north", "-extent",
           f"{args.width}x{height + legend_height}", "-gravity", "northwest", "-font", "DejaVu-Sans",
           "-pointsize", "18"]
for index, (name, colour, _, label) in enumerate(DOMAINS):
    x = 20 + (index % 2) * args.width // 2
    y = height + 12 + 34 * (index // 2)
    command += ["-fill", colour, "-draw", f"rectangle {x},{y + 4} {x + 26},{y + 22}",
                "-fill", "white", "-annotate", f"+{x + 38}+{y}",
                f"{label}: {len(nets[name])} nets, {length[name] / 1000:.1f} mm"]
x = 20 + (len(DOMAINS) % 2) * args.width // 2
y = height + 12 + 34 * (len(DOMAINS) // 2)
command += ["-fill", "white", "-annotate", f"+{x}+{y}",
            "scan_clk takes the core_clk tree; grey: SRAMs and pads"]
command += ["-colors", str(args.colors), "-define", "png:exclude-chunks=date,time", args.out]
subprocess.run(command, check=True)
step(f"picture with legend written to {args.out} ({os.path.getsize(args.out) // 1024} kB)")
