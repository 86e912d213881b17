import argparse
import csv
import json
import re
import sys
from collections import defaultdict

import odb

parser = argparse.ArgumentParser()
parser.add_argument("level")
parser.add_argument("database")
parser.add_argument("--list", required=True, help="CSV, one row a spare or tie cell")
parser.add_argument("--clusters", required=True, help="CSV, one row a cluster")
parser.add_argument("--geometry", help="JSON of the outline, macros and clusters, for the map")
parser.add_argument("--used", help="file of spares that a change has wired, one name a line")
args = parser.parse_args()

NAME = re.compile(r"^spare_(\d{2})_(?:tie_(lo_\d|hi)|([a-z0-9]+)_(\d+))$")
CLOCK_PORT = "core_clk"
SCAN_ENABLE_PORT = "scan_en"
SCAN_IN_PORT = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT_PORT = re.compile(r"^scan_out\[\d+\]$")
TIED_HIGH = {"SETN"}
DEF_ORIENT = {"R0": "N", "R90": "W", "R180": "S", "R270": "E",
              "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

errors = []


def error(message):
    errors.append(message)
    print(f"SPARES ERROR {args.level} {message}")


def stop(message):
    print(f"SPARES ERROR {args.level} {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, args.database)
chip = db.getChip()
if chip is None or chip.getBlock() is None:
    stop(f"no block in {args.database}")
block = chip.getBlock()
if block.getName() != args.level:
    stop(f"{args.database} holds {block.getName()}")
units = block.getDbUnitsPerMicron()


def um(value):
    return value / units


def master_name(inst):
    return inst.getMaster().getName().split("_ASAP7")[0]


# NET TRACING
# Clock, scan-enable and scan nets reach a spare flop through the buffers,
# inverters and clock gates that the tree, repair and hold fixing add.
def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("INPUT", "INOUT"):
            return bterm
    return None


def through(inst, kinds):
    name = master_name(inst)
    for prefix, pin in kinds:
        if name.startswith(prefix):
            return inst.findITerm(pin)
    return None


BUFFERS = [("BUF", "A"), ("HB", "A")]
CLOCK_CELLS = BUFFERS + [("INV", "A"), ("ICG", "CLK")]


def source(net, kinds):
    """The port or register output at the root of net, past the cells of kinds."""
    for _ in range(64):
        start = driver(net)
        if start is None:
            return None
        if isinstance(start, odb.dbBTerm):
            return start
        upstream = through(start.getInst(), kinds)
        if upstream is None or upstream.getNet() is None:
            return start
        net = upstream.getNet()
    return None


def sinks(net, kinds, depth=0):
    """Ports and input pins fed by net, past the cells of kinds."""
    found = []
    if depth > 64:
        return found
    for bterm in net.getBTerms():
        if bterm.getIoType() in ("OUTPUT", "INOUT"):
            found.append(bterm)
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        downstream = through(iterm.getInst(), kinds)
        if downstream is not None and downstream.getMTerm().getName() == iterm.getMTerm().getName():
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    found += sinks(output.getNet(), kinds, depth + 1)
        else:
            found.append(iterm)
    return found


def pin_name(term):
    if isinstance(term, odb.dbBTerm):
        return f"port {term.getName()}"
    return f"{term.getInst().getName()}/{term.getMTerm().getName()}"


# SPARES BY CLUSTER
clusters = defaultdict(list)
for inst in block.getInsts():
    name = inst.getName()
    if not name.startswith("spare_"):
        continue
    match = NAME.match(name)
    if match is None:
        error(f"{name}: not a spare name")
        continue
    clusters[int(match.group(1))].append((inst, match))
if not clusters:
    stop(f"no spare cells in {args.database}")

# A spare that a change has wired is listed with its new connections and
# not checked, since its inputs are no longer tied.
used = set()
if args.used:
    with open(args.used) as stream:
        used = {line.strip() for line in stream if line.strip() and not line.startswith("#")}
    names = {inst.getName() for members in clusters.values() for inst, _ in members}
    for name in sorted(used - names):
        error(f"{name}: named as used but not a spare of the database")

# INPUTS AND OUTPUTS
rows = []
counts = {"spares": 0, "ties": 0, "inputs": 0, "used": 0}
for cluster in sorted(clusters):
    # Spare cells by name, then the cluster's ties.
    members = sorted(clusters[cluster], key=lambda item: (item[1].group(2) is not None, item[0].getName()))
    for inst, match in members:
        name = inst.getName()
        cell = inst.getMaster().getName()
        tie = match.group(2)
        inputs = []
        outputs = []

        if tie is not None:
            counts["ties"] += 1
            wanted = "TIEHI" if tie == "hi" else "TIELO"
            if not cell.startswith(wanted):
                error(f"{name}: {cell} where {wanted} was expected")
        else:
            counts["spares"] += 1
        wired = name in used
        counts["used"] += wired

        for iterm in inst.getITerms():
            if not iterm.isInputSignal():
                continue
            counts["inputs"] += 1
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None:
                error(f"{name}/{pin}: open")
                continue
            start = driver(net)
            start_inst = start.getInst() if isinstance(start, odb.dbITerm) else None
            start_match = NAME.match(start_inst.getName()) if start_inst else None

            if wired:
                inputs.append(f"{pin}={net.getName()} (from {pin_name(start) if start else 'no driver'})")
            elif start_match and start_match.group(2) is not None:
                kind = "hi" if start_match.group(2) == "hi" else "lo"
                inputs.append(f"{pin}={net.getName()} (tie {start_inst.getName()})")
                if start_match.group(1) != f"{cluster:02d}":
                    error(f"{name}/{pin}: tied to {start_inst.getName()} of another cluster")
                elif kind != ("hi" if pin in TIED_HIGH else "lo"):
                    error(f"{name}/{pin}: tied {kind}")
            elif pin == "CLK":
                root = source(net, CLOCK_CELLS)
                inputs.append(f"{pin}={net.getName()} (clock {pin_name(root) if root else 'no source'})")
                if not (isinstance(root, odb.dbBTerm) and root.getName() == CLOCK_PORT):
                    error(f"{name}/{pin}: on {net.getName()}, not on {CLOCK_PORT}'s tree")
            elif pin == "SE" and cell.startswith("SDFH"):
                root = source(net, BUFFERS)
                inputs.append(f"{pin}={net.getName()} (scan enable {pin_name(root) if root else 'no source'})")
                if not (isinstance(root, odb.dbBTerm) and root.getName() == SCAN_ENABLE_PORT):
                    error(f"{name}/{pin}: on {net.getName()}, not on {SCAN_ENABLE_PORT}")
            elif pin == "SI" and cell.startswith("SDFH"):
                root = source(net, BUFFERS)
                inputs.append(f"{pin}={net.getName()} (scan from {pin_name(root) if root else 'no source'})")
                chained = isinstance(root, odb.dbBTerm) and SCAN_IN_PORT.match(root.getName())
                chained = chained or (
                    isinstance(root, odb.dbITerm)
                    and root.getInst().getMaster().getName().startswith("SDFH")
                    and root.getInst().getName() != name)
                if not chained:
                    error(f"{name}/{pin}: on {net.getName()}, not in a scan chain")
            else:
                error(f"{name}/{pin}: on {net.getName()}, neither tied nor on a clock or scan net")

        for iterm in inst.getITerms():
            if not iterm.isOutputSignal():
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if net is None:
                outputs.append(f"{pin} open")
                continue
            loads = sinks(net, BUFFERS)
            if cell.startswith("SDFH") and pin == "QN" and not wired:
                chain = [load for load in loads if
                         (isinstance(load, odb.dbBTerm) and SCAN_OUT_PORT.match(load.getName()))
                         or (isinstance(load, odb.dbITerm) and load.getMTerm().getName() == "SI"
                             and load.getInst().getName() != name)]
                outputs.append(f"{pin}={net.getName()} (scan to {', '.join(pin_name(load) for load in chain) or 'nothing'})")
                if not chain:
                    error(f"{name}/{pin}: on {net.getName()}, not in a scan chain")
            else:
                outputs.append(f"{pin}={net.getName()} ({len(loads)} load{'s' if len(loads) != 1 else ''})")

        box = inst.getBBox()
        x, y = inst.getLocation()
        rows.append({
            "level": args.level,
            "cluster": f"{cluster:02d}",
            "instance": name,
            "cell": cell,
            "x_um": f"{um(x):.3f}",
            "y_um": f"{um(y):.3f}",
            "orientation": DEF_ORIENT.get(inst.getOrient(), inst.getOrient()),
            "status": inst.getPlacementStatus(),
            "used": "yes" if wired else "no",
            "inputs": "; ".join(inputs),
            "outputs": "; ".join(outputs),
            "_centre": ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2),
            "_box": (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
        })

if errors:
    stop(f"{len(errors)} fault{'s' if len(errors) != 1 else ''} in {counts['spares']} spare cells, "
         f"see above; nothing written")

# CLUSTERS
summary = []
for cluster in sorted(clusters):
    members = [row for row in rows if row["cluster"] == f"{cluster:02d}"]
    cx = sum(row["_centre"][0] for row in members) / len(members)
    cy = sum(row["_centre"][1] for row in members) / len(members)
    spread = max(abs(row["_centre"][0] - cx) + abs(row["_centre"][1] - cy) for row in members)
    summary.append({
        "level": args.level,
        "cluster": f"{cluster:02d}",
        "spares": sum(1 for row in members if "_tie_" not in row["instance"]),
        "ties": sum(1 for row in members if "_tie_" in row["instance"]),
        "used": sum(1 for row in members if row["used"] == "yes"),
        "x_um": f"{um(cx):.3f}",
        "y_um": f"{um(cy):.3f}",
        "spread_um": f"{um(spread):.3f}",
        "_box": (min(row["_box"][0] for row in members), min(row["_box"][1] for row in members),
                 max(row["_box"][2] for row in members), max(row["_box"][3] for row in members)),
    })

# Registers other than the spares, against the nearest cluster centroid.
farthest = 0.0
for inst in block.getInsts():
    if inst.getName().startswith("spare_") or not re.match(r"^(SDFH|DFF)", inst.getMaster().getName()):
        continue
    box = inst.getBBox()
    x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    nearest = min(abs(x - float(row["x_um"]) * units) + abs(y - float(row["y_um"]) * units) for row in summary)
    farthest = max(farthest, nearest)

# OUTPUT
def public(row):
    return {key: value for key, value in row.items() if not key.startswith("_")}


with open(args.list, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(public(rows[0])))
    writer.writeheader()
    writer.writerows(public(row) for row in rows)
with open(args.clusters, "w", newline="") as stream:
    writer = csv.DictWriter(stream, fieldnames=list(public(summary[0])))
    writer.writeheader()
    writer.writerows(public(row) for row in summary)
if args.geometry:
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    geometry = {
        "level": args.level,
        "die": [um(die.xMin()), um(die.yMin()), um(die.xMax()), um(die.yMax())],
        "macros": [[um(value) for value in (inst.getBBox().xMin(), inst.getBBox().yMin(),
                                            inst.getBBox().xMax(), inst.getBBox().yMax())]
                   for inst in macros],
        "clusters": [{"cluster": row["cluster"], "x": float(row["x_um"]), "y": float(row["y_um"]),
                      "box": [um(value) for value in row["_box"]]} for row in summary],
    }
    with open(args.geometry, "w") as stream:
        json.dump(geometry, stream, indent=1)

print(f"SPARES {args.level} {counts['spares']} spare cells and {counts['ties']} tie cells "
      f"in {len(clusters)} clusters, {counts['inputs']} inputs, each tied or on its clock or scan net"
      + (f" except on the {counts['used']} named as used" if used else ""))
print(f"SPARES {args.level} every register within {um(farthest):.1f} um (Manhattan) "
      f"of a cluster centroid")
