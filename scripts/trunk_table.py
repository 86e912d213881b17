"""Stage table of the top's core_clk trunk from a routed, extracted build.

Joins the routed length of each trunk net by layer (scripts/clock_wires.py
with --loads and the pattern '^(core_clk|clock_trunk_.*)$') with the clock
arrivals of the designed tree cells at SS and FF (make clock-study on the
same database with its SPEF). A stage is a trunk net and the buffer it
drives: the arrival at that buffer's output less the arrival at the
driver's output (from the core_clk port for the first net); a net into a
partition pin is wire alone. A module gate on a trunk net has no arrival
in the study and is listed without a stage. The delay per 100 um counts
the stages from a buffer whose net has a single buffer load, so that a
fork's second branch does not count its length twice and the root
buffer's own delay from the port does not count as wire.

usage: python3 scripts/trunk_table.py WIRES STUDY_SS STUDY_FF

Fails (exit 1) on a missing file, an unparsed WIRE, LOADS, CELL or BLOCK
line, a trunk net without its loads, or a load with no arrival.
"""
import re
import sys

TRUNK = re.compile(r"^(core_clk|clock_trunk_.*)$")
WIRE = re.compile(r"^WIRE (\S+) driver (\S+)(?: (\S+))? loads (\d+) rule (yes|no) total ([0-9.]+) um: (.*)$")
CELL = re.compile(r"^CELL +(-?[0-9.]+) +(\S+) +(\S+) +(-?[0-9.]+) +(-?[0-9.]+) +(\d+)$")
BLOCK = re.compile(r"^BLOCK (\S+) (\S+) (-?[0-9.]+)$")


def fail(message):
    print(f"TRUNK ERROR {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_wires(path):
    wires, loads = {}, {}
    for line in read(path):
        if line.startswith("WIRE "):
            match = WIRE.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            name, driver, master, count, rule, total, layers = match.groups()
            wires[name] = dict(driver=driver, master=master or "port", count=int(count), rule=rule,
                               total=float(total), layers=layers)
        elif line.startswith("LOADS "):
            fields = line.split()
            if len(fields) < 2:
                fail(f"unparsed line in {path}: {line}")
            loads[fields[1]] = fields[2:]
    if not wires:
        fail(f"no WIRE line in {path}")
    return wires, loads


def read_study(path):
    cells, pins = {}, {}
    for line in read(path):
        if line.startswith("CELL"):
            match = CELL.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            cells[match.group(2)] = float(match.group(1))
        elif line.startswith("BLOCK"):
            match = BLOCK.match(line)
            if not match:
                fail(f"unparsed line in {path}: {line}")
            pins[match.group(2)] = float(match.group(3))
    if not cells:
        fail(f"no CELL line in {path}")
    return cells, pins


def arrival(study, pin, path):
    cells, pins = study
    if pin in pins:
        return pins[pin], "pin"
    inst = pin.rsplit("/", 1)[0]
    if inst in cells:
        return cells[inst], "cell"
    if not inst.startswith("clock_"):
        # A module gate on a trunk net: the study lists designed tree cells only.
        return None, "other"
    fail(f"no arrival for {pin} in {path}")


def main():
    if len(sys.argv) != 4:
        fail("usage: trunk_table.py WIRES STUDY_SS STUDY_FF")
    wires, loads = read_wires(sys.argv[1])
    corners = [("SS", read_study(sys.argv[2]), sys.argv[2]), ("FF", read_study(sys.argv[3]), sys.argv[3])]
    trunk = sorted(name for name in wires if TRUNK.match(name))
    if not trunk:
        fail("no trunk net")
    print("| net | driver | load | rule | length by layer (um) | total (um) | stage SS (ps) | stage FF (ps) |")
    print("|---|---|---|---|---|---|---|---|")
    chain = {"SS": [0.0, 0.0], "FF": [0.0, 0.0]}
    for name in trunk:
        wire = wires[name]
        if name not in loads or len(loads[name]) != wire["count"]:
            fail(f"loads of {name} not listed")
        for load in loads[name]:
            stages = []
            kinds = set()
            for corner, study, path in corners:
                end, kind = arrival(study, load, path)
                start = 0.0 if wire["driver"] == "-" else study[0].get(wire["driver"])
                if start is None:
                    fail(f"no arrival for driver {wire['driver']} in {path}")
                if end is None:
                    stages.append(None)
                    continue
                stages.append(end - start)
                kinds.add(kind)
                if kind == "cell" and wire["count"] == 1 and wire["driver"] != "-":
                    chain[corner][0] += end - start
                    chain[corner][1] += wire["total"]
            text = ["not a tree cell" if stage is None else f"{stage:.1f}" for stage in stages]
            print(f"| {name} | {wire['driver']} {wire['master']} | {load} | {wire['rule']} | {wire['layers']} "
                  f"| {wire['total']:.1f} | {text[0]} | {text[1]} |")
    for corner in ("SS", "FF"):
        delay, length = chain[corner]
        if length <= 0:
            fail("no buffered trunk stage")
        print(f"TRUNK {corner} single-load buffered stages {delay:.1f} ps over {length:.1f} um: "
              f"{100.0 * delay / length:.1f} ps per 100 um")


if __name__ == "__main__":
    main()
