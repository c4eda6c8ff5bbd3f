#!/usr/bin/env bash
# Sign-off command and own checks on a finished build, with a closing count
#
# Release 1.0 by default. Release 1.1 (the ECO) is judged with
#   CONFIG=signoff/terek_dce_eco1.toml BUILD_DIR=build/terek_dce_eco1 BASE_DIR=build/terek_dce
#   SYNTH_NETLIST=build/eco1-synth/1_synth.v SOURCE_DIR=build/eco1
#   FLOORPLAN_ODB=build/terek_dce/2_floorplan.odb
# where SOURCE_DIR is the patched copy of the sources (make eco1), in which the checks that read the
# RTL or the bench run, and FLOORPLAN_ODB release 1.0's floorplan, which the ECO keeps.
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/terek_dce}
threads=${THREADS:-8}
config=${CONFIG:-signoff/terek_dce.toml}
synth_netlist=${SYNTH_NETLIST:-$build/1_synth.v}
source_dir=${SOURCE_DIR:-.}
floorplan_odb=${FLOORPLAN_ODB:-$build/2_floorplan.odb}
signoff_out=${SIGNOFF_OUT:-build/signoff/terek_dce}
# --record renews runs/signoff.csv after a change that moves the figures
signoff_flags=${SIGNOFF_FLAGS:-}
defines=(-D build="$build")
if [ -n "${BASE_DIR:-}" ]; then
    defines+=(-D base="$BASE_DIR")
fi
log_dir=$build/signoff_logs
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "signoff: $name: $*"
    local started=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($((SECONDS - started)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED ($((SECONDS - started)) s); last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log"
    fi
    tail -3 "$log_dir/$name.log" | sed 's/^/    /'
}

# A step in the background, and its result once it ends
background_step() {
    local name=$1
    shift
    echo "signoff: $name (in the background): $*"
    "$@" > "$log_dir/$name.log" 2>&1 &
    background_pids[$name]=$!
    background_started[$name]=$SECONDS
}

collect() {
    local name=$1
    if wait "${background_pids[$name]}"; then
        passed=$((passed + 1))
        echo "signoff: $name passed ($((SECONDS - ${background_started[$name]})) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "signoff: $name FAILED ($((SECONDS - ${background_started[$name]})) s); last lines of $log_dir/$name.log:"
        tail -25 "$log_dir/$name.log"
    fi
    tail -3 "$log_dir/$name.log" | sed 's/^/    /'
}
declare -A background_pids background_started

for file in "$synth_netlist" "$build/6_final.odb" "$build/6_final.v" "$build/6_final.spef" "$build/6_final.gds" \
        "$config" "$source_dir/rtl/files.f" "$source_dir/scripts/four_state.sh"; do
    if [ ! -f "$file" ]; then
        echo "signoff: $file not found; run make gds first" >&2
        exit 1
    fi
done
# Paths handed to the scripts of the copy, which start in the copy's folder
root=$(pwd)

# Sign-off command, every check in both modes at every corner, in the background beside the own
# checks, which only read the files that it reads
# SIGNOFF OPEN (open items all on the pending list) exits 0 as well, so the verdict line is kept.
echo "signoff: signoff_command: signoff run $config ${defines[*]} -j $threads --out $signoff_out $signoff_flags"
command_started=$SECONDS
# The command runs the faults' builds, some of them make, so it sees none of this script's settings
# and none of a calling make's.
env -u BUILD_DIR -u BASE_DIR -u CONFIG -u SYNTH_NETLIST -u SOURCE_DIR -u FLOORPLAN_ODB -u SIGNOFF_OUT \
    -u SIGNOFF_FLAGS -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
    signoff run "$config" "${defines[@]}" -j "$threads" --out "$signoff_out" $signoff_flags \
    > "$log_dir/signoff_command.log" 2>&1 &
command_pid=$!

# Own checks
# The power ratios' gate-level runs take longest, so they run beside the others and are collected
# last; they write only into their own folder.
background_step power_ratios env THREADS="$threads" "$source_dir/scripts/power_ratios.sh" "$root/$build/6_final.odb"
step latency "$source_dir/tests/latency/run_latency.sh" 15
step slvt_synthesis tclsh scripts/slvt_share.tcl "$synth_netlist"
step crossing_flops python3 scripts/crossing_flops.py "$config" "$synth_netlist"
step slvt_final tclsh scripts/slvt_share.tcl "$build/6_final.odb"
step floorplan_targets env BUILD_DIR="$build" FLOORPLAN_ODB="$floorplan_odb" PLACED_ODB="$build/6_final.odb" \
    openroad -no_init -exit -threads "$threads" scripts/check_floorplan.tcl
step clock_tree env BUILD_DIR="$build" CLOCK_ODB="$build/6_final.odb" \
    openroad -no_init -exit -threads "$threads" scripts/clock_report.tcl
step scan_shift env SCAN_SHIFT_DIR="$build/scan_shift" scripts/scan_shift.sh "$build/6_final.odb"
step four_state "$source_dir/scripts/four_state.sh" "$root/$build/6_final.v"
step timing_models env BUILD_DIR="$build" THREADS="$threads" FUNC_SDC="$source_dir/constraints/func.sdc" \
    scripts/compare_models.sh "$build/views"
step grid_gaps python3 scripts/grid_gaps.py "$build/6_final.gds" terek_dce
step cell_plan python3 scripts/cell_plan.py "$build/6_final.v" --def "$build/6_final.def" --csv "$build/cell_plan.csv"
collect power_ratios

if wait "$command_pid"; then
    passed=$((passed + 1))
    echo "signoff: signoff_command passed ($((SECONDS - command_started)) s)"
else
    failed=$((failed + 1))
    failures+=("signoff_command")
    echo "signoff: signoff_command FAILED ($((SECONDS - command_started)) s); last lines of $log_dir/signoff_command.log:"
    tail -25 "$log_dir/signoff_command.log"
fi
tail -3 "$log_dir/signoff_command.log" | sed 's/^/    /'

echo "signoff: verdict of the sign-off command: $(grep -h '^SIGNOFF' "$log_dir/signoff_command.log" | tail -1)"
echo "signoff: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
