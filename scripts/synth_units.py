#!/usr/bin/env python3
"""Cells, flops, clock gates, macros and area per unit of the top level, from Yosys's
statistics of a hierarchical synthesis (reports/synth_stat.txt), as a reStructuredText table."""

import re
import sys


def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"^=== (.+) ===$", line.strip())
        if header and header.group(1) == "design hierarchy":
            break
        if header:
            name = header.group(1)
            modules[name] = {"cells": {}, "children": []}
            continue
        if name is None:
            continue
        entry = re.match(r"^\s+(\d+)\s+(\S+)\s+(\S+)$", line)
        if not entry:
            continue
        count, area, cell = int(entry.group(1)), entry.group(2), entry.group(3)
        if area == "-":
            if "$" in cell or cell.startswith("talca_"):
                modules[name]["children"].append(cell)
        elif "_ASAP7_" in cell or cell.startswith("fake"):
            modules[name]["cells"][cell] = (count, float(area))
    return modules


def totals(modules, name):
    sums = {"cells": 0, "area": 0.0, "flops": 0, "gates": 0, "macros": 0, "macro_area": 0.0}
    for cell, (count, area) in modules[name]["cells"].items():
        if cell.startswith("fake"):
            sums["macros"] += count
            sums["macro_area"] += area
            continue
        sums["cells"] += count
        sums["area"] += area
        if re.match(r"^(S?DFF|DFF)", cell):
            sums["flops"] += count
        if cell.startswith("ICG"):
            sums["gates"] += count
    for child in modules[name]["children"]:
        for key, value in totals(modules, child).items():
            sums[key] += value
    return sums


def main():
    modules = read_modules(sys.argv[1])
    top = sys.argv[2] if len(sys.argv) > 2 else "talca_wfs"
    rows = []
    for child in modules[top]["children"]:
        sums = totals(modules, child)
        unit = child.split("$")[0]
        instance = child.split("$")[1].split(".", 1)[1] if "$" in child else child
        rows.append((unit, instance, sums))
    own = {"cells": {}, "children": []}
    own["cells"] = modules[top]["cells"]
    modules["(top level glue)"] = own
    rows.append(("(top level glue)", "", totals(modules, "(top level glue)")))
    rows.sort(key=lambda row: -row[2]["cells"])
    grand = totals(modules, top)
    rows.append(("total", "", grand))

    header = ("unit", "instance", "cells", "flops", "clock gates", "cell area (um2)", "macros")
    table = [header]
    for unit, instance, sums in rows:
        table.append((unit, instance, str(sums["cells"]), str(sums["flops"]), str(sums["gates"]),
                      f"{sums['area']:.1f}", str(sums["macros"]) if sums["macros"] else ""))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in zip(header, widths)))
    print(rule)
    for row in table[1:]:
        print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
