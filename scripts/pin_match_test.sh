#!/bin/bash
# Usage: scripts/pin_match_test.sh [database]
# The pin check must fail on copies with one pin moved a track, one pin put on the
# other horizontal layer, and one pin pulled off the west edge. Run from the project's root.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
work=build/checks/pin_test

fail() {
  echo "pin_match_test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"

cat > "$work/doctor.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $::env(FAULT) fault name
set bpin [lindex [[$block findBTerm $name] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
switch $fault {
  moved {
    set pitch [[$block findTrackGrid $layer] getGridPatternY 0]
    set step [lindex $pitch 2]
    incr y0 $step
    incr y1 $step
  }
  layer {
    set layer [$tech findLayer [expr {[$layer getName] eq "M4" ? "M6" : "M4"}]]
  }
  off_edge {
    incr x0 1000
    incr x1 1000
  }
}
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1
puts "doctor: $name as [$layer getName] $x0 $y0 $x1 $y1"
write_db $::env(TARGET_DB)
EOF

status=0
for plan in "moved pix_out_data[5]" "layer ring_in_data[3]" "off_edge res_in_valid"; do
  set -- $plan
  fault=$1
  doctored=$work/$fault.odb
  FAULT="$plan" SOURCE_DB=$database TARGET_DB=$doctored openroad -exit -no_init -threads 1 "$work/doctor.tcl" > "$work/doctor_$fault.log" 2>&1 \
    || fail "could not write $doctored, see $work/doctor_$fault.log"
  log=$work/$fault.log
  if CHECK_DB=$doctored openroad -exit -no_init -threads 1 scripts/pin_match.tcl > "$log" 2>&1; then
    echo "pin_match_test: $fault passed the check, see $log"
    status=1
  elif ! grep -q "^pin_match: FAIL .*${2//[/\\[}" "$log"; then
    echo "pin_match_test: $fault stopped the check without a finding on $2, see $log"
    status=1
  else
    echo "pin_match_test: $fault: $(grep -m1 '^pin_match: FAIL' "$log")"
  fi
done
[ $status -eq 0 ] && echo "pin_match_test: PASS"
exit $status
