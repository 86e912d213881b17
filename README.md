# Fils-BSF

Fils-BSF is the beamlet stream formatter of a multi-beam wafer writer's
blanking data chip. It takes a 256-bit valid/ready stream of 4-bit gray pixels
at 64 pixels per core cycle, resamples each channel's stripe window at the
stage position, corner-turns it into beamlet order, remaps dead beams, encodes
each pixel into four pulse-width slices and sends four 128-bit blanker link
streams of 4,096 beamlets each. It is built in ASAP7 at a 1.125 GHz core clock
as a top level (`bsf_top`, 20 SRAMs) and one channel partition
(`bsf_channel`) placed four times.

![bsf_top placed](runs/bsf_top_placed.png)

The placed top (record 009 in runs/): four partitions on the east edge, each
channel's five SRAMs in its band, the keep-out at the south-west corner.

## Status

Figures below come from the RTL of commit `f4dbce5` and the flow files of commit `55f44a0`, in the runs named in each row.
Nothing is signed off yet: the design is synthesized and placed at both
levels, and the clock tree, routing, GDS and the full sign-off run are open.

| target | specification | measured | run |
|---|---|---|---|
| throughput | 64 pixels per cycle (4.0 per column) | 64.00 (16 columns) | bench `workload`, record 101 |
| resampler columns | 12 to 16 | 16; the bench also passes at 12 (48.0 pixels per cycle) | bench, record 101 |
| accumulator latency | 1 cycle | 1 | bench `latency`, record 101 |
| sample to first resampler register | 10 cycles at most | 6 | bench `latency`, record 101 |
| bench on RTL | every run passes | 8 of 8 at 16 and at 12 columns | record 101 |
| line and branch coverage | 90% | 99.7% lines, 99.0% branches | record 101 |
| mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | record 101 |
| partition cells | about 20,000 | 21,793 placed (22,497 synthesized) | record 005 |
| top cells | about 17,000 | 19,263 placed, 18,251 synthesized (plus 24 macros) | record 009 |
| partition setup at placement, SS, 5% OCV | WNS no worse than -45 ps | +1.0 ps, TNS 0 | record 005 |
| top setup at placement, SS, 5% OCV | WNS no worse than -45 ps | +47.2 ps, TNS 0 | record 009 |
| partition utilization | 52% routed | 46.4% at placement | record 005 |
| top utilization | 53% routed | 52.4% at placement (SRAMs and partitions counted) | record 009 |
| SLVT share | 35% at most | 6.8% partition, 10.9% top | records 005, 009 |
| early sign-off (constraints, taps) | SIGNOFF PARTIAL with no failure | both levels pass | record 010 |
| four-state reset | no unknown control output | pass | `make fourstate` |
| hold, skew, insertion, offsets, IR drop, DRC, LVS | as specified | not built yet | |

Open, and listed in signoff/pending with their figures:

- clock trees: the partition's stock tree gives 328 to 419 ps of insertion
  at SS against the 110 to 170 ps of the clock plan (record 004), and the
  top's trunk, SRAM clock buffers and offsets are not built;
- the top's global placement ends with a routing overflow of 175 (2.55% of
  tiles) between the SRAM columns, and global routing has not been run;
- scan chains are swapped but not stitched;
- routing, GDS, the partition's routed views, the full sign-off run in
  `func` and `shift`, flat timing, and the project's own scripts for skew,
  insertion, offsets, hold-buffer share and routed utilization.

Three mutants survive; runs/101 gives the proofs that none of them can change
a port as the interface note defines it.

## Tools

The project needs the machine's `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with its OpenROAD and
Yosys (`$FLOW_HOME`, platform asap7), Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 kit and its fakeram are read where the flow installs
them.

## Use

    make test            # what CI runs: sign-off function checks, the bench at 12 columns,
                         # the partition through global placement, early sign-off, floorplan check
    make bench           # the eight bench runs outside the sign-off command
    make channel-place   # bsf_channel through detailed placement
    make top-place       # bsf_top with the partition's views
    make check-floorplan # floorplan and scan targets on both placed levels
    make pictures        # layout pictures of both placed levels into runs/

Results go under build/, which may be a link to a cache folder.

## Documents

- doc/specification.rst: structure, pipeline, clocks, floorplan and budgets.
- doc/interface.rst: ports, registers, commands, link frame and every
  case where requests meet.
- doc/design_review.rst: the review findings with the test or run that
  covers each.
- runs/: one record for each run that decided something, and runs/runs.csv.
