#!/bin/bash
# Usage: scripts/flat_timing.sh CORNER...   (slow for setup, fast for hold)
# Settings from the environment: FLAT_PAIR_NETLIST, FLAT_PAIR_SPEF, FLAT_BLOCK_NETLIST,
# FLAT_BLOCK_SPEF (an empty SPEF leaves that level without parasitics), FLAT_SDC, FLAT_REPORTS.
set -u -o pipefail

export FLAT_PAIR_NETLIST=${FLAT_PAIR_NETLIST:-build/talca_wfs_pair/results/6_final.v}
export FLAT_PAIR_SPEF=${FLAT_PAIR_SPEF-build/talca_wfs_pair/results/6_final.spef}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-build/talca_wfs/results/6_final.v}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF-build/talca_wfs/results/6_final.spef}
export FLAT_SDC=${FLAT_SDC:-flow/talca_wfs_pair/constraints/func.sdc}
export FLAT_REPORTS=${FLAT_REPORTS:-build/timing/flat}
script=$(dirname "$0")/flat_timing.tcl

[ $# -gt 0 ] || { echo "flat_timing: FAIL no corner given"; exit 1; }
mkdir -p "$FLAT_REPORTS"
status=0
for corner in "$@"; do
  # one session for each corner, so that no path takes another corner's delays
  log=$FLAT_REPORTS/$corner.log
  FLAT_CORNER=$corner sta -no_init -no_splash -threads 3 -exit "$script" > "$log" 2>&1
  corner_status=$?
  grep '^flat_timing:' "$log"
  if [ $corner_status -ne 0 ]; then
    grep -q '^flat_timing: FAIL' "$log" || echo "flat_timing: FAIL $corner: the session stopped, see $log"
    status=1
  fi
done
exit $status
