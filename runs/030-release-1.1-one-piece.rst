Release 1.1 in one piece
========================

Record 029 built the top of the tree with feeds in stages, from record
028's placement onwards and on release 1.0's partition. This record is the
run that builds both levels from RTL in one piece at ``2fd04e1``, whose
design, constraints, flow configuration, hooks, scripts and Makefile are
those of ``c23ee44`` (the commits after it change only record 029 and
runs/runs.csv), and the release runs on its layouts.

How it was run
--------------

A clean clone of ``2fd04e1`` under /var/cache, with an empty HOME, from
08:28 UTC::

   make signoff CORES=14

Nothing was built before it in that clone. The sign-off command ran at its
default of 6 threads (SIGNOFF_CORES was not given). The steps, by the times
of their logs: the partition to GDS in 32 minutes (08:29 to 09:01;
detailed routing 19), its views (SS, TT and FF, one corner a session) in 2,
the top from synthesis through the timing ECO in 112 (09:04 to 10:56;
placement 15, tree stage 6, global routing 6, detailed routing 61 at a
peak of 31 GB), then the sign-off command and the project's scripts
(below).

Reproduction
------------

- The partition's final netlist, its SPEF (header lines aside) and its
  three Liberty views are byte for byte those of release 1.0's one-piece
  clones (records 025 and 028; same MD5 sums).
- The top's placement database, final netlist and SPEF (header lines
  aside) are byte for byte those of record 029's staged build, and the
  router's violations after each iteration are the same (6,267, 1,545,
  1,271, 69, 5, 5, 0 at the end of each iteration's pass; the router's own
  totals after each iteration's repair read 8,338, 1,697, 1,318, 70, 5, 5,
  0). The ECO stage printed record 029's lines::

   ECO SS before: setup worst 11.9 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, endpoints under 10 ps: 0
   ECO SS after: setup worst 11.9 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, endpoints under 10 ps: 0, 0 swaps
   ECO FF before: hold worst 4.6 ps at u_ingest.beat_data[228]$_DFF_P_/D, endpoints under 5 ps: 2
   ECO FF round 1: 2 endpoints under 5 ps, 1 cells swapped
   ECO FF after: hold worst 4.9 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 5 ps: 1, 1 swaps
   ECO SS report: setup worst 11.9 ps at u_status.g_entry[8].entry_q[10]$_SDFF_PP0_/D, hold worst 20.7 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 0 ps: setup 0, hold 0
   ECO FF report: setup worst 196.7 ps at u_ingest.u_beat_gate.u_icg/ENA, hold worst 4.9 ps at u_ingest.beat_data[4]$_DFF_P_/D, endpoints under 0 ps: setup 0, hold 0

So record 029's staged figures are those of a one-piece build.

Results
-------

The steps of scripts/signoff_all.sh::

   PASS signoff-channel (1014 s)    SIGNOFF PASS bsf_channel: 26 passed
   PASS signoff-top (3918 s)        SIGNOFF PASS bsf_top: 28 passed
   PASS scan-flush-channel (28 s)
   PASS scan-flush-top (157 s)
   PASS metrics-channel (78 s)
   FAIL metrics-top (413 s)         CLOCK FAIL (1: insertion/bsf_top/core_clk/SS)
   PASS offset-table (386 s)
   PASS flat-timing (409 s)
   PASS abstract-compare (917 s)    hidden_misses 0 and abstract_only_misses 0, both modes, SS and FF
   8 passed, 1 failed

The target ended at 12:58 UTC with status 2, on the top's insertion alone.
The top's sign-off read setup +11.9 ps and hold +4.9 ps, power 185.54 mW
at SS with the workload, cell area 3,554.8 um2 and 20,430 timed endpoints.
``--record`` rewrote the top's rows of runs/signoff.csv with these figures
(5 rows changed against release 1.0's); the partition's rows did not
change.

``make metrics-top``, extracted::

   FIGURE skew/bsf_top/core_clk/SS 44.2 ps <=80 PASS (3544 registers, 351.8 to 396.0 ps)
   FIGURE insertion/bsf_top/core_clk/SS 396.0 ps <=350 FAIL (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/SS 71.8 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/SS 407.0 ps <=600 PASS (core_clk port to any flop)
   FIGURE skew/bsf_top/core_clk/FF 33.5 ps <=80 PASS (3544 registers, 256.8 to 290.3 ps)
   FIGURE insertion/bsf_top/core_clk/FF 290.3 ps <=350 PASS (3544 registers, 20 SRAM clock pins)
   FIGURE skew/hierarchy/core_clk/FF 55.7 ps <=100 PASS (3544 top and 18268 partition registers)
   FIGURE insertion/hierarchy/core_clk/FF 298.2 ps <=600 PASS (core_clk port to any flop)
   FIGURE skew/bsf_top/pos_clk/SS 19.8 ps <=80 PASS (24 registers, 177.7 to 197.5 ps)
   PLAN window/partition_pin/u_channel0..3/core_clk/SS 213.7 to 218.8 ps, plan 215 ps: PASS
   PLAN window/partition_flops/u_channel0..3/SS 335.2 to 407.0 ps, plan 330..410: PASS
   PLAN window/top_flops/SS 351.8..396.0 ps 300..350 FAIL
   PLAN window/partition_pin/u_channel0..3/core_clk/FF 161.0 to 166.1 ps, plan 165 ps: PASS

(The PLAN lines are shortened here, one line for the four partitions.)
The plan window of the top's registers in scripts/clock_report.tcl is
still 300 to 350 ps, the level's limit, while the specification's plan
(Clocking) now reads 350 to 400 ps; the window is informational and fails
with the insertion.

Release runs
------------

``signoff run signoff/bsf_channel.toml --release -j 2`` in the same clone,
with its own ``--out``, from 11:22 beside the top's sign-off (49
minutes)::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The top's release run (``-j 8``, its own ``--out``) started at 14:10 UTC
and was still running in its timing checks when this record was written;
it has no verdict here.

What this run did not do
------------------------

- ``signoff run --release`` for the top gave no verdict (above).
- ``make views`` and ``make pictures`` did not run on these layouts.
- The bad-input targets did not run on these layouts.
- Release 1.0's routed trunk table was not measured.
- ``signoff lock`` in the project's checkout: LOCK PASS (0 of 2 locked
  files missing or changed).
