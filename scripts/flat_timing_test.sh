#!/bin/bash
# Usage: scripts/flat_timing_test.sh
# Flat timing must fail on a copy of the pair's netlist with a delay chain between the
# instances, at the slow corner in the pixel group through the matched pins; on a copy of
# the constraints with a hold uncertainty that no path meets, at the fast corner; and on a
# copy whose port latencies are 30 ps late. Settings as for scripts/flat_timing.sh.
set -u -o pipefail

export FLAT_PAIR_NETLIST=${FLAT_PAIR_NETLIST:-build/talca_wfs_pair/results/6_final.v}
constraints=${FLAT_CONSTRAINTS:-flow/talca_wfs_pair/constraints}
work=${FLAT_REPORTS:-build/timing/flat_test}
chain_length=40
export FLAT_MODES=func
unset FLAT_ARRIVALS

fail() {
  echo "flat_timing_test: FAIL $*"
  exit 1
}

# pixel_west_to_east slack in a log
slack() {
  sed -n 's/^flat_timing: pixel_west_to_east *[a-z]* slack *\([-0-9.]*\) ps.*/\1/p' "$1"
}

# a copy of the constraints, edited by a sed script
edited_constraints() {
  local folder=$1 script=$2
  rm -rf "$folder"
  mkdir -p "$folder"
  cp "$constraints"/*.sdc "$constraints"/port_latency.tcl "$folder"/ || fail "could not copy $constraints"
  sed -i "$script" "$folder"/*
}

[ -f "$FLAT_PAIR_NETLIST" ] || fail "no netlist $FLAT_PAIR_NETLIST"
[ -f "$constraints/func.sdc" ] || fail "no constraints in $constraints"
mkdir -p "$work"

FLAT_REPORTS=$work/base scripts/flat_timing.sh slow > "$work/base.log"
before=$(slack "$work/base.log")
[ -n "$before" ] || fail "no pixel_west_to_east slack for the unchanged pair, see $work/base.log"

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
elif ! grep -q "^flat_timing: FAIL func slow: pixel_west_to_east setup slack" "$work/chain.log"; then
  echo "flat_timing_test: the delay chain failed without a pixel_west_to_east finding, see $work/chain.log"
  status=1
elif ! awk -v a="$after" -v b="$before" 'BEGIN { exit !(a < b - 200) }'; then
  echo "flat_timing_test: the delay chain moved the pixel_west_to_east slack from $before to only $after ps"
  status=1
else
  echo "flat_timing_test: delay chain: pixel_west_to_east setup slack $before to $after ps"
fi

# hold uncertainty of 400 ps on every clock
edited_constraints "$work/hold_constraints" 's/^\(set_clock_uncertainty -hold\) [0-9.]* /\1 400 /'
[ "$(grep -c '^set_clock_uncertainty -hold 400 ' "$work/hold_constraints/func.sdc")" -ge 1 ] || fail "no hold uncertainty to raise in $constraints/func.sdc"
FLAT_CONSTRAINTS=$work/hold_constraints FLAT_REPORTS=$work/hold scripts/flat_timing.sh fast > "$work/hold.log"
hold_status=$?
if [ $hold_status -eq 0 ]; then
  echo "flat_timing_test: the raised hold uncertainty passed, see $work/hold.log"
  status=1
elif ! grep -q "^flat_timing: FAIL func fast: pixel_west_to_east hold slack" "$work/hold.log"; then
  echo "flat_timing_test: the raised hold uncertainty failed without a pixel_west_to_east finding, see $work/hold.log"
  status=1
else
  echo "flat_timing_test: hold uncertainty: $(grep -m1 '^flat_timing: FAIL func fast: pixel_west_to_east' "$work/hold.log")"
fi

# every port latency 30 ps later than the table's
python3 - "$constraints/port_latency.tcl" "$work/late.tcl" << 'EOF' || fail "could not edit the port latencies"
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\{([0-9.]+) ([0-9.]+)\}", lambda m: "{%.1f %.1f}" % (float(m[1]) + 30, float(m[2]) + 30), text)
open(sys.argv[2], "w").write(text)
EOF
edited_constraints "$work/late_constraints" ''
cp "$work/late.tcl" "$work/late_constraints/port_latency.tcl"
cmp -s "$work/late.tcl" "$constraints/port_latency.tcl" && fail "the port latencies did not change"
FLAT_CONSTRAINTS=$work/late_constraints FLAT_REPORTS=$work/late scripts/flat_timing.sh slow > "$work/late.log"
late_status=$?
if [ $late_status -eq 0 ]; then
  echo "flat_timing_test: the late port latencies passed, see $work/late.log"
  status=1
elif ! grep -q "^flat_timing: FAIL func slow: clk_core_ports is .* off the registers" "$work/late.log"; then
  echo "flat_timing_test: the late port latencies failed without a latency finding, see $work/late.log"
  status=1
else
  echo "flat_timing_test: late port latencies: $(grep -m1 '^flat_timing: FAIL func slow: clk_core_ports' "$work/late.log")"
fi
[ $status -eq 0 ] && echo "flat_timing_test: PASS"
exit $status
