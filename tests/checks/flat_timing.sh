#!/usr/bin/env bash
# Flat timing of both levels in each mode and corner
set -u
out=${FLAT_OUT:?}
limit=${FLAT_TIMEOUT:-1800}
threads=${FLAT_THREADS:-2}
mkdir -p "$out"
rm -f "$out"/*.log

# Start one session per mode and corner
pids=()
runs=()
for mode in func shift; do
    for corner in SS FF; do
        if [ "$corner" = SS ]; then
            libs=$FLAT_SS_LIBS top_spef=$FLAT_TOP_SPEF_SS channel_spef=$FLAT_CHANNEL_SPEF_SS
        else
            libs=$FLAT_FF_LIBS top_spef=$FLAT_TOP_SPEF_FF channel_spef=$FLAT_CHANNEL_SPEF_FF
        fi
        log=$out/${mode}_$corner.log
        echo "flat timing: starting $mode at $corner, log $log"
        FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$libs" FLAT_TOP_SPEF=$top_spef FLAT_CHANNEL_SPEF=$channel_spef \
            timeout "$limit" sta -no_splash -threads "$threads" -exit flow/scripts/flat_timing.tcl >"$log" 2>&1 &
        pids+=($!)
        runs+=("$mode $corner")
    done
done

# Collect each session's result line
failed=0
printf "flat timing: %-6s %-3s %9s %9s %12s %11s %11s %10s\n" mode cor setup hold outputs-setup outputs-hold issue-setup issue-hold
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    set -- ${runs[$index]}
    mode=$1 corner=$2
    log=$out/${mode}_$corner.log
    if [ "$status" -eq 124 ]; then
        echo "flat timing: $mode $corner timed out after $limit s"
        failed=1
        continue
    fi
    result=$(grep -E "^flat $mode $corner: result " "$log" | tail -n 1)
    if [ "$status" -ne 0 ] || [ -z "$result" ]; then
        echo "flat timing: $mode $corner did not finish (exit $status), last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
        failed=1
        continue
    fi
    read -r setup hold out_setup out_hold issue_setup issue_hold complete < <(
        echo "$result" | awk '{for (i = 1; i < NF; i++) values[$i] = $(i + 1);
            print values["setup"], values["hold"], values["outputs-setup"], values["outputs-hold"],
                  values["issue-setup"], values["issue-hold"], values["complete"]}')
    printf "flat timing: %-6s %-3s %9s %9s %12s %11s %11s %10s\n" "$mode" "$corner" "$setup" "$hold" \
        "$out_setup" "$out_hold" "$issue_setup" "$issue_hold"
    for value in $setup $hold $out_setup $out_hold $issue_setup $issue_hold; do
        if [ "$value" = none ]; then
            echo "flat timing: $mode $corner found no path through a partition boundary"
            failed=1
        elif ! [[ "$value" =~ ^-?[0-9]+(\.[0-9]+)?$ ]]; then
            echo "flat timing: $mode $corner gave an unreadable slack '$value'"
            failed=1
        elif awk -v slack="$value" 'BEGIN { exit !(slack < 0) }'; then
            failed=1
        fi
    done
    if [ "$complete" != 1 ]; then
        echo "flat timing: $mode $corner ran without the top's parasitics, so it cannot pass"
        failed=1
    fi
done

echo "flat timing: slacks in ps, reports in $out"
if [ "$failed" -ne 0 ]; then
    echo "flat timing: FAIL"
    exit 1
fi
echo "flat timing: PASS"
