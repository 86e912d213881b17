Release 1.4: spare cells at both levels, signed off
===================================================

This record is release 1.4's run: ``make signoff`` in one piece from a
clean clone of commit ``00fc1bb`` with an empty HOME, then ``signoff run
--release`` at both levels, ``make views`` and the project's checks on bad
inputs in the same clone. Both levels are signed off with their spare
cells, every project script passes, and ``make signoff`` exits 0. The
RTL, the testbench and every constraint are release 1.3's
(``git diff 8bfcaac 00fc1bb -- rtl tb constraints`` is empty).

The first one-piece run
-----------------------

The first run, from a clean clone of ``2fbda29`` (the flow, the spares and
the SLVT inferred gates), gave SIGNOFF PASS at both levels but failed one
of the ten steps::

   session offsets_SS: OFFSET ARRIVALS FAIL (1: not measured), exit 2, 60 s
     ERROR STA-2204
   OFFSET TABLE FAIL (not measured at SS, FF; 4 of 4 sinks fail)
   9 passed, 1 failed
   EXIT 2 after 6458 s

The offset table reads the output nets of every top register, and each
spare DFFASRHQNx1 leaves QN open, for which OpenSTA gives a NULL net
rather than none. Commit ``00fc1bb`` skips it; the fixed script on that
run's databases gave ``OFFSET TABLE PASS (24 sinks)`` with the figures
below. The fix touches no flow file, so the release run builds the same
databases again.

How it was run
--------------

A clean clone of ``00fc1bb`` under /var/cache, with an empty HOME
(``env -i PATH=... HOME=<empty folder>``), from 10:37 UTC on 2026-12-23::

   make signoff CORES=12 SIGNOFF_CORES=6

12 threads, as in the staged builds of record 039. Both levels' netlists
and DEFs after routing are the first run's byte for byte (``cmp``), and
every figure below is the same in both runs. The release runs started
after each level's own sign-off run had ended, the top's after both::

   PASS signoff-channel (374 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS offset-table (151 s)
   PASS flat-timing (161 s)
   PASS abstract-compare (360 s)
   10 passed, 0 failed
   EXIT 0 after 6087 s

``lock`` is not applicable in a clone, which holds no copy of the locked
limits to compare; in /work/main the staged partition's run passed it.

Spares
------

::

   [INFO FLW-0984] spares: 16 clusters, every register within 21.6 um of one at global placement
   [INFO FLW-0984] spares: 40 clusters, every register within 26.4 um of one at global placement

The floorplan check on the routed databases (``make check-floorplan
CHECK_STAGE=6_final``)::

   PASS spare cells: 256 spare cells, 1.07% of 24006 other standard cells, at least 1% wanted
   PASS spare reach: worst register u_corner_turn_high.g_bank\[14\].bank_q\[24\]$_DFFE_PP_ 22.1 um from cluster 10, at most 35 um
   PASS spare placement: 304 of 304 spares and ties FIRM
   PASS spare cells: 640 spare cells, 2.64% of 24266 other standard cells, at least 1% wanted
   PASS spare reach: worst register g_window\[2\].u_window.sram_wd_q\[137\]$_DFF_P_ 26.5 um from cluster 20, at most 35 um
   PASS spare placement: 760 of 760 spares and ties FIRM
   PASS plain channels: 18 channels, widest 11.92 um keep-out to g_window[0].u_window.u_sram_high_even (north), at most 12 um

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spares
     - area with ties
     - farthest cell from its centroid
   * - ``bsf_channel``
     - 16
     - 256: 32 SDFHx1, 16 DFFASRHQNx1, 32 NAND2x1, 32 NOR2x1, 16 AND2x2, 16 OR2x2, 32 INVx2, 16 INVx4, 16 BUFx4f, 16 AO22x1, 16 AOI22x1, 16 XNOR2x2
     - 40.4 um2 (48 ties)
     - 2.4 um
   * - ``bsf_top``
     - 40
     - 640, the same mix 40 times
     - 100.9 um2 (120 ties)
     - 3.0 um

The partition's chains are 10 of 418 flops, one of 411 and the lnk_clk
chain of 141; the scan flush passes on 12 chains and 4,732 flops, and on
64 chains and 22,570 flops at the top.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (record 038)
     - release 1.4
   * - partition outline, utilization
     - 60.75 x 123.12 um, 52.07%
     - 61.074 x 123.12 um (7,519.4 um2), 51.85%
   * - top outline, utilization
     - 180.684 x 516.24 um, 52.96%
     - 181.008 x 516.24 um (93,443.6 um2), 53.19%
   * - partition setup / hold
     - +12.6 / +5.0 ps
     - +11.4 / +2.7 ps
   * - top setup / hold
     - +31.0 / +6.1 ps (26 swaps)
     - +24.5 / +2.9 ps (16 setup and 3 hold swaps)
   * - flat setup / hold
     - +31.0 / +4.3 ps
     - +24.5 / +2.7 ps
   * - top insertion, SS (FF)
     - 345.2 ps (254.1)
     - 336.8 ps (245.7)
   * - top skew, SS (FF)
     - 38.1 ps (30.5)
     - 37.0 ps (27.3)
   * - hierarchy skew, SS (FF)
     - 95.4 ps (71.0)
     - 90.1 ps (66.5)
   * - core_clk pin to any flop, SS (FF)
     - 402.5 ps (294.6)
     - 389.9 ps (284.9)
   * - partition tree below the pin, SS (FF)
     - 134.0 to 186.4 ps (92.4 to 132.5)
     - 135.4 to 183.3 ps (93.7 to 131.3)
   * - partition skew core_clk / lnk_clk, SS
     - 52.3 / 13.7 ps
     - 47.9 / 13.6 ps
   * - SRAM pins from plan, SS (FF)
     - -14.0 to -0.3 ps (-11.0 to +1.2)
     - -11.5 to +3.4 ps (-10.0 to +3.8)
   * - partition pins, SS (FF), plan 205 (155)
     - 206.6 to 212.7 ps (153.6 to 159.6)
     - 200.5 to 203.3 ps (148.4 to 151.2)
   * - hold buffers, partition / top
     - 3.9% / 6.8%
     - 3.7% / 6.6%
   * - SLVT, partition / top
     - 7.5% / 12.1%
     - 9.5% / 12.0%
   * - IR drop, partition VDD / VSS
     - 0.32% / 0.34%
     - 0.50% (0.4957%) / 0.44%
   * - IR drop, top VDD / VSS
     - 1.31% / 1.46%
     - 1.31% / 1.46%
   * - power at SS, top / a partition
     - 184.2 / 6.87 mW
     - 186.4 / 7.26 mW

The partition's SLVT share rose with its 512 inferred gates, now ICGx2_SL.
Abstract against flat: no miss hidden by the partition's model and none on
the model alone, in both modes at SS and FF.

Trunk
-----

``make trunk-table``::

   TRUNK SS single-load buffered stages 86.9 ps over 302.2 um: 28.8 ps per 100 um
   TRUNK FF single-load buffered stages 67.1 ps over 302.2 um: 22.2 ps per 100 um

.. list-table::
   :header-rows: 1

   * - net
     - release 1.4, length by layer
     - SS / FF (ps)
     - release 1.3 (record 038)
   * - trunk root to repeater
     - wide M7 150.7 um (151.7 um)
     - 38.1 / 29.7
     - M3 7.8, M5 68.0, wide M7 75.4 um, 41.6 / 33.1 ps
   * - repeater to split
     - M3 20.6, wide M6 93.6, wide M7 35.5 um (150.5 um)
     - 48.8 / 37.4
     - 50.3 / 38.3 ps
   * - split to the half buffers
     - wide M7 258.4, M6 5.8 um (266.0 um)
     - 50.4 and 50.7 / 37.4 and 37.6
     - 53.9 and 55.6 / 40.3 and 42.0 ps

The first stage follows the plan: its repeater now stands so that its
input lines up with the root's output, and the global route keeps one
pad-free M7 column (record 039). In the staged top of record 039 the
split had routed 129.9 um on M5 at the default width; in this run it is on
wide M7, as in release 1.3.

Release runs and views
----------------------

In the same clone, ``signoff run --release`` at both levels, the
partition's during the top's own sign-off run and the top's after both
levels' own runs::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make views PYTHON_EXE=/opt/eda/bin/python3``, whose MANIFEST names
``00fc1bb`` clean::

   SPARES bsf_channel 256 spare cells and 48 tie cells in 16 clusters, 608 inputs, each tied or on its clock or scan net
   SPARES bsf_top 640 spare cells and 120 tie cells in 40 clusters, 1520 inputs, each tied or on its clock or scan net
   VIEWS PASS 31 views in .../build/views (608 s)

The views list every spare with its place and input connections, and map
the clusters of each level. The listing reads every register within 21.9 um (partition) and 26.5 um
(top) of a cluster's centroid, where the floorplan check reads 22.1 and
26.5 um; the two scripts take their centroids differently, and the
difference was not traced.

Checks on bad inputs
--------------------

After the views, the clone was moved to ``58a9c0e``, which changes only
records and the doctored SLVT copy (at ``2fbda29`` that copy could not be
written, since the spare cells are don't-touch and refuse a new master,
ODB-0368, so ``make metrics-bad-channel`` and ``metrics-bad-top`` failed
there). On the release databases every target fails its checks as it
should::

   PASS check-floorplan-bad (6 s)
   PASS check-floorplan-bad-top (3 s)
   PASS scan-flush-bad (9 s)
   PASS metrics-bad-channel (55 s)
   PASS metrics-bad-top (368 s)
   PASS flat-timing-bad (22 s)
   PASS offset-table-bad (153 s)
   PASS abstract-compare-bad (1 s)
   PASS views-bad (0 s)

Among them the new lines::

   FAIL spare pins: 31 wrong: spare_00_invx4_0/A on spare_00_tie_lo_0_net, which its tie does not drive; ...
   FAIL plain channels: 1 of 18 over 12 um: 13.18 um g_window[0].u_window.u_sram_high_odd to g_window[1].u_window.u_sram_high_even (north)
   SEEN channel_area_slvt: FIGURE slvt_share_bsf_channel 98.9 % <=35 FAIL (cells with masters *_ASAP7_75t_SL) (good input: 9.5 PASS)

and on release 1.2's own top (``3a4e22c``), ``FAIL plain channels: 1 of
18 over 12 um: 16.37 um`` between the same two SRAMs.

CI
--

``.ci/run`` on a clean clone with an empty HOME: 10 passed, 0 failed on
``00fc1bb`` (735 s) and on ``4c06dc2`` (476 s).

Not checked
-----------

- The partition's IR drop is 0.4957% against 0.5%; its worst points are
  two BUFx24 cells of the tree halfway between M6 supply pairs, as in
  release 1.3 (0.32%). It was not traced further.
- The worst hold at FF is the partition's link from ``spare_03_sdfh_1`` to
  ``u_corner_turn_high.ct_row[15]`` SI, +2.7 ps alone and flat; the timing
  ECO has no cell on it to swap.
