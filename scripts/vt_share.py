#!/usr/bin/env python3
# ============================================================================
# vt_share.py: threshold-flavour shares of a level
# ============================================================================
"""Usage: vt_share.py [--max-slvt PCT] FILE
       vt_share.py --self-test

FILE is a gate netlist (.v) or a DEF. Macros, taps, fillers and decaps are
not counted. Exits 1 where the SLVT share passes --max-slvt (32 by default),
no standard cell is found or a cell has no known flavour.
"""
import pathlib
import re
import subprocess
import sys
import tempfile

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")
MACROS = {"fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64", "rxbf_group"}
# Physical cells without function
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
VERILOG_INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(")
VERILOG_KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def cells_of(path):
    """The cell name of every instance in a DEF or a structural Verilog netlist."""
    text = pathlib.Path(path).read_text(errors="replace")
    cells = []
    if re.search(r"^\s*COMPONENTS\s+\d+", text, re.M):
        section = text.split("COMPONENTS", 1)[1].split("END COMPONENTS", 1)[0]
        for line in section.splitlines():
            match = re.match(r"\s*-\s+\S+\s+(\S+)", line)
            if match:
                cells.append(match.group(1))
        return cells
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(;]", text, re.M))
    for line in text.splitlines():
        match = VERILOG_INSTANCE.match(line)
        if match and match.group(1) not in VERILOG_KEYWORDS and match.group(1) not in modules:
            cells.append(match.group(1))
    return cells


def shares(cells):
    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    unknown = []
    for cell in cells:
        if cell in MACROS or PHYSICAL.match(cell):
            continue
        match = FLAVOUR.search(cell)
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.append(cell)
    return counts, unknown


def run(path, max_slvt):
    cells = cells_of(path)
    counts, unknown = shares(cells)
    total = sum(counts.values())
    if unknown:
        print(f"vt_share: FAIL: {len(unknown)} instances of cells with no flavour, such as {sorted(set(unknown))[:3]}")
        return 1
    if total == 0:
        print(f"vt_share: FAIL: no standard cell found in {path}")
        return 1
    names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
    parts = ", ".join(f"{names[k]} {counts[k]} ({100.0 * counts[k] / total:.1f}%)" for k in counts)
    slvt = 100.0 * counts["SL"] / total
    print(f"vt_share: {path}: {total} standard cells: {parts}")
    if slvt > max_slvt:
        print(f"vt_share: FAIL: SLVT {slvt:.1f}% is above {max_slvt:g}%")
        return 1
    print(f"vt_share: PASS: SLVT {slvt:.1f}% (at most {max_slvt:g}%)")
    return 0


def self_test():
    """Good and bad inputs: the script must pass the first and fail the others."""
    script = pathlib.Path(__file__).resolve()
    cases = {
        "good.v": ("module t (a);\n input a;\n INVx1_ASAP7_75t_R u1 (.A(a), .Y(b));\n"
                   " INVx1_ASAP7_75t_SL u2 (.A(b), .Y(c));\n NAND2x1_ASAP7_75t_L u3 (.A(a), .B(c), .Y(d));\n"
                   " INVx2_ASAP7_75t_R u4 (.A(d), .Y(e));\n fakeram_256x64 u5 (.clk(a));\nendmodule\n", 0),
        "slvt_hidden_by_fill.v": ("module t (a);\n input a;\n INVx1_ASAP7_75t_SL u1 (.A(a), .Y(b));\n"
                                  " FILLERxp5_ASAP7_75t_R f1 ();\n FILLERxp5_ASAP7_75t_R f2 ();\n"
                                  " TAPCELL_ASAP7_75t_R t1 ();\n DECAPx1_ASAP7_75t_R d1 ();\nendmodule\n", 1),
        "too_much_slvt.v": ("module t (a);\n input a;\n INVx1_ASAP7_75t_SL u1 (.A(a), .Y(b));\n"
                            " INVx1_ASAP7_75t_R u2 (.A(b), .Y(c));\nendmodule\n", 1),
        "empty.v": ("module t (a);\n input a;\nendmodule\n", 1),
        "unknown.def": ("VERSION 5.8 ;\nCOMPONENTS 2 ;\n - u1 INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n"
                        " - u2 MYSTERY_CELL + PLACED ( 0 0 ) N ;\nEND COMPONENTS\n", 1),
    }
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, (text, wanted) in cases.items():
            path = pathlib.Path(folder) / name
            path.write_text(text)
            got = subprocess.run([sys.executable, str(script), str(path)], capture_output=True, text=True)
            verdict = "as expected" if got.returncode == wanted else "WRONG"
            print(f"self-test {name}: exit {got.returncode}, expected {wanted}: {verdict}")
            print("    " + got.stdout.strip().replace("\n", "\n    "))
            failures += got.returncode != wanted
    print("self-test: PASS" if not failures else f"self-test: FAIL ({failures} cases)")
    return 1 if failures else 0


def main(argv):
    if argv[1:] == ["--self-test"]:
        return self_test()
    max_slvt = 32.0
    args = argv[1:]
    if len(args) >= 2 and args[0] == "--max-slvt":
        max_slvt = float(args[1])
        args = args[2:]
    if len(args) != 1:
        print(__doc__, file=sys.stderr)
        return 2
    return run(args[0], max_slvt)


if __name__ == "__main__":
    sys.exit(main(sys.argv))
