#!/usr/bin/env python3
# ============================================================================
# spare_check.py: checks of the spare-cell islands in a DEF
# ============================================================================
import argparse
import collections
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LEVELS = ("rxbf_group", "rxbf_top")

# ----------------------------------------------------------------------------
# Island contents
# ----------------------------------------------------------------------------
# type      master                   count
SPARE_TYPES = {
    "sdff": ("SDFHx1_ASAP7_75t_R",   2),
    "inv":  ("INVx1_ASAP7_75t_R",    2),
    "buf":  ("BUFx4_ASAP7_75t_R",    1),
    "nand": ("NAND2x1_ASAP7_75t_R",  2),
    "nor":  ("NOR2x1_ASAP7_75t_R",   2),
    "and":  ("AND2x2_ASAP7_75t_R",   1),
    "or":   ("OR2x2_ASAP7_75t_R",    1),
    "xor":  ("XOR2x1_ASAP7_75t_R",   1),
    "aoi":  ("AOI22x1_ASAP7_75t_R",  1),
    "oai":  ("OAI22x1_ASAP7_75t_R",  1),
    "hb":   ("HB1xp67_ASAP7_75t_R",  2),
    "tie":  ("TIELOx1_ASAP7_75t_R",  1),
}
ISLAND_CELLS = sum(count for _, count in SPARE_TYPES.values())
FLOP_TYPE = "sdff"
TIE_TYPE = "tie"

# island letter  clock domain
DOMAINS = {
    "c": "clk_core",
    "s": "clk_seq",
}

SPARE_NAME = re.compile(r"^spare_([a-z]\d\d)_([a-z]+)(\d+)$")
REGISTER_PREFIXES = ("DFF", "SDF")
PASS_PREFIXES = ("BUF", "INV", "CKINV", "HB")
GATE_PREFIX = "ICG"
NOT_PLACED_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile|rxbf_group)")
DEFAULT_LEF_NAMES = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]


class InputError(Exception):
    pass


class TraceError(Exception):
    pass


def default_lefs():
    flow_home = os.environ.get("FLOW_HOME") or "/opt/orfs/flow"
    return [os.path.join(flow_home, "platforms", "asap7", "lef", name) for name in DEFAULT_LEF_NAMES]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]


def read_lefs(paths):
    library = {}
    for path in paths:
        if not os.path.isfile(path):
            raise InputError(f"no LEF {path}")
        macro = pin = None
        with open(path, errors="replace") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "MACRO" and len(words) >= 2:
                    macro, pin = Macro(words[1]), None
                elif macro is None:
                    continue
                elif key == "SIZE" and len(words) >= 4 and words[2] == "BY" and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3].rstrip(";"))
                elif key == "PIN" and len(words) >= 2:
                    pin = words[1]
                    macro.pins[pin] = None
                elif key == "DIRECTION" and pin is not None and len(words) >= 2:
                    macro.pins[pin] = words[1].rstrip(";")
                elif key == "END" and len(words) >= 2:
                    if pin is not None and words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        if macro.width is None:
                            raise InputError(f"{path} gives no SIZE for {macro.name}")
                        library.setdefault(macro.name, macro)
                        macro = None
    if not library:
        raise InputError("the LEF files hold no MACRO")
    return library


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------
class Component:
    __slots__ = ("name", "master", "x", "y", "orient")

    def __init__(self, name, master, x, y, orient):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient


class Layout:
    def __init__(self, path):
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.pin_net = {}

    def um(self, value):
        return value / self.dbu


def tokens_to_component(tokens, path):
    if len(tokens) < 3 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed component {' '.join(tokens[:6])}")
    x = y = orient = None
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            try:
                if tokens[at + 1] != "(" or tokens[at + 4] != ")":
                    raise ValueError
                x, y, orient = int(tokens[at + 2]), int(tokens[at + 3]), tokens[at + 5]
            except (IndexError, ValueError):
                raise InputError(f"{path}: unparsed location of {tokens[1]}") from None
            break
    return Component(tokens[1], tokens[2], x, y, orient)


def tokens_to_pin(tokens, path):
    if len(tokens) < 2 or tokens[0] != "-":
        raise InputError(f"{path}: unparsed pin {' '.join(tokens[:6])}")
    name = tokens[1]
    direction = location = None
    if "DIRECTION" in tokens:
        direction = tokens[tokens.index("DIRECTION") + 1]
    for keyword in ("PLACED", "FIXED", "COVER"):
        if keyword in tokens:
            at = tokens.index(keyword)
            try:
                location = (int(tokens[at + 2]), int(tokens[at + 3]))
            except (IndexError, ValueError):
                raise InputError(f"{path}: unparsed location of pin {name}") from None
            break
    return name, direction, location


def add_connections(layout, net, tokens, start):
    """Adds the ( inst pin ) pairs from tokens[start:]; True while the list goes on."""
    connections = layout.nets[net]
    index = start
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            close = index + 3
            if close >= count or tokens[close] != ")":
                if ")" not in tokens[index + 1:]:
                    raise InputError(f"{layout.path}: unparsed connection in net {net}")
                close = tokens.index(")", index + 1)
            inst, pin = tokens[index + 1], tokens[index + 2]
            key = (inst, pin)
            if inst != "PIN" and key in layout.pin_net:
                raise InputError(f"{layout.path}: {inst} {pin} on nets {layout.pin_net[key]} and {net}")
            layout.pin_net[key] = net
            connections.append(key)
            index = close + 1
        elif token.startswith("+") or token == ";":
            return False
        else:
            raise InputError(f"{layout.path}: unparsed token {token} in net {net}")
    return True


def read_def(path):
    if not os.path.isfile(path):
        raise InputError(f"no DEF {path}")
    layout = Layout(path)
    declared = {}
    section = None
    entry = []
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            text = line.strip()
            if not text:
                continue

            # Nets, the bulk of the file
            if section == "NETS":
                if text.startswith("- "):
                    tokens = text.split()
                    net = tokens[1]
                    if net in layout.nets:
                        raise InputError(f"{path}: net {net} given twice")
                    layout.nets[net] = []
                    if not add_connections(layout, net, tokens, 2):
                        net = None
                elif text.startswith("END NETS"):
                    section = None
                elif net is not None:
                    if text.startswith("("):
                        if not add_connections(layout, net, text.split(), 0):
                            net = None
                    else:
                        net = None
                continue

            # Components and pins, entries up to their ';'
            if section in ("COMPONENTS", "PINS"):
                if text.startswith("END "):
                    if entry:
                        raise InputError(f"{path}: unterminated entry in {section}")
                    section = None
                    continue
                entry.extend(text.split())
                if entry[-1] != ";" and not entry[-1].endswith(";"):
                    continue
                if section == "COMPONENTS":
                    component = tokens_to_component(entry, path)
                    if component.name in layout.components:
                        raise InputError(f"{path}: component {component.name} given twice")
                    layout.components[component.name] = component
                else:
                    name, direction, location = tokens_to_pin(entry, path)
                    layout.pins[name] = (direction, location)
                entry = []
                continue

            if section is not None:
                if text.startswith("END " + section):
                    section = None
                continue

            # Header and section starts
            words = text.split()
            key = words[0]
            if key in ("COMPONENTS", "PINS", "NETS") and len(words) >= 2:
                section = key
                declared[key] = int(words[1])
            elif key in ("SPECIALNETS", "VIAS", "BLOCKAGES", "GROUPS", "REGIONS",
                         "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES"):
                section = key
            elif key == "DESIGN" and len(words) >= 2:
                layout.design = words[1]
            elif key == "UNITS" and len(words) >= 4 and words[1] == "DISTANCE":
                layout.dbu = int(words[3])
            elif key == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                if len(numbers) >= 4:
                    layout.die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))

    # Completeness
    if layout.dbu is None:
        raise InputError(f"{path} gives no UNITS DISTANCE MICRONS")
    found = {"COMPONENTS": len(layout.components), "PINS": len(layout.pins), "NETS": len(layout.nets)}
    for key, count in found.items():
        if key not in declared:
            raise InputError(f"{path} has no {key} section")
        if declared[key] != count:
            raise InputError(f"{path} declares {declared[key]} {key} and holds {count}")
    for inst, pin in layout.pin_net:
        if inst == "PIN":
            if pin not in layout.pins:
                raise InputError(f"{path}: net {layout.pin_net[(inst, pin)]} names an unknown pin {pin}")
        elif inst not in layout.components:
            raise InputError(f"{path}: net {layout.pin_net[(inst, pin)]} names an unknown instance {inst}")
    return layout


def load(level, def_path, lef_paths):
    library = read_lefs(lef_paths)
    layout = read_def(def_path)
    if layout.design != level:
        raise InputError(f"{def_path} holds design {layout.design}, not {level}")
    return layout, library


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------
def outline(component, library):
    macro = library.get(component.master)
    if macro is None:
        raise InputError(f"no LEF gives the cell {component.master} of {component.name}")
    if component.x is None:
        raise InputError(f"{component.name} is not placed")
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, width, height


def plural(count, noun):
    return f"{count} {noun}" + ("" if count == 1 else "s")


def manhattan(ax, ay, bx, by):
    return abs(ax - bx) + abs(ay - by)


class Grid:
    """Bucketed points for nearest (Manhattan) searches."""

    def __init__(self, pitch):
        self.pitch = pitch
        self.buckets = collections.defaultdict(list)
        self.span = None

    def add(self, x, y, item):
        column, row = int(x // self.pitch), int(y // self.pitch)
        self.buckets[(column, row)].append((x, y, item))
        if self.span is None:
            self.span = [column, row, column, row]
        else:
            self.span = [min(self.span[0], column), min(self.span[1], row),
                         max(self.span[2], column), max(self.span[3], row)]

    def nearest(self, x, y):
        if self.span is None:
            return None, None
        column, row = int(x // self.pitch), int(y // self.pitch)
        reach = max(abs(column - self.span[0]), abs(column - self.span[2]),
                    abs(row - self.span[1]), abs(row - self.span[3]))
        best, best_item = None, None
        for ring in range(reach + 1):
            for cell_column in range(column - ring, column + ring + 1):
                edge = ring if cell_column in (column - ring, column + ring) else None
                rows = range(row - ring, row + ring + 1) if edge is not None else (row - ring, row + ring)
                for cell_row in rows:
                    for px, py, item in self.buckets.get((cell_column, cell_row), ()):
                        distance = abs(px - x) + abs(py - y)
                        if best is None or distance < best:
                            best, best_item = distance, item
            # Points in the next ring lie at least ring pitches away.
            if best is not None and best <= ring * self.pitch:
                break
        return best, best_item


# ----------------------------------------------------------------------------
# Clock tracing
# ----------------------------------------------------------------------------
class ClockTracer:
    def __init__(self, layout, library):
        self.layout = layout
        self.library = library
        self.cache = {}

    def driver(self, net):
        drivers, unknown = [], []
        for inst, pin in self.layout.nets[net]:
            if inst == "PIN":
                if self.layout.pins[pin][0] == "INPUT":
                    drivers.append((inst, pin))
                continue
            master = self.layout.components[inst].master
            macro = self.library.get(master)
            if macro is None:
                unknown.append(f"{inst} ({master})")
                continue
            if pin not in macro.pins:
                raise InputError(f"{master} has no pin {pin} ({inst} on net {net})")
            if macro.pins[pin] == "OUTPUT":
                drivers.append((inst, pin))
        if len(drivers) > 1:
            raise TraceError(f"net {net} has {len(drivers)} drivers")
        if not drivers:
            if unknown:
                raise TraceError(f"net {net} has no driver with a LEF, only {', '.join(unknown[:3])}")
            raise TraceError(f"net {net} has no driver")
        return drivers[0]

    def trace(self, net):
        """(domain, gate instance or None) of a clock net, from its cache if known."""
        walk = []
        seen = set()
        current = net
        result = None
        try:
            while True:
                if current in self.cache:
                    result = self.cache[current]
                    break
                if current in seen:
                    raise TraceError(f"clock loop through net {current}")
                seen.add(current)
                inst, pin = self.driver(current)
                if inst == "PIN":
                    walk.append((current, None))
                    result = (pin, None)
                    break
                master = self.layout.components[inst].master
                if master.startswith(PASS_PREFIXES):
                    gate, upstream_pin = None, "A"
                elif master.startswith(GATE_PREFIX):
                    gate, upstream_pin = inst, "CLK"
                else:
                    raise TraceError(f"net {current} is driven by {inst} ({master}), neither buffer nor clock gate")
                walk.append((current, gate))
                upstream = self.layout.pin_net.get((inst, upstream_pin))
                if upstream is None:
                    raise TraceError(f"{inst} ({master}) has no net on {upstream_pin}")
                current = upstream
        except TraceError as error:
            for step, _ in walk:
                self.cache[step] = error
            self.cache[current] = error
            raise
        if isinstance(result, TraceError):
            for step, _ in walk:
                self.cache[step] = result
            raise result
        domain, gate = result
        for step, step_gate in reversed(walk):
            gate = gate or step_gate
            self.cache[step] = (domain, gate)
        return self.cache[net] if net in self.cache else (domain, gate)

    def register_clock(self, name):
        net = self.layout.pin_net.get((name, "CLK"))
        if net is None:
            raise TraceError(f"{name} has no net on CLK")
        return self.trace(net)


# ----------------------------------------------------------------------------
# Design data
# ----------------------------------------------------------------------------
def read_units(path, level):
    if not os.path.isfile(path):
        raise InputError(f"no control unit file {path}")
    units = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if len(words) != 4:
                raise InputError(f"{path}:{number}: expected level, unit, include and exclude")
            if words[0] not in LEVELS:
                raise InputError(f"{path}:{number}: unknown level {words[0]}")
            if words[0] != level:
                continue
            try:
                include = re.compile(words[2])
                exclude = None if words[3] == "-" else re.compile(words[3])
            except re.error as error:
                raise InputError(f"{path}:{number}: {error}") from None
            units.append((words[1], include, exclude))
    if not units:
        raise InputError(f"{path} lists no control unit for {level}")
    return units


def is_register(component):
    return component.master.startswith(REGISTER_PREFIXES)


def control_registers(layout, units):
    """{register: unit} for every control register, failing on a unit without one."""
    owners = {}
    for component in layout.components.values():
        if not is_register(component) or component.name.startswith("spare_"):
            continue
        matches = [unit for unit, include, exclude in units
                   if include.search(component.name) and not (exclude and exclude.search(component.name))]
        if len(matches) > 1:
            raise InputError(f"{component.name} belongs to units {' and '.join(matches)}")
        if matches:
            owners[component.name] = matches[0]
    empty = [unit for unit, _, _ in units if unit not in owners.values()]
    if empty:
        raise InputError(f"no control register in unit {', '.join(empty)}")
    return owners


class Island:
    def __init__(self, name):
        self.name = name
        self.members = []
        self.problems = []
        self.centre = None
        self.flop_domains = {}

    @property
    def expected_domain(self):
        return DOMAINS.get(self.name[0])

    def domain(self):
        """Domain of both flops when they agree and trace, else None."""
        domains = set(self.flop_domains.values())
        if len(self.flop_domains) != SPARE_TYPES[FLOP_TYPE][1] or len(domains) != 1:
            return None
        domain = domains.pop()
        return None if isinstance(domain, TraceError) else domain

    def complete(self):
        return not self.problems


def spare_islands(layout, library):
    """Islands by name, with their problems, and the spare names that do not parse."""
    islands = {}
    bad_names = []
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(component.name)
        if not match:
            bad_names.append(component.name)
            continue
        island = islands.setdefault(match.group(1), Island(match.group(1)))
        island.members.append((match.group(2), int(match.group(3)), component))

    for island in islands.values():
        found = collections.defaultdict(list)
        for kind, number, component in island.members:
            found[kind].append(number)
            if kind in SPARE_TYPES and component.master != SPARE_TYPES[kind][0]:
                island.problems.append(f"{component.name} is {component.master}, not {SPARE_TYPES[kind][0]}")
        for kind, (master, count) in SPARE_TYPES.items():
            numbers = sorted(found.get(kind, []))
            if numbers != list(range(count)):
                shown = ",".join(str(number) for number in numbers) or "none"
                names = f"{kind}0" if count == 1 else f"{kind}0..{kind}{count - 1}"
                island.problems.append(f"{kind} {shown}, expected {count} ({names})")
        for kind in sorted(set(found) - set(SPARE_TYPES)):
            island.problems.append(f"unknown type {kind} x{len(found[kind])}")
        if island.expected_domain is None:
            island.problems.append(f"unknown island letter {island.name[0]}")

        # Centre of the cell outlines
        left = bottom = right = top = None
        for _, _, component in island.members:
            x, y, width, height = outline(component, library)
            x1, y1 = x + width * layout.dbu, y + height * layout.dbu
            left = x if left is None else min(left, x)
            bottom = y if bottom is None else min(bottom, y)
            right = x1 if right is None else max(right, x1)
            top = y1 if top is None else max(top, y1)
        island.centre = ((left + right) / 2, (bottom + top) / 2)
    return islands, sorted(bad_names)


def trace_island_flops(islands, tracer):
    for island in islands.values():
        for kind, _, component in island.members:
            if kind != FLOP_TYPE:
                continue
            try:
                island.flop_domains[component.name] = tracer.register_clock(component.name)[0]
            except TraceError as error:
                island.flop_domains[component.name] = error


def island_table(islands, layout):
    print(f"{'island':<8}{'cells':>6}  {'centre x':>9}  {'centre y':>9}  {'flops':<10}state")
    for name in sorted(islands):
        island = islands[name]
        domain = island.domain() or "mixed"
        state = "complete" if island.complete() else "INCOMPLETE"
        print(f"{name:<8}{len(island.members):>6}  {layout.um(island.centre[0]):9.3f}  "
              f"{layout.um(island.centre[1]):9.3f}  {domain:<10}{state}")


def report_island_problems(islands, bad_names):
    failures = 0
    for name in bad_names:
        print(f"FAIL  spare name {name} is not spare_<island>_<type><n>")
        failures += 1
    for name in sorted(islands):
        for problem in islands[name].problems:
            print(f"FAIL  island {name} incomplete: {problem}")
            failures += 1
    return failures


# ----------------------------------------------------------------------------
# reach
# ----------------------------------------------------------------------------
def check_reach(args):
    layout, library = load(args.level, args.def_path, args.lef)
    units = read_units(args.units, args.level)
    owners = control_registers(layout, units)
    tracer = ClockTracer(layout, library)
    islands, bad_names = spare_islands(layout, library)
    limit = args.reach * layout.dbu
    print(f"reach: {args.level} {args.def_path}")
    print(f"limit {args.reach:.1f} um, register origin to island centre (Manhattan), "
          f"islands complete and clocked from the register's domain")
    print()
    if not islands:
        print("FAIL  reach: no spare cell in the layout")
        return 1
    trace_island_flops(islands, tracer)

    # Islands
    print("Islands")
    island_table(islands, layout)
    print()
    failures = report_island_problems(islands, bad_names)
    for island in islands.values():
        for flop, domain in island.flop_domains.items():
            if isinstance(domain, TraceError):
                print(f"FAIL  {flop}: clock not traced: {domain}")
                failures += 1
    usable = collections.defaultdict(list)
    for island in islands.values():
        if island.complete() and island.domain():
            usable[island.domain()].append(island)

    # Registers
    print()
    print("Control registers")
    width = max(len(name) for name in owners) + 2
    unit_width = max(len(unit) for unit, _, _ in units) + 2
    print(f"{'register':<{width}}{'unit':<{unit_width}}{'domain':<10}{'clock':<9}{'um':>8}  island")
    summary = {unit: [0, 0.0, 0] for unit, _, _ in units}
    misses = []
    for name in sorted(owners, key=lambda item: (owners[item], item)):
        unit = owners[name]
        component = layout.components[name]
        if component.x is None:
            raise InputError(f"control register {name} is not placed")
        try:
            domain, gate = tracer.register_clock(name)
        except TraceError as error:
            print(f"FAIL  {name}: clock not traced: {error}")
            failures += 1
            continue
        best = best_island = None
        for island in usable.get(domain, []):
            distance = manhattan(component.x, component.y, *island.centre)
            if best is None or distance < best:
                best, best_island = distance, island
        shown = f"{layout.um(best):8.1f}  {best_island.name}" if best is not None else f"{'-':>8}  -"
        print(f"{name:<{width}}{unit:<{unit_width}}{domain:<10}{'gated' if gate else 'ungated':<9}{shown}")
        summary[unit][0] += 1
        if best is not None:
            summary[unit][1] = max(summary[unit][1], layout.um(best))
        if best is None or best > limit:
            summary[unit][2] += 1
            misses.append((name, unit, domain, best, best_island))

    # Units
    print()
    print("Units")
    print(f"{'unit':<{unit_width}}{'registers':>10}{'worst um':>10}{'misses':>8}")
    for unit, (count, worst, missed) in summary.items():
        print(f"{unit:<{unit_width}}{count:>10}{worst:>10.1f}{missed:>8}")

    # Misses
    if misses:
        print()
        print(f"Misses (no island of the register's domain within {args.reach:.1f} um)")
    for name, unit, domain, best, best_island in misses:
        any_best = any_island = None
        component = layout.components[name]
        for island in islands.values():
            distance = manhattan(component.x, component.y, *island.centre)
            if any_best is None or distance < any_best:
                any_best, any_island = distance, island
        own = f"{best_island.name} at {layout.um(best):.1f} um" if best is not None else "none"
        other = any_island.domain() or "mixed"
        print(f"MISS  {name}  unit {unit}  {domain}  nearest of its domain {own}, "
              f"nearest of any domain {any_island.name} ({other}) at {layout.um(any_best):.1f} um")
    print()
    total = sum(entry[0] for entry in summary.values())
    if misses:
        print(f"FAIL  reach: {len(misses)} of {total} control registers have no island "
              f"of their domain within {args.reach:.1f} um")
        failures += 1
    if failures:
        print(f"FAIL  reach: {plural(failures, 'failure')}")
        return 1
    print(f"PASS  reach: {total} control registers within {args.reach:.1f} um of a complete island "
          f"of their domain, {len(islands)} islands")
    return 0


# ----------------------------------------------------------------------------
# clocks
# ----------------------------------------------------------------------------
def leaf_drivers(layout, tracer):
    """Driver location, domain and gate for the driver of every register CLK net."""
    leaves = {}
    for component in layout.components.values():
        if not is_register(component):
            continue
        net = layout.pin_net.get((component.name, "CLK"))
        if net is None or net in leaves:
            continue
        try:
            inst, pin = tracer.driver(net)
            domain, gate = tracer.trace(net)
        except TraceError:
            continue
        if inst == "PIN":
            location = layout.pins[pin][1]
            name, master = f"PIN {pin}", "-"
        else:
            driver = layout.components[inst]
            location = (driver.x, driver.y) if driver.x is not None else None
            name, master = inst, driver.master
        leaves[net] = (name, master, location, domain, gate)
    return leaves


def check_clocks(args):
    layout, library = load(args.level, args.def_path, args.lef)
    tracer = ClockTracer(layout, library)
    islands, bad_names = spare_islands(layout, library)
    print(f"clocks: {args.level} {args.def_path}")
    print("distances origin to origin (Manhattan), leaf driver = driver of a net on a register CLK")
    print()
    flops = sorted((component for island in islands.values() for kind, _, component in island.members
                    if kind == FLOP_TYPE), key=lambda item: item.name)
    if not flops:
        print("FAIL  clocks: no spare flop in the layout")
        return 1

    # Leaf drivers
    leaves = leaf_drivers(layout, tracer)
    grids = collections.defaultdict(lambda: Grid(20 * layout.dbu))
    for name, master, location, domain, gate in leaves.values():
        if gate is None and location is not None:
            grids[domain].add(location[0], location[1], name)

    # Spare flops
    failures = 0
    rows = []
    problems = []
    by_island = collections.defaultdict(dict)
    for flop in flops:
        island = SPARE_NAME.match(flop.name).group(1)
        expected = DOMAINS.get(island[0], "?")
        net = layout.pin_net.get((flop.name, "CLK"))
        if net is None:
            problems.append(f"{flop.name}: CLK has no net")
            rows.append((flop.name, island, "-", "-", "-", "-", expected, None, None, None, ""))
            continue
        try:
            inst, _ = tracer.driver(net)
            domain, gate = tracer.trace(net)
        except TraceError as error:
            problems.append(f"{flop.name}: clock not traced: {error}")
            rows.append((flop.name, island, "-", "-", "-", "-", expected, None, None, None, ""))
            by_island[island][flop.name] = None
            continue
        name, master, location, _, _ = leaves[net]
        by_island[island][flop.name] = domain
        to_driver = manhattan(flop.x, flop.y, *location) if location else None
        nearest, nearest_name = grids[domain].nearest(flop.x, flop.y) if domain in grids else (None, None)
        note = ""
        if nearest_name is not None and nearest_name != name and (to_driver is None or nearest < to_driver):
            note = "not the nearest"
        if gate:
            problems.append(f"{flop.name}: gated clock, through {gate} ({layout.components[gate].master})")
        if domain != expected:
            problems.append(f"{flop.name}: on {domain}, island {island} expects {expected}")
        rows.append((flop.name, island, name, master, "gated" if gate else "ungated", domain, expected,
                     to_driver, nearest, nearest_name, note))

    width = max(len(row[0]) for row in rows) + 2
    driver_width = max(len("leaf driver"), *(len(row[2]) for row in rows)) + 2
    master_width = max(len("master"), *(len(row[3]) for row in rows)) + 2
    nearest_width = max(len("nearest ungated leaf"), *(len(row[9] or "-") for row in rows)) + 2
    print("Spare flops")
    print(f"{'flop':<{width}}{'island':<8}{'leaf driver':<{driver_width}}{'master':<{master_width}}"
          f"{'clock':<9}{'domain':<10}{'expected':<10}{'driver um':>10}  "
          f"{'nearest ungated leaf':<{nearest_width}}{'um':>7}  note")
    for flop, island, name, master, gated, domain, expected, to_driver, nearest, nearest_name, note in rows:
        to_driver = f"{layout.um(to_driver):10.1f}" if to_driver is not None else f"{'-':>10}"
        nearest = f"{layout.um(nearest):7.1f}" if nearest is not None else f"{'-':>7}"
        print(f"{flop:<{width}}{island:<8}{name:<{driver_width}}{master:<{master_width}}{gated:<9}"
              f"{domain:<10}{expected:<10}{to_driver}  {nearest_name or '-':<{nearest_width}}{nearest}  {note}".rstrip())

    # Islands whose flops disagree
    for island in sorted(by_island):
        domains = set(by_island[island].values())
        if len(by_island[island]) != SPARE_TYPES[FLOP_TYPE][1]:
            problems.append(f"island {island}: {len(by_island[island])} flops")
        elif len(domains) > 1:
            shown = ", ".join(f"{flop} {domain}" for flop, domain in sorted(by_island[island].items()))
            problems.append(f"island {island}: flops disagree ({shown})")

    # Domain trees
    spare_count = collections.Counter()
    register_count = collections.Counter()
    for component in layout.components.values():
        if not is_register(component):
            continue
        try:
            domain, gate = tracer.register_clock(component.name)
            tree = domain + (" gated" if gate else "")
        except TraceError as error:
            tree = "untraced"
            if not component.name.startswith("spare_"):
                problems.append(f"{component.name}: clock not traced: {error}")
        register_count[tree] += 1
        if component.name.startswith("spare_"):
            spare_count[tree] += 1
    print()
    print("Domain trees")
    print(f"{'tree':<18}{'spare flops':>12}{'registers':>11}")
    for tree in sorted(register_count):
        print(f"{tree:<18}{spare_count[tree]:>12}{register_count[tree]:>11}")

    print()
    for name in bad_names:
        problems.append(f"spare name {name} is not spare_<island>_<type><n>")
    for problem in problems:
        print(f"FAIL  {problem}")
        failures += 1
    if failures:
        print(f"FAIL  clocks: {plural(failures, 'failure')} on {len(flops)} spare flops")
        return 1
    print(f"PASS  clocks: {len(flops)} spare flops on ungated leaves of their island's domain")
    return 0


# ----------------------------------------------------------------------------
# counts
# ----------------------------------------------------------------------------
def level_counts(layout):
    placed = spares = 0
    islands = set()
    for component in layout.components.values():
        if NOT_PLACED_CELLS.match(component.master):
            continue
        placed += 1
        if component.name.startswith("spare_"):
            spares += 1
            match = SPARE_NAME.match(component.name)
            islands.add(match.group(1) if match else "?")
    return {"placed cells": placed, "spares": spares, "function cells": placed - spares, "islands": len(islands)}


def check_counts(args):
    layout = read_def(args.def_path)
    if layout.design != args.level:
        raise InputError(f"{args.def_path} holds design {layout.design}, not {args.level}")
    figures = {args.level: level_counts(layout)}
    print(f"counts: {args.level} {args.def_path}")
    block = None
    if args.group_def:
        if args.level != "rxbf_top":
            raise InputError("--group-def goes with the top level")
        group = read_def(args.group_def)
        if group.design != "rxbf_group":
            raise InputError(f"{args.group_def} holds design {group.design}, not rxbf_group")
        copies = sum(1 for component in layout.components.values() if component.master == "rxbf_group")
        if copies == 0:
            raise InputError(f"{args.def_path} places no rxbf_group")
        figures["rxbf_group"] = level_counts(group)
        block = f"block ({copies} x group + top)"
        figures[block] = {key: copies * figures["rxbf_group"][key] + figures[args.level][key]
                          for key in figures[args.level]}
    print("placed cells exclude taps, fillers, decaps and macros")
    print()

    # Figures
    names = list(figures)
    widths = [max(len(name), 10) + 2 for name in names]
    print(f"{'':<16}" + "".join(f"{name:>{width}}" for name, width in zip(names, widths)))
    for key in ("placed cells", "spares", "function cells", "islands"):
        print(f"{key:<16}" + "".join(f"{figures[name][key]:>{width}}" for name, width in zip(names, widths)))
    print()
    if args.estimate:
        name = block or args.level
        cells = figures[name]["function cells"]
        print(f"estimate {args.estimate} function cells, {name}: {cells}, "
              f"deviation {100.0 * (cells - args.estimate) / args.estimate:+.1f}%")
        print()

    # Spares per level
    failures = 0
    for name in names:
        if name == block:
            continue
        spares, islands = figures[name]["spares"], figures[name]["islands"]
        if spares == 0:
            print(f"FAIL  {name}: no spare cell")
            failures += 1
        elif spares != ISLAND_CELLS * islands:
            print(f"FAIL  {name}: {spares} spares, not {ISLAND_CELLS} x {islands} islands = {ISLAND_CELLS * islands}")
            failures += 1
        else:
            print(f"ok    {name}: {spares} spares = {ISLAND_CELLS} x {islands} islands")
    if failures:
        print(f"FAIL  counts: {plural(failures, 'failure')}")
        return 1
    print("PASS  counts")
    return 0


# ----------------------------------------------------------------------------
# map
# ----------------------------------------------------------------------------
def write_map(args):
    layout, library = load(args.level, args.def_path, args.lef)
    units = read_units(args.units, args.level)
    owners = control_registers(layout, units)
    tracer = ClockTracer(layout, library)
    print(f"map: {args.level} {args.def_path}")
    spares = sorted((component for component in layout.components.values()
                     if component.name.startswith("spare_")), key=lambda item: item.name)
    if not spares:
        print("FAIL  map: no spare cell in the layout")
        return 1

    grid = Grid(20 * layout.dbu)
    for name, unit in owners.items():
        component = layout.components[name]
        if component.x is None:
            raise InputError(f"control register {name} is not placed")
        grid.add(component.x, component.y, unit)

    failures = 0
    lines = ["instance\tmaster\tisland\tx_um\ty_um\tdomain\tunit\tunit_um"]
    for spare in spares:
        if spare.x is None:
            raise InputError(f"{spare.name} is not placed")
        match = SPARE_NAME.match(spare.name)
        island = match.group(1) if match else "?"
        domain = "-"
        if spare.master.startswith(REGISTER_PREFIXES):
            try:
                domain = tracer.register_clock(spare.name)[0]
            except TraceError as error:
                print(f"FAIL  {spare.name}: clock not traced: {error}")
                domain = "untraced"
                failures += 1
        distance, unit = grid.nearest(spare.x, spare.y)
        lines.append(f"{spare.name}\t{spare.master}\t{island}\t{layout.um(spare.x):.3f}\t"
                     f"{layout.um(spare.y):.3f}\t{domain}\t{unit}\t{layout.um(distance):.1f}")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    units_seen = collections.Counter(line.split("\t")[6] for line in lines[1:])
    print(f"{len(spares)} spares written to {args.out}")
    for unit, count in sorted(units_seen.items()):
        print(f"  {unit:<28}{count:>6} spares nearest")
    if failures:
        print(f"FAIL  map: {plural(failures, 'failure')}")
        return 1
    print("PASS  map")
    return 0


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------
def main(argv):
    parser = argparse.ArgumentParser(description="Checks of the spare-cell islands of a level's DEF.")
    commands = parser.add_subparsers(dest="command", required=True)

    def common(name, text):
        command = commands.add_parser(name, help=text)
        command.add_argument("level", choices=LEVELS)
        command.add_argument("def_path", metavar="DEF")
        command.add_argument("--lef", action="append", help="cell LEF (repeat), default the kit's R, L and SL LEFs")
        command.add_argument("--units", default=os.path.join(ROOT, "flow", "spare_units.txt"))
        return command

    reach = common("reach", "every control register near a complete island of its domain")
    reach.add_argument("--reach", type=float, default=30.0, help="largest distance in um")
    common("clocks", "spare flops on ungated leaves of their island's domain")
    counts = common("counts", "placed, spare and function cells")
    counts.add_argument("--group-def", help="partition DEF, for the whole block")
    counts.add_argument("--estimate", type=int, help="function cells expected for the block")
    spare_map = common("map", "tab-separated spare map")
    spare_map.add_argument("--out", required=True)
    args = parser.parse_args(argv)
    args.lef = args.lef or default_lefs()

    run = {"reach": check_reach, "clocks": check_clocks, "counts": check_counts, "map": write_map}
    try:
        return run[args.command](args)
    except InputError as error:
        print(f"ERROR {args.command}: {error}")
        print(f"spare_check {args.command}: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
