#!/usr/bin/env bash
# Block timing models against flat timing of the routed block at SS, TT and FF
# Usage: compare_models.sh VIEWS_DIR [CORNER...]
set -uo pipefail

if [ $# -lt 1 ]; then
    echo "compare_models: usage: compare_models.sh VIEWS_DIR [CORNER...]" >&2
    exit 2
fi
views=$(realpath -m -- "$1")
shift
corners=("$@")
if [ ${#corners[@]} -eq 0 ]; then
    corners=(ss tt ff)
fi
build=$(realpath -m -- "${BUILD_DIR:-build/terek_dce}")
out=$(realpath -m -- "${COMPARE_DIR:-$build/compare}")
threads=${THREADS:-4}
# Side of the clock-to-output that each corner's model carries, as flow/views.mk builds them
sides=${VIEW_SIDES:-ss:late tt:late ff:early}
session_timeout=1800
cd "$(dirname "$0")/.."

fail() {
    echo "compare_models: FAIL: $*" >&2
    exit 1
}

command -v openroad > /dev/null || fail "openroad not found"
export FUNC_SDC=${FUNC_SDC:-constraints/func.sdc}
for file in "$build/6_final.odb" "$build/6_final.spef" "$views/terek_dce.lef" "$FUNC_SDC"; do
    [ -f "$file" ] || fail "$file not found"
done
mkdir -p "$out"
rm -f "$out"/*.txt "$out"/*.log

failed=()
for corner in "${corners[@]}"; do
    model=$views/terek_dce_$corner.lib
    [ -f "$model" ] || fail "$model not found"
    side=
    for entry in $sides; do
        if [ "${entry%%:*}" = "$corner" ]; then
            side=${entry#*:}
        fi
    done
    [ -n "$side" ] || fail "no side given for corner $corner in '$sides'"

    # Flat block, then the model against it
    export BUILD_DIR=$build NETLIST=$build/1_scan.v THREADS=$threads
    export COMPARE_CORNER=$corner COMPARE_SIDE=$side COMPARE_FIGURES=$out/flat_$corner.txt SIGNOFF_CORNER=${corner^^}
    export COMPARE_TABLE=$out/table_$corner.txt
    echo "compare_models: $corner flat block"
    if ! timeout $session_timeout openroad -no_init -exit -threads "$threads" scripts/compare_models.tcl \
            > "$out/flat_$corner.log" 2>&1 || [ ! -s "$out/flat_$corner.txt" ]; then
        tail -n 15 "$out/flat_$corner.log"
        fail "flat timing at $corner did not finish (see $out/flat_$corner.log)"
    fi
    echo "compare_models: $corner model $model ($side side)"
    COMPARE_MODEL=$model timeout $session_timeout openroad -no_init -exit -threads "$threads" \
        scripts/compare_models.tcl > "$out/model_$corner.log" 2>&1
    status=$?
    grep '^compare:' "$out/model_$corner.log"
    if [ $status -ne 0 ] || [ ! -s "$out/table_$corner.txt" ] || \
            ! grep -q "^compare: $corner: .* 0 optimistic or unmatched" "$out/model_$corner.log"; then
        grep -E 'Error|ERROR' "$out/model_$corner.log" | head -5
        failed+=("$corner")
    fi
done

# Table of all figures
{
    printf '%-16s %-3s %-9s %-5s %-4s %10s %10s %9s  %s\n' port corner clock check edge model flat margin status
    for corner in "${corners[@]}"; do
        cat "$out/table_$corner.txt" 2> /dev/null
    done
} > "$out/table.txt"
echo "compare_models: table of every figure in $out/table.txt"

# Short table: a few ports of each interface, the worse edge of each figure
ports="fill_valid fill_data[0] fill_ready offs_valid offs_data[63] offs_ready out_ready out_valid out_data[0]
apb_psel apb_pwdata[26] apb_prdata[0] apb_pready irq"
awk -v ports="$ports" '
    BEGIN {
        count = split(ports, list, /[ \n]+/)
        for (i = 1; i <= count; i++) order[list[i]] = i
    }
    NR > 1 && ($1 in order) {
        key = $1 " " $2 " " $4
        value = $8 == "-" ? -1e9 : $8 + 0
        if (!(key in margin) || value < margin[key]) {
            margin[key] = value
            status = $9
            for (i = 10; i <= NF; i++) status = status " " $i
            row[key] = sprintf("%-16s %-6s %-5s %9s %9s %8s  %s", $1, $2, $4, $6, $7, $8, status)
            rank[key] = sprintf("%03d %s %s", order[$1], $2 == "ss" ? 1 : $2 == "tt" ? 2 : 3, $4)
        }
    }
    END {
        printf "%-16s %-6s %-5s %9s %9s %8s  %s\n", "port", "corner", "check", "model", "flat", "margin", "status"
        for (key in rank) print rank[key] "\t" row[key] | "sort | cut -f2-"
    }' "$out/table.txt" > "$out/short_table.txt"
cat "$out/short_table.txt"

if [ ${#failed[@]} -gt 0 ]; then
    fail "optimistic, unmatched or not compared at ${failed[*]}"
fi
echo "compare_models: PASS"
