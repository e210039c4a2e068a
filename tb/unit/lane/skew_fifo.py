#!/usr/bin/env python3
# ============================================================================
# skew_fifo.py
# Sample FIFO copy with a slower lane reset crossing
# ============================================================================

import re
import sys

NAME = "bw_sample_fifo"
COPY = "bw_sample_fifo_skewed"

HEADER = re.compile(r"\bmodule\s+" + NAME + r"\b(\s*import\s+[\w:*]+\s*;)?(\s*#\s*\()?")
INSTANCE = re.compile(r"(\bbw_sync\b[^;]*?\bu_lane_reset_sync\s*\([^;]*?\.d\s*\()([^()]*)(\))")

DELAY_NET = "lane_reset_flag_late"


def skew(text):
    header = HEADER.search(text)
    if not header:
        raise ValueError("module %s not found" % NAME)
    if header.group(2):
        parameters = " #(\n  parameter real FLAG_DELAY = 0.0,"
    else:
        parameters = "\n#(\n  parameter real FLAG_DELAY = 0.0\n)"
    text = text[:header.start()] + "module " + COPY + (header.group(1) or "") + parameters \
        + text[header.end():]

    # The flag's synchronizer input alone is delayed, whatever drives it
    instances = INSTANCE.findall(text)
    if len(instances) != 1:
        raise ValueError("%d instances of u_lane_reset_sync with a d port, expected 1"
                         % len(instances))
    source = instances[0][1].strip()
    match = INSTANCE.search(text)
    start = text.rfind("\n", 0, match.start()) + 1
    delay = ("  logic %s;\n\n  assign #(FLAG_DELAY) %s = %s;\n\n"
             % (DELAY_NET, DELAY_NET, source))
    body = match.group(1) + DELAY_NET + match.group(3)
    return text[:start] + delay + text[start:match.start()] + body + text[match.end():]


def main():
    if len(sys.argv) != 3:
        sys.stderr.write("usage: skew_fifo.py RTL_FILE OUT_FILE\n")
        return 2
    with open(sys.argv[1]) as handle:
        text = handle.read()
    try:
        copy = skew(text)
    except ValueError as problem:
        sys.stderr.write("skew_fifo.py: %s: %s\n" % (sys.argv[1], problem))
        return 1
    with open(sys.argv[2], "w") as handle:
        handle.write("// Written by tb/unit/lane/skew_fifo.py from %s\n" % sys.argv[1])
        handle.write(copy)
    return 0


if __name__ == "__main__":
    sys.exit(main())
