Top placement
=============

``bsf_top`` through detailed placement, after the row fix of record 006, with
the partition bands 6.48 um apart and the channel views of record 005. The
RTL had changed again, and synthesis gave 17,805 cells (24 of them macros)
and 3,546 flops, all swapped to SDFH.

::

   wns max -10.8
   tns max -17.8
   g_window[3].u_window.sram_ce_q[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  838.8  849.6  -10.8 (VIOLATED)
   u_ingest.ready_q$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)  838.3  845.4   -7.1 (VIOLATED)
   [INFO GPL-1005] Routability final weighted congestion: 1.0934

Two endpoints miss, both in logic that decides within one cycle:

- ``g_window[3].u_window.use_force_q`` (fanout 13) to ``sram_ce_q[4]``: an
  OA222, two buffers (fanout 12), an XNOR compare, an AND5 and a chain of
  three AO221, AO21, OR2 and AO21 before a buffer with fanout 10 and the
  enable AND3 and NOR2. This is the reader's availability decision feeding
  the map SRAM enable, 16 stages in 850 ps.
- ``ing_data[13]`` after its 400 ps budget to ``u_ingest.ready_q``: ten gates
  of command decode, and the port buffer drives 19 fF at a 122 ps slew,
  since the ingest logic sits about 60 um east of its pins.

Status data now passes with 10 ps, where record 006 had it 58 ps short.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS (slow)
     - -10.8 / -17.8 ps
   * - hold WNS (fast, ideal clocks)
     - -12.3 ps, SRAM ``wd_in`` against its 50 ps hold
   * - placed standard cells (no taps)
     - 19,153
   * - standard cell area (no taps)
     - 2,789 um2
   * - utilization (cells, taps, SRAMs and partitions)
     - 52.4%
   * - SLVT share
     - 10.2%
   * - routing overflow at the end of global placement
     - 186.5
   * - floorplan check
     - pass

A wire-demand map of the placed cells (net bounding boxes in 10 um bins)
put the demand between and over the SRAM columns, at x = 60 to 100 um and
mostly at mid-height, while the 41 um west strip stayed almost empty. The
pin-side channels were 8 um wide. They are widened to 14 um in the next run,
which moves the SRAM columns into the west strip.
