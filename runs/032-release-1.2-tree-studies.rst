Release 1.2 tree studies
========================

Release 1.1 (``de1eb3d``, record 031) left one target open: the top's
core_clk insertion, 396.0 ps at SS against 350 ps. This record reads
release 1.1's extracted trees stage by stage, tries top trees at the tree
stage on release 1.1's placement, judges the chosen ones on global routing
parasitics, and traces a 0.2 ps difference between the views and the
sign-off. It decided the tree of commits ``7b09a0d``, ``f41edd6`` and
``21b6b4b`` and the clock plan of ``ce1fd7b``, which record 033 builds in
one piece. All runs are on this machine (15 cores), 2026-12-22.

Release 1.1, stage by stage
---------------------------

``make clock-levels`` (scripts/clock_levels.tcl) on record 031's routed
databases and extraction, nominal, one corner a session; arrivals in ps
from the level's core_clk pin, sinks grouped by the cells above them (the
balance's delay chains as one stage). The top, SS::

   GROUP  1121 : trunk_root 29.8 > trunk 69.4 > trunk 126.4 > half 178.7..179.2 > feed 221.3..231.7 > band_root 257.1..273.8 > rib 283.8..303.7 > branch 312.4..350.6 > delay 351.0..370.1 > leaf 366.1..386.0 > register 366.5..388.8
   GROUP  1973 : ... > feed 221.3..231.7 > band_root 257.1..278.5 > gate 280.1..311.9 > branch 304.7..344.0 > delay 353.2..369.9 > leaf 369.4..388.2 > register 369.9..396.0
   GROUP   121 : ... > feed 230.9 > band_root 270.3 > rib 303.7 > branch 350.2..350.6 > leaf 372.9..375.5 > register 374.1..378.6
   GROUP   225 : ... > feed 230.9 > gate 267.2 > gate_buffer 295.6 > branch 331.1..351.1 > delay 359.2..373.0 > leaf 372.3..387.7 > register 372.4..389.9
   GROUP    20 : ... > feed 221.3..231.7 > sram_leaf 251.2..274.3 > fakeram_256x64 254.3..276.8
   GROUP     4 : ... > half 178.7..179.2 > tap 216.6..221.9 > bsf_channel 217.2..222.5

At FF the same groups give registers 266.8 to 290.3 ps, partition pins
163.6 to 168.8 ps and SRAM pins 187.4 to 207.6 ps. The partition, from its
own pin, SS (FF)::

   GROUP   155 : root 31.0 > spine 74.4 > rib 98.7 > branch 126.8 > leaf 152.3..168.3 > register 152.5..170.6      (104.3..122.0)
   GROUP   128 : root 31.0 > gate 63.5..66.5 > gate_buffer 96.2..98.7 > branch 137.5..145.3 > leaf 159.2..175.6 > register 160.0..177.7      (109.1..125.9)
   GROUP  2048 : root 31.0 > gate 63.5..66.5 > gate_buffer 96.2..98.7 > branch 137.4..147.9 > inferred_gate 160.8..184.1 > register 160.9..184.5      (106.7..129.4)
   GROUP  2236 : root 31.0 > spine 71.0..79.3 > gate 91.2..103.7 > branch 114.0..129.7 > leaf 132.6..160.1 > register 133.2..163.2      (88.8..115.3)

The top's leaves padded by the balance came up to 12.7 ps after the latest
unpadded leaf (388.2 against 375.5 ps), and its latest registers sit
behind the ingest's beat gate and its gate buffer. At the tree stage's
estimate (``4_0_tree.odb``, before the balance) release 1.1's leaves lay at
345 to 395 ps, the latest below ``clock_rib_350`` (eight branches) and the
beat gate. The partition's latest are the corner turns' 2,048 registers,
whose gate buffer drives 20 branches.

The same session, reading hold at every SRAM input at FF: worst +55.2 ps
(``g_window[2]...u_sram_low_odd.u_ram/wd_in[61]``, window register clock at
262.2 ps, SRAM clock at 204.3 ps, 50 ps library hold); at SS +130.0 ps. At
the partition boundary (derates 0.95 / 1.05): setup at SS from
``u_channel0/cfg_rvalid`` +11.9 ps, the next +65.1 ps; hold at FF into
``u_channel1/scan_in[11]`` +11.1 ps.

``make clock-levels`` fails on a bad input: with one branch buffer renamed
(``clock_branch_349`` to ``unnamed_clock_cell``) in a copy of the database::

   ERROR g_window[3].u_window.avail_less2_q[0]$_SDFFE_PP0P_/CLK has a clock cell of no known stage: trunk_root trunk trunk half feed band_root rib other leaf
   LEVELS FAIL (1: not measured)

Tree-stage trials
-----------------

Each trial runs the top's tree stage (``4_1_cts``) on a copy of record
031's placed top with the settings named, 3 to 6 threads. The balance
prints its target (the latest leaf, derated, plus the offset) and the
delay buffers it added; release 1.1's tree printed 419.9 ps and 645. The
figures after the slash are the latest leaf, nominal, read by the leaf
study on the tree stage's estimate. Setup and hold are the tree stage's
after its repair (margins 15 and 20 ps)::

   trial  settings                                              target    delays  setup / hold
   v3     no branch level                                        511.4     2749   -7.8 / 16.5
   v1     v3, no taps, beat gate ICGx8DC, gate buffers of 8      432.7      786   15.3 / 19.3
   v5     v1, gate buffers of 6                                  451.2     1128    4.3 / 18.1
   v6     v1, large gates copied                                 422.5      566   15.6 / 19.1
   v7     v6, no band roots                                      437.0      974   15.6 / 12.4
   v8     v6, roots within 60 um                                 422.5      571   15.1 / 19.1
   v9     gates drive registers, taps on the split               438.1      982   14.8 / 19.6
   v10    v9, roots of 8                                         438.1     1004   16.1 /  9.3
   v11    v8 with taps on the half buffers, offset 0             394.5      504   14.8 / 19.7
   v12    v11, leaves of 16, roots of 4                          406.9      744   17.2 / 19.4
   v14    v11, spine 16 um and taps 3 um from the pins           391.2      504   14.6 / 19.5
   v13    v14, two feeds a band                                  385.2      482   14.9 / 19.6
   v15    v14, three feeds a band                                397.0      592   -1.1 / 19.3
   v16    v13, BUFx6f taps                                       384.4      482   15.1 / 19.5
   vA     v13, every module gate ICGx4                           380.4      359   16.7 / 19.5
   vB     vA, roots within 40 um                                 384.9      470    9.4 / 19.6
   vC     vA, roots of 5                                         383.0      377   14.9 / 19.7

What they showed:

- Without the branch level (v3) the beat gate, an ICGx2 on ten gate
  buffers, came 138 ps after its feed. An ICGx8DC (v1) still left its
  leaves the latest, 375 to 387 ps against 330 to 365 ps for the rest;
  copying the gate (v6) brought them into the rest.
- Without taps (v1) the placement estimate read each half buffer's net,
  which then reached the partition pins, at the signal layers' resistance:
  86 to 133 ps of slew at the feeds and pins, feeds at 260 to 284 ps. With
  the signal layers set to M7's figures in the study session the same
  database read 54 to 68 ps and feeds at 245 to 256 ps, the pins at 211 to
  214 ps. The taps stay.
- Without band roots (v7) the ingest band's gates came 103 ps after its
  feed. With gates driving their registers directly (v9) the feeds took 11
  to 37 loads; taps on the split put the far pins 20 ps after the near
  ones, and the half buffers 23 ps later.
- With the taps 3 um from the pins and the spine 16 um from them (v14) the
  half buffers' runs no longer share the split's column, and the trunk's
  horizontal run is 8 um shorter. Two feeds a band (v13) took 6 ps off the
  latest leaf; three (v15) put it back.
- BUFx6f taps (v16) put the partition pins at 232.6 to 238.2 ps against
  242.4 to 248.6 ps (estimate, SS), with the top's latest leaf unchanged.

Commit ``7b09a0d`` takes vA; ``21b6b4b`` adds the BUFx6f taps and aims the
balance 5 ps under the latest leaf.

On global routing
-----------------

``vR`` is ``7b09a0d`` (vA's settings from the committed configuration),
``vS`` is ``21b6b4b``; each runs the tree stage and global routing (2 to 3
threads), and ``clock-levels`` reads the global routes' parasitics
(``estimate_parasitics -global_routing``). ``vR``, SS::

   GROUP  1045 : ... > half 171.9..173.0 > feed 224.6..239.2 > band_root 257.0..282.3 > branch 285.3..314.6 > delay 317.8..335.1 > leaf 335.9..351.8 > register 337.6..357.8
   GROUP  1829 : ... > band_root 257.0..282.3 > gate 289.9..313.8 > delay 317.7..334.3 > leaf 334.8..351.4 > register 336.2..360.6
   GROUP   113 : ... > band_root 280.2 > gate_copy 316.5..319.4 > leaf 337.3..344.0 > register 337.7..346.2
   GROUP     4 : ... > half 171.9..173.0 > tap 220.4..226.8 > bsf_channel 221.0..227.4

Its padded leaves came up to 9.6 ps after its latest unpadded leaf (353.6
against 344.0 ps), as in release 1.1, which ``f41edd6`` and ``21b6b4b``
answer with the balance's offset. ``vS``, SS (FF)::

   top registers        330.4..355.1   (230.6..251.9)
   partition pins       210.6..216.7   (149.7..155.6)
   SRAM clock pins      255.1..278.5   (180.1..200.6)
   half buffers         171.8..172.9   (119.8..120.9)
   split                122.4          (84.7)

The global routes put the split on M7 (265.6 um) and M6 (18.8 um), as in
release 1.1, whose detailed route moved it to M5; whether it stays on M7
is known only after detailed routing. These figures and release 1.1's
extracted stages make the core_clk budget of the specification (Clocking).
The budget was written while record 033's build ran, not before it.

Views against sign-off
----------------------

The views' own timing session read the top's worst hold in ``func`` at FF
as +5.143 ps and the sign-off as +4.944 ps (record 031), both at
``u_ingest.beat_data[4]$_DFF_P_/D`` from ``ing_data[4]``. Sessions run on
record 031's build in OpenSTA and OpenROAD (4 threads), one input changed
at a time:

- the views' session as written: +5.143 ps; the sign-off's session: +4.944 ps;
- the sign-off's session with the views' written SDC: +5.143 ps;
- the views' session on FF alone: +5.143 ps;
- the views' constraints step on the project SDC, SS, TT and FF together:
  reference pin ``u_position.pos_sample_q[5]$_DFF_P_/CLK``, +5.143 ps; on
  FF alone: ``u_config.bypass_data_q[27]$_DFF_P_/CLK``, +4.944 ps.

The two path reports differ only in the launch clock path to the reference
pin (253.326 against 253.126 ps); database, SPEF, Liberty, partition
abstract, derates (0.95 / 1.05), hold uncertainty (8 ps) and the data path
are the same. The project SDC places the ports' delays at the register
pin nearest the mean arrival over the corners loaded; the views pick one
pin over three corners and write it into their SDC, the sign-off picks one
at each corner. The project SDC read in plain OpenSTA on the netlist,
without the database, also counts the partitions' and SRAMs' clock pins
and picks other pins (+4.589 ps over three corners, +4.607 ps at FF). Not
traced: the other figures that differ between the views' log and the
sign-off (SS hold 20.236 against 20.686 ps, TT hold 13.560 against
13.513 ps, FF setup 196.811 against 196.705 ps), which the per-corner
reference pins likely explain. The integration notes state the cause.
