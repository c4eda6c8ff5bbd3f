#!/usr/bin/env bash
# Lint and elaboration check of the whole RTL (Verilator lint, Yosys with slang)
set -uo pipefail

cd "$(dirname "$0")/.."

file_list=${1:-rtl/files.f}
build=${LINT_BUILD_DIR:-build/lint}
top=terek_dce
macro_models=(sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv)
macro_liberty_dir=${FLOW_HOME:-}/platforms/asap7/lib/NLDM
macro_liberty=("$macro_liberty_dir/fakeram_256x64.lib" "$macro_liberty_dir/fakeregfile_128x64.lib" "$macro_liberty_dir/fakeram7_64x256.lib")

for tool in verilator yosys timeout; do
    if ! command -v "$tool" >/dev/null; then
        echo "lint_rtl: $tool not found"
        exit 2
    fi
done
for file in "$file_list" "${macro_models[@]}" "${macro_liberty[@]}"; do
    if [ ! -f "$file" ]; then
        echo "lint_rtl: $file missing"
        exit 2
    fi
done

# File list: one source per line, relative to the list's own folder
list_dir=$(dirname "$file_list")
count=0
while IFS= read -r line || [ -n "$line" ]; do
    if ! [[ "$line" =~ ^[A-Za-z0-9_./-]+\.sv$ ]]; then
        echo "lint_rtl: $file_list: cannot read line '$line'"
        exit 2
    fi
    if [ ! -f "$list_dir/$line" ]; then
        echo "lint_rtl: $file_list names $line, which is missing"
        exit 2
    fi
    count=$((count + 1))
done < "$file_list"
if [ "$count" -eq 0 ]; then
    echo "lint_rtl: $file_list is empty"
    exit 2
fi
if [ "$(tail -n 1 "$file_list")" != "$top.sv" ]; then
    echo "lint_rtl: $file_list must end with $top.sv"
    exit 2
fi

mkdir -p "$build"
failed=0

# Verilator lint
if timeout 300 verilator --lint-only -Wall --top-module "$top" -F "$file_list" "${macro_models[@]}" \
        > "$build/verilator.log" 2>&1; then
    echo "lint_rtl: verilator lint clean ($count files)"
else
    grep -E "^%(Warning|Error)" "$build/verilator.log" | head -n 40
    echo "lint_rtl: verilator lint failed, see $build/verilator.log"
    failed=1
fi

# Yosys elaboration with the macros as black boxes
cat > "$build/elaborate.ys" <<YOSYS
read_liberty -lib ${macro_liberty[0]}
read_liberty -lib ${macro_liberty[1]}
read_liberty -lib ${macro_liberty[2]}
read_slang -F $file_list --top $top
hierarchy -check -top $top
YOSYS
if TMPDIR=/tmp timeout 600 yosys -q -l "$build/yosys.log" -s "$build/elaborate.ys" > /dev/null 2>&1 \
        && ! grep -q "^ERROR" "$build/yosys.log"; then
    echo "lint_rtl: yosys elaboration clean"
else
    grep -E -A3 "ERROR|error:" "$build/yosys.log" | head -n 40
    echo "lint_rtl: yosys elaboration failed, see $build/yosys.log"
    failed=1
fi

exit "$failed"
