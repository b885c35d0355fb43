#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status
passed=0
failed=0
failures=()

# Run one step and count it
step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    echo "ci: $name: $*"
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $((SECONDS - start)) s, last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# Judge a sign-off run by its verdict line as well as its exit code
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" && tail -n 1 "$0" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"' "build/ci/$name.log" "$@"
}

# Run one step in the background; collect_steps counts it later
background_pids=()
background_names=()
background_step() {
    local name=$1
    shift
    echo "ci: $name: started in the background: $*"
    ( local start=$SECONDS
      if "$@" >"build/ci/$name.log" 2>&1; then status=passed; else status=FAILED; fi
      echo "$status $((SECONDS - start))" >"build/ci/$name.status" ) &
    background_pids+=($!)
    background_names+=("$name")
}

# Wait for the background steps and count them
collect_steps() {
    local index name status seconds
    for index in "${!background_pids[@]}"; do
        wait "${background_pids[$index]}"
        name=${background_names[$index]}
        read -r status seconds <"build/ci/$name.status" || status=FAILED
        if [ "$status" = passed ]; then
            passed=$((passed + 1))
            echo "ci: $name: passed in $seconds s"
        else
            failed=$((failed + 1))
            failures+=("$name")
            echo "ci: $name: FAILED, last lines of build/ci/$name.log:"
            tail -n 15 "build/ci/$name.log" | sed 's/^/    /'
        fi
    done
}

# Run sign-off and judge it by its verdict line as well as its exit code
# Call as signoff_verdict LOG ARGS, where LOG is the file that the step's output goes to.
signoff_verdict() {
    local log=$1
    shift
    signoff run "$@" && tail -n 1 "$log" | grep -Eq "SIGNOFF (PASS|OPEN|PARTIAL)"
}

# Start a step once another background step has ended
after_step() {
    local name=$1
    shift
    while [ ! -f "build/ci/$name.status" ]; do sleep 5; done
    "$@"
}

# Function of the top, with coverage and mutants, beside the rest
background_step top_function signoff_verdict build/ci/top_function.log \
    signoff/rdp_top.toml --only lock,design,bench,coverage,mutants --out build/ci/so_top_function -j 6

# Function of the partition where it stands in the top
signoff_step channel_function signoff/rdp_channel.toml --only lock,design,bench,coverage,mutants --out build/ci/so_channel_function -j 6

# Partition flow to placement, with its gate
step channel_flow make ci-channel
step channel_equivalence make equiv-channel-placed
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-bad

# Early sign-off of both levels, the top on a netlist synthesized against the routed partition's views
step macro_power_views make build/lib/power/fakeregfile_64x64.lib build/lib/power/fakeram_256x64.lib
signoff_step channel_early signoff/rdp_channel.toml --early build/rdp_channel/placed.def --out build/ci/so_channel_early -j 4
step channel_views make route-channel views-channel
step top_synthesis make synth-top
step gating_equivalence make check-gating
step gating_equivalence_fails make check-gating-bad-expected

# Shift timing of every scan flop of the routed partition, and its failure with scan_en held at the port
step shift_timing make check-shift-timing-channel
step shift_timing_fails make check-shift-timing-bad-expected

# Every bench test in the four-state simulator
step bench_four_state make check-bench

# Module tests of the mutation survivors, on the RTL and on each survivor
step mutant_tests make check-mutants
step mutant_tests_detect make check-mutants-bad
signoff_step top_early signoff/rdp_top.toml --early build/synth/rdp_top/synth.v --out build/ci/so_top_early -j 4

# Collect the background steps
collect_steps

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi

# List the open items that a landing may carry
if [ -s signoff/pending ]; then
    echo "ci: open items in signoff/pending: $(awk '!/^#/ && NF {print $1}' signoff/pending | paste -sd ' ')"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
