#!/bin/sh
# ============================================================================
# sim.sh: four-state simulation with Poppy
# ============================================================================

set -eu

# Arguments
if [ $# -lt 3 ]; then
    echo "usage: tools/sim.sh TOP SEED [+incdir+DIR] FILE... [+PLUSARG]..." >&2
    exit 2
fi
top=$1
seed=$2
shift 2

# Compile and run at once
# The exit code is Poppy's, 1 on $error or a failed assertion.
exec poppy sim --top "$top" --seed "$seed" --threads "${THREADS:-4}" "$@"
