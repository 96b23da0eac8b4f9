#!/usr/bin/env python3
# Views against the routed block

import argparse
import collections
import os
import re
import sys

import numpy

# Largest difference allowed between a model's arc and flat timing, in ps. The Liberty tables hold
# 0.01 ps, and the load axis steps from 2.88 to 23.04 fF, so interpolating a 1 or 4 fF load leaves
# up to about 0.6 ps on the routed block.
TOLERANCE_PS = 1.0

ROUTING_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
KEEPOUT_UM = 30.0
EAST_PIN_TOP_UM = 195.0
SUPPLY_LAYER = "M7"
SIZE_TOLERANCE_UM = 0.0005

# port groups of the interface, in table order
INPUT_GROUPS = [("fe_smp_*", r"fe_smp_"), ("fft_out_ready", r"fft_out_ready$"), ("fft_bin_*", r"fft_bin_"),
                ("ring_*", r"ring_(in_|id)"), ("scan_in*", r"scan_in\[")]
OUTPUT_GROUPS = [("fe_corr_*", r"fe_corr_"), ("fft_out_*", r"fft_out_(valid|sop|i|q)"), ("plc_*", r"plc_"),
                 ("ring_out_*", r"ring_out_"), ("scan_out*", r"scan_out\[")]

# pin side and layer by port prefix
PIN_SIDES = [
    ("west", "M4", r"(clk_smp|rst_smp_n|fe_smp_.*|fe_corr_.*)$"),
    ("east", "M4", r"fft_.*"),
    ("north", "M5", r"plc_.*"),
    ("south", "M5", r"(clk_core|rst_core_n|clk_ring|rst_ring_n|ring_.*|scan_.*)$"),
]

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def some(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def liberty_ports(path):
    text = open(path).read()
    ports = dict(re.findall(r'\n\s*pin\("([^"]+)"\)\s*\{\s*\n\s*direction\s*:\s*(\w+)\s*;', text))
    if not ports:
        raise RuntimeError(f"{path}: no pin found")
    return ports


def read_arcs(path):
    """{(slew, load, port, clock, check, edge): value} and {port: reason} of one side's table."""
    arcs, untimed = {}, {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slew_ps", "load_ff", "port", "clock", "check", "edge", "value_ps"]:
            raise RuntimeError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
            slew, load, port, clock, check, edge, value = fields
            if check == "untimed":
                untimed[port] = value
                continue
            if check not in ("setup", "hold", "late", "early") or edge not in ("rise", "fall"):
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
            key = (slew, load, port, clock, check, edge)
            if key in arcs:
                raise RuntimeError(f"{path}:{number}: arc listed twice {key}")
            try:
                arcs[key] = float(value)
            except ValueError:
                arcs[key] = value
    return arcs, untimed


def group_of(port, groups):
    for name, pattern in groups:
        if re.match(pattern, port):
            return name
    return "other"


def arc_name(key):
    slew, load, port, clock, check, edge = key
    return f"{port} {edge} at {slew} ps, {load} fF"


def check_corner(corner, tables, lib):
    print(f"-- timing, {corner} corner", flush=True)
    flat, flat_untimed = read_arcs(os.path.join(tables, f"{corner}_flat.tsv"))
    model, model_untimed = read_arcs(os.path.join(tables, f"{corner}_model.tsv"))
    ports = liberty_ports(lib)

    # every data port of the model is timed on both sides, or left out for a stated reason
    data = {port: direction for port, direction in ports.items() if not port.startswith("clk_")}
    for side, arcs, untimed in (("flat", flat, flat_untimed), ("model", model, model_untimed)):
        timed = {key[2] for key in arcs}
        missing = sorted(port for port in data if port not in timed and port not in untimed)
        report(f"{corner}/{side}_ports", not missing and bool(timed),
               f"{len(timed)} ports timed, {len(untimed)} left out" + (f"; no arc for {some(missing)}" if missing else ""))
    for port, reason in sorted(flat_untimed.items()):
        print(f"     not compared: {port} ({reason})", flush=True)

    only_flat = sorted(set(flat) - set(model))
    only_model = sorted(set(model) - set(flat))
    report(f"{corner}/arcs_paired", not only_flat and not only_model,
           f"{len(set(flat) & set(model))} arcs on both sides"
           + (f"; flat only: {some(key[4] + ' of ' + arc_name(key) for key in only_flat)}" if only_flat else "")
           + (f"; model only: {some(key[4] + ' of ' + arc_name(key) for key in only_model)}" if only_model else ""))

    crossing = sorted(key for key in set(flat) | set(model)
                      if isinstance(flat.get(key, 0.0), str) or isinstance(model.get(key, 0.0), str))
    report(f"{corner}/one_clock", not crossing, f"{len(crossing)} arcs between two clocks"
           + (f": {some(arc_name(key) for key in crossing)}" if crossing else ""))

    # largest difference by group and check
    rows = collections.OrderedDict()
    for groups, checks in ((INPUT_GROUPS, ("setup", "hold")), (OUTPUT_GROUPS, ("late", "early"))):
        for name, _ in groups + [("other", None)]:
            for check in checks:
                rows[(name, check)] = [0, None]
    over = []
    for key in sorted(set(flat) & set(model)):
        if key in crossing:
            continue
        port, check = key[2], key[4]
        groups = INPUT_GROUPS if check in ("setup", "hold") else OUTPUT_GROUPS
        row = rows[(group_of(port, groups), check)]
        difference = model[key] - flat[key]
        row[0] += 1
        if row[1] is None or abs(difference) > abs(row[1][0]):
            row[1] = (difference, key)
        if abs(difference) > TOLERANCE_PS:
            over.append((difference, key))

    print(f"     {'group':<14} {'check':<6} {'arcs':>5} {'model-flat':>10}  {'flat':>9} {'model':>9}  arc", flush=True)
    worst, empty = None, []
    for (name, check), (count, largest) in rows.items():
        if not count:
            if name != "other":
                print(f"     {name:<14} {check:<6} {0:>5}  no arc", flush=True)
                empty.append(f"{name} {check}")
            continue
        difference, key = largest
        print(f"     {name:<14} {check:<6} {count:>5} {difference:>+10.2f}  {flat[key]:>9.2f} {model[key]:>9.2f}  "
              f"{arc_name(key)}", flush=True)
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, key)
    over.sort(key=lambda item: -abs(item[0]))
    detail = "no arc compared"
    if worst:
        detail = f"largest difference {worst[0]:+.2f} ps, {worst[1][4]} of {arc_name(worst[1])}"
    detail += f" (tolerance {TOLERANCE_PS:.1f} ps)"
    if over:
        detail += f"; {len(over)} beyond: " + some(f"{key[4]} of {arc_name(key)} {difference:+.2f} ps" for difference, key in over)
    if empty:
        detail += f"; no arc in {', '.join(empty)}"
    report(f"{corner}/tolerance", worst is not None and not over and not empty, detail)
    return ports


def read_die(def_file):
    units, die = None, None
    with open(def_file) as handle:
        for line in handle:
            found = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if found:
                units = int(found.group(1))
            found = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if found:
                die = [int(value) for value in found.groups()]
            if units and die:
                return [value / units for value in die]
            if line.startswith("COMPONENTS"):
                break
    raise RuntimeError(f"{def_file}: no UNITS or rectangular DIEAREA before COMPONENTS")


def read_abstract(path):
    """Size, pin shapes and obstructions as the router read them, and its messages."""
    size, pins, obstructions, messages = None, collections.defaultdict(list), collections.defaultdict(list), []
    directions = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "direction", "layer", "x_min", "y_min", "x_max", "y_max"]:
            raise RuntimeError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
            kind, name, direction, layer = fields[:4]
            if kind == "message":
                messages.append(name)
                continue
            if kind == "pin" and layer == "-":
                pins[name]
                directions[name] = direction
                continue
            box = tuple(float(value) for value in fields[4:])
            if kind == "size":
                size = (name, direction, box[2], box[3])
            elif kind == "pin":
                pins[name].append((layer, box))
                directions[name] = direction
            elif kind == "obstruction":
                obstructions[layer].append(box)
            else:
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
    if size is None:
        raise RuntimeError(f"{path}: no size row")
    return size, pins, directions, obstructions, messages


def lef_shapes(path):
    """Layers named in the macro, and the rectangles and polygons under each, from the text."""
    counts, layer = collections.Counter(), None
    in_macro = False
    for line in open(path):
        if re.match(r"\s*MACRO\s", line):
            in_macro = True
        if not in_macro:
            continue
        found = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
        if found:
            layer = found.group(1)
            counts[layer] += 0
        elif re.match(r"\s*(RECT|POLYGON)\b", line):
            counts[layer] += 1
    return counts


def free_area(boxes, region):
    """Area of the region that no box covers, in um2, and the largest free slab (x0, x1, length)."""
    x0, y0, x1, y1 = region
    if not boxes:
        return (x1 - x0) * (y1 - y0), (x0, x1, y1 - y0)
    rects = numpy.array(boxes, dtype=float)
    rects[:, [0, 2]] = numpy.clip(rects[:, [0, 2]], x0, x1)
    rects[:, [1, 3]] = numpy.clip(rects[:, [1, 3]], y0, y1)
    rects = rects[(rects[:, 2] > rects[:, 0]) & (rects[:, 3] > rects[:, 1])]
    edges = numpy.unique(numpy.concatenate([rects[:, 0], rects[:, 2], [x0, x1]]))
    free, largest = 0.0, (x0, x0, 0.0)
    for left, right in zip(edges[:-1], edges[1:]):
        spans = rects[(rects[:, 0] <= left) & (rects[:, 2] >= right)]
        covered = 0.0
        if len(spans):
            order = numpy.argsort(spans[:, 1])
            starts, ends = spans[order, 1], numpy.maximum.accumulate(spans[order, 3])
            before = numpy.concatenate([[y0], ends[:-1]])
            covered = float(numpy.sum(numpy.clip(ends - numpy.maximum(starts, before), 0, None)))
        gap = (y1 - y0) - covered
        if gap > 1e-9:
            free += gap * (right - left)
            if gap * (right - left) > largest[2] * (largest[1] - largest[0]):
                largest = (left, right, gap)
    return free, largest


def check_abstract(lef, read, def_file, ports):
    print("-- abstract", flush=True)
    size, pins, directions, obstructions, messages = read_abstract(read)
    problems = [message for message in messages if re.search(r"warning|error", message, re.I)]
    report("abstract/read", not problems, f"{len(messages)} reader messages on {lef}, {len(problems)} warnings or errors"
           + (f" (listed in {read})" if problems else ""))

    # every shape of the text reached the router
    counts = lef_shapes(lef)
    read_count = sum(len(shapes) for shapes in pins.values()) + sum(len(boxes) for boxes in obstructions.values())
    report("abstract/shapes_read", sum(counts.values()) == read_count,
           f"{sum(counts.values())} shapes in the file, {read_count} read")
    layers = set(counts) | {layer for shapes in pins.values() for layer, _ in shapes} | set(obstructions)
    above = sorted(layer for layer in layers if layer not in ROUTING_LAYERS)
    report("abstract/layers", not above, f"layers {', '.join(sorted(layers))}"
           + (f"; not M1 to M7: {', '.join(above)}" if above else ", none above M7"))

    # size against the routed layout's die
    die = read_die(def_file)
    width, height = die[2] - die[0], die[3] - die[1]
    report("abstract/size", size[1] == "BLOCK" and abs(size[2] - width) <= SIZE_TOLERANCE_UM
           and abs(size[3] - height) <= SIZE_TOLERANCE_UM,
           f"{size[0]} class {size[1]}, {size[2]:.3f} x {size[3]:.3f} um, die {width:.3f} x {height:.3f} um")

    # the same ports in the abstract and in the timing model
    signals = {name for name in pins if name not in ("VDD", "VSS")}
    report("abstract/ports", signals == set(ports), f"{len(signals)} signal pins, {len(ports)} Liberty pins"
           + (f"; abstract only: {some(sorted(signals - set(ports)))}" if signals - set(ports) else "")
           + (f"; Liberty only: {some(sorted(set(ports) - signals))}" if set(ports) - signals else ""))

    # each pin on its layer and edge, clear of the keep-out
    wrong, sides = [], collections.Counter()
    for name in sorted(signals):
        plan = [(side, layer) for side, layer, pattern in PIN_SIDES if re.match(pattern, name)]
        if not plan:
            wrong.append(f"{name} has no planned side")
            continue
        side, layer = plan[0]
        if not pins[name]:
            wrong.append(f"{name} has no shape")
            continue
        sides[side] += 1
        for shape_layer, (x0, y0, x1, y1) in pins[name]:
            touches = {"west": x0 <= 0, "east": x1 >= width, "south": y0 <= 0, "north": y1 >= height}
            if shape_layer != layer or not touches[side]:
                on = "/".join(edge for edge, touching in touches.items() if touching) or "no edge"
                wrong.append(f"{name} on {on} {shape_layer} (plan {side} {layer})")
            elif side == "east" and y1 > EAST_PIN_TOP_UM:
                wrong.append(f"{name} at y {y1:.3f} um (east pins below {EAST_PIN_TOP_UM:.0f})")
            elif side == "north" and x1 > width - KEEPOUT_UM:
                wrong.append(f"{name} at x {x1:.3f} um, over the keep-out")
    report("abstract/pins", not wrong, f"{sum(sides.values())} pins, " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
           + (f"; misplaced: {some(wrong)}" if wrong else ""))
    supplies = {name: sorted({layer for layer, _ in pins.get(name, [])}) for name in ("VDD", "VSS")}
    report("abstract/supplies", all(layers == [SUPPLY_LAYER] for layers in supplies.values()),
           ", ".join(f"{name} on {'/'.join(layers) or 'nothing'}" for name, layers in supplies.items()))

    # obstructions over the die on every layer, none over the keep-out on M1-M5
    keepout = (width - KEEPOUT_UM, height - KEEPOUT_UM, width, height)
    keepout_area = KEEPOUT_UM * KEEPOUT_UM
    for layer in ROUTING_LAYERS:
        boxes = obstructions.get(layer, [])
        free, largest = free_area(boxes, (0.0, 0.0, width, height))
        if layer in KEEPOUT_LAYERS:
            free_keepout, _ = free_area(boxes, keepout)
            blocked = keepout_area - free_keepout
            outside = free - free_keepout
            report(f"abstract/obstruction_{layer}", outside < 1e-6 and blocked < 1e-6,
                   f"{len(boxes)} rectangles, {outside:.3f} um2 free outside the keep-out, {blocked:.3f} um2 blocked inside it"
                   + (f"; largest gap {largest[2]:.3f} um high at x {largest[0]:.3f} to {largest[1]:.3f}" if outside >= 1e-6 else ""))
        else:
            report(f"abstract/obstruction_{layer}", free < 1e-6,
                   f"{len(boxes)} rectangles, {free:.3f} um2 of the die free"
                   + (f"; largest gap {largest[2]:.3f} um high at x {largest[0]:.3f} to {largest[1]:.3f}" if free >= 1e-6 else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True, help="folder of CORNER_flat.tsv and CORNER_model.tsv")
    parser.add_argument("--corners", required=True)
    parser.add_argument("--libs", required=True, help="the Liberty views, one a corner, in the order of --corners")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--read", required=True, help="the abstract as the router read it")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    corners, libs = args.corners.split(), args.libs.split()
    if len(corners) != len(libs) or not corners:
        print(f"FAIL views: {len(corners)} corners and {len(libs)} Liberty views")
        return 1
    ports = None
    try:
        for corner, lib in zip(corners, libs):
            ports = check_corner(corner, args.tables, lib)
        check_abstract(args.lef, args.read, args.def_file, ports)
    except (OSError, RuntimeError, ValueError) as error:
        report("views/read", False, str(error))
    failed = results.count(False)
    print(f"views_check: {len(results)} checks, {failed} failed", flush=True)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
