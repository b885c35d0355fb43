#!/bin/sh
# Landing gate on a placed level

level=$1
logs=build/$level/logs/asap7/$level/base
reports=build/$level/reports/asap7/$level/base
status=0

fail() {
  echo "gate $level: FAIL $*"
  status=1
}

# Need every log and report
for file in $logs/1_synth.log $logs/2_1_floorplan.log $logs/2_2_floorplan_macro.log \
  $logs/3_3_place_gp.log $logs/3_9_report.log; do
  [ -s "$file" ] || fail "missing $file"
done
[ -f $reports/3_9_check_setup.rpt ] || fail "missing $reports/3_9_check_setup.rpt"
[ $status -eq 0 ] || exit 1

# Reject constraints that match nothing
echo "gate $level: constraints"
if grep -E "STA-03(6[0-9]|70)|STA-0471|SDC-0" $logs/1_synth.log $logs/2_1_floorplan.log; then
  fail "a constraint matches nothing"
fi

# Reject unconstrained endpoints
echo "gate $level: endpoints"
if grep -i "unconstrained" $reports/3_9_check_setup.rpt; then
  fail "unconstrained endpoints"
fi

# Reject illegal macros and placement
echo "gate $level: placement"
if grep -E "ERROR (MPL|DPL|PPL)|check failed" $logs/2_2_floorplan_macro.log $logs/3_*.log; then
  fail "illegal macro or cell placement"
fi

# Reject unconnected supplies
echo "gate $level: supplies"
for net in VDD VSS; do
  grep -q "All shapes on net $net are connected" $logs/3_9_report.log || fail "supply $net is not connected throughout"
done
if grep -E "PSM-00(18|39|69)|nconnected" $logs/3_9_report.log; then
  fail "unconnected supply pins"
fi

[ $status -eq 0 ] && echo "gate $level: PASS"
exit $status
