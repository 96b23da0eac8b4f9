"""DRC window coverage over several sign-off runs"""

import argparse
import glob
import math
import os
import re
import sys

import klayout.db as db

# The sign-off cuts the die into windows of about 10 um, as many as the die holds started
WINDOW_UM = 10.0
COLUMNS = ROWS = 0


def read_def(path):
    die = None
    macros = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (numbers[2] / 1000.0, numbers[3] / 1000.0)
            match = re.match(r"\s*- (\S+) fakeram7_2048x39 \+ (?:FIXED|PLACED) \( (\d+) (\d+) \) (\S+)", line)
            if match:
                x = int(match.group(2)) / 1000.0
                y = int(match.group(3)) / 1000.0
                macros.append((x, y, x + 20.33, y + 166.6))
            if line.startswith("END COMPONENTS"):
                break
    if die is None or len(macros) != 9:
        sys.exit(f"drc_windows: {path} gives die {die} and {len(macros)} macros, expected 9")
    return die, macros


# GDS layers of V1 to V6
VIA_LAYERS = (21, 25, 35, 45, 55, 65)


# Find a window's cell from the extent of its vias. A window keeps whole every wire and cell that
# touches it, so wires and cell layers reach past its edge, and vias do not.
def window_index(path, pitch_x, pitch_y):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    limit = int(1.0 / layout.dbu)
    low_x = low_y = None
    high_x = high_y = None
    for layer in layout.layer_indexes():
        if layout.get_info(layer).layer not in VIA_LAYERS:
            continue
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            box = shapes.shape().bbox().transformed(shapes.trans())
            shapes.next()
            if box.width() >= limit or box.height() >= limit:
                continue
            centre = box.center()
            low_x = centre.x if low_x is None else min(low_x, centre.x)
            high_x = centre.x if high_x is None else max(high_x, centre.x)
            low_y = centre.y if low_y is None else min(low_y, centre.y)
            high_y = centre.y if high_y is None else max(high_y, centre.y)
    if low_x is None:
        sys.exit(f"drc_windows: no via in {path}")
    column = int((low_x + high_x) / 2 * layout.dbu / pitch_x)
    row = int((low_y + high_y) / 2 * layout.dbu / pitch_y)

    # the vias must lie in that cell, give or take a via that touches its edge
    margin = 1.2
    inside = (low_x * layout.dbu > column * pitch_x - margin and high_x * layout.dbu < (column + 1) * pitch_x + margin
              and low_y * layout.dbu > row * pitch_y - margin and high_y * layout.dbu < (row + 1) * pitch_y + margin)
    if not inside:
        sys.exit(f"drc_windows: the vias of {path} spread beyond cell ({column}, {row})")
    return column, row


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def classify(column, row, pitch_x, pitch_y, die, macros, keepout):
    box = (column * pitch_x, row * pitch_y, (column + 1) * pitch_x, (row + 1) * pitch_y)
    kinds = []
    if column in (0, COLUMNS - 1) or row in (0, ROWS - 1):
        kinds.append("pin edge")
    if column == 0:
        kinds.append("west pin edge")
    if column == COLUMNS - 1:
        kinds.append("east pin edge")
    grown = (box[0] - pitch_x, box[1] - pitch_y, box[2] + pitch_x, box[3] + pitch_y)
    keepout_box = (die[0] - keepout, die[1] - keepout, die[0], die[1])
    if overlaps(grown, keepout_box) and not (box[0] >= keepout_box[0] and box[1] >= keepout_box[1]):
        kinds.append("keep-out edge")
    if box[0] >= keepout_box[0] and box[1] >= keepout_box[1]:
        kinds.append("keep-out")
    touching = [macro for macro in macros if overlaps(box, macro)]
    inside = [macro for macro in macros if box[0] >= macro[0] and box[2] <= macro[2]
              and box[1] >= macro[1] and box[3] <= macro[3]]
    if touching and not inside:
        kinds.append("macro edge")
    if inside:
        kinds.append("over a macro")
    bottom = min(macro[1] for macro in macros)
    top = max(macro[3] for macro in macros)
    if not touching and box[1] < top and box[3] > bottom:
        left = [macro for macro in macros if macro[2] <= box[0]]
        right = [macro for macro in macros if macro[0] >= box[2]]
        if left and right:
            kinds.append("macro channel")
    if not kinds:
        kinds.append("logic")
    return kinds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keepout", type=float, default=30.0)
    parser.add_argument("--nets", help="file of net names: report the windows that their wiring crosses")
    parser.add_argument("runs", nargs="+", help="drc folders of sign-off runs")
    args = parser.parse_args()

    global COLUMNS, ROWS
    die, macros = read_def(args.def_file)
    COLUMNS = math.ceil(die[0] / WINDOW_UM - 1e-6)
    ROWS = math.ceil(die[1] / WINDOW_UM - 1e-6)
    pitch_x = die[0] / COLUMNS
    pitch_y = die[1] / ROWS
    print(f"drc_windows: die {die[0]} x {die[1]} um, {COLUMNS} x {ROWS} windows of {pitch_x:.3f} x {pitch_y:.3f} um")

    # collect the windows of each run
    checked = {}
    for folder in args.runs:
        paths = sorted(glob.glob(os.path.join(folder, "window*.gds")))
        reports = glob.glob(os.path.join(folder, "window*.lyrdb"))
        if not paths or len(reports) != len(paths):
            sys.exit(f"drc_windows: {folder} has {len(paths)} windows and {len(reports)} reports")
        cells = {window_index(path, pitch_x, pitch_y) for path in paths}
        if len(cells) != len(paths):
            sys.exit(f"drc_windows: {folder} maps {len(paths)} windows to {len(cells)} cells")
        new = cells - set(checked)
        for cell in cells:
            checked.setdefault(cell, []).append(folder)
        print(f"drc_windows: {folder}: {len(cells)} windows, {len(new)} new, {len(checked)} distinct so far")

    # count by kind of place
    totals = {}
    seen = {}
    for column in range(COLUMNS):
        for row in range(ROWS):
            for kind in classify(column, row, pitch_x, pitch_y, die, macros, args.keepout):
                totals[kind] = totals.get(kind, 0) + 1
                if (column, row) in checked:
                    seen[kind] = seen.get(kind, 0) + 1
    print(f"drc_windows: {len(checked)} of {COLUMNS * ROWS} windows checked over {len(args.runs)} runs")
    for kind in sorted(totals):
        print(f"drc_windows: {kind:14s} {seen.get(kind, 0):4d} of {totals[kind]:4d}")

    # map, north up: # checked, . not checked, k keep-out
    for row in reversed(range(ROWS)):
        line = ""
        for column in range(COLUMNS):
            kinds = classify(column, row, pitch_x, pitch_y, die, macros, args.keepout)
            if (column, row) in checked:
                line += "#"
            elif "keep-out" in kinds:
                line += "k"
            elif "over a macro" in kinds or "macro edge" in kinds:
                line += "m"
            else:
                line += "."
        print(f"map {row:2d} {line}")

    # the windows that the listed nets' wiring crosses, drawn or not
    if args.nets:
        with open(args.nets) as handle:
            names = {line.strip() for line in handle if line.strip()}
        crossed = wiring_windows(args.def_file, names, pitch_x, pitch_y)
        drawn = sorted(cell for cell in crossed if cell in checked)
        missing = sorted(cell for cell in crossed if cell not in checked)
        print(f"drc_windows: the wiring of {len(names)} nets crosses {len(crossed)} windows, {len(drawn)} drawn")
        for cell in drawn:
            print(f"drc_windows: drawn ({cell[0]}, {cell[1]}) by {', '.join(checked[cell])}")
        for cell in missing:
            print(f"drc_windows: not drawn ({cell[0]}, {cell[1]})")


# windows that each wire segment and via of the named nets touches
def wiring_windows(path, names, pitch_x, pitch_y):
    cells = set()
    found = set()
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS")
    for entry in text[start:end].split("\n    - ")[1:]:
        name = entry.split()[0].replace("\\", "")
        if name not in names:
            continue
        found.add(name)
        for line in entry.split("\n"):
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", line)
            if not re.search(r"\b(ROUTED|NEW)\b", line) or not points:
                continue
            x1, y1 = int(points[0][0]), int(points[0][1])
            x2 = x1 if len(points) < 2 or points[1][0] == "*" else int(points[1][0])
            y2 = y1 if len(points) < 2 or points[1][1] == "*" else int(points[1][1])
            if "RECT" in line:
                x2, y2 = x1, y1
            for column in range(int(min(x1, x2) / 1000.0 / pitch_x), int(max(x1, x2) / 1000.0 / pitch_x) + 1):
                for row in range(int(min(y1, y2) / 1000.0 / pitch_y), int(max(y1, y2) / 1000.0 / pitch_y) + 1):
                    cells.add((column, row))
    if found != names:
        sys.exit(f"drc_windows: no wiring found for {', '.join(sorted(names - found))}")
    return cells


if __name__ == "__main__":
    main()
