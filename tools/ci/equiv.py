#!/usr/bin/env python3
# ============================================================================
# equiv.py: eqcheck job of a placed netlist against the RTL
# ============================================================================
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Findings of gatesyn ref after which an x of the reference is a don't-care.
X_FINDINGS = ("x", "undriven", "full_case", "parallel_case")


def kit_libs(level):
    """Liberty files of every flavour at SS and the level's SRAMs, from flow/kit.tcl."""
    script = (
        "source flow/kit.tcl\n"
        "puts [join [kit_cell_libs slow {RVT LVT SLVT}] \\n]\n"
        "puts [join [kit_macro_libs $kit_level_macros(%s)] \\n]\n" % level
    )
    out = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if out.returncode != 0:
        sys.exit("equiv: flow/kit.tcl: %s" % out.stderr.strip())
    libs = out.stdout.split()
    macros = [lib for lib in libs if "asap7sc7p5t" not in os.path.basename(lib)]
    return libs, macros


def drop_scan_outputs(text):
    """The netlist with scan_out turned from a port into a wire."""
    header = re.search(r"module\s+\S+\s*\(([^)]*)\)\s*;", text)
    if header is None:
        sys.exit("equiv: no module header in the netlist")
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = [port for port in ports if port != "scan_out"]
    text = text[:header.start(1)] + ",\n    ".join(kept) + text[header.end(1):]
    text, declared = re.subn(r"\boutput\s+(\[\d+:\d+\]\s+)?scan_out\s*;", r"wire \1scan_out;", text)
    if len(ports) - len(kept) != 1 or declared != 1:
        sys.exit("equiv: scan_out found %d times in the port list and declared %d times"
                 % (len(ports) - len(kept), declared))
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("synth_dir")
    parser.add_argument("netlist")
    parser.add_argument("work_dir")
    parser.add_argument("sources", nargs="+")
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1200)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    if not args.clock:
        sys.exit("equiv: name every clock with --clock")

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.work_dir)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    libs, macro_libs = kit_libs(args.level)
    sources = [os.path.abspath(s) for s in args.sources]

    # Reference
    ref = os.path.join(inputs, "ref.v")
    findings = os.path.join(inputs, "findings.txt")
    command = ["gatesyn", "ref", "--top", args.level, "-I", os.path.join(ROOT, "rtl"),
               "--remove-port", "scan_out", "--findings", findings, "-o", ref]
    for lib in macro_libs:
        command += ["--lib", lib]
    with open(os.path.join(work, "ref.log"), "w") as log:
        if subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT).returncode != 0:
            sys.exit("equiv: gatesyn ref failed, see %s/ref.log" % work)
    kinds = set()
    with open(findings) as handle:
        for line in handle:
            kinds.add(line.split(" ", 1)[0])
    golden_x = "dont_care" if kinds & set(X_FINDINGS) else "free"
    if "stop" in kinds:
        sys.exit("equiv: gatesyn ref wrote no reference, see %s" % findings)

    # Candidate
    with open(args.netlist) as handle:
        netlist = drop_scan_outputs(handle.read())
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(netlist)
    shutil.copytree(os.path.join(args.synth_dir, "stages"), os.path.join(inputs, "stages"))

    # Job
    quoted = lambda items: "[" + ", ".join("'%s'" % item for item in items) + "]"
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % args.level,
        "verilog_design2_top: '%s'" % args.level,
        "liberty_files: %s" % quoted(libs),
        "mode: replace",
        "golden_x: %s" % golden_x,
        "coarse_cells: true",
        "clock: %s" % quoted(args.clock),
        "constants: {scan_en: 0}",
        "hints: ['in/stages']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Several clocks: glitches and crossings are then left unchecked
    if len(args.clock) > 1:
        job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Run, with eqcheck's exit code, where only 0 is a proof
    command = os.environ.get("EQUIV_RUN", "eqcheck --config").split() + ["job.yaml"]
    with open(os.path.join(work, "run.log"), "w") as log:
        code = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT).returncode
    verdict = [line.strip() for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    print(verdict[-1] if verdict else "eqcheck gave no verdict, see %s/run.log" % work)
    print("golden_x: %s (findings: %s)" % (golden_x, ", ".join(sorted(kinds & set(X_FINDINGS))) or "none"))
    print("eqcheck exit %d in %s" % (code, work))
    return code


if __name__ == "__main__":
    sys.exit(main())
