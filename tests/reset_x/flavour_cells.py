#!/usr/bin/env python3
# ============================================================================
# flavour_cells.py: LVT and SLVT cell names over the kit's RVT models
# ============================================================================
"""Usage: flavour_cells.py OUT MODEL.v...

Writes to OUT a module for each RVT cell of the MODEL files under its LVT
(_L) and SLVT (_SL) names, each holding one instance of the RVT model. The
flavours of a cell share its function and pins, and the kit's Verilog
models cover RVT alone.
"""
import pathlib
import re
import sys

FLAVOURS = ("L", "SL")
MODULE = re.compile(r"^\s*module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+([^;]+);")


def cells(path):
    """Name, pins in order and pin directions of each RVT module of a file."""
    text = pathlib.Path(path).read_text()
    found = []
    for match in MODULE.finditer(text):
        name = match.group(1)
        pins = [pin.strip() for pin in (match.group(2) or "").split(",") if pin.strip()]
        directions = {}
        for line in text[match.end():].splitlines():
            if not line.strip() or line.strip().startswith("//"):
                continue
            declaration = DECLARATION.match(line)
            if not declaration:
                break
            for pin in declaration.group(2).split(","):
                directions[pin.strip()] = declaration.group(1)
        missing = [pin for pin in pins if pin not in directions]
        if missing:
            raise SystemExit("%s: %s_ASAP7_75t_R declares no direction for %s" % (path, name, ", ".join(missing)))
        found.append((name, pins, directions))
    return found


def main(argv):
    if len(argv) < 3:
        print(__doc__, file=sys.stderr)
        return 2
    out = pathlib.Path(argv[1])
    lines = []
    seen = set()
    for path in argv[2:]:
        for name, pins, directions in cells(path):
            if name in seen:
                raise SystemExit("%s: %s_ASAP7_75t_R is defined twice" % (path, name))
            seen.add(name)
            for flavour in FLAVOURS:
                header = " (%s)" % ", ".join(pins) if pins else ""
                lines.append("module %s_ASAP7_75t_%s%s;" % (name, flavour, header))
                for pin in pins:
                    lines.append("  %s %s;" % (directions[pin], pin))
                if pins:
                    connections = ", ".join(".%s(%s)" % (pin, pin) for pin in pins)
                    lines.append("  %s_ASAP7_75t_R rvt (%s);" % (name, connections))
                lines.append("endmodule")
                lines.append("")
    if not seen:
        raise SystemExit("no RVT cell model in %s" % " ".join(argv[2:]))
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`timescale 1ns/10ps\n\n" + "\n".join(lines))
    print("flavour_cells.py: %d cells, %d modules in %s" % (len(seen), len(seen) * len(FLAVOURS), out))
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
