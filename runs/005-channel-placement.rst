Channel placement with pins on the edge
=======================================

``bsf_channel`` again through detailed placement, with the pin size fixed
(record 003) and a driving cell on the clock inputs as well. The RTL had
changed, and synthesis gave 22,497 cells and 3,105 um2 with 4,708 flops, all
swapped to SDFH.

::

   [INFO GPL-1005] Routability final weighted congestion: 0.7720
   u_regs.frame_tag[10]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  832.8  831.8    1.0 (MET)

The worst path is the configuration write of record 003: ``cfg_write`` at
500 ps, the address decode AND4 and OR3x4, two buffers with fanouts of 11 and
14, and the write-enable mux of ``u_regs.frame_tag``. The next 30 endpoints
are all ``frame_tag``, ``dose_low`` and ``dose_high`` registers on the same
decode, within 15 ps. Hold misses by 0.3 ps on ``u_land.land_tile`` from the
``rd_tile`` pins with ideal clocks, which the tree and the mean-arrival port
timing change anyway.

.. list-table::
   :header-rows: 1

   * - figure
     - record 003
     - this run
   * - setup WNS / TNS (slow)
     - +4.9 / 0 ps
     - +1.0 / 0 ps
   * - hold WNS (fast, ideal clocks)
     - -0.3 ps
     - -0.3 ps
   * - placed cells (no taps)
     - 21,804
     - 21,793
   * - cell area (no taps)
     - 3,414 um2
     - 3,413 um2
   * - utilization with taps
     - 46.4%
     - 46.4%
   * - SLVT share
     - 6.8%
     - 6.8%
   * - floorplan check
     - pin sides fail
     - pass

The views were written again from the tree (record 004 settings). The
core_clk insertion is now 328 to 419 ps at SS and 197 to 261 ps at FF.
