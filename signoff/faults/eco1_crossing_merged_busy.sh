#!/usr/bin/env bash
# deliberate test bug: release 1.1's busy level and status word lose their keep, so synthesis merges
# core_busy into status_word[0] and one flop feeds two crossings
# The release 1.0 fault (crossing_merged_busy.patch) does not apply beside the ECO's RTL patch, which
# widens the status word, so this one edits the patched copy that make eco1 writes, and then
# synthesizes it.
set -euo pipefail

make eco1
file=build/eco1/rtl/dce_ctrl.sv
kept_busy='    (* keep *) output logic           core_busy,'
kept_status='    (* keep *) output logic [3:0]     status_word,'
for line in "$kept_busy" "$kept_status"; do
    count=$(grep -cxF -- "$line" "$file" || true)
    [ "$count" -eq 1 ] || { echo "eco1_crossing_merged_busy: '$line' found $count times in $file" >&2; exit 1; }
done
python3 - "$file" "$kept_busy" "$kept_status" <<'PYTHON'
import sys
path, kept_busy, kept_status = sys.argv[1:]
text = open(path).read()
text = text.replace(kept_busy + "\n", "    output logic                      core_busy,\n")
text = text.replace(kept_status + "\n", "    output logic [3:0]                status_word,\n")
open(path, "w").write(text)
PYTHON
if grep -qxF -e "$kept_busy" -e "$kept_status" "$file"; then
    echo "eco1_crossing_merged_busy: keep still in $file" >&2
    exit 1
fi
echo "eco1_crossing_merged_busy: keep taken off core_busy and status_word in $file"
make eco1-synth
