Top first placement
===================

First placement of ``bsf_top`` with the channel abstract from record 004,
20 SRAMs and four partitions placed by the project's macro script, and the
keep-out at the south-west corner. Synthesis gave 17,135 cells, of which 24
are macros and 3,529 flops (all swapped to SDFH), with 15% SLVT.

Global placement ended congested, and detailed placement stopped::

   [INFO GPL-0041] Total routing overflow: 189.3126
   [INFO GPL-1005] Routability final weighted congestion: 1.0643
   [WARNING DPL-0004] Placed in rows check failed (268).
    PHY_EDGE_ROW_0_1_Left_3843
   [ERROR DPL-0033] detailed placement checks failed.

The rows crossed the keep-out, so the tap step put end caps and taps under
the placement blockage, and the legalizer then found them in no row. The
macro script now starts every row that meets the keep-out at its east edge.
In a quick session on this floorplan no tap landed in the keep-out afterwards.

Timing after the resizer step (ideal clocks), slow corner::

   u_ingest.ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  837.7  987.8 -150.0 (VIOLATED)
   u_status.sts_data[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  837.8  895.7  -58.0 (VIOLATED)
   g_window[0].u_window.commit_issued$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  832.4  889.5  -57.1 (VIOLATED)

The worst path starts at ``ing_data[13]`` after its 400 ps budget and runs
through eleven gates of command decode into ``u_ingest.ready_q``, which leaves
no room for the port buffer and the wire from the west edge.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS (slow, after resizing)
     - -150.0 / -1,169 ps
   * - hold WNS (fast, ideal clocks)
     - -13.3 ps
   * - utilization (macros included)
     - 52%
   * - routing overflow at the end of global placement
     - 96.5 (2.5% of tiles)

The partition bands were also 5.94 um apart, and the macro placer moved
``u_channel3`` by 2.3 um to bring its pins onto the M4 tracks, leaving a
3.65 um gap. Bands now start at multiples of 2.16 um with 6.48 um gaps.
