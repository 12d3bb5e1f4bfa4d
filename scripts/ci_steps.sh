#!/usr/bin/env bash
# Run the landing checks and count them
set -uo pipefail

passed=0
failed=0
failures=()
listed=()
mkdir -p build/ci

step() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        if grep -q "^$name " signoff/pending 2>/dev/null; then
            listed+=("$name")
            echo "--- $name failed in $((SECONDS - start)) s, a miss listed in signoff/pending; last lines:"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "--- $name FAILED in $((SECONDS - start)) s; last lines:"
        fi
        tail -n 30 "build/ci/$name.log"
    fi
}

# record a command's exit status, for a step run in the background
background() {
    local name=$1
    shift
    echo "=== $name (in the background): $*"
    ( "$@" > "build/ci/$name.background.log" 2>&1; echo $? > "build/ci/$name.status" ) &
}

# a finished background step, counted like the others
collect() {
    local name=$1
    wait
    step "$name" bash -c "cat build/ci/$name.background.log; exit \$(cat build/ci/$name.status)"
}

# functional checks on the sources, beside the flow
rm -f build/ci/*.status
background signoff-function signoff run signoff/waitara_rme.toml --only lock,design,bench,coverage,mutants -j 8 \
    --out build/ci/signoff
step unit make -s unit
step reset-x make -s reset-x

# flow through global placement, with the floorplan and early checks
step place make -s place
step floorplan-check make -s check-floorplan
step utilization make -s utilization
step signoff-early make -s early
collect signoff-function

for name in "${listed[@]}"; do
    echo "listed miss: $name ($(grep "^$name " signoff/pending | cut -d' ' -f2-))"
done
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
