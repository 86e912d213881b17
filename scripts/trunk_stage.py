import argparse
import bisect
import csv
import gzip
import math
import os
import re
import sys
from pathlib import Path

CORNERS = ("SS", "FF")
EDGES = ("rise", "fall")
THRESHOLDS = {"SLVT": "SL", "LVT": "L", "RVT": "R"}
DEFAULT_LAYERS = "M7x2,M6x2,M5"
DEFAULT_CELLS = "BUFx24_ASAP7_75t_SL,BUFx16f_ASAP7_75t_SL,BUFx12f_ASAP7_75t_SL,BUFx24_ASAP7_75t_L"
SPACINGS = range(50, 301, 25)
PLAN_LAYER = "M7x2"
PLAN_SLEW_LIMIT = 60.0
ROUTED_LAYER = "M5"
ROUTED_SPACING = 106.0
ROUTED_MEASURED = 38.0
START_SLEW = 20.0
NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"


class Unreadable(Exception):
    pass


# LIBERTY
def block(text, opening, start=0):
    match = re.compile(opening).search(text, start)
    if not match:
        return None, None
    depth = 1
    for position in range(match.end(), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[match.end():position], position + 1
    raise Unreadable(f"unbalanced braces after '{match.group(0)}'")


def numbers(text, where):
    try:
        return [float(field) for field in text.split(",")]
    except ValueError:
        raise Unreadable(f"{where}: cannot parse numbers in \"{text.strip()}\"")


def read_table(timing, kind, where):
    body, _ = block(timing, rf"\b{kind}\s*\([^)]*\)\s*\{{")
    if body is None:
        raise Unreadable(f"{where}: no {kind} table")
    table = {}
    for axis in ("index_1", "index_2"):
        match = re.search(rf"\b{axis}\s*\(\s*\"([^\"]*)\"\s*\)\s*;", body)
        if not match:
            raise Unreadable(f"{where}: {kind} has no inline {axis}")
        table[axis] = numbers(match.group(1), f"{where} {kind} {axis}")
        if len(table[axis]) < 2 or table[axis] != sorted(table[axis]):
            raise Unreadable(f"{where}: {kind} {axis} is not an ascending list of two or more")
    match = re.search(r"\bvalues\s*\((.*?)\)\s*;", body, re.S)
    if not match:
        raise Unreadable(f"{where}: {kind} has no values")
    rows = [numbers(row, f"{where} {kind} values") for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    if len(rows) != len(table["index_1"]) or any(len(row) != len(table["index_2"]) for row in rows):
        raise Unreadable(f"{where}: {kind} values are not {len(table['index_1'])} x {len(table['index_2'])}")
    table["values"] = rows
    return table


def read_library(path):
    with gzip.open(path, "rt") as handle:
        text = handle.read()
    # comments and line continuations
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\\\s*\n", " ", text)

    # units and slew thresholds
    expected = {
        "time_unit": "1ps",
        "capacitive_load_unit": "1,ff",
        "slew_derate_from_library": "1",
        "slew_lower_threshold_pct_rise": "10",
        "slew_lower_threshold_pct_fall": "10",
        "slew_upper_threshold_pct_rise": "90",
        "slew_upper_threshold_pct_fall": "90",
    }
    for attribute, value in expected.items():
        match = re.search(rf"\b{attribute}\s*(?::\s*\"?([^\";]+)\"?|\(([^)]*)\))\s*;", text)
        found = re.sub(r"\s", "", match.group(1) or match.group(2)).lower() if match else None
        numeric = value.isdigit() and found is not None and re.fullmatch(NUMBER, found) is not None and float(found) == float(value)
        if found != value and not numeric:
            raise Unreadable(f"{path}: {attribute} is {found}, this script expects {value}")
    return text


def read_cell(library, path, name):
    where = f"{path.name} {name}"
    cell, _ = block(library, rf"\bcell\s*\(\s*\"?{re.escape(name)}\"?\s*\)\s*\{{")
    if cell is None:
        raise Unreadable(f"{where}: cell not in library")
    pin_a, _ = block(cell, r"\bpin\s*\(\s*\"?A\"?\s*\)\s*\{")
    pin_y, _ = block(cell, r"\bpin\s*\(\s*\"?Y\"?\s*\)\s*\{")
    if pin_a is None or pin_y is None:
        raise Unreadable(f"{where}: pin A or Y missing")
    match = re.search(r"(?:^|[;{\s])capacitance\s*:\s*([^;]+);", pin_a)
    if not match:
        raise Unreadable(f"{where}: pin A has no capacitance")
    try:
        data = {"pin": float(match.group(1))}
    except ValueError:
        raise Unreadable(f"{where}: cannot parse pin A capacitance '{match.group(1).strip()}'")
    position = 0
    while True:
        timing, position = block(pin_y, r"\btiming\s*\(\s*\)\s*\{", position)
        if timing is None:
            raise Unreadable(f"{where}: no timing arc A -> Y")
        if re.search(r"\brelated_pin\s*:\s*\"?A\"?\s*;", timing):
            break
    for kind in ("cell_rise", "cell_fall", "rise_transition", "fall_transition"):
        data[kind] = read_table(timing, kind, where)
    return data


# STAGE MODEL
def segment(axis, x):
    i = min(max(bisect.bisect_right(axis, x) - 1, 0), len(axis) - 2)
    return i, (x - axis[i]) / (axis[i + 1] - axis[i]), x < axis[0] or x > axis[-1]


def lookup(table, slew, load):
    i, u, slew_outside = segment(table["index_1"], slew)
    j, v, load_outside = segment(table["index_2"], load)
    rows = table["values"]
    low = rows[i][j] + (rows[i][j + 1] - rows[i][j]) * v
    high = rows[i + 1][j] + (rows[i + 1][j + 1] - rows[i + 1][j]) * v
    return low + (high - low) * u, slew_outside, load_outside


def stage(cell, resistance_per_um, capacitance_per_um, spacing):
    resistance = resistance_per_um * spacing
    capacitance = capacitance_per_um * spacing
    load = capacitance + cell["pin"]
    # Elmore to 50 % on the distributed wire; its 10-90 % ramp adds to the cell's in quadrature.
    wire = 0.38 * resistance * capacitance + 0.69 * resistance * cell["pin"]
    wire_slew = 2.2 * (0.5 * resistance * capacitance + resistance * cell["pin"])
    result = {"wire": wire, "delay": 0.0, "slew": 0.0, "outside": set()}
    # Rise and fall chains are iterated apart since the buffer is positive unate; the worse of each figure is kept.
    for edge in EDGES:
        slew = START_SLEW
        for _ in range(200):
            delay, slew_outside, load_outside = lookup(cell[f"cell_{edge}"], slew, load)
            transition, transition_slew_outside, transition_load_outside = lookup(cell[f"{edge}_transition"], slew, load)
            far_slew = math.hypot(transition, wire_slew)
            if abs(far_slew - slew) < 1e-4:
                break
            slew = far_slew
        else:
            raise Unreadable(f"stage slew does not settle at {spacing} um")
        result["delay"] = max(result["delay"], delay + wire)
        result["slew"] = max(result["slew"], far_slew)
        if slew_outside or transition_slew_outside:
            result["outside"].add("slew")
        if load_outside or transition_load_outside:
            result["outside"].add("load")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layers", default=DEFAULT_LAYERS)
    parser.add_argument("--cells", default=DEFAULT_CELLS)
    parser.add_argument("--csv", type=Path)
    parser.add_argument("--flow-home", type=Path, default=Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")))
    arguments = parser.parse_args()
    platform = arguments.flow_home / "platforms" / "asap7"

    # LAYER RC
    setrc = platform / "setRC.tcl"
    if not setrc.exists():
        raise Unreadable(f"{setrc} not found")
    layer_rc = {}
    for number, line in enumerate(setrc.read_text().splitlines(), 1):
        if not line.strip().startswith("set_layer_rc"):
            continue
        if re.match(rf"\s*set_layer_rc\s+-via\s+\S+\s+-resistance\s+{NUMBER}\s*$", line):
            continue
        match = re.match(rf"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+({NUMBER})\s+-capacitance\s+({NUMBER})\s*$", line)
        if not match:
            raise Unreadable(f"{setrc}:{number}: cannot parse '{line.strip()}'")
        layer_rc[match.group(1)] = (float(match.group(2)), float(match.group(3)))

    layers = {}
    for name in arguments.layers.split(","):
        match = re.fullmatch(r"(M\d+)(?:x(\d+))?", name.strip())
        if not match:
            raise Unreadable(f"layer '{name}' is not M<n> or M<n>x<width multiple>")
        if match.group(1) not in layer_rc:
            raise Unreadable(f"layer {match.group(1)} has no set_layer_rc line in {setrc}")
        width = int(match.group(2) or 1)
        if width < 1:
            raise Unreadable(f"layer '{name}': width multiple must be 1 or more")
        resistance, capacitance = layer_rc[match.group(1)]
        layers[name.strip()] = (resistance / width, capacitance, width)

    # LIBERTY CELLS
    libraries = {}
    cells = {}
    for name in arguments.cells.split(","):
        name = name.strip()
        threshold = next((vt for vt, suffix in THRESHOLDS.items() if name.endswith(f"_75t_{suffix}")), None)
        if threshold is None:
            raise Unreadable(f"cell '{name}' does not end in _75t_SL, _75t_L or _75t_R")
        for corner in CORNERS:
            if (threshold, corner) not in libraries:
                pattern = f"asap7sc7p5t_INVBUF_{threshold}_{corner}_nldm_*.lib.gz"
                found = sorted((platform / "lib" / "NLDM").glob(pattern))
                if len(found) != 1:
                    raise Unreadable(f"{len(found)} files match {platform / 'lib' / 'NLDM' / pattern}, need one")
                libraries[(threshold, corner)] = (found[0], read_library(found[0]))
            path, library = libraries[(threshold, corner)]
            cells[(name, corner)] = read_cell(library, path, name)
    names = list(dict.fromkeys(name.strip() for name in arguments.cells.split(",")))

    # SWEEP
    rows = []
    for layer, (resistance, capacitance, width) in layers.items():
        for name in names:
            for spacing in SPACINGS:
                row = {"layer": layer, "cell": name, "spacing_um": spacing}
                outside = []
                for corner in CORNERS:
                    result = stage(cells[(name, corner)], resistance, capacitance, spacing)
                    row["wire_ps"] = result["wire"]
                    row[f"{corner}_stage_ps"] = result["delay"]
                    row[f"{corner}_per_100um_ps"] = result["delay"] * 100.0 / spacing
                    row[f"{corner}_slew_ps"] = result["slew"]
                    outside += [f"{corner} {axis}" for axis in sorted(result["outside"])]
                row["extrapolated"] = " ".join(outside)
                rows.append(row)

    # HEADER
    print("Clock trunk repeater stages: buffer driving a wire of one spacing into the next buffer's pin A")
    for (threshold, corner), (path, _) in sorted(libraries.items()):
        print(f"  Liberty {threshold} {corner}: {path}")
    print(f"  Layer RC: {setrc} (one set for all corners; vias and pin access left out)")
    for layer, (resistance, capacitance, width) in layers.items():
        note = f"  {width}x width: resistance / {width}, capacitance kept at the default-width value" if width > 1 else ""
        print(f"    {layer:6} {resistance:.6f} kohm/um  {capacitance:.6f} fF/um{note}")
    for name in names:
        print(f"  {name}: pin A {cells[(name, 'SS')]['pin']:.3f} fF at SS, {cells[(name, 'FF')]['pin']:.3f} fF at FF")
    print("  Wire delay 0.38 Rw Cw + 0.69 Rw Cpin; far-end slew sqrt(cell_transition^2 + (2.2 (0.5 Rw Cw + Rw Cpin))^2)")
    print("  Cell delay and transition looked up at (input slew, Cw + Cpin) as a lumped load, so long wires read pessimistic")
    print("  Input slew iterated to steady state; delay and slew are each the worse of the rise and fall chains")
    print("  Bilinear lookup; 'extrapolated' names the corner and axis that fell outside a table (linear extrapolation)")
    print()

    # TABLE
    heading = (f"{'layer':6} {'cell':22} {'spacing':>7} {'wire':>6} {'SS stage':>8} {'SS/100um':>8} {'SS slew':>7}"
               f" {'FF stage':>8} {'FF/100um':>8} {'FF slew':>7}  extrapolated")
    units = f"{'':6} {'':22} {'um':>7} {'ps':>6} {'ps':>8} {'ps':>8} {'ps':>7} {'ps':>8} {'ps':>8} {'ps':>7}"
    print(heading)
    print(units)
    previous = None
    for row in rows:
        if previous and (row["layer"], row["cell"]) != previous:
            print()
        previous = (row["layer"], row["cell"])
        print(f"{row['layer']:6} {row['cell']:22} {row['spacing_um']:7d} {row['wire_ps']:6.1f}"
              f" {row['SS_stage_ps']:8.1f} {row['SS_per_100um_ps']:8.1f} {row['SS_slew_ps']:7.1f}"
              f" {row['FF_stage_ps']:8.1f} {row['FF_per_100um_ps']:8.1f} {row['FF_slew_ps']:7.1f}  {row['extrapolated']}")
    print()

    # SUMMARY
    def describe(row):
        flag = f", extrapolated {row['extrapolated']}" if row["extrapolated"] else ""
        return (f"{row['cell']} every {row['spacing_um']} um: {row['SS_per_100um_ps']:.1f} ps/100um SS"
                f" (slew {row['SS_slew_ps']:.1f} ps), {row['FF_per_100um_ps']:.1f} ps/100um FF{flag}")

    print("Lowest SS delay per 100 um")
    for layer in layers:
        best = min((row for row in rows if row["layer"] == layer), key=lambda row: row["SS_per_100um_ps"])
        print(f"  {layer:6} {describe(best)}")
    if PLAN_LAYER in layers:
        sharp = [row for row in rows if row["layer"] == PLAN_LAYER and row["SS_slew_ps"] < PLAN_SLEW_LIMIT]
        print(f"Plan layer {PLAN_LAYER}, far-end slew under {PLAN_SLEW_LIMIT:.0f} ps at SS")
        if sharp:
            print(f"  {describe(min(sharp, key=lambda row: row['SS_per_100um_ps']))}")
        else:
            print("  no cell and spacing keeps the slew under the limit")
    if ROUTED_LAYER in layers:
        resistance, capacitance, _ = layers[ROUTED_LAYER]
        print(f"Routed before: {ROUTED_LAYER} every {ROUTED_SPACING:.0f} um, measured {ROUTED_MEASURED:.0f} ps/100um at SS")
        for name in names:
            results = {corner: stage(cells[(name, corner)], resistance, capacitance, ROUTED_SPACING) for corner in CORNERS}
            outside = " ".join(f"{corner} {axis}" for corner in CORNERS for axis in sorted(results[corner]["outside"]))
            print(f"  {name:22} {results['SS']['delay'] * 100.0 / ROUTED_SPACING:.1f} ps/100um SS"
                  f" (slew {results['SS']['slew']:.1f} ps), {results['FF']['delay'] * 100.0 / ROUTED_SPACING:.1f} ps/100um FF"
                  + (f", extrapolated {outside}" if outside else ""))

    # CSV
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
            writer.writeheader()
            for row in rows:
                writer.writerow({key: f"{value:.3f}" if isinstance(value, float) else value for key, value in row.items()})
        print(f"CSV written to {arguments.csv}")


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, EOFError) as error:
        print(f"trunk_stage: {error}", file=sys.stderr)
        sys.exit(1)
