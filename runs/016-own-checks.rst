Project checks on the routed levels
===================================

The checks that the sign-off command does not make, on the routed partition
(record 014) and the routed top (record 015). Each was seen to fail once on
a bad input.

Scan flush. ``tests/scan/run.sh`` simulates the final netlists in Icarus
with the kit's cell models, one clock at a time at 10 ns with ``scan_en``
and ``test_mode`` high, and checks that each bit leaves ``scan_out`` after
exactly as many shifts as the chain has flops, inverted once per flop. It
also checks that every SDFH lies in exactly one chain.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``tests/scan/run.sh channel``
     - PASS, 12 chains, 4,700 flops, 20 s
   * - ``tests/scan/run.sh top`` (top and partition netlists)
     - PASS, 64 chains, 22,362 flops (chains 48 to 62 of 236 flops on core_clk, chain 63 of 22 on pos_clk), 2 min 6 s
   * - ``tests/scan/run.sh channel-bad`` (one SI moved to another chain)
     - FAIL on chain 1 alone, as required: ``scan_out[1] follows scan_in[2] after 416 shifts``

Clock and area (``make metrics``; SS and FF each in a session of its own,
with the flow's extracted SPEF of each level). The partition's figures are
in record 014. The top, with the partition's own register latencies added
behind each partition pin:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - target
   * - top core_clk skew
     - 174.3 ps (451.0 to 625.3)
     - 130.1 ps (300.4 to 430.5)
     - 80 ps
   * - top core_clk insertion (SRAM clock pins included)
     - 625.3 ps
     - 430.5 ps
     - 350 ps
   * - pos_clk skew, insertion
     - 18.5 ps, 191.1 ps
     - 6.9 ps, 124.5 ps
     - 80 ps, 350 ps
   * - core_clk skew across the hierarchy (3,544 top and 18,268 partition registers)
     - 174.3 ps
     - 130.1 ps
     - 100 ps
   * - core_clk pin to any flop
     - 625.3 ps
     - 430.5 ps
     - 600 ps
   * - partition clock pins
     - 242.0 to 252.0 ps
     -
     - 190 ps planned
   * - partition registers
     - 464.9 to 545.7 ps
     -
     - 330 +/- 30 ps planned
   * - SRAM offsets within 20 ps of plan and 150 ps of the median
     - 9 of 20
     - 10 of 20
     - 20 of 20
   * - top utilization (cells, taps, SRAMs and partitions)
     - 53.1%
     -
     - 53%
   * - top hold buffers
     - 8.7% of cell area
     -
     - 10%
   * - top SLVT share
     - 11.5% of cells
     -
     - 35%

The offset table at SS (plan: 100 ps ahead of the core_clk median of
506.9 ps across the hierarchy; at FF the plan is 50 ps ahead of 341.7 ps):

.. list-table::
   :header-rows: 1

   * - SRAM
     - SS offset (ps)
     - FF offset (ps)
   * - channel 0: high even, high odd, low even, low odd, map
     - -134.9, -116.4, -143.0, -136.8, -120.4
     - -74.3, -56.5, -81.8, -76.0, -60.4
   * - channel 1
     - -94.1, -89.9, -102.6, -103.9, -131.5
     - -47.5, -43.5, -55.6, -56.8, -83.1
   * - channel 2
     - -82.6, -78.1, -92.6, -93.7, -112.5
     - -42.8, -38.5, -52.4, -53.4, -71.9
   * - channel 3
     - +10.8, +32.0, +2.4, +14.4, -18.9
     - +21.6, +41.9, +13.5, +25.0, -7.2

Channel 3's SRAM clock buffer found no tap of the ungated tree near its
target within 80 um (record 013), and the buffer aims at the registers that
launch the SRAM inputs, not at the domain's median. Both follow from the
top's tree, which balances its registers against the partitions' 265 ps of
insertion and so puts the median about 190 ps later than the plan.

Bad inputs (``make metrics-bad-channel`` and ``metrics-bad-top``, run on the
partition's first routed database and the top's tree database before the
final runs): a core area halved (utilization 51.3 to 102.7%), every cell
swapped to SLVT (9.0 to 100%), an eighth of the area named as hold buffers
(4.6 to 17.0%), the first three clock levels made HB1xp67 (insertion 308.7
to 632.3 ps), a leaf buffer of 21 flops made HB1xp67 (skew 63.6 to 166.6
ps) and an SRAM clock buffer made HB1xp67 (offset -107.3 ps to +1,276 ps):
each failed. The top's hierarchy checks already fail on the real layout, so
their bad inputs show only a worse figure.

Flat timing (``make flat-timing``): both final netlists as one design in
OpenSTA, the top's SPEF, each copy's SPEF by ``read_spef -path``, one session
a mode and corner:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS / TNS / endpoints
     - hold WNS / TNS / endpoints
     - hold inside the copies (alone 28.4 SS, 4.1 FF)
   * - func SS
     - -100.2 / -601.2 ps / 25
     - -14.4 / -27.2 ps / 3
     - 25.5 to 28.4 ps
   * - func FF
     - +186.4 ps
     - -15.5 / -101.7 ps / 18
     - 1.9 to 5.3 ps
   * - shift SS
     - +486.7 ps
     - -14.4 / -27.2 ps / 3
     - 25.5 to 28.4 ps
   * - shift FF
     - +649.7 ps
     - -15.5 / -101.7 ps / 18
     - 1.9 to 5.3 ps

The setup misses that the top's own sign-off does not see run from
``core_rst_n`` to the reset synchronizers of ``u_channel3`` (-100.2 ps) and
``u_channel2`` against the 888.9 ps reset bound: the top's wire to the
partition's reset pin and the partition's own buffering add up only in the
flat design. Hold inside copy 1 at FF is 2.2 ps worse than the partition
alone, still positive. Bad inputs: a copy's SPEF missing and a top netlist
without ``u_channel2`` both stop the run on the final netlists (``make flat-timing-bad``)::

   FLAT ERROR missing file /work/main/build/flat/bad/missing.spef
   FLAT func SS ERROR partition copies in the netlist are {u_channel0 u_channel1 u_channel3}, expected {u_channel0 u_channel1 u_channel2 u_channel3}

