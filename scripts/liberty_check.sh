#!/bin/bash
# Usage: scripts/liberty_check.sh CORNER...   (slow, typical, fast)
# Each corner's late view talca_wfs_CORNER.lib gives setup and the late clock-to-output,
# its early view talca_wfs_CORNER_early.lib hold and the early clock-to-output.
# Settings from the environment: LIBERTY_DB, LIBERTY_SPEF (empty: placement estimate),
# LIBERTY_VIEWS (the folder of both views), LIBERTY_SDC, LIBERTY_WORK, LIBERTY_LIMIT_PS.
set -u -o pipefail

export LIBERTY_DB=${LIBERTY_DB:-build/talca_wfs/results/6_final.odb}
export LIBERTY_SPEF=${LIBERTY_SPEF-build/talca_wfs/results/6_final.spef}
export LIBERTY_SDC=${LIBERTY_SDC:-flow/talca_wfs/constraints/views.sdc}
export LIBERTY_LIMIT_PS=${LIBERTY_LIMIT_PS:-10}
views=${LIBERTY_VIEWS:-build/talca_wfs/views}
work=${LIBERTY_WORK:-build/timing/liberty}
script=$(dirname "$0")/liberty_check.tcl

[ $# -gt 0 ] || { echo "liberty_check: FAIL no corner given"; exit 1; }
status=0
for corner in "$@"; do
  # one session for each corner and side, so that no figure takes another corner's timing
  export LIBERTY_CORNER=$corner
  export LIBERTY_VIEW_LATE=$views/talca_wfs_$corner.lib
  export LIBERTY_VIEW_EARLY=$views/talca_wfs_${corner}_early.lib
  export LIBERTY_WORK=$work/$corner
  mkdir -p "$LIBERTY_WORK"
  rm -f "$LIBERTY_WORK"/block_*.txt "$LIBERTY_WORK"/compare_*.txt "$LIBERTY_WORK/wrapper.v"
  LIBERTY_SIDE=block openroad -exit -no_init -threads 2 "$script" > "$LIBERTY_WORK/block.log" 2>&1
  block_status=$?
  grep '^liberty_check:' "$LIBERTY_WORK/block.log"
  if [ $block_status -ne 0 ]; then
    echo "liberty_check: FAIL $corner: the routed block's session stopped, see $LIBERTY_WORK/block.log"
    status=1
    continue
  fi

  LIBERTY_SIDE=view sta -no_init -no_splash -exit "$script" > "$LIBERTY_WORK/view.log" 2>&1
  view_status=$?
  grep '^liberty_check:' "$LIBERTY_WORK/view.log"
  if [ $view_status -ne 0 ]; then
    grep -q "^liberty_check: FAIL" "$LIBERTY_WORK/view.log" \
      || echo "liberty_check: FAIL $corner: the view's session stopped, see $LIBERTY_WORK/view.log"
    status=1
  fi
done
exit $status
