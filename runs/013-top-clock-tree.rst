Top clock tree and SRAM clock buffers
=====================================

``bsf_top`` was built again from synthesis on the views of the routed
channel (record 012), with the SRAM clock pins taken off the tree before
it was built (PRE_CTS hook), the tree of record 011 (SLVT buffers, no tree
under small inferred gates), one SRAM clock buffer a channel after it, and
the top's own 16 scan chains stitched after the tree. Four tries were
needed before the post-tree repair finished.

Tree. The tree builder takes each partition's clock pin as a macro sink with
the insertion delay of its timing model (265 ps at SS), and balances the
top's registers against the partition's registers behind it. The partition
pins were reached at about 306 ps (two wire buffers on the port net, then
four levels), so the top's registers got chains of up to 21 delay buffers
and a median arrival of 604 ps at SS::

   ^ clkbuf_leaf_10_core_clk/Y (BUFx12f_ASAP7_75t_SL)   1153.4
                   42.5 1195.8 ^ u_channel0/core_clk (bsf_channel)
   ^ delaybuf_113_core_clk/Y ... delaybuf_133_core_clk/Y  152.1 ... 450.6

The plan has the partition pins at 190 ps, the partition's registers at
330 ps and the top's at 310 ps. With the partition's own tree at 257 ps
(record 012) and no trunk built yet, this pass cannot meet the 350 ps
insertion of a level at the top, nor the 600 ps from the core_clk pin to
every register. Both stay open.

SRAM clock buffers. The first try stopped because the tap search used the
SRAM clock pin's arrival before the timer knew the new buffer as part of
the tree; the search now uses the arrival at the tap's driver plus the
buffer's delay. The second try tapped a gated clock (``u_wd_gate``) for
channel 3; only buffers of the ungated core_clk tree are taps now. The third
put a BUFx4f on the five SRAM clock pins (149 fF), which gave a slew of
496 ps and 177 ps of delay; the buffer is a BUFx24 now. With the offset
counted from the median of all top registers (604 ps), hold at the SRAM
write data was still -88 ps at FF, because the registers that launch the
SRAM inputs sit on gated branches 40 to 100 ps ahead of that median. The
repair stopped at its buffer limit (RSZ-0060, 6,420 hold buffers)::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6420 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The offset now counts from the earliest of the registers that launch each
channel's SRAM inputs (``sram_ce_q``, ``sram_we_q``, ``sram_addr_q``,
``sram_wd_q``), and hold repair may add buffers up to 40% of the instances.
Only taps within 80 um of the SRAM pins are taken, so channels 0 and 3 got
a tap 80 and 100 ps later than their target:

.. list-table::
   :header-rows: 1

   * - channel
     - earliest launch (SS)
     - target
     - tap and arrival
     - planned SRAM clock
   * - 0
     - 564.9 ps
     - 464.9 ps
     - ``delaynet_62_core_clk``, 480.6 ps
     - 560.6 ps
   * - 1
     - 546.9 ps
     - 446.9 ps
     - ``delaynet_120_core_clk``, 365.4 ps
     - 445.4 ps
   * - 2
     - 581.1 ps
     - 481.1 ps
     - ``delaynet_46_core_clk``, 399.6 ps
     - 479.6 ps
   * - 3
     - 543.2 ps
     - 443.2 ps
     - ``clknet_leaf_2_core_clk``, 505.6 ps
     - 585.6 ps

The repair then finished with 6,041 hold buffers, setup -6.9 ps, hold
-14.1 ps and a setup TNS of -9.4 ps (flow constraints, placement
parasitics), and the top went on to routing. The hold buffers alone are
about as large as the budget of 10% of the top's cell area; the routed
figures are in record 014.
