Release 1.2 in one piece: insertion met, top sign-off failed on four DRC markers
================================================================================

This record builds release 1.2's candidate, commit ``ce1fd7b`` (the top's
core_clk tree of ``7b09a0d``, ``f41edd6`` and ``21b6b4b``, chosen in
record 032, and the clock plan of ``ce1fd7b``), with ``make signoff`` in
one piece from a clean clone. The top's insertion is met at SS for the
first time (347.3 ps against 350 ps), and every project script passes, but
the top's sign-off fails on the DRC deck: four M6.W.3 markers on two short
double-width M6 jogs of the split's net. Release 1.2 is therefore not
signed off, the release runs and ``make views`` were not run, and release
1.1 (``de1eb3d``, record 031) stays the signed-off release.

How it was run
--------------

A clean clone of ``ce1fd7b`` under /var/cache, with an empty HOME, from
20:00 UTC on 2026-12-22::

   make signoff CORES=14 SIGNOFF_CORES=6

Two earlier starts of the same command, at ``7b09a0d`` (19:38) and
``f41edd6`` (19:51), were stopped within 13 minutes, in the partition's
flow, when the tree and the clock plan changed (record 032). By the times
of the logs: the partition to GDS in 17 minutes (20:00 to 20:17; detailed
routing 9), its views in 2, the top from synthesis through the timing ECO
in 43 (20:18 to 21:03; placement 4, tree stage 3, global routing 2.5,
detailed routing 23 at a peak of 28.9 GB), then the sign-off command and
the project's scripts from 21:04.

The partition's netlist, DEF and views (SS, FF Liberty and LEF) are byte
for byte release 1.1's (record 031), and so is the top's placement
(``3_place.odb``): release 1.2 changes only what the top's tree stage
builds. The tree stage printed the tree of record 032's trial ``vS``::

   [INFO FLW-0965] clock tree core_clk: 5 trunk nets, 51 gates, 1242 ungated registers, 380 buffers
   [INFO FLW-0969] clock tree core_clk: leaves 296, target 374.6 ps, latest 379.6 ps, 261 delay buffers

The detailed router's violations after each iteration: 8,201, 1,389,
1,187, 60, 5, 2, 2, 0. The timing ECO::

   ECO SS before: setup worst -4.6 ps at u_status.g_entry[7].entry_q[3]$_DFF_P_/D, endpoints under 10 ps: 5
   ECO SS round 1: 5 endpoints under 10 ps, 28 cells swapped
   ECO SS after: setup worst 14.3 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, endpoints under 10 ps: 0, 28 swaps
   ECO FF before: hold worst 6.5 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 0
   ECO FF after: hold worst 6.5 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 0, 0 swaps

The setup misses before the ECO are the paths from ``u_channel0``'s
configuration outputs to the status entries that the design review's R44
foresaw: the top's registers now come about 40 ps earlier against the
partition pins.

Results
-------

The steps of scripts/signoff_all.sh::

   PASS signoff-channel (472 s)     SIGNOFF PASS bsf_channel: 26 passed
   FAIL signoff-top (1531 s)        SIGNOFF FAIL bsf_top (not signed off): 27 passed; failed: drc
   PASS scan-flush-channel (9 s)    SCAN FLUSH PASS
   PASS scan-flush-top (74 s)       SCAN FLUSH PASS
   PASS metrics-channel (34 s)
   PASS metrics-top (168 s)
   PASS offset-table (170 s)        OFFSET TABLE PASS (24 sinks)
   PASS flat-timing (181 s)         FLAT TIMING MET
   PASS abstract-compare (428 s)    hidden_misses 0 and abstract_only_misses 0, both modes, SS and FF
   8 passed, 1 failed

The target ended at 21:57 UTC with status 2 (117 minutes), on the top's
sign-off alone. Flat timing reads setup +11.0 ps at SS and hold +2.5 ps at
FF (the partition's own worst) in ``func``.

The top's failed check::

   FAIL  drc          3 of 4 items passed, 1527 s
           fail rule/M6.W.3: 4 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (105.65, 204.94) in bsf_top, (105.53, 204.94) in bsf_top, (105.60, 203.92) in bsf_top and 1 more; stock blocks have none

Every other check of the top passed: setup +14.3 ps (SS) and hold +6.5 ps
(FF) in ``func`` and ``shift``, IR drop 1.42%, power 184.12 mW at SS with
the workload, cell area 3,413.0 um2, 24,294 placed cells, 20,452 timed
endpoints, 0 router violations. The partition's sign-off repeats record
031's (setup +4.7 ps, hold +2.5 ps). ``runs/signoff.csv`` in the clone took
the failed top run's figures; it is not committed.

The markers, read from the routed DEF. The split's net
(``clock_trunk_3_net``, rule ``clock_trunk``: twice the width on M6 and
M7) runs up the spine on M7 at x = 105.488 um, and between y = 203.9 and
218.8 um steps aside twice around the M7 run of
``g_window[1].u_window.g_wd[4].u_wd_gate.gated_clk`` (x = 105.488 um,
y = 206.8 to 212.0 um), the clock net of a module gate that now drives its
leaves directly across 40 um and therefore routes on the clock layers::

   NEW M7 ( 105488 130832 32 ) ( * 203920 32 )
   NEW M6 ( 105488 203920 32 ) ( 105564 * 32 )
   NEW M5 ( 105564 203920 ) ( * 204944 )
   NEW M6 ( 105564 204944 32 ) ( 105616 * 32 )
   NEW M7 ( 105616 204944 32 ) ( * 216336 32 )

Each step leaves two M6 pieces of twice the width and 52 to 76 nm long,
which M6.W.3 rejects (the rule of record 028's 178 markers). The split's
runs are otherwise on wide M7 (260.4 um; 12.4 um on wide M6 and 4.0 um on
M5), as release 1.2 intended (design review, R39).

Clock figures, ``make metrics-top``, extracted::

   FIGURE utilization_bsf_top 52.5 % <=53 PASS
   FIGURE hold_share_bsf_top 7.0 % <10 PASS
   FIGURE slvt_share_bsf_top 11.9 % <=35 PASS
   FIGURE skew/bsf_top/core_clk/SS 39.4 ps <=80 PASS (3544 registers, 307.9 to 347.3 ps)
   FIGURE insertion/bsf_top/core_clk/SS 347.3 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/bsf_top/pos_clk/SS 20.5 ps <=80 PASS (24 registers, 178.4 to 198.9 ps)
   FIGURE skew/hierarchy/core_clk/SS 91.2 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/SS 399.1 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/SS 206.2 to 211.4 ps, plan 205 ps: PASS
   PLAN window/partition_flops/u_channel0..3/SS 328.1 to 399.1 ps, plan 320..400: PASS
   PLAN window/top_flops/SS 307.9..347.3 ps 300..340 FAIL
   FIGURE skew/bsf_top/core_clk/FF 31.0 ps <=80 PASS (3544 registers, 223.7 to 254.7 ps)
   FIGURE insertion/bsf_top/core_clk/FF 254.7 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/FF 66.0 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/FF 289.7 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/FF 152.9 to 158.0 ps, plan 155 ps: PASS

``make metrics-channel`` repeats record 031's figures (core_clk 125.1 to
184.5 ps at SS, skew 59.4 ps; 84.1 to 129.4 ps at FF, skew 45.3 ps; hold
share 3.9%, SLVT 7.5%). The offset table passes all 24 sinks: the SRAM
clock pins sit 92.0 to 115.0 ps ahead of the core_clk median at SS (362.8 ps
over 21,812 registers; plan 100 ps) and 60.8 to 80.7 ps at FF (median
262.0 ps; plan 70 ps), and the partition pins arrive at 206.2 to 211.4 ps
at SS (plan 205 ps) and 152.9 to 158.0 ps at FF (plan 155 ps).

``make clock-levels`` on the routed top and its extraction, SS (FF), the
stages that the specification's core_clk budget now gives::

   split 120.9 (88.3); half buffers 175.3..176.8 (129.1..130.7); taps and pins 209.3..214.7 (155.1..160.4)
   feeds 221.5..237.0 (163.7..177.3); band roots 251.5..277.5 (185.3..207.4)
   gates, copies, branches 278.0..310.7 (203.4..228.9); leaves 319.4..338.1 (230.5..246.6)
   top registers 320.6..347.3 (231.7..254.7); SRAM clock pins 251.6..275.1 (183.9..204.2)

Against record 032's global routes of the same tree on the same
placement (``vS``), extraction reads the top's registers 8 to 10 ps
earlier, the half buffers 3.5 ps later and the partition pins within 2 ps.
The balance's padded leaves come up to 338.1 ps against 334.3 ps for the
latest unpadded leaf (release 1.1: 388.2 against 375.5 ps); the latest
register, 347.3 ps, is 9.6 ps after its padded leaf.

``make trunk-table`` on the same database (after ``e31e862``, which lets
the clock study read a gate copy's GCLK output; at ``ce1fd7b`` the study
stopped on ``clock_gate_clone_217/Y``): the trunk's single-load stages take
29.4 ps per 100 um at SS and 22.7 at FF; the split's runs on wide M7 take
54.4 and 55.9 ps at SS (40.8 and 42.4 at FF), as release 1.1's on M5
(52.3 and 52.8), because each half buffer now drives six loads; the half
buffers' stages to the taps take 32.2 to 37.6 ps and to the feeds 44.7 to
61.7 ps at SS.

The SRAM inputs' worst hold at FF, nominal, in a session of its own on this
database: +25.9 ps (``g_window[2]...u_sram_high_even.u_ram/wd_in[26]``),
against +55.2 ps in release 1.1. Setup at SS, derated, from the partition
outputs: ``u_channel0/cfg_rvalid`` +14.3 ps after the ECO, the next
+27.4 ps.

What it leaves
--------------

- The top's insertion, hierarchy skew, skews, shares and offsets all meet
  their limits on this layout; what fails is the routing of the split
  around a gate's clock net. Keeping the jogs at the default width (a rule
  for the split with twice the width on M7 only, ``CLOCK_SPLIT_WIDTH``),
  or keeping the gates' clock nets off the spine's column, removes the
  cause; neither was built and signed off in this session.
- ``signoff run --release``, ``make views``, ``make pictures`` in the
  clone and the bad-input targets were not run on this layout, since the
  top is not signed off. runs/bsf_top_033_routed.png is drawn from this
  layout with the commands of ``make pictures``.
