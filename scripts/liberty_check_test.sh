#!/bin/bash
# Usage: scripts/liberty_check_test.sh [CORNER]
# The Liberty check must fail on a copy of the view with one setup arc moved by 20 ps
# and one hold arc taken out, and name both. Settings as for scripts/liberty_check.sh.
set -u -o pipefail

corner=${1:-slow}
views=${LIBERTY_VIEWS:-build/talca_wfs/views}
work=${LIBERTY_WORK:-build/timing/liberty_test}
shifted_pin=pix_in_valid
removed_pin=ring_in_valid
shift_ps=20

fail() {
  echo "liberty_check_test: FAIL $*"
  exit 1
}

[ -f "$views/talca_wfs_$corner.lib" ] || fail "no view $views/talca_wfs_$corner.lib"
mkdir -p "$work/views"

# the unchanged view first, for the figure that the copy moves
LIBERTY_VIEWS=$views LIBERTY_WORK=$work/base scripts/liberty_check.sh "$corner" > "$work/base.log"
compare=$work/base/$corner/compare_$corner.txt
[ -f "$compare" ] || fail "the unchanged view gave no comparison, see $work/base.log"
before=$(awk -v pin=$shifted_pin '$4 == "setup" && $5 == pin && $7 == "rise" { print $1 }' "$compare")
[ -n "$before" ] || fail "no setup figure of $shifted_pin in $compare"

# Move the arc away from the block, so that it lands outside the limit whatever its
# difference was.
direction=$(awk -v d="$before" 'BEGIN { print (d < 0 ? -1 : 1) }')
python3 - "$views/talca_wfs_$corner.lib" "$work/views/talca_wfs_$corner.lib" \
  $shifted_pin $removed_pin $((direction * shift_ps)) << 'EOF' || fail "could not edit the view"
import re
import sys

source, target, shifted_pin, removed_pin, shift = sys.argv[1:6]
lines = open(source).read().split("\n")

def pin_block(name):
    start = lines.index(f'    pin("{name}") {{')
    depth = 0
    for end in range(start, len(lines)):
        depth += lines[end].count("{") - lines[end].count("}")
        if depth == 0:
            return start, end
    raise SystemExit(f"no end of pin {name}")

def timing_groups(start, end):
    groups = []
    index = start + 1
    while index < end:
        if lines[index].strip() == "timing() {":
            depth = 0
            for last in range(index, end):
                depth += lines[last].count("{") - lines[last].count("}")
                if depth == 0:
                    break
            groups.append((index, last))
            index = last
        index += 1
    return groups

start, end = pin_block(shifted_pin)
moved = 0
for first, last in timing_groups(start, end):
    if not any("setup_rising" in line for line in lines[first:last]):
        continue
    for index in range(first, last):
        if "rise_constraint" in lines[index]:
            match = re.search(r'values\("([-0-9.]+)"\)', lines[index + 1])
            value = float(match.group(1)) + float(shift)
            lines[index + 1] = lines[index + 1][:match.start(1)] + f"{value:.5f}" + lines[index + 1][match.end(1):]
            moved += 1
if moved != 1:
    raise SystemExit(f"{moved} setup arcs of {shifted_pin} moved")

start, end = pin_block(removed_pin)
holds = [group for group in timing_groups(start, end) if any("hold_rising" in line for line in lines[group[0]:group[1]])]
if len(holds) != 1:
    raise SystemExit(f"{len(holds)} hold arcs of {removed_pin}")
del lines[holds[0][0]:holds[0][1] + 1]
open(target, "w").write("\n".join(lines))
EOF
echo "liberty_check_test: copy with the $shifted_pin setup rise arc moved by $((direction * shift_ps)) ps and the $removed_pin hold arc removed"

LIBERTY_VIEWS=$work/views LIBERTY_WORK=$work/doctored scripts/liberty_check.sh "$corner" > "$work/doctored.log"
doctored_status=$?
compare=$work/doctored/$corner/compare_$corner.txt
after=$(awk -v pin=$shifted_pin '$4 == "setup" && $5 == pin && $7 == "rise" { print $1 }' "$compare" 2> /dev/null)

status=0
if [ $doctored_status -eq 0 ]; then
  echo "liberty_check_test: the doctored view passed, see $work/doctored.log"
  status=1
fi
if [ -z "$after" ]; then
  echo "liberty_check_test: no setup figure of $shifted_pin in the doctored run, see $work/doctored.log"
  status=1
elif ! awk -v a="$after" -v b="$before" -v s=$((direction * shift_ps)) 'BEGIN { exit !(a - b > s - 0.5 && a - b < s + 0.5) }'; then
  echo "liberty_check_test: the $shifted_pin setup difference went from $before to $after ps, not by $((direction * shift_ps))"
  status=1
else
  echo "liberty_check_test: $shifted_pin setup difference $before to $after ps"
fi
if ! grep -q "^liberty_check: FAIL $corner: hold $removed_pin clk_ring rise has no figure in the view" "$work/doctored.log"; then
  echo "liberty_check_test: the missing hold arc of $removed_pin was not reported, see $work/doctored.log"
  status=1
else
  echo "liberty_check_test: $(grep -m1 "^liberty_check: FAIL $corner: hold $removed_pin" "$work/doctored.log")"
fi
[ $status -eq 0 ] && echo "liberty_check_test: PASS"
exit $status
