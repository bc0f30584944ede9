#!/bin/bash
# ============================================================================
# unmended.sh: ECO 2's tests on the RTL without its patch
# ============================================================================
# Usage: eco/eco2/unmended.sh SRC WORK RTL_PATCH
# SRC is the ECO's patched copy, WORK an empty folder for the unmended copy.
# Both tests must fail there, each with the faults that the patch removes:
# the unit test of the command queue and the bench's run reset_seq_full.

set -u
src=$1
work=$2
rtl_patch=$3
root=$(pwd)
status=0

# Unmended copy
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
src=$(cd "$src" && pwd)
rtl_patch=$(cd "$(dirname "$rtl_patch")" && pwd)/$(basename "$rtl_patch")
cp -r "$src/rtl" "$src/models" "$src/model" "$work/"
mkdir -p "$work/tests"
cp -r "$src/tests/unit_top" "$work/tests/"
patch -R -s -p1 -d "$work" < "$rtl_patch" || { echo "FAIL: the RTL patch does not come out of the copy"; exit 1; }
if cmp -s "$src/rtl/top/cmd_cdc.v" "$work/rtl/top/cmd_cdc.v"; then
    echo "FAIL: the unmended copy has the mended command queue"
    exit 1
fi

# Unit test of the command queue
(cd "$work" && UNIT_TOP_OUT="$work/unit_top" tests/unit_top/run.sh verilator tb_cmd_cdc) > "$work/unit.log" 2>&1
unit_rc=$?
log=$work/unit_top/verilator/tb_cmd_cdc/run.log
entries=$(grep -c "^ERROR cdc: queue entry [0-9]* changed" "$log" 2>/dev/null)
pointer=$(grep -c "^ERROR cdc: write pointer moved" "$log" 2>/dev/null)
received=$(grep -c "^ERROR cdc: received .*, expected" "$log" 2>/dev/null)
if [ "$unit_rc" -ne 0 ] && grep -q "tb_cmd_cdc FAIL: [0-9]* errors" "$log" && [ "${entries:-0}" -gt 0 ] \
        && [ "${pointer:-0}" -gt 0 ] && [ "${received:-0}" -gt 0 ]; then
    echo "unit test fails as it must: $entries queue entries changed, $pointer write-pointer moves and $received wrong words received in a seq reset"
else
    echo "FAIL: the unit test of the queue does not fail on the unmended RTL as it must (exit $unit_rc, $entries changed entries, $pointer pointer moves, $received wrong words)"
    status=1
fi

# Bench run reset_seq_full, with the copy's bench and cases
bench=$work/bench
mkdir -p "$bench"
verilator --binary --timing -j "${THREADS:-4}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/100fs \
    -I"$work/rtl" --top-module rxbf_tb -Mdir "$bench/obj" \
    "$work"/rtl/lib/*.v "$work"/rtl/group/*.v "$work"/rtl/top/*.v "$work"/models/*.v "$src/tb/rxbf_tb.sv" \
    > "$bench/build.log" 2>&1 || { echo "FAIL: the bench does not build on the unmended RTL"; tail -5 "$bench/build.log"; exit 1; }
(cd "$root" && "$bench/obj/Vrxbf_tb" +test=reset_seq_full) > "$bench/run.log" 2>&1
samples=$(grep -c "^ERROR at .*: line [0-9]* sample [0-9]*: got" "$bench/run.log")
if grep -q "^run reset_seq_full: .* samples taken" "$bench/run.log" && grep -q "^BENCH FAIL" "$bench/run.log" \
        && [ "${samples:-0}" -gt 0 ]; then
    echo "bench run reset_seq_full fails as it must: $(grep '^run reset_seq_full: .* samples taken' "$bench/run.log")"
else
    echo "FAIL: the bench run reset_seq_full does not fail on the unmended RTL as it must"
    tail -5 "$bench/run.log"
    status=1
fi

[ "$status" -eq 0 ] && echo "PASS: both tests fail on the unmended RTL"
exit $status
