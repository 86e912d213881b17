Channel first synthesis
=======================

First synthesis of ``bsf_channel`` at 888.9 ps with the slow (WC) libraries,
LVT, RVT and SLVT allowed, an empty adder map, ``-noabc``, DFFHQx4 barred and
Yosys clock gating ahead of flop mapping.

The clock gating hook works: the log shows the CLOCK_GATE pass right before
DFFLIBMAP, and 512 ICGx1 gates were inferred on top of the 28 that the RTL
instantiates through ``bsf_clock_gate``.

::

   22220 3.06E+03 cells
   Chip area for module '\bsf_channel': 3055.763880
     of which used for sequential elements: 1359.964080 (44.50%)

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells
     - 22,220
   * - cell area
     - 3,056 um2
   * - flops (DFFHQN, none DFFHQx4)
     - 4,656
   * - clock gates
     - 540
   * - SLVT share
     - 27.5% (6,102 cells)

The RTL changed while the flow was being set up. The same settings on the
RTL of the placement run gave 24,688 cells and 3,295 um2, which sized the
outline (record 003). Nothing was timed in this run.
