#!/usr/bin/env bash
# Worst setup and hold of the ECO's new paths per mode and corner, beside the block's worst
# Usage: eco1_paths.sh [BUILD_DIR]   (default build/terek_dce_eco1; writes BUILD_DIR/eco1_paths/)
# One OpenROAD session per mode and corner, each loading only its corner's views. Fails when a
# session does not finish or a figure is missing, and prints the table of all sessions at the end.
set -uo pipefail

build=$(realpath -m -- "${1:-build/terek_dce_eco1}")
out=$build/eco1_paths
threads=${THREADS:-4}
session_timeout=1800
cd "$(dirname "$0")/.."

fail() {
    echo "eco1_paths: FAIL: $*" >&2
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
for file in "$build/6_final.odb" "$build/6_final.v" "$build/6_final.spef" "$build/eco1.patch"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log "$out"/*.sdc

export BUILD_DIR=$build NETLIST=$build/6_final.v THREADS=$threads PATHS_PATCH=$build/eco1.patch
for mode in func shift; do
    for corner in ss tt ff; do
        case=${mode}_$corner
        echo "eco1_paths: $case"
        SIGNOFF_CORNER=${corner^^} PATHS_MODE=$mode PATHS_CORNER=$corner PATHS_FIGURES=$out/$case.txt \
            timeout $session_timeout openroad -no_init -exit -threads "$threads" scripts/eco1_paths.tcl \
            > "$out/$case.log" 2>&1
        status=$?
        if [ $status -ne 0 ] || [ ! -s "$out/$case.txt" ]; then
            tail -n 15 "$out/$case.log"
            fail "$case: the session did not finish (exit $status, see $out/$case.log)"
        fi
        # Four lines: setup and hold, of all paths and of the new ones, each with a number
        if ! awk -v mode=$mode -v corner=$corner '
            $1 != mode || $2 != corner || $5 !~ /^-?[0-9]+\.[0-9]+$/ || NF != 7 { bad = 1 }
            { seen[$3 " " $4] = 1 }
            END {
                exit bad || !(("setup all" in seen) && ("setup new" in seen) && ("hold all" in seen) && ("hold new" in seen))
            }' "$out/$case.txt"; then
            cat "$out/$case.txt"
            fail "$case: $out/$case.txt lacks a figure or has a line it cannot read"
        fi
    done
done

# Table: mode, corner, check, scope, slack (ps), start, end
printf '%-6s %-6s %-6s %-4s %10s  %s\n' mode corner check path "slack/ps" "start -> end"
for case in func_ss func_tt func_ff shift_ss shift_tt shift_ff; do cat "$out/$case.txt"; done | tr -d "{}" | while read -r mode corner check scope slack from to; do
    printf '%-6s %-6s %-6s %-4s %10s  %s -> %s\n' "$mode" "$corner" "$check" "$scope" "$slack" "$from" "$to"
done | tee "$out/table.txt"
