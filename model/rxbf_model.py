# ============================================================================
# rxbf_model.py: bit-exact model of the interface specification
# ============================================================================
# Section numbers below are those of the interface specification.

import re
from pathlib import Path

import numpy as np


# ----------------------------------------------------------------------------
# Sizes and codes
# ----------------------------------------------------------------------------

def _num_beams():
    """NUM_BEAMS from rtl/rxbf_defs.vh, its one definition."""
    header = Path(__file__).resolve().parents[1] / "rtl" / "rxbf_defs.vh"
    match = re.search(r"`define\s+RXBF_NUM_BEAMS\s+(\d+)", header.read_text())
    if match is None:
        raise RuntimeError("RXBF_NUM_BEAMS not found in %s" % header)
    return int(match[1])


NUM_BEAMS = _num_beams()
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

# Command opcodes and payload lengths
OP_LINE = 0x01
OP_FOCUS_WR = 0x02
OP_COEF_WR = 0x03
OP_BANK_SWAP = 0x04
OP_LEN = {OP_LINE: 4, OP_FOCUS_WR: 8, OP_COEF_WR: 8, OP_BANK_SWAP: 0}


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def signed(value, bits):
    """Two's-complement value of the low `bits` bits."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# Focus tables
# ----------------------------------------------------------------------------

def beams_t0(nb=NUM_BEAMS):
    return nb // 2


def channel_params(tables, group, local_ch, zone, nb=NUM_BEAMS):
    """Clamped (rate, lag, weight, offsets[beam]) of a channel in a zone (section 3).

    tables[group][table][address] is a 256-bit integer, or None if unwritten.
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


# ----------------------------------------------------------------------------
# Lines
# ----------------------------------------------------------------------------

def zone_of(frame, bounds):
    """Zone of a line frame, the number of boundaries at or below it."""
    return sum(1 for b in bounds if b <= frame)


def line_frames(length):
    k = max(1, length >> 2)
    return k, 4 * k


def group_sums(x, origin, length, bounds, tables, nb=NUM_BEAMS):
    """Group sums G[g][b][f] of one line (section 5.1).

    x(c, n) is the bit of channel c in sample n, 0 for n < 0.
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
    """Compression filter of one beam, coefs[zone][tap] (section 6.1)."""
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
    """(data, beam, last) samples of one line in port order.

    coefs[zone][tap] is the line's bank of signed 16-bit integers. x is a
    function x(c, n) or a NumPy array of samples [n][c].
    """
    if isinstance(x, np.ndarray):
        gs = group_sums_array(x, origin, length, bounds, tables, nb)[0].tolist()
    else:
        gs = group_sums(x, origin, length, bounds, tables, nb)
    ys = beam_sums(gs, nb)
    per_beam = [fir(cic(ys[b]), coefs, bounds) for b in range(nb)]
    k_out = len(per_beam[0])
    samples = []
    for k in range(k_out):
        for b in range(nb):
            samples.append((per_beam[b][k] & 0xFFFF, b, 1 if k == k_out - 1 else 0))
    return samples


# ----------------------------------------------------------------------------
# Group sums with NumPy
# ----------------------------------------------------------------------------

def line_params(tables, bounds, frames, nb=NUM_BEAMS):
    """(lag[c], rate[c][z], weight[c][z], offset[c][z][b]) of a line (section 3).

    Zones that the line does not use are left at zero.
    """
    used = sorted({zone_of(f, bounds) for f in range(frames)})
    lag = np.zeros(CHANNELS, dtype=np.int64)
    rate = np.zeros((CHANNELS, 8), dtype=np.int64)
    weight = np.zeros((CHANNELS, 8), dtype=np.int64)
    offset = np.zeros((CHANNELS, 8, nb), dtype=np.int64)
    for c in range(CHANNELS):
        g, lc = divmod(c, CH_PER_GROUP)
        quad, j = divmod(lc, 4)
        w0 = tables[g][0][quad]              # lag from zone 0 only
        if w0 is None:
            raise ValueError("focus word g%d zone 0 quad %d used before written" % (g, quad))
        lag[c] = min(max(field(w0, 96 + 28 * j + 17, 11), LAG_MIN), LAG_MAX)
        for z in used:
            r, _, w, offs = channel_params(tables, g, lc, z, nb)
            rate[c, z] = r
            weight[c, z] = w
            offset[c, z, :] = offs
    return lag, rate, weight, offset


def read_points(origin, frames, zones, lag, rate):
    """(read[f][c], largest delay O + f - r) after each frame's shift (section 5.1)."""
    read = origin - lag.copy()
    phase = np.zeros(CHANNELS, dtype=np.int64)
    points = np.zeros((frames, CHANNELS), dtype=np.int64)
    largest = 0
    for f in range(frames):
        s = phase + rate[:, zones[f]]
        phase = s & 0xFFFF
        delay = origin + f - read
        read = read + ((s >= RATE_ONE) | (delay > LAG_MAX))
        points[f] = read
        largest = max(largest, int((origin + f - read).max()))
    return points, largest


def group_sums_array(xbits, origin, length, bounds, tables, nb=NUM_BEAMS):
    """The sums of group_sums, computed with NumPy over the whole line.

    xbits[n][c] holds x_c[n] from sample 0 of the reset period, and earlier
    samples read 0. Returns (sums[g][b][f], largest delay, lowest and highest
    sample read).
    """
    _, frames = line_frames(length)
    zones = [zone_of(f, bounds) for f in range(frames)]
    lag, rate, weight, offset = line_params(tables, bounds, frames, nb)
    points, largest = read_points(origin, frames, zones, lag, rate)
    zidx = np.array(zones, dtype=np.int64)
    # First window sample, base[f][c][b]
    base = points[:, :, None] + offset[np.arange(CHANNELS)[None, :], zidx[:, None], :]
    lowest = int(base.min())
    highest = int(base.max()) + 7
    if highest >= len(xbits):
        raise ValueError("line at origin %d reads sample %d, beyond the %d samples given"
                         % (origin, highest, len(xbits)))
    start = min(lowest, 0)
    padded = np.zeros((highest + 2 - start, CHANNELS), dtype=np.int64)
    if highest >= 0:
        padded[-start: highest + 1 - start] = np.asarray(xbits[0: highest + 1], dtype=np.int64)
    prefix = np.zeros((padded.shape[0] + 1, CHANNELS), dtype=np.int64)
    prefix[1:] = np.cumsum(padded, axis=0)
    chan = np.arange(CHANNELS)[None, :, None]
    ones = prefix[base - start + 8, chan] - prefix[base - start, chan]
    level = 2 * ones - 8
    w = weight[np.arange(CHANNELS)[None, :], zidx[:, None]]
    products = level * w[:, :, None]
    sums = products.reshape(frames, GROUPS, CH_PER_GROUP, nb).sum(axis=2)
    return np.transpose(sums, (1, 2, 0)), largest, lowest, highest


# ----------------------------------------------------------------------------
# Command packets
# ----------------------------------------------------------------------------

def header(opcode, length, fields=0):
    """Packet header word (section 4.2)."""
    return ((opcode & 0xFF) << 24) | ((length & 0xFF) << 16) | (fields & 0xFFFF)


def line_packet(length, bounds):
    """LINE packet with zone boundaries B1 to B7."""
    b = list(bounds)
    if len(b) != 7:
        raise ValueError("a LINE has seven zone boundaries")
    pay = [(b[0] << 16) | length, (b[2] << 16) | b[1], (b[4] << 16) | b[3], (b[6] << 16) | b[5]]
    return [header(OP_LINE, 4)] + [w & 0xFFFFFFFF for w in pay]


def focus_packet(mask, table, address, word):
    """FOCUS_WR packet of one 256-bit table word."""
    fields = (mask & 0xF) | ((table & 1) << 4) | ((address & 0x3F) << 8)
    return [header(OP_FOCUS_WR, 8, fields)] + [(word >> (32 * i)) & 0xFFFFFFFF for i in range(8)]


def coef_packet(zone, tap_group, taps):
    """COEF_WR packet of one zone and tap group, from the zone's 64 taps."""
    fields = ((zone & 7) << 2) | (tap_group & 3)
    pay = []
    for i in range(8):
        lo = taps[8 * i + 2 * tap_group] & 0xFFFF
        hi = taps[8 * i + 2 * tap_group + 1] & 0xFFFF
        pay.append((hi << 16) | lo)
    return [header(OP_COEF_WR, 8, fields)] + pay


def swap_packet():
    return [header(OP_BANK_SWAP, 0)]


# ----------------------------------------------------------------------------
# Output drops
# ----------------------------------------------------------------------------

def apply_drops(lines, stalls=(), nb=NUM_BEAMS, depth=OUT_DEPTH):
    """Kept samples of each line under the drop rule (section 6.3).

    lines holds the sample lists in the order the design computes them.
    stalls holds full stalls as (taken, last_line). A stall starts once the
    port has taken `taken` kept samples, with the queue and both registers
    empty. beam_ready then stays low until line `last_line` is computed and
    rises before the next line's first sample, so that everything drains.
    Outside stalls every sample leaves before the next is computed. A stall
    holds 2 + depth samples.
    """
    stalls = sorted(stalls)
    kept_lines = []
    kept_total = 0
    reserved = 0       # entries held for beam_last samples
    queued = 0         # occupied entries
    registers = 0      # staging and output registers in use
    stall = None       # stall in force
    nxt = 0            # next stall
    for index, samples in enumerate(lines):
        kept = []
        line_kept = None
        for data, beam, last in samples:
            if stall is None and nxt < len(stalls) and kept_total >= stalls[nxt][0]:
                if kept_total != stalls[nxt][0]:
                    raise ValueError("stall %d starts after %d taken samples, but %d were kept"
                                     % (nxt, stalls[nxt][0], kept_total))
                if stalls[nxt][1] < index:
                    raise ValueError("stall %d ends before its line" % nxt)
                stall = nxt
                nxt += 1
            if line_kept is None:
                line_kept = depth - queued - reserved >= nb
                if line_kept:
                    reserved += nb
            if not line_kept:
                continue
            if last:
                reserved -= 1
                enters = True
            else:
                enters = depth - queued - reserved >= 1
            if not enters:
                continue
            kept.append((data, beam, last))
            kept_total += 1
            if stall is not None:
                if registers < 2 and queued == 0:
                    registers += 1
                else:
                    queued += 1
        kept_lines.append(kept)
        if stall is not None and stalls[stall][1] == index:
            stall = None
            queued = 0
            registers = 0
    if stall is not None or nxt < len(stalls):
        raise ValueError("a stall is left open or never starts")
    return kept_lines
