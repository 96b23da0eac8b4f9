#!/usr/bin/env python3
# SLVT share check

import argparse
import collections
import os
import re
import sys

LIMIT_PCT = 28.0
FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_def(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        raise RuntimeError("no COMPONENTS section")
    masters = re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M)
    if len(masters) != int(section.group(1)):
        raise RuntimeError(f"COMPONENTS says {section.group(1)}, and {len(masters)} were read")
    return masters


def masters_of_verilog(text):
    masters = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)
    return [master for master in masters if master not in ("module", "input", "output", "inout", "wire", "assign")]


def main():
    parser = argparse.ArgumentParser(description=f"Fail when SLVT cells exceed {LIMIT_PCT:g}% of the standard cells.")
    parser.add_argument("design", nargs="?", default="build/ofdm_acq/8_final.def", help="a DEF or a Verilog netlist")
    args = parser.parse_args()
    if not os.path.isfile(args.design):
        print(f"FAIL inputs: {args.design} is missing")
        print("0 passed, 1 failed")
        return 1

    # Count standard cells by threshold flavour, leaving out taps, fill and decaps
    text = open(args.design).read()
    masters = masters_of_def(text) if args.design.endswith(".def") else masters_of_verilog(text)
    counts, others, physical = collections.Counter(), collections.Counter(), 0
    for master in masters:
        suffix = re.search(r"_ASAP7_75t_(SL|L|R|SRAM)$", master)
        if PHYSICAL.match(master):
            physical += 1
        elif suffix:
            counts[FLAVOURS[suffix.group(1)]] += 1
        else:
            others[master] += 1
    total = sum(counts.values())
    print(f"read {args.design}: {len(masters)} instances, {total} standard cells, {physical} taps and fill, "
          f"{sum(others.values())} others ({', '.join(sorted(others)) or 'none'})")
    print("by flavour: " + ", ".join(f"{name} {count}" for name, count in sorted(counts.items())))
    if not total:
        print("FAIL slvt: no standard cell found")
        print("0 passed, 1 failed")
        return 1
    share = 100.0 * counts["SLVT"] / total
    passed = share <= LIMIT_PCT
    print(f"{'PASS' if passed else 'FAIL'} slvt: {counts['SLVT']} of {total} cells, {share:.2f}% (at most {LIMIT_PCT:g}%)")
    print(f"{int(passed)} passed, {int(not passed)} failed")
    return 0 if passed else 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL run: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        status = 1
    sys.exit(status)
