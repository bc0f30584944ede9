#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py: checks the hand-off folder and writes its README
# ============================================================================
"""Usage: handoff_manifest.py --handoff DIR --group DIR --top DIR
                              [--compact-group DIR --compact-top DIR]
                              [--grade-group DIR --grade-top DIR]
                              [--spare-group DIR --spare-top DIR [--eco2 DIR]]
                              --ir NAME:WORKLOAD:RUN ...
"""
import argparse
import datetime
import hashlib
import json
import pathlib
import re
import sys

LEVELS = ("rxbf_group", "rxbf_top")
CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift", "capture")
NETS = ("VDD", "VSS")

# Views by name: the two levels of release 1.0, the two compact levels of
# release 2.0, the two levels of the 1.15 GHz grade of release 3.0, the two
# spare levels of release 3.1 and the top of release 3.2
FINAL_DB = {"rxbf_group": "11_eco.odb", "rxbf_top": "10_final.odb", "rxbf_top_eco2": "12_final.odb",
            "rxbf_group_compact": "11_eco.odb", "rxbf_top_compact": "10_final.odb",
            "rxbf_group_1150": "11_eco.odb", "rxbf_top_1150": "10_final.odb",
            "rxbf_group_spare": "11_eco.odb", "rxbf_top_spare": "10_final.odb"}
STAGE_BEFORE = {"rxbf_top": "9_eco.odb", "rxbf_top_eco2": "11_eco2.odb", "rxbf_top_compact": "9_eco.odb",
                "rxbf_top_1150": "9_eco.odb", "rxbf_top_spare": "9_eco.odb"}
FLAT = {"rxbf_top": "flat", "rxbf_top_eco2": "flat_eco2", "rxbf_top_compact": "flat_compact",
        "rxbf_top_1150": "flat_grade", "rxbf_top_spare": "flat_spare"}
IR_LIMIT = {"rxbf_group": 0.5, "rxbf_top": 1.9, "rxbf_top_eco2": 1.9, "rxbf_group_compact": 0.5, "rxbf_top_compact": 1.9,
            "rxbf_group_1150": 0.5, "rxbf_top_1150": 1.9, "rxbf_group_spare": 0.5, "rxbf_top_spare": 1.9}
WORKLOADS = {"rxbf_group": ("virus", "virus_swing"), "rxbf_top": ("virus", "virus_swing"),
             "rxbf_top_eco2": ("virus", "virus_swing"),
             "rxbf_group_compact": ("virus", "virus_swing"), "rxbf_top_compact": ("virus", "virus_swing"),
             "rxbf_group_1150": ("virus", "virus_swing"), "rxbf_top_1150": ("virus", "virus_swing"),
             "rxbf_group_spare": ("virus", "virus_swing"), "rxbf_top_spare": ("virus", "virus_swing")}
VIEWS_TARGET = {"rxbf_group": "make group_handoff", "rxbf_group_compact": "make compact_group_handoff",
                "rxbf_group_1150": "make grade_group_handoff", "rxbf_group_spare": "make spare_group_handoff"}
SPARE_MAP_COLUMNS = ("instance", "master", "island", "x_um", "y_um", "domain", "unit", "unit_um")
SRAMS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")

SRAM_TIMING = ("estimate on paths through an SRAM: the kit's SRAM timing is "
               "typical only, derated 10% at this corner")
SRAM_LAYOUT = "abstract-only SRAMs: {cells} are empty cells (the kit has no SRAM layout)"
IR_MARK = ("estimate: each SRAM at the requirements' fixed power, fed at the "
           "supply pins of its LEF (no layout)")


class Fault(Exception):
    pass


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            hasher.update(block)
    return hasher.hexdigest()


def stamp(path):
    moment = datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc)
    return moment.strftime("%Y-%m-%d %H:%M:%S UTC")


def need(path, what):
    if not path.is_file():
        raise Fault("%s: %s is missing" % (what, path))
    return path


def def_outline(def_file):
    """COMPONENTS count and DIEAREA corners (DEF units) of a DEF."""
    components = None
    die = None
    units = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if die is None:
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    die = tuple(int(v) for v in match.groups())
            match = re.match(r"COMPONENTS (\d+) ;", line)
            if match:
                components = int(match.group(1))
                break
    if components is None or die is None or units is None:
        raise Fault("%s: no UNITS, DIEAREA or COMPONENTS line" % def_file)
    return components, tuple(v / units for v in die)


def gds_cells(gds_file, names):
    """For each named cell of a GDS: instances other than vias, the box in
    um, and which instanced cells hold no shape at all."""
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(gds_file))
    result = {}
    for name in names:
        cell = layout.cell(name)
        if cell is None:
            raise Fault("%s: no cell %s" % (gds_file, name))
        count = 0
        empty = set()
        for inst in cell.each_inst():
            child = layout.cell(inst.cell_index)
            if child.name.upper().startswith("VIA"):
                continue
            count += inst.size() if inst.is_regular_array() else 1
            if child.bbox().empty():
                empty.add(child.name)
        box = cell.dbbox()
        result[name] = (count, (box.left, box.bottom, box.right, box.top), sorted(empty))
    return result


def check_gds(gds_file, cell, def_file, what):
    components, die = def_outline(def_file)
    count, box, empty = gds_cells(gds_file, [cell])[cell]
    if count != components:
        raise Fault("%s: %d cell instances in %s, %d components in %s" % (what, count, gds_file, components, def_file))
    if any(abs(a - b) > 0.01 for a, b in zip(box, die)):
        raise Fault("%s: box %s of %s is not the die %s of %s" % (what, box, gds_file, die, def_file))
    return empty


def def_spares(def_file):
    """Names of the spare cells (spare_*) among the COMPONENTS of a DEF."""
    names = set()
    inside = False
    with open(def_file) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith("COMPONENTS ")
                continue
            if line.startswith("END COMPONENTS"):
                break
            match = re.match(r"\s*- (spare_\S+) ", line)
            if match:
                names.add(match.group(1))
    return names


def spare_map(out, name, level_dir):
    """Entry of the spare map in the folder NAME of the hand-off, after
    checking it against the spares of the level's final.def."""
    source = need(level_dir / "spare_map.tsv", "%s spare map" % name)
    copy = need(out / name / "spare_map.tsv", "hand-off")
    layout = need(level_dir / "final.def", name)
    if source.stat().st_mtime < layout.stat().st_mtime:
        raise Fault("%s is older than %s: make spare_maps writes it again" % (source, layout))
    rows = [line.split("\t") for line in source.read_text().splitlines()]
    if not rows or tuple(rows[0]) != SPARE_MAP_COLUMNS:
        raise Fault("%s: the header is not %s" % (source, " ".join(SPARE_MAP_COLUMNS)))
    for number, row in enumerate(rows[1:], 2):
        if len(row) != len(SPARE_MAP_COLUMNS):
            raise Fault("%s, line %d: %d columns, not %d" % (source, number, len(row), len(SPARE_MAP_COLUMNS)))
    untraced = [row[0] for row in rows[1:] if row[5] == "untraced"]
    if untraced:
        raise Fault("%s: no clock traced for %s" % (source, ", ".join(untraced)))
    listed = {row[0] for row in rows[1:]}
    placed = def_spares(layout)
    if listed != placed:
        raise Fault("%s does not list the spares of %s (%d listed, %d placed, %d in one only)" % (
            source, layout, len(listed), len(placed), len(listed ^ placed)))
    if digest(source) != digest(copy):
        raise Fault("%s differs from %s" % (copy, source))
    return (name + "/spare_map.tsv", "scripts/spare_check.py map on %s (%d spares)" % (layout, len(listed)), "")


def ir_source(run_dir, level, level_dir):
    """Verdict and power of a sign-off run, after checking that it read the
    handed-off level's final.def."""
    report_file = need(run_dir / "report.json", "IR of %s" % level)
    try:
        report = json.loads(report_file.read_text())
    except ValueError as error:
        raise Fault("%s: %s" % (report_file, error))
    inputs = report.get("inputs", {})
    layouts = {name: value for name, value in inputs.items() if name.endswith("final.def")}
    if not layouts:
        raise Fault("%s: the run names no final.def among its inputs" % report_file)
    wanted = digest(level_dir / "final.def")
    if wanted not in layouts.values():
        raise Fault("%s: the run read %s, not the content of %s" % (report_file, ", ".join(layouts), level_dir / "final.def"))
    figures = report.get("figures", {})
    power = ["%s %.2f mW" % (label, figures[key]) for key, label in (("power_mw", "total"), ("macro_power_mw", "macros"))
             if isinstance(figures.get(key), (int, float))]
    return report.get("verdict", "unknown"), power


def group_views(out, name, group, group_db):
    """Entries of the partition's views in the folder NAME of the hand-off,
    each a copy of its file in the partition's build folder GROUP."""
    copies = {"rxbf_group.gds": "final.gds", "rxbf_group.v": "rxbf_group_final.v", "rxbf_group.lef": "rxbf_group.lef"}
    for corner in CORNERS:
        copies["rxbf_group_%s.lib" % corner] = "rxbf_group_%s.lib" % corner
        copies["rxbf_group_%s.spef" % corner] = "rxbf_group_%s.spef" % corner
    for mode in MODES:
        copies["rxbf_group_%s.sdc" % mode] = "rxbf_group_%s.sdc" % mode
    for corner in CORNERS:
        note = need(group / "reports" / ("abstract_%s.txt" % corner), "%s views" % name)
        if "views of %s (extracted wires" % FINAL_DB[name] not in note.read_text():
            raise Fault("%s: the %s views were not written from the routed %s" % (note, corner, FINAL_DB[name]))
    entries = []
    for view, source_name in copies.items():
        source = need(group / source_name, name)
        copy = need(out / name / view, "hand-off")
        if view.endswith(".gds"):
            empty = check_gds(source, "rxbf_group", group / "final.def", "%s GDS" % name)
            origin = "%s, streamed from %s" % (source, group / "final.def")
            mark = SRAM_LAYOUT.format(cells=", ".join(c for c in empty if c in SRAMS) or "none")
        else:
            if source.stat().st_mtime < group_db.stat().st_mtime:
                raise Fault("%s is older than %s: %s writes it again" % (source, group_db, VIEWS_TARGET[name]))
            script = "flow/views_sdc_group.tcl" if view.endswith(".sdc") else "flow/abstract.tcl"
            origin = "%s, from %s by %s" % (source, group_db, script)
            mark = ""
        if digest(source) != digest(copy):
            raise Fault("%s differs from %s" % (copy, source))
        entries.append((name + "/" + view, origin, mark))
    return entries


def top_views(out, name, top, group, top_db):
    """Entries of the top's views in the folder NAME of the hand-off, after
    checking each against the top's build folder TOP."""
    stage = FINAL_DB[name][:-len(".odb")]
    entries = []
    for view, source_name in (("rxbf_top.gds", "final.gds"), ("rxbf_top.v", "final.v")):
        source = need(top / source_name, name)
        copy = need(out / name / view, "hand-off")
        if source.stat().st_mtime < need(top / STAGE_BEFORE[name], name).stat().st_mtime:
            raise Fault("%s is older than the stage before %s" % (source, top_db))
        if digest(source) != digest(copy):
            raise Fault("%s differs from %s" % (copy, source))
        mark = ""
        if view.endswith(".gds"):
            cells = gds_cells(source, ["rxbf_top", "rxbf_group"])
            top_count, _, top_empty = cells["rxbf_top"]
            part_count, _, part_empty = cells["rxbf_group"]
            components, _ = def_outline(top / "final.def")
            if top_count != components:
                raise Fault("%s GDS: %d instances, %d components in %s" % (name, top_count, components, top / "final.def"))
            part_components, _ = def_outline(group / "final.def")
            if part_count != part_components:
                raise Fault("%s GDS: its rxbf_group cell has %d instances, %s has %d components" % (
                    name, part_count, group / "final.def", part_components))
            empty = sorted(set(top_empty + part_empty) & set(SRAMS))
            mark = SRAM_LAYOUT.format(cells=", ".join(empty) or "none")
            origin = "%s (stage %s), partition layout merged (%d instances, as in %s)" % (
                source, stage, part_count, group / "final.def")
        else:
            origin = "%s (stage %s)" % (source, stage)
        entries.append((name + "/" + view, origin, mark))

    # Views of the timing model, abstract and constraints
    # Each must be newer than the database, or it was written from another.
    written = []
    for corner in CORNERS:
        for suffix in ("lib", "spef"):
            view = "rxbf_top_%s.%s" % (corner, suffix)
            origin = "from %s by flow/abstract_top.tcl" % top_db
            if suffix == "lib":
                origin += ", partitions as %s" % (group / ("rxbf_group_%s.lib" % corner))
            written.append((view, origin))
    written.append(("rxbf_top.lef", "from %s by flow/abstract_top.tcl" % top_db))
    for mode in MODES:
        written.append(("rxbf_top_%s.sdc" % mode, "from %s by flow/views_sdc_top.tcl" % top_db))
    for view, origin in written:
        path = need(out / name / view, "hand-off")
        if path.stat().st_mtime < top_db.stat().st_mtime:
            raise Fault("%s is older than %s: make handoff writes it again" % (path, top_db))
        entries.append((name + "/" + view, origin, ""))
    return entries


def first_line(path, pattern):
    with open(path) as handle:
        for line in handle:
            match = re.search(pattern, line)
            if match:
                return match
    raise Fault("%s: no line matches %r" % (path, pattern))


def main(argv):
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--handoff", required=True, type=pathlib.Path)
    parser.add_argument("--group", required=True, type=pathlib.Path)
    parser.add_argument("--top", required=True, type=pathlib.Path)
    parser.add_argument("--compact-group", type=pathlib.Path)
    parser.add_argument("--compact-top", type=pathlib.Path)
    parser.add_argument("--grade-group", type=pathlib.Path)
    parser.add_argument("--grade-top", type=pathlib.Path)
    parser.add_argument("--spare-group", type=pathlib.Path)
    parser.add_argument("--spare-top", type=pathlib.Path)
    parser.add_argument("--eco2", type=pathlib.Path)
    parser.add_argument("--ir", action="append", default=[])
    args = parser.parse_args(argv[1:])
    if (args.compact_group is None) != (args.compact_top is None):
        parser.error("--compact-group and --compact-top must be given together")
    if (args.grade_group is None) != (args.grade_top is None):
        parser.error("--grade-group and --grade-top must be given together")
    if (args.spare_group is None) != (args.spare_top is None):
        parser.error("--spare-group and --spare-top must be given together")
    if args.eco2 and args.spare_group is None:
        parser.error("--eco2 needs --spare-group, whose partitions its top holds")
    out = args.handoff
    level_dir = {"rxbf_group": args.group, "rxbf_top": args.top}
    names = list(LEVELS)
    groups = ["rxbf_group"]
    tops = ["rxbf_top"]
    partition = {"rxbf_top": args.group}
    if args.compact_group:
        level_dir["rxbf_group_compact"] = args.compact_group
        level_dir["rxbf_top_compact"] = args.compact_top
        names += ["rxbf_group_compact", "rxbf_top_compact"]
        groups.append("rxbf_group_compact")
        tops.append("rxbf_top_compact")
        partition["rxbf_top_compact"] = args.compact_group
    if args.grade_group:
        level_dir["rxbf_group_1150"] = args.grade_group
        level_dir["rxbf_top_1150"] = args.grade_top
        names += ["rxbf_group_1150", "rxbf_top_1150"]
        groups.append("rxbf_group_1150")
        tops.append("rxbf_top_1150")
        partition["rxbf_top_1150"] = args.grade_group
    spares = []
    if args.spare_group:
        level_dir["rxbf_group_spare"] = args.spare_group
        level_dir["rxbf_top_spare"] = args.spare_top
        names += ["rxbf_group_spare", "rxbf_top_spare"]
        groups.append("rxbf_group_spare")
        tops.append("rxbf_top_spare")
        partition["rxbf_top_spare"] = args.spare_group
        spares = ["rxbf_group_spare", "rxbf_top_spare"]
    if args.eco2:
        level_dir["rxbf_top_eco2"] = args.eco2
        names.append("rxbf_top_eco2")
        tops.append("rxbf_top_eco2")
        partition["rxbf_top_eco2"] = args.spare_group
    readme = out / "README.txt"
    if readme.exists():
        readme.unlink()

    # Source databases
    databases = {name: need(level_dir[name] / FINAL_DB[name], name) for name in names}
    entries = []

    # Partition views, copied from its own build folder
    for name in groups:
        entries += group_views(out, name, level_dir[name], databases[name])

    # Top views, written here from its final database
    for name in tops:
        entries += top_views(out, name, level_dir[name], partition[name], databases[name])

    # Spare maps
    for name in spares:
        entries.append(spare_map(out, name, level_dir[name]))

    # IR maps
    ir_rows = []
    ir_runs = {}
    for spec in args.ir:
        level, workload, run = spec.split(":", 2)
        ir_runs[(level, workload)] = pathlib.Path(run)
    for level in names:
        for workload in WORKLOADS[level]:
            run = ir_runs.get((level, workload))
            if run is None:
                raise Fault("no --ir run given for %s, %s" % (level, workload))
            verdict, power = ir_source(run, level, level_dir[level])
            for net in NETS:
                base = "ir/%s_%s_%s" % (level, workload, net)
                table = need(out / (base + ".txt"), "hand-off")
                need(out / (base + ".png"), "hand-off")
                origin = "scripts/ir_map.py on %s (run verdict %s)" % (run / "ir" / ("%s.voltage.csv" % net), verdict)
                entries.append((base + ".png", origin, IR_MARK))
                entries.append((base + ".txt", origin, IR_MARK))
                worst = first_line(table, r"worst ([0-9.]+) mV \(([0-9.]+)% of the supply\) at (.*) \(([-0-9.]+), ([-0-9.]+)\) um")
                ir_rows.append((level, workload, net, float(worst.group(1)), float(worst.group(2)),
                                IR_LIMIT[level], "(%s, %s)" % (worst.group(4), worst.group(5)), run,
                                "; ".join(power) or "no power figure"))

    # Timing reports
    timing_rows = []
    for level in names:
        for mode in MODES:
            for corner in CORNERS:
                name = "timing/%s_%s_%s.txt" % (level, mode, corner)
                report = need(out / name, "hand-off")
                summary = first_line(report, r"^summary (\S+) (\S+) (\S+) setup (-?[0-9.]+) hold (-?[0-9.]+) limits (\d+)")
                timing_rows.append((level, mode, corner, float(summary.group(4)), float(summary.group(5)), int(summary.group(6))))
                entries.append((name, "scripts/level_timing.tcl on %s" % databases[level],
                                SRAM_TIMING if corner != "typical" else ""))
    for top_name in tops:
        top = level_dir[top_name]
        for corner in ("slow", "fast"):
            name = "timing/%s_func_%s.txt" % (FLAT[top_name], corner)
            report = need(out / name, "hand-off")
            setup = first_line(report, r"^whole design, setup\s+(-?[0-9.]+)")
            hold = first_line(report, r"^whole design, hold\s+(-?[0-9.]+)")
            timing_rows.append((FLAT[top_name], "func", corner, float(setup.group(1)), float(hold.group(1)), None))
            entries.append((name, "scripts/flat_timing.tcl on %s and %s, with %s under each partition" % (
                top / "final.v", top / "final.spef", partition[top_name] / "rxbf_group_final.v"), SRAM_TIMING))

    # Nothing else in the folder
    listed = {path for path, _, _ in entries}
    present = {str(p.relative_to(out)) for p in out.rglob("*") if p.is_file()}
    extra = sorted(present - listed - {"README.txt"})
    if extra:
        raise Fault("files in %s that no rule makes: %s" % (out, ", ".join(extra)))

    # README
    lines = []
    lines.append("Harmotome-RXBF hand-off views")
    lines.append("=============================")
    lines.append("")
    lines.append("Generated by scripts/handoff_manifest.py (make handoff); do not edit.")
    lines.append("A mark names a view that rests on the kit's typical-only SRAM timing or on")
    lines.append("its SRAM macros, which have no layout. The kit has one set of extraction")
    lines.append("rules, so every corner's SPEF holds the same wires.")
    if args.compact_group:
        lines.append("")
        lines.append("The compact derivative of release 2.0 is in rxbf_group_compact/ and")
        lines.append("rxbf_top_compact/, under the cell names rxbf_group and rxbf_top. Its timing")
        lines.append("reports and IR maps carry the names rxbf_group_compact and rxbf_top_compact")
        lines.append("(flat_compact for flat timing), and its top holds the compact partitions.")
    if args.grade_group:
        lines.append("")
        lines.append("The 1.15 GHz speed grade of release 3.0 is in rxbf_group_1150/ and")
        lines.append("rxbf_top_1150/, under the cell names rxbf_group and rxbf_top. Its timing")
        lines.append("reports and IR maps carry the names rxbf_group_1150 and rxbf_top_1150")
        lines.append("(flat_grade for flat timing), and its top holds the grade's partitions.")
    if args.spare_group:
        lines.append("")
        lines.append("Release 3.1 is release 3.0 laid out again with spare-cell islands. It is in")
        lines.append("rxbf_group_spare/ and rxbf_top_spare/, under the cell names rxbf_group and")
        lines.append("rxbf_top, and its timing reports and IR maps carry the names")
        lines.append("rxbf_group_spare and rxbf_top_spare (flat_spare for flat timing). Both")
        lines.append("folders also hold spare_map.tsv, which gives every spare cell of the level")
        lines.append("with its instance, cell, island, place and nearest control unit, for a")
        lines.append("metal-only fix.")
    if args.eco2:
        lines.append("")
        lines.append("The top of release 3.2 (ECO 2, the command queue at a seq reset) is in")
        lines.append("rxbf_top_eco2/, under the cell name rxbf_top, and its timing reports and")
        lines.append("IR maps carry the name rxbf_top_eco2 (flat_eco2 for flat timing). It holds")
        lines.append("the partitions of release 3.1, whose views are in rxbf_group_spare/. Its")
        lines.append("unused spares are those of rxbf_top_spare/spare_map.tsv but")
        lines.append("spare_s00_and0 and spare_s00_nand0, which ECO 2 uses.")
    lines.append("")
    lines.append("Source databases")
    lines.append("")
    lines.append("  %-44s %12s  %-23s  %s" % ("file", "bytes", "modified", "sha256 (first 16)"))
    for level in names:
        for path in (databases[level], level_dir[level] / "final.def"):
            lines.append("  %-44s %12d  %-23s  %s" % (path, path.stat().st_size, stamp(path), digest(path)[:16]))
    lines.append("")
    lines.append("Timing (ps; worst setup and hold slack, slew, capacitance and fanout violations)")
    lines.append("")
    width = max(11, max(len(row[0]) for row in timing_rows))
    lines.append("  %-*s %-8s %-8s %9s %9s %7s" % (width, "level", "mode", "corner", "setup", "hold", "limits"))
    for level, mode, corner, setup, hold, limits in timing_rows:
        lines.append("  %-*s %-8s %-8s %9.1f %9.1f %7s" % (width, level, mode, corner, setup, hold, "-" if limits is None else limits))
    lines.append("")
    lines.append("Static IR drop at 0.70 V (worst pin, against the level's share of the limit)")
    lines.append("")
    width = max(11, max(len(row[0]) for row in ir_rows))
    lines.append("  %-*s %-12s %-4s %9s %7s %6s  %-18s  %s" % (width, "level", "workload", "net", "mV", "%", "limit", "at (um)", "run"))
    for level, workload, net, mv, percent, limit, where, run, power in ir_rows:
        lines.append("  %-*s %-12s %-4s %9.3f %7.3f %6.2f  %-18s  %s" % (width, level, workload, net, mv, percent, limit, where, run))
    powers = sorted({(str(run), power) for _, _, _, _, _, _, _, run, power in ir_rows})
    for run, power in powers:
        lines.append("  power of %s: %s" % (run, power))
    lines.append("")
    lines.append("Files")
    lines.append("")
    for path, origin, mark in sorted(entries):
        size = (out / path).stat().st_size
        lines.append("  %s (%d bytes, sha256 %s)" % (path, size, digest(out / path)[:16]))
        lines.append("      source: %s" % origin)
        if mark:
            lines.append("      mark:   %s" % mark)
    readme.write_text("\n".join(lines) + "\n")
    print("handoff: %d files listed in %s" % (len(entries), readme))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv))
    except Fault as fault:
        print("handoff_manifest.py: %s" % fault, file=sys.stderr)
        sys.exit(1)
