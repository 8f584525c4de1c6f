#!/bin/bash
# The power comparison must fail on a report whose figure differs by 1 mW, and on one
# without the figure.
set -u
report=${1:-build/signoff/talca_wfs/report.json}
work=${2:-build/checks/pair_power_test}
mkdir -p "$work"
status=0

python3 - "$report" "$work" <<'PYTHON' || exit 1
import json, sys
report = json.load(open(sys.argv[1]))
shifted = dict(report, figures=dict(report["figures"], power_mw=float(report["figures"]["power_mw"]) + 1.0))
json.dump(shifted, open(f"{sys.argv[2]}/shifted.json", "w"))
missing = dict(report, figures={k: v for k, v in report["figures"].items() if k != "power_mw"})
json.dump(missing, open(f"{sys.argv[2]}/missing.json", "w"))
PYTHON

for fault in shifted missing; do
  if output=$(scripts/pair_power.py --report "$work/$fault.json" 2>&1); then
    echo "pair_power_test: the $fault report passed the check"
    status=1
  elif ! grep -q 'pair_power: FAIL' <<<"$output"; then
    echo "pair_power_test: the $fault report stopped the check without a finding: $output"
    status=1
  else
    echo "pair_power_test: the $fault report failed the check: $output"
  fi
done
exit $status
