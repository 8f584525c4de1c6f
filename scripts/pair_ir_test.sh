#!/bin/bash
# Usage: scripts/pair_ir_test.sh [database] [block current folder]
# The pair's drop check must fail on a copy of the grid with the M8 straps cut to a third
# of their width, on instances at 150 mW each, and on a current file with a line it
# cannot read, and must pass on the database as it is. Run from the project's root.
set -u -o pipefail

database=${1:-${PAIR_IR_DB:-build/talca_wfs_pair/results/6_final.odb}}
currents=${2:-${PAIR_IR_CURRENTS:-build/signoff/talca_wfs/ir}}
work=${PAIR_IR_WORK:-build/checks/pair_ir_test}

fail() {
  echo "pair_ir_test: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -f "$currents/VDD.current.csv" ] && [ -f "$currents/VSS.current.csv" ] || fail "no current files in $currents"
mkdir -p "$work"

# planted faults
cat > "$work/doctor.tcl" << 'EOF'
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set count 0
foreach name {VDD VSS} {
  foreach wire [[$block findNet $name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
      set layer [$box getTechLayer]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set third [expr {([$box yMax] - [$box yMin]) / 6}]
      lassign [list [$box xMin] [$box xMax]] x0 x1
      odb::dbSBox_destroy $box
      odb::dbSBox_create $wire $layer $x0 [expr {$middle - $third}] $x1 [expr {$middle + $third}] STRIPE
      incr count
    }
  }
}
puts "doctor: $count M8 straps cut to a third of their width"
write_db $::env(TARGET_DB)
EOF
SOURCE_DB=$database TARGET_DB=$work/thin_m8.odb openroad -exit -no_init -threads 1 "$work/doctor.tcl" > "$work/doctor.log" 2>&1 \
  || fail "could not write $work/thin_m8.odb, see $work/doctor.log"
grep '^doctor:' "$work/doctor.log"

mkdir -p "$work/garbled"
cp "$currents/VSS.current.csv" "$work/garbled/"
sed '1000s/,/;/g' "$currents/VDD.current.csv" > "$work/garbled/VDD.current.csv"

# each fault must stop the check with its own finding
status=0
check() {
  local name=$1 finding=$2
  shift 2
  local log=$work/$name.log
  if scripts/pair_ir.py --work "$work/$name" "$@" > "$log" 2>&1; then
    echo "pair_ir_test: $name passed the check, see $log"
    status=1
  elif ! grep -q "^pair_ir: FAIL .*$finding" "$log"; then
    echo "pair_ir_test: $name stopped the check without the finding '$finding', see $log"
    status=1
  else
    echo "pair_ir_test: $name: $(grep -m1 '^pair_ir: FAIL' "$log")"
  fi
}
check thin_m8 "above" --odb "$work/thin_m8.odb" --currents "$currents"
check power_150mw "above" --odb "$database" --currents "$currents" --mw 150
check garbled "unread" --odb "$database" --currents "$work/garbled"

# and the database as it is must pass
log=$work/good.log
if scripts/pair_ir.py --work "$work/good" --odb "$database" --currents "$currents" > "$log" 2>&1; then
  echo "pair_ir_test: good: $(grep '^pair_ir: PASS' "$log")"
else
  echo "pair_ir_test: the database as it is failed, see $log"
  status=1
fi

[ $status -eq 0 ] && echo "pair_ir_test: PASS"
exit $status
