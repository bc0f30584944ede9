#!/usr/bin/env python3
# ============================================================================
# gen_group_vectors.py: vectors of the rxbf_group unit test
# ============================================================================
"""Stimulus and expected group sums for the rxbf_group unit test."""

import argparse
import os
import random
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import rxbf_model as model  # noqa: E402

# The model is evaluated for group 0 alone. Its per-channel arithmetic does not
# change, and it runs four times faster.
model.GROUPS = 1
model.CHANNELS = model.CH_PER_GROUP

RATE_ONE = model.RATE_ONE


def header_num_beams():
    """NUM_BEAMS as rtl/rxbf_defs.vh defines it."""
    with open(os.path.join(ROOT, "rtl", "rxbf_defs.vh")) as fh:
        m = re.search(r"`define\s+RXBF_NUM_BEAMS\s+(\d+)", fh.read())
    return int(m.group(1))


# ---------------------------------------------------------------------------
# Schedule
# ---------------------------------------------------------------------------

class Line:
    def __init__(self, epoch, origin, start, length, bounds, tables, cut):
        self.epoch = epoch          # record index of sample 0 of the line's epoch
        self.origin = origin        # O, sample index within the epoch
        self.start = start          # S, record index
        self.length = length
        self.bounds = bounds
        self.tables = tables        # snapshot [table][addr]
        self.cut = cut              # record index of a reset that ends it, or None
        self.k_out, self.frames = model.line_frames(length)


class Case:
    """A frame-by-frame schedule of one test case."""

    def __init__(self, nb, seed, frames):
        self.nb = nb
        self.rng = random.Random(seed)
        self.n = frames
        self.data = [self.rng.getrandbits(32) for _ in range(frames)]
        self.reset_at = set()
        self.writes = {}            # record -> (table, addr, word)
        self.tables = [[None] * 64, [None] * 64]
        self.lines = []
        self.busy_until = -1        # last record touched by a line (+1 frame)
        self.last_start = None
        self.last_frames = 0
        self.run_shift = 0

    # Epochs
    def epoch_of(self, rec):
        """Record index where the sample count of record rec started."""
        starts = [r for r in self.reset_at if r <= rec]
        return max(starts) if starts else 0

    def sample(self, rec):
        return rec - self.epoch_of(rec)

    # Table writes
    def write(self, rec, table, addr, word):
        assert rec > self.busy_until + 1, "table write inside a line (rec %d)" % rec
        assert rec not in self.writes
        self.writes[rec] = (table, addr, word)
        self.tables[table][addr] = word

    def write_all(self, rec, word_fn):
        """Writes all 128 words from record rec on and returns the next free record."""
        for table in (0, 1):
            for addr in range(64):
                self.write(rec, table, addr, word_fn(table, addr))
                rec += 1
        return rec

    # Lines
    def line(self, origin_rec, start, length, bounds=None):
        """A line whose header is taken in record origin_rec, starting in record start."""
        assert start >= origin_rec + 1
        if self.last_start is not None:
            assert start >= self.last_start + 10 + self.last_frames, "lines overlap"
        if bounds is None:
            bounds = [self.rng.randrange(0, max(1, length)) for _ in range(7)]
        epoch = self.epoch_of(start)
        assert self.epoch_of(origin_rec) == epoch
        snap = [list(self.tables[0]), list(self.tables[1])]
        ln = Line(epoch, origin_rec - epoch, start, length, bounds, snap, None)
        for r in self.reset_at:
            if start < r <= start + 8 + ln.frames:
                ln.cut = r
        self.lines.append(ln)
        self.last_start = start
        self.last_frames = ln.frames
        self.busy_until = start + 8 + ln.frames
        return start + 8 + ln.frames + 2

    def reset(self, rec):
        self.reset_at.add(rec)

    # Vectors
    def x_fn(self, epoch):
        data = self.data

        def x(c, n):
            if n < 0:
                return 0
            return (data[epoch + n] >> c) & 1
        return x

    def build(self):
        # Data, table writes and resets
        stim = []
        for rec in range(self.n):
            word = self.data[rec]
            if rec in self.writes:
                table, addr, tword = self.writes[rec]
                word |= 1 << 48
                word |= table << 49
                word |= addr << 50
                word |= tword << 56
            if rec in self.reset_at:
                word |= 1 << 312
            stim.append(word)

        # Line control and group sums (Interface Specification, section 5.3)
        exp = [0] * self.n
        for ln in self.lines:
            tables = [ln.tables]
            sums = model.group_sums(self.x_fn(ln.epoch), ln.origin, ln.length,
                                    ln.bounds, tables, self.nb)[0]
            end = ln.cut if ln.cut is not None else self.n
            if ln.start < end:
                stim[ln.start] |= 1 << 32
                stim[ln.start] |= (ln.origin % 2048) << 37
            for f in range(ln.frames):
                run_rec = ln.start + 9 + f
                if run_rec >= end:
                    break
                stim[run_rec] |= 1 << 33
                stim[run_rec] |= model.zone_of(f, ln.bounds) << 34
                out_rec = ln.start + 11 + f
                if out_rec >= end:
                    continue
                assert out_rec < self.n, "case too short for its last line"
                e = 1
                for b in range(self.nb):
                    e |= (sums[b][f] & 0x1FFFF) << (1 + 17 * b)
                exp[out_rec] = e
        return stim, exp


# ---------------------------------------------------------------------------
# Table words
# ---------------------------------------------------------------------------

def word_t0(offsets, rates, lags, nb):
    return model.pack_t0(offsets, rates, lags, nb)


def word_t1(offsets, weights, nb):
    return model.pack_t1(offsets, weights, nb)


def random_word(rng, nb, table, rate_fn=None, lag_fn=None, off_fn=None, w_fn=None):
    """A table word with codes drawn over their whole range (clamps included)."""
    h = model.beams_t0(nb)
    if off_fn is None:
        off_fn = lambda j, b: rng.randrange(64)  # noqa: E731
    if table == 0:
        offs = [[off_fn(j, b) for b in range(h)] for j in range(4)]
        rates = [rate_fn(j) if rate_fn else rng.choice(
            [rng.randrange(1 << 17), rng.randrange(RATE_ONE), RATE_ONE,
             rng.randrange(RATE_ONE // 2, RATE_ONE)]) for j in range(4)]
        lags = [lag_fn(j) if lag_fn else rng.randrange(2048) for j in range(4)]
        word = word_t0(offs, rates, lags, nb)
        # Noise in ignored bits
        word |= rng.getrandbits(48) << 208
        if h < 4:
            for j in range(4):
                for b in range(h, 4):
                    word |= rng.randrange(64) << (6 * (4 * j + b))
        return word
    offs = [[off_fn(j, h + b) for b in range(nb - h)] for j in range(4)]
    weights = [w_fn(j) if w_fn else rng.randrange(-128, 128) for j in range(4)]
    word = word_t1(offs, weights, nb)
    word |= rng.getrandbits(128) << 128
    if nb - h < 4:
        for j in range(4):
            for b in range(nb - h, 4):
                word |= rng.randrange(64) << (6 * (4 * j + b))
    return word


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def case_random(nb, seed):
    """Random tables and data, zone changes, back-to-back lines, table rewrites,
    lines before and after the history has filled."""
    c = Case(nb, seed, 2900)
    rng = c.rng
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t))
    # Early lines reading zeros before sample 0
    rec = c.line(rec, rec + rng.randrange(1, 25), 40)
    rec = c.line(rec + 3, rec + 3 + 24, 61)
    # Back-to-back line, its header taken while the previous line runs
    nxt = c.last_start + 10 + c.last_frames
    rec = c.line(nxt - 5, nxt, 33)

    # Table rewrites
    for _ in range(12):
        t = rng.randrange(2)
        c.write(rec, t, rng.randrange(64), random_word(rng, nb, t))
        rec += 1

    # Lines once the history is full
    rec = max(rec, 2100)
    for _ in range(5):
        length = rng.randrange(4, 200)
        org = rec + rng.randrange(0, 4)
        start = max(org + rng.randrange(1, 25), c.last_start + 10 + c.last_frames)
        while start - org > 24:
            org += 1
        rec = c.line(org, start, length)
    assert rec + 14 < c.n
    return c


def case_impulse(nb, seed):
    """An impulse on one channel, with the read point r = O - lag taking every
    value of r mod 8 (eight lines), on an odd and an even channel, at rates 1.0
    and 0.75. All other channels are zero."""
    c = Case(nb, seed, 1500)
    rng = c.rng
    c.data = [0] * c.n
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t, lag_fn=lambda j: rng.randrange(80, 400)))
    rec = max(rec, 420)
    base_lag = 300
    for i in range(8):
        chan = 13 if i % 2 == 0 else 6
        quad, jj = divmod(chan, 4)
        rate_val = RATE_ONE if i < 4 else 0xC000
        origin = rec + 8
        lag_val = base_lag + (origin - base_lag - i) % 8
        assert (origin - lag_val) % 8 == i
        for zone in range(8):
            addr = 8 * zone + quad
            c.write(rec, 0, addr, random_word(
                rng, nb, 0,
                rate_fn=lambda j: rate_val if j == jj else rng.randrange(1 << 17),
                lag_fn=lambda j: lag_val if j == jj else rng.randrange(80, 400),
                off_fn=lambda j, b: (5 * b + zone + i) % 42))
            rec += 1
        # The impulse sits 20 samples after the read point.
        n0 = origin - lag_val + 20
        c.data[n0] |= 1 << chan
        rec = c.line(origin, origin + 1 + (i % 3), 64, bounds=[30, 60, 61, 62, 63, 64, 64])
    assert rec + 14 < c.n
    return c


def case_extremes(nb, seed):
    """Code extremes, with lags 0, 79, 80, 2000 and 2047, offsets 40, 41, 63
    and 0, weights -128 and 127, and rates 0, 0xFFFF, 1.0 and codes above it.
    One line starts 24 frames after its origin with lag 2000 (the history
    bound), one gives a single output, and one starts 1500 frames after its
    origin."""
    c = Case(nb, seed, 4300)
    rng = c.rng
    lags = [0, 79, 80, 2000, 2047]
    offs = [40, 41, 63, 0, 39, 7, 8, 33]
    rates = [0, 0xFFFF, RATE_ONE, RATE_ONE + 1, 0x1FFFF, 1, 0x8000]
    weights = [-128, 127, -1, 1, 0]

    def word(t, a):
        zone, q = divmod(a, 8)
        if t == 0:
            return random_word(
                rng, nb, 0,
                rate_fn=lambda j: rates[(4 * q + j + zone) % len(rates)],
                lag_fn=lambda j: lags[(4 * q + j) % len(lags)],
                off_fn=lambda j, b: offs[(4 * q + j + b + zone) % len(offs)])
        return random_word(
            rng, nb, 1,
            off_fn=lambda j, b: offs[(4 * q + j + 3 * b + zone) % len(offs)],
            w_fn=lambda j: weights[(4 * q + j + zone) % len(weights)])

    rec = c.write_all(2, word)
    rec = c.line(rec, rec + 1, 3)                # K = 1, four frames
    rec = c.line(rec, rec + 24, 80)              # reads before sample 0
    rec = max(rec, 2100)
    rec = c.line(rec, rec + 24, 300, bounds=[0, 0, 50, 100, 150, 200, 250])
    rec = c.line(rec + 2, rec + 3, 100)

    # A line that starts 1500 frames after its origin stays legal with lags of
    # at most 500, since (S - O) + delay must not exceed 2024 (Interface
    # Specification, section 5.2).
    for addr in range(8):
        c.write(rec, 0, addr, random_word(
            rng, nb, 0, rate_fn=lambda j: RATE_ONE,
            lag_fn=lambda j: rng.choice([0, 80, 300, 500])))
        rec += 1
    rec = c.line(rec, rec + 1500, 40, bounds=[41] * 7)
    assert rec + 14 < c.n
    return c


def case_rate0(nb, seed):
    """Rate 0 on most channels over a line of 2200 frames. The delay grows to
    2000, and then every frame shifts by force."""
    c = Case(nb, seed, 4350)
    rng = c.rng

    def word(t, a):
        zone, q = divmod(a, 8)
        if t == 0:
            return random_word(
                rng, nb, 0,
                rate_fn=lambda j: 0 if (4 * q + j) % 5 else rng.randrange(1 << 17),
                lag_fn=lambda j: rng.choice([80, 500, 1200, 1999, 2000, 2047]))
        return random_word(rng, nb, 1)

    rec = c.write_all(2, word)
    rec = max(rec, 2100)
    rec = c.line(rec, rec + 2, 2200, bounds=[100, 400, 900, 1500, 1900, 2100, 2150])
    assert rec + 14 < c.n
    return c


def case_reset(nb, seed):
    """Core reset: one line before, one cut by the reset in its run frames,
    then a line right after the reset whose long lags reach samples from
    before it (they read as zero), and a line after 2048 new samples."""
    c = Case(nb, seed, 4700)
    rng = c.rng
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t))
    rec = max(rec, 2100)
    rec = c.line(rec, rec + 5, 100)
    start = rec + 1
    rst = start + 9 + 37
    c.reset(rst)
    c.line(rec, start, 120)
    # The reset ends the line, and the next line counts from the new sample 0.
    c.busy_until = rst - 1
    c.last_start = None
    rec = c.line(rst + 3, rst + 4, 200)
    rec = max(rec, rst + 2100)
    rec = c.line(rec, rec + 20, 120)
    assert rec + 14 < c.n
    return c


def case_illegal_bound(nb, seed):
    """Not a legal use. Lag 2000 with the start 40 frames after the origin
    breaks the bound of the Interface Specification, section 5.2, and the
    history-bound assertion must fire."""
    c = Case(nb, seed, 2400)
    rng = c.rng
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t, lag_fn=lambda j: 2000))
    rec = max(rec, 2100)
    rec = c.line(rec, rec + 40, 40)
    return c


def case_illegal_early_run(nb, seed):
    """Not a legal use. The run frames follow the start after two idle frames
    instead of eight (Interface Specification, section 5.3), and the preload
    assertion must fire."""
    c = Case(nb, seed, 400)
    rng = c.rng
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t))
    c.line(rec, rec + 1, 40)
    c.run_shift = 6
    return c


def case_illegal_table_write(nb, seed):
    """Not a legal use. A table write comes in a run frame of a line, where
    the Interface Specification, section 9, allows none, and the table-write
    assertion must fire."""
    c = Case(nb, seed, 400)
    rng = c.rng
    rec = c.write_all(2, lambda t, a: random_word(rng, nb, t))
    start = rec + 1
    c.line(rec, start, 40)
    c.writes[start + 12] = (0, 5, random_word(rng, nb, 0))
    return c


# ---------------------------------------------------------------------------
# Command line
# ---------------------------------------------------------------------------

CASES = {
    "random": case_random,
    "impulse": case_impulse,
    "extremes": case_extremes,
    "rate0": case_rate0,
    "reset": case_reset,
    "illegal_bound": case_illegal_bound,
    "illegal_early_run": case_illegal_early_run,
    "illegal_table_write": case_illegal_table_write,
}


def main():
    ap = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    ap.add_argument("case", choices=sorted(CASES))
    ap.add_argument("--out", required=True, help="output folder")
    ap.add_argument("--nb", type=int, default=None, help="NUM_BEAMS (default: rtl/rxbf_defs.vh)")
    ap.add_argument("--seed", type=int, default=1)
    args = ap.parse_args()
    nb = args.nb if args.nb is not None else header_num_beams()
    case = CASES[args.case](nb, args.seed)
    stim, exp = case.build()
    if case.run_shift:
        # The run frames come run_shift frames early, and no sums are expected.
        moved = [word & ~(0xF << 33) for word in stim]
        for rec, word in enumerate(stim):
            if word >> 33 & 1:
                moved[rec - case.run_shift] |= word & (0xF << 33)
        stim = moved
        exp = [0] * len(exp)
    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "stim.hex"), "w") as fh:
        for word in stim:
            fh.write("%080x\n" % word)
    with open(os.path.join(args.out, "exp.hex"), "w") as fh:
        for word in exp:
            fh.write("%036x\n" % word)
    with open(os.path.join(args.out, "meta.hex"), "w") as fh:
        fh.write("%08x\n" % len(stim))
    n_exp = sum(1 for e in exp if e & 1)
    print("%s: %d frames, %d lines, %d frames of group sums, NB=%d"
          % (args.case, len(stim), len(case.lines), n_exp, nb))


if __name__ == "__main__":
    main()
