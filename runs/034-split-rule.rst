A rule for the split: wide on M7 only
=====================================

Record 033's top failed its sign-off on four M6.W.3 markers: the split's
net, at twice the width on M6 and M7, stepped around a module gate's
clock net on the spine's M7 column with two double-width M6 jogs. This
record gives the split a rule of its own, twice the width on M7 and the
default width on M6 and below (``CLOCK_SPLIT_WIDTH = M1:M6 *1 M7:M9 *2``,
flow/scripts/bsf_top_clock_tree.tcl), and builds the top with it in this
workspace's build on release 1.1's placement, which record 033 found to be
the same to the byte as release 1.2's, and release 1.1's partition, also
the same to the byte. It is not a run in one piece from a clean clone.

How it was run
--------------

From 21:46 UTC on 2026-12-22, at commit ``1bf3e0c`` with the rule given
on the command line::

   make top-final CORES=8 CLOCK_SPLIT_WIDTH='M1:M6 *1 M7:M9 *2'
   make top-eco CORES=12 CLOCK_SPLIT_WIDTH='M1:M6 *1 M7:M9 *2'
   signoff run signoff/bsf_top.toml -j 12 --out build/signoff/bsf_top

after ``signoff run signoff/bsf_channel.toml -j 4 --out
build/signoff/bsf_channel`` on the same partition (SIGNOFF PASS, 28
passed; lock and record also judged in this workspace). The tree stage
printed the tree of record 033 with the new rule::

   [INFO FLW-0972] clock tree core_clk: rules clock_trunk 2 clock_split 1 clock_spaced 29
   [INFO FLW-0969] clock tree core_clk: leaves 296, target 374.6 ps, latest 379.6 ps, 261 delay buffers

The split's net, routed: 262.2 um on wide M7, 12.0 um on M6 at the
default width, 1.9 um on M5. It still steps around the gate's clock net
between y = 203.9 and 216.9 um, now with default-width M6 pieces. The
detailed router ended with 0 violations. The timing ECO::

   ECO SS before: setup worst -4.0 ps at u_status.g_entry[7].entry_q[3]$_DFF_P_/D, endpoints under 10 ps: 3
   ECO SS after: setup worst 16.8 ps at u_status.g_entry[14].entry_q[20]$_SDFF_PP0_/D, endpoints under 10 ps: 0, 17 swaps
   ECO FF after: hold worst 6.7 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 0, 0 swaps

``make metrics-top``::

   FIGURE hold_share_bsf_top 7.0 % <10 PASS
   FIGURE slvt_share_bsf_top 11.9 % <=35 PASS
   FIGURE skew/bsf_top/core_clk/SS 40.1 ps <=80 PASS (3544 registers, 307.9 to 348.0 ps)
   FIGURE insertion/bsf_top/core_clk/SS 348.0 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/SS 91.1 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE skew/bsf_top/core_clk/FF 32.3 ps <=80 PASS (3544 registers, 223.6 to 255.9 ps)
   FIGURE insertion/bsf_top/core_clk/FF 255.9 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/FF 66.0 ps <=100 PASS (3544 top and 18268 partition registers)
   CLOCK PASS (at SS and FF; the informational window of the top's registers, 300 to 340 ps, fails at SS)

The sign-off::

   PASS  drc          3 of 3 items passed, 1028 s
   FAIL  levels       0 of 1 items passed, 0 s
           fail bsf_channel: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       18 of 21 items passed, 0 s
           fail cell_area_um2: 3413.1, recorded as 3554.8 (within 71.1)
           fail excepted_endpoints: 1886, recorded as 1864 (within 0.02)
           fail power_mw: 156.37, recorded as 185.54 (within 3.71)
   SIGNOFF FAIL bsf_top (not signed off): 28 passed; failed: levels, record; not applicable: frozen, antenna, rebuilt, faults

The deck passes: the M6.W.3 markers are gone, and no other judged rule
fails. Every other design check passes as in record 033 (setup, hold,
electrical, LVS, IR drop, routing, clocks and the rest; 28 passed). The two
failures are not the design's:

- ``levels``: the partition's own sign-off in this workspace judged its
  GDS from 21:48 to 21:59; ``make top-eco``, through its dependency on the
  partition's ``finish`` step, merged the partition's GDS anew at 22:28,
  so no judged run matches the GDS that the top merged. In record 033's
  clean clone the same check passed.
- ``record``: the top's figures are compared with runs/signoff.csv, which
  holds release 1.1's; this run was not started with ``--record``. The
  power leaves out the four partitions because ``levels`` found no judged
  partition run (as in record 031's first release run: 27.75 mW less).

What it leaves
--------------

The rule is committed (``flow/bsf_top/config.mk``, CLOCK_SPLIT_WIDTH),
so the head of main builds the top of this record. Release 1.2 still needs
``make signoff`` in one piece from a clean clone of a commit with the rule,
then ``signoff run --release`` at both levels and ``make views``; none of
these ran in this session.
