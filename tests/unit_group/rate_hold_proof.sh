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
WORK=${WORK:-$ROOT/build/unit_group/rate_hold_proof_j$J}
LIMIT=${LIMIT:-1200}

# afe_strobe is held low unless STROBE=free. The frame counter then runs 0 to
# 15 from the reset, as a strobe every 16 cycles keeps it once aligned
# (strobe_q comes with the counter at 0 and sets it to 1, as counting would),
# and nothing else in the harness reads the strobe.
STROBE=${STROBE:-low}
HOLD_STROBE="delete -port miter/in_afe_strobe
connect -set in_afe_strobe 1'b0"
[ "$STROBE" = low ] || HOLD_STROBE=""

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
write_aiger $WORK/miter.aig
EOF
yosys -q -l "$WORK/yosys.log" "$WORK/miter.ys" > /dev/null 2>&1 || {
    echo "rate_hold_proof: the miter was not built, see $WORK/yosys.log"; exit 2; }

# Signal correspondence, then PDR
(cd "$WORK" && timeout $((LIMIT + 300)) yosys-abc -c \
    "read_aiger miter.aig; print_stats; strash; &get -n; &scl; &lcorr; &scorr; &put; print_stats; pdr -T $LIMIT" \
    > abc.log 2>&1)
sed 's/\x1b\[[0-9;]*m//g' "$WORK/abc.log" | grep -E "i/o ="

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
