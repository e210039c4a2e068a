# ============================================================================
# reference.py
# Message builder and fill bus reference of the ingress datapath
# ============================================================================

from dataclasses import dataclass, field

PRBS = 273
BIN_OFFSET = 1638
COUNTERS = ("msg_rx", "msg_drop_format", "msg_drop_eaxc",
            "sec_drop_format", "sec_drop_noscale", "sec_trunc")


# ============================================================================
# Arithmetic
# ============================================================================

def sat16(value):
    return max(-32768, min(32767, value))


def signed(code, width):
    if code & (1 << (width - 1)):
        return code - (1 << width)
    return code


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def fill_word(prb, beat):
    return ((12 * prb + 4 * beat + 4096 - BIN_OFFSET) % 4096) >> 2


def symbol_tag(frame, subframe, slot, symbol):
    return frame * 280 + subframe * 28 + slot * 14 + symbol


# ============================================================================
# Message builder
# ============================================================================

def pack_codes(codes, width):
    """Packs codes most significant bit first into bytes."""
    bits = 0
    for code in codes:
        bits = (bits << width) | (code & ((1 << width) - 1))
    total = len(codes) * width
    pad = (-total) % 8
    bits <<= pad
    return (bits).to_bytes((total + pad) // 8, "big")


def prb_bytes(method, width, codes, exponent=0, reserved=0):
    body = pack_codes(codes, width)
    if method == 1:
        return bytes([(reserved << 4) | exponent]) + body
    return body


def section_header(section_id, start, count, width, method, rb=0, sym_inc=0):
    return bytes([
        section_id >> 4,
        ((section_id & 15) << 4) | (rb << 3) | (sym_inc << 2) | (start >> 8),
        start & 255,
        0 if count == 273 else count & 255,
        ((width & 15) << 4) | method,
        0,
    ])


def message(pcid, frame, subframe, slot, symbol, sections, padding=b"",
            payload=None, revision=1, concat=0, msg_type=0, direction=1,
            version=1, filter_index=0, seq=0):
    body = bytes([
        (direction << 7) | (version << 4) | filter_index,
        frame,
        (subframe << 4) | (slot >> 2),
        ((slot & 3) << 6) | symbol,
    ]) + b"".join(sections)
    if payload is None:
        payload = 4 + len(body)
    head = bytes([(revision << 4) | concat, msg_type, payload >> 8, payload & 255,
                  pcid >> 8, pcid & 255, seq >> 8, seq & 255])
    return head + body + padding


def beats(packet, keep_override=None):
    """Splits a packet into (keep, last, data) beats; byte 0 is bits 7:0."""
    result = []
    for start in range(0, len(packet), 16):
        chunk = packet[start:start + 16]
        keep = (1 << len(chunk)) - 1
        data = int.from_bytes(chunk.ljust(16, b"\0"), "little")
        result.append([keep, 0, data])
    result[-1][1] = 1
    if keep_override:
        for index, keep in keep_override.items():
            result[index][0] = keep
    return [tuple(beat) for beat in result]


# ============================================================================
# Reference
# ============================================================================

@dataclass
class Config:
    enable: int = 0xF
    eaxc: list = field(default_factory=lambda: [0, 1, 2, 3])
    table: list = field(default_factory=list)   # (valid, channel, section, csf, scaler)


def keep_ok(keep, last):
    if not last:
        return keep == 0xFFFF
    return keep != 0 and (keep & (keep + 1)) == 0


def decode_prb(raw, method, width, csf, scaler):
    values = []
    if method == 1:
        exponent = raw[0] & 15
        raw = raw[1:]
    bits = int.from_bytes(raw, "big")
    total = 24 * width
    for k in range(24):
        code = (bits >> (total - (k + 1) * width)) & ((1 << width) - 1)
        c = signed(code, width)
        if method == 0:
            values.append(c)
        elif method == 1:
            values.append(sat16(c << exponent))
        else:
            mantissa = scaler & 0x7FF
            exponent_x = scaler >> 11
            values.append(sat16(shift((2 * c + csf) * mantissa, 4 - width - exponent_x)))
    return values


def beat_word(values):
    data = 0
    for j in range(4):
        i_value = values[2 * j] & 0xFFFF
        q_value = values[2 * j + 1] & 0xFFFF
        data |= ((i_value << 16) | q_value) << (32 * j)
    return data


def reference(packet_beats, config):
    """Returns (events, counters) for one packet given as beats.

    events holds (channel, kind, ...) in order: ("S", tag), ("B", prb, beat,
    word, eop, data) and ("E",) for an eop without a beat.
    """
    counts = dict.fromkeys(COUNTERS, 0)
    events = []

    # Bytes up to the first beat with a framing error
    data = b""
    framing_error = False
    for keep, last, word in packet_beats:
        if not keep_ok(keep, last):
            framing_error = True
            break
        count = bin(keep).count("1")
        data += word.to_bytes(16, "little")[:count]
    end = len(data)

    if end < 12:
        counts["msg_drop_format"] += 1
        return events, counts
    b = data
    format_ok = ((b[0] >> 4) == 1 and (b[0] & 1) == 0 and b[1] == 0
                 and (b[8] >> 7) == 1 and ((b[8] >> 4) & 7) == 1
                 and (b[10] >> 4) <= 9
                 and (((b[10] & 15) << 2) | (b[11] >> 6)) <= 1
                 and (b[11] & 63) <= 13)
    if not format_ok:
        counts["msg_drop_format"] += 1
        return events, counts
    pcid = (b[4] << 8) | b[5]
    channel = None
    for n in range(4):
        if (config.enable >> n) & 1 and config.eaxc[n] == pcid:
            channel = n
            break
    if channel is None:
        counts["msg_drop_eaxc"] += 1
        return events, counts
    counts["msg_rx"] += 1
    tag = symbol_tag(b[9], b[10] >> 4, ((b[10] & 15) << 2) | (b[11] >> 6), b[11] & 63)
    area_end = 4 + ((b[2] << 8) | b[3])

    position = 12
    while True:
        if area_end - position < 6:
            break
        if end - position < 6:
            if framing_error:
                counts["msg_drop_format"] += 1
            break
        h = b[position:position + 6]
        position += 6
        section_id = (h[0] << 4) | (h[1] >> 4)
        rb = (h[1] >> 3) & 1
        sym_inc = (h[1] >> 2) & 1
        start = ((h[1] & 3) << 8) | h[2]
        count = h[3] or 273
        width = (h[4] >> 4) or 16
        method = h[4] & 15
        if (rb or sym_inc or start + count > PRBS or method not in (0, 1, 4)
                or (method == 4 and width > 4)):
            counts["sec_drop_format"] += 1
            break
        csf = scaler = 0
        suppress = False
        if method == 4:
            entry = None
            for valid, entry_channel, entry_section, entry_csf, entry_scaler in config.table:
                if valid and entry_channel == channel and entry_section == section_id:
                    entry = (entry_csf, entry_scaler)
                    break
            if entry is None:
                counts["sec_drop_noscale"] += 1
                suppress = True
            else:
                csf, scaler = entry
        if not suppress:
            events.append((channel, "S", tag))
        size = 3 * width + (1 if method == 1 else 0)
        cut = False
        for index in range(count):
            if area_end - position < size or (end - position < size and not framing_error):
                counts["sec_trunc"] += 0 if suppress else 1
                cut = True
            elif end - position < size:
                counts["msg_drop_format"] += 1
                cut = True
            if cut:
                if not suppress:
                    events.append((channel, "E"))
                break
            values = decode_prb(b[position:position + size], method, width, csf, scaler)
            position += size
            if not suppress:
                prb = start + index
                for beat in range(3):
                    eop = int(index == count - 1 and beat == 2)
                    events.append((channel, "B", prb, beat, fill_word(prb, beat), eop,
                                   beat_word(values[8 * beat:8 * beat + 8])))
        if cut:
            break
    return events, counts
