#!/usr/bin/env python3
# ============================================================================
# run_tests.py
# Builds, runs and checks the ingress datapath testbench
# ============================================================================

import argparse
import os
import random
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from reference import (COUNTERS, Config, beats, message, prb_bytes, reference,  # noqa: E402
                       section_header)

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
BUILD = os.path.join(ROOT, "build", "unit_top")
SOURCES = [
    "rtl/bw_pkg.sv",
    "rtl/bw_sync.sv",
    "rtl/bw_reset_sync.sv",
    "rtl/bw_reset_pipe.sv",
    "rtl/bw_fifo_ram_64x64.sv",
    "tb/macros/fakeregfile_64x64.sv",
    "rtl/bw_ingress_fifo.sv",
    "rtl/bw_section_parser.sv",
    "rtl/bw_unpacker.sv",
    "rtl/bw_reorder.sv",
    "tb/unit/top/bw_datapath_tb.sv",
]

OP_CONFIG, OP_TABLE, OP_BEAT, OP_IDLE, OP_FH_RESET, OP_CORE_RESET, OP_END = 0, 1, 2, 3, 5, 6, 7


# ============================================================================
# Scenario building
# ============================================================================

class Scenario:
    def __init__(self, name, config, fh_period=2560, seed=1):
        self.name = name
        self.config = config
        self.fh_period = fh_period
        self.random = random.Random(seed)
        self.lines = []
        self.packets = []       # (label, beats, cut, sections)
        self.rate_checked = False
        self.extra_drops = {}
        self.mac_reset = False
        cfg = config
        self.op(OP_CONFIG, cfg.enable, *cfg.eaxc)
        for index, (valid, channel, section, csf, scaler) in enumerate(cfg.table):
            self.op(OP_TABLE, index, valid, channel, section, (csf << 15) | scaler)
        self.idle(40)

    def op(self, code, a=0, b=0, c=0, d=0, e=0, data=0):
        self.lines.append(f"{code:x} {a:x} {b:x} {c:x} {d:x} {e:x} {data:032x}")

    def idle(self, cycles):
        self.op(OP_IDLE, cycles)

    def send(self, label, packet_beats, gaps=0.0, expect=True, cut=None, reset_at=None, sections=None):
        for index, (keep, last, data) in enumerate(packet_beats):
            if reset_at is not None and index == reset_at[0]:
                self.op(reset_at[1], reset_at[2], reset_at[3])
            if gaps and self.random.random() < gaps:
                self.idle(self.random.randint(1, 3))
            self.op(OP_BEAT, keep, last | (2 if self.mac_reset else 0), data=data)
        if expect:
            self.packets.append((label, packet_beats, cut, sections))

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines + [f"{OP_END:x} 0 0 0 0 0 {0:032x}"]) + "\n")


def codes_for(rng, width, full_scale):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if full_scale:
        pool = [low, high, low, high, low + 1 if width > 1 else low, 0]
        return [rng.choice(pool) for _ in range(24)]
    return [rng.randint(low, high) for _ in range(24)]


def bfp_section(rng, section_id, start, count, width, full_scale=True):
    body = b""
    for _ in range(count):
        exponent = rng.choice([15, 16 - width, rng.randint(0, 15)]) & 15
        body += prb_bytes(1, width, codes_for(rng, width, full_scale), exponent, rng.randint(0, 15))
    return section_header(section_id, start, count, width & 15, 1) + body


def plain_section(rng, section_id, start, count, width, method=0):
    body = b""
    for _ in range(count):
        body += prb_bytes(method, width, codes_for(rng, width, rng.random() < 0.5))
    return section_header(section_id, start, count, width & 15, method) + body


# ============================================================================
# Scenarios
# ============================================================================

TABLE = [
    (0, 0, 0x055, 0, 0x7FFF),      # invalid entry with a matching key
    (1, 0, 0x055, 0, (3 << 11) | 1448),
    (1, 0, 0x055, 1, (0 << 11) | 2047),
    (1, 3, 0x055, 1, (9 << 11) | 1000),
    (1, 0, 0x101, 1, (0 << 11) | 2047),
    (1, 0, 0x102, 0, (15 << 11) | 2047),
    (1, 3, 0xABC, 0, (1 << 11) | 700),
    (1, 0, 0x200, 1, (4 << 11) | 1),
]


def formats_scenario():
    config = Config(enable=0b1011, eaxc=[0x1000, 0x1000, 0x2222, 0x3333], table=TABLE)
    s = Scenario("formats", config, seed=7)
    rng = s.random

    # BFP at every width, full-scale codes
    for width in range(1, 17):
        section = bfp_section(rng, 0x010 + width, 7 * width, 5, width)
        s.send(f"bfp{width}", beats(message(0x1000, width, width % 10, width & 1, width % 14, [section])),
               gaps=0.2)

    # Uncompressed at every width
    for width in range(1, 17):
        section = plain_section(rng, 0x030 + width, 250 - width, 4, width)
        s.send(f"none{width}", beats(message(0x3333, 200 + width, 9, 1, 13, [section])), gaps=0.1)

    # Modulation compression, table entries with csf 0 and 1
    for width in range(1, 5):
        for section_id, pcid in ((0x055, 0x1000), (0x101, 0x1000), (0x102, 0x1000), (0x200, 0x1000),
                                 (0x055, 0x3333), (0xABC, 0x3333)):
            section = plain_section(rng, section_id, 10 * width, 3, width, method=4)
            s.send(f"mc{width}_{section_id:x}_{pcid:x}",
                   beats(message(pcid, 17, 3, 0, 5, [section])), gaps=0.1)

    # Several sections and padding
    sections = [bfp_section(rng, 1, 0, 2, 9), plain_section(rng, 2, 100, 3, 16),
                plain_section(rng, 0x055, 200, 2, 2, method=4), bfp_section(rng, 3, 272, 1, 16, False)]
    s.send("multi_padding", beats(message(0x1000, 255, 9, 1, 13, sections, padding=bytes(range(37)))))

    # Section area ending with fewer than 6 bytes
    sections = [bfp_section(rng, 4, 3, 1, 8), b"\x12\x34\x56"]
    s.send("area_tail", beats(message(0x3333, 1, 2, 0, 3, sections, padding=bytes(10))))

    # Invalid headers
    good = [bfp_section(rng, 5, 0, 1, 4)]
    for label, kwargs in (("revision", {"revision": 2}), ("concat", {"concat": 1}),
                          ("msg_type", {"msg_type": 2}), ("direction", {"direction": 0}),
                          ("version", {"version": 2})):
        s.send(f"bad_{label}", beats(message(0x1000, 1, 1, 1, 1, good, **kwargs)))
    s.send("bad_subframe", beats(message(0x1000, 1, 10, 1, 1, good)))
    s.send("bad_slot", beats(message(0x1000, 1, 1, 2, 1, good)))
    s.send("bad_symbol", beats(message(0x1000, 1, 1, 1, 14, good)))

    # eAxC with no enabled channel
    s.send("eaxc_unknown", beats(message(0x7777, 1, 1, 1, 1, good)))
    s.send("eaxc_disabled", beats(message(0x2222, 1, 1, 1, 1, good)))

    # Invalid sections end the message
    tail = [bfp_section(rng, 9, 0, 1, 7)]
    for label, header in (("rb", section_header(6, 0, 1, 4, 1, rb=1)),
                          ("sym_inc", section_header(6, 0, 1, 4, 1, sym_inc=1)),
                          ("range", section_header(6, 200, 74, 4, 1)),
                          ("method", section_header(6, 0, 1, 4, 2)),
                          ("mc_width", section_header(0x055, 0, 1, 5, 4))):
        body = header + bytes(13)
        s.send(f"bad_section_{label}", beats(message(0x1000, 2, 2, 0, 2, good + [body] + tail)))

    # Modulation compression without a table entry is skipped
    sections = [plain_section(rng, 0x777, 0, 4, 3, method=4), bfp_section(rng, 8, 40, 2, 12)]
    s.send("noscale", beats(message(0x1000, 3, 3, 1, 3, sections)))
    sections = [plain_section(rng, 0x055, 0, 2, 1, method=4), bfp_section(rng, 8, 40, 1, 12)]
    s.send("noscale_channel3_key", beats(message(0x3333, 3, 3, 1, 3, [plain_section(rng, 0x101, 0, 2, 2, 4)]
                                                + sections)))

    # Truncation: inside a PRB, inside a section header, at a section boundary
    full = message(0x1000, 4, 4, 0, 4, [bfp_section(rng, 10, 0, 6, 9), bfp_section(rng, 11, 50, 2, 3)])
    s.send("trunc_prb", beats(full[:12 + 6 + 28 * 3 + 10]))
    s.send("trunc_header", beats(full[:12 + 6 + 28 * 6 + 3]))
    s.send("trunc_boundary", beats(full[:12 + 6 + 28 * 6]))
    s.send("trunc_first_prb", beats(full[:12 + 6 + 5]))

    # Sections running past ecpriPayload
    body = [bfp_section(rng, 12, 0, 4, 10)]
    short = message(0x1000, 5, 5, 1, 5, body, padding=bytes(40), payload=8 + 6 + 31 * 2 + 5)
    s.send("area_overrun", beats(short))

    # Framing errors
    long_message = message(0x3333, 6, 6, 0, 6, [bfp_section(rng, 13, 0, 8, 16)])
    count = len(beats(long_message))
    s.send("keep_middle", beats(long_message, {5: 0x7FFF}))
    s.send("keep_last", beats(long_message, {count - 1: 0x0F0F}))
    s.send("keep_first", beats(long_message, {0: 0x00FF}))
    s.send("short_packet", beats(bytes([0x10, 0, 0, 4, 0x10, 0, 0, 0, 0x90, 1])))
    s.send("after_errors", beats(message(0x1000, 7, 7, 1, 7, [bfp_section(rng, 14, 3, 2, 5)])))
    return s


def rate_scenario():
    config = Config(enable=0b1111, eaxc=[0x100, 0x101, 0x102, 0x103],
                    table=[(1, 2, 0x321, 1, (2 << 11) | 1234)])
    s = Scenario("rate", config, fh_period=300, seed=3)
    rng = s.random
    s.rate_checked = True
    s.send("rate_bfp16", beats(message(0x100, 10, 1, 0, 1, [bfp_section(rng, 1, 0, 273, 16)])))
    s.send("rate_bfp9", beats(message(0x101, 10, 1, 0, 2, [bfp_section(rng, 1, 0, 273, 9)])))
    s.send("rate_none16", beats(message(0x103, 10, 1, 0, 3, [plain_section(rng, 1, 0, 273, 16)])))
    s.send("rate_mc1", beats(message(0x102, 10, 1, 0, 4, [plain_section(rng, 0x321, 0, 273, 1, 4)])))
    return s


def reset_scenario(name, op, tail=False):
    config = Config(enable=0b1111, eaxc=[0x100, 0x101, 0x102, 0x103])
    s = Scenario(name, config, seed=11)
    s.mac_reset = op == OP_FH_RESET and not tail
    rng = s.random
    s.send("before", beats(message(0x100, 20, 0, 0, 0, [bfp_section(rng, 1, 10, 3, 9)])), sections=1)
    s.idle(100)
    cut = beats(message(0x101, 20, 0, 0, 1, [bfp_section(rng, 2, 0, 100, 9)]))

    # Reset in mid-message for 16 cycles of the slower clock, asserted and
    # released 900 ps after an fh_clk edge. After a core reset the MAC goes
    # on with the packet. After fh_rst_n it starts a new one, except in the
    # tail case, where it sends the rest of the cut packet.
    s.send("cut", cut, cut=op, reset_at=(40, op, 16, 900))
    s.send("after1", beats(message(0x102, 20, 0, 0, 2, [bfp_section(rng, 3, 5, 4, 14)])), sections=1)
    s.send("after2", beats(message(0x103, 20, 0, 0, 3, [plain_section(rng, 4, 9, 2, 16)])), sections=1)
    return s


def sweep_scenario(op, beat, offset):
    """A three-section message cut at one beat, 16 fh_clk cycles of reset."""
    config = Config(enable=0b1111, eaxc=[0x100, 0x101, 0x102, 0x103])
    kind = "fh" if op == OP_FH_RESET else "core"
    s = Scenario(f"sweep_{kind}_{beat}_{offset}", config, seed=23)
    s.mac_reset = op == OP_FH_RESET
    rng = s.random
    s.send("before", beats(message(0x100, 30, 1, 0, 0, [bfp_section(rng, 1, 10, 2, 9)])), sections=1)
    s.idle(60)
    sections = [bfp_section(rng, 2, 0, 4, 9), plain_section(rng, 3, 40, 3, 16), bfp_section(rng, 4, 90, 2, 5)]
    cut = beats(message(0x101, 30, 1, 0, 1, sections))
    s.send("cut", cut, cut=op, reset_at=(beat, op, 16, offset))
    s.idle(80)
    s.send("after", beats(message(0x102, 30, 1, 0, 2, [bfp_section(rng, 5, 7, 3, 12)])), sections=1)
    return s


# ============================================================================
# Checking
# ============================================================================

def read_log(path):
    events, counts, notes, errors, done = [], dict.fromkeys(COUNTERS, 0), [], [], False
    with open(path) as handle:
        for line in handle:
            part = line.split()
            kind = part[0]
            if kind == "S":
                events.append((int(part[1]), int(part[2]), "S", int(part[3])))
            elif kind == "B":
                events.append((int(part[1]), int(part[2]), "B", int(part[3]), int(part[4]),
                               int(part[5]), int(part[6]), int(part[7], 16)))
            elif kind == "E":
                events.append((int(part[1]), int(part[2]), "E"))
            elif kind == "K":
                counts[part[2]] += 1
            elif kind in ("H", "G"):
                counts[kind] = counts.get(kind, 0) + 1
            elif kind == "X":
                errors.append(" ".join(part[2:]))
            elif kind in ("T", "R", "Y"):
                notes.append(" ".join(part[2:]))
            elif kind == "Z":
                done = True
                notes.append(" ".join(part[2:]))
    return events, counts, notes, errors, done


def check_protocol(events):
    """Fill bus timing rules per channel."""
    problems = []
    for channel in range(4):
        mine = [e for e in events if e[1] == channel]
        last_sop = None
        prb_start = None
        previous = None
        for event in mine:
            cycle = event[0]
            if event[2] == "S":
                last_sop = cycle
                if any(e[0] == cycle and e[2] == "B" for e in mine):
                    problems.append(f"channel {channel} sop with a beat at {cycle}")
            elif event[2] == "B":
                beat = event[4]
                if last_sop is not None and cycle <= last_sop:
                    problems.append(f"channel {channel} beat not after sop at {cycle}")
                if beat == 0:
                    if prb_start is not None and cycle - prb_start < 4:
                        problems.append(f"channel {channel} PRBs {cycle - prb_start} cycles apart at {cycle}")
                    prb_start = cycle
                elif previous is None or previous[2] != "B" or previous[0] != cycle - 1 \
                        or previous[4] != beat - 1:
                    problems.append(f"channel {channel} beats of a PRB not consecutive at {cycle}")
            previous = event
    return problems


def check_rate(events):
    """In a long section every PRB must follow the previous one by 4 cycles."""
    problems = []
    gaps = {}
    for channel in range(4):
        starts = [e[0] for e in events if e[1] == channel and e[2] == "B" and e[4] == 0]
        spacing = [b - a for a, b in zip(starts, starts[1:])]
        if spacing:
            gaps[channel] = (min(spacing), max(spacing), len(starts))
            if max(spacing) != 4:
                problems.append(f"channel {channel} PRB spacing up to {max(spacing)} cycles")
    return problems, gaps


def closed_sections(events):
    """Sections that end inside a list of fill events."""
    return sum(1 for e in events if e[1] == "E" or (e[1] == "B" and e[5]))


def compare(scenario, events, counts):
    problems = []
    expected_counts = dict.fromkeys(COUNTERS, 0)
    allowed = dict.fromkeys(COUNTERS, 0)
    actual = [e[1:] for e in events]
    position = 0

    # Header markers left for the cut packet, when the others are known
    complete = [p for p in scenario.packets if p[2] is None]
    headers_cut = sections_cut = None
    if "H" in counts and all(p[3] is not None for p in complete) and not scenario.extra_drops:
        headers_cut = counts["H"] - len(complete)
        sections_cut = counts.get("G", 0) - sum(p[3] for p in complete)

    for label, packet_beats, cut, _ in scenario.packets:
        expected, packet_counts = reference(packet_beats, scenario.config)
        if cut is None:
            got = actual[position:position + len(expected)]
            if got != expected:
                for index, (want, have) in enumerate(zip(expected, got + [None] * len(expected))):
                    if want != have:
                        problems.append(f"{label}: event {index} expected {want} got {have}")
                        break
                else:
                    problems.append(f"{label}: {len(got)} events, expected {len(expected)}")
                return problems, expected_counts
            position += len(expected)
            for name in COUNTERS:
                expected_counts[name] += packet_counts[name]
            continue

        # A message cut by a reset ends with a prefix of its events, at a PRB
        # boundary, and an fh_rst_n closes the open section with an eop.
        length = 0
        while (length < len(expected) and position + length < len(actual)
               and actual[position + length] == expected[length]):
            length += 1
        prefix = expected[:length]
        position += length
        opened = sum(1 for e in prefix if e[1] == "S")
        closed = closed_sections(prefix)
        # A core reset clears the channels with the fill bus, so only an
        # fh_rst_n must leave whole PRBs
        if opened > closed and cut == OP_FH_RESET:
            beats_open = len(prefix) - 1 - max(i for i, e in enumerate(prefix) if e[1] == "S")
            if beats_open % 3:
                problems.append(f"{label}: cut after {length} events, {beats_open % 3} beats of a partial PRB")
            channel = prefix[-1][0]
            if position < len(actual) and actual[position] == (channel, "E"):
                position += 1
                closed += 1
            else:
                problems.append(f"{label}: no eop on channel {channel} after the cut")

        # Counters of the cut message, exact when the header markers tell
        # how far the parser read it before an fh_rst_n
        if cut == OP_FH_RESET and headers_cut is not None:
            expected_counts["msg_rx"] += headers_cut
            expected_counts["sec_trunc"] += int(sections_cut > closed_sections(prefix))
            if length and not headers_cut:
                problems.append(f"{label}: events without a header")
        elif cut == OP_FH_RESET:
            expected_counts["msg_rx"] += packet_counts["msg_rx"]
            expected_counts["sec_trunc"] += closed - closed_sections(prefix)
        else:
            allowed["msg_rx"] += 1
        print(f"    {label}: {sum(1 for e in prefix if e[1] == 'B') // 3} of "
              f"{sum(1 for e in expected if e[1] == 'B') // 3} PRBs before the reset")

    if position != len(actual):
        problems.append(f"{len(actual) - position} unexpected events, first {actual[position]}")
    for name in COUNTERS:
        low = expected_counts[name]
        high = low + allowed[name] + scenario.extra_drops.get(name, 0)
        if not low <= counts[name] <= high:
            problems.append(f"counter {name}: {counts[name]} pulses, expected {low}"
                            + (f" to {high}" if high != low else ""))
    return problems, expected_counts


# ============================================================================
# Build and run
# ============================================================================

def build(overrides, work):
    sources = [overrides.get(path, os.path.join(ROOT, path)) for path in SOURCES]
    command = ["verilator", "--binary", "--timing", "-j", "2", "--build-jobs", "2",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "bw_datapath_tb",
               "-Mdir", os.path.join(work, "obj"), "-o", "bw_datapath_tb"] + sources
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        print(result.stdout[-3000:], result.stderr[-3000:])
        raise SystemExit("build failed")
    return os.path.join(work, "obj", "bw_datapath_tb")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--override", action="append", default=[],
                        help="SOURCE=REPLACEMENT, to run against a changed copy of one file")
    parser.add_argument("--only", action="append", default=[])
    parser.add_argument("--work", default=BUILD)
    parser.add_argument("--sweep-beats", type=int, default=20,
                        help="beats of the cut message at which a reset is placed")
    args = parser.parse_args()
    overrides = dict(item.split("=", 1) for item in args.override)
    overrides = {key: os.path.abspath(value) for key, value in overrides.items()}
    os.makedirs(args.work, exist_ok=True)
    binary = build(overrides, args.work)

    tail = reset_scenario("fh_reset_tail", OP_FH_RESET, tail=True)
    tail.extra_drops = {"msg_drop_format": 1, "msg_drop_eaxc": 1}
    scenarios = [formats_scenario(), rate_scenario(),
                 reset_scenario("fh_reset", OP_FH_RESET), tail,
                 reset_scenario("core_reset", OP_CORE_RESET)]
    for op in (OP_FH_RESET, OP_CORE_RESET):
        for beat in range(args.sweep_beats):
            for offset in (100, 900, 1700, 2400):
                scenarios.append(sweep_scenario(op, beat, offset))
    passed = failed = 0
    for scenario in scenarios:
        if args.only and not any(scenario.name.startswith(name) for name in args.only):
            continue
        stim = os.path.join(args.work, f"{scenario.name}.stim")
        log = os.path.join(args.work, f"{scenario.name}.log")
        scenario.write(stim)
        if os.path.exists(log):
            os.remove(log)
        run = subprocess.run([binary, f"+stim={stim}", f"+log={log}", f"+fh_period={scenario.fh_period}"],
                             capture_output=True, text=True, timeout=1200)
        print(f"{scenario.name}:")
        problems = []
        if run.returncode != 0 or not os.path.exists(log):
            problems.append(f"simulation exit {run.returncode}: {run.stderr[-500:]}")
            events, counts, notes, errors, done = [], {}, [], [], False
        else:
            events, counts, notes, errors, done = read_log(log)
        if not done:
            problems.append("simulation did not finish")
        problems += errors
        if done:
            problems += check_protocol(events)
            mismatch, _ = compare(scenario, events, counts)
            problems += mismatch
            if scenario.rate_checked:
                rate_problems, gaps = check_rate(events)
                problems += rate_problems
                for channel, (low, high, prbs) in sorted(gaps.items()):
                    print(f"    channel {channel}: {prbs} PRBs, spacing {low} to {high} cycles")
            for note in notes:
                if "ready_low" in note:
                    print(f"    {note}")
            print(f"    {len(events)} fill events, counters {counts}")
        for problem in problems[:12]:
            print(f"    MISS {problem}")
        if problems:
            failed += 1
        else:
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
