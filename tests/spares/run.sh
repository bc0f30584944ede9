#!/bin/sh
# ============================================================================
# run.sh: spare checks fail on spoiled DEF copies
# ============================================================================

# Arguments
set -u
usage="usage: run.sh [--synthetic] [--work DIR] rxbf_group|rxbf_top DEF [GROUP_DEF]"
synthetic=0
work=
while [ $# -gt 0 ]; do
    case $1 in
        --synthetic) synthetic=1 ;;
        --work) work=$2; shift ;;
        -*) echo "$usage"; exit 2 ;;
        *) break ;;
    esac
    shift
done
[ $# -ge 2 ] || { echo "$usage"; exit 2; }
level=$1
for input in "$2" ${3:+"$3"}; do
    [ -f "$input" ] || { echo "FAIL    no DEF $input"; exit 2; }
done
def=$(realpath "$2")
group_def=
[ $# -ge 3 ] && group_def=$(realpath "$3")
[ -n "$work" ] && work=$(realpath -m "$work")
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
check="$python scripts/spare_check.py"
spoil="$python tests/spares/spoil.py"
[ -n "$work" ] || work=$(mktemp -d)
mkdir -p "$work"
tab=$(printf '\t')
status=0

# Unspoiled input
if [ $synthetic -eq 1 ]; then
    $spoil inject "$level" "$def" --cover -o "$work/base.def" || exit 2
    def=$work/base.def
    if [ -n "$group_def" ]; then
        $spoil inject rxbf_group "$group_def" --cover -o "$work/group.def" || exit 2
        group_def=$work/group.def
    fi
fi

# The four checks run side by side on one DEF and leave NAME.CHECK.{txt,rc}.
run_checks() {
    name=$1
    input=$2
    counts_args=
    [ -n "$group_def" ] && counts_args="--group-def $group_def"
    for item in reach clocks counts map; do
        case $item in
            counts) extra=$counts_args ;;
            map) extra="--out $work/$name.map.tsv" ;;
            *) extra= ;;
        esac
        ( $check $item "$level" "$input" $extra > "$work/$name.$item.txt" 2>&1
          echo $? > "$work/$name.$item.rc" ) &
    done
    wait
}

run_checks base "$def"
for item in reach clocks counts map; do
    if [ "$(cat "$work/base.$item.rc")" = 0 ]; then
        echo "pass    unspoiled $item"
    else
        echo "FAIL    unspoiled $item, exit $(cat "$work/base.$item.rc") ($work/base.$item.txt)"
        grep -m 3 -E '^(FAIL|ERROR)' "$work/base.$item.txt" | sed 's/^/        /'
        status=1
    fi
done

# Spoiled copies
for mode in reach-move reach-master reach-domain clocks-gate clocks-domain counts-delete map-none; do
    $spoil "$mode" "$level" "$def" -o "$work/$mode.def" --expect "$work/$mode.expect" > "$work/$mode.spoil.txt" 2>&1
    result=$?
    if [ $result -eq 3 ]; then
        echo "n/a     $mode: $(sed 's/^not applicable: //' "$work/$mode.spoil.txt")"
        continue
    elif [ $result -ne 0 ]; then
        echo "FAIL    $mode: no spoiled copy, $(tail -n 1 "$work/$mode.spoil.txt")"
        status=1
        continue
    fi
    run_checks "$mode" "$work/$mode.def"

    # Checks named in the expectations must fail with every expected line, the others pass
    mode_status=0
    shown=
    for item in reach clocks counts map; do
        result=$(cat "$work/$mode.$item.rc")
        report=$work/$mode.$item.txt
        if grep -q "^$item$tab" "$work/$mode.expect"; then
            if [ "$result" != 1 ]; then
                echo "FAIL    $mode: $item exited $result, expected 1 ($report)"
                mode_status=1
            fi
            while IFS="$tab" read -r expected text; do
                [ "$expected" = "$item" ] || continue
                if grep -q -F -- "$text" "$report"; then
                    line=$(grep -m 1 -F -- "$text" "$report" | cut -c 1-150)
                    [ "$line" = "$shown" ] || echo "caught  $mode: $line"
                    shown=$line
                else
                    echo "MISSED  $mode: $item does not say: $text ($report)"
                    mode_status=1
                fi
            done < "$work/$mode.expect"
        elif [ "$result" != 0 ]; then
            echo "FAIL    $mode: $item exited $result on a spoil aimed elsewhere ($report)"
            mode_status=1
        fi
    done
    if [ $mode_status -eq 0 ]; then
        rm -f "$work/$mode.def"
    else
        status=1
    fi
done

if [ $status -eq 0 ]; then
    echo "spare checks: unspoiled $level passes, every spoiled copy fails as expected ($work)"
else
    echo "spare checks: FAIL, see $work"
fi
exit $status
