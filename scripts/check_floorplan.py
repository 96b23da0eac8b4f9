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


def read_settings(flow_dir, makefile):
    """The flow's own settings of outline, keep-out, routing layers and chains, each from the file that sets it."""
    wanted = {
        "utilization": ("floorplan.tcl", r"^\s*set\s+utilization\s+([0-9.]+)"),
        "inset": ("floorplan.tcl", r"^\s*set\s+inset\s+([0-9.]+)"),
        "keepout": ("floorplan.tcl", r"^\s*set\s+keepout\s+([0-9.]+)"),
        "routing": ("setup.tcl", r"^\s*set_routing_layers\s+(.*)$"),
        "chain_limit": ("scan_stitch.tcl", r"^\s*set\s+chain_limit\s+(\d+)"),
        "chain_plan": ("scan_stitch.tcl", r"^\s*set\s+chain_plan\s+\{(.*)\}\s*$"),
    }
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
            settings["tech_lef"] = found[-1].replace("$(RESULTS)", "build/ofdm_acq")
    return settings


def check_settings(settings):
    print("-- flow settings", flush=True)
    missing = [key for key, value in settings.items() if value is None]
    report("settings/read", not missing, f"not found: {', '.join(missing)}" if missing else "every setting found")
    if settings["utilization"] is not None:
        value = 100 * float(settings["utilization"])
        report("settings/utilization", abs(value - TARGET_UTILIZATION) <= UTILIZATION_MARGIN, f"{value:.1f}% (target {TARGET_UTILIZATION:.0f} +- {UTILIZATION_MARGIN:.0f})")
    if settings["inset"] is not None:
        report("settings/core_inset", abs(float(settings["inset"]) - CORE_INSET_UM) < 1e-6, f"{settings['inset']} um (plan {CORE_INSET_UM})")
    if settings["keepout"] is not None:
        report("settings/keepout", float(settings["keepout"]) >= KEEPOUT_UM, f"{settings['keepout']} um square (at least {KEEPOUT_UM:.0f})")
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


def check_outline(block, dbu, cell_area, macro_area):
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


def check_pins(block, dbu, width):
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
        elif side == "east" and um(box.yMax(), dbu) > EAST_PIN_TOP_UM:
            wrong.append(f"{name} at y {um(box.yMax(), dbu):.2f} um (east pins below {EAST_PIN_TOP_UM:.0f})")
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


def check_macros(block, dbu):
    print("-- macros", flush=True)
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    report("macros/count", len(macros) == len(MACRO_PLAN) and all(inst.getMaster().getName() == MACRO_MASTER for inst in macros),
           f"{len(macros)} macros ({', '.join(sorted({inst.getMaster().getName() for inst in macros}))}), plan {len(MACRO_PLAN)} {MACRO_MASTER}")
    core_top = block.getCoreArea().yMax()
    placed, row = [], []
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
        report(f"macros/{path}", not problems, "; ".join(problems) if problems else
               f"{inst.getOrient()} at ({um(box.xMin(), dbu):.3f}, {um(box.yMin(), dbu):.3f}) um, {status}, {gap:.3f} um below the core top")
        placed.append(box.xMin())
    report("macros/order", placed == sorted(placed) and len(placed) == len(MACRO_PLAN), "west to east as planned" if placed == sorted(placed) else "out of the planned order")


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


def check_chains(block, path):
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
    left_out = sorted(flops - set(listed))
    report("chains/complete", not twice and not left_out,
           f"{len(listed)} of {len(flops)} scan flops in chains" + (f"; left out: {some(left_out)}" if left_out else "") + (f"; listed twice: {some(twice)}" if twice else ""))
    # Only flops with an asynchronous reset (the reset synchronizers) have no scan twin in the kit
    plain_flops = [name for name, inst in instances.items() if re.match(r"(DFF|SDF)", inst.getMaster().getName()) and name not in flops]
    unscannable = [name for name in plain_flops if not instances[name].getMaster().getName().startswith("DFFASR")]
    report("chains/unscanned", not unscannable, f"{len(plain_flops) - len(unscannable)} flops with an asynchronous reset stay out of the chains"
           + (f"; plain flops without scan: {some(unscannable)}" if unscannable else ""))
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
    parser.add_argument("--def", dest="def_file", default="build/ofdm_acq/3_1_gpl.def", help="placed DEF (3_1_gpl or later)")
    parser.add_argument("--netlist", default="build/ofdm_acq/1_synth.v", help="synthesized netlist that sized the floorplan")
    parser.add_argument("--chains", default="build/ofdm_acq/scan_chains.tsv", help="chain, position, instance, clock, polarity")
    parser.add_argument("--tech-lef", default=None, help="technology LEF of the flow (default: the Makefile's TECH_LEF)")
    parser.add_argument("--flow", default="flow", help="folder of the flow's scripts")
    parser.add_argument("--makefile", default="Makefile")
    parser.add_argument("--power-config", default="signoff/ofdm_acq.toml", help="sign-off configuration whose [power] sources are the feed points")
    args = parser.parse_args()

    settings = read_settings(args.flow, args.makefile)
    tech_lef = args.tech_lef or settings["tech_lef"]
    cell_lefs = sorted(glob.glob(os.path.join(PLATFORM, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))) + [os.path.join(PLATFORM, "lef", f"{MACRO_MASTER}.lef")]
    inputs = {"DEF": args.def_file, "netlist": args.netlist, "chains": args.chains, "technology LEF": tech_lef, "flow": args.flow, "Makefile": args.makefile, "power configuration": args.power_config}
    print("-- inputs", flush=True)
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

    width = check_outline(block, dbu, cell_area, macro_area)
    check_keepout(block, dbu)
    check_pins(block, dbu, width)
    check_macros(block, dbu)
    check_chains(block, args.chains)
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
