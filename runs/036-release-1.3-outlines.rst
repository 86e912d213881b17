Release 1.3 outlines: the partition at 52%, judged at placement and global routes
=================================================================================

Release 1.3 gives back the area that release 1.2's outlines left unused
(specification, Floorplan, Outlines). This record covers the partition's
three builds at the new outlines in the workspace (``build/``, 12 threads,
commits ``080cd60``, ``da93f89`` and ``43d36d8``), the independent review
of the outlines and the budget (design review, R50 to R62), and the top's
placement and global routes on the last partition, which decided the
release candidate.

Partition at 61.02 x 123.12 um
------------------------------

The first outline held release 1.2's routed cells at 51.8%. Global
placement ended at 3,747.8 um2 of placed cells (+1.97%). At the tree stage
repair met setup (worst +0.7 ps with margin 0) and added 1,776 hold
buffers (release 1.2: 1,866); after global routing, 142 more. The global
routes, against release 1.2's at 49.5%::

   Layer   Usage (this)   Usage (release 1.2)   Overflow
   M2      39.15%         37.31%                0
   M3      40.72%         39.08%                0
   M4       8.48%          9.22%                0
   M5       5.91%          5.48%                0
   M6       1.36%          1.51%                0
   wire    162,567 um     163,383 um

The congestion map (the flow's final_congestion picture) showed no hot
spot beyond the narrow columns under the M5 and M6 supply stripes. The
detailed router went 7,801, 926, 592, 8, 0 violations in 9.6 minutes
(release 1.2: 7,589, 892, 488, 16, 4, 4, 0). The area report read 51.73%
(3,683.2 um2 of cells with taps on 7,119.7 um2), 0.23 points above the
window's lower edge, with hold buffers at 3.8% and SLVT at 7.5%.

Its sign-off (``signoff run`` in the workspace, stopped after the timing
groups) failed one item in each mode::

   FAIL  slack        34 of 36 items passed, 226 s
         fail hold/func/FF: -0.001208 ns (at least 0), scan_in[10] to u_framer.fifo_word[85]$_DFF_P_/SI
         fail hold/shift/FF: -0.001208 ns (at least 0), scan_in[10] to u_framer.fifo_word[85]$_DFF_P_/SI

The port's input delay counts from the mean-arrival register, which the
sign-off picks at FF alone (``u_corner_turn_low.g_bank[5].bank_q[40]``,
99.6 ps), while the flow repaired hold in one session of both corners, where
the reference is picked over both. The capture register sits 24.2 ps after
that reference. ``make channel-eco`` (the top's timing ECO, now with the
level's constraints in ``ECO_SDC``) fixed it on the routed database with one
swap of the port's buffer to RVT::

   ECO FF before: hold worst -1.2 ps at u_framer.fifo_word[85]$_DFF_P_/SI, endpoints under 5 ps: 1
   ECO FF round 1: 1 endpoints under 5 ps, 1 cells swapped
   ECO FF after: hold worst 3.1 ps at u_framer.fifo_word[85]$_DFF_P_/SI, endpoints under 5 ps: 1, 1 swaps

Partition at 60.75 x 123.12 um
------------------------------

The review (R51) found the window nearly one-sided at 61.02 um, and the
built 51.73% confirmed it. At 60.75 um (1,125 sites) the same netlist read
52.05% (3,689.1 um2 on 7,087.0 um2). Placement ended at 3,749.5 um2
(+2.02%); the tree stage added 1,831 hold buffers, global routing 152. The
global routes used 38.76% of M2 and 40.27% of M3 (8.66% M4, 6.08% M5,
1.41% M6) without overflow, 161,103 um of wire. The detailed router went
7,615, 879, 506, 17, 1, 1, 0 violations in 9.9 minutes. ``make
channel-eco`` found nothing to swap::

   ECO SS before: setup worst 18.2 ps at u_slice_encoder.u_shadow_high_gate.u_icg/ENA, endpoints under 10 ps: 0
   ECO FF before: hold worst 2.3 ps at u_corner_turn_high.g_bank[4].bank_q[52]$_DFFE_PP_/SI, endpoints under 5 ps: 2
   ECO FF after: hold worst 2.3 ps at u_corner_turn_high.g_bank[4].bank_q[52]$_DFFE_PP_/SI, endpoints under 5 ps: 2, 0 swaps

The two paths under the ECO's 5 ps margin run from a flop's output straight
to the next flop's scan input, with no cell that has a slower twin.

``make metrics-channel``::

   FIGURE skew/bsf_channel/core_clk/SS 51.9 ps <=80 PASS (4567 registers, earliest early 134.0 to latest late 185.9 ps)
   FIGURE insertion/bsf_channel/core_clk/SS 185.9 ps <=350 PASS
   PLAN window/internal_tree/core_clk/SS 134.0..185.9 ps 120..190 PASS (earliest early to latest late)
   FIGURE skew/bsf_channel/core_clk/FF 39.3 ps <=80 PASS (4567 registers, earliest early 92.3 to latest late 131.6 ps)

Against release 1.2 (125.1 to 184.5 ps at SS, 84.1 to 129.4 ps at FF) the
tree's latest registers come 1.4 ps later at SS and 2.2 ps later at FF, not
1 ps earlier as the budget expected (R53: the threshold of about 185.5 ps is
missed by 0.4 ps, which adds about 1.4 ps to the hierarchy skew). Its
earliest come 8.9 and 8.2 ps later, so the skew shrinks from 59.4 to
51.9 ps. The registers' median (the mean of early and late) moves from
156.0 to 160.5 ps at SS and from 108.0 to 113.8 ps at FF. The SRAM offsets
count from the median over both levels, 84% of it partition registers, so
every SRAM pin reads about 5 ps (SS) and 6 ps (FF) further ahead of its
plan. Channel 0's pins, -11.2 to -15.0 ps at SS in release 1.2, would come
near the 20 ps tolerance (R55). Channel 0's SRAM leaves therefore take one
more BUFx12f each (``CLOCK_SRAM_PAD_BANDS = 0``).

This partition's sign-off failed one group::

   FAIL  electrical   7 of 13 items passed, 269 s
         fail slew/func/SS: 64 pins over; worst _24156_/C 0.3672 ns (at most 0.32), _24164_/C 0.3671 ns (at most 0.32)
         fail slew/func/FF: 64 pins over; worst _24156_/C 0.4033 ns (at most 0.32), _24164_/C 0.4032 ns (at most 0.32)

Every pin over the limit is a load of one net, a BUFx10 placement buffer
(``place2594``) driving 127 AND3 inputs, which the flow's repair had passed
on its global-route estimate. The top met the same kind of miss in record
019 and repairs 20% under the limit (``SLEW_MARGIN``); the partition now
does too. The slack group passed (36 of 36), so the ECO's figures stand.

Partition with the slew margin
------------------------------

Rebuilt from synthesis with ``SLEW_MARGIN = 20`` (commit ``43d36d8``), the
partition's placement, tree and global routes came out as before but for
the repair after global routing, which buffered four nets where it had
buffered one. The detailed router went 7,729, 931, 670, 15, 0 violations.
``make channel-eco``::

   ECO SS before: setup worst 12.6 ps at u_slice_encoder.u_shadow_high_gate.u_icg/ENA, endpoints under 10 ps: 0
   ECO FF before: hold worst 5.0 ps at u_corner_turn_high.g_bank[4].bank_q[52]$_DFFE_PP_/SI, endpoints under 5 ps: 0

The area report read 52.07% (3,690.1 um2 on 7,087.0 um2), hold buffers
3.9%, SLVT 7.5%. Its sign-off in the workspace passed every technical
group (electrical 13 of 13, slack 36 of 36, drc, lvs, ir, equivalence,
bench and mutants) and failed only on the release 1.2 records::

   FAIL  goals        1 of 2 items passed, 0 s
         fail pending/die_area_um2: nothing fails under the pending row bsf_channel:goals:die_area_um2: remove the row
   FAIL  record       18 of 20 items passed, 0 s
         fail core_area_um2: 7087, recorded as 7446.3 (within 149)
         fail die_area_um2: 7479.5, recorded as 7847.5 (within 157)

The die area of 7,479.5 um2 meets the limit, so the pending row goes; the
record takes the release's figures when ``make signoff`` records them.

Top at 180.684 x 516.24 um, on that partition
---------------------------------------------

The first floorplan stopped in the power grid::

   [WARNING PDN-0178] Remaining channel (18.7920, 145.8320) - (40.5120, 149.2720) on M5 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

Channel 0's first SRAM column then stood midway between the keep-out and
channel 1's first column (R50), 7.58 um from each, which left 3.4 um between
the two SRAM grids' halos. At 11.92 um above the keep-out it stands 3.26 um
below channel 1's column (``2_2_floorplan_macro.odb``: 61.920 to 148.080
um, and 151.344 um), the halos overlap, and the grid builds, with its three
narrow M8 strips removed as in release 1.2 (FLW-0981). Channel 0's middle
column stands at x = 52.014 um, 2.01 um east of the keep-out, in its band
(21.744 to 107.904 um).

Global routes of the top (tree A, the committed settings of ``43d36d8``)::

   Layer   Usage (this)   Usage (release 1.2)   Overflow
   M2       8.16%          8.46%                0
   M3      21.61%         21.43%                0
   M4       6.77%          5.89%                0
   M5       8.08%          7.81%                0
   M6       6.62%          6.25%                0
   M7       1.16%          1.34%                0
   wire    458,685 um     (release 1.2 not read)

The congestion map (``make congestion-picture``) shows the SRAMs, the
partitions and the keep-out as blocked and the logic at 40% to 60%, with
short hot strips where the configuration and status logic meet the middle
SRAM column's pin channel, and no overflow. The tree stage printed::

   [INFO FLW-0969] clock tree core_clk: leaves 313, target 379.4 ps, latest 384.4 ps, 463 delay buffers

against release 1.2's ``leaves 296, target 374.6 ps, latest 379.6 ps, 261
delay buffers``. On global routes (``make clock-levels`` and ``make
metrics-top`` with ``METRICS_SPEF=grt``) the trunk, the split and the half
buffers came 2.5 to 2.7 ps earlier than release 1.2's global routes, as the
budget expected, but the top's registers came at 342.7 to 362.2 ps against
331.3 to 355.3 ps (release 1.2's ``5_1_grt.odb`` read by the same study).
The latest unpadded leaves were a copy of the ingest's beat gate that
drives six leaf buffers, at 328.5 ps (release 1.2's latest copy, of four
leaves: 318.7 ps), and module gates of five and six leaves, whose leaves
reached 355.4 ps; the balance aimed every other leaf there and padded 463.
Global routes read release 1.2's top registers 7.8 ps later than its
extraction, so 362.2 ps meant about 354 ps extracted, over the 350 ps limit
(R52's reading: at most about 355 ps on global routes). Not routed further.

Tree B limits a module gate and each copy to four leaves
(``CLOCK_TREE_GATE_BRANCHES_FIT = 4``, tried on the same placement from
the tree stage on)::

   [INFO FLW-0969] clock tree core_clk: leaves 313, target 370.4 ps, latest 375.4 ps, 292 delay buffers

.. list-table::
   :header-rows: 1

   * - on global routes, SS (FF)
     - release 1.2
     - tree A
     - tree B
   * - split
     - 122.4 ps
     - 119.7 ps
     - 119.6 ps
   * - half buffers
     - 172.1 to 173.8 ps
     - 169.3 to 170.4 ps
     - 169.8 to 170.3 ps
   * - top registers (late)
     - 331.3 to 355.3 ps
     - 342.7 to 362.2 ps (FF 263.4)
     - 333.1 to 353.2 ps (FF 254.5)
   * - hierarchy skew
     - not read
     - 75.7 ps (FF 60.0)
     - 82.3 ps (FF 63.9)
   * - partition pins (mean)
     - not read
     - 211.4 to 216.5 ps
     - 210.0 to 214.6 ps (FF 150.8 to 155.6)
   * - SRAM offsets against the median
     - not read
     - -109.9 to -93.8 ps
     - -107.0 to -91.9 ps (FF -76.9 to -62.3)

Tree B's 353.2 ps on global routes is within R52's reading. Both corners'
offsets are within 20 ps of the plan (24 of 24 on global routes, channel 0's
padded SRAM pins at -100.1 to -104.5 ps in tree A). The repair after global
routing left setup at +16.3 ps against its 15 ps margin and hold at
+20.0 ps; the area report read 52.96% (hold buffers 6.8%, SLVT 12.0%). Tree
B is the release candidate's tree.
