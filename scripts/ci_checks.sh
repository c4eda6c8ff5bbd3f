#!/usr/bin/env bash
# The checks that every landing runs, in order, with a closing count.
set -uo pipefail
cd "$(dirname "$0")/.."

threads=${THREADS:-8}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "ci: $name: $*"
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name FAILED ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log"
    fi
}

# Function
step model python3 model/test_model.py
step lint scripts/lint_rtl.sh
step signoff_function signoff run signoff/terek_dce.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-function
step latency tests/latency/run_latency.sh 15

# Release 1.1 function: the patched copy, its model, lint and function sign-off
step eco1 make eco1
step eco1_model python3 build/eco1/model/test_model.py
step eco1_lint make eco1-lint
step eco1_function signoff run signoff/terek_dce_eco1.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/ci-eco1-function
step eco1_latency build/eco1/tests/latency/run_latency.sh 15

# Flow through global placement
step synthesis make synth THREADS="$threads"
step slvt tclsh scripts/slvt_share.tcl build/terek_dce/1_synth.v
step crossing_flops python3 scripts/crossing_flops.py signoff/terek_dce.toml build/terek_dce/1_synth.v
step eco1_synthesis make eco1-synth THREADS="$threads"
step eco1_crossing_flops python3 scripts/crossing_flops.py signoff/terek_dce_eco1.toml build/eco1-synth/1_synth.v
step placement make global_place THREADS="$threads"
step floorplan_targets make check-floorplan THREADS="$threads"
step signoff_early signoff run signoff/terek_dce.toml --early build/terek_dce/3_1_gpl.odb -j "$threads"

# Power grid's top layers: the measurement's own cases, then the floorplan's grid
step grid_gaps_cases python3 tests/grid_gaps/test_grid_gaps.py
step floorplan_grid make check-grid THREADS="$threads"

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
