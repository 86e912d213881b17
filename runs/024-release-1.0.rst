Release 1.0
===========

Release 1.0 is commit ``869808a``: the design and flow of record 023 with
the timing ECO's hold pass and a flat timing check that fails on a
violation. Later commits change only documents and records.

How it was run. A clean clone of ``33a9b6b`` ran ``make signoff CORES=12
SIGNOFF_CORES=12`` with an empty HOME from RTL to GDS at both levels (record
023). The same checkout was then pulled to ``103bb08`` and to
``869808a``, and ``make signoff`` ran again each time. Neither commit
changes an input of the stages before the ECO (RTL, constraints, flow
configuration and hooks are those of ``33a9b6b``), so both builds stood up
to date and each run did the ECO stage and every check. The partition's
build repeats exactly at a fixed thread count (record 023), but the top was
not rebuilt from RTL at ``869808a`` in one piece.

Flat timing before the hold pass
--------------------------------

In the checkout pulled to ``869808a`` and before the ECO ran again, ``make
flat-timing`` on record 023's layout now fails where it used to pass::

   FLAT func FF crossing hold_path_ps -1.0 scan_in[23] u_channel1/u_link_fifo.read_gray_q[1]$_SDFFE_PN0P_/SI
   FLAT func FF TIMING VIOLATED
   FLAT shift FF TIMING VIOLATED
   FLAT TIMING VIOLATED
   make: *** [Makefile:297: flat-timing] Error 1

This is the check failing on a real bad input; its missing-file and
missing-copy inputs fail as before (``make flat-timing-bad``, record 016).

The run of 869808a
------------------

``make signoff CORES=12 SIGNOFF_CORES=12`` from 05:26 UTC. The ECO stage::

   ECO SS before: setup worst 26.7 ps at u_status.g_entry[6].entry_q[1]$_DFF_P_/D, endpoints under 10 ps: 0
   ECO SS after: setup worst 26.7 ps at u_status.g_entry[6].entry_q[1]$_DFF_P_/D, endpoints under 10 ps: 0, 0 swaps
   ECO FF before: hold worst 0.1 ps at u_channel1/scan_in[11], endpoints under 5 ps: 1
   ECO FF round 1: 1 endpoints under 5 ps, 1 cells swapped
   ECO FF after: hold worst 4.9 ps at u_channel1/scan_in[11], endpoints under 5 ps: 1, 1 swaps
   ECO SS report: setup worst 26.7 ps at u_status.g_entry[6].entry_q[1]$_DFF_P_/D, hold worst 31.4 ps at g_window[2].u_window.sram_wd_q[130]$_DFF_P_/SI, endpoints under 0 ps: setup 0, hold 0

Its steps (64.5 minutes in all; the target fails because one step
failed)::

   PASS signoff-channel (328 s)    SIGNOFF PASS bsf_channel: 26 passed
   PASS signoff-top (1261 s)       SIGNOFF PASS bsf_top: 28 passed
   PASS scan-flush-channel (19 s)
   PASS scan-flush-top (113 s)
   PASS metrics-channel (51 s)
   FAIL metrics-top (251 s)        insertion/bsf_top/core_clk/SS 442.9 ps <=350 FAIL
   PASS offset-table (287 s)       OFFSET TABLE PASS (24 sinks)
   PASS flat-timing (319 s)        FLAT TIMING MET
   PASS abstract-compare (643 s)   no hidden miss in either mode at SS or FF
   8 passed, 1 failed

Sign-off figures of the top (the partition's equal record 021's):

.. list-table::
   :header-rows: 1

   * - figure
     - bsf_top
     - bsf_channel
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 26 passed
   * - setup, worst (func SS)
     - +26.7 ps, ``u_channel0/cfg_rvalid`` to ``u_status.g_entry[6].entry_q[1]``
     - +4.7 ps
   * - hold, worst (FF, func and shift)
     - +4.9 ps, ``scan_in[23]`` to ``u_channel1/scan_in[11]``
     - +2.5 ps
   * - IR drop
     - 1.65% VDD, 1.33% VSS
     - 0.36%
   * - router and deck violations
     - 0 and 0
     - 0 and 0
   * - utilization
     - 52.6%
     - 49.5%
   * - power at SS, workload
     - 186.5 mW (macros 171.8 mW)
     - 6.94 mW
   * - cells placed, cell area
     - 24,959, 3,514 um2
     - 24,016, 3,646 um2

The project's scripts: clock and area figures as in record 023 (top skew
46.2 / 40.3 ps, insertion 442.9 ps at SS against 350 ps and 326.7 ps at FF,
hierarchy skew 72.2 / 55.3 ps, 449.4 ps to any flop, hold buffers 7.8%,
SLVT 15.5%, utilization 52.6%; partition 59.4 / 45.3 ps skew, 184.5 ps
insertion, hold buffers 3.9%, SLVT 7.5%, utilization 49.5%); the offset table passed with 24 of 24 sinks at both corners (as in record
023); flat timing was met in both modes at SS and FF (setup +23.5 ps at SS,
hold +2.5 ps at FF inside the partitions, +4.0 ps on ``scan_in[23]`` to
``u_channel1/u_link_fifo.read_gray_q[1]``, which missed by 1.0 ps before the
hold pass). The abstract comparison found no miss hidden by the model and
none that only the model reports, in both modes at SS and FF.

Release runs
------------

``signoff run --release`` in the same checkout, each with its own
``--out``, once the level's sign-off in the run above had finished (the
top's beside the project's scripts)::

   SIGNOFF PASS bsf_channel: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bsf_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The release bars add the comparison with ``runs/signoff.csv`` (record),
which the run above had just written with ``--record``; every other check
is the sign-off's own. The same two runs on ``103bb08``'s layout, before
the hold pass, also gave SIGNOFF PASS (27 and 29 passed; record 023).

Hand-off views
--------------

``make views VIEWS_CORES=2`` in the same checkout after the ECO::

   VIEWS PASS 17 views in /var/cache/fils-bsf/release-33a9b6b/build/views (735 s)

The MANIFEST lists each file with its size, SHA-256, commit and source
database. It names the commit ``869808a`` with ``-dirty``, since the
checkout held the run's own ``runs/signoff.csv`` and pictures, which are
not build inputs. The GDS of the top with the partitions merged is
89.9 MB, the partition's 32.8 MB; each SDC was read back by OpenSTA on the
logic netlist and the SPEF and gave the constraints' slack figures.

Tried as a new user
-------------------

A clean clone of ``869808a`` ran ``.ci/run`` (which calls ``make test``,
the README's test command) with an empty HOME: 10 passed, 0 failed, in
11.6 minutes. Every make target that the README's Use section lists exists
in the Makefile (read target by target). Of those, this record and record
023 ran ``make signoff`` (and with it ``signoff-channel``, ``signoff-top``,
``metrics-channel``, ``metrics-top``, ``offset-table``, ``flat-timing``,
``abstract-compare`` and both scan flushes), ``channel-final``,
``channel-views``, ``top-final`` and ``top-eco`` through it, ``views`` and
``pictures``; each did what the README says. ``make proofs`` and the
bad-input targets were not run in this release; their last runs are
records 101, 016, 020 and 022, and ``make flat-timing`` was seen failing on
a real violation above.

Pictures
--------

``make pictures`` in the same checkout after the run wrote
runs/bsf_top_routed.png (now runs/bsf_top_1.0_routed.png) and
runs/bsf_channel_routed.png from release 1.0's
databases.
