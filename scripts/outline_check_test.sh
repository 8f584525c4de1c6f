#!/bin/bash
# Usage: scripts/outline_check_test.sh [database]
# The outline check must fail on a copy with the die two sites wider, and on a copy of
# the floorplan with its top eight rows removed, each time with a finding that the
# intact database does not give. Run from the project's root.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
floorplan=$(dirname "$database")/2_1_floorplan.odb
work=build/checks/outline_test

fail() {
  echo "outline_check_test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$floorplan" ] || fail "no floorplan $floorplan"
mkdir -p "$work"

cat > "$work/doctor.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
switch $::env(FAULT) {
  die_wide {
    set die [$block getDieArea]
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 2 * $site}] [$die yMax]]
  }
  core_short {
    set core [$block getCoreArea]
    set rows [lsort -integer -decreasing -index 0 [lmap row [$block getRows] {list [lindex [$row getOrigin] 1] $row}]]
    foreach item [lrange $rows 0 7] {
      odb::dbRow_destroy [lindex $item 1]
    }
    $block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [[[lindex $rows 8 1] getBBox] yMax]]
  }
}
write_db $::env(TARGET_DB)
EOF

# the intact database: the check must get through, and its findings are those of the design
intact=$work/intact.log
CHECK_DB=$database openroad -exit -no_init -threads 1 scripts/outline_check.tcl > "$intact" 2>&1
grep -q '^outline_check: utilization ' "$intact" || fail "the check did not finish on $database, see $intact"
grep '^outline_check: FAIL' "$intact" | grep -v 'failures$' > "$work/intact_findings.txt"
echo "outline_check_test: the intact database gives $(wc -l < "$work/intact_findings.txt") findings"

status=0
for plan in "die_wide $database" "core_short $floorplan"; do
  set -- $plan
  fault=$1
  doctored=$work/$fault.odb
  FAULT=$fault SOURCE_DB=$2 TARGET_DB=$doctored openroad -exit -no_init -threads 1 "$work/doctor.tcl" > "$work/doctor_$fault.log" 2>&1 \
    || fail "could not write $doctored, see $work/doctor_$fault.log"
  log=$work/$fault.log
  if [ $fault = die_wide ]; then
    CHECK_DB=$doctored FLOORPLAN_DB=$floorplan SYNTH_DB=$(dirname "$database")/1_synth.odb \
      openroad -exit -no_init -threads 1 scripts/outline_check.tcl > "$log" 2>&1
  else
    CHECK_DB=$database FLOORPLAN_DB=$doctored openroad -exit -no_init -threads 1 scripts/outline_check.tcl > "$log" 2>&1
  fi
  if [ $? -eq 0 ]; then
    echo "outline_check_test: $fault passed the check, see $log"
    status=1
  elif ! grep '^outline_check: FAIL' "$log" | grep -v 'failures$' | grep -qvxF -f "$work/intact_findings.txt"; then
    echo "outline_check_test: $fault stopped the check without a finding of its own, see $log"
    status=1
  else
    echo "outline_check_test: $fault: $(grep '^outline_check: FAIL' "$log" | grep -v 'failures$' | grep -m1 -vxF -f "$work/intact_findings.txt")"
  fi
done
[ $status -eq 0 ] && echo "outline_check_test: PASS"
exit $status
