#!/usr/bin/env python3
# Cell count and area of a layout by kind

import argparse
import glob
import os
import re
import sys

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")

# Kinds by instance name, in order, then by master; the last is the design's own logic and repair
KINDS = [
    ("spare", lambda name, master: name.startswith("spare_")),
    ("hold", lambda name, master: re.match(r"(hold\d+|port_hold|eco_hold|memory_hold)", name) is not None),
    ("clock", lambda name, master: re.match(r"(clkbuf_|clkload|clk_memory|cts_)", name) is not None
     or master.startswith("ICG")),
    ("tap", lambda name, master: master.startswith("TAPCELL")),
    ("fill", lambda name, master: master.startswith("FILLER") or master.startswith("DECAP")),
    ("macro", lambda name, master: master.startswith("fakeram")),
    ("logic", lambda name, master: True),
]


def sizes():
    found = {}
    for path in glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")) + [os.path.join(PLATFORM, "lef", "fakeram7_2048x39.lef")]:
        master = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                found[master] = float(match.group(1)) * float(match.group(2))
    return found


def main():
    parser = argparse.ArgumentParser(description="Count a DEF's cells and their area by kind.")
    parser.add_argument("defs", nargs="+")
    args = parser.parse_args()
    area_of = sizes()
    for path in args.defs:
        counts, areas, unknown = {}, {}, set()
        inside = False
        for line in open(path):
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line) if inside else None
            if not match:
                continue
            name, master = match.group(1).replace("\\", ""), match.group(2)
            kind = next(kind for kind, test in KINDS if test(name, master))
            counts[kind] = counts.get(kind, 0) + 1
            if master not in area_of:
                unknown.add(master)
            areas[kind] = areas.get(kind, 0.0) + area_of.get(master, 0.0)
        if unknown:
            sys.exit(f"cell_kinds: no LEF size for {', '.join(sorted(unknown))}")
        placed = sum(count for kind, count in counts.items() if kind not in ("tap", "fill", "macro"))
        print(f"cell_kinds: {path}: {placed} cells without taps, fill and macros")
        for kind, _ in KINDS:
            print(f"cell_kinds: {kind:6s} {counts.get(kind, 0):7d} cells {areas.get(kind, 0.0):10.1f} um2")


if __name__ == "__main__":
    main()
