#!/usr/bin/env python3
# ============================================================================
# bump_currents.py: supply current through each bump
# ============================================================================
"""Usage: bump_currents.py SOURCES.toml IR_DIR NET

Prints the current of each bump of NET in mA from sign-off's
IR_DIR/NET.current.csv, with the least, mean, greatest and total.
"""
import csv
import re
import sys
from collections import defaultdict

PITCH_UM = 50.0
# Sign-off holds every M9 node within a 1.6 um square around a feed point at
# the supply, so the current of a bump is that of the segments leaving its
# feed nodes. Segments between two feed nodes carry none.
FEED_HALF_UM = 0.8
BIN_UM = 2.0


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    sources_path, ir_dir, net = sys.argv[1:]
    text = open(sources_path).read()
    match = re.search(r"^sources\.%s\s*=\s*\[(.*)\]\s*$" % net, text, re.M)
    if not match:
        sys.exit(f"bump_currents.py: no sources.{net} in {sources_path}")

    # Feed points by bump and by bin
    bins = defaultdict(list)
    bumps = set()
    for layer, x, y in re.findall(r'\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]', match.group(1)):
        x, y = float(x), float(y)
        bump = (int(x // PITCH_UM), int(y // PITCH_UM))
        bumps.add(bump)
        bins[(int(x // BIN_UM), int(y // BIN_UM))].append((x, y, bump))
    if not bumps:
        sys.exit(f"bump_currents.py: sources.{net} holds no point")

    def feed_of(layer, x, y):
        if layer != "M9":
            return None
        x, y = float(x), float(y)
        column, row = int(x // BIN_UM), int(y // BIN_UM)
        for i in (-1, 0, 1):
            for j in (-1, 0, 1):
                for px, py, bump in bins.get((column + i, row + j), ()):
                    if abs(x - px) <= FEED_HALF_UM + 1e-6 and abs(y - py) <= FEED_HALF_UM + 1e-6:
                        return bump
        return None

    # Segments with one end on a feed node
    current = defaultdict(float)
    between = 0.0
    fed = set()
    with open(f"{ir_dir}/{net}.current.csv") as handle:
        for row in csv.reader(handle):
            if row[0].startswith("Node0"):
                continue
            a = feed_of(*row[0:3])
            b = feed_of(*row[3:6])
            value = abs(float(row[6]))
            fed.update(bump for bump in (a, b) if bump)
            if a and b:
                between += value
            elif a or b:
                current[a or b] += value

    # Feed model held against the file
    missing = bumps - fed
    if missing:
        sys.exit(f"bump_currents.py: {len(missing)} bumps of {net} hold no grid node")
    total = sum(current.values())
    if total <= 0.0:
        sys.exit(f"bump_currents.py: no current through the {net} bumps")
    if between > 1e-3 * total:
        sys.exit(f"bump_currents.py: {1000.0 * between:.3f} mA flows between feed nodes of {net}, "
                 f"so sign-off does not hold them at the supply")

    values = [1000.0 * current[bump] for bump in sorted(bumps)]
    for bump, value in zip(sorted(bumps), values):
        print(f"{net} bump at column {bump[0]}, row {bump[1]}: {value:.2f} mA")
    print(f"{net}: {len(values)} bumps, least {min(values):.2f} mA, mean {sum(values) / len(values):.2f} mA, "
          f"greatest {max(values):.2f} mA, total {sum(values):.1f} mA")


if __name__ == "__main__":
    main()
