#!/usr/bin/env bash
# Four-state simulation (Icarus) of the RTL and a netlist: no control output may be unknown after reset
set -uo pipefail

usage="usage: scripts/four_state.sh [--self-test] [NETLIST]"
self_test=0
netlist=build/terek_dce/1_synth.v
while [ $# -gt 0 ]; do
    case $1 in
        --self-test)
            self_test=1
            ;;
        -h|--help)
            echo "$usage"
            exit 0
            ;;
        -*)
            echo "$usage" >&2
            exit 1
            ;;
        *)
            # A netlist named on the command line counts from the caller's folder.
            netlist=$(realpath -m -- "$1")
            ;;
    esac
    shift
done
cd "$(dirname "$0")/.."

build=build/four_state
compile_timeout=600
run_timeout=600
started=$SECONDS

fail() {
    echo "four_state: FAIL: $*" >&2
    exit 1
}

log_tail() {
    echo "--- last lines of $1"
    grep -v -e 'sorry: ifnone with an edge-sensitive path' -e 'sorry: constant selects in always_' "$1" | tail -n 15
}

# Tools and inputs
for tool in iverilog vvp timeout awk sed python3; do
    command -v "$tool" >/dev/null || fail "$tool not found"
done
if [ -z "${FLOW_HOME:-}" ]; then
    fail "FLOW_HOME is not set"
fi
kit_cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
kit_bank=$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v
sdc=constraints/func.sdc
bench=scripts/four_state/four_state_bench.sv
macro_models=(sim/fakeregfile_128x64.sv sim/fakeram7_64x256.sv)
helpers=(scripts/four_state/netlist_cells.py scripts/four_state/trace_driver.py scripts/four_state/hold_register.py)
for file in rtl/files.f "$netlist" "$kit_bank" "$sdc" "$bench" "${macro_models[@]}" "${helpers[@]}"; do
    [ -f "$file" ] || fail "$file not found"
done
groups=(AO INVBUF OA SIMPLE SEQ)
for group in "${groups[@]}"; do
    matches=("$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ ${#matches[@]} -eq 1 ] && [ -f "${matches[0]}" ] || fail "no single $group model in $kit_cells"
done
grep -q '^module terek_dce' "$netlist" || fail "$netlist holds no terek_dce"

# RTL sources, named in rtl/files.f from the root or from rtl/
rtl_sources=()
while IFS= read -r line || [ -n "$line" ]; do
    line=${line%%#*}
    line=${line%%//*}
    line=$(echo "$line" | xargs)
    if [ -z "$line" ]; then
        continue
    elif [[ "$line" == [-+]* ]]; then
        fail "rtl/files.f: option '$line' is not understood here"
    elif [ -f "$line" ]; then
        rtl_sources+=("$line")
    elif [ -f "rtl/$line" ]; then
        rtl_sources+=("rtl/$line")
    else
        fail "$line in rtl/files.f not found"
    fi
done < rtl/files.f
[ ${#rtl_sources[@]} -gt 0 ] || fail "rtl/files.f names no source"

# Clock periods of the functional mode
period_ns() {
    local value
    value=$(awk -v name="$1" '$1 == "create_clock" && $0 ~ ("-name " name " ") {
            for (i = 1; i < NF; i++) if ($i == "-period") print $(i + 1) }' "$sdc")
    [[ "$value" =~ ^[0-9]+(\.[0-9]+)?$ ]] || return 1
    awk -v period="$value" 'BEGIN { printf "%.4f", period / 1000 }'
}
clk_period_ns=$(period_ns clk) || fail "no clk period in $sdc"
pclk_period_ns=$(period_ns apb_pclk) || fail "no apb_pclk period in $sdc"

# Reset and run lengths
# rst_n is held for more than the 16 clk cycles that the integration notes ask for.
core_reset_cycles=24
apb_reset_cycles=6
idle_cycles=400
final_cycles=200
plusargs=("+clk_period_ns=$clk_period_ns" "+pclk_period_ns=$pclk_period_ns" "+core_reset_cycles=$core_reset_cycles"
    "+apb_reset_cycles=$apb_reset_cycles" "+idle_cycles=$idle_cycles" "+final_cycles=$final_cycles")
least_clk_edges=$((2 * (core_reset_cycles + idle_cycles + final_cycles)))

mkdir -p "$build/cells"
rm -f "$build"/cells/*.v "$build"/summary.txt
echo "four_state: clk $clk_period_ns ns, apb_pclk $pclk_period_ns ns, netlist $netlist"

# Cell models
# The kit ships behavioral Verilog for the RVT cells only. Its LVT and SLVT cells are logically the
# same, so renamed copies serve them. The kit's own flops, latches and clock gates are used, since
# their primitives carry its handling of unknowns. Their timing sections are cut and the delayed
# inputs of the timing checks tied to the pins, because Icarus 12 leaves those inputs undriven and
# Icarus 13 drives them itself only while the checks are present.
for group in "${groups[@]}"; do
    source_file=$(ls "$kit_cells"/asap7sc7p5t_${group}_RVT_TT_*.v)
    for flavor in R L SL; do
        awk '
            /\/\/ Timing/ { timing = 1 }
            /^endmodule/ { timing = 0 }
            !timing { print }
            !timing && /^[ \t]*wire delayed_/ {
                list = $0
                sub(/^[ \t]*wire[ \t]*/, "", list)
                sub(/;.*/, "", list)
                count = split(list, wires, /[ \t]*,[ \t]*/)
                for (i = 1; i <= count; i++) if (wires[i] !~ /__/) {
                    pin = wires[i]
                    sub(/^delayed_/, "", pin)
                    printf "\tassign %s = %s;\n", wires[i], pin
                }
            }' "$source_file" | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavor}/g" > "$build/cells/${group}_${flavor}.v"
    done
done
grep -q 'specify' "$build"/cells/*.v && fail "timing sections not cut from the cell models"
grep -q 'assign delayed_CLK = CLK;' "$build/cells/SEQ_R.v" || fail "delayed inputs not tied in the sequential models"

# Feature bank model
# Icarus cannot read the path delay in the kit model's specify block, which only holds zero
# placeholders, so it is cut. The model ORs a written word into the old one, and its write is
# made a plain store, as the sign-off configuration does.
bank_model=$build/cells/fakeram_256x64.v
sed -e '/^[[:space:]]*specify/,/^[[:space:]]*endspecify/d' \
    -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' "$kit_bank" > "$bank_model"
grep -q 'specify' "$bank_model" && fail "$bank_model: specify block not cut"
grep -q 'mem\[addr_in\] <= wd_in;' "$bank_model" || fail "$bank_model: write not changed to a plain store"
cell_models=("$build"/cells/*_R.v "$build"/cells/*_L.v "$build"/cells/*_SL.v)

# One run: compile, simulate and read the results
# Writes pass, fail or broken into the run's folder. Only a run that reaches its end marker with
# every result read counts as pass or fail.
run_check() {
    local name=$1
    shift
    local folder=$build/$name
    local run_start=$SECONDS
    mkdir -p "$folder"
    rm -f "$folder"/*.log "$folder"/bench.vvp "$folder"/verdict "$folder"/summary.txt
    echo broken > "$folder/verdict"

    timeout "$compile_timeout" iverilog -g2012 -s four_state_bench -o "$folder/bench.vvp" "$bench" "$@" \
        > "$folder/compile.log" 2>&1
    local status=$?
    if [ "$status" -ne 0 ] || [ ! -s "$folder/bench.vvp" ]; then
        log_tail "$folder/compile.log"
        echo "four_state: $name: compile failed (status $status)" | tee "$folder/summary.txt"
        return
    fi

    timeout "$run_timeout" vvp -n "$folder/bench.vvp" "${plusargs[@]}" > "$folder/run.log" 2>&1
    status=$?
    if [ "$status" -eq 124 ]; then
        log_tail "$folder/run.log"
        echo "four_state: $name: simulation timed out after $run_timeout s" | tee "$folder/summary.txt"
        return
    fi
    if [ "$status" -ne 0 ]; then
        log_tail "$folder/run.log"
        echo "four_state: $name: simulation stopped with status $status" | tee "$folder/summary.txt"
        return
    fi

    local verdict
    verdict=$(awk -v least_edges="$least_clk_edges" '
        BEGIN {
            expected = "fill_ready offs_ready out_valid apb_pready apb_pslverr irq"
            outputs = split(expected, names, " ")
            for (i = 1; i <= outputs; i++) wanted[names[i]] = 1
        }
        /^four_state: output / {
            if (NF != 7 || !($3 in wanted) || ($3 in count) || $4 != "unknown_samples" || $5 !~ /^[0-9]+$/ \
                    || $6 != "last_unknown_ns" || $7 !~ /^(never|[0-9]+\.[0-9]+)$/) { bad = bad "|" $0; next }
            count[$3] = $5
            total += $5
            if ($5 > 0) failing = failing " " $3
            next
        }
        /^four_state: data / {
            if (NF != 11 || ($3 != "out_data" && $3 != "apb_prdata" && $3 != "scan_out") || ($3 in data) \
                    || $5 !~ /^[0-9]+$/ || $7 !~ /^[0-9]+$/ || $9 !~ /^[0-9]+$/ || $11 !~ /^[0-9]+$/) { bad = bad "|" $0; next }
            data[$3] = $5 " of " $7 " bits unknown in " $9 " of " $11 " samples"
            next
        }
        /^four_state: edges clk [0-9]+ apb_pclk [0-9]+$/ { clk_edges = $4; edge_lines++; next }
        /^four_state: apb (read|write) 0x[0-9a-f]+ data 0x[0-9a-fxz]+ pslverr [01xz]$/ { accesses++; next }
        /^four_state: rst_n released at / { next }
        /^four_state: (unknown |access to |ID reads )/ { problems++; next }
        /^FOUR STATE PASS$/ { marker = "pass"; markers++; next }
        /^FOUR STATE FAIL/ { marker = "fail"; markers++; next }
        /^four_state:/ || /^FOUR STATE/ { bad = bad "|" $0; next }
        /^warning: ce_in=1/ { bank_warnings++; next }
        END {
            if (bad != "") { print "broken unparsed lines" bad; exit }
            if (markers != 1) { print "broken no single end marker"; exit }
            for (i = 1; i <= outputs; i++) if (!(names[i] in count)) { print "broken no result for " names[i]; exit }
            if (!("out_data" in data) || !("apb_prdata" in data) || !("scan_out" in data)) { print "broken no data output counts"; exit }
            if (edge_lines != 1 || clk_edges < least_edges) { print "broken only " clk_edges + 0 " clk edges"; exit }
            if (accesses != 5) { print "broken " accesses + 0 " of 5 APB accesses completed"; exit }
            if (marker == "pass" && (total > 0 || problems > 0)) { print "broken PASS marker with failures"; exit }
            if (marker == "fail" && total == 0 && problems == 0) { print "broken FAIL marker without a failure"; exit }
            printf "%s %d unknown control samples%s; out_data %s; apb_prdata %s; scan_out %s; %d bank model warnings\n",
                marker, total, (failing == "" ? "" : " on" failing), data["out_data"], data["apb_prdata"], data["scan_out"], bank_warnings
        }' "$folder/run.log")
    case $verdict in
        pass*|fail*)
            ;;
        *)
            log_tail "$folder/run.log"
            echo "four_state: $name: ${verdict:-no result read}" | tee "$folder/summary.txt"
            return
            ;;
    esac
    grep '^four_state: unknown' "$folder/run.log"
    local result=${verdict%% *}
    echo "$result" > "$folder/verdict"
    echo "four_state: $name: ${result^^}, ${verdict#* } ($((SECONDS - run_start)) s)" | tee "$folder/summary.txt"
}

# Register behind each failing output of a netlist run
trace_failures() {
    local name=$1
    local netlist_file=$2
    local ports
    [ -f "$build/$name/run.log" ] || return
    ports=$(awk '/^four_state: output / && $5 > 0 { print $3 }' "$build/$name/run.log")
    if [ -n "$ports" ]; then
        # shellcheck disable=SC2086
        python3 -B scripts/four_state/trace_driver.py "$netlist_file" $ports | tee -a "$build/$name/summary.txt"
    fi
}

verdict_of() {
    cat "$build/$1/verdict"
}

# Real design
run_check rtl "${rtl_sources[@]}" "${macro_models[@]}" "$bank_model"
run_check netlist "${cell_models[@]}" "${macro_models[@]}" "$bank_model" "$netlist"
trace_failures netlist "$netlist"

if [ "$self_test" -eq 0 ]; then
    cat "$build/rtl/summary.txt" "$build/netlist/summary.txt" > "$build/summary.txt"
    if [ "$(verdict_of rtl)" != pass ] || [ "$(verdict_of netlist)" != pass ]; then
        fail "rtl $(verdict_of rtl), netlist $(verdict_of netlist) ($((SECONDS - started)) s)"
    fi
    echo "four_state: PASS in $((SECONDS - started)) s"
    exit 0
fi

# Mutants
# The output queue count of the requantizer sets out_valid. Without its reset the count stays
# unknown after release, so out_valid must be reported.
mutant_register=u_requant.queue_count
mutant_rtl=$build/mutant_rtl
rm -rf "$mutant_rtl"
mkdir -p "$mutant_rtl"
cp "${rtl_sources[@]}" "$mutant_rtl/"
grep -c "^[[:space:]]*queue_count <= '0;\$" "$mutant_rtl/dce_requant.sv" | grep -qx 1 \
    || fail "dce_requant.sv has no single reset of queue_count to remove"
sed -i "/^[[:space:]]*queue_count <= '0;\$/d" "$mutant_rtl/dce_requant.sv"
mutant_sources=()
for file in "${rtl_sources[@]}"; do
    mutant_sources+=("$mutant_rtl/$(basename "$file")")
done

mutant_netlist=$build/mutant_netlist/netlist.v
mkdir -p "$(dirname "$mutant_netlist")"
rm -f "$mutant_netlist"
python3 -B scripts/four_state/hold_register.py "$netlist" "$mutant_netlist" "$mutant_register" \
    > "$build/mutant_netlist/hold_register.log" 2>&1 || { cat "$build/mutant_netlist/hold_register.log"; fail "netlist mutant not written"; }
tail -n 1 "$build/mutant_netlist/hold_register.log"

run_check mutant_rtl "${mutant_sources[@]}" "${macro_models[@]}" "$bank_model"
run_check mutant_netlist "${cell_models[@]}" "${macro_models[@]}" "$bank_model" "$mutant_netlist"
trace_failures mutant_netlist "$mutant_netlist"

# A mutant is caught when its run fails on out_valid, not when it breaks.
caught() {
    [ "$(verdict_of "$1")" = fail ] \
        && awk '$1 == "four_state:" && $2 == "output" && $3 == "out_valid" && $5 > 0 { found = 1 } END { exit !found }' \
            "$build/$1/run.log"
}

{
    echo "Self-test of the four-state check ($mutant_register without reset in the mutants)"
    printf '%-16s %-9s %-9s\n' run expected result
    printf '%-16s %-9s %-9s\n' rtl pass "$(verdict_of rtl)"
    printf '%-16s %-9s %-9s\n' netlist pass "$(verdict_of netlist)"
    printf '%-16s %-9s %-9s\n' mutant_rtl fail "$(verdict_of mutant_rtl)"
    printf '%-16s %-9s %-9s\n' mutant_netlist fail "$(verdict_of mutant_netlist)"
} | tee "$build/summary.txt"

[ "$(verdict_of rtl)" = pass ] || fail "self-test: the RTL does not pass"
[ "$(verdict_of netlist)" = pass ] || fail "self-test: the netlist does not pass"
caught mutant_rtl || fail "self-test: the RTL mutant was not caught on out_valid"
caught mutant_netlist || fail "self-test: the netlist mutant was not caught on out_valid"
echo "four_state: SELF-TEST PASS in $((SECONDS - started)) s"
