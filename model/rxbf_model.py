"""Bit-exact reference model of the Harmotome-RXBF data path.

Implements doc/interface.rst, sections 3 to 6: focus-table decoding, the
per-channel delay law, windows, boxcar and apodization, group sums, the
four-group add, the CIC decimator, the compression filter, output rounding
and order, and the output-queue drop rule. It works per frame and knows no
clock cycle; the testbench supplies what only the hardware's timing decides
(the origin within its one-frame window).

Used by tests/gen_cases.py to write the expected outputs of every bench run.
"""

NUM_BEAMS = 8            # rtl/rxbf_defs.vh, RXBF_NUM_BEAMS
CHANNELS = 128
GROUPS = 4
CH_PER_GROUP = 32
HISTORY = 2048
LAG_MIN = 80
LAG_MAX = 2000
OFFSET_MAX = 40
RATE_ONE = 0x10000
PRELOAD_FRAMES = 8
OUT_DEPTH = 32

OP_LINE = 0x01
OP_FOCUS_WR = 0x02
OP_COEF_WR = 0x03
OP_BANK_SWAP = 0x04
OP_LEN = {OP_LINE: 4, OP_FOCUS_WR: 8, OP_COEF_WR: 8, OP_BANK_SWAP: 0}


def signed(value, bits):
    """Two's-complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# ---------------------------------------------------------------- tables

def beams_t0(nb=NUM_BEAMS):
    return nb // 2


def channel_params(tables, group, local_ch, zone, nb=NUM_BEAMS):
    """Decoded parameters of one channel in one zone (section 3).

    tables[group][table][address] is a 256-bit integer (None if unwritten).
    Returns (rate, lag, weight, offsets[beam]) with the codes already taken
    as section 3 says.
    """
    quad, j = divmod(local_ch, 4)
    addr = 8 * zone + quad
    w0 = tables[group][0][addr]
    w1 = tables[group][1][addr]
    if w0 is None or w1 is None:
        raise ValueError("focus word g%d zone %d quad %d used before written"
                         % (group, zone, quad))
    h = beams_t0(nb)
    offsets = []
    for b in range(nb):
        if b < h:
            code = field(w0, 6 * (4 * j + b), 6)
        else:
            code = field(w1, 6 * (4 * j + (b - h)), 6)
        offsets.append(min(code, OFFSET_MAX))
    rate = min(field(w0, 96 + 28 * j, 17), RATE_ONE)
    lag = min(max(field(w0, 96 + 28 * j + 17, 11), LAG_MIN), LAG_MAX)
    weight = signed(field(w1, 96 + 8 * j, 8), 8)
    return rate, lag, weight, offsets


def pack_t0(offsets, rates, lags, nb=NUM_BEAMS):
    """Table-0 word from per-channel lists: offsets[j][b] (b < NB/2)."""
    word = 0
    for j in range(4):
        for b in range(beams_t0(nb)):
            word |= (offsets[j][b] & 0x3F) << (6 * (4 * j + b))
        word |= (rates[j] & 0x1FFFF) << (96 + 28 * j)
        word |= (lags[j] & 0x7FF) << (96 + 28 * j + 17)
    return word


def pack_t1(offsets, weights, nb=NUM_BEAMS):
    """Table-1 word: offsets[j][b] for beams NB/2 + b, weights[j]."""
    word = 0
    for j in range(4):
        for b in range(nb - beams_t0(nb)):
            word |= (offsets[j][b] & 0x3F) << (6 * (4 * j + b))
        word |= (weights[j] & 0xFF) << (96 + 8 * j)
    return word


# ---------------------------------------------------------------- lines

def zone_of(frame, bounds):
    """Zone of a line frame: how many of the seven boundaries are <= it."""
    return sum(1 for b in bounds if b <= frame)


def line_frames(length):
    k = max(1, length >> 2)
    return k, 4 * k


def group_sums(x, origin, length, bounds, tables, nb=NUM_BEAMS):
    """Group sums G[g][b][f] of one line (section 5.1).

    x(c, n) gives channel c's bit of sample n (0 for n < 0).
    """
    k_out, frames = line_frames(length)
    params = {}
    for g in range(GROUPS):
        for lc in range(CH_PER_GROUP):
            for z in range(8):
                params[(g, lc, z)] = None
    read = [0] * CHANNELS
    phase = [0] * CHANNELS
    for c in range(CHANNELS):
        g, lc = divmod(c, CH_PER_GROUP)
        _, lag, _, _ = channel_params(tables, g, lc, 0, nb)
        read[c] = origin - lag
    sums = [[[0] * frames for _ in range(nb)] for _ in range(GROUPS)]
    for f in range(frames):
        z = zone_of(f, bounds)
        for c in range(CHANNELS):
            g, lc = divmod(c, CH_PER_GROUP)
            key = (g, lc, z)
            if params[key] is None:
                params[key] = channel_params(tables, g, lc, z, nb)
            rate, _, weight, offsets = params[key]
            s = phase[c] + rate
            phase[c] = s & 0xFFFF
            delay = origin + f - read[c]
            if s >= 0x10000 or delay > LAG_MAX:
                read[c] += 1
            for b in range(nb):
                base = read[c] + offsets[b]
                p = 0
                for i in range(8):
                    p += x(c, base + i)
                sums[g][b][f] += weight * (2 * p - 8)
    return sums


def beam_sums(gsums, nb=NUM_BEAMS):
    frames = len(gsums[0][0])
    return [[sum(gsums[g][b][f] for g in range(GROUPS)) for f in range(frames)]
            for b in range(nb)]


def cic(ysum):
    """Third-order CIC, decimation 4, 25-bit wrapping state (section 6.1)."""
    mask = (1 << 25) - 1
    i1 = i2 = i3 = d1 = d2 = d3 = 0
    out = []
    for f, y in enumerate(ysum):
        i1 = (i1 + y) & mask
        i2 = (i2 + i1) & mask
        i3 = (i3 + i2) & mask
        if f % 4 == 3:
            c1 = (i3 - d1) & mask
            d1 = i3
            c2 = (c1 - d2) & mask
            d2 = c1
            c3 = (c2 - d3) & mask
            d3 = c2
            out.append((signed(c3, 25) + 256) >> 9)
    return out


def sat16(v):
    return max(-32768, min(32767, v))


def fir(u, coefs, bounds):
    """Compression filter of one beam: coefs[zone][tap] (section 6.1)."""
    out = []
    for k in range(len(u)):
        h = coefs[zone_of(4 * k, bounds)]
        acc = 0
        for j in range(64):
            if k - j >= 0:
                acc += h[j] * u[k - j]
        out.append(sat16((acc + (1 << 14)) >> 15))
    return out


def line_outputs(x, origin, length, bounds, tables, coefs, nb=NUM_BEAMS):
    """Samples of one line in port order: (data, beam, last) tuples.

    coefs[zone][tap] is the line's bank (signed 16-bit integers).
    """
    gs = group_sums(x, origin, length, bounds, tables, nb)
    ys = beam_sums(gs, nb)
    per_beam = [fir(cic(ys[b]), coefs, bounds) for b in range(nb)]
    k_out = len(per_beam[0])
    samples = []
    for k in range(k_out):
        for b in range(nb):
            samples.append((per_beam[b][k] & 0xFFFF, b, 1 if k == k_out - 1 else 0))
    return samples


# ---------------------------------------------------------------- drops

def apply_drops(lines, taken, nb=NUM_BEAMS, depth=OUT_DEPTH):
    """Drop rule of section 6.3 under a full stall.

    lines: list of per-line sample lists, in the order they are computed.
    taken: how many samples the port takes before the stall that covers all
    of these lines' computation (0 for a stall from before the first).
    Returns the samples the port offers after the stall, in order: the two
    registers ahead of the queue are filled first, then the queue.
    """
    held = []
    reserved = 0
    queued = 0
    registers = 2
    offered = []
    for samples in lines:
        kept_line = None
        for data, beam, last in samples:
            if taken > 0:
                offered.append((data, beam, last))
                taken -= 1
                continue
            if kept_line is None:
                if registers > 0 and queued == 0:
                    kept_line = depth - queued - reserved >= nb
                else:
                    kept_line = depth - queued - reserved >= nb
                if kept_line:
                    reserved += nb
            if not kept_line:
                continue
            if last:
                reserved -= 1
                if registers > 0 and queued == 0:
                    registers -= 1
                else:
                    queued += 1
                held.append((data, beam, last))
            else:
                if registers > 0 and queued == 0:
                    registers -= 1
                    held.append((data, beam, last))
                elif depth - queued - reserved >= 1:
                    queued += 1
                    held.append((data, beam, last))
    return offered + held
