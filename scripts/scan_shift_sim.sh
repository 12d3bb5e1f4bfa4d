#!/usr/bin/env bash
# Scan shift simulation of the netlist in Verilator
# Usage: scan_shift_sim.sh [--mutate link|enable] [NETLIST] (default build/flow/final/waitara_rme.v)
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mutation=""
if [ "${1:-}" = "--mutate" ]; then
    mutation=${2:?--mutate needs link or enable}
    shift 2
fi
netlist=${1:-build/flow/final/waitara_rme.v}
work=${SCAN_SIM_WORK:-build/scan_sim}
threads=${SCAN_SIM_THREADS:-4}
timeout=${SCAN_SIM_TIMEOUT:-3600}
start=$SECONDS

fail() {
    echo "SCAN-SIM FAIL: $*"
    exit 1
}

# Check the tools and inputs
for tool in yosys verilator python3 make; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$netlist" ] || fail "$netlist does not exist"
mkdir -p "$work"
echo "scan-sim: netlist $netlist, work folder $work"

# Derive the cell models from the Liberty files
bash scripts/cell_models.sh "$work" scan-sim || fail "no cell models"
mapfile -t liberty < "$work/liberty_files.txt"
[ "${#liberty[@]}" -gt 0 ] || fail "no Liberty file listed in $work/liberty_files.txt"
models=("$work/cells.v" "$work/clock_gates.v" models/fakeram_256x128.v models/fakeram_256x64.v
        models/fakeregfile_128x64.v)

# Damage a copy of the netlist when asked
if [ -n "$mutation" ]; then
    python3 scripts/scan_chains.py mutate "$netlist" --models "${models[@]}" --liberty "${liberty[@]}" --kind "$mutation" \
        --output "$work/mutant_$mutation.v" || fail "could not damage $netlist"
    netlist=$work/mutant_$mutation.v
fi

# Trace the chains
python3 scripts/scan_chains.py trace "$netlist" --models "${models[@]}" --liberty "${liberty[@]}" --expect "$work/expect.hex" \
    --wrapper "$work/scan_shift_dut.sv" || fail "the chains do not trace from scan_in to scan_out"

# Build the simulation
echo "scan-sim: building with Verilator ($threads jobs)"
rm -rf "$work/obj"
build_start=$SECONDS
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT -Wno-LATCH \
    --top-module scan_shift_tb --Mdir "$work/obj" -o scan_shift_sim --build-jobs "$threads" \
    -CFLAGS -O1 --x-assign unique --x-initial unique \
    scripts/scan_shift_tb.sv "$work/scan_shift_dut.sv" "$netlist" "${models[@]}" \
    > "$work/verilator.log" 2>&1 || { tail -n 20 "$work/verilator.log"; fail "Verilator build, see $work/verilator.log"; }
echo "scan-sim: built in $((SECONDS - build_start)) s"

# Shift from a random start state
status=0
timeout "$timeout" "$work/obj/scan_shift_sim" +expect="$work/expect.hex" +verilator+rand+reset+2 +verilator+seed+7 \
    2>&1 | tee "$work/sim.log" || status=$?
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
if ! grep -q '^SCAN-SIM PASS' "$work/sim.log"; then
    grep -q '^SCAN-SIM FAIL' "$work/sim.log" || fail "no verdict in $work/sim.log"
    exit 1
fi
echo "scan-sim: done in $((SECONDS - start)) s"
