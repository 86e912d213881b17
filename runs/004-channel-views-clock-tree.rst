Channel views need the clock tree
=================================

The first views of the channel were written from the placed database with
ideal clocks. The timing model still traced the unbuffered clock net, so the
top would have seen a 4 ns insertion delay::

   pin("core_clk") ...
        timing_type : max_clock_tree_path;
          values("3996.61768");

The channel's tree is now built first (the stock tree, without timing repair,
which waits for the SDC to be read again after the tree), and the views are
written from ``4_cts`` with propagated clocks, one corner a session, with no
input drivers.

.. list-table::
   :header-rows: 1

   * - clock pin
     - corner
     - min / max insertion (ps)
   * - core_clk
     - SS
     - 320 / 414
   * - core_clk
     - TT
     - 239 / 315
   * - core_clk
     - FF
     - 194 / 260
   * - lnk_clk
     - SS
     - 169 / 184
   * - lnk_clk
     - FF
     - 104 / 112

The core_clk tree is more than twice the planned 110 to 170 ps inside the
partition, and spreads by 94 ps. It passes 540 clock gates and uses the
stock buffer list. The tree settings (M5 wire estimate in place, BUFx12
trunk, gate clustering) are still to be tuned, and the top is balanced
against these views until then.
