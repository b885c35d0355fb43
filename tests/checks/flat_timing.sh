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
for mode in ${FLAT_MODES:-func shift}; do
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

# Wait for each session
failed=0
finished=()
for index in "${!pids[@]}"; do
    wait "${pids[$index]}"
    status=$?
    set -- ${runs[$index]}
    mode=$1 corner=$2
    log=$out/${mode}_$corner.log
    if [ "$status" -eq 124 ]; then
        echo "flat timing: FAIL, $mode $corner timed out after $limit s"
        failed=1
        continue
    fi
    done_line=$(grep -E "^flat $mode $corner: finished after [0-9]+ s$" "$log")
    if [ "$status" -ne 0 ] || [ -z "$done_line" ]; then
        echo "flat timing: FAIL, $mode $corner did not finish (exit $status), last lines of $log:"
        tail -n 8 "$log" | sed 's/^/    /'
        failed=1
        continue
    fi
    echo "flat timing: $mode $corner ${done_line#flat $mode $corner: }"
    finished+=("$log")
done

# Print the tables and judge every line
# Every interface has paths in both modes. Only the partitions' scan_en pins may go untimed, because case analysis
# holds scan_en in func.
if [ "${#finished[@]}" -gt 0 ]; then
    awk -v runs="func SS,func FF,shift SS,shift FF" \
        -v interfaces="tsv cmd-in phy-out fuse apb irq scan to-partition from-partition internal" \
        -v registers="tsv-capture cmd-capture output-stage fuse apb irq scan-ends to-partition-launch to-partition-capture from-partition-launch from-partition-capture all u_channel_0 u_channel_1 u_channel_2 u_channel_3" \
        -v budgets="tsv_lane scan_in scan_en cmd cfg_rl cfg_sid_latency map_value map_valid map_sel rst_n burst_open phy busy burst_dropped rec scan_out" \
        -v may_lack="budget:scan_en" '
    function number(text) { return text ~ /^-?[0-9]+(\.[0-9]+)?$/ }
    function fail(message) { print "flat timing: FAIL, " message; failures++ }
    BEGIN {
        run_count = split(runs, run_names, ",")
        interface_count = split(interfaces, interface_names, " ")
        register_count = split(registers, register_names, " ")
        budget_count = split(budgets, budget_names, " ")
        split(may_lack, allowed, " ")
        for (i in allowed) lacking[allowed[i]] = 1
    }
    {
        if (!match($0, /^flat (func|shift) (SS|FF): /)) next
        run = $2 " " substr($3, 1, 2)
        seen[run] = 1
        kind = $4
        if (kind == "slack") {
            if (NF != 7) { fail(run " gave an unreadable slack line: " $0); next }
            slack[run, $5, "setup"] = $6
            slack[run, $5, "hold"] = $7
        } else if (kind == "reference") {
            if (NF != 10 || !number($6) || !number($8) || !number($9) || !number($10)) {
                fail(run " gave an unreadable reference line: " $0)
                next
            }
            reference[run] = $6
            reference_pin[run] = $7
            reference_at[run] = "midway " $8 ", early " $9 ", late " $10
        } else if (kind == "clock") {
            if (NF != 10) { fail(run " gave an unreadable clock line: " $0); next }
            if ($7 != 0 && !(number($8) && number($9) && number($10))) { fail(run " gave an unreadable clock line: " $0); next }
            line = sprintf("%-24s %-8s %6d %8s %8s %8s", $5, $6, $7, $8, $9, $10)
            clock_lines[run] = clock_lines[run] "\n" line
            if ($7 > 0) clocked[run, $5] = 1
        } else if (kind == "budget") {
            budget_line[run, $5] = $0
        } else if (kind == "annotation") {
            if (NF != 8 || !number($6) || !number($8)) { fail(run " gave an unreadable annotation line: " $0); next }
            partial[run] = $6
            unannotated[run] = $8
        }
    }
    END {
        for (r = 1; r <= run_count; r++) {
            run = run_names[r]
            if (!(run in seen)) continue
            if (!(run in partial)) fail(run " reported no parasitic annotation")
            else if (partial[run] > 0) fail(run " has " partial[run] " drivers with part of their net unannotated")
            if (!(run in reference)) fail(run " reported no reference")
        }

        print "flat timing: worst slack of each interface in ps, setup / hold"
        header = sprintf("flat timing: %-15s", "interface")
        for (r = 1; r <= run_count; r++) header = header sprintf(" %19s", run_names[r])
        print header
        for (i = 1; i <= interface_count; i++) {
            name = interface_names[i]
            row = sprintf("flat timing: %-15s", name)
            for (r = 1; r <= run_count; r++) {
                run = run_names[r]
                if (!(run in seen)) { row = row sprintf(" %19s", "-"); continue }
                if (!((run, name, "setup") in slack)) {
                    fail(run " reported no slack for " name)
                    row = row sprintf(" %19s", "missing")
                    continue
                }
                for (check = 1; check <= 2; check++) {
                    side = check == 1 ? "setup" : "hold"
                    value = slack[run, name, side]
                    if (value == "none") {
                        if (!(("slack:" name ":" side) in lacking)) fail(run " found no " side " path in " name)
                    } else if (!number(value)) {
                        fail(run " gave an unreadable " side " slack " value " for " name)
                    } else if (value < 0 || value ~ /^-/) {
                        # A miss under half the last digit prints as -0.00 and still fails
                        miss = value < 0 ? -value : "less than 0.005"
                        fail(run " " name " misses " side " by " miss " ps")
                    }
                }
                row = row sprintf(" %9s / %7s", slack[run, name, "setup"], slack[run, name, "hold"])
            }
            print row
        }

        for (r = 1; r <= run_count; r++) {
            run = run_names[r]
            if (!(run in seen)) continue
            print ""
            print "flat timing: clock arrival at the registers of each interface, " run ", in ps"
            print "flat timing: reference of the top budgets " reference[run] " (mean over all registers), taken at"
            print "flat timing: " reference_pin[run] " (" reference_at[run] ")"
            printf "flat timing: %-24s %-8s %6s %8s %8s %8s", "registers", "clock", "count", "min", "mean", "max"
            gsub(/\n/, "\nflat timing: ", clock_lines[run])
            print clock_lines[run]
            for (g = 1; g <= register_count; g++)
                if (!((run, register_names[g]) in clocked)) fail(run " found no registers in " register_names[g])
        }

        for (r = 1; r <= run_count; r++) {
            run = run_names[r]
            if (!(run in seen)) continue
            print ""
            print "flat timing: partition budgets, " run ", in ps from each partition reference (the mean of its registers)"
            printf "flat timing: %-13s %-6s %9s %19s %8s %9s %21s %8s  %s\n", "pins", "dir", "timed", "top part / budget",
                   "margin", "partition", "sum / period", "margin", "worst pin"
            for (g = 1; g <= budget_count; g++) {
                name = budget_names[g]
                if (!((run, name) in budget_line)) { fail(run " reported no budget for " name); continue }
                count = split(budget_line[run, name], field, " ")
                if (count == 7 && field[7] == "none") {
                    printf "flat timing: %-13s %-6s %9s %19s\n", name, "", field[6], "none"
                    if (!(("budget:" name) in lacking)) fail(run " timed no " name " pin")
                    continue
                }
                readable = count == 14
                for (k = 8; k <= 13; k++) if (!number(field[k])) readable = 0
                if (!readable) { fail(run " gave an unreadable budget line: " budget_line[run, name]); continue }
                used = field[8]; limit = field[9]; inside = field[10]; uncertainty = field[11]; sum = field[12]; period = field[13]
                printf "flat timing: %-13s %-6s %9s %9.1f / %7.1f %8.1f %9.1f %9.1f / %9.1f %8.1f  %s\n", name, field[6],
                       field[7], used, limit, limit - used, inside, sum, period, period - sum, field[14]
                if (used > limit) fail(run " " name " uses " used " ps of the partition budget of " limit " ps")
                if (sum > period) fail(run " " name " needs " sum " ps across the boundary in a period of " period " ps")
            }
            print "flat timing: sum is partition part + top part + " uncertainty " ps of setup uncertainty, worst pin of each"
        }
        print ""
        exit (failures > 0)
    }' "${finished[@]}" || failed=1
fi

echo "flat timing: reports in $out"
if [ "$failed" -ne 0 ] || [ "${#finished[@]}" -ne "${#pids[@]}" ]; then
    echo "flat timing: FAIL"
    exit 1
fi
echo "flat timing: PASS"
