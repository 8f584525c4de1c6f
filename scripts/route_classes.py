#!/usr/bin/env python3
"""Classes of the router's whole-die check markers (drt::check_drc reports).

A marker's class is its rule and what it lies between: one net, two nets, or a net and
an instance or obstruction. The layer is not part of the class, since a block and the
kit's stock block use different layers as much as their size differs.

  route_classes.py list REPORT
      the classes of REPORT, one per line, with their counts
  route_classes.py names REPORT
      the classes of REPORT alone, as the ECO stage's list of stock classes
  route_classes.py compare REPORT STOCK_REPORT [STOCK_LIST]
      each class of REPORT with its count beside the stock block's; fails on a class
      that the stock block does not show; with STOCK_LIST, also fails where the stock
      block's classes differ from that list (the list that the ECO stage reads)
  route_classes.py select REPORT STOCK_LIST
      the markers of REPORT in classes outside STOCK_LIST, one per line:
      LAYER X1 Y1 X2 Y2 NET...
  route_classes.py against REPORT NETS...
      the number of markers of REPORT between two nets or more, one of them listed in
      one of the files NETS (the nets that the ECO stage routed or freed)
  route_classes.py choose BEFORE_REPORT AFTER_REPORT STOCK_LIST
      prints 'take' where AFTER has fewer markers outside the stock classes than BEFORE
      and no more markers between two nets, else 'keep'

A report with a marker that can't be read, or a missing report, fails (exit 2).
"""
import re
import sys
from collections import Counter

MARKER = re.compile(
    r"violation type: ([^\n]+)\n\s*srcs: ([^\n]*)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - "
    r"\(\s*([-\d.]+),\s*([-\d.]+)\s*\) on Layer (\S+)")


def fail(message):
    print(f"route_classes: FAIL {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"can't read {path}: {error}")
    markers = []
    for match in MARKER.finditer(text):
        rule, sources, x1, y1, x2, y2, layer = match.groups()
        nets = []
        others = []
        for source in sources.split():
            kind, _, name = source.partition(":")
            if kind == "net":
                if name not in nets:
                    nets.append(name)
            else:
                others.append(kind or source)
        markers.append({"rule": rule.strip(), "nets": nets, "others": sorted(set(others)),
                        "box": (x1, y1, x2, y2), "layer": layer})
    count = text.count("violation type:")
    if count != len(markers):
        fail(f"{path} holds {count} markers, {len(markers)} of them could be read")
    return markers


def label(marker):
    nets = len(marker["nets"])
    between = {0: "no net", 1: "one net", 2: "two nets"}.get(nets, f"{nets} nets")
    if marker["others"]:
        between += " and " + " and ".join(marker["others"])
    return f"{marker['rule']} | {between}"


def classes(markers):
    return Counter(label(marker) for marker in markers)


def read_list(path):
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle]
    except OSError as error:
        fail(f"can't read {path}: {error}")
    return {line for line in lines if line and not line.startswith("#")}


def outside(markers, stock):
    return [marker for marker in markers if label(marker) not in stock]


def two_nets(markers):
    return sum(1 for marker in markers if len(marker["nets"]) >= 2)


def main(argv):
    if len(argv) < 2:
        fail("usage: route_classes.py list|compare|select|choose ...")
    command, paths = argv[0], argv[1:]
    if command == "list" and len(paths) == 1:
        for name, count in sorted(classes(read(paths[0])).items()):
            print(f"{count:6d}  {name}")
        return 0
    if command == "names" and len(paths) == 1:
        print(f"# classes of the router's markers on the kit's stock block, written by")
        print(f"# scripts/route_classes.py names from the stock block's report (make check-route-stock)")
        for name in sorted(classes(read(paths[0]))):
            print(name)
        return 0
    if command == "compare" and len(paths) in (2, 3):
        block = classes(read(paths[0]))
        stock = classes(read(paths[1]))
        print(f"route_classes: {sum(block.values())} markers on the block, {sum(stock.values())} on the stock block")
        print(f"route_classes: {'block':>6} {'stock':>6}  class")
        for name in sorted(block.keys() | stock.keys()):
            print(f"route_classes: {block[name]:6d} {stock[name]:6d}  {name}")
        missing = sorted(name for name in block if name not in stock)
        status = 0
        for name in missing:
            print(f"route_classes: class not on the stock block: {name} ({block[name]} markers)")
        if missing:
            print(f"route_classes: FAIL {len(missing)} classes with {sum(block[name] for name in missing)} "
                  f"markers that the stock block does not show")
            status = 1
        if len(paths) == 3:
            listed = read_list(paths[2])
            if listed != set(stock):
                print(f"route_classes: FAIL the stock block's classes differ from {paths[2]}: "
                      f"not listed {sorted(set(stock) - listed)}, listed but not shown {sorted(listed - set(stock))}")
                status = 1
        if status == 0:
            print("route_classes: PASS every class of the block's markers is one that the stock block shows")
        return status
    if command == "select" and len(paths) == 2:
        for marker in outside(read(paths[0]), read_list(paths[1])):
            print(" ".join([marker["layer"], *marker["box"], *marker["nets"]]))
        return 0
    if command == "against" and len(paths) >= 2:
        routed = set()
        for path in paths[1:]:
            routed |= read_list(path)
        print(sum(1 for marker in read(paths[0]) if len(marker["nets"]) >= 2 and routed & set(marker["nets"])))
        return 0
    if command == "choose" and len(paths) == 3:
        stock = read_list(paths[2])
        before = read(paths[0])
        after = read(paths[1])
        print(f"route_classes: before {len(before)} markers, {len(outside(before, stock))} outside the stock classes, "
              f"{two_nets(before)} between nets; after {len(after)}, {len(outside(after, stock))}, {two_nets(after)}",
              file=sys.stderr)
        better = len(outside(after, stock)) < len(outside(before, stock)) and two_nets(after) <= two_nets(before)
        print("take" if better else "keep")
        return 0
    fail(f"usage: route_classes.py list|compare|select|choose ..., not {' '.join(argv)}")


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
