#!/usr/bin/env python3
# Abstract pins against a reference abstract

import argparse
import re
import sys

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def some(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def microns(text):
    return round(float(text), 4)


def read_abstract(path):
    """The one macro of a LEF: name, size, and for each pin its direction, use and sorted (layer, rectangle) shapes.
    A statement inside a pin that this reader does not know is an error, so that no shape goes unseen."""
    macro, size, pins = None, None, {}
    pin, layer = None, None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            if pin is None:
                if words[0] == "MACRO":
                    if macro is not None:
                        raise RuntimeError(f"{path}:{number}: a second macro, {words[1]}")
                    macro = words[1]
                elif words[0] == "SIZE" and macro is not None:
                    if len(words) != 4 or words[2] != "BY":
                        raise RuntimeError(f"{path}:{number}: unreadable SIZE {line!r}")
                    size = (microns(words[1]), microns(words[3]))
                elif words[0] == "PIN":
                    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
                continue
            if words[0] in ("DIRECTION", "USE"):
                pin[words[0].lower()] = words[1]
            elif words[0] in ("PORT", "SHAPE"):
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                if layer is None or len(words) != 5:
                    raise RuntimeError(f"{path}:{number}: unreadable RECT {line!r} in pin {pin['name']}")
                pin["shapes"].append((layer, tuple(microns(value) for value in words[1:])))
            elif words[0] == "END" and len(words) == 1:
                layer = None
            elif words[0] == "END" and words[1] == pin["name"]:
                if pin["name"] in pins:
                    raise RuntimeError(f"{path}:{number}: pin {pin['name']} given twice")
                pin["shapes"].sort()
                pins[pin.pop("name")] = pin
                pin, layer = None, None
            else:
                raise RuntimeError(f"{path}:{number}: unknown statement {line!r} in pin {pin['name']}")
    if pin is not None:
        raise RuntimeError(f"{path}: pin {pin['name']} has no END")
    if macro is None or size is None or not pins:
        raise RuntimeError(f"{path}: no macro with a size and pins")
    return macro, size, pins


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract's pins (names, directions, uses, layers, shapes, "
                                                 "positions) and outline with a reference abstract's.")
    parser.add_argument("--reference", required=True, help="the abstract whose pins the chip was drawn for")
    parser.add_argument("--lef", required=True, help="the abstract to check")
    args = parser.parse_args()

    print(f"-- reading {args.reference} and {args.lef}", flush=True)
    reference_macro, reference_size, reference = read_abstract(args.reference)
    macro, size, pins = read_abstract(args.lef)
    report("macro", macro == reference_macro, f"cell {macro} (reference {reference_macro})")
    report("outline", size == reference_size, f"{size[0]} x {size[1]} um (reference {reference_size[0]} x {reference_size[1]})")

    print("-- pins", flush=True)
    missing = sorted(set(reference) - set(pins))
    extra = sorted(set(pins) - set(reference))
    report("pins/names", not missing and not extra, f"{len(pins)} pins, reference {len(reference)}"
           + (f"; missing: {some(missing)}" if missing else "") + (f"; not in the reference: {some(extra)}" if extra else ""))
    kinds, shapes = [], []
    for name in sorted(set(reference) & set(pins)):
        ours, theirs = pins[name], reference[name]
        if (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            kinds.append(f"{name} {ours['direction']} {ours['use']} (reference {theirs['direction']} {theirs['use']})")
        if ours["shapes"] != theirs["shapes"]:
            moved = [f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in ours["shapes"] if (layer, box) not in theirs["shapes"]]
            lost = [f"{layer} {' '.join(f'{value:g}' for value in box)}" for layer, box in theirs["shapes"] if (layer, box) not in ours["shapes"]]
            shapes.append(f"{name} has {some(moved, 2) or 'no other shape'} for {some(lost, 2) or 'no shape'}")
    common = len(set(reference) & set(pins))
    report("pins/kinds", not kinds, f"{len(kinds)} of {common} pins differ in direction or use: {some(kinds, 3)}" if kinds else
           f"{common} pins with the reference's direction and use")
    count = sum(len(pins[name]["shapes"]) for name in set(reference) & set(pins))
    report("pins/shapes", not shapes, f"{len(shapes)} of {common} pins differ in layer, shape or position: {some(shapes, 3)}" if shapes else
           f"{count} shapes of {common} pins on the reference's layers, in its sizes and positions")
    return finish()


def finish():
    passed = sum(results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL run: {type(error).__name__}: {error}", flush=True)
        results.append(False)
        finish()
        status = 1
    sys.exit(status)
