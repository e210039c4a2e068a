# ============================================================================
# bw_model.py
# Bit-exact reference model of Basswood-FHD
# ============================================================================

import math

# ============================================================================
# Constants
# ============================================================================

PRBS            = 273
BIN_OFFSET      = 1638
FFT_POINTS      = 4096
FFT_PASSES      = 12
TWIDDLE_ENTRIES = 512
BUFFERS         = 3
CHANNELS        = 4

TAG_MODULUS     = 71680
TAG_HALF        = 35840

PEAK_SHIFT0     = 11585
PEAK_SHIFT1     = 23170
DIAGONAL        = 23170

CP_SHORT        = 288
CP_LONG         = 352

MC_ENTRIES      = 32

# Register map
REG_ID               = 0x000
REG_CTRL             = 0x001
REG_GAIN             = 0x002
REG_EAXC             = 0x004
REG_MSG_RX           = 0x008
REG_MSG_DROP_FORMAT  = 0x009
REG_MSG_DROP_EAXC    = 0x00A
REG_SEC_DROP_FORMAT  = 0x00B
REG_SEC_DROP_NOSCALE = 0x00C
REG_SEC_TRUNC        = 0x00D
REG_CHANNEL          = 0x100
REG_CHANNEL_STRIDE   = 16
REG_MC               = 0x200
REG_TWIDDLE          = 0x400

# Channel register offsets
CH_AIR              = 0x0
CH_STATUS           = 0x1
CH_SEC_ADMIT        = 0x2
CH_SEC_DROP         = 0x3
CH_SEC_CUT          = 0x4
CH_PRB_WRITTEN      = 0x5
CH_SYM_DONE         = 0x6
CH_STROBE_MISSING   = 0x7
CH_STROBE_MISPLACED = 0x8
CH_UNDERFLOW        = 0x9
CH_SYM_ABANDONED    = 0xA
CH_XFORM_MAX        = 0xB

GLOBAL_COUNTERS = {
    "MSG_RX":           REG_MSG_RX,
    "MSG_DROP_FORMAT":  REG_MSG_DROP_FORMAT,
    "MSG_DROP_EAXC":    REG_MSG_DROP_EAXC,
    "SEC_DROP_FORMAT":  REG_SEC_DROP_FORMAT,
    "SEC_DROP_NOSCALE": REG_SEC_DROP_NOSCALE,
    "SEC_TRUNC":        REG_SEC_TRUNC,
}

CHANNEL_COUNTERS = {
    "SEC_ADMIT":        CH_SEC_ADMIT,
    "SEC_DROP":         CH_SEC_DROP,
    "SEC_CUT":          CH_SEC_CUT,
    "PRB_WRITTEN":      CH_PRB_WRITTEN,
    "SYM_DONE":         CH_SYM_DONE,
    "STROBE_MISSING":   CH_STROBE_MISSING,
    "STROBE_MISPLACED": CH_STROBE_MISPLACED,
    "UNDERFLOW":        CH_UNDERFLOW,
    "SYM_ABANDONED":    CH_SYM_ABANDONED,
}

# Counters whose value at the end of a case follows from the case alone.
# SYM_DONE, STROBE_MISSING, SYM_ABANDONED and XFORM_MAX depend on when the
# testbench stops relative to the timer, so they are left out.
PREDICTED_CHANNEL_COUNTERS = (
    "SEC_ADMIT", "SEC_DROP", "SEC_CUT", "PRB_WRITTEN",
    "STROBE_MISPLACED", "UNDERFLOW",
)


class SaturationError(AssertionError):
    pass


# ============================================================================
# Arithmetic
# ============================================================================

def sat16(value):
    if value > 32767:
        return 32767
    if value < -32768:
        return -32768
    return value


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def shift(value, amount):
    if amount >= 0:
        return value << amount
    return value >> -amount


def pass_shift(peak):
    if peak <= PEAK_SHIFT0:
        return 0
    if peak <= PEAK_SHIFT1:
        return 1
    return 2


def bitrev12(value):
    result = 0
    for bit in range(12):
        result = (result << 1) | ((value >> bit) & 1)
    return result


# ============================================================================
# Twiddles
# ============================================================================

def intended_twiddle_table():
    table = []
    for k in range(TWIDDLE_ENTRIES):
        angle = 2.0 * math.pi * k / FFT_POINTS
        cosine = min(math.floor(32768.0 * math.cos(angle) + 0.5), 32767)
        sine = math.floor(32768.0 * math.sin(angle) + 0.5)
        table.append((cosine, sine))
    return table


def twiddle(table, k):
    if k < 512:
        return table[k]
    if k == 512:
        return (DIAGONAL, DIAGONAL)
    if k <= 1024:
        cosine, sine = table[1024 - k]
        return (sine, cosine)
    if k < 1536:
        cosine, sine = table[k - 1024]
        return (-sine, cosine)
    if k == 1536:
        return (-DIAGONAL, DIAGONAL)
    cosine, sine = table[2048 - k]
    return (-cosine, sine)


def twiddle_word(entry):
    cosine, sine = entry
    return ((cosine & 0xFFFF) << 16) | (sine & 0xFFFF)


def twiddle_entry(word):
    return (signed(word >> 16, 16), signed(word, 16))


# ============================================================================
# IFFT
# ============================================================================

def ifft_symbol(bins, table, peak_in, check=True, trace=None):
    """Radix-2 DIF IFFT of one symbol, bit for bit as the engine computes it.

    Call ifft_symbol(bins, table, peak_in) with bins a list of 4,096 (I, Q)
    integer pairs in bin order, already zero for unwritten PRBs and guard bins,
    table the 512 (C, S) entries and peak_in the peak kept during FILL. It
    returns (samples, exponent), samples[t] being time sample t, which the
    engine leaves in bin position bitrev12(t).

    With check set, a butterfly result outside 16 bits raises SaturationError.
    A list given as trace receives (shift, output peak) for every pass.
    """
    factors = [twiddle(table, k) for k in range(FFT_POINTS // 2)]
    real = [int(value[0]) for value in bins]
    imag = [int(value[1]) for value in bins]
    peak = peak_in
    exponent = 0

    for stage in range(FFT_PASSES):
        span = (FFT_POINTS // 2) >> stage
        amount = pass_shift(peak)
        exponent += amount
        half = (1 << (amount - 1)) if amount else 0
        peak = 0

        for base in range(0, FFT_POINTS, 2 * span):
            for position in range(span):
                cosine, sine = factors[position << stage]
                upper = base + position
                lower = upper + span
                ar = (real[upper] + half) >> amount
                ai = (imag[upper] + half) >> amount
                br = (real[lower] + half) >> amount
                bi = (imag[lower] + half) >> amount

                sum_r = ar + br
                sum_i = ai + bi
                diff_r = ar - br
                diff_i = ai - bi
                prod_r = (diff_r * cosine - diff_i * sine + 16384) >> 15
                prod_i = (diff_r * sine + diff_i * cosine + 16384) >> 15

                if check and (max(sum_r, sum_i, prod_r, prod_i) > 32767
                              or min(sum_r, sum_i, prod_r, prod_i) < -32768):
                    raise SaturationError(
                        "pass %d saturates at bins %d and %d" % (stage, upper, lower))

                sum_r = sat16(sum_r)
                sum_i = sat16(sum_i)
                prod_r = sat16(prod_r)
                prod_i = sat16(prod_i)
                real[upper] = sum_r
                imag[upper] = sum_i
                real[lower] = prod_r
                imag[lower] = prod_i
                peak = max(peak, abs(sum_r), abs(sum_i), abs(prod_r), abs(prod_i))

        if trace is not None:
            trace.append((amount, peak))

    samples = [None] * FFT_POINTS
    for t in range(FFT_POINTS):
        position = bitrev12(t)
        samples[t] = (real[position], imag[position])
    return samples, exponent


# ============================================================================
# Output scaling
# ============================================================================

def scale_component(value, gain, gain_shift, exponent):
    product = value * gain
    amount = 15 + gain_shift - exponent
    if amount > 0:
        return sat16((product + (1 << (amount - 1))) >> amount)
    return sat16(product << -amount)


def output_window(samples, exponent, gain, gain_shift, long_cp):
    prefix = CP_LONG if long_cp else CP_SHORT
    order = list(range(FFT_POINTS - prefix, FFT_POINTS)) + list(range(FFT_POINTS))
    words = []
    for t in order:
        real, imag = samples[t]
        out_i = scale_component(real, gain, gain_shift, exponent)
        out_q = scale_component(imag, gain, gain_shift, exponent)
        words.append(((out_i & 0xFFFF) << 16) | (out_q & 0xFFFF))
    return words


def zero_window(long_cp):
    return [0] * (FFT_POINTS + (CP_LONG if long_cp else CP_SHORT))


# ============================================================================
# Symbol tags
# ============================================================================

def tag_of(frame, subframe, slot, symbol):
    return (frame * 280 + subframe * 28 + slot * 14 + symbol) % TAG_MODULUS


def tag_fields(tag):
    tag %= TAG_MODULUS
    frame, rest = divmod(tag, 280)
    subframe, rest = divmod(rest, 28)
    slot, symbol = divmod(rest, 14)
    return frame, subframe, slot, symbol


def air_value(tag):
    frame, subframe, slot, symbol = tag_fields(tag)
    return (frame << 16) | (subframe << 12) | (slot << 6) | symbol


def air_tag(value):
    return tag_of((value >> 16) & 0xFF, (value >> 12) & 0xF,
                  (value >> 6) & 0x3F, value & 0x3F)


def is_long(tag):
    return tag_fields(tag)[3] == 0


def tag_distance(tag, air):
    return (tag - air) % TAG_MODULUS


def prb_bin(prb, element):
    return (12 * prb + element - BIN_OFFSET) % FFT_POINTS


# ============================================================================
# PRB unpacking
# ============================================================================

def unpack_codes(data, width, count):
    value = int.from_bytes(data, "big")
    total = 8 * len(data)
    codes = []
    for index in range(count):
        position = total - (index + 1) * width
        codes.append(signed(value >> position, width))
    return codes


def prb_bytes(method, width):
    if method == 1:
        return 1 + 3 * width
    return 3 * width


def unpack_prb(data, method, width, scale=None):
    if method == 1:
        exponent = data[0] & 0xF
        codes = unpack_codes(data[1:], width, 24)
        values = [sat16(code << exponent) for code in codes]
    elif method == 0:
        values = unpack_codes(data, width, 24)
    else:
        csf, scaler = scale
        power = (scaler >> 11) & 0xF
        mantissa = scaler & 0x7FF
        codes = unpack_codes(data, width, 24)
        amount = 4 - width - power
        values = [sat16(shift((2 * code + csf) * mantissa, amount)) for code in codes]
    return [(values[2 * k], values[2 * k + 1]) for k in range(12)]


# ============================================================================
# Channel
# ============================================================================

FREE, FILL, TRANSFORM, READY, OUTPUT = range(5)


class Buffer:
    def __init__(self):
        self.state = FREE
        self.tag = None
        self.prbs = {}
        self.peak = 0
        self.samples = None
        self.exponent = 0

    def enter_fill(self, tag):
        self.state = FILL
        self.tag = tag
        self.prbs = {}
        self.peak = 0
        self.samples = None
        self.exponent = 0

    def free(self):
        self.state = FREE
        self.tag = None


class Channel:
    def __init__(self, model):
        self.model = model
        self.buffers = [Buffer() for _ in range(BUFFERS)]
        self.air = None
        self.counters = dict.fromkeys(CHANNEL_COUNTERS, 0)
        self.air_fields = 0

    def holding(self, tag):
        for buffer in self.buffers:
            if buffer.state != FREE and buffer.tag == tag:
                return buffer
        return None

    def free_buffer(self):
        for buffer in self.buffers:
            if buffer.state == FREE:
                return buffer
        return None

    def allocate_next(self):
        # Rule 1: a buffer for A+1 while its cut has not passed
        following = (self.air + 1) % TAG_MODULUS
        if self.holding(following) is None:
            buffer = self.free_buffer()
            if buffer is not None:
                buffer.enter_fill(following)

    def load(self, value):
        self.air_fields = value & 0xFFFFFF
        self.air = air_tag(value)
        for buffer in self.buffers:
            buffer.free()
        self.allocate_next()

    def admit(self, tag):
        if self.air is None:
            return None
        distance = tag_distance(tag, self.air)
        if distance in (1, 2):
            buffer = self.holding(tag)
            if buffer is not None:
                return buffer if buffer.state == FILL else None
            if distance == 2:
                buffer = self.free_buffer()
                if buffer is not None:
                    buffer.enter_fill(tag)
                    return buffer
        return None

    def section(self, tag, prbs):
        buffer = self.admit(tag)
        if buffer is None:
            self.counters["SEC_DROP"] += 1
            return False
        self.counters["SEC_ADMIT"] += 1
        for prb, pairs in prbs:
            buffer.prbs[prb] = pairs
            for real, imag in pairs:
                buffer.peak = max(buffer.peak, abs(real), abs(imag))
            self.counters["PRB_WRITTEN"] += 1
        return True

    def cut(self):
        # Rules 3 and 4: the buffer of A+1 is transformed at its cut
        if self.air is None:
            return
        buffer = self.holding((self.air + 1) % TAG_MODULUS)
        if buffer is None or buffer.state != FILL:
            return
        buffer.state = TRANSFORM
        bins = transform_input(buffer.prbs)
        buffer.samples, buffer.exponent = ifft_symbol(
            bins, self.model.twiddles, buffer.peak)
        buffer.state = READY

    def strobe(self):
        # Rule 5 and the lane window of the new air symbol
        if self.air is None:
            return None
        for buffer in self.buffers:
            if buffer.state == OUTPUT:
                buffer.free()
        self.air = (self.air + 1) % TAG_MODULUS
        self.air_fields = air_value(self.air)
        long_cp = is_long(self.air)
        window = zero_window(long_cp)
        for buffer in self.buffers:
            if buffer.state == READY and buffer.tag == self.air:
                buffer.state = OUTPUT
                window = output_window(buffer.samples, buffer.exponent,
                                       self.model.gain, self.model.gain_shift, long_cp)
            elif buffer.state != FREE and tag_distance(buffer.tag, self.air) >= TAG_HALF:
                buffer.free()
        self.allocate_next()
        return window


def transform_input(prbs):
    bins = [(0, 0)] * FFT_POINTS
    for prb, pairs in prbs.items():
        for element, pair in enumerate(pairs):
            bins[prb_bin(prb, element)] = pair
    return bins


# ============================================================================
# Message parsing
# ============================================================================

def packet_bytes(beats):
    """Bytes of a packet up to its first beat with a framing error, and the error."""
    data = bytearray()
    for index, (last, keep, word) in enumerate(beats):
        chunk = word.to_bytes(16, "little")
        final = index == len(beats) - 1
        if not final:
            if keep != 0xFFFF or last:
                return bytes(data), True
            data += chunk
        else:
            if not last or keep == 0 or keep & (keep + 1):
                return bytes(data), True
            data += chunk[:keep.bit_length()]
    return bytes(data), False


class Basswood:
    def __init__(self):
        self.twiddles = [(0, 0)] * TWIDDLE_ENTRIES
        self.enable = 0
        self.gain = 0x8000
        self.gain_shift = 12
        self.eaxc = list(range(CHANNELS))
        self.mc_key = [0] * MC_ENTRIES
        self.mc_scale = [0] * MC_ENTRIES
        self.counters = dict.fromkeys(GLOBAL_COUNTERS, 0)
        self.channels = [Channel(self) for _ in range(CHANNELS)]

    # Register port
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == REG_CTRL:
            self.enable = data & 0xF
        elif address == REG_GAIN:
            self.gain = data & 0xFFFF
            self.gain_shift = (data >> 16) & 0x1F
        elif REG_EAXC <= address < REG_EAXC + CHANNELS:
            self.eaxc[address - REG_EAXC] = data & 0xFFFF
        elif REG_MC <= address < REG_MC + 2 * MC_ENTRIES:
            entry, which = divmod(address - REG_MC, 2)
            if which == 0:
                self.mc_key[entry] = data & 0x80003FFF
            else:
                self.mc_scale[entry] = data & 0xFFFF
        elif REG_TWIDDLE <= address < REG_TWIDDLE + TWIDDLE_ENTRIES:
            self.twiddles[address - REG_TWIDDLE] = twiddle_entry(data)
        elif REG_CHANNEL <= address < REG_CHANNEL + CHANNELS * REG_CHANNEL_STRIDE:
            channel, offset = divmod(address - REG_CHANNEL, REG_CHANNEL_STRIDE)
            if offset == CH_AIR:
                self.channels[channel].load(data)

    def read(self, address):
        for name, counter_address in GLOBAL_COUNTERS.items():
            if address == counter_address:
                return self.counters[name] & 0xFFFF
        if REG_CHANNEL <= address < REG_CHANNEL + CHANNELS * REG_CHANNEL_STRIDE:
            channel, offset = divmod(address - REG_CHANNEL, REG_CHANNEL_STRIDE)
            for name, counter_offset in CHANNEL_COUNTERS.items():
                if offset == counter_offset:
                    return self.channels[channel].counters[name] & 0xFFFF
            if offset == CH_AIR:
                return self.channels[channel].air_fields
        raise KeyError("register 0x%03x is not modelled" % address)

    def scale_entry(self, channel, section_id):
        for entry in range(MC_ENTRIES):
            key = self.mc_key[entry]
            if key >> 31 and (key >> 12) & 3 == channel and key & 0xFFF == section_id:
                scale = self.mc_scale[entry]
                return (scale >> 15) & 1, scale & 0x7FFF
        return None

    # Fronthaul
    def receive(self, beats):
        """Parse one packet of beats and deliver its sections to the channels."""
        data, framing_error = packet_bytes(beats)
        if len(data) < 12 or not header_valid(data):
            self.counters["MSG_DROP_FORMAT"] += 1
            return

        eaxc = (data[4] << 8) | data[5]
        channel = None
        for n in range(CHANNELS):
            if self.enable >> n & 1 and self.eaxc[n] == eaxc:
                channel = n
                break
        if channel is None:
            self.counters["MSG_DROP_EAXC"] += 1
            return
        self.counters["MSG_RX"] += 1

        tag = tag_of(data[9], data[10] >> 4, ((data[10] & 0xF) << 2) | (data[11] >> 6),
                     data[11] & 0x3F)
        area_end = 4 + ((data[2] << 8) | data[3])
        end = min(area_end, len(data))
        cut_by_error = framing_error and len(data) < area_end
        position = 12
        if framing_error:
            self.counters["MSG_DROP_FORMAT"] += 1

        while end - position >= 6:
            header = data[position:position + 6]
            section_id = (header[0] << 4) | (header[1] >> 4)
            rb = (header[1] >> 3) & 1
            sym_inc = (header[1] >> 2) & 1
            start = ((header[1] & 3) << 8) | header[2]
            count = header[3] or PRBS
            width = (header[4] >> 4) or 16
            method = header[4] & 0xF
            position += 6

            if (rb or sym_inc or start + count > PRBS or method not in (0, 1, 4)
                    or (method == 4 and width > 4)):
                self.counters["SEC_DROP_FORMAT"] += 1
                return

            size = prb_bytes(method, width)
            scale = None
            if method == 4:
                scale = self.scale_entry(channel, section_id)
                if scale is None:
                    self.counters["SEC_DROP_NOSCALE"] += 1
                    position += size * count
                    continue

            complete = min(count, (end - position) // size)
            prbs = []
            for index in range(complete):
                chunk = data[position + index * size:position + (index + 1) * size]
                prbs.append((start + index, unpack_prb(chunk, method, width, scale)))
            position += size * count
            # A section cut by a framing error counts only as a dropped message
            if complete < count and not (cut_by_error and position > end):
                self.counters["SEC_TRUNC"] += 1
            self.channels[channel].section(tag, prbs)

    # Symbol events
    def cut(self):
        for channel in self.channels:
            channel.cut()

    def strobe(self):
        return [channel.strobe() for channel in self.channels]


def header_valid(data):
    if data[0] >> 4 != 1 or data[0] & 1 or data[1] != 0:
        return False
    if data[8] >> 7 != 1 or (data[8] >> 4) & 7 != 1:
        return False
    subframe = data[10] >> 4
    slot = ((data[10] & 0xF) << 2) | (data[11] >> 6)
    symbol = data[11] & 0x3F
    return subframe <= 9 and slot <= 1 and symbol <= 13
