#!/usr/bin/env python3
# ============================================================================
# rate_hold_trace.py: cycle table of a rate-hold counterexample
# ============================================================================

import sys

# Columns and their VCD names
COLUMNS = [
    ("rst_n", "rst_core_n"),
    ("strobe", "afe_strobe"),
    ("srst", "u_miter.gold.srst"),
    ("fc", "u_miter.gold.fc"),
    ("run_q", "u_miter.gold.u_ctl.run_q"),
    ("tr_act", "u_miter.gold.u_ctl.tr_act"),
    ("s1_run", "u_miter.gold.s1_run"),
    ("s1_par", "u_miter.gold.s1_par"),
    ("rate_e", "u_miter.gold.rate_e_read"),
    ("rate_e'", "u_miter.gate.rate_e_read"),
    ("rate_o", "u_miter.gold.rate_o_read"),
    ("rate_o'", "u_miter.gate.rate_o_read"),
    ("trigger", "trigger"),
]


def read_vcd(path, names):
    codes = {}
    scope = []
    values = {}
    samples = {}
    time = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "$scope":
            scope.append(words[2])
        elif words[0] == "$upscope":
            scope.pop()
        elif words[0] == "$var":
            name = ".".join(scope[1:] + [words[4]])
            if name in names:
                codes.setdefault(words[3], []).append(name)
        elif words[0].startswith("#"):
            if time is not None:
                samples[time] = dict(values)
            time = int(words[0][1:])
        elif words[0].startswith("b") and len(words) == 2:
            for name in codes.get(words[1], []):
                values[name] = int(words[0][1:].replace("x", "0"), 2)
        elif words[0][0] in "01x" and words[0][1:] in codes:
            for name in codes[words[0][1:]]:
                values[name] = int(words[0][0].replace("x", "0"))
    samples[time] = dict(values)
    return samples


def main():
    names = [name for _, name in COLUMNS]
    samples = read_vcd(sys.argv[1], names)

    # The simulator steps 10 time units a cycle, clock edge first
    cycles = [samples[t] for t in sorted(samples) if t % 10 == 0]
    missing = [name for name in names if name not in cycles[0]]
    if missing:
        sys.exit("rate_hold_trace: not in the VCD: " + ", ".join(missing))

    # Up to the first difference
    differ = [n for n, row in enumerate(cycles) if row["trigger"]]
    if differ:
        cycles = cycles[:differ[0] + 1]

    # Cycle table
    print("cycle " + " ".join("%7s" % label for label, _ in COLUMNS))
    for number, row in enumerate(cycles):
        print("%5d " % number + " ".join("%7d" % row[name] for _, name in COLUMNS))

    # Reset and strobes
    low = [n for n, row in enumerate(cycles) if not row["rst_core_n"]]
    rises = [n for n in range(1, len(cycles))
             if cycles[n]["rst_core_n"] and not cycles[n - 1]["rst_core_n"]]
    strobes = [n for n, row in enumerate(cycles) if row["afe_strobe"]]
    print("rst_core_n low in cycles: " + " ".join(map(str, low)))
    print("rst_core_n rises in cycles: " + " ".join(map(str, rises)))
    print("afe_strobe high in cycles: " + " ".join(map(str, strobes)))

    # First strobe taken after the first release, strobe_q high with srst low
    taken = [n for n in strobes
             if rises and n >= rises[0] and n + 1 < len(cycles)
             and not cycles[n + 1]["u_miter.gold.srst"]]
    if taken:
        print("first strobe taken after the first release: cycle %d, frame counter %d "
              "when it is registered" % (taken[0], cycles[taken[0] + 1]["u_miter.gold.fc"]))
    else:
        print("no strobe taken after the first release")

    if not differ:
        sys.exit("rate_hold_trace: the outputs never differ in this trace")
    print("outputs differ in cycle %d" % differ[0])


if __name__ == "__main__":
    main()
