#!/bin/bash
# Usage: scripts/clock_insertion_test.sh [database]
# The clock check must refuse the placed design and fail on copies with a delay chain
# at the root and ahead of one register. Run through make, which exports the flow's settings.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
placed=$(dirname "$database")/3_4_detail_place.odb
work=${CLOCK_TEST_DIR:-build/checks/clock_test}

fail() {
  echo "clock_insertion_test: FAIL $*"
  exit 1
}

# the placement estimate throughout, since the copies' new nets have no extracted parasitics
check() {
  CHECK_DB=$1 CHECK_SPEF= openroad -exit -no_init -threads 2 scripts/clock_insertion.tcl > "$2" 2>&1
}

# clk_core figure: latest latency or skew, in ps
figure() {
  sed -n 's/^clock_insertion: clk_core, [0-9]* sinks, latency [0-9.]* to \([0-9.]*\) ps, skew \([0-9.]*\) ps$/\1 \2/p' "$1" \
    | awk -v field=$2 '{ print $field }'
}

[ -f "$database" ] || fail "no database $database"
[ -f "$placed" ] || fail "no placed database $placed"
mkdir -p "$work"

status=0
if check "$placed" "$work/placed.log"; then
  echo "clock_insertion_test: the placed design passed the check, see $work/placed.log"
  status=1
elif ! grep -q '^clock_insertion: FAIL .*has no clock tree' "$work/placed.log"; then
  echo "clock_insertion_test: the placed design stopped the check without a finding, see $work/placed.log"
  status=1
else
  echo "clock_insertion_test: placed: $(grep -m1 '^clock_insertion: FAIL' "$work/placed.log")"
fi

check "$database" "$work/base.log"
base_latency=$(figure "$work/base.log" 1)
base_skew=$(figure "$work/base.log" 2)
[ -n "$base_latency" ] && [ -n "$base_skew" ] || fail "no clk_core figures for $database, see $work/base.log"
echo "clock_insertion_test: unchanged: latency $base_latency ps, skew $base_skew ps"

# every group reported at both corners
for corner in slow fast; do
  for group in west east north memories rest; do
    if ! grep -q "^clock_insertion: clk_core $corner $group, [0-9]* sinks, " "$work/base.log"; then
      echo "clock_insertion_test: no $corner figures for the $group group, see $work/base.log"
      status=1
    fi
  done
done

cat > "$work/doctor.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# twelve buffers in series from one net to another, placed at the location given
proc delay_chain {input output location} {
  set block [ord::get_db_block]
  set net $input
  for {set i 1} {$i <= 12} {incr i} {
    set inst [odb::dbInst_create $block $::buffer delay_chain_buffer_$i]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [expr {$i < 12 ? [odb::dbNet_create $block delay_chain_$i] : $output}]
    [$inst findITerm Y] connect $net
  }
}

switch $::env(FAULT) {
  root {
    set port [$block findBTerm clk_core]
    set tree [$port getNet]
    set input [odb::dbNet_create $block delay_chain_input]
    $port disconnect
    $port connect $input
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    delay_chain $input $tree [list [$box xMin] [expr {[$box yMin] + 1080}]]
    puts "doctor: delay chain between clk_core and [$tree getName]"
  }
  leaf {
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} break
    }
    set clock_pin [$inst findITerm CLK]
    set leaf [$clock_pin getNet]
    set output [odb::dbNet_create $block delay_chain_output]
    $clock_pin disconnect
    $clock_pin connect $output
    delay_chain $leaf $output [$inst getLocation]
    puts "doctor: delay chain ahead of [$inst getName]"
  }
}
write_db $::env(TARGET_DB)
EOF

# fault, figure field, finding
for plan in "root 1 latency" "leaf 2 skew"; do
  set -- $plan
  fault=$1
  doctored=$work/$fault.odb
  log=$work/$fault.log
  FAULT=$fault SOURCE_DB=$database TARGET_DB=$doctored openroad -exit -no_init -threads 1 "$work/doctor.tcl" > "$work/doctor_$fault.log" 2>&1 \
    || fail "could not write $doctored, see $work/doctor_$fault.log"
  if check "$doctored" "$log"; then
    echo "clock_insertion_test: $fault passed the check, see $log"
    status=1
    continue
  fi
  before=$([ $2 = 1 ] && echo $base_latency || echo $base_skew)
  # The figure must also move, so that the test holds while the unchanged database
  # misses the limit as well.
  after=$(figure "$log" $2)
  if [ -z "$after" ] || ! grep -q "^clock_insertion: FAIL clk_core $3 " "$log"; then
    echo "clock_insertion_test: $fault stopped the check without a $3 finding, see $log"
    status=1
  elif awk -v a="$after" -v b="$before" 'BEGIN { exit !(a - b < 100) }'; then
    echo "clock_insertion_test: $fault moved the $3 from $before to only $after ps, see $log"
    status=1
  else
    echo "clock_insertion_test: $fault: $3 $before to $after ps: $(grep -m1 "^clock_insertion: FAIL clk_core $3 " "$log")"
  fi
done
[ $status -eq 0 ] && echo "clock_insertion_test: PASS"
exit $status
