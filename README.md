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

The routed top of release 1.2 (commit `3a4e22c`, record 035): four
partitions along the east edge, each channel's five SRAMs in its band, the
keep-out at the south-west corner, under the M8 and M9 power mesh. The
routed partition is in runs/bsf_channel_routed.png. Earlier tops:
runs/bsf_top_031_routed.png is release 1.1 (`de1eb3d`, record 031),
runs/bsf_top_1.0_routed.png release 1.0 (`17507da`, record 025),
runs/bsf_top_1.1_routed.png the earlier half-buffer tree of record 028
(`8e71b0a`, not signed off), runs/bsf_top_029_routed.png the staged build
of the tree with feeds (record 029), and runs/bsf_top_033_routed.png
release 1.2's first candidate (`ce1fd7b`, record 033, not signed off).

## Status

Release 1.2 (commit `3a4e22c`) is the signed-off release, and every target
of the specification is met by it. Everything in this section describes
it; every figure comes from record 035's run unless a row names another
record. To rebuild it, check out `3a4e22c` and run `make signoff`. The
commits after it change only records, runs/runs.csv, runs/signoff.csv
(which now holds release 1.2's figures, the file that `make signoff`
writes in a clone of `3a4e22c`), pictures and documents. Releases 1.1
(`de1eb3d`, record 031) and 1.0 (`17507da`, record 025) stay buildable
the same way from their own commits, with their figures in their README
and records.

Both levels are signed off: `make signoff CORES=14 SIGNOFF_CORES=6` from
a clean clone of `3a4e22c` with an empty HOME, in one piece from RTL to
GDS at both levels with the timing ECO and every check (record 035, 118.5
minutes, exit 0), gave SIGNOFF PASS for `bsf_channel` (26 passed) and
`bsf_top` (28 passed) in `func` and `shift` at SS, TT and FF, with all
nine steps passing; `signoff run --release` in the same clone gave SIGNOFF
PASS for `bsf_channel` (27 passed) and `bsf_top` (29 passed, started after
the partition's and the top's own sign-off runs had ended).

Release 1.2 changes only the top's core_clk tree against release 1.1, and
plans both levels' core_clk arrivals as one budget (specification,
Clocking, core_clk budget): the top's band trees one cell shallower below
the feeds, the ingest's beat gate copied, each band split between two
feeds, the taps 3 um west of the partition pins off the split's column,
the split's runs on M7 at twice the width (`CLOCK_SPLIT_WIDTH`, design
review R39 and R49), and the clock plan's partition pins and SRAM offsets
(records 032 to 035). The RTL, the testbench, the partition and every
constraint but the clock plan's rows are release 1.1's; the partition's
netlist and DEF are byte for byte release 1.1's, and so is the top's
placement.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, sign-off |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, sign-off |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, sign-off |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches | sign-off |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 90.0% | sign-off |
| partition setup / hold, SS to FF, both modes | no violation | +4.7 ps / +2.5 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.32% VDD, 0.36% VSS | sign-off |
| partition utilization (cells and taps) | 52% | 49.5% | `make metrics-channel` |
| partition skew, core_clk / lnk_clk | 80 ps | 59.4 / 13.4 ps SS, 45.3 / 11.1 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 184.5 ps SS, 129.4 ps FF (tree 125.1 to 184.5 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 3.9% | `make metrics-channel` |
| SLVT share | 35% at most | 7.5% partition, 11.9% top | `make metrics` |
| scan flush | every chain | 12 of 12 (partition, 4,700 flops), 64 of 64 (top, 22,362 flops) | `make signoff` |
| top setup / hold, SS to FF, both modes | no violation | +16.8 ps (SS) / +6.7 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.42% VDD, 1.30% VSS | sign-off |
| top routing, DRC, LVS | clean | clean (0 router violations) | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% | 52.5% | `make metrics-top` |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 40.1 ps SS, 32.3 ps FF (level); 91.1 / 66.0 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 348.0 ps SS, 255.9 ps FF (top registers 307.9 to 348.0 ps at SS); 399.0 ps to any flop | `make metrics-top` |
| core_clk trunk | (plan: BUFx12f up to 200 um on wide M7, 25.3 ps per 100 um at SS, 19.4 at FF) | single-load stages 29.4 ps per 100 um at SS, 22.7 at FF; the split's net on wide M7 (262.2 um) at 54.3 and 55.8 ps at SS (40.7 and 42.2 at FF), each half buffer driving two taps and four feeds | `make trunk-table` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins 91.8 to 115.0 ps (SS) and 60.7 to 80.8 ps (FF) ahead of the median (plan 100 / 70), partition pins 206.0 to 211.2 / 152.8 to 157.9 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 7.0% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +14.6 ps (SS), hold +2.5 ps (FF, the partition's own worst) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 184.1 mW top with four partitions and 20 SRAMs, 6.9 mW a partition | sign-off |

Nothing is open against the specification: signoff/pending is empty.
Open against the project's own plan (specification, Clocking, core_clk
budget): the top's registers reach 348.0 ps at SS against the budget's
340 ps line (the limit is 350 ps), and the hierarchy skew reads 91.1 ps
against its 90 ps line (the limit is 100 ps); the half buffers' stage,
54.3 to 55.8 ps after the split at SS with six loads each, limits both
(design review, R43). The clock report's informational window for the
top's registers (300 to 340 ps) therefore fails at SS (R46).

Also known: the top's timing rests on a timing ECO on the routed database
(17 cells swapped to SLVT for setup at SS in release 1.2, none for hold;
record 035, specification, Implementation); the proofs that the bench's three
surviving mutants change no port are outside the sign-off (`make proofs`,
record 101); the SRAM model has a typical view only (doc/integration.rst,
SRAM model). The design review's R8, R19 and R39 are closed on release
1.2's first candidate (record 033) and R49 on release 1.2 (record 035);
R46 and R47 are open. The views' own timing session reads the partition's
setup at SS as +6.6 ps where the sign-off reads +4.7 ps (records 031 and
035): the written SDC names one reference pin for its input delays over
three corners, the sign-off one at each corner (doc/integration.rst,
Hand-off views).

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
    make signoff           # both levels from the checkout to GDS, the timing ECO, the sign-off command on each,
                           # the scan flush, the clock and area scripts, the offset table,
                           # flat timing and the abstract against flat
    make channel-final     # bsf_channel to GDS
    make channel-views     # its LEF and Liberty (SS, TT, FF), one corner a session
    make top-final         # bsf_top to GDS on the partition's views
    make top-eco           # timing ECO on the routed top (Vt swaps), final report and GDS again
    make signoff-channel   # the sign-off command on one level (also signoff-top)
    make metrics           # utilization, skew, insertion, offsets, hold-buffer and SLVT shares
    make flat-timing       # both levels' netlists and parasitics as one design, both modes and corners
    make offset-table      # every scheduled core_clk offset against constraints/clock_plan.csv, SS and FF
    make abstract-compare  # the top on the partition's abstract against the flat design, by endpoint
    make views             # hand-off views of both levels in build/views, with a MANIFEST
    make trunk-table       # the top's core_clk trunk net by net: layers, stage delays at SS and FF
    make clock-levels LEVEL=bsf_top LEVELS_CORNER=FF
                           # a level's core_clk tree stage by stage, sinks grouped by the cells
                           # above them (LEVELS_SPEF=grt reads a database's global routes)
    signoff run signoff/bsf_channel.toml --release --out build/signoff/release-channel
                           # the release run of a level, after make signoff (also bsf_top.toml,
                           # which must start after the partition's own sign-off run has ended)
    make proofs            # formal proofs that the bench's surviving mutants change no port
    tests/scan/run.sh channel   # scan flush of every chain (also top)
    make scan-flush-bad metrics-bad-channel metrics-bad-top flat-timing-bad \
         offset-table-bad abstract-compare-bad views-bad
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
