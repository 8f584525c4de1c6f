#!/bin/bash
# Usage: scripts/port_latency.sh
# Measures the clock arrival at both instances' registers in flat timing, in each mode at
# every corner, and writes the virtual clocks' latencies that the pair's constraints read.
# Settings as for scripts/flat_timing.sh, and LATENCY_TABLE, LATENCY_WORK and
# LATENCY_BLOCK_REPORT (the block's sign-off report, whose mean arrivals are listed beside
# the measured ones).
set -u -o pipefail

table=${LATENCY_TABLE:-flow/talca_wfs_pair/constraints/port_latency.tcl}
work=${LATENCY_WORK:-build/timing/port_latency}
report=${LATENCY_BLOCK_REPORT:-build/signoff/talca_wfs/report.json}

rm -rf "$work/arrivals"
FLAT_MODES="func shift" FLAT_ARRIVALS=$work/arrivals FLAT_REPORTS=$work scripts/flat_timing.sh slow typical fast || {
  echo "port_latency: FAIL no clock arrivals, see $work"
  exit 1
}

python3 - "$work/arrivals" "$table" "$report" "$work/derivation.txt" << 'EOF'
import json
import math
import sys
from pathlib import Path

arrivals, table, report, derivation = map(Path, sys.argv[1:])
modes = ("func", "shift")
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
clocks = ("clk_core", "clk_ring")
instances = ("u_west", "u_east")

rows = {}
for mode in modes:
    for name in corners:
        for line in (arrivals / f"{mode}_{name}.txt").read_text().splitlines():
            corner, clock, instance, count, *times = line.split()
            rows[mode, corner, clock, instance] = [int(count)] + [float(time) for time in times]

figures = json.loads(report.read_text())["figures"] if report.exists() else {}

# Early is rounded down and late up, so that the table is never kinder than the registers.
latency = {}
for mode in modes:
    for clock in clocks:
        for tag in corners.values():
            found = [rows[mode, tag, clock, instance] for instance in instances]
            latency[mode, tag, clock] = (math.floor(10 * min(row[3] for row in found)) / 10,
                                         math.ceil(10 * max(row[4] for row in found)) / 10)
        latency[mode, "any", clock] = (min(latency[mode, tag, clock][0] for tag in corners.values()),
                                       max(latency[mode, tag, clock][1] for tag in corners.values()))

lines = ["# Clock latency in ps at the instances' registers, early and late, by mode and corner;",
         "# any is the widest of a mode's corners. Written by scripts/port_latency.sh from flat",
         "# timing of the routed pair.",
         "set port_latency {"]
for mode in modes:
    lines.append(f"  {mode} {{")
    for tag in (*corners.values(), "any"):
        entries = " ".join(f"{clock} {{{latency[mode, tag, clock][0]:.1f} {latency[mode, tag, clock][1]:.1f}}}" for clock in clocks)
        lines.append(f"    {tag} {{{entries}}}")
    lines.append("  }")
lines.append("}")
table.write_text("\n".join(lines) + "\n")

text = ["mode  corner clock     instance registers tap early tap late block early block late block mean report mean latency early latency late"]
for mode in modes:
    for tag in corners.values():
        for clock in clocks:
            for instance in instances:
                count, tap_early, tap_late, early, late = rows[mode, tag, clock, instance]
                mean = (early + late - tap_early - tap_late) / 2
                key = f"clock_arrival_{clock}_{mode}_{tag}_ns"
                stated = f"{1000 * figures[key]:.1f}" if key in figures else "-"
                text.append(f"{mode:5} {tag:6} {clock:9} {instance:8} {count:9d} {tap_early:9.1f} {tap_late:8.1f} "
                            f"{early - tap_early:11.1f} {late - tap_late:10.1f} {mean:10.1f} {stated:>11} "
                            f"{latency[mode, tag, clock][0]:13.1f} {latency[mode, tag, clock][1]:12.1f}")
derivation.write_text("\n".join(text) + "\n")
print("\n".join(text))
print(f"port_latency: {table} written")
EOF
