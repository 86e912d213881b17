make signoff in one piece
=========================

``make signoff CORES=8 SIGNOFF_CORES=8`` ran on a clean clone of commit
``04e1740``, with an empty build folder, from 16:18 to 18:50: both levels
from RTL to GDS, the partition's views one corner a session, the sign-off
command on each level, the scan flush, the clock and area scripts and flat
timing. It took 152 minutes and ended as the target is written to end when
a step fails::

   PASS signoff-channel (440 s)
   FAIL signoff-top (1658 s)
   PASS scan-flush-channel (19 s)
   PASS scan-flush-top (133 s)
   PASS metrics-channel (48 s)
   FAIL metrics-top (228 s)
   PASS flat-timing (278 s)
   5 passed, 2 failed

The partition came out exactly as in record 014 (SIGNOFF PASS, setup
+16.7 ps, hold +4.1 ps, IR drop 0.34%, the same clock and area figures), so
its build repeats at a fixed thread count. The top is record 017's second
pass. Its sign-off::

   FAIL  routing      fail pending/*: nothing fails under the pending row bsf_top:routing: remove the row
   FAIL  clocks       fail pending/*: nothing fails under the pending row bsf_top:clocks: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row bsf_top:drc: remove the row
           fail slew/func/SS: 7 pins over; worst _17701_/Y 0.3973 ns (at most 0.32), _23099_/Y 0.3581 ns (at most 0.32)
           fail hold/func/FF: -0.011033 ns (at least 0), u_ingest.beat_data[81]$_DFF_P_/QN to u_ingest.cmd_offset[2]$_SDFF_PN0_/SI; 16 of 9651 endpoints miss, by 0.04772 ns in all
           fail drop/VDD: 3.319 % (at most 2.5), 20.9 mV at sram_clock_buffer2 (73.764, 350.19)
           fail drop/VSS: 3.0997 % (at most 2.5), 19.5 mV at sram_clock_buffer1 (73.764, 218.16)
   SIGNOFF FAIL bsf_top (not signed off): 23 passed; failed: routing, drc, clocks; open: ir, slack, electrical

Routing, DRC (202 of 1,007 windows) and clock slew are clean, so their
pending rows go. The ``test_mode`` net is repaired. The seven pins over the
slew limit are inverters that drive long nets to the partitions' pins
(``g_window[0].u_window.rd_shift[0]``, 130 um from its driver at y = 229 um
down to ``u_channel0``, and ``cfg_wdata[11]`` to all four partitions). Setup
is met (+2.4 ps at SS). Hold misses by 11 ps at FF on 16 scan shift paths in
``u_ingest``. The drop at the SRAM clock buffers is what the estimate of
record 017 found on this grid before M5 went to 2.7 um.

Project checks on this layout:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - top utilization (cells, taps, SRAMs, partitions)
     - 52.4%
     -
     - 53%
   * - top hold buffers, SLVT share
     - 8.9%, 11.4%
     -
     - 10%, 35%
   * - top core_clk skew
     - 125.4 ps (472.8 to 598.2)
     - 96.8 ps (314.5 to 411.2)
     - 80 ps
   * - top core_clk insertion
     - 598.2 ps
     - 411.2 ps
     - 350 ps
   * - core_clk skew across the hierarchy
     - 136.0 ps
     - 105.1 ps
     - 100 ps
   * - core_clk pin to any flop
     - 598.2 ps
     - 411.2 ps
     - 600 ps
   * - partition clock pins
     - 239.4 to 252.1 ps
     -
     - 190 ps planned
   * - SRAM offsets within 20 ps of plan and 150 ps of the median
     - 12 of 20
     - 11 of 20
     - 20 of 20
   * - scan flush
     - 12 of 12 chains (partition), 64 of 64 (top, 22,362 flops)
     -
     - every chain

Flat timing: func SS setup -32.1 ps on 22 endpoints, from
``u_config.cfg_addr[26]`` to clock-gate enables and registers in
``u_channel3`` and from ``g_window[0].u_window.rd_shift[0]`` to
``u_channel0``, which the top's own sign-off, on the partition's timing
model, sees as met. Hold -0.6 ps at SS (one endpoint) and -11.0 ps at FF
(16, the same as the top's sign-off). The reset bound that failed in record
016 is met. The offset table lies in build/signoff/logs/metrics-top.log of
the run; channel 3's SRAMs stand 4 to 23 ps ahead of the median at SS
against 100 ps planned, because their buffer found no tap near its target.
