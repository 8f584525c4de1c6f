#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
replace_dir=""
work_dir="build/verif/reset_xcheck"
while getopts "r:o:" option; do
  case "$option" in
    r) replace_dir="$OPTARG" ;;
    o) work_dir="$OPTARG" ;;
    *) echo "usage: $0 [-r DIR_OF_REPLACEMENT_RTL] [-o WORK_DIR]" >&2; exit 2 ;;
  esac
done

for tool in iverilog vvp; do
  if ! command -v "$tool" > /dev/null; then
    echo "RESET XCHECK FAIL: $tool not found"
    exit 1
  fi
done
kit_models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog"
if [ ! -d "$kit_models" ]; then
  echo "RESET XCHECK FAIL: no ASAP7 memory models in $kit_models"
  exit 1
fi

rm -rf "$work_dir"
mkdir -p "$work_dir/models"

# run-time copies of the kit's SRAM models: Icarus can't parse the edge-sensitive
# path of their specify blocks, and the shipped write ORs into the old word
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
          tb/reset_xcheck_tb.sv)

# Icarus 12 rejects the labelled immediate assertions of the RTL
version=$({ iverilog -V 2>&1 || true; } | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
echo "iverilog $(command -v iverilog), version ${version:-unknown}" > "$work_dir/version.txt"
if [ -z "$version" ] || [ "$version" -lt 13 ]; then
  echo "RESET XCHECK FAIL: Icarus Verilog 13 or later is needed, found ${version:-unknown}"
  exit 1
fi

status=0
for level in block pair; do
  defines=()
  [ "$level" = pair ] && defines=(-DPAIR)
  log="$work_dir/$level.log"
  # always_comb part-select warnings only widen the sensitivity, which changes no result
  if ! iverilog -g2012 "${defines[@]}" -s reset_xcheck_tb -o "$work_dir/$level.vvp" "${sources[@]}" \
       > "$work_dir/$level.compile.log" 2>&1; then
    cat "$work_dir/$level.compile.log"
    echo "RESET XCHECK FAIL: $level did not compile"
    status=1
    continue
  fi
  # an assertion of the RTL that fails on an unknown value fails the check too
  if timeout 600 vvp -n "$work_dir/$level.vvp" > "$log" 2>&1 && grep -q '^RESET XCHECK PASS' "$log" &&
     ! grep -q '^ERROR' "$log"; then
    grep '^RESET XCHECK PASS' "$log"
  else
    grep -E '^ERROR|^FATAL|RESET XCHECK FAIL' "$log" | head -n 40 || tail -n 20 "$log"
    echo "RESET XCHECK FAIL: $level, log in $log"
    status=1
  fi
done
exit $status
