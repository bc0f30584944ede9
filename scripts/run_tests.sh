#!/bin/bash
# ============================================================================
# run_tests.sh: the project's test command (make test)
# ============================================================================

# Setup
set -u
cd "$(dirname "$0")/.."
THREADS=${THREADS:-4}
LOGS=build/test_logs
mkdir -p "$LOGS"
passed=0
failed=0
failures=""

# A step in the foreground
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

# A step in the background
background_step() {
    local name=$1
    shift
    echo "== $name (in the background): $*"
    rm -f "$LOGS/$name.status"
    ( start=$SECONDS; "$@" > "$LOGS/$name.log" 2>&1; echo "$? $((SECONDS - start))" > "$LOGS/$name.status" ) &
    background="$background $name:$!"
}

# Results of the background steps
finish_background() {
    local entry name code seconds
    for entry in $background; do
        name=${entry%%:*}
        wait "${entry#*:}"
        read -r code seconds < "$LOGS/$name.status" || code=1
        if [ "$code" = 0 ]; then
            echo "   pass ($name, $seconds s)"
            passed=$((passed + 1))
        else
            echo "   FAIL ($name): last lines of $LOGS/$name.log"
            tail -25 "$LOGS/$name.log" | sed 's/^/   | /'
            failed=$((failed + 1))
            failures="$failures $name"
        fi
    done
}
background=""

# Sign-off step
# A run limited by --only or --early ends PARTIAL at best, so its report is
# read for the checks that ran.
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$THREADS" --out "$out" || return 1
    python3 scripts/signoff_verdict.py "$out/report.json"
}

# Cases and unit tests
# The top's mutants take longest, so its function checks run in the background.
step cases      bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'
background_step function_top signoff_step build/so_function_top signoff/rxbf_top.toml --only lock,design,bench,coverage,mutants

# Patched copy of the sources with ECO 1, from which the grade's copy and
# ECO 2's are made
step eco1_src make eco1_src THREADS="$THREADS"

# Release 2.0: the compact partition through placement, beside release 1.0's
# The compact top's function is release 1.1's, which function_eco1 checks.
background_step compact make ci_compact THREADS="$THREADS"

# Release 3.0: the grade's partition through placement, also beside release 1.0's
background_step grade make ci_grade THREADS="$THREADS"
# Release 3.1: the partition with spare islands, laid out from the grade's
# netlist. It waits for the grade's step, which makes that netlist and the
# grade's copy of the sources.
spare_after_grade() {
    while [ ! -f "$LOGS/grade.status" ]; do sleep 5; done
    make ci_spare THREADS="$THREADS"
}
background_step spare spare_after_grade

# Release 3.2: ECO 2 on its patched copy of the grade's sources. Its unit
# tests and sign-off's function checks pass on it, and its tests fail on the
# copy without its RTL patch. It also waits for the grade's copy.
eco2_function() {
    while [ ! -f "$LOGS/grade.status" ]; do sleep 5; done
    make eco2_unit THREADS="$THREADS" || return 1
    make eco2_unmended THREADS="$THREADS" || return 1
    signoff_step build/so_function_eco2 signoff/rxbf_top_eco2.toml --only lock,design,bench,coverage,mutants
}
background_step function_eco2 eco2_function
step unit_group make -C tests/unit_group all four_state asserts
step unit_top   tests/unit_top/run.sh all

# Partition function
step function_group signoff_step build/so_function_group signoff/rxbf_group.toml --only lock,design,bench,coverage,mutants

# Partition through placement
step flow           make ci_flow THREADS="$THREADS"
step floorplan      make floorplan_check-rxbf_group THREADS="$THREADS"
step floorplan_test make floorplan_check_test THREADS="$THREADS"
step equivalence    make ci_equiv THREADS="$THREADS"

# Early sign-off, the partition placed and the top synthesized
# Where the partition has no views yet, as on a clean checkout, the top reads
# views of the placed partition. Views of a routed partition are kept.
early_top() {
    if [ ! -f build/rxbf_group/rxbf_group_slow.lib ]; then
        make GROUP_VIEWS_FROM=6_placed THREADS="$THREADS" build/rxbf_group/rxbf_group.lef \
            build/rxbf_group/rxbf_group_{slow,typical,fast}.lib || return 1
    fi
    make early_synth-rxbf_top THREADS="$THREADS"
}
step early_group signoff_step build/so_early_group signoff/rxbf_group.toml --early build/rxbf_group/6_placed.def
step early_top   early_top

# Four-state reset
step reset_x make reset_x THREADS="$THREADS"

# Summary
finish_background

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
