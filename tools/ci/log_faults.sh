#!/bin/sh
# ============================================================================
# log_faults.sh: constraint and stage faults in tool logs
# ============================================================================

set -u

# gatesyn: SDC-002 is an SDC line that it could not run (a name that matches
# nothing among them). laypnr: names not found, commands left with an empty
# list, delays against a clock that does not exist, and errors.
pattern='\[SDC-[0-9]+\]|^ERROR|\[ERROR |\[WARNING STA-(0138|0349|0351|036[0-9]|047[0-9]|9736)\]|not found\.$'

# Each log, exit 1 on a fault and 2 on a missing log
status=0
for log in "$@"; do
    if [ ! -s "$log" ]; then
        echo "missing log: $log"
        status=2
        continue
    fi
    if grep -E -n "$pattern" "$log" > /dev/null; then
        grep -E -n "$pattern" "$log" | head -20 | sed "s|^|$log:|"
        [ "$status" -eq 2 ] || status=1
    fi
done
exit $status
