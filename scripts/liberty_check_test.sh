#!/bin/bash
# Usage: scripts/liberty_check_test.sh [CORNER]
# The Liberty check must fail on a fault planted in either view of the corner, and name it:
#   late view:  the pix_in_valid setup rise arc moved by 20 ps, the ring_in_valid hold arc
#               taken out (the late view is the one the wrapper links, so the check is gone)
#   early view: the pix_out_valid early clock-to-output rise table moved by 20 ps, the
#               pix_in_valid hold rise arc moved by 20 ps, and the ring_in_valid hold arc
#               taken out (the timer would read the late view's in its place)
# Each doctored view is checked beside the other view unchanged. Settings as for
# scripts/liberty_check.sh.
set -u -o pipefail

corner=${1:-slow}
views=${LIBERTY_VIEWS:-build/talca_wfs/views}
work=${LIBERTY_WORK:-build/timing/liberty_test}
late=talca_wfs_$corner.lib
early=talca_wfs_${corner}_early.lib
shift_ps=20

fail() {
  echo "liberty_check_test: FAIL $*"
  exit 1
}

for view in $late $early; do
  [ -f "$views/$view" ] || fail "no view $views/$view"
done
rm -rf "$work/late" "$work/early"
mkdir -p "$work/late/views" "$work/early/views"

# the unchanged views first, for the figures that the copies move
LIBERTY_VIEWS=$views LIBERTY_WORK=$work/base scripts/liberty_check.sh "$corner" > "$work/base.log"
compare=$work/base/$corner/compare_$corner.txt
[ -f "$compare" ] || fail "the unchanged views gave no comparison, see $work/base.log"
figure() {  # compare file, kind, port, edge
  awk -v kind="$2" -v pin="$3" -v edge="$4" '$4 == kind && $5 == pin && $7 == edge { print $1 }' "$1"
}

# Each arc moves away from the block, so that it lands outside the limit whatever its
# difference was.
direction() {
  awk -v d="$1" -v s=$shift_ps 'BEGIN { print (d < 0 ? -s : s) }'
}
declare -A before moves
for figure in "setup pix_in_valid rise" "hold pix_in_valid rise" "output_min pix_out_valid rise"; do
  value=$(figure "$compare" $figure)
  [ -n "$value" ] || fail "no $figure figure in $compare"
  before[$figure]=$value
  moves[$figure]=$(direction "$value")
done

# edit VIEW OUTPUT then the edits: move PIN TIMING_TYPE TABLE PS, or remove PIN TIMING_TYPE
edit_view() {
  python3 - "$@" << 'EOF'
import re
import sys

source, target = sys.argv[1:3]
edits = sys.argv[3:]
lines = open(source).read().split("\n")

def pin_block(name):
    start = lines.index(f'    pin("{name}") {{')
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return start, end
    raise SystemExit(f"no end of pin {name}")

def timing_group(pin, timing_type):
    start, end = pin_block(pin)
    groups = []
    index = start + 1
    while index < end:
        if lines[index].strip() == "timing() {":
            depth = 0
            for last in range(index, end):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            if any(f"timing_type : {timing_type};" in line for line in lines[index:last]):
                groups.append((index, last))
            index = last
        index += 1
    if len(groups) != 1:
        raise SystemExit(f"{len(groups)} {timing_type} arcs of {pin}")
    return groups[0]

while edits:
    if edits[0] == "move":
        pin, timing_type, table, shift = edits[1:5]
        edits = edits[5:]
        first, last = timing_group(pin, timing_type)
        tables = [i for i in range(first, last) if lines[i].strip().startswith(table + "(")]
        if len(tables) != 1:
            raise SystemExit(f"{len(tables)} {table} tables in the {timing_type} arc of {pin}")
        index = next(i for i in range(tables[0], last) if "values(" in lines[i])
        match = re.search(r'values\("([^"]*)"\)', lines[index])
        values = ",".join(f"{float(v) + float(shift):.5f}" for v in match.group(1).split(","))
        lines[index] = lines[index][:match.start(1)] + values + lines[index][match.end(1):]
    elif edits[0] == "remove":
        pin, timing_type = edits[1:3]
        edits = edits[3:]
        first, last = timing_group(pin, timing_type)
        del lines[first:last + 1]
    else:
        raise SystemExit(f"unknown edit {edits[0]}")
open(target, "w").write("\n".join(lines))
EOF
}

cp "$views/$early" "$work/late/views/$early"
edit_view "$views/$late" "$work/late/views/$late" \
  move pix_in_valid setup_rising rise_constraint "${moves[setup pix_in_valid rise]}" \
  remove ring_in_valid hold_rising \
  || fail "could not edit the late view"
echo "liberty_check_test: late view with the pix_in_valid setup rise arc moved by ${moves[setup pix_in_valid rise]} ps and the ring_in_valid hold arc removed"

cp "$views/$late" "$work/early/views/$late"
edit_view "$views/$early" "$work/early/views/$early" \
  move pix_out_valid rising_edge cell_rise "${moves[output_min pix_out_valid rise]}" \
  move pix_in_valid hold_rising rise_constraint "${moves[hold pix_in_valid rise]}" \
  remove ring_in_valid hold_rising \
  || fail "could not edit the early view"
echo "liberty_check_test: early view with the pix_out_valid clock-to-output rise table moved by ${moves[output_min pix_out_valid rise]} ps, the pix_in_valid hold rise arc by ${moves[hold pix_in_valid rise]} ps and the ring_in_valid hold arc removed"

status=0
# a doctored run: its name, then the figures that must have moved
check_moved() {
  local name=$1 compare=$work/$1/$corner/compare_$corner.txt figure after
  shift
  for figure in "$@"; do
    after=$(figure "$compare" $figure 2> /dev/null)
    if [ -z "$after" ]; then
      echo "liberty_check_test: no $figure figure in the $name run, see $work/$name.log"
      status=1
    elif ! awk -v a="$after" -v b="${before[$figure]}" -v s="${moves[$figure]}" 'BEGIN { exit !(a - b > s - 0.5 && a - b < s + 0.5) }'; then
      echo "liberty_check_test: $name view: the $figure difference went from ${before[$figure]} to $after ps, not by ${moves[$figure]}"
      status=1
    else
      echo "liberty_check_test: $name view: $figure difference ${before[$figure]} to $after ps"
    fi
  done
}
check_named() {  # run name, pattern of the FAIL line
  if ! grep -q "^liberty_check: FAIL $corner: $2" "$work/$1.log"; then
    echo "liberty_check_test: $1 view: no failure that names $2, see $work/$1.log"
    status=1
  else
    echo "liberty_check_test: $1 view: $(grep -m1 "^liberty_check: FAIL $corner: $2" "$work/$1.log")"
  fi
}

for name in late early; do
  LIBERTY_VIEWS=$work/$name/views LIBERTY_WORK=$work/$name scripts/liberty_check.sh "$corner" > "$work/$name.log"
  if [ $? -eq 0 ]; then
    echo "liberty_check_test: the doctored $name view passed, see $work/$name.log"
    status=1
  fi
done
check_moved late "setup pix_in_valid rise"
check_named late "hold ring_in_valid clk_ring rise has no figure in the view"
check_moved early "output_min pix_out_valid rise" "hold pix_in_valid rise"
check_named early "$early: Warning.*ring_in_valid timing group hold not found"
check_named early "[0-9]* port figures differ by more than"
[ $status -eq 0 ] && echo "liberty_check_test: PASS"
exit $status
