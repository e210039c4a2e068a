#!/usr/bin/env python3
# ============================================================================
# test_report_targets.py
# Planted cases run through report_targets.tcl
# ============================================================================

import argparse
import os
import pathlib
import subprocess
import sys

OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1"]
TIMEOUT = 900
RESULTS = {level: pathlib.Path("build", level, "results", "asap7", level, "base") for level in ("bw_channel", "bw_top")}


def openroad(script, env, log):
    """Run one OpenROAD session and keep its output."""
    try:
        run = subprocess.run(OPENROAD + [script], env=env, capture_output=True, text=True, timeout=TIMEOUT)
    except subprocess.TimeoutExpired:
        log.write_text(f"time-out after {TIMEOUT} s\n")
        return None, ""
    log.write_text(run.stdout + run.stderr)
    return run.returncode, run.stdout


def read_case(path):
    case = {"level": None, "stage": None, "missing": False, "holds": [], "expects": []}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] in ("level", "stage"):
            case[words[0]] = words[1]
        elif words[0] == "database":
            case["missing"] = words[1] == "missing"
        elif words[0] == "hold":
            case["holds"].append((words[1], words[3]))
        elif words[0] == "expect":
            case["expects"].append((words[1], " ".join(words[2:])))
    return case


def table_rows(output):
    """Target and result of each row of the report's table."""
    rows = {}
    for line in output.splitlines():
        if len(line) > 34 and not line.startswith(("Target", "hold buffer ", "-", "PASS", "FAIL")):
            rows[line[:34].rstrip()] = line.split()[-1]
    return rows


def run_case(path, work, env_base):
    """Checks of one case, as (check, expected, got) triples."""
    case = read_case(path)
    folder = work / path.stem
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(env_base)
    checks = []

    if case["missing"]:
        database = folder / "absent.odb"
        database.unlink(missing_ok=True)
    else:
        source = RESULTS[case["level"]] / f"{case['stage']}.odb"
        database = folder / f"{case['stage']}.odb"
        planted, _ = openroad("scripts/make_target_case.tcl",
                              env | {"CASE_ODB": str(source), "CASE_OUT": str(database), "CASE_FILE": str(path)},
                              folder / "make_target_case.log")
        checks.append(("case database written", "0", str(planted)))
        if planted != 0:
            return checks

    env |= {"TARGETS_ODB": str(database), "TARGETS_LIST": "1"}
    if case["level"] == "bw_channel" and case["stage"] != "2_floorplan":
        env["TARGETS_FLOORPLAN"] = str(RESULTS["bw_channel"] / "2_floorplan.odb")
    code, output = openroad("scripts/report_targets.tcl", env, folder / "report_targets.log")

    failing = any(result == "FAIL" for result, _ in case["expects"])
    checks.append(("exit code", "1" if failing else "0", str(code)))
    verdict = [line.split()[0] for line in output.splitlines() if line.startswith(("PASS report_targets", "FAIL report_targets"))]
    checks.append(("verdict line", "FAIL" if failing else "PASS", " ".join(verdict) or "none"))

    rows = table_rows(output)
    for result, target in case["expects"]:
        checks.append((target, result, rows.get(target, "no row")))

    listed = {}
    for line in output.splitlines():
        if line.startswith("hold buffer "):
            name, _, kind = line.split()[2:5]
            listed[name] = kind
    for name, kind in case["holds"]:
        checks.append((f"class of {name}", kind, listed.get(name, "not listed")))
    return checks


def main():
    parser = argparse.ArgumentParser(description="Runs the planted cases of report_targets.tcl.")
    parser.add_argument("--cases", default="tests/cases/targets")
    parser.add_argument("--work", default="build/targets")
    parser.add_argument("--channel-results", default=RESULTS["bw_channel"], type=pathlib.Path)
    parser.add_argument("--top-results", default=RESULTS["bw_top"], type=pathlib.Path)
    args = parser.parse_args()
    RESULTS.update(bw_channel=args.channel_results, bw_top=args.top_results)

    cases = sorted(pathlib.Path(args.cases).glob("*.case"))
    if not cases:
        print(f"FAIL test_report_targets: no case in {args.cases}")
        return 1

    env_base = dict(os.environ)
    lines = []
    misses = 0
    for path in cases:
        for check, expected, got in run_case(path, pathlib.Path(args.work), env_base):
            result = "pass" if expected == got else "FAIL"
            misses += result == "FAIL"
            lines.append((path.stem, check, expected, got, result))

    row = "{:<22} {:<36} {:<12} {:<12} {}"
    print(row.format("Case", "Check", "Expected", "Got", "Result"))
    print("-" * 92)
    for line in lines:
        print(row.format(*line))
    print("-" * 92)
    if misses:
        print(f"FAIL test_report_targets: {misses} of {len(lines)} checks missed, logs in {args.work}")
        return 1
    print(f"PASS test_report_targets: {len(lines)} checks over {len(cases)} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
