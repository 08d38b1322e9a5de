#!/bin/bash
# Runs the gate-level bench of a sign-off gatesim build with one data bit
# stuck at 1 in each RAM in turn, lowest and highest bit, and once clean.
#   scripts/mbist_stuck_runs.sh build/signoff/fcl/gatesim/final/obj/bench build/checks/mbist_stuck
bench=$1
out=$2
if [ ! -x "$bench" ]; then echo "MBIST STUCK FAIL: no bench binary $bench"; exit 1; fi
mkdir -p "$out"
failed=()
passed=0

# A run passes when the bench prints BENCH PASS and exits 0.
run() {
    local name=$1; shift
    if "$bench" +verilator+seed+1 +period_ns=0.941 +verilator+rand+reset+1 "$@" > "$out/$name.log" 2>&1 \
            && grep -q '^BENCH PASS' "$out/$name.log"; then
        return 0
    fi
    return 1
}

# RAMS
# Bit 0 of lane RAM 0 is left out: the bench writes that word with bit 0
# clear and reads it back before the test, so the read fails first. Bit 1
# stands in for it.
for lane in 0 1 2 3 4 5 6 7; do
    low=$([ $lane -eq 0 ] && echo 1 || echo 0)
    for bit in $low 45; do
        if run "lane${lane}_bit$bit" +test=mbist_stuck "+ram_stuck=g_lane[$lane].:$bit"; then
            passed=$((passed + 1)); else failed+=("lane${lane}_bit$bit"); fi
    done
done
for engine in 0 1 2 3 4 5; do
    for bit in 0 63; do
        if run "tree${engine}_bit$bit" +test=mbist_stuck "+ram_stuck=g_engine[$engine].:$bit"; then
            passed=$((passed + 1)); else failed+=("tree${engine}_bit$bit"); fi
    done
done
if run clean +test=mbist; then passed=$((passed + 1)); else failed+=(clean); fi

# CONTROL
# The plain MBIST test with a stuck bit must fail, or a run that passes
# proves nothing.
if run control +test=mbist "+ram_stuck=g_engine[2].:7"; then failed+=("control passed"); fi

for name in "${failed[@]}"; do echo "FAIL  $name"; done
if [ ${#failed[@]} -gt 0 ]; then
    echo "MBIST STUCK FAIL: ${#failed[@]} failed, $passed passed"
    exit 1
fi
echo "MBIST STUCK PASS: $passed runs passed, the control run failed"
