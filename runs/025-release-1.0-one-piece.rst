Release 1.0 in one piece
========================

Records 023 and 024 built release 1.0's top from RTL at ``33a9b6b`` and
took it through the timing ECO at ``869808a`` in the same checkout. This
record is the run that builds both levels from RTL at the release commit
in one piece.

The release commit is ``17507da``. Its RTL, constraints, flow
configuration, hooks, scripts and Makefile are those of ``869808a``
(``git diff --stat 869808a 17507da`` lists only README.md, doc/, runs/
and the two pictures), so the figures of record 024 and this record
describe the same design and flow.

How it was run
--------------

A clean clone of ``17507da`` under /var/cache, with an empty HOME, from
07:01 UTC::

   make signoff CORES=12 SIGNOFF_CORES=12

Nothing was built before it in that clone. The steps, by the times of
their results: the partition to GDS in 22 minutes, its views (SS, TT and
FF, one corner a session) in 3, the top to GDS with the ECO stage in 61,
and the sign-off command and the project's scripts in 67; 151 minutes in
all. The target exits with status 2, because one step failed (below).

Reproduction
------------

The partition's final netlist and its three Liberty views are byte for
byte those of the clone of records 023 and 024 (same MD5 sums). The top's
synthesis netlist differs from that clone's only in the clone's path
inside source attributes. The top's global-route repair found the same
275 hold endpoints and inserted the same 290 hold buffers, and the ECO
stage's setup pass printed record 023's figures and its hold pass record
024's::

   ECO SS before: setup worst -44.2 ps at u_status.g_entry[14].entry_q[29]$_DFF_P_/D, endpoints under 10 ps: 128
   ECO SS round 1: 128 endpoints under 10 ps, 400 cells swapped
   ECO SS after: setup worst 26.7 ps at u_status.g_entry[6].entry_q[1]$_DFF_P_/D, endpoints under 10 ps: 0, 400 swaps
   ECO FF before: hold worst 0.1 ps at u_channel1/scan_in[11], endpoints under 5 ps: 1
   ECO FF round 1: 1 endpoints under 5 ps, 1 cells swapped
   ECO FF after: hold worst 4.9 ps at u_channel1/scan_in[11], endpoints under 5 ps: 1, 1 swaps
   ECO SS report: setup worst 26.7 ps at u_status.g_entry[6].entry_q[1]$_DFF_P_/D, hold worst 31.4 ps at g_window[2].u_window.sram_wd_q[130]$_DFF_P_/SI, endpoints under 0 ps: setup 0, hold 0
   ECO FF report: setup worst 211.0 ps at u_ingest.cmd_offset[1]$_SDFF_PN0_/D, hold worst 4.9 ps at u_channel1/scan_in[11], endpoints under 0 ps: setup 0, hold 0

Results
-------

The steps of scripts/signoff_all.sh::

   PASS signoff-channel (392 s)    SIGNOFF PASS bsf_channel: 26 passed
   PASS signoff-top (1487 s)       SIGNOFF PASS bsf_top: 28 passed
   PASS scan-flush-channel (26 s)
   PASS scan-flush-top (150 s)
   PASS metrics-channel (56 s)
   FAIL metrics-top (251 s)        CLOCK FAIL (1: insertion/bsf_top/core_clk/SS)
   PASS offset-table (239 s)       OFFSET TABLE PASS (24 sinks)
   PASS flat-timing (286 s)        FLAT TIMING MET
   PASS abstract-compare (718 s)   hidden_misses 0 in both modes at SS and FF
   8 passed, 1 failed

``--record`` rewrote runs/signoff.csv with the same figures: the clone's
checkout stayed clean after both sign-off runs.

.. list-table::
   :header-rows: 1

   * - figure
     - bsf_top
     - bsf_channel
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 26 passed
   * - setup, worst (func SS)
     - +26.7 ps
     - +4.7 ps
   * - hold, worst (FF, func and shift)
     - +4.9 ps
     - +2.5 ps
   * - IR drop
     - 1.65% VDD, 1.33% VSS
     - 0.32% VDD, 0.36% VSS
   * - power at SS, workload
     - 186.46 mW
     - 6.94 mW
   * - cell area, timed endpoints
     - 3,514.4 um2, 20,430
     - 3,646.5 um2, 20,244

Clock figures of the project's scripts (extracted, SS / FF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - top core_clk skew
     - 46.2 ps (396.7 to 442.9 ps)
     - 40.3 ps (286.4 to 326.7 ps)
     - 80 ps
   * - top core_clk insertion
     - 442.9 ps, FAIL
     - 326.7 ps
     - 350 ps
   * - skew across the hierarchy
     - 72.2 ps
     - 55.3 ps
     - 100 ps
   * - core_clk pin to any flop
     - 449.4 ps
     - 326.7 ps
     - 600 ps
   * - top pos_clk skew / insertion
     - 20.4 / 191.1 ps
     - 8.5 / 125.0 ps
     - 80 / 350 ps
   * - top lnk_clk insertion (to the partition pin)
     - 15.2 ps
     - 7.9 ps
     - 350 ps
   * - partition core_clk skew / insertion
     - 59.4 / 184.5 ps (125.1 to 184.5 ps)
     - 45.3 / 129.4 ps
     - 80 / 350 ps
   * - partition lnk_clk skew / insertion
     - 13.4 / 149.7 ps
     - 11.1 / 93.8 ps
     - 80 / 350 ps
   * - scheduled offsets
     - 24 of 24 sinks
     - 24 of 24 sinks
     - 20 ps of plan, 150 ps of the median

Shares: top utilization 52.6% (53%), top hold buffers 7.8% (4,244
BUFx2, under 10%), partition utilization 49.5% (52%), partition hold
buffers 3.9% (1,968 BUFx2, under 8%), SLVT 15.5% at the top and 7.5% in
the partition (35%). Every one of these equals record 024's.

Flat timing, both levels' netlists and extracted parasitics as one
design::

   FLAT func SS all setup_wns_ps 23.5
   FLAT func FF all hold_wns_ps 2.5
   FLAT func FF crossing hold_path_ps 4.0 scan_in[23] u_channel1/u_link_fifo.read_gray_q[1]$_SDFFE_PN0P_/SI
   FLAT shift FF all hold_wns_ps 2.5
   FLAT TIMING MET

The abstract comparison found no miss hidden by the partition's model and
none that only the model reports, in both modes at SS and FF. Where the
model reads hold better than flat timing it does so on the partition's
outputs (up to 47.2 ps on ``u_channel1/lnk_valid``: 193.2 ps on the model,
146.0 ps flat, shift FF); the smallest flat hold slack on a partition
output there is 68.7 ps (``u_channel2/cfg_rdata[29]``).

Release runs
------------

``signoff run --release`` in the same clone, each with its own ``--out``,
the partition's from 08:37 beside the top's sign-off (3 threads, 23
minutes) and the top's from 09:12 beside the project's scripts (8 threads,
33 minutes)::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check reads as not applicable in a clone outside the project's
own folder; ``signoff lock`` in the project's checkout passed
(``LOCK PASS``, 0 of 2 locked files missing or changed).

Views, pictures and bad inputs
------------------------------

``make views VIEWS_CORES=4`` in the same clone after the release runs::

   VIEWS PASS 17 views in /var/cache/fils-bsf/onepiece-17507da/build/views (948 s)

The MANIFEST names the commit ``17507da`` without ``-dirty``: the
checkout was still clean, since ``--record`` had rewritten
runs/signoff.csv with the same figures and the pictures were drawn
after the views. The top's GDS with the partitions merged is 89.9 MB, the
partition's 32.8 MB.

``make pictures`` in the same clone then drew both pictures: the top's
file is byte for byte the committed runs/bsf_top_routed.png (now
runs/bsf_top_1.0_routed.png), and the
partition's has the same pixels as the committed
runs/bsf_channel_routed.png (ImageMagick ``compare -metric AE``: 0
pixels differ) with other bytes in the file, so the committed file
stands.

The project's checks on bad inputs, in the same clone on the release
layouts: ``make scan-flush-bad`` (the rewired chain fails, 1 of 12),
``metrics-bad-channel`` (every defect seen), ``flat-timing-bad``,
``offset-table-bad`` (the moved SRAM clock pin fails by +123.3 ps at SS
and +88.4 ps at FF from plan), ``abstract-compare-bad`` and ``views-bad``
each saw its check fail on every bad input. ``make metrics-bad-top`` did
not::

   DOCTOR partition clock driver clock_partition_pin_11 BUFx24_ASAP7_75t_SL -> HB1xp67_ASAP7_75t_R
   FAIL top_clock_partition: no line matches '^FIGURE skew/hierarchy/core_clk/SS .* FAIL'
   BAD FAIL (1 reports not seen to fail)

Its partition defect made the driver of ``u_channel0``'s clock pin the
weakest delay cell. Since record 023 that driver is a buffer beside the
pin on a short net, and the weak cell moved the pin by 31.7 ps (317.7 to
349.3 ps on the flow's placement estimate, which these reports use): the
skew across the hierarchy rose from 67.2 to 98.7 ps, inside the 100 ps
limit, so the report rightly passed and the defect no longer tested it.
The last run of this target, record 016, was on the tree before the pin
buffers. The defect now moves the pin itself onto the net of the clock
cell that drives most registers, as the offset table's bad input does for
an SRAM pin (scripts/metrics/doctor.tcl). Run on the same databases from
the project's checkout::

   DOCTOR partition clock pin u_channel0/core_clk moved from clock_partition_pin_11_net to clock_leaf_126_net of clock_leaf_126 (24 registers)
   SEEN top_clock_partition: FIGURE skew/hierarchy/core_clk/SS 379.7 ps <=100 FAIL (3544 top and 18268 partition registers) (good input: 67.2 PASS)
   BAD PASS (every report failed on its defect)

The other defects of the target were seen as before (utilization 105.3%,
SLVT 100%, hold buffers 18.8%, insertion to any flop 1,176.9 ps, top skew
182.7 ps, an SRAM offset +139.1 ps against -100 ps, a missing arrivals
file); 640 s.

What this run did not do
------------------------

- It did not build the design from a commit later than ``17507da``; the
  commit after it changes documents, records and the partition defect of
  the metrics' bad-input test, which was run from the project's checkout
  on this run's databases (above), not from a clean clone.
- ``make proofs``, ``make fourstate`` and ``make fourstate-bad`` ran in a
  second clean clone of ``17507da`` with an empty HOME: every proof passed
  and every control gave a counterexample (102 s), and the four-state
  check passed on the design and failed on the faulty top.
