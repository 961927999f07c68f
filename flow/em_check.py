# Power grid electromigration

import argparse
import bisect
import csv
import math
import os
import re
import shutil
import sys
from collections import defaultdict

try:
    import odb
except ImportError:
    odb = None

CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
VOLTAGE_COLUMNS = ["Instance", "X location", "Y location", "Voltage"]
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"

# The SG13G2 Process Specification (section 2.15, Maximum Current Densities,
# and attachment A.v) gives the LEF's limits, a via's per cut, for 11 years at
# 105 C. Neither it nor the SG13G2 Layout Rules give a rule for another
# temperature, and the slow corner runs at 125 C. Scale every limit to the
# junction temperature by Black's equation (J. R. Black, "Electromigration - A
# Brief Survey and Some Recent Results", IEEE Transactions on Electron Devices,
# 1969), which keeps the lifetime:
#   J2 = J1 * exp(Ea / (n * k) * (1 / T2 - 1 / T1))
# The factor is an estimate. Ea = 0.9 eV and n = 2 are customary for the kit's
# aluminium metal (section 1, General Information). Of the energies quoted
# for aluminium alloys, 0.9 eV is near the top, and a higher energy gives the
# smaller factor (0.50 at 125 C).
LIMIT_CELSIUS = 105.0
LIMIT_LIFETIME = "11 years"
BOLTZMANN_EV = 8.617333262e-5

# Stop widening a cross-section at 100 um, which no strap or pad metal reaches:
# a rail crossed end-on would otherwise pull in its whole row.
WIDEST_UM = 100

# Metal by what it belongs to. Standard-cell pin metal is judged too. The
# solver joins all shapes of a pin at one node, so some rail current detours
# through the legs of a cell's pin, and their figure is pessimistic.
PARTS = ("grid", "pad", "macro", "cell")
NETWORK = ("grid", "pad", "macro")


def black_factor(celsius, energy, exponent):
    hot = celsius + 273.15
    rated = LIMIT_CELSIUS + 273.15
    return math.exp(energy / (exponent * BOLTZMANN_EV) * (1 / hot - 1 / rated))


class CheckError(Exception):
    pass


def say(text=""):
    print(text, flush=True)


# technology LEF limits

def lef_tokens(path):
    with open(path) as stream:
        text = stream.read()
    tokens = []
    line = 1
    last = 0
    for match in re.finditer(r'"[^"]*"|#[^\n]*|[^\s"#]+', text):
        line += text.count("\n", last, match.start())
        last = match.start()
        if not match.group().startswith("#"):
            tokens.append((match.group(), line))
    return tokens


def is_number(token):
    try:
        float(token)
    except ValueError:
        return False
    return True


def numbers_until_semicolon(tokens, index, path):
    values = []
    while index < len(tokens) and tokens[index][0] != ";":
        token, line = tokens[index]
        if not is_number(token):
            raise CheckError(f"{path} line {line}: unparsed DCCURRENTDENSITY entry '{token}'")
        values.append(float(token))
        index += 1
    if index >= len(tokens):
        raise CheckError(f"{path}: DCCURRENTDENSITY not closed by ';'")
    return values, index + 1


def parse_density(tokens, index, path, layer):
    line = tokens[index][1]
    index += 1
    if index >= len(tokens) or tokens[index][0] != "AVERAGE":
        raise CheckError(f"{path} line {line}: DCCURRENTDENSITY of {layer} is not AVERAGE")
    index += 1
    token = tokens[index][0] if index < len(tokens) else ";"
    if is_number(token):
        if index + 1 >= len(tokens) or tokens[index + 1][0] != ";":
            raise CheckError(f"{path} line {line}: unparsed DCCURRENTDENSITY of {layer}")
        return {"value": float(token), "keys": None, "line": line}, index + 2
    if token in ("WIDTH", "CUTAREA"):
        keys, index = numbers_until_semicolon(tokens, index + 1, path)
        if index >= len(tokens) or tokens[index][0] != "TABLEENTRIES":
            raise CheckError(f"{path} line {line}: {token} table of {layer} has no TABLEENTRIES")
        values, index = numbers_until_semicolon(tokens, index + 1, path)
        if not keys or len(keys) != len(values) or keys != sorted(keys):
            raise CheckError(f"{path} line {line}: {token} table of {layer} has {len(keys)} keys "
                             f"and {len(values)} entries, or keys out of order")
        return {"value": None, "keys": keys, "values": values, "by": token, "line": line}, index
    raise CheckError(f"{path} line {line}: unparsed DCCURRENTDENSITY of {layer} ('{token}')")


def read_limits(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    tokens = lef_tokens(path)
    statements = sum(1 for token, _ in tokens if token == "DCCURRENTDENSITY")
    layers = {}
    parsed = 0
    index = 0
    while index < len(tokens):
        # Take LAYER name TYPE as a layer's definition; a via's LAYER line ends at once.
        if (tokens[index][0] == "LAYER" and index + 2 < len(tokens)
                and tokens[index + 2][0] == "TYPE"):
            name = tokens[index + 1][0]
            layer = {"type": tokens[index + 3][0], "limit": None}
            index += 2
            while index < len(tokens) and not (tokens[index][0] == "END" and index + 1 < len(tokens)
                                               and tokens[index + 1][0] == name):
                if tokens[index][0] == "DCCURRENTDENSITY":
                    if layer["limit"] is not None:
                        raise CheckError(f"{path} line {tokens[index][1]}: second DCCURRENTDENSITY on {name}")
                    layer["limit"], index = parse_density(tokens, index, path, name)
                    parsed += 1
                else:
                    index += 1
            if index >= len(tokens):
                raise CheckError(f"{path}: LAYER {name} has no END")
            layers[name] = layer
        index += 1
    if parsed != statements:
        raise CheckError(f"{path}: {statements} DCCURRENTDENSITY statements, only {parsed} parsed inside layers")
    if not any(layer["limit"] for layer in layers.values()):
        raise CheckError(f"{path} gives no DCCURRENTDENSITY")
    return layers


def limit_at(limit, key):
    if limit["keys"] is None:
        return limit["value"]
    # Between table keys, the entry of the next smaller key holds; there is no interpolation.
    position = bisect.bisect_right(limit["keys"], key + 1e-9) - 1
    return limit["values"][max(position, 0)]


def describe_limit(limit, unit):
    if limit["keys"] is None:
        return f"{limit['value']:g} {unit}"
    pairs = ", ".join(f"{value:g} from {key:g}" for key, value in zip(limit["keys"], limit["values"]))
    return f"{pairs} {unit} by {limit['by'].lower()}"


# IR results

def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header is None:
            raise CheckError(f"{path} is empty")
        if [field.strip() for field in header] != CURRENT_HEADER:
            raise CheckError(f"{path}: unexpected header {','.join(header)}")
        for number, row in enumerate(reader, 2):
            if len(row) != 7:
                raise CheckError(f"{path} line {number}: {len(row)} fields, not 7: {','.join(row)}")
            try:
                values = [float(row[i]) for i in (1, 2, 4, 5, 6)]
            except ValueError:
                raise CheckError(f"{path} line {number}: unparsed: {','.join(row)}") from None
            if not all(math.isfinite(value) for value in values):
                raise CheckError(f"{path} line {number}: not finite: {','.join(row)}")
            rows.append((row[0].strip(), values[0], values[1], row[3].strip(), values[2], values[3], values[4]))
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


# The solver's log counts the resistors, one a row, so a file cut at a line end is caught too.
def resistor_count(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as stream:
        found = re.search(r"Number of resistors\s*:\s*(\d+)", stream.read())
    if not found:
        raise CheckError(f"{path} gives no number of resistors")
    return int(found.group(1))


def read_voltages(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        if reader.fieldnames is None or not set(VOLTAGE_COLUMNS) <= set(reader.fieldnames):
            raise CheckError(f"{path}: header lacks {', '.join(VOLTAGE_COLUMNS)}")
        voltages = []
        for number, row in enumerate(reader, 2):
            try:
                voltages.append((float(row["Voltage"]), row["Instance"]))
            except (TypeError, ValueError):
                raise CheckError(f"{path} line {number}: unparsed voltage") from None
    if not voltages:
        raise CheckError(f"{path} holds no pin")
    return voltages


# layout geometry

class Plane:
    """Rectangles of one layer, binned by area."""

    def __init__(self, rects, step):
        self.rects = rects
        self.step = step
        self.bins = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(rects):
            for column in range(x0 // step, x1 // step + 1):
                for row in range(y0 // step, y1 // step + 1):
                    self.bins[(column, row)].append(number)

    def numbers(self, x0, y0, x1, y1):
        found = set()
        step = self.step
        for column in range(x0 // step, x1 // step + 1):
            for row in range(y0 // step, y1 // step + 1):
                found.update(self.bins.get((column, row), ()))
        rects = self.rects
        return [number for number in found
                if rects[number][0] <= x1 and rects[number][2] >= x0
                and rects[number][1] <= y1 and rects[number][3] >= y0]

    def touching(self, x0, y0, x1, y1):
        return [self.rects[number] for number in self.numbers(x0, y0, x1, y1)]


def transformed(transform, shape):
    low = odb.Point(shape.xMin(), shape.yMin())
    high = odb.Point(shape.xMax(), shape.yMax())
    transform.apply(low)
    transform.apply(high)
    return (min(low.x(), high.x()), min(low.y(), high.y()), max(low.x(), high.x()), max(low.y(), high.y()))


def bbox(rects):
    return (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


class Layout:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"layout {path} is missing")
        db = odb.read_db(odb.dbDatabase.create(), path)
        if db is None or db.getChip() is None or db.getChip().getBlock() is None:
            raise CheckError(f"layout {path} could not be read")
        self.block = db.getChip().getBlock()
        self.tech = db.getTech()
        self.units = self.block.getDbUnitsPerMicron()
        self.nets = {}

    def layer(self, name):
        layer = self.tech.findLayer(name)
        if layer is None:
            raise CheckError(f"layer {name} is not in the layout's technology")
        return layer

    def net(self, name):
        if name not in self.nets:
            self.nets[name] = self.read_net(name)
        return self.nets[name]

    def read_net(self, name):
        net = self.block.findNet(name)
        if net is None:
            raise CheckError(f"the layout has no net {name}")
        metal = {part: defaultdict(list) for part in PARTS}
        cuts, ring = defaultdict(list), []

        # special wires and their vias
        for wire in net.getSWires():
            for box in wire.getWires():
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    x, y = box.getViaXY()
                    holes = defaultdict(list)
                    for shape in via.getBoxes():
                        rect = (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax())
                        kind = shape.getTechLayer().getType()
                        if kind == "CUT":
                            holes[shape.getTechLayer().getName()].append(rect)
                        elif kind == "ROUTING":
                            metal["grid"][shape.getTechLayer().getName()].append(rect)
                    for layer, rects in holes.items():
                        area = min((r[2] - r[0]) * (r[3] - r[1]) for r in rects) / self.units ** 2
                        cuts[layer].append((bbox(rects), len(rects), area))
                else:
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    metal["grid"][box.getTechLayer().getName()].append(rect)
                    if box.getWireShapeType() == "RING":
                        ring.append(rect)

        # pin shapes of cells, macros and pads, and the pads' bond pads
        pads, bonds = [], []
        for iterm in net.getITerms():
            inst = iterm.getInst()
            if not inst.isPlaced():
                continue
            kind = inst.getMaster().getType()
            part = "cell"
            if kind.startswith("PAD") or kind == "COVER":
                part = "pad"
            elif kind.startswith("BLOCK"):
                part = "macro"
            transform = inst.getTransform()
            for pin in iterm.getMTerm().getMPins():
                for shape in pin.getGeometry():
                    if not shape.isVia() and shape.getTechLayer().getType() == "ROUTING":
                        metal[part][shape.getTechLayer().getName()].append(transformed(transform, shape))
            box = inst.getBBox()
            outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
            if kind in ("PAD_POWER", "PAD_GROUND"):
                pads.append((inst.getName(), outline))
            elif kind == "COVER":
                bonds.append(outline)
        for term in net.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    rect = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    metal["pad"][box.getTechLayer().getName()].append(rect)

        step = 20 * self.units
        layers = set().union(*(metal[part] for part in PARTS))
        return {
            "ground": net.getSigType() == "GROUND",
            "widths": {},
            "metal": {layer: Plane([rect for part in PARTS for rect in metal[part].get(layer, [])], step)
                      for layer in layers},
            "parts": {part: {layer: Plane(rects, step) for layer, rects in metal[part].items()} for part in PARTS},
            "vias": {layer: (Plane([via[0] for via in entries], step), entries) for layer, entries in cuts.items()},
            "ring": ring,
            "pads": [(pad, outline) for pad, outline in pads if any(touches(outline, bond) for bond in bonds)],
        }


def span_at(plane, along, position, level, cap):
    across = 1 - along
    low = high = level
    found = False
    while high - low < cap:
        box = [0, 0, 0, 0]
        box[along] = box[along + 2] = position
        box[across], box[across + 2] = low, high
        rects = plane.touching(*box)
        if not rects:
            return None
        wider_low = max(min(low, min(r[across] for r in rects)), level - cap)
        wider_high = min(max(high, max(r[across + 2] for r in rects)), level + cap)
        if found and (wider_low, wider_high) == (low, high):
            break
        low, high, found = wider_low, wider_high, True
    return low, high


def joined_width(spans, level):
    run_low = run_high = None
    for low, high in sorted(spans):
        if run_high is not None and low <= run_high:
            run_high = max(run_high, high)
            continue
        if run_low is not None and run_low <= level <= run_high:
            return run_high - run_low
        run_low, run_high = low, high
    if run_low is not None and run_low <= level <= run_high:
        return run_high - run_low
    return None


def cross_section(plane, start, end, cap):
    """Narrowest width of the metal that carries the segment from start to end, or None off the metal."""
    along = 0 if abs(end[0] - start[0]) >= abs(end[1] - start[1]) else 1
    across = 1 - along
    if start[along] > end[along]:
        start, end = end, start
    low, high = start[along], end[along]

    def level(position):
        if high == low:
            return start[across]
        return round(start[across] + (end[across] - start[across]) * (position - low) / (high - low))

    middle = (low + high) // 2
    first = span_at(plane, along, middle, level(middle), cap)
    if first is None:
        return None

    # Sample where a rectangle in the band of the first span begins or ends. A
    # span that leaves the band is wider than the first and cannot be the narrowest.
    box = [0, 0, 0, 0]
    box[along], box[along + 2] = low, high
    box[across] = min(start[across], end[across], first[0])
    box[across + 2] = max(start[across], end[across], first[1])
    rects = plane.touching(*box)
    samples = {low + 1, high - 1} if high - low > 2 else set()
    for rect in rects:
        for edge in (rect[along], rect[along + 2]):
            if low < edge < high:
                samples.update((edge - 1, edge + 1))
    narrowest = first[1] - first[0]
    for position in samples:
        spans = [(r[across], r[across + 2]) for r in rects if r[along] <= position <= r[along + 2]]
        width = joined_width(spans, level(position))
        if width is None:
            return None
        narrowest = min(narrowest, width)
    return narrowest


# the check

def check_net(name, ir_dir, layout, limits, derate):
    rows = read_currents(os.path.join(ir_dir, f"{name}.current.csv"))
    resistors = resistor_count(os.path.join(ir_dir, f"{name}.log"))
    if len(rows) != resistors:
        raise CheckError(f"{name}.current.csv holds {len(rows)} rows, and its log counts {resistors} resistors")
    voltages = read_voltages(os.path.join(ir_dir, f"{name}.voltage.csv"))
    geometry = layout.net(name)
    units = layout.units
    items = []

    # wires at the narrowest width of their metal
    vias = defaultdict(list)
    for layer0, x0, y0, layer1, x1, y1, current in rows:
        start = (round(x0 * units), round(y0 * units))
        end = (round(x1 * units), round(y1 * units))
        if layer0 != layer1:
            lower, upper = sorted((layout.layer(layer0), layout.layer(layer1)), key=lambda l: l.getRoutingLevel())
            cut = lower.getUpperLayer()
            if cut is None or cut.getUpperLayer() is None or cut.getUpperLayer().getName() != upper.getName():
                raise CheckError(f"{name}: a via row joins {layer0} and {layer1}, which are not adjacent")
            # The solver may merge a via's two nodes into different neighbours, so a row can have two places.
            vias[cut.getName()].append(((start, end) if start != end else (start,), current))
            continue
        key = (layer0, start, end)
        if key not in geometry["widths"]:
            plane = geometry["metal"].get(layer0)
            geometry["widths"][key] = cross_section(plane, start, end, WIDEST_UM * units) if plane else None
        width = geometry["widths"][key]
        if not width:
            raise CheckError(f"{name}: the segment on {layer0} from ({x0}, {y0}) to ({x1}, {y1}) lies on no "
                             f"metal of the layout; it is not the layout that the IR run read")
        # call a segment with an end on cell metal alone a pin leg
        ends = [[part for part in PARTS if layer0 in geometry["parts"][part]
                 and geometry["parts"][part][layer0].numbers(*point, *point)] for point in (start, end)]
        part = "cell"
        if all(set(found) & set(NETWORK) for found in ends):
            part = next(part for part in PARTS if part in ends[0] or part in ends[1])
        items.append({"net": name, "layer": layer0, "kind": "wire", "start": start, "end": end,
                      "current": abs(current), "size": width / units, "part": part})

    # Vias: the rows of one via array are summed and shared by its cuts. The
    # solver merges an array's cut nodes with their neighbours, so its rows tell
    # neither which cuts they pass nor the spread of current over the array.
    for cut, entries in vias.items():
        plane, arrays = geometry["vias"].get(cut, (None, []))
        totals = defaultdict(float)
        for places, current in entries:
            best = None
            for reach in (units, 5 * units):
                for x, y in places:
                    for number in plane.numbers(x - reach, y - reach, x + reach, y + reach) if plane else ():
                        x0, y0, x1, y1 = arrays[number][0]
                        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
                        if best is None or distance < best[0]:
                            best = (distance, number)
                if best:
                    break
            if best is None:
                x, y = places[0]
                raise CheckError(f"{name}: no {cut} via of the layout lies at the via row at "
                                 f"({x / units}, {y / units})")
            totals[best[1]] += abs(current)
        for number, current in totals.items():
            box, count, area = arrays[number]
            middle = ((box[0] + box[2]) // 2, (box[1] + box[3]) // 2)
            items.append({"net": name, "layer": cut, "kind": "via", "start": middle, "end": middle,
                          "current": current, "size": count, "area": area, "part": "grid"})

    # densities and limits
    for item in items:
        layer = limits.get(item["layer"])
        if layer is None or layer["limit"] is None:
            raise CheckError(f"{name}: {item['layer']} carries current but the technology LEF gives it no limit")
        key = item["size"] if item["kind"] == "wire" else item["area"]
        item["limit"] = limit_at(layer["limit"], key) * derate
        item["density"] = 1e3 * item["current"] / item["size"]
        item["use"] = item["density"] / item["limit"]

    worst = max(voltages) if geometry["ground"] else min(voltages)
    say(f"em: {name}: {len(rows)} rows, {sum(1 for i in items if i['kind'] == 'wire')} segments, "
        f"{sum(1 for i in items if i['kind'] == 'via')} via arrays, {len(voltages)} pins "
        f"(worst {worst[0]:.4f} V at {worst[1]})")
    return items, geometry


# strip from each supply pad inward across the core ring
def pad_corridors(name, geometry):
    if not geometry["ring"]:
        raise CheckError(f"{name} has no core ring in the layout")
    if not geometry["pads"]:
        raise CheckError(f"{name} has no supply pad beside a bond pad in the layout")
    ring = bbox(geometry["ring"])
    width = min(min(r[2] - r[0], r[3] - r[1]) for r in geometry["ring"])
    corridors = []
    for pad, (x0, y0, x1, y1) in geometry["pads"]:
        if x1 <= ring[0]:
            strip = (x0, y0, ring[0] + width, y1)
        elif x0 >= ring[2]:
            strip = (ring[2] - width, y0, x1, y1)
        elif y1 <= ring[1]:
            strip = (x0, y0, x1, ring[1] + width)
        elif y0 >= ring[3]:
            strip = (x0, ring[3] - width, x1, y1)
        else:
            raise CheckError(f"supply pad {pad} lies inside the core ring of {name}")
        corridors.append((pad, strip))
    return ring, corridors


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def where(item, units):
    (x0, y0), (x1, y1) = item["start"], item["end"]
    if item["kind"] == "via" and (x0, y0) == (x1, y1):
        return f"({x0 / units:.2f}, {y0 / units:.2f})"
    return f"({x0 / units:.2f}, {y0 / units:.2f})-({x1 / units:.2f}, {y1 / units:.2f})"


def size_text(item):
    return f"{item['size']:.2f} um" if item["kind"] == "wire" else f"{item['size']} cuts"


def unit_of(item):
    return "mA/um" if item["kind"] == "wire" else "mA/cut"


def run(options, layout=None):
    limits = read_limits(options.lef)
    say(f"em: limits of {options.lef}, given for {LIMIT_CELSIUS:g} C and {LIMIT_LIFETIME}")
    say(f"em: junction {options.temperature:g} C: every limit times {options.derate:.3f}, by Black's equation with "
        f"Ea {options.activation_energy:g} eV and n {options.current_exponent:g} (an estimate; the kit gives "
        f"no derating)")
    for name, layer in limits.items():
        if layer["limit"]:
            unit = "mA/um" if layer["type"] == "ROUTING" else "mA/cut"
            say(f"em:   {name:<10} {describe_limit(layer['limit'], unit)}")
    for name in options.nets:
        for kind in ("current", "voltage"):
            if not os.path.isfile(os.path.join(options.ir, f"{name}.{kind}.csv")):
                raise CheckError(f"{os.path.join(options.ir, name)}.{kind}.csv is missing; "
                                 f"run the sign-off ir check first")
    if layout is None:
        say(f"em: reading {options.layout}")
        layout = Layout(options.layout)
    units = layout.units

    results = []
    for name in options.nets:
        items, geometry = check_net(name, options.ir, layout, limits, options.derate)
        results.append((name, items, pad_corridors(name, geometry)))

    # worst items by net and layer
    order = {layer: number for number, layer in enumerate(limits)}
    over_total = 0
    say()
    say(f"{'net':<5} {'layer':<10} {'items':>7} {'worst':>9} {'limit':>7} {'use':>6} {'over':>6}")
    for name, items, _ in results:
        by_layer = defaultdict(list)
        for item in items:
            by_layer[item["layer"]].append(item)
        for layer in sorted(by_layer, key=lambda l: order.get(l, len(order))):
            group = sorted(by_layer[layer], key=lambda i: i["use"], reverse=True)
            over = sum(1 for item in group if item["use"] > 1)
            over_total += over
            top = group[0]
            say(f"{name:<5} {layer:<10} {len(group):>7} {top['density']:>9.3f} {top['limit']:>7.3g} "
                f"{100 * top['use']:>5.0f}% {over:>6}   {unit_of(top)}")
            for item in group[:options.worst]:
                say(f"        {100 * item['use']:5.1f}%  {1e3 * item['current']:8.3f} mA over {size_text(item):<10} "
                    f"at {where(item, units)} ({item['part']})")

    # worst items by net and part
    say()
    say(f"{'net':<5} {'part':<6} {'items':>7} {'use':>6} {'over':>6}  worst at")
    for name, items, _ in results:
        for part in PARTS:
            group = [item for item in items if item["part"] == part]
            if not group:
                continue
            top = max(group, key=lambda i: i["use"])
            say(f"{name:<5} {part:<6} {len(group):>7} {100 * top['use']:>5.0f}% "
                f"{sum(1 for item in group if item['use'] > 1):>6}  {top['layer']} {where(top, units)}")

    # pad connections
    pad_rows = []
    for name, items, (ring, corridors) in results:
        for pad, strip in corridors:
            group = [item for item in items if inside(item["start"], strip) or inside(item["end"], strip)]
            if not group:
                raise CheckError(f"{name}: no segment of the IR results lies between pad {pad} and the core ring")
            pad_rows.append((name, pad, group))
        outside = [item for item in items if not (inside(item["start"], ring) and inside(item["end"], ring))]
        if outside:
            pad_rows.append((name, "pad ring and straps", outside))

    say()
    say("pad connections, from each supply pad across the core ring")
    say(f"{'net':<5} {'pad':<28} {'items':>6} {'layer':<10} {'worst':>9} {'limit':>7} {'use':>6} {'over':>5}  "
        f"current, size, place")
    for name, pad, group in pad_rows:
        top = max(group, key=lambda i: i["use"])
        over = sum(1 for item in group if item["use"] > 1)
        say(f"{name:<5} {pad:<28} {len(group):>6} {top['layer']:<10} {top['density']:>9.3f} {top['limit']:>7.3g} "
            f"{100 * top['use']:>5.0f}% {over:>5}  {1e3 * top['current']:.3f} mA, {size_text(top)}, "
            f"{where(top, units)}")
    judged = [item for _, items, _ in results for item in items]
    return (1 if over_total else 0), over_total, judged


# bad inputs, each of which the check must fail

def write_scaled(source, target, factor):
    with open(source, newline="") as stream, open(target, "w", newline="") as out:
        reader, writer = csv.reader(stream), csv.writer(out, lineterminator="\n")
        writer.writerow(next(reader))
        for row in reader:
            writer.writerow(row[:6] + [f"{float(row[6]) * factor:.3e}"])


def link_folder(source, target, keep=()):
    os.makedirs(target, exist_ok=True)
    for entry in os.listdir(source):
        path = os.path.join(target, entry)
        if entry in keep or os.path.lexists(path):
            continue
        os.symlink(os.path.abspath(os.path.join(source, entry)), path)


def self_test(options):
    work = os.path.abspath(options.test)
    # start from empty case folders, so that no file of an earlier run is read
    for case_dir in ("scaled", "derated", "garbled", "shortened", "empty", "missing"):
        shutil.rmtree(os.path.join(work, case_dir), ignore_errors=True)
    os.makedirs(work, exist_ok=True)
    say(f"em test: reading {options.layout}")
    layout = Layout(options.layout)
    say("em test: the real inputs")
    status, _, items = run(options, layout)
    say(f"em test: the real inputs give exit status {status}")
    top = max(items, key=lambda i: i["use"])
    name = top["net"]

    # scale every current so that the worst item reaches twice its limit
    factor = 2.0 / top["use"]
    scaled = os.path.join(work, "scaled")
    os.makedirs(scaled, exist_ok=True)
    for net in options.nets:
        write_scaled(os.path.join(options.ir, f"{net}.current.csv"), os.path.join(scaled, f"{net}.current.csv"), factor)
    link_folder(options.ir, scaled)

    # Scale the currents half way between the worst item's derated and rated
    # limits, so that they pass at 105 C and fail at the junction temperature.
    if options.derate > 0.99:
        raise CheckError(f"the derating case needs a junction above {LIMIT_CELSIUS:g} C")
    middle = (1 + 1 / options.derate) / 2 / top["use"]
    derated = os.path.join(work, "derated")
    os.makedirs(derated, exist_ok=True)
    for net in options.nets:
        write_scaled(os.path.join(options.ir, f"{net}.current.csv"), os.path.join(derated, f"{net}.current.csv"), middle)
    link_folder(options.ir, derated)

    # garble a row, keep the header alone, leave out a voltage file
    with open(os.path.join(options.ir, f"{name}.current.csv")) as stream:
        lines = stream.readlines()
    garbled = os.path.join(work, "garbled")
    os.makedirs(garbled, exist_ok=True)
    with open(os.path.join(garbled, f"{name}.current.csv"), "w") as out:
        out.writelines(lines[:3] + ["Metal1,12.0,x.5,Metal1,14.0,3.5,1e-3\n"] + lines[3:])
    link_folder(options.ir, garbled)
    shortened = os.path.join(work, "shortened")
    os.makedirs(shortened, exist_ok=True)
    with open(os.path.join(shortened, f"{name}.current.csv"), "w") as out:
        out.writelines(lines[:len(lines) // 2])
    link_folder(options.ir, shortened)
    empty = os.path.join(work, "empty")
    os.makedirs(empty, exist_ok=True)
    with open(os.path.join(empty, f"{name}.current.csv"), "w") as out:
        out.write(lines[0])
    link_folder(options.ir, empty)
    missing = os.path.join(work, "missing")
    link_folder(options.ir, missing, keep={f"{name}.voltage.csv"})

    # lower the worst layer's limit by a width table, or remove it
    with open(options.lef) as stream:
        text = stream.read()
    found = re.search(rf"LAYER {top['layer']}\s.*?(DCCURRENTDENSITY[^;]*;).*?END {top['layer']}\b", text, re.S)
    if top["kind"] == "wire":
        table = (f"DCCURRENTDENSITY AVERAGE WIDTH 0 {top['size'] / 2:g} ; "
                 f"TABLEENTRIES 100 {top['density'] / 2:.6g} ;")
    else:
        table = f"DCCURRENTDENSITY AVERAGE CUTAREA 0 ; TABLEENTRIES {top['density'] / 2:.6g} ;"
    lowered = os.path.join(work, "lowered.lef")
    with open(lowered, "w") as out:
        out.write(text[:found.start(1)] + table + text[found.end(1):])
    unlimited = os.path.join(work, "unlimited.lef")
    with open(unlimited, "w") as out:
        out.write(text[:found.start(1)] + text[found.end(1):])

    rated = {"derate": 1.0, "temperature": LIMIT_CELSIUS}
    cases = [
        (f"currents scaled by {factor:.3g}", scaled, options.lef, 1, {}),
        (f"currents scaled by {middle:.3g}, limits at {LIMIT_CELSIUS:g} C (control)", derated, options.lef, 0, rated),
        (f"currents scaled by {middle:.3g}, limits at {options.temperature:g} C", derated, options.lef, 1, {}),
        (f"{top['layer']} limit lowered by a width table", options.ir, lowered, 1, {}),
        (f"{top['layer']} limit removed", options.ir, unlimited, 2, {}),
        (f"{name}.current.csv with a garbled row", garbled, options.lef, 2, {}),
        (f"{name}.current.csv cut at a line end", shortened, options.lef, 2, {}),
        (f"{name}.current.csv with its header alone", empty, options.lef, 2, {}),
        (f"{name}.voltage.csv missing", missing, options.lef, 2, {}),
    ]
    wrong = 0
    for title, ir_dir, lef, expected, settings in cases:
        say()
        say(f"em test: {title}")
        case = argparse.Namespace(**{**vars(options), "ir": ir_dir, "lef": lef, **settings})
        try:
            status, over, _ = run(case, layout)
            outcome = f"exit {status}, {over} items over their limit"
        except CheckError as error:
            status, outcome = 2, f"exit 2, {error}"
        wrong += status != expected
        verdict = "as it must" if status == expected else f"WRONG, exit {expected} expected"
        say(f"em test: {title}: {outcome}: {verdict}")
    say()
    say(f"em test: {len(cases) - wrong} of {len(cases)} cases ended as they must")
    return 1 if wrong else 0


def main():
    build = os.environ.get("BUILD", "build")
    parser = argparse.ArgumentParser(prog="em_check.py", description="DC electromigration of the supply nets")
    parser.add_argument("--ir", default=os.path.join(build, "signoff", "ddc_chip", "ir"),
                        help="folder of NET.current.csv and NET.voltage.csv")
    parser.add_argument("--layout", help="database that the IR run read (default IR/../layout/final.odb)")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), KIT_LEF),
                        help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--worst", type=int, default=3, help="items listed per net and layer")
    parser.add_argument("--temperature", type=float, default=125.0, help="junction temperature in C")
    parser.add_argument("--activation-energy", type=float, default=0.9, help="Ea of Black's equation in eV")
    parser.add_argument("--current-exponent", type=float, default=2.0, help="n of Black's equation")
    parser.add_argument("--test", metavar="FOLDER", help="write bad inputs to FOLDER and see that each fails")
    options = parser.parse_args()
    if options.layout is None:
        options.layout = os.path.join(options.ir, os.pardir, "layout", "final.odb")
    if odb is None:
        say("EM ERROR: no odb module; run this script with openroad -python")
        return 2
    if not (options.activation_energy > 0 and options.current_exponent > 0 and options.temperature > -273.15):
        say("EM ERROR: the activation energy and current exponent must be positive, the temperature above 0 K")
        return 2
    options.derate = black_factor(options.temperature, options.activation_energy, options.current_exponent)

    try:
        if options.test:
            return self_test(options)
        status, over, _ = run(options)
    except CheckError as error:
        say(f"EM ERROR: {error}")
        return 2
    say()
    say("EM PASS: every segment and via is within its limit" if status == 0
        else f"EM FAIL: {over} segments or vias over their limit")
    return status


if __name__ == "__main__":
    sys.exit(main())
