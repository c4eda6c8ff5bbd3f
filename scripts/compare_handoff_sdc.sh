#!/usr/bin/env bash
# Hand-off SDC files against the implementation's constraints, by worst port slack
# Usage: compare_handoff_sdc.sh VIEWS_DIR [MODE_CORNER...]
set -uo pipefail

if [ $# -lt 1 ]; then
    echo "compare_handoff_sdc: usage: compare_handoff_sdc.sh VIEWS_DIR [MODE_CORNER...]" >&2
    exit 2
fi
views=$(realpath -m -- "$1")
shift
cases=("$@")
if [ ${#cases[@]} -eq 0 ]; then
    cases=(func_ss func_tt func_ff shift_ss shift_tt shift_ff)
fi
build=$(realpath -m -- "${BUILD_DIR:-build/terek_dce}")
out=$(realpath -m -- "${COMPARE_DIR:-$build/compare_handoff_sdc}")
threads=${THREADS:-4}
groups="fill offs out rst_n scan apb irq all"
# The hand-off files give each delay to 0.001 ps, so equal timing leaves the slacks within a few
# thousandths of a picosecond.
tolerance=0.01
session_timeout=1800
cd "$(dirname "$0")/.."

fail() {
    echo "compare_handoff_sdc: FAIL: $*" >&2
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
command -v sta > /dev/null || fail "sta not found"
for file in "$build/6_final.odb" "$build/6_final.v" "$build/6_final.spef"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

export BUILD_DIR=$build NETLIST=$build/6_final.v THREADS=$threads
failed=()
for case in "${cases[@]}"; do
    mode=${case%_*}
    corner=${case#*_}
    implementation=${CONSTRAINTS_DIR:-constraints}/$mode.sdc
    handoff=$views/terek_dce_handoff_$case.sdc
    [ -f "$implementation" ] || fail "$implementation not found"
    [ -f "$handoff" ] || fail "$handoff not found"

    # Implementation's constraints as the flow and sign-off read them, then the hand-off file alone
    export SLACK_CORNER=$corner SIGNOFF_CORNER=${corner^^}
    echo "compare_handoff_sdc: $case: $implementation in OpenROAD on 6_final.odb"
    SLACK_SDC=$implementation SLACK_FIGURES=$out/implementation_$case.txt \
        timeout $session_timeout openroad -no_init -exit -threads "$threads" scripts/handoff_slacks.tcl \
        > "$out/implementation_$case.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/implementation_$case.txt" ]; then
        tail -n 15 "$out/implementation_$case.log"
        fail "$case: the implementation's session did not finish (see $out/implementation_$case.log)"
    fi
    echo "compare_handoff_sdc: $case: $handoff in OpenSTA on 6_final.v"
    SLACK_SDC=$handoff SLACK_FIGURES=$out/handoff_$case.txt \
        timeout $session_timeout sta -no_splash -threads "$threads" -exit scripts/handoff_slacks.tcl \
        > "$out/handoff_$case.log" 2>&1
    status=$?
    if [ $status -ne 0 ] || [ ! -s "$out/handoff_$case.txt" ]; then
        tail -n 15 "$out/handoff_$case.log"
        failed+=("$case")
        continue
    fi

    # Every group of both files, each figure a number, no line unread
    if ! awk -v mode="$mode" -v corner="$corner" -v groups="$groups" -v tolerance="$tolerance" '
        function number(text) {
            return text ~ /^-?[0-9]+\.[0-9]+$/
        }
        function within(reference, figure) {
            difference = figure - reference
            if (difference < 0) difference = -difference
            if (difference > worst) worst = difference
            return difference <= tolerance
        }
        FNR == 1 { file++ }
        {
            if (NF != 3 || !number($2) || !number($3)) {
                printf "unreadable line %d of %s: %s\n", FNR, FILENAME, $0 > "/dev/stderr"
                broken = 1
                next
            }
            setup[file, $1] = $2
            hold[file, $1] = $3
        }
        END {
            failures = broken
            count = split(groups, list, " ")
            for (i = 1; i <= count; i++) {
                group = list[i]
                if (!((1, group) in setup) || !((2, group) in setup)) {
                    printf "%-5s %-6s %-6s %s\n", mode, corner, group, "FAIL (missing)"
                    failures++
                    continue
                }
                worst = 0
                good = within(setup[1, group], setup[2, group])
                good = within(hold[1, group], hold[2, group]) && good
                printf "%-5s %-6s %-6s %11s %10s %11s %10s %7.3f  %s\n", mode, corner, group, \
                    setup[1, group], setup[2, group], hold[1, group], hold[2, group], worst, good ? "ok" : "FAIL"
                if (!good) failures++
            }
            exit (failures > 0)
        }' "$out/implementation_$case.txt" "$out/handoff_$case.txt" > "$out/table_$case.txt"; then
        failed+=("$case")
    fi
    cat "$out/table_$case.txt"
done

{
    printf '%-5s %-6s %-6s %21s %21s %8s\n' "" "" "" "setup slack (ps)" "hold slack (ps)" ""
    printf '%-5s %-6s %-6s %11s %10s %11s %10s %7s  %s\n' mode corner group constraints handoff constraints handoff differs status
    for case in "${cases[@]}"; do
        cat "$out/table_$case.txt" 2> /dev/null
    done
} > "$out/table.txt"
echo "compare_handoff_sdc: table in $out/table.txt (the implementation's constraints, then the hand-off file)"

if [ ${#failed[@]} -gt 0 ]; then
    fail "slacks differ by more than $tolerance ps, or were not compared, at ${failed[*]}"
fi
echo "compare_handoff_sdc: PASS, every slack within $tolerance ps"
