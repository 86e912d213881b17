Release 1.2: SIGNOFF PASS at both levels, the top's insertion within 350 ps
===========================================================================

This record is release 1.2's run: ``make signoff`` in one piece from a
clean clone of commit ``3a4e22c`` (record 033's tree and clock plan, with
the split's rule of record 034, ``CLOCK_SPLIT_WIDTH``), with an empty
HOME, then ``signoff run --release`` at both levels, ``make views``,
``make pictures``, ``make clock-levels`` and the project's checks on bad
inputs in the same clone. Both levels are signed off, every project
script passes, and ``make signoff`` exits 0. The top's core_clk insertion
reads 348.0 ps at SS against 350 ps within a level, so the specification's
last open target is met.

How it was run
--------------

A clean clone of ``3a4e22c`` under /var/cache, with an empty HOME
(``env -i PATH=... HOME=<empty folder>``), from 23:27 UTC on
2026-12-22::

   make signoff CORES=14 SIGNOFF_CORES=6

By the times of the results: the top's placement was written at 23:52,
its tree stage at 23:55, global routing at 23:57, detailed routing at
00:18 (21 minutes, peak 29.4 GB) and the
final database after the timing ECO at 00:25; the sign-off steps ran from
00:31 to 01:26. The target ended at 01:26 UTC with status 0 after 118.5
minutes.

The partition's netlist, DEF and Verilog after routing are byte for byte
record 033's (``cmp``; the GDS and SPEF differ in their headers), and so
is the top's placement (``3_place.odb``): release 1.2's design differs from
record 033's only in the split's wire widths. The tree stage printed::

   [INFO FLW-0972] clock tree core_clk: rules clock_trunk 2 clock_split 1 clock_spaced 29
   [INFO FLW-0965] clock tree core_clk: 5 trunk nets, 51 gates, 1242 ungated registers, 380 buffers
   [INFO FLW-0969] clock tree core_clk: leaves 296, target 374.6 ps, latest 379.6 ps, 261 delay buffers

The top's detailed router after each iteration: 8,210, 1,623, 1,235, 90,
4, 4, 0 violations. The timing ECO::

   ECO SS before: setup worst -4.0 ps at u_status.g_entry[7].entry_q[3]$_DFF_P_/D, endpoints under 10 ps: 3
   ECO SS after: setup worst 16.8 ps at u_status.g_entry[14].entry_q[20]$_SDFF_PP0_/D, endpoints under 10 ps: 0, 17 swaps
   ECO FF before: hold worst 6.7 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 0
   ECO FF after: hold worst 6.7 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 0, 0 swaps

These are record 034's lines to the digit (the same placement, partition
and rule, built there in stages).

Results
-------

The steps of scripts/signoff_all.sh::

   PASS signoff-channel (480 s)     SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top (1682 s)        SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS scan-flush-channel (14 s)
   PASS scan-flush-top (85 s)
   PASS metrics-channel (36 s)
   PASS metrics-top (183 s)
   PASS offset-table (172 s)        OFFSET TABLE PASS (24 sinks)
   PASS flat-timing (192 s)         FLAT TIMING MET
   PASS abstract-compare (467 s)    hidden_misses 0 and abstract_only_misses 0, both modes, SS and FF
   9 passed, 0 failed

``record`` is not applicable in these runs because ``make signoff`` runs
the command with ``--record``: 19 figures of each level were written to the
clone's runs/signoff.csv. The partition's are release 1.1's to the digit;
the top's changed in cell area (3,413.06 um2, was 3,554.81), excepted
endpoints (1,886, was 1,864), hold slack, power (184.12 mW, was 185.541),
setup slack, timed endpoints (20,452, was 20,430) and wire length
(418,383 um, was 426,047). The committed runs/signoff.csv is that file.

The top's sign-off figures (report.json of the release run, which are the
same): setup +16.8 ps at SS and hold +6.7 ps at FF in ``func`` (``shift``:
+662.5 ps and +6.7 ps); at TT +140.2 / +15.9 ps; 24,294 placed cells,
98,792 logic cells over all levels, cell area 3,413.1 um2, power 184.12 mW
at SS with the workload (171.78 mW of it under macros in report.json),
0 router violations, the DRC deck on 202 of the top's 1,007
windows. The partition: setup +4.7 ps, hold +2.5 ps, power 6.94 mW.

Release runs
------------

In the same clone, each with its own ``--out`` and the empty HOME::

   signoff run signoff/bsf_channel.toml --release -j 2 --out build/signoff/release-channel
   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

from 00:39 to 01:01 (22 minutes), started once the partition's own
sign-off in ``make signoff`` had ended, beside the top's, and::

   signoff run signoff/bsf_top.toml --release -j 8 --out build/signoff/release-top
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

from 01:07 to 01:28 (21 minutes), started once the top's sign-off in
``make signoff`` had written its figures to runs/signoff.csv, since the
release run compares its figures with that file (``record`` passed, 21
figures). ``levels`` passed: the partition's GDS that the top merged is
the one that its own run judged.

Clock figures
-------------

``make metrics-top``, extracted::

   FIGURE utilization_bsf_top 52.5 % <=53 PASS
   FIGURE hold_share_bsf_top 7.0 % <10 PASS
   FIGURE slvt_share_bsf_top 11.9 % <=35 PASS
   FIGURE skew/bsf_top/core_clk/SS 40.1 ps <=80 PASS (3544 registers, 307.9 to 348.0 ps)
   FIGURE insertion/bsf_top/core_clk/SS 348.0 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/bsf_top/pos_clk/SS 20.6 ps <=80 PASS (24 registers, 178.4 to 199.0 ps)
   FIGURE skew/hierarchy/core_clk/SS 91.1 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/SS 399.0 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/SS 206.0 to 211.2 ps, plan 205 ps judged to 20 ps: PASS
   PLAN window/partition_flops/u_channel0..3/SS 328.0 to 399.0 ps, plan 320..400: PASS
   PLAN window/top_flops/SS 307.9..348.0 ps 300..340 FAIL
   FIGURE skew/bsf_top/core_clk/FF 32.3 ps <=80 PASS (3544 registers, 223.6 to 255.9 ps)
   FIGURE insertion/bsf_top/core_clk/FF 255.9 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/FF 66.0 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/FF 289.6 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/FF 152.8 to 157.9 ps, plan 155 ps: PASS
   CLOCK PASS (at SS and FF)

The lnk_clk pins are reached in 15.2 ps at SS (7.9 at FF). The top's
registers' informational window, 300 to 340 ps (the clock budget's line),
fails at SS, as in record 033 (design review, R46); it leaves the verdict
alone.

``make metrics-channel`` repeats record 031's figures: core_clk 125.1 to
184.5 ps at SS (skew 59.4 ps, plan window 120 to 190 ps passes) and 84.1
to 129.4 ps at FF (skew 45.3 ps); lnk_clk skew 13.4 / 11.1 ps; utilization
49.5%, hold share 3.9%, SLVT 7.5%.

``make offset-table``: 24 of 24 sinks pass at SS and FF. The core_clk
median is 362.7 ps at SS and 261.9 ps at FF over 21,812 registers of both
levels. The SRAM clock pins arrive at 247.7 to 270.9 ps at SS (91.8 to
115.0 ps ahead of the median, plan 100 ps; -15.0 to +8.2 ps from plan) and
181.2 to 201.3 ps at FF (60.7 to 80.8 ps ahead, plan 70 ps); the partition
pins at 206.0 to 211.2 ps at SS (plan 205 ps) and 152.8 to 157.9 ps at FF
(plan 155 ps).

``make clock-levels LEVEL=bsf_top`` at SS (FF), the latest and earliest
of each stage over the 3,568 core_clk sinks::

   trunk root 29.9 (18.1); trunk 68.9 (48.6); split 120.9 (88.3); half buffers 175.2..176.7 (129.0..130.5)
   taps and partition pins 208.9..214.5 (154.6..160.2)
   feeds 221.3..237.5 (163.5..177.8); band roots 251.3..277.6 (185.1..207.5)
   gates, copies, branches 278.0..310.7 (203.3..229.0); leaves 319.3..338.3 (230.6..246.5)
   top registers 320.5..348.0 (231.5..255.9); SRAM clock pins 251.4..275.2 (183.8..204.3)

The SRAM clock pins read 3 to 4 ps later here than in the offset table
(247.7 to 270.9 ps at SS), and the top's earliest register 12.6 ps later
than in ``make metrics-top`` (307.9 ps), as in record 033; the scripts'
differences were not traced.

Against record 033 the stages to the half buffers are the same within
0.1 ps; the latest register, behind a module gate, its delay buffer and
its leaf, is 0.7 ps later (348.0 against 347.3 ps). The half buffers'
stage, 54.3 to 55.8 ps after the split at SS, stays the stage that keeps
the top's registers above the budget's 340 ps line.

``make trunk-table`` on the same database: the trunk's single-load stages
take 29.4 ps per 100 um at SS and 22.7 at FF (record 033: the same). The
split's net runs 262.2 um on wide M7, 12.0 um on M6 at the default width
and 1.9 um on M5, and its stages to the half buffers take 54.3 and
55.8 ps at SS (40.7 and 42.2 at FF); the half buffers' stages to the taps
take 32.2 to 37.5 ps and to the feeds 44.6 to 62.3 ps at SS, and each tap
reaches its partition pin in 0.3 ps.

Flat timing and abstract
------------------------

``make flat-timing`` (both levels' netlists and parasitics as one design):
setup +14.6 ps at SS and hold +2.5 ps at FF in ``func`` (the partition's
own worst, +4.7 / +2.5 ps alone), +478.6 / +2.5 ps in ``shift``: FLAT
TIMING MET. ``make abstract-compare``: no miss hidden by the partition's
model and none on the model alone, in both modes at SS and FF.

Views and pictures
------------------

``make views VIEWS_CORES=4`` in the clone, from 01:11, beside the top's
release run (9.8 minutes)::

   VIEWS PASS 17 views in build/views (586 s)

The views' own timing session reads the top in ``func`` at setup +16.77 ps
(SS) and hold +6.76 ps (FF), against the sign-off's +16.77 and +6.73 ps,
and the partition at +6.62 / +2.54 ps, against the sign-off's +4.72 /
+2.54 ps. The views' session read the partition's setup as +6.62 ps on
release 1.1 as well (record 031's views). Traced after the run in short
OpenSTA sessions at SS alone on the release run's partition database: with
the written ``bsf_channel_func.sdc``, the sign-off's SPEF, the views' SPEF
and the flow's SPEF all give +6.622 ps, and the project's
constraints/bsf_channel.func.sdc with the sign-off's SPEF gives
+4.716 ps, each on ``cfg_addr[3]`` to ``u_slice_encoder.dose_low[0]``, an
input port path whose delay counts from the mean-arrival reference pin. At SS alone that pin is
``u_link_fifo.g_entry[6].entry_q[17]$_DFF_P_/CLK``; the views' SDC,
written over SS, TT and FF in one session, names
``u_regs.landing_count[5]``. The cause is the one record 032 found for
the top's hold, and a run on the partition's written SDC reads its input
paths at SS up to 1.9 ps better than the sign-off. The MANIFEST names commit
``3a4e22c`` with the suffix ``-dirty``: the clone's one change at that
time was runs/signoff.csv, which ``make signoff`` had rewritten with
``--record`` (``git status``). The 0.03 ps hold difference is of the kind
that record 032 traced to the port delays' reference pin; it was not
traced on this release.

``make pictures`` in the same clone: the partition's picture has the
pixels of the committed runs/bsf_channel_routed.png (ImageMagick
``compare -metric AE``: 0), so the committed file stands. The top's is
the new runs/bsf_top_routed.png; it differs from record 033's picture
(runs/bsf_top_033_routed.png) in 3 of 165,600 pixels. Release 1.1's
picture, committed until now as runs/bsf_top_routed.png, is
runs/bsf_top_031_routed.png.

Checks on bad inputs
--------------------

In the same clone after the views, one after another; each target passes
only if its check fails on the bad input::

   PASS scan-flush-bad (18 s)         SCAN FLUSH FAIL: 1 of 12 chains (the rewired chain)
   PASS metrics-bad-channel (77 s)    BAD PASS (every report failed on its defect)
   PASS metrics-bad-top (460 s)       BAD PASS (every report failed on its defect)
   PASS flat-timing-bad (35 s)        FLAT ERROR missing file .../missing.spef; an unfinished session
   PASS offset-table-bad (202 s)      OFFSET TABLE FAIL (1 of 24 sinks fail), the moved SRAM clock pin
   PASS abstract-compare-bad (0 s)    COMPARE ERROR missing file; COMPARE func SS ERROR unparsed line
   PASS views-bad (0 s)               VIEWS ERROR missing input .../bsf_channel_FF.lib

The two targets at 0 s stop on a missing input before any timing
session (the comparison's second case reuses the good run's session
tables with one line cut short). The metrics targets' reports include, for
example ``FIGURE hold_share_bsf_top 18.0 % <10 FAIL`` against 7.0% on the
good database, and ``FIGURE skew/hierarchy/core_clk/SS 347.8 ps <=100
FAIL`` with a partition's clock pin delayed.

CI
--

``.ci/run`` on a clean clone with an empty HOME: 10 passed, 0 failed, on
``049a22f`` (this record's first commit) in 580 s and on ``05a2e79`` (the
views' trace) in 541 s.

What it leaves
--------------

- The specification's targets are all met by a signed-off release; the
  pending list is empty.
- The clock budget's own lines are missed at SS: the top's registers reach
  348.0 ps against its 340 ps line (the limit is 350 ps), and the hierarchy
  skew reads 91.1 ps against its 90 ps line (the limit is 100 ps). The
  half buffers' stage, now driving two taps and four feeds each, limits
  both (design review, R43).
- The design review's R46 (the top's informational window) and R47 (the
  partition pins judged to 20 ps of plan) stay open.
