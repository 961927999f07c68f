#!/usr/bin/env python3
"""Components and wires of two routed DEFs compared"""

import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^NETS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = " ".join(lines)
                name = None
    return nets


def read_components(path):
    components = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r"^COMPONENTS \d+ ;", line):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(entry)
                entry = []
                fields = text.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise ValueError(f"{path}: unreadable component {text[:80]}")
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                components[fields[1]] = (fields[2], place.groups() if place else None)
    return components


def layers_of(text):
    return sorted(set(re.findall(r"\b(Metal\d|TopMetal\d)\b", text)))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--edited", required=True, help="nets that the change list edited, one a line")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    print(f"metal-wires: reading {args.before}")
    before = read_nets(args.before)
    before_cells = read_components(args.before)
    print(f"metal-wires: reading {args.after}")
    after = read_nets(args.after)
    after_cells = read_components(args.after)
    edited = set(open(args.edited).read().split())
    if not before or not after or not edited or not before_cells or not after_cells:
        print("metal-wires: FAILED: a DEF without nets or components, or an empty list of edited nets")
        return 1

    # Every component keeps its master, place and orientation
    added = sorted(set(after_cells) - set(before_cells))
    removed_cells = sorted(set(before_cells) - set(after_cells))
    common = set(before_cells) & set(after_cells)
    resized = sorted(name for name in common if before_cells[name][0] != after_cells[name][0])
    moved = sorted(name for name in common if before_cells[name][1] != after_cells[name][1])
    print(f"metal-wires: {len(before_cells)} components before, {len(after_cells)} after: {len(added)} added, "
          f"{len(removed_cells)} removed, {len(resized)} resized, {len(moved)} moved")
    cell_faults = added + removed_cells + resized + moved

    changed = sorted(name for name in after if before.get(name) != after[name])
    removed = sorted(name for name in before if name not in after)
    unexpected = [name for name in changed + removed if name not in edited]
    with open(args.report, "w") as report:
        for name in changed:
            mark = "edited" if name in edited else "NOT EDITED"
            report.write(f"{name}\t{mark}\t{','.join(layers_of(after[name]))}\n")
        for name in removed:
            report.write(f"{name}\tremoved\t\n")
    print(f"metal-wires: {len(before)} nets before, {len(after)} after, {len(changed)} changed or new, "
          f"{len(removed)} removed, {len(edited)} edited")
    for name in changed:
        print(f"metal-wires: {name}: {' '.join(layers_of(after[name])) or 'no wires'}")
    if cell_faults:
        print(f"metal-wires: FAILED: components differ: {' '.join(cell_faults[:20])}")
    if unexpected:
        print(f"metal-wires: FAILED: {len(unexpected)} nets changed that the change list did not edit: "
              f"{' '.join(unexpected[:20])}")
    if cell_faults or unexpected:
        return 1
    print("metal-wires: every component and every other net unchanged")
    return 0


if __name__ == "__main__":
    sys.exit(main())
