#!/bin/bash
# ============================================================================
# run_tests.sh: the project's test command (make test)
# ============================================================================
# Every step runs, and the last line counts them; a step passes only on its
# own success.

set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
LOGS=build/test_logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "   pass ($name, $((SECONDS - start)) s)"
        passed=$((passed + 1))
    else
        echo "   FAIL ($name, $((SECONDS - start)) s): last lines of $LOGS/$name.log"
        tail -25 "$LOGS/$name.log" | sed 's/^/   | /'
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# A run limited by --only or --early ends PARTIAL at best, so its report is
# read: every check that ran must have passed.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$THREADS" --out "$out" || return 1
    python3 scripts/signoff_verdict.py "$out/report.json"
}

# Generated cases and unit tests
step cases      bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step unit_group make -C tests/unit_group all four_state asserts
step unit_top   tests/unit_top/run.sh all

# Function at both levels
step function_group signoff_step build/so_function_group signoff/rxbf_group.toml --only lock,design,bench,coverage,mutants
step function_top   signoff_step build/so_function_top signoff/rxbf_top.toml --only lock,design,bench,coverage,mutants

# The partition through placement
step flow           make ci_flow THREADS="$THREADS"
step floorplan      make floorplan_check-rxbf_group THREADS="$THREADS"
step floorplan_test make floorplan_check_test THREADS="$THREADS"
step equivalence    make ci_equiv THREADS="$THREADS"

# Early sign-off: the partition as placed, the top as synthesized
step early_group signoff_step build/so_early_group signoff/rxbf_group.toml --early build/rxbf_group/6_placed.def
step early_top   make early_synth-rxbf_top THREADS="$THREADS"

# Four-state reset
step reset_x make reset_x THREADS="$THREADS"

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
