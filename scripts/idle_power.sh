#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# idle_power.sh : idle-to-full standard-cell power check
# ------------------------------------------------------------------------------
set -euo pipefail

limit=0.15
corner=slow_1p08V_125C
spef=
while [[ $# -gt 0 ]]; do
    case $1 in
        --limit)  limit=${2:?}; shift 2 ;;
        --corner) corner=${2:?}; shift 2 ;;
        --spef)   spef=${2:?}; shift 2 ;;
        *) echo "usage: $0 [--limit RATIO] [--corner CORNER] [--spef FILE]"; exit 2 ;;
    esac
done

cd "$(dirname "$0")/.."
root=$PWD
flow_dir=${FLOW_DIR:-build/flow}
signoff_dir=${SIGNOFF_DIR:-build/signoff/prattle_sbd}
work=${POWER_DIR:-build/idle_power}
threads=${POWER_THREADS:-4}
started=$SECONDS

fail() {
    echo "idle_power: $*"
    echo "IDLE_POWER FAIL"
    exit 1
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
# The scan flop models come first, so that they replace the kit's own.
models=(
    tb/sg13g2_sdfrbpq_model.v
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
bench=(tb/sbd_tb_memory.sv tb/prattle_sbd_tb.sv)
counter=(scripts/idle_power_nets.py tb/idle_power_count.cpp)
database=$flow_dir/final.odb
netlist=$flow_dir/final.v
sdc=sdc/prattle_sbd_func.sdc

for file in "${models[@]}" "${bench[@]}" "${counter[@]}" "$database" "$netlist" "$sdc"; do
    [[ -r $file ]] || fail "cannot read $file"
done

# The sign-off's extraction matches the layout only while it is not older than
# the database. After a newer layout the flow's own extraction is used.
if [[ -z $spef ]]; then
    for candidate in "$signoff_dir/parasitics/$corner.spef" "$flow_dir/final.spef"; do
        if [[ -r $candidate && ! $candidate -ot $database ]]; then
            spef=$candidate
            break
        fi
    done
    [[ -n $spef ]] || fail "no SPEF as recent as $database"
fi
[[ -r $spef ]] || fail "cannot read $spef"
echo "idle_power: $database, $netlist, $spef"
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------
stale=0
for file in "$netlist" "${models[0]}" "${bench[@]}" "${counter[@]}"; do
    [[ -x $work/obj/bench && ! $file -nt $work/obj/bench ]] || stale=1
done
if [[ $stale == 1 ]]; then
    # Filler instances have no ports and are left out of the simulated copy
    grep -v '^ sg13g2_fill_[0-9] [A-Za-z0-9_]* ();$' "$netlist" >"$work/final_cells.v"
    python3 scripts/idle_power_nets.py "$work/final_cells.v" "$work/nets.txt" "$work/idle_power_nets.sv" \
        || fail "cannot pack the nets of $netlist"

    rm -rf "$work/obj"
    echo "idle_power: building the netlist simulation"
    verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique \
        --top-module prattle_sbd_tb --Mdir "$work/obj" -o bench \
        --build-jobs "$threads" -j "$threads" -CFLAGS -O1 \
        "${models[@]}" "$work/final_cells.v" "${bench[@]}" "$work/idle_power_nets.sv" tb/idle_power_count.cpp \
        >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "netlist simulation build failed"; }
fi

# ------------------------------------------------------------------------------
# Workload windows
# ------------------------------------------------------------------------------
workload=(+test=workload +period_ns=8)
"$work/obj/bench" "${workload[@]}" >"$work/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/workload.log" || { tail -20 "$work/workload.log"; fail "workload run on the netlist did not pass"; }

declare -A windows checked
figures() {
    local -n table=$2
    local name value
    for name in full_start_ns full_end_ns idle_start_ns idle_end_ns; do
        value=$(awk -v name=$name '$1 == "FIGURE" && $2 == name { print $3 }' "$1")
        [[ $value =~ ^[0-9]+(\.[0-9]*)?$ ]] || fail "$1 has no number for $name"
        table[$name]=$value
    done
}
figures "$work/workload.log" windows

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
rm -f "$work/counts.txt"
"$work/obj/bench" "${workload[@]}" +activity_file="$work/counts.txt" \
    +full_from_ns=${windows[full_start_ns]} +full_to_ns=${windows[full_end_ns]} \
    +idle_from_ns=${windows[idle_start_ns]} +idle_to_ns=${windows[idle_end_ns]} \
    >"$work/activity.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/activity.log" || { tail -20 "$work/activity.log"; fail "activity run on the netlist did not pass"; }
[[ -s $work/counts.txt ]] || fail "activity run wrote no $work/counts.txt"

# The windows were taken from the first run, so the second must repeat it.
figures "$work/activity.log" checked
for name in "${!windows[@]}"; do
    [[ ${windows[$name]} == "${checked[$name]}" ]] || fail "$name differs between the workload and activity runs"
done

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
status=0
POWER_CORNER=$corner POWER_LIMIT=$limit POWER_WORK=$work \
POWER_DATABASE=$database POWER_SPEF=$spef POWER_SDC=$root/$sdc \
POWER_NETS=$work/nets.txt POWER_COUNTS=$work/counts.txt \
POWER_FULL_FROM=${windows[full_start_ns]} POWER_FULL_TO=${windows[full_end_ns]} \
POWER_IDLE_FROM=${windows[idle_start_ns]} POWER_IDLE_TO=${windows[idle_end_ns]} \
    openroad -no_splash -no_init -threads "$threads" -exit scripts/idle_power.tcl \
    >"$work/power.log" 2>&1 || status=$?
grep -E '^(idle_power|IDLE_POWER|\[ERROR|Error)' "$work/power.log" || true
echo "idle_power: $((SECONDS - started)) s"
if [[ $status != 0 ]] || ! grep -q '^IDLE_POWER PASS' "$work/power.log"; then
    grep -q '^IDLE_POWER FAIL' "$work/power.log" || echo "IDLE_POWER FAIL"
    exit 1
fi
