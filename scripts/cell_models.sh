#!/usr/bin/env bash
# Cell models for netlist simulation in Verilator
# Usage: cell_models.sh WORK_FOLDER LABEL; writes WORK_FOLDER/cells.v, WORK_FOLDER/clock_gates.v and
# WORK_FOLDER/liberty_files.txt, the Liberty files read, one a line, for callers that read them too
set -euo pipefail

work=${1:?cell_models.sh needs a work folder}
label=${2:-cell-models}
libraries=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work"

fail() {
    echo "$label: ERROR $*"
    exit 1
}

# Derive the cell models from the slow-corner Liberty files, whose functions every corner shares
liberty=()
for vt in LVT RVT SLVT; do
    for group in AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz OA_${vt}_SS_nldm_211120.lib.gz \
                 SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
        file=$libraries/asap7sc7p5t_$group
        [ -f "$file" ] || fail "$file does not exist"
        liberty+=("$file")
    done
done
script=""
for file in "${liberty[@]}"; do
    script+="read_liberty -ignore_miss_func -overwrite $file; "
done
printf '%s\n' "${liberty[@]}" > "$work/liberty_files.txt"
echo "$label: deriving cell models from ${#liberty[@]} Liberty files"
yosys -q -l "$work/cells.log" -p "$script write_verilog -noattr $work/cells.v" > /dev/null \
    || fail "yosys could not read the Liberty files, see $work/cells.log"

# Model the clock gates, which read_liberty leaves out
python3 scripts/scan_chains.py icg "${liberty[@]}" --output "$work/clock_gates.v" > /dev/null \
    || fail "no clock gate models"
