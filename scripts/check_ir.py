#!/usr/bin/env python3
# ============================================================================
# check_ir.py
# Static IR drop of both levels summed per rail
# ============================================================================

import argparse
import json
import pathlib
import re
import sys
import tomllib

SUPPLY_MV = 630.0
TOTAL_PCT = 3.0
RAILS = ("VDD", "VSS")
LEVELS = ("bw_channel", "bw_top")

# The ir check writes one item per rail, as "0.81234 % (at most 1), 5.1 mV at INSTANCE (x, y)"
ITEM_TEXT = re.compile(r"^(?P<pct>[-+\d.eE]+) % \(at most [-+\d.eE]+\), (?P<mv>[-+\d.eE]+) mV at ")


def level_limit(limits_dir, level):
    """The level's own share of the supply, from its limits file."""
    path = pathlib.Path(limits_dir, f"{level}.limits.toml")
    try:
        with open(path, "rb") as stream:
            return float(tomllib.load(stream)["limits"]["ir_drop_pct"]), None
    except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
        return None, f"no ir_drop_pct in {path} ({error})"


def level_drops(folder):
    """Drop in mV of each rail from one sign-off run, or the reason it has none."""
    path = pathlib.Path(folder, "report.json")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        return {}, f"cannot read {path} ({error})", None
    if report.get("early"):
        return {}, f"{path} is an early run", report.get("verdict")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        return {}, f"{path} has no ir check", report.get("verdict")

    drops, reasons = {}, []
    items = {item.get("name"): item for item in check.get("items", [])}
    for rail in RAILS:
        item = items.get(f"drop/{rail}")
        if item is None:
            reasons.append(f"no drop/{rail} item")
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if item.get("status") == "error" or not match:
            reasons.append(f"drop/{rail} unread: {item.get('text', '')!r}")
            continue
        drops[rail] = (float(match["mv"]), float(match["pct"]))
    return drops, "; ".join(reasons) or None, report.get("verdict")


def main():
    parser = argparse.ArgumentParser(description="Sums the static IR drop of both levels per rail.")
    parser.add_argument("--channel", default="build/signoff/bw_channel", help="sign-off folder of the partition")
    parser.add_argument("--top", default="build/signoff/bw_top", help="sign-off folder of the top")
    parser.add_argument("--limits", default="signoff", help="folder of the levels' limits files")
    args = parser.parse_args()

    folders = dict(zip(LEVELS, (args.channel, args.top)))
    rows, problems = [], []
    totals = {rail: 0.0 for rail in RAILS}
    complete = {rail: True for rail in RAILS}

    for level in LEVELS:
        limit_pct, reason = level_limit(args.limits, level)
        if reason:
            problems.append(f"{level}: {reason}")
        drops, reason, verdict = level_drops(folders[level])
        if reason:
            problems.append(f"{level}: {reason}")
        limit_mv = None if limit_pct is None else limit_pct / 100 * SUPPLY_MV
        for rail in RAILS:
            if rail not in drops:
                complete[rail] = False
                rows.append((rail, level, "missing", "", f"{limit_mv:.2f}" if limit_mv else "unknown", "FAIL"))
                continue
            mv, analysed_pct = drops[rail]
            totals[rail] += mv
            result = "pass" if limit_mv is not None and mv <= limit_mv else "FAIL"
            rows.append((rail, level, f"{mv:.2f}", f"{analysed_pct:.3f}",
                         f"{limit_mv:.2f}" if limit_mv else "unknown", result))
        print(f"check_ir: {level} from {folders[level]}, sign-off verdict {verdict or 'unknown'}")

    total_mv = TOTAL_PCT / 100 * SUPPLY_MV
    for rail in RAILS:
        if complete[rail]:
            result = "pass" if totals[rail] <= total_mv else "FAIL"
            rows.append((rail, "sum", f"{totals[rail]:.2f}", "", f"{total_mv:.2f}", result))
        else:
            rows.append((rail, "sum", "incomplete", "", f"{total_mv:.2f}", "FAIL"))

    layout = "{:<5} {:<11} {:>10} {:>13} {:>14}  {}"
    print(layout.format("Rail", "Level", "Drop (mV)", "Analysed (%)", "Limit (mV)", "Result"))
    print("-" * 64)
    for row in rows:
        print(layout.format(*row))
    print("-" * 64)
    for problem in problems:
        print(f"check_ir: {problem}")

    failed = [row for row in rows if row[-1] == "FAIL"]
    if failed or problems:
        print(f"FAIL check_ir: {len(failed)} rows over their limit or missing")
        return 1
    print(f"PASS check_ir: both rails within {TOTAL_PCT:g}% of {SUPPLY_MV / 1000:g} V over both levels")
    return 0


if __name__ == "__main__":
    sys.exit(main())
