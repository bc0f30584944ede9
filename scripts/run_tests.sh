#!/bin/bash
# The project's test command (README: `make test`). Runs, from the
# repository's root:
#   cases      the generated bench cases equal what tests/gen_cases.py writes
#   unit_group the partition's unit test (Verilator and poppy)
#   unit_top   the top's unit tests (Verilator and poppy)
#   lock       signoff's comparison of the locked limits
#   function_* signoff --only design,bench,coverage,mutants at each level
#   early_*    signoff --early at each level, on the placed database
#   scan_flush the scan chains of both final netlists flushed and traced
#              (builds both layouts first)
# Each step passes only on its own success; the last line counts them.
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
    echo "== $name: $*"
    if "$@" > "$LOGS/$name.log" 2>&1; then
        echo "   pass ($name)"
        passed=$((passed + 1))
    else
        echo "   FAIL ($name): last lines of $LOGS/$name.log"
        tail -25 "$LOGS/$name.log" | sed 's/^/   | /'
        failed=$((failed + 1))
        failures="$failures $name"
    fi
}

# A signoff run passes here when its verdict is PASS or PARTIAL with no
# failed check (PARTIAL only because --only or --early left checks out).
signoff_step() {
    local out=$1
    shift
    signoff run "$@" -j "$THREADS" --out "$out" || return 1
    python3 scripts/signoff_verdict.py "$out/report.json"
}

step cases      bash -c 'python3 tests/gen_cases.py && git diff --exit-code --stat -- tests/cases'
step unit_group make -C tests/unit_group all poppy asserts
step unit_top   tests/unit_top/run.sh all
step lock       signoff lock
step function_group signoff_step build/so_function_group signoff/rxbf_group.toml --only design,bench,coverage,mutants
step function_top   signoff_step build/so_function_top signoff/rxbf_top.toml --only design,bench,coverage,mutants
step early_group make early-rxbf_group THREADS="$THREADS"
step early_top   make early-rxbf_top THREADS="$THREADS"
step scan_flush make scan_flush THREADS="$THREADS"

[ -z "$failures" ] || echo "failed steps:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
