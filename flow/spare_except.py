#!/usr/bin/env python3
# Frozen exceptions of release 1.3 from its change list

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--changes", required=True, help="summary of the change list")
    parser.add_argument("--prefixes", nargs="+", required=True, help="patterns of the cells that the stage adds")
    parser.add_argument("--configs", nargs="+", required=True)
    args = parser.parse_args()

    # Cells of release 1.2 that the change list removes, by name
    text = open(args.changes).read()
    match = re.search(r"^layout cells left without a load and removed (\d+)\n((?:  \S+ \S+\n)*)", text, re.M)
    if not match:
        raise SystemExit(f"except: no list of removed cells in {args.changes}")
    removed = [line.split()[1] for line in match.group(2).splitlines()]
    if len(removed) != int(match.group(1)):
        raise SystemExit(f"except: {len(removed)} removed cells listed, the summary says {match.group(1)}")

    names = args.prefixes + sorted(removed)
    line = "except = [" + ", ".join(f'"{name}"' for name in names) + "]"
    for path in args.configs:
        config = open(path).read()
        updated, count = re.subn(r"^except = \[.*\]$", lambda _: line, config, flags=re.M)
        if count != 1:
            raise SystemExit(f"except: {path} has {count} except lines, not one")
        open(path, "w").write(updated)
        print(f"except: {path}: {len(args.prefixes)} patterns and {len(removed)} removed cells")


if __name__ == "__main__":
    sys.exit(main())
