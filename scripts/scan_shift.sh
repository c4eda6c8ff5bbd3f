#!/usr/bin/env bash
# Scan shift simulation through every chain, on a netlist or on one written from a database
set -uo pipefail

# A database or netlist named on the command line counts from the caller's folder.
input=build/terek_dce/3_place.odb
if [ $# -gt 0 ]; then
    input=$(realpath -m -- "$1")
fi
build=${SCAN_SHIFT_DIR:-build/scan_shift}
case $build in
    /*) ;;
    *) build=$(realpath -m -- "$build") ;;
esac
cd "$(dirname "$0")/.."

run_timeout=1800
started=$SECONDS

fail() {
    echo "scan_shift: FAIL: $*" >&2
    exit 1
}

log_tail() {
    echo "--- last lines of $1"
    tail -n 15 "$1"
}

# Tools and inputs
for tool in openroad iverilog vvp timeout awk sed; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
if [ -z "${FLOW_HOME:-}" ]; then
    fail "FLOW_HOME is not set"
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
macro_models=(sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv)
own_files=(scripts/scan/scan_shift_bench.sv scripts/scan/trace_chains.tcl scripts/power/sequential_cells.v
    scripts/power/write_netlist.tcl)
for file in "$input" "${macro_models[@]}" "${own_files[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
groups=(AO INVBUF OA SIMPLE)
for group in "${groups[@]}"; do
    matches=("$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] || fail "no single $group model in $kit_cells"
done

mkdir -p "$build/cells"
rm -f "$build"/cells/*.v "$build"/netlist.v "$build"/chains.txt "$build"/*.log "$build"/scan_shift.vvp
echo "scan_shift: $input"

# Netlist
# Taps, fill and decaps have no logic and are left out.
case $input in
    *.odb)
        netlist=$build/netlist.v
        if ! POWER_DATABASE="$input" POWER_NETLIST="$netlist" \
                openroad -no_init -no_splash -exit -threads 1 scripts/power/write_netlist.tcl > "$build/write_netlist.log" 2>&1; then
            log_tail "$build/write_netlist.log"
            fail "netlist not written"
        fi
        grep '^write_netlist:' "$build/write_netlist.log"
        ;;
    *.v)
        netlist=$input
        ;;
    *)
        fail "$input is neither a database (.odb) nor a netlist (.v)"
        ;;
esac
grep -q '^module terek_dce' "$netlist" 2>/dev/null || fail "$netlist holds no terek_dce"

# Chains from the netlist
chains=$build/chains.txt
if ! SCAN_NETLIST="$netlist" SCAN_CHAINS="$chains" \
        openroad -no_init -no_splash -exit -threads 1 scripts/scan/trace_chains.tcl > "$build/trace.log" 2>&1; then
    grep 'trace_chains: FAIL' "$build/trace.log" || log_tail "$build/trace.log"
    fail "chains not traced"
fi
grep '^trace_chains:' "$build/trace.log"
plusargs=()
while read -r chain length invert lockups; do
    [[ "$chain" =~ ^[0-7]$ && "$length" =~ ^[0-9]+$ && "$invert" =~ ^[01]$ && "$lockups" =~ ^[0-9]+$ ]] \
        || fail "$chains: unparsed line '$chain $length $invert $lockups'"
    plusargs+=("+length$chain=$length" "+invert$chain=$invert")
done < "$chains"
[ ${#plusargs[@]} -eq 16 ] || fail "$chains does not list eight chains"

# Cell models
# The kit ships behavioral Verilog for the RVT cells only. Its LVT and SLVT cells are logically the
# same, so renamed copies serve them. The kit's flops and latches need its timing checks to work,
# so the checked zero-delay models stand in for them. The kit repeats its primitives in every file,
# and no combinational cell uses them, so they are cut.
for group in "${groups[@]}"; do
    source_file=$(ls "$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for flavor in R L SL; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$source_file" \
            | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" > "$build/cells/${group}_${flavor}.v"
    done
done
for flavor in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" scripts/power/sequential_cells.v > "$build/cells/sequential_${flavor}.v"
done

# Simulation
if ! iverilog -g2012 -o "$build/scan_shift.vvp" -s scan_shift_bench "$build"/cells/*.v "${macro_models[@]}" \
        "$netlist" scripts/scan/scan_shift_bench.sv > "$build/compile.log" 2>&1; then
    log_tail "$build/compile.log"
    fail "bench not compiled"
fi
timeout "$run_timeout" vvp -n "$build/scan_shift.vvp" "${plusargs[@]}" > "$build/run.log" 2>&1
status=$?
grep '^scan_shift:' "$build/run.log" | head -n 60
if [ "$status" -ne 0 ]; then
    log_tail "$build/run.log"
    fail "simulation stopped with status $status"
fi
verdict=$(grep '^SCAN SHIFT' "$build/run.log")
[ "$verdict" = "SCAN SHIFT PASS" ] || fail "scan shift mismatch, see $build/run.log"

echo "scan_shift: PASS in $((SECONDS - started)) s"
