import fnmatch
import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

PROJECT = Path(__file__).resolve().parent.parent

TARGETS = {
    "bsf_channel": {"utilization": 52.0, "top_layer": "M6"},
    "bsf_top": {"utilization": 53.0, "top_layer": "M7", "keepout": (0.0, 0.0, 50.0, 50.0)},
}

# Edge of every port, first match wins.
SIDES = {
    "bsf_channel": [("lnk_*", "east"), ("*", "west")],
    "bsf_top": [("lnk_*", "east"), ("pos_*", "south"), ("*", "west")],
}

failures = []


def report(name, passed, detail):
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures.append(name)


def load(database, lefs):
    """The block, with the objects that own it, which must outlive it."""
    tech = Tech()
    if database.endswith(".def"):
        for lef in lefs:
            tech.readLef(lef)
    design = Design(tech)
    if database.endswith(".def"):
        design.readDef(database)
    else:
        design.readDb(database)
    return design.getBlock(), (tech, design)


def setting(level, name):
    """A variable of the level's flow configuration or the shared one."""
    for path in (PROJECT / "flow" / level / "config.mk", PROJECT / "flow" / "common.mk"):
        for line in path.read_text().splitlines():
            match = re.match(rf"\s*export\s+{name}\s*:?=\s*(.*)", line)
            if match:
                return match.group(1).strip()
    return None


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def side_of(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pin_box(bterm):
    boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None
    box = odb.Rect(boxes[0].xMin(), boxes[0].yMin(), boxes[0].xMax(), boxes[0].yMax())
    for other in boxes[1:]:
        box.merge(odb.Rect(other.xMin(), other.yMin(), other.xMax(), other.yMax()))
    return box


def is_macro(inst):
    return inst.getMaster().getType() == "BLOCK"


def is_routed(block):
    return any(net.getWire() is not None for net in block.getNets()
               if net.getSigType() not in ("POWER", "GROUND"))


def check_utilization(block, level, target):
    """Routed cells, or before routing the cell area that the outline is sized for, within half a point."""
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    used = 0.0
    macros = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith("FILLER"):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        used += area
        if is_macro(inst):
            macros += area
    utilization = 100.0 * used / core_area
    low, high = target - 0.5, target + 0.5
    if is_routed(block):
        report("utilization", low <= utilization <= high,
               f"{utilization:.2f}% of {core_area:.0f} um2 routed (macros included), window {low} to {high}%")
        return
    # Placement and repair have not yet added the tree, hold buffers and
    # routing repair, so the window is judged at the planned routed cell area.
    planned = float(setting(level, "PLANNED_CELL_AREA"))
    outline = 100.0 * (planned + macros) / core_area
    report("utilization", low <= outline <= high and utilization <= high,
           f"{outline:.2f}% of {core_area:.0f} um2 at the planned {planned} um2 of routed cells "
           f"(macros included), window {low} to {high}%; {utilization:.2f}% as placed")


def check_pins(block, level):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        want = next(side for pattern, side in SIDES[level] if fnmatch.fnmatchcase(name, pattern))
        have = side_of(block, box) if box else "unplaced"
        if have != want:
            wrong.append(f"{name} on {have}, wants {want}")
    report("pin sides", not wrong, "; ".join(wrong[:5]) or "every port on its edge")


def check_layers(block, level, target):
    configured = setting(level, "MAX_ROUTING_LAYER")
    report("routing layer setting", configured == target,
           f"MAX_ROUTING_LAYER is {configured}, target {target}")
    top = block.getTech().findLayer(target).getRoutingLevel()
    high = set()
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > top:
                    high.add(bterm.getName())
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            kind = decoder.next()
            if kind == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high.add(net.getName())
                break
    report("signal layers", not high, f"above {target}: {sorted(high)[:5]}" if high else f"nothing above {target}")


def check_threshold(block):
    cells = [inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().getType() != "BLOCK" and not inst.getMaster().getName().startswith("TAPCELL")]
    share = 100.0 * sum(name.endswith("_SL") for name in cells) / max(len(cells), 1)
    report("SLVT share", share < 35.0, f"{share:.1f}% of {len(cells)} cells, under 35% wanted")


def clock_port(net):
    """The port whose clock reaches a net through clock gates and buffers."""
    while net is not None:
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if master.startswith("ICG"):
            net = inst.findITerm("CLK").getNet()
        elif re.match(r"(BUF|HB|CLKBUF)", master):
            net = inst.findITerm("A").getNet()
        else:
            return None
    return None


def check_chain_plan(block, level, scan):
    """Chains as the flow will stitch them: one clock each, at most 500 flops, every scan port used."""
    plan = (setting(level, "SCAN_CHAINS") or "").split()
    first = int(setting(level, "SCAN_FIRST_PORT") or -1)
    chains = dict(zip(plan[0::2], map(int, plan[1::2])))
    by_clock = {}
    for inst in scan:
        clock = clock_port(inst.findITerm("CLK").getNet())
        by_clock[clock] = by_clock.get(clock, 0) + 1
    ports = len([bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_out[")])
    longest = {clock: -(-count // chains[clock]) for clock, count in by_clock.items() if clock in chains}
    unplanned = sorted(str(clock) for clock in by_clock if clock not in chains)
    report("scan chain plan",
           not unplanned and max(longest.values(), default=501) <= 500 and first + sum(chains.values()) == ports,
           f"flops by clock {by_clock}, longest chain {longest}, chains {first} to {first + sum(chains.values()) - 1} "
           f"of {ports} scan ports, unplanned clocks {unplanned}")


def check_scan(block, level):
    # Synchronizer first stages stay plain flops, out of every chain.
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"DFFH(QN|Q)x\d", inst.getMaster().getName())
             and not fnmatch.fnmatch(inst.getName(), "*_sync.meta_q*")]
    scan = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    report("scan flops", not plain and scan,
           f"{len(scan)} SDFH, {len(plain)} plain flops left {plain[:3]}")
    tied = []
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not (master.startswith("ICG") or master.startswith("SDFH")):
            continue
        net = inst.findITerm("SE").getNet()
        drivers = [] if net is None else [iterm.getInst().getMaster().getName()
                                          for iterm in net.getITerms() if iterm.isOutputSignal()]
        if net is None or any(name.startswith("TIE") for name in drivers):
            tied.append(inst.getName())
    report("scan enables", not tied, f"{len(tied)} test enables tied off {tied[:3]}")
    check_chain_plan(block, level, scan)
    corner = setting(level, "CORNER")
    report("synthesis corner", corner == "WC", f"CORNER is {corner}")
    dont_use = re.search(r"DONT_USE\s*:?=(.*)", (PROJECT / "Makefile").read_text()).group(1)
    report("flop bar", "DFFHQx4" in dont_use, f"DONT_USE_CELLS holds{'' if 'DFFHQx4' in dont_use else ' no'} DFFHQx4")


def check_channel(block):
    core_clk = pin_box(block.findBTerm("core_clk"))
    die = block.getDieArea()
    middle = (core_clk.yMin() + core_clk.yMax()) / 2 - die.yMin()
    offset = abs(middle / die.dy() - 0.5)
    report("clock pin", offset <= 0.05, f"core_clk at {100 * middle / die.dy():.0f}% of the west edge")
    ratio = die.dy() / die.dx()
    report("outline", abs(ratio - 2.0) <= 0.05, f"{microns(block, die.dx()):.2f} x {microns(block, die.dy()):.2f} um")


def pin_facing(inst, prefix=""):
    """The edge of the instance nearest to the centre of its signal pins."""
    xs, ys = [], []
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.getMTerm().getName().startswith(prefix):
            continue
        box = iterm.getBBox()
        xs.append((box.xMin() + box.xMax()) / 2)
        ys.append((box.yMin() + box.yMax()) / 2)
    box = inst.getBBox()
    x, y = sum(xs) / len(xs), sum(ys) / len(ys)
    distances = {"west": x - box.xMin(), "east": box.xMax() - x, "south": y - box.yMin(), "north": box.yMax() - y}
    return min(distances, key=distances.get)


def port_of(iterm, depth=3):
    """The top port that an instance pin reaches through buffers."""
    net = iterm.getNet()
    for _ in range(depth):
        if net is None:
            return None
        for bterm in net.getBTerms():
            return bterm
        nxt = None
        for other in net.getITerms():
            inst = other.getInst()
            if other == iterm or inst.getMaster().getName()[:3] not in ("BUF", "INV"):
                continue
            for pin in inst.getITerms():
                if pin.getSigType() not in ("POWER", "GROUND") and pin != other and pin.getNet() != net:
                    nxt = pin.getNet()
        net = nxt
    return None


def rect(box):
    return odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())


def contains(outer, inner):
    return (outer.xMin() <= inner.xMin() and outer.yMin() <= inner.yMin()
            and inner.xMax() <= outer.xMax() and inner.yMax() <= outer.yMax())


def overlap(a, b):
    """Whether two rectangles share area, not only an edge."""
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


def check_top(block, keepout):
    dbu = block.getDbUnitsPerMicron()
    area = odb.Rect(*[int(round(value * dbu)) for value in keepout])
    covered = any(contains(rect(blockage.getBBox()), area) for blockage in block.getBlockages())
    report("keep-out placement blockage", covered, f"{keepout} um")
    blocked = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
               if contains(rect(obstruction.getBBox()), area)}
    missing = [layer.getName() for layer in block.getTech().getLayers()
               if layer.getType() == "ROUTING" and layer.getName() not in blocked]
    report("keep-out routing blockage", not missing, f"open on {missing}" if missing else "every routing layer")
    cells = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlap(rect(inst.getBBox()), area)]
    wires = {net.getName() for net in block.getNets() for swire in net.getSWires()
             for box in swire.getWires() if overlap(rect(box), area)}
    pins = [bterm.getName() for bterm in block.getBTerms() if pin_box(bterm) and overlap(pin_box(bterm), area)]
    report("keep-out empty", not (cells or wires or pins),
           f"cells {cells[:3]}, supply wires {sorted(wires)[:3]}, pins {pins[:3]}")

    clock = pin_box(block.findBTerm("core_clk"))
    clock_y = (clock.yMin() + clock.yMax()) / 2 / dbu
    report("clock pin", side_of(block, clock) == "west" and keepout[3] <= clock_y <= keepout[3] + 10,
           f"core_clk on the west edge at y = {clock_y:.1f} um")

    srams = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("fakeram")]
    turned = [inst.getName() for inst in srams if pin_facing(inst) != "east"]
    report("SRAM pins face east", bool(srams) and not turned, f"{len(srams)} SRAMs, wrong: {turned[:3]}")

    core = block.getCoreArea()
    problems = []
    bands = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "bsf_channel":
            continue
        box = rect(inst.getBBox())
        strip = round(float(setting("bsf_top", "LINK_STRIP") or 0) * block.getDbUnitsPerMicron())
        if box.xMax() != core.xMax() - strip:
            problems.append(f"{inst.getName()} not {strip / block.getDbUnitsPerMicron()} um from the east edge")
        if pin_facing(inst, "lnk_") != "east":
            problems.append(f"{inst.getName()} link pins not east")
        port = port_of(inst.findITerm("lnk_valid"))
        if port is None:
            problems.append(f"{inst.getName()} reaches no lnk_valid port")
            continue
        channel = int(re.search(r"(\d+)$", port.getName()).group(1))
        bands[channel] = box
        for bterm in block.getBTerms():
            if re.fullmatch(rf"lnk_[a-z_]+{channel}(\[\d+\])?", bterm.getName()):
                pin = pin_box(bterm)
                if not (box.yMin() <= pin.yMin() and pin.yMax() <= box.yMax()):
                    problems.append(f"{bterm.getName()} not beside its partition")
    order = sorted(bands, key=lambda channel: bands[channel].yMin())
    if order != sorted(bands):
        problems.append(f"channels stacked {order} from the south")
    report("partitions", len(bands) == 4 and not problems,
           f"{len(bands)} partitions; " + ("; ".join(problems[:4]) or "on the east edge, channel 0 south, links beside"))


def main():
    level, database, *lefs = sys.argv[1:]
    block, owners = load(database, lefs)
    targets = TARGETS[level]
    print(f"{level}: {database}")
    check_utilization(block, level, targets["utilization"])
    check_pins(block, level)
    check_layers(block, level, targets["top_layer"])
    check_threshold(block)
    check_scan(block, level)
    if level == "bsf_channel":
        check_channel(block)
    else:
        check_top(block, targets["keepout"])
    print(f"CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
