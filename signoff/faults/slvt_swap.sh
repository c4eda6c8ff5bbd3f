#!/usr/bin/env bash
# deliberate test bug: every RVT flip-flop and inverter of the synthesized netlist becomes SLVT
# This is what a threshold swap with no slack test would leave, and it puts the SLVT share at about
# 33% of the cells.
set -euo pipefail

# FAULT_NETLIST names another netlist, such as release 1.1's patched synthesis.
netlist=${FAULT_NETLIST:-build/terek_dce/1_synth.v}
before=$(grep -cE '^\s*(DFFHQNx1|INVx1)_ASAP7_75t_R ' "$netlist" || true)
if [ "$before" -eq 0 ]; then
    echo "slvt_swap: no RVT DFFHQNx1 or INVx1 in $netlist" >&2
    exit 1
fi
sed -i -E 's/^(\s*)(DFFHQNx1|INVx1)_ASAP7_75t_R /\1\2_ASAP7_75t_SL /' "$netlist"
echo "slvt_swap: $before cells of $netlist swapped to SLVT"
