import argparse
import csv
import io
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

PROJECT = Path(os.path.abspath(__file__)).parent.parent
CORNERS = ("SS", "FF")
PLAN_LIMIT = 20.0
MEDIAN_LIMIT = 150.0
CHANNELS = 4
SRAMS_PER_CHANNEL = 5
SINK_KINDS = {"sram": "fakeram_256x64/clk", "partition": "bsf_channel/core_clk"}
PLAN_COLUMNS = ["kind", "sink", "reference", "ss_ps", "ff_ps"]
COLUMNS = ["sink", "kind", "channel"] + [
    f"{name}_{corner}_ps" for corner in CORNERS for name in ("plan", "arrival", "from_plan", "from_median")
] + ["verdict", "remark"]


class Unmeasured(Exception):
    pass


def relative(path):
    return str(path.relative_to(PROJECT)) if path.is_relative_to(PROJECT) else str(path)


# PLAN
def read_plan(path):
    """{(kind, sink): (reference, {corner: offset_ps})} from the plan file."""
    if not path.exists():
        raise Unmeasured(f"plan {path} not found")
    rows = list(csv.reader(io.StringIO(path.read_text())))
    if not rows or rows[0] != PLAN_COLUMNS:
        raise Unmeasured(f"{path}: the first line must be {','.join(PLAN_COLUMNS)}")
    plan = {}
    for number, row in enumerate(rows[1:], 2):
        if not row:
            continue
        if len(row) != len(PLAN_COLUMNS):
            raise Unmeasured(f"{path}:{number}: {len(row)} fields, not {len(PLAN_COLUMNS)}")
        kind, sink, reference, ss, ff = (field.strip() for field in row)
        if kind not in ("sram", "partition", "register") or reference not in ("median", "port"):
            raise Unmeasured(f"{path}:{number}: unknown kind {kind} or reference {reference}")
        if (kind, sink) in plan:
            raise Unmeasured(f"{path}:{number}: {kind} {sink} planned twice")
        try:
            plan[(kind, sink)] = (reference, {"SS": float(ss), "FF": float(ff)})
        except ValueError:
            raise Unmeasured(f"{path}:{number}: offsets {ss}, {ff} are not numbers")
    for kind, sink in SINK_KINDS.items():
        if (kind, sink) not in plan:
            raise Unmeasured(f"{path} has no {kind} row for {sink}")
    return plan


# LISTED OFFSET REGISTERS
def offset_registers(config, seen=None):
    """Names of every [[timing.offset]] entry of the configuration and its includes."""
    seen = seen if seen is not None else set()
    if config in seen:
        return []
    seen.add(config)
    if not config.exists():
        raise Unmeasured(f"sign-off configuration {config} not found")
    try:
        data = tomllib.loads(config.read_text())
    except tomllib.TOMLDecodeError as error:
        raise Unmeasured(f"{config}: {error}")
    names = []
    includes = data.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        names += offset_registers(PROJECT / include, seen)
    timing = data.get("timing", {})
    for entry in timing.get("offset", []) if isinstance(timing, dict) else []:
        listed = entry.get("name")
        listed = [listed] if isinstance(listed, str) else listed
        if not listed or not all(isinstance(name, str) for name in listed):
            raise Unmeasured(f"{config}: a [[timing.offset]] entry has no name list")
        names += listed
    return names


# A register goes by its instance (with or without the cell suffix that
# synthesis appends) or its output net. * is the only wildcard, and a bus's
# name covers every bit.
def register_matches(pattern, pin, nets):
    instance = pin.rsplit("/", 1)[0].replace("\\", "")
    names = {instance, re.sub(r"\$_[A-Za-z0-9_]+_$", "", instance)} | {net.replace("\\", "") for net in nets}
    regex = re.compile(re.escape(pattern).replace(r"\*", ".*") + r"(\[\d+\])?")
    return any(regex.fullmatch(name) for name in names)


def master_of(kind):
    return SINK_KINDS[kind].split("/")[0]


# SESSIONS
def session(args, design, script, stem, corner, variables):
    log = args.out / "logs" / f"{stem}.log"
    command = [
        "make", "-s", "-C", str(args.flow_home),
        f"DESIGN_CONFIG={PROJECT}/flow/{design}/config.mk", f"WORK_HOME={args.out}/{design}",
        f"NUM_CORES={args.cores}", "TMPDIR=/tmp", "run",
        f"RUN_SCRIPT={PROJECT}/scripts/{script}", f"RUN_LOG_NAME_STEM={stem}", f"METRICS_CORNER={corner}",
    ] + variables
    start = time.monotonic()
    with open(log, "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT).returncode
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [line for line in lines if re.match(r"^(ARRIVALS|OFFSET ARRIVALS) (PASS|FAIL)", line)]
    print(f"session {stem}: {verdicts[-1] if verdicts else 'no verdict'}, exit {status}, {seconds:.0f} s")
    for line in lines:
        if line.startswith("ERROR") or line.startswith("NOTE core_clk median"):
            print(f"  {line}")
    return status == 0 and bool(verdicts) and verdicts[-1].endswith("PASS"), seconds


def read_sinks(path):
    record = {"sram": {}, "partition": {}, "unclocked": {}, "register": {}}
    complete = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        try:
            if complete or not fields:
                raise ValueError
            key = fields[0]
            if key == "end" and len(fields) == 1:
                complete = True
            elif key in ("corner", "database", "parasitics", "channel_database", "channel_parasitics") and len(fields) == 2:
                record[key] = fields[1]
            elif key == "median" and len(fields) == 3:
                record["median"] = float(fields[1])
                record["median_registers"] = int(fields[2])
            elif key in SINK_KINDS and len(fields) == 5 and fields[2] == master_of(key):
                record[key][fields[1]] = (float(fields[3]) + float(fields[4])) / 2
            elif key == "unclocked" and len(fields) == 3:
                record["unclocked"][fields[1]] = fields[2]
            elif key == "register" and len(fields) in (5, 6):
                arrival = (float(fields[3]) + float(fields[4])) / 2
                record["register"][fields[1]] = (arrival, fields[5].split(",") if len(fields) == 6 else [])
            else:
                raise ValueError
        except ValueError:
            raise Unmeasured(f"{path}:{number}: unparsed line '{line}'")
    missing = [key for key in ("corner", "database", "parasitics", "median") if key not in record]
    if not complete or missing:
        raise Unmeasured(f"{path} is incomplete (no {', '.join(missing) or 'end line'})")
    return record


def measure(args):
    """{corner: record or None}, the reasons for a corner left out, and session times."""
    records, reasons, times = {}, {}, []
    for corner in CORNERS:
        arrivals = args.out / f"bsf_channel_{corner}.arrivals"
        sinks = args.out / f"bsf_top_{corner}.sinks"
        passed, seconds = session(args, "bsf_channel", "clock_report.tcl", f"arrivals_{corner}", corner, [
            f"METRICS_DB={args.channel_db}", f"METRICS_SPEF={args.channel_spef}",
            "METRICS_STEP=arrivals", f"METRICS_ARRIVALS={arrivals}"])
        times.append((f"partition arrivals {corner}", seconds))
        if not passed:
            records[corner] = None
            reasons[corner] = f"partition arrivals at {corner} not measured (log {relative(args.out / 'logs')}/arrivals_{corner}.log)"
            continue
        passed, seconds = session(args, "bsf_top", "offset_table.tcl", f"offsets_{corner}", corner, [
            f"METRICS_DB={args.top_db}", f"METRICS_SPEF={args.top_spef}",
            f"METRICS_CHANNEL_ARRIVALS={arrivals}", f"OFFSET_ARRIVALS={sinks}"])
        times.append((f"top offsets {corner}", seconds))
        records[corner] = None
        if not passed or not sinks.exists():
            reasons[corner] = f"top arrivals at {corner} not measured (log {relative(args.out / 'logs')}/offsets_{corner}.log)"
            continue
        try:
            record = read_sinks(sinks)
        except Unmeasured as error:
            reasons[corner] = str(error)
            continue
        expected = {"corner": corner, "database": str(args.top_db), "parasitics": str(args.top_spef),
                    "channel_database": str(args.channel_db), "channel_parasitics": str(args.channel_spef)}
        wrong = [f"{key} {record.get(key)}" for key, value in expected.items() if record.get(key) != value]
        if wrong:
            reasons[corner] = f"{sinks} holds {', '.join(wrong)}"
            continue
        records[corner] = record
    return records, reasons, times


# ROWS
def channel_of(sink):
    match = re.search(r"g_window\\?\[(\d+)\\?\]|u_channel(\d+)", sink)
    return next(group for group in match.groups() if group is not None) if match else ""


def new_row(sink, kind, planned, problems=()):
    return {"sink": sink, "kind": kind, "channel": channel_of(sink), "plan": planned,
            "corners": {}, "problems": list(problems)}


def judge(row, records, found):
    """Fills the row's corners from the records; found(record) gives the sink's arrival or a reason."""
    for corner in CORNERS:
        record = records[corner]
        if record is None:
            row["problems"].append(f"{corner} not measured")
            continue
        arrival = found(record)
        if isinstance(arrival, str):
            row["problems"].append(f"{corner} {arrival}")
            continue
        median = record["median"]
        entry = {"arrival": arrival, "from_median": arrival - median}
        if row["plan"] is not None:
            reference, offsets = row["plan"]
            entry["plan"] = offsets[corner] + (median if reference == "median" else 0.0)
            entry["from_plan"] = arrival - entry["plan"]
            if abs(entry["from_plan"]) > PLAN_LIMIT:
                row["problems"].append(f"{corner} {entry['from_plan']:+.1f} ps from plan")
        # A partition pin is no register sink: its registers come a whole
        # tree after it, so only its plan is judged.
        if row["kind"] != "partition" and abs(entry["from_median"]) > MEDIAN_LIMIT:
            row["problems"].append(f"{corner} {entry['from_median']:+.1f} ps from median")
        row["corners"][corner] = entry


def block_arrival(kind, pin):
    def found(record):
        if pin in record[kind]:
            return record[kind][pin]
        if pin in record["unclocked"]:
            return "no core_clk arrival"
        return "pin not found"
    return found


def register_arrival(pin):
    def found(record):
        return record["register"][pin][0] if pin in record["register"] else "no core_clk arrival"
    return found


def sink_pins(measured, kind):
    """Clock pins of every instance of the kind's master, clocked or not, at any corner."""
    pins = set()
    for record in measured:
        pins |= set(record[kind])
        pins |= {pin for pin, master in record["unclocked"].items() if master == master_of(kind)}
    return sorted(pins)


def build_rows(plan, registers, records):
    measured = [record for record in records.values() if record is not None]
    rows = []

    # SRAM CLOCK PINS
    sram_plan = plan[("sram", SINK_KINDS["sram"])]
    pins = sink_pins(measured, "sram")
    for channel in range(CHANNELS):
        found = [pin for pin in pins if channel_of(pin) == str(channel)]
        if measured and len(found) != SRAMS_PER_CHANNEL:
            rows.append(new_row(f"g_window[{channel}] SRAM clock pins", "sram", sram_plan,
                                [f"{len(found)} of {SRAMS_PER_CHANNEL} found"]))
    for pin in sorted(pins, key=lambda pin: (channel_of(pin), pin)):
        row = new_row(pin, "sram", sram_plan)
        if channel_of(pin) not in [str(channel) for channel in range(CHANNELS)]:
            row["problems"].append("not in any g_window channel")
        judge(row, records, block_arrival("sram", pin))
        rows.append(row)

    # LISTED OFFSET REGISTERS
    for name in registers:
        planned = plan.get(("register", name))
        matched = sorted({pin for record in measured for pin, (_, nets) in record["register"].items()
                          if register_matches(name, pin, nets)})
        if not matched:
            rows.append(new_row(name, "register", planned, ["no core_clk register matches"]))
        for pin in matched:
            row = new_row(pin, "register", planned)
            if planned is None:
                row["problems"].append(f"no register row {name} in the plan")
            judge(row, records, register_arrival(pin))
            rows.append(row)

    # PARTITION CLOCK PINS
    partition_plan = plan[("partition", SINK_KINDS["partition"])]
    expected = [f"u_channel{channel}/core_clk" for channel in range(CHANNELS)]
    found = set(sink_pins(measured, "partition"))
    for pin in expected + sorted(found - set(expected)):
        row = new_row(pin, "partition", partition_plan)
        if pin not in expected:
            row["problems"].append("unexpected partition")
        judge(row, records, block_arrival("partition", pin))
        rows.append(row)
    return rows


# OUTPUT
def figure(value, signed=False):
    return "" if value is None else f"{value:+.1f}" if signed else f"{value:.1f}"


def cells(row):
    values = [row["sink"], row["kind"], row["channel"]]
    for corner in CORNERS:
        entry = row["corners"].get(corner, {})
        values += [figure(entry.get("plan")), figure(entry.get("arrival")),
                   figure(entry.get("from_plan"), True), figure(entry.get("from_median"), True)]
    if row["plan"] is None:
        values[3] = values[7] = "no plan"
    return values + ["FAIL" if row["problems"] else "PASS", "; ".join(row["problems"])]


def header_lines(args, records, reasons, registers):
    lines = [
        f"generated by scripts/offset_table.py (make {args.target}); do not edit",
        f"top database {args.top_db}, SPEF {args.top_spef}",
        f"partition database {args.channel_db}, SPEF {args.channel_spef}",
        f"plan {relative(args.plan)}; listed offset registers from {relative(args.config)}: "
        + (", ".join(registers) if registers else "none"),
        f"nominal arrivals from the core_clk port, each the mean of the early (min) and late (max) analysis, "
        f"propagated clocks, one corner a session; "
        f"limits {PLAN_LIMIT:.0f} ps from plan and {MEDIAN_LIMIT:.0f} ps from the core_clk median "
        f"(partition clock pins: plan only)",
    ]
    for corner in CORNERS:
        record = records.get(corner)
        if record is None:
            lines.append(f"{corner}: {reasons.get(corner, 'not measured')}")
        else:
            lines.append(f"{corner}: core_clk median {record['median']:.1f} ps over "
                         f"{record['median_registers']} registers of both levels")
    return lines


def write_csv(path, header, rows):
    with open(path, "w", newline="") as output:
        for line in header:
            output.write(f"# {line}\n")
        writer = csv.writer(output)
        writer.writerow(COLUMNS)
        for row in rows:
            writer.writerow(cells(row))


def text_table(rows):
    titles = ["sink", "kind", "channel"] + [f"{corner} {name}" for corner in CORNERS
                                       for name in ("plan", "arrival", "from plan", "from median")] + ["verdict", "remark"]
    table = [cells(row) for row in rows]
    widths = [max([len(title)] + [len(line[index]) for line in table]) for index, title in enumerate(titles)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(title.ljust(width) for title, width in zip(titles, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in table]
    return lines + [rule]


def write_rst(path, header, rows, verdict):
    title = "core_clk offset table"
    lines = [f".. {header[0]}", "", title, "=" * len(title), ""]
    lines += [f"- {line}" for line in header[1:]]
    lines += ["", "Arrivals and offsets are in ps. A sink passes when it is within the limits at both corners.", ""]
    lines += text_table(rows) + ["", verdict, ""]
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--top-db", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--channel-db", type=Path, required=True)
    parser.add_argument("--channel-spef", type=Path, required=True)
    parser.add_argument("--plan", type=Path, default=PROJECT / "constraints" / "clock_plan.csv")
    parser.add_argument("--config", type=Path, default=PROJECT / "signoff" / "bsf_top.toml")
    parser.add_argument("--flow-home", type=Path, default=Path("/opt/orfs/flow"))
    parser.add_argument("--cores", type=int, default=2)
    parser.add_argument("--target", default="offset-table")
    args = parser.parse_args()
    for name in ("out", "top_db", "top_spef", "channel_db", "channel_spef", "plan", "config"):
        setattr(args, name, Path(os.path.abspath(getattr(args, name))))

    # Stale results of an earlier run must never stand in for this one.
    (args.out / "logs").mkdir(parents=True, exist_ok=True)
    for stale in list(args.out.glob("*.sinks")) + list(args.out.glob("*.arrivals")) + \
            [args.out / "offset_table.csv", args.out / "offset_table.rst"]:
        stale.unlink(missing_ok=True)

    # INPUTS
    plan = read_plan(args.plan)
    registers = offset_registers(args.config)
    for path in (args.top_db, args.top_spef, args.channel_db, args.channel_spef):
        if not path.exists():
            raise Unmeasured(f"{path} not found")

    # MEASUREMENT
    start = time.monotonic()
    records, reasons, times = measure(args)
    rows = build_rows(plan, registers, records)

    # TABLE
    failed = [row for row in rows if row["problems"]]
    if reasons:
        verdict = f"OFFSET TABLE FAIL (not measured at {', '.join(reasons)}; {len(failed)} of {len(rows)} sinks fail)"
    elif failed:
        verdict = f"OFFSET TABLE FAIL ({len(failed)} of {len(rows)} sinks fail)"
    else:
        verdict = f"OFFSET TABLE PASS ({len(rows)} sinks)"
    header = header_lines(args, records, reasons, registers)
    write_csv(args.out / "offset_table.csv", header, rows)
    write_rst(args.out / "offset_table.rst", header, rows, verdict)
    print()
    for line in header[1:]:
        print(line)
    print()
    for row in rows:
        values = cells(row)
        measured = " ".join(f"{corner} {values[4 + 4 * index] or '-'} ({values[5 + 4 * index] or '-'} from plan)"
                            for index, corner in enumerate(CORNERS))
        print(f"{values[-2]} {row['sink']} {measured}" + (f": {values[-1]}" if values[-1] else ""))
    print("sessions: " + ", ".join(f"{name} {seconds:.0f} s" for name, seconds in times)
          + f"; {time.monotonic() - start:.0f} s in all")
    print(f"written: {args.out / 'offset_table.csv'}, {args.out / 'offset_table.rst'}")
    for reason in reasons.values():
        print(f"ERROR {reason}")
    print(verdict)
    return 1 if failed or reasons else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"ERROR {error}" if isinstance(error, Unmeasured) else f"ERROR {type(error).__name__}: {error}")
        print("OFFSET TABLE FAIL (not measured)")
        sys.exit(1)
