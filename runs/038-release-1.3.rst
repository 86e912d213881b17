Release 1.3: both levels signed off at the 52% and 53% outlines
===============================================================

This record is release 1.3's run: ``make signoff`` in one piece from a
clean clone of commit ``8bfcaac`` with an empty HOME, then ``signoff run
--release`` at both levels, ``make views`` and the project's checks on bad
inputs in the same clone. Both levels are signed off at the new outlines,
every project script passes, and ``make signoff`` exits 0. The RTL, the
testbench and every constraint are release 1.2's; the outlines, the
partition's slew margin and timing ECO, the top's SRAM places, the four
leaves a gate and channel 0's padded SRAM leaves are new (records 036 and
037).

How it was run
--------------

A clean clone of ``8bfcaac`` under /var/cache, with an empty HOME
(``env -i PATH=... HOME=<empty folder>``), from 04:26 UTC on 2026-12-23::

   make signoff CORES=12 SIGNOFF_CORES=6

12 threads, as in record 036's staged builds, so that both levels repeat
them: the partition's netlist and DEF after routing are record 036's last
partition byte for byte (``cmp``), and the top's tree stage and global
routes print record 036's tree B figures to the digit::

   [INFO FLW-0969] clock tree core_clk: leaves 313, target 370.4 ps, latest 375.4 ps, 292 delay buffers
   [INFO GRT-0018] Total wirelength: 458554 um

By the times of the results: the partition's final database at 04:44, the
top's placement at 04:51, its tree stage at 04:53, global routing at 04:55,
detailed routing at 05:18 (22 minutes, peak 26.4 GB; 8,813, 1,637, 1,179,
68, 2, 1, 0 violations) and the final database after the timing ECO at
05:24. The target ended with status 0 after 7,002 s (116.7 minutes)::

   PASS signoff-channel (466 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top (1637 s)
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS floorplan (9 s)
   PASS scan-flush-channel (12 s)
   PASS scan-flush-top (83 s)
   PASS metrics-channel (39 s)
   PASS metrics-top (173 s)
   PASS offset-table (194 s)
   PASS flat-timing (211 s)
   PASS abstract-compare (422 s)
   10 passed, 0 failed

The partition's ECO found nothing to swap (setup +12.6 ps at SS, hold
+5.0 ps at FF). The top's::

   ECO SS before: setup worst -5.2 ps at u_status.g_entry[5].entry_q[6]$_DFF_P_/D, endpoints under 10 ps: 6
   ECO SS round 1: 6 endpoints under 10 ps, 26 cells swapped
   ECO SS after: setup worst 31.0 ps at clock_gate_clone_230/ENA, endpoints under 10 ps: 0, 26 swaps
   ECO FF before: hold worst 6.1 ps at u_channel1/scan_in[11], endpoints under 5 ps: 0

The release runs, the partition's from 05:37 after its own sign-off run had
ended, the top's from 06:04 after both levels' own runs had ended::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.2 (record 035)
   * - partition outline, die area
     - 60.75 x 123.12 um, 7,479.5 um2 (limit 7,520)
     - 62.64 x 125.28 um, 7,847.5 um2
   * - partition utilization
     - 52.07% (3,690.1 um2 on 7,087.0 um2)
     - 49.5%
   * - top outline, die area
     - 180.684 x 516.24 um, 93,276 um2 (limit 93,700)
     - 184.68 x 524.88 um, 96,935 um2
   * - top utilization
     - 52.96% (3,854.1 um2 of cells, 43,963.0 um2 of macros on 90,284.3 um2)
     - 52.5%
   * - partition setup SS / hold FF
     - +12.6 / +5.0 ps
     - +4.7 / +2.5 ps
   * - top setup SS / hold FF
     - +31.0 / +6.1 ps (26 SLVT swaps)
     - +16.8 / +6.7 ps (17 swaps)
   * - flat setup SS / hold FF
     - +31.0 / +4.3 ps
     - +14.6 / +2.5 ps
   * - top core_clk insertion SS / FF
     - 345.2 / 254.1 ps
     - 348.0 / 255.9 ps
   * - top skew SS / FF
     - 38.1 / 30.5 ps
     - 40.1 / 32.3 ps
   * - hierarchy skew SS / FF
     - 95.4 / 71.0 ps (limit 100)
     - 91.1 / 66.0 ps
   * - core_clk pin to any flop SS / FF
     - 402.5 / 294.6 ps
     - 399.0 / 289.6 ps
   * - partition window SS (FF)
     - 134.0 to 186.4 ps, skew 52.3 ps (92.4 to 132.5, skew 40.1)
     - 125.1 to 184.5 ps, skew 59.4 ps
   * - partition pins SS / FF (plan 205 / 155)
     - 206.6 to 212.7 / 153.6 to 159.6 ps
     - 206.0 to 211.2 / 152.8 to 157.9 ps
   * - SRAM pins against plan SS / FF
     - -14.0 to -0.3 / -11.0 to +1.2 ps
     - -15.0 to +8.2 / -10.8 to +9.3 ps
   * - offsets within limits
     - 24 of 24
     - 24 of 24
   * - hold buffers top / partition
     - 6.8% / 3.9%
     - 7.0% / 3.9%
   * - SLVT top / partition
     - 12.1% / 7.5%
     - 11.9% / 7.5%
   * - IR drop top VDD / VSS
     - 1.31% / 1.46%
     - 1.42% / 1.30%
   * - IR drop partition VDD / VSS
     - 0.32% / 0.34%
     - 0.32% / 0.36%
   * - power at SS, workload
     - 184.2 mW top, 6.87 mW a partition
     - 184.1 mW, 6.94 mW

The core_clk median over both levels' registers is 368.0 ps at SS and
268.5 ps at FF (release 1.2: 362.7 and 261.9 ps). Channel 0's padded SRAM
pins read -7.6 to -5.4 ps from plan at SS; the earliest SRAM pin against
plan is now channel 2's or 3's (-14.0 ps). The top's worst drop moved to
channel 0's SRAMs (VSS at ``g_window[0].u_window.u_sram_low_even.u_ram``).
The abstract against flat finds no hidden miss and no miss on the model
alone in either mode at SS or FF. The floorplan check passes on both
routed databases (52.07% and 52.96% within their windows, every port on
its edge, the keep-out empty, SRAM pins east, the partitions on the east
edge).

Against the budget
------------------

The top's insertion, 345.2 ps at SS, meets the 350 ps limit by 4.8 ps, as
the budget at the new outline expected (about 345.4 ps), and still misses
the budget's own 340 ps line by 5.2 ps (release 1.2: 8.0 ps). The
hierarchy skew, 95.4 ps at SS, meets the 100 ps limit by 4.6 ps and misses
the 90 ps line by 5.4 ps (release 1.2: 1.1 ps). The budget expected about
90 ps. Three things added to it, none of which the budget foresaw: the
partition's latest register comes 1.9 ps later below its pin (186.4
against 184.5 ps), channel 1's pin comes 1.5 ps later than release 1.2's
latest pin (212.7 against 211.2 ps), and the top's earliest register
comes 0.8 ps earlier (307.1 against 307.9 ps); the four-leaf gates moved
the balance's aim 9 ps earlier than tree A's, which brought the top's
latest register under the limit and its earliest register with it. On
global routes tree B read the hierarchy skew as 82.3 ps; extraction reads
the top's earliest register 14.2 ps earlier than global routes (307.1
against 321.3 ps, early arrivals), where the latest moves 8.0 ps (345.2
against 353.2 ps, late arrivals). Why the early edge moves further was not
traced. The global-route reading of R52 therefore judged the insertion
well and understated the hierarchy skew by 13 ps.

Views, pictures and bad inputs
------------------------------

``make views VIEWS_CORES=4`` in the clone after ``make signoff``::

   # Commit 8bfcaacaf6cdddfe72f43a80d7c957b5f44f2049.
   VIEWS PASS 25 views in /var/cache/fils-bsf/onepiece14/build/views (725 s)

The MANIFEST names the clean release commit, although runs/signoff.csv had
been rewritten by the run (record 037). The views' own sessions, one mode
and corner each, read the sign-off's worst figures to the digit: partition
setup +12.608 ps at SS and hold +5.000 ps at FF, top setup +31.018 ps at SS
and hold +6.071 ps at FF.

``make pictures`` and ``make congestion-picture LEVEL=bsf_top`` in the
clone made runs/bsf_top_routed.png, runs/bsf_channel_routed.png and
runs/bsf_top_grt.png (the release's own global routes, routed again by the
picture's session with the flow's layers and arguments). Release 1.2's
pictures are kept as runs/bsf_top_035_routed.png and
runs/bsf_channel_035_routed.png.

The project's checks on bad inputs, in the same clone, each saw its check
fail::

   PASS check-floorplan-bad (5 s)
   PASS scan-flush-bad (13 s)
   PASS metrics-bad-channel (62 s)
   PASS metrics-bad-top (459 s)
   PASS flat-timing-bad (26 s)
   PASS offset-table-bad (179 s)
   PASS abstract-compare-bad (1 s)
   PASS views-bad (0 s)

Among them the new window's lower edge: the floorplan check on a doctored
partition a third wider (``FAIL utilization: 39.01% of 9449 um2 at the
planned 3686.4 um2 of routed cells``), and the area report on the same
defect at both levels (``utilization_bsf_channel 39.05 % 51.5..52.5
FAIL``, ``utilization_bsf_top 39.72 % 52.5..53.5 FAIL``). On release 1.2's
own databases the partition fails both scripts (49.51%); the top's
release 1.2 outline, 52.52%, lies inside the top's window, so neither
script fails there (its die area fails the locked limit instead).

Trunk table
-----------

``make trunk-table`` on the release's routed top and extraction::

   TRUNK SS single-load buffered stages 91.9 ps over 303.8 um: 30.3 ps per 100 um
   TRUNK FF single-load buffered stages 71.4 ps over 303.8 um: 23.5 ps per 100 um

.. list-table::
   :header-rows: 1

   * - net
     - release 1.3, length by layer
     - SS / FF (ps)
     - release 1.2 (record 035)
   * - trunk root to repeater
     - M3 7.8, M5 68.0, wide M7 75.4 um (153.1 um)
     - 41.6 / 33.1
     - wide M7 154.0 um, 39.0 / 30.5 ps
   * - repeater to split
     - M3 19.9, wide M6 94.2, wide M7 36.0 um (150.7 um)
     - 50.3 / 38.3
     - wide M6 96.4, wide M7 56.4 um, 52.0 / 39.7 ps
   * - split to the half buffers
     - wide M7 258.9 um, M6 9.1 um (270.4 um)
     - 53.9 and 55.6 / 40.3 and 42.0
     - 54.3 and 55.8 / 40.7 and 42.2 ps
   * - half buffers to taps and feeds
     - M6 and M7 at the default width, 318.1 and 332.1 um
     - 33.4 to 61.3 / 25.2 to 48.9
     - not compared

The trunk is 5.7 um shorter than release 1.2's (303.8 against 309.5 um),
but its first stage routes 68.0 um on M5 at the default width where
release 1.2's ran on wide M7, and takes 2.6 ps more at SS. Why the router
left M7 there was not traced (the same kind of move as the split's in
release 1.1, design review R39); the trunk as a whole reads 0.9 ps slower
than release 1.2's.

CI
--

``.ci/run`` on a clean clone of ``3f8259a`` with an empty HOME::

   PASS bench-c12 (15 s)
   PASS fourstate (1 s)
   PASS fourstate-bad (0 s)
   PASS channel-flow (208 s)
   PASS channel-floorplan (2 s)
   PASS channel-floorplan-bad (5 s)
   PASS top-synth (200 s)
   PASS channel-early (75 s)
   PASS top-early (64 s)
   PASS signoff-function (0 s after the flow)
   10 passed, 0 failed

in 570 s, and again on ``c1e6498`` (10 passed, 558 s). The commits after
``3f8259a`` change only this record, the README and runs/.
