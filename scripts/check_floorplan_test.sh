#!/bin/bash
# The floorplan check must fail on a damaged copy of the placed design: once for each
# fault that check_floorplan.tcl can inject. Run from the project's root by make.
set -u

status=0
for fault in macro_orientation east_pin_track scan_chain open_supply outline; do
  log="$LOGS/check_floorplan_$fault.log"
  if CHECK_BREAK=$fault openroad -exit -no_init -threads 1 scripts/check_floorplan.tcl > "$log" 2>&1; then
    echo "check_floorplan_test: $fault passed the check"
    status=1
  elif ! grep -q 'check_floorplan: FAIL' "$log"; then
    echo "check_floorplan_test: $fault stopped the check without a finding, see $log"
    status=1
  else
    echo "check_floorplan_test: $fault failed the check: $(grep -m1 'check_floorplan: FAIL' "$log")"
  fi
done
exit $status
