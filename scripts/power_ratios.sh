#!/usr/bin/env bash
# Idle and quarter-load standard-cell power against the workload, from gate-level activity on the placed or routed design
set -uo pipefail

usage() {
    cat <<'EOF'
usage: scripts/power_ratios.sh [--spef FILE] [--build DIR] [DATABASE]

DATABASE defaults to build/terek_dce/3_place.odb. A placed database is read with placement
parasitics and ideal clocks, and its results go to build/power. A routed database (one with wires,
such as 6_final.odb) is read with the SPEF beside it (6_final.spef) or the one given by --spef,
with propagated clocks, and its results go to build/power-routed. --build names another folder.
THREADS (at most 4) sets the threads of the gate-level bench.

A routed run fails when its SPEF is missing or is not read in full: on a syntax error, on a loaded
net without parasitics, on any read_spef warning but pins not found, or when the nets left partly
read by pins not found hold more than 0.1% of the SPEF's nets or of its capacitance. It was seen
to fail on two cut copies of a routed run's 6_final.spef. Cut after the *END of net 39,673 of
81,970, it left 42,297 loaded nets without parasitics, and cut inside a net, it gave a syntax
error (STA-1670).
EOF
}

# A database named on the command line counts from the caller's folder.
database=build/terek_dce/3_place.odb
spef=""
build=""
while [ $# -gt 0 ]; do
    case $1 in
        --spef)
            [ $# -ge 2 ] || { usage >&2; exit 1; }
            spef=$(realpath -m -- "$2")
            shift 2
            ;;
        --build)
            [ $# -ge 2 ] || { usage >&2; exit 1; }
            build=$(realpath -m -- "$2")
            shift 2
            ;;
        -h|--help)
            usage
            exit 0
            ;;
        -*)
            usage >&2
            exit 1
            ;;
        *)
            database=$(realpath -m -- "$1")
            shift
            ;;
    esac
done
cd "$(dirname "$0")/.."

threads=${THREADS:-4}
if ! [[ "$threads" =~ ^[1-9][0-9]*$ ]]; then
    echo "power_ratios: FAIL: THREADS must be a positive number" >&2
    exit 1
fi
if [ "$threads" -gt 4 ]; then
    threads=4
fi
runs=(workload quarter idle)
idle_limit=15
quarter_limit=40
annotation_limit=90
partial_limit=0.1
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

# Netlist
# Taps, fill and decaps have no logic and are left out. The database tells whether it is routed,
# and that chooses the parasitics and the build folder, so the netlist is written aside first.
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
if ! POWER_DATABASE="$database" POWER_NETLIST="$scratch/netlist.v" \
        openroad -no_init -no_splash -exit scripts/power/write_netlist.tcl > "$scratch/write_netlist.log" 2>&1; then
    log_tail "$scratch/write_netlist.log"
    fail "netlist not written"
fi
grep -q '^module terek_dce ' "$scratch/netlist.v" 2>/dev/null || fail "the netlist of $database holds no terek_dce"
routed_nets=$(awk '$1 == "write_netlist:" && $2 == "routed" && $3 == "nets" { print $4 }' "$scratch/write_netlist.log")
[[ "$routed_nets" =~ ^[0-9]+$ ]] || fail "no count of routed nets from $database"

if [ "$routed_nets" -gt 0 ]; then
    mode=routed
    spef=${spef:-${database%.odb}.spef}
    [ -s "$spef" ] || fail "$database is routed and its SPEF $spef is missing or empty"
    spef_nets=$(grep -c '^\*D_NET ' "$spef")
    [ "$spef_nets" -gt 0 ] || fail "$spef holds no net"
else
    mode=placed
    [ -z "$spef" ] || fail "$database is not routed, so a SPEF cannot belong to it"
fi
if [ -z "$build" ]; then
    build=build/power
    if [ "$mode" = routed ]; then
        build=build/power-routed
    fi
fi

mkdir -p "$build/cells" "$build/check" "$build/runs"
netlist=$build/netlist.v
mv "$scratch/netlist.v" "$netlist"
mv "$scratch/write_netlist.log" "$build/write_netlist.log"
echo "power_ratios: $database ($mode), clk $period_ps ps, $threads threads, output in $build"
if [ "$mode" = routed ]; then
    echo "power_ratios: parasitics from $spef ($spef_nets nets)"
fi
grep '^write_netlist:' "$build/write_netlist.log"

# Extracted parasitics
# The SPEF is read and checked once before the bench, so that a bad one fails early. read_spef
# takes a node named after its net for an instance pin when an instance has that name too, and
# drops it as a pin not found (STA-1652), so such a net is only partly read.
check_parasitics() {
    local log=$1
    local parasitics=$2
    [ -f "$parasitics" ] || fail "$log: no annotation of $spef"
    grep -q '^run_power: clk propagated 1$' "$log" || fail "$log: clk is not propagated"
    grep -q '^run_power: apb_pclk propagated 1$' "$log" || fail "$log: apb_pclk is not propagated"
    local other
    other=$(grep '\[WARNING' "$log" | grep -vc 'STA-1652')
    if [ "$other" -gt 0 ]; then
        grep '\[WARNING' "$log" | grep -v 'STA-1652' | head -n 5
        fail "$log: $other warnings besides pins not found"
    fi
    pins_missing=$(grep -c '\[WARNING STA-1652\]' "$log")
    local field value
    for field in unannotated dangling partial; do
        value=$(awk -v key="$field" '$1 == key { print $2; count++ } END { if (count != 1) exit 1 }' "$parasitics") \
            || fail "$parasitics has no single $field count"
        declare -g "nets_$field=$value"
    done
    if [ "$nets_unannotated" -gt 0 ]; then
        grep -m 5 '^unannotated_net ' "$parasitics"
        fail "$nets_unannotated loaded nets have no parasitics in $spef"
    fi
    partial_pct=$(awk -v partial="$nets_partial" -v total="$spef_nets" 'BEGIN { printf "%.3f", 100 * partial / total }')
    if ! awk -v value="$partial_pct" -v limit="$partial_limit" 'BEGIN { exit !(value <= limit) }'; then
        grep -m 5 '^partial_net ' "$parasitics"
        fail "$nets_partial nets ($partial_pct%) are partly read from $spef, against at most $partial_limit%"
    fi
}

if [ "$mode" = routed ]; then
    check_start=$SECONDS
    rm -f "$build/parasitics.rpt"*
    if ! SIGNOFF_CORNER=TT POWER_DATABASE="$database" POWER_SDC="$sdc" POWER_SPEF="$spef" POWER_REPORT="$build/parasitics.rpt" \
            openroad -no_init -no_splash -exit -threads 1 scripts/power/run_power.tcl > "$build/parasitics.log" 2>&1; then
        log_tail "$build/parasitics.log"
        fail "$spef not read"
    fi
    check_parasitics "$build/parasitics.log" "$build/parasitics.rpt.parasitics"

    # Capacitance of the partly read nets
    # Their SPEF totals bound what the reader lost, and they are held to the same share. Names are
    # compared without the SPEF's escapes.
    capacitance=$(awk -v list="$build/parasitics.rpt.parasitics" '
        BEGIN { while ((getline line < list) > 0) { split(line, field, " "); if (field[1] == "partial_net") wanted[field[2]] = 1 } }
        $1 == "*C_UNIT" { scale = ($3 == "PF") ? 1000 : ($3 == "FF") ? 1 : 0; scale *= $2 }
        $1 == "*NAME_MAP" { in_map = 1; next }
        in_map && /^\*[0-9]+ / { name = $2; gsub(/\\/, "", name); if (name in wanted) mapped[$1] = 1; next }
        in_map && NF > 0 { in_map = 0 }
        $1 == "*D_NET" {
            total += $3
            name = $2; gsub(/\\/, "", name)
            if (($2 in mapped) || (name in wanted)) { partial += $3; found++ }
        }
        END { if (!scale || total <= 0) exit 1; printf "%.2f %.2f %d", total * scale, partial * scale, found }' "$spef") \
        || fail "no capacitance unit or no net capacitance in $spef"
    read -r spef_fF partial_fF partial_found <<< "$capacitance"
    [ "$partial_found" -eq "$nets_partial" ] || fail "found $partial_found of the $nets_partial partly read nets in $spef"
    partial_cap_pct=$(awk -v partial="$partial_fF" -v total="$spef_fF" 'BEGIN { printf "%.3f", 100 * partial / total }')
    if ! awk -v value="$partial_cap_pct" -v limit="$partial_limit" 'BEGIN { exit !(value <= limit) }'; then
        fail "the partly read nets hold $partial_fF fF ($partial_cap_pct% of $spef_fF fF), against at most $partial_limit%"
    fi
    echo "power_ratios: $spef read, $nets_partial nets ($partial_fF fF) partly read, $pins_missing pins not found ($((SECONDS - check_start)) s)"
fi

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
    rm -f "$build/runs/$name.power.rpt"*
    SIGNOFF_CORNER=TT POWER_DATABASE="$database" POWER_SDC="$sdc" POWER_SPEF="$spef" POWER_ACTIVITY="$build/runs/$name.vcd" \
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

# Parasitics of each run
# Every run must have read the SPEF exactly as the first check did.
if [ "$mode" = routed ]; then
    for name in "${runs[@]}"; do
        check_parasitics "$build/runs/$name.power.log" "$build/runs/$name.power.rpt.parasitics"
        cmp -s "$build/parasitics.rpt.parasitics" "$build/runs/$name.power.rpt.parasitics" \
            || fail "test=$name read $spef otherwise than the first check"
    done
fi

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
    if [ "$mode" = routed ]; then
        echo "TT corner (0.7 V, 25 C), extracted parasitics of $spef, propagated clocks,"
        echo "clk at $period_ps ps, activity of the gate-level runs on the routed netlist"
    else
        echo "TT corner (0.7 V, 25 C), placement parasitics, ideal clocks, clk at $period_ps ps,"
        echo "activity of the gate-level runs on the placed netlist"
    fi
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
    if [ "$mode" = routed ]; then
        printf '%-22s %7s%% %7s%% %7s\n' "nets partly read" "$partial_pct" "$partial_limit" pass
        printf '%-22s %7s%% %7s%% %7s\n' "their capacitance" "$partial_cap_pct" "$partial_limit" pass
        echo
        echo "The SPEF holds $spef_nets nets and $spef_fF fF. Every loaded net was annotated, and $nets_dangling drivers"
        echo "without a load were left without parasitics. read_spef did not find $pins_missing pins (STA-1652), and"
        echo "$nets_partial nets, with $partial_fF fF in the SPEF, were partly read."
        awk '$1 == "partial_net" { print "    " $2 }' "$build/parasitics.rpt.parasitics"
        echo
        echo "The clk port drives $clock_fF fF up to the first buffer of the tree, and no cell is booked"
        echo "for that net. Its switching, about $clock_mw mW in every run, is not in the cell figures above."
    else
        echo
        echo "Before the tree is built, the clk port drives its $clock_fF fF of sinks directly, and no cell is"
        echo "booked for that net. Its switching, about $clock_mw mW in every run, and the tree's own power are"
        echo "not in the cell figures above."
    fi
    echo
    echo "run time $((SECONDS - started)) s"
} | tee "$build/summary.txt"

if [ "$idle_verdict" != pass ] || [ "$quarter_verdict" != pass ] || [ "$annotation_verdict" != pass ]; then
    echo "power_ratios: FAIL"
    exit 1
fi
echo "power_ratios: PASS"
