#!/bin/bash
# Usage: scripts/flat_timing_test.sh
# Flat timing must fail on a copy of the pair's netlist with a delay chain between the
# instances, at the slow corner in the group through the matched pins, and on a copy of
# the constraints with a hold uncertainty that no path meets, at the fast corner.
# Settings as for scripts/flat_timing.sh.
set -u -o pipefail

export FLAT_PAIR_NETLIST=${FLAT_PAIR_NETLIST:-build/talca_wfs_pair/results/6_final.v}
export FLAT_SDC=${FLAT_SDC:-flow/talca_wfs_pair/constraints/func.sdc}
work=${FLAT_REPORTS:-build/timing/flat_test}
chain_length=40

fail() {
  echo "flat_timing_test: FAIL $*"
  exit 1
}

# west_to_east slack in a log
slack() {
  sed -n 's/^flat_timing: west_to_east *[a-z]* slack *\([-0-9.]*\) ps.*/\1/p' "$1"
}

[ -f "$FLAT_PAIR_NETLIST" ] || fail "no netlist $FLAT_PAIR_NETLIST"
[ -f "$FLAT_SDC" ] || fail "no constraints $FLAT_SDC"
mkdir -p "$work"

FLAT_REPORTS=$work/base scripts/flat_timing.sh slow > "$work/base.log"
before=$(slack "$work/base.log")
[ -n "$before" ] || fail "no west_to_east slack for the unchanged pair, see $work/base.log"

# buffers in series between u_west's pix_out_valid and u_east's pix_in_valid
python3 - "$FLAT_PAIR_NETLIST" "$work/chain.v" $chain_length << 'EOF' || fail "could not edit the netlist"
import re
import sys

source, target, length = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
instance = re.search(r"\btalca_wfs u_east \((.*?)\);", text, re.S)
connection = re.search(r"\.pix_in_valid\(([^()]+)\)", instance.group(1))
net = connection.group(1).strip()
start = instance.start(1) + connection.start()
end = instance.start(1) + connection.end()
text = text[:start] + f".pix_in_valid(delay_chain_{length})" + text[end:]
cells = [f" wire delay_chain_{i};" for i in range(1, length + 1)]
previous = net
for i in range(1, length + 1):
    cells.append(f" BUFx2_ASAP7_75t_L delay_chain_buffer_{i} (.A({previous}), .Y(delay_chain_{i}));")
    previous = f"delay_chain_{i}"
position = text.rindex("endmodule")
text = text[:position] + "\n".join(cells) + "\n" + text[position:]
open(target, "w").write(text)
print(f"flat_timing_test: {length} buffers between {net} and u_east/pix_in_valid")
EOF

FLAT_PAIR_NETLIST=$work/chain.v FLAT_REPORTS=$work/chain scripts/flat_timing.sh slow > "$work/chain.log"
chain_status=$?
after=$(slack "$work/chain.log")

status=0
if [ $chain_status -eq 0 ]; then
  echo "flat_timing_test: the delay chain passed, see $work/chain.log"
  status=1
elif ! grep -q "^flat_timing: FAIL slow: west_to_east setup slack" "$work/chain.log"; then
  echo "flat_timing_test: the delay chain failed without a west_to_east finding, see $work/chain.log"
  status=1
elif ! awk -v a="$after" -v b="$before" 'BEGIN { exit !(a < b - 200) }'; then
  echo "flat_timing_test: the delay chain moved the west_to_east slack from $before to only $after ps"
  status=1
else
  echo "flat_timing_test: delay chain: west_to_east setup slack $before to $after ps"
fi

# hold uncertainty of 400 ps on both clocks
sed 's/^\(set_clock_uncertainty -hold\) [0-9.]* /\1 400 /' "$FLAT_SDC" > "$work/hold.sdc"
[ "$(grep -c '^set_clock_uncertainty -hold 400 ' "$work/hold.sdc")" -ge 1 ] || fail "no hold uncertainty to raise in $FLAT_SDC"
FLAT_SDC=$work/hold.sdc FLAT_REPORTS=$work/hold scripts/flat_timing.sh fast > "$work/hold.log"
hold_status=$?
if [ $hold_status -eq 0 ]; then
  echo "flat_timing_test: the raised hold uncertainty passed, see $work/hold.log"
  status=1
elif ! grep -q "^flat_timing: FAIL fast: west_to_east hold slack" "$work/hold.log"; then
  echo "flat_timing_test: the raised hold uncertainty failed without a west_to_east finding, see $work/hold.log"
  status=1
else
  echo "flat_timing_test: hold uncertainty: $(grep -m1 '^flat_timing: FAIL fast: west_to_east' "$work/hold.log")"
fi
[ $status -eq 0 ] && echo "flat_timing_test: PASS"
exit $status
