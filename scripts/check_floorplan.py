import fnmatch
import os
import re
import sys
from collections import Counter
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

# Widest plain channel (specification, Floorplan, Outlines)
CHANNEL_LIMIT = 12.0

# SPARE CELLS
# The mix of one cluster, as flow/scripts/spares.tcl makes it: tag, cell and number.
SPARE_MIX = {
    "sdfh": ("SDFHx1", 2), "dffasr": ("DFFASRHQNx1", 1), "nand2": ("NAND2x1", 2), "nor2": ("NOR2x1", 2),
    "and2": ("AND2x2", 1), "or2": ("OR2x2", 1), "inv": ("INVx2", 2), "invx4": ("INVx4", 1),
    "buf": ("BUFx4f", 1), "ao22": ("AO22x1", 1), "aoi22": ("AOI22x1", 1), "xnor2": ("XNOR2x2", 1),
}
SPARE_TIES = {"lo_0": "TIELOx1", "lo_1": "TIELOx1", "hi": "TIEHIx1"}
SPARE_SHARE = 1.0
SPARE_REACH = 35.0
SPARE_SPREAD = 10.0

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


def is_standard_cell(inst):
    """Not a macro, fill, decap or tap cell."""
    master = inst.getMaster()
    name = master.getName()
    if master.getType() in ("BLOCK", "CORE_SPACER", "CORE_WELLTAP"):
        return False
    return not name.startswith(("FILLER", "DECAP", "TAPCELL"))


def check_threshold(block):
    # SLVT standard cells over all standard cells, by count, without fill, decap and tap cells
    cells = [inst.getMaster().getName() for inst in block.getInsts() if is_standard_cell(inst)]
    if not cells:
        report("SLVT share", False, "no standard cells")
        return
    share = 100.0 * sum(name.endswith("_SL") for name in cells) / len(cells)
    report("SLVT share", share < 35.0, f"{share:.1f}% of {len(cells)} standard cells "
           "(without fill, decap and taps), under 35% wanted")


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


def short_name(inst):
    return inst.getName().replace("\\", "").removesuffix(".u_ram")


def blockers(block, keepout):
    """Macros, the keep-out and the core's edges: (name, kind, box, pin edge)."""
    core = block.getCoreArea()
    found = []
    for inst in block.getInsts():
        if not is_macro(inst):
            continue
        sram = inst.getMaster().getName().startswith("fakeram")
        found.append((short_name(inst), "SRAM" if sram else "partition", rect(inst.getBBox()),
                      pin_facing(inst) if sram else None))
    if keepout:
        dbu = block.getDbUnitsPerMicron()
        box = odb.Rect(*[int(round(value * dbu)) for value in keepout])
        box = odb.Rect(max(box.xMin(), core.xMin()), max(box.yMin(), core.yMin()),
                       min(box.xMax(), core.xMax()), min(box.yMax(), core.yMax()))
        found.append(("keep-out", "keep-out", box, None))
    found += [
        ("core west edge", "edge", odb.Rect(core.xMin(), core.yMin(), core.xMin(), core.yMax()), None),
        ("core east edge", "edge", odb.Rect(core.xMax(), core.yMin(), core.xMax(), core.yMax()), None),
        ("core south edge", "edge", odb.Rect(core.xMin(), core.yMin(), core.xMax(), core.yMin()), None),
        ("core north edge", "edge", odb.Rect(core.xMin(), core.yMax(), core.xMax(), core.yMax()), None),
    ]
    return found


def gaps(found):
    """Every stretch of a blocker's east and north face with the blocker that it faces there.

    Each face is split where nearer blockers hide part of it, so a gap is
    the strip between two faces with nothing in it.
    """
    result = []
    for direction in ("east", "north"):
        if direction == "east":
            near, far, low, high = (lambda b: b.xMax()), (lambda b: b.xMin()), (lambda b: b.yMin()), (lambda b: b.yMax())
        else:
            near, far, low, high = (lambda b: b.yMax()), (lambda b: b.yMin()), (lambda b: b.xMin()), (lambda b: b.xMax())
        for a in found:
            if a[0] in ("core east edge", "core north edge"):
                continue
            face = near(a[2])
            ahead = sorted((b for b in found if b is not a and far(b[2]) >= face
                            and low(b[2]) < high(a[2]) and low(a[2]) < high(b[2])), key=lambda b: far(b[2]))
            open_spans = [(low(a[2]), high(a[2]))]
            for b in ahead:
                kept = []
                for start, end in open_spans:
                    seen_start, seen_end = max(start, low(b[2])), min(end, high(b[2]))
                    if seen_start >= seen_end:
                        kept.append((start, end))
                        continue
                    if far(b[2]) > face:
                        result.append((a, b, direction, face, far(b[2]), seen_start, seen_end))
                    if start < seen_start:
                        kept.append((start, seen_start))
                    if seen_end < end:
                        kept.append((seen_end, end))
                open_spans = kept
                if not open_spans:
                    break
    return result


def pin_side(gap):
    a, b, direction = gap[:3]
    return a[3] == direction or b[3] == ("west" if direction == "east" else "south")


def kind_of(gap):
    """Plain, or why not: pin side, west strip, open area."""
    a, b, direction, near, far, start, end = gap
    if far - near > end - start:
        return "open area"
    if pin_side(gap):
        return "pin side"
    if a[0] == "core west edge":
        return "west strip"
    return "plain"


def check_channels(block, level, keepout):
    """Plain channels at most 12 um wide (specification, Floorplan, Outlines).

    A channel is the strip of rows between two facing blockers (SRAM,
    partition, keep-out, core edge), narrower than it is long. It is not
    plain on an SRAM's pin side, which holds the SRAM pins and the window
    registers (14 um), nor between the core's west edge and the first SRAM
    column, which is the west strip. Wider than long, it is an open area
    such as those between the bands.
    """
    found = blockers(block, keepout)
    macros = [item for item in found if item[1] in ("SRAM", "partition")]
    if not macros:
        report("plain channels", level == "bsf_channel",
               f"no macros in {level}, no channel to measure")
        return
    dbu = block.getDbUnitsPerMicron()
    rows = []
    for gap in gaps(found):
        a, b, direction, near, far, start, end = gap
        kind = kind_of(gap)
        width = (far - near) / dbu
        if direction == "east":
            where = f"x {near / dbu:.2f} to {far / dbu:.2f}, y {start / dbu:.2f} to {end / dbu:.2f} um"
        else:
            where = f"x {start / dbu:.2f} to {end / dbu:.2f}, y {near / dbu:.2f} to {far / dbu:.2f} um"
        if kind == "open area" and pin_side(gap):
            kind = "open area on a pin side"
        rows.append((kind, width, f"{a[0]} to {b[0]} ({direction})", where, (direction, near, start)))
    order = {"plain": 0, "pin side": 1, "west strip": 2}
    for kind, width, between, where, _ in sorted(rows, key=lambda row: (order.get(row[0], 3), row[4])):
        if kind in order:
            print(f"CHANNEL {kind} {width:.2f} um: {between}, {where}")
    open_areas = [row for row in rows if row[0].startswith("open area")]
    beside = [row for row in open_areas if row[0] == "open area"]
    if beside:
        narrowest = min(beside, key=lambda row: row[1])
        print(f"OPEN AREAS {len(open_areas)} wider than long, not channels; narrowest off the pin sides "
              f"{narrowest[1]:.2f} um: {narrowest[2]}, {narrowest[3]}")
    plain = [row for row in rows if row[0] == "plain"]
    wide = [row for row in plain if row[1] > CHANNEL_LIMIT + 1e-6]
    widest = max(plain, key=lambda row: row[1], default=None)
    if wide:
        detail = f"{len(wide)} of {len(plain)} over {CHANNEL_LIMIT:g} um: " + "; ".join(
            f"{row[1]:.2f} um {row[2]}" for row in sorted(wide, key=lambda row: -row[1])[:3])
    elif widest:
        detail = f"{len(plain)} channels, widest {widest[1]:.2f} um {widest[2]}, at most {CHANNEL_LIMIT:g} um"
    else:
        detail = "no plain channel found among the macros"
    report("plain channels", bool(plain) and not wide, detail)


def source(net, through):
    """The port name or the cell pin that drives a net through cells whose masters start with through."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster().getName()
        if not master.startswith(through):
            return drivers[0]
        net = inst.findITerm("CLK" if master.startswith("ICG") else "A").getNet()
    return None


def driving_port(net, through):
    found = source(net, through)
    return found if isinstance(found, str) else None


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def stage_of(database):
    """The flow stage that names a database (3 for 3_3_place_gp.odb), else None."""
    match = re.match(r"(\d+)_", Path(database).name)
    return int(match.group(1)) if match else None


def spare_inputs(inst, cluster, tag, ties):
    """What is wrong with one spare's pins."""
    wrong = []
    flop = tag in ("sdfh", "dffasr")
    qn = inst.findITerm("QN")
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        where = f"{inst.getName()}/{pin}"
        if iterm.isOutputSignal():
            if net is not None and not (tag == "sdfh" and pin == "QN"):
                wrong.append(f"{where} drives {net.getName()}")
            continue
        if not iterm.isInputSignal():
            continue
        if net is None:
            wrong.append(f"{where} open")
        elif flop and pin == "CLK":
            port = driving_port(net, ("BUF", "HB", "CLKBUF", "ICG"))
            if port != "core_clk":
                wrong.append(f"{where} clocked from {port}, not core_clk")
        elif tag == "sdfh" and pin == "SE":
            if driving_port(net, ("BUF", "HB")) != "scan_en":
                wrong.append(f"{where} on {net.getName()}, not the scan enable")
        elif tag == "sdfh" and pin == "SI":
            own = qn is not None and qn.getNet() is not None and qn.getNet().getName() == net.getName()
            # Hold buffers may stand on the shift path after the tree.
            found = source(net, ("BUF", "HB"))
            chained = found.startswith("scan_in") if isinstance(found, str) else (
                found is not None and found.getInst().getMaster().getName().startswith("SDFH"))
            if not (own or chained):
                wrong.append(f"{where} on {net.getName()}, neither a chain nor its own QN")
        elif net.getName() not in ties:
            wrong.append(f"{where} on {net.getName()}, not a tie net of cluster {cluster}")
        elif (pin == "SETN") != net.getName().endswith("_tie_hi_net"):
            wrong.append(f"{where} on {net.getName()}, tied the wrong way")
        elif not ties[net.getName()]:
            wrong.append(f"{where} on {net.getName()}, which its tie does not drive")
    return wrong


def used_spares():
    """Spares that a metal-only change has wired, from the file that SPARES_USED names."""
    path = os.environ.get("SPARES_USED")
    if not path:
        return set()
    with open(path) as stream:
        return {line.strip() for line in stream if line.strip() and not line.startswith("#")}


def used_inputs(inst, ties):
    """What is wrong with a spare that a change has wired: a pin still on a tie, or none wired."""
    wrong, wired = [], 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or not iterm.isInputSignal():
            continue
        pin = iterm.getMTerm().getName()
        net = iterm.getNet()
        if net is None:
            wrong.append(f"{inst.getName()}/{pin} open")
        elif net.getName() in ties:
            wrong.append(f"{inst.getName()}/{pin} still on {net.getName()}, though named as used")
        elif pin not in ("CLK", "SE", "SI"):
            wired += 1
    if not wired:
        wrong.append(f"{inst.getName()} named as used but no data input is wired")
    return wrong


def check_spares(block, level, database):
    """Spare clusters (specification, Implementation, Spare cells), on a placed or later database."""
    spares, ties, unknown = {}, {}, []
    used = used_spares()
    for inst in block.getInsts():
        name = inst.getName()
        if not name.startswith("spare_"):
            continue
        tie = re.fullmatch(r"spare_(\d\d)_tie_(lo_0|lo_1|hi)", name)
        gate = re.fullmatch(r"spare_(\d\d)_([a-z0-9]+)_(\d+)", name)
        if tie:
            ties.setdefault(tie.group(1), {})[tie.group(2)] = inst
        elif gate and gate.group(2) in SPARE_MIX:
            spares.setdefault(gate.group(1), []).append((gate.group(2), inst))
        else:
            unknown.append(name)
    count = sum(len(members) for members in spares.values())
    if not count:
        report("spare cells", False, f"no spare cells in {level}")
        return

    # COUNTS
    by_type = Counter(inst.getMaster().getName() for members in spares.values() for _, inst in members)
    tie_types = Counter(inst.getMaster().getName() for kinds in ties.values() for inst in kinds.values())
    print(f"SPARES {level}: " + ", ".join(f"{name} {number}" for name, number in sorted(by_type.items()))
          + "; ties " + ", ".join(f"{name} {number}" for name, number in sorted(tie_types.items())))
    others = sum(1 for inst in block.getInsts()
                 if is_standard_cell(inst) and not inst.getName().startswith("spare_"))
    share = 100.0 * count / max(others, 1)
    report("spare cells", others > 0 and share >= SPARE_SHARE,
           f"{count} spare cells, {share:.2f}% of {others} other standard cells, at least {SPARE_SHARE:g}% wanted")

    # CLUSTERS AND MIX
    planned = setting(level, "SPARE_CLUSTERS")
    wanted = int(planned) if planned and planned.isdigit() else None
    problems = [f"SPARE_CLUSTERS is {planned}"] if wanted is None else []
    names = sorted(set(spares) | set(ties))
    if wanted is not None and names != [f"{index:02d}" for index in range(wanted)]:
        problems.append(f"{len(names)} clusters, {wanted} planned")
    for cluster in names:
        have = Counter(tag for tag, _ in spares.get(cluster, []))
        short = [f"{tag} {have[tag]} of {number}" for tag, (_, number) in SPARE_MIX.items() if have[tag] != number]
        cells = [inst.getName() for tag, inst in spares.get(cluster, [])
                 if not inst.getMaster().getName().startswith(SPARE_MIX[tag][0] + "_")]
        missing = [kind for kind, cell in SPARE_TIES.items()
                   if kind not in ties.get(cluster, {})
                   or not ties[cluster][kind].getMaster().getName().startswith(cell + "_")]
        if short or cells or missing:
            problems.append(f"cluster {cluster}: " + ", ".join(short + [f"{name} of another cell" for name in cells]
                                                                + [f"tie {kind} missing" for kind in missing]))
    problems += [f"{name} in no cluster" for name in unknown[:3]]
    report("spare mix", not problems, "; ".join(problems[:4]) or
           f"{len(names)} clusters, each {sum(number for _, number in SPARE_MIX.values())} spare cells and 3 ties")

    # CONNECTIONS
    every_spare = {inst.getName() for members in spares.values() for _, inst in members}
    wrong = [f"{name} named as used but not a spare" for name in sorted(used - every_spare)]
    for cluster in names:
        driven = {}
        for kind, tie in ties.get(cluster, {}).items():
            net_name = f"spare_{cluster}_tie_{kind}_net"
            outputs = [iterm for iterm in tie.getITerms() if iterm.isOutputSignal()]
            net = block.findNet(net_name)
            drivers = [] if net is None else [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
            driven[net_name] = (len(drivers) == 1 and drivers[0].getInst().getName() == tie.getName()
                                and bool(outputs) and outputs[0].getNet() is not None)
        for tag, inst in spares.get(cluster, []):
            if inst.getName() in used:
                wrong += used_inputs(inst, driven)
            else:
                wrong += spare_inputs(inst, cluster, tag, driven)
    report("spare pins", not wrong, f"{len(wrong)} wrong: " + "; ".join(wrong[:4]) if wrong else
           "inputs on their own cluster's ties but clock, scan enable and scan in; outputs open but scan QN"
           + (f"; {len(used)} named as used are wired and off their ties" if used else ""))

    # DISTANCES
    dbu = block.getDbUnitsPerMicron()
    centroids = {}
    spread, spread_name = 0.0, None
    for cluster in names:
        members = [inst for _, inst in spares.get(cluster, [])] + list(ties.get(cluster, {}).values())
        points = [centre(inst) for _, inst in spares.get(cluster, [])] or [centre(inst) for inst in members]
        cx, cy = sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)
        centroids[cluster] = (cx, cy)
        for inst in members:
            x, y = centre(inst)
            distance = (abs(x - cx) + abs(y - cy)) / dbu
            if distance > spread:
                spread, spread_name = distance, inst.getName()
    report("spare spread", spread <= SPARE_SPREAD,
           f"farthest {spread:.1f} um from its cluster's centroid ({spread_name or 'every cell on it'}), "
           f"at most {SPARE_SPREAD:g} um")
    worst, worst_name, worst_cluster = -1.0, None, None
    for inst in block.getInsts():
        if inst.getName().startswith("spare_") or not re.match(r"(DFF|SDF|DHL|DLL)", inst.getMaster().getName()):
            continue
        x, y = centre(inst)
        cluster, (cx, cy) = min(centroids.items(), key=lambda item: abs(x - item[1][0]) + abs(y - item[1][1]))
        distance = (abs(x - cx) + abs(y - cy)) / dbu
        if distance > worst:
            worst, worst_name, worst_cluster = distance, inst.getName(), cluster
    report("spare reach", worst_name is not None and worst <= SPARE_REACH,
           f"worst register {worst_name} {worst:.1f} um from cluster {worst_cluster}, at most {SPARE_REACH:g} um"
           if worst_name else "no register")

    # DON'T-TOUCH AND FIRM
    # The spare flops stay free of don't-touch, since the tree builder refuses a don't-touch sink.
    held = [inst for tag, inst in (item for members in spares.values() for item in members)
            if tag not in ("sdfh", "dffasr") and inst.getName() not in used] + \
        [inst for kinds in ties.values() for inst in kinds.values()]
    nets = [block.findNet(f"spare_{cluster}_tie_{kind}_net") for cluster in ties for kind in ties[cluster]]
    loose = [inst.getName() for inst in held if not inst.isDoNotTouch()] + \
            [net.getName() for net in nets if net is not None and not net.isDoNotTouch()]
    report("spare don't-touch", not loose, f"{len(held) + len(nets) - len(loose)} of {len(held) + len(nets)} "
           "spare gates, ties and tie nets" + (f", not: {loose[:3]}" if loose else ""))
    every = [inst for members in spares.values() for _, inst in members] + \
            [inst for kinds in ties.values() for inst in kinds.values()]
    firm = [inst for inst in every if inst.getPlacementStatus() == "FIRM"]
    stage = stage_of(database)
    if stage is None:
        report("spare placement", False, f"no stage in the name {Path(database).name}, FIRM not judged")
    elif stage >= 4:
        loose = [inst.getName() for inst in every if inst.getPlacementStatus() != "FIRM"]
        report("spare placement", not loose, f"{len(firm)} of {len(every)} spares and ties FIRM"
               + (f", not: {loose[:3]}" if loose else ""))
    else:
        report("spare placement", True, f"{len(firm)} of {len(every)} spares and ties FIRM, "
               f"judged from the tree on (stage {stage})")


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
    check_channels(block, level, targets.get("keepout"))
    check_spares(block, level, database)
    print(f"CHECK {'FAIL' if failures else 'PASS'}: {len(failures)} failed")
    sys.exit(1 if failures else 0)


main()
