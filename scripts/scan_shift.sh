#!/bin/bash
# Usage: scripts/scan_shift.sh [database]
# NETLIST=file simulates that netlist against the database's chains instead of the
# database's own netlist. Run from the project's root.
set -u -o pipefail

database=${1:-${CHECK_DB:-build/talca_wfs/results/6_final.odb}}
work=${SCAN_DIR:-build/checks/scan}
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
  echo "scan_shift: FAIL $*"
  exit 1
}

[ -f "$database" ] || fail "no database $database"
[ -d "$kit" ] || fail "no cell models in $kit"
for tool in openroad iverilog vvp; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$work"
rm -f "$work"/{chains.txt,members.txt,stubs.v,netlist.v,cells.v,shift.vvp,trace.log,compile.log,shift.log}

# chains, memory stubs and netlist from the database
CHECK_DB=$database SCAN_DIR=$work openroad -exit -no_init -threads 1 scripts/scan_trace.tcl > "$work/trace.log" 2>&1
trace_status=$?
grep '^scan_trace:' "$work/trace.log"
[ $trace_status -eq 0 ] || fail "the chains of $database could not be traced, see $work/trace.log"
netlist=${NETLIST:-$work/netlist.v}
[ -f "$netlist" ] || fail "no netlist $netlist"

# The kit ships RVT models only, so they are renamed to the L and SL cells. Every
# register output gets 10 ps, because the clock buffers have no delay here and the
# shift must not depend on the simulator's order of events within one time step.
for vt in L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    model=$(ls "$kit"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
    [ -n "$model" ] || fail "no $group models in $kit"
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" \
        -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.01 (\2, /' "$model"
  done
done > "$work/cells.v"

iverilog -g2012 -o "$work/shift.vvp" -s scan_shift_tb \
  tb/scan_shift_tb.sv "$work/stubs.v" "$work/cells.v" "$netlist" > "$work/compile.log" 2>&1 \
  || { grep -v 'sorry: ifnone' "$work/compile.log" | head -20; fail "the bench did not compile, see $work/compile.log"; }

vvp -n "$work/shift.vvp" +chains="$work/chains.txt" > "$work/shift.log" 2>&1
sim_status=$?
grep '^scan_shift:' "$work/shift.log"
[ $sim_status -eq 0 ] || fail "the simulation ended with status $sim_status, see $work/shift.log"
[ "$(grep '^scan_shift:' "$work/shift.log" | tail -1)" = "scan_shift: PASS" ] \
  || fail "the simulation gave no verdict, see $work/shift.log"
