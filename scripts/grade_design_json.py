#!/usr/bin/env python3
"""Set a copy's design.json to a speed grade's clk_core period.

Usage: grade_design_json.py GRADE_JSON COPY_DESIGN_JSON

GRADE_JSON is the grade's sign-off design file (designs/rxbf_top_1150.json);
COPY_DESIGN_JSON is the design.json of the grade's copy of the sources, which
tests/gen_cases.py reads for the period that the bench runs at. Only the
clk_core entry's period_ns and target_ns change. The script fails where
either file has no clk_core clock.
"""

import json
import sys


def core_clock(design, path):
    for clock in design.get("clocks", []):
        if clock.get("port") == "clk_core":
            return clock
    sys.exit(f"grade_design_json.py: {path} has no clk_core clock")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    grade_path, copy_path = sys.argv[1:]
    with open(grade_path) as handle:
        grade = json.load(handle)
    with open(copy_path) as handle:
        copy = json.load(handle)
    period = float(core_clock(grade, grade_path)["period_ns"])
    clock = core_clock(copy, copy_path)
    clock["period_ns"] = period
    clock["target_ns"] = period
    with open(copy_path, "w") as handle:
        json.dump(copy, handle, indent=2)
        handle.write("\n")
    print(f"{copy_path}: clk_core period {period} ns")


if __name__ == "__main__":
    main()
