#!/usr/bin/env python3
# ============================================================================
# cross_check.py
# Compares the datapath reference with the project model
# ============================================================================

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))
sys.path.insert(0, HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

import bw_model  # noqa: E402
from reference import COUNTERS, reference  # noqa: E402
from run_tests import formats_scenario, rate_scenario, reset_scenario, OP_FH_RESET  # noqa: E402


def model_for(config):
    model = bw_model.Basswood()
    model.write(bw_model.REG_CTRL, config.enable)
    for n, value in enumerate(config.eaxc):
        model.write(bw_model.REG_EAXC + n, value)
    for entry, (valid, channel, section, csf, scaler) in enumerate(config.table):
        model.write(bw_model.REG_MC + 2 * entry, (valid << 31) | (channel << 12) | section)
        model.write(bw_model.REG_MC + 2 * entry + 1, (csf << 15) | scaler)
    return model


def reference_sections(events):
    """Turns fill events into (channel, tag, [(prb, pairs)]) sections."""
    sections = []
    current = None
    for event in events:
        channel, kind = event[0], event[1]
        if kind == "S":
            current = (channel, event[2], [])
            sections.append(current)
        elif kind == "B":
            prb, beat, data = event[2], event[3], event[6]
            if beat == 0:
                current[2].append((prb, []))
            for j in range(4):
                sample = (data >> (32 * j)) & 0xFFFFFFFF
                real = bw_model.signed(sample >> 16, 16)
                imag = bw_model.signed(sample & 0xFFFF, 16)
                current[2][-1][1].append((real, imag))
    return sections


def main():
    scenarios = [formats_scenario(), rate_scenario(), reset_scenario("fh_reset", OP_FH_RESET)]
    agreed = disagreed = 0
    for scenario in scenarios:
        model = model_for(scenario.config)
        recorded = []
        for channel in model.channels:
            def section(tag, prbs, channel=channel):
                recorded.append((channel.index if hasattr(channel, "index") else None, tag,
                                 [(prb, list(pairs)) for prb, pairs in prbs]))
                return True
            channel.section = section
        for label, packet_beats, cut, _ in scenario.packets:
            if cut is not None:
                continue
            before = dict(model.counters)
            recorded.clear()
            model.receive([(last, keep, data) for keep, last, data in packet_beats])
            model_counts = {name.lower(): model.counters[name.upper()] - before[name.upper()]
                            for name in COUNTERS}
            events, counts = reference(packet_beats, scenario.config)
            mine = [(tag, prbs) for _, tag, prbs in reference_sections(events)]
            theirs = [(tag, prbs) for _, tag, prbs in recorded]
            differences = []
            if counts != model_counts:
                differences.append(f"counters reference {counts} model {model_counts}")
            if mine != theirs:
                differences.append(f"sections reference {[(t, len(p)) for t, p in mine]}"
                                   f" model {[(t, len(p)) for t, p in theirs]}")
            if differences:
                disagreed += 1
                print(f"{scenario.name}/{label}: DISAGREE")
                for text in differences:
                    print(f"    {text}")
            else:
                agreed += 1
    print(f"{agreed} packets agree, {disagreed} disagree")
    return 1 if disagreed else 0


if __name__ == "__main__":
    sys.exit(main())
