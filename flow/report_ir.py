# Static IR drop report

import argparse
import csv
import math
import os
import re
import struct
import sys
import tomllib
import zlib

import numpy

LOG_FIELDS = {
    "supply": r"Supply voltage\s*:\s*(\S+) V",
    "worst": r"Worstcase IR drop\s*:\s*(\S+) V",
    "average": r"Average IR drop\s*:\s*(\S+) V",
}
PIXEL_UM = 8.0
ZOOM = 2


class ReportError(Exception):
    pass


def say(text):
    print(f"ir report: {text}", flush=True)


def read_log(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    with open(path) as stream:
        text = stream.read()
    values = {}
    for key, pattern in LOG_FIELDS.items():
        found = re.search(pattern, text)
        if not found:
            raise ReportError(f"{path} gives no {key} figure")
        values[key] = float(found.group(1))
    return values


def read_voltages(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    names, points, volts = [], [], []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream)
        needed = {"Instance", "X location", "Y location", "Voltage"}
        if reader.fieldnames is None or not needed <= set(reader.fieldnames):
            raise ReportError(f"{path}: header lacks {', '.join(sorted(needed))}")
        for number, row in enumerate(reader, 2):
            try:
                x, y, volt = float(row["X location"]), float(row["Y location"]), float(row["Voltage"])
            except (TypeError, ValueError):
                raise ReportError(f"{path} line {number}: unparsed row") from None
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise ReportError(f"{path} line {number}: not finite")
            names.append(row["Instance"])
            points.append((x, y))
            volts.append(volt)
    if not volts:
        raise ReportError(f"{path} holds no pin")
    return names, numpy.array(points), numpy.array(volts)


def read_die(path):
    if not os.path.isfile(path):
        raise ReportError(f"{path} is missing")
    units = None
    with open(path) as stream:
        for line in stream:
            found = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if found:
                if units is None:
                    raise ReportError(f"{path}: DIEAREA comes before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in found.groups())
                if (x0, y0) != (0, 0):
                    raise ReportError(f"{path}: the die does not start at the origin")
                return x1, y1
            if line.startswith(("COMPONENTS", "NETS")):
                break
    raise ReportError(f"{path} gives no DIEAREA rectangle")


# colour ramp from blue (no drop) through green and yellow to red (worst)
def ramp(fraction):
    stops = numpy.array([(40, 60, 200), (40, 180, 80), (240, 220, 40), (220, 30, 30)], dtype=float)
    position = numpy.clip(fraction, 0, 1) * (len(stops) - 1)
    low = numpy.minimum(position.astype(int), len(stops) - 2)
    weight = (position - low)[..., None]
    return ((1 - weight) * stops[low] + weight * stops[low + 1]).astype(numpy.uint8)


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def drop_map(path, points, drops, scale, die):
    width = int(math.ceil(die[0] / PIXEL_UM))
    height = int(math.ceil(die[1] / PIXEL_UM))
    worst = numpy.full((height, width), -1.0)
    columns = numpy.clip((points[:, 0] / PIXEL_UM).astype(int), 0, width - 1)
    rows = numpy.clip(((die[1] - points[:, 1]) / PIXEL_UM).astype(int), 0, height - 1)
    numpy.maximum.at(worst, (rows, columns), drops)
    image = numpy.full((height, width, 3), 235, dtype=numpy.uint8)
    filled = worst >= 0
    image[filled] = ramp(worst[filled] / scale)

    # Add a scale bar below the map, from no drop on the left to the worst on the right.
    bar = numpy.repeat(ramp(numpy.linspace(0, 1, width))[None, :, :], 12, axis=0)
    gap = numpy.full((6, width, 3), 255, dtype=numpy.uint8)
    image = numpy.concatenate([image, gap, bar])
    write_png(path, image.repeat(ZOOM, axis=0).repeat(ZOOM, axis=1))


def main():
    parser = argparse.ArgumentParser(prog="report_ir.py", description="static IR drop report per rail")
    parser.add_argument("--ir", required=True, help="sign-off run's ir folder")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--limits", required=True, help="TOML file with [limits] ir_drop_pct")
    parser.add_argument("--def", dest="layout", required=True, help="routed DEF, for the die area")
    parser.add_argument("--source", default="", help="lines naming the run, for the report's head")
    parser.add_argument("--out", required=True, help="report file; maps go beside it")
    options = parser.parse_args()

    try:
        with open(options.limits, "rb") as stream:
            limit = tomllib.load(stream).get("limits", {}).get("ir_drop_pct")
        if limit is None:
            raise ReportError(f"{options.limits} gives no [limits] ir_drop_pct")

        die = read_die(options.layout)
        logs = {net: read_log(os.path.join(options.ir, f"{net}.log")) for net in options.nets}
        supply = max(log["supply"] for log in logs.values())
        if supply <= 0:
            raise ReportError("no rail has a positive supply voltage in its log")

        rails = []
        for net in options.nets:
            say(f"reading {net}")
            names, points, volts = read_voltages(os.path.join(options.ir, f"{net}.voltage.csv"))
            power = logs[net]["supply"] > 0
            drops = (logs[net]["supply"] - volts) if power else volts
            index = int(numpy.argmax(drops))
            worst, average = float(drops[index]), float(drops.mean())

            # The log rounds to three digits; a larger difference means another run.
            if abs(worst - logs[net]["worst"]) > 0.01 * logs[net]["worst"] + 1e-5:
                raise ReportError(f"{net}: worst drop {worst:.6f} V of the voltage file differs from "
                                  f"{logs[net]['worst']:.3e} V of its log")
            picture = os.path.join(os.path.dirname(options.out), f"ir_{net}.png")
            drop_map(picture, points, drops, max(worst, 1e-6), die)
            say(f"{net}: worst {1e3 * worst:.3f} mV, wrote {picture}")
            rails.append((net, len(drops), worst, average, names[index], points[index], picture))
    except ReportError as error:
        print(f"ir report: ERROR: {error}", flush=True)
        return 2

    with open(options.out, "w") as out:
        out.write("Static IR drop\n\n")
        for line in options.source.splitlines():
            out.write(line + "\n")
        out.write(f"results      {os.path.abspath(options.ir)} (NET.voltage.csv, NET.log)\n")
        out.write(f"supply       {supply:g} V, limit {limit:g}% ({1e3 * supply * limit / 100:.1f} mV)\n\n")
        out.write(f"{'rail':<5} {'pins':>7} {'worst mV':>9} {'worst %':>8} {'average mV':>11} {'margin mV':>10} "
                  f"{'status':<6}  worst at\n")
        for net, pins, worst, average, name, point, _ in rails:
            percent = 100 * worst / supply
            status = "PASS" if percent <= limit else "FAIL"
            out.write(f"{net:<5} {pins:>7} {1e3 * worst:>9.3f} {percent:>8.3f} {1e3 * average:>11.3f} "
                      f"{1e3 * (supply * limit / 100 - worst):>10.3f} {status:<6}  {name} "
                      f"({point[0]:.2f}, {point[1]:.2f})\n")
        out.write("\nDrop maps\n\n")
        for net, _, worst, _, _, _, picture in rails:
            out.write(f"{net:<5} {os.path.basename(picture)}, {PIXEL_UM:g} um pixels, worst pin per pixel, "
                      f"blue 0 mV to red {1e3 * worst:.3f} mV, grey where no pin lies\n")
    over = [net for net, _, worst, *_ in rails if 100 * worst / supply > limit]
    say(f"wrote {options.out}")
    if over:
        say(f"FAIL, {', '.join(over)} over {limit:g}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
