#!/bin/bash
# Usage: scripts/flat_timing.sh CORNER...   (slow for setup, fast for hold)
# Settings from the environment: FLAT_PAIR_NETLIST, FLAT_PAIR_SPEF, FLAT_BLOCK_NETLIST,
# FLAT_BLOCK_SPEF (an empty SPEF leaves that level without parasitics), FLAT_CONSTRAINTS
# (a folder with MODE.sdc), FLAT_MODES, FLAT_REPORTS, and FLAT_ARRIVALS for clock arrivals alone.
set -u -o pipefail

export FLAT_PAIR_NETLIST=${FLAT_PAIR_NETLIST:-build/talca_wfs_pair/results/6_final.v}
export FLAT_PAIR_SPEF=${FLAT_PAIR_SPEF-build/talca_wfs_pair/results/6_final.spef}
export FLAT_BLOCK_NETLIST=${FLAT_BLOCK_NETLIST:-build/talca_wfs/results/6_final.v}
export FLAT_BLOCK_SPEF=${FLAT_BLOCK_SPEF-build/talca_wfs/results/6_final.spef}
constraints=${FLAT_CONSTRAINTS:-flow/talca_wfs_pair/constraints}
modes=${FLAT_MODES:-func shift}
export FLAT_REPORTS=${FLAT_REPORTS:-build/timing/flat}
script=$(dirname "$0")/flat_timing.tcl

[ $# -gt 0 ] || { echo "flat_timing: FAIL no corner given"; exit 1; }
mkdir -p "$FLAT_REPORTS"
[ -z "${FLAT_ARRIVALS:-}" ] || mkdir -p "$FLAT_ARRIVALS"
status=0
for mode in $modes; do
  for corner in "$@"; do
    # one session for each mode and corner, so that no path takes another corner's delays
    log=$FLAT_REPORTS/${mode}_$corner.log
    FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=$constraints/$mode.sdc \
      sta -no_init -no_splash -threads 2 -exit "$script" > "$log" 2>&1
    session_status=$?
    grep '^flat_timing:' "$log"
    if [ $session_status -ne 0 ]; then
      grep -q '^flat_timing: FAIL' "$log" || echo "flat_timing: FAIL $mode $corner: the session stopped, see $log"
      status=1
    fi
  done
done
exit $status
