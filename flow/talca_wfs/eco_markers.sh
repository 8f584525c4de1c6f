#!/bin/bash
# The ECO stage's marker rounds, after the repair pass's route. The router's
# whole-die check reads the repaired block, and at each marker between a net that the
# stage routed or freed and another net, eco_reroute.tcl routes the stage's net again
# with the signal nets of the cells within 1 um free, clock nets held. A round is taken
# only where the check after it reads fewer markers against the stage's nets; the first
# round not taken ends them, and its freed nets are struck from the list again. Each
# route of the router leaves corner spacings of its own that its passes do not report
# (release 1.1 build: 4 markers against the stage's nets after the repair route, 12 and
# 34 after two rounds, all Corner Spacing), so the rounds can't always clear them; the
# markers left are counted in the log, and sign-off's routing check judges them.
# Writes 5_4_eco_reroute.odb and 5_4_eco_markers_routed.rpt, the marker report of it.
#   eco_markers.sh "OPENROAD COMMAND"
set -euo pipefail
openroad_command=$1
rounds=${ECO_MARKER_ROUNDS:-2}
nets=$REPORTS/5_4_eco_nets.txt
neighbours=$REPORTS/5_4_eco_neighbours.txt

check() {
  ROUTE_CHECK_DB=$RESULTS/$1.odb ROUTE_CHECK_REPORT=$REPORTS/5_4_eco_markers_$2.rpt ROUTE_CHECK_THREADS=$NUM_CORES \
    $openroad_command scripts/route_check.tcl 2>&1 | tee "$LOGS/5_4_eco_check_$2.log"
}
against() {
  python3 scripts/route_classes.py against "$1" "$nets" "$neighbours"
}

cp "$RESULTS/5_4_eco_repair.odb" "$RESULTS/5_4_eco_reroute.odb"
check 5_4_eco_repair 0
report=$REPORTS/5_4_eco_markers_0.rpt
before=$(against "$report")
for round in $(seq 0 $((rounds - 1))); do
  echo "eco_markers: $before markers against nets that the stage routed or freed, before round $round"
  if [ "$before" -eq 0 ]; then
    break
  fi
  cp "$neighbours" "$REPORTS/5_4_eco_neighbours_before_$round.txt"
  ECO_NETS=$nets ECO_NEIGHBOURS=$neighbours MARKERS=$report \
    INPUT_DB=$RESULTS/5_4_eco_reroute.odb OUTPUT_DB=$RESULTS/5_4_eco_reroute_$round.odb \
    $openroad_command "$FLOW_SCRIPTS/eco_reroute.tcl" 2>&1 | tee "$LOGS/5_4_eco_reroute_$round.log"
  check "5_4_eco_reroute_$round" $((round + 1))
  after=$(against "$REPORTS/5_4_eco_markers_$((round + 1)).rpt")
  if [ "$after" -lt "$before" ]; then
    echo "eco_markers: round $round is taken, $after markers against the stage's nets"
    cp "$RESULTS/5_4_eco_reroute_$round.odb" "$RESULTS/5_4_eco_reroute.odb"
    report=$REPORTS/5_4_eco_markers_$((round + 1)).rpt
    before=$after
  else
    echo "eco_markers: round $round is not taken, $after markers against the stage's nets after it"
    cp "$REPORTS/5_4_eco_neighbours_before_$round.txt" "$neighbours"
    break
  fi
done
cp "$report" "$REPORTS/5_4_eco_markers_routed.rpt"
echo "eco_markers: $before markers against nets that the stage routed or freed are left ($(basename "$report"))"
