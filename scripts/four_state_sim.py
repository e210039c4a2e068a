#!/usr/bin/env python3
# ============================================================================
# four_state_sim.py
# Four-state simulation of bw_top after reset
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
import time

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(PROJECT, "tb", "four_state", "bw_four_state_tb.sv")
CELLS = os.path.join(PROJECT, "tb", "four_state", "bw_cell_models.sv")
MACROS = [os.path.join(PROJECT, "tb", "macros", name + ".sv")
          for name in ("fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64")]
BLACK_BOXES = ["ICGx1_ASAP7_75t_R", "INVx2_ASAP7_75t_R", "AO22x2_ASAP7_75t_R",
               "fakeram_256x128", "fakeram7_256x32", "fakeregfile_64x64"]


class CheckError(Exception):
    pass


def run_step(command, log_path, timeout, cwd):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} passed the limit of {timeout} s")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    with open(log_path) as log:
        return result.returncode, log.read()


def rtl_files(overrides):
    with open(os.path.join(PROJECT, "designs", "bw_top.json")) as handle:
        files = [os.path.join(PROJECT, path) for path in json.load(handle)["files"]]
    for override in overrides:
        override = os.path.abspath(override)
        if not os.path.isfile(override):
            raise CheckError(f"override {override} not found")
        matches = [index for index, path in enumerate(files)
                   if os.path.basename(path) == os.path.basename(override)]
        if len(matches) != 1:
            raise CheckError(f"override {override} replaces no file of bw_top")
        files[matches[0]] = override
        print(f"four_state: {os.path.basename(override)} taken from {override}")
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of bw_top after reset")
    parser.add_argument("--override", action="append", default=[],
                        help="RTL file that replaces the bw_top source of the same name")
    parser.add_argument("--out", default=os.path.join(PROJECT, "build", "four_state"))
    parser.add_argument("--run-ns", type=float, default=2000.0)
    parser.add_argument("--timeout", type=int, default=300, help="limit in seconds for each step")
    args = parser.parse_args()

    started = time.time()
    try:
        status = run(args)
    except CheckError as error:
        print(f"four_state: FAIL {error}")
        status = 1
    print(f"four_state: {time.time() - started:.0f} s")
    return status


def run(args):
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)
    files = rtl_files(args.override)
    package = files[0]
    if os.path.basename(package) != "bw_pkg.sv":
        raise CheckError("bw_pkg.sv is not the first source of bw_top")
    bench = ["-g2012", "-s", "bw_four_state_tb", f"-Pbw_four_state_tb.RUN={args.run_ns}"]

    # Icarus on the RTL itself
    command = ["iverilog"] + bench + ["-o", "four_state.vvp"] + files + MACROS + [CELLS, BENCH]
    status, log = run_step(command, os.path.join(out, "direct.log"), args.timeout, out)
    if status != 0:
        errors = [line for line in log.splitlines()
                  if " error: " in line or "assert" in line or "Segmentation" in line]
        print(f"four_state: iverilog -g2012 rejects the RTL ({len(errors)} errors, see {out}/direct.log):")
        for line in errors[:12]:
            print(f"four_state:   {line.replace(PROJECT + '/', '')}")

        # Icarus cannot elaborate several SystemVerilog constructs of the RTL,
        # so the RTL is elaborated by yosys-slang into plain Verilog processes,
        # hierarchy kept, and that is simulated instead.
        print("four_state: elaborating the RTL with yosys-slang for Icarus")
        elaborated = os.path.join(out, "bw_top_elab.v")
        boxes = " ".join(f"--blackboxed-module {name}" for name in BLACK_BOXES)
        script = (f"read_slang --keep-hierarchy {boxes} --top bw_top {' '.join(files + [CELLS] + MACROS)}; "
                  f"hierarchy -top bw_top; proc; write_verilog -noattr {elaborated}")
        status, log = run_step(["yosys", "-m", "slang", "-q", "-p", script],
                               os.path.join(out, "elaborate.log"), args.timeout, out)
        if status != 0:
            raise CheckError(f"yosys-slang elaboration failed, see {out}/elaborate.log")
        command = (["iverilog"] + bench + ["-o", "four_state.vvp", package, elaborated] + MACROS
                   + [CELLS, BENCH])
        status, log = run_step(command, os.path.join(out, "compile.log"), args.timeout, out)
        if status != 0:
            raise CheckError(f"iverilog rejects the elaborated RTL, see {out}/compile.log")

    # Simulation
    status, log = run_step(["vvp", "-n", "four_state.vvp"], os.path.join(out, "sim.log"), args.timeout, out)
    lines = [line for line in log.splitlines() if line.startswith("four_state:")]
    for line in lines:
        print(line)
    if status != 0:
        raise CheckError(f"vvp exited with {status}, see {out}/sim.log")
    passed = any(re.match(r"four_state: PASS", line) for line in lines)
    failed = any("FAIL" in line for line in lines)
    if failed or not passed:
        if not failed:
            print("four_state: FAIL the bench gave no result")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
