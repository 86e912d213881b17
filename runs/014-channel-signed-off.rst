Channel signed off
==================

``bsf_channel`` was routed again from the tree with the fixes of record 012:
a buffer of its own on each ``scan_out`` that the tie cell drove, the top's
bench named in the partition's design file, and the top's SRAM named under
``[[macro]]`` so that the bench builds at this level. The first try of the
buffer (a new net joined to the port) crashed ``repair_design`` in
``dbNetwork::net``; the buffer now drives the port's own net after the tie
cell is removed. The detailed router reached 0 violations again.

``signoff run signoff/bsf_channel.toml --record`` (``make signoff-channel``)
passed every check in ``func`` and ``shift`` at SS, TT and FF::

   PASS  electrical   13 of 13 items passed, 90 s
   PASS  slack        36 of 36 items passed, 92 s
   PASS  ir           2 of 2 items passed, 462 s
   PASS  gatesim      16 of 16 items passed, 514 s
   PASS  drc          3 of 3 items passed, 546 s
   PASS  mutants      2 of 2 items passed, 598 s
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The DRC deck ran on 36 of the die's 91 windows, as the command draws them,
and 12,632 markers in 15 rules that stock blocks also break were not judged.
Bench, coverage, mutants and gatesim ran through the top's bench on each
of the four copies.

The project's own scripts on the same layout (``make metrics-channel``,
with the flow's extracted SPEF):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - core_clk skew
     - 64.3 ps (226.2 to 290.5)
     - 51.1 ps (137.3 to 188.4)
     - 80 ps
   * - core_clk insertion
     - 290.5 ps
     - 188.4 ps
     - 350 ps
   * - lnk_clk skew
     - 13.7 ps
     - 10.5 ps
     - 80 ps
   * - lnk_clk insertion
     - 151.0 ps
     - 93.8 ps
     - 350 ps
   * - utilization (cells and taps)
     - 51.3%
     -
     - 52%
   * - hold buffers
     - 4.6% of cell area (2,428 cells, 177 um2)
     -
     - 8%
   * - SLVT share
     - 9.0% of cells
     -
     - 35%

Sign-off's figures:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS / FF
     - +16.7 / +172.2 ps
   * - hold slack, func, SS / TT / FF
     - +28.4 / +15.0 / +4.1 ps
   * - setup slack, shift, SS
     - +486.7 ps
   * - mean core_clk arrival, clock skew, port skew
     - 257 ps, 47 ps, 29 ps
   * - clock slew
     - 21.5 ps
   * - power at SS on the workload
     - 8.02 mW (clock 2.88 mW, leakage 0.53 mW)
   * - static IR drop
     - 0.34% (2.1 mV), against 0.5%
   * - placed cells, cell area, utilization
     - 25,058, 3,782 um2, 51.3%
   * - DRC and router violations
     - 0, 0

Open: the partition's tree is 226 to 291 ps against the 110 to 170 ps of
the clock plan (a window of the plan, not a limit), which is what keeps the
top from its own clock targets (record 015).
