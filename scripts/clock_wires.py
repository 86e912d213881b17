import argparse
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("pattern", help="regular expression on net names")
parser.add_argument("--loads", action="store_true", help="name each load as instance/pin")
args = parser.parse_args()

db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
pattern = re.compile(args.pattern)
found = 0

# ROUTED LENGTH BY LAYER
# A wire shape wider than its layer's default width counts as wide (suffix w).
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if not pattern.search(net.getName()):
        continue
    found += 1
    lengths = {}
    wire = net.getWire()
    if wire:
        paths = odb.dbWirePathItr()
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    continue
                layer = shape.getTechLayer()
                box = shape.getBox()
                long_side = max(box.dx(), box.dy())
                short_side = min(box.dx(), box.dy())
                key = layer.getName() + ("w" if short_side > layer.getWidth() else "")
                lengths[key] = lengths.get(key, 0.0) + long_side / block.getDbUnitsPerMicron()
    drivers = [iterm.getInst() for iterm in net.getITerms() if iterm.isOutputSignal()]
    load_pins = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}"
                 for iterm in net.getITerms() if iterm.isInputSignal()]
    loads = len(load_pins)
    driver = f"{drivers[0].getName()} {drivers[0].getMaster().getName()}" if drivers else "-"
    layers = " ".join(f"{name} {length:.1f}" for name, length in sorted(lengths.items()))
    print(f"WIRE {net.getName()} driver {driver} loads {loads} rule {'yes' if net.getNonDefaultRule() else 'no'} "
          f"total {sum(lengths.values()):.1f} um: {layers or 'unrouted'}")
    if args.loads:
        print(f"LOADS {net.getName()} {' '.join(sorted(load_pins))}")

if not found:
    print(f"ERROR no net matches {args.pattern}")
    sys.exit(1)
