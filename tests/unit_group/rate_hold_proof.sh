#!/bin/sh
# ============================================================================
# rate_hold_proof.sh: the focus-table rate hold mutant on the rate path
# ============================================================================

set -u
cd "$(dirname "$0")/../.."
ROOT=$(pwd)

# The first argument picks the word register J. J = 1 is the mutant that the
# mutant check of sign-off leaves alive. J = 2 is the control, whose register
# is read from its held value, and a difference must be found there.
J=${1:-1}
TAG=""
[ "${STROBE:-low}" = interface ] && TAG="_interface_${RESET:-once}_${CTL:-free}"
WORK=${WORK:-$ROOT/build/unit_group/rate_hold_proof_j$J$TAG}
LIMIT=${LIMIT:-1200}

# afe_strobe is held low unless STROBE=free or STROBE=interface. The frame
# counter then runs 0 to 15 from the reset, as a strobe every 16 cycles keeps
# it once aligned (strobe_q comes with the counter at 0 and sets it to 1, as
# counting would), and nothing else in the harness reads the strobe.
STROBE=${STROBE:-low}
HOLD_STROBE="delete -port miter/in_afe_strobe
connect -set in_afe_strobe 1'b0"
[ "$STROBE" = low ] || HOLD_STROBE=""

# STROBE=interface drives the miter from tests/unit_group/rate_hold_env.v. The
# reset is asserted in the first cycle, and afe_strobe is high once in every
# 16 cycles (Interface Specification, section 2) at any phase against the
# release. RESET=any lets the reset fall and rise again after the first
# cycle. CTL=interface holds ctl_* for the frame and keeps ctl_start and
# ctl_run low after reset cycles (sections 7 and 9). RESET=any needs it,
# because a free ctl_run can be sampled before the first strobe after a
# second reset and then reads rates loaded before that reset.
RESET=${RESET:-once}
CTL=${CTL:-free}
DEPTH=${DEPTH:-64}
ENV=""
AIGER_MAP=""
PDR_CEX=""
if [ "$STROBE" = interface ]; then
    case "$RESET/$CTL" in
        once/free|once/interface|any/free|any/interface) ;;
        *) echo "rate_hold_proof: RESET is once or any, CTL is free or interface"; exit 2 ;;
    esac
    RESET_ONCE=1
    CTL_FRAMED=0
    [ "$RESET" = any ] && RESET_ONCE=0
    [ "$CTL" = interface ] && CTL_FRAMED=1
    ENV="read_verilog tests/unit_group/rate_hold_env.v
hierarchy -top rate_hold_env -chparam RESET_ONCE $RESET_ONCE -chparam CTL_FRAMED $CTL_FRAMED
proc; flatten; opt_clean"
    AIGER_MAP="-map $WORK/miter.aim"
    PDR_CEX="; write_cex -a pdr_cex.aiw"
fi

# Work folder
rm -rf "$WORK"
mkdir -p "$WORK"
cp -r rtl "$WORK/rtl_mutant"

# Copy in which g_j[J].rate_q clears bit 11 whenever it holds
python3 - "$WORK/rtl_mutant/group/focus_tbl.v" "$J" <<'EOF' || exit 2
import sys
path, j = sys.argv[1], sys.argv[2]
text = open(path).read()
old = ("                    w_q <= rd1[96 + 8 * j +: 8];\n"
       "                end\n")
new = ("                    w_q <= rd1[96 + 8 * j +: 8];\n"
       "                end else if (j == %s) begin\n"
       "                    rate_q[11] <= 1'b0;\n"
       "                end\n" % j)
if text.count(old) != 1:
    sys.exit("rate_hold_proof: the word register block is not found once in focus_tbl.v")
open(path, "w").write(text.replace(old, new))
EOF

# Miter, written as AIGER
# Every other input is free, the reset included. Registers and table words
# start at zero in both designs, and a table output that its model leaves
# unknown reads zero in both.
sources() {
    echo "models/fakeram7_64x256.v $1/group/afe_capture.v $1/group/group_ctl.v $1/group/focus_tbl.v tests/unit_group/rate_hold_harness.v"
}
cat > "$WORK/miter.ys" <<EOF
read_slang --top rate_hold_harness --ignore-assertions -Irtl $(sources rtl)
hierarchy -top rate_hold_harness
proc; flatten; memory -nomap; opt_clean
rename rate_hold_harness gold
design -stash gold
read_slang --top rate_hold_harness --ignore-assertions -I$WORK/rtl_mutant $(sources "$WORK/rtl_mutant")
hierarchy -top rate_hold_harness
proc; flatten; memory -nomap; opt_clean
rename rate_hold_harness gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
$HOLD_STROBE
$ENV
memory_map
opt -fast
techmap
opt -fast
setundef -undriven -zero
setundef -zero
setundef -init -zero
dffunmap
aigmap
opt_clean
write_aiger $AIGER_MAP $WORK/miter.aig
EOF
[ "$STROBE" = interface ] && echo "write_rtlil $WORK/miter_aig.il" >> "$WORK/miter.ys"
yosys -q -l "$WORK/yosys.log" "$WORK/miter.ys" > /dev/null 2>&1 || {
    echo "rate_hold_proof: the miter was not built, see $WORK/yosys.log"; exit 2; }

# Bounded check on the whole miter
if [ "$STROBE" = interface ]; then
    (cd "$WORK" && timeout $((LIMIT + 300)) yosys-abc -c \
        "read_aiger miter.aig; strash; bmc3 -F $DEPTH -T $LIMIT; write_cex -a bmc_cex.aiw" \
        > bmc.log 2>&1)
fi

# Signal correspondence, then PDR
(cd "$WORK" && timeout $((LIMIT + 300)) yosys-abc -c \
    "read_aiger miter.aig; print_stats; strash; &get -n; &scl; &lcorr; &scorr; &put; print_stats; pdr -T $LIMIT$PDR_CEX" \
    > abc.log 2>&1)
sed 's/\x1b\[[0-9;]*m//g' "$WORK/abc.log" | grep -E "i/o ="

# Counterexample replay
# The witness keeps only the inputs of each frame. Every latch starts at zero,
# so the initial state line is rebuilt for the whole miter, which also serves a
# PDR witness taken after signal correspondence.
replay() {
    LATCHES=$(head -1 "$WORK/miter.aig" | cut -d' ' -f4)
    { printf '1\nb0\n'; python3 -c "print('0' * $LATCHES)"; sed -e '1d' -e '/DONE/d' "$1"; echo .; } \
        > "$WORK/cex.aiw"
    yosys -q -l "$WORK/sim.log" -p "read_rtlil $WORK/miter_aig.il; sim -clock clk_core \
        -r $WORK/cex.aiw -map $WORK/miter.aim -scope rate_hold_env -vcd $WORK/cex.vcd" \
        > /dev/null 2>&1 || return 1
    python3 tests/unit_group/rate_hold_trace.py "$WORK/cex.vcd"
}

# Verdict from the reset
if [ "$STROBE" = interface ]; then
    MODE="STROBE=interface RESET=$RESET CTL=$CTL"
    BMC_FRAMES=$(sed -n 's/.*No output asserted in \([0-9]*\) frames.*/\1/p' "$WORK/bmc.log")
    grep -E "was asserted in frame|No output asserted" "$WORK/bmc.log"
    grep -E "Verification of invariant|Property proved|was asserted in frame" "$WORK/abc.log"
    CEX=""
    grep -q "was asserted in frame" "$WORK/abc.log" && CEX="$WORK/pdr_cex.aiw"
    grep -q "was asserted in frame" "$WORK/bmc.log" && CEX="$WORK/bmc_cex.aiw"
    if [ -n "$CEX" ]; then
        if grep -q "Property proved" "$WORK/abc.log"; then
            echo "rate_hold_proof j=$J $MODE: PDR and the bounded check disagree, no answer"
            exit 2
        fi
        replay "$CEX" || {
            echo "rate_hold_proof j=$J $MODE: the counterexample did not replay, see $WORK/sim.log"
            exit 2; }
        echo "rate_hold_proof j=$J $MODE: the outputs differ"
        exit 1
    fi
    if grep -q "Property proved" "$WORK/abc.log"; then
        echo "rate_hold_proof j=$J $MODE: proved equal from the reset," \
            "no difference in ${BMC_FRAMES:-0} frames of the bounded check"
        exit 0
    fi
    tail -3 "$WORK/abc.log"
    if [ -n "$BMC_FRAMES" ]; then
        echo "rate_hold_proof j=$J $MODE: equal for $BMC_FRAMES frames from the reset," \
            "no unbounded answer, see $WORK/abc.log"
    else
        echo "rate_hold_proof j=$J $MODE: no answer, see $WORK/bmc.log and $WORK/abc.log"
    fi
    exit 2
fi

# Verdict
if grep -q "Property proved" "$WORK/abc.log"; then
    grep -E "Invariant|Verification of invariant|Property proved" "$WORK/abc.log"
    echo "rate_hold_proof j=$J: proved equal"
    exit 0
fi
if grep -q "was asserted in frame" "$WORK/abc.log"; then
    grep "was asserted in frame" "$WORK/abc.log"
    echo "rate_hold_proof j=$J: the outputs differ"
    exit 1
fi
tail -3 "$WORK/abc.log"
echo "rate_hold_proof j=$J: no answer, see $WORK/abc.log"
exit 2
