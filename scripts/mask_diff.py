"""Masks that differ between two routed databases of one design.

openroad -python -exit scripts/mask_diff.py BASE.odb CHANGED.odb [--hold LAYER ...]

Every signal wire point and via of every net, every special wire and every
fill shape is read per layer, and a layer counts as changed when its set of
shapes differs. The nets behind each changed layer are listed. With --hold,
the run fails if any named layer changed.
"""
import argparse
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("base")
parser.add_argument("changed")
parser.add_argument("--hold", nargs="*", default=[])
args = parser.parse_args()


def via_layers(via):
    return {box.getTechLayer().getName() for box in via.getBoxes() if box.getTechLayer() is not None}


def shapes(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    found = defaultdict(set)
    for net in block.getNets():
        name = net.getName()
        wire = net.getWire()
        if wire is not None:
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                item = odb.dbWirePathShape()
                while paths.getNextShape(item):
                    shape = item.shape
                    box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                    if shape.isVia():
                        via = shape.getTechVia() or shape.getVia()
                        for cut in via_layers(via):
                            found[cut].add((name, via.getName()) + box)
                    else:
                        found[shape.getTechLayer().getName()].add((name, "wire") + box)
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer()
                if layer is not None:
                    found[layer.getName()].add((name, "special", box.xMin(), box.yMin(), box.xMax(), box.yMax()))
                elif box.isVia():
                    for cut in via_layers(box.getTechVia() or box.getBlockVia()):
                        found[cut].add((name, "special via", box.xMin(), box.yMin()))
    for fill in block.getFills():
        rect = fill.getRect()
        found[fill.getTechLayer().getName()].add(("fill", rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()))
    return found


base = shapes(args.base)
changed = shapes(args.changed)
if not base:
    print("MASKS ERROR no shapes read from the base")
    sys.exit(1)
failed = False
for layer in sorted(set(base) | set(changed)):
    gone = base[layer] - changed[layer]
    new = changed[layer] - base[layer]
    if not gone and not new:
        print(f"MASK {layer} unchanged ({len(base[layer])} shapes)")
        continue
    nets = sorted({shape[0] for shape in gone | new})
    held = layer in args.hold
    failed |= held
    print(f"MASK {layer} {'FAIL ' if held else ''}changed: {len(gone)} shapes gone, {len(new)} new, "
          f"{len(nets)} nets: {' '.join(nets[:12])}{' ...' if len(nets) > 12 else ''}")
print("MASKS FAIL" if failed else "MASKS PASS")
sys.exit(1 if failed else 0)
