Release 1.1 tree in one piece, first run
========================================

This record is the first run of the tree of record 026 (commit
``9003dca``) from RTL to layout: ``make signoff`` in one piece from a clean
clone. It did not finish. It was stopped in the top's detailed routing, about two and a half
hours after the top's first step, to end the session, so no extracted
figure, sign-off verdict or project check exists for the new tree yet.

How it was run
--------------

A clean clone of ``9003dca`` under /var/cache, with an empty HOME, from
17:14 UTC::

   make signoff CORES=14 SIGNOFF_CORES=14

The partition was built in 44 minutes. Its final netlist is byte for byte
that of this session's rebuild of release 1.0 at ``b657f49``, and its SPEF
differs only in the date line, so the flow's shared scripts (clock_tree.tcl,
set_rc.tcl, pre_global_route.tcl) build the partition as before. Its three
Liberty views hold the same lines in another order.

The top's steps, by their logs: synthesis 2 minutes, floorplan 2,
placement 12, the tree stage 7, global routing 6, then detailed routing
from 18:31. Its violations after each iteration: 9,385 (26 minutes),
2,103 (34 more), 1,663, 226, 112, 85, 24 and 22 after the eighth, at
20:24, when the run was stopped to end the session. Release 1.0's top took
28 minutes for the whole of detailed routing at 12 threads (record 023).

Tree stage
----------

The tree built as in record 026's s6, with the final balance: 730 delay
buffers for 296 leaves, a target 5 ps after the latest leaf (341.4 ps with
the flow's 5% late derate). The repair after the tree found 3,006 hold
endpoints and inserted 3,585 buffers, and setup ended at +15.7 ps against
its 15 ps margin with the placement estimate. Global routing ended without
overflow after extra iterations; its repair inserted 316 hold buffers
(release 1.0: 290, record 025) and ended setup at +16.2 ps.

The clock report on the tree stage's database, placement estimate, nominal,
with the partition's extracted latencies:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - top core_clk registers (ps)
     - 
     - 306.4 to 335.1
     - 208.8 to 231.0
   * - top skew (ps)
     - 80
     - 28.6
     - 22.3
   * - top insertion (ps)
     - 350
     - 335.1
     - 231.0
   * - hierarchy skew (ps)
     - 100
     - 91.5
     - 68.6
   * - core_clk pin to any flop (ps)
     - 600
     - 397.9
     - 277.4
   * - partition pins (ps, plan 205 / 142)
     - 20 from plan
     - 199.8 to 210.4
     - 137.0 to 146.2
   * - SRAM offsets (ps, plan -110 / -78)
     - 20 from plan
     - -102.7 to -123.4
     - -68.8 to -88.0

Every plan window of the clock report passed at both corners. The balance
raised the top's earliest register by 8.9 ps and its latest by 5.3 ps
against record 026's s6, as the review expected (design review, R27).

Trunk
-----

Release 1.0's trunk in this session's rebuild at ``b657f49``, by the
global route's guides (5_1_grt.odb, lengths on each layer in um, guide
boxes included): the root net M5 108.3, ``clock_trunk_2_net`` M5 108.3,
``clock_trunk_3_net`` (east through the gap) M6 104.9,
``clock_trunk_4_net`` (the split's fork) M5 266.2, the two half nets M5
133.9 and 135.1, no M7 on any trunk net. Its extracted stage delays are
those of record 022 (39 to 41 ps at SS for 106 um).

The new trunk in the one-piece run's global route: the root net M7 159.6,
``clock_trunk_2_net`` M6 108.3 and M7 53.6, the split's fork M7 265.1, the
half buffers' nets M6 144.2 and M7 234.3 (nine loads) and M6 169.9 and M7
311.8 (fifteen loads). The taps' nets drive a partition pin, which the
router takes as a leaf, so they run on M2 to M4 for their 8 um.

Not checked: the routed trunk net by net and its extracted delay per
100 um at SS and FF (scripts/clock_wires.py reads a routed net's length
on each layer, and ``make clock-study STUDY_SPEF=...`` its stage
arrivals), and everything after detailed routing. The rebuild of release
1.0's routed top at ``b657f49`` was stopped in detailed routing too, to
leave the cores to this run.

Open from this run
------------------

- Detailed routing of the new top took more than four times as long as
  release 1.0's and had not converged after eight iterations (22
  violations). About 900 clock nets that drive no register, 730 of them
  between delay buffers, now route on M6 and M7 only, and each climbs from
  M1 to M6 and back (design review, R32). Keeping the delay chains on the
  signal layers, or balancing at branches with fewer buffers, is the first
  thing to try.
- The one-piece run of the release 1.1 tree is to be repeated in full.
