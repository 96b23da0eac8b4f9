#!/usr/bin/env python3
# Floorplan and scan target check

import argparse
import collections
import glob
import os
import re
import sys

try:
    import odb
except ImportError:
    # Run again inside the layout database's own Python, which has odb
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-no_init", os.path.abspath(__file__), *sys.argv[1:]])

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
TARGET_UTILIZATION = 50.0
UTILIZATION_MARGIN = 3.0
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
CORE_INSET_UM = 2.0
KEEPOUT_UM = 30.0
ROW_HEIGHT_UM = 0.270
KEEPOUT_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
TOP_LAYER_LEVEL = 7
ABOVE_TOP = ["V7", "M8", "V8", "M9", "V9", "Pad"]
EAST_PIN_TOP_UM = 195.0
CLOCK_PIN_TOLERANCE_UM = 10.0
CHAIN_LIMIT = 1000
CHAIN_CLOCKS = {**{number: "clk_core" for number in range(14)}, 14: "clk_smp", 15: "clk_ring"}

# Targets of each layout: the release's, the compact derivative's and the speed grade's
PROFILES = {
    "release": {"results": "build/ofdm_acq", "floorplan": "floorplan.tcl", "floorplan_settings": ["utilization", "inset", "keepout"],
                "east_pin_top": EAST_PIN_TOP_UM, "power_config": "signoff/ofdm_acq.toml"},
    "compact": {"results": "build/ofdm_acq_compact", "floorplan": os.path.join("compact", "floorplan.tcl"),
                "floorplan_settings": ["inset", "keepout", "west_band", "channel", "band_rows", "die_area_ceiling"],
                "east_pin_top": 166.0, "power_config": "signoff/ofdm_acq_compact.toml"},
    "1g25": {"results": "build/ofdm_acq_1g25", "floorplan": os.path.join("compact", "floorplan.tcl"),
             "floorplan_settings": ["inset", "keepout", "west_band", "channel", "band_rows", "die_area_ceiling"],
             "east_pin_top": 166.0, "power_config": "signoff/ofdm_acq_1g25.toml"},
}
DIE_AREA_CEILING_UM2 = 60000.0
COMPACT_PROFILES = ("compact", "1g25")
SITE_WIDTH_UM = 0.054
MACRO_HALO_UM = 1.0

# Port registers of the compact layout
PORT_PREFIXES = ("fe_", "fft_", "plc_")
PORT_REGISTER_REACH_UM = 30.0
# Depth of the cone behind an input that reaches its registers through logic, buffers included
PORT_CONE_DEPTH = 16

# Spare cells of the compact layout: least count of each kind in every cluster, by master name
SPARE_MIX = [("SDFH*", r"SDFH", 2), ("BUF*", r"BUF", 4), ("INV*", r"INV", 1), ("NAND2*", r"NAND2", 1), ("NOR2*", r"NOR2", 1),
             ("AO*/OA*", r"AO|OA", 1), ("XOR*", r"XOR", 1)]
SPARE_NAME = r"spare_(\d+)_(?:tie|[a-z]+_\d+)"
SPARE_SHARE_PCT = (0.8, 2.0)
SPARE_ROW_REACH_UM = 22.0
SPARE_UNITS = ["u_acq_seq", "u_acq_regs", "u_ring_node"]
REACH_WINDOW_UM = (60.0, 54.0)
REACH_MARGIN_UM = 30.0
REACH_LEAST = {"flops": 4, "buffers": 8, "logic gates": 142}

# Speed grade: release 2.0's outline exactly, and spare flops on the other two clocks beside the logic that they
# clock, as clock: (unit, least unused flops, farthest from the unit's centre in um, whether in the west band)
GRADE_DIE_UM = (299.865, 199.910)
GRADE_SPARE_CLOCKS = {"clk_ring": ("u_ring_node", 8, 30.0, False), "clk_smp": ("u_smp_fifo", 4, 45.0, True)}

# Macro row from west to east, with the orientation that brings clk and address to the south end
MACRO_PLAN = [
    ("u_smp_buffer.u_bank0", "R180"),
    ("u_smp_buffer.u_bank1", "MX"),
    ("u_smp_buffer.u_bank2", "R180"),
    ("u_smp_buffer.u_bank3", "MX"),
    ("u_cp_corr.u_terms", "R180"),
    ("u_pilot_track.u_hist0", "R180"),
    ("u_pilot_track.u_hist1", "MX"),
    ("u_plc_search.u_score0", "R180"),
    ("u_plc_search.u_score1", "MX"),
]
MACRO_MASTER = "fakeram7_2048x39"

# Port prefixes by side and pin layer
PIN_SIDES = [
    ("west", "M4", ["clk_smp", "rst_smp_n", "fe_smp_", "fe_corr_"]),
    ("east", "M4", ["fft_"]),
    ("north", "M5", ["plc_"]),
    ("south", "M5", ["clk_core", "rst_core_n", "clk_ring", "rst_ring_n", "ring_", "scan_"]),
]

results = []


def report(name, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}", flush=True)


def plain(name):
    return name.replace("\\", "")


def some(items, count=5):
    items = list(items)
    shown = ", ".join(str(item) for item in items[:count])
    return shown + (f" and {len(items) - count} more" if len(items) > count else "")


def read_design(tech_lef, cell_lefs, def_file):
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    for lef in cell_lefs:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), def_file)
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{def_file} could not be read")
    return db, chip.getBlock()


def read_settings(flow_dir, makefile, profile):
    """The flow's own settings of outline, keep-out, routing layers and chains, each from the file that sets it."""
    floorplan = PROFILES[profile]["floorplan"]
    wanted = {name: (floorplan, rf"^\s*set\s+{name}\s+([0-9.]+)") for name in PROFILES[profile]["floorplan_settings"]}
    wanted.update({
        "routing": ("setup.tcl", r"^\s*set_routing_layers\s+(.*)$"),
        "chain_limit": ("scan_stitch.tcl", r"^\s*set\s+chain_limit\s+(\d+)"),
        "chain_plan": ("scan_stitch.tcl", r"^\s*set\s+chain_plan\s+\{(.*)\}\s*$"),
    })
    settings = {}
    for key, (name, pattern) in wanted.items():
        path = os.path.join(flow_dir, name)
        if not os.path.isfile(path):
            settings[key] = None
            continue
        found = re.findall(pattern, open(path).read(), re.M)
        settings[key] = found[-1] if found else None
    settings["tech_lef"] = None
    if os.path.isfile(makefile):
        found = re.findall(r"^\s*TECH_LEF\s*:?=\s*(\S+)", open(makefile).read(), re.M)
        if found:
            settings["tech_lef"] = found[-1].replace("$(RESULTS)", PROFILES[profile]["results"])
    return settings


def check_settings(settings):
    print("-- flow settings", flush=True)
    missing = [key for key, value in settings.items() if value is None]
    report("settings/read", not missing, f"not found: {', '.join(missing)}" if missing else "every setting found")
    if settings.get("utilization") is not None:
        value = 100 * float(settings["utilization"])
        report("settings/utilization", abs(value - TARGET_UTILIZATION) <= UTILIZATION_MARGIN, f"{value:.1f}% (target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_MARGIN:.0f})")
    if settings["inset"] is not None:
        report("settings/core_inset", abs(float(settings["inset"]) - CORE_INSET_UM) < 1e-6, f"{settings['inset']} um (plan {CORE_INSET_UM})")
    if settings["keepout"] is not None:
        report("settings/keepout", float(settings["keepout"]) >= KEEPOUT_UM, f"{settings['keepout']} um square (at least {KEEPOUT_UM:.0f})")
    if settings.get("die_area_ceiling") is not None:
        report("settings/die_area_ceiling", float(settings["die_area_ceiling"]) <= DIE_AREA_CEILING_UM2,
               f"{settings['die_area_ceiling']} um2 (at most {DIE_AREA_CEILING_UM2:.0f})")
    if settings["routing"] is not None:
        tops = [int(level) for level in re.findall(r"M\d+\s*-\s*M(\d+)", settings["routing"])]
        report("settings/routing_layers", bool(tops) and max(tops) <= TOP_LAYER_LEVEL,
               f"set_routing_layers {settings['routing'].strip()} (top at most M{TOP_LAYER_LEVEL})")
    if settings["chain_limit"] is not None:
        report("settings/chain_limit", int(settings["chain_limit"]) <= CHAIN_LIMIT, f"{settings['chain_limit']} flops (at most {CHAIN_LIMIT})")
    if settings["chain_plan"] is not None:
        plan = {}
        for clock, numbers in re.findall(r"(\w+)\s+\{([\d\s]*)\}", settings["chain_plan"]):
            plan.update({int(number): clock for number in numbers.split()})
        report("settings/chain_plan", plan == CHAIN_CLOCKS, f"{len(plan)} chains: {some(f'{number} {clock}' for number, clock in sorted(plan.items()))}")


def check_tech(tech_lef):
    print("-- technology", flush=True)
    text = open(tech_lef).read()
    found = [name for name in ABOVE_TOP if re.search(rf"^\s*LAYER\s+{name}\s*$", text, re.M)]
    report("tech/layers", not found, f"{tech_lef}: " + (f"holds {', '.join(found)}" if found else f"no layer above M{TOP_LAYER_LEVEL}"))


def um(value, dbu):
    return value / dbu


def check_outline(block, dbu, cell_area, macro_area, profile):
    print("-- outline", flush=True)
    die, core = block.getDieArea(), block.getCoreArea()
    width, height = um(die.dx(), dbu), um(die.dy(), dbu)
    ratio = width / height
    report("outline/aspect", abs(ratio / ASPECT - 1) <= ASPECT_TOLERANCE, f"die {width:.3f} x {height:.3f} um, {ratio:.4f}:1 (3:2)")
    insets = [um(core.xMin() - die.xMin(), dbu), um(core.yMin() - die.yMin(), dbu), um(die.xMax() - core.xMax(), dbu), um(die.yMax() - core.yMax(), dbu)]
    # The core snaps to sites and rows, so each inset may exceed the plan by up to one row
    report("outline/core_inset", all(CORE_INSET_UM - 1e-6 <= inset <= CORE_INSET_UM + 0.27 for inset in insets),
           "insets " + " ".join(f"{inset:.3f}" for inset in insets) + f" um (plan {CORE_INSET_UM})")
    core_area = um(core.dx(), dbu) * um(core.dy(), dbu)
    share = 100 * (cell_area + macro_area) / core_area
    if profile == "1g25":
        report("outline/die", abs(width - GRADE_DIE_UM[0]) < 5e-4 and abs(height - GRADE_DIE_UM[1]) < 5e-4,
               f"die {width:.3f} x {height:.3f} um (release 2.0's {GRADE_DIE_UM[0]:.3f} x {GRADE_DIE_UM[1]:.3f})")
    if profile in COMPACT_PROFILES:
        report("outline/die_area", width * height <= DIE_AREA_CEILING_UM2,
               f"{width * height:.1f} um2 (at most {DIE_AREA_CEILING_UM2:.0f}); ({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_area:.1f} um2 core = {share:.2f}%")
        return width
    report("outline/utilization", abs(share - TARGET_UTILIZATION) <= UTILIZATION_MARGIN,
           f"({cell_area:.1f} cells + {macro_area:.1f} macros) / {core_area:.1f} um2 core = {share:.2f}% (target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_MARGIN:.0f})")
    return width


def inside(box, area):
    return box.xMax() > area[0] and box.xMin() < area[2] and box.yMax() > area[1] and box.yMin() < area[3]


def covers(box, area):
    return box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]


def check_keepout(block, dbu):
    print("-- keep-out", flush=True)
    die = block.getDieArea()
    size = round(KEEPOUT_UM * dbu)
    area = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    cells = [plain(inst.getName()) for inst in block.getInsts() if inside(inst.getBBox(), area)]
    report("keepout/cells", not cells, f"{len(cells)} instances in the north-east {KEEPOUT_UM:.0f} um square" + (f": {some(cells)}" if cells else ""))
    placement = any(covers(blockage.getBBox(), area) for blockage in block.getBlockages())
    report("keepout/placement_blockage", placement, "a placement blockage covers the square" if placement else "no placement blockage covers the square")
    layers = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if obstruction.getBBox().getTechLayer() is not None and covers(obstruction.getBBox(), area)}
    absent = [layer for layer in KEEPOUT_LAYERS if layer not in layers]
    report("keepout/obstructions", not absent, f"missing on {', '.join(absent)}" if absent else f"obstructions on {', '.join(KEEPOUT_LAYERS)}")
    # Routed wires on M1-M5 in the square (a placed DEF has none yet)
    crossing, routed = set(), 0
    for net in block.getNets():
        routed += net.getWire() is not None
        for swire in net.getSWires():
            for shape in swire.getWires():
                layer = shape.getTechLayer()
                if layer is not None and layer.getName() in KEEPOUT_LAYERS and inside(shape, area):
                    crossing.add(plain(net.getName()))
        wire = net.getWire()
        if wire is not None:
            paths, path, shape = odb.dbWirePathItr(), odb.dbWirePath(), odb.dbWirePathShape()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(shape):
                    if shape.layer is not None and shape.layer.getName() in KEEPOUT_LAYERS and inside(shape.shape.getBox(), area):
                        crossing.add(plain(net.getName()))
    report("keepout/wires", not crossing, f"{len(crossing)} of {routed} routed nets wired on M1-M5 in the square" + (f": {some(sorted(crossing))}" if crossing else ""))


def pin_boxes(bterm):
    return [box for bpin in bterm.getBPins() for box in bpin.getBoxes()]


def check_pins(block, dbu, width, east_top):
    print("-- pins", flush=True)
    die = block.getDieArea()
    wrong, unplaced, unknown, sides = [], [], [], {}
    for bterm in block.getBTerms():
        name = plain(bterm.getName())
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        plan = [(side, layer) for side, layer, prefixes in PIN_SIDES if any(name == prefix or name.startswith(prefix) for prefix in prefixes if prefix.endswith("_")) or name in prefixes]
        boxes = pin_boxes(bterm)
        if not plan:
            unknown.append(name)
            continue
        if not boxes:
            unplaced.append(name)
            continue
        side, layer = plan[0]
        box = boxes[0]
        found = {"west": box.xMin() <= die.xMin(), "east": box.xMax() >= die.xMax(),
                 "south": box.yMin() <= die.yMin(), "north": box.yMax() >= die.yMax()}
        on = [key for key, touches in found.items() if touches]
        sides[side] = sides.get(side, 0) + 1
        if side not in on or box.getTechLayer().getName() != layer:
            wrong.append(f"{name} on {'/'.join(on) or 'no edge'} {box.getTechLayer().getName()} (plan {side} {layer})")
        elif side == "east" and um(box.yMax(), dbu) > east_top:
            wrong.append(f"{name} at y {um(box.yMax(), dbu):.2f} um (east pins below {east_top:.0f})")
        elif side == "north" and um(box.xMax(), dbu) > width - KEEPOUT_UM:
            wrong.append(f"{name} at x {um(box.xMax(), dbu):.2f} um, over the keep-out")
    report("pins/placed", not unplaced, f"{len(unplaced)} ports without a pin" + (f": {some(unplaced)}" if unplaced else ""))
    report("pins/known", not unknown, f"{len(unknown)} ports of no planned side" + (f": {some(unknown)}" if unknown else ""))
    report("pins/sides", not wrong, f"{sum(sides.values())} pins, " + ", ".join(f"{side} {count}" for side, count in sorted(sides.items()))
           + (f"; misplaced: {some(wrong)}" if wrong else ""))
    clock = block.findBTerm("clk_core")
    boxes = pin_boxes(clock) if clock else []
    if boxes:
        middle = um((boxes[0].xMin() + boxes[0].xMax()) / 2, dbu)
        report("pins/clk_core", abs(middle - width / 2) <= CLOCK_PIN_TOLERANCE_UM, f"at x {middle:.2f} um, die middle {width / 2:.2f} um")
    else:
        report("pins/clk_core", False, "clk_core has no pin")


def check_macros(block, dbu, compact=None):
    print("-- macros", flush=True)
    die = block.getDieArea()
    keepout_x = um(die.xMax(), dbu) - KEEPOUT_UM
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros/count", len(macros) == len(MACRO_PLAN) and all(inst.getMaster().getName() == MACRO_MASTER for inst in macros),
           f"{len(macros)} macros ({', '.join(sorted({inst.getMaster().getName() for inst in macros}))}), plan {len(MACRO_PLAN)} {MACRO_MASTER}")
    core_top = block.getCoreArea().yMax()
    placed, row = [], []
    boxes = []
    for path, orientation in MACRO_PLAN:
        found = [inst for inst in macros if plain(inst.getName()) == path or plain(inst.getName()).startswith(path + ".")]
        if len(found) != 1:
            report(f"macros/{path}", False, f"{len(found)} instances under {path}")
            continue
        inst = found[0]
        box = inst.getBBox()
        status = inst.getPlacementStatus()
        problems = []
        if inst.getOrient() != orientation:
            problems.append(f"orientation {inst.getOrient()} (plan {orientation})")
        # Flush: no row fits between the macro and the core top
        gap = um(core_top - box.yMax(), dbu)
        if not 0 <= gap < ROW_HEIGHT_UM:
            problems.append(f"top at {um(box.yMax(), dbu):.3f} um, {gap:.3f} um below the core top {um(core_top, dbu):.3f}")
        if status not in ("FIRM", "LOCKED", "COVER"):
            problems.append(f"status {status}")
        east = um(box.xMax(), dbu) + MACRO_HALO_UM
        clear = ""
        if compact is not None:
            clear = f", halo ends at x {east:.3f} um (keep-out from {keepout_x:.3f})"
            if east > keepout_x:
                problems.append(f"east edge and halo end at x {east:.3f} um, inside the keep-out from {keepout_x:.3f}")
        report(f"macros/{path}", not problems, "; ".join(problems) if problems else
               f"{inst.getOrient()} at ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}) um, {status}, {gap:.3f} um below the core top" + clear)
        placed.append(box.xMin())
        boxes.append((path, inst.getOrient(), box))
    report("macros/order", placed == sorted(placed) and len(placed) == len(MACRO_PLAN), "west to east as planned" if placed == sorted(placed) else "out of the planned order")
    if compact is not None:
        check_macro_row(block, dbu, boxes, compact)


def check_macro_row(block, dbu, boxes, settings):
    """West band, south band and the channels that the pins of each R180 macro face."""
    values = [settings.get(key) for key in ("west_band", "band_rows", "channel")]
    if None in values or not boxes:
        report("macros/row", False, "west_band, band_rows or channel not read, or no macro found")
        return
    west_band, band_rows, channel = float(values[0]), int(values[1]), float(values[2])
    problems = []
    first = um(boxes[0][2].xMin(), dbu)
    if abs(first - west_band) > SITE_WIDTH_UM:
        problems.append(f"first macro at x {first:.3f} um (west band {west_band})")

    # Each foot stands band_rows rows above the core; place_macro may shift it by up to 44 nm onto the M4 tracks.
    core_y0 = um(block.getCoreArea().yMin(), dbu)
    feet = [um(box.yMin(), dbu) for _, _, box in boxes]
    rows = [(foot - core_y0) / ROW_HEIGHT_UM for foot in feet]
    off = [f"{path} {count:.2f} rows" for (path, _, _), count in zip(boxes, rows) if abs(count - band_rows) > 0.5]
    if off:
        problems.append(f"south band of {some(off, 3)} (plan {band_rows})")

    # R180 turns the pins east, into a channel before the next macro
    narrow, channels = [], []
    for (path, orientation, box), (_, _, following) in zip(boxes, boxes[1:]):
        if orientation != "R180":
            continue
        gap = um(following.xMin() - box.xMax(), dbu)
        channels.append(gap)
        if gap < channel - SITE_WIDTH_UM:
            narrow.append(f"east of {path} {gap:.3f} um")
    if narrow:
        problems.append(f"channels narrower than {channel}: {some(narrow, 3)}")
    if not channels:
        problems.append("no R180 macro with a neighbour to its east")
    report("macros/row", not problems, "; ".join(problems) if problems else
           f"first macro at x {first:.3f} um (west band {west_band}), feet {min(rows):.2f} rows above the core (band {band_rows}), "
           f"{len(channels)} channels of {min(channels):.3f} to {max(channels):.3f} um (plan {channel})")


def driver_of(net):
    """(instance iterm, None) or (None, port bterm) that drives a net."""
    if net is None:
        return None, None
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return None, bterm
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm, None
    return None, None


def is_repeater(master):
    return re.match(r"(BUF|INV|HB\d)", master.getName()) is not None


def inverting(master):
    return master.getName().startswith("INV")


def signal_input(inst):
    pins = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
    return pins[0] if len(pins) == 1 else None


def trace_back(iterm, through_clock_gates=False):
    """Follow a pin back through buffers and inverters (and clock gates). Returns (source iterm or bterm, inversions)."""
    net, inversions = iterm.getNet(), 0
    for _ in range(256):
        driver, port = driver_of(net)
        if port is not None:
            return port, inversions
        if driver is None:
            return None, inversions
        inst = driver.getInst()
        master = inst.getMaster()
        if through_clock_gates and master.getName().startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
            continue
        if is_repeater(master) and signal_input(inst) is not None:
            inversions += inverting(master)
            net = signal_input(inst).getNet()
            continue
        return driver, inversions
    return None, inversions


def read_chains(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock", "polarity"]:
            raise RuntimeError(f"{path}: header {header} is not chain, position, instance, clock, polarity")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("+", "-"):
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
            rows.append((int(fields[0]), int(fields[1]), plain(fields[2]), fields[3], fields[4]))
    return rows


def check_chains(block, path, spares=False, used=frozenset()):
    print("-- scan chains", flush=True)
    rows = read_chains(path)
    chains = {}
    for chain, position, name, clock, polarity in rows:
        chains.setdefault(chain, []).append((position, name, clock, polarity))
    report("chains/count", sorted(chains) == sorted(CHAIN_CLOCKS), f"{len(chains)} chains numbered {some(sorted(chains), 12)} (plan 0 to 15)")
    instances = {plain(inst.getName()): inst for inst in block.getInsts()}
    listed = [name for chain, _, name, _, _ in rows if name != f"scan_out[{chain}]"]
    counted = collections.Counter(listed)
    twice = sorted(name for name, count in counted.items() if count > 1)
    flops = {name for name, inst in instances.items() if inst.findITerm("SI") is not None and inst.findITerm("SE") is not None}
    # A spare flop that a metal change used is a scan flop like any other, and must be in a chain
    spare_flops = {name for name in flops if spares and name.startswith("spare_") and name not in used}
    flops -= spare_flops
    left_out = sorted(flops - set(listed))
    report("chains/complete", not twice and not left_out,
           f"{len(listed)} of {len(flops)} scan flops in chains" + (f"; left out: {some(left_out)}" if left_out else "") + (f"; listed twice: {some(twice)}" if twice else ""))
    # Only flops with an asynchronous reset (the reset synchronizers) have no scan twin in the kit
    plain_flops = [name for name, inst in instances.items() if re.match(r"(DFF|SDF)", inst.getMaster().getName()) and name not in flops
                   and name not in spare_flops]
    unscannable = [name for name in plain_flops if not instances[name].getMaster().getName().startswith("DFFASR")]
    report("chains/unscanned", not unscannable, f"{len(plain_flops) - len(unscannable)} flops with an asynchronous reset stay out of the chains"
           + (f"; plain flops without scan: {some(unscannable)}" if unscannable else ""))
    if spares:
        chained = sorted({name for name in listed if name.startswith("spare_") and name not in used})
        used_chained = sorted({name for name in listed if name in used})
        report("chains/spares", not chained, f"{len(chained)} unused spare cells in chains" + (f": {some(chained)}" if chained else "")
               + f", {len(spare_flops - set(listed))} unused spare scan flops left out, {len(used_chained)} used spare flops chained"
               + (f" ({some(used_chained)})" if used_chained else ""))
    for chain in sorted(chains):
        cells = sorted(chains[chain])
        problems = []
        # The last row of a chain is its scan_out port, with the polarity that leaves the block
        end = cells.pop() if cells and cells[-1][1] == f"scan_out[{chain}]" else None
        if end is None:
            problems.append(f"no closing row for scan_out[{chain}]")
        if [position for position, _, _, _ in cells + ([end] if end else [])] != list(range(len(cells) + bool(end))):
            problems.append("positions are not 0 to n-1")
        if len(cells) > CHAIN_LIMIT:
            problems.append(f"{len(cells)} flops (at most {CHAIN_LIMIT})")
        planned = CHAIN_CLOCKS.get(chain)
        stated = {clock for _, _, clock, _ in cells + ([end] if end else [])}
        if stated != {planned}:
            problems.append(f"listed on {', '.join(sorted(stated))} (plan {planned})")
        if cells and re.search(r"\.stage1(\[\d+\])?$", cells[-1][1]):
            problems.append(f"ends on a synchronizer's first stage, {cells[-1][1]}")
        previous, parity = find_port(block, "scan_in", chain), 0
        wrong_clock, broken, wrong_polarity = [], [], []
        for position, name, _, polarity in cells:
            inst = instances.get(name)
            if inst is None or inst.findITerm("SI") is None:
                broken.append(f"{name} is no scan flop of the DEF")
                previous = None
                continue
            source, inversions = trace_back(inst.findITerm("SI"))
            if not same_pin(source, previous):
                broken.append(f"{name}/SI is fed by {describe(source)}, not by {describe(previous)}")
            parity = (parity + inversions) % 2
            if polarity != "+-"[parity]:
                wrong_polarity.append(f"{name} is {polarity}, traced {'+-'[parity]}")
            clock, _ = trace_back(inst.findITerm("CLK"), through_clock_gates=True)
            if clock is None or hasattr(clock, "getInst") or plain(clock.getName()) != planned:
                wrong_clock.append(f"{name} clocked from {describe(clock)}")
            output = inst.findITerm("QN") or inst.findITerm("Q")
            previous = output
            parity = (parity + (output is not None and output.getMTerm().getName() == "QN")) % 2
        scan_out = find_port(block, "scan_out", chain)
        if scan_out is None:
            broken.append(f"no port scan_out[{chain}]")
        else:
            source, inversions = trace_back_port(scan_out)
            if not same_pin(source, previous):
                broken.append(f"scan_out[{chain}] is fed by {describe(source)}, not by {describe(previous)}")
            parity = (parity + inversions) % 2
            if end is not None and end[3] != "+-"[parity]:
                wrong_polarity.append(f"scan_out[{chain}] is {end[3]}, traced {'+-'[parity]}")
        problems += [some(broken, 3)] if broken else []
        problems += [f"clocks: {some(wrong_clock, 3)}"] if wrong_clock else []
        problems += [f"polarity: {some(wrong_polarity, 3)}"] if wrong_polarity else []
        report(f"chains/{chain}", not problems, "; ".join(problems) if problems else
               f"{len(cells)} flops on {planned}, stitched from scan_in[{chain}] to scan_out[{chain}] in the DEF, polarities as listed")


def find_port(block, name, bit):
    for spelling in (f"{name}[{bit}]", f"{name}\\[{bit}\\]"):
        bterm = block.findBTerm(spelling)
        if bterm is not None:
            return bterm
    return None


def same_pin(one, other):
    if one is None or other is None:
        return False
    if hasattr(one, "getInst") != hasattr(other, "getInst"):
        return False
    if hasattr(one, "getInst"):
        return one.getInst().getName() == other.getInst().getName() and one.getMTerm().getName() == other.getMTerm().getName()
    return one.getName() == other.getName()


def describe(pin):
    if pin is None:
        return "nothing"
    if hasattr(pin, "getInst"):
        return f"{plain(pin.getInst().getName())}/{pin.getMTerm().getName()}"
    return f"port {plain(pin.getName())}"


def trace_back_port(bterm):
    net = bterm.getNet()
    if net is None:
        return None, 0
    driver, port = driver_of(net)
    if port is not None:
        return port, 0
    if driver is None:
        return None, 0
    inst = driver.getInst()
    if is_repeater(inst.getMaster()) and signal_input(inst) is not None:
        return trace_back(signal_input(inst))
    return driver, 0


def is_register(master):
    # The database is read without Liberty, so a register is known by its master's name
    return re.match(r"(DFF|SDF|DHL|DLL|ASYNC_DFF)", master.getName()) is not None


def centre(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def port_registers(bterm):
    """Registers right behind an input or right before an output, through buffers and inverters: {name: inst}."""
    output = bterm.getIoType() == "OUTPUT"
    found, seen = {}, set()
    nets = [bterm.getNet()] if bterm.getNet() is not None else []
    while nets:
        net = nets.pop()
        if net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if iterm.isOutputSignal() != output:
                continue
            inst = iterm.getInst()
            if is_register(inst.getMaster()):
                found[plain(inst.getName())] = inst
            elif re.match(r"(BUF|INV|HB)", inst.getMaster().getName()):
                nets += [other.getNet() for other in inst.getITerms() if other.isOutputSignal() != output
                         and other.getNet() is not None and other.getMTerm().getSigType() == "SIGNAL"]
    return found


def registers_through_logic(bterm):
    """Every register that an input reaches through logic before any other register, up to PORT_CONE_DEPTH cells: {name: inst}."""
    found, seen = {}, set()
    nets = [bterm.getNet()] if bterm.getNet() is not None else []
    for _ in range(PORT_CONE_DEPTH + 1):
        following = []
        for net in nets:
            if net.getName() in seen:
                continue
            seen.add(net.getName())
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    continue
                inst = iterm.getInst()
                master = inst.getMaster()
                if is_register(master):
                    found[plain(inst.getName())] = inst
                    continue
                # a clock gate or a memory ends the cone
                if master.isBlock() or master.getName().startswith("ICG"):
                    continue
                following += [output.getNet() for output in inst.getITerms() if output.isOutputSignal() and output.getNet() is not None]
        nets = following
    return found


def check_port_registers(block, dbu):
    print("-- port registers", flush=True)
    ports, missing, pairs = 0, [], []
    for bterm in sorted(block.getBTerms(), key=lambda bterm: plain(bterm.getName())):
        port = plain(bterm.getName())
        if not port.startswith(PORT_PREFIXES):
            continue
        ports += 1
        registers = port_registers(bterm)
        if not registers and bterm.getIoType() == "INPUT":
            registers = registers_through_logic(bterm)
        boxes = pin_boxes(bterm)
        if not registers or not boxes:
            missing.append(port + ("" if boxes else " (no pin)"))
            continue
        pin_x, pin_y = centre(boxes[0])
        for name, inst in sorted(registers.items()):
            x, y = centre(inst.getBBox())
            pairs.append((um(((x - pin_x) ** 2 + (y - pin_y) ** 2) ** 0.5, dbu), name, port))
    report("port_registers/found", ports > 0 and not missing, f"{ports - len(missing)} of {ports} fe_, fft_ and plc_ ports with their registers found"
           + (f"; none found for {some(missing)}" if missing else ""))
    far = sorted((pair for pair in pairs if pair[0] > PORT_REGISTER_REACH_UM), reverse=True)
    if not pairs:
        report("port_registers/distance", False, "no port register found")
        return
    worst = max(pairs)
    distinct = len({name for _, name, _ in pairs})
    report("port_registers/distance", not far,
           f"{len(far)} of {len(pairs)} port registers over {PORT_REGISTER_REACH_UM:.0f} um from their pins: "
           + some(f"{name} ({port}) {distance:.1f} um" for distance, name, port in far) if far else
           f"{len(pairs)} port registers ({distinct} cells) within {PORT_REGISTER_REACH_UM:.0f} um of their pins, "
           f"worst {worst[1]} ({worst[2]}) at {worst[0]:.1f} um")


def read_spares(path, clocks=None):
    """{instance: (cluster, master, x_um, y_um, used)}. A metal change's table adds a sixth column, used (yes or no).
    With a dict as clocks, the table must have a clock column after y_um, which fills the dict by instance."""
    rows = {}
    columns = ["cluster", "instance", "master", "x_um", "y_um"]
    if clocks is not None:
        return read_spares_with_clocks(path, columns, rows, clocks)
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header not in (columns, columns + ["used"]):
            raise RuntimeError(f"{path}: header {header} is not cluster, instance, master, x_um, y_um and an optional used")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or plain(fields[1]) in rows:
                    raise ValueError
                used = fields[5] if len(fields) > 5 else "no"
                if used not in ("yes", "no"):
                    raise ValueError
                rows[plain(fields[1])] = (int(fields[0]), fields[2], float(fields[3]), float(fields[4]), used == "yes")
            except ValueError:
                raise RuntimeError(f"{path}:{number}: unreadable or repeated row {line.strip()!r}") from None
    return rows


def read_spares_with_clocks(path, columns, rows, clocks):
    """The speed grade's table: a clock column (a port for flops, - for the rest), then an optional used."""
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header not in (columns + ["clock"], columns + ["clock", "used"]):
            raise RuntimeError(f"{path}: header {header} is not cluster, instance, master, x_um, y_um, clock and an optional used")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header) or plain(fields[1]) in rows or not fields[5]:
                    raise ValueError
                used = fields[6] if len(fields) > 6 else "no"
                if used not in ("yes", "no"):
                    raise ValueError
                rows[plain(fields[1])] = (int(fields[0]), fields[2], float(fields[3]), float(fields[4]), used == "yes")
                clocks[plain(fields[1])] = fields[5]
            except ValueError:
                raise RuntimeError(f"{path}:{number}: unreadable or repeated row {line.strip()!r}") from None
    return rows


def read_marks(path):
    """Dont-touch marks of the database: {(kind, name): marked}, kind instance or net."""
    marks = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["kind", "name", "dont_touch"]:
            raise RuntimeError(f"{path}: header {header} is not kind, name, dont_touch")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[0] not in ("instance", "net") or fields[2] not in ("0", "1"):
                raise RuntimeError(f"{path}:{number}: unreadable row {line.strip()!r}")
            marks[(fields[0], plain(fields[1]))] = fields[2] == "1"
    return marks


def spare_kind(master):
    name = master.getName()
    if is_register(master):
        return "flops"
    if name.startswith("BUF"):
        return "buffers"
    if name.startswith("TIE"):
        return "ties"
    return "logic gates"


def distance_to_box(x, y, box):
    dx = max(box.xMin() - x, 0, x - box.xMax())
    dy = max(box.yMin() - y, 0, y - box.yMax())
    return (dx * dx + dy * dy) ** 0.5


def check_spares(block, dbu, path, table, marks=None, clocks=None, west_band=None):
    print("-- spare cells", flush=True)
    used = {name for name, row in table.items() if row[4]}
    spares, clusters, others, standard = {}, {}, collections.Counter(), 0
    units = {unit: [] for unit in SPARE_UNITS}
    for inst in block.getInsts():
        name, master = plain(inst.getName()), inst.getMaster()
        if not master.isBlock() and not re.match(r"(TAPCELL|FILLER|DECAP)", master.getName()):
            standard += 1
        match = re.fullmatch(SPARE_NAME, name)
        if match:
            spares[name] = inst
            clusters.setdefault(int(match.group(1)), []).append(inst)
        elif name.startswith("spare_"):
            others[master.getName()] += 1
        unit = name.split(".", 1)[0]
        if "." in name and unit in units:
            units[unit].append(inst)

    # compare the DEF's spare cells with the table
    absent = sorted(set(table) - set(spares))
    extra = sorted(set(spares) - set(table))
    moved = []
    for name in sorted(set(table) & set(spares)):
        cluster, master, x, y, _ = table[name]
        inst = spares[name]
        cell_x, cell_y = inst.getLocation()
        if inst.getMaster().getName() != master:
            moved.append(f"{name} is {inst.getMaster().getName()} (table {master})")
        elif max(abs(cell_x - x * dbu), abs(cell_y - y * dbu)) > 0.001 * dbu + 1e-6:
            moved.append(f"{name} at ({um(cell_x, dbu):.3f}, {um(cell_y, dbu):.3f}) um (table {x:.3f}, {y:.3f})")
        elif cluster != int(re.fullmatch(SPARE_NAME, name).group(1)):
            moved.append(f"{name} listed in cluster {cluster}")
    problems = ([f"not in the DEF: {some(absent, 3)}"] if absent else []) + ([f"not in the table: {some(extra, 3)}"] if extra else [])
    problems += [f"differ: {some(moved, 3)}"] if moved else []
    added = f"; {sum(others.values())} other instances start with spare_ ({some(f'{count} {master}' for master, count in others.most_common())})" if others else ""
    report("spares/table", bool(table) and not problems, ("; ".join(problems) if problems else
           f"{len(spares)} spare cells in {len(clusters)} clusters match the {len(table)} rows of {path} (instances, masters, positions within 1 nm)")
           + (f", {len(used)} marked used" if used else "") + added)
    if not clusters:
        report("spares/found", False, "no instance named spare_<cluster>_<kind>_<n> or spare_<cluster>_tie")
        return

    # check each cluster's mix
    short, fewest = [], {}
    for number, cells in sorted(clusters.items()):
        masters = [inst.getMaster().getName() for inst in cells]
        lacking = []
        for label, pattern, least in SPARE_MIX:
            count = sum(re.match(pattern, master) is not None for master in masters)
            fewest[label] = min(fewest.get(label, count), count)
            if count < least:
                lacking.append(f"{count} {label}")
        ties = sum(re.match(r"TIE(LO|HI)", master) is not None for master in masters)
        if ties != 1:
            lacking.append(f"{ties} tie cells")
        if lacking:
            short.append(f"cluster {number} has {', '.join(lacking)}")
    report("spares/mix", not short, f"{len(short)} of {len(clusters)} clusters short: {some(short, 3)}" if short else
           f"{len(clusters)} clusters, each with one tie cell, the fewest of each kind in a cluster " + ", ".join(f"{fewest[label]} {label}" for label, _, _ in SPARE_MIX)
           + " (needed " + ", ".join(str(least) for _, _, least in SPARE_MIX) + ")")

    # check threshold voltage, placement status and the keep-out
    die = block.getDieArea()
    size = round(KEEPOUT_UM * dbu)
    keepout = (die.xMax() - size, die.yMax() - size, die.xMax(), die.yMax())
    cells = sorted(spares.items())
    threshold = [f"{name} {inst.getMaster().getName()}" for name, inst in cells if not re.search(r"_ASAP7_75t_[LR]$", inst.getMaster().getName())]
    report("spares/threshold", not threshold, f"{len(threshold)} spare cells of neither L nor R threshold voltage: {some(threshold)}" if threshold else
           f"{len(cells)} spare cells of L or R threshold voltage")
    loose = [f"{name} {inst.getPlacementStatus()}" for name, inst in cells if inst.getPlacementStatus() not in ("FIRM", "FIXED", "LOCKED")]
    report("spares/status", not loose, f"{len(loose)} spare cells neither fixed nor locked: {some(loose)}" if loose else "every spare cell fixed or locked")
    inside_keepout = [name for name, inst in cells if inside(inst.getBBox(), keepout)]
    report("spares/keepout", not inside_keepout, f"{len(inside_keepout)} spare cells in the north-east {KEEPOUT_UM:.0f} um square"
           + (f": {some(inside_keepout)}" if inside_keepout else ""))

    # trace every unused spare's pins: inputs to the cluster's tie cell, flop clocks to clk_core (or the clock that
    # the speed grade's table names), outputs open
    untied, unclocked, driving, inputs = [], [], [], 0
    traced = collections.Counter()
    for name, inst in cells:
        if name in used:
            continue
        tie = f"spare_{re.fullmatch(SPARE_NAME, name).group(1)}_tie"
        for iterm in inst.getITerms():
            pin = iterm.getMTerm().getName()
            if iterm.isInputSignal() and is_register(inst.getMaster()) and pin == "CLK":
                source, _ = trace_back(iterm, through_clock_gates=True)
                wanted = "clk_core" if clocks is None else clocks.get(name, "-")
                if source is None or hasattr(source, "getInst") or plain(source.getName()) != wanted:
                    unclocked.append(f"{name}/CLK from {describe(source)}" + ("" if clocks is None else f" (table {wanted})"))
                else:
                    traced[wanted] += 1
            elif iterm.isInputSignal():
                inputs += 1
                driver, port = driver_of(iterm.getNet())
                if driver is None or plain(driver.getInst().getName()) != tie:
                    untied.append(f"{name}/{pin} on {describe(port or driver)}")
            elif iterm.isOutputSignal() and name != tie and iterm.getNet() is not None:
                net = iterm.getNet()
                loads = [describe(other) for other in net.getITerms() if not same_pin(other, iterm) and not other.isOutputSignal()]
                loads += [describe(bterm) for bterm in net.getBTerms()]
                if loads:
                    driving.append(f"{name}/{pin} drives {some(loads, 2)}")
    report("spares/tie_inputs", not untied, f"{len(untied)} of {inputs} spare inputs not on their cluster's tie cell: {some(untied, 3)}" if untied else
           f"{inputs} spare inputs (flop clocks aside) on their cluster's tie cell")
    flops = sum(is_register(inst.getMaster()) for name, inst in cells if name not in used)
    if clocks is None:
        report("spares/clock", flops > 0 and not unclocked, f"{len(unclocked)} of {flops} spare flops not clocked from clk_core: {some(unclocked, 3)}" if unclocked else
               f"{flops} spare flops clocked from port clk_core" + (" (used ones aside)" if used else ""))
    else:
        report("spares/clock", flops > 0 and not unclocked, f"{len(unclocked)} of {flops} spare flops not clocked as the table lists: {some(unclocked, 3)}" if unclocked else
               f"{flops} spare flops clocked as the table lists: " + ", ".join(f"{count} from {clock}" for clock, count in sorted(traced.items()))
               + (" (used ones aside)" if used else ""))
        check_spare_clocks(block, dbu, cells, used, clocks, west_band)
    report("spares/outputs_open", not driving, f"{len(driving)} spare outputs drive pins: {some(driving, 3)}" if driving else
           "no spare output drives a pin" + (" (used ones aside)" if used else ""))
    if used:
        check_used_spares(spares, used)
    if marks is not None:
        check_spare_marks(spares, marks)

    # take the spares' share of the standard cells, taps, fill and decap aside
    share = 100 * len(spares) / standard if standard else 0.0
    low, high = SPARE_SHARE_PCT
    report("spares/share", low <= share <= high, f"{len(spares)} of {standard} standard cells = {share:.2f}% (from {low} to {high}%)")

    # measure every row segment from its nearest cluster centre
    centres = {}
    for number, members in clusters.items():
        points = [centre(inst.getBBox()) for inst in members]
        centres[number] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    worst = (-1.0, None, None)
    for row in block.getRows():
        box = row.getBBox()
        distance, number = min((distance_to_box(x, y, box), number) for number, (x, y) in centres.items())
        worst = max(worst, (um(distance, dbu), row.getName(), number))
    rows = block.getRows()
    report("spares/rows", bool(rows) and worst[0] <= SPARE_ROW_REACH_UM,
           f"{len(rows)} row segments, the farthest {worst[1]} at {worst[0]:.1f} um from cluster {worst[2]} (at most {SPARE_ROW_REACH_UM:.0f})")

    # count the spares within reach of each unit
    width, height = REACH_WINDOW_UM
    for unit, members in units.items():
        if not members:
            report(f"spares/reach/{unit}", False, f"no cell named {unit}.*")
            continue
        points = [centre(inst.getBBox()) for inst in members]
        middle_x = um(sum(x for x, _ in points) / len(points), dbu)
        middle_y = um(sum(y for _, y in points) / len(points), dbu)
        x0, x1 = max(middle_x - width / 2 - REACH_MARGIN_UM, um(die.xMin(), dbu)), min(middle_x + width / 2 + REACH_MARGIN_UM, um(die.xMax(), dbu))
        y0, y1 = max(middle_y - height / 2 - REACH_MARGIN_UM, um(die.yMin(), dbu)), min(middle_y + height / 2 + REACH_MARGIN_UM, um(die.yMax(), dbu))
        counts = collections.Counter()
        for _, inst in cells:
            x, y = centre(inst.getBBox())
            if x0 <= um(x, dbu) <= x1 and y0 <= um(y, dbu) <= y1:
                counts[spare_kind(inst.getMaster())] += 1
        report(f"spares/reach/{unit}", all(counts[kind] >= least for kind, least in REACH_LEAST.items()),
               f"{len(members)} cells around ({middle_x:.1f}, {middle_y:.1f}) um, window ({x0:.1f}, {y0:.1f}) to ({x1:.1f}, {y1:.1f}) um: "
               + ", ".join(f"{counts[kind]} {kind}" for kind in REACH_LEAST) + " (at least " + ", ".join(str(least) for least in REACH_LEAST.values()) + ")")


def check_used_spares(spares, used):
    """A used spare: every data input driven and one off the tie cell, an output that drives logic, flops on a clock
    port and on scan_en. Placement, threshold and scan order are checked with the other spares and the chains."""
    floating, tied_only, unloaded, unclocked, unenabled, clocks = [], [], [], [], [], collections.Counter()
    used = used & set(spares)
    for name in sorted(used):
        inst = spares[name]
        tie = f"spare_{re.fullmatch(SPARE_NAME, name).group(1)}_tie"
        if name == tie:
            continue
        register = is_register(inst.getMaster())
        data = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()
                and not (register and iterm.getMTerm().getName() in ("CLK", "SE", "SI"))]
        on_tie = 0
        for iterm in data:
            driver, port = driver_of(iterm.getNet())
            if driver is None and port is None:
                floating.append(f"{name}/{iterm.getMTerm().getName()}")
            elif driver is not None and plain(driver.getInst().getName()) == tie:
                on_tie += 1
        if data and on_tie == len(data):
            tied_only.append(name)

        # a flop's output also feeds the next flop's SI, which does not count as logic
        loads = []
        for iterm in inst.getITerms():
            if iterm.isOutputSignal() and iterm.getNet() is not None:
                net = iterm.getNet()
                loads += [other for other in net.getITerms() if not same_pin(other, iterm) and not other.isOutputSignal()
                          and other.getMTerm().getName() != "SI"]
                loads += list(net.getBTerms())
        if not loads:
            unloaded.append(name)
        if not register:
            continue
        source, _ = trace_back(inst.findITerm("CLK"), through_clock_gates=True)
        if source is None or hasattr(source, "getInst") or plain(source.getName()) not in set(CHAIN_CLOCKS.values()):
            unclocked.append(f"{name}/CLK from {describe(source)}")
        else:
            clocks[plain(source.getName())] += 1
        source, inversions = trace_back(inst.findITerm("SE"))
        if source is None or hasattr(source, "getInst") or plain(source.getName()) != "scan_en" or inversions % 2:
            unenabled.append(f"{name}/SE from {describe(source)}" + (" inverted" if inversions % 2 else ""))
    gates = len([name for name in used if not is_register(spares[name].getMaster())])
    report("spares/used_inputs", not floating and not tied_only,
           "; ".join(([f"undriven: {some(floating, 3)}"] if floating else []) + ([f"every data input on the tie cell: {some(tied_only, 3)}"] if tied_only else []))
           or f"{len(used)} used spare cells, every data input driven and one at least off the tie cell")
    report("spares/used_outputs", not unloaded, f"{len(unloaded)} used spare cells drive no logic: {some(unloaded, 3)}" if unloaded else
           f"{len(used)} used spare cells ({gates} gates) each drive logic")
    flops = len(used) - gates
    if flops:
        report("spares/used_clock", not unclocked, f"{len(unclocked)} of {flops} used spare flops off every clock port: {some(unclocked, 3)}" if unclocked else
               f"{flops} used spare flops clocked from a clock port: " + ", ".join(f"{count} from {clock}" for clock, count in sorted(clocks.items())))
        report("spares/used_scan_enable", not unenabled, f"{len(unenabled)} of {flops} used spare flops not enabled by scan_en: {some(unenabled, 3)}" if unenabled else
               f"{flops} used spare flops with SE from port scan_en")


def check_spare_marks(spares, marks):
    """Every spare gate and tie cell, used or not, and every cluster's tie net keep their dont-touch mark."""
    gates = sorted(name for name, inst in spares.items() if not is_register(inst.getMaster()))
    missing = [name for name in gates if ("instance", name) not in marks]
    cleared = [name for name in gates if marks.get(("instance", name)) is False]
    nets = sorted(name for kind, name in marks if kind == "net")
    cleared_nets = [name for name in nets if not marks[("net", name)]]
    problems = ([f"not in the marks: {some(missing, 3)}"] if missing else []) + ([f"not dont-touch: {some(cleared, 3)}"] if cleared else [])
    problems += [f"tie nets not dont-touch: {some(cleared_nets, 3)}"] if cleared_nets else []
    report("spares/dont_touch", bool(gates) and not problems, "; ".join(problems) if problems else
           f"{len(gates)} spare gates and tie cells and {len(nets)} tie nets dont-touch")


def check_spare_clocks(block, dbu, cells, used, clocks, west_band):
    """Speed grade: enough unused spare flops on each other clock, traced to its port and placed beside its unit."""
    for clock, (unit, least, reach, in_west_band) in sorted(GRADE_SPARE_CLOCKS.items()):
        members = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(unit + ".")]
        if not members:
            report(f"spares/{clock}", False, f"no cell named {unit}.*")
            continue
        points = [centre(inst.getBBox()) for inst in members]
        unit_x = um(sum(x for x, _ in points) / len(points), dbu)
        unit_y = um(sum(y for _, y in points) / len(points), dbu)
        listed, near, far = 0, 0, []
        for name, inst in cells:
            if name in used or not is_register(inst.getMaster()) or clocks.get(name) != clock:
                continue
            listed += 1
            source, _ = trace_back(inst.findITerm("CLK"), through_clock_gates=True)
            x, y = (um(value, dbu) for value in centre(inst.getBBox()))
            distance = ((x - unit_x) ** 2 + (y - unit_y) ** 2) ** 0.5
            on_clock = source is not None and not hasattr(source, "getInst") and plain(source.getName()) == clock
            placed = distance <= reach and (not in_west_band or (west_band is not None and x < west_band))
            if on_clock and placed:
                near += 1
            else:
                far.append(f"{name} at ({x:.1f}, {y:.1f}) um, {distance:.1f} um" + ("" if on_clock else f", clocked from {describe(source)}"))
        where = f"within {reach:.0f} um of {unit}'s centre ({unit_x:.1f}, {unit_y:.1f}) um" + (f" and west of x = {west_band} um" if in_west_band else "")
        report(f"spares/{clock}", near >= least, f"{near} of {listed} unused spare flops listed on {clock} clocked from it {where} (at least {least})"
               + (f"; elsewhere: {some(far, 3)}" if far else ""))


def read_sources(path):
    """The chip's feed points from the sign-off configuration's [power] sources: {net: [(layer, x, y)]}."""
    text = open(path).read()
    sources = {}
    for net, body in re.findall(r"^sources\.(\w+)\s*=\s*\[(.*?)^\]", text, re.M | re.S):
        points = re.findall(r'\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]', body)
        sources[net] = [(layer, float(x), float(y)) for layer, x, y in points]
    return sources


def check_feed_points(block, dbu, config):
    print("-- feed points", flush=True)
    sources = read_sources(config)
    report("feed/read", bool(sources) and all(sources.values()),
           ", ".join(f"{net} {len(points)} points" for net, points in sources.items()) or f"no [power] sources in {config}")
    straps = {}
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer() is None:
                    continue
                straps.setdefault(box.getTechLayer().getName(), []).append((net.getName(), box))
    for net, points in sources.items():
        off = []
        wrong = []
        for layer, x, y in points:
            px, py = round(x * dbu), round(y * dbu)
            found = {owner for owner, box in straps.get(layer, [])
                     if box.xMin() <= px <= box.xMax() and box.yMin() <= py <= box.yMax()}
            if not found:
                off.append(f"{layer} ({x:g}, {y:g})")
            elif found != {net}:
                wrong.append(f"{layer} ({x:g}, {y:g}) on {', '.join(sorted(found))}")
        report(f"feed/{net}", not off and not wrong,
               f"{len(points) - len(off) - len(wrong)} of {len(points)} points on a {net} strap"
               + (f"; off every strap: {some(off)}" if off else "") + (f"; on another net: {some(wrong)}" if wrong else ""))


def check_layers(block, def_text):
    print("-- routing layers", flush=True)
    tracks = sorted({grid.getTechLayer().getName() for grid in block.getTrackGrids()})
    high = [name for name in tracks if block.getDataBase().getTech().findLayer(name).getRoutingLevel() > TOP_LAYER_LEVEL]
    report("layers/tracks", bool(tracks) and not high, f"tracks on {', '.join(tracks)}" + (f"; above M{TOP_LAYER_LEVEL}: {', '.join(high)}" if high else ""))
    used = sorted(set(re.findall(r"(?<![\w.\\])(V7|M8|V8|M9|V9)(?![\w.])", def_text)))
    report("layers/def", not used, f"the DEF names {', '.join(used)}" if used else f"the DEF names no layer above M{TOP_LAYER_LEVEL}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed design and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--profile", choices=sorted(PROFILES), default="release", help="targets of the release layout, the compact derivative or the speed grade")
    parser.add_argument("--def", dest="def_file", default=None, help="placed DEF (3_1_gpl or later; default: the profile's 3_1_gpl.def)")
    parser.add_argument("--netlist", default=None, help="synthesized netlist that sized the floorplan (default: the profile's 1_synth.v)")
    parser.add_argument("--chains", default=None, help="chain, position, instance, clock, polarity (default: the profile's scan_chains.tsv)")
    parser.add_argument("--spares", default=None, help="compact profile: cluster, instance, master, x_um, y_um and an optional used (default: the profile's spare_cells.tsv)")
    parser.add_argument("--marks", default=None, help="compact profile: kind, name, dont_touch of the spare cells and tie nets, read from the database")
    parser.add_argument("--tech-lef", default=None, help="technology LEF of the flow (default: the Makefile's TECH_LEF)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--power-config", default=None, help="sign-off configuration whose [power] sources are the feed points (default: the profile's)")
    args = parser.parse_args()

    # fill the defaults from the profile's results folder
    profile = PROFILES[args.profile]
    compact = args.profile in COMPACT_PROFILES
    grade = args.profile == "1g25"
    args.def_file = args.def_file or os.path.join(profile["results"], "3_1_gpl.def")
    args.netlist = args.netlist or os.path.join(profile["results"], "1_synth.v")
    args.chains = args.chains or os.path.join(profile["results"], "scan_chains.tsv")
    args.power_config = args.power_config or profile["power_config"]
    if compact:
        args.spares = args.spares or os.path.join(profile["results"], "spare_cells.tsv")

    settings = read_settings(args.flow, args.makefile, args.profile)
    tech_lef = args.tech_lef or settings["tech_lef"]
    cell_lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [os.path.join(PLATFORM, "lef", f"{MACRO_MASTER}.lef")]
    inputs = {"DEF": args.def_file, "netlist": args.netlist, "chains": args.chains, "technology LEF": tech_lef, "flow": args.flow, "Makefile": args.makefile, "power configuration": args.power_config}
    if compact:
        inputs["spares"] = args.spares
    if compact and args.marks:
        inputs["marks"] = args.marks
    print("-- inputs" + (f" ({args.profile} profile)" if compact else ""), flush=True)
    absent = [f"{label} {path}" for label, path in inputs.items() if not path or not os.path.exists(path)]
    absent += [path for path in cell_lefs if not os.path.isfile(path)]
    report("inputs", not absent, f"missing: {', '.join(absent)}" if absent else ", ".join(f"{label} {path}" for label, path in inputs.items()))
    if absent:
        return finish()

    check_settings(settings)
    check_tech(tech_lef)
    db, block = read_design(tech_lef, cell_lefs, args.def_file)
    dbu = block.getDbUnitsPerMicron()
    def_text = open(args.def_file).read()

    # Size the floorplan's cells from the synthesized netlist, as the flow did
    names = re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", open(args.netlist).read(), re.M)
    cell_area = macro_area = 0.0
    unknown = set()
    for name in names:
        master = db.findMaster(name)
        if master is None:
            if name not in ("module", "input", "output", "wire", "assign"):
                unknown.add(name)
            continue
        area = um(master.getWidth(), dbu) * um(master.getHeight(), dbu)
        if master.isBlock():
            macro_area += area
        else:
            cell_area += area
    report("netlist/cells", not unknown and cell_area > 0, f"{len(names)} instances read from {args.netlist}" + (f"; no LEF for {some(sorted(unknown))}" if unknown else ""))

    width = check_outline(block, dbu, cell_area, macro_area, args.profile)
    check_keepout(block, dbu)
    check_pins(block, dbu, width, profile["east_pin_top"])
    check_macros(block, dbu, settings if compact else None)
    spare_clocks = {} if grade else None
    table = read_spares(args.spares, spare_clocks) if compact else {}
    check_chains(block, args.chains, spares=compact, used={name for name, row in table.items() if row[4]})
    if compact:
        check_port_registers(block, dbu)
        west_band = float(settings["west_band"]) if grade and settings.get("west_band") is not None else None
        check_spares(block, dbu, args.spares, table, read_marks(args.marks) if args.marks else None, spare_clocks, west_band)
    check_feed_points(block, dbu, args.power_config)
    check_layers(block, def_text)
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
