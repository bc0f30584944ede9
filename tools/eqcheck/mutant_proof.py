#!/usr/bin/env python3
# ============================================================================
# mutant_proof.py: eqcheck jobs of partition mutants against the original
# ============================================================================
"""tools/eqcheck/mutant_proof.py MUTANT [--harness] [--hold PORT=VALUE]...
                                [--work DIR] [--wall S] [--threads N]

Applies one surviving mutant of sign-off's mutants check to a copy of the
partition's RTL, synthesizes the original and the mutated copy alike, writes
the eqcheck job beside them and runs it. The job compares the mutant's
netlist with the original's, registers free, both from the reset, with every
register that no reset sets starting alike in both. Netlists of one
synthesis script choose alike where the RTL leaves a value undefined (a read
past the end of group_sum's bank_all), which a reference of the RTL would
leave as x.

--harness compares tests/unit_group/rate_hold_harness.v (frame counter, line
control and focus tables, rate as chan_delay reads it) instead of the whole
partition. --hold holds an input for the whole proof. Run from the
repository's root. Exits with eqcheck's code: only 0 is a proof.
"""

import argparse
import glob
import os
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
HARNESS = os.path.join(ROOT, "tests", "unit_group", "rate_hold_harness.v")

# Surviving mutants as RTL edits: file, text, mutated text.
MUTANTS = {
    # survivor 5 (all): the hold path of g_j[1].rate_q, bit 11 stuck at 0
    "focus_tbl_rate_hold": (
        "rtl/group/focus_tbl.v",
        "                if (rd_v) begin\n"
        "                    rate_q <= rd0[96 + 28 * j +: 17];\n"
        "                    lag_q <= rd0[96 + 28 * j + 17 +: 11];\n"
        "                    w_q <= rd1[96 + 8 * j +: 8];\n"
        "                end\n",
        "                if (rd_v) begin\n"
        "                    rate_q <= rd0[96 + 28 * j +: 17];\n"
        "                    lag_q <= rd0[96 + 28 * j + 17 +: 11];\n"
        "                    w_q <= rd1[96 + 8 * j +: 8];\n"
        "                end else if (j == 1) begin\n"
        "                    rate_q[11] <= 1'b0;\n"
        "                end\n",
    ),
    # survivor 103 (control): s1_org loads in every cycle but the start load
    "group_ctl_start_load": (
        "rtl/group/group_ctl.v",
        "        if ((fc == 4'd2) && start_q) begin\n"
        "            s1_org <= org_q;\n"
        "            s1_sd <= smp_cnt - 11'd2 - org_q;\n"
        "        end\n",
        "        if (!((fc == 4'd2) && start_q)) begin\n"
        "            s1_org <= org_q;\n"
        "        end\n"
        "        if ((fc == 4'd2) && start_q) begin\n"
        "            s1_sd <= smp_cnt - 11'd2 - org_q;\n"
        "        end\n",
    ),
}


def kit_libs(macros):
    """Liberty files of the synthesis corner and the given SRAMs, from flow/kit.tcl."""
    script = (
        "source flow/kit.tcl\n"
        "puts [join [kit_cell_libs slow {RVT LVT}] \\n]\n"
        "puts [join [kit_macro_libs {%s}] \\n]\n" % " ".join(macros)
    )
    out = subprocess.run(["tclsh"], input=script, text=True, capture_output=True, cwd=ROOT)
    if out.returncode != 0:
        sys.exit("mutant_proof: flow/kit.tcl: %s" % out.stderr.strip())
    return out.stdout.split()


def run(command, log_path, cwd=ROOT):
    with open(log_path, "w") as log:
        return subprocess.run(command, cwd=cwd, stdout=log, stderr=subprocess.STDOUT).returncode


def synthesize(rtl, out_dir, harness, log_path):
    """The partition with the flow's synthesis script, or the harness alike by flags."""
    group = sorted(glob.glob(os.path.join(rtl, "group", "*.v")))
    if not harness:
        sources = sorted(glob.glob(os.path.join(rtl, "lib", "*.v"))) + group
        return run(["gatesyn", "tools/synth.tcl", "rxbf_group", out_dir] + sources, log_path)
    command = ["gatesyn", "--top", "rate_hold_harness", "--threads", "4", "--same-polarity",
               "--registers", "keep", "--stages", os.path.join(out_dir, "stages"),
               "-I", rtl, "-o", os.path.join(out_dir, "rate_hold_harness.v")]
    for lib in kit_libs(["fakeram7_64x256"]):
        command += ["--lib", lib]
    for cell in ("DFFHQx4_ASAP7*", "SDF*", "ICG*"):
        command += ["--dont-use", cell]
    units = [os.path.join(rtl, "group", name) for name in ("afe_capture.v", "group_ctl.v", "focus_tbl.v")]
    return run(command + units + [HARNESS], log_path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--harness", action="store_true")
    parser.add_argument("--hold", action="append", default=[])
    parser.add_argument("--work", default=None)
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    top = "rate_hold_harness" if args.harness else "rxbf_group"
    name = args.mutant + ("_harness" if args.harness else "") + \
        "".join("_" + hold.replace("=", "") for hold in args.hold)

    # eqcheck refuses a path through a link and inputs in its own folder
    work = os.path.realpath(args.work or os.path.join(ROOT, "build", "verif", "eq", name))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)

    # Mutated copy of the RTL
    mutant_rtl = os.path.join(inputs, "rtl_mutant")
    shutil.copytree(os.path.join(ROOT, "rtl"), mutant_rtl)
    path, text, mutated = MUTANTS[args.mutant]
    target = os.path.join(mutant_rtl, os.path.relpath(path, "rtl"))
    with open(target) as handle:
        body = handle.read()
    if body.count(text) != 1:
        sys.exit("mutant_proof: the text of %s is not found once in %s" % (args.mutant, path))
    with open(target, "w") as handle:
        handle.write(body.replace(text, mutated))

    # Golden and candidate, synthesized alike
    for design, rtl in (("original", os.path.join(ROOT, "rtl")), ("mutant", mutant_rtl)):
        out_dir = os.path.join(inputs, design)
        if synthesize(rtl, out_dir, args.harness, os.path.join(work, "synth_%s.log" % design)) != 0:
            sys.exit("mutant_proof: synthesis of the %s failed, see %s/synth_%s.log" % (design, work, design))

    # Job
    macros = ["fakeram7_64x256"] if args.harness else ["fakeram_256x64", "fakeram7_64x256"]
    quoted = lambda items: "[" + ", ".join("'%s'" % item for item in items) + "]"
    job = [
        "input_paths:",
        "  - 'in/original/%s.v'" % top,
        "  - 'in/mutant/%s.v'" % top,
        "verilog_design1_top: '%s'" % top,
        "verilog_design2_top: '%s'" % top,
        "liberty_files: %s" % quoted(kit_libs(macros)),
        "registers: free",
        "mode: reset",
        "reset: {rst_core_n: 0}",
        "reset_cycles: 4",
        "unset_registers: coupled",
        "golden_x: free",
        "clock: ['clk_core']",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    if args.hold:
        job.append("constants: {%s}" % ", ".join(hold.replace("=", ": ") for hold in args.hold))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    command = os.environ.get("EQUIV_RUN", "eqcheck --config").split() + ["job.yaml"]
    code = run(command, os.path.join(work, "run.log"), cwd=work)
    verdict = [line.strip() for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    print(verdict[-1] if verdict else "eqcheck gave no verdict, see %s/run.log" % work)
    print("eqcheck exit %d in %s" % (code, work))
    return code


if __name__ == "__main__":
    sys.exit(main())
