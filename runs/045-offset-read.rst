OFFSET read at the end of a drain, top laid out anew
====================================================

This record is the work on one defect left around the stop on the RTL of
``eb021d5``: a READ of OFFSET executed in the cycle in which a drain's last
read is issued returned the OFFSET from before the stop. It covers the
mend, the bench cases, a first sign-off run whose top failed two checks,
the two flow changes that mended those, and the sign-off of both levels.

Mend
----

A channel that has drained reads stopped from the cycle in which the
drain's last read is issued, and a READ in any cycle in which it reads
stopped must return the set put in force at the stop. The end of the
drain reaches ``bsf_config`` registered (``drain_stop``) in exactly that
cycle, and loaded ``offset_force_q`` only at its end, while ``offset_now``
took the pending copy only on a committing read. ``offset_now`` now takes
the pending copy on ``drain_stop`` as well (``7b06160``). A STOP by command
needs nothing, since the channel reads stopped only from the cycle after
it, when the copy in force has been loaded. The partition's registers
were already right in that cycle, because their COMMIT rides the access
of the stop's slot. No other read-side register is kept at the top.

Bench
-----

The ``stops`` run gains three stretches (``d40ffba``): channels 1 and 3
drain with a new OFFSET pending, channel 1 with a READ of OFFSET in every
cycle around the drain's last read (cycle 1599 at 16 columns) and channel
3 with READs of OFFSET between READs of STATE and FRAME_TAG; channels 2
(running) and 0 (draining) take a STOP with a pending OFFSET and READs
around it; channels 1 and 3 take a STRIPE_END with no beat received and a
pending OFFSET. On the RTL of ``eb021d5`` at 16 columns::

   stops  FAIL  ERROR t=5867572 tick=6597 status word 274 (READ of 10, channel 1): expected 001fdd89, got 00000994

and the same at 12 columns. With ``+max_errors=20`` four READs of OFFSET
fail at each column count, each in the first cycle in which its channel
reads stopped: both drains and both STRIPE_ENDs without a beat, so the
defect also hit a channel that stops at once. The STOP cases pass on the
old RTL. The model had put the stop of a channel without a beat one cycle
early; it now follows the interface (a drain whose last read is issued in
``t+3``), and a STOP drops that pending end. Every other run's case files
are unchanged, and ``make cases`` gives the committed files. Every run
passes on the mended RTL at 16 and 12 columns.

Function checks at ``d40ffba`` (``signoff run ... --only
lock,design,bench,coverage,mutants``): both levels pass, the partition's
mutants 96.7% and 95.0% (survivors 10 and 97, as in record 044), the top's
96.7% and 90.0% (survivors 22, 98 and 103, which ``make proofs`` covers),
lines 100% and branches 99.7% at the top. ``make proofs``: every proof
passes and every control gives a counterexample.

First run
---------

``make signoff CORES=14 SIGNOFF_CORES=6`` in a clean clone of ``7b06160``
with an empty HOME passed the partition, whose netlist and routed
database equal record 044's (same MD5 for ``6_final.v`` and
``6_1_fill.odb``), and failed the top on two checks::

   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst _15181_/Y 0.3252 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/TT: 100.76 ps (at most 60), u_position.hold_q[30]$_DFF_P_/CLK; 6 of 3783 pins over
   SIGNOFF FAIL bsf_top (not signed off): 26 passed; failed: clocks, electrical

Its top met timing without the ECO swapping a cell (+10.8 ps setup, +5.8
ps hold on the model). The run, and the top's release run, were stopped
during its abstract comparison.

Clock slew. The position's hold gate drives 40 registers, which the tree
builder gave a two-level tree without leaf nets. ``clkbuf_2_1_0`` at
(70.8, 167.9) took six registers at y = 240 to 245 um, 73 to 83 um away;
its output slew was 19.7 ps and its far pins read 98 to 101 ps at TT, so
the wire made the miss. The mover of far clock sinks
(flow/scripts/clock_outliers.tcl) looked only at ``clknet_leaf_*`` nets.
A tree without leaf nets now has its deepest level's nets that drive
registers taken as its leaves, and only registers move (``19f43d3``). On
the first run's tree database it moves exactly those six registers to
``clknet_2_2_0`` (29 to 40 um); in the new run the CTS log shows the same
six moves and no other.

Data slew. ``_15181_`` (INVx1, RVT) drives channel 3's ``cfg_addr[28]``,
the COMMIT mark, whose partition pin carries the shadow select. The top's
timing ECO now also gives the driver of each pin over 300 ps at SS its
SLVT twin (``ECO_SLEW_LIMIT``), 20 ps under the Liberty's limit since the
ECO reads the flow's extraction. On the first run's database the
inverter read 228 ps after the swap in the sign-off's own SS extraction.
The same step swaps the buffer on ``test_mode``'s net, which stays over
300 ps in the ECO's session; the sign-off does not report it, since case
analysis holds ``test_mode`` in both modes.

Run
---

Both changes lie after placement, so the first run's clone was checked
out at ``19f43d3``, the top's results from the tree on were removed, and
``make signoff CORES=14 SIGNOFF_CORES=6`` was run again there with an
empty HOME. The partition's stages were up to date and were not redone;
the top ran from CTS to GDS with its ECO, and every sign-off and project
step ran. This is not a one-piece run from a clean clone of
``19f43d3``, which would repeat synthesis and placement of both levels
(their inputs are unchanged). The top's ECO::

   ECO SS before: setup worst -15.7 ps at u_status.g_entry[4].entry_q[7]$_DFF_P_/D, endpoints under 10 ps: 28
   ECO SS after: setup worst 17.4 ps at u_status.g_entry[10].entry_q[14]$_DFF_P_/D, endpoints under 10 ps: 0, 163 swaps
   ECO SS slew before: 3 pins over 300 ps
   ECO SS slew after: 1 pins over 300 ps, 2 swaps: u_channel3/test_mode
   ECO FF before: hold worst 4.6 ps at u_ingest.beat_data[6]$_DFF_P_/D, endpoints under 5 ps: 2
   ECO FF after: hold worst 5.8 ps at u_ingest.beat_data[7]$_DFF_P_/D, endpoints under 5 ps: 0, 3 swaps

and the result::

   PASS signoff-channel (492 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top (1891 s)
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS floorplan, scan-flush-channel, scan-flush-top, metrics-channel, metrics-top, offset-table, flat-timing, abstract-compare
   10 passed, 0 failed
   EXIT 0 after 6274 s

The release runs in the clone, each after the levels' own runs had
ended, and the hand-off views::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults (517 s)
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults (1787 s)
   VIEWS PASS 31 views (903 s)

The abstract comparison found no miss hidden by the partition's model and
none on the model alone, in both modes at SS and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - record 044
     - record 045
   * - partition (same database)
     - 52.48%, +10.1 / +4.1 ps, IR 0.41%
     - 52.48%, +10.1 / +4.1 ps, IR 0.41%
   * - top setup / hold
     - +11.9 / +0.8 ps
     - +17.4 / +5.8 ps
   * - ECO swaps (setup, slew, hold)
     - 13, none, 5
     - 163, 2, 3
   * - flat setup / hold
     - +9.6 / +3.3 ps
     - +14.0 / +4.1 ps
   * - top utilization
     - 53.28%
     - 53.32%
   * - top SLVT share
     - 11.9%
     - 11.5%
   * - top hold buffers
     - 6.4%
     - 6.5%
   * - top insertion at SS / FF
     - 343.2 / 246.8 ps
     - 345.9 / 257.1 ps
   * - top skew SS / FF
     - 43.5 / 28.8 ps
     - 40.0 / 35.4 ps
   * - hierarchy skew SS / FF
     - 87.8 / 64.1 ps
     - 90.3 / 68.4 ps
   * - port to any flop, SS
     - 387.5 ps
     - 396.2 ps
   * - SRAM offsets from plan, SS
     - -12.6 to +3.7 ps
     - -13.1 to +3.4 ps
   * - top IR drop
     - 1.46%
     - 1.46%
   * - power at SS
     - 186.5 mW
     - 186.2 mW

The flat hold of +4.1 ps lies inside the partitions (corner-turn bank
registers), as in the partition's own run. The top's latest register
reads 345.9 ps at SS, 4.1 ps inside the 350 ps limit and 5.9 ps over the
clock budget's 340 ps line (R46).

CI (``.ci/run`` in a clean clone of ``19f43d3``, empty HOME): 11 passed,
0 failed in 761 s.

What was not run or stays open
------------------------------

- No one-piece run from a clean clone of ``19f43d3``; see Run.
- The release 1.5 metal change on release 1.4's spare cells runs at
  ``fcc3ef2`` and was not signed off (record 042); its scripts stay in the
  tree outside the build.
- The partition's survivors 10 and 97 are argued, not proved, to change
  no port (record 044).
- The bench's model does not model the samples that the core reset
  ignores on the ``pos_clk`` side, and returns a committed set's values
  to READs from the committing read on, where the interface note says a
  READ returns the value in force; no case tests either. No case puts a
  lap change in the cycle of STRIPE_END or the next, or wraps the
  accumulator at 2^40. The new cases check READ values only, not the link
  frames after the next START with an OFFSET put in force at a stop.
- ``make trunk-table`` and ``make clock-levels`` were not run on these
  databases.
