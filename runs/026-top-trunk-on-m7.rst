Top clock on a trunk of wide M7
===============================

Release 1.0 puts the top's core_clk registers 396.7 to 442.9 ps after the
core_clk pin at SS (record 025), against 350 ps within a level. The trunk
reaches the taps at about 245 ps and the band trees add 150 to 195 ps.
Records 017, 022 and 023 changed only what hangs below the trunk. This
record covers the trunk itself, the band trees and where they are fed, as
trials of the flow's tree stage (commit ``9003dca`` and the trials before
it).

Cause
-----

The trunk's BUFx24 stages of 106 to 110 um take 39 to 41 ps at SS
extracted, about 38 ps per 100 um (record 022). The clock layer range of
release 1.0 is M5 to M7 for every clock net that drives no register, and
the trunk rule widens only M6 and M7, so the router finds M5 at the
default width the cheaper layer for the vertical runs. The platform's
layer figures give M5 19.3 ohm/um at its default width against 6.3 ohm/um
for M7 at twice the width, three times as much.

The trunk stage is derived in the specification's clock section from the
layer figures and the Liberty tables (scripts/trunk_stage.py). On wide M7
the delay per 100 um is flat from 150 to 225 um and a BUFx12f stage of
200 um reads 25.3 ps per 100 um at SS and 19.4 at FF, against 45.6 and
36.1 for 100 um of M5. The script's lumped load reads the M5 stage 20%
above its extracted delay, so the M7 figure is an upper bound too.

Below the taps, release 1.0 gives every top register five cells (root,
spine, rib, branch, leaf) so as to match the partition's depth, and the
balance delays every leaf to the latest, which is the ingest's gated
branch (gate, gate buffer, branch and leaf below the root).

Changes
-------

- Trunk of BUFx12f repeaters at most 200 um apart, BUFx24 at the split and
  the half buffers (flow/bsf_top/config.mk).
- Clock nets that drive no register route on M6 and M7 only
  (``set_routing_layers -clock M6-M7`` in flow/scripts/pre_global_route.tcl),
  and the placement estimate reads them on M7 with half the resistance
  (flow/scripts/set_rc.tcl), since the estimate takes only the rule's first
  layer's width.
- The tree builder runs without its clock net repair, which had cut the
  two 160 um trunk stages with BUFx6f repeaters (``wire6884``,
  ``wire6885``, about 25 ps each) in the first two trials.
- Band trees sized to their loads (``below_root_fit`` in
  flow/scripts/clock_tree.tcl): root, rib or module gate, branch, leaf. A
  gate with gate buffers, which is the ingest's beat gate, hangs one level
  up, on the half buffer. Roots take six loads at most. The band trees'
  nets carry the trunk's rule.
- Band trees and SRAM chains hang on the half buffers, and each tap drives
  its partition pin alone. The partition pin buffer of record 023 is gone.
- The balance brings every leaf within 5 ps of 5 ps after the latest, so
  that the top's earliest registers stay within the hierarchy window.

Trials
------

The flow's tree stage on this session's rebuild of release 1.0's placed
top (``make top-place`` at ``b657f49``), arrivals at SS, nominal, with the
placement estimate, read by ``make clock-study`` on the tree before the
balance (4_0_tree.odb). Register figures are min / median / max.

.. list-table::
   :header-rows: 1

   * - trial
     - taps or partition pins (ps)
     - top registers before the balance (ps)
     - what it showed
   * - s0, release 1.0's tree (M5 estimate)
     - taps 297.1 to 297.2, pins 321.2 to 321.5
     - 426.6 / 452.7 / 495.1
     - the estimate reads the partition pins about 60 ps later than extraction (record 025)
   * - s1, BUFx12f every 200 um on M6 and M7, fitted band trees, SRAM
       chains on the half buffers, no pin buffer (M7 estimate at the
       default width)
     - taps 259.8 to 265.0
     - 367.0 / 402.3 / 465.3
     - the tree builder's clock net repair put BUFx6f into two trunk stages
   * - s2, s1 with the estimate at twice the width, the trunk rule on the
       band nets, large gates on the tap, roots of eight
     - taps 226.5 to 230.0
     - 328.0 / 371.7 / 402.6
     - the half buffer to root stage took up to 82 ps
   * - s3, s2 without the clock net repair, roots of six
     - taps 196.1 to 199.9, pins 192.5 to 196.7
     - 298.7 / 356.1 / 394.2
     - the tap and the band roots still cost 90 ps
   * - s4, s3 with the band trees on the half buffers, SRAM chains on the
       taps
     - taps 202.3 to 210.7, pins 198.5 to 206.4
     - 262.3 / 289.7 / 320.5
     - kept in part
   * - s5, s4 without taps, partition pins on the half buffers
     - pins 181.7 to 193.7
     - 287.2 / 372.2 / 404.9
     - half buffers with 15 loads, SRAM pins at 327 to 334 ps: not kept
   * - s6, s4 with the SRAM chains on the half buffers
     - taps 201.6 to 212.7, pins 197.3 to 207.3
     - 264.4 / 292.6 / 322.7
     - kept
   * - s7, s6 with the taps beside their half buffers
     - pins 205.5 to 211.5
     - 259.9 / 290.0 / 320.1
     - the taps' 66 um nets at the default width made the pins later: not
       kept

The latest registers of s6 are the status and ingest registers under one
root of the second band from the north::

   LATE 322.7 u_status.valid_q$_SDFF_PN0_/CLK : clock_trunk_root_1(BUFx24)32 >
     clock_trunk_2(BUFx12f)69 > clock_trunk_3(BUFx24)117 > clock_trunk_half_7(BUFx24)169 >
     clock_band_root_354(BUFx24)227 > clock_rib_350(BUFx16f)260 >
     clock_branch_349(BUFx24)298 > clock_leaf_339(BUFx12f)320

The stage's whole run for s6, with the balance, the constraints read
again and the hold repair, then measured by the clock report with the
placement estimate and the partition's extracted latencies:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0's tree, same stage
     - s6 SS
     - s6 FF
   * - top registers (ps)
     - 466.9 to 504.3
     - 297.5 to 329.8
     - 202.5 to 227.2
   * - top skew (ps)
     - 37.4
     - 32.3
     - 24.7
   * - hierarchy skew (ps)
     - 68.1
     - 100.4
     - 74.8
   * - partition pins (ps)
     - 317.3 to 317.7
     - 199.8 to 210.4
     - 137.0 to 146.2
   * - SRAM offsets from the median (ps)
     - 
     - -102.7 to -123.4
     - -68.8 to -88.0
   * - hold endpoints and buffers at the tree stage
     - 2,921 and 3,954
     - 3,322 and 3,613
     - 

The hierarchy skew of s6 is set by the partitions' latest registers
(channel 3's pin at 210.4 ps plus 187.5 ps) against the top's earliest.
The final tree therefore balances every leaf to 5 ps after the latest
with a tolerance of 5 ps rather than 10, which raises the top's earliest
registers by about 10 ps and moves the latest by 5 ps. That tree was not
run at the tree stage alone: the one-piece run of record 027 is its first
run. The clock plan's SRAM offsets are centred on s6's figures (-110 ps
at SS and -78 ps at FF), and the partition pins planned at s6's 205 and
142 ps.

Not checked here: the trunk's routed layers and its extracted delay per
100 um, which record 027 reads.
