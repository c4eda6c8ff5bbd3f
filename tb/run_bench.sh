#!/usr/bin/env bash
# Builds the top-level testbench with Verilator and runs its twelve runs.
set -uo pipefail

cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/testbench}
period_ns=0.842
budget_seconds=40
runs=(workload quarter idle edges extremes raw backpressure fillstall core_reset apb_reset start_status error_phase)

for tool in verilator timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "run_bench: $tool not found"
        exit 2
    fi
done
for file in rtl/files.f rtl/terek_dce.sv tb/terek_dce_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "run_bench: $file missing"
        exit 2
    fi
done

# RTL sources, named in rtl/files.f from the root or from rtl/
sources=()
while read -r line; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    if [ -z "$line" ]; then
        continue
    elif [[ "$line" == [-+]* ]]; then
        sources+=("$line")
    elif [ -f "$line" ]; then
        sources+=("$line")
    elif [ -f "rtl/$line" ]; then
        sources+=("rtl/$line")
    else
        echo "run_bench: $line in rtl/files.f not found"
        exit 2
    fi
done < rtl/files.f

# macro models that the file list does not already name
for file in sim/*.sv; do
    if [ -f "$file" ] && [[ " ${sources[*]} " != *" $file "* ]]; then
        sources+=("$file")
    fi
done

mkdir -p "$build"
echo "run_bench: building in $build"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module terek_dce_tb --Mdir "$build/obj" --build-jobs 2 -o terek_dce_tb \
        "${sources[@]}" tb/*.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "run_bench: build failed, see $build/build.log"
    exit 2
fi
if [ ! -x "$build/obj/terek_dce_tb" ]; then
    echo "run_bench: no simulator binary after the build"
    exit 2
fi

passed=0
failed=0
total_start=$(date +%s%N)
for name in "${runs[@]}"; do
    log="$build/$name.log"
    start=$(date +%s%N)
    timeout 120 "$build/obj/terek_dce_tb" "+test=$name" "+period_ns=$period_ns" > "$log" 2>&1
    status=$?
    milliseconds=$((($(date +%s%N) - start) / 1000000))
    seconds=$(printf '%d.%02d' $((milliseconds / 1000)) $((milliseconds % 1000 / 10)))

    # Verilator appends its own report lines, which start with "- ".
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        passed=$((passed + 1))
        printf 'PASS  test=%-13s %6s s\n' "$name" "$seconds"
    else
        failed=$((failed + 1))
        reason=$(grep -m 1 "BENCH FAIL" "$log")
        if [ -z "$reason" ]; then
            reason="exit status $status, last line: $last"
        fi
        printf 'FAIL  test=%-13s %6s s  %s\n' "$name" "$seconds" "$reason"
    fi
    grep "^FIGURE" "$log" | sed 's/^/      /'
done
total_milliseconds=$((($(date +%s%N) - total_start) / 1000000))

printf 'all runs: %d.%d s (budget %d s)\n' $((total_milliseconds / 1000)) $((total_milliseconds % 1000 / 100)) "$budget_seconds"
if [ "$total_milliseconds" -gt $((budget_seconds * 1000)) ]; then
    echo "FAIL  run time over the budget"
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    exit 1
fi
