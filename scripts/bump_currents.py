#!/usr/bin/env python3
# ============================================================================
# bump_currents.py: supply current through each bump
# ============================================================================
"""Usage: bump_currents.py SOURCES.toml IR_DIR NET

Sums, for each bump of NET, the current of the grid segments that leave the
M9 under its pad (sign-off's IR_DIR/NET.current.csv, in amperes) and prints
the bumps' currents in mA with their least, mean, greatest and total. The
feed points of one bump lie within its 16 um pad, so they are grouped by the
50 um cell of the bump array they fall in, and the pad is the box around
them, 1 um wider on each side. Sign-off feeds each point at the grid node
nearest to it. The script fails where a pad holds no node or the file has no
current.
"""
import csv
import re
import sys
from collections import defaultdict

PITCH_UM = 50.0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sources_path, ir_dir, net = sys.argv[1:]
    text = open(sources_path).read()
    match = re.search(r"^sources\.%s\s*=\s*\[(.*)\]\s*$" % net, text, re.M)
    if not match:
        sys.exit(f"bump_currents.py: no sources.{net} in {sources_path}")
    boxes = {}
    for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1)):
        x, y = float(x), float(y)
        bump = (int(x // PITCH_UM), int(y // PITCH_UM))
        low_x, low_y, high_x, high_y = boxes.get(bump, (x, y, x, y))
        boxes[bump] = (min(low_x, x), min(low_y, y), max(high_x, x), max(high_y, y))
    if not boxes:
        sys.exit(f"bump_currents.py: sources.{net} holds no point")

    def pad_of(layer, x, y):
        if layer != "M9":
            return None
        x, y = float(x), float(y)
        bump = (int(x // PITCH_UM), int(y // PITCH_UM))
        box = boxes.get(bump)
        if box and box[0] - 1.0 <= x <= box[2] + 1.0 and box[1] - 1.0 <= y <= box[3] + 1.0:
            return bump
        return None

    current = defaultdict(float)
    touched = set()
    with open(f"{ir_dir}/{net}.current.csv") as handle:
        for row in csv.reader(handle):
            if row[0].startswith("Node0"):
                continue
            a = pad_of(*row[0:3])
            b = pad_of(*row[3:6])
            touched.update(pad for pad in (a, b) if pad)
            if a != b:
                for pad in (a, b):
                    if pad:
                        current[pad] += abs(float(row[6]))
    missing = set(boxes) - touched
    if missing:
        sys.exit(f"bump_currents.py: {len(missing)} pads of {net} hold no grid node")
    bumps = sorted(boxes)
    values = [1000.0 * current[bump] for bump in bumps]
    if not any(values):
        sys.exit(f"bump_currents.py: no current through the {net} bumps")
    for bump, value in zip(bumps, values):
        print(f"{net} bump at column {bump[0]}, row {bump[1]}: {value:.2f} mA")
    print(f"{net}: {len(values)} bumps, least {min(values):.2f} mA, mean {sum(values) / len(values):.2f} mA, "
          f"greatest {max(values):.2f} mA, total {sum(values):.1f} mA")


if __name__ == "__main__":
    main()
