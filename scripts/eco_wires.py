# Compares every net's wires and pins in two databases of the block, before and after
# the ECO stage. It fails where a clock net has changed, or a net that the stage neither
# routed nor freed as a neighbour at a marker. Run by openroad -python:
#   eco_wires.py BEFORE.odb AFTER.odb ROUTED_NETS.txt NEIGHBOUR_NETS.txt [--damage]
# --damage takes the wire off the first clock net of AFTER, for the check's own test.
import sys

import odb


def read(path, damage=False):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    nets = {}
    pins = {}
    clocks = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        name = net.getName()
        if net.getSigType() == "CLOCK":
            clocks.add(name)
            if damage and net.getWire() is not None:
                print(f"eco_wires: damaged clock net {name}")
                odb.dbWire.destroy(net.getWire())
                damage = False
        pins[name] = sorted((iterm.getInst().getName(), iterm.getMTerm().getName()) for iterm in net.getITerms())
        wire = net.getWire()
        if wire is None:
            nets[name] = None
            continue
        nets[name] = tuple((wire.getOpcode(index), wire.getData(index)) for index in range(wire.length()))
    if damage:
        sys.exit("eco_wires: FAIL no routed clock net to damage")
    return nets, pins, clocks


arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--")]
if len(arguments) != 4:
    sys.exit("eco_wires: FAIL usage: eco_wires.py BEFORE.odb AFTER.odb ROUTED_NETS.txt NEIGHBOUR_NETS.txt [--damage]")
before, pins_before, clocks_before = read(arguments[0])
after, pins_after, clocks_after = read(arguments[1], "--damage" in sys.argv)
with open(arguments[2]) as handle:
    routed = {line.strip() for line in handle if line.strip()}
with open(arguments[3]) as handle:
    neighbours = {line.strip() for line in handle if line.strip()} - routed
clocks = clocks_before | clocks_after
if not clocks:
    sys.exit("eco_wires: FAIL no clock net found")

common = before.keys() & after.keys()
moved = sorted(name for name in common if before[name] != after[name])
repinned = sorted(name for name in common if pins_before[name] != pins_after[name])
added = sorted(after.keys() - before.keys())
removed = sorted(before.keys() - after.keys())
moved_neighbours = [name for name in moved if name in neighbours]
rerouted = [name for name in moved if name not in routed and name not in neighbours]
moved_clocks = [name for name in moved if name in clocks and name not in routed]
stray = [name for name in repinned + added if name not in routed]

print(f"eco_wires: {len(before)} signal nets before ({len(clocks_before)} clock nets), {len(after)} after, "
      f"{len(added)} added, {len(removed)} removed, {len(routed)} routed by the stage")
print(f"eco_wires: {len(moved)} nets' wires changed, {len(moved) - len(rerouted) - len(moved_neighbours)} of them routed by the stage, "
      f"{len(moved_neighbours)} neighbours freed at markers")
print(f"eco_wires: {len(rerouted)} other nets rerouted, {len(moved_clocks)} clock nets rerouted")
for name in moved_neighbours:
    print(f"eco_wires: neighbour rerouted at a marker {name}")
for name in rerouted:
    print(f"eco_wires: rerouted {'clock net' if name in clocks else 'net'} {name}")
for name in stray:
    print(f"eco_wires: pins of {name} changed, but the stage did not route it")
if rerouted or stray or moved_clocks:
    sys.exit(f"eco_wires: FAIL {len(rerouted)} other nets rerouted, {len(moved_clocks)} clock nets rerouted, "
             f"{len(stray)} nets with changed pins not routed")
print("eco_wires: every clock net and every net that the stage neither routed nor freed has its wires and pins as before")
