import argparse
import os
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

CHANNEL_PORTS = 12
CHANNELS = 4
EXTRA_SHIFTS = 32
HELD_HIGH = re.compile(r"^(scan_en|test_mode|\w+_rst_n\d*)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
DECLARATION = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")


class ScanError(Exception):
    pass


@dataclass
class Chain:
    port: int
    clock: str
    length: int
    flops: list = field(default_factory=list)


@dataclass
class Module:
    name: str
    ports: list
    instances: dict


def plain(name):
    return name[1:] if name.startswith("\\") else name


# CELL MODELS
# The kit ships RVT models only, and the L and SL cells are the same
# functions under other names, so each VT gets a renamed copy. Flop and
# latch outputs get 10 ps, because in a zero-delay run the clock tree
# buffers can let a flop see its neighbour's new value on the same edge.
# The gates that only feed timing check conditions are dropped, which
# halves the run time, since Icarus evaluates them without checking.
def write_cells(out_dir):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(kit.glob("asap7sc7p5t_*_RVT_*.v")) + [kit / "empty.v"]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing or len(sources) < 6:
        raise ScanError(f"cell models not found under {kit}: {missing or 'no RVT files'}")
    text = "\n".join(path.read_text() for path in sources)
    text, delayed = re.subn(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", r"\1buf #(0.01) (\2, \3);",
                            text, flags=re.M)
    if delayed < 20:
        raise ScanError(f"only {delayed} sequential outputs found in the kit models")
    text, stripped = re.subn(r"\t// Additional timing wires\n.*?(?=\tspecify)", "", text, flags=re.S)
    if stripped < 15:
        raise ScanError(f"only {stripped} timing sections found in the kit models")
    out_dir.mkdir(parents=True, exist_ok=True)
    files = []
    for vt in ("R", "L", "SL"):
        path = out_dir / f"cells_{vt}.v"
        path.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{vt}", text))
        files.append(path)
    print(" ".join(str(path) for path in files))


# NETLISTS
def read_modules(paths):
    modules = {}
    for path in paths:
        current = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                current = Module(words[1].rstrip("("), [], {})
                modules[current.name] = current
                continue
            if current is None:
                continue
            if words[0] == "endmodule":
                current = None
                continue
            declared = DECLARATION.match(line)
            if declared:
                direction, msb, lsb, name = declared.groups()
                width = None if msb is None else (int(msb), int(lsb))
                current.ports.append((direction, width, plain(name)))
                continue
            instance = INSTANCE.match(line)
            if instance and instance.group(1) not in ("wire", "assign", "input", "output", "reg"):
                current.instances[plain(instance.group(2))] = instance.group(1)
    return modules


# CHAIN FILES
def read_chains(path):
    path = Path(path)
    if not path.is_file():
        raise ScanError(f"chain file {path} not found")
    chains = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain":
            if len(words) != 6 or not words[1].isdigit() or not words[5].isdigit():
                raise ScanError(f"{path}:{number}: unparsed chain line")
            port = int(words[1])
            if words[2] != f"scan_in[{port}]" or words[3] != f"scan_out[{port}]":
                raise ScanError(f"{path}:{number}: chain {port} names ports {words[2]} {words[3]}")
            chains.append(Chain(port, words[4], int(words[5])))
        elif len(words) == 1 and line[0].isspace() and chains:
            chains[-1].flops.append(words[0].replace("\\", ""))
        else:
            raise ScanError(f"{path}:{number}: unparsed line")
    if not chains:
        raise ScanError(f"{path}: no chains")
    for chain in chains:
        if len(chain.flops) != chain.length or chain.length == 0:
            raise ScanError(f"{path}: chain {chain.port} has length {chain.length} "
                            f"and lists {len(chain.flops)} flops")
    return chains


def check_membership(module, chains):
    flops = {name for name, cell in module.instances.items() if cell.startswith("SDFH")}
    listed = [flop for chain in chains for flop in chain.flops]
    repeated = len(listed) - len(set(listed))
    unknown = sorted(set(listed) - flops)
    unstitched = sorted(flops - set(listed))
    print(f"membership {module.name}: {len(flops)} scan flops, {len(listed)} listed in "
          f"{len(chains)} chains, {len(unknown)} not in the netlist, {len(unstitched)} in no chain, "
          f"{repeated} repeated")
    problems = []
    if unknown:
        problems.append(f"{module.name}: listed flops missing from the netlist, first {unknown[0]}")
    if unstitched:
        problems.append(f"{module.name}: scan flops in no chain, first {unstitched[0]}")
    if repeated:
        problems.append(f"{module.name}: {repeated} flops listed twice")
    return problems


def plan_chains(level, channel_chains, top_chains):
    if level == "channel":
        return [(chain.port, chain.clock, chain.length) for chain in channel_chains]
    planned = []
    for channel in range(CHANNELS):
        for chain in channel_chains:
            if chain.port >= CHANNEL_PORTS:
                raise ScanError(f"partition chain {chain.port} has no top port")
            clock = f"lnk_clk{channel}" if chain.clock == "lnk_clk" else chain.clock
            planned.append((CHANNEL_PORTS * channel + chain.port, clock, chain.length))
    planned += [(chain.port, chain.clock, chain.length) for chain in top_chains]
    return planned


# TESTBENCH
def write_bench(module, planned, out, seed):
    ports = {name: (direction, width) for direction, width, name in module.ports}
    for required in ("scan_in", "scan_out", "scan_en", "test_mode"):
        if required not in ports:
            raise ScanError(f"{module.name} has no port {required}")
    scan_width = ports["scan_in"][1][0] + 1
    if ports["scan_out"][1][0] + 1 != scan_width:
        raise ScanError(f"{module.name}: scan_in and scan_out differ in width")
    planned = sorted(planned)
    numbers = [port for port, _, _ in planned]
    if numbers != list(range(scan_width)):
        raise ScanError(f"{module.name}: chains {numbers} do not cover scan ports 0 to {scan_width - 1}")

    clocks = []
    for _, clock, _ in planned:
        if clock not in clocks:
            clocks.append(clock)
        if ports.get(clock, ("",))[0] != "input":
            raise ScanError(f"{module.name}: chain clock {clock} is not an input port")
    shifts = [max(length for _, clock, length in planned if clock == name) + EXTRA_SHIFTS
              for name in clocks]

    connections = []
    for direction, width, name in module.ports:
        if name in ("scan_in", "scan_out"):
            connections.append(f"    .{name}({name})")
        elif direction != "input":
            continue
        elif name in clocks:
            connections.append(f"    .{name}(clocks[{clocks.index(name)}])")
        else:
            bits = 1 if width is None else abs(width[0] - width[1]) + 1
            value = "1" if HELD_HIGH.match(name) else "0"
            connections.append(f"    .{name}({{{bits}{{1'b{value}}}}})")

    setup = []
    for port, clock, length in planned:
        setup.append(f"    length[{port}] = {length}; domain[{port}] = {clocks.index(clock)};")
    for index, name in enumerate(clocks):
        setup.append(f"    shifts[{index}] = {shifts[index]}; clock_name[{index}] = \"{name}\";")

    bench = BENCH
    for key, value in {
        "CHAINS": str(scan_width),
        "CLOCKS": str(len(clocks)),
        "MAX_SHIFTS": str(max(shifts)),
        "SEED": str(seed),
        "MODULE": module.name,
        "CONNECTIONS": ",\n".join(connections),
        "SETUP": "\n".join(setup),
    }.items():
        bench = bench.replace(f"@{key}@", value)
    Path(out).write_text(bench)
    print(f"testbench {out}: {scan_width} chains on {', '.join(clocks)}, "
          f"{sum(length for _, _, length in planned)} flops")


BENCH = r"""`timescale 1ns/1ps
module scan_flush_tb;
  localparam integer CHAINS = @CHAINS@;
  localparam integer CLOCKS = @CLOCKS@;
  localparam integer MAX_SHIFTS = @MAX_SHIFTS@;

  reg [CLOCKS-1:0] clocks = 0;
  reg [CHAINS-1:0] scan_in = 0;
  wire [CHAINS-1:0] scan_out;

  integer length [0:CHAINS-1];
  integer domain [0:CHAINS-1];
  integer shifts [0:CLOCKS-1];
  reg [8*16-1:0] clock_name [0:CLOCKS-1];
  reg [MAX_SHIFTS:0] sent [0:CHAINS-1];     // bit at scan_in before each edge
  reg [MAX_SHIFTS:0] seen [0:CHAINS-1];     // scan_out after each edge

  integer seed = @SEED@;
  integer chain, source, clock, edge_count, lag, polarity, last;
  integer checked, wrong, unknown, first_wrong, failed, flops, aligned;
  reg expected;

  @MODULE@ dut (
@CONNECTIONS@
  );

  initial begin
@SETUP@
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      for (edge_count = 0; edge_count <= MAX_SHIFTS; edge_count = edge_count + 1)
        sent[chain][edge_count] = $random(seed);

    // SHIFT
    // One clock runs at a time with the others held low, so a chain that
    // strays into another domain stops shifting.
    #20;
    for (clock = 0; clock < CLOCKS; clock = clock + 1) begin
      for (edge_count = 1; edge_count <= shifts[clock]; edge_count = edge_count + 1) begin
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (domain[chain] == clock) scan_in[chain] = sent[chain][edge_count];
        #5 clocks[clock] = 1'b1;
        #4;
        for (chain = 0; chain < CHAINS; chain = chain + 1)
          if (domain[chain] == clock) seen[chain][edge_count] = scan_out[chain];
        #1 clocks[clock] = 1'b0;
      end
    end

    // CHECK
    // The bit presented before edge n leaves the last flop at edge
    // n + length - 1, inverted once per stage.
    failed = 0;
    flops = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      last = shifts[domain[chain]];
      checked = 0;
      wrong = 0;
      unknown = 0;
      first_wrong = 0;
      for (edge_count = length[chain]; edge_count <= last; edge_count = edge_count + 1) begin
        expected = sent[chain][edge_count - length[chain] + 1] ^ length[chain][0];
        checked = checked + 1;
        if (seen[chain][edge_count] !== expected) begin
          wrong = wrong + 1;
          if (seen[chain][edge_count] !== 1'b0 && seen[chain][edge_count] !== 1'b1)
            unknown = unknown + 1;
          if (first_wrong == 0) first_wrong = edge_count;
        end
      end
      flops = flops + length[chain];
      if (wrong == 0 && checked >= 32) begin
        $display("chain %0d %0s length %0d shifts %0d checked %0d PASS", chain,
                 clock_name[domain[chain]], length[chain], last, checked);
      end else begin
        failed = failed + 1;
        $display("chain %0d %0s length %0d shifts %0d checked %0d FAIL %0d wrong (%0d X), first after shift %0d",
                 chain, clock_name[domain[chain]], length[chain], last, checked, wrong, unknown,
                 first_wrong);
        // Look for the input and lag that the output does follow.
        for (source = 0; source < CHAINS; source = source + 1)
          if (domain[source] == domain[chain])
            for (lag = 1; lag <= last - 16; lag = lag + 1)
              for (polarity = 0; polarity < 2; polarity = polarity + 1) begin
                aligned = 1;
                for (edge_count = lag; edge_count <= last && aligned; edge_count = edge_count + 1)
                  if (seen[chain][edge_count] !== (sent[source][edge_count - lag + 1] ^ polarity[0]))
                    aligned = 0;
                if (aligned)
                  $display("  chain %0d: scan_out[%0d] follows scan_in[%0d] after %0d shifts, %0s",
                           chain, chain, source, lag, polarity ? "inverted" : "not inverted");
              end
      end
    end

    if (failed == 0)
      $display("SCAN FLUSH PASS: %0d chains, %0d flops", CHAINS, flops);
    else
      $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end
endmodule
"""


# FAULTY NETLIST
# The middle flop of one chain takes its SI from the middle flop of the
# next chain, so that chain loses its first half.
def break_chain(netlist, chains_path, out, victim):
    chains = read_chains(chains_path)
    by_port = {chain.port: chain for chain in chains}
    if victim not in by_port or victim + 1 not in by_port:
        raise ScanError(f"chains {victim} and {victim + 1} are needed")
    target = by_port[victim].flops[by_port[victim].length // 2]
    source = by_port[victim + 1].flops[by_port[victim + 1].length // 2]

    lines = Path(netlist).read_text().split("\n")
    starts = {}
    for number, line in enumerate(lines):
        instance = INSTANCE.match(line)
        if instance and plain(instance.group(2)) in (target, source):
            starts[plain(instance.group(2))] = number
    if set(starts) != {target, source}:
        raise ScanError(f"flops {target} or {source} not found in {netlist}")

    def pin_line(name, pin):
        number = starts[name]
        while True:
            found = re.search(r"\." + pin + r"\(([^()]*)\)", lines[number])
            if found:
                return number, found
            if lines[number].rstrip().endswith(");"):
                raise ScanError(f"{name} has no pin {pin}")
            number += 1

    _, output = pin_line(source, "QN")
    number, scan_input = pin_line(target, "SI")
    lines[number] = lines[number][:scan_input.start(1)] + output.group(1) + lines[number][scan_input.end(1):]
    Path(out).write_text("\n".join(lines))
    print(f"chain {victim}: {target} SI moved from {scan_input.group(1).strip()} to "
          f"{output.group(1).strip()}, the QN of {source} in chain {victim + 1}")


def main():
    parser = argparse.ArgumentParser(prog="scan_flush.py")
    commands = parser.add_subparsers(dest="command", required=True)
    cells = commands.add_parser("cells")
    cells.add_argument("out_dir", type=Path)
    bench = commands.add_parser("bench")
    bench.add_argument("level", choices=("channel", "top"))
    bench.add_argument("--channel-chains", required=True)
    bench.add_argument("--top-chains")
    bench.add_argument("--out", required=True)
    bench.add_argument("--seed", type=int, default=1)
    bench.add_argument("netlists", nargs="+")
    faulty = commands.add_parser("break")
    faulty.add_argument("netlist")
    faulty.add_argument("chains")
    faulty.add_argument("out")
    faulty.add_argument("--chain", type=int, default=1)
    arguments = parser.parse_args()

    try:
        if arguments.command == "cells":
            write_cells(arguments.out_dir)
            return 0
        if arguments.command == "break":
            break_chain(arguments.netlist, arguments.chains, arguments.out, arguments.chain)
            return 0

        for path in arguments.netlists:
            if not Path(path).is_file():
                raise ScanError(f"netlist {path} not found")
        modules = read_modules(arguments.netlists)
        channel_chains = read_chains(arguments.channel_chains)
        problems = []
        if "bsf_channel" not in modules:
            raise ScanError("no module bsf_channel in the netlists")
        problems += check_membership(modules["bsf_channel"], channel_chains)
        top_chains = []
        if arguments.level == "top":
            if "bsf_top" not in modules:
                raise ScanError("no module bsf_top in the netlists")
            if not arguments.top_chains:
                raise ScanError("the top needs its chain file")
            top_chains = read_chains(arguments.top_chains)
            problems += check_membership(modules["bsf_top"], top_chains)
        dut = modules["bsf_channel" if arguments.level == "channel" else "bsf_top"]
        write_bench(dut, plan_chains(arguments.level, channel_chains, top_chains),
                    arguments.out, arguments.seed)
    except ScanError as error:
        print(f"error: {error}")
        return 1

    # The bench is still run, so its chain lines show next to the problem.
    if problems:
        print(f"error: {'; '.join(problems)}")
        return 3
    return 0


if __name__ == "__main__":
    sys.exit(main())
