#!/usr/bin/env python3
"""A short excerpt of a sign-off run, from its report.json.

    signoff_excerpt.py REPORT.json [LABEL]

Prints the verdict, each check's status, the items that did not pass (the
first of each check with its text, the others by name), the checks that did not run, and the run's main figures: worst
setup and hold slack (overall and by mode and corner), clock latency, skew
and slew, power by part, IR drop, placement and routing figures. A figure
that the report lacks is printed as "not in the report", never left out.
Exits 1 if the report is missing or unreadable, or has no verdict or checks.
"""
import json
import pathlib
import sys

FIGURES = [
    ("period_ns", "period, ns"),
    ("setup_slack_ns", "worst setup slack, ns"),
    ("hold_slack_ns", "worst hold slack, ns"),
    ("clock_latency_ns", "clock latency (mean arrival at the registers, SS), ns"),
    ("clock_skew_ns", "clock skew, ns"),
    ("port_skew_ns", "port registers off the mean arrival, ns"),
    ("clock_slew_ps", "clock slew at the registers, ps"),
    ("power_mw", "power, mW"),
    ("internal_power_mw", "  internal, mW"),
    ("switching_power_mw", "  switching, mW"),
    ("leakage_power_mw", "  leakage, mW"),
    ("clock_power_mw", "  clock, mW"),
    ("sequential_power_mw", "  sequential, mW"),
    ("combinational_power_mw", "  combinational, mW"),
    ("macro_power_mw", "  macros, mW"),
    ("workload_ns", "workload length, ns"),
    ("ir_drop_pct", "static IR drop, % of the supply"),
    ("ir_drop_mv", "static IR drop, mV"),
    ("placed_cells", "placed cells (no fill, decap or tap)"),
    ("cell_area_um2", "cell area, um2"),
    ("macro_area_um2", "macro area, um2"),
    ("core_area_um2", "core area, um2"),
    ("utilisation_pct", "utilisation, %"),
    ("wire_length_um", "signal wire length, um"),
    ("vias", "signal vias"),
    ("router_violations", "router violations"),
]


def fail(message):
    print(f"signoff_excerpt: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def main(argv):
    if len(argv) not in (2, 3):
        print(__doc__, file=sys.stderr)
        return 2
    path = pathlib.Path(argv[1])
    label = argv[2] if len(argv) == 3 else str(path.parent)
    if not path.is_file():
        fail(f"no report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON: {error}")
    if "verdict" not in report or not isinstance(report.get("checks"), dict) or not report["checks"]:
        fail(f"{path} has no verdict or no checks")
    figures = report.get("figures", {})
    print(f"sign-off of {report.get('name', '?')} (signoff {report.get('version', '?')}), run {label}")
    print(f"verdict: {report['verdict']}")
    print()
    print("checks:")
    for name, check in report["checks"].items():
        items = check.get("items", [])
        passed = sum(1 for item in items if item.get("status") == "pass")
        print(f"  {check.get('status', '?').upper():<5} {name:<12} {passed} of {len(items)} items passed")
    print()
    print("items that did not pass (the first of each check in full, then their names):")
    count = 0
    for name, check in report["checks"].items():
        failed = [item for item in check.get("items", []) if item.get("status") != "pass"]
        count += len(failed)
        if failed:
            first = failed[0]
            print(f"  {name}: {len(failed)} items; {first.get('name')} ({first.get('status')}): {first.get('text', '')}")
        if len(failed) > 1:
            print(f"    also: {', '.join(item.get('name', '?') for item in failed[1:])}")
    if count == 0:
        print("  none")
    not_run = report.get("not_run", [])
    print()
    print(f"checks not run: {', '.join(not_run) if not_run else 'none'}")
    print()
    print("figures:")
    for key, text in FIGURES:
        value = figures.get(key)
        print(f"  {text:<55} {value if value is not None else 'not in the report'}")
    corners = sorted(key for key in figures if key.startswith(("setup_slack_", "hold_slack_")) and key.count("_") >= 4)
    if corners:
        print("  by mode and corner, ns:")
        for key in corners:
            print(f"    {key:<40} {figures[key]}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
