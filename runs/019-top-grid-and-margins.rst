Top with M5 every 2.7 um and wider repair margins
=================================================

``bsf_top`` of commit ``88e3918``: record 018's top with M5 straps every
2.7 um in the core (commit ``df1f703``) and repair margins of 30 ps for hold
and 15 ps for setup (commit ``88e3918``), built stage by stage on the
build cache with 7 threads from the floorplan to GDS, on the views of the
signed-off partition. The tree step ended at setup +14.1 ps, hold -19.2 ps,
and the global-route repair at setup +15.6 ps and hold +30.0 ps with
placement and global-route parasitics. Global routing ended with no
overflow (9.5% of the resources used), and the detailed router with no
violation after six passes.

``signoff run signoff/bsf_top.toml --record``::

   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 5 pins over; worst _23106_/Y 0.3629 ns (at most 0.32), _23101_/Y 0.3624 ns (at most 0.32)
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF OPEN bsf_top (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top's timing is met in both modes at SS, TT and FF (setup +1.2 ps at
SS, hold +2.6 ps at FF). The drop is 1.77% on VDD and 1.60% on VSS, at
``sram_clock_buffer1`` (11.2 mV), as record 017's estimate gave on the
global-routed database (1.77% and 1.64%). The DRC deck ran on 202 of the
die's 1,007 windows and found nothing that a stock block does not have. The slew misses are
the inverters that drive ``cfg_wdata[4]`` and ``cfg_wdata[9]`` (and three
more of that bus) along the partitions' west edges to all four partitions,
about 400 um of wire each, which repair left at 0.36 ns against 0.32 ns.
Repair with a slew margin, or a buffer on each of these nets by ECO, is the
next step.

Project checks on this layout (``make metrics-top``, ``make flat-timing``,
``tests/scan/run.sh top``):

.. list-table::
   :header-rows: 1

   * - figure
     - record 018 (hold margin 10 ps)
     - this run (hold margin 30 ps)
     - target
   * - top utilization
     - 52.4%
     - 52.8%
     - 53%
   * - top hold buffers
     - 4,616, 8.9%
     - 9,128, 16.1%
     - 10%
   * - top SLVT share
     - 11.4%
     - 9.7%
     - 35%
   * - top core_clk skew, SS / FF
     - 125.4 / 96.8 ps
     - 142.0 / 98.1 ps
     - 80 ps
   * - top core_clk insertion, SS / FF
     - 598.2 / 411.2 ps
     - 614.8 / 413.4 ps
     - 350 ps, and 600 ps to any flop
   * - skew across the hierarchy, SS / FF
     - 136.0 / 105.1 ps
     - 142.0 / 102.8 ps
     - 100 ps
   * - partition clock pins, SS
     - 239.4 to 252.1 ps
     - 250.4 to 279.6 ps
     - 190 ps planned
   * - SRAM offsets within plan, SS / FF
     - 12 / 11 of 20
     - 4 / 10 of 20
     - 20 of 20
   * - top sign-off hold, FF
     - -11.0 ps (16 endpoints)
     - met
     - met
   * - flat setup / hold
     - -32.1 ps SS (22) / -11.0 ps FF (16)
     - -16.1 ps SS (1) / +1.6 ps FF
     - met
   * - scan flush, top
     - 64 of 64 chains
     - 64 of 64 chains
     - every chain

The 30 ps hold margin met hold at sign-off and in flat timing, but doubled
the hold buffers, to 16.1% of the top's cell area against 10%. Between the
two runs a margin near 15 ps should meet both; that was not run. The tree
came out 17 ps later than in record 018, which takes the core_clk pin to
the latest register past 600 ps at SS. The one flat setup miss runs from
``u_channel0``'s ``evt_overflow`` to ``u_status.event_any_q``.
