The top's tree on global routes against extraction
==================================================

Release 1.3's record found that the global-route reading put the top's
earliest core_clk register 14.2 ps later than extraction did at SS, and
the latest only 8.0 ps later, so a tree judged on global routes looked
13 ps better across the hierarchy than it routed. This record traces that
on release 1.3's own build (record 038, commit ``8bfcaac``) and gives the
correction that a tree judged at global route must allow for
(specification, Clocking, core_clk budget).

How it was read
---------------

Both readings were taken on the one-piece build of record 038, one corner
a session, with clocks propagated and no derates, as ``make
clock-levels`` reads them: ``5_1_grt.odb`` with the flow's layer RC and
``estimate_parasitics -global_routing``, and ``6_final.odb`` with
``6_final.spef``. A trace script walked every clock net above the sinks
(758 nets) and printed each driver's and load's arrival and slew, and a
second one read each net's length by layer from its guides and from its
routed wires. The scripts were a study of this build and are not in the
repository. The clock nets, their drivers and their loads are the same in
both databases, so the timing ECO changed no clock cell.

The edges reproduce the record's figures::

   SS global routes  earliest 321.3 ps (g_window[1] sram_wd_q[103])  latest 353.15 ps  skew 31.8 ps
   SS extraction     earliest 307.1 ps (u_ingest beat_data[169])     latest 345.2 ps   skew 38.1 ps
   FF global routes  earliest 226.1 ps                               latest 254.5 ps   skew 28.5 ps
   FF extraction     earliest 223.7 ps                               latest 254.2 ps   skew 30.5 ps

The two readings pick different registers at each edge. Extraction's
earliest register reads 17.9 ps late on global routes, and the global
routes' earliest only 7.4 ps.

Cause
-----

The estimate charges every M6 and M7 net with the platform's layer
capacitance, which assumes neighbours at the default spacing. The clock
nets at twice the spacing (half buffers, feeds, band roots, SRAM chains)
have almost no neighbours once routed.

.. list-table::
   :header-rows: 1

   * - nets, mostly on
     - rule
     - routed length
     - R global routes / extracted (ohm/um)
     - C global routes / extracted (fF/um)
   * - M6, M7
     - twice the spacing
     - 2,710 um
     - 19.4 / 17.7
     - 0.161 / 0.116
   * - M6, M7
     - default
     - 2,343 um
     - 27.6 / 24.4
     - 0.157 / 0.140
   * - trunk root and second stage
     - trunk
     - 304 um
     - 8.0 / 16.6
     - 0.156 / 0.101
   * - M2 to M4 (leaves, delay chains, taps)
     - default
     - 5,457 um
     - 77.3 / 62.3
     - 0.179 / 0.166

The trunk is the opposite case: its guides are all on wide M7 and M6, but
the router took 68 um of the first stage onto M5 and 20 um of the second
onto M3 at the default width, so its extracted resistance is twice the
estimate's and it reads 5 ps early at SS (10 ps at FF) for every sink.

Stage by stage at SS the global-route reading is late by about 6 ps at
each half buffer (4.4 to 7.0), 5 ps at each feed, 3 ps at each band root
and 2 ps at each branch, and within 1 ps at the gates, leaves and delay
chains. Every top register hangs below a half buffer, a feed and a band
root, so on average it reads 11.2 ps late (late arrival), and the partition
pins, which see only the near end of a half buffer's net and a 3 um tap,
read from 1.9 ps early to 4.5 ps late. That difference alone moves the
hierarchy skew.

The error also differs from register to register, mostly by half buffer.
Registers below half_7 read about 5 ps later than those below half_4,
because half_4's routed paths carry 8 to 16% more resistance than its
guides, which hides part of its capacitance error. The balance pads the
leaves on the placement estimate, whose error correlates with the global
routes' at 0.93. The leaves that both estimates read latest were left
unpadded, and those are the registers that extraction puts earliest: the
far ends of half_7's feeds 335, 413 and 414 read 14 to 19 ps late, while
extraction's latest registers read 4 to 7 ps late. So the early edge
moves 14.2 ps and the late edge 8.0 ps.

Correction
----------

.. list-table::
   :header-rows: 1

   * - figure judged at global route
     - SS
     - FF
   * - hierarchy skew
     - add 13 ps (13.1 measured)
     - add 7 ps (7.1 measured)
   * - the top's skew
     - add 6 ps (6.3)
     - add 2 ps (2.0)
   * - latest top register (insertion)
     - take 8 ps off
     - none

Scaling the M6 and M7 capacitance to 0.72 in the estimate moved every sink
about 20 ps earlier and left the top's spread at 32.1 ps (the standard
deviation of the misreading fell only from 3.58 to 3.34 ps), so a single
layer figure does not give the correction. An estimate that lowered the
capacitance of the spaced clock nets alone was not tried.

Not checked
-----------

- The partition's own tree: its window figures are the record's, from
  extraction, in both readings of the hierarchy skew.
- Fall transitions (every sink is on the rising edge through
  non-inverting cells), and the placement-estimate and scaling readings at
  FF.
- Another placement: the figures are those of this build, and another
  router run will move the per-feed figures.
