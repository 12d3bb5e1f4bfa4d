#!/usr/bin/env bash
# Clock tree skew and insertion delay at SS and FF
# Usage: check_clock_tree.sh [DATABASE [SPEF_SLOW SPEF_FAST]] (default build/flow/final/waitara_rme.odb, estimated wires)
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
database=${1:-build/flow/final/waitara_rme.odb}
spef_slow=${2:-}
spef_fast=${3:-}
work=${CLOCK_TREE_WORK:-build/clock_tree}
mkdir -p "$work"

if [ -n "$spef_slow" ] && [ -z "$spef_fast" ]; then
    echo "CLOCK-TREE FAIL: a SPEF for the slow corner needs one for the fast corner"
    exit 1
fi
command -v openroad > /dev/null || { echo "CLOCK-TREE FAIL: openroad is not installed"; exit 1; }
[ -f "$database" ] || { echo "CLOCK-TREE FAIL: $database does not exist"; exit 1; }

# Run each corner in its own session, two threads each, because one session must hold one corner's latencies
echo "clock-tree: $database, sessions logged in $work"
for corner in slow fast; do
    spef=$spef_slow
    [ "$corner" = fast ] && spef=$spef_fast
    CLOCK_CORNER=$corner CLOCK_DB=$database CLOCK_SPEF=$spef \
        timeout 1800 openroad -exit -no_init -threads 2 scripts/check_clock_tree.tcl > "$work/$corner.log" 2>&1 &
    eval "pid_$corner=$!"
done
wait "$pid_slow"
status_slow=$?
wait "$pid_fast"
status_fast=$?

# Show the figures of both corners
for corner in slow fast; do
    grep -E '^(clock-tree:|Error)' "$work/$corner.log" || echo "clock-tree: $corner: no figures, see $work/$corner.log"
done

# Pass only when both sessions finished and the slow one met every target
if [ "$status_slow" -ne 0 ] || [ "$status_fast" -ne 0 ] || ! grep -q '^clock-tree: slow: done' "$work/slow.log" \
    || ! grep -q '^clock-tree: fast: done' "$work/fast.log"; then
    echo "CLOCK-TREE FAIL: slow session status $status_slow, fast session status $status_fast"
    exit 1
fi
echo "CLOCK-TREE PASS: skew, insertion delay and tree balance within target at SS"
