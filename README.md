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

The routed top of release 1.0 (commit `17507da`, record 025): four
partitions along the east edge, each channel's five SRAMs in its band, the
keep-out at the south-west corner, under the M8 and M9 power mesh. The
routed partition is in runs/bsf_channel_routed.png, and the routed top of
release 1.1's one-piece build of `8e71b0a` (record 028, not signed off) in
runs/bsf_top_1.1_routed.png.

## Status

Release 1.0 (commit `17507da`) is the signed-off release, and everything in
this section up to the list of open items describes it. To rebuild it,
check out `17507da` and run `make signoff`.

Release 1.1 is open. The checkout carries its clock tree: a trunk of
BUFx12f stages up to 200 um long on M7 and M6 at twice the width, band
trees sized to their loads and fed from the trunk's two half buffers
(specification, Clocking; records 026 and 027), with the short clock nets
on the signal layers and the branch nets at the default width (commits
`df4e3bf`, `8e71b0a`, record 028). `make signoff` in one piece from a clean
clone of `8e71b0a` built both levels to GDS (the top's detailed routing
clean in 76 minutes) and gave SIGNOFF PASS for `bsf_channel`; the top got
SIGNOFF FAIL on hold at FF (17 endpoints down to -11.3 ps, after the
swap-only timing ECO), on the slew of two data pins at SS (0.345 ns
against 0.32) and on DRC (178 width markers at the wrong-way jogs of the
double-width band-tree clock nets). Extracted, the top's registers sit 329.5 to 388.1 ps after
the core_clk pin at SS (release 1.0: 396.7 to 442.9) and 241.2 to 296.9 ps
at FF, but the skew across the hierarchy is 113.4 ps at SS against 100, and
10 of 20 SRAM offsets miss their plan at each corner. The trunk measures
25.0 ps per 100 um at SS and 19.6 at FF on wide M7, as calculated; the
limit is now the two half buffers, each driving its taps, band trees and
SRAM feeds as one unbuffered net of 374 or 439 um (44 to 103 ps at SS).
These misses stand in signoff/pending; release 1.1 is not released
(record 028).

Release 1.0 is commit `17507da`; its design, constraints and flow are
those of `869808a`, and the commits after it change documents, records
and one bad-input test of the project's scripts (record 025). Both levels are signed off: `make signoff` from a clean clone of
`17507da` with an empty HOME, in one piece from RTL to GDS at both levels
with the timing ECO and every check (151 minutes, record 025), gave
SIGNOFF PASS for `bsf_channel` (26 passed) and `bsf_top` (28 passed) in
`func` and `shift` at SS, TT and FF, and `signoff run --release` in the
same clone gave SIGNOFF PASS for `bsf_channel` (27 passed) and `bsf_top`
(29 passed). The run repeated to the digit the figures of record 024,
whose top was built at `33a9b6b` and taken through the ECO at `869808a`
in the same checkout. Every figure below comes from record 025's run
unless a row names another record; runs/runs.csv lists every run.

One target is not met: the top's core_clk insertion, 442.9 ps at SS
against 350 ps within a level (326.7 ps at FF meets it); `make signoff`
reports it as its one failed step (`metrics-top`, 8 of 9 steps pass) and
exits non-zero. It stands in
signoff/pending with the partition tree's plan window, which the
specification's clock plan sets tighter than any target.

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
| partition IR drop | 0.5% | 0.36% | sign-off |
| partition utilization (cells and taps) | 52% | 49.5% | `make metrics-channel` |
| partition skew, core_clk / lnk_clk | 80 ps | 59.4 / 13.4 ps SS, 45.3 / 11.1 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 184.5 ps SS, 129.4 ps FF (plan 110 to 170 ps at SS, open) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 3.9% | `make metrics-channel` |
| SLVT share | 35% at most | 7.5% partition, 15.5% top | `make metrics` |
| scan flush | every chain | 12 of 12 (partition), 64 of 64 (top) | `make signoff` |
| top setup / hold, SS to FF, both modes | no violation | +26.7 ps (SS) / +4.9 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.65% VDD, 1.33% VSS | sign-off |
| top routing, DRC, LVS | clean | clean (0 router violations) | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% | 52.6% | `make metrics-top` |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 46.2 ps SS, 40.3 ps FF (level); 72.2 / 55.3 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 442.9 ps SS (open), 326.7 ps FF; 449.4 ps to any flop | `make metrics-top` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks (20 SRAM pins, 4 partition pins) at SS and FF | `make offset-table` |
| top hold buffers | under 10% of cell area | 7.8% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +23.5 ps SS, hold +2.5 ps FF (+4.0 ps on the boundary path that missed by 1.0 ps before the ECO's hold pass, record 023) | `make flat-timing` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 186.5 mW top with four partitions and 20 SRAMs, 6.9 mW a partition | sign-off |

Open, and listed in signoff/pending with their figures:

- the top's insertion: its registers sit 396.7 to 442.9 ps after the
  core_clk pin at SS against 350 ps within a level (release 1.1's build:
  388.1 ps, with the hierarchy skew at 113.4 ps). The trunk reaches the
  taps at about 250 ps over 516 um and the band trees add about 150 to
  195 ps; feeding the band trees from earlier trunk points gains little
  while the partitions' registers, at 377 to 449 ps, set the window across
  the hierarchy (records 022, 023);
- the partition's tree at 125 to 185 ps against the clock plan's 110 to
  170 ps (record 021); the partition's own 350 ps and 80 ps are met.
  Release 1.1's plan widens the window to 120 to 190 ps, which holds only
  with the top's earliest register at 305 ps or later (design review,
  R28); on release 1.1's extracted top the bound is 176 ps (record 028);
- release 1.1's build only (record 028): the top's hold at FF (17
  endpoints, down to -11.3 ps; 19 in flat timing), the slew of two data
  pins at SS (0.345 ns against 0.32) and 178 M6/M7 width markers on the
  band trees' double-width clock nets, which sign-off reports as failed.

Also known: the top's timing rests on a timing ECO on the routed database
(400 cells to SLVT for setup, one to a slower flavor for hold; record 023,
specification, Implementation); the proofs that the bench's three surviving
mutants change no port are outside the sign-off (`make proofs`, record
101); the SRAM model has a typical view only (doc/integration.rst, SRAM
model). The design review's R8 and R19 stay open on the insertion figure.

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
