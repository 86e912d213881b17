Views one corner a file, and which arrival each clock script prints
===================================================================

Two hand-off faults of release 1.2, both worked on release 1.2's signed-off
databases (record 035, the clean clone of ``3a4e22c``), before release
1.3's build.

Views written one corner a file
-------------------------------

Release 1.2's views wrote one SDC a mode from a session that held SS, TT
and FF together, so each port delay set against the mean clock arrival
named one reference register chosen over all three corners. The sign-off
times each mode and corner in a session of its own and picks the register
at that corner. The partition's views therefore read the worst SS setup as
+6.62 ps where the sign-off read +4.72 ps (an input port path,
``cfg_addr[3]`` to ``u_slice_encoder.dose_low[0]``), and the top's views
read FF hold as +6.76 ps against +6.73 ps.

scripts/views.tcl and scripts/views.sh (commit ``4da55ab``) now write and
read back each SDC one mode and corner a session:
``bsf_channel_func_SS.sdc`` and so on, 12 files, 25 views in all. We ran
``make views VIEWS_CORES=4`` with every input named on the command line
(release 1.2's databases, SPEF, GDS and partition abstract)::

   VIEWS PASS 25 views (678 s)

.. list-table::
   :header-rows: 1

   * - level, mode, check
     - views per corner (ps)
     - sign-off (ps)
     - release 1.2's views (ps)
   * - ``bsf_channel`` func, setup SS
     - +4.716
     - +4.716
     - +6.622
   * - ``bsf_channel`` func, setup FF
     - +141.600
     - +141.600
     - +142.114
   * - ``bsf_channel`` func, hold FF
     - +2.543
     - +2.543
     - +2.543
   * - ``bsf_top`` func, setup SS
     - +16.772
     - +16.772
     - +16.772
   * - ``bsf_top`` func, setup FF
     - +184.325
     - +184.325
     - +184.412
   * - ``bsf_top`` func, hold SS
     - +25.536
     - +25.536
     - +25.578
   * - ``bsf_top`` func, hold FF
     - +6.734
     - +6.734
     - +6.761

All 24 figures (setup and hold at SS, TT and FF, both modes, both levels)
equal the sign-off's report.json to 1 fs, and in all 12 files the lines
that name a reference pin equal the sign-off's own effective SDC of that
mode and corner (partition at SS:
``u_link_fifo.g_entry[6].entry_q[17]$_DFF_P_/CLK``; top at FF:
``u_status.hold_q[9]$_SDFF_PN0_/CLK``). The views' SPEF and the sign-off's
differ only in their date line. ``make views-bad`` still stops on the
partition abstract without its FF view.

The MANIFEST named ``3a4e22c-dirty`` because ``make signoff --record``
rewrites runs/signoff.csv before the views are written. The commit test now
leaves that one file out and lists any other changed path. In a copy of the
clone it named the clean commit with only runs/signoff.csv changed, and
``-dirty`` with the changed paths listed when README.md was edited and an
untracked file added. The MANIFEST's new SDC labels were rewritten after
the full run above and were checked alone, not in a whole views run; the
release's views run is their first.

Which arrival each clock script prints
--------------------------------------

``make clock-levels`` read the top's earliest register 12.6 ps later, and
the SRAM pins 3 to 4 ps later, than ``make metrics-top`` and the offset
table (records 033 and 035). The three scripts load the corner the same way
(scripts/metrics/arrivals.tcl: Liberty, SPEF read once, propagated clocks,
no derates). They differ in the arrival they take: clock-levels gives the
late arrival (max analysis) of each stage and sink; the clock report reads
skew, insertion and windows from the earliest early to the latest late
arrival and judges pins and offsets at the mean of early and late, as the
offset table does.

The early and late arrivals differ without derates because the ASAP7
Liberty gives each input pin a capacitance range. ``report_dcalc`` on the
trunk root (SS) shows the load of its output net as ``C2=6.565 Rpi=1.750
C1=11.086`` in the min analysis and ``C2=6.593 Rpi=1.769 C1=11.555`` in the
max analysis. The totals differ by 0.497 fF, the range of the next
BUFx12f's A pin (``rise_capacitance_range (1.8393, 2.33612)``, 0.4968 fF).
Down the tree the split grows from 1.16 ps at the trunk root's input to
14.13 ps at ``sram_wd_q[88]``. With the ranges removed from copies of the
cell Liberty, early and late were equal on all 62 pins of the four traced
paths at SS and FF.

.. list-table::
   :header-rows: 1

   * - sink, SS / FF
     - make clock-levels (late)
     - other script
   * - top's earliest register
     - 320.5 / 231.5 ps
     - 307.9 / 223.6 ps (make metrics-top, early arrival)
   * - SRAM clock pins
     - 251.4..275.2 / 183.8..204.3 ps
     - 247.7..270.9 / 181.2..201.3 ps (offset table, mean)
   * - partition pins
     - 209.2..214.5 / 154.9..160.2 ps
     - 206.0..211.2 / 152.8..157.9 ps (offset table, mean)
   * - top's latest register
     - 348.0 / 255.9 ps
     - 348.0 / 255.9 ps (late in both)

No script was wrong. Each now says which arrival it prints (commit
``d756024``), and make clock-levels adds SINKS lines with each kind of
sink at its early, late and mean arrival. On release 1.2's top these equal
the clock report's and the offset table's figures at SS and FF. The GROUP
figures, and every FIGURE, PLAN and OFFSET line of the other two scripts,
are unchanged. ``make metrics-bad-top`` (9 defects), ``make
metrics-bad-channel`` (8) and ``make offset-table-bad`` still fail as they
should, and clock-levels fails on a top with a renamed branch buffer and on
a missing SPEF.

Not changed: the top's skew and the hierarchy skew count from the earliest
early to the latest late arrival, so they include the early/late split
(release 1.2's top skew of 40.1 ps reads 27.5 ps in the late analysis
alone and 25.6 ps in the early). The limits are judged that way, as
before.
