# ============================================================================
# chains.py: structural trace of the scan chains
# ============================================================================

from collections import defaultdict

MAX_CHAIN = 800


def is_scan_flop(cell):
    return cell.startswith("SDF")


def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "CKBUF"))


def is_inverter(cell):
    return cell.startswith(("INV", "CKINV"))


def is_clock_gate(cell):
    return cell.startswith("ICG")


class TraceError(Exception):
    pass


class Connectivity:
    """Drivers and loads of every net of one module."""

    def __init__(self, module, pins_of_cell):
        self.module = module
        self.parent = {}
        for lhs, rhs in module.assigns:
            self._union(lhs, rhs)
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        self.pin_net = {}
        self.ports = {}
        for bit, direction in module.all_port_bits():
            net = self.net(bit)
            self.ports[bit] = net
            if direction == "input":
                self.drivers[net].append(("port", bit))
            else:
                self.loads[net].append(("port", bit))
        self.by_name = {}
        for inst in module.instances:
            self.by_name[inst.name] = inst
            if not any(inst.pins.values()):
                continue
            pins = pins_of_cell.get(inst.cell)
            if pins is None:
                raise TraceError(f"{module.name}: no pin list for cell {inst.cell} ({inst.name})")
            for pin, bits in inst.pins.items():
                if pin not in pins:
                    raise TraceError(f"{module.name}: {inst.cell} has no pin {pin} ({inst.name})")
                direction, msb, lsb = pins[pin]
                if msb is None:
                    names = [pin]
                else:
                    step = -1 if msb >= lsb else 1
                    names = [f"{pin}[{i}]" for i in range(msb, lsb + step, step)]
                if bits and len(bits) != len(names):
                    raise TraceError(f"{module.name}: {inst.name}.{pin} has {len(bits)} bits, the cell {len(names)}")
                for name, bit in zip(names, bits):
                    net = self.net(bit)
                    self.pin_net[(inst.name, name)] = net
                    if direction == "output":
                        self.drivers[net].append((inst, name))
                    else:
                        self.loads[net].append((inst, name))

    def _find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def _union(self, a, b):
        ra, rb = self._find(a), self._find(b)
        if ra != rb:
            self.parent[ra] = rb

    def net(self, bit):
        return self._find(bit)

    def source(self, net, what):
        """The port or buffer chain that drives a net, followed back to a
        port: (port bit, inversions, cells passed)."""
        inversions = 0
        passed = []
        seen = set()
        while True:
            if net in seen:
                raise TraceError(f"{what}: loop at net {net}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                raise TraceError(f"{what}: net {net} has {len(drivers)} drivers")
            inst, pin = drivers[0]
            if inst == "port":
                return pin, inversions, passed
            if is_buffer(inst.cell):
                through = "A"
            elif is_inverter(inst.cell):
                through = "A"
                inversions += 1
            elif is_clock_gate(inst.cell):
                through = "CLK"
            else:
                raise TraceError(f"{what}: net {net} is driven by {inst.cell} {inst.name}, which is not followed")
            passed.append(inst.name)
            net = self.pin_net.get((inst.name, through))
            if net is None:
                raise TraceError(f"{what}: {inst.name}.{through} is not connected")

    def sinks(self, net, scan_modules):
        """Scan sinks reached from a net through buffers and inverters:
        list of (kind, target, inversions). kind is 'flop' (target the
        instance), 'module' (target (instance, scan_in bit)) or 'port'
        (target the output port bit)."""
        found = []
        stack = [(net, 0)]
        seen = set()
        while stack:
            net, inversions = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads.get(net, []):
                if inst == "port":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, inversions))
                    continue
                if is_scan_flop(inst.cell) and pin == "SI":
                    found.append(("flop", inst, inversions))
                elif inst.cell in scan_modules and pin.startswith("scan_in["):
                    found.append(("module", (inst, pin), inversions))
                elif (is_buffer(inst.cell) or is_inverter(inst.cell)) and pin == "A":
                    out = self.pin_net.get((inst.name, "Y"))
                    if out is not None:
                        stack.append((out, inversions + (1 if is_inverter(inst.cell) else 0)))
        return found


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1])


class Chain:
    def __init__(self, number):
        self.number = number
        self.flops = []  # hierarchical names, in shift order from scan_in
        self.clocks = []  # (clock port at this level, clock inversions) per flop
        self.inversions = 0
        self.exit = None  # scan_out bit reached
        self.entries = []  # (partition instance, its chain) passed, in order

    @property
    def length(self):
        return len(self.flops)


def describe_sink(kind, target):
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"flop {target.name}"
    return f"{target[0].name}.{target[1]}"


def flop_output(inst, pins_of_cell):
    outputs = [pin for pin, (direction, _, _) in pins_of_cell[inst.cell].items() if direction == "output"]
    if len(outputs) != 1:
        raise TraceError(f"scan flop {inst.name} ({inst.cell}) has outputs {outputs}")
    return outputs[0], outputs[0].endswith("N")


def trace_module(conn, pins_of_cell, sub_chains, problems):
    """Traces every chain of one module from its scan_in port bits.
    Each step passes only buffers and inverters and must reach exactly one
    scan flop SI, partition scan_in pin or scan_out port bit.
    sub_chains: module name -> {k: Chain} of the partitions instantiated here.
    Returns {chain number: Chain}; faults go into problems."""
    module = conn.module
    chains = {}
    visited = {}
    scan_modules = set(sub_chains)
    for bit, direction in module.all_port_bits():
        if direction != "input" or not bit.startswith("scan_in["):
            continue
        number = bit_index(bit)
        chain = Chain(number)
        chains[number] = chain
        net = conn.ports[bit]
        where = bit
        while True:
            found = conn.sinks(net, scan_modules)
            if len(found) == 0:
                problems.append(f"chain {number}: cut after {where}: no scan flop, partition or scan_out is reached")
                break
            if len(found) > 1:
                names = ", ".join(describe_sink(kind, target) for kind, target, _ in found)
                problems.append(f"chain {number}: branches after {where} to {names}")
                break
            kind, target, inversions = found[0]
            chain.inversions += inversions
            if kind == "port":
                chain.exit = target
                break
            if kind == "flop":
                inst = target
                if inst.name in visited:
                    problems.append(f"chain {number}: {inst.name} is already on chain {visited[inst.name]} (loop or merge)")
                    break
                visited[inst.name] = number
                chain.flops.append(inst.name)
                try:
                    port, clock_inversions, _ = conn.source(conn.pin_net[(inst.name, "CLK")], f"clock of {inst.name}")
                except (TraceError, KeyError) as error:
                    problems.append(f"chain {number}: {error}")
                    port, clock_inversions = "?", 0
                chain.clocks.append((port, clock_inversions % 2))
                out_pin, inverting = flop_output(inst, pins_of_cell)
                chain.inversions += 1 if inverting else 0
                net = conn.pin_net.get((inst.name, out_pin))
                where = inst.name
                if net is None:
                    problems.append(f"chain {number}: output {out_pin} of {inst.name} is not connected")
                    break
                continue
            inst, pin = target
            sub = sub_chains[inst.cell].get(bit_index(pin))
            if sub is None or sub.exit != f"scan_out[{bit_index(pin)}]":
                problems.append(f"chain {number}: enters {inst.name}.{pin}, whose chain is not complete")
                break
            key = f"{inst.name}.{pin}"
            if key in visited:
                problems.append(f"chain {number}: {key} is already on chain {visited[key]} (loop or merge)")
                break
            visited[key] = number
            try:
                port, clock_inversions, _ = conn.source(conn.pin_net[(inst.name, "clk_core")], f"clock of {inst.name}")
            except (TraceError, KeyError) as error:
                problems.append(f"chain {number}: {error}")
                port, clock_inversions = "?", 0
            for name, (sub_port, sub_inv) in zip(sub.flops, sub.clocks):
                chain.flops.append(f"{inst.name}/{name}")
                if sub_port != "clk_core":
                    problems.append(f"chain {number}: {inst.name}/{name} is clocked from the partition's {sub_port}")
                chain.clocks.append((port, (clock_inversions + sub_inv) % 2))
            chain.inversions += sub.inversions
            chain.entries.append((inst.name, bit_index(pin)))
            out_net = conn.pin_net.get((inst.name, f"scan_out[{bit_index(pin)}]"))
            where = f"{inst.name}.scan_out[{bit_index(pin)}]"
            if out_net is None:
                problems.append(f"chain {number}: {where} is not connected")
                break
            net = out_net
    # Every scan flop on a chain, SE on scan_en
    off_chain = []
    for inst in module.instances:
        if not is_scan_flop(inst.cell):
            continue
        if inst.name not in visited:
            off_chain.append(inst.name)
        se_net = conn.pin_net.get((inst.name, "SE"))
        try:
            if se_net is None:
                raise TraceError(f"SE of {inst.name} is not connected")
            port, inversions, _ = conn.source(se_net, f"SE of {inst.name}")
            if port != "scan_en" or inversions % 2:
                problems.append(f"SE of {inst.name} comes from {port} with {inversions} inversions")
        except TraceError as error:
            problems.append(str(error))
    if off_chain:
        problems.append(f"{len(off_chain)} scan flops on no chain, such as {', '.join(off_chain[:3])}")
    return chains


def check_rules(level, chains, expected_numbers, clock_of_chain, partition_of_chain, problems):
    """Rules on the traced chains of one level."""
    if sorted(chains) != sorted(expected_numbers):
        problems.append(f"{level}: chains {sorted(chains)}, expected {sorted(expected_numbers)}")
    for number, chain in sorted(chains.items()):
        if chain.exit is None:
            continue
        if chain.exit != f"scan_out[{number}]":
            problems.append(f"chain {number}: leaves at {chain.exit}, not scan_out[{number}]")
        if chain.length == 0:
            problems.append(f"chain {number}: holds no flop")
        if chain.length > MAX_CHAIN:
            problems.append(f"chain {number}: {chain.length} flops, more than {MAX_CHAIN}")
        clocks = sorted(set(chain.clocks))
        if len(clocks) != 1:
            problems.append(f"chain {number}: mixes clocks (port, inverted): {clocks}")
        elif clocks[0] != (clock_of_chain(number), 0):
            problems.append(f"chain {number}: clocked from {clocks[0]}, expected ({clock_of_chain(number)}, 0)")
        # Each SDFH inverts and nothing else on a chain does.
        if chain.inversions % 2 != chain.length % 2:
            problems.append(f"chain {number}: {chain.inversions} inversions on {chain.length} flops (parity differs from the length's)")
        expected_entries = partition_of_chain(number)
        if chain.entries != expected_entries:
            problems.append(f"chain {number}: passes through {chain.entries}, expected {expected_entries}")


def read_stitch_report(path):
    """{chain: (clock, count, [flop names])} from reports/scan_chains.txt."""
    result = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            head, _, names = line.partition(":")
            fields = head.split()
            if len(fields) != 4:
                raise TraceError(f"{path}: line not understood: {line[:80]}")
            number, clock, count = int(fields[0]), fields[1], int(fields[2])
            flops = [name.replace("\\", "") for name in names.split()]
            if len(flops) != count:
                raise TraceError(f"{path}: chain {number} lists {len(flops)} flops, its count says {count}")
            result[number] = (clock, count, flops)
    return result


def compare_with_report(chains, report, prefix_of_chain, numbers, problems):
    """Each chain in numbers equal to the stitch report's list."""
    for number in numbers:
        if number not in report:
            problems.append(f"chain {number}: not in the stitch report")
            continue
        if number not in chains:
            continue
        clock, count, flops = report[number]
        prefix = prefix_of_chain(number)
        expected = [prefix + name for name in flops]
        chain = chains[number]
        if chain.length != count:
            problems.append(f"chain {number}: {chain.length} flops in the netlist, {count} in the stitch report")
        if chain.flops != expected:
            first = next((i for i, (a, b) in enumerate(zip(chain.flops, expected)) if a != b), min(len(chain.flops), len(expected)))
            got = chain.flops[first] if first < len(chain.flops) else "(end)"
            want = expected[first] if first < len(expected) else "(end)"
            problems.append(f"chain {number}: order differs from the stitch report at position {first}: {got}, report {want}")
