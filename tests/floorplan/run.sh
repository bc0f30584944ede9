#!/bin/sh
# ============================================================================
# run.sh: floorplan and flow checks fail on a spoiled partition
# ============================================================================

# Arguments and work folder
set -u
cd "$(dirname "$0")/../.."
source_build=$1
placed=$2
variant=${3:-release}
work=${4:-$source_build/floorplan_test}
export RXBF_VARIANT=$variant
pnr=${PNR_RUN:?PNR_RUN is set by the Makefile}
rm -rf "$work"
mkdir -p "$work/reports"

# Starting utilization off the release's target
# 61% lies over the 54% of releases 1.0 and 1.1, and 54% far under the 70% of
# the compact outline.
spoiled=61.0
[ "$variant" = compact ] && spoiled=54.0
sed "s|utilization (cells + macros) / core [0-9.]*%|utilization (cells + macros) / core $spoiled%|" \
    "$source_build/reports/1_floorplan.txt" > "$work/reports/1_floorplan.txt"
cp "$source_build/reports/scan_chains.txt" "$work/reports/"

# Spoiled copy
RXBF_LEVEL=rxbf_group RXBF_BUILD=$work RXBF_CHECK_ODB=$placed RXBF_SPOILED_ODB=$work/spoiled.odb \
    $pnr tests/floorplan/spoil.tcl > "$work/spoil.log" 2>&1 || { tail -20 "$work/spoil.log"; exit 1; }

# Both checks must fail
if RXBF_LEVEL=rxbf_group RXBF_BUILD=$work RXBF_CHECK_ODB=$work/spoiled.odb \
    $pnr scripts/check_floorplan.tcl > "$work/check.log" 2>&1; then
    echo "FAIL: the floorplan check passed a spoiled database ($work/check.log)"
    exit 1
fi

if RXBF_LEVEL=rxbf_group RXBF_BUILD=$work RXBF_CHECK_ODB=$work/spoiled.odb RXBF_MODE=impl \
    $pnr scripts/ci_flow_checks.tcl >> "$work/check.log" 2>&1; then
    echo "FAIL: the flow checks passed a spoiled database ($work/check.log)"
    exit 1
fi

# Every fault caught
# The spoiled copy of the speed grade also has a core one grid step wider.
core_fault=
[ "$variant" = grade ] && core_fault='FAIL  core 129.168 x 129.600 um (release grade keeps 128.736 x 129.600 um)'
status=0
for fault in \
    "FAIL  starting utilization $spoiled%" \
    'FAIL  macro u_tbl.u_tbl1: orientation R0' \
    'FAIL  keep-outs .*: 1 cells inside' \
    'FAIL  pin edges and layers: .*afe_strobe on {M5 north}' \
    'FAIL  highest signal routing layer M7' \
    'FAIL  chain 0: .*ends at 2 scan loads' \
    'FAIL  chain 1: 0 flops' \
    'FAIL  chain 3: .*clocks {clk_spare clk_core}' \
    'FAIL  scan flops on the chains' \
    'FAIL  impl: check_setup' \
    'FAIL  legal placement' \
    'FAIL  supply pins on their rail: 1 off it' \
    ${core_fault:+"$core_fault"}
do
    if grep -q -- "$fault" "$work/check.log"; then
        echo "caught: $fault"
    else
        echo "MISSED: $fault"
        status=1
    fi
done
[ $status -eq 0 ] && echo "floorplan and flow checks: every spoiled item failed" || echo "see $work/check.log"
exit $status
