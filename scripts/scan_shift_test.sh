#!/bin/bash
# Usage: scripts/scan_shift_test.sh [database]
# The scan shift check must fail on a copy of the netlist with one chain broken:
# once with a scan input tied low, once with a flop bypassed. Run from the project's root.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
work=build/checks/scan_test

fail() {
  echo "scan_shift_test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"
CHECK_DB=$database SCAN_DIR=$work openroad -exit -no_init -threads 1 scripts/scan_trace.tcl > "$work/trace.log" 2>&1 \
  || fail "the chains of $database could not be traced, see $work/trace.log"

# break: fault chain position netlist_in netlist_out
break_chain() {
  python3 - "$@" "$work/members.txt" << 'EOF'
import re
import sys

fault, chain, position, source, target, members = sys.argv[1:]
names = {}
for line in open(members):
    port, index, name = line.split(maxsplit=2)
    names[(port, int(index))] = name.strip().replace('\\[', '[').replace('\\]', ']')
victim = names[(chain, int(position))]
before = names[(chain, int(position) - 1)]

text = open(source).read()

def scan_input(name):
    match = re.search(r'^\s*SDF\S+\s+\\?' + re.escape(name) + r'\s+\((.*?)\);', text, re.M | re.S)
    if not match:
        sys.exit('scan_shift_test: no instance ' + name)
    pin = re.search(r'\.SI\((.*?)\)\s*(,|$)', match.group(1), re.S)
    return match, pin

match, pin = scan_input(victim)
if fault == 'tie':
    net = "1'b0"
else:
    net = scan_input(before)[1].group(1)
start = match.start(1) + pin.start(1)
end = match.start(1) + pin.end(1)
open(target, 'w').write(text[:start] + net + text[end:])
print(f'scan_shift_test: {fault} on chain {chain}, {victim} takes {net}')
EOF
}

status=0
for plan in "tie 3 200" "bypass 5 300"; do
  set -- $plan
  fault=$1
  chain=$2
  broken=$work/netlist_$fault.v
  break_chain $fault $chain $3 "$work/netlist.v" "$broken" || fail "could not break chain $chain"
  log=$work/$fault.log
  if NETLIST=$broken SCAN_DIR=$work/$fault scripts/scan_shift.sh "$database" > "$log" 2>&1; then
    echo "scan_shift_test: $fault passed the check, see $log"
    status=1
  elif ! grep -q "^scan_shift: FAIL chain $chain," "$log"; then
    echo "scan_shift_test: $fault stopped the check without finding chain $chain, see $log"
    status=1
  else
    grep "^scan_shift: chain $chain,\|^scan_shift: FAIL chain $chain," "$log"
  fi
done
[ $status -eq 0 ] && echo "scan_shift_test: PASS"
exit $status
