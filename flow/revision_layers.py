#!/usr/bin/env python3
"""Layers of the revision bits' nets before and after a trial change"""

import argparse
import re
import sys

from metal_wires import read_nets


def read_vias(path):
    vias = {}
    inside = False
    name = None
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = bool(re.match(r"^VIAS \d+ ;", line))
                continue
            if line.startswith("END VIAS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            found = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            if name and found:
                vias[name] = found.group(2)
    return vias


def layers_of(text, vias):
    routing = text.split("+ ROUTED", 1)
    if len(routing) < 2:
        return set()
    layers = set(re.findall(r"\b(Metal\d|TopMetal\d)\b", routing[1]))
    for token in routing[1].split():
        if token in vias:
            layers.add(vias[token])
        else:
            cut = re.match(r"^[Vv]ia(\d)_", token)
            if cut:
                layers.add(f"Via{cut.group(1)}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--allowed", nargs="+", default=["Metal1", "Via1", "Metal2"])
    args = parser.parse_args()

    before_nets = read_nets(args.before)
    after_nets = read_nets(args.after)
    before_vias = read_vias(args.before)
    after_vias = read_vias(args.after)
    allowed = set(args.allowed)
    faults = 0
    bits = 0
    with open(args.nets) as handle:
        for line in handle:
            bit, old, new = line.split()
            bits += 1
            old_name = old if old in before_nets else "\\" + old
            used = layers_of(before_nets.get(old, before_nets.get(old_name, "")), before_vias)
            changed = layers_of(after_nets.get(new, ""), after_vias)
            for label, layers in (("in use", used), ("changed", changed)):
                if not layers:
                    print(f"revision trial: bit {bit} {label}: no wires found")
                    faults += 1
                    continue
                extra = sorted(layers - allowed)
                verdict = "ok" if not extra else "uses " + " ".join(extra)
                faults += bool(extra)
                print(f"revision trial: bit {bit} {label}: {' '.join(sorted(layers))}, {verdict}")
    if bits != 8:
        print(f"revision trial: FAIL, {bits} bits listed, 8 expected")
        return 1
    if faults:
        print(f"revision trial: FAIL, {faults} of 16 nets outside {' '.join(sorted(allowed))}")
        return 1
    print(f"revision trial: PASS, every bit on {' '.join(sorted(allowed))} before and after the change")
    return 0


if __name__ == "__main__":
    sys.exit(main())
