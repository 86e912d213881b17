# Fils-BSF

Fils-BSF is the beamlet stream formatter of a multi-beam wafer writer's
blanking data chip. It takes a 256-bit valid/ready stream of 4-bit gray pixels
at 64 pixels per core cycle, resamples each channel's stripe window at the
stage position, corner-turns it into beamlet order, remaps dead beams, encodes
each pixel into four pulse-width slices and sends four 128-bit blanker link
streams of 4,096 beamlets each. It is built in ASAP7 at a 1.125 GHz core clock
as a top level (`bsf_top`, 20 SRAMs) and one channel partition
(`bsf_channel`) placed four times.

![bsf_top routed](runs/bsf_top_routed.png)

The routed top of release 1.3 (commit `8bfcaac`, record 038): four
partitions of 60.75 x 123.12 um along the east edge, each channel's five
SRAMs in its band, the keep-out at the south-west corner, under the M8 and
M9 power mesh. The routed partition is in runs/bsf_channel_routed.png
(release 1.2's in runs/bsf_channel_035_routed.png), and the top's
global-route congestion before detailed routing in runs/bsf_top_grt.png
(record 038, `make congestion-picture` on the release's 5_1_grt.odb:
SRAMs, partitions and the keep-out show as blocked). Earlier tops:
runs/bsf_top_035_routed.png is release 1.2 (`3a4e22c`, record 035),
runs/bsf_top_031_routed.png release 1.1 (`de1eb3d`, record 031),
runs/bsf_top_1.0_routed.png release 1.0 (`17507da`, record 025),
runs/bsf_top_1.1_routed.png the earlier half-buffer tree of record 028
(`8e71b0a`, not signed off), runs/bsf_top_029_routed.png the staged build
of the tree with feeds (record 029), and runs/bsf_top_033_routed.png
release 1.2's first candidate (`ce1fd7b`, record 033, not signed off).

## Status

Release 1.3 (commit `8bfcaac`) is the signed-off release, and every target
of the specification is met by it, the outlines of 52% and 53%
utilization included. Everything in this section describes it; every
figure comes from record 038's run unless a row names another record. To
rebuild it, check out `8bfcaac` and run `make signoff CORES=12` (the
thread count repeats the run exactly). The commits after it change only
records, runs/runs.csv, runs/signoff.csv (which holds release 1.3's
figures, the file that `make signoff` writes in a clone of `8bfcaac`),
pictures and documents. Releases 1.2 (`3a4e22c`, record 035), 1.1
(`de1eb3d`, record 031) and 1.0 (`17507da`, record 025) stay buildable
the same way from their own commits, with their figures in their README
and records.

Both levels are signed off: `make signoff CORES=12 SIGNOFF_CORES=6` from
a clean clone of `8bfcaac` with an empty HOME, in one piece from RTL to
GDS at both levels with both timing ECOs and every check (record 038,
116.7 minutes, exit 0), gave SIGNOFF PASS for `bsf_channel` (26 passed)
and `bsf_top` (28 passed) in `func` and `shift` at SS, TT and FF, with all
ten steps passing; `signoff run --release` in the same clone gave SIGNOFF
PASS for `bsf_channel` (27 passed) and `bsf_top` (29 passed, started after
both levels' own sign-off runs had ended).

Release 1.3 gives back the area that the outlines fixed at RTL freeze left
unused (specification, Floorplan, Outlines; records 036 to 038): the
partition at 60.75 x 123.12 um (7,479.5 um2, 52.07%) and the top at
180.684 x 516.24 um (93,276 um2, 52.96%), with the top's M8 pairs at the
new band pitch, channel 0's first SRAM column 11.92 um above the keep-out
(no plain channel over 12 um, design review R50), the partition's repair
20% under the slew limit and its own timing ECO (`make channel-eco`), the
top's module gates at four leaves each, and channel 0's SRAM leaves padded
by one buffer. The RTL, the testbench and every constraint are release
1.2's. The hand-off views now write and read back their SDC one mode and
corner a session, and reproduce the sign-off's worst setup and hold at
every corner (record 037).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, sign-off |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, sign-off |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, sign-off |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches | sign-off |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 90.0% | sign-off |
| partition outline | 1:2, at most 7,520 um2 | 60.75 x 123.12 um, 7,479.5 um2 | sign-off |
| partition utilization (cells and taps) | 52% (51.5% to 52.5%) | 52.07% | `make metrics-channel`, `make check-floorplan` |
| partition setup / hold, SS to FF, both modes | no violation | +12.6 ps / +5.0 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.32% VDD, 0.34% VSS | sign-off |
| partition skew, core_clk / lnk_clk | 80 ps | 52.3 / 13.7 ps SS, 40.1 / 12.6 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 186.4 ps SS, 132.5 ps FF (tree 134.0 to 186.4 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 3.9% | `make metrics-channel` |
| SLVT share | 35% at most | 7.5% partition, 12.1% top | `make metrics` |
| scan flush | every chain | 12 of 12 (partition, 4,700 flops), 64 of 64 (top, 22,362 flops) | `make signoff` |
| top outline | at most 93,700 um2 | 180.684 x 516.24 um, 93,276 um2 | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% (52.5% to 53.5%) | 52.96% | `make metrics-top`, `make check-floorplan` |
| top setup / hold, SS to FF, both modes | no violation | +31.0 ps (SS) / +6.1 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.31% VDD, 1.46% VSS | sign-off |
| top routing, DRC, LVS | clean | clean (0 router violations) | sign-off |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 38.1 ps SS, 30.5 ps FF (level); 95.4 / 71.0 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 345.2 ps SS, 254.1 ps FF (top registers 307.1 to 345.2 ps at SS); 402.5 ps to any flop | `make metrics-top` |
| core_clk trunk | (plan: BUFx12f up to 200 um on wide M7, 25.3 ps per 100 um at SS, 19.4 at FF) | single-load stages 30.3 ps per 100 um at SS, 23.5 at FF; the first stage runs 68.0 um on M5 at the default width (41.6 ps at SS, release 1.2 39.0 ps); the split's net on wide M7 (258.9 um) at 53.9 and 55.6 ps at SS (40.3 and 42.0 at FF) | `make trunk-table` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins -14.0 to -0.3 ps (SS) and -11.0 to +1.2 ps (FF) from plan (median - 100 / - 70 ps), partition pins 206.6 to 212.7 / 153.6 to 159.6 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 6.8% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +31.0 ps (SS), hold +4.3 ps (FF, inside channel 1) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 184.2 mW top with four partitions and 20 SRAMs, 6.87 mW a partition | sign-off |

Nothing is open against the specification: signoff/pending is empty.
Open against the project's own plan (specification, Clocking, core_clk
budget): the top's registers reach 345.2 ps at SS against the budget's
340 ps line (the limit is 350 ps), and the hierarchy skew reads 95.4 ps
against its 90 ps line (the limit is 100 ps, 4.6 ps away; release 1.2
read 91.1 ps). The half buffers' stage limits the first (design review,
R43); the second grew with the partition's latest registers (1.9 ps later
below the pin), channel 1's pin and the top's earliest register (record
038). The clock report's informational windows for the top's registers
(300 to 340 ps) and for channel 1's registers (320 to 400 ps, latest
402.5 ps) fail at SS (R46).

Also known: the top's timing rests on a timing ECO on the routed database
(26 cells swapped to SLVT for setup at SS in release 1.3, none for hold;
the partition's ECO swapped nothing; record 038, specification,
Implementation); the proofs that the bench's three surviving mutants
change no port are outside the sign-off (`make proofs`, record 101); the
SRAM model has a typical view only (doc/integration.rst, SRAM model). The
floorplan check does not measure channel widths; the top's channels were
measured once on its macro placement (record 036). The design review's
R46 and R47 stay open; R50 to R62 are the review of release 1.3's
outlines and budget.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its OpenROAD,
OpenSTA and Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog,
KLayout, ImageMagick (pictures only), SymbiYosys with ABC and Yices (`make proofs`
only) and Python 3. The ASAP7 kit and its
fakeram are read where the flow installs them.

## Use

    make test              # what CI runs: sign-off function checks (bench, coverage, mutants),
                           # the bench at 12 columns, four-state reset, the partition through
                           # global placement, early sign-off, floorplan checks, top synthesis
    make signoff           # both levels from the checkout to GDS, the timing ECOs, the sign-off command on each,
                           # the floorplan check, the scan flush, the clock and area scripts, the offset
                           # table, flat timing and the abstract against flat
    make channel-final     # bsf_channel to GDS
    make channel-eco       # timing ECO on the routed partition (Vt swaps), once for each routed database
    make channel-views     # its LEF and Liberty (SS, TT, FF), one corner a session
    make top-final         # bsf_top to GDS on the partition's views
    make top-eco           # timing ECO on the routed top (Vt swaps), final report and GDS again
    make signoff-channel   # the sign-off command on one level (also signoff-top)
    make metrics           # utilization (within half a point of the target), skew, insertion, offsets,
                           # hold-buffer and SLVT shares
    make check-floorplan CHECK_STAGE=6_final
                           # utilization, pin sides, layers, keep-out, SRAM and partition places, scan plan
    make congestion-picture LEVEL=bsf_top
                           # the global router's congestion of a level's 5_1_grt.odb as a picture
    make flat-timing       # both levels' netlists and parasitics as one design, both modes and corners
    make offset-table      # every scheduled core_clk offset against constraints/clock_plan.csv, SS and FF
    make abstract-compare  # the top on the partition's abstract against the flat design, by endpoint
    make views             # hand-off views of both levels in build/views, with a MANIFEST; the SDC
                           # files are written and read back one mode and corner a session
    make trunk-table       # the top's core_clk trunk net by net: layers, stage delays at SS and FF
    make clock-levels LEVEL=bsf_top LEVELS_CORNER=FF
                           # a level's core_clk tree stage by stage, sinks grouped by the cells
                           # above them (LEVELS_SPEF=grt reads a database's global routes)
    signoff run signoff/bsf_channel.toml --release --out build/signoff/release-channel
                           # the release run of a level, after make signoff (also bsf_top.toml,
                           # which must start after the partition's own sign-off run has ended)
    make proofs            # formal proofs that the bench's surviving mutants change no port
    tests/scan/run.sh channel   # scan flush of every chain (also top)
    make check-floorplan-bad scan-flush-bad metrics-bad-channel metrics-bad-top \
         flat-timing-bad offset-table-bad abstract-compare-bad views-bad
                           # the project's checks on bad inputs, each of which must fail
    make pictures          # the routed pictures in runs/

Results go under build/, which may be a link to a cache folder.

## Documents

- doc/specification.rst: structure, pipeline, clocks, floorplan, budgets,
  implementation and RTL freeze.
- doc/interface.rst: ports, registers, commands, link frame and every
  case where requests meet.
- doc/design_review.rst: the review findings with the test or run that
  covers each.
- doc/integration.rst: views, pins, clocks and supplies for the chip team.
- runs/: one record for each run that decided something, runs/runs.csv and
  the sign-off figures in runs/signoff.csv.
