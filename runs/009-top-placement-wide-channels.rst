Top placement with wider SRAM channels
======================================

``bsf_top`` placed again with 14 um pin-side channels between the SRAM
columns (8 um in record 007), which moves the columns into the west strip.
The RTL had changed in the window, ingest and status units, and synthesis
gave 18,275 cells (24 of them macros) and 3,564 flops, all swapped to SDFH.
The channel views are those of record 005, rewritten after record 008.

::

   wns max 0.0
   tns max 0.0
   u_status.g_entry[7].entry_q[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  837.8  790.5   47.2 (MET)
   [INFO GPL-0041] Total routing overflow: 175.0025
   [INFO GPL-0042] Number of overflowed tiles: 7497 (2.55%)
   [INFO GPL-1005] Routability final weighted congestion: 1.0854

Setup is met. The worst path leaves ``u_channel0`` on ``cfg_rdata[5]``
(180 ps from the partition's clock pin, ideal clocks at the top), passes two
buffers and the four-channel read mux (AO22, AO221) to a buffer with fanout
18, and ends in the status queue entry ``u_status.g_entry[7].entry_q``. The
ingest ready and the window SRAM enable paths of record 007 now have more
than 50 ps. Hold misses by 12.3 ps at the SRAM ``wd_in`` pins against their
50 ps hold, with ideal clocks, which the SRAM clock offset is planned to
cover.

.. list-table::
   :header-rows: 1

   * - figure
     - record 007
     - this run
   * - setup WNS / TNS (slow)
     - -10.8 / -17.8 ps
     - +47.2 / 0 ps
   * - hold WNS (fast, ideal clocks)
     - -12.3 ps
     - -12.3 ps
   * - placed standard cells (no taps)
     - 19,153
     - 19,263
   * - standard cell area (no taps)
     - 2,789 um2
     - 2,814 um2
   * - utilization (macros included)
     - 52.4%
     - 52.4%
   * - SLVT share
     - 10.2%
     - 10.9%
   * - routing overflow at the end of global placement
     - 186.5
     - 175.0
   * - floorplan check
     - pass
     - pass

The wider channels took only 6% off the overflow. The wire-demand map now
peaks in the channel between the second and third SRAM columns (x = 70 to
90 um) from 200 to 420 um. Across a band the SRAMs block M1 to M4, so every
horizontal wire that crosses a column runs on M6, beside the via stacks of
the SRAM straps. Global routing was not run, and this congestion is the open
question of the floorplan.

With propagated clocks, the top will also add the partition's own insertion
(328 to 419 ps at SS, record 005) behind its clock pin, against the 110 to
170 ps planned.
