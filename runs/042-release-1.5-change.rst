Release 1.5: change request 1.5 on release 1.4's routed top
===========================================================

This record is the work on change request 1.5 (specification, Change
request 1.5): STATE ``[4]`` underrun seen and ID 0xB5F00002, made on
release 1.4's routed top with its spare cells alone. It covers the netlist
patch and its proofs, the routing trials, and the release run.

Base
----

``make base`` extracts commit ``00fc1bb`` with ``git archive`` and runs
its own ``make channel-eco channel-views top-final top-eco CORES=12``.
The rebuild in the release clone (/var/cache/fils-bsf/onepiece16, from
16:45 UTC) matched every committed checksum::

   BASE CHECK PASS (6 files)

The same checksums match both one-piece runs of record 041
(/var/cache/fils-bsf/onepiece15 at ``2fbda29`` and onepiece15b at
``00fc1bb``), whose top and partition ODB and DEF are byte for byte equal
and whose GDS differ only in the stream's dates. ``make base-check-bad``
fails on a copy whose top DEF has one more line::

   FAIL bsf_top/results/asap7/bsf_top/base/6_final.def: 075f78810dca6eb5, committed aa2ce448717e6fdb
   BASE CHECK FAIL (1 of 6 files differ)

Release 1.3's databases (onepiece14) fail all six.

Netlist patch
-------------

The read data bits are not single nets in the routed top, so the nets to
change were found by simulating the base's netlist with the cells'
Liberty functions (random vectors, register outputs free) and comparing
every net with the decode, select and reset functions that the change
needs. Each SDFH holds its value true and drives only QN, which was
checked on every register used by forcing the core reset. The patch
(flow/scripts/change_eco.tcl) wires 35 spares in six clusters and moves
three gate inputs:

- bit 4 of the read data is the AND of two OR3s, and at STATE (0x11) one
  of them (``_19175_``) is 0 and the other is 1, so the selected flag
  enters ``_19175_`` through an OR2 on its C input;
- bit 1 takes the ID decode through a NOR2 and inverter on the B input of
  its OR3 ``_19353_``;
- bit 0's ID term is the A1 product of its AO221 ``_19397_``, which an
  AND2 with the inverted ID decode removes at 0x00 alone.

The sign-off's equivalence, run on the patched database before routing
against the changed RTL synthesized on its own::

   PASS  equiv        6 of 6 items passed, 24 s
   registers pass 3620 of 3620 registers' next states proved equal to the synthesised netlist
   outputs pass 554 of 554 outputs proved equal to the synthesised netlist

and on the unpatched base, which must fail::

   fail registers: 48 of 3618 registers' next states differ from the synthesised netlist:
     u_status.g_entry[0].entry_q[0], u_status.g_entry[0].entry_q[1], ...
   note: 4 registers of the synthesised netlist have no partner: u_config.underrun_seen_q[0] ...

The 48 are bits 0, 1 and 4 of the sixteen status entries. The first
patch placed the ID decode in cluster 00, 29 um from bit 1's OR3, whose
other input carries release 1.4's worst setup path (+24.5 ps at SS).
The review (R73) estimated 0 to +15 ps for the new path, and the decode
moved to cluster 36 beside the OR3; equivalence passed again.

Routing trials
--------------

Every trial restarts from the base's ``6_final.odb``, global-routes the
touched nets incrementally on M2 to M4, clears the guides of every other
net, and runs the detailed router. Trials 1 to 5 ran in the workspace on
record 041's databases (/var/cache/fils-bsf/scratch16), 6 to 8 in the
release clone.

.. list-table::
   :header-rows: 1

   * - trial
     - nets rerouted
     - result
   * - 1
     - 74
     - DRT-0415 (pos_clk already has routes): the detailed router takes its top layer from the global router's, so with M4 it saw every port above M4 as unreached. The layers go back to M2-M7 before detailed routing. Then DRT-1231, no access point at u_config.velocity[30]/SE, 11 um from cluster 36, on a net that kept its old wires: that net (net6607) is rerouted too, after ``pin_access``.
   * - 2 (ID decode in cluster 00)
     - 75
     - 804 markers after the first pass, 141 after the second; stopped to move the ID decode (R73).
   * - 3
     - 75
     - 779, then 135, 133 and 125 (54 metal spacing on M1, 71 on M2) from the third iteration to the twelfth; stopped.
   * - 4
     - 88
     - killed by the kernel (out of memory: two routers of 26 GB beside the base's own top route in the release clone).
   * - 5 (246 nets, two iterations, with the router's report)
     - 246
     - 1,492 then 160; the report puts the M1 and M2 markers across the whole die, not at the change, between kept clock nets (clock_band_root, clock_trunk, clock_band_feed, pos_clk's tree) and the rails or cells beside them.
   * - 6 (release clone, ``c257099``)
     - 1,203 (every signal net of every cell within 2 um of a wired cell)
     - 2,886, then the same 125 from the third iteration; stopped at the twelfth.
   * - 7 (release clone, ``08126da``, the clock tree's non-default rules lifted while routing)
     - 88
     - 862, then the same 125; stopped.
   * - 8 (release clone, ``086b49e``, six iterations)
     - 88
     - 862 to 125 after six iterations; none of the 125 markers names a new net or a spare (8_1_change_drc.rpt).

Trial 8 went on through the final report, the GDS and sign-off. The
change's own reports on the extracted top::

   ECO SS report: setup worst 26.7 ps at u_status.event_any_q$_SDFF_PN0_/D, hold worst 11.4 ps at u_channel0/scan_in[11], endpoints under 0 ps: setup 0, hold 0
   ECO FF report: setup worst 215.8 ps at u_ingest.cmd_shadow[3]$_SDFF_PN0_/D, hold worst 2.9 ps at u_ingest.beat_data[242]$_DFF_P_/D, endpoints under 0 ps: setup 0, hold 0

These read no parasitics on the new nets, because those were not routed
(below), so they are not the change's timing.

The sign-off of the top (stopped once these had failed)::

   FAIL  frozen       9 of 12 items passed
        fail layer/M6: 44 changes: _00300_ (VIA56 new at 82.668 367.568), _06420_ ... and 39 more
        fail layer/M7: 36 changes: clknet_0_pos_clk (wire new at 83.728 238.8), clock_band_feed_167_net ... and 31 more
        fail layer/V5: 8 changes
   FAIL  parasitics   0 of 3 items passed
        fail SS: 31 of 26839 loaded nets have no or partial parasitics (unrouted or open?): eco_start_accepted_0, ...
   FAIL  lvs          6 of 7 items passed
        fail opens: 31 of 26860 nets open: eco_read_bit0_term (spare_00_and2_0/Y ... does not reach _19397_/A1), ...
   FAIL  routing      5 of 6 items passed
        fail opens: 31 of 26858 signal nets open: ...
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  electrical   13 of 13 items passed
   PASS  clocks       16 of 16 items passed
   PASS  bench, coverage, macros, power, crossings, grid, sdc, constrained, exceptions, placement, structure, size, design, corners

The routing check passed its rules item: the 125 router markers are not
sign-off markers. Three causes are left:

- The 31 new nets had no guides and no wires. The global router's
  incremental session was opened after the spares were wired, and it
  reroutes only nets whose pins change within it. Commit ``b6d8e83`` opens
  the session first.
- The detailed router left the M2-M4 guides: ``scripts/mask_diff.py``
  against the base finds new shapes on M5 (24 nets) and M6 (10 nets) and
  V4 and V5 vias. It also moved kept clock nets on M6 and M7, among them
  three trunk nets and pos_clk's tree (the frozen check lists 36 changes
  on M7). M8, M9 and V6 to V8 are unchanged, and the top now holds those.
- The partition's frozen check refused a start that is the final layout
  itself; it now starts from the base's DEF.

With the partition's DEF as the start, the partition's own run in the
release clone gave::

   PASS  frozen       21 of 21 items passed
   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, macros, antenna, rebuilt, levels, faults, record

with cells added, removed, resized and moved and nets rerouted all 0, and
setup +11.4 ps, hold +2.7 ps, as in release 1.4.

Run sequence in the release clone
---------------------------------

``make signoff CORES=12 SIGNOFF_CORES=6`` from a clean clone of
``7dc6df6`` with an empty HOME (16:45 UTC) built and checked the base,
copied it, synthesized the changed RTL and started the change (trial 6's
predecessor at ``7dc6df6``), which was stopped once trials 3 and 5 showed
the stuck markers. The same clone was then moved to ``c257099``,
``08126da``, ``086b49e`` and ``b6d8e83`` with ``git pull`` and ``make
signoff`` (or ``make top-change``) run again. Each kept the checked base
(``BASE CHECK PASS (6 files)``), so these are not runs in one piece, and
the HOME folder held KLayout's and Python's files from the first
invocation.

Trial 9
-------

``make top-change CORES=12`` in the release clone at ``b6d8e83`` (20:32
UTC) routed 88 nets with the incremental session opened before the
spares were wired. The router's count fell from 676 to the same 125 kept
markers. Every one of the 31 new nets has wires in the routed database
(odb query: ``eco nets 31 without wires 0``). ``scripts/mask_diff.py``
against the base, on the router's output before the final report::

   MASK M1 changed: 3233 shapes gone, 238 new, 622 nets
   MASK M5 changed: 559 shapes gone, 226 new, 93 nets
   MASK M6 changed: 200 shapes gone, 19 new, 43 nets
   MASK M7 changed: 30 shapes gone, 5 new, 7 nets: clock_branch_148_net clock_branch_40_net clock_gate_clone_247_net clock_trunk_2_net ...
   MASK V6 FAIL changed: 17 shapes gone, 0 new, 4 nets
   MASK M8 unchanged, M9 unchanged, V7 unchanged, V8 unchanged

So this route changes about 620 nets that the change did not touch, and
removes more shapes than it adds; this was not traced (the incremental
session now opens before the edits, and may have rerouted nets whose
guides it had made before the edits). The run was stopped in the final
report, before sign-off, to end the session's work.

Not run
-------

- ``make signoff`` in one piece on a commit whose change routes every
  new net; ``signoff run --release`` at the top; ``make views``.
- The project's own checks (floorplan with the used spares, scan flush,
  metrics, offset table, flat timing, abstract against flat) on a routed
  change: the release clone's step was stopped with the top's sign-off.
