#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# idle_power.sh : idle-to-full standard-cell power check
# ------------------------------------------------------------------------------
set -euo pipefail

limit=0.15
corner=slow_1p08V_125C
while [[ $# -gt 0 ]]; do
    case $1 in
        --limit)  limit=${2:?}; shift 2 ;;
        --corner) corner=${2:?}; shift 2 ;;
        *) echo "usage: $0 [--limit RATIO] [--corner CORNER]"; exit 2 ;;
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
bench=(tb/sbd_tb_memory.sv tb/prattle_sbd_tb.sv tb/idle_power_probe.sv)
database=$flow_dir/final.odb
netlist=$flow_dir/final.v
spef=$signoff_dir/parasitics/$corner.spef
sdc=sdc/prattle_sbd_func.sdc

for file in "${models[@]}" "${bench[@]}" "$database" "$netlist" "$spef" "$sdc"; do
    [[ -r $file ]] || fail "cannot read $file"
done
mkdir -p "$work"

# ------------------------------------------------------------------------------
# Netlist simulation
# ------------------------------------------------------------------------------
# Filler instances have no ports and are left out of the simulated copy
stale=0
for file in "$netlist" "${models[0]}" "${bench[@]}"; do
    [[ -x $work/obj/bench && ! $file -nt $work/obj/bench ]] || stale=1
done
if [[ $stale == 1 ]]; then
    grep -v '^ sg13g2_fill_[0-9] [A-Za-z0-9_]* ();$' "$netlist" >"$work/final_cells.v"

    # Every port bit and wire of the flat netlist, in one vector to the counter
    awk '$1 == "input" || $1 == "output" {
             sub(/;$/, "")
             if ($2 ~ /^\[/) {
                 split(substr($2, 2, length($2) - 2), range, ":")
                 for (i = range[2]; i <= range[1]; i++) print $3 "[" i "]"
             } else {
                 print $2
             }
         }
         $1 == "wire" { sub(/^ *wire /, ""); sub(/;$/, ""); print }' "$work/final_cells.v" >"$work/nets.txt"
    count=$(wc -l <"$work/nets.txt")
    (( count > 0 )) || fail "no nets in $netlist"
    {
        echo "bind prattle_sbd idle_power_nets #(.COUNT($count)) u_idle_power_nets (.nets({"
        tac "$work/nets.txt" | sed '$! s/$/,/'
        echo "}));"
    } >"$work/net_counter.sv"

    rm -rf "$work/obj"
    echo "idle_power: building the netlist simulation"
    verilator --binary --timing --timescale 1ns/1ps \
        -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
        --x-initial unique --x-assign unique \
        --top-module prattle_sbd_tb --Mdir "$work/obj" -o bench \
        --build-jobs $threads -j $threads -CFLAGS -O1 \
        "${models[@]}" "$work/final_cells.v" "${bench[@]}" "$work/net_counter.sv" \
        >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "netlist simulation build failed"; }
fi

# ------------------------------------------------------------------------------
# Workload windows
# ------------------------------------------------------------------------------
workload=(+test=workload +period_ns=8)
"$work/obj/bench" "${workload[@]}" >"$work/workload.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/workload.log" || { tail -20 "$work/workload.log"; fail "workload run on the netlist did not pass"; }

figure() {
    local value
    value=$(awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3 }' "$work/workload.log")
    [[ -n $value ]] || fail "workload run printed no $1"
    echo "$value"
}
full_from=$(figure full_start_ns)
full_to=$(figure full_end_ns)
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------
"$work/obj/bench" "${workload[@]}" \
    +full_from_ns="$full_from" +full_to_ns="$full_to" +idle_from_ns="$idle_from" +idle_to_ns="$idle_to" \
    >"$work/activity.log" 2>&1 || true
grep -q '^BENCH PASS' "$work/activity.log" || fail "activity run on the netlist did not pass"
grep '^ACTIVITY ' "$work/activity.log" >"$work/activity.txt" || fail "activity run printed no pin activity"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------
status=0
POWER_CORNER=$corner POWER_ACTIVITY=$work/activity.txt POWER_NETS=$work/nets.txt POWER_LIMIT=$limit \
POWER_DATABASE=$database POWER_SPEF=$spef POWER_SDC=$root/$sdc \
POWER_FULL_FROM=$full_from POWER_FULL_TO=$full_to \
POWER_IDLE_FROM=$idle_from POWER_IDLE_TO=$idle_to \
    openroad -no_splash -no_init -threads $threads -exit scripts/idle_power.tcl \
    >"$work/power.log" 2>&1 || status=$?
grep -E '^(idle_power|IDLE_POWER|\[ERROR)' "$work/power.log" || true
echo "idle_power: $((SECONDS - started)) s"
if ! grep -q '^IDLE_POWER PASS' "$work/power.log"; then
    grep -q '^IDLE_POWER FAIL' "$work/power.log" || echo "IDLE_POWER FAIL"
    exit 1
fi
exit $status
