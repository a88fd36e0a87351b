#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# scan_shift.sh : shift simulation of every scan chain (Icarus)
# ------------------------------------------------------------------------------
set -uo pipefail

# Inputs, each open to an override from the environment
flow_dir=${FLOW_DIR:-build/flow}
netlist=${NETLIST:-$flow_dir/final.v}
chains=${SCAN_CHAINS:-$flow_dir/scan_chains.txt}
work=${SCAN_SHIFT_DIR:-build/scan_shift}
time_limit=${SCAN_SHIFT_TIMEOUT:-1800}
testbench=$(dirname "$0")/../tb/scan_shift_tb.sv
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sram_models="$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v
             $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

fail() {
    echo "SCAN_SHIFT FAIL ($*)"
    exit 1
}

# Files and tools
for file in "$netlist" "$chains" "$testbench" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" $sram_models; do
    [[ -f $file ]] || fail "missing $file"
done
for tool in iverilog vvp timeout; do
    command -v $tool >/dev/null || fail "$tool not installed"
done
mkdir -p "$work" || fail "cannot create $work"
start=$SECONDS

# Chain table against the netlist
# Every flop that the table lists must be a scan flop of the netlist, each
# chain must list as many flops as its length, and the netlist may hold no
# flop or latch outside the chains.
awk -v netlist="$netlist" '
    BEGIN {
        while ((getline line < netlist) > 0) {
            split(line, field, " ")
            if (field[1] ~ /^sg13g2_sdf/) {
                name = field[2]
                sub(/^\\/, "", name)
                scan[name] = 1
                scan_count++
            } else if (field[1] ~ /^sg13g2_(dfrbp|dlh|dll)/) {
                other_count++
            }
        }
    }
    $1 == "chain" {
        chain = $2
        length_of[chain] = $6
        listed[chain] = 0
        next
    }
    /^ / {
        listed[chain]++
        total++
        if (!($1 in scan))
            missing++
    }
    END {
        for (chain in length_of)
            if (listed[chain] != length_of[chain]) {
                printf "chain %s lists %d flops for length %d\n", chain, listed[chain], length_of[chain]
                bad++
            }
        if (missing) {
            printf "%d listed flops are no scan flop of the netlist\n", missing
            bad++
        }
        if (total != scan_count) {
            printf "the chains hold %d flops, the netlist %d scan flops\n", total, scan_count
            bad++
        }
        if (other_count) {
            printf "the netlist holds %d flops or latches without scan\n", other_count
            bad++
        }
        exit bad ? 1 : 0
    }' "$chains" >"$work/table.log" 2>&1
table_status=$?
cat "$work/table.log"
[[ $table_status -eq 0 ]] || fail "chain table does not match $netlist"

# Flop models with a Q delay
# The kit's flops switch Q in zero time, and Icarus then moves a flop's new
# Q into a flop whose clock comes a few buffers deeper in the tree, so a
# chain loses bits. The scan flop models are taken with 100 ps on Q, which
# is longer than any clock tree in zero-delay simulation.
sed '/^module sg13g2_sdf/,/^endmodule/ s/^\(\s*\)buf (Q\(_N\)\?,/\1buf #0.1 (Q\2,/' \
    "$cells/sg13g2_stdcell.v" >"$work/sg13g2_stdcell_q_delay.v"
grep -q 'buf #0.1 (Q,' "$work/sg13g2_stdcell_q_delay.v" || fail "no scan flop model took the Q delay"

# Build
timeout "$time_limit" iverilog -g2012 -o "$work/sim" -s scan_shift_tb "$testbench" \
    "$cells/sg13g2_udp.v" "$work/sg13g2_stdcell_q_delay.v" $sram_models "$netlist" \
    >"$work/compile.log" 2>&1
build_status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$work/compile.log"
[[ $build_status -eq 0 ]] || fail "iverilog exit $build_status, log in $work/compile.log"
echo "scan_shift: built in $((SECONDS - start)) s"

# Shift
timeout "$time_limit" vvp -n "$work/sim" +chains="$chains" >"$work/shift.log" 2>&1
run_status=$?
cat "$work/shift.log"
[[ $run_status -ne 124 ]] || fail "time-out after $time_limit s"
[[ $run_status -eq 0 ]] || fail "vvp exit $run_status"
echo "scan_shift: $((SECONDS - start)) s in all"
! grep -q '^SCAN_SHIFT FAIL' "$work/shift.log" || exit 1
[[ $(grep -c '^chain [0-7] ' "$work/shift.log") -eq 8 ]] || fail "not every chain reported"
grep -q '^SCAN_SHIFT PASS' "$work/shift.log" || fail "no result from the testbench"
