Five port mends, both levels laid out anew
==========================================

This record is the work on five defects seen at the top's ports on the
RTL of ``fcc3ef2`` (release 1.5's RTL): a drain before the first read that
never ends, settings that reach rows still in the pipeline at a stop, a
read response queued between two pending events, a false sample at a
position reset, and events that hold the ingest for good. It covers the
mends and their bench cases, the partition's floorplan step, and the
one-piece sign-off of both levels built anew.

Mends
-----

- Drain before the first read (``bsf_window``). A draining channel that
  has made no read waited for a full read (``low_ready``), which it never
  gets with fewer beats than one read needs. It now makes its first read
  once low-half word ``w`` or ``w+1`` is available and reads the rest as
  edge words, and a channel with no pixel beat since its start stops at
  once with stripe-done.
- Settings at a stop (``bsf_channel_regs``, ``bsf_slice_encoder``). The
  top's COMMIT, about three cycles after a stop, copied the shadow into
  the dose table and FRAME_TAG in force at once, while the rows of the
  last reads were still between the landing register and the slice
  encoder. The COMMIT now captures the shadow at once, which READs return,
  and puts the captured copy in force 14 cycles later. A staged set whose
  frame never came is dropped at the next restart.
- Event order and events against the ingest (``bsf_status``). One event
  word was queued an edge, so a second pending event went behind a new
  response, and event words could fill the queue and hold ``ing_ready``
  low for good. An entry now holds a response word or an event group:
  every pending event goes as one group ahead of a response queued at the
  same edge, and at other edges only up to 10 entries.
- Position reset (``bsf_position``). The reset cleared the toggle, and the
  core learnt of it through a second synchronizer whose arrival nothing
  ordered against the toggle's. The position reset now leaves the toggle
  and the held sample alone, the core reset clears the toggle through a
  ``pos_clk`` reset synchronizer, and the core no longer synchronizes the
  position reset. The top's constraints and crossing list follow.

Bench
-----

The new run ``ports`` holds one case per defect. On the RTL of
``fcc3ef2`` (``RTL_DIR`` on a copy of it) at 16 columns::

   status       FAIL    0.1 s  ERROR t=1122979 tick=1260 ing_ready low where the model requires it high
   ports        FAIL    0.2 s  ERROR t=3608623 tick=4056 status word 2: expected 20000104, got 10000311

and, run with ``+max_errors`` raised, each case on its own check:

- drain: no stripe-done for channels 1 and 3, STATE reads 2, channel 3's
  frame never sent;
- stop, case A (drain end): ``link 0 word 385 ... expected word bbbb...,
  got word dddd...`` (frame 2 data word 126 encoded with frame 3's table);
- stop, case B (STOP): ``link 0 word 765 ... expected ... c1a19b1b...,
  got ... 2ecab7aa...`` (frame 2 data word 119, high half wrong);
- event order: ``status word 19: expected 20000301, got 10000300``;
- events and the ingest: ``ing_ready low for scheduled beat 3304``;
- position reset: ``link 0 word 2692 ... got word 6cfaba9b...`` (frame 6,
  19 cycles after the false load).

12 columns fails on the same checks. The status run fails on the old RTL
for the same reason as the last case. On the mended RTL every run passes
at 16 and 12 columns. The events case holds ``sts_ready`` low through the
storm rather than high nine cycles in ten, because the model's timings
disagree on the group order while words leave; the position case's
``pos_clk`` edges differ from the first report's by the clock phases.

The sign-off's mutation check on the mended RTL left one new survivor,
channel 1's dose table gate with ``commit_apply`` stuck at 0: the settings
run never committed a dose set on channel 1 while it ran. The run now
commits DOSE_LO, DOSE_HI and FRAME_TAG on each running channel with three
frames after the boundary; a copy of the RTL with that gate held for
channel 1 alone fails on its first data word of frame 1. The function
checks then gave lines 100%, branches 99.4%, mutants 96.7% and 90.0%,
with the three survivors that ``make proofs`` covers (all proofs pass and
every control gives a counterexample). ``make mutants-change``: 11 of 11
caught. ``make fourstate``: pass.

Partition floorplan
-------------------

The first routed partition (a build of ``7bd4fc7`` at 10 threads) held
3,792.5 um2 of cells and taps, past the window::

   FAIL utilization: 52.75% of 7190 um2 routed (macros included), window 51.5 to 52.5%

The captured copy is 96 scan flops and a read select, and their scan
links took more hold buffers (155.7 um2, 4.1% of the cell area, against release
1.4's 3.7%). The die is at the 7,520 um2 that the lock allows, so the
core now keeps 0.81 um to the west and east edges (59.454 x 122.04 um,
7,255.8 um2), as release 1.4 did north and south for the spares
(``511d3e7``). At 14 threads::

   PASS utilization: 52.34% of 7256 um2 routed (macros included), window 51.5 to 52.5%

The top
-------

The top's first routed database at ``511d3e7`` missed setup on the status
queue's entry registers before its timing ECO, which fixed it with SLVT
swaps::

   ECO SS before: setup worst -28.3 ps at u_status.g_entry[8].entry_q[14]$_DFF_P_/D, endpoints under 10 ps: 39
   ECO SS after: setup worst 27.8 ps at u_status.read_hot_q[3]$_SDFFE_PN0P_/D, endpoints under 10 ps: 0, 147 swaps
   ECO FF after: hold worst 4.7 ps at u_channel1/scan_in[1], endpoints under 5 ps: 1, 2 swaps

Its sign-off failed only on the four pending rows of the metal change,
under which nothing failed ("nothing fails under the pending row ...:
remove the row" for frozen, routing, lvs and parasitics), on levels
(the partition's run there had no ``--record``) and on record. The rows
were removed (``9a3ba3c``); the configurations hold no ``[frozen]``
table, so the frozen check freezes nothing.

One-piece run
-------------

A clean clone of ``9a3ba3c`` under /var/cache with an empty HOME, from
07:11 UTC::

   make signoff CORES=14 SIGNOFF_CORES=6
   PASS signoff-channel (447 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top (1581 s)
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS floorplan, scan-flush-channel, scan-flush-top, metrics-channel, metrics-top, offset-table, flat-timing, abstract-compare
   10 passed, 0 failed
   EXIT 0 after 7366 s

The netlists and DEFs equal the working tree's build at 14 threads, on
which the metrics, offset table, flat timing and abstract comparison were
read first. The release runs in the clone, each after the levels' own
runs had ended::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults (490 s)
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults (1617 s)
   VIEWS PASS 31 views (832 s)

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (record 041)
     - record 043
   * - partition utilization
     - 51.85%
     - 52.34%
   * - partition setup / hold
     - +11.4 / +2.7 ps
     - +19.3 / +4.7 ps
   * - top setup / hold
     - +24.5 / +2.9 ps
     - +27.8 / +4.7 ps
   * - flat hold at FF
     - +2.7 ps
     - +0.8 ps (scan_in[13] to channel 1's first chain flop)
   * - top insertion at SS
     - 336.8 ps
     - 342.0 ps
   * - hierarchy skew SS / FF
     - 90.1 / 66.5 ps
     - 90.2 / 69.7 ps
   * - top IR drop (worst rail)
     - 1.46%
     - 1.46%
   * - power at SS
     - 186.4 mW
     - 187.8 mW

CI (``.ci/run`` in a clean clone of ``9a3ba3c``, empty HOME): 11 passed,
0 failed in 773 s.

What was not run or stays open
------------------------------

- The release 1.5 metal change on release 1.4's spare cells runs at
  ``fcc3ef2`` and was not signed off (record 042); its scripts stay in the
  tree outside the build.
- The bench's model does not model the samples that the core reset now
  ignores on the ``pos_clk`` side; no case presents a sample there.
- ``make trunk-table`` and ``make clock-levels`` were not run on these
  databases.
