#!/bin/bash
# The ECO stage's class rounds, after its marker rounds: the markers of the whole-die
# check after the marker rounds (5_4_eco_markers_routed.rpt) whose class the kit's
# stock block does not show (route_classes.txt) are routed again with their neighbours
# free (eco_reroute.tcl with ECO_CLASS_MARKERS), up to ECO_CLASS_ROUNDS rounds. A round
# is taken only where the check after it reads fewer markers outside the stock classes
# and no more markers between nets (scripts/route_classes.py choose); the first round
# not taken ends them. Writes 5_4_eco_routed.odb, the database that the final pass
# reads, and adds the nets of each round taken to 5_4_eco_neighbours.txt for the wire
# comparison.
#   eco_classes.sh "OPENROAD COMMAND"
set -euo pipefail
openroad_command=$1
flow=$FLOW_SCRIPTS
list=$flow/route_classes.txt
report=$REPORTS/5_4_eco_markers_routed.rpt
cp "$RESULTS/5_4_eco_reroute.odb" "$RESULTS/5_4_eco_routed.odb"
for round in $(seq 1 "${ECO_CLASS_ROUNDS:-3}"); do
  markers=$REPORTS/5_4_eco_class_markers_$round.txt
  python3 scripts/route_classes.py select "$report" "$list" > "$markers"
  if [ ! -s "$markers" ]; then
    echo "eco_classes: no marker outside the stock block's classes before round $round"
    break
  fi
  database=$RESULTS/5_4_eco_class_$round.odb
  rm -f "$database"
  ECO_CLASS_MARKERS=$markers ECO_CLASS_NEIGHBOURS=$REPORTS/5_4_eco_class_neighbours_$round.txt \
    INPUT_DB=$RESULTS/5_4_eco_routed.odb OUTPUT_DB=$database \
    $openroad_command "$flow/eco_reroute.tcl" 2>&1 | tee "$LOGS/5_4_eco_class_$round.log"
  if [ ! -f "$database" ]; then
    echo "eco_classes: round $round wrote no database, the stage keeps the one before it"
    break
  fi
  ROUTE_CHECK_DB=$database ROUTE_CHECK_REPORT=$REPORTS/5_4_eco_markers_class_$round.rpt ROUTE_CHECK_THREADS=$NUM_CORES \
    $openroad_command scripts/route_check.tcl 2>&1 | tee "$LOGS/5_4_eco_check_class_$round.log"
  choice=$(python3 scripts/route_classes.py choose "$report" "$REPORTS/5_4_eco_markers_class_$round.rpt" "$list")
  case $choice in
    take)
      echo "eco_classes: round $round is taken"
      cp "$database" "$RESULTS/5_4_eco_routed.odb"
      cat "$REPORTS/5_4_eco_class_neighbours_$round.txt" >> "$REPORTS/5_4_eco_neighbours.txt"
      report=$REPORTS/5_4_eco_markers_class_$round.rpt
      ;;
    keep)
      echo "eco_classes: round $round is not taken, the stage keeps the database before it"
      break
      ;;
    *)
      echo "eco_classes: FAIL round $round was not judged"
      exit 1
      ;;
  esac
done
echo "eco_classes: the final pass reads the database of the markers in $(basename "$report")"
