#!/usr/bin/env bash
# Memory BIST simulation of the final netlist in Icarus
# Usage: bist_sim.sh [NETLIST] (default build/flow/final/waitara_rme.v)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=${1:-build/flow/final/waitara_rme.v}
work=${BIST_WORK:-build/bist}
stuck=${BIST_STUCK:-}
timeout=${BIST_TIMEOUT:-1800}
kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell
start=$SECONDS

fail() {
    echo "BIST-SIM FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in iverilog vvp python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"
echo "bist-sim: netlist $netlist, work folder $work"
echo "bist-sim: zero delay, no SDF: Icarus cannot annotate the flat netlist's SDF in reasonable time (doc/integration.rst)"

# Derive functional cell models from the kit's RVT models
python3 scripts/bist_models.py cells "$kit" --output "$work/cells.v" || fail "no cell models"
models=(models/fakeram_256x128.v models/fakeram_256x64.v models/fakeregfile_128x64.v)

# Put a stuck bit into one macro of a netlist copy when asked
if [ -n "$stuck" ]; then
    python3 scripts/bist_models.py stuck "$stuck" --models models --netlist "$netlist" \
        --model-output "$work/stuck_model.v" --netlist-output "$work/stuck_netlist.v" || fail "could not place the stuck bit"
    netlist=$work/stuck_netlist.v
    models+=("$work/stuck_model.v")
fi

# Build the simulation
echo "bist-sim: compiling with iverilog"
compile_start=$SECONDS
iverilog -g2012 -o "$work/bist.vvp" -s bist_tb tests/bist/bist_tb.v tests/bist/bist_monitor.v "$netlist" \
    "$work/cells.v" "${models[@]}" > "$work/iverilog.log" 2>&1 || { tail -n 20 "$work/iverilog.log"; fail "iverilog, see $work/iverilog.log"; }
echo "bist-sim: compiled in $((SECONDS - compile_start)) s"

# Run March C- on all 14 memories
echo "bist-sim: running (limit $timeout s)"
status=0
timeout "$timeout" vvp -n "$work/bist.vvp" 2>&1 | tee "$work/sim.log" || status=$?
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
if ! grep -q '^BIST-SIM PASS' "$work/sim.log"; then
    grep -q '^BIST-SIM FAIL' "$work/sim.log" || fail "no verdict in $work/sim.log"
    echo "bist-sim: done in $((SECONDS - start)) s"
    exit 1
fi
[ "$(grep -c '^bist-sim: memory .* PASS, ' "$work/sim.log")" -eq 14 ] || fail "fewer than 14 memory results in $work/sim.log"
echo "bist-sim: done in $((SECONDS - start)) s"
