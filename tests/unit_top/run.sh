#!/bin/sh
# ============================================================================
# run.sh: unit tests of the rxbf_top units
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)
OUT=${UNIT_TOP_OUT:-$ROOT/build/unit_top}
VEC=$OUT/vec

# Simulators and benches
SIMS=${1:-all}
shift 2>/dev/null || true
BENCHES=${*:-"tb_cic_dec tb_comp_fir tb_out_stage tb_cmd_decode tb_cmd_cdc"}
PY=${PYTHON:-python3}

# Vectors
mkdir -p "$VEC"
$PY tests/unit_top/gen_vectors.py "$VEC" || { echo "FAIL: vector generation"; exit 1; }

# Design files of each bench
files_of() {
    case $1 in
        tb_cic_dec)    echo "rtl/top/cic_dec.v" ;;
        tb_comp_fir)   echo "rtl/top/comp_fir.v rtl/top/fir_mul.v rtl/lib/sram_64x256_sp.v rtl/lib/regfile_128x64_1r1w.v models/fakeram7_64x256.v models/fakeregfile_128x64.v" ;;
        tb_out_stage)  echo "rtl/top/out_stage.v" ;;
        tb_cmd_decode) echo "rtl/top/cmd_decode.v" ;;
        tb_cmd_cdc)    echo "rtl/top/cmd_cdc.v rtl/lib/sync_2ff.v rtl/lib/rst_sync.v" ;;
        *) echo "" ;;
    esac
}

# Build and run
status=0
summary=""
for sim in verilator four_state; do
    [ "$SIMS" = all ] || [ "$SIMS" = "$sim" ] || continue
    for tb in $BENCHES; do
        files=$(files_of "$tb")
        if [ -z "$files" ]; then
            echo "FAIL: unknown bench $tb"; status=1; continue
        fi
        dir=$OUT/$sim/$tb
        rm -rf "$dir"
        mkdir -p "$dir"
        log=$dir/run.log
        case $sim in
            verilator)
                verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
                    -Irtl -I"$VEC" --top-module "$tb" -Mdir "$dir/obj" \
                    $files "tests/unit_top/$tb.sv" > "$dir/build.log" 2>&1 \
                    && "$dir/obj/V$tb" +vec="$VEC" > "$log" 2>&1
                ;;
            four_state)
                THREADS=4 tools/sim.sh "$tb" 1 +incdir+rtl +incdir+"$VEC" \
                    $files "tests/unit_top/$tb.sv" +vec="$VEC" > "$log" 2>&1
                ;;
        esac
        rc=$?
        if [ $rc -eq 0 ] && grep -q "^$tb PASS" "$log"; then
            line=$(grep "^$tb PASS" "$log")
            summary="$summary
$sim $line"
        else
            status=1
            summary="$summary
$sim $tb FAIL (exit $rc, see ${log#$ROOT/})"
        fi
    done
done

# Summary
echo "$summary"
exit $status
