#!/usr/bin/env python3
# ============================================================================
# utilization.py: utilization of a level from DEF and LEF
# ============================================================================
"""Usage: utilization.py DEF LEF_DIR [LEF...]

Utilization is (logic + taps + macros) / core, and cell density is
logic / (core - macros).
"""
import pathlib
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACED = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)")
ROW = re.compile(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def fail(message):
    print(f"utilization: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def lef_sizes(lef_dir, extra):
    """{cell: (width_um, height_um, is_block)} from every .lef in the folder
    and the extra files."""
    sizes = {}
    files = sorted(pathlib.Path(lef_dir).glob("*.lef"))
    if not files:
        fail(f"no LEF file in {lef_dir}")
    for name in extra:
        if not pathlib.Path(name).is_file():
            fail(f"no LEF {name}")
        files.append(pathlib.Path(name))
    for path in files:
        name = None
        for line in path.read_text(errors="replace").splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name, block, size = words[1], False, None
            elif name and len(words) >= 2 and words[0] == "CLASS":
                block = words[1] == "BLOCK"
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                size = (float(words[1]), float(words[3].rstrip(";")))
            elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                if size is None:
                    fail(f"{path} gives no SIZE for {name}")
                sizes[name] = (size[0], size[1], block)
                name = None
    return sizes


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    def_path, lef_dir = pathlib.Path(argv[1]), argv[2]
    if not def_path.is_file():
        fail(f"no DEF {def_path}")
    sizes = lef_sizes(lef_dir, argv[3:])
    text = def_path.read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
    if not units:
        fail(f"{def_path} gives no UNITS DISTANCE MICRONS")
    dbu = int(units.group(1))

    # Row extents
    xs, ys = [], []
    for line in text.splitlines():
        match = ROW.match(line)
        if match:
            x, y, _, nx, ny, sx, sy = match.groups()
            x, y, nx, ny, sx, sy = int(x), int(y), int(nx), int(ny), int(sx), int(sy)
            xs += [x, x + nx * sx]
            ys += [y, y + (ny - 1) * sy]
    if not xs:
        fail(f"{def_path} has no ROW")
    if "COMPONENTS" not in text:
        fail(f"{def_path} has no COMPONENTS section")

    # Components by kind
    section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
    # Components may span lines, so each entry is joined up to its ';'.
    entries = " ".join(section.splitlines()[1:]).split(";")
    area = {"logic": 0.0, "taps": 0.0, "fillers": 0.0, "macros": 0.0}
    count = {key: 0 for key in area}
    row_height = None
    for entry in entries:
        match = COMPONENT.match(entry)
        if not match:
            continue
        inst, cell, rest = match.groups()
        if cell not in sizes:
            fail(f"no LEF gives the cell {cell} of {inst}")
        if not PLACED.search(rest):
            fail(f"{inst} is not placed")
        width, height, block = sizes[cell]
        if block:
            kind = "macros"
        elif cell.startswith("TAPCELL"):
            kind = "taps"
        elif cell.startswith(("FILLER", "DECAP")):
            kind = "fillers"
        else:
            kind = "logic"
            row_height = height
        area[kind] += width * height
        count[kind] += 1
    if count["logic"] == 0:
        fail(f"{def_path} has no standard cell")

    # Core area
    # The core is the rows' box, and its top row adds one cell row.
    core_w = (max(xs) - min(xs)) / dbu
    core_h = (max(ys) - min(ys)) / dbu + row_height
    core = core_w * core_h
    used = area["logic"] + area["taps"] + area["macros"]

    # Report
    print(f"utilization of {def_path}")
    print(f"core (box of the rows)  {core_w:.3f} x {core_h:.3f} um = {core:.1f} um2")
    for kind in ("logic", "taps", "fillers", "macros"):
        print(f"{kind:<22}  {count[kind]:>7} instances, {area[kind]:9.1f} um2")
    print(f"utilization             {100 * used / core:.1f}% ((logic + taps + macros) / core)")
    print(f"cell density            {100 * area['logic'] / (core - area['macros']):.1f}% (logic / (core - macros))")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
