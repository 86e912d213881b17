Release 1.1 tree: routing the top, and the one-piece build
==========================================================

Record 027's one-piece build of the release 1.1 tree was stopped in the
top's detailed routing with 22 violations after eight iterations and about
two hours. This record finds why the router worked so hard, changes the
top's clock-net routing (commits ``df4e3bf`` and ``8e71b0a``), and repeats
``make signoff`` in one piece from a clean clone of ``8e71b0a``.

Cause
-----

Record 027's router wrote its markers after the fifth iteration
(5_route_drc.rpt-5.rpt): 85 markers, 84 of them "Rect Only" on M6 and one
M7 spacing marker, all on double-width clock nets: 70 on the band trees'
branch nets, 9 on band roots, 3 on a rib and 3 on ``clock_trunk_3_net``.
Each is a 32 by 48 nm notch where a via lands on a double-width M6 wire.
The branch nets run from a branch buffer to up to eight leaf buffers within
40 um, so each drops from M6 to a cell pin several times.

The clock layer range also sent every clock net that drives no register to
M6 and M7. Of the 914 such nets on record 027's tree-stage database, 729 are
the balance step's delay chains, each under 5 um from one BUFx12f to the
next, and 50 are clock gates' outputs of under 5 um; each climbed from M1 to
M6 and back at both ends (design review, R32).

Changes
-------

- ``df4e3bf``: clock nets between buffers (every sink a BUF, INV or ICG
  input, no port) whose pins lie within CLOCK_LAYER_MIN_SPAN um (20, top
  only) become signal nets before global routing, so that they take the
  signal layers (flow/scripts/pre_global_route.tcl). Timing still traces
  them as clock nets. On the tree-stage database of record 027: 834 nets.
- ``8e71b0a``: the branch nets leave CLOCK_WIDE_NETS and route at the
  default width; the trunk, band roots, ribs, gate buffers and SRAM feeds
  keep the double width and spacing.

Trials on record 027's tree-stage database
------------------------------------------

Both trials copy record 027's 4_cts.odb and run the flow's global and
detailed routing at 6 threads, beside the partition's build.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - GR hold buffers
     - violations after iteration 0
     - iteration 0
   * - record 027 (14 threads)
     - none
     - 316
     - 9,385
     - 26 min
   * - s8
     - short clock nets on the signal layers
     - 316
     - stopped at 30% of iteration 0 (2,766, the count of record 027 at that point)
     - 
   * - s9
     - s8 and branch nets at the default width
     - 345
     - 8,713
     - 50 min (6 threads, beside the partition's build)

s9 was stopped after iteration 0 to leave the memory to the one-piece run
(the router holds about 24 GB on this top at any thread count). The
one-piece run repeated s9's first iteration to the count (8,713), so the
two are the same database.

One-piece run
-------------

A clean clone of ``8e71b0a`` under /var/cache, with an empty HOME, from
21:23 UTC::

   make signoff CORES=10

It shared the machine with trial s9 until 22:31 and with the release 1.0
routing below. The partition's flow ended at 22:23; its final netlist is
byte for byte that of this machine's rebuild of release 1.0, as the two
commits change only the top. The top's steps, by their logs: synthesis 1
minute, floorplan 2, placement 9, the tree stage 5, global routing 7,
detailed routing 80, the final report 7, then the timing ECO; the sign-off
steps began at 00:40.

Detailed routing at 10 threads, violations after each iteration, against
record 027 at 14 threads:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5 to 7
     - whole
   * - record 027
     - 9,385 (26 min)
     - 2,103 (34)
     - 1,663 (18)
     - 226 (13)
     - 112 (6)
     - 85, 24, 22
     - stopped after 113 min
   * - this run
     - 8,713 (27 min)
     - 1,781 (28)
     - 1,275 (9)
     - 116 (6)
     - 21 (2)
     - 3, 3, 0
     - 76 min, clean

The router holds about 24 GB on this top at 5, 6, 10 or 14 threads.

Release 1.0's top, as rebuilt on this machine at ``b657f49`` (its tree
stage and global route, from the build cache), was routed at 5 threads to
read its trunk routed and extracted. The first attempt, beside this run's
routing, was ended by the kernel for memory at about 23:10. The second
finished iteration 0 in 43 minutes with 8,478 violations (peak 24.8 GB)
and was stopped by a memory guard at 01:04, when the top's sign-off needed
the memory. So iteration 0 is as hard on release 1.0's top as on the new
one (8,713); what set record 027 apart was the later iterations, where the
wide branch nets' markers stayed. Release 1.0's routed trunk table is
still not measured.

Tree and trunk, extracted
-------------------------

``make clock-study`` on the run's final database with its SPEF (nominal,
no derates). The trunk, by scripts/clock_wires.py and
scripts/trunk_table.py (lengths in um, stage from the driver's output to
the load buffer's output, in ps; "w" marks a wire wider than its layer's
default)::

   net                     driver              load                    rule  length by layer                       total    SS     FF
   core_clk                port                clock_trunk_root_1      no    M6 1.9 and vias                         2.2   29.9   18.1
   clock_trunk_root_1_net  BUFx24              clock_trunk_2           yes   M7w 157.8, M6w 1.8                    160.4   40.1   31.5
   clock_trunk_2_net       BUFx12f             clock_trunk_3           yes   M6w 104.9, M7w 52.7                   158.6   50.9   39.1
   clock_trunk_3_net       BUFx24 (split)      clock_trunk_half_4      yes   M7w 132.0, M3 131.4, M6w 2.0          266.5   66.1   52.7
   clock_trunk_3_net       BUFx24 (split)      clock_trunk_half_7      yes   (same net)                            266.5   51.7   38.4
   clock_trunk_half_4_net  BUFx24 (9 loads)    taps 5 and 6            yes   M7w 216.6, M6w 137.0, M5 14.0         374.1   44.2 and 70.8 / 33.6 and 59.6
   clock_trunk_half_4_net                      band roots, SRAM feeds                                                      48.4 to 89.5 / 36.8 to 75.9
   clock_trunk_half_7_net  BUFx24 (15 loads)   taps 8 and 9            yes   M7w 282.1, M6w 144.7                  438.6   54.4 and 57.6 / 43.5 and 46.5
   clock_trunk_half_7_net                      band roots, SRAM feeds                                                      64.4 to 102.5 / 53.0 to 90.0
   clock_trunk_tap_N_net   BUFx24              partition pin           no    M2 5.2, M4 1.0                          6.4    0.6 to 0.7 / 0.7 to 0.8

The straight stage from the root to the first BUFx12f, 160 um of wide M7,
takes 40.1 ps at SS and 31.5 ps at FF: 25.0 and 19.6 ps per 100 um against
the specification's calculation of 25.3 and 19.4 for a 200 um stage. Over
both single-load stages the script reads 28.5 ps per 100 um at SS and
22.1 at FF (release 1.0's M5 trunk: about 38 and 29, record 022). The
trunk itself works as designed.

Three things the placement estimate did not show:

- The half buffers' nets. Each half buffer drives its taps, band roots and
  SRAM feeds over 374 and 439 um of wire as one net, so its loads see 44 to
  90 ps and 54 to 103 ps at SS (to the load buffer's output), where the
  tree stage's placement estimate of the same tree read 35 to 59 ps and 40
  to 62 ps. The taps on one half net come 26.6 ps apart (tap 5 and tap 6),
  and the partition pins land at 231.9, 258.4, 227.6 and 230.8 ps at SS
  (channels 0 to 3; plan 205, within 10 ps; the tree stage read 202.3 to
  213.4) and 171.4 to 201.8 ps at FF (plan 142). A distributed line
  of 440 um at about 6 ohm/um and 0.2 fF/um takes 0.38 RC, about 90 ps,
  which is the measured figure: the half nets break the 200 um stage that
  the trunk calculation assumes.
- The split's southern branch. The router put 131.4 um of
  ``clock_trunk_3_net`` on M3 at the default width, where the global route
  had M7; half buffer 4 therefore arrives 14.4 ps after half buffer 7
  (187.0 against 172.6 ps at SS).
- The balance. The delay buffers were sized to the estimate's arrivals, so
  leaves that read early at the tree stage and late extracted keep their
  chains: the latest registers (u_core_reset, u_ingest, u_status) sit
  behind two BUFx12f delay buffers each.

.. list-table:: Extracted clock arrivals (make clock-study, nominal)
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - top core_clk registers (ps)
     - 350
     - 343.9 to 388.1 (tree stage: 318.8 to 335.1)
     - 251.4 to 296.9
   * - partition pins (ps)
     - plan 205 / 142, within 10
     - 227.6 to 258.4
     - 171.4 to 201.8
   * - branch buffers' outputs (ps)
     - 
     - 279.3 to 349.7
     - 207.1 to 268.2

Timing ECO
----------

The flow's last report before the ECO read setup at SS at -46.6 ps (157
endpoints under the 10 ps margin, all on paths from the partitions'
``cfg_r*`` outputs into the status entries, design review R29) and hold at
FF at -15.9 ps (102 endpoints under 5 ps). The ECO swapped 503 cells to
SLVT (setup then +19.5 ps) and 108 to slower flavors for hold, after which
17 hold endpoints stay negative at FF, down to -11.3 ps: 16 are
``u_ingest.beat_data`` inputs and one is ``u_status.write_hot_q``. The
swap-only ECO has nothing left to slow: the worst path is the port's input
buffer, a placement buffer and the register, all RVT already.

The worst path (``ing_data[220]`` to ``u_ingest.beat_data[220]``, FF):
the input delay counts from the level's mean register arrival, a window
register at 250.5 ps on the early clock, and the capture register's clock
arrives at 299.1 ps on the late clock through the ingest's module gate,
which hangs at the far end of half buffer 7's net (64.9 ps of wire and a
195 ps edge at the gate's clock pin). The data path has 45.3 ps.

Sign-off and the project's checks
---------------------------------

``bsf_channel``: SIGNOFF PASS, 26 passed (17 minutes, beside the release
1.0 routing run), the partition being release 1.0's to the byte.

``bsf_top``, in the run's ``make signoff-top`` step (64 minutes beside
the other runs)::

   SIGNOFF FAIL bsf_top (not signed off): 25 passed; failed: drc, slack, electrical

Routing (6 of 6), LVS, IR drop, clocks (16 of 16), constrained, sdc,
crossings, equivalence, bench, gate simulation, mutants, power and goals
passed. The three failures:

- ``slack``: 40 of 42 items; hold at FF misses in func and shift by
  -11.285 ps at worst, ``ing_data[220]`` to ``u_ingest.beat_data[220]``,
  17 of 9,651 endpoints, 61.3 ps in all. The ECO's own report at FF read
  the same worst slack and count.
- ``electrical``: 11 of 13 items; slew at SS of 0.3446 and 0.3211 ns
  against 0.32 ns on the D pins of ``g_window[0].u_window.sram_wd_q[314]``
  and ``[311]``, in func and shift.
- ``drc``: 3 of 5 items; M6.W.3 (158 markers, "M6 vertical width may not
  be an even integer multiple of its minimum width") and M7.W.3 (20, the
  same for M7 horizontal), at the wrong-way jogs of the double-width clock
  nets, among the band trees (for example at 81.2, 368.5 and 73.7, 460.5
  um). Release 1.0 put the rule on the trunk alone, whose runs are straight;
  release 1.1 put it on about 60 band nets, which jog. A width of twice the
  minimum is what the rule forbids in the wrong direction, so the next
  tree needs another width or no jog in the wrong direction.

``make metrics-top`` on the run's databases (run beside the run's own
sign-off steps, from the checkout with the clone's files named; the run's
own step later read the same figures), extracted, nominal:

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - SS
     - FF
   * - top core_clk registers (ps)
     - 
     - 329.5 to 388.1
     - 241.2 to 296.9
   * - top skew (ps)
     - 80
     - 58.6
     - 55.8
   * - top insertion (ps)
     - 350
     - 388.1 (fails)
     - 296.9
   * - hierarchy skew (ps)
     - 100
     - 113.4 (fails)
     - 90.0
   * - core_clk pin to any flop (ps)
     - 600
     - 442.9
     - 331.2
   * - partition pins (ps, plan 205 / 142, judged to 20)
     - 
     - 223.5 to 253.3 (3 of 4 outside)
     - 168.3 to 197.9 (4 of 4 outside)
   * - SRAM offsets within 20 ps of plan (-110 / -78)
     - 20 of 20
     - 10 (windows 1 and 2 at -76.4 to -85.9)
     - 10 (windows 1 and 2 at -41.9 to -51.8)
   * - hold buffers, share of cell area
     - 10%
     - 7.3% (3,930 BUFx2)
     - 
   * - SLVT share
     - 35%
     - 15.8%
     - 
   * - utilization
     - 53%
     - 52.6%
     - 

Against release 1.0 (record 025) the top's latest register comes 54.8 ps
earlier at SS, and the top's skew is 12.4 ps wider; the hierarchy skew is
41.2 ps wider, since channel 1's pin now comes 26 to 30 ps after the others and
its registers set the late end (373.2 to 442.9 ps).

Of the run's own later steps, the scan flushes (12 of 12 partition
chains, 64 of 64 top chains) and ``make metrics-channel`` passed;
``metrics-top`` failed with the figures of the table above, to the digit;
``offset-table``, ``flat-timing`` and ``abstract-compare`` had not ended
when the run was stopped with the session, so ``make signoff`` did not
exit. ``scripts/flat_timing.sh --jobs 4`` run in the clone beside it
(8 minutes; both netlists, the sign-off's extraction) gave flat setup
+15.1 ps at SS and flat hold -11.3 ps at FF with 19 endpoints missing in
func and shift, against 17 on the partition's model; the two extra are
registers of channel 1's corner turn (``address_q`` and ``ct_valid``), the
partition whose pin now comes latest. Their paths were not read.

The routed top is in runs/bsf_top_1.1_routed.png, drawn from this run's
6_final.odb by scripts/layout_picture.py with the command of ``make
pictures`` (release 1.0's picture stays in runs/bsf_top_routed.png, now
runs/bsf_top_1.0_routed.png).

What limits the tree
--------------------

- The half buffers' nets: 374 and 439 um, 9 and 15 loads, one net each.
  Cut into stages of the trunk's length, with the taps on a branch of
  their own, the pins can be matched and brought back towards 205 ps, the
  SRAM feeds of windows 1 and 2 onto their plan, and the ingest's gate off
  the far end.
- The placement estimate reads those nets 1.3 to 1.7 times too fast at
  SS, so the tree stage judged the windows met (record 027) that the
  extraction misses; the balance's delay chains follow the estimate.
- The split's net on M3 for 131 um: the southern half of
  ``clock_trunk_3_net`` shares the spine with half buffer 4's net.
- Hold at FF on the ingest inputs (design review R30) needs a hold-buffer
  stage on the routed database; the timing ECO only swaps flavors.
- The double-width rule on the band nets: their wrong-way jogs break
  M6.W.3 and M7.W.3.

Scripts
-------

scripts/clock_wires.py takes ``--loads`` and names each load pin;
scripts/trunk_table.py joins it with ``make clock-study`` at SS and FF into
the table above. The table script was seen to fail on a missing file
(``TRUNK ERROR cannot read``) and, before the port's line was parsed, on
the ``core_clk`` line (``TRUNK ERROR unparsed line``).

Not done
--------

- Release 1.0's routed and extracted trunk, net by net: its routing was
  stopped twice for memory, as above.
- ``signoff run --release``, ``make views`` and the integration notes for
  release 1.1: the top fails sign-off.

CI
--

``.ci/run`` on a clean clone of ``37b0719`` with an empty HOME, beside the
run's sign-off steps: 10 passed, 0 failed, 22.5 minutes.
