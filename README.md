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

The routed top of `make signoff` (record 018 in runs/): four partitions
along the east edge, each channel's five SRAMs in its band, the keep-out at
the south-west corner, under the M8 and M9 power mesh. The routed partition
is in runs/bsf_channel_routed.png (record 018, the same as record 014).

## Status

The RTL is frozen (doc/specification.rst, RTL freeze) at commit `f4dbce5`.
`make signoff` ran in one piece on a clean clone of commit `04e1740` in 152
minutes (record 018). The top of commit `88e3918` (a denser M5 grid and
wider repair margins) was then built stage by stage and signed off with the
same command (record 019). Figures below come from those runs, as named in
each row; runs/runs.csv lists every run.

`bsf_channel` is signed off: SIGNOFF PASS in `func` and `shift` at SS, TT and
FF, the same in records 014 and 018. `bsf_top` is not signed off: on commit
`88e3918` the command gives SIGNOFF OPEN, with its timing, clocks, routing,
IR drop, LVS, DRC and every other check passed and five pins over the slew
limit open (record 019).

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, record 101 |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, record 101 |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, record 101 |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches (in CI) | record 101 |
| partition setup / hold, SS to FF, both modes | no violation | +16.7 ps / +4.1 ps | sign-off, records 014 and 018 |
| partition DRC, LVS, routing | clean | clean (0 router violations) | sign-off, records 014 and 018 |
| partition IR drop | 0.5% | 0.34% | sign-off, record 018 |
| partition utilization (cells and taps) | 52% | 51.3% | `make metrics-channel`, record 018 |
| partition skew, core_clk / lnk_clk | 80 ps | 64.3 / 13.7 ps SS, 51.1 / 10.5 ps FF | `make metrics-channel`, record 018 |
| partition insertion | 350 ps | 290.5 ps SS, 188.4 ps FF | `make metrics-channel`, record 018 |
| partition hold buffers | under 8% of cell area | 4.6% | `make metrics-channel`, record 018 |
| SLVT share | 35% at most | 9.0% partition, 9.7% top | records 018, 019 |
| scan flush | every chain | 12 of 12 (partition), 64 of 64 (top, 22,362 flops) | `tests/scan/run.sh`, records 018, 019 |
| top setup / hold, SS to FF, both modes | no violation | +1.2 ps / +2.6 ps | sign-off, record 019 |
| top slew | 320 ps | 5 pins at up to 363 ps (`cfg_wdata` to the partitions) | sign-off, record 019 |
| top IR drop | 2.5% | 1.77% VDD, 1.60% VSS | sign-off, record 019 |
| top routing, DRC, LVS | clean | clean (DRC on 202 of 1,007 windows) | sign-off, record 019 |
| top utilization (cells, taps, SRAMs, partitions) | 53% | 52.8% | `make metrics-top`, record 019 |
| top skew, core_clk | 80 ps in the level, 100 ps across the hierarchy | 142.0 ps SS, 98.1 ps FF (level); 142.0 / 102.8 ps (hierarchy) | `make metrics-top`, record 019 |
| insertion | 350 ps in the level, 600 ps to any flop | 614.8 ps SS, 413.4 ps FF | `make metrics-top`, record 019 |
| SRAM clock offsets | within 20 ps of plan, 150 ps of the median | 4 of 20 at SS, 10 of 20 at FF | `make metrics-top`, record 019 |
| top hold buffers | under 10% of cell area | 16.1% (8.9% with the 10 ps margin of record 018) | `make metrics-top`, records 018, 019 |
| flat timing, both levels | no violation | setup -16.1 ps SS (one endpoint), hold met | `make flat-timing`, record 019 |
| four-state reset | no unknown control output | pass | `make fourstate` |

Open, and listed in signoff/pending with their figures:

- five top pins over the slew limit, on the `cfg_wdata` nets that run
  400 um along the partitions' west edges (record 019);
- the clock trees: the partition's tree is 226 to 291 ps against the 110
  to 170 ps of the clock plan, and with it no arrival at the partitions'
  pins meets the top's 350 ps within a level and 100 ps across the
  hierarchy at once (record 017). The tree builder balances the top's
  registers against the partitions with delay-buffer chains, so skew and
  insertion at the top, skew across the hierarchy, the 600 ps to any flop
  at SS and the SRAM clock offsets miss their targets (record 019);
- the top's hold buffers at 16.1% of its cell area, from the 30 ps hold
  margin that met hold at sign-off; the 10 ps margin gave 8.9% and missed
  hold by 11 ps (records 018, 019);
- one flat setup miss of 16 ps, from `u_channel0` to the top's status
  logic, which the top's sign-off on the partition's timing model does not
  see (record 019);
- `make signoff` ran in one piece on commit `04e1740`; the two top changes
  after it ran stage by stage;
- three mutants survive; runs/101 gives the proofs that none of them can
  change a port as the interface note defines it.

The design review's R8 and R9 stay open on these figures; R10 and R12 pass.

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
