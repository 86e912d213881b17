Channel clock tree
==================

The first tree on the placed ``bsf_channel`` with the scan flops in place put
every core_clk register 367 to 424 ps behind the pin at SS, against 350 ps
for a level and 110 to 170 ps that the clock plan gives the partition. The
tree builder chose BUFx24 for every level and inserted 2,178 clock buffers
for 4,567 registers. The path to the earliest register shows why::

   ^ u_corner_turn_low.u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)        1052.4
   ^ clkbuf_0_u_corner_turn_low.gated_clk/Y (BUFx24_ASAP7_75t_L)    1092.7
   ^ clkbuf_3_0_0_u_corner_turn_low.gated_clk/Y (BUFx24_ASAP7_75t_L) 1128.6
   ^ clkbuf_leaf_58_u_corner_turn_low.gated_clk/Y (BUFx24_ASAP7_75t_L) 1157.2
   ^ _38524_/GCLK (ICGx2_ASAP7_75t_L)                                1176.1
   ^ clkbuf_0__20781_/Y (BUFx24_ASAP7_75t_L)                         1200.2
   ^ clkbuf_1_1__f__20781_/Y (BUFx24_ASAP7_75t_L)                    1223.1

Each of the 512 clock gates that synthesis infers drives 4 to 16 registers,
and the tree builder gave each of them a tree of two levels, also behind the
module clock gates of the wrappers. The slowest branch then set the
latency, and the other branches got chains of up to 11 delay buffers
(``delaybuf_37`` to ``delaybuf_47`` ahead of the ungated registers).

Fix: the inferred gates drive their registers directly (``set_cts_config
-skip_nets`` on every gated clock with at most 16 loads, in the PRE_CTS hook),
and the tree uses SLVT buffers (BUFx12f, BUFx8, BUFx4f). Trees were built on
the same placed database in separate sessions, measured at SS with
placement parasitics:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk min / median / max (ps)
     - lnk_clk median (ps)
     - clock buffers
   * - stock (BUFx24)
     - 367 / 390 / 424
     - 200
     - 2,178
   * - LVT BUFx12f, BUFx8, BUFx4f
     - 324 / 351 / 380
     - 167
     - 2,199
   * - SLVT BUFx12f, BUFx8, BUFx4f
     - 286 / 312 / 339
     - 148
     - 2,206
   * - SLVT, small gated clocks without a tree
     - 257 / 270 / 300
     - 148
     - 651

The last is taken into the flow. It still lies about 100 ps above the
partition's planned 110 to 170 ps, but under the 350 ps of a level, with a
spread of 43 ps. Listing only the nets to build (``-clk_nets``) instead of
the nets to skip did not finish in 8 minutes and was stopped.
