#!/usr/bin/env python3
# ============================================================================
# mutants.py
# Faults in the engine that the unit testbench must catch
# ============================================================================

import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit_fft")

# (name, file, original text, faulty text)
MUTANTS = [
    ("product rounding 2^14 to 2^13", "rtl/bw_fft_product.sv",
     "total = WIDTH'(1) << 14;", "total = WIDTH'(1) << 13;"),
    ("input shift rounding dropped", "rtl/bw_fft_butterfly.sv",
     "2'd1:    result = {x[15], x[15:1]} + 16'(x[0]);", "2'd1:    result = {x[15], x[15:1]};"),
    ("exponent 1024 negated", "rtl/bw_fft_engine.sv",
     "((k[10:9] == 2'd2) & !zero)", "(k[10:9] == 2'd2)"),
    ("unwritten PRBs not zeroed", "rtl/bw_fft_engine.sv",
     "keep <= first_pass ? lookup : 4'hf;", "keep <= 4'hf;"),
    ("peak threshold off by one", "rtl/bw_fft_engine.sv",
     "return (value > bound) || (value < -bound);", "return (value >= bound) || (value < -bound);"),
]

SOURCES = [
    "rtl/bw_pkg.sv",
    "tb/unit/fft/icg_model.sv",
    "rtl/bw_clock_gate.sv",
    "rtl/bw_sram_256x32.sv",
    "tb/macros/fakeram7_256x32.sv",
    "rtl/bw_fft_adder.sv",
    "rtl/bw_fft_product.sv",
    "rtl/bw_fft_butterfly.sv",
    "rtl/bw_fft_engine.sv",
    "tb/unit/fft/tb_fft_engine.sv",
]


def run_mutant(index, name, path, original, faulty):
    directory = os.path.join(BUILD, "mutant%d" % index)
    shutil.rmtree(directory, ignore_errors=True)
    os.makedirs(directory)
    sources = []
    for source in SOURCES:
        copy = os.path.join(directory, os.path.basename(source))
        text = open(os.path.join(ROOT, source)).read()
        if source == path:
            if text.count(original) != 1:
                print("mutant %d (%s): original text not found once in %s" % (index, name, path))
                return False
            text = text.replace(original, faulty)
        open(copy, "w").write(text)
        sources.append(copy)
    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "tb_fft_engine", "-Mdir", os.path.join(directory, "obj"),
         "-CFLAGS", "-O1"] + sources,
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if build.returncode != 0:
        print("mutant %d (%s): build failed" % (index, name))
        print(build.stdout[-2000:])
        return False
    run = subprocess.run(
        [os.path.join(directory, "obj", "Vtb_fft_engine"),
         "+vectors=" + os.path.join(BUILD, "vectors")],
        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=600)
    open(os.path.join(directory, "test.log"), "w").write(run.stdout)
    lines = run.stdout.splitlines()
    passed = any(line.startswith("PASS") for line in lines)
    failed = any(line.startswith("FAIL") for line in lines)
    errors = [line for line in lines if line.startswith("ERROR")]
    if passed or not failed:
        print("mutant %d (%s): SURVIVED" % (index, name))
        return False
    print("mutant %d (%s): killed, %d errors, first: %s" % (index, name, len(errors), errors[0]))
    return True


def main():
    if not os.path.exists(os.path.join(BUILD, "vectors", "count.hex")):
        print("vectors missing, run make test first")
        return 1
    results = [run_mutant(i, *mutant) for i, mutant in enumerate(MUTANTS)]
    print("%d of %d mutants killed" % (sum(results), len(results)))
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
