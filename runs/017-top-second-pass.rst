Top second pass: grid, SRAM columns, clock sinks, test mode and resets
=====================================================================

The misses of the top's first sign-off (record 015) were traced to their
causes on the routed database of that pass, and the fixes went into the
floorplan, grid, tree and constraints before the top was built again.

IR drop. The sign-off's voltage file of record 015, read in bins of 20 by
40 um, showed 20 to 30 mV of drop over the whole SRAM region (x from 20 to
100 um) and 4 mV over the partitions, with the worst at the SRAM clock
buffers, whose rails reach an M5 strap only 6.5 um away. So the drop was
mostly the grid's own resistance under the SRAM bands (7.2 mW for each SRAM
at the sign-off's power, on M8 straps of 1.6 um every 20 um and M9 straps
every 40 um, fed at one point a bump), and partly the rails. We rebuilt the
grid on that routed database in a scratch session, gave each instance the
sign-off run's power, and solved VDD with the flow's analyzer, with
resistances from the platform's per-micron values and M8 and M9 at 0.401
ohm a square:

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD drop (estimate)
   * - record 015's grid and feed points
     - 5.60% (the sign-off read 7.45%)
   * - M8 2 um every 10 um, M9 2 um every 8 um, M5 every 5.4 um, fed along the M9 straps under 16 um bumps at a 40 um pitch
     - 1.62%
   * - the same with the SRAM grid's M5 every 2.7 um
     - 1.39%

The estimate reads about a quarter lower than the sign-off on the same
layout, so the last grid should give about 1.9% there, against 2.5%. It is
taken: M8 at 2 um (the deck's widest) every 10.98 um, M9 at 2 um every 8 um,
M5 every 5.4 um in the core and every 2.7 um over the SRAMs.
On the new top's global-routed database (commit ``04e1740``) the same
estimate, with the sign-off's feed points, read 3.6%: the SRAM clock
buffers and two other large clock buffers in the channels between the SRAM
columns stood 4.3 um from the nearest M5 strap, since the SRAM halo cuts
the strap before it, and the rails alone dropped 20 to 23 mV to them. M5
every 2.7 um in the core took the estimate on that database to 1.52%
(9.6 mV at ``delaybuf_102_core_clk``), and moving the SRAM clock buffers onto
a strap left the worst point unchanged, so only the pitch changed
(commit ``df1f703``).

``scripts/power_sources.py`` now puts each supply's bumps on a 40 um grid,
VSS offset by 20 um in both directions from VDD, and feeds every M9 strap
of the bump's supply under its 16 um pad along the pad's length. The first
feed put VDD and VSS points 2 um apart at the same places, which no bump
array can do.

DRC. The M6 width markers of record 015 were the M6 pads of the via stacks
from M5 to M8, 1.536 um tall where the deck allows 0.64 um. The stacks now
have six rows of cuts (``-max_rows 6``), and their M6 pads are 0.444 um
tall. The kit's deck, run on windows of the new floorplan's grid, showed no
M6 width, V5, V6, V7 or M9 marker, but three pairs of M8 spacing markers
(M8.S.6, M8.S.8): in each gap between two partitions pdngen adds a narrow
VSS strip 0.07 um from the full straps. A post-grid step removes those
strips and the stacks under them, and the M8 pitch of 10.98 um (a twelfth
of the partitions' pitch) puts a full pair of straps in every gap. The V7
enclosure markers of record 015 appeared in the deck only where a window's
edge cuts a stack, since the M7 pad encloses its cuts only at the ends.

SRAM columns. The two SRAMs of a column now stand 2.16 um apart, which
keeps the upper one on the rows and its pins on the M4 tracks and ends the
M4 spacing at the abutment. The die is 184.68 um wide, the outline that
53% gives (specification, RTL freeze).

Clock slew. The tree builder had hung two window registers 142 um from their
leaf buffer. After the tree, a register farther than 50 um from its leaf
buffer now moves to the nearest leaf of the same tree; ten moved, from up
to 110 um to under 50 um.

Test mode. The first try left ``test_mode`` free in the flow's constraints,
so that port buffering and repair would see its net. That also opened the
reset bypass of every bsf_reset_sync, and ``core_rst_n`` then reached
``sts_valid`` within the reset bound at -750 ps in the tree's repair. The
flow holds ``test_mode`` low again, and a repair pass with the case lifted
(``CASE_REPAIR_PORTS``) buffers its net.

Reset bound. The reset pins' input delays named the register nearest the
mean clock arrival. The launch then included that register's latency
(683 ps after the tree) while ``set_max_delay -ignore_clock_latency`` left
the capture's out, so ``core_rst_n`` to the reset pin of ``u_channel3``
missed by 64 ps in the flow (by 100 ps in record 016's flat timing). The
input delays of the reset pins now name only the clock, and the bound is
the path's own delay: the same path meets it by over 400 ps.

Trunk trial. We also built the clock plan's trunk for the partitions'
clock pins after the tree, with the pins held out of it: BUFx24 every
100 um from the core_clk pin along the south edge, up the partitions' west
side to a split at the middle of the four pins, then matched branches, and
delay buffers at the root of the top's own tree until its registers sat at
the partitions' registers. At SS with placement parasitics::

   [INFO FLW-0972] partition clock: pins at 329.4 ps, target for the top's registers 587.4 ps, median 587.0 ps after 13 delay buffers

The trunk reached the pins no sooner than the tree builder's own macro
tree, and the top's own tree had a median of 417 ps before any delay. With
the partition's registers 226 to 291 ps behind its pin (record 014), no
arrival at the pins lets the top's registers stay within 350 ps of the
core_clk pin and within 100 ps of every partition register at once: that
needs the pins at 24 to 119 ps and every top register between 310 and
350 ps. The trial was not kept; the tree builder balances
the top's registers against the partitions as before.
