#!/usr/bin/env python3
# Power by unit and register group

import argparse
import collections
import csv
import re
import sys

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")
PASS = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$|^sg13g2_dlygate")
INVERT = re.compile(r"^sg13g2_inv_\d+$")
CLOCK_CELL = re.compile(r"^sg13g2_(buf|inv)_\d+$")
CELL_LINE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*)$")
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "GCLK", "Z", "ZN", "A_DOUT", "B_DOUT", "p2c", "pad"}
# Pairs of AND inputs in the load multiplexers that synthesis builds
PAIRS = {"sg13g2_a22oi_1": (("A1", "A2"), ("B1", "B2"))}


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


def read_netlist(path):
    """Instances with their cells and pins, and the driver of each net."""
    cells = {}
    pins = {}
    driver = {}
    loads = collections.defaultdict(list)
    text = open(path).read()
    for statement in text.split(";"):
        statement = " ".join(statement.split())
        match = CELL_LINE.match(statement)
        if not match:
            continue
        cell, inst, rest = match.group(1), plain(match.group(2)), match.group(3)
        cells[inst] = cell
        connections = {}
        for pin, net in PIN.findall(rest + " "):
            net = plain(net)
            connections[pin] = net
            if pin in OUTPUTS or (pin == "Y"):
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
        pins[inst] = connections
    return cells, pins, driver, loads


def read_activity(path):
    """Duty of each pin, from the sign-off workload's annotation."""
    duty = {}
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(path) as handle:
        for line in handle:
            match = entry.match(line)
            if match:
                duty[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    return duty


def read_power(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["switching_w"]),
                                      float(row["leakage_w"]), float(row["total_w"]), row["cell"])
    return power


def source(net, cells, pins, driver, inverted=False, depth=0):
    """Follow buffers and inverters back to the net's first real driver."""
    while depth < 12 and net in driver:
        inst, pin = driver[net]
        cell = cells[inst]
        if not PASS.match(cell):
            break
        if INVERT.match(cell):
            inverted = not inverted
        net = pins[inst]["A"]
        depth += 1
    return net, inverted


def group_of(inst):
    name = re.sub(r"\$_\w+$", "", inst)
    name = re.sub(r"(\[\d+\])+$", "", name)
    name = re.sub(r"_reg$", "", name)
    return name


def unit_of(inst):
    parts = inst.split(".")
    if parts[0].startswith("gen_lane"):
        if len(parts) > 2 and parts[2].startswith("u_"):
            return "lane." + parts[2]
        return "lane.u_lane"
    if parts[0].startswith("u_") and len(parts) > 1:
        return parts[0]
    return "top"


def clock_branch(net, cells, pins, driver):
    """The clock gate or mux above a register, or the pad for an ungated one."""
    depth = 0
    while net in driver and depth < 40:
        inst, pin = driver[net]
        cell = cells[inst]
        if CLOCK_CELL.match(cell):
            net = pins[inst]["A"]
            depth += 1
            continue
        return re.sub(r"\.u_cell$", "", inst)
    return "pad"


def hold_select(flop, cells, pins, driver, duty):
    """Duty of the hold select of a register's load multiplexer, if it has one."""
    q = pins[flop].get("Q")
    d_net, _ = source(pins[flop]["D"], cells, pins, driver)
    if d_net not in driver:
        return None
    mux, _ = driver[d_net]
    cell = cells[mux]
    if cell in PAIRS:
        for pair in PAIRS[cell]:
            for index, pin in enumerate(pair):
                net = pins[mux].get(pin)
                if net is None:
                    continue
                origin, _ = source(net, cells, pins, driver)
                if origin == q:
                    other = pair[1 - index]
                    key = mux + "." + other
                    if key in duty:
                        return duty[key][1]
                    return None
    if cell.startswith("sg13g2_mux2"):
        for pin, held_when in (("A0", 0), ("A1", 1)):
            origin, _ = source(pins[mux].get(pin, ""), cells, pins, driver)
            if origin == q:
                key = mux + ".S"
                if key in duty:
                    return duty[key][1] if held_when else 1.0 - duty[key][1]
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--power", required=True)
    parser.add_argument("--activity", required=True)
    parser.add_argument("--clock-rate", type=float, default=137.5e6)
    parser.add_argument("--groups", required=True)
    parser.add_argument("--units", required=True)
    args = parser.parse_args()

    print("power: reading netlist", file=sys.stderr)
    cells, pins, driver, loads = read_netlist(args.netlist)
    print(f"power: {len(cells)} instances", file=sys.stderr)
    power = read_power(args.power)
    duty = read_activity(args.activity)
    print(f"power: {len(power)} instance powers, {len(duty)} activities", file=sys.stderr)

    # units, all instances
    units = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for inst, (internal, switching, leakage, total, cell) in power.items():
        if FLOP.match(cell):
            kind = 1
        elif cell.startswith("RM_") or cell.startswith("sg13g2_IOPad") or cell.startswith("sg13g2_Corner") \
                or cell.startswith("sg13g2_Filler"):
            kind = 3
        else:
            kind = 2
        unit = unit_of(inst)
        units[unit][0] += 1
        units[unit][kind] += total

    with open(args.units, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["unit", "instances", "registers_mw", "logic_and_clock_mw", "macros_and_pads_mw", "total_mw"])
        for unit, (count, flops, logic, other) in sorted(units.items(), key=lambda item: -sum(item[1][1:])):
            writer.writerow([unit, count, f"{flops * 1e3:.3f}", f"{logic * 1e3:.3f}", f"{other * 1e3:.3f}",
                             f"{(flops + logic + other) * 1e3:.3f}"])

    # register groups
    groups = {}
    for inst, cell in cells.items():
        if not FLOP.match(cell):
            continue
        group = group_of(inst)
        entry = groups.setdefault(group, {"bits": 0, "mw": 0.0, "held": 0, "hold": [], "q_rate": [],
                                          "branch": collections.Counter()})
        entry["bits"] += 1
        entry["mw"] += power.get(inst, (0, 0, 0, 0, ""))[3] * 1e3
        select = hold_select(inst, cells, pins, driver, duty)
        if select is not None:
            entry["held"] += 1
            entry["hold"].append(select)
        q_key = inst + ".Q"
        if q_key in duty:
            entry["q_rate"].append(duty[q_key][0] / 2 / args.clock_rate)
        entry["branch"][clock_branch(pins[inst]["CLK"], cells, pins, driver)] += 1

    with open(args.groups, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["group", "unit", "bits", "power_mw", "uw_per_bit", "held_bits", "enable_rate",
                         "q_change_rate", "clock_branch"])
        for group, entry in sorted(groups.items(), key=lambda item: -item[1]["mw"]):
            hold = entry["hold"]
            enable = f"{1.0 - sum(hold) / len(hold):.4f}" if hold else ""
            rates = entry["q_rate"]
            q_rate = f"{sum(rates) / len(rates):.4f}" if rates else ""
            branch = ";".join(f"{name}:{count}" for name, count in entry["branch"].most_common())
            writer.writerow([group, unit_of(group), entry["bits"], f"{entry['mw']:.3f}",
                             f"{entry['mw'] * 1e3 / entry['bits']:.2f}", entry["held"], enable, q_rate, branch])
    print(f"power: {len(groups)} register groups", file=sys.stderr)


if __name__ == "__main__":
    main()
