#!/bin/bash
# ============================================================================
# release_checksums.sh: checksums of the final layouts and constraint views
# ============================================================================
# Usage: scripts/release_checksums.sh [BUILD]
#
# Prints the MD5 of the final DEF and GDS of releases 1.0, 2.0, 3.0, 3.1 and
# 3.2 (the ECO's top for 3.2) and of the SDC views of make handoff, and the SHA-256 of each
# partition GDS with its dates cleared (scripts/gds_checksum.py), so that a
# rebuild after a change to the flow, constraints, tools or Makefile can be
# compared with an earlier one. A missing file fails the script.
set -eu -o pipefail
build=${1:-build}
cd "$(dirname "$0")/.."
files=(
    rxbf_group/final.def rxbf_top/final.def rxbf_top/final.gds
    rxbf_group_compact/final.def rxbf_top_compact/final.def rxbf_top_compact/final.gds
    rxbf_group_1150/final.def rxbf_top_1150/final.def rxbf_top_1150/final.gds
    rxbf_group_spare/final.def rxbf_top_spare/final.def rxbf_top_spare/final.gds
    eco2/rxbf_top/final.def eco2/rxbf_top/final.gds
)
for level in rxbf_group rxbf_top rxbf_group_compact rxbf_top_compact \
        rxbf_group_1150 rxbf_top_1150 rxbf_group_spare rxbf_top_spare rxbf_top_eco2; do
    module=${level%%_eco2}
    module=${module%%_compact}
    module=${module%%_1150}
    module=${module%%_spare}
    for mode in func shift capture; do
        files+=("handoff/$level/${module}_$mode.sdc")
    done
done
status=0
for f in "${files[@]}"; do
    if [ ! -f "$build/$f" ]; then
        echo "MISSING  $f"
        status=1
        continue
    fi
    printf '%s  %s\n' "$(md5sum < "$build/$f" | cut -c1-32)" "$f"
done
for f in rxbf_group/final.gds rxbf_group_compact/final.gds rxbf_group_1150/final.gds rxbf_group_spare/final.gds; do
    if [ ! -f "$build/$f" ]; then
        echo "MISSING  $f"
        status=1
        continue
    fi
    printf '%s  %s, dates cleared\n' "$(python3 scripts/gds_checksum.py "$build/$f" | cut -d' ' -f1)" "$f"
done
exit $status
