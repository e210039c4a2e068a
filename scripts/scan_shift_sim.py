#!/usr/bin/env python3
# ============================================================================
# scan_shift_sim.py
# Scan shift simulation of a stitched netlist
# ============================================================================

import argparse
import glob
import gzip
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tb", "scan", "bw_scan_shift_tb.sv")
MACRO_MODELS = os.path.join(PROJECT, "tb", "macros")
LIB_GROUPS = ["SEQ", "AO", "OA", "INVBUF", "SIMPLE"]
LIB_VTS = ["RVT", "LVT", "SLVT"]
SNAPSHOTS = 16
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg",
            "assign", "supply0", "supply1", "tri", "parameter", "localparam"}

# Enable latch transparent while CLK is low, as in the cell's statetable
ICG_MODEL = """module {name}(CLK, ENA, SE, GCLK);
  input CLK;
  input ENA;
  input SE;
  output GCLK;
  reg enable_latch;
  always @*
    if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


class CheckError(Exception):
    pass


# ============================================================================
# Netlist
# ============================================================================

def plain_name(token):
    token = token.strip()
    return token[1:] if token.startswith("\\") else token


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def read_netlist(path):
    """Modules of a flat netlist: name -> {instances, ports}"""
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} not found")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
        body = match.group(2)
        instances = {}
        ports = {}
        for port in re.finditer(r"\b(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
            width = 1
            if port.group(2):
                width = abs(int(port.group(3)) - int(port.group(4))) + 1
            for name in port.group(5).split(","):
                ports[plain_name(name)] = (port.group(1), width)
        for statement in re.finditer(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                     body):
            cell = statement.group(1)
            if cell in KEYWORDS:
                continue
            instances[plain_name(statement.group(2))] = cell
        modules[plain_name(match.group(1))] = {"instances": instances, "ports": ports}
    if not modules:
        raise CheckError(f"no module found in {path}")
    return modules


# ============================================================================
# Chains
# ============================================================================

def read_chains(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain file {path} not found")
    with open(path) as handle:
        record = json.load(handle)
    chains = {}
    for chain in record["chains"]:
        index = int(chain["index"])
        flops = [name.replace("\\", "") for name in chain["flops"]]
        if index in chains:
            raise CheckError(f"{path}: chain {index} is listed twice")
        if int(chain["length"]) != len(flops):
            raise CheckError(f"{path}: chain {index} gives length {chain['length']} for {len(flops)} flops")
        chains[index] = {"clock": chain["clock"], "flops": flops}
    return record.get("design", ""), chains


def expected_chains(args, modules):
    """Chain index -> clock, hierarchical flop paths and the cell of each"""
    problems = []
    design, own = read_chains(args.chains)
    if design and design != args.level:
        problems.append(f"{args.chains} is for {design}, not {args.level}")
    top = modules[args.level]
    result = {}
    seen = {}

    def add(index, clock, prefix, names, instances, where):
        paths = []
        for name in names:
            key = tuple(prefix + [name])
            if key in seen:
                problems.append(f"chain {index}: flop {name} is also in chain {seen[key]}")
            seen[key] = index
            cell = instances.get(name)
            if cell is None:
                problems.append(f"chain {index}: flop {name} is not in {where}")
            elif not cell.startswith("SDFH"):
                problems.append(f"chain {index}: {name} is a {cell}, not a scan flop")
            paths.append(prefix + [name])
        result[index] = {"clock": clock, "paths": paths}

    for index, chain in own.items():
        add(index, chain["clock"], [], chain["flops"], top["instances"], args.netlist)
    scan_flops = sum(1 for cell in top["instances"].values() if cell.startswith("SDFH"))
    listed = sum(len(chain["flops"]) for chain in own.values())
    if scan_flops != listed:
        problems.append(f"{args.netlist} has {scan_flops} scan flops, {args.chains} lists {listed}")

    if args.level == "bw_top":
        if "bw_channel" not in modules:
            raise CheckError("bw_channel is not defined by any netlist given")
        partition = modules["bw_channel"]
        _, channel = read_chains(args.channel_chains)
        copies = {}
        for name, cell in top["instances"].items():
            match = re.fullmatch(r"u_channel(\d+)", name)
            if cell == "bw_channel" and match:
                copies[int(match.group(1))] = name
        if sorted(copies) != [0, 1, 2, 3]:
            problems.append(f"partition copies found: {sorted(copies.values())}")
        first = len(own)
        for copy, instance in sorted(copies.items()):
            for k, chain in channel.items():
                add(first + len(channel) * copy + k, chain["clock"], [instance], chain["flops"],
                    partition["instances"], args.channel_netlist)
        scan_flops = sum(1 for cell in partition["instances"].values() if cell.startswith("SDFH"))
        listed = sum(len(chain["flops"]) for chain in channel.values())
        if scan_flops != listed:
            problems.append(f"{args.channel_netlist} has {scan_flops} scan flops, "
                            f"{args.channel_chains} lists {listed}")

    width = top["ports"].get("scan_in", (None, 0))[1]
    if sorted(result) != list(range(width)):
        problems.append(f"chains {sorted(result)} do not match scan_in[{width - 1}:0]")
    return result, problems


# ============================================================================
# Cell models
# ============================================================================

def strip_clock_gates(source, target):
    opener = gzip.open if source.endswith(".gz") else open
    with opener(source, "rt") as handle:
        text = handle.read()
    pattern = re.compile(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{")
    pieces = []
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            pieces.append(text[position:])
            break
        depth = 0
        end = match.end() - 1
        while True:
            if text[end] == "{":
                depth += 1
            elif text[end] == "}":
                depth -= 1
                if depth == 0:
                    break
            end += 1
        keep = not match.group(1).startswith("ICG")
        pieces.append(text[position:end + 1] if keep else text[position:match.start()])
        position = end + 1
    with open(target, "w") as handle:
        handle.write("".join(pieces))


def split_modules(text):
    return {match.group(1): match.group(0)
            for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.S | re.M)}


def build_cell_models(cells, lib_dir, corner, work):
    """Verilog models of every cell used, from the Liberty views"""
    os.makedirs(work, exist_ok=True)
    library = os.path.join(work, f"asap7_{corner}.v")
    if not os.path.isfile(library):
        # yosys cannot read the clock gates' statetable, so they are modelled by hand
        stripped = []
        for group in LIB_GROUPS:
            for vt in LIB_VTS:
                found = [path for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_{corner}_nldm_*.lib*"))
                         if "FAKE" not in path]
                if len(found) != 1:
                    raise CheckError(f"expected one {group} {vt} {corner} Liberty file in {lib_dir}, found {found}")
                target = os.path.join(work, f"{group}_{vt}_{corner}.lib")
                strip_clock_gates(found[0], target)
                stripped.append(target)
        script = f"read_liberty -ignore_redef {' '.join(stripped)}; write_verilog -noattr {library}.tmp"
        run = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
        if run.returncode != 0:
            raise CheckError(f"yosys read_liberty failed: {run.stderr.strip()[-400:]}")
        os.replace(library + ".tmp", library)
    with open(library) as handle:
        available = split_modules(handle.read())

    macros = {}
    for path in glob.glob(os.path.join(MACRO_MODELS, "*.sv")):
        macros[os.path.splitext(os.path.basename(path))[0]] = path

    models = []
    macro_files = []
    missing = []
    for cell, connected in sorted(cells.items()):
        if cell.startswith("ICG"):
            models.append(ICG_MODEL.format(name=cell))
        elif cell in available:
            models.append(available[cell])
        elif cell in macros:
            macro_files.append(macros[cell])
        elif not connected:
            models.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        raise CheckError(f"no model for cells {', '.join(missing)}")
    return models, macro_files


def used_cells(modules, netlist_text_by_module):
    """Cell -> whether any instance of it has pin connections"""
    cells = {}
    for module, text in netlist_text_by_module.items():
        for match in re.finditer(r"(?:^|;)\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)\s*\(\s*(\.?)",
                                 text):
            cell = match.group(1)
            if cell in KEYWORDS or cell in modules:
                continue
            cells[cell] = cells.get(cell, False) or match.group(3) == "."
    return cells


def module_bodies(paths):
    bodies = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule\b", text, re.S):
            bodies[plain_name(match.group(1))] = match.group(2)
    return bodies


# ============================================================================
# Analysis
# ============================================================================

def read_trace(path, chains, cycles):
    if not os.path.isfile(path):
        raise CheckError(f"no trace written ({path})")
    inputs = [[] for _ in range(chains)]
    outputs = [[] for _ in range(chains)]
    with open(path) as handle:
        lines = handle.read().split("\n")
    lines = [line for line in lines if line]
    if len(lines) != cycles:
        raise CheckError(f"trace has {len(lines)} cycles, expected {cycles}")
    for number, line in enumerate(lines):
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != chains or len(fields[1]) != chains:
            raise CheckError(f"trace line {number + 1} cannot be read: {line[:80]}")
        for k in range(chains):
            inputs[k].append(fields[0][chains - 1 - k])
            outputs[k].append(fields[1][chains - 1 - k])
    return ["".join(bits) for bits in inputs], ["".join(bits) for bits in outputs]


def invert(bits):
    return bits.translate(str.maketrans("01", "10"))


def measure(stimulus, response, search):
    """Delays d at which the response window equals the stimulus delayed by d,
    split by whether the inversion is the expected one for d flops"""
    window = response[search:]
    straight = stimulus
    flipped = invert(stimulus)
    right = []
    wrong = []
    for delay in range(search + 1):
        start = search - delay
        plain = straight[start:start + len(window)]
        other = flipped[start:start + len(window)]
        expected, unexpected = (other, plain) if delay % 2 else (plain, other)
        if window == expected:
            right.append(delay)
        elif window == unexpected:
            wrong.append(delay)
    return right, wrong


def check_snapshot(stimulus, values, last):
    """Index of the first flop that does not hold its shifted bit, or None"""
    for position, value in enumerate(values):
        source = last - 1 - position
        if source < 0:
            return None
        bit = stimulus[source]
        if position % 2 == 0:
            bit = invert(bit)
        if value != bit:
            return position
    return None


# ============================================================================
# Main
# ============================================================================

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation of a stitched netlist")
    parser.add_argument("--level", required=True, choices=["bw_channel", "bw_top"])
    parser.add_argument("--netlist", required=True, help="netlist of the level")
    parser.add_argument("--chains", required=True, help="scan_chains.json of the level")
    parser.add_argument("--channel-netlist", help="partition netlist (bw_top only)")
    parser.add_argument("--channel-chains", help="partition scan_chains.json (bw_top only)")
    parser.add_argument("--lib-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", help="result directory (default build/scan_sim/<level>)")
    parser.add_argument("--timeout", type=int, default=3600, help="limit in seconds for compilation and for simulation")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", default="verilator", choices=["verilator", "icarus"])
    parser.add_argument("--threads", type=int, default=2, help="compile jobs for Verilator")
    args = parser.parse_args()

    out = os.path.abspath(args.out or os.path.join(PROJECT, "build", "scan_sim", args.level))
    os.makedirs(out, exist_ok=True)
    started = time.time()
    try:
        status = run(args, out)
    except CheckError as error:
        print(f"scan_shift_sim: FAIL {error}")
        status = 1
    print(f"scan_shift_sim: {time.time() - started:.0f} s")
    return status


def run(args, out):
    netlists = [args.netlist]
    if args.level == "bw_top":
        if not args.channel_netlist or not args.channel_chains:
            raise CheckError("bw_top needs --channel-netlist and --channel-chains")
        netlists.append(args.channel_netlist)
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if args.level not in modules:
        raise CheckError(f"module {args.level} is not in {args.netlist}")

    chains, problems = expected_chains(args, modules)
    for problem in problems[:40]:
        print(f"scan_shift_sim: FAIL {problem}")
    if len(problems) > 40:
        print(f"scan_shift_sim: FAIL {len(problems) - 40} more problems of the same kind")
    if problems:
        return 1
    count = len(chains)
    longest = max(len(chain["paths"]) for chain in chains.values())
    search = 2 * longest + 64
    cycles = search + 256

    # Cell models and flop snapshot
    bodies = module_bodies(netlists)
    cells = used_cells(modules, bodies)
    models, macro_files = build_cell_models(cells, args.lib_dir, args.corner,
                                            os.path.join(PROJECT, "build", "scan_sim", "cells"))
    cell_file = os.path.join(out, "cells.v")
    with open(cell_file, "w") as handle:
        handle.write("\n".join(models))
    with open(os.path.join(out, "snapshot.svh"), "w") as handle:
        for index in range(count):
            for path in chains[index]["paths"]:
                reference = ".".join(["dut"] + [verilog_name(part) for part in path])
                handle.write(f'    $fwrite(snapshot, "%b", {reference}.QN);\n')
            handle.write('    $fwrite(snapshot, "\\n");\n')

    # Compile and run
    for stale in ("trace.txt", "snapshot.txt"):
        if os.path.exists(os.path.join(out, stale)):
            os.remove(os.path.join(out, stale))
    sources = [os.path.abspath(path) for path in [cell_file] + macro_files + netlists]
    if args.simulator == "icarus":
        compile_command = ["iverilog", "-g2012", "-o", "scan.vvp", "-s", "bw_scan_shift_tb",
                           f"-Pbw_scan_shift_tb.CHAINS={count}", f"-Pbw_scan_shift_tb.CYCLES={cycles}",
                           f"-Pbw_scan_shift_tb.SEED={args.seed}", f"-Pbw_scan_shift_tb.SNAPSHOTS={SNAPSHOTS}",
                           f"-I{out}"]
        if args.level == "bw_top":
            compile_command.append("-DBW_LEVEL_TOP")
        compile_command += sources + [BENCH]
        run_command = ["vvp", "-n", "scan.vvp"]
    else:
        # The partition is compiled once for its four copies
        config = os.path.join(out, "scan.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\nno_inline -module \"bw_channel\"\n")
        compile_command = ["verilator", "--binary", "--timing", "-j", str(args.threads),
                           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN", "-Wno-LATCH",
                           "-Wno-TIMESCALEMOD", "--x-initial", "unique",
                           "-MAKEFLAGS", "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0",
                           f"-GCHAINS={count}", f"-GCYCLES={cycles}", f"-GSEED={args.seed}",
                           f"-GSNAPSHOTS={SNAPSHOTS}",
                           f"-I{out}", "--top-module", "bw_scan_shift_tb", "-Mdir", "obj", config]
        if args.level == "bw_top":
            compile_command.append("+define+BW_LEVEL_TOP")
        compile_command += sources + [BENCH]
        run_command = [os.path.join(out, "obj", "Vbw_scan_shift_tb")]
    with open(os.path.join(out, "compile.log"), "w") as log:
        try:
            compiled = subprocess.run(compile_command, stdout=log, stderr=subprocess.STDOUT,
                                      cwd=out, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"compilation passed the limit of {args.timeout} s")
    if compiled.returncode != 0:
        raise CheckError(f"{compile_command[0]} failed, see {out}/compile.log")
    print(f"scan_shift_sim: {args.level}, {count} chains, {cycles} shift cycles, {args.simulator}")
    with open(os.path.join(out, "sim.log"), "w") as log:
        try:
            simulated = subprocess.run(run_command, stdout=log, stderr=subprocess.STDOUT,
                                       cwd=out, timeout=args.timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"simulation passed the limit of {args.timeout} s")
    if simulated.returncode != 0:
        raise CheckError(f"simulation failed, see {out}/sim.log")

    # Lengths, patterns and flop order
    stimulus, response = read_trace(os.path.join(out, "trace.txt"), count, cycles)
    snapshot_path = os.path.join(out, "snapshot.txt")
    if not os.path.isfile(snapshot_path):
        raise CheckError("no flop snapshot written")
    with open(snapshot_path) as handle:
        snapshot = [line for line in handle.read().split("\n") if line]
    if len(snapshot) != SNAPSHOTS * count:
        raise CheckError(f"flop snapshot has {len(snapshot)} lines, expected {SNAPSHOTS * count}")
    failures = 0
    summary = []
    for index in range(count):
        chain = chains[index]
        length = len(chain["paths"])
        line = f"chain {index:2d} {chain['clock']:<8s} json {length:5d}"
        window = response[index][search:]
        right, wrong = measure(stimulus[index], response[index], search)

        # The first flop that any snapshot finds off the pattern
        first_wrong = None
        for shot in range(SNAPSHOTS):
            values = snapshot[shot * count + index]
            if len(values) != length:
                raise CheckError(f"snapshot of chain {index} holds {len(values)} flops, expected {length}")
            position = check_snapshot(stimulus[index], values, cycles - SNAPSHOTS + shot)
            if position is not None and (first_wrong is None or position < first_wrong):
                first_wrong = position

        if right == [length] and first_wrong is None:
            verdict = f"measured {length:5d} pass"
        elif right == [length]:
            name = "/".join(chain["paths"][first_wrong])
            verdict = f"FAIL measured {length}, but flop {first_wrong} ({name}) is not where the json puts it"
        elif right:
            verdict = f"FAIL measured {right[0]}, {'short' if right[0] < length else 'long'}"
        elif wrong:
            verdict = f"FAIL pattern inverted at delay {wrong[0]}"
        elif set(window) - set("01"):
            verdict = "FAIL broken, scan_out is X or Z"
        elif len(set(window)) == 1:
            verdict = f"FAIL broken, scan_out stuck at {window[0]}"
        else:
            verdict = f"FAIL broken, no delay up to {search} matches"
        if verdict.startswith("FAIL") and right != [length]:
            if first_wrong is None:
                verdict += ", every flop in the json shifts, so the fault is after the last one"
            else:
                name = "/".join(chain["paths"][first_wrong])
                verdict += f", first flop off the pattern {first_wrong} ({name})"
        if verdict.startswith("FAIL"):
            failures += 1
        summary.append(f"{line} {verdict}")

    with open(os.path.join(out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    for line in summary:
        print(f"scan_shift_sim: {line}")
    if failures:
        print(f"scan_shift_sim: FAIL {failures} of {count} chains broken")
        return 1
    print(f"scan_shift_sim: PASS {count} chains, {sum(len(c['paths']) for c in chains.values())} flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
