#!/usr/bin/env python3
# ============================================================================
# signoff_verdict.py: pass or fail of a sign-off report
# ============================================================================
"""Usage: signoff_verdict.py [--signed-off] REPORT.json
       signoff_verdict.py --self-test

Passes PASS, or PARTIAL with every check that ran passed or N/A. With
--signed-off only PASS will do.
"""
import json
import sys


def judge(report, signed_off=False):
    verdict = report.get("verdict")
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        return False, "no checks in the report"
    bad = [name for name, c in checks.items()
           if not isinstance(c, dict) or c.get("status") not in ("pass", "n/a", "na")]
    if verdict == "PASS":
        return not bad, "PASS" if not bad else "PASS with failed checks %s" % bad
    if verdict == "PARTIAL" and not signed_off:
        if bad:
            return False, "PARTIAL with failed checks: %s" % ", ".join(bad)
        return True, "PARTIAL, %d checks passed" % len(checks)
    if not bad:
        return False, "verdict %s, not PASS" % verdict
    return False, "verdict %s; failed checks: %s" % (verdict, ", ".join(bad))


def self_test():
    good = {"verdict": "PARTIAL", "checks": {"bench": {"status": "pass"}}}
    cases = [
        (good, True),
        ({"verdict": "PARTIAL", "checks": {"bench": {"status": "fail"}}}, False),
        ({"verdict": "FAIL", "checks": {"bench": {"status": "fail"}}}, False),
        ({"verdict": "PARTIAL", "checks": {}}, False),
        ({"verdict": "OPEN", "checks": {"bench": {"status": "pass"}}}, False),
    ]
    cases += [
        ({"verdict": "PASS", "checks": {"bench": {"status": "pass"}}}, True),
        ({"verdict": "OPEN", "checks": {"bench": {"status": "fail"}}}, False),
    ]
    for report, expect in cases:
        ok, why = judge(report)
        if ok != expect:
            print("self-test failed on %r: %s" % (report, why))
            return 1
    if judge(good, signed_off=True)[0]:
        print("self-test failed: PARTIAL taken as signed off")
        return 1
    print("self-test passed: %d cases" % (len(cases) + 1))
    return 0


def main(argv):
    if len(argv) == 2 and argv[1] == "--self-test":
        return self_test()
    signed_off = len(argv) == 3 and argv[1] == "--signed-off"
    if len(argv) != 2 and not signed_off:
        print(__doc__)
        return 1
    path = argv[-1]
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as err:
        print("cannot read %s: %s" % (path, err))
        return 1
    ok, why = judge(report, signed_off)
    print("%s: %s" % (path, why))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
