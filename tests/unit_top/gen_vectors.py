#!/usr/bin/env python3
# ============================================================================
# gen_vectors.py: vectors of the rxbf_top unit tests
# ============================================================================

import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rxbf_model as m  # noqa: E402

NB = m.NUM_BEAMS


def write_hex(path, words, width_bits):
    digits = (width_bits + 3) // 4
    with open(path, "w") as out:
        for w in words:
            out.write("%0*x\n" % (digits, w & ((1 << width_bits) - 1)))


def tag_bits(f, k_count, bounds, bank):
    """Frame tag fields of line frame f (as line_seq makes them)."""
    k = f >> 2
    return {
        "first": 1 if f == 0 else 0,
        "comb": 1 if f % 4 == 3 else 0,
        "k0": 1 if k == 0 else 0,
        "klast": 1 if k == k_count - 1 else 0,
        "kk": k % 64,
        "kbig": 1 if k >= 64 else 0,
        "zone": m.zone_of(4 * k, bounds),
        "bank": bank,
    }


# ---------------------------------------------------------------------------
# CIC
# ---------------------------------------------------------------------------

def cic_lines(rng):
    """(ysum per beam, bounds, bank) for each line of the CIC test."""
    lines = []
    # Random sums, full 19-bit range
    k_count = 5
    ys = [[rng.randint(-131072, 131072) for _ in range(4 * k_count)] for _ in range(NB)]
    lines.append((ys, [3, 7, 9, 30, 2, 11, 50], 0))

    # A short line follows at once, to check that the state starts from zero
    # again.
    k_count = 2
    ys = [[rng.choice([-131072, 131072, rng.randint(-131072, 131072)])
           for _ in range(4 * k_count)] for _ in range(NB)]
    lines.append((ys, [0, 1, 2, 3, 4, 5, 6], 1))

    # A long line at full scale makes the integrators wrap at 25 bits.
    k_count = 70
    ys = []
    for b in range(NB):
        if b % 2 == 0:
            ys.append([131072] * (4 * k_count))
        else:
            ys.append([(-131072 if (f // 37) % 2 else 131072) for f in range(4 * k_count)])
    lines.append((ys, [100, 200, 40, 60, 80, 120, 270], 0))
    return lines


def gen_cic(folder, rng):
    stim = []
    exp = []
    for ys, bounds, bank in cic_lines(rng):
        frames = len(ys[0])
        k_count = frames // 4
        outs = [m.cic(ys[b]) for b in range(NB)]
        for f in range(frames):
            t = tag_bits(f, k_count, bounds, bank)
            for b in range(NB):
                # [18:0] Y, [22:19] beam, [23] first, [24] comb, [25] k0,
                # [26] klast, [32:27] kk, [33] kbig, [36:34] zone, [37] bank,
                # [38] last beat of the whole test
                w = (ys[b][f] & 0x7FFFF) | (b << 19) | (t["first"] << 23) | (t["comb"] << 24)
                w |= (t["k0"] << 25) | (t["klast"] << 26) | (t["kk"] << 27) | (t["kbig"] << 33)
                w |= (t["zone"] << 34) | (t["bank"] << 37)
                stim.append(w)
            if t["comb"]:
                k = f >> 2
                for b in range(NB):
                    # [15:0] u, [19:16] beam, [20] k0, [21] klast, [27:22] kk,
                    # [28] kbig, [31:29] zone, [32] bank
                    u = outs[b][k]
                    assert -32768 <= u <= 32767
                    w = (u & 0xFFFF) | (b << 16) | (t["k0"] << 20) | (t["klast"] << 21)
                    w |= (t["kk"] << 22) | (t["kbig"] << 28) | (t["zone"] << 29) | (t["bank"] << 32)
                    exp.append(w)
    write_hex(os.path.join(folder, "cic_in.hex"), stim, 40)
    write_hex(os.path.join(folder, "cic_exp.hex"), exp, 36)
    with open(os.path.join(folder, "cic_count.vh"), "w") as out:
        out.write("localparam CIC_IN_N = %d;\nlocalparam CIC_EXP_N = %d;\n" % (len(stim), len(exp)))


# ---------------------------------------------------------------------------
# FIR
# ---------------------------------------------------------------------------

def coef_word(h, t):
    """256-bit SRAM word t of one zone: COEF_WR payload word i = {h[8i+2t+1], h[8i+2t]}."""
    w = 0
    for i in range(8):
        lo = h[8 * i + 2 * t] & 0xFFFF
        hi = h[8 * i + 2 * t + 1] & 0xFFFF
        w |= ((hi << 16) | lo) << (32 * i)
    return w


def gen_fir(folder, rng):
    # Coefficients, extremes included
    coefs = [[[rng.randint(-32768, 32767) for _ in range(64)] for _ in range(8)] for _ in range(2)]
    coefs[0][0] = [32767] * 64
    coefs[0][1] = [-32768] * 64
    coefs[1][7] = [(-32768 if j % 2 else 32767) for j in range(64)]

    # The first load writes all 64 words. The writes during lines later
    # replace bank 1 zone 2 and bank 0 zone 3.
    new_b1z2 = [rng.randint(-32768, 32767) for _ in range(64)]
    new_b0z3 = [rng.randint(-32768, 32767) for _ in range(64)]

    cw_first = []
    for bank in range(2):
        for zone in range(8):
            for t in range(4):
                addr = (bank << 5) | (zone << 2) | t
                cw_first.append((addr << 256) | coef_word(coefs[bank][zone], t))

    # Lines as (k_count, bounds, bank, u per beam, writes during the line)
    lines = []

    # Line 1, long (k >= 64), bank 0, all zones, full 16-bit samples
    k_count = 70
    u = [[rng.randint(-32768, 32767) for _ in range(k_count)] for _ in range(NB)]
    u[0] = [32767] * k_count
    u[1] = [-32768] * k_count
    lines.append((k_count, [4, 40, 80, 120, 160, 200, 240], 0, u,
                  [(1, 2, new_b1z2)]))

    # Line 2, short, bank 1, zone written during line 1, CIC range
    k_count = 9
    u = [[rng.randint(-16384, 16384) for _ in range(k_count)] for _ in range(NB)]
    lines.append((k_count, [8, 8, 12, 40, 40, 40, 40], 1, u, [(0, 3, new_b0z3)]))

    # Line 3, one output per beam, bank 0, zone 3 written during line 2
    u = [[rng.randint(-16384, 16384)] for _ in range(NB)]
    lines.append((1, [0, 0, 0, 100, 100, 100, 100], 0, u, []))

    # Line 4, after line 3 at the shortest line spacing
    k_count = 4
    u = [[rng.randint(-16384, 16384) for _ in range(k_count)] for _ in range(NB)]
    lines.append((k_count, [1, 2, 3, 4, 5, 6, 7], 1, u, []))

    # Samples, outputs and later writes
    stim = []
    exp = []
    cw_later = []
    bank_state = [[list(z) for z in coefs[0]], [list(z) for z in coefs[1]]]
    for li, (k_count, bounds, bank, u, writes) in enumerate(lines):
        ys = [m.fir(u[b], bank_state[bank], bounds) for b in range(NB)]
        for k in range(k_count):
            t = tag_bits(4 * k + 3, k_count, bounds, bank)
            for b in range(NB):
                # [15:0] u, [19:16] beam, [20] k0, [21] klast, [27:22] kk,
                # [28] kbig, [31:29] zone, [32] bank, [33] first k of a line
                w = (u[b][k] & 0xFFFF) | (b << 16) | (t["k0"] << 20) | (t["klast"] << 21)
                w |= (t["kk"] << 22) | (t["kbig"] << 28) | (t["zone"] << 29) | (t["bank"] << 32)
                w |= (1 if k == 0 else 0) << 33
                stim.append(w)
                # [15:0] y, [19:16] beam, [20] last, [21] first, [22] bank
                e = (ys[b][k] & 0xFFFF) | (b << 16) | (t["klast"] << 20)
                e |= (1 if (k == 0 and b == 0) else 0) << 21
                e |= bank << 22
                exp.append(e)
        # Writes issued while this line runs go to the bank that it does not
        # use, and take effect for later lines.
        for wbank, wzone, h in writes:
            assert wbank != bank
            for t in range(4):
                addr = (wbank << 5) | (wzone << 2) | t
                cw_later.append((li << 264) | (addr << 256) | coef_word(h, t))
            bank_state[wbank][wzone] = list(h)
    write_hex(os.path.join(folder, "fir_cw.hex"), cw_first, 262)
    write_hex(os.path.join(folder, "fir_cw_line.hex"), cw_later, 268)
    write_hex(os.path.join(folder, "fir_in.hex"), stim, 34)
    write_hex(os.path.join(folder, "fir_exp.hex"), exp, 23)
    with open(os.path.join(folder, "fir_count.vh"), "w") as out:
        out.write("localparam FIR_CW_N = %d;\n" % len(cw_first))
        out.write("localparam FIR_CWL_N = %d;\n" % len(cw_later))
        out.write("localparam FIR_IN_N = %d;\n" % len(stim))
        out.write("localparam FIR_EXP_N = %d;\n" % len(exp))


# ---------------------------------------------------------------------------
# Output stage
# ---------------------------------------------------------------------------

def out_line(rng, k_count, tag):
    """Samples of one line in port order: (data, beam, last)."""
    s = []
    for k in range(k_count):
        for b in range(NB):
            s.append(((tag << 8) | (k << 3) | b, b, 1 if k == k_count - 1 else 0))
    return s


def write_stall_case(stall, case, drains, offered):
    """Case record of out_stall.hex.

    The record opens with 0x800000 | lines. Each line gives 0x400000 |
    samples, its samples, and 0x100000 | n, the port taking n samples before
    the next line. Then come 0x200000 | offered and the samples offered.
    """
    stall.append(0x800000 | len(case))
    for index, samples in enumerate(case):
        stall.append(0x400000 | len(samples))
        for i, (d, b, last) in enumerate(samples):
            stall.append((d & 0xFFFF) | (b << 16) | (last << 20) | ((1 if i == 0 else 0) << 21))
        stall.append(0x100000 | drains.get(index, 0))
    stall.append(0x200000 | len(offered))
    for d, b, last in offered:
        stall.append((d & 0xFFFF) | (b << 16) | (last << 20))


def drain_rule(case, drains, depth=m.OUT_DEPTH):
    """Samples offered under a stall in which the port takes drains[i]
    samples after line i.

    The drop rule is that of the Interface Specification, section 6.3, with
    two registers ahead of the queue.
    """
    held = []
    reserved = 0
    taken = 0
    offered = []
    for index, samples in enumerate(case):
        keep = None
        for data, beam, last in samples:
            queued = max(0, len(held) - taken - 2)
            if keep is None:
                keep = depth - queued - reserved >= NB
                if keep:
                    reserved += NB
            if not keep:
                continue
            if last:
                reserved -= 1
                held.append((data, beam, last))
            elif depth - queued - reserved >= 1:
                held.append((data, beam, last))
        taken += drains.get(index, 0)
    return held


def gen_out(folder, rng):
    # Free-flow lines
    lines = [out_line(rng, kc, i + 1) for i, kc in enumerate([3, 1, 6, 2, 9])]
    stim = []
    for samples in lines:
        for i, (d, b, last) in enumerate(samples):
            first = 1 if i == 0 else 0
            # [15:0] data, [19:16] beam, [20] last, [21] first
            stim.append((d & 0xFFFF) | (b << 16) | (last << 20) | (first << 21))
    write_hex(os.path.join(folder, "out_in.hex"), stim, 22)


    # Full stalls from before the first line. Each case is a list of lines
    # computed while beam_ready is low, then drained.
    cases = [
        [out_line(rng, 4, 0x21), out_line(rng, 3, 0x22)],          # second line dropped whole
        [out_line(rng, 5, 0x31), out_line(rng, 2, 0x32)],          # non-last drops, then a dropped line
        [out_line(rng, 3, 0x51), out_line(rng, 3, 0x52)],          # second line kept in part
        [out_line(rng, 1, 0x41), out_line(rng, 2, 0x42), out_line(rng, 1, 0x43)],
    ]
    stall = []
    for case in cases:
        kept = m.apply_drops(case, [(0, len(case) - 1)], NB, m.OUT_DEPTH)
        offered = [s for line in kept for s in line]
        write_stall_case(stall, case, {}, offered)

    # A stall with a partial drain. The port takes 6 samples after the first
    # line, so the first sample of the second line finds exactly NB entries
    # free and the line is kept, while its other non-last samples are dropped.
    # apply_drops models full stalls only, and drain_rule follows the rule step
    # by step instead.
    case = [out_line(rng, 4, 0x61), out_line(rng, 2, 0x62)]
    write_stall_case(stall, case, {0: 6}, drain_rule(case, {0: 6}))
    write_hex(os.path.join(folder, "out_stall.hex"), stall, 24)
    with open(os.path.join(folder, "out_count.vh"), "w") as out:
        out.write("localparam OUT_IN_N = %d;\nlocalparam OUT_STALL_N = %d;\n" % (len(stim), len(stall)))


def main():
    folder = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit_top", "vec")
    os.makedirs(folder, exist_ok=True)
    rng = random.Random(20261220)
    gen_cic(folder, rng)
    gen_fir(folder, rng)
    gen_out(folder, rng)


if __name__ == "__main__":
    main()
