Fils-BSF integration notes
==========================

``bsf_top`` is a hard block of 180.684 x 516.24 um in ASAP7. It takes the
256-bit pixel stream of the blanking data chip at a 1.125 GHz core clock
(888.9 ps) and sends four 128-bit blanker link streams. It contains 20 SRAMs
(``fakeram_256x64``) and four copies of one hardened channel partition,
``bsf_channel`` (60.75 x 123.12 um), which stand along the east edge, 4.32 um
in from it, with channel 0 at the south and gaps of 6.48 um. The top routes
signals on M2 to M7 and carries power on M8 and M9. The partition routes on
M2 to M6, with its supply pins on M6. The ports are defined in the interface
note, and the structure, clocks and floorplan in the specification.

Both levels are signed off: SIGNOFF PASS in ``func`` and ``shift`` at SS, TT
and FF for ``bsf_channel`` and ``bsf_top``, from ``make signoff`` in one
piece from a clean clone of release 1.3 (commit ``8bfcaac``, record 038),
and ``signoff run --release`` at both levels in the same clone (record
038). Release 1.3 differs from release 1.2 (commit ``3a4e22c``, record
035) in its outlines (52% and 53% utilization: 7,479.5 um2 for the
partition, 93,276 um2 for the top, against 7,847.5 and 96,935 um2), the
top's SRAM places and power grid at the new band pitch, the top's module
gates at four leaves, channel 0's padded SRAM leaves, and the partition's
slew margin and timing ECO. Its RTL, testbench and constraints are release
1.2's, and its pins keep their edges and order at the new edge lengths. It
meets every target of the specification (top core_clk insertion 345.2 ps
at SS against 350 ps within a level). The views and the figures for the
chip team are release 1.3's unless a row names another record. Every
measured figure below names its record.

Hand-off views
--------------

``make views`` writes both levels' views from the routed databases into one
folder (``build/views``) with a MANIFEST that lists each file's size,
SHA-256, commit and source database. It stops if a view is older than its
database, or if a written SDC file, read back by OpenSTA at its own corner
on the logic netlist and the SPEF, gives slack figures other than the
project's constraints at that corner.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bsf_top.gds``
     - the top with the partition's layout merged in. ``fakeram_256x64`` is an empty cell (20 placed), which must be replaced by the SRAM's layout at integration.
   * - ``bsf_channel.gds``
     - the partition alone
   * - ``bsf_top.lef``, ``bsf_channel.lef``
     - abstracts (the partition's is the one the top was built on)
   * - ``bsf_channel_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Liberty timing model of the partition abstract, written in ``func`` one corner a session, with no input drivers
   * - ``bsf_top_logic.v``, ``bsf_channel_logic.v``
     - netlists without fill, decap and tap cells or supply pins (tie cells kept), for simulation and timing
   * - ``bsf_top_physical.v``, ``bsf_channel_physical.v``
     - every instance with its supply connections, for LVS
   * - ``bsf_top.spef``, ``bsf_channel.spef``
     - one extraction a level, which stands for SS, TT and FF with no corner scaling, because the platform has one set of extraction rules
   * - ``bsf_top_func_SS.sdc``, ``bsf_top_func_TT.sdc``, ``bsf_top_func_FF.sdc``, the same three for ``shift``, and the same six for ``bsf_channel``
     - the project's constraints in one mode at one corner after the clock tree, written by OpenSTA with propagated clocks. Each file is for its own corner only. The partition's files are its own sign-off set, with drivers on its inputs.
   * - ``MANIFEST``
     - the list above with checksums, commit and source databases

There is no Liberty model of ``bsf_top``. The chip times the block from its
logic netlist and SPEF, with each partition copy either as its Liberty model
(as the top's flow and sign-off do) or flat from the partition's netlist and
SPEF (as ``make flat-timing`` does). Record 020 gives what the model leaves
out. ``make views`` wrote them from release 1.3's databases (record 038),
as it did from release 1.2's (record 035), release 1.1's (record 031) and
release 1.0's (records 024 and 025).

The MANIFEST names the commit that the views were written from. When the
checkout differs from that commit, the commit gets the suffix ``-dirty``
and the MANIFEST lists the changed paths. The one file left out of that
test is runs/signoff.csv, the sign-off's record, which ``make signoff``
rewrites with the run's figures before the views are written and which no
view is made from. On release 1.2 that file alone gave the MANIFEST's
``3a4e22c-dirty`` (record 035), so a release's views now name the clean
release commit.

Port delays in the written SDC. The port delays of both levels count from
the mean clock arrival at the level's registers. The constraints express
that mean as one register clock pin, the reference pin, whose arrival is
nearest it (``at_mean_arrival`` in the sign-off's sdc.tcl). The sign-off
times each mode and corner in a session of its own, so it picks the pin at
each corner alone. The views do the same. Each SDC file is written in a
session that holds its mode and corner alone and names that corner's pin,
and each is read back alone at its own corner. A chip-level run should
read each file at its own corner only.

The views of releases 1.0 to 1.2 were written one file a mode, from a
session that held SS, TT and FF together, with one pin chosen over all
three corners. On release 1.2 those files read the partition's worst SS
setup in ``func`` as +6.62 ps where the sign-off reads +4.72 ps
(``cfg_addr[3]`` to ``u_slice_encoder.dose_low[0]``, an input port path),
and the top's worst FF hold as +6.76 ps where the sign-off reads +6.73 ps
(record 035). Record 032 traced the same cause on release 1.1. Written
again one corner a file from record 035's databases (record 037), every file names the
pin of the sign-off's own session at its mode and corner. The read-back
then gives the sign-off's worst setup and hold at SS, TT and FF in both
modes and at both levels, to the last digit of the sign-off's report (1
fs). At SS and FF these are:

.. list-table::
   :header-rows: 1

   * - level and mode
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
   * - ``bsf_channel`` ``func``
     - +4.716
     - +141.600
     - +25.655
     - +2.543
   * - ``bsf_channel`` ``shift``
     - +478.567
     - +649.564
     - +25.655
     - +2.543
   * - ``bsf_top`` ``func``
     - +16.772
     - +184.325
     - +25.536
     - +6.734
   * - ``bsf_top`` ``shift``
     - +662.534
     - +732.021
     - +25.536
     - +6.734

Use the written SDC. The project's own SDC read on the netlist without the
database also counts the partitions' and SRAMs' clock pins when it looks
for the mean, and picks other pins (+4.6 ps on the top's worst FF hold path
of release 1.1, record 032).

Pins
----

We read the pins from the LEF views that ``make views`` wrote from the routed
databases of records 018 (partition) and 019 (top), and compared them pin by
pin with the databases of records 021 and 022 (the partition's final
database and the top at global routing). Every signal pin has the same layer
and rectangle in both. The positions below are release 1.3's, read from
its routed databases (record 038); the pins keep release 1.2's edges and
order, spread over the shorter edges. The pins are placed by
``flow/scripts/bsf_top_pins.tcl`` and ``flow/scripts/bsf_channel_pins.tcl``.
Signal pins are 0.4 x 0.024 um on M4 at the west and east edges and 0.024 x
0.4 um on M5 at the south edge. Positions are pin centres in um from the
block's south-west corner.

Top, west edge (M4), south to north:

.. list-table::
   :header-rows: 1

   * - y (um)
     - pins
   * - 51.2
     - ``core_clk``, 1.2 um north of the 50 x 50 um keep-out
   * - 53.7, 55.1, 56.5
     - ``core_rst_n``, ``test_mode``, ``scan_en``
   * - 57.8 to 144.5
     - ``scan_in[63:0]``, bit 0 at the north end
   * - 145.7 to 393.8
     - ``ing_data[255:0]``, bit 0 at the north end
   * - 394.8 to 399.6
     - ``ing_valid``, ``ing_ready``, ``ing_cfg``, ``ing_last``, ``sts_valid``, ``sts_ready``
   * - 400.6 to 430.7
     - ``sts_data[31:0]``, bit 0 at the north end
   * - 431.9 to 513.6
     - ``scan_out[63:0]``, bit 0 at the north end

Top, south edge (M5), west to east: ``pos_clk`` (x = 52.5), ``pos_rst_n``
(53.4), ``pos_valid`` (54.3) and ``pos_sample[39:0]`` (55.3 to 91.5, bit 0 at
the east end).

Top, east edge (M4). Each link group sits beside its own partition, with
``lnk_dataN`` bit 0 at the south and the control pins between bits 63 and 64:

.. list-table::
   :header-rows: 1

   * - channel
     - ``lnk_dataN[127:0]``
     - ``lnk_sofN``
     - ``lnk_validN``
     - ``lnk_rst_nN``
     - ``lnk_clkN``
   * - 0
     - 14.8 to 112.6
     - 62.6
     - 63.3
     - 64.1
     - 64.9
   * - 1
     - 144.4 to 242.2
     - 192.2
     - 192.9
     - 193.7
     - 194.5
   * - 2
     - 274.0 to 371.8
     - 321.8
     - 322.5
     - 323.3
     - 324.1
   * - 3
     - 403.6 to 501.4
     - 451.4
     - 452.1
     - 452.9
     - 453.7

The top's supply pins are its M9 straps, vertical and 2 um wide, from y =
2.15 to 514.09 um. VDD has 22 straps starting at x = 8.16 + 8k um and VSS has
22 starting at x = 5.16 + 8k um. The LEF obstructs M1 to M9 and Pad over the
whole block, so no chip wire crosses it, and bumps over it reach the block
only through these straps.

Partition, west edge (M4), south to north:

.. list-table::
   :header-rows: 1

   * - y (um)
     - pins
   * - 2.7 to 8.6
     - ``scan_out[11:0]``, bit 0 at the south end
   * - 9.1 to 15.0
     - ``scan_in[11:0]``, bit 0 at the south end
   * - 15.5 to 21.9
     - ``test_mode``, ``scan_en``, ``rd_commit``, ``rd_frac[2:0]``, ``rd_shift[3:0]``, ``rd_half``, ``rd_first``, ``rd_valid``
   * - 22.4 to 48.0
     - ``rd_map[63:0]``, bit 0 at the south end
   * - 48.3 to 100.8
     - ``rd_tile[127:0]``, bit 0 at the south end, with ``core_rst_n`` (61.4) and ``core_clk`` (61.7) between bits 63 and 64
   * - 101.1 to 103.9
     - ``cfg_channel[1:0]``, ``cfg_valid``, ``cfg_write``, ``cfg_addr[7:0]``
   * - 104.1 to 111.9
     - ``cfg_wdata[31:0]``, bit 0 at the south end
   * - 112.2, 112.4
     - ``evt_overflow``, ``cfg_rvalid``
   * - 112.7 to 120.5
     - ``cfg_rdata[31:0]``, bit 0 at the south end

Partition, east edge (M4): ``lnk_data[127:0]`` from 12.7 to 110.4 um, bit 0
at the south, with ``lnk_sof`` (60.4), ``lnk_valid`` (61.2), ``lnk_rst_n``
(61.9) and ``lnk_clk`` (62.7) between bits 63 and 64. Its supply pins are
horizontal M6 stripes 0.288 um wide, 23 for each supply, every 5.4 um, from
x = 1.08 to 59.67 um. The LEF obstructs M1 to M6 over the partition.

Clocks
------

The clocks are asynchronous to each other, and every crossing is
synchronized inside the block (the position toggle, the link FIFO pointers
and the resets), so the chip needs no phase relation between them.

.. list-table::
   :header-rows: 1

   * - pin
     - period, func / shift
     - uncertainty, setup / hold
     - tree
   * - ``core_clk``
     - 888.9 ps / 10 ns
     - 27 / 8 ps
     - trunk and band trees built by query (specification, Clocking)
   * - ``lnk_clk0`` to ``lnk_clk3``
     - 1,333.3 ps / 10 ns
     - 40 / 8 ps
     - the tree builder's, which at the top feeds only the partition's ``lnk_clk``
   * - ``pos_clk``
     - 20 ns / 10 ns
     - 40 / 8 ps
     - the tree builder's

What the block expects of each clock source:

- The registers capture on the rising edge. The constraints define every
  clock with a 50% duty cycle.
- Every input, clock pins included, is timed as driven by a
  ``BUFx4_ASAP7_75t_R`` with no source latency, so all arrivals below count
  from the pin. The chip's driver should be no weaker and stand close to the
  pin. The records give no slew figure at the top's clock pins.
- Source jitter and the chip's own clock skew must fit in the uncertainties
  above, which are all that the block's timing keeps for them.

The core_clk plan counts from the ``core_clk`` pin (specification,
Clocking, core_clk budget); release 1.2's plan takes release 1.1's
extracted trunk and partition tree (record 031) and the new stages' delays
on global routes (record 032). A BUFx24 root beside the pin drives BUFx12f
repeaters up to 200 um apart on M7 and M6 at 0.16 um (five times the
minimum width), north along
the west strip and east between the second and third bands, to a BUFx24
split at mid-height and two BUFx24 half buffers on a spine 16 um west of
the partitions' clock pins. Each half buffer drives a BUFx6f tap 3 um west
of each of its two partitions' ``core_clk`` pins, which drives that pin
alone, and two BUFx24 feeds for each of its two bands. A feed drives band
roots, each root drives module gates (ICGx4, copied where a gate has more
than four leaves; six up to release 1.2) and branch buffers, and these drive the leaf buffers of
the top's registers; a feed also drives one BUFx12f beside each of its
SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - sink
     - SS
     - FF
   * - split
     - 126 ps
     - 94 ps
   * - half buffers, matched within 1 ps
     - 161 ps
     - 122 ps
   * - partition ``core_clk`` pins, matched within 10 ps
     - 205 ps (budget 199 to 206)
     - 155 ps (budget 151 to 157)
   * - partition registers (internal tree 120 to 190 ps)
     - 332 to 391 ps
     - 240 to 286 ps
   * - top registers (feed, root, gate or branch, leaf)
     - 319 to 344 ps
     - 232 to 254 ps
   * - SRAM clock pins
     - core_clk median - 100 ps
     - core_clk median - 70 ps

Release 1.3 meets the 350 ps insertion limit of a level at SS by 4.8 ps
and misses the budget's own 340 ps line by 5.2 ps; its hierarchy skew meets
the 100 ps limit by 4.6 ps and misses the budget's 90 ps line by 5.4 ps
(specification, Clocking, core_clk budget; release 1.2: 2.0, 8.0, 8.9 and
1.1 ps). Measured with extracted parasitics (``make metrics``):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - layout
     - record
   * - top core_clk registers, core_clk pin to register
     - 307.1 to 345.2 ps (skew 38.1 ps)
     - 223.7 to 254.1 ps (skew 30.5 ps)
     - release 1.3, one-piece run
     - 038
   * - partition ``core_clk`` pins
     - 206.6 to 212.7 ps
     - 153.6 to 159.6 ps
     - release 1.3
     - 038
   * - core_clk skew across the hierarchy
     - 95.4 ps
     - 71.0 ps
     - release 1.3
     - 038
   * - core_clk pin to any flop
     - 402.5 ps
     - 294.6 ps
     - release 1.3
     - 038
   * - top pos_clk insertion, skew
     - 196.0 ps, 21.8 ps
     - 122.6 ps, 14.8 ps
     - release 1.3
     - 038
   * - top lnk_clk pin to partition pin
     - 14.6 ps
     - 7.4 ps
     - release 1.3
     - 038
   * - top core_clk registers, core_clk pin to register
     - 307.9 to 348.0 ps (skew 40.1 ps)
     - 223.6 to 255.9 ps (skew 32.3 ps)
     - release 1.2, one-piece run
     - 035
   * - top core_clk registers, core_clk pin to register
     - 351.8 to 396.0 ps (skew 44.2 ps)
     - 256.8 to 290.3 ps (skew 33.5 ps)
     - release 1.1, tree with feeds, one-piece run
     - 031
   * - partition ``core_clk`` pins
     - 213.7 to 218.8 ps
     - 161.0 to 166.1 ps
     - release 1.1
     - 031
   * - core_clk skew across the hierarchy
     - 71.8 ps
     - 55.7 ps
     - release 1.1
     - 031
   * - core_clk pin to any flop
     - 407.0 ps
     - 298.2 ps
     - release 1.1
     - 031
   * - core_clk trunk, single-load stages
     - 30.3 ps per 100 um (24.6 on the straight stage of wide M7)
     - 23.8 ps per 100 um (19.5)
     - release 1.1
     - 031
   * - top pos_clk insertion, skew
     - 197.5 ps, 19.8 ps
     - 125.1 ps, 13.4 ps
     - release 1.1
     - 031
   * - top lnk_clk pin to partition pin
     - 15.2 ps
     - 7.9 ps
     - release 1.1
     - 031
   * - top core_clk registers, core_clk pin to register
     - 396.7 to 442.9 ps (skew 46.2 ps)
     - 286.4 to 326.7 ps (skew 40.3 ps)
     - release 1.0, trunk and band trees, one-piece run
     - 023
   * - partition ``core_clk`` pins
     - 256.4 to 260.6 ps
     - 190.4 to 193.9 ps
     - one-piece run
     - 023
   * - core_clk skew across the hierarchy
     - 72.2 ps
     - 55.3 ps
     - one-piece run
     - 023
   * - core_clk pin to any flop
     - 449.4 ps
     - 326.7 ps
     - one-piece run
     - 023
   * - top core_clk insertion, core_clk pin to the latest register
     - 614.8 ps
     - 413.4 ps
     - tree builder's tree
     - 019
   * - partition core_clk tree, pin to registers
     - 125.1 to 184.5 ps
     - 84.1 to 129.4 ps
     - tree by query, partition alone (releases 1.0 and 1.1)
     - 021, 031
   * - partition lnk_clk insertion, skew
     - 151.0 ps, 13.7 ps
     - 93.8 ps, 10.5 ps
     - partition alone
     - 014
   * - top pos_clk insertion, skew
     - 191.1 ps, 18.5 ps
     - 124.5 ps, 6.9 ps
     - first routed top
     - 016

Partition clock pins. The partition abstract assumes an ideal edge at its
clock pins (specification, Partition abstract). On the top of record 019 a
131 ps edge at ``u_channel0/core_clk`` put that copy's registers 14.6 ps
later at SS than the model's arcs, and so hid a flat setup miss of 16.1 ps.
Over the four copies the registers came 4.3 to 18.5 ps late at SS for edges
of 26.8 to 245.9 ps, and 6.9 to 7.2 ps late on ``lnk_clk`` for a 36.8 ps
edge (record 020). Since record 022 each ``core_clk`` pin is driven by its
own buffer beside it (an 18 ps edge at SS in record 022); in release 1.1
that buffer is the pin's tap, 8 um away, whose wire adds 0.6 to 0.9 ps
(record 029); in release 1.2 the tap stands 3 um west of the pin, and
the pin comes 0.3 ps after the tap's output at SS (record 035). A
chip that times the block on the partition's model must add the edge's
delay at each clock pin, or time the partitions flat.

Port budgets
------------

Every port delay counts from the mean clock arrival at the registers behind
the port, at each corner, as the limits state. It does not count from the
clock pin. An input that may change 0 ps after that mean therefore needs hold
only against the skew of its registers around the mean, not against the
insertion delay. Each delivered SDC file names, for each such delay, the
register clock pin nearest the mean at that file's own corner
(``-reference_pin``). The chip's registers that drive or capture these ports
should see their clock near that mean. In release 1.1 the top's registers
sit 351.8 to 396.0 ps after the ``core_clk`` pin at SS and 256.8 to 290.3 ps
at FF (record 031), about 45 and 33 ps earlier than in release 1.0 (396.7 to
442.9 ps and 286.4 to 326.7 ps, record 023), so a chip built to release
1.0's arrivals must move its registers at these ports by as much.

Every input is timed as driven by a ``BUFx4_ASAP7_75t_R`` and every output as
loaded with 4 fF, at both levels. A weaker driver or a larger load needs the
chip's own timing run.

.. list-table::
   :header-rows: 1

   * - level
     - ports
     - clock
     - input delay max / min
     - output delay max / min
   * - top
     - ``ing_valid``, ``ing_data``, ``ing_cfg``, ``ing_last``, ``sts_ready``
     - core_clk
     - 400 / 0 ps
     -
   * - top
     - ``ing_ready``, ``sts_valid``, ``sts_data``
     - core_clk
     -
     - 400 / 0 ps
   * - top
     - ``pos_valid``, ``pos_sample``
     - pos_clk
     - 10 ns / 0 (5 ns in shift)
     -
   * - top
     - ``lnk_dataN``, ``lnk_validN``, ``lnk_sofN``
     - lnk_clkN
     -
     - 600 / 0 ps
   * - top
     - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - 2 ns / 0
     - 2 ns / 0
   * - partition
     - ``rd_tile``, ``rd_map``
     - core_clk
     - 400 / 0 ps
     -
   * - partition
     - ``rd_valid``, ``rd_first``, ``rd_half``, ``rd_shift``, ``rd_frac``, ``rd_commit``
     - core_clk
     - 300 / 0 ps
     -
   * - partition
     - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_channel``
     - core_clk
     - 500 / 0 ps
     -
   * - partition
     - ``cfg_rvalid``, ``cfg_rdata``, ``evt_overflow``
     - core_clk
     -
     - 500 / 0 ps
   * - partition
     - ``lnk_data``, ``lnk_valid``, ``lnk_sof``
     - lnk_clk
     -
     - 650 / 0 ps
   * - partition
     - ``scan_in``, ``scan_out`` (chains 0 to 10 on core_clk, 11 on lnk_clk)
     - as listed
     - 2 ns / 0
     - 2 ns / 0

The ingest, status and link budgets are the same in ``shift``. Scan ports are
timed for setup only in ``shift``, and for hold in both modes.

At the top ``lnk_clkN`` reaches no register of the top's own, so the link
outputs' 600 ps counts from the ``lnk_clkN`` edge at the pin rather than from
a mean arrival (design review, R23). The partition's 650 ps counts from its
own link registers and keeps 50 ps for the top's wire. On record 019 the top's
link outputs met their budget with 61.7 ps to spare (design review, R23).

Scheduled offsets
-----------------

Two kinds of core_clk sink are scheduled away from the registers' window on
purpose. The plan stands in the clock plan table (``constraints/clock_plan.csv``):

.. list-table::
   :header-rows: 1

   * - sink
     - reference
     - SS
     - FF
     - judged against
   * - ``fakeram_256x64/clk``, 20 pins
     - median core_clk arrival over the registers of both levels
     - -100 ps
     - -70 ps
     - 20 ps from plan and 150 ps from the median
   * - ``bsf_channel/core_clk``, 4 pins
     - the top's ``core_clk`` pin
     - 205 ps
     - 155 ps
     - 20 ps from plan

The SRAM offset gives the SRAM inputs their 50 ps of hold at SS, and leaves
the read path into the partition's landing register a hold margin of the
SRAM's clock-to-output (218 ps) less the offset. The offset is buffer delay
and shrinks at FF while the SRAM's own hold does not, so the SRAM inputs take
hold buffers at FF (specification, Clocking). A partition pin is judged
against its plan only, since its registers come a whole partition tree after
it.

``make offset-table`` measures every scheduled offset of the top at SS and FF,
one corner a session, on the final databases with their extracted
parasitics, and writes ``offset_table.csv`` and ``offset_table.rst`` under
``build/offsets``. It fails on any sink outside its limits. On release
1.1's layout (record 031) all 24 sinks pass at both corners: the SRAM
clock pins sit 101.8 to 123.2 ps ahead of the core_clk median at SS
(373.4 ps over 21,812 registers of both levels; plan 110 ps) and 68.2 to
87.5 ps at FF (median 272.1 ps; plan 78 ps), within 13.2 ps of plan at SS
and 9.8 ps at FF, and the partition clock pins arrive at 213.7 to
218.8 ps at SS (plan 215 ps) and 161.0 to 166.1 ps at FF (plan 165 ps). On release
1.2 (record 035), against the present plan, all 24 sinks pass: the SRAM
clock pins sit 91.8 to 115.0 ps ahead of the median at SS (362.7 ps;
plan 100 ps) and 60.7 to 80.8 ps at FF (261.9 ps; plan 70 ps), within
15.0 ps of plan at SS and 10.8 ps at FF, and the partition pins arrive at
206.0 to 211.2 ps at SS (plan 205 ps) and 152.8 to 157.9 ps at FF (plan
155 ps). Release 1.2's first candidate (record 033) read within 0.2 ps of
these. On release 1.3 (record 038) all 24 sinks pass: the SRAM clock pins
sit 100.3 to 114.0 ps ahead of the median at SS (368.0 ps; plan 100 ps)
and 68.8 to 81.0 ps at FF (268.5 ps; plan 70 ps), and the partition pins
arrive at 206.6 to 212.7 ps at SS and 153.6 to 159.6 ps at FF. Channel 0's
SRAM clock pins have two BUFx12f in series, the others one.
Each SRAM clock pin has its own BUFx12f, fed by its band's feed. On
release 1.0's layout (record 023), against that release's plan, all 24
sinks passed at both corners: the SRAM clock pins sat 102.9 to
116.1 ps ahead of the core_clk median at SS (416.1 ps over 21,812 registers
of both levels; plan 100 ps) and 66.7 to 79.4 ps at FF (median 300.8 ps;
plan 70 ps), and the partition clock pins arrived at 256.4 to 260.6 ps at SS
(plan 250 ps) and 190.4 to 193.9 ps at FF (plan 195 ps). There each SRAM
clock pin had its own BUFx12f, fed by one BUFx24 a band; with one BUFx24
on all five pins (record 022) 5 of 24 sinks passed.

The committed records give these offsets for earlier layouts, all with the
tree builder's tree and an SRAM clock buffer a channel, judged against the
plan of the time (SRAM -100 ps at SS and -50 ps at FF, partition pins at
190 ps):

.. list-table::
   :header-rows: 1

   * - record
     - SRAM offsets from the median, SS
     - FF
     - SRAMs within plan, SS / FF
     - partition ``core_clk`` pins, SS
   * - 016
     - channel 0 -143.0 to -116.4, channel 1 -131.5 to -89.9, channel 2 -112.5 to -78.1, channel 3 -18.9 to +32.0 ps
     - channel 0 -81.8 to -56.5, channel 1 -83.1 to -43.5, channel 2 -71.9 to -38.5, channel 3 -7.2 to +41.9 ps
     - 9 / 10 of 20
     - 242.0 to 252.0 ps
   * - 018
     - channel 3 only given, 4 to 23 ps ahead
     -
     - 12 / 11 of 20
     - 239.4 to 252.1 ps
   * - 019
     -
     -
     - 4 / 10 of 20
     - 250.4 to 279.6 ps

Resets
------

Each reset pin is active low, asserted asynchronously and released through a
two-flop synchronizer in its own domain. The synchronizer output falls with
the pin and rises at the second rising clock edge after the pin rises. The
partition synchronizes ``core_rst_n`` itself, from the same top pin as the
top's own synchronizer. Registers behind the synchronizers reset
synchronously, because the kit's scan flops have no reset pin, so each
domain's clock must run while its reset is asserted. The interface note
gives no minimum assertion length, and the four-state check in CI holds every
reset for eight core_clk cycles.

.. list-table::
   :header-rows: 1

   * - reset alone
     - at the ports while it is asserted
     - inside
     - first transfer after it
   * - ``core_rst_n``
     - ``ing_ready`` and ``sts_valid`` low (they fall with the assertion), every ``lnk_validN`` low
     - core-side registers at their reset values, every channel stopped, status queue and pending events cleared, accumulator 0, map SRAM contents kept. Every link FIFO is cleared on both sides. The position toggle is cleared, and samples are ignored until the third ``pos_clk`` edge after ``core_rst_n`` rises.
     - an ingest beat in the first cycle with ``ing_ready`` high, processed normally
   * - ``lnk_rst_nN``
     - ``lnk_validN`` low, other channels and the core side unchanged
     - channel N's FIFO cleared on both sides, and the framer drops words up to the next frame boundary
     - a header is the first word with ``lnk_validN`` high, and its frame count shows the frames dropped
   * - ``pos_rst_n``
     - ``pos_valid`` ignored
     - toggle and held sample kept, so the core side does not see the reset: it loads no sample and blanks none, and the accumulator goes on adding VELOCITY.
     - the sample at the third ``pos_clk`` edge after the reset rises is taken as any other

No port accepts a transfer while the logic behind it is in reset (interface
note, Resets). While ``test_mode`` is high every synchronizer output follows
its reset pin directly.

Each reset pin's input delay is 0 against its own clock, so the bound counts
from the pin. A maximum delay of one core_clk period (888.9 ps, 5 ns in
``shift``) bounds the path from the pin to every register and handshake
output, without clock latency and without a hold check. On the partition's
model the bounds that end at a partition pin read 150 to 219 ps better than
flat, and flat they were met with 236 ps to spare (record 020).

Supplies and power grid
-----------------------

The block has one supply pair, VDD and VSS. The top's grid:

.. list-table::
   :header-rows: 1

   * - layer
     - straps
   * - M1, M2
     - rails of 0.018 um on every row
   * - M5
     - 0.12 um every 2.7 um, in the core and over the SRAMs (whose supply pins are on M4)
   * - M7
     - 0.544 um every 10.8 um over the partitions, joining their M6 stripes to M8
   * - M8
     - 2 um every 10.8 um (a twelfth of the partitions' pitch of 129.6 um, so a pair lies in each gap between partitions; 10.98 um up to release 1.2)
   * - M9
     - 2 um every 8 um, the block's supply pins

M8 and M9 carry power only, and 2 um is the deck's widest strap. Via stacks
from M5 to M8 have six rows of cuts, which keeps their M6 pads under the
deck's 0.64 um. The partition has M1 and M2 rails, M5 straps every 5.4 um
and its M6 pins, and expects the top's M7 and M8 straps above it.

Static IR drop is shared as 2.5% of the supply for the top's grid and 0.5%
for the partition's, which at the SS supply of 0.63 V is 15.75 mV and
3.15 mV. The two shares make up the whole 3% per rail, and the sign-off
feeds the grid at fixed points, so any drop in the bumps, the package or the
chip's grid above them falls outside the block's budget. At the top these
points model bumps (``scripts/power_sources.py``, which writes them into
the top's sign-off configuration):

- a VDD bump every 40 um in x and y, the first at (12.34, 22.44) um;
- a VSS bump every 40 um, offset from VDD by 20 um in both directions, the
  first at (32.34, 42.44) um;
- pads of 16 um, under which every M9 strap of the bump's supply is fed at
  points 2 um apart along the pad's length.

The SRAM bands draw about 2 W/mm2 from the SRAMs alone, so the top's share is
met only with M9 sources at a bump pitch of 40 um or less (specification,
Power). The chip's bumps must therefore stand on this pattern or a denser
one over the block, and a different pattern needs the IR check again. The
partition's sign-off feeds it at its M6 pins.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop
     - limit
     - record
   * - top
     - 1.77% VDD, 1.60% VSS, worst 11.2 mV at ``sram_clock_buffer1``
     - 2.5%
     - 019
   * - partition
     - 0.34% (2.1 mV)
     - 0.5%
     - 014, 018

Record 023's top: 1.65% on VDD and 1.33% on VSS at sign-off (1.81% and 1.65% in record 022).
Release 1.1 (record 031): the top 1.36% on VDD and 1.30% on VSS, the
partition 0.32% on VDD and 0.36% on VSS. Release 1.3 (record 038), on its
smaller die: the top 1.31% on VDD and 1.46% on VSS (worst at channel 0's
SRAMs), the partition 0.32% on VDD and 0.34% on VSS.

Test
----

Scan uses the kit's SDFH flops, stitched after the clock tree. Each chain
stays in one clock domain and is ordered from the latest clock arrival to
the earliest, so that every shift path gains hold from the skew. SDFH has
only an inverting output, so a bit leaves a chain of N flops inverted N
times.

.. list-table::
   :header-rows: 1

   * - ``scan_in`` / ``scan_out``
     - clock
     - flops per chain
   * - 12N to 12N + 10 (partition N's chains 0 to 10)
     - ``core_clk``
     - 415 (chain 12N + 10: 409)
   * - 12N + 11 (partition N's chain 11)
     - ``lnk_clkN``
     - 141
   * - 48 to 62
     - ``core_clk``
     - 236
   * - 63
     - ``pos_clk``
     - 22

Chain lengths are those of the specification (Test). The flush simulation
shifted every chain of the final netlists, 12 of 12 in the partition (4,700
flops) and 64 of 64 at the top (22,362 flops), in records 016, 018, 019 and,
for release 1.1, 031.

.. list-table::
   :header-rows: 1

   * - pin
     - ``func``
     - ``shift``
   * - ``scan_en``
     - held low
     - high: every scan flop shifts and every clock gate is open (test enable)
   * - ``test_mode``
     - held low
     - high: every reset synchronizer is bypassed, so the reset pins reach the registers directly

In ``shift`` every clock runs at 10 ns on its own pin, so the chip must supply
``lnk_clkN`` and ``pos_clk`` as well as ``core_clk`` for their chains. The
sign-off times ``func`` with both test pins low.

Spare cells
-----------

Both levels carry clusters of spare cells for later metal-only changes. The
partition has 16 clusters (256 spares) and the top 40 (640). The flow adds
them once global placement has placed the registers, at sites picked
farthest first among the registers, so that every register has a cluster
near it. Detailed placement legalizes them, and they stay FIRM through the
clock tree, repair and routing. The specification gives the count, mix and
distance rule (Implementation, Spare cells).

A cell is named ``spare_NN_<tag>_<n>``, where NN is the cluster in two
digits. Each cluster also has two TIELOx1 cells, ``spare_NN_tie_lo_0`` and
``spare_NN_tie_lo_1``, and one TIEHIx1, ``spare_NN_tie_hi``, on the nets
``spare_NN_tie_lo_0_net``, ``spare_NN_tie_lo_1_net`` and
``spare_NN_tie_hi_net``. Gate inputs alternate between the two low ties.
Every spare is the kit's L flavor, and every output is open except the scan
flops' QN. One cluster holds:

.. list-table::
   :header-rows: 1

   * - tag
     - cell
     - per cluster
     - inputs
   * - ``sdfh``
     - SDFHx1
     - 2
     - D tied low, SE on the scan-enable net, SI from its scan chain, CLK on core_clk's tree. QN drives the next flop of the chain.
   * - ``dffasr``
     - DFFASRHQNx1
     - 1
     - D and RESETN tied low, SETN tied high, CLK on core_clk's tree
   * - ``nand2``, ``nor2``
     - NAND2x1, NOR2x1
     - 2 each
     - tied low
   * - ``and2``, ``or2``
     - AND2x2, OR2x2
     - 1 each
     - tied low
   * - ``inv``, ``invx4``
     - INVx2, INVx4
     - 2, 1
     - tied low
   * - ``buf``
     - BUFx4f
     - 1
     - tied low
   * - ``ao22``, ``aoi22``, ``xnor2``
     - AO22x1, AOI22x1, XNOR2x2
     - 1 each
     - tied low

The spare gates, the tie cells and the tie nets are don't-touch in the
database, so that repair neither sizes, buffers nor removes them. The
spare flops are not, since the tree builder refuses a don't-touch sink. An
edit in OpenROAD must clear the flag on the instance and on its tie net
before it can disconnect a pin, or it stops with ODB-0370.

Listing in the views
~~~~~~~~~~~~~~~~~~~~

``make views`` lists each level's spares before it writes the other views
(Hand-off views, above), and adds the files to the MANIFEST.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``bsf_channel_spares.csv``, ``bsf_top_spares.csv``
     - one row a spare or tie cell, with its cluster, cell, place (x and y of the lower-left corner in um, as in DEF, and the orientation), placement status, whether a change has used it, each input's net with the tie cell or the clock or scan source that drives it, and each output
   * - ``bsf_channel_spare_clusters.csv``, ``bsf_top_spare_clusters.csv``
     - one row a cluster, with its spare and tie cells, how many are used, the centroid of its cells' centres and the largest Manhattan distance from the centroid to a cell
   * - ``bsf_channel_spares.png``, ``bsf_top_spares.png``
     - the level's outline and macros, with each cluster marked at its centroid and numbered

The listing stops the views with a ``SPARES ERROR`` line when a database
holds no spare cell. It also stops when a spare input is on neither its own
cluster's tie of the right level nor, for a flop, core_clk's tree, the net
from the ``scan_en`` port or a scan chain. Clock and scan nets are traced
back through the buffers, inverters and clock gates that the flow adds. A
spare flop whose SI is its own QN has not been stitched, and fails.

Using a spare
~~~~~~~~~~~~~

We make a metal-only change in these steps.

1. Find the nearest cluster. Take the place of the logic to change, read the
   centroids in the level's cluster file (or the map), and take the nearest
   cluster that still has unused cells of the kinds needed. The listing
   gives each cell's place and inputs.
2. For each input that the change uses, cut its connection to the tie net
   and connect the pin by metal to its new driver. Connect the output to its
   loads.
3. Leave every input that the change does not use on its tie net, and leave
   unused spares as they are, so that no input floats.
4. A scan spare is already in a chain, with SE on the scan-enable net, CLK
   on core_clk's tree and QN driving the next flop's SI. Cut D from its tie
   and connect it, and take the new loads from QN beside the chain, which
   keeps its order and length. SDFH has only an inverting output, so the
   new logic reads QN as the inverse of the stored bit.
5. The asynchronous flop is held in reset, with RESETN tied low and SETN
   tied high, and is in no scan chain. Cut D and connect it. Connect RESETN
   to the reset that the new register needs, or move it to the cluster's
   TIEHI net if it needs none. SETN stays on the TIEHI net unless the
   register needs a set.
6. Every spare flop is clocked by core_clk. A register in the ``lnk_clk``
   or ``pos_clk`` logic takes the cluster's DFFASRHQNx1, which is in no
   chain, and moves its CLK in metal to the nearest leaf net of that clock,
   which must then be timed again. An SDFH spare there would also have to
   leave its core_clk chain, whose neighbours are then joined in metal,
   since every chain keeps to one clock.
7. Name the used spares, one a line, in a file given to ``make views`` as
   ``SPARES_USED``. The listing then gives their new connections without
   checking them, and the cluster file counts them as used.
8. Run the timing views and the sign-off again on the changed database.
   ``make views`` writes the netlists, SPEF, SDC and listings again, and the
   sign-off checks timing, DRC and LVS at both levels. A change in the
   partition also needs its abstract written again from the changed
   database, and the top timed on it.

A spare's flavor is fixed at tape-out. Its twin in another flavor has the
same footprint and pins, but the kit draws the flavors on their own
implant layers (98/0 for L and 97/0 for SL in its GDS), so a swap changes
a base layer and is not metal-only. A path that a spare leaves short uses
the cluster's BUFx4f or INVx4 for its longer run.

Changes since release 1.4
-------------------------

The design on the main branch is release 1.4's with change request 1.5
and the mends of eight defects (specification, Change request 1.5 and RTL
freeze), and both levels are laid out anew from it (record 045). For
integration:

- STATE (0x11) bit 4 reads 1 once the channel has underrun since its last
  accepted START, and ID (0x00) reads 0xB5F00002 where releases 1.0 to 1.4
  read 0xB5F00001 (Fils-BSF interface, Registers).
- The status queue counts entries, and the events pending at one edge take
  one entry as a group. Events no longer hold ``ing_ready`` low, and a
  pending event always leaves ahead of a read response queued after it
  (Fils-BSF interface, Command timing and Status stream).
- A position reset leaves the sample toggle and the held sample alone, and
  the core reset clears the toggle. A sample presented while
  ``core_rst_n`` is low, or before the third ``pos_clk`` edge after it
  rises, is ignored (Fils-BSF interface, Position and Resets).
- A drain before a channel's first read ends once the stage reaches or
  passes the received data, at any speed, and the settings that a stop
  puts in force reach no row read before it (Fils-BSF interface, Channel
  states, Reader and Read-side settings).
- A READ of a stopped channel returns the settings put in force at the
  stop, or written while stopped, from the first cycle in which its STATE
  reads stopped, whatever accesses surround it. The partition's COMMIT may
  ride the channel's own access, marked by bit 4 of the partition address
  (Fils-BSF interface, Registers).

Records 046 and 047 lay both levels out again for the kit's wire rules
(specification, Implementation, Wire rules beyond the deck): the trunk's
wide M6 and M7 wires are 0.16 um, where twice the minimum width broke
M6.W.3 and M7.W.3 along their length; vias onto cell pins lie inside the
M1 pin; the M5 core straps moved by 27 nm (partition) and 9 nm (top) so
that the rail stacks' M3 pads keep 25 nm from wires beside them; M1
blockages during detailed routing keep vias off the 18 nm bars of the
C-shaped output pins of AND4x1, AND5x1 and OR5x1 (record 047). The
supply pins (the partition's M6 stripes, the top's M9) stand where they
stood.

No port or pin changes, and the partition's ports are the same. The
partition's core is 0.27 um nearer its west and east edges than release
1.4's (specification, Floorplan, Outlines), its outline is the same. Every
view is record 048's run's, whose partition databases are record 047's.
Both levels are signed off there (SIGNOFF PASS 26 and 28). Record 047's
top missed the clock pin slew at TT (62.8 ps against 60 on ten registers
of the position's hold gate tree); record 048 moves the leaf buffers of
the small ``pos_clk`` trees onto their registers in the clock tree stage
(40.3 ps at most). The metal change of change request 1.5 on release
1.4's spare cells was not signed off and is not the layout handed over
(specification, Change request 1.5).

SRAM model
----------

The 20 SRAMs are ``fakeram_256x64`` from the kit's fakeram set (16.72 x 42 um,
single port, pins on one edge). The kit gives it a LEF and a Liberty view at
the typical corner only, and no layout:

- The flow puts the typical view in both the slow and the fast library
  lists, and the top's constraints derate the SRAM's own delays by 10%
  (0.90 early, 1.10 late).
- Its GDS cell is empty, so the SRAM's layout must be merged at
  integration, and no DRC or LVS of the top has seen it.
- The specification plans 4 mW an SRAM for IR drop. The sign-off adds 4.0 mW
  to each SRAM instance, and on the layout of record 015 its power came to
  7.2 mW an SRAM (record 017).

Every SRAM figure is therefore an estimate: the read path's setup and hold,
the SRAM inputs' hold at FF, the scheduled offsets that follow from them,
and the power and IR drop of the SRAM bands.

What the partition abstract leaves out
--------------------------------------

The top is timed in the flow and at sign-off on the partition's Liberty
model. Compared endpoint by endpoint with the flat design at SS and FF in
both modes (record 020), paths inside the top agree within 1 ps, and the
model leaves out:

- the edge at the partition's clock pins, since its arcs assume an ideal
  edge (Clocks, above), which makes outputs optimistic for setup (every
  output at ``func`` SS, by 4.4 to 23.6 ps) and inputs optimistic for hold;
- early delays on outputs, since each output arc carries the late path
  only, so hold across the boundary must be judged flat
  (``u_channel2/lnk_valid`` by 92.8 ps at SS);
- the edge at the partition's data inputs, since setup and hold there are
  single numbers with an ideal edge (every input optimistic for setup at
  SS, by 7.1 to 135.3 ps, the worst behind a 785 ps edge at
  ``u_channel0/rd_shift[2]``);
- the resistance of the top's net at the partition's outputs, so the slew
  that the sign-off checks at the top's loads is about half the flat one
  (285.5 against 551.5 ps at ``u_channel2/scan_out[9]``);
- paths that exist only in ``shift``, since the model is written in
  ``func``;
- bounds set with ``-ignore_clock_latency`` that end at a partition pin,
  such as the reset bounds (Resets, above).

TT was not compared. Record 023 compared release 1.0's layout before its
hold pass (the partition of record 021 in the top of ``103bb08``): paths
inside the top agree within 0.5 ps, partition outputs are optimistic for
setup by up to 8.9 ps at SS and inputs by up to 140.5 ps, and one hold miss
was hidden by the model, at ``u_channel1/scan_in[11]`` (+0.1 ps on the
model, -1.0 ps flat at FF into the link FIFO's first scan flop). The
timing ECO now keeps 5 ps of hold at FF on the model, and that endpoint
read +4.9 ps after it (record 024).

Power
-----

The sign-off measures power at SS on the bench's workload, on the final
netlist with its extracted parasitics. At the top it counts each SRAM and
each partition as a macro, each partition at its own run's figure.

.. list-table::
   :header-rows: 1

   * - level
     - layout
     - power at SS, workload
     - source
   * - ``bsf_channel``
     - tree builder's tree
     - 8.02 mW (clock 2.88 mW, leakage 0.53 mW)
     - record 014, the same in record 018
   * - ``bsf_channel``
     - tree by query
     - 6.94 mW
     - sign-off figures of record 021's partition, the same in record 023 (``runs/signoff.csv``)
   * - ``bsf_top``, with four partitions and 20 SRAMs
     - record 015
     - 187.1 mW, each partition at 8.02 mW
     - record 015
   * - ``bsf_top``, with four partitions and 20 SRAMs
     - record 019
     - 187.6 mW
     - sign-off figures of record 019 (``runs/signoff.csv``)
   * - ``bsf_top``, with four partitions and 20 SRAMs
     - record 022
     - 185.6 mW
     - sign-off figures of record 022 (``runs/signoff.csv``)
   * - ``bsf_top``, with four partitions and 20 SRAMs
     - record 023, release 1.0
     - 186.5 mW (macros 171.8 mW, clock 7.6 mW, leakage 3.5 mW)
     - sign-off figures of record 023 (``runs/signoff.csv``)
   * - ``bsf_top``, with four partitions and 20 SRAMs
     - record 031, release 1.1
     - 185.5 mW, each partition at 6.94 mW
     - sign-off figures of records 030 and 031 (``runs/signoff.csv``)

The records give no split of the top's figure between its own cells, the
SRAMs and the partitions.

What was run and what was not
-----------------------------

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - result
     - record
   * - sign-off, partition
     - tree builder's tree
     - SIGNOFF PASS, setup +16.7 ps, hold +4.1 ps
     - 014, 018
   * - sign-off, partition
     - tree by query
     - SIGNOFF PASS, setup +4.7 ps, hold +2.5 ps
     - 021
   * - sign-off, top
     - commit ``88e3918``, tree builder's tree
     - SIGNOFF OPEN with five pins over the 320 ps slew limit, up to 363 ps on ``cfg_wdata``. Timing met (setup +1.2 ps, hold +2.6 ps), and IR drop, routing, DRC and LVS passed.
     - 019
   * - ``make signoff`` in one piece
     - commit ``04e1740``
     - partition PASS, top FAIL
     - 018
   * - ``make signoff`` in one piece
     - clean clone of ``33a9b6b``
     - partition PASS; top FAIL on setup at SS (-44.2 ps, 74 endpoints), no M5 marker
     - 023
   * - ``make signoff`` after the setup ECO, and ``signoff run --release``
     - ``103bb08``
     - SIGNOFF PASS at both levels (setup +26.7 ps, hold +0.1 ps at the top); release PASS at both; flat hold -1.0 ps at FF on one endpoint
     - 023
   * - ``make signoff`` and ``signoff run --release``, release 1.0
     - ``869808a``
     - SIGNOFF PASS at both levels (top setup +26.7 ps, hold +4.9 ps); release PASS at both (27 and 29 passed); flat timing met; offset table 24 of 24; abstract comparison without a hidden miss; views written
     - 024
   * - ``make signoff`` in one piece and ``signoff run --release``, release 1.0
     - clean clone of ``17507da``
     - SIGNOFF PASS at both levels (top setup +26.7 ps, hold +4.9 ps); release PASS at both (27 and 29 passed); the figures of record 024 to the digit; ``make signoff`` fails only on the top's insertion (metrics-top); views written
     - 025
   * - ``make signoff`` in one piece, release 1.1's first tree
     - clean clone of ``9003dca``
     - stopped in the top's detailed routing to end the session; no verdict
     - 027
   * - ``make signoff`` in one piece, half buffers driving the band trees
     - clean clone of ``8e71b0a``
     - partition PASS; top FAIL on drc (178 width markers), slack (hold at FF) and electrical (slew)
     - 028
   * - the tree with feeds, in stages on record 028's placement and release 1.0's partition
     - ``b832842``, ``c23ee44``
     - SIGNOFF PASS at both levels (top setup +11.9 ps, hold +4.9 ps); flat timing met; offset table 24 of 24; abstract comparison without a hidden miss
     - 029
   * - ``make signoff`` in one piece, release 1.1
     - clean clone of ``2fd04e1``
     - SIGNOFF PASS at both levels; ``make signoff`` fails only on the top's insertion; partition release PASS (27 passed); the top's release run stopped with the session, no verdict
     - 030
   * - ``make signoff`` in one piece and ``signoff run --release``, release 1.1
     - clean clone of ``de1eb3d``
     - SIGNOFF PASS at both levels (top setup +11.9 ps, hold +4.9 ps); release PASS at both (27 and 29 passed) after a first top release run that started before the partition's sign-off had ended and failed on ``levels`` and ``record``; the figures of record 030 to the digit; ``make signoff`` fails only on the top's insertion (metrics-top); views written
     - 031
   * - ``make signoff`` in one piece, release 1.2's candidate
     - clean clone of ``ce1fd7b``
     - partition SIGNOFF PASS (26 passed); top SIGNOFF FAIL on drc alone (four M6.W.3 markers on the split's net), setup +14.3 ps, hold +6.5 ps; top insertion 347.3 ps at SS, met; every project script passed; no release run, no views
     - 033
   * - ``make signoff`` in one piece and ``signoff run --release``, release 1.2
     - clean clone of ``3a4e22c``
     - SIGNOFF PASS at both levels (top setup +16.8 ps, hold +6.7 ps); release PASS at both (27 and 29 passed); ``make signoff`` exits 0, every project script passing; top insertion 348.0 ps at SS; views written
     - 035
   * - ``make signoff`` in one piece, layout for the kit's wire rules
     - clean clone of ``0d39250``
     - partition SIGNOFF PASS (26 passed); top SIGNOFF FAIL on hold at FF alone (-0.85 ps, ``ing_data[7]`` to ``u_ingest.beat_data[7]``); partition utilization 52.51%, over its window; stopped in flat timing
     - 046
   * - ``make signoff`` from the top's ECO on, ``signoff run --release``, views
     - same clone at ``c55a94b``
     - SIGNOFF PASS at both levels (top setup +19.7 ps, hold +0.7 ps); release PASS at both (27 and 29 passed); views written (31); ``make signoff`` fails on the partition's utilization (52.51%) and on ``make layout-rules`` (M1.S.2: 15 gaps of 18 nm in the partition, 116 at the top); flat timing met, no miss hidden by the abstract
     - 046
   * - ``make signoff`` in one piece, with the pin-notch blockages
     - clean clone of ``987a267``
     - partition SIGNOFF PASS (26 passed), release PASS (27 passed); top SIGNOFF FAIL on ``clocks`` alone (clock pin slew 62.8 ps at TT on 10 pins, limit 60), setup +17.1 ps, hold +5.1 ps; ``make layout-rules`` no marker at either level; top DRC on the windows of ``--seed 4`` passed; partition utilization 52.51%; top release run stopped; views written (31)
     - 047
   * - ``make signoff`` from the top's clock tree, ``signoff run --release``, views
     - clean clone of ``2114810`` on record 047's build
     - SIGNOFF PASS at both levels (top setup +21.7 ps, hold +4.6 ps, clock pin slew at TT 40.3 ps); release PASS at both (27 and 29 passed); ``make layout-rules`` no marker at either level; top DRC on the windows of ``--seed 4`` passed; partition utilization 52.51%; views written (31)
     - 048
   * - flat timing, both levels
     - record 019
     - setup -16.1 ps at SS on one endpoint (``u_channel0/evt_overflow`` to ``u_status.event_any_q``), hold met
     - 019
   * - abstract against flat
     - record 019 top, record 018 partition
     - one setup miss hidden by the model, none the other way
     - 020
   * - scan flush
     - records 014 to 019
     - every chain at both levels
     - 016, 018, 019
   * - clock and area scripts
     - records 018, 019, 021
     - top skew, insertion and SRAM offsets miss their targets. The partition's tree meets 80 ps of skew and 350 ps of insertion, and misses the plan's 110 to 170 ps by 15 ps.
     - 018, 019, 021
   * - bench, coverage, mutants, proofs of the three survivors
     - RTL
     - pass
     - 101

Not run or not covered:

- No run built release 1.1's design from a commit after ``de1eb3d``;
  those commits change documents and records.
- Release 1.0's routed trunk was not measured net by net with ``make
  trunk-table``; its stages are known from record 022's reading (39 to
  41 ps a BUFx24 stage of 106 to 110 um at SS).
- The DRC deck ran on 202 of the top's 1,007 windows (record 019) and 36 of
  the partition's 91 (record 014), as the sign-off draws them; on records
  047's and 048's tops it also ran on the 198 of 988 windows that ``--seed
  4`` draws.
- The sign-off's DRC runs the flow's deck on drawn windows only; ``make
  layout-rules`` covers the whole GDS for the W.3 width rules of M4 to M7
  and the spacing rules by edge length of M1 to M3, M8 and M9, and no
  other rule (specification, Implementation, Wire rules beyond the deck).
- The antenna check is not applicable, since the kit has no antenna rules.
- No SRAM layout exists in the views, so DRC, LVS and extraction of the top
  do not cover the SRAMs, and their timing comes from a typical view only.
- The views' SPEF has no corner-specific extraction.
