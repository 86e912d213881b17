Release 1.1
===========

Record 030 built release 1.1's design in one piece at ``2fd04e1`` and
signed off both levels, but the top's release run gave no verdict, and the
views, pictures and bad-input targets did not run on its layouts. This
record is the release run: ``make signoff`` in one piece from a clean
clone of ``de1eb3d`` on a machine whose build cache was empty, then
``signoff run --release`` at both levels, ``make views``, ``make
trunk-table``, ``make pictures`` and the project's bad-input targets in
the same clone. ``de1eb3d``'s design, constraints, flow configuration,
hooks, scripts and Makefile are those of ``c23ee44`` and ``2fd04e1``; the
commits after ``c23ee44`` change the README, the design review, records,
runs/runs.csv and runs/signoff.csv. Release 1.1 is ``de1eb3d``.

How it was run
--------------

A clean clone of ``de1eb3d`` under /var/cache, with an empty HOME, from
14:54 UTC::

   make signoff CORES=14 SIGNOFF_CORES=6

Nothing was built before it on this machine. The steps, by the times of
their logs: the partition to GDS in 16 minutes (14:54 to 15:10; detailed
routing 9), its views (SS, TT and FF, one corner a session) in 2, the top
from synthesis through the timing ECO in 43 (15:12 to 15:55; placement 5,
tree stage 3, global routing 3, detailed routing 25 at a peak of 30.8 GB),
then the sign-off command and the project's scripts from 16:01 to 16:58.
The same steps took 32, 2 and 112 minutes in record 030 on another
machine of the same kind at the same thread counts.

Reproduction
------------

The router's violations after each iteration are record 029's and 030's
(6,267, 1,545, 1,271, 69, 5, 5, 0 at the end of each iteration's pass;
8,338, 1,697, 1,318, 70, 5, 5, 0 after each iteration's repair). The
timing ECO printed record 030's lines::

   ECO SS before: setup worst 11.9 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, endpoints under 10 ps: 0
   ECO SS after: setup worst 11.9 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, endpoints under 10 ps: 0, 0 swaps
   ECO FF before: hold worst 4.6 ps at u_ingest.beat_data[228]$_DFF_P_/D, endpoints under 5 ps: 2
   ECO FF round 1: 2 endpoints under 5 ps, 1 cells swapped
   ECO FF after: hold worst 4.9 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 1, 1 swaps
   ECO FF report: setup worst 196.7 ps at u_ingest.u_beat_gate.u_icg/ENA, hold worst 4.9 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 0 ps: setup 0, hold 0

Both levels' ``signoff run --record`` left runs/signoff.csv unchanged
(``git status`` clean in the clone after them), so every recorded figure
repeats record 030's to the digit. Record 030's files were lost with its
machine, so no byte comparison was made; for the next comparison, the MD5
sums of this run's files (SPEF without its four header lines ``*DATE``,
``*VERSION``, ``*PROGRAM``, ``*VENDOR``)::

   59ae9ab36c82bbee9a34ed62f42b4f04  bsf_channel 6_final.v
   54c30ff1ca8e622ee070f618951dbde0  bsf_channel 6_final.spef (headers removed)
   fcd7b8be6f268b9e8a7db516078bd8fb  bsf_channel_SS.lib
   07a8ad272dfb33adfd88ae0ab46d29ad  bsf_channel_TT.lib
   d955ac811150b35c966de5091a1f0c50  bsf_channel_FF.lib
   00b28b56d89d87861c002226214869a7  bsf_channel.lef
   b19ba58486297791a67aaccd2e9097b6  bsf_top 3_place.odb
   df21461dc4417425b9fde7feab624cf4  bsf_top 6_final.v
   5a126ae461e1285b356f53cc594d216d  bsf_top 6_final.spef (headers removed)

Results
-------

The steps of scripts/signoff_all.sh::

   PASS signoff-channel (491 s)     SIGNOFF PASS bsf_channel: 26 passed
   PASS signoff-top (1768 s)        SIGNOFF PASS bsf_top: 28 passed
   PASS scan-flush-channel (14 s)   12 chains, 4,700 flops
   PASS scan-flush-top (88 s)       64 chains, 22,362 flops
   PASS metrics-channel (41 s)
   FAIL metrics-top (186 s)         CLOCK FAIL (1: insertion/bsf_top/core_clk/SS)
   PASS offset-table (171 s)        24 sinks
   PASS flat-timing (217 s)         FLAT TIMING MET
   PASS abstract-compare (463 s)    hidden_misses 0 and abstract_only_misses 0, both modes, SS and FF
   8 passed, 1 failed

The target ended at 16:58 UTC with status 2, on the top's insertion
alone. The top's sign-off read setup +11.9 ps and hold +4.9 ps in func and
shift, IR drop 1.36% on VDD and 1.30% on VSS, power 185.54 mW at SS with
the workload (each partition at its own run's 6.938 mW), cell area
3,554.8 um2 and 20,430 timed endpoints; the partition's, setup +4.7 ps,
hold +2.5 ps, IR drop 0.32% on VDD and 0.36% on VSS, power 6.94 mW.

``make metrics-channel``, extracted::

   FIGURE utilization_bsf_channel 49.5 % <=52 PASS
   FIGURE hold_share_bsf_channel 3.9 % <8 PASS
   FIGURE slvt_share_bsf_channel 7.5 % <=35 PASS
   FIGURE skew/bsf_channel/core_clk/SS 59.4 ps <=80 PASS (4567 registers, 125.1 to 184.5 ps)
   FIGURE skew/bsf_channel/lnk_clk/SS 13.4 ps <=80 PASS (147 registers, 136.3 to 149.7 ps)
   PLAN window/internal_tree/core_clk/SS 125.1..184.5 ps 120..190 PASS
   FIGURE skew/bsf_channel/core_clk/FF 45.3 ps <=80 PASS (4567 registers, 84.1 to 129.4 ps)
   FIGURE skew/bsf_channel/lnk_clk/FF 11.1 ps <=80 PASS (147 registers, 82.7 to 93.8 ps)

``make metrics-top``, extracted (the PLAN lines shortened to one line for
the four partitions)::

   FIGURE utilization_bsf_top 52.7 % <=53 PASS
   FIGURE hold_share_bsf_top 7.3 % <10 PASS
   FIGURE slvt_share_bsf_top 13.1 % <=35 PASS
   FIGURE skew/bsf_top/core_clk/SS 44.2 ps <=80 PASS (3544 registers, 351.8 to 396.0 ps)
   FIGURE insertion/bsf_top/core_clk/SS 396.0 ps <=350 FAIL (3544 registers, 20 SRAM clock pins)
   FIGURE skew/bsf_top/pos_clk/SS 19.8 ps <=80 PASS (24 registers, 177.7 to 197.5 ps)
   FIGURE skew/hierarchy/core_clk/SS 71.8 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/SS 407.0 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/SS 213.7 to 218.8 ps, plan 215 ps: PASS
   PLAN window/partition_flops/u_channel0..3/SS 335.2 to 407.0 ps, plan 330..410: PASS
   PLAN window/top_flops/SS 351.8..396.0 ps 300..350 FAIL
   FIGURE skew/bsf_top/core_clk/FF 33.5 ps <=80 PASS (3544 registers, 256.8 to 290.3 ps)
   FIGURE insertion/bsf_top/core_clk/FF 290.3 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/bsf_top/pos_clk/FF 13.4 ps <=80 PASS (24 registers, 111.7 to 125.1 ps)
   FIGURE skew/hierarchy/core_clk/FF 55.7 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/FF 298.2 ps <=600 PASS (core_clk port to any flop)
   PLAN window/partition_pin/u_channel0..3/core_clk/FF 161.0 to 166.1 ps, plan 165 ps: PASS

The lnk_clk pins of the top reach their partition pins in 15.2 ps at SS
and 7.9 ps at FF. The plan window of the top's registers in
scripts/clock_report.tcl is still the level's 300 to 350 ps, while the
specification's plan (Clocking) reads 350 to 400 ps; the window is
informational and fails with the insertion.

What bounds the insertion. The hierarchy's 100 ps window keeps every top
register at or after 307.0 ps, the partitions' latest register (407.0 ps)
less 100 ps. With the top's spread of 44.2 ps, its latest register could
come no earlier than 351.2 ps even on a faster trunk, so 350 ps needs the
top's spread under about 43 ps as well, or the partitions' latest
registers earlier.

``make offset-table``: OFFSET TABLE PASS (24 sinks). Core_clk median
373.4 ps at SS and 272.1 ps at FF over 21,812 registers of both levels;
the SRAM clock pins 101.8 to 123.2 ps ahead of it at SS (plan 110, within
13.2 ps) and 68.2 to 87.5 ps at FF (plan 78, within 9.8 ps); the partition
clock pins 213.7 to 218.8 ps at SS (plan 215) and 161.0 to 166.1 ps at FF
(plan 165).

``make flat-timing``: FLAT TIMING MET, setup +8.0 ps at SS and hold
+2.5 ps at FF in func (the partition's own worst, as on its model), setup
+478.6 ps and hold +2.5 ps in shift.

``make trunk-table`` (stage from the driver's output to the load
buffer's output, at SS and FF; "w" marks a wire wider than its layer's
default)::

   net                     load                length by layer (um)                         SS     FF
   core_clk                clock_trunk_root_1  M6 1.9 and vias                              29.8   18.0
   clock_trunk_root_1_net  clock_trunk_2       M7w 158.0, M6w 1.3                           39.6   31.4
   clock_trunk_2_net       clock_trunk_3       M6w 104.3, M5 27.2, M7w 21.2, M3 4.4         57.0   44.5
   clock_trunk_3_net       half 4 / half 7     M5 263.5, M6w 1.2                            52.3 / 52.8   40.4 / 40.7
   clock_trunk_half_4_net  taps 5, 6           M7 140.8, M6 73.4 (217.6 in all)             37.9, 43.2   28.5, 33.8
                           feeds 49, 150                                                    42.6, 52.9   30.9, 39.8
   clock_trunk_half_7_net  taps 8, 9           M7 159.3, M6 74.7 (236.1 in all)             41.4, 42.1   31.9, 32.5
                           feeds 364, 442                                                   51.7, 52.5   37.3, 40.3
   clock_trunk_tap_N_net   partition pin       M2 5.2, M4 1.0                               0.6 to 0.7   0.7 to 0.9

   TRUNK SS single-load buffered stages 96.6 ps over 318.4 um: 30.3 ps per 100 um
   TRUNK FF single-load buffered stages 75.9 ps over 318.4 um: 23.8 ps per 100 um

The same table as record 029's. The straight stage of wide M7
(``clock_trunk_root_1_net``, 160.7 um) takes 24.6 ps per 100 um at SS and
19.5 at FF, against the specification's 25.3 and 19.4 for BUFx12f at
200 um; the split's two 131 um branches on M5 at the default width
(design review, R39) are the slowest stages.

Release runs
------------

The first top release run (``signoff run signoff/bsf_top.toml --release
-j 8``, its own ``--out``) was started at 16:01 beside ``make signoff``'s
sign-off steps, as soon as those began, and failed::

   FAIL  levels       0 of 1 items passed, 0 s
           fail bsf_channel: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       20 of 21 items passed, 0 s
           fail power_mw: 157.79, recorded as 185.54 (within 3.71)
   SIGNOFF FAIL bsf_top (not signed off): 27 passed; failed: levels, record; not applicable: lock, frozen, antenna, rebuilt, faults

It read the partition's sign-off before the partition's own run
(signoff-channel, 16:01 to 16:09) had finished, so ``levels`` found no
judged run of the partition, and the top's power left out the four
partitions (157.79 mW, 27.75 mW = 4 x 6.938 mW less than recorded). Every
other check passed. Run again at 16:34, after the partition's sign-off,
with the same command and folder (22 minutes)::

   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

with power 185.54 mW and every figure as recorded. A top release run must
start after the partition's own sign-off run has ended.

``signoff run signoff/bsf_channel.toml --release -j 2``, its own
``--out``, from 16:41 (22 minutes)::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The deck ran on 202 of the top's 1,007 windows and 36 of the partition's
91, as in the sign-off runs.

Views, pictures and bad inputs
------------------------------

``make views VIEWS_CORES=4`` in the clean clone, after the release runs
(10 minutes)::

   VIEWS PASS 17 views in build/views (590 s)

Its MANIFEST names commit ``de1eb3d`` for all 17 files and the two routed
databases as their source; the written SDC of each level and mode, read
back by OpenSTA, gave the project's constraints' slack figures. The views'
own session reads the top's worst hold at FF in func as +5.1 ps where the
sign-off reads +4.9 ps; the difference was not traced.

``make pictures`` in the same clone drew both pictures. The partition's
has the same pixels as the committed runs/bsf_channel_routed.png
(ImageMagick ``compare -metric AE``: 0) with other bytes in the file, so
the committed file stands. The top's is the new runs/bsf_top_routed.png (now
runs/bsf_top_031_routed.png),
and release 1.0's picture, which was committed under that name, is now
runs/bsf_top_1.0_routed.png. Against record 029's picture of the same
tree (runs/bsf_top_029_routed.png, drawn on another machine) 27,664 of
165,600 pixels differ, in the hatching of the SRAMs, the partitions and
the keep-out, and the two look alike at this size when viewed side by
side. The two files were not drawn from one database on one machine, so
the cause was not isolated.

The project's checks on bad inputs, in the same clone after the views,
one after another; each target passes only if its check fails on the bad
input::

   PASS scan-flush-bad (12 s)         SCAN FLUSH FAIL: 1 of 12 chains (the rewired chain)
   PASS metrics-bad-channel (70 s)    BAD PASS (every report failed on its defect)
   PASS metrics-bad-top (450 s)       BAD PASS (every report failed on its defect)
   PASS flat-timing-bad (28 s)        FLAT ERROR missing file .../missing.spef; an unfinished session
   PASS offset-table-bad (199 s)      OFFSET TABLE FAIL (1 of 24 sinks fail), the moved SRAM clock pin
   PASS abstract-compare-bad (1 s)    COMPARE ERROR missing file; COMPARE func SS ERROR unparsed line
   PASS views-bad                     VIEWS ERROR missing input .../bsf_channel_FF.lib

The metrics targets doctor the database (cells renamed as hold buffers or
moved to SLVT, a clock root or leaf slowed, an SRAM clock net moved, a
missing SPEF, database or arrival file) and each report failed on its
defect, for example ``FIGURE hold_share_bsf_top 18.4 % <10 FAIL`` against
7.3% on the good database, and ``FIGURE skew/hierarchy/core_clk/SS
366.8 ps <=100 FAIL`` with a partition's clock pin delayed.

CI
--

``.ci/run`` on a clean clone of ``d745265`` (this record and the
documents of release 1.1) with an empty HOME, from 17:26 UTC: 10 passed,
0 failed, 10.0 minutes.
