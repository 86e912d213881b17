Channel routed and signed off, first pass
=========================================

``bsf_channel`` went from synthesis to GDS with the scan chains stitched
after the tree (12 chains: 11 of 415 or fewer flops on core_clk, one of 141
on lnk_clk), the tree of record 011, repair at both corners after the tree
and again after global routing. Global routing ended without overflow
(M2 38%, M3 41%, M4 10%, M5 7%, M6 3% of resources), and the detailed router
reached 0 violations in its fifth pass after 29 minutes on 8 threads.

The sign-off run on this layout (``signoff run signoff/bsf_channel.toml``)
passed slack, clocks, constrained, exceptions, sdc, corners, crossings,
equiv, routing, grid, drc and lvs. It failed where the configuration and the
flow were short::

   FAIL  electrical   12 of 13 items passed, 382 s
           fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], ...
   ERROR bench        0 of 1 items passed, 0 s
           error run: the design's bench needs "top" and "files"; for a hardened block see 'signoff help levels'
   ERROR record       runs/signoff.csv has no row for bsf_channel: run once with --record, and commit it

Seven of the twelve ``scan_out`` ports had been tied directly, with no port
buffer, so the stitch connected them straight to the last flop's output,
which also feeds logic. The stitch script now gives such a port a buffer of
its own. The partition's design file now names the top's bench with the
instance ``dut.u_channel0``, so bench, coverage, mutants, gatesim, power and
ir can run at this level, and ``make signoff`` runs with ``--record``. The
channel was routed again from the tree with these fixes (record 014).

.. list-table::
   :header-rows: 1

   * - figure (this run)
     - value
   * - placed cells (no taps)
     - 25,053
   * - cell area
     - 3,783 um2
   * - utilization (cells and taps over the core)
     - 51.3%
   * - hold buffers
     - 2,427 cells, 177 um2 (4.7% of cell area)
   * - clock buffers
     - 652
   * - SLVT share
     - 9.0% of cells
   * - setup slack, func, SS / TT / FF
     - +17.5 / +122.7 / +172.0 ps
   * - hold slack, func, SS / TT / FF
     - +29.4 / +15.8 / +3.2 ps
   * - setup slack, shift, SS
     - +486.6 ps
   * - mean core_clk arrival at the registers, SS / FF
     - 257 / 159 ps
   * - clock skew, port skew (sign-off's figures)
     - 47 ps, 28 ps
   * - wire length, vias
     - 125,657 um, 259,871
   * - router violations, DRC violations
     - 0, 0
