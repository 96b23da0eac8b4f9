#!/usr/bin/env python3
# GDS check: nothing above M7

import argparse
import os
import sys

try:
    import klayout.db as kdb
except ImportError:
    # Run again in the Python that carries the klayout module
    python = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
    if os.path.realpath(python) == os.path.realpath(sys.executable):
        raise
    os.execv(python, [python, os.path.abspath(__file__), *sys.argv[1:]])

LAYER_MAP = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "asap7", "cdslib", "asap7_TechLib_10", "asap7_TechLib.layermap")
BARRED = ["V7", "M8", "V8", "M9", "V9"]
SHOWN = 5


def barred_numbers(path):
    """{GDS layer number: name} of the barred layers, from the kit's layer map (name, purpose, layer, datatype)."""
    numbers = {}
    for line in open(path):
        fields = line.split()
        if len(fields) >= 4 and not line.lstrip().startswith("#") and fields[0] in BARRED and fields[2].isdigit():
            numbers[int(fields[2])] = fields[0]
    return numbers


def main():
    parser = argparse.ArgumentParser(description="Fail on any shape on a layer above M7 in a GDS.")
    parser.add_argument("gds", nargs="?", default="build/ofdm_acq/8_final.gds")
    parser.add_argument("--layer-map", default=LAYER_MAP)
    args = parser.parse_args()
    failed = 0

    # Read the barred layer numbers
    for path in (args.gds, args.layer_map):
        if not os.path.isfile(path):
            print(f"FAIL inputs: {path} is missing")
            print("0 passed, 1 failed")
            return 1
    numbers = barred_numbers(args.layer_map)
    missing = [name for name in BARRED if name not in numbers.values()]
    if missing:
        print(f"FAIL layer_map: {args.layer_map} gives no number for {', '.join(missing)}")
        print("0 passed, 1 failed")
        return 1
    print("layer map: " + ", ".join(f"{name} {number}" for number, name in sorted(numbers.items())), flush=True)

    # Count shapes on each barred layer, through the whole hierarchy
    layout = kdb.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    print(f"read {args.gds}: {layout.cells()} cells, top {', '.join(cell.name for cell in tops)}", flush=True)
    found = {name: [] for name in BARRED}
    counts = {name: 0 for name in BARRED}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = numbers.get(info.layer)
        if name is None:
            continue
        for top in tops:
            shapes = top.begin_shapes_rec(index)
            while not shapes.at_end():
                counts[name] += 1
                if len(found[name]) < SHOWN:
                    box = shapes.shape().bbox().transformed(shapes.trans())
                    found[name].append(f"{info.layer}/{info.datatype} at ({box.left * layout.dbu:.3f}, {box.bottom * layout.dbu:.3f}) in {layout.cell(shapes.cell_index()).name}")
                shapes.next()
    for name in BARRED:
        passed = counts[name] == 0
        failed += not passed
        detail = f"{counts[name]} shapes" + (": " + "; ".join(found[name]) if found[name] else "")
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)
    print(f"{len(BARRED) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL run: {type(error).__name__}: {error}")
        print("0 passed, 1 failed")
        status = 1
    sys.exit(status)
