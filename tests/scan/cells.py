# ============================================================================
# cells.py: cell models and pins for the scan flush test
# ============================================================================

import glob
import hashlib
import os
import re
import subprocess

LIB_FAMILIES = ("SEQ", "INVBUF", "SIMPLE", "AO", "OA")
FLAVOURS = ("RVT", "LVT", "SLVT")
PORT_DECLARATION = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([A-Za-z_][A-Za-z0-9_]*)\s*[;,)]?",
    re.M,
)


def kit_liberty_files(flow_home):
    """The typical-corner standard-cell Liberty files of the kit."""
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for flavour in FLAVOURS:
        for family in LIB_FAMILIES:
            found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{family}_{flavour}_TT_nldm_*.lib*")))
            if len(found) != 1:
                raise RuntimeError(f"expected one {family} {flavour} TT Liberty file in {lib_dir}, found {len(found)}")
            files.append(found[0])
    return files


def build_cell_models(flow_home, out_dir, yosys="yosys"):
    """Writes out_dir/cells.v from the kit's Liberty files; reuses it when the
    inputs are unchanged. Returns its path."""
    os.makedirs(out_dir, exist_ok=True)
    files = kit_liberty_files(flow_home)
    # Reused while the Liberty files are unchanged
    digest = hashlib.sha256()
    for path in files:
        digest.update(path.encode())
        digest.update(str(os.path.getsize(path)).encode())
        digest.update(str(os.path.getmtime(path)).encode())
    stamp = os.path.join(out_dir, "cells.stamp")
    models = os.path.join(out_dir, "cells.v")
    if os.path.exists(models) and os.path.exists(stamp):
        with open(stamp) as handle:
            if handle.read().strip() == digest.hexdigest():
                return models
    # Models from the kit's Liberty files
    # Yosys writes each flop as a non-blocking always block, so a zero-delay
    # simulation with a buffered clock tree has no race between neighbouring
    # flops. Cells without a Liberty function, such as the clock gates, are
    # not modelled.
    script = "".join(f"read_liberty -ignore_miss_func {path}\n" for path in files)
    script += f"write_verilog -noattr {models}\n"
    script_path = os.path.join(out_dir, "cells.ys")
    with open(script_path, "w") as handle:
        handle.write(script)
    log_path = os.path.join(out_dir, "cells.log")
    with open(log_path, "w") as log:
        result = subprocess.run([yosys, "-q", "-s", script_path], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(models):
        raise RuntimeError(f"yosys could not build the cell models; see {log_path}")
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest() + "\n")
    return models


def module_pins(path):
    """Pins of every module of a Verilog file: module -> pin -> (direction, msb, lsb)."""
    with open(path) as handle:
        text = handle.read()
    result = {}
    for match in re.finditer(r"\bmodule\s+([A-Za-z_][A-Za-z0-9_]*)(.*?)\bendmodule\b", text, re.S):
        pins = {}
        for decl in PORT_DECLARATION.finditer(match.group(2)):
            direction, msb, lsb, name = decl.groups()
            pins[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
        result[match.group(1)] = pins
    return result


def physical_only_stubs(modules, known, out_path):
    """Writes empty modules for the cells that the netlists use without any
    connection and that have no model. Returns the names written."""
    unconnected = {}
    for module in modules:
        for inst in module.instances:
            if inst.cell in known:
                continue
            connected = any(bits for bits in inst.pins.values())
            unconnected[inst.cell] = unconnected.get(inst.cell, True) and not connected
    names = sorted(cell for cell, empty in unconnected.items() if empty)
    with open(out_path, "w") as handle:
        handle.write("// Physical-only cells (no Liberty function, no signal pins).\n")
        for name in names:
            handle.write(f"module {name};\nendmodule\n")
    return names
