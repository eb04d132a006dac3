#!/usr/bin/env bash
set -uo pipefail

stage=${1:?usage: scripts/flat_sta.sh STAGE [func|shift|capture|mbist|FILE.sdc]...}
shift
modes=${*:-func shift capture mbist}
flow=${FLOW_BUILD:-build/flow}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
work=build/scripts/flat_sta/$stage
mkdir -p "$work"
touch "$work/started"

fail() {
    echo "flat sta: $*: FAIL"
    exit 1
}

# LIBERTY
libraries() {
    local corner=$1 vt lib
    for vt in RVT LVT SLVT; do
        for lib in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_{AO_${vt}_${corner}_nldm_211120.lib.gz,INVBUF_${vt}_${corner}_nldm_220122.lib.gz,OA_${vt}_${corner}_nldm_211120.lib.gz,SIMPLE_${vt}_${corner}_nldm_211120.lib.gz,SEQ_${vt}_${corner}_nldm_220123.lib}; do
            [[ -f $lib ]] || fail "no $lib"
            echo -n "$lib "
        done
    done
    echo "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib $FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib"
}

# NETLISTS
for level in dsu_partition dsu_top; do
    database=$flow/$level/results/$stage.odb
    [[ -f $database ]] || fail "no $database"
    DATABASE=$database NETLIST=$work/$level.v timeout 600 openroad -exit -no_splash -threads 1 \
        scripts/scan_shift_netlist.tcl > "$work/$level.netlist.log" 2>&1 ||
        fail "writing the $level netlist from $database (see $work/$level.netlist.log)"
done

# PARASITICS
# A routed level brings its own SPEF. Before routing, each level's wires are
# estimated from placement, one set for both corners, since the platform
# gives one RC table.
parasitics=
for level in dsu_partition dsu_top; do
    spef=$flow/$level/results/$stage.spef
    if [[ ! -f $spef ]]; then
        [[ $stage == 3_* ]] || fail "no $spef"
        spef=$work/$level.placement.spef
        FLOW_HOME=$FLOW_HOME LIBERTY="$(libraries SS)" DATABASE=$flow/$level/results/$stage.odb SPEF=$spef \
            timeout 900 openroad -exit -no_splash -threads 1 scripts/flat_sta_parasitics.tcl \
            > "$work/$level.parasitics.log" 2>&1 || fail "estimating $level parasitics (see $work/$level.parasitics.log)"
        parasitics="placement estimates"
    fi
done
if [[ -z $parasitics ]]; then
    parasitics="extracted SPEF"
fi
spef_pairs="- $(ls "$flow/dsu_top/results/$stage.spef" 2>/dev/null || echo "$work/dsu_top.placement.spef")"
partition_spef=$(ls "$flow/dsu_partition/results/$stage.spef" 2>/dev/null || echo "$work/dsu_partition.placement.spef")
for part in 0 1 2 3 4 5 6 7; do
    spef_pairs+=" u_part$part $partition_spef"
done

clock_tree=1
if [[ $stage == [123]_* ]]; then
    clock_tree=0
fi
echo "flat sta $stage: dsu_top with eight u_partN netlists, parasitics from $parasitics, clocks $([[ $clock_tree == 1 ]] && echo propagated || echo ideal)"

# SESSIONS
jobs_running=0
labels=()
session() {
    local label=$1 log=$2
    shift 2
    env "$@" LABEL="$label" timeout 3600 sta -no_splash -exit scripts/flat_sta.tcl > "$log" 2>&1 &
    jobs_running=$((jobs_running + 1))
    if ((jobs_running >= 3)); then
        wait -n
        jobs_running=$((jobs_running - 1))
    fi
}

for corner in SS FF; do
    for mode in $modes; do
        if [[ -f $mode ]]; then
            sdc=$mode
            name=$(basename "${mode%.sdc}")
            mode=$(sed -n 's/^set mode \([a-z]*\)$/\1/p' "$sdc" | head -1)
        else
            sdc=constraints/dsu_top/$mode.sdc
            name=$mode
            [[ -f $sdc ]] || fail "no $sdc"
        fi
        label="$name $corner"
        labels+=("$label")
        session "$label" "$work/${name}_$corner.log" LIBERTY="$(libraries $corner)" \
            NETLISTS="$work/dsu_partition.v $work/dsu_top.v" DESIGN=dsu_top MODE="$mode" SDC="$sdc" \
            SPEF="$spef_pairs" CLOCK_TREE=$clock_tree
        # Partition alone for comparison
        if [[ $name == "$mode" && -f constraints/dsu_partition/$mode.sdc ]]; then
            session "$label" "$work/${mode}_${corner}_alone.log" LIBERTY="$(libraries $corner)" \
                NETLISTS="$work/dsu_partition.v" DESIGN=dsu_partition MODE="$mode" SDC="constraints/dsu_partition/$mode.sdc" \
                SPEF="- $partition_spef" CLOCK_TREE=$clock_tree
        fi
    done
done
wait

# SUMMARY
status=0
for label in "${labels[@]}"; do
    log=$work/${label/ /_}.log
    lines=$(grep "^flat sta $label: " "$log")
    figures=$(grep -c -E ": (worst setup|worst hold|partition hold)[ :]" <<< "$lines")
    if ((figures != 3)); then
        echo "flat sta $label: $figures of 3 figures reported (see $log): FAIL"
        status=1
    fi
    [[ -n $lines ]] && echo "$lines"
    grep -q ': FAIL$' <<< "$lines" && status=1

    # Partition hold against alone
    alone=$work/${label/ /_}_alone.log
    flat_hold=$(sed -n 's/.*: internal hold \(-\?[0-9.]*\) ps at .*/\1/p' "$work/${label/ /_}.log")
    alone_hold=$(sed -n 's/.*: internal hold \(-\?[0-9.]*\) ps at .*/\1/p' "$alone" 2>/dev/null)
    if [[ -n $flat_hold && -n $alone_hold ]]; then
        awk -v label="$label" -v flat="$flat_hold" -v alone="$alone_hold" 'BEGIN {
            printf "flat sta %s: register-to-register hold inside the partitions %.1f ps flat, %.1f ps alone (flat less alone %.1f ps)\n", label, flat, alone, flat - alone }'
    fi
done
for level in dsu_partition dsu_top; do
    if [[ $flow/$level/results/$stage.odb -nt $work/started ]]; then
        echo "flat sta: $flow/$level/results/$stage.odb changed during the run: FAIL"
        status=1
    fi
done
exit $status
