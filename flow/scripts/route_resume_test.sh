#!/bin/bash
# Test of the resumable detailed route (flow/scripts/route_resume.sh with the
# hook flow/scripts/top_detail_route.tcl), on the flow's small example design
# (gcd on asap7, in OpenROAD-flow-scripts), on guides in pieces of 2 gcells
# and one thread:
#   1. global route;
#   2. the route starts from the global route and is killed once its second
#      snapshot exists; a truncated copy of a snapshot is then put in as the
#      newest, which the resume must skip and delete;
#   3. the route runs again, must resume from a snapshot that reads whole,
#      keep the stopped run's log, end with no violations and delete its
#      snapshot folder;
#   4. every net's guides in the routed database must equal those of the
#      global route, as the hook puts the whole guides back.
# With ROUTE_RESUME_DROP_NET=1, the bad case, one net's line is taken out of
# the saved guides before the resume, so that net keeps its pieces: the test
# must fail on step 4.
# Usage: flow/scripts/route_resume_test.sh [OUT]   (OUT: build/route_resume)
set -uo pipefail
cd "$(dirname "$0")/../.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
out=$(realpath -m "${1:-build/route_resume}")
fail() { echo "route_resume_test: FAIL: $*"; exit 1; }
unset MAKEFLAGS MFLAGS MAKELEVEL
work=$out/work
results=$work/results/asap7/gcd/base
logs=$work/logs/asap7/gcd/base
snap=$out/snapshots/key
orfs=(make --no-print-directory -j1 -C "$FLOW_HOME" DESIGN_CONFIG=./designs/asap7/gcd/config.mk
      FLOW_HOME="$FLOW_HOME" NUM_CORES=1 WORK_HOME="$work")
route=(flow/scripts/route_resume.sh "$snap" "$results" "$logs" -- "${orfs[@]}"
       PRE_DETAIL_ROUTE_TCL="$(realpath flow/scripts/top_detail_route.tcl)" GUIDE_PIECE_GCELLS=2 do-5_2_route)

rm -rf "$out"
mkdir -p "$out"
"${orfs[@]}" grt > "$out/grt.log" 2>&1 || fail "global route, see $out/grt.log"

setsid "${route[@]}" > "$out/first.log" 2>&1 &
first=$!
for _ in $(seq 3000); do
    [ -f "$snap/run1/drt_iter1.odb" ] && break
    kill -0 $first 2>/dev/null || break
    sleep 0.1
done
[ -f "$snap/run1/drt_iter1.odb" ] || fail "the first route wrote no second snapshot, see $out/first.log"
kill -- -$first
wait $first
kill -0 $first 2>/dev/null && fail "the first route did not stop"
grep -q "route written" "$out/first.log" && fail "the first route ended before it was stopped"
[ -f "$snap/guides.tcl" ] || fail "the first route wrote no saved guides"
newest=$(ls -1v "$snap"/run1/drt_iter*.odb | tail -n 1)
n=$(basename "$newest" .odb | sed 's/drt_iter//')
head -c 100000 "$newest" > "$snap/run1/drt_iter$((n + 1)).odb"
if [ "${ROUTE_RESUME_DROP_NET:-0}" = 1 ]; then
    sed -i 1d "$snap/guides.tcl"
fi

"${route[@]}" > "$out/second.log" 2>&1 || fail "the resumed route failed, see $out/second.log"
grep -q "drt_iter$((n + 1)).odb does not read whole" "$out/second.log" \
    || fail "the truncated snapshot was not skipped, see $out/second.log"
grep -q "resuming from $snap/run1/drt_iter" "$out/second.log" || fail "the route did not resume, see $out/second.log"
grep -q "guide_pieces: resumed on pieces" "$logs/5_2_route.log" || fail "the hook did not read the saved guides"
[ -f "$logs/5_2_route.run1.log" ] || fail "the stopped run's log was not kept"
last=$(grep "Number of violations" "$logs/5_2_route.log" | tail -n 1)
[ -n "$last" ] || fail "no violation count in $logs/5_2_route.log"
[[ "$last" == *"= 0." ]] || fail "the resumed route ended with violations: $last"
[ -d "$snap" ] && fail "the snapshot folder was not deleted"

for db in 5_1_grt 5_2_route; do
    cat > "$out/$db.tcl" <<EOF
source $(realpath flow/scripts/guide_pieces.tcl)
read_db $results/$db.odb
set ch [open $out/$db.guides w]
foreach net [[ord::get_db_block] getNets] {
    foreach guide [\$net getGuides] { puts \$ch [list [\$net getName] [guide_pieces::record \$guide]] }
}
close \$ch
EOF
    openroad -no_init -no_splash -exit "$out/$db.tcl" > "$out/$db.guides.log" 2>&1 \
        || fail "reading the guides of $db, see $out/$db.guides.log"
done
[ -s "$out/5_1_grt.guides" ] || fail "no guides in the global route"
cmp -s "$out/5_1_grt.guides" "$out/5_2_route.guides" \
    || fail "the routed database's guides are not the global route's: diff $out/5_1_grt.guides $out/5_2_route.guides"
echo "route_resume_test: PASS: stopped after snapshot $n, resumed from $(sed -n 's/^route_resume: resuming from //p' "$out/second.log"), skipped the truncated one, 0 violations ($last), $(wc -l < "$out/5_1_grt.guides") guides as global-routed"
