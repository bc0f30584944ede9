#!/usr/bin/env python3
# ============================================================================
# spare_stages.py: spare cells kept through every stage
# ============================================================================
"""Compare the spare cells of each stage with the stage that inserted them.

Every later stage must hold the same spares, masters, places, orientations
and fixed status, every spare but the flops must stay dont_touch, and the
islands of the last stage must keep the placement rules.
"""

import argparse
import sys

# Floorplan halos (x, y) in um and the clearance from ports, port buffers
# and output flops
HALO = {"rxbf_group": (2.16, 1.08), "rxbf_top": (1.08, 1.08)}
KEPT_CLEARANCE = 5.0


def read_dump(path):
    spares, macros, kept = {}, [], []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            kind = fields[0]
            if kind == "spare" and len(fields) == 12:
                name = fields[1]
                spares[name] = {
                    "place": tuple(fields[2:7]),
                    "dont_touch": fields[7] == "1",
                    "box": tuple(float(v) for v in fields[8:12]),
                }
            elif kind == "macro" and len(fields) == 6:
                macros.append((fields[1], tuple(float(v) for v in fields[2:6])))
            elif kind in ("port", "port_buffer", "output_flop") and len(fields) == 6:
                kept.append((kind.replace("_", " ") + " " + fields[1], tuple(float(v) for v in fields[2:6])))
            else:
                raise SystemExit(f"{path}:{number}: unparsed line: {line.strip()}")
    return spares, macros, kept


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(HALO))
    parser.add_argument("dumps", nargs="+", help="stage dumps in flow order, the inserting stage first")
    args = parser.parse_args()

    failures = []
    reference = None
    for path in args.dumps:
        stage = path.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        spares, macros, kept = read_dump(path)
        flops = [n for n in spares if "_sdff" in n]
        if not spares:
            failures.append(f"{stage}: no spare cells")
            print(f"{stage:16s} no spares")
            continue
        for name, entry in spares.items():
            if entry["place"][4] not in ("FIRM", "LOCKED"):
                failures.append(f"{stage}: {name} is {entry['place'][4]}, not fixed")
            if not entry["dont_touch"] and "_sdff" not in name:
                failures.append(f"{stage}: {name} is not dont_touch")
        if reference is None:
            reference, reference_stage = spares, stage
            print(f"{stage:16s} {len(spares):5d} spares, {len(flops):3d} flops: reference")
            continue
        differ = 0
        for name, entry in reference.items():
            if name not in spares:
                failures.append(f"{stage}: {name} was removed")
                differ += 1
            elif spares[name]["place"] != entry["place"]:
                failures.append(f"{stage}: {name} changed from {entry['place']} to {spares[name]['place']}")
                differ += 1
        for name in spares:
            if name not in reference:
                failures.append(f"{stage}: {name} was added")
                differ += 1
        verdict = f"{differ} differ from {reference_stage}" if differ else f"masters, places and orientations as at {reference_stage}"
        print(f"{stage:16s} {len(spares):5d} spares, {len(flops):3d} flops: {verdict}")

    # Placement rules on the last stage
    halo_x, halo_y = HALO[args.level]
    macro_top = max((box[3] for _, box in macros), default=None)
    part_top = max((box[3] for master, box in macros if master == "rxbf_group"), default=None)
    if macro_top is None:
        failures.append("last stage: no macro found")
    if not kept:
        failures.append("last stage: no port or port buffer found")
    islands = {}
    for name, entry in spares.items():
        island = name.split("_")[1]
        x0, y0, x1, y1 = entry["box"]
        if island in islands:
            a = islands[island]
            islands[island] = (min(a[0], x0), min(a[1], y0), max(a[2], x1), max(a[3], y1))
        else:
            islands[island] = (x0, y0, x1, y1)
    print(f"\n{'island':6s} {'x_um':>9s} {'y_um':>9s} {'halo_gap':>9s} {'kept_gap':>9s}  nearest kept cell")
    for island in sorted(islands):
        x0, y0, x1, y1 = islands[island]
        halo_gap = min(max(mx0 - x1, x0 - mx1) - halo_x if max(mx0 - x1, x0 - mx1) - halo_x >= max(my0 - y1, y0 - my1) - halo_y
                       else max(my0 - y1, y0 - my1) - halo_y
                       for _, (mx0, my0, mx1, my1) in macros)
        kept_gap, nearest = min(
            (max(0.0, kx0 - x1, x0 - kx1) + max(0.0, ky0 - y1, y0 - ky1), what) for what, (kx0, ky0, kx1, ky1) in kept)
        print(f"{island:6s} {(x0 + x1) / 2:9.2f} {(y0 + y1) / 2:9.2f} {halo_gap:9.2f} {kept_gap:9.2f}  {nearest}")
        if halo_gap < 0:
            failures.append(f"island {island} stands inside a macro halo")
        if kept_gap < KEPT_CLEARANCE:
            failures.append(f"island {island} is {kept_gap:.2f} um from {nearest}")
        if args.level == "rxbf_group" and y1 > macro_top + 1e-6:
            failures.append(f"island {island} reaches into the north band above y = {macro_top:.2f} um")
        if args.level == "rxbf_top" and y0 < part_top - 1e-6:
            failures.append(f"island {island} stands below the north region (y = {part_top:.2f} um), among the partitions")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"spare stages: {len(failures)} failures")
        return 1
    print(f"spare stages: passed, {len(islands)} islands")
    return 0


if __name__ == "__main__":
    sys.exit(main())
