#!/usr/bin/env bash
# Landing checks
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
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

# Function of both levels
signoff_step top_function signoff/rdp_top.toml --only lock,design,bench,mutants --out build/ci/so_top_function -j 8
signoff_step channel_function signoff/rdp_channel.toml --only lock,design,bench --out build/ci/so_channel_function -j 8

# Partition flow to placement, with its gate
step channel_flow make ci-channel
step channel_equivalence make equiv-channel-placed
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-bad

# Early sign-off of both levels
signoff_step channel_early signoff/rdp_channel.toml --early build/rdp_channel/placed.def --out build/ci/so_channel_early -j 8
signoff_step top_early signoff/rdp_top.toml --early build/synth/rdp_top/synth.v --out build/ci/so_top_early -j 8

if [ ${#failures[@]} -gt 0 ]; then
    echo "ci: failed steps: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
