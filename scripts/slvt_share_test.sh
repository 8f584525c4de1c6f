#!/bin/bash
# Usage: scripts/slvt_share_test.sh [database]
# The SLVT check must fail on a copy in which every third LVT cell is swapped for its
# SLVT twin. Run from the project's root.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
work=build/checks/slvt_test

fail() {
  echo "slvt_share_test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
mkdir -p "$work"

cat > "$work/doctor.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
set db [ord::get_db]
set count 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^(TAPCELL|FILL|DECAP)} $name]} continue
  incr count
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$count % 3 == 0 && $twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "doctor: $swapped of $count LVT cells swapped to SLVT"
write_db $::env(TARGET_DB)
EOF

doctored=$work/slvt_third.odb
log=$work/slvt_third.log
SOURCE_DB=$database TARGET_DB=$doctored openroad -exit -no_init -threads 1 "$work/doctor.tcl" > "$work/doctor.log" 2>&1 \
  || fail "could not write $doctored, see $work/doctor.log"
grep '^doctor:' "$work/doctor.log"
if SLVT_DB=$doctored openroad -exit -no_init -threads 1 scripts/slvt_share.tcl > "$log" 2>&1; then
  fail "the copy with a third of its cells on SLVT passed the check, see $log"
elif ! grep -q '^slvt_share: FAIL .* above' "$log"; then
  fail "the check stopped without a finding, see $log"
fi
grep '^slvt_share:' "$log"
echo "slvt_share_test: PASS"
