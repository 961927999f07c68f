#!/usr/bin/env python3
# Island sites for the spare cells

import argparse
import collections
import re
import sys

import numpy


def read_lef(paths):
    """Size and class of every macro in the LEF files."""
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            if size:
                macros[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    return macros


def read_def(path, macros):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = collections.defaultdict(list)
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x, y, count, step = (int(value) for value in match.groups())
        rows[y].append((x, x + count * step))
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS", start)
    cells = []
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", text[start:end], re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        if not place or master not in macros:
            continue
        width, height, kind = macros[master]
        x, y = int(place.group(1)), int(place.group(2))
        cells.append((name.replace("\\", ""), master, x, y, round(width * units), round(height * units), kind))
    return units, rows, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--units", nargs="+", required=True, help="NAME=PREFIX[,PREFIX]")
    parser.add_argument("--cover", type=float, required=True, help="radius that an island's centre covers, um")
    parser.add_argument("--room", type=float, required=True, help="free row length an island needs near its centre, um")
    parser.add_argument("--window", type=float, required=True, help="half width of the window that room is counted in, um")
    parser.add_argument("--room-least", type=float, required=True,
                        help="free row length that a site takes only where no roomier one reaches, um")
    parser.add_argument("--piece", type=float, required=True, help="shortest free piece that counts as room, um")
    parser.add_argument("--unit-radius", type=float, required=True)
    parser.add_argument("--unit-cells", type=int, required=True)
    parser.add_argument("--unit-islands", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    macros = read_lef(args.lef)
    units, rows, cells = read_def(args.def_file, macros)
    print(f"sites: {len(cells)} placed instances, {sum(len(spans) for spans in rows.values())} row segments")

    # Standard cells to cover, and free row length by row (filler is free)
    standard = []
    taken = collections.defaultdict(list)
    for name, master, x, y, width, height, kind in cells:
        if kind != "CORE":
            continue
        if not master.startswith("sg13g2_fill"):
            standard.append((name, x + width / 2, y + height / 2))
            taken[y].append((x, x + width))
    free = []
    for y, spans in rows.items():
        occupied = sorted(taken[y])
        for start, end in spans:
            cursor = start
            for left, right in occupied:
                if right <= cursor or left >= end:
                    continue
                if left > cursor:
                    free.append((cursor, left, y))
                cursor = max(cursor, right)
            if cursor < end:
                free.append((cursor, end, y))
    row_height = round(3.78 * units)
    print(f"sites: {len(standard)} standard cells, {len(free)} free spans")

    # Candidate centres on a 10 um lattice of row middles with room nearby
    free_array = numpy.array(free, dtype=float)
    step = 10 * units
    candidates = []
    window = args.window * units
    for y in sorted(rows):
        middle = y + row_height / 2
        near = free_array[numpy.abs(free_array[:, 2] + row_height / 2 - middle) <= 2.5 * row_height]
        for start, end in rows[y]:
            xs = numpy.arange(start + step / 2, end, step)
            left = numpy.maximum(near[None, :, 0], xs[:, None] - window)
            right = numpy.minimum(near[None, :, 1], xs[:, None] + window)
            length = numpy.clip(right - left, 0, None)
            room = numpy.where(length >= args.piece * units, length, 0).sum(axis=1)
            keep = room >= args.room_least * units
            candidates.extend((x, middle, full) for x, full in zip(xs[keep], room[keep] >= args.room * units))
    candidates = numpy.array(candidates)
    roomy = candidates[:, 2] > 0
    candidates = candidates[:, :2]
    print(f"sites: {len(candidates)} candidate centres with {args.room_least} um of free row within {args.window} um "
          f"and two rows, {int(roomy.sum())} with {args.room} um")

    # Cells binned to 5 um, weighted by count
    points = numpy.array([(x, y) for _, x, y in standard])
    bins = collections.Counter((int(x // (5 * units)), int(y // (5 * units))) for x, y in points)
    bin_points = numpy.array([((bx + 0.5) * 5 * units, (by + 0.5) * 5 * units) for bx, by in bins])
    weights = numpy.array(list(bins.values()), dtype=float)
    cover = args.cover * units
    covered = numpy.zeros(len(bin_points), dtype=bool)

    def reach(centre):
        return numpy.abs(bin_points[:, 0] - centre[0]) + numpy.abs(bin_points[:, 1] - centre[1]) <= cover

    chosen = []
    backups = []
    unit_lines = []

    # Islands among each unit's cells first, with two spare sites each in
    # case the placed gates stray too far from one
    for item in args.units:
        unit, prefixes = item.split("=")
        prefixes = prefixes.split(",")
        unit_points = numpy.array([(x, y) for name, x, y in standard if any(name.startswith(p) for p in prefixes)])
        if len(unit_points) == 0:
            raise SystemExit(f"sites: no cells of unit {unit}")
        # Count the unit's cells in a radius 10 um short of the rule's, since
        # the centre of the placed gates strays from the site
        radius = args.unit_radius * units
        distance = (numpy.abs(candidates[:, None, 0] - unit_points[None, :, 0])
                    + numpy.abs(candidates[:, None, 1] - unit_points[None, :, 1]))
        near_count = (distance <= radius - 10 * units).sum(axis=1) * roomy
        order = numpy.argsort(-near_count, kind="stable")
        picked = []
        for index in order:
            if near_count[index] < args.unit_cells:
                break
            centre = candidates[index]
            if all(abs(centre[0] - other[0]) + abs(centre[1] - other[1]) > 4 * radius for other in picked):
                picked.append(centre)
            if len(picked) == args.unit_islands + 2:
                break
        if len(picked) < args.unit_islands:
            raise SystemExit(f"sites: only {len(picked)} sites among the cells of {unit}")
        unit_lines.append(f"unit {unit} {','.join(prefixes)}")
        for rank, centre in enumerate(picked):
            if rank < args.unit_islands:
                chosen.append((f"unit:{unit}", centre))
                covered |= reach(centre)
            else:
                backups.append((f"backup:{unit}", centre))
        print(f"sites: {unit}: {len(picked)} islands among {len(unit_points)} cells")

    # Then the fewest islands that cover every cell, greedily
    while not covered.all():
        gain = numpy.zeros(len(candidates))
        open_points = bin_points[~covered]
        open_weights = weights[~covered]
        for start in range(0, len(candidates), 512):
            block = candidates[start:start + 512]
            distance = (numpy.abs(block[:, None, 0] - open_points[None, :, 0])
                        + numpy.abs(block[:, None, 1] - open_points[None, :, 1]))
            gain[start:start + 512] = ((distance <= cover) * open_weights[None, :]).sum(axis=1)
        best = int(numpy.argmax(numpy.where(roomy, gain, 0)))
        if gain[best] == 0 or not roomy[best]:
            best = int(numpy.argmax(gain))
        if gain[best] == 0:
            raise SystemExit(f"sites: {int(open_weights.sum())} cells beyond every candidate's reach")
        chosen.append(("cover", candidates[best]))
        covered |= reach(candidates[best])
        print(f"sites: island {len(chosen)} covers {int(gain[best])} more cells, {int(weights[~covered].sum())} left")
    # Drop the cover islands that others make redundant, latest first
    counts = sum(reach(centre).astype(int) for _, centre in chosen)
    for index in range(len(chosen) - 1, -1, -1):
        reason, centre = chosen[index]
        if not reason.startswith("cover"):
            continue
        mask = reach(centre)
        if (counts[mask] >= 2).all():
            counts -= mask.astype(int)
            del chosen[index]
    print(f"sites: {len(chosen)} islands cover {len(standard)} cells within {args.cover} um of a centre")

    with open(args.out, "w") as handle:
        handle.write("# Generated by flow/spare_sites.py: units, island centres in um\n")
        for line in unit_lines:
            handle.write(line + "\n")
        for reason, (x, y) in chosen + backups:
            handle.write(f"{x / units:.2f} {y / units:.2f} {reason}\n")


if __name__ == "__main__":
    sys.exit(main())
