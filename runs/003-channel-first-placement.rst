Channel first placement
=======================

``bsf_channel`` placed through detailed placement in a 62.64 x 125.28 um
outline, with scan flops, clock gates, 5% derates and the clock uncertainty
in the SDC, repaired at the slow and fast corners. Clocks are ideal, so hold
is not yet meaningful.

The outline was first 60.48 x 120.96 um, sized from the first synthesis. The
synthesis ahead of this run reported 24,688 cells and 3,295 um2, which with
11% for scan and about 4% for repair would have filled that core to 55%, so
both sides grew by 2.16 um.

::

   Design area 3605 um^2 48% utilization.
   [INFO GPL-1005] Routability final weighted congestion: 0.7956
   u_slice_encoder.dose_low[19]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  832.8  827.9    4.9 (MET)

The worst core_clk path starts at ``cfg_write`` (500 ps budget), decodes the
partition address (AND4, OR3x4 with fanout 7, a buffer with fanout 25) and
ends at the write-enable mux of a dose table register. Register-to-register
paths have more slack. The worst link path is ``lnk_valid`` with 334 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS (slow)
     - +4.9 ps / 0
   * - hold WNS (fast, ideal clocks)
     - -0.3 ps
   * - placed cells (no taps)
     - 21,804
   * - cell area (no taps)
     - 3,414 um2
   * - utilization (cells and taps over the core)
     - 46.4%
   * - SLVT share
     - 6.8%

The floorplan check then failed on pin sides: ``cfg_rdata[10] on north,
wants west``. The pins were drawn 0.4 um along the edge at a 0.26 um step, so
the pin placer pushed the northern group past the die corner, up to 135.9 um
on a 125.28 um edge. Pins are now 0.024 um along the edge and 0.4 um deep
(record 005).
