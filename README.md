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

The routed top (record 015 in runs/): four partitions along the east edge,
each channel's five SRAMs in its band, the keep-out at the south-west
corner. The routed partition is in runs/bsf_channel_routed.png (record 014).

## Status

The RTL is frozen (doc/specification.rst, RTL freeze). Figures below come
from the RTL of commit `f4dbce5` and the layouts of records 014 and 015,
built with the flow files of commit `cd7b524` (the top's final-report hook
was added while its run was on, and is committed after it), in the runs
named in each row; runs/runs.csv lists every run.

`bsf_channel` is signed off: `signoff run signoff/bsf_channel.toml` gives
SIGNOFF PASS in `func` and `shift` at SS, TT and FF (record 014).
`bsf_top` is routed and has been through the sign-off command once in both
modes (record 015); it is not signed off, and its misses are listed below
and in signoff/pending.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, record 101 |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, record 101 |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, record 101 |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches (in CI) | record 101 |
| partition setup / hold, SS to FF, both modes | no violation | +16.7 ps / +4.1 ps | sign-off, record 014 |
| partition DRC, LVS, routing | clean | clean (0 router violations) | sign-off, record 014 |
| partition IR drop | 0.5% | 0.34% | sign-off, record 014 |
| partition utilization (cells and taps) | 52% | 51.3% | `make metrics-channel`, record 014 |
| partition skew, core_clk / lnk_clk | 80 ps | 64.3 / 13.7 ps SS, 51.1 / 10.5 ps FF | `make metrics-channel`, record 014 |
| partition insertion | 350 ps | 290.5 ps SS, 188.4 ps FF | `make metrics-channel`, record 014 |
| partition hold buffers | under 8% of cell area | 4.6% | `make metrics-channel`, record 014 |
| SLVT share | 35% at most | 9.0% partition, 11.5% top | records 014, 015 |
| scan flush, partition | every chain | 12 of 12 chains, 4,700 flops | `tests/scan/run.sh channel`, record 016 |
| top setup / hold, SS to FF, both modes | no violation | -12.2 ps (7 endpoints) / -15.5 ps (19 endpoints) | sign-off, record 015 |
| top IR drop | 2.5% | 7.45% VDD, 6.13% VSS | sign-off, record 015 |
| top routing | clean | 8 M4 spacing violations at abutting SRAMs | sign-off, record 015 |
| top utilization (cells, taps, SRAMs, partitions) | 53% | 53.1% | `make metrics-top`, record 016 |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 174.3 ps SS, 130.1 ps FF (both) | `make metrics-top`, record 016 |
| insertion | 350 ps in the level, 600 ps to any flop | top 625.3 ps SS, 430.5 ps FF | `make metrics-top`, record 016 |
| SRAM clock offsets | within 20 ps of plan, 150 ps of the median | 9 of 20 at SS, 10 of 20 at FF | `make metrics-top`, record 016 |
| top hold buffers | under 10% of cell area | 8.7% | `make metrics-top`, record 016 |
| scan flush, top | every chain | 64 of 64 chains, 22,362 flops | `tests/scan/run.sh top`, record 016 |
| flat timing, both levels | no violation | setup -100.2 ps SS (reset bound into u_channel3), hold -15.5 ps FF | `make flat-timing`, record 016 |
| four-state reset | no unknown control output | pass | `make fourstate` |

Open, and listed in signoff/pending with their figures:

- the clock trees: the partition's tree is 226 to 291 ps against the 110 to
  170 ps of the clock plan, and the top's tree, built without the planned
  trunk, balances its registers against it with delay-buffer chains. Skew
  and insertion at the top, skew across the hierarchy and the SRAM clock
  offsets miss their targets (record 016);
- the top's setup and hold misses of up to 16 ps, the slew of the
  unbuffered `test_mode` net, two clock pins at 108 ps of slew at TT, an IR
  drop of 7.45% against 2.5%, 8 routing violations where the SRAMs of a
  column abut, and utilization 53.1% against 53% (records 015, 016);
- flat timing: the reset bound from `core_rst_n` into the far partitions
  (-100.2 ps at SS) and the top's hold misses (record 016);
- `make signoff` has run only step by step this pass, not in one piece from
  a clean checkout;
- three mutants survive; runs/101 gives the proofs that none of them can
  change a port as the interface note defines it.

The design review's R8, R9, R10 and R12 stay open on these figures.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its OpenROAD,
OpenSTA and Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog,
KLayout, ImageMagick (pictures only) and Python 3. The ASAP7 kit and its
fakeram are read where the flow installs them.

## Use

    make test              # what CI runs: sign-off function checks (bench, coverage, mutants),
                           # the bench at 12 columns, four-state reset, the partition through
                           # global placement, early sign-off, floorplan checks, top synthesis
    make signoff           # both levels from the checkout to GDS, the sign-off command on each,
                           # the scan flush, the clock and area scripts and flat timing
    make channel-final     # bsf_channel to GDS
    make channel-views     # its LEF and Liberty (SS, TT, FF), one corner a session
    make top-final         # bsf_top to GDS on the partition's views
    make signoff-channel   # the sign-off command on one level (also signoff-top)
    make metrics           # utilization, skew, insertion, offsets, hold-buffer and SLVT shares
    make flat-timing       # both levels' netlists and parasitics as one design, both modes and corners
    tests/scan/run.sh channel   # scan flush of every chain (also top)
    make scan-flush-bad metrics-bad-channel metrics-bad-top flat-timing-bad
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
- runs/: one record for each run that decided something, runs/runs.csv and
  the sign-off figures in runs/signoff.csv.
