#!/usr/bin/env bash
# Offset port to im2col write latency, without contention, against the limit (default 15 cycles).
set -uo pipefail

cd "$(dirname "$0")/../.."

limit=${1:-15}
build=${LATENCY_BUILD_DIR:-build/latency}

if ! [[ "$limit" =~ ^[0-9]+$ ]]; then
    echo "run_latency: limit '$limit' is not a number of cycles"
    exit 2
fi
for tool in verilator timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "run_latency: $tool not found"
        exit 2
    fi
done
for file in rtl/files.f rtl/terek_dce.sv tests/latency/latency_tb.sv; do
    if [ ! -f "$file" ]; then
        echo "run_latency: $file missing"
        exit 2
    fi
done

# Simulation models that the file list does not already name. Without a model of its own for the
# feature banks, the kit's model is read in place.
models=()
for file in sim/*.sv; do
    if [ -f "$file" ] && ! grep -q "$(basename "$file")" rtl/files.f; then
        models+=("$file")
    fi
done
if ! grep -q "fakeram_256x64" rtl/files.f && [ ! -f sim/fakeram_256x64.sv ]; then
    kit_model="${FLOW_HOME:-}/platforms/asap7/verilog/fakeram_256x64.v"
    if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$kit_model" ]; then
        echo "run_latency: kit model of fakeram_256x64 not found (FLOW_HOME '${FLOW_HOME:-}')"
        exit 2
    fi
    models+=("$kit_model")
fi

mkdir -p "$build"
if ! timeout 600 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module latency_tb --Mdir "$build/obj" --build-jobs 2 -o latency_tb \
        -F rtl/files.f "${models[@]}" tests/latency/latency_tb.sv > "$build/build.log" 2>&1; then
    grep -m 20 "%Error" "$build/build.log"
    echo "run_latency: build failed, see $build/build.log"
    exit 2
fi
if [ ! -x "$build/obj/latency_tb" ]; then
    echo "run_latency: no simulator binary after the build"
    exit 2
fi

timeout 60 "$build/obj/latency_tb" > "$build/run.log" 2>&1
status=$?
result=$(grep "^LATENCY taps" "$build/run.log")
if [ "$status" -ne 0 ] || [ -z "$result" ] || grep -q "LATENCY FAIL" "$build/run.log"; then
    grep -m 5 "LATENCY FAIL\|%Error" "$build/run.log"
    echo "run_latency: no latency measured (exit status $status), see $build/run.log"
    exit 1
fi

read -r _ _ taps _ expected _ worst _ first _ second <<< "$result"
if ! [[ "$taps" =~ ^[0-9]+$ && "$expected" =~ ^[0-9]+$ && "$worst" =~ ^[0-9]+$ ]] || [ "$taps" -eq 0 ] || [ "$taps" -ne "$expected" ]; then
    echo "run_latency: unreadable or incomplete result: $result"
    exit 1
fi
echo "run_latency: $taps taps, worst $worst cycles (first tap of a beat $first, second $second), limit $limit"
if [ "$worst" -gt "$limit" ]; then
    echo "run_latency: FAIL, $worst cycles is over the limit of $limit"
    exit 1
fi
echo "run_latency: PASS"
