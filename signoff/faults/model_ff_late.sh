#!/usr/bin/env bash
# deliberate test bug: the fast-corner timing model is written from the latest paths
# This is how the models were built before they were made safe for hold: the FF model then carries
# the latest clock-to-output, so a hold check at the chip sees arrivals later than the block's
# earliest and passes where the flat block would miss. The model comparison must find it optimistic.
set -euo pipefail

# FAULT_BUILD names another build folder, such as release 1.1's ECO folder.
build=${FAULT_BUILD:-build/terek_dce}
scan_netlist=${FAULT_SCAN_NETLIST:-$build/1_scan.v}
for file in "$build/6_final.odb" "$build/6_final.spef" "$scan_netlist" "$build/views/terek_dce.lef" \
        "$build/views/terek_dce_model.sdc"; do
    [ -f "$file" ] || { echo "model_ff_late: $file not found" >&2; exit 1; }
done
# FAULT_CONSTRAINTS names the constraints of that release.
constraints=${FAULT_CONSTRAINTS:-constraints}
export BUILD_DIR=$build NETLIST=$scan_netlist FUNC_SDC=$constraints/func.sdc SHIFT_SDC=$constraints/shift.sdc
export THREADS=4 SIGNOFF_CORNER=FF
VIEW=ff VIEW_SIDE=late openroad -no_init -exit -threads 4 flow/terek_dce/views.tcl > model_ff_late.log 2>&1 \
    || { tail -20 model_ff_late.log >&2; exit 1; }
VIEW=ff VIEW_STEP=drivers openroad -no_init -exit -threads 4 flow/terek_dce/views.tcl >> model_ff_late.log 2>&1 \
    || { tail -20 model_ff_late.log >&2; exit 1; }
grep -q 'ff corner, late paths' "$build/views/terek_dce_ff.lib" || \
    { echo "model_ff_late: $build/views/terek_dce_ff.lib was not written from the late paths" >&2; exit 1; }
echo "model_ff_late: $build/views/terek_dce_ff.lib written from the late paths"
