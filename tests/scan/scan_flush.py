#!/usr/bin/env python3
# ============================================================================
# scan_flush.py: scan chain flush test of the final netlists
# ============================================================================
"""Scan chain flush test of the final netlists (make scan_flush).
"""

import argparse
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import cells  # noqa: E402
import chains as chain_lib  # noqa: E402
import netlist  # noqa: E402

CYCLES = 1000
MIN_WINDOW = 200
GROUP_CHAINS = 8
PARTITIONS = 4
TOP_CHAINS = 40
SEQ_CHAIN = 32


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("levels", nargs="+", choices=["rxbf_group", "rxbf_top"])
    parser.add_argument("--group-netlist", default="build/rxbf_group/rxbf_group_final.v")
    parser.add_argument("--group-report", default="build/rxbf_group/reports/scan_chains.txt")
    parser.add_argument("--top-netlist", default="build/rxbf_top/final.v")
    parser.add_argument("--top-report", default="build/rxbf_top/reports/scan_chains.txt")
    parser.add_argument("--work", default="build/scan_flush")
    parser.epilog = "Paths are taken from the repository's root."
    parser.add_argument("--simulator", choices=["verilator", "icarus"], default="verilator")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=int(os.environ.get("RXBF_THREADS", "4")))
    return parser.parse_args()


def macro_models():
    """The project's SRAM simulation models (models/*.v)."""
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))


def pins_of_cells(cell_models, macro_files):
    pins = cells.module_pins(cell_models)
    for path in macro_files:
        pins.update(cells.module_pins(path))
    return pins


def module_port_pins(module):
    return {name: module.ports[name] for name in module.port_order}


def trace_group(group, pins, report, problems):
    conn = chain_lib.Connectivity(group, pins)
    traced = chain_lib.trace_module(conn, pins, {}, problems)
    chain_lib.check_rules("rxbf_group", traced, range(GROUP_CHAINS), lambda n: "clk_core", lambda n: [], problems)
    chain_lib.compare_with_report(traced, report, lambda n: "", range(GROUP_CHAINS), problems)
    return traced


def trace_top(top, group_chains, pins, report, problems):
    conn = chain_lib.Connectivity(top, pins)
    traced = chain_lib.trace_module(conn, pins, {"rxbf_group": group_chains}, problems)

    def clock(number):
        return "clk_seq" if number == SEQ_CHAIN else "clk_core"

    def partition(number):
        if number < PARTITIONS * GROUP_CHAINS:
            return [(f"u_group{number // GROUP_CHAINS}", number % GROUP_CHAINS)]
        return []

    chain_lib.check_rules("rxbf_top", traced, range(TOP_CHAINS), clock, partition, problems)
    chain_lib.compare_with_report(traced, report, lambda n: "", range(PARTITIONS * GROUP_CHAINS, TOP_CHAINS), problems)
    # Chains 0 to 31 against the partition's list
    for number in range(PARTITIONS * GROUP_CHAINS):
        chain = traced.get(number)
        sub = group_chains.get(number % GROUP_CHAINS)
        if chain is None or sub is None or chain.exit is None:
            continue
        prefix = f"u_group{number // GROUP_CHAINS}/"
        if chain.flops != [prefix + name for name in sub.flops]:
            problems.append(f"chain {number}: differs from the partition's chain {number % GROUP_CHAINS}")
    return traced


def write_pattern(path, chain_count, seed):
    """One independent pseudo-random bit stream a chain; returns the streams."""
    rng = random.Random(seed)
    streams = ["".join(rng.choice("01") for _ in range(CYCLES)) for _ in range(chain_count)]
    with open(path, "w") as handle:
        for n in range(CYCLES):
            handle.write("".join(streams[c][n] for c in reversed(range(chain_count))) + "\n")
    return streams


def read_output(path, chain_count):
    with open(path) as handle:
        lines = [line.strip() for line in handle if line.strip()]
    if len(lines) != CYCLES:
        raise RuntimeError(f"{path}: {len(lines)} cycles recorded, expected {CYCLES}")
    for line in lines:
        if len(line) != chain_count:
            raise RuntimeError(f"{path}: line of {len(line)} bits, expected {chain_count}")
    return ["".join(lines[n][chain_count - 1 - c] for n in range(CYCLES)) for c in range(chain_count)]


def measure(stream_in, stream_out):
    """Every (delay, polarity) for which stream_out(n) = stream_in(n - delay)
    xor polarity from cycle delay to the end, with a window of MIN_WINDOW
    cycles or more."""
    inverted = stream_in.translate(str.maketrans("01", "10"))
    found = []
    for delay in range(1, CYCLES - MIN_WINDOW + 1):
        tail = stream_out[delay:]
        if tail == stream_in[:CYCLES - delay]:
            found.append((delay, 0))
        if tail == inverted[:CYCLES - delay]:
            found.append((delay, 1))
    return found


def simulate(level, netlists, work, simulator, threads, cell_models, stubs):
    """Runs the bench; returns the path of its output file."""
    bench = os.path.join(HERE, f"tb_scan_{level.replace('rxbf_', '')}.sv")
    top = f"tb_scan_{level.replace('rxbf_', '')}"
    sources = [bench, cell_models, stubs] + macro_models() + [os.path.abspath(p) for p in netlists]
    pattern = os.path.abspath(os.path.join(work, "pattern.txt"))
    output = os.path.abspath(os.path.join(work, "scan_out.txt"))
    if os.path.exists(output):
        os.remove(output)
    build_log = os.path.join(work, "build.log")
    run_log = os.path.join(work, "run.log")
    plusargs = [f"+pattern={pattern}", f"+cycles={CYCLES}", f"+out={output}"]
    if simulator == "verilator":
        obj = os.path.abspath(os.path.join(work, "obj"))
        build = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                 "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
                 "--Mdir", obj, "--top-module", top]
        if level == "rxbf_top":
            # The partition is translated once, as a hierarchical block, for
            # its four instances: about a third less build time than flat.
            config = os.path.abspath(os.path.join(work, "hierarchy.vlt"))
            with open(config, "w") as handle:
                handle.write('`verilator_config\nhier_block -module "rxbf_group"\n')
            build += ["--hierarchical", config]
        build += sources
        run = [os.path.join(obj, f"V{top}"), "+verilator+rand+reset+2", "+verilator+seed+1"] + plusargs
    else:
        image = os.path.abspath(os.path.join(work, f"{top}.vvp"))
        build = ["iverilog", "-g2012", "-o", image, "-s", top] + sources
        run = ["vvp", "-n", image] + plusargs
    with open(build_log, "w") as log:
        if subprocess.run(build, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"{simulator} could not build the bench; see {build_log}")
    with open(run_log, "w") as log:
        if subprocess.run(run, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            raise RuntimeError(f"the bench failed; see {run_log}")
    if not os.path.exists(output):
        raise RuntimeError(f"the bench wrote no {output}")
    return output


def run_level(level, args):
    start = time.time()
    problems = []
    work = os.path.join(args.work, level)
    os.makedirs(work, exist_ok=True)

    # Inputs
    needed = [args.group_netlist, args.group_report]
    if level == "rxbf_top":
        needed += [args.top_netlist, args.top_report]
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        print(f"FAIL {level}: missing {', '.join(missing)}")
        return False

    # Cell models and pins
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print(f"FAIL {level}: FLOW_HOME is not set")
        return False
    cell_models = cells.build_cell_models(flow_home, os.path.join(args.work, "cells"))
    pins = pins_of_cells(cell_models, macro_models())

    # Structure
    group_modules = netlist.read_netlist(args.group_netlist)
    if "rxbf_group" not in group_modules:
        print(f"FAIL {level}: {args.group_netlist} holds no module rxbf_group")
        return False
    group = group_modules["rxbf_group"]
    group_report = chain_lib.read_stitch_report(args.group_report)
    top_report = {}
    group_problems = problems if level == "rxbf_group" else []
    group_chains = trace_group(group, pins, group_report, group_problems)
    modules = [group]
    netlists = [args.group_netlist]
    if level == "rxbf_group":
        traced = group_chains
        numbers = range(GROUP_CHAINS)
    else:
        problems.extend(f"partition: {p}" for p in group_problems)
        top_modules = netlist.read_netlist(args.top_netlist)
        if "rxbf_top" not in top_modules:
            print(f"FAIL {level}: {args.top_netlist} holds no module rxbf_top")
            return False
        top = top_modules["rxbf_top"]
        pins["rxbf_group"] = module_port_pins(group)
        top_report = chain_lib.read_stitch_report(args.top_report)
        traced = trace_top(top, group_chains, pins, top_report, problems)
        modules.append(top)
        netlists.append(args.top_netlist)
        numbers = range(TOP_CHAINS)
    structure_time = time.time() - start

    # Flush
    known = set(pins) | {"rxbf_group"}
    stubs = os.path.abspath(os.path.join(work, "physical_cells.v"))
    cells.physical_only_stubs(modules, known, stubs)
    streams = write_pattern(os.path.join(work, "pattern.txt"), len(numbers), args.seed)
    sim_start = time.time()
    try:
        output = simulate(level, netlists, work, args.simulator, args.threads, cell_models, stubs)
        observed = read_output(output, len(numbers))
    except RuntimeError as error:
        problems.append(f"simulation: {error}")
        observed = None
    sim_time = time.time() - sim_start

    def report_count(number):
        if level == "rxbf_top" and number >= PARTITIONS * GROUP_CHAINS:
            return top_report.get(number, (None, "-"))[1]
        return group_report.get(number % GROUP_CHAINS, (None, "-"))[1]

    # Delay and polarity by chain
    print(f"{level}: chain  clock     flops  report  flushed  polarity")
    for number in numbers:
        chain = traced.get(number)
        length = chain.length if chain else 0
        clocks = sorted({port for port, _ in chain.clocks}) if chain else []
        clock = "/".join(clocks) or "-"
        flushed = "-"
        polarity = "-"
        if observed is not None:
            found = measure(streams[number], observed[number])
            if len(found) != 1:
                problems.append(f"chain {number}: scan_out does not show the pattern at one delay (matches: {found[:4]})")
            else:
                delay, inverted = found[0]
                flushed = str(delay)
                polarity = "inverted" if inverted else "true"
                if delay != length:
                    problems.append(f"chain {number}: flushed after {delay} cycles, the netlist chain holds {length} flops")
                if inverted != delay % 2:
                    problems.append(f"chain {number}: flushed {polarity} after {delay} flops; SDFH chains invert at each flop")
        print(f"{level}: {number:5d}  {clock:8s} {length:6d}  {report_count(number)!s:>6}  {flushed:>7}  {polarity}")

    # Verdict
    lengths = [traced[n].length for n in numbers if n in traced]
    summary = (f"{len(lengths)} chains, {sum(lengths)} flops, longest {max(lengths) if lengths else 0} "
               f"(limit {chain_lib.MAX_CHAIN}); structure {structure_time:.0f} s, "
               f"{args.simulator} {sim_time:.0f} s, total {time.time() - start:.0f} s")
    if problems:
        for problem in problems:
            print(f"{level}: {problem}")
        print(f"FAIL {level}: {len(problems)} problems; {summary}")
        return False
    print(f"PASS {level}: {summary}")
    return True


def main():
    args = parse_args()
    os.chdir(ROOT)
    results = []
    for level in args.levels:
        try:
            results.append(run_level(level, args))
        except (netlist.NetlistError, chain_lib.TraceError, RuntimeError, OSError) as error:
            print(f"FAIL {level}: {error}")
            results.append(False)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
