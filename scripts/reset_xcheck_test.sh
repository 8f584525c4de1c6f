#!/usr/bin/env bash
set -euo pipefail

cd "$(dirname "$0")/.."
work_dir="build/verif/reset_xcheck_test"
rm -rf "$work_dir"
mkdir -p "$work_dir/rtl"

# the bank-full flags lose their reset, which must leave coef_ready unknown
broken="$work_dir/rtl/talca_coef_buffer.sv"
perl -0pe 's/if \(rst\)\s*bank_full\[i\] <= 1.b0;\s*else if/if/' rtl/talca_coef_buffer.sv > "$broken"
if cmp -s rtl/talca_coef_buffer.sv "$broken"; then
  echo "RESET XCHECK TEST FAIL: the bank-full reset was not found in rtl/talca_coef_buffer.sv"
  exit 1
fi
diff rtl/talca_coef_buffer.sv "$broken" > "$work_dir/broken.diff" || true

if scripts/reset_xcheck.sh -r "$work_dir/rtl" -o "$work_dir/run" > "$work_dir/check.log" 2>&1; then
  cat "$work_dir/check.log"
  echo "RESET XCHECK TEST FAIL: the check passed with a flop left unreset"
  exit 1
fi
cat "$work_dir/check.log"

# the check must have run and named the port, so that a crash does not count
for level in talca_wfs talca_wfs_pair; do
  if ! grep -qE "^ERROR $level: coef_(w_)?ready is .*x" "$work_dir/check.log"; then
    echo "RESET XCHECK TEST FAIL: $level was not failed on coef_ready"
    exit 1
  fi
done
echo "RESET XCHECK TEST PASS"
