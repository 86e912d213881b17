Position clock leaves on their registers: the top from its clock tree
====================================================================

This record is the run of ``2114810``: record 047's layout with the leaf
buffers of the small ``pos_clk`` trees moved onto the centroid of their
sinks after the tree builder (flow/scripts/clock_outliers.tcl,
``CLOCK_LEAF_PULL`` = 10 um). It asks whether the top's clock pin slew at
TT, 62.8 ps on ten registers of the position's hold gate tree in record
047, comes under the sign-off's 60 ps, and what else the new tree and
routes change.

Run
---

A clean clone of ``2114810`` with an empty HOME, ``make signoff CORES=14
SIGNOFF_CORES=8``, started from the top's clock tree stage: the clone
took record 047's build folder (commit ``987a267``) for the partition
and for the top up to placement, with the top's results and logs from
the tree stage on removed. Commit ``2114810`` differs from ``987a267`` by
the leaf move and by documents; the partition's flow reads nothing that
changed, and the top's stages up to placement read only the new
setting, which the tree stage alone uses. The partition's
databases are record 047's, and its ECO ran once on them (its stamp held);
``make signoff`` wrote the partition's GDS again from the same DEF.

The tree stage::

   FLW-0961 clock sinks u_position.hold_q[22], [24], [25], [29], [30] moved from clknet_2_1_0_u_position.hold_clk
            (78 to 88 um) to clknet_2_3_0, and hold_q[13] (76 um) to clknet_2_2_0, as in record 047
   FLW-0963 clkbuf_2_3_0_u_position.hold_clk moved 33.7 um onto the centroid of its 19 sinks
   FLW-0963 clkbuf_2_1_0_u_position.hold_clk 22.2 um (2 sinks), clkbuf_2_0_0 26.2 um (10), clkbuf_2_2_0 28.9 um (12)
   FLW-0963 clkbuf_1_1_0_pos_clk_regs 39.0 um (3 sinks), clkbuf_1_0_0_pos_clk_regs 33.6 um (3)
   FLW-0964 clock tree: 6 leaf buffers moved onto their sinks

After the stage's detailed placement the six buffers stand 0.3 to 16.3 um
from the centroid of their registers (29 to 50 um in record 047), and
their farthest register 1 to 16.5 um away (38 to 50 um). Setup and hold
at the end of the stage read as in record 047 (hold +18.9 ps, no setup
violation). On the global route database with placement parasitics at
TT, the hold gate leaf that missed reads 23.3 ps of slew where record
047's reads 56.0 ps; the two roots of these trees now drive longer nets
(52.6 and 59.5 ps at their buffers' inputs, which are no register clock
pins).

Global routing had no overflow (488,607 um). Detailed routing::

   pin notches: 964 M1 blockages on 241 instances
   violations 9,923 after the first pass, 0 after the fifth optimization pass (61 min 15 s)

The ECO::

   ECO SS before: setup worst 21.7 ps at u_ingest.ready_q$_SDFF_PN0_/D, endpoints under 10 ps: 0
   ECO SS slew after: 2 pins over 300 ps, 4 swaps: {u_channel0/scan_in[9]} u_channel3/test_mode
   ECO FF before: hold worst -1.3 ps at u_channel0/scan_in[11], endpoints under 5 ps: 2
   ECO FF after: hold worst 4.6 ps at u_channel0/scan_in[11], endpoints under 5 ps: 1, 3 swaps
   ECO FF registers after: 0 registers
   ECO SS report: setup worst 21.7 ps at u_ingest.ready_q$_SDFF_PN0_/D, hold worst 9.2 ps at u_channel0/scan_in[11]
   ECO FF report: setup worst 223.0 ps, hold worst 4.6 ps at u_channel0/scan_in[11]

and ``make signoff``::

   PASS signoff-channel (786 s)
   SIGNOFF PASS bsf_channel: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   PASS signoff-top (2922 s)
   SIGNOFF PASS bsf_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL floorplan (8 s)             utilization: 52.51% of 7256 um2 routed (macros included), window 51.5 to 52.5%
   PASS scan-flush-channel (27 s), scan-flush-top (137 s; 64 chains, 23,063 flops)
   FAIL metrics-channel (85 s)      FIGURE utilization_bsf_channel 52.51 % 51.5..52.5 FAIL
   PASS metrics-top (446 s), offset-table (424 s), flat-timing (416 s)
   PASS abstract-compare (939 s)    hidden_misses 0 abstract_only_misses 0 (func and shift, SS and FF, setup and hold)
   PASS layout-rules (576 s)        0 markers at both levels
   9 passed, 2 failed
   EXIT 2 after 12,463 s (from the top's tree stage; the sign-off's runs beside it below)

The top's ``clocks`` check::

   pass slew/func/TT: 40.311 ps (at most 60), u_status.g_entry[3].entry_q[23]$_DFF_P_/CLK; 0 of 3783 pins over
   pass slew/shift/TT: 40.311 ps (at most 60), u_status.g_entry[3].entry_q[23]$_DFF_P_/CLK; 0 of 3783 pins over

The worst clock pin is now a status register of the core_clk tree, which
the change does not touch. In an STA session of the project's own on the
final database and the flow's SPEF at TT, the position's 45 registers
read at most 24.0 ps (``u_position.hold_q[28]``), where record 047's
hold gate leaf read 53 to 62.8 ps. The
top's other checks: slack setup +21.7 ps (SS), hold +4.6 ps (FF; +9.2 ps
at SS), electrical, routing (0 of 27,863 nets open), lvs, ir (1.78%
VDD, 1.46% VSS), DRC on its drawn windows, power 186.4 mW.

The first place of the M6.W.3 fault, ``signoff run signoff/bsf_top.toml
--only drc --seed 4 -j 6`` on the new final GDS, in a folder of its
own, beside the top's sign-off::

   PASS  drc          3 of 3 items passed, 2976 s
           note: the deck ran on 198 of the die's 988 windows; --seed draws others
           note: 90570 markers lie in 17 rules that stock blocks break too, and are not judged

Release runs and views
----------------------

In the same clone, each in a folder of its own: ``signoff run
signoff/bsf_channel.toml --release -j 6`` after the partition's own
sign-off had ended (beside the top's), and ``signoff run
signoff/bsf_top.toml --release -j 6`` after the top's own sign-off had
ended (beside the project's checks)::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults   (958 s)
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults                      (3,712 s)

``make views`` on these databases, after ``make signoff`` had ended::

   VIEWS PASS 31 views (1600 s; MANIFEST commit 2114810, clean)

CI (``.ci/run`` in a clean clone of ``2114810``, empty HOME) passed 12
of 12 steps in 1,444 s, beside the views.

.. list-table::
   :header-rows: 1

   * - figure
     - record 047
     - record 048
   * - top clock pin slew at TT
     - 62.8 ps on 10 pins (missed)
     - 40.3 ps, none over 60
   * - top sign-off, release
     - FAIL (clocks), release stopped
     - PASS (28), release PASS (29)
   * - top setup / hold
     - +17.1 / +5.1 ps
     - +21.7 / +4.6 ps
   * - top ECO (setup, slew, hold, registers)
     - 0, 3, 2, 0
     - 0, 4, 3, 0
   * - flat setup / hold
     - +14.1 / +2.2 ps
     - +21.7 / +2.2 ps
   * - top insertion SS / FF, level skew SS / FF
     - 347.7 / 253.0 ps, 37.3 / 28.3 ps
     - 346.9 / 250.2 ps, 38.5 / 27.2 ps
   * - hierarchy skew SS / FF, to any flop
     - 76.5 / 57.6 ps, 386.9 ps
     - 78.4 / 59.4 ps, 386.9 ps
   * - pos_clk skew SS / FF, insertion SS / FF
     - not recorded
     - 24.7 / 17.0 ps, 205.7 / 126.2 ps
   * - offsets: SRAM pins from plan (SS / FF), partition pins (SS / FF)
     - -14.3 to +2.4 / -12.3 to +2.7 ps, 201.0 to 204.9 / 149.1 to 152.9 ps
     - -15.2 to +3.0 / -13.2 to +1.8 ps, 199.8 to 205.0 / 147.7 to 152.9 ps
   * - top utilization, hold buffers, SLVT
     - 53.33%, 6.7%, 11.1%
     - 53.33%, 6.6%, 11.1%
   * - top IR (VDD / VSS), power
     - 1.78% / 1.46%, 186.4 mW
     - 1.78% / 1.46%, 186.4 mW
   * - layout rules (whole GDS), partition / top
     - 0 / 0
     - 0 / 0 (top: M5.W.3 over 12,415 shapes, M6.W.3 over 7,360, M7.W.3 over 4,127)
   * - top DRC, ``--seed 4`` windows
     - pass (198 of 988 windows)
     - pass (198 of 988 windows)

The partition's figures are record 047's (same databases): SIGNOFF PASS
26, setup +12.6 ps, hold +2.2 ps, utilization 52.51%.

Not done
--------

- The partition's utilization is 0.01 point over its window, as in
  records 046 and 047.
- ``make signoff``'s floorplan step stops after the partition's failure;
  run alone on the same databases (``make -i check-floorplan
  CHECK_STAGE=6_final``) the top passes every floorplan check
  (utilization 53.33%, widest plain channel 11.92 um, 640 spare cells,
  worst register 30.8 um from its cluster).
- ``make trunk-table`` and ``make clock-levels`` were not run on these
  databases.
- The deck's other rules on the windows that neither the sign-off's own
  draw nor ``--seed 4`` covers were not run.
