#!/usr/bin/env python3
# ============================================================================
# spoil.py: synthetic spare islands and spoiled DEF copies
# ============================================================================
import argparse
import bisect
import collections
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
sys.dont_write_bytecode = True

import spare_check as check  # noqa: E402

MODES = ("inject", "reach-move", "reach-master", "reach-domain", "clocks-gate", "clocks-domain",
         "counts-delete", "map-none")
COVER_RADIUS_UM = 20.0
MOVE_UM = 40.0
WRONG_MASTER = ("xor", "XOR2x1_ASAP7_75t_L")
GATE_MASTER = "ICGx1_ASAP7_75t_R"


class NotApplicable(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF editing
# ----------------------------------------------------------------------------
class DefEdit:
    """Line edits of a DEF, written out with updated section counts."""

    def __init__(self, path):
        with open(path, errors="replace") as handle:
            self.lines = handle.readlines()
        self.component_line = {}
        self.net_span = {}
        self.new_components = []
        self.new_nets = {}
        self.delta = {"COMPONENTS": 0, "NETS": 0}
        self.site = None
        self.rows = []
        section = None
        net = None
        for index, line in enumerate(self.lines):
            text = line.strip()
            if section == "NETS":
                if text.startswith("- "):
                    net = text.split()[1]
                    self.net_span[net] = [index, index, index]
                elif text.startswith("END NETS"):
                    section = None
                    continue
                elif net is not None and text.startswith("(") and self.net_span[net][1] == index - 1:
                    self.net_span[net][1] = index
                if net is not None and text.endswith(";"):
                    self.net_span[net][2] = index
                    net = None
            elif section == "COMPONENTS":
                if text.startswith("- "):
                    if not text.endswith(";"):
                        raise SystemExit(f"spoil: component on more than one line: {text[:80]}")
                    self.component_line[text.split()[1]] = index
                elif text.startswith("END COMPONENTS"):
                    section = None
            elif text.startswith("COMPONENTS "):
                section = "COMPONENTS"
            elif text.startswith("NETS "):
                section = "NETS"
            elif text.startswith("ROW "):
                words = text.split()
                step = int(words[words.index("STEP") + 1])
                self.rows.append((int(words[3]), int(words[4]), words[5], int(words[words.index("DO") + 1]), step))
                self.site = self.site or step

    # Components
    def add_component(self, name, master, x, y, orient):
        self.new_components.append(f"    - {name} {master} + PLACED ( {x} {y} ) {orient} ;\n")
        self.delta["COMPONENTS"] += 1

    def remove_component(self, name):
        self.lines[self.component_line.pop(name)] = None
        self.delta["COMPONENTS"] -= 1

    def edit_component(self, name, master=None, x=None, y=None, new_name=None):
        index = self.component_line[name]
        words = self.lines[index].split()
        if new_name:
            words[1] = new_name
            self.component_line[new_name] = self.component_line.pop(name)
        if master:
            words[2] = master
        at = next(words.index(key) for key in ("PLACED", "FIXED") if key in words)
        if x is not None:
            words[at + 2], words[at + 3] = str(x), str(y)
        self.lines[index] = "    " + " ".join(words) + "\n"

    # Nets
    def connect(self, net, inst, pin):
        if net in self.new_nets:
            self.new_nets[net].append((inst, pin))
            return
        index = self.net_span[net][0]
        line = self.lines[index]
        start = line.index("- ") + 2 + len(net)
        self.lines[index] = f"{line[:start]} ( {inst} {pin} ){line[start:]}"

    def disconnect(self, net, inst, pin):
        if net in self.new_nets:
            self.new_nets[net].remove((inst, pin))
            return
        pattern = re.compile(r" ?\(\s+" + re.escape(inst) + r"\s+" + re.escape(pin) + r"\s+\)")
        first, last, _ = self.net_span[net]
        removed = 0
        for index in range(first, last + 1):
            self.lines[index], count = pattern.subn("", self.lines[index], count=1)
            removed += count
            if removed:
                return
        raise SystemExit(f"spoil: ( {inst} {pin} ) not found on net {net}")

    def rename_connection(self, net, inst, pin, new_inst):
        self.disconnect(net, inst, pin)
        self.connect(net, new_inst, pin)

    def add_net(self, name, connections):
        if name in self.net_span or name in self.new_nets:
            raise SystemExit(f"spoil: net {name} exists")
        self.new_nets[name] = list(connections)
        self.delta["NETS"] += 1

    def remove_net(self, name):
        if name in self.new_nets:
            del self.new_nets[name]
        else:
            first, _, last = self.net_span.pop(name)
            for index in range(first, last + 1):
                self.lines[index] = None
        self.delta["NETS"] -= 1

    def write(self, path):
        with open(path, "w") as handle:
            for line in self.lines:
                if line is None:
                    continue
                text = line.strip()
                if text.startswith(("COMPONENTS ", "NETS ")) and text.endswith(";"):
                    key, count = text.split()[:2]
                    line = f"{key} {int(count) + self.delta[key]} ;\n"
                elif text == "END COMPONENTS":
                    handle.writelines(self.new_components)
                elif text == "END NETS":
                    for name, connections in self.new_nets.items():
                        pins = " ".join(f"( {inst} {pin} )" for inst, pin in connections)
                        handle.write(f"    - {name} {pins} + USE SIGNAL ;\n")
                handle.write(line)


# ----------------------------------------------------------------------------
# Design view
# ----------------------------------------------------------------------------
class Design:
    def __init__(self, args):
        self.level = args.level
        self.layout, self.library = check.load(args.level, args.def_path, args.lef)
        self.edit = DefEdit(args.def_path)
        self.tracer = check.ClockTracer(self.layout, self.library)
        self.units = check.read_units(args.units, args.level)
        self.owners = check.control_registers(self.layout, self.units)
        self.islands, _ = check.spare_islands(self.layout, self.library)
        check.trace_island_flops(self.islands, self.tracer)
        self.limit = args.reach * self.layout.dbu
        self.leaves = check.leaf_drivers(self.layout, self.tracer)
        self.added = []
        self.scan_enables = None

    def um(self, value):
        return self.layout.um(value)

    def register_domain(self, name):
        return self.tracer.register_clock(name)[0]

    def domains(self):
        return sorted({self.register_domain(name) for name in self.owners})

    def leaf_net(self, domain, x, y):
        best = None
        for net, (_, _, location, leaf_domain, gate) in self.leaves.items():
            if leaf_domain != domain or gate or location is None:
                continue
            distance = check.manhattan(x, y, *location)
            if best is None or distance < best[0]:
                best = (distance, net)
        if best is None:
            raise NotApplicable(f"{self.level} has no ungated leaf net on {domain}")
        return best[1]

    def covering(self, name):
        """Complete islands of the register's domain within the limit, nearest first."""
        component = self.layout.components[name]
        domain = self.register_domain(name)
        found = []
        for island in self.islands.values():
            if island.complete() and island.domain() == domain:
                distance = check.manhattan(component.x, component.y, *island.centre)
                if distance <= self.limit:
                    found.append((distance, island.name))
        return sorted(found)

    def island_pins(self, island):
        for _, _, component in island.members:
            for pin in self.library[component.master].pins:
                net = self.layout.pin_net.get((component.name, pin))
                if net is not None:
                    yield component, pin, net


# ----------------------------------------------------------------------------
# Island injection
# ----------------------------------------------------------------------------
def free_space(design):
    """Free runs of each row, [x0, x1, orient], and the fillers and decaps by row.

    Fillers and decaps count as free, so that placed and filled DEFs both serve.
    """
    dbu = design.layout.dbu
    rows = collections.defaultdict(list)
    for x, y, orient, count, step in design.edit.rows:
        rows[y].append((x, x + count * step, orient))
    row_ys = sorted(rows)
    taken = collections.defaultdict(list)
    fillers = collections.defaultdict(list)
    for component in design.layout.components.values():
        macro = design.library.get(component.master)
        if component.x is None or macro is None:
            continue
        width, height = round(macro.width * dbu), round(macro.height * dbu)
        if component.master.startswith(("FILLER", "DECAP")):
            fillers[component.y].append((component.x, component.x + width, component.name))
            continue
        first = bisect.bisect_left(row_ys, component.y)
        last = bisect.bisect_left(row_ys, component.y + height)
        for row_y in row_ys[first:last]:
            taken[row_y].append((component.x, component.x + width))

    space = {}
    for row_y, segments in rows.items():
        cells = sorted(taken[row_y])
        runs = []
        for x0, x1, orient in sorted(segments):
            left = x0
            for cell_x0, cell_x1 in cells:
                if cell_x1 <= left or cell_x0 >= x1:
                    continue
                if cell_x0 > left:
                    runs.append([left, cell_x0, orient])
                left = max(left, cell_x1)
            if x1 > left:
                runs.append([left, x1, orient])
        space[row_y] = runs
    for row_y in fillers:
        fillers[row_y].sort()
    return {"runs": space, "fillers": fillers, "row_ys": row_ys}


def take_space(design, space, width, x, y):
    """Origin and orientation for a cell near (x, y), removing the fillers under it."""
    site = design.edit.site
    runs, row_ys = space["runs"], space["row_ys"]
    for radius in (15, 40, 100):
        reach = radius * design.layout.dbu
        best = None
        for row_y in row_ys[bisect.bisect_left(row_ys, y - reach):bisect.bisect_right(row_ys, y + reach)]:
            dy = abs(row_y - y)
            if best is not None and dy >= best[0]:
                continue
            for index, (x0, x1, _) in enumerate(runs[row_y]):
                if x1 - x0 < width:
                    continue
                left = min(max(x - width // 2, x0), x1 - width)
                left = x0 + (left - x0) // site * site
                distance = abs(left + width / 2 - x) + dy
                if best is None or distance < best[0]:
                    best = (distance, row_y, index, left)
        if best is not None:
            break
    if best is None:
        raise SystemExit(f"spoil: no free row space near ({design.um(x):.1f}, {design.um(y):.1f})")
    _, row_y, index, left = best
    x0, x1, orient = runs[row_y][index]
    right = left + width
    runs[row_y][index:index + 1] = [run for run in ([x0, left, orient], [right, x1, orient]) if run[1] > run[0]]

    # Fillers under the cell
    kept = []
    for filler in space["fillers"].get(row_y, []):
        if filler[1] > left and filler[0] < right:
            design.edit.remove_component(filler[2])
        else:
            kept.append(filler)
    space["fillers"][row_y] = kept
    return left, row_y, orient


def cover_targets(points, radius):
    """Greedy centres so that every point lies within radius (Manhattan) of one."""
    buckets = collections.defaultdict(list)
    for index, (x, y) in enumerate(points):
        buckets[(int(x // radius), int(y // radius))].append(index)

    def near(x, y):
        column, row = int(x // radius), int(y // radius)
        for dc in (-1, 0, 1):
            for dr in (-1, 0, 1):
                for index in buckets.get((column + dc, row + dr), ()):
                    px, py = points[index]
                    if abs(px - x) + abs(py - y) <= radius:
                        yield index

    uncovered = set(range(len(points)))
    targets = []
    while uncovered:
        first = min(uncovered, key=lambda index: points[index])
        best = None
        for candidate in near(*points[first]):
            if candidate not in uncovered:
                continue
            gained = sum(1 for index in near(*points[candidate]) if index in uncovered)
            if best is None or gained > best[0]:
                best = (gained, candidate)
        centre = points[best[1]]
        uncovered -= set(near(*centre))
        targets.append(centre)
    return targets


def next_island_number(design):
    numbers = [int(name[1:]) for name in design.islands]
    numbers += [int(name[1:]) for name in design.added]
    return max(numbers) + 1 if numbers else 0


def add_island(design, space, letter, domain, x, y):
    number = next_island_number(design)
    if number > 99:
        raise SystemExit("spoil: more than 100 islands")
    island = f"{letter}{number:02d}"
    design.added.append(island)
    edit = design.edit
    cells = []
    for kind, (master, count) in check.SPARE_TYPES.items():
        for index in range(count):
            cells.append((f"spare_{island}_{kind}{index}", kind, master))
    cells.sort(key=lambda cell: -design.library[cell[2]].width)
    for name, _, master in cells:
        width = round(design.library[master].width * design.layout.dbu)
        left, bottom, orient = take_space(design, space, width, x, y)
        edit.add_component(name, master, left, bottom, orient)

    # Nets
    tie = f"spare_{island}_tie"
    edit.add_net(tie, [(f"spare_{island}_tie0", "L")])
    clock = design.leaf_net(domain, x, y)
    scan_enable = nearest_scan_enable(design, x, y)
    for name, kind, master in sorted(cells):
        if kind == check.TIE_TYPE:
            continue
        for pin in design.library[master].inputs():
            if kind == check.FLOP_TYPE and pin == "CLK":
                edit.connect(clock, name, pin)
            elif kind == check.FLOP_TYPE and pin == "SE":
                edit.connect(scan_enable, name, pin)
            elif kind == check.FLOP_TYPE and pin == "SI":
                edit.add_net(f"{name}_si", [(name, pin)])
            else:
                edit.connect(tie, name, pin)
        if kind == check.FLOP_TYPE:
            edit.add_net(f"{name}_qn", [(name, "QN")])
    return island


def nearest_scan_enable(design, x, y):
    if design.scan_enables is None:
        grid = check.Grid(20 * design.layout.dbu)
        for component in design.layout.components.values():
            if component.master.startswith("SDF") and not component.name.startswith("spare_"):
                net = design.layout.pin_net.get((component.name, "SE"))
                if net is not None and component.x is not None:
                    grid.add(component.x, component.y, net)
        design.scan_enables = grid
    net = design.scan_enables.nearest(x, y)[1]
    if net is None:
        raise SystemExit(f"spoil: {design.level} has no scan flop with a net on SE")
    return net


def inject(design, args):
    space = free_space(design)
    dbu = design.layout.dbu
    targets = []
    for text in args.at or []:
        x, y, letter = text.split(",")
        targets.append((round(float(x) * dbu), round(float(y) * dbu), letter))
    if args.cover:
        by_domain = collections.defaultdict(list)
        for name in sorted(design.owners):
            component = design.layout.components[name]
            by_domain[design.register_domain(name)].append((component.x, component.y))
        letters = {domain: letter for letter, domain in check.DOMAINS.items()}
        for domain in sorted(by_domain, key=lambda item: letters.get(item, "z")):
            if domain not in letters:
                raise SystemExit(f"spoil: no island letter for {domain}")
            for x, y in cover_targets(by_domain[domain], COVER_RADIUS_UM * dbu):
                targets.append((x, y, letters[domain]))
    if not targets:
        raise SystemExit("spoil: inject needs --cover or --at")
    names = []
    for x, y, letter in targets:
        names.append(add_island(design, space, letter, check.DOMAINS[letter], x, y))
    print(f"spoiled: {len(names)} islands injected ({names[0]}..{names[-1]})")
    return []


# ----------------------------------------------------------------------------
# Spoils
# ----------------------------------------------------------------------------
def weakest_register(design, domain=None, pattern=None):
    """Control register with the fewest islands in reach, and those islands."""
    best = None
    for name in sorted(design.owners):
        if domain and design.register_domain(name) != domain:
            continue
        if pattern and not re.search(pattern, name):
            continue
        found = design.covering(name)
        if found and (best is None or len(found) < len(best[1])):
            best = (name, found)
    if best is None:
        raise SystemExit("spoil: no control register with an island in reach")
    return best


def reach_move(design):
    name, found = weakest_register(design)
    register = design.layout.components[name]
    x0, y0, x1, y1 = design.layout.die
    shift = round(MOVE_UM * design.layout.dbu)
    for _, island_name in found:
        island = design.islands[island_name]
        cx, cy = island.centre
        moves = [(shift, 0), (-shift, 0), (0, shift), (0, -shift)]
        inside = [move for move in moves if x0 <= cx + move[0] <= x1 and y0 <= cy + move[1] <= y1]
        dx, dy = max(inside, key=lambda move: check.manhattan(register.x, register.y, cx + move[0], cy + move[1]))
        for _, _, component in island.members:
            design.edit.edit_component(component.name, x=component.x + dx, y=component.y + dy)
        print(f"spoiled: island {island_name} moved by ({design.um(dx):.0f}, {design.um(dy):.0f}) um")
    unit = design.owners[name]
    return [("reach", f"MISS  {name}  unit {unit}  {design.register_domain(name)}  nearest of its domain"),
            ("reach", "FAIL  reach: ")]


def reach_master(design):
    name, found = weakest_register(design)
    island = found[0][1]
    kind, master = WRONG_MASTER
    spare = f"spare_{island}_{kind}0"
    design.edit.edit_component(spare, master=master)
    print(f"spoiled: {spare} made {master}")
    expected = [("reach", f"FAIL  island {island} incomplete: {spare} is {master}, not {check.SPARE_TYPES[kind][0]}")]
    if len(found) == 1:
        expected.append(("reach", f"MISS  {name}  unit {design.owners[name]}"))
    return expected


def reach_domain(design):
    if "clk_seq" not in design.domains():
        raise NotApplicable(f"{design.level} has no clk_seq control register")
    name, found = weakest_register(design, domain="clk_seq", pattern=r"^u_cmd_cdc\.")
    register = design.layout.components[name]
    for _, island_name in found:
        island = design.islands[island_name]
        new_island = "c" + island_name[1:]
        flops = [component for kind, _, component in island.members if kind == check.FLOP_TYPE]
        clock = design.leaf_net("clk_core", *island.centre)
        for component, pin, net in list(design.island_pins(island)):
            new_name = component.name.replace(f"spare_{island_name}_", f"spare_{new_island}_", 1)
            if component in flops and pin == "CLK":
                design.edit.disconnect(net, component.name, pin)
                design.edit.connect(clock, new_name, pin)
            else:
                design.edit.rename_connection(net, component.name, pin, new_name)
        for _, _, component in island.members:
            design.edit.edit_component(component.name,
                                       new_name=component.name.replace(f"_{island_name}_", f"_{new_island}_", 1))
        print(f"spoiled: island {island_name} became {new_island} with its flops on {clock} (clk_core)")
    nearest = min(design.islands.values(), key=lambda island: check.manhattan(register.x, register.y, *island.centre))
    shown = "c" + nearest.name[1:] if nearest.name in [island for _, island in found] else nearest.name
    unit = design.owners[name]
    return [("reach", f"MISS  {name}  unit {unit}  clk_seq  nearest of its domain"),
            ("reach", f"nearest of any domain {shown} (clk_core)"),
            ("reach", "FAIL  reach: ")]


def clocks_gate(design):
    island = design.islands[sorted(design.islands)[0]]
    flop = next(component for kind, number, component in island.members if kind == check.FLOP_TYPE and number == 0)
    net = design.layout.pin_net[(flop.name, "CLK")]
    domain, _ = design.tracer.trace(net)
    gated = None
    for leaf_net, (leaf_name, master, _, leaf_domain, gate) in design.leaves.items():
        if leaf_domain == domain and master.startswith(check.GATE_PREFIX):
            gated, gate_name = leaf_net, leaf_name
            break
    if gated is None:
        gate_name, gated = "spoil_icg", "spoil_gclk"
        tie = design.layout.pin_net.get((f"spare_{island.name}_tie0", "L"))
        space = free_space(design)
        width = round(design.library[GATE_MASTER].width * design.layout.dbu)
        left, bottom, orient = take_space(design, space, width, flop.x, flop.y)
        design.edit.add_component(gate_name, GATE_MASTER, left, bottom, orient)
        design.edit.add_net(gated, [(gate_name, "GCLK")])
        design.edit.connect(net, gate_name, "CLK")
        if tie is not None:
            design.edit.connect(tie, gate_name, "ENA")
    design.edit.disconnect(net, flop.name, "CLK")
    design.edit.connect(gated, flop.name, "CLK")
    print(f"spoiled: {flop.name} clocked through {gate_name}")
    return [("clocks", f"FAIL  {flop.name}: gated clock, through {gate_name}"),
            ("clocks", "FAIL  clocks: ")]


def clocks_domain(design):
    """An extra island, so that reach keeps every island it had."""
    space = free_space(design)
    base = design.islands[sorted(design.islands)[0]]
    x, y = (round(value) for value in base.centre)
    other = sorted({leaf[3] for leaf in design.leaves.values()} - {"clk_core"})
    if other:
        island = add_island(design, space, "c", "clk_core", x, y)
        flop = f"spare_{island}_sdff1"
        old = design.leaf_net("clk_core", x, y)
        new = design.leaf_net(other[0], x, y)
        design.edit.disconnect(old, flop, "CLK")
        design.edit.connect(new, flop, "CLK")
        print(f"spoiled: island {island} added, {flop} moved to {new} ({other[0]})")
        return [("clocks", f"FAIL  {flop}: on {other[0]}, island {island} expects clk_core"),
                ("clocks", f"FAIL  island {island}: flops disagree"),
                ("clocks", "FAIL  clocks: ")]
    # A level with one clock gets an s island on its clk_core tree.
    island = add_island(design, space, "s", "clk_core", x, y)
    print(f"spoiled: island {island} added on clk_core ({design.level} has no clk_seq tree)")
    return [("clocks", f"FAIL  spare_{island}_sdff0: on clk_core, island {island} expects clk_seq"),
            ("clocks", "FAIL  clocks: ")]


def counts_delete(design):
    _, found = weakest_register(design)
    island = design.islands[found[0][1]]
    spare = f"spare_{island.name}_xor0"
    for component, pin, net in list(design.island_pins(island)):
        if component.name == spare:
            design.edit.disconnect(net, spare, pin)
    design.edit.remove_component(spare)
    print(f"spoiled: {spare} deleted")
    spares = sum(len(item.members) for item in design.islands.values())
    count = len(design.islands)
    return [("counts", f"FAIL  {design.level}: {spares - 1} spares, not {check.ISLAND_CELLS} x {count} islands"),
            ("counts", "FAIL  counts: "),
            ("reach", f"FAIL  island {island.name} incomplete: xor none, expected 1"),
            ("reach", "FAIL  reach: ")]


def map_none(design):
    spares = {name for name in design.layout.components if name.startswith("spare_")}
    emptied = set()
    for name in spares:
        component = design.layout.components[name]
        for pin in design.library[component.master].pins:
            net = design.layout.pin_net.get((name, pin))
            if net is not None:
                design.edit.disconnect(net, name, pin)
                emptied.add(net)
        design.edit.remove_component(name)
    removed = 0
    for net in emptied:
        if all(inst in spares for inst, _ in design.layout.nets[net]):
            design.edit.remove_net(net)
            removed += 1
    print(f"spoiled: {len(spares)} spares and {removed} nets of their own deleted")
    return [("map", "FAIL  map: no spare cell in the layout"),
            ("reach", "FAIL  reach: no spare cell in the layout"),
            ("clocks", "FAIL  clocks: no spare flop in the layout"),
            ("counts", f"FAIL  {design.level}: no spare cell"),
            ("counts", "FAIL  counts: ")]


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(description="Synthetic spare islands and spoiled copies of a DEF.")
    parser.add_argument("mode", choices=MODES)
    parser.add_argument("level", choices=check.LEVELS)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("-o", "--out", required=True, help="spoiled DEF")
    parser.add_argument("--expect", help="file for the expected report lines (check, tab, text)")
    parser.add_argument("--lef", action="append")
    parser.add_argument("--units", default=os.path.join(ROOT, "flow", "spare_units.txt"))
    parser.add_argument("--reach", type=float, default=30.0)
    parser.add_argument("--cover", action="store_true", help="inject: islands near every control register")
    parser.add_argument("--at", action="append", help="inject: X,Y,LETTER in um")
    args = parser.parse_args(argv)
    args.lef = args.lef or check.default_lefs()

    try:
        design = Design(args)
    except check.InputError as error:
        print(f"spoil: {error}", file=sys.stderr)
        return 2
    if args.mode != "inject" and not design.islands:
        print(f"spoil: {args.def_path} has no spare island to spoil", file=sys.stderr)
        return 2
    spoils = {
        "inject": lambda: inject(design, args),
        "reach-move": lambda: reach_move(design),
        "reach-master": lambda: reach_master(design),
        "reach-domain": lambda: reach_domain(design),
        "clocks-gate": lambda: clocks_gate(design),
        "clocks-domain": lambda: clocks_domain(design),
        "counts-delete": lambda: counts_delete(design),
        "map-none": lambda: map_none(design),
    }
    try:
        expected = spoils[args.mode]()
    except NotApplicable as error:
        print(f"not applicable: {error}")
        return 3
    design.edit.write(args.out)
    if args.expect:
        with open(args.expect, "w") as handle:
            for name, text in expected:
                handle.write(f"{name}\t{text}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
