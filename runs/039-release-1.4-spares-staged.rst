Release 1.4: spare cells, the staged builds
===========================================

This record holds the builds that decided release 1.4's spare cells and
outlines, before the release's one-piece run (record 041). Each was run
from /work/main at 12 threads, level by level, and read at placement,
global route and after routing. The spare plan itself is in the
specification (Implementation, Spare cells) and its review in the design
review (R63 to R71).

Partition, first build
----------------------

The first build put 16 clusters of 16 spares and three ties into the
partition six sites wider than release 1.3 (61.074 um), with release
1.3's core margins of 1.08 um on every side::

   [INFO FLW-0984] spares: 16 clusters, every register within 21.8 um of one at global placement
   [INFO FLW-0985] spares: 256 spare cells and 48 tie cells in 16 clusters

Its global routes had no overflow (M2 39.39%, M3 40.93%), but its cells
came to 3,744.8 um2 on a core of 7,126.2 um2, 52.55%, past the window's
52.5%. Against release 1.3 at the same stage the cells other than the
spares grew by 14.3 um2:

.. list-table::
   :header-rows: 1

   * - cells at 5_1_grt
     - release 1.3
     - first build
   * - hold buffers
     - 144.6 um2 (1,983)
     - 155.4 um2 (2,132)
   * - clock buffers
     - 83.8 um2 (280)
     - 87.9 um2 (294)
   * - other logic
     - 3,349.1 um2
     - 3,350.1 um2

Most of the new hold buffers sit on scan inputs (1,406 against 1,338 SI
endpoints, 21 of them the spares' own). The review of the plan also found
that the spare gates and ties had no supply pins connected (R63), since
the flow's global_connect skips a don't-touch cell, and that the latest
partition register read 4.9 ps later than release 1.3's on the tree
stage's estimate (R65). The build was stopped in detailed routing, and a
second one, with the new core margins, was stopped in placement when R63
was found.

Partition, staged build (``0ee4777``)
-------------------------------------

The spare script now connects the supplies before it sets don't-touch,
and the core comes 0.54 um nearer the die's north and south edges
(58.914 x 122.04 um, 7,189.9 um2). No ODB-0383 warning is left, and the
FIRM hold reads ``spares: 304 spare and tie cells held FIRM``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (record 038)
     - staged build
   * - utilization
     - 52.07%
     - 51.86% (3,728.6 um2)
   * - global routes
     - no overflow, M2 38.76%, M3 40.27%
     - no overflow, M2 39.23%, M3 40.86%, 163,460 um
   * - setup / hold after channel-eco
     - +12.6 / +5.0 ps
     - +16.8 / +1.2 ps
   * - core_clk below the pin, SS
     - 134.0 to 186.4 ps
     - 135.7 to 190.6 ps (plan 120 to 190)
   * - IR drop, VDD / VSS
     - 0.32% / 0.34%
     - 0.50% / 0.44% (limit 0.5%)
   * - hold buffers, SLVT
     - 3.9%, 7.5%
     - 3.7%, 7.4%
   * - sign-off (``make signoff-channel SIGNOFF_CORES=3``)
     - SIGNOFF PASS, 26 passed
     - SIGNOFF PASS, 27 passed

Three figures came worse. The worst hold, +1.2 ps at FF, is the shift
path from a spare flop to the next flop's SI in its chain
(``spare_03_sdfh_1`` to ``u_corner_turn_high.ct_row[15]``): the spare is
ungated and its clock arrives at 108.0 ps, while the next flop sits below
the corner turn's gate buffer at 137.0 ps. The link is a bare QN-to-SI
wire, so the timing ECO has no cell to swap (three endpoints under 5 ps,
no swap). The IR drop's worst points are two of the tree's BUFx24 cells
(``clock_branch_239`` at 0.6269 V, ``clock_spine_241``), halfway between
two M6 pairs, as release 1.3's worst were (``clock_spine_231`` at
0.6280 V). And the latest registers below the pin came 4.2 ps later than
release 1.3's, past the plan's 190 ps: the corner turns' bank registers
behind an ICGx2 at the far end of a branch of 16 gates (41.7 ps from the
branch's output against 30.5 ps at a near gate), the 15 ps of wire being
the difference. The spares themselves arrive at 152 to 161 ps.

Partition tree studies
----------------------

On the staged build's 3_place.odb, the tree stage alone at 3 threads, read
on the placement estimate at SS (every register's late arrival; the
estimate reads about 10 ps over the extraction's figure below the pin):

.. list-table::
   :header-rows: 1

   * - tree
     - latest
     - 99th percentile
     - median
     - earliest (early)
   * - staged build
     - 200.5 ps
     - 198.9 ps
     - 185.5 ps
     - 135.0 ps
   * - branches within 25 um
     - 223.4 ps
     - 222.1 ps
     - 200.2 ps
     - 115.2 ps
   * - ten branches a gate buffer
     - 210.9 ps
     - 209.5 ps
     - 186.0 ps
     - 135.0 ps
   * - inferred gates in SLVT
     - 195.8 ps
     - 194.0 ps
     - 184.3 ps
     - 135.0 ps

A span on the branches splits the corner turns' 20 branches into many
more, which load the gate buffer and make every gated register later. Two
gate buffers do the same through the module gate. The SLVT ICGx2 on the
inferred gates (about 5 ps faster than the ICGx2_L at the branch's slew)
takes the latest registers 4.7 ps earlier and leaves the earliest alone,
so the release takes it (``CLOCK_TREE_INFERRED_GATE_CELL``).

Top, staged build (``0ee4777``)
-------------------------------

The top on the staged partition, 40 clusters at least 2 um from every
SRAM pin::

   [INFO FLW-0984] spares: 40 clusters, every register within 26.3 um of one at global placement
   [INFO FLW-0985] spares: 640 spare cells and 120 tie cells in 40 clusters
   [INFO FLW-0969] clock tree core_clk: leaves 332, target 371.8 ps, latest 376.8 ps, 266 delay buffers

Release 1.3's tree stage read 313 leaves, 370.4 and 375.4 ps, so the tree
with the 120 spare flops has 19 more leaves. The global routes had no overflow
(462,861 um against 458,554 um), and the floorplan check passed at
placement with the spares' reach at 26.3 um and no plain channel over
11.92 um. The trunk's first stage now runs straight up one column on wide
M7 (150.7 um, record 038's ran 68.0 um on M5), since its repeater lines
its input up with the root's output. The split, however, routed 129.9 um
on M5 at the default width beside 129.0 um of wide M7, where release 1.3's
ran 258.9 um on wide M7.

.. list-table::
   :header-rows: 1

   * - figure, SS (FF)
     - release 1.3 (record 038)
     - staged top
   * - setup / hold after top-eco
     - +31.0 / +6.1 ps (26 swaps)
     - +27.4 / +6.5 ps (3 swaps)
   * - top registers
     - 307.1 to 345.2 ps (223.7 to 254.1)
     - 299.7 to 335.6 ps (216.8 to 247.1)
   * - insertion
     - 345.2 ps (254.1)
     - 335.6 ps (247.1)
   * - top skew
     - 38.1 ps (30.5)
     - 35.9 ps (30.3)
   * - hierarchy skew
     - 95.4 ps (71.0)
     - 97.6 ps (72.7)
   * - partition pins
     - 206.6 to 212.7 ps
     - 197.8 to 203.4 ps
   * - utilization, hold buffers, SLVT
     - 52.96%, 6.8%, 12.1%
     - 53.18%, 6.9%, 12.0%

The whole tree came about 9 ps earlier, the trunk's first stage with it.
The hierarchy skew is that of the staged partition, whose latest
registers came 4.2 ps later; with the SLVT inferred gates it should fall
by about as much. The staged top was not signed off: the release's
one-piece run (record 041) builds both levels again at ``2fbda29``.

Not checked here
----------------

- The top's sign-off, flat timing, abstract against flat and offsets on
  the staged build.
- Why the split left wide M7 for M5, and why the estimate read the
  partition's latest registers 0.3 ps from release 1.3's while the
  extraction read them 4.2 ps later.
