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

The routed top of record 045 (commit `19f43d3`): four partitions of
61.074 x 123.12 um along the east edge, each channel's five SRAMs in its
band, the keep-out at the south-west corner, under the M8 and M9 power
mesh. The top's global-route congestion before detailed routing is in
runs/bsf_top_grt.png (`make congestion-picture`), from the same run. The
routed partition is in runs/bsf_channel_routed.png and the partition
with its spare cells marked in runs/bsf_channel_spares.png (`make
spare-picture`), both from record 044's partition database, which record
045 repeats exactly. Record 044's top (`85a38d0`) is in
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
below comes from record 045's run of commit `19f43d3` unless a row names
another commit.

Both levels are signed off at `19f43d3` (record 045). `make signoff
CORES=14 SIGNOFF_CORES=6` from a clean clone of `7b06160` with an empty
HOME passed the partition and failed the top on one clock pin group's
slew and one data pin's slew. The two flow changes of `19f43d3` act after
placement, so in that clone, checked out at `19f43d3`, the top's results
from the clock tree on were removed and `make signoff` ran again: the top
from the tree to GDS with its ECO, then every sign-off and project step.
It gave SIGNOFF PASS for `bsf_channel` (26 passed) and `bsf_top` (28
passed) in `func` and `shift` at SS, TT and FF, with all ten steps
passing; `signoff run --release` in the same clone gave SIGNOFF PASS for
`bsf_channel` (27 passed) and `bsf_top` (29 passed, started after
both levels' own sign-off runs had ended), and `make views` on these
databases gave VIEWS PASS with 31 views. The partition's netlist and
routed database equal record 044's. This is not a one-piece run from a
clean clone of `19f43d3`. At `d40ffba` (the RTL
and bench of `19f43d3`) the function checks (`signoff run ... --only
lock,design,bench,coverage,mutants`) pass at both levels. CI (`.ci/run`
in a clean clone of `19f43d3`, empty HOME): 11 passed, 0 failed in 761 s.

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
| partition utilization (cells and taps) | 52% (51.5% to 52.5%) | 52.48% | `make metrics-channel`, `make check-floorplan` |
| partition setup / hold, SS to FF, both modes | no violation | +10.1 ps / +4.1 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.41% | sign-off |
| partition skew, core_clk / lnk_clk | 80 ps | 44.5 / 14.9 ps SS, 34.5 / 11.9 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 180.4 ps SS, 128.0 ps FF (tree 135.9 to 180.4 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 4.1% | `make metrics-channel` |
| SLVT share | 35% at most | 8.5% partition, 11.5% top (SLVT cells over standard cells by count, without taps, fill and decap) | `make metrics`, `make check-floorplan` |
| scan flush | every chain | 12 of 12 (partition, 4,832 flops), 64 of 64 (top) | `make signoff` |
| spare cells | at least 1% of placed cells, every register within 35 um of a cluster | partition 256 (16 clusters, 1.04%, worst register 22.7 um), top 640 (40 clusters) | `make check-floorplan`, `make views` |
| plain channels | 12 um at most | 18 at the top, widest 11.92 um (keep-out to channel 0's first column); none in the partition | `make check-floorplan` |
| top outline | at most 93,700 um2 | 181.008 x 516.24 um, 93,443.6 um2 | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% (52.5% to 53.5%) | 53.32% | `make metrics-top`, `make check-floorplan` |
| top setup / hold, SS to FF, both modes | no violation | +17.4 ps (SS) / +5.8 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.46% | sign-off |
| top routing, DRC, LVS | clean | clean | sign-off |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 40.0 ps SS, 35.4 ps FF (level); 90.3 / 68.4 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 345.9 ps SS, 257.1 ps FF (top registers 305.9 to 345.9 ps at SS); 396.2 ps to any flop | `make metrics-top` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins -13.1 to +3.4 ps (SS) and -11.2 to +6.1 ps (FF) from plan (median - 100 / - 70 ps), partition pins 201.8 to 212.3 / 149.0 to 159.6 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 6.5% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +14.0 ps (SS), hold +4.1 ps (FF, inside the partitions' corner turns, as in the partition's own run) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 186.2 mW top with four partitions and 20 SRAMs, 7.20 mW a partition | sign-off |

Nothing is open against the specification: signoff/pending is empty.

Thin margins: the top's registers reach 345.9 ps at SS, 4.1 ps inside
the 350 ps limit and 5.9 ps over the clock budget's own 340 ps line
(R46), and the hierarchy's skew is 90.3 ps against 100 ps; the top's
setup rests on its timing ECO, which swapped 163 cells to SLVT on the
status entries (record 045); its hold is +5.8 ps at FF on the model and
flat timing reads +4.1 ps inside the partitions; the partition's setup
is +10.1 ps on the input path from `cfg_addr` into the read data; the
partition's utilization is 52.48%, 1.5 um2 of cells under the window's
52.5% (specification, Floorplan, Outlines), so any cell added to it
needs room found first.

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
were not run on record 045's databases. The design review's R46 and R47 stay open.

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
