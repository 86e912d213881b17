Two stop mends, both levels laid out anew
=========================================

This record is the work on two defects left around the stop on the RTL of
``832dd75``: a drain before the first read that never ends when the stage
hops over the received data, and READs that miss the settings put in
force at the end of a drain while the channel's own accesses fill every
cycle. It covers the mends, the bench cases, and the one-piece sign-off
of both levels built anew.

Mends
-----

- Drain's first read (``bsf_window``, ``bsf_position``). A draining
  channel that had made no read issued its first read only in an even
  cycle in which low-half word ``w`` or ``w+1`` was available. With
  VELOCITY 0x2000 the stage moves four ring words between two even
  cycles, and with OFFSET 0x000800 channel 0 stood at words 2, 6, 10 and
  so on on every lap, so it never saw word 0. Before a channel's first
  read its data begin at ring word 0, so the stage reaches or passes them
  exactly when the channel position crosses a multiple of 2^21. Each
  channel's lap (bits ``[39:21]`` of accumulator plus OFFSET in force) is
  now registered beside its channel position, and a change of it while
  the channel drains starts the drain's first read, in either direction
  and at any speed.
- COMMIT behind the channel's accesses (``bsf_config``,
  ``bsf_channel_regs``, ``bsf_slice_encoder``). The COMMIT owed at a stop
  went out only in a slot that the channel's own accesses left free, so
  a READ or write of the channel in every cycle held it back for as long
  as they lasted. It now goes in the slot of the stop, or of the cycle
  after a write to a stopped channel, and rides the channel's own access
  there with bit 4 of the partition address set. The partition captures
  the shadow before a marked access, and a marked READ returns the
  shadow. No READ of a stopped channel reaches the partition ahead of its
  COMMIT any more, so the top's copy of registers written while stopped
  is gone. The read select takes the mark alone, since the partition's
  worst setup path runs through the address decode into ``cfg_rdata``.

Bench
-----

Two new runs, ``laps`` and ``stops``. On the RTL of ``832dd75`` (``RTL_DIR``
on a copy of it) at 16 columns::

   laps   FAIL  ERROR ... tick=6285 status word 4: expected 20000304, got 10000011
   stops  FAIL  ERROR ... status word 16 (READ of 20, channel 0): expected 79ee2f09, got 76543210

and the same checks at 12 columns. ``laps`` holds the hop case as first
shown, other offsets, VELOCITY 0xFFFFE000 across word 0 backwards, hops
of the whole ring or more (0x00100000, 0xFFF00000, 0x80000000,
0x7FFFFFFF), samples that jump across word 0, and a stage that lands on
the data. ``stops`` holds the flood of READs and writes across the end
of a drain, a set committed for a frame that never came, a STOP followed
by a flood and a START, and writes to a stopped channel followed by
READs of another register. Three of these (the landing stage, STOP then
START, a channel stopped throughout) pass on the old RTL too. Where the
interface note leaves open where an event word falls among read
responses, the testbench now accepts it anywhere up to a deadline line.
Every run passes on the mended RTL at 16 and 12 columns.

The sign-off of ``3a7c3b6`` (below) left three survivors in the
partition's mutants and a new one in the top's draw. ``settings`` now
writes a second set behind a committing read, which the staged copy's
gate with its enable inverted fails. ``resets_core`` adds a core reset
pulse between two clock edges; the partition link FIFO's synchronizer
without its asynchronous reset and the corner-turn registers kept
through a reset still pass it, and neither changes a port that the
interface note defines (the link side leaves its own reset after the
write pointer is cleared, and the first read after START clears the
corner turn before a row reaches it). See "Top mutant" below for the
top's.

``make proofs``: all proofs pass and every control gives a
counterexample. ``make mutants-change``: 11 of 11 caught. ``make
fourstate`` and ``make fourstate-bad``: pass.

First run
---------

``make signoff CORES=14 SIGNOFF_CORES=6`` in a clean clone of ``3a7c3b6``
with an empty HOME (8,133 s) passed the partition and every project step
but failed the top on one check::

   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  structure    6 of 7 items passed, 36 s
           fail listed: 19 [[allow]] names that match no finding: unread_input pos_sample[21], ...
   SIGNOFF FAIL bsf_top (not signed off): 27 passed; failed: structure

The laps read the accumulator's upper bits, so every bit of
``pos_sample`` now reaches a register and the allowance was stale. It was
removed (``85a38d0``), which changes no design, constraint or flow file.

Timing
------

The partition's setup fell from +19.3 to +10.1 ps, on the same input
path from ``cfg_addr`` into ``u_regs.cfg_rdata``; its timing ECO found
nothing under 10 ps and one hold endpoint under 5 ps. The top's routed
database missed setup by 11.5 ps on the windows' block flags before its
timing ECO::

   ECO SS before: setup worst -11.5 ps at g_window[0].u_window.block_none$_SDFF_PN0_/D, endpoints under 10 ps: 3
   ECO SS after: setup worst 11.9 ps at u_status.read_hot_q[0]$_SDFFE_PN1P_/D, endpoints under 10 ps: 0, 13 swaps
   ECO FF before: hold worst -5.1 ps at u_channel0/scan_in[11], endpoints under 5 ps: 3
   ECO FF after: hold worst 0.8 ps at u_channel0/scan_in[11], endpoints under 5 ps: 1, 5 swaps

The top's hold of +0.8 ps at FF is on the partition's model, on a scan
input; flat timing reads that link at +8.3 ps, and its worst hold
anywhere at +3.3 ps (``scan_in[13]`` to channel 1's corner turn).

One-piece run
-------------

A clean clone of ``85a38d0`` under /var/cache with an empty HOME, from
17:35 UTC::

   make signoff CORES=14 SIGNOFF_CORES=6
   PASS signoff-channel (558 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS floorplan, scan-flush-channel, scan-flush-top, metrics-channel, metrics-top, offset-table, flat-timing, abstract-compare
   10 passed, 0 failed
   EXIT 0 after 8452 s

Its netlists and routed databases equal those of the clone of
``3a7c3b6`` (same MD5 for both levels' ``6_final.v`` and
``6_1_fill.odb``), and the project's steps gave the same figures. The
release runs in the clone, each after the levels' own runs had ended::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults (560 s)
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults (1926 s)

``make views`` was not run on these databases.

The bench cases of ``f2357ed`` and ``43f5df1`` came after this run and
change no design file. At ``43f5df1`` the function checks
(``signoff run ... --only lock,design,bench,coverage,mutants``) pass at
both levels: the partition's mutants 96.7% and 95.0% (survivors 10 and
97, above), the top's 96.7% and 90.0% (survivors 22, 98 and 103, which
``make proofs`` covers), lines 100% and branches 99.7% at the top.

Top mutant
~~~~~~~~~~

The top's draw at ``3a7c3b6`` held a new survivor, channel 1's pending
OFFSET bit 1 stuck at 0 in its sum with the accumulator (bits ``[4:0]``
count only through the carry into the fraction). ``settings`` now moves
the stage by 30/256 pixel and commits an OFFSET on channel 1 whose low
bits carry only with bit 1; a copy of the RTL with the mutant fails
(``link 1 word 1099 ... expected word ...957b554cc1555b4b, got word
...957b554441555b4b``) at 16 columns, and at 12.

.. list-table::
   :header-rows: 1

   * - figure
     - record 043
     - record 044
   * - partition utilization
     - 52.34%
     - 52.48%
   * - partition setup / hold
     - +19.3 / +4.7 ps
     - +10.1 / +4.1 ps
   * - top setup / hold
     - +27.8 / +4.7 ps
     - +11.9 / +0.8 ps
   * - flat setup / hold
     - +27.8 / +0.8 ps
     - +9.6 / +3.3 ps
   * - top utilization
     - 53.18%
     - 53.28%
   * - top insertion at SS
     - 342.0 ps
     - 343.2 ps
   * - hierarchy skew SS / FF
     - 90.2 / 69.7 ps
     - 87.8 / 64.1 ps
   * - partition / top IR drop
     - 0.46% / 1.46%
     - 0.41% / 1.46%
   * - power at SS
     - 187.8 mW
     - 186.5 mW

CI (``.ci/run`` in a clean clone of ``43f5df1``, empty HOME): 11 passed,
0 failed in 825 s.

What was not run or stays open
------------------------------

- The release 1.5 metal change on release 1.4's spare cells runs at
  ``fcc3ef2`` and was not signed off (record 042); its scripts stay in the
  tree outside the build.
- The bench's model does not model the samples that the core reset
  ignores on the ``pos_clk`` side; no case presents a sample there.
- The model returns a committed set's values to READs from the committing
  read on, where the interface note says a READ returns the value in
  force (from output frame ``r >> 7``); no case reads a changed register
  in that window.
- No case puts a lap change in the cycle in which STRIPE_END executes or
  the cycle after, and none wraps the accumulator at 2^40.
- ``make trunk-table`` and ``make clock-levels`` were not run on these
  databases.
