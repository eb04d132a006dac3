#!/bin/bash
# The top's detailed route (the flow's do-5_2_route step), resumable from a
# snapshot. The top's detailed route takes hours, and a stop of the machine
# ends every run, so the router writes the database after each iteration
# (flow/scripts/top_detail_route.tcl) and a later run of the stage starts from
# the last snapshot that reads whole, in place of the global route.
#
# Usage: route_resume.sh SNAPSHOTS RESULTS LOGS -- ORFS-COMMAND...
#   SNAPSHOTS  this stage's snapshot folder, named by the stage's key
#   RESULTS    the level's results folder (5_1_grt.odb in, 5_2_route.odb out)
#   LOGS       the level's log folder
#   ORFS-COMMAND  the flow's make command for do-5_2_route, with the hook
#
# A fresh route writes the whole guides of the nets that the hook cuts to
# SNAPSHOTS/guides.tcl and its snapshots to SNAPSHOTS/run1. A resumed route
# reads the newest snapshot that reads whole (newest run first, then newest
# iteration), from a scratch results folder where 5_1_grt.odb is that
# snapshot; its router starts again from its own first iteration on those
# wires, its hook puts the whole guides back from guides.tcl, and its
# snapshots go to the next run folder. The log of the stopped run is kept as
# LOGS/5_2_route.runN.log. Snapshots other than the newest two are deleted
# while the router runs, and the folder once the route has ended; the
# folders of other keys beside it are deleted at the start.
set -uo pipefail
[ $# -ge 5 ] && [ "$4" = "--" ] || { echo "usage: $0 SNAPSHOTS RESULTS LOGS -- ORFS-COMMAND..."; exit 2; }
snap=$1 results=$2 logs=$3
shift 4
say() { echo "route_resume: $*"; }

mkdir -p "$snap" "$logs"
for other in "$(dirname "$snap")"/*; do
    [ "$other" = "$snap" ] || { say "deleting the snapshots of another key, $other"; rm -rf "$other"; }
done

# The newest snapshot that openroad reads whole, if guides.tcl was written.
from=""
runs=$(ls -1d "$snap"/run* 2>/dev/null | sed 's/.*run//' | sort -n)
last_run=$(echo "$runs" | tail -n 1)
if [ -f "$snap/guides.tcl" ]; then
    for run in $(echo "$runs" | sort -rn); do
        for file in $(ls -1v "$snap/run$run"/drt_iter*.odb 2>/dev/null | tac); do
            check=$(mktemp)
            echo "read_db $file" > "$check.tcl"
            if openroad -no_init -no_splash -exit "$check.tcl" > "$check" 2>&1; then
                from=$file
            else
                say "$file does not read whole ($(tail -n 1 "$check")); deleting it"
                rm -f "$file"
            fi
            rm -f "$check" "$check.tcl"
            [ -n "$from" ] && break 2
        done
    done
fi

next=$(( ${last_run:-0} + 1 ))
if [ -n "$from" ]; then
    say "resuming from $from"
    scratch=$snap/resume
    rm -rf "$scratch"
    mkdir -p "$scratch"
    ln -s "$from" "$scratch/5_1_grt.odb"
    ln -s "$results/5_1_grt.sdc" "$scratch/5_1_grt.sdc"
    [ -f "$logs/5_2_route.log" ] && mv "$logs/5_2_route.log" "$logs/5_2_route.run$last_run.log"
    extra=(RESULTS_DIR="$scratch" GUIDE_PIECES_RESUME="$snap/guides.tcl" GUIDE_PIECES_SAVE= \
           ROUTE_SNAPSHOT_DIR="$snap/run$next")
else
    say "starting from the global route"
    rm -rf "$snap"/run* "$snap/resume" "$snap/guides.tcl"
    next=1
    scratch=""
    extra=(GUIDE_PIECES_SAVE="$snap/guides.tcl" ROUTE_SNAPSHOT_DIR="$snap/run1")
fi

( while sleep 30; do
      ls -1t "$snap"/run*/drt_iter*.odb 2>/dev/null | tail -n +3 | xargs -r rm -f
  done ) &
pruner=$!
trap 'kill $pruner 2>/dev/null' EXIT

"$@" "${extra[@]}"
status=$?
kill $pruner 2>/dev/null
wait $pruner 2>/dev/null
if [ $status != 0 ]; then
    say "the route stopped with status $status; its snapshots stay in $snap/run$next"
    exit $status
fi
if [ -n "$scratch" ]; then
    mv -f "$scratch/5_2_route.odb" "$results/5_2_route.odb" || exit 1
    [ -f "$scratch/maze.log" ] && mv -f "$scratch/maze.log" "$results/maze.log"
fi
[ -f "$results/5_2_route.odb" ] || { say "no $results/5_2_route.odb"; exit 1; }
rm -rf "$snap"
say "route written to $results/5_2_route.odb (run $next)"
