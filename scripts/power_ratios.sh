#!/usr/bin/env bash
# Idle and quarter-load standard-cell power against the workload, from gate-level activity on the placed design
set -uo pipefail

# A database named on the command line counts from the caller's folder.
database=build/terek_dce/3_place.odb
if [ $# -gt 0 ]; then
    database=$(realpath -m -- "$1")
fi
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
if ! [[ "$threads" =~ ^[1-9][0-9]*$ ]]; then
    echo "power_ratios: FAIL: THREADS must be a positive number" >&2
    exit 1
fi
if [ "$threads" -gt 4 ]; then
    threads=4
fi
build=build/power
runs=(workload quarter idle)
idle_limit=15
quarter_limit=40
annotation_limit=90
run_timeout=1800
started=$SECONDS

fail() {
    echo "power_ratios: FAIL: $*" >&2
    exit 1
}

log_tail() {
    echo "--- last lines of $1"
    tail -n 15 "$1"
}

# Tools and inputs
for tool in openroad verilator iverilog vvp timeout awk sha1sum; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
if [ -z "${FLOW_HOME:-}" ]; then
    fail "FLOW_HOME is not set"
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
sdc=constraints/func.sdc
bench_files=(tb/tb_apb_master.sv tb/tb_port_checker.sv tb/tb_stream_sink.sv tb/tb_stream_source.sv tb/terek_dce_tb.sv)
macro_models=(sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv)
own_files=(scripts/power/power_bench.sv scripts/power/sequential_cells.v scripts/power/cell_check.sv
    scripts/power/write_netlist.tcl scripts/power/run_power.tcl)
for file in "$database" "$sdc" "${bench_files[@]}" "${macro_models[@]}" "${own_files[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
groups=(AO INVBUF OA SIMPLE SEQ)
for group in "${groups[@]}"; do
    matches=("$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] || fail "no single $group model in $kit_cells"
done

# Core clock period, so that the bench runs at the SDC's
period_ps=$(awk '$1 == "create_clock" && / -name clk / { for (i = 1; i < NF; i++) if ($i == "-period") print $(i + 1) }' "$sdc")
if ! [[ "$period_ps" =~ ^[0-9]+(\.[0-9]+)?$ ]]; then
    fail "no clk period in $sdc"
fi
period_ns=$(awk -v period="$period_ps" 'BEGIN { printf "%.4f", period / 1000 }')

mkdir -p "$build/cells" "$build/check" "$build/runs"
echo "power_ratios: $database, clk $period_ps ps, $threads threads"

# Netlist
# Taps, fill and decaps have no logic and are left out.
netlist=$build/netlist.v
rm -f "$netlist"
if ! POWER_DATABASE="$database" POWER_NETLIST="$netlist" \
        openroad -no_init -no_splash -exit scripts/power/write_netlist.tcl > "$build/write_netlist.log" 2>&1; then
    log_tail "$build/write_netlist.log"
    fail "netlist not written"
fi
grep -q '^module terek_dce ' "$netlist" 2>/dev/null || fail "$netlist holds no terek_dce"
grep '^write_netlist:' "$build/write_netlist.log"

# Cell models
# The kit ships behavioral Verilog for the RVT cells only. Its LVT and SLVT cells are logically the
# same, so renamed copies serve them. The sequential cells use primitives that Verilator cannot
# run, so they come from our own models, which are first compared with the kit's in Icarus.
rm -f "$build"/cells/*.v "$build"/check/*

# A cell's ports are dumped and its internal wires are not.
trace_ports='s/^(module .*)$/\1 \/*verilator tracing_on*\//; s/^([ \t]*(wire|reg) )/\/*verilator tracing_off*\/ \1/'
for group in AO INVBUF OA SIMPLE; do
    source_file=$(ls "$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for flavor in R L SL; do
        awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$source_file" \
            | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g; $trace_ports" > "$build/cells/${group}_${flavor}.v"
    done
done
for flavor in R L SL; do
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g; $trace_ports" scripts/power/sequential_cells.v \
        > "$build/cells/sequential_${flavor}.v"
done

# Sequential models against the kit
# The kit's delayed inputs are driven by its timing checks, which are cut away here with the rest
# of the specify blocks, so they are tied to the pins.
awk -v cells="SDFHx1 ICGx1 DLLx1" '
    BEGIN { count = split(cells, names, " "); for (i = 1; i <= count; i++) wanted[names[i] "_ASAP7_75t_R"] = 1 }
    /^primitive/ && !($2 in seen) { keep = 1; seen[$2] = 1 }
    /^module/ { name = $2; sub(/\(.*/, "", name); keep = (name in wanted) }
    /\/\/ Timing/ { timing = 1 }
    /^endmodule/ { timing = 0 }
    keep && !timing { print }
    keep && !timing && /^[ \t]*wire delayed_/ {
        list = $0; sub(/^[ \t]*wire[ \t]*/, "", list); sub(/;.*/, "", list)
        count = split(list, wires, /[ \t]*,[ \t]*/)
        for (i = 1; i <= count; i++) if (wires[i] !~ /__/) { pin = wires[i]; sub(/^delayed_/, "", pin); printf "\tassign %s = %s;\n", wires[i], pin }
    }
    /^endprimitive/ || /^endmodule/ { keep = 0 }' "$kit_cells"/asap7sc7p5t_SEQ_RVT_TT_*.v \
    | sed -E 's/_ASAP7_75t_R\b/_ASAP7_75t_KIT/g' > "$build/check/kit_sequential.v"
if ! iverilog -g2012 -o "$build/check/cell_check.vvp" scripts/power/cell_check.sv scripts/power/sequential_cells.v \
        "$build/check/kit_sequential.v" > "$build/check/cell_check.log" 2>&1 \
    || ! timeout 300 vvp -n "$build/check/cell_check.vvp" >> "$build/check/cell_check.log" 2>&1; then
    log_tail "$build/check/cell_check.log"
    fail "cell model check did not run"
fi
grep -q '^CELL CHECK PASS' "$build/check/cell_check.log" || { log_tail "$build/check/cell_check.log"; fail "sequential models differ from the kit"; }
grep '^CELL CHECK' "$build/check/cell_check.log"

# Gate-level bench
# Only the design is dumped, down to the cell pins, which are what read_vcd annotates. Verilator
# leaves out names that begin with an underscore unless told, and most nets are named so.
cat > "$build/trace.vlt" <<'EOF'
`verilator_config
tracing_off -scope "power_bench.*"
tracing_on -scope "power_bench.u_bench.dut.*"
EOF
sources=("$build/trace.vlt" "$build"/cells/*.v "${macro_models[@]}" "$netlist" "${bench_files[@]}" scripts/power/power_bench.sv)
verilator_flags=(--binary --timing --trace-vcd --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN
    --timescale 1ns/1ps --top-module power_bench --threads "$threads")
stamp=$(cat "${sources[@]}" | sha1sum | cut -d' ' -f1)-$(echo "${verilator_flags[*]}" | sha1sum | cut -c1-8)
simulator=$build/obj/power_bench
if [ -x "$simulator" ] && [ "$(cat "$build/obj/stamp" 2>/dev/null)" = "$stamp" ]; then
    echo "power_ratios: gate-level bench unchanged, reused"
else
    rm -rf "$build/obj"
    build_start=$SECONDS
    if ! verilator "${verilator_flags[@]}" --Mdir "$build/obj" -o power_bench -j "$threads" --build-jobs "$threads" \
            "${sources[@]}" > "$build/verilator.log" 2>&1 || [ ! -x "$simulator" ]; then
        grep -m 10 '%Error' "$build/verilator.log"
        fail "gate-level bench not built, see $build/verilator.log"
    fi
    echo "$stamp" > "$build/obj/stamp"
    echo "power_ratios: gate-level bench built in $((SECONDS - build_start)) s"
fi

# A run passes when its last own line is BENCH PASS.
run_bench() {
    local name=$1
    local log=$2
    shift 2
    timeout "$run_timeout" "$simulator" "+test=$name" "$@" "+period_ns=$period_ns" > "$log" 2>&1
    local status=$?
    local last
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
        log_tail "$log"
        fail "gate-level run test=$name failed (exit status $status)"
    fi
}

figure() {
    local value
    value=$(awk -v key="$2" '$1 == "FIGURE" && $2 == key { print $3; count++ } END { if (count != 1) exit 1 }' "$1") \
        || fail "$1 has no single FIGURE $2"
    [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "$1: FIGURE $2 reads '$value'"
    echo "$value"
}

# Windows of the steady state
declare -A window_start window_end
for name in "${runs[@]}"; do
    run_start=$SECONDS
    run_bench "$name" "$build/runs/$name.window.log"
    window_start[$name]=$(figure "$build/runs/$name.window.log" window_start_ns) || exit 1
    window_end[$name]=$(figure "$build/runs/$name.window.log" window_end_ns) || exit 1
    echo "power_ratios: test=$name passed, window ${window_start[$name]} to ${window_end[$name]} ns ($((SECONDS - run_start)) s)"
done

# Activity inside each window
# Verilator ignores $dumpoff, so the dump is cut at the end of the window, and a last time stamp
# closes it there.
for name in "${runs[@]}"; do
    run_start=$SECONDS
    dump=$build/runs/$name.vcd
    rm -f "$dump" "$dump.full"
    run_bench "$name" "$build/runs/$name.dump.log" "+dump_start_ns=${window_start[$name]}" \
        "+dump_end_ns=${window_end[$name]}" "+dump_file=$dump.full"
    [ -s "$dump.full" ] || fail "test=$name wrote no dump"
    end_ps=$(awk -v value="${window_end[$name]}" 'BEGIN { printf "%d", value * 1000 + 0.5 }')
    if ! awk -v end="$end_ps" '
            /^#[0-9]+$/ && substr($0, 2) + 0 > end { print "#" end; cut = 1; exit }
            { print }
            END { if (!cut) exit 1 }' "$dump.full" > "$dump"; then
        fail "the dump of test=$name ends before its window"
    fi
    rm -f "$dump.full"
    echo "power_ratios: test=$name dumped, $(du -m "$dump" | cut -f1) MB ($((SECONDS - run_start)) s)"
done

# Power
# Each run has its own OpenROAD session, so that no activity is left over from another run.
pids=()
for name in "${runs[@]}"; do
    POWER_DATABASE="$database" POWER_SDC="$sdc" POWER_ACTIVITY="$build/runs/$name.vcd" \
        POWER_SCOPE=power_bench/u_bench/dut POWER_REPORT="$build/runs/$name.power.rpt" \
        openroad -no_init -no_splash -exit -threads 1 scripts/power/run_power.tcl > "$build/runs/$name.power.log" 2>&1 &
    pids+=($!)
done
for index in "${!runs[@]}"; do
    if ! wait "${pids[$index]}"; then
        log_tail "$build/runs/${runs[$index]}.power.log"
        fail "power of test=${runs[$index]} not reported"
    fi
done

# Report lines
# The Macro row holds the SRAM instances (LEF class BLOCK): their internal and leakage power and the
# switching of the nets that they drive, which OpenSTA books to the driver.
declare -A total_mw macro_mw cell_mw annotated_pct
for name in "${runs[@]}"; do
    report=$build/runs/$name.power.rpt
    log=$build/runs/$name.power.log
    if grep -q 'STA-1452' "$log"; then
        fail "test=$name: the dumped clock period differs from the SDC's: $(grep -m 1 'STA-1452' "$log")"
    fi
    for row in Total Macro Pad; do
        value=$(awk -v row="$row" '$1 == row && NF == 6 && $5 ~ /^[0-9.]+e[-+][0-9]+$/ { print $5; count++ } END { if (count != 1) exit 1 }' "$report") \
            || fail "$report has no single $row row"
        declare "power_$row=$value"
    done
    total_mw[$name]=$(awk -v total="$power_Total" 'BEGIN { printf "%.3f", total * 1000 }')
    macro_mw[$name]=$(awk -v macro="$power_Macro" 'BEGIN { printf "%.3f", macro * 1000 }')
    cell_mw[$name]=$(awk -v total="$power_Total" -v macro="$power_Macro" -v pad="$power_Pad" \
        'BEGIN { printf "%.3f", (total - macro - pad) * 1000 }')
    annotated_pct[$name]=$(awk '
            NF == 2 && $2 ~ /^[0-9]+$/ { pins += $2; if ($1 == "vcd") { annotated = $2; found = 1 } }
            END { if (!found || pins == 0) exit 1; printf "%.1f", 100 * annotated / pins }' "$report.annotation") \
        || fail "$report.annotation has no vcd count"
done

# Switching of the clk net, the same in every run
clock_fF=$(awk '$1 == "Total" && $2 == "capacitance:" { count = split($3, range, "-"); print range[count]; found++ }
        END { if (found != 1) exit 1 }' "$build/runs/workload.power.rpt.clock_net") \
    || fail "no clk capacitance in $build/runs/workload.power.rpt.clock_net"
clock_mw=$(awk -v farad="$clock_fF" -v period="$period_ps" 'BEGIN { printf "%.2f", farad * 1e-15 * 0.7 * 0.7 / (period * 1e-12) * 1000 }')

# Ratios against the limits
verdict() {
    awk -v value="$1" -v limit="$2" -v sense="$3" 'BEGIN {
        pass = (sense == "max") ? (value <= limit) : (value >= limit)
        print pass ? "pass" : "FAIL" }'
}
idle_pct=$(awk -v idle="${cell_mw[idle]}" -v full="${cell_mw[workload]}" 'BEGIN { if (full <= 0) exit 1; printf "%.1f", 100 * idle / full }') \
    || fail "workload standard-cell power is not positive"
quarter_pct=$(awk -v quarter="${cell_mw[quarter]}" -v full="${cell_mw[workload]}" 'BEGIN { printf "%.1f", 100 * quarter / full }')
lowest_annotation=$(printf '%s\n' "${annotated_pct[@]}" | sort -n | head -n 1)
idle_verdict=$(verdict "$idle_pct" "$idle_limit" max)
quarter_verdict=$(verdict "$quarter_pct" "$quarter_limit" max)
annotation_verdict=$(verdict "$lowest_annotation" "$annotation_limit" min)

{
    echo "Standard-cell power of $database"
    echo "TT corner (0.7 V, 25 C), placement parasitics, clk at $period_ps ps, activity of the gate-level runs"
    echo
    printf '%-10s %23s %11s %12s %11s %10s\n' run "window (ns)" "total (mW)" "macros (mW)" "cells (mW)" annotated
    for name in "${runs[@]}"; do
        printf '%-10s %11s-%-11s %11s %12s %11s %9s%%\n' "$name" "${window_start[$name]}" "${window_end[$name]}" \
            "${total_mw[$name]}" "${macro_mw[$name]}" "${cell_mw[$name]}" "${annotated_pct[$name]}"
    done
    echo
    printf '%-22s %8s %8s %7s\n' check value limit result
    printf '%-22s %7s%% %7s%% %7s\n' "idle / workload" "$idle_pct" "$idle_limit" "$idle_verdict"
    printf '%-22s %7s%% %7s%% %7s\n' "quarter / workload" "$quarter_pct" "$quarter_limit" "$quarter_verdict"
    printf '%-22s %7s%% %7s%% %7s\n' "pins annotated (least)" "$lowest_annotation" "$annotation_limit" "$annotation_verdict"
    echo
    echo "Before the tree is built, the clk port drives its $clock_fF fF of sinks directly, and no cell is"
    echo "booked for that net. Its switching, about $clock_mw mW in every run, and the tree's own power are"
    echo "not in the cell figures above."
    echo
    echo "run time $((SECONDS - started)) s"
} | tee "$build/summary.txt"

if [ "$idle_verdict" != pass ] || [ "$quarter_verdict" != pass ] || [ "$annotation_verdict" != pass ]; then
    echo "power_ratios: FAIL"
    exit 1
fi
echo "power_ratios: PASS"
