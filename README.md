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

The routed top of release 1.4 (commit `00fc1bb`, record 041): four
partitions of 61.074 x 123.12 um along the east edge, each channel's five
SRAMs in its band, the keep-out at the south-west corner, under the M8 and
M9 power mesh. The routed partition is in runs/bsf_channel_routed.png, the
partition with its spare cells marked in runs/bsf_channel_spares.png
(`make spare-picture`), and the top's global-route congestion before
detailed routing in runs/bsf_top_grt.png (`make congestion-picture`), all
from record 041's run. Earlier pictures: release 1.3's as
runs/bsf_top_038_routed.png, runs/bsf_channel_038_routed.png and
runs/bsf_top_038_grt.png (`8bfcaac`, record 038),
runs/bsf_top_035_routed.png and runs/bsf_channel_035_routed.png release
1.2 (`3a4e22c`, record 035), runs/bsf_top_031_routed.png release 1.1
(`de1eb3d`, record 031), runs/bsf_top_1.0_routed.png release 1.0
(`17507da`, record 025), runs/bsf_top_1.1_routed.png the earlier
half-buffer tree of record 028 (`8e71b0a`, not signed off),
runs/bsf_top_029_routed.png the staged build of the tree with feeds
(record 029), and runs/bsf_top_033_routed.png release 1.2's first
candidate (`ce1fd7b`, record 033, not signed off).

## Status

### Release 1.5 (change request 1.5, open)

Release 1.5 adds STATE `[4]`, underrun seen, one per channel, and moves
ID to 0xB5F00002 (doc/interface.rst, Registers), made in metal on release
1.4's routed top with its spare cells (specification, Change request 1.5;
record 042). On the main branch `make signoff` rebuilds release 1.4 from
`00fc1bb` and checks it against the committed checksums (`make base`),
takes its partition unchanged, wires 35 spares of six clusters on its top
(`make top-change`), and runs the sign-off with `[frozen]` at both levels.

Release 1.5 is not signed off, and release 1.4 below stays the signed-off
release. What holds (record 042):

- The RTL change, the model and the bench: every bench run passes at 16
  and 12 columns, with the new run `underrun` (all four channels: set,
  held across STOP, a refused START and further underruns, cleared by
  START, 0 after reset, an underrun in the cycle of an accepted START);
  `make mutants-change` catches 11 of 11 mutants of the new logic; the
  sign-off's function checks on `08126da` give lines 99.7%, branches
  99.1%, mutants 96.7% and 90.0% (CI, 11 passed).
- The base: `make base` rebuilt release 1.4 in a clean clone and matched
  all six committed checksums; `make base-check-bad` fails on a doctored
  DEF.
- The netlist change: the sign-off's equivalence proves the patched top
  equal to the changed RTL (3,620 of 3,620 registers, 554 outputs) and
  finds the unpatched base different (48 status entry bits, 4 flags). No
  cell is added, removed, moved or resized; 35 spares of six clusters are
  used.
- The partition: its own sign-off in the release clone gave SIGNOFF PASS
  (27 passed) with `[frozen]` at 0 changes on netlist, base layers, pins,
  outline and every layer, and its release run SIGNOFF PASS (28 passed).

What is open: the top's routed change. In the release clone's routed top
(`086b49e`) the 31 new nets were left unrouted (31 opens at sign-off),
because the global router's incremental session was opened after the
spares were wired; `b6d8e83` opens it first, and its route in the release
clone gave every new net its wires but changed about 620 untouched nets
and the masks up to V6 (record 042, trial 9, not traced and not signed
off). The detailed router also left the M2-M4
guides for M5 and M6 and moved kept clock nets on M6 and M7, so the change
is not confined to M1-M4; the top holds M8, M9 and V6 to V8, which trial 9 breaks on V6, and
`scripts/mask_diff.py` lists every changed layer with its nets. signoff/pending
lists the top's failed items. The top's release run, `make views` and the
own checks on a routed change have not run. The review of the change plan
(doc/design_review.rst, R72 to R82) leaves R72 to R77 open on these runs.

Release 1.4 (commit `00fc1bb`) is the signed-off release, and every target
of the specification is met by it. Everything in this section describes
it; every figure comes from record 041's run unless a row names another
record. To rebuild it, check out `00fc1bb` and run `make signoff CORES=12`
(the thread count repeats the run exactly). The commits after it change
only records, runs/runs.csv, runs/signoff.csv (which holds release 1.4's
figures, the file that `make signoff` writes in a clone of `00fc1bb`),
pictures and documents. Releases 1.3 (`8bfcaac`, record 038), 1.2
(`3a4e22c`, record 035), 1.1 (`de1eb3d`, record 031) and 1.0 (`17507da`,
record 025) stay buildable the same way from their own commits, with
their figures in their README and records.

Both levels are signed off: `make signoff CORES=12 SIGNOFF_CORES=6` from
a clean clone of `00fc1bb` with an empty HOME, in one piece from RTL to
GDS at both levels with both timing ECOs and every check (record 041),
gave SIGNOFF PASS for `bsf_channel` (26 passed) and `bsf_top` (28 passed)
in `func` and `shift` at SS, TT and FF, with all ten steps passing;
`signoff run --release` in the same clone gave SIGNOFF PASS for
`bsf_channel` (27 passed) and `bsf_top` (29 passed, started after both
levels' own sign-off runs had ended).

Release 1.4 puts spare cells into both levels for later metal-only
changes (specification, Implementation, Spare cells; records 039 to
041). Each cluster holds 16 spares in the L flavor (two SDFHx1, one
DFFASRHQNx1, two each of NAND2x1, NOR2x1 and INVx2, one each of AND2x2,
OR2x2, INVx4, BUFx4f, AO22x1, AOI22x1 and XNOR2x2) and three tie cells,
2.52 um2 in all. The partition holds 16 clusters (256 spares, 1.07% of
its other cells, 40.4 um2 with the ties), the top 40 (640 spares, 2.64%,
100.9 um2), and no register is more than 22.1 um (partition) or 26.5 um
(top) from a cluster, against the 35 um that a change can afford. The
SDFH spares are in the scan chains and every spare flop is on core_clk's
tree. The hand-off views list every spare with its place and tie
connections and map the clusters (doc/integration.rst, Spare cells). To
hold the utilization windows with the spares, the partition is six sites
wider (61.074 x 123.12 um, 7,519.4 um2) with its core 0.54 um from the
die to the north and south, and the top is six sites wider (181.008 x
516.24 um, 93,443.6 um2), everything west of the partitions in place.
The trunk's first stage now runs on wide M7 as planned, the partition's
inferred clock gates are SLVT, and the floorplan check measures every
plain channel and shares one SLVT definition with the area report. The
RTL, the testbench and every constraint are release 1.3's.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, sign-off |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, sign-off |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, sign-off |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches | sign-off |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 90.0% | sign-off |
| partition outline | 1:2, at most 7,520 um2 | 61.074 x 123.12 um, 7,519.4 um2 | sign-off |
| partition utilization (cells and taps) | 52% (51.5% to 52.5%) | 51.85% | `make metrics-channel`, `make check-floorplan` |
| partition setup / hold, SS to FF, both modes | no violation | +11.4 ps / +2.7 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.50% VDD (0.496%), 0.44% VSS | sign-off |
| partition skew, core_clk / lnk_clk | 80 ps | 47.9 / 13.6 ps SS, 37.6 / 10.3 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 183.3 ps SS, 131.3 ps FF (tree 135.4 to 183.3 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 3.7% | `make metrics-channel` |
| SLVT share | 35% at most | 9.5% partition, 12.0% top (SLVT cells over standard cells by count, without taps, fill and decap) | `make metrics`, `make check-floorplan` |
| scan flush | every chain | 12 of 12 (partition, 4,732 flops), 64 of 64 (top, 22,570 flops) | `make signoff` |
| spare cells | at least 1% of placed cells, every register within 35 um of a cluster | partition 256 (16 clusters, 40.4 um2, 1.07%, worst register 22.1 um), top 640 (40 clusters, 100.9 um2, 2.64%, 26.5 um) | `make check-floorplan`, `make views` |
| plain channels | 12 um at most | 18 at the top, widest 11.92 um (keep-out to channel 0's first column); none in the partition | `make check-floorplan` |
| top outline | at most 93,700 um2 | 181.008 x 516.24 um, 93,443.6 um2 | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% (52.5% to 53.5%) | 53.19% | `make metrics-top`, `make check-floorplan` |
| top setup / hold, SS to FF, both modes | no violation | +24.5 ps (SS) / +2.9 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.31% VDD, 1.46% VSS | sign-off |
| top routing, DRC, LVS | clean | clean (0 router violations) | sign-off |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 37.0 ps SS, 27.3 ps FF (level); 90.1 / 66.5 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 336.8 ps SS, 245.7 ps FF (top registers 299.8 to 336.8 ps at SS); 389.9 ps to any flop | `make metrics-top` |
| core_clk trunk | (plan: BUFx12f up to 200 um on wide M7, 25.3 ps per 100 um at SS, 19.4 at FF) | single-load stages 28.8 ps per 100 um at SS, 22.2 at FF; the first stage on wide M7 (150.7 um, 38.1 ps at SS); the split's net on wide M7 (258.4 um) at 50.4 and 50.7 ps at SS | `make trunk-table` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins -11.5 to +3.4 ps (SS) and -10.0 to +3.8 ps (FF) from plan (median - 100 / - 70 ps), partition pins 200.5 to 203.3 / 148.4 to 151.2 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 6.6% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +24.5 ps (SS), hold +2.7 ps (FF, a partition's spare flop to the next scan input) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 186.4 mW top with four partitions and 20 SRAMs, 7.26 mW a partition | sign-off |

Nothing is open against the specification: signoff/pending is empty.
The project's own budget lines (specification, Clocking, core_clk budget)
now hold too: the top's registers reach 336.8 ps at SS against the 340 ps
line, and the hierarchy skew reads 90.1 ps against its 90 ps line (0.1 ps
over the line, 9.9 ps inside the 100 ps limit). The trunk's first stage
on wide M7 is 3.5 ps faster than release 1.3's at SS, and the partition's
SLVT inferred gates took its latest registers from 190.6 ps in the staged
build to 183.3 ps below the pin (release 1.3: 186.4 ps; records 039 and
041). The clock
report's informational window for the top's registers (300 to 340 ps)
fails at SS by 0.2 ps at its early end (R46).

Thin margins: the partition's IR drop is 0.496% against 0.5%, at two of
its tree's BUFx24 cells halfway between M6 supply pairs, where release 1.3
read 0.32%; the worst hold at both levels' FF is +2.7 ps in the partition,
on a bare link from a spare scan flop to the next flop's SI that the
timing ECO cannot swap (record 039); the top's worst hold is +2.9 ps after
three swaps.

Also known: the top's timing rests on a timing ECO on the routed database
(16 cells swapped to SLVT for setup at SS and 3 to slower flavors for
hold in release 1.4; the partition's ECO swapped nothing; record 041,
specification, Implementation); the proofs that the bench's three
surviving mutants change no port are outside the sign-off (`make proofs`,
record 101); the SRAM model has a typical view only (doc/integration.rst,
SRAM model). A global-route reading of the core_clk tree understates the
hierarchy skew by about 13 ps at SS (record 040). The design review's R46
and R47 stay open; R63 to R71 are the review of the spare plan.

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
    make signoff           # both levels from RTL to GDS with their timing ECOs, the sign-off command on
                           # each level, the floorplan check, the scan flush, the clock and area scripts,
                           # the offset table, flat timing and the abstract against flat
    make mutants-change    # the bench against the mutants of change request 1.5 (tests/mutants), also in CI
    make channel-final     # bsf_channel to GDS
    make channel-eco       # timing ECO on the routed partition (Vt swaps), once for each routed database
    make channel-views     # its LEF and Liberty (SS, TT, FF), one corner a session
    make top-final         # bsf_top to GDS on the partition's views
    make top-eco           # timing ECO on the routed top (Vt swaps), final report and GDS again
    make signoff-channel   # the sign-off command on one level (also signoff-top)
    make metrics           # utilization (within half a point of the target), skew, insertion, offsets,
                           # hold-buffer and SLVT shares
    make check-floorplan CHECK_STAGE=6_final
                           # utilization, pin sides, layers, keep-out, SRAM and partition places, scan plan,
                           # plain channels, spare cells
    make spare-picture     # the routed partition with its spare cells marked
    make congestion-picture LEVEL=bsf_top
                           # the global router's congestion of a level's 5_1_grt.odb as a picture
    make flat-timing       # both levels' netlists and parasitics as one design, both modes and corners
    make offset-table      # every scheduled core_clk offset against constraints/clock_plan.csv, SS and FF
    make abstract-compare  # the top on the partition's abstract against the flat design, by endpoint
    make views             # hand-off views of both levels in build/views, with a MANIFEST; the SDC
                           # files are written and read back one mode and corner a session; the
                           # spare cells listed and mapped
    make trunk-table       # the top's core_clk trunk net by net: layers, stage delays at SS and FF
    make clock-levels LEVEL=bsf_top LEVELS_CORNER=FF
                           # a level's core_clk tree stage by stage, sinks grouped by the cells
                           # above them (LEVELS_SPEF=grt reads a database's global routes)
    signoff run signoff/bsf_channel.toml --release --out build/signoff/release-channel
                           # the release run of a level, after make signoff (also bsf_top.toml,
                           # which must start after the partition's own sign-off run has ended)
    make proofs            # formal proofs that the bench's surviving mutants change no port
    tests/scan/run.sh channel   # scan flush of every chain (also top)
    make check-floorplan-bad check-floorplan-bad-top scan-flush-bad metrics-bad-channel metrics-bad-top \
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
