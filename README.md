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
runs/bsf_top_1.1_routed.png, and the staged build of the tree with feeds
at `b832842` (record 029) in runs/bsf_top_029_routed.png.

## Status

Release 1.0 (commit `17507da`) is the signed-off release, and everything in
this section up to the list of open items describes it. To rebuild it,
check out `17507da` and run `make signoff`.

Release 1.1 is open. The checkout carries its clock tree: a trunk of
BUFx12f stages up to 200 um long on M7 and M6 at twice the width, two half
buffers that each drive a tap for each of their partitions' clock pins and
a feed for each of their bands, and band trees sized to their loads below
the feeds (specification, Clocking; records 026 to 029). Record 028's
one-piece build of the earlier half-buffer tree (`8e71b0a`) failed the
top's sign-off on hold, slew and deck width markers. The tree with feeds
(commits `b832842`, `c23ee44`) has been built only in stages so far
(record 029): the top from record 028's placement onwards, on release
1.0's partition, to GDS with the timing ECO. Its detailed routing ended
clean in 64 minutes; setup at SS read +11.9 ps with no swap and hold at FF
+4.9 ps after one; flat timing, the abstract comparison, the scan flush
and the offset table (24 of 24 sinks, with the partition pins re-planned
to 215 / 165 ps) passed. Extracted, the top's registers sit 351.8 to
396.0 ps after the core_clk pin at SS and 256.8 to 290.3 ps at FF, with a
skew of 44.2 / 33.5 ps in the level and 71.8 / 55.7 ps across the
hierarchy, and the trunk measures 24.6 ps per 100 um at SS on its straight
stage of wide M7. In that staged build the sign-off command gave SIGNOFF PASS for `bsf_top` (28 passed) and `bsf_channel` (26 passed). `make signoff CORES=14`
in one piece from a clean clone of `2fd04e1` with an empty HOME (record
030) built both levels to the same bytes as record 029 (the top's
placement, final netlist and SPEF; the partition is release 1.0's) and
gave SIGNOFF PASS for `bsf_channel` (26 passed) and `bsf_top` (28
passed); of the project's scripts only `metrics-top` failed, on the top's
insertion (396.0 ps at SS against 350), which stays open in
signoff/pending. `signoff run --release` gave SIGNOFF PASS for
`bsf_channel` (27 passed); the top's release run, `make views` and the
README's release table for release 1.1 are still to do, so release 1.0
stays the signed-off release.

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

- the top's insertion: release 1.0's registers sit 396.7 to 442.9 ps
  after the core_clk pin at SS against 350 ps within a level. Release
  1.1's staged build brings them to 351.8 to 396.0 ps (record 029): the
  feeds come at 221 to 232 ps and the band trees below them take the rest,
  and the split's branches run on M5 at the default width (design review,
  R39).

Release 1.0's own rows for the partition's tree window (125 to 185 ps
against the plan's 110 to 170 ps) and for release 1.1's first build's
hold, slew and width markers left signoff/pending with the plan of
release 1.1 and the build of record 029; release 1.0's figures in the
table above are unchanged.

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
