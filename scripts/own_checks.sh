#!/bin/sh
# Runs the project's own checks by their make targets, one line a check. A check that fails is
# open when signoff/pending lists it and a fault otherwise. A bad-input case always has to hold.
set -u
out=${OWN_CHECKS_OUT:-build/signoff/own}
mkdir -p $out
summary=$out/summary.txt
: > $summary
status=0

run() {
  key=$1
  if make -s $2 > $out/$key.log 2>&1; then
    echo "PASS  $key" | tee -a $summary
  elif grep -q "^$key " signoff/pending; then
    echo "OPEN  $key (signoff/pending)" | tee -a $summary
  else
    echo "FAIL  $key, see $out/$key.log" | tee -a $summary
    status=1
  fi
}

# LOGIC AND SIMULATION
run latency datapath
run latency_bad datapath-bad
run scan_shift scan-shift
run scan_shift_bad scan-shift-bad
run bist_gate bist-gate
run bist_gate_bad bist-gate-bad
run reset_four_state reset-four-state
run reset_four_state_bad reset-four-state-bad

# LAYOUT
run floorplan check-floorplan
run floorplan_bad check-floorplan-bad
run gds_check gds-check
run gds_check_bad gds-check-bad
for check in utilization decap spares topmetal2_spacing pad_list current_density clock_slew signal_layers; do
  name=$(echo $check | tr _ -)
  run $check check-$name
  run ${check}_bad check-$name-bad
done

# PEAK-LOAD IR DROP AND CURRENT DENSITY
run ir_em ir-em
run ir_em_bad ir-em-bad

# HAND-OFF VIEWS
run views check-views
run views_bad check-views-bad

exit $status
