#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# desc_pins.sh : descriptor table pins over core resets
# ------------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

work=${DESC_PINS_DIR:-build/desc_pins}
threads=${DESC_PINS_THREADS:-8}
time_limit=${DESC_PINS_TIMEOUT:-1800}
started=$SECONDS

fail() {
    echo "desc_pins: $*"
    echo "DESC_PINS FAIL"
    exit 1
}

# Inputs
# The checker is a top of its own around the bench, because the sign-off's
# bench may not name anything inside the design.
cells=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models=(
    "$cells/sg13g2_stdcell.v"
    "$cells/sg13g2_udp.v"
    "$srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for tool in python3 verilator timeout; do
    command -v $tool >/dev/null || fail "$tool not installed"
done
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))') \
    || fail "cannot read design.json"
bench=(tb/sbd_tb_memory.sv tb/prattle_sbd_tb.sv tb/sbd_desc_pin_check.sv)
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
    [[ -r $file ]] || fail "cannot read $file"
done
mkdir -p "$work" || fail "cannot create $work"

# Build
rm -rf "$work/obj"
echo "desc_pins: building the RTL bench"
timeout "$time_limit" verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-MODDUP -Wno-TIMESCALEMOD \
    --top-module sbd_desc_pin_check --Mdir "$work/obj" -o bench \
    --build-jobs "$threads" -j "$threads" -CFLAGS -O1 \
    "${models[@]}" "${rtl[@]}" "${bench[@]}" \
    >"$work/build.log" 2>&1 || { tail -20 "$work/build.log"; fail "build failed, log in $work/build.log"; }

# Runs with core resets at random phases
status=0
for test in reset_core ring+port_error; do
    log=$work/$test.log
    timeout "$time_limit" "$work/obj/bench" +test=$test +period_ns=8 >"$log" 2>&1
    run_status=$?
    [[ $run_status -ne 124 ]] || fail "$test: time-out after $time_limit s"
    grep -E '^ERROR .*a_desc_pins' "$log" | head -4
    grep '^CHECK descriptor table pins' "$log"
    if grep -q '^BENCH PASS' "$log" && grep -q '^CHECK descriptor table pins: 0 ' "$log" \
        && ! grep -qE '^ERROR|Assertion failed' "$log"; then
        echo "$test: pass"
    else
        echo "$test: FAIL, log in $log"
        status=1
    fi
done
echo "desc_pins: $((SECONDS - started)) s"
[[ $status == 0 ]] || fail "a run failed"
echo "DESC_PINS PASS"
