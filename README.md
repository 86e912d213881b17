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

The routed top of record 043 (commit `9a3ba3c`): four partitions of
61.074 x 123.12 um along the east edge, each channel's five SRAMs in its
band, the keep-out at the south-west corner, under the M8 and M9 power
mesh. The routed partition is in runs/bsf_channel_routed.png, the
partition with its spare cells marked in runs/bsf_channel_spares.png
(`make spare-picture`), and the top's global-route congestion before
detailed routing in runs/bsf_top_grt.png (`make congestion-picture`), all
from record 043's databases. Release 1.4's are runs/bsf_top_041_routed.png,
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
and ID 0xB5F00002) and the mends of five defects seen at the ports: a
drain before the first read that never ended, settings that reached rows
still in the pipeline at a stop, a response queued between pending
events, a false sample at a position reset, and events that held the
ingest (specification, RTL freeze; doc/interface.rst states each rule).
Both levels are built anew from this RTL by `make signoff`, and every
figure below comes from record 043's run of commit `9a3ba3c` unless a row
names another record.

Both levels are signed off: `make signoff CORES=14 SIGNOFF_CORES=6` from
a clean clone of `9a3ba3c` with an empty HOME, in one piece from RTL to
GDS at both levels with both timing ECOs and every check (record 043),
gave SIGNOFF PASS for `bsf_channel` (26 passed) and `bsf_top` (28 passed)
in `func` and `shift` at SS, TT and FF, with all ten steps passing (exit 0
after 7,366 s); `signoff run --release` in the same clone gave SIGNOFF
PASS for `bsf_channel` (27 passed) and `bsf_top` (29 passed, started after both levels' own sign-off runs had ended). `make views VIEWS_CORES=4` in the clone: VIEWS PASS, 31 views, MANIFEST naming `9a3ba3c`. The 14 threads repeat
the run exactly: a build in the working tree at 14 threads gave the same
netlists and DEFs. CI (`.ci/run` in a clean clone of `9a3ba3c`, empty
HOME): 11 passed, 0 failed in 773 s.

The partition's core now keeps 0.81 um to its west and east edges, where
release 1.4 kept 1.08 um, because the mends' captured copy of the
settings (96 flops with their read select and hold buffers) took the
first routed partition to 52.75% of the old core (specification,
Floorplan, Outlines). The outlines, pins and ports are release 1.4's.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, sign-off |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, sign-off |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, sign-off |
| line and branch coverage | 90% | 100% lines, 99.4% branches | sign-off |
| mutants caught | 85% of 30, 70% of 20 control | 96.7%, 90.0% | sign-off |
| partition outline | 1:2, at most 7,520 um2 | 61.074 x 123.12 um, 7,519.4 um2 | sign-off |
| partition utilization (cells and taps) | 52% (51.5% to 52.5%) | 52.34% | `make metrics-channel`, `make check-floorplan` |
| partition setup / hold, SS to FF, both modes | no violation | +19.3 ps / +4.7 ps | sign-off |
| partition DRC, LVS, routing | clean | clean | sign-off |
| partition IR drop | 0.5% | 0.46% | sign-off |
| partition skew, core_clk / lnk_clk | 80 ps | 48.0 / 17.3 ps SS, 39.0 / 11.0 ps FF | `make metrics-channel` |
| partition insertion | 350 ps | 180.5 ps SS, 130.2 ps FF (tree 132.6 to 180.5 ps at SS, plan 120 to 190) | `make metrics-channel` |
| partition hold buffers | under 8% of cell area | 4.2% | `make metrics-channel` |
| SLVT share | 35% at most | 19.2% partition, 11.3% top (SLVT cells over standard cells by count, without taps, fill and decap) | `make metrics`, `make check-floorplan` |
| scan flush | every chain | 12 of 12 (partition, 4,832 flops), 64 of 64 (top) | `make signoff` |
| spare cells | at least 1% of placed cells, every register within 35 um of a cluster | partition 256 (16 clusters, 1.05%, worst register 24.6 um), top 640 (40 clusters) | `make check-floorplan`, `make views` |
| plain channels | 12 um at most | 18 at the top, widest 11.92 um (keep-out to channel 0's first column); none in the partition | `make check-floorplan` |
| top outline | at most 93,700 um2 | 181.008 x 516.24 um, 93,443.6 um2 | sign-off |
| top utilization (cells, taps, SRAMs, partitions) | 53% (52.5% to 53.5%) | 53.18% | `make metrics-top`, `make check-floorplan` |
| top setup / hold, SS to FF, both modes | no violation | +27.8 ps (SS) / +4.7 ps (FF) | sign-off |
| top slew, capacitance, fanout | limits | met | sign-off |
| top IR drop | 2.5% | 1.46% | sign-off |
| top routing, DRC, LVS | clean | clean | sign-off |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 38.8 ps SS, 29.4 ps FF (level); 90.2 / 69.7 ps (hierarchy) | `make metrics-top` |
| insertion | 350 ps in the level, 600 ps to any flop | 342.0 ps SS, 250.1 ps FF (top registers 303.1 to 342.0 ps at SS); 393.3 ps to any flop | `make metrics-top` |
| scheduled offsets | within 20 ps of plan, 150 ps of the median | 24 of 24 sinks at SS and FF: SRAM pins -12.3 to +11.2 ps (SS) and -11.4 to +8.3 ps (FF) from plan (median - 100 / - 70 ps), partition pins 198.5 to 209.2 / 146.9 to 157.5 ps (plan 205 / 155) | `make offset-table` |
| top hold buffers | under 10% of cell area | 6.7% | `make metrics-top` |
| flat timing, both levels | no violation | met in both modes: setup +27.8 ps (SS), hold +0.8 ps (FF, the scan input `scan_in[13]` to channel 1's first chain flop) | `make flat-timing` |
| abstract against flat | no miss hidden by the partition's model | none hidden and none on the model alone, both modes, SS and FF | `make abstract-compare` |
| four-state reset | no unknown control output | pass | `make fourstate` (CI) |
| power at SS, workload | (no target) | 187.8 mW top with four partitions and 20 SRAMs, 7.61 mW a partition | sign-off |

Nothing is open against the specification: signoff/pending is empty.

Thin margins: the flat design's hold at FF is +0.8 ps on a scan input
(the top alone reads +4.7 ps on the same link); the top's registers reach 342.0
ps at SS, 8 ps inside the 350 ps limit and 2.0 ps over the clock
budget's own 340 ps line, and the hierarchy skew reads 90.2 ps against
its 90 ps line and the 100 ps limit (R46); the top's setup rests on its
timing ECO, which swapped 147 cells to SLVT on the status queue's entry
paths (record 043).

Also known: the proofs that the bench's three surviving mutants change no
port are outside the sign-off (`make proofs`, record 101); the SRAM model
has a typical view only (doc/integration.rst, SRAM model); the bench's
model does not model the samples that a core reset now ignores on the
`pos_clk` side, and no case presents one there; `make trunk-table` and
`make clock-levels` were not run on record 043's databases. The design
review's R46 and R47 stay open.

### Release 1.5's metal change (not signed off)

Change request 1.5 was first made in metal on release 1.4's routed top
with its spare cells (specification, Change request 1.5; record 042). It
was not signed off: the detailed router left new nets unrouted or moved
untouched nets and masks up to V6. That flow (`make base`,
`make top-change` and the `[frozen]` sign-off) runs at commit `fcc3ef2`;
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
