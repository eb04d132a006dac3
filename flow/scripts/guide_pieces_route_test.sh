#!/bin/bash
# Routing test of flow/scripts/guide_pieces.tcl: the flow's small example
# design (gcd on asap7, in OpenROAD-flow-scripts) is taken through global
# route once, and then detailed-routed twice from that database, once on the
# whole guides and once with them cut into pieces of GUIDE_PIECE_GCELLS
# gcells (2 unless set, so that most of its guides are cut). The test passes
# when the hook cut guides and put them back, and both routes write the same
# wires and vias. Its router takes a guides tiles iteration on the way.
# GUIDE_PIECES_HOOK names another hook in place of the script, for the bad
# case (tests/cases/guide_pieces_widened.tcl), which the test must fail.
# Usage: flow/scripts/guide_pieces_route_test.sh [OUT]   (OUT: build/guide_pieces)
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=$(realpath -m "${1:-build/guide_pieces}")
pieces=${GUIDE_PIECE_GCELLS:-2}
script=$(realpath "${GUIDE_PIECES_HOOK:-flow/scripts/guide_pieces.tcl}")
fail() { echo "guide_pieces_route_test: FAIL: $*"; exit 1; }
# Under make -j the flow's makefile would take the parent's job server and
# run its steps out of order: it runs alone, one step at a time.
unset MAKEFLAGS MFLAGS MAKELEVEL
orfs() {
    make --no-print-directory -j1 -C "$FLOW_HOME" DESIGN_CONFIG=./designs/asap7/gcd/config.mk \
        FLOW_HOME="$FLOW_HOME" NUM_CORES=2 "$@"
}
results() { echo "$out/$1/results/asap7/gcd/base"; }

rm -rf "$out"
mkdir -p "$out"
orfs WORK_HOME="$out/whole" grt > "$out/grt.log" 2>&1 || fail "global route, see $out/grt.log"
cp -a "$out/whole" "$out/pieces"
orfs WORK_HOME="$out/whole" do-5_2_route > "$out/whole.log" 2>&1 &
whole=$!
orfs WORK_HOME="$out/pieces" PRE_DETAIL_ROUTE_TCL="$script" GUIDE_PIECE_GCELLS="$pieces" \
    do-5_2_route > "$out/pieces.log" 2>&1
status=$?
wait $whole || fail "route on whole guides, see $out/whole.log"
[ $status = 0 ] || fail "route on pieces, see $out/pieces.log"

cut=$(sed -n 's/^guide_pieces: \([0-9]*\) guides over.*/\1/p' "$out/pieces.log")
back=$(sed -n 's/^guide_pieces: the guides of \([0-9]*\) nets put back.*/\1/p' "$out/pieces.log")
[ -n "$cut" ] && [ "$cut" -gt 0 ] || fail "the hook cut no guides ($out/pieces.log)"
[ -n "$back" ] && [ "$back" -gt 0 ] || fail "the hook put no guides back ($out/pieces.log)"
grep -q "guides tiles iteration" "$out/whole.log" || fail "the router took no guides tiles iteration"

for run in whole pieces; do
    echo "read_db $(results $run)/5_2_route.odb; write_def $out/$run.def" > "$out/$run.def.tcl"
    openroad -no_init -no_splash -exit "$out/$run.def.tcl" > "$out/$run.def.log" 2>&1 \
        || fail "write_def of $run, see $out/$run.def.log"
    sed -n '/^NETS /,/^END NETS/p' "$out/$run.def" > "$out/$run.nets"
    [ -s "$out/$run.nets" ] || fail "no NETS section in $out/$run.def"
done
if ! cmp -s "$out/whole.nets" "$out/pieces.nets"; then
    fail "the routes differ: diff $out/whole.nets $out/pieces.nets"
fi
echo "guide_pieces_route_test: PASS: $cut guides cut into pieces of $pieces gcells and put back on $back nets; routed wires and vias equal ($(grep -c ROUTED "$out/whole.nets") routed statements)"
