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

The routed top of release 1.1 (commit `de1eb3d`, record 031): four
partitions along the east edge, each channel's five SRAMs in its band, the
keep-out at the south-west corner, under the M8 and M9 power mesh. The
routed partition is in runs/bsf_channel_routed.png, and release 1.0's
routed top (commit `17507da`, record 025) in runs/bsf_top_1.0_routed.png.
runs/bsf_top_1.1_routed.png is the earlier half-buffer tree of record 028
(`8e71b0a`, not signed off), runs/bsf_top_029_routed.png the staged
build of the tree with feeds (record 029), and runs/bsf_top_033_routed.png
release 1.2's candidate (`ce1fd7b`, record 033, not signed off).

## Status

Release 1.1 (commit `de1eb3d`) is the signed-off release, and everything
in this section up to the list of open items describes it. To rebuild it,
check out `de1eb3d` and run `make signoff`. Release 1.0 (commit `17507da`,
record 025) stays buildable the same way from its own commit, and its
figures are in its README and record 025.

Release 1.2 is not signed off. Its candidate, commit `ce1fd7b` (the head
of main builds the same design), makes the top's core_clk trees one cell
shallower below the feeds, copies the ingest's beat gate, splits each band
between two feeds, keeps the taps off the split's column and plans both
levels' clock arrivals as one budget (specification, Clocking, core_clk
budget; records 032 and 033). Built with `make signoff` in one piece from
a clean clone with an empty HOME (record 033), it meets the top's insertion
at SS for the first time, 347.3 ps against 350 ps (254.7 ps at FF), with
top skew 39.4 / 31.0 ps, hierarchy skew 91.2 / 66.0 ps, hold-buffer share
7.0% and the offset table at 24 of 24. The partition's sign-off passed
(SIGNOFF PASS, 26 passed) and every project script passed, but the top's
sign-off failed on the DRC deck: four M6.W.3 markers on two short
double-width M6 jogs where the split's wide net steps around a module
gate's clock net on the spine's column (design review, R49). Its other 27
checks passed (setup +14.3 ps, hold +6.5 ps, IR drop 1.42%, power
184.12 mW). No release run, views or pictures were made of it.

The head of main adds a rule that gives the split twice the width on M7
only (`CLOCK_SPLIT_WIDTH`, design review R49). Built in this workspace's
build on the same placement and partition (record 034, not in one piece
from a clean clone), its top passes the DRC deck and every design check
of the sign-off (setup +16.8 ps, hold +6.7 ps, insertion 348.0 ps at SS,
hierarchy skew 91.1 ps); the run still reads SIGNOFF FAIL on `levels` (the
partition's GDS was written again after its own sign-off in that build)
and `record` (compared with release 1.1's recorded figures). Release 1.2
needs `make signoff` in one piece from a clean clone of the head, then the
release runs and `make views`.

Release 1.1 changes only the top's core_clk tree against release 1.0: a
trunk of BUFx12f stages up to 200 um long on M7 and M6 at twice the width,
two half buffers that each drive a tap for each of their partitions'
clock pins and a feed for each of their bands, and band trees sized to
their loads below the feeds (records 026 to 029). The RTL, the testbench,
the partition and every constraint but the clock plan's rows are release
1.0's. Its design, constraints and flow are those of `c23ee44`; the commits
after it up to `de1eb3d` change the README, the design review, records,
runs/runs.csv and runs/signoff.csv.

Both levels of release 1.1 are signed off: `make signoff CORES=14
SIGNOFF_CORES=6` from a clean clone of `de1eb3d` with an empty HOME, in
one piece from RTL to GDS at both levels with the timing ECO and every
check (record 031), gave SIGNOFF PASS for `bsf_channel` (26 passed) and
`bsf_top` (28 passed) in `func` and `shift` at SS, TT and FF, and `signoff
run --release` in the same clone gave SIGNOFF PASS for `bsf_channel` (27
passed) and `bsf_top` (29 passed), the top's on its second run (its first
started before the partition's sign-off had ended and failed on `levels`
and `record`; record 031). Every figure below comes from record 031's run
unless a row names another record; runs/runs.csv lists every run, and
runs/signoff.csv holds release 1.1's sign-off figures.

One target of release 1.1 is not met: the top's core_clk insertion,
396.0 ps at SS against 350 ps within a level (290.3 ps at FF meets it).
`make signoff` reports it as its one failed step (`metrics-top`, 8 of 9
steps pass) and exits non-zero. It stands in signoff/pending with release
1.2's candidate figures.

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
| SLVT share | 35% at most | 7.5% partition, 13.1% top | `make metrics` |
| scan flush | every chain | 12 of 12 (partition, 4,700 flops), 64 of 64 (top, 22,362 flops) | `make signoff` |
| top setup / hold, SS to FF, both modes | no violation | +11.9 ps (SS) / +4.9 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.36% VDD, 1.30% VSS | sign-off |
| top routing, DRC, LVS | clean | clean (0 router violations) | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% | 52.7% | `make metrics-top` |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 44.2 ps SS, 33.5 ps FF (level); 71.8 / 55.7 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 396.0 ps SS (open), 290.3 ps FF; 407.0 ps to any flop | `make metrics-top` |
| core_clk trunk | (plan: BUFx12f up to 200 um on wide M7, 25.3 ps per 100 um at SS, 19.4 at FF) | single-load stages 30.3 ps per 100 um at SS, 23.8 at FF; the 161 um straight stage on wide M7 24.6 / 19.5; the split's 131 um branches on M5 at 52.3 and 52.8 ps at SS | `make trunk-table` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins 101.8 to 123.2 ps (SS) and 68.2 to 87.5 ps (FF) ahead of the median (plan 110 / 78), partition pins 213.7 to 218.8 / 161.0 to 166.1 ps (plan 215 / 165) | `make offset-table` |
| top hold buffers | under 10% of cell area | 7.3% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +8.0 ps (SS), hold +2.5 ps (FF, the partition's own worst) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 185.5 mW top with four partitions and 20 SRAMs, 6.9 mW a partition | sign-off |

Open, and listed in signoff/pending with its figures:

- the top's insertion: release 1.1's registers sit 351.8 to 396.0 ps after
  the core_clk pin at SS against 350 ps within a level. Release 1.2's
  candidate meets it (307.9 to 347.3 ps, record 033) but is not signed off
  (R49; record 034 passes the deck with the split's rule, not in one
  piece), and misses its clock budget's own 340 ps line by 7.3 ps and its
  90 ps hierarchy-skew line by 1.2 ps; the half buffers' stage, 54.4 to
  55.9 ps after the split at SS with six loads each, limits both.

Also known: the top's timing rests on a timing ECO on the routed database
(one cell swapped for hold in release 1.1, none for setup; record 031,
specification, Implementation); the proofs that the bench's three
surviving mutants change no port are outside the sign-off (`make proofs`,
record 101); the SRAM model has a typical view only (doc/integration.rst,
SRAM model). The design review's R8, R19 and R39 are closed on release
1.2's candidate (record 033); R46 and R47 are open, and R49 waits for a
run in one piece.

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
