#!/usr/bin/env python3
# ============================================================================
# break_chain.py: broken netlist copy for the scan flush test
# ============================================================================
"""Writes a broken copy of a final netlist, to see the scan flush test fail.
"""

import argparse
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import chains as chain_lib  # noqa: E402


def instance_span(text, name):
    """Start and end (after the ';') of the instance statement of name."""
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name
    pattern = re.compile(r"\s" + re.escape(escaped) + r"\s*\(")
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise SystemExit(f"instance {name} found {len(matches)} times")
    start = matches[0].start()
    end = text.index(";", start) + 1
    return start, end


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if match is None:
        raise SystemExit(f"{name} has no pin {pin}")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    statement, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}({net})", text[start:end])
    if count != 1:
        raise SystemExit(f"{name}: pin {pin} found {count} times")
    return text[:start] + statement + text[end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--mode", choices=["cut", "swap", "clock"], required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--other-chain", type=int, default=32)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Broken copies stay under build/
    build = os.path.realpath(os.path.join(ROOT, "build"))
    out = os.path.realpath(args.out)
    if not out.startswith(build + os.sep):
        raise SystemExit(f"{args.out} is not under build/: broken netlists stay out of the repository")


    # Break the chain at the position
    report = chain_lib.read_stitch_report(args.report)
    flops = report[args.chain][2]
    with open(args.netlist) as handle:
        text = handle.read()
    first = flops[args.position]
    if args.mode == "cut":
        old = pin_net(text, first, "SI")
        text = set_pin(text, first, "SI", "")
        change = f"chain {args.chain}: SI of {first} (position {args.position}) disconnected from {old}"
    elif args.mode == "swap":
        # The chain keeps its length and parity, so only the stitch list shows
        # the swap.
        if args.position + 2 >= len(flops):
            raise SystemExit("swap needs two flops after the position")
        b, c, d = flops[args.position], flops[args.position + 1], flops[args.position + 2]
        n_ab, n_bc, n_cd = (pin_net(text, x, "SI") for x in (b, c, d))
        text = set_pin(text, c, "SI", n_ab)
        text = set_pin(text, b, "SI", n_cd)
        text = set_pin(text, d, "SI", n_bc)
        change = f"chain {args.chain}: {b} and {c} (positions {args.position}, {args.position + 1}) exchanged in shift order"
    else:
        # A flush with both clocks in phase does not show mixed clocks.
        other = report[args.other_chain][2][0]
        net = pin_net(text, other, "CLK")
        old = pin_net(text, first, "CLK")
        text = set_pin(text, first, "CLK", net)
        change = f"chain {args.chain}: CLK of {first} moved from {old} to {net} (clock of {other}, chain {args.other_chain})"

    # Write the copy
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    print(f"{args.out}: {change}")


if __name__ == "__main__":
    main()
