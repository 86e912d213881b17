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

The routed top of record 048 (commit `2114810`): four partitions of
61.074 x 123.12 um along the east edge, each channel's five SRAMs in its
band, the keep-out at the south-west corner, under the M8 and M9 power
mesh. The top's global-route congestion before detailed routing is in
runs/bsf_top_grt.png (`make congestion-picture`), from the same run. The
routed partition in runs/bsf_channel_routed.png and the partition with
its spare cells marked in runs/bsf_channel_spares.png (`make
spare-picture`) are record 047's (commit `987a267`), whose partition
databases record 048 reused. Record 047's top is in
runs/bsf_top_047_routed.png and runs/bsf_top_047_grt.png. Record 046's (`c55a94b`) are runs/bsf_top_046_routed.png,
runs/bsf_top_046_grt.png, runs/bsf_channel_046_routed.png and
runs/bsf_channel_046_spares.png. Record 045's top (`19f43d3`) is in runs/bsf_top_045_routed.png and
runs/bsf_top_045_grt.png, and record 044's partition, which record 045
repeated, in runs/bsf_channel_044_routed.png and
runs/bsf_channel_044_spares.png. Record 044's top (`85a38d0`) is in
runs/bsf_top_044_routed.png and runs/bsf_top_044_grt.png. Record 043's (`9a3ba3c`) are
runs/bsf_top_043_routed.png, runs/bsf_channel_043_routed.png,
runs/bsf_channel_043_spares.png and runs/bsf_top_043_grt.png. Release 1.4's are runs/bsf_top_041_routed.png,
runs/bsf_channel_041_routed.png, runs/bsf_channel_041_spares.png and
runs/bsf_top_041_grt.png (`00fc1bb`, record 041). Earlier pictures:
release 1.3's as runs/bsf_top_038_routed.png,
runs/bsf_channel_038_routed.png and runs/bsf_top_038_grt.png (`8bfcaac`,
record 038), runs/bsf_top_035_routed.png and
runs/bsf_channel_035_routed.png release 1.2 (`3a4e22c`, record 035),
runs/bsf_top_031_routed.png release 1.1 (`de1eb3d`, record 031),
runs/bsf_top_1.0_routed.png release 1.0 (`17507da`, record 025),
runs/bsf_top_1.1_routed.png the earlier half-buffer tree of record 028
(`8e71b0a`, not signed off), runs/bsf_top_029_routed.png the staged build
of the tree with feeds (record 029), and runs/bsf_top_033_routed.png
release 1.2's first candidate (`ce1fd7b`, record 033, not signed off).

## Status

The main branch carries change request 1.5 (STATE `[4]`, underrun seen,
and ID 0xB5F00002) and the mends of eight defects: a drain before the
first read that never ended (first when the stage never reached the
data, then when it hopped over it), settings that reached rows still in
the pipeline at a stop, a COMMIT held back by its channel's own
accesses, a READ of OFFSET in the cycle of a drain's end that returned
the value from before the stop, a response queued between pending
events, a false sample at a position reset, and events that held the
ingest (specification, RTL freeze; doc/interface.rst states each rule).
Both levels are built from this RTL by `make signoff`, and every figure
below comes from record 048's run of commit `2114810` unless a row names
another commit. The partition's databases in that run are record 047's
(commit `987a267`), whose partition flow is the same.

Records 046 and 047 lay both levels out again for the kit's wire rules
that the sign-off's deck judges on some shapes only (specification,
Implementation, Wire rules beyond the deck): the top's wide clock wires
were twice the minimum width, which breaks M6.W.3 and M7.W.3 along their
whole length, and record 045's partition (record 044's, rebuilt) had
10,267 M1 and M3 gaps between short and long edges under the manual's 25
nm. Wide clock wires are now 0.16 um, vias onto cell pins lie inside the
M1 pin, the M5 straps moved off the M3 track phase, and M1 blockages
beside the bars of C-shaped output pins keep vias off those bars during
detailed routing. Record 047's top missed the clock pin slew at TT (62.8
ps against 60 on ten registers of the position's hold gate tree, whose
leaf buffer stood 26 to 35 um from them); record 048 moves the leaf
buffers of the small `pos_clk` trees onto the centroid of their sinks
after the tree builder (specification, Implementation, Clock tree) and
runs the top again from its clock tree.

Record 048: `make signoff CORES=14 SIGNOFF_CORES=8` in a clean clone of
`2114810` with an empty HOME, from the top's clock tree stage on record
047's build folder, gave **SIGNOFF PASS for both levels**: `bsf_channel`
26 passed, `bsf_top` 28 passed (setup +21.7 ps at SS, hold +4.6 ps at
FF, clock pin slew at TT 40.3 ps at most, none over 60). `make
layout-rules` found no marker of any rule on either level's whole GDS,
and `signoff run signoff/bsf_top.toml --only drc --seed 4` passed on its
198 windows, which cover the first place of the M6.W.3 fault. `signoff
run --release` gave SIGNOFF PASS for `bsf_channel` (27 passed) and
`bsf_top` (29 passed), the top's started after the partition's own sign-off had ended.
`make views` on these databases gave VIEWS PASS with 31 views (MANIFEST
commit `2114810`, clean).

Of `make signoff`'s eleven steps, nine passed (both levels' sign-off,
both scan flushes, `metrics-top`, the offset table, flat timing, the
abstract comparison and `make layout-rules`) and two failed: the
floorplan check and `metrics-channel`, on the partition's utilization.
Open as misses:

- Partition utilization 52.51% against the window's 52.5%
  (`make check-floorplan`, `make metrics-channel`), as in records 046
  and 047: the same netlist as record 045, whose layout held 52.48%, took
  34 more hold buffers (2,177), 2.79 um2 more cells in all.
- `make signoff`'s floorplan step stops after the partition's failure,
  so it does not check the top; run alone on the same databases
  (`make -i check-floorplan CHECK_STAGE=6_final`) the top passes every
  floorplan check (utilization 53.33%, widest plain channel 11.92 um, 640
  spare cells).

The RTL and bench are those of `d40ffba`, at which the function checks
(`signoff run ... --only lock,design,bench,coverage,mutants`) pass at both
levels (record 045); the sign-off runs above repeat them. CI (`.ci/run`
in a clean clone of `2114810` with an empty HOME) passed every step in
1,444 s, beside the views of record 048.

The partition's core keeps 0.81 um to its west and east edges, where
release 1.4 kept 1.08 um, for the captured copy of the settings that the
mends of record 043 added (specification, Floorplan, Outlines). The
outlines, pins and ports are release 1.4's.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, sign-off |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, sign-off |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, sign-off |
| line and branch coverage | 90% | 100% lines, 99.7% branches (top) | sign-off function checks |
| mutants caught | 85% of 30, 70% of 20 control | top 96.7%, 90.0%; partition 96.7%, 95.0% | sign-off function checks |
| partition outline | 1:2, at most 7,520 um2 | 61.074 x 123.12 um, 7,519.4 um2 | sign-off |
| partition utilization (cells and taps) | 52% (51.5% to 52.5%) | **52.51%, missed** (record 045's layout: 52.48%) | `make metrics-channel`, `make check-floorplan` |
| partition setup / hold, SS to FF, both modes | no violation | +12.6 ps / +2.2 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.37% VDD, 0.41% VSS | sign-off |
| partition skew, core_clk / lnk_clk | 80 ps | 41.7 / 15.3 ps SS, 31.8 / 12.2 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 178.6 ps SS, 127.1 ps FF (tree 136.8 to 178.6 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 4.2% | `make metrics-channel` |
| SLVT share | 35% at most | 8.5% partition, 11.1% top (SLVT cells over standard cells by count, without taps, fill and decap) | `make metrics`, `make check-floorplan` |
| scan flush | every chain | 12 of 12 (partition, 4,832 flops), 64 of 64 (top) | `make signoff` |
| spare cells | at least 1% of placed cells, every register within 35 um of a cluster | partition 256 (16 clusters, 1.03%, worst register 22.7 um), top 640 (40 clusters, 2.53%, worst register 30.8 um) | `make check-floorplan` |
| plain channels | 12 um at most | 18 at the top, widest 11.92 um (keep-out to channel 0's first column); none in the partition | `make check-floorplan` |
| top outline | at most 93,700 um2 | 181.008 x 516.24 um, 93,443.6 um2 | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% (52.5% to 53.5%) | 53.33% | `make metrics-top`, `make check-floorplan` |
| top setup / hold, SS to FF, both modes | no violation | +21.7 ps (SS) / +4.6 ps (FF; +9.2 ps at SS) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top clock pin slew | 60 ps at TT | 40.3 ps (`u_status.g_entry[3]`, core_clk); none of 3,783 register clock pins over (record 047: 62.8 ps on 10 pins of the position's hold gate tree, missed) | sign-off `clocks` |
| top IR drop | 2.5% | 1.78% VDD, 1.46% VSS | sign-off |
| top routing, DRC, LVS | clean | clean | sign-off |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 38.5 ps SS, 27.2 ps FF (level); 78.4 / 59.4 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 346.9 ps SS, 250.2 ps FF (top registers 308.5 to 346.9 ps at SS); 386.9 ps to any flop | `make metrics-top` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins -15.2 to +3.0 ps (SS) and -13.2 to +1.8 ps (FF) from plan (median - 100 / - 70 ps), partition pins 199.8 to 205.0 / 147.7 to 152.9 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 6.6% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +21.7 ps (SS), hold +2.2 ps (FF, inside the partitions, as in the partition's own run) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 186.4 mW top with four partitions and 20 SRAMs, 7.21 mW a partition | sign-off |
| the kit's wire rules beyond the deck (W.3 of M4 to M7; spacing by edge length on M1 to M3, M8, M9), whole GDS | none broken (ASAP7 PDK Design Rule Manual) | none at either level (records 047 and 048; record 046: 15 and 116 M1.S.2 gaps of 18 nm) | `make layout-rules` |
| top DRC in the windows of `--seed 4` | clean | clean (198 of 988 windows; records 047 and 048) | `signoff run signoff/bsf_top.toml --only drc --seed 4` |

Both levels' sign-off passes; signoff/pending is empty. Of the
project's own checks the partition's utilization (52.51%) misses, as
listed above.

Thin margins: the top's registers reach 346.9 ps at SS, 3.1 ps inside
the 350 ps limit and 6.9 ps over the clock budget's own 340 ps line
(R46); flat timing reads +2.2 ps of hold inside the partitions; the
partition's setup is +12.6 ps and the top's hold +4.6 ps at FF. The
split's net runs 129.9 um on M5 at the default width beside 129.2 um of
wide M7, and its stage reads 53 ps at SS where the plan gives 35 (record
046).

Also known: the top's mutant survivors 22, 98 and 103 change no port, by
the proofs outside the sign-off (`make proofs`, record 101); the
partition's survivors 10 (the link FIFO's core-side synchronizer without
its asynchronous reset) and 97 (corner-turn registers kept through a
core reset) pass a core reset between two clock edges and are argued,
not proved, to change no port (record 044); the SRAM model has a typical
view only (doc/integration.rst, SRAM model); the bench's model does not
model the samples that a core reset ignores on the `pos_clk` side, and
returns a committed set to READs from the committing read where the
interface note reads the value in force, and no case tests either; no
case puts a lap change in the cycle of STRIPE_END or the next, or wraps
the accumulator; the OFFSET cases of record 045 check READ values, not
the link after the next START; `make trunk-table` and `make clock-levels`
were not run on the databases of records 046 to 048. The design review's R46 and R47 stay open.

### Release 1.5's metal change (not signed off)

Change request 1.5 was first made in metal on release 1.4's routed top
with its spare cells (specification, Change request 1.5; record 042). It
was not signed off: the detailed router left new nets unrouted or moved
untouched nets and masks up to V6. That flow (`make base`,
`make top-change` and the `[frozen]` sign-off) runs at commit `fcc3ef2`,
and the new layouts of records 043 and 044 do not need it;
its scripts stay in the tree outside the build (flow/scripts/change_eco.tcl,
scripts/base_check.py, scripts/mask_diff.py, scripts/change_summary.py,
flow/base/checksums.txt). The layout on the main branch is the new run
above, which carries the change in its synthesized logic.

### Earlier releases

Release 1.4 (`00fc1bb`, record 041) was signed off with every target met
(`make signoff CORES=12` from a clean clone: SIGNOFF PASS 26 and 28,
release runs 27 and 29); releases 1.3 (`8bfcaac`, record 038), 1.2
(`3a4e22c`, record 035), 1.1 (`de1eb3d`, record 031) and 1.0 (`17507da`,
record 025) likewise. Each stays buildable with `make signoff` from its
own commit, with its figures in its README and records.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its OpenROAD,
OpenSTA and Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog,
KLayout with its Python module (`make layout-rules`), ImageMagick (pictures only),
SymbiYosys with ABC and Yices (`make proofs` only) and Python 3. The ASAP7 kit and its
fakeram are read where the flow installs them.

The sign-off's DRC runs the flow's KLayout deck on sampled windows of a
level. That deck measures the width rule W.3 of M4 to M7 only on pieces
shorter than 0.64 um (0.48 um on M4, M5), and never reports a gap between a
short edge and a long one on M1 to M3, M8 and M9 (tip to side, S.2) nor the
M1 to M3 S.5 pairs; the sign-off counts M1.S.2 and M1.S.4-5 among the rules
that stock blocks break and does not judge them. Since nothing fails in the
sign-off for these rules, no pending row can hold them: `make layout-rules`
(scripts/layout_rules.py, held to a faulty layout by `make layout-rules-bad`)
stands in for them on the whole GDS of both levels (specification,
Implementation, Wire rules beyond the deck).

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
    make top-eco           # timing ECO on the routed top (Vt swaps for setup, slew and hold), final
                           # report and GDS again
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
    make layout-rules      # the kit's wire rules that the deck judges on some shapes only (W.3 of
                           # M4 to M7, spacing by edge length on M1 to M3, M8 and M9) on both
                           # levels' whole GDS; also a step of make signoff
    make proofs            # formal proofs that the bench's surviving mutants change no port
    tests/scan/run.sh channel   # scan flush of every chain (also top)
    make check-floorplan-bad check-floorplan-bad-top scan-flush-bad metrics-bad-channel metrics-bad-top \
         flat-timing-bad offset-table-bad abstract-compare-bad views-bad layout-rules-bad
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
