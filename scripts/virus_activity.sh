#!/usr/bin/env bash
# Power-virus switching activity of the final netlist
# Usage: virus_activity.sh [NETLIST] (default build/flow/final/waitara_rme.v)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/final/waitara_rme.v}
work=${ACTIVITY_WORK:-build/activity}
jobs=${ACTIVITY_JOBS:-3}
timeout=${ACTIVITY_TIMEOUT:-1800}
output=$work/waitara_rme_virus.saif.gz
start=$SECONDS

fail() {
    echo "VIRUS-ACTIVITY FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 make gzip; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"
rm -f "$output" "$work/start.saif" "$work/window.saif"
echo "virus-activity: netlist $netlist, work folder $work"

# Read the bench and the core clock from design.json
read -r bench_top period_ns bench_files < <(python3 -c '
import json
design = json.load(open("design.json"))
print(design["bench"]["top"], design["clocks"][0]["period_ns"], " ".join(design["bench"]["files"]))')
plusargs=(+test=workload +mix=virus +period_ns="$period_ns")
echo "virus-activity: bench $bench_top with ${plusargs[*]}"

# Derive the cell models from the Liberty files
bash scripts/cell_models.sh "$work" virus-activity || fail "no cell models"
models=("$work/cells.v" "$work/clock_gates.v" models/fakeram_256x128.v models/fakeram_256x64.v
        models/fakeregfile_128x64.v)

# Convert the bench and the netlist with SAIF tracing of the netlist's nets. Eager inlining of the bench's
# functions makes its main process one C++ function of 118 MB, which GCC cannot compile in 5 GB.
echo "virus-activity: converting with Verilator"
rm -rf "$work/obj"
mkdir -p "$work/obj"
build_start=$SECONDS
verilator --cc --exe --timing --trace-saif --trace-underscore -fno-inline-funcs-eager -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$bench_top" --Mdir "$work/obj" -o virus_activity \
    tests/activity/virus_activity.vlt $bench_files "$netlist" "${models[@]}" \
    tests/activity/virus_activity_main.cpp > "$work/verilator.log" 2>&1 \
    || { tail -n 20 "$work/verilator.log"; fail "Verilator, see $work/verilator.log"; }
echo "virus-activity: converted in $((SECONDS - build_start)) s"

# Compile the bench's processes alone and without optimization, since GCC needs over 25 minutes for them at -O1
# and 3.4 GB at -O0. The precompiled header is left out, because it holds one optimization level.
echo "virus-activity: compiling ($jobs jobs)"
build_start=$SECONDS
bench_objects=$(cd "$work/obj" && grep -l '_eval_initial__TOP__' ./*.cpp | grep -v '__Slow' | sed 's/\.cpp$/.o/')
[ -n "$bench_objects" ] || fail "no bench process in $work/obj"
make -C "$work/obj" -f "V$bench_top.mk" VK_PCH_I_FAST= OPT_FAST=-O0 $bench_objects > "$work/make.log" 2>&1 \
    || { tail -n 20 "$work/make.log"; fail "compilation, see $work/make.log"; }
make -C "$work/obj" -f "V$bench_top.mk" -j "$jobs" VK_PCH_I_FAST= VK_PCH_I_SLOW= OPT_FAST=-O1 OPT_SLOW=-O0 \
    OPT_GLOBAL=-O1 virus_activity >> "$work/make.log" 2>&1 \
    || { tail -n 20 "$work/make.log"; fail "compilation, see $work/make.log"; }
echo "virus-activity: compiled in $((SECONDS - build_start)) s"

# Run the workload and trace its measured window
echo "virus-activity: running (limit $timeout s)"
run_start=$SECONDS
status=0
timeout "$timeout" "$work/obj/virus_activity" "${plusargs[@]}" +activity_start="$work/start.saif" \
    +activity_window="$work/window.saif" > "$work/sim.log" 2>&1 || status=$?
grep -E '^(virus-activity|FIGURE|BENCH)|virus:' "$work/sim.log" || true
echo "virus-activity: simulated in $((SECONDS - run_start)) s"
[ "$status" -ne 124 ] || fail "no end within $timeout s, see $work/sim.log"
[ "$status" -eq 0 ] || fail "simulation ended with status $status, see $work/sim.log"
if grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/sim.log"; then
    fail "the bench reported an error, see $work/sim.log"
fi
[ "$(grep -v '^- ' "$work/sim.log" | grep -v '^virus-activity: WINDOW' | tail -n 1)" = "BENCH PASS" ] \
    || fail "the bench did not end with BENCH PASS, see $work/sim.log"

# Correct, check and summarize the activity
python3 scripts/virus_activity_saif.py --window "$work/window.saif" --start "$work/start.saif" --log "$work/sim.log" \
    --netlist "$netlist" --period-ns "$period_ns" --output "$output" || fail "the activity file is not usable"
gzip -t "$output" 2> /dev/null || fail "$output is missing or damaged"
echo "virus-activity: done in $((SECONDS - start)) s"
