#!/usr/bin/env python3
# ============================================================================
# ir_map.py: per-rail static IR-drop map
# ============================================================================
"""Usage: ir_map.py IR_DIR NET SUPPLY_V LIMIT_PCT OUT_PREFIX [BIN_UM]

OUT_PREFIX.png shows the worst drop in each BIN_UM square (2 um by default),
blue for none to red at LIMIT_PCT of the supply, white above and black where
no pin lies. OUT_PREFIX.txt holds the worst drop and percentiles.
"""
import math
import struct
import sys
import zlib


def read_drops(path, net, supply):
    pins = []
    with open(path) as handle:
        header = handle.readline()
        if "Voltage" not in header:
            raise SystemExit("%s: no header with a Voltage column" % path)
        for number, line in enumerate(handle, 2):
            fields = line.strip().split(",")
            if len(fields) < 6:
                raise SystemExit("%s:%d: cannot read %r" % (path, number, line.strip()))
            try:
                x, y, volts = float(fields[3]), float(fields[4]), float(fields[5])
            except ValueError:
                raise SystemExit("%s:%d: cannot read %r" % (path, number, line.strip()))
            # VSS drops upward from ground
            drop = volts if net == "VSS" else supply - volts
            pins.append((x, y, drop, fields[0]))
    if not pins:
        raise SystemExit("%s: no pins" % path)
    return pins


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1; white above 1."""
    if fraction > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (0, 0, 200)), (0.25, (0, 200, 220)), (0.5, (0, 200, 0)),
             (0.75, (240, 230, 0)), (1.0, (230, 0, 0))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) not in (6, 7):
        print(__doc__)
        return 1
    ir_dir, net, supply, limit_pct, prefix = argv[1], argv[2], float(argv[3]), float(argv[4]), argv[5]
    bin_um = float(argv[6]) if len(argv) == 7 else 2.0
    pins = read_drops("%s/%s.voltage.csv" % (ir_dir, net), net, supply)
    xmax = max(p[0] for p in pins)
    ymax = max(p[1] for p in pins)
    cols = int(math.ceil((xmax + 1e-9) / bin_um)) + 1
    nrows = int(math.ceil((ymax + 1e-9) / bin_um)) + 1

    # Worst drop per bin
    grid = {}
    for x, y, drop, _ in pins:
        key = (int(x / bin_um), int(y / bin_um))
        if drop > grid.get(key, -1.0):
            grid[key] = drop
    limit_v = supply * limit_pct / 100.0

    # Picture, north up
    rows = []
    for r in range(nrows - 1, -1, -1):
        row = []
        for c in range(cols):
            if (c, r) in grid:
                row.extend(colour(grid[(c, r)] / limit_v))
            else:
                row.extend((0, 0, 0))
        rows.append(row)
    write_png(prefix + ".png", cols, nrows, rows)

    # Summary
    drops = sorted(p[2] for p in pins)
    worst = max(pins, key=lambda p: p[2])

    def pct(q):
        return drops[min(len(drops) - 1, int(q * len(drops)))]

    lines = [
        "static IR drop of %s from %s/%s.voltage.csv (%d pins), supply %.3f V" % (net, ir_dir, net, len(pins), supply),
        "worst %.3f mV (%.3f%% of the supply) at %s (%.2f, %.2f) um; limit %.2f%%" % (
            worst[2] * 1e3, 100.0 * worst[2] / supply, worst[3], worst[0], worst[1], limit_pct),
        "median %.3f mV, 99th percentile %.3f mV" % (pct(0.5) * 1e3, pct(0.99) * 1e3),
        "map %s.png: %d x %d bins of %.1f um, north up; colour from blue (0) through green (%.2f mV) to red (%.2f mV, the limit); white above; black where no pin lies" % (
            prefix, cols, nrows, bin_um, limit_v * 500.0, limit_v * 1e3),
    ]
    with open(prefix + ".txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
