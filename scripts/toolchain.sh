#!/usr/bin/env bash
# Tools, kit and machine that a build used, one line each, so that two builds can be compared
set -euo pipefail

out=${1:?usage: scripts/toolchain.sh OUTPUT}
: "${FLOW_HOME:?FLOW_HOME is not set}"

tool_line() {
    local name=$1 path
    path=$(command -v "$name") || { echo "toolchain: $name not found" >&2; exit 1; }
    path=$(realpath "$path")
    # The installed openroad is a launcher script for openroad.bin.
    if [ "$name" = openroad ] && [ -x "$path.bin" ]; then
        path=$path.bin
    fi
    echo "tool $name $(sha256sum "$path" | cut -c1-16) $path"
}

{
    for tool in openroad yosys klayout sta verilator iverilog signoff; do
        tool_line $tool
    done
    echo "kit asap7 $(cd "$FLOW_HOME/platforms/asap7" && find lef lib -type f | LC_ALL=C sort | xargs sha256sum | sha256sum | cut -c1-16)"
    echo "glibc $(ldd --version | head -1 | awk '{print $NF}')"
    echo "kernel $(uname -r)"
    echo "cpu $(grep -m1 'model name' /proc/cpuinfo | cut -d: -f2 | sed 's/^ //'), family $(grep -m1 'cpu family' /proc/cpuinfo | cut -d: -f2 | tr -d ' '), model $(grep -m1 '^model[[:space:]]' /proc/cpuinfo | cut -d: -f2 | tr -d ' '), $(nproc) cores"
    echo "cpu_flags $(grep -m1 '^flags' /proc/cpuinfo | cut -d: -f2 | tr ' ' '\n' | LC_ALL=C sort | tr '\n' ' ' | sha256sum | cut -c1-16)"
    echo "stack_limit $(ulimit -s)"
    echo "transparent_hugepage $(sed 's/.*\[\(.*\)\].*/\1/' /sys/kernel/mm/transparent_hugepage/enabled 2>/dev/null || echo unknown)"
} > "$out.tmp"
mv "$out.tmp" "$out"
