Scan swap and the crossing exceptions
=====================================

The first floorplan swapped 4,656 DFFHQN flops for SDFH by odb after the SDC
had been read. Each swapped flop is a new instance under the old name, so the
exceptions that named the synchronizer and FIFO entry flops lost their
objects. The SDC written by the floorplan step then read::

   set_max_delay -ignore_clock_latency\
       -from \
       -to [get_clocks {lnk_clk}] 800.0000
   set_max_delay -ignore_clock_latency\
       -from [get_clocks {core_clk}] 800.0000

and the next stage stopped on it (``STA-0562 get_clocks -to is not a known
keyword``). The second line, had it been read, would have bounded every path
from core_clk at 800 ps, a blanket exception.

ODB cannot change the master in place (``ODB-0045 Failed(termSize) to swap``),
since SDFH has two more pins. The swap now runs in the synthesis database
step (POST_SYNTH_TCL), after which the STA state is cleared and the project
SDC read again, so the stage's SDC names the new SDFH instances.

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - write pointer bound
     - ``-from core_clk`` with no endpoints
     - ``-to`` the four ``u_write_pointer_sync.meta_q`` SDFH flops
   * - FIFO word bound
     - ``-from`` empty
     - ``-from`` the 1,032 ``g_entry[*].entry_q`` SDFH flops
   * - flow
     - stops at macro placement
     - runs through detailed placement

The Yosys clock gates keep a tied-off test enable until this step, which moves
512 of them to ``scan_en`` and removes the tie cells.
