#!/usr/bin/env python3
# Scan shift simulation

import argparse
import collections
import os
import re
import shutil
import subprocess
import sys
import time

CLOCKS = ("clk_core", "clk_smp", "clk_ring")
PERIOD_NS = 10
CELL_SUFFIXES = ("L", "SL")
KIT_MODEL_FILES = ("asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
                   "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
                   "asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
PROJECT_MODELS = ("tb/models/fakeram7_2048x39.v", "tb/models/ICGx2_ASAP7_75t_L.v", "tb/models/AO22x1_ASAP7_75t_L.v")
HELD_INPUTS = {"scan_mode": 1, "scan_en": 1, "rst_core_n": 1, "rst_smp_n": 1, "rst_ring_n": 1}
LEADER = "00110101"


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)
        if ok:
            self.passed += 1
        else:
            self.failed += 1
        return ok

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def read_chains(path, chain_count):
    """Return {chain: (length, invert, clock, [instances])} and a list of faults in the table."""
    faults = []
    rows = collections.defaultdict(list)
    outputs = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["chain", "position", "instance", "clock", "polarity"]:
            faults.append(f"unexpected header {header}")
            return {}, faults
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in "+-":
                faults.append(f"line {number} unparsed: {line.strip()!r}")
                continue
            chain, position, instance, clock, polarity = int(fields[0]), int(fields[1]), fields[2], fields[3], fields[4]
            if clock not in CLOCKS:
                faults.append(f"line {number}: unknown clock {clock}")
            if instance == f"scan_out[{chain}]":
                if chain in outputs:
                    faults.append(f"line {number}: second scan_out row for chain {chain}")
                outputs[chain] = (position, polarity == "-", clock)
            else:
                rows[chain].append((position, instance))

    chains = {}
    for chain in range(chain_count):
        if chain not in outputs:
            faults.append(f"chain {chain} has no scan_out row")
            continue
        length, invert, clock = outputs[chain]
        positions = sorted(position for position, _ in rows[chain])
        if positions != list(range(len(positions))):
            faults.append(f"chain {chain}: positions are not 0..{len(positions) - 1} without gaps")
        if length != len(positions):
            faults.append(f"chain {chain}: scan_out row says length {length}, the table lists {len(positions)} flops")
        chains[chain] = (length, invert, clock, [instance for _, instance in sorted(rows[chain])])
    extra = sorted((set(rows) | set(outputs)) - set(range(chain_count)))
    if extra:
        faults.append(f"chains outside 0..{chain_count - 1}: {extra}")
    return chains, faults


def read_netlist(path):
    """Return the top module's ports {name: (direction, width)} and {instance: master}."""
    ports = {}
    instances = {}
    port_line = re.compile(r"^\s*(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_]\w*)\s*;")
    instance_line = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = port_line.match(line)
            if match:
                direction, high, low, name = match.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                ports[name] = (direction, width)
                continue
            match = instance_line.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                instances[match.group(2).lstrip("\\")] = match.group(1)
    return ports, instances


def strip_modules(text, names):
    """Drop the named module definitions from a model file."""
    for name in names:
        text, count = re.subn(rf"^module\s+{name}\b.*?^endmodule\s*$", "", text, flags=re.M | re.S)
    return text


# Verilator runs the kit's sequential tables with a race between chained flops, so it gets these
# plain models of the sequential cells that the flow uses. Icarus runs the kit's own models.
SEQUENTIAL_MODELS = """
module SDFHx{drive}_ASAP7_75t_{suffix} (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule
"""
RESET_FLOP_MODEL = """
module DFFASRHQNx1_ASAP7_75t_{suffix} (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule
"""


def write_cell_models(kit_dir, out_dir, simulator):
    """Write the kit's cell models under the netlist's flavour suffixes, leaving out the project's own models."""
    own = {os.path.splitext(os.path.basename(path))[0] for path in PROJECT_MODELS}
    files = []
    for suffix in CELL_SUFFIXES:
        for name in KIT_MODEL_FILES:
            path = os.path.join(out_dir, name.replace("_RVT_", f"_{suffix}VT_"))
            if simulator == "verilator" and "_SEQ_" in name:
                text = "".join(SEQUENTIAL_MODELS.format(drive=drive, suffix=suffix) for drive in range(1, 5))
                text += RESET_FLOP_MODEL.format(suffix=suffix)
            else:
                text = open(os.path.join(kit_dir, name)).read()
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            text = strip_modules(text, sorted(own))
            with open(path, "w") as out:
                out.write(text)
            files.append(path)
    return files


def write_testbench(path, ports, chains, cycles):
    chain_count = len(chains)
    lines = ["// Generated by scripts/scan_shift_sim.py", "`timescale 1ns/1ps", "module scan_shift_tb;", ""]
    for name, (direction, width) in sorted(ports.items()):
        kind = "reg" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};")
    lines += [
        "",
        f"  localparam integer CYCLES = {cycles};",
        f"  localparam integer CHAINS = {chain_count};",
        "  integer length [0:CHAINS-1];",
        "  reg invert [0:CHAINS-1];",
        "  reg applied [0:CHAINS-1][0:CYCLES-1];",
        "  reg [15:0] lfsr [0:CHAINS-1];",
        "  integer checked [0:CHAINS-1];",
        "  integer mismatches [0:CHAINS-1];",
        "  integer unknowns [0:CHAINS-1];",
        "  integer first_bad [0:CHAINS-1];",
        "  integer cycle, chain;",
        "  reg bit_in, expected;",
        "",
        "  ofdm_acq dut (",
        ",\n".join(f"    .{name}({name})" for name in sorted(ports)),
        "  );",
        "",
        "  // run all three clocks at the shift period, in phase",
    ]
    for clock in CLOCKS:
        lines.append(f"  always #{PERIOD_NS / 2:g} {clock} = ~{clock};")
    lines += ["", "  initial begin", "    // hold test mode, resets released through the bypass, other inputs low"]
    for name, (direction, width) in sorted(ports.items()):
        if direction != "input":
            continue
        value = HELD_INPUTS.get(name, 0)
        lines.append(f"    {name} = {width}'d{value};")
    for chain in range(chain_count):
        length, invert, _, _ = chains[chain]
        lines.append(f"    length[{chain}] = {length}; invert[{chain}] = 1'b{int(invert)}; "
                     f"lfsr[{chain}] = 16'h{((0xACE1 ^ (chain * 0x1357)) & 0xFFFF) or 1:04x}; checked[{chain}] = 0; "
                     f"mismatches[{chain}] = 0; unknowns[{chain}] = 0; first_bad[{chain}] = -1;")
    lines += [
        "",
        "    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin",
        "      @(negedge clk_core);",
        "",
        "      // compare each scan_out with the bit shifted in one chain length earlier",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        "        if (cycle >= length[chain]) begin",
        "          expected = applied[chain][cycle - length[chain]] ^ invert[chain];",
        "          checked[chain] = checked[chain] + 1;",
        "          if (scan_out[chain] !== expected) begin",
        "            mismatches[chain] = mismatches[chain] + 1;",
        "            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1)",
        "              unknowns[chain] = unknowns[chain] + 1;",
        "            if (first_bad[chain] < 0)",
        "              first_bad[chain] = cycle;",
        "          end",
        "        end",
        "      end",
        "",
        f"      // drive the leader {LEADER}, then a 16-bit LFSR of its own per chain",
        "      for (chain = 0; chain < CHAINS; chain = chain + 1) begin",
        f"        if (cycle < {len(LEADER)})",
        f"          bit_in = {len(LEADER)}'b{LEADER[::-1]} >> cycle;",
        "        else begin",
        "          bit_in = lfsr[chain][0];",
        "          lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};",
        "        end",
        "        applied[chain][cycle] = bit_in;",
        "        scan_in[chain] = bit_in;",
        "      end",
        "",
        "      if (cycle % 500 == 0)",
        '        $display("cycle %0d of %0d at %0d ns", cycle, CYCLES, $time);',
        "    end",
        "",
        "    // report each chain on one line for the script",
        "    for (chain = 0; chain < CHAINS; chain = chain + 1)",
        '      $display("chain %0d length %0d invert %0d checked %0d mismatches %0d unknown %0d first_bad %0d",',
        "               chain, length[chain], invert[chain], checked[chain], mismatches[chain], unknowns[chain],",
        "               first_bad[chain]);",
        '    $display("shift done");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def run(command, log_path, timeout, shown=None):
    """Run a tool with its output in a log, echoing the lines that match shown."""
    print("run: " + " ".join(command), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        try:
            for line in process.stdout:
                log.write(line)
                if shown and shown.match(line):
                    print("  " + line.rstrip(), flush=True)
                if time.time() - start > timeout:
                    raise subprocess.TimeoutExpired(command, timeout)
            status = process.wait(timeout=max(1, timeout - (time.time() - start)))
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "time-out"
    print(f"run: exit {status} after {time.time() - start:.0f} s, log {log_path}", flush=True)
    return status


def main(tally):
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist", nargs="?", default="build/ofdm_acq/8_final.v")
    parser.add_argument("--chains", default="build/ofdm_acq/scan_chains.tsv")
    parser.add_argument("--out", default="build/scan_sim/run")
    parser.add_argument("--simulator", choices=("icarus", "verilator"), default="verilator")
    parser.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each of compile and run")
    args = parser.parse_args()

    # check the inputs and tools
    needed = [args.netlist, args.chains] + [os.path.join(args.cell_models, name) for name in KIT_MODEL_FILES]
    needed += list(PROJECT_MODELS)
    missing = [path for path in needed if not os.path.isfile(path)]
    tools = ["iverilog", "vvp"] if args.simulator == "icarus" else ["verilator"]
    missing += [tool for tool in tools if shutil.which(tool) is None]
    if not tally.check("inputs", not missing, "missing " + ", ".join(missing) if missing else
                       f"{args.netlist}, {args.chains}, cell models in {args.cell_models}"):
        return tally.close()

    # Take copies first, since the flow may rewrite its outputs while this runs
    os.makedirs(args.out, exist_ok=True)
    if os.path.getmtime(args.chains) > os.path.getmtime(args.netlist):
        print(f"note: {args.chains} is newer than {args.netlist}")
    netlist = os.path.join(args.out, "netlist.v")
    chain_table = os.path.join(args.out, "scan_chains.tsv")
    shutil.copyfile(args.netlist, netlist)
    shutil.copyfile(args.chains, chain_table)

    # read the netlist's ports, which give the chain count
    ports, instances = read_netlist(netlist)
    wanted = {name: ("input", 1) for name in CLOCKS + tuple(HELD_INPUTS)}
    wrong = [name for name, shape in wanted.items() if ports.get(name) != shape]
    chain_count = ports.get("scan_in", ("input", 0))[1]
    if ports.get("scan_in", ("", 0))[0] != "input" or ports.get("scan_out") != ("output", chain_count):
        wrong += ["scan_in", "scan_out"]
    if not tally.check("ports", not wrong, f"wrong or missing: {wrong}" if wrong else
                       f"{len(ports)} ports, {chain_count} scan chains"):
        return tally.close()

    # read the chain table and match its flops to the netlist
    chains, faults = read_chains(chain_table, chain_count)
    for fault in faults[:10]:
        print(f"  {fault}")
    tally.check("chain table", not faults, f"{len(faults)} faults" if faults else
                ", ".join(f"{chain}:{chains[chain][0]}{'-' if chains[chain][1] else '+'}" for chain in sorted(chains)))
    if len(chains) != chain_count:
        return tally.close()
    absent = []
    for chain, (_, _, _, flops) in sorted(chains.items()):
        absent += [flop for flop in flops if not instances.get(flop, "").startswith("SDFH")]
    tally.check("chain flops", not absent, f"{len(absent)} listed flops are no scan flop of the netlist, first "
                f"{absent[:3]}" if absent else f"{sum(len(c[3]) for c in chains.values())} scan flops found "
                f"among {len(instances)} instances")

    # write the models and the testbench
    model_files = write_cell_models(args.cell_models, args.out, args.simulator)
    longest = max(length for length, _, _, _ in chains.values())
    cycles = 2 * longest + 64
    testbench = os.path.join(args.out, "scan_shift_tb.sv")
    write_testbench(testbench, ports, chains, cycles)
    print(f"testbench: {testbench}, {cycles} cycles of {PERIOD_NS} ns, longest chain {longest}", flush=True)
    sources = [testbench, netlist] + list(PROJECT_MODELS) + model_files

    # compile and run
    if args.simulator == "icarus":
        binary = os.path.join(args.out, "scan_shift_tb.vvp")
        compile_command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", binary] + sources
        run_command = ["vvp", "-n", binary]
    else:
        build = os.path.join(args.out, "obj_dir")
        compile_command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-fatal",
                           "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "--timescale", "1ns/1ps",
                           "--build-jobs", str(args.threads), "-Mdir", build, "-o", "scan_shift_tb",
                           "--x-initial", "unique", "--x-assign", "unique", "-O1"] + sources
        run_command = [os.path.join(build, "scan_shift_tb"), "+verilator+rand+reset+2"]
    compile_log = os.path.join(args.out, "compile.log")
    status = run(compile_command, compile_log, args.timeout)
    if not tally.check("compile", status == 0, f"exit {status}, see {compile_log}"):
        os.system(f"tail -n 20 {compile_log}")
        return tally.close()
    run_log = os.path.join(args.out, "run.log")
    status = run(run_command, run_log, args.timeout, re.compile(r"^(cycle |chain |shift done)"))
    report = open(run_log).read()
    tally.check("simulation", status == 0 and "shift done" in report, f"exit {status}, see {run_log}")

    # one check per chain from the testbench's report
    result = re.compile(r"^chain (\d+) length (\d+) invert (\d) checked (\d+) mismatches (\d+) unknown (\d+) "
                        r"first_bad (-?\d+)$", re.M)
    found = {int(match.group(1)): [int(value) for value in match.groups()[1:]] for match in result.finditer(report)}
    for chain in range(chain_count):
        length, invert, clock, _ = chains[chain]
        if chain not in found:
            tally.check(f"chain {chain}", False, "no result in the simulation log")
            continue
        _, _, checked, mismatches, unknowns, first_bad = found[chain]
        enough = checked >= length
        detail = (f"{clock}, length {length}, scan_out {'inverted' if invert else 'true'}, {checked} bits compared, "
                  f"{mismatches} mismatches ({unknowns} unknown)")
        if mismatches:
            detail += f", first at cycle {first_bad}"
        if not enough:
            detail += ", fewer bits compared than the chain holds"
        tally.check(f"chain {chain}", mismatches == 0 and enough, detail)
    return tally.close()


if __name__ == "__main__":
    outcome = Tally()
    try:
        sys.exit(main(outcome))
    except (OSError, ValueError, KeyError) as error:
        outcome.check("script", False, f"stopped: {error!r}")
        sys.exit(outcome.close())
