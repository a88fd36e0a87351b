#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# run_models.sh : Murphi models of the handoff and lane pipeline
# ------------------------------------------------------------------------------
set -euo pipefail

model_dir=${MODEL_DIR:-model/murphi}
work=${MODEL_WORK:-build/model}
threads=4
time_limit=300

fail() {
    echo "MODEL FAIL ($*)"
    exit 1
}

# Tools
for tool in rumur gcc timeout; do
    command -v "$tool" >/dev/null || fail "$tool not installed"
done
mkdir -p "$work"

status=0
for model in handoff lane_pipe; do
    source=$model_dir/$model.m
    [[ -f $source ]] || fail "missing $source"

    # Generate and compile
    # The thread count is fixed when the verifier is generated, so it is
    # given here and not left to the host's core count.
    rumur --threads "$threads" --deadlock-detection stuttering \
        --output "$work/$model.c" "$source" >"$work/$model.rumur.log" 2>&1 \
        || fail "$model: rumur failed, log in $work/$model.rumur.log"
    gcc -std=c11 -O2 -mcx16 -o "$work/$model" "$work/$model.c" -lpthread \
        >"$work/$model.gcc.log" 2>&1 \
        || fail "$model: gcc failed, log in $work/$model.gcc.log"

    # Run
    start=$SECONDS
    run_status=0
    timeout "$time_limit" "$work/$model" >"$work/$model.log" 2>&1 || run_status=$?
    seconds=$((SECONDS - start))

    # Result
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired in [0-9]+s\.' "$work/$model.log" | tail -1 | xargs || true)
    if [[ $run_status -eq 124 ]]; then
        echo "$model: FAIL, time-out after $time_limit s"
        status=1
    elif [[ $run_status -ne 0 ]]; then
        error=$(awk '/error trace for the error/ { found = 1; next } found && NF { print; exit }' "$work/$model.log" | xargs || true)
        echo "$model: FAIL, exit $run_status: ${error:-no result}"
        status=1
    elif ! grep -q '^[[:space:]]*No error found\.' "$work/$model.log" || [[ -z $explored ]]; then
        echo "$model: FAIL, no completed exploration in $work/$model.log"
        status=1
    else
        echo "$model: pass, $explored ($seconds s wall, $threads threads)"
    fi
done

[[ $status -eq 0 ]] || fail "see $work"
echo "MODEL PASS"
