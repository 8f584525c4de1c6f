#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
replace_dir=""
work_dir=""
simulator="verilator"
usage="usage: $0 [-r DIR_OF_REPLACEMENT_RTL] [-o WORK_DIR] [-s verilator|icarus] BENCH CASE..."
while getopts "r:o:s:" option; do
  case "$option" in
    r) replace_dir="$OPTARG" ;;
    o) work_dir="$OPTARG" ;;
    s) simulator="$OPTARG" ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
shift $((OPTIND - 1))
if [ $# -lt 2 ]; then
  echo "$usage" >&2
  exit 2
fi
bench="$1"
shift
label=$(echo "$bench" | tr '[:lower:]_' '[:upper:] ')
work_dir="${work_dir:-build/verif/$bench}"

kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
if [ ! -d "$kit_models" ]; then
  echo "$label FAIL: no ASAP7 memory models in $kit_models"
  exit 1
fi

rm -rf "$work_dir"
mkdir -p "$work_dir/models"

# the kit's SRAM models OR a write into the old word; these copies replace it
for macro in fakeram_256x128 fakeram_256x64; do
  sed -e 's/(wd_in) | (mem\[addr_in\])/(wd_in)/' -e '/^ *specify/,/^ *endspecify/d' \
    "$kit_models/$macro.v" > "$work_dir/models/$macro.v"
done

sources=()
for file in rtl/*.sv; do
  if [ -n "$replace_dir" ] && [ -f "$replace_dir/$(basename "$file")" ]; then
    sources+=("$replace_dir/$(basename "$file")")
  else
    sources+=("$file")
  fi
done
sources+=(models/fakeregfile_128x64.v tb/models/ICGx2_ASAP7_75t_L.v
          "$work_dir/models/fakeram_256x128.v" "$work_dir/models/fakeram_256x64.v"
          tb/talca_wfs_tb_pkg.sv "tb/${bench}_tb.sv")

# Verilator does not always carry a force on a flop inside the design to the logic
# that reads it, so benches that force such flops run in Icarus
start=$(date +%s)
case "$simulator" in
  verilator)
    build=(verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT
           -Itb --top-module "${bench}_tb" --Mdir "$work_dir/obj" -o "$bench" -j 4 "${sources[@]}")
    program=("$work_dir/obj/$bench") ;;
  icarus)
    build=(iverilog -g2012 -Itb -s "${bench}_tb" -o "$work_dir/$bench.vvp" "${sources[@]}")
    program=(vvp -n "$work_dir/$bench.vvp") ;;
  *) echo "$usage" >&2; exit 2 ;;
esac
if ! "${build[@]}" > "$work_dir/build.log" 2>&1; then
  grep -m 5 -i 'error' "$work_dir/build.log" || tail -n 20 "$work_dir/build.log"
  echo "$label FAIL: the bench did not build, log in $work_dir/build.log"
  exit 1
fi
built=$(date +%s)

# the cases run side by side, one process each
for name in "$@"; do
  timeout 900 "${program[@]}" "+case=$name" > "$work_dir/case_$name.log" 2>&1 &
done
wait || true

passed=0
failed=0
for name in "$@"; do
  log="$work_dir/case_$name.log"
  if grep -q "^CASE $name PASS" "$log"; then
    grep "^CASE $name PASS" "$log"
    passed=$((passed + 1))
  else
    grep -E '^ERROR|^\[' "$log" | head -n 12 || true
    grep "^CASE $name FAIL" "$log" || echo "CASE $name FAIL (no verdict, log in $log)"
    failed=$((failed + 1))
  fi
done
echo "$bench: build $((built - start)) s, cases $(($(date +%s) - built)) s, logs in $work_dir"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
