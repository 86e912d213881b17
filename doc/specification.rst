Fils-BSF specification
======================

Fils-BSF is the beamlet stream formatter of a multi-beam wafer writer's
blanking data chip. It takes a 256-bit stream of 4-bit gray pixels and turns
it into four blanker link streams, one for each channel of 4,096 beamlets, at
64 pixels per core cycle. We build it in ASAP7 at a 1.125 GHz core clock
(888.9 ps) as a top level, ``bsf_top``, and one channel partition,
``bsf_channel``, hardened once and placed four times. Ports, registers,
packet formats and the link frame are specified in the interface note; this
note gives the structure, the pipeline, the clocks and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - contents
   * - top
     - ``bsf_top``
     - ingest parser, configuration decoder, status stream, one window unit per channel (tile writer, reader, 4 tile SRAMs, map SRAM, word select), stage-position interpolator, four ``bsf_channel`` instances
   * - partition
     - ``bsf_channel``
     - landing register, resampling shifter, gearbox, two corner-turn buffers, remap crossbar, slice encoder, link framer, asynchronous link FIFO

``bsf_channel`` is instantiated four times with no parameter override.
``COLUMNS`` (16 planned, 12 to 16 accepted) is a package constant of
``bsf_pkg``, set by the ``BSF_COLUMNS`` define, and both levels read it.

Wrappers
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - wrapper
     - contents
   * - ``bsf_sram_256x64``
     - ``fakeram_256x64``, single port, one read or write per cycle, read data in the cycle after the address
   * - ``bsf_clock_gate``
     - ``ICGx1_ASAP7_75t_R``: enable latched while the clock is low, test enable from ``scan_en``
   * - ``bsf_sync``
     - two-flop synchronizer for a level or a Gray-coded bus
   * - ``bsf_reset_sync``
     - two-flop reset synchronizer, asynchronous assertion, synchronous release, bypassed by ``test_mode``

The reset synchronizers are the only flops with an asynchronous reset. Every
other flop has a synchronous reset or none, because the kit's scan flops have
no reset pin. Each wide pipeline stage that has an enable is clocked through
a ``bsf_clock_gate``.

Data flow
---------

A pixel beat carries 16 pixels for each channel. Each channel's lane goes to
that channel's window unit, where the tile writer stores it in the ring of the
half that the beat belongs to. The interface note defines the pixel stream,
the two halves and the ring of 512 words per half.

Tile storage. Each channel has four tile SRAMs, one for each half and word
parity. Ring word ``r`` of half ``h`` is stored in SRAM ``(h, r[0])`` at address
``r[8:1]``, so bank 0 is addresses 0 to 127 and bank 1 is 128 to 255 of every
SRAM, and the reader's two words ``w`` and ``w+1`` always lie in the two
SRAMs of one half. The low-half SRAMs are read only in even cycles and the
high-half SRAMs only in odd cycles. The writer writes a low-half word in a
cycle in which the low-half SRAMs are not read, and a high-half word likewise,
so a word waits at most one cycle in the writer's queue and reads and writes
never meet on an SRAM port. The seam between banks needs no copy, because
the reader can read the first word of the bank being filled as soon as it has
been written.

This replaces the per-bank ping and pong SRAM pairs of the first plan, in
which the reader held both SRAMs of a bank every cycle. There, the two halves
of one frame needed words of both banks at once (with the halves 128 words
apart in one stream), and a bank could not be read while it was refilled,
which cost about 20 cycles of ingest in every 512.

Reader. Each channel's reader issues one read per cycle while the channel
runs and its data is available: the low half in even cycles and the high half
in odd cycles. A read of half ``h`` fetches words ``w`` and ``w+1`` at the
channel position of the previous cycle. The word select at the top puts word
``w`` on ``rd_tile[63:0]`` and ``w+1`` on ``rd_tile[127:64]`` whatever their
parity, and forces edge words to 0 while the channel drains. Every read that
completes an input row also reads the map word of the output row that the
corner-turn will emit with it (map address ``128h + ((r - 16) mod 128)`` for
input row ``r``), so the map word travels with the tile data and stays in step
with the corner-turn through stalls and gearbox gaps. We therefore state the
map-read delay in rows (16), not in cycles.

Drain. A draining channel that has made no read since its start issues its
first read once word ``w`` or ``w+1`` of the low half is available, or once
its stage has crossed ring word 0 since the drain began, and one that has
received no pixel beat since its start stops at once (Fils-BSF interface,
Channel states and Reader). Each channel's lap (bits ``[39:21]`` of
accumulator plus OFFSET) is registered beside its channel position, and a
change of it marks the crossing at any speed and in either direction. The reader flags the first input row
completed by a read with an edge word and stops the channel when row 15 of
the following frame is complete, which ends the drain as the interface note
defines it (Link frames).

Partition. Each read lands in the partition and goes through the resampler
(funnel shift and two-tap interpolation), the gearbox (a wire at 16 columns),
the corner-turn buffer of its half, the crossbar and the slice encoder. The
framer latches each low-half output row, writes it with the following
high-half row as one 128-bit link word, and puts a header ahead of every 128
data words. The link FIFO carries the words to ``lnk_clk``.

Rates. At 16 columns each half gives one 16-pixel row every two cycles, so a
channel produces 16 beamlet values a cycle and the four channels 64, matching
the ingest's 64 pixels a beat. A frame of 4,096 beamlets takes 256 cycles and
129 link words, which is 129 x 1.333 ns = 172 ns of link time against 227.6 ns
of frame time (76%), so the FIFO does not fill in steady state. With COLUMNS
below 16 the gearbox gives a row on COLUMNS/16 of the reads, a frame takes
4,096 / COLUMNS cycles, and the writer stalls the ingest to match through its
bank rule.

Status stream. ``bsf_status`` keeps a pending flag for each channel and event
code and a queue of 16 entries. An entry holds one word of a read response
or one event group, which is the set of flags pending at the edge that
queues it and takes one entry however many events it holds. The edge that
queues a response queues the pending flags first, as a group. Any other edge
queues them only while the queue has the room that the Fils-BSF interface
(Status stream) leaves for events, so a stream of events cannot hold the
ingest. The port sends a group as one event word per flag and frees its
entry with the last word.

Position
--------

The stage-position interpolator sits at the south edge. ``pos_sample`` is
taken into a 40-bit holding register on ``pos_clk`` and a toggle changes. The
toggle passes through ``bsf_sync`` into ``core_clk``, and an edge detector
loads the held sample into the core-side sample register. In the cycle after,
the accumulator loads sample plus CORRECTION, and otherwise it adds VELOCITY.
Both operands go through one select into one 40-bit adder, so the accumulator
is one cycle. Each channel then adds its OFFSET into its channel position
(bits 20 to 0 only, since bits 20 to 8 are the ring pixel and 7 to 5 the
fraction).

The edge detector ignores the toggle during a core reset and for three
cycles after, and reloads its reference from the synchronizer. The toggle
is cleared by the core reset alone, through a reset synchronizer of
``core_rst_n`` in ``pos_clk``, while the core side is held in reset. The
position reset is synchronized into ``pos_clk`` alone and does not cross
into ``core_clk``. It keeps the holding register and the toggle from taking
samples but leaves both as they are, so the core side never sees it.

Pipeline
--------

Cycle numbers count from the capture of a sample (cycle 0) and match the read
issued in cycle 3. Registers are named as in the RTL.

.. list-table::
   :header-rows: 1

   * - cycle
     - register
     - unit
     - place
   * - 0
     - ``pos_sample_q``, ``pos_load_q``
     - ``bsf_position``
     - top, south
   * - 1
     - ``acc_q``
     - ``bsf_position``
     - top, south
   * - 2
     - ``chpos_q``
     - ``bsf_position`` (one per channel)
     - top, channel band
   * - 3
     - ``sram_addr_q``, ``sram_ce_q``, ``sram_we_q``, ``sram_wd_q``
     - ``bsf_window``
     - top, beside the SRAM pins
   * - 4
     - SRAM output; ``sel_*_q`` and ``rd_*_q`` (to the partition ports)
     - ``bsf_window``
     - SRAM, top
   * - 5
     - ``land_*_q``
     - ``bsf_land``
     - partition, west edge
   * - 6
     - ``fun_pix_q``, the funnel register and first resampler register
     - ``bsf_resampler``
     - partition
   * - 7
     - ``int_pix_q``
     - ``bsf_resampler``
     - partition
   * - 7 to 8
     - corner-turn buffer written at the end of cycle 7; ``ct_row_q`` holds the output row in cycle 8
     - ``bsf_corner_turn`` (one per half)
     - partition
   * - 9
     - ``xb_row_q``
     - ``bsf_crossbar``
     - partition
   * - 10
     - ``enc_row_q``
     - ``bsf_slice_encoder``
     - partition
   * - 11
     - ``frm_low_q``, ``frm_word_q``; FIFO write at the end of cycle 11
     - ``bsf_framer``
     - partition, east
   * - link
     - ``lnk_data_q``, ``lnk_valid_q``, ``lnk_sof_q``
     - ``bsf_link_fifo``
     - partition, east edge

With 16 columns the gearbox is left out by a generate block in
``bsf_channel``. With fewer columns it adds the row register ``gbx_row_q``
between cycles 7 and 8, and every later cycle moves by one. The map word
follows the same registers from the landing register to the crossbar input.
The framer's word register ``frm_word_q`` holds the header in the low-half
row's cycle 11 and the data word in the high-half row's cycle 11, and the FIFO
entry is written at the end of that cycle. The time stamp counter
(``landing_count_q``) runs two cycles behind the core cycle count (three with
the gearbox), so the stamp needs no subtractor.

Fixed latencies:

.. list-table::
   :header-rows: 1

   * - latency
     - cycles
     - limit
   * - position accumulator (captured sample to ``acc_q``)
     - 1
     - 1
   * - captured sample to the funnel register (SRAM read included)
     - 6
     - 10

The four spare cycles are kept for repeater flops on long top-level runs,
which the floorplan is meant to avoid.

Read-side settings
------------------

OFFSET, the dose table and FRAME_TAG are shadowed as the interface note
states. The top keeps, per channel, the pending flag, its bank tag, the armed
flag and the pending OFFSET, and marks the committing read with ``rd_commit``.
Configuration accesses reach the partition's ``cfg_*`` ports two cycles
after the command executes. The top sends a COMMIT in the access slot of
every stop (the cycle in which STOP executes or the drain's last read is
issued) and in that of the cycle after every write to a stopped channel,
so no COMMIT waits. If the channel's own access holds that slot, the COMMIT
rides it with bit 4 of the partition address set, and the partition
commits before the access: a READ so marked returns the committed shadow
values, and a write so marked joins the shadow after the capture. A READ
of a stopped channel therefore never reaches the partition ahead of the
COMMIT that it must see.

The partition keeps shadow, staged, captured and in-force copies of its
registers. When a read with ``rd_commit`` lands, the shadow is copied into
the staged copy, and the staged copy is put in force at the next output frame boundary.
That is exactly the frame whose first input row the read completes, because
output frame ``k`` begins 16 rows after input row ``128k``. The staged copy
keeps a write that arrives between the committing read and the boundary out
of that frame, so the top must present every shadowed write of the pending
set on the ``cfg_*`` ports by the cycle in which the committing read is on
the ``rd_*`` ports (the top forwards a write in cycle ``t+2`` for a beat
accepted at the end of cycle ``t``, well ahead of it). The dose table
switches when that frame's first row reaches the slice encoder, and
FRAME_TAG in that frame's header.

The partition's COMMIT copies the shadow at once into the captured copy,
which READs return from then on. The captured copy goes into the dose table
and header in use 14 cycles after the COMMIT, when the rows read before the
stop have left the slice encoder and the framer, so no row read before the stop is encoded or
framed with it. A staged set whose
frame boundary never came is dropped when the first read after the next
start lands, because the stop's COMMIT has already put the shadow in force.

Resets
------

Each domain's reset is asserted asynchronously and released synchronously by
its own ``bsf_reset_sync``. Each handshake output is ANDed with its domain's
synchronized reset, which falls with the asynchronous assertion, so no
transfer completes in the cycle in which a reset is asserted. That path is
timed as a reset-to-output path. The partition synchronizes ``core_rst_n``
itself, from the same top pin as the top's own synchronizer.

.. list-table::
   :header-rows: 1

   * - reset alone
     - what it does
   * - ``core_rst_n``
     - resets the top and the core side of every partition: channels stopped, registers at their reset values, accumulator 0, status queue and event flags cleared; every link FIFO is cleared on both sides and ``lnk_valid`` stays low until both sides are out of reset; the position toggle is cleared, and no sample is taken until the third ``pos_clk`` edge after the pin rises
   * - ``lnk_rst_nN``
     - clears channel N's link FIFO on both sides through the reset synchronizer of each side; the framer drops words up to the next frame boundary and resumes with a header
   * - ``pos_rst_n``
     - stops samples from being taken but leaves the holding register and toggle as they are; it does not cross into ``core_clk``, so no sample is loaded or blanked by it, and the accumulator goes on extrapolating

No port accepts a transfer while the logic behind it is in reset: ``ing_ready``
and ``sts_valid`` are low during a core reset, ``lnk_validN`` during a link or
core reset, and ``pos_valid`` is ignored during a position reset.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period (func)
     - setup uncertainty
     - hold uncertainty
   * - ``core_clk``
     - 888.9 ps
     - 27 ps
     - 8 ps
   * - ``lnk_clk0`` .. ``lnk_clk3`` (partition ``lnk_clk``)
     - 1,333.3 ps
     - 40 ps
     - 8 ps
   * - ``pos_clk``
     - 20 ns
     - 40 ps
     - 8 ps

In ``shift`` every clock is 10 ns. The clocks are asynchronous to each other.
Crossings are the position toggle (synchronizer, with the held sample as
qualified data), the link FIFO pointers (Gray code through synchronizers,
with the FIFO words as qualified data) and the reset synchronizers.

core_clk enters at the south-west corner beside the keep-out. Both levels
build its tree by query before the tree builder runs, and the tree builder
then builds the other clocks (``lnk_clk``, ``pos_clk``) alone.

- Trunk (top). A BUFx24 root beside the pin, BUFx12f repeaters north along
  the west strip and east through the gap between the second and third
  bands, no more than 200 um apart, to a BUFx24 split at mid-height, then a
  BUFx24 half buffer on a spine 16 um west of the partitions' clock pins at
  the middle of each pair of bands. Clock nets that drive no register route
  on M6 and M7 only, so the trunk runs on M7 up and down and on M6 across;
  nets between buffers whose pins lie within 20 um (the delay chains and
  the clock gates' outputs) take the signal layers, since a via stack up
  to M6 and down again at both ends of a 2 um net gains nothing and
  crowds the router (record 028).
  The trunk's single-load stages and the split route wide on M6 and M7,
  at twice the spacing and five times the minimum width (0.16 um): the
  width of an M6 or M7 wire across its direction may be no even multiple
  of the minimum, on a piece of any length (ASAP7 PDK Design Rule Manual,
  M6.W.3 and M7.W.3), and the technology LEF's width table allows 0.032,
  0.16 um and wider. Up to record 045 they took twice the width, which
  breaks the rule along their whole length; the flow's deck measures it
  only on pieces shorter than 0.64 um and saw the short jogs alone (design
  review R83). A jog on M5 keeps the default width, since a wide wire that
  turns on M5 leaves a patch that M5's rectangle-only rule rejects (record
  022). Every other clock net above the branches (the half buffers' nets,
  the feeds and the roots) routes at the default width and twice the
  spacing: where a net branches, the router leaves short wide jogs across
  the preferred direction (M6.W.3 and M7.W.3, 178 markers at twice the
  width in record 028). In release 1.2's candidate (record 033) a module
  gate's clock net, which now drives its leaves across 40 um on the clock
  layers, ran on the split's M7 column, and the split stepped around it
  with two wide M6 jogs (four M6.W.3 markers, design review R49). The
  split therefore takes a rule of its own, wide on M7 and the default
  width on M6 and below (record 034).
- Half buffers. Each drives a BUFx6f tap 3 um west of each of its two
  partitions' clock pins, which drives that pin alone, and two BUFx24 feeds
  for each of its two bands. The taps stand off the spine's column, so
  that the half buffers' runs to them do not share the column of the
  split's runs: in release 1.1 the taps stood on the spine and the router
  moved the wide split onto M5 at the default width (52.3 and 52.8 ps for
  131 um at SS against about 35 on wide M7; design review R39). A tap is
  kept between the half buffer and the pin: with the pins on the half
  buffer's own net, the placement estimate read that net at the signal
  layers' resistance (86 to 133 ps of slew at its far loads; 54 to 68 ps
  with the clock layer's figures, record 032). We take the cause to be the
  partition's clock pin, which its Liberty view makes a register clock pin
  (it has setup and hold arcs), so that a net reaching it counts as a leaf
  net; how the global router would layer such a net was not tried.
- Feeds. A band's loads are split by position between two feeds, each at
  the centre of its loads. A feed drives band roots and one BUFx12f beside
  each of its SRAM clock pins (25 fF each), so that the feed's net carries
  buffer inputs rather than SRAM pins (record 023). The SRAM pins are then
  two cells ahead of the registers' leaf buffers. Release 1.1's single feed
  of the ingest's band drove 14 loads across the band.
- Band trees (top). Below a root every register sees two cells: a module
  gate (ICGx4) or a branch buffer (BUFx24), then a leaf buffer (BUFx12f, at
  most 24 registers within 24 um). Roots take at most six loads within
  60 um and stand at the centre of them. Branches take at most eight leaves
  within 40 um, and a module gate at most four leaves (six up to release
  1.2). A module gate with more leaves is copied: each copy shares the
  gate's enable and test enable and drives one cluster of its leaves, so
  that the ingest's beat gate, whose 32 leaf buffers spread across the
  ingest, becomes the gate and its copies (eleven in release 1.2), each on
  a root like any other gate. At release 1.3's outline a limit of six gave
  the beat gate a copy of six leaves that came 10 ps after release 1.2's
  latest copy and set the balance's aim (record 036). Release 1.1 had a third cell (a rib or a gate, then a
  branch) between the root and the leaf, and hung the beat gate and a gate
  buffer on the feed, whose leaves came about 20 ps after every other leaf.
  The branch and gate nets route at the default rule, since at twice the
  width their drops to the leaf buffers broke M6's rectangle-only rule at
  the vias (record 028).
- Partition tree. Below its root, beside the clock pin, every register sees
  four cells: a spine buffer or a large module gate, then a module gate, a
  rib buffer or a gate buffer, then a branch buffer, then a leaf buffer or
  an inferred clock gate, which stands in place of a leaf buffer (record
  021). It is release 1.1's tree.

After the trees are built, the balance aims every leaf of the top at 5 ps
before the latest leaf: a leaf whose output comes more than 5 ps before
that aim gets one BUFx12f delay buffer for each 14 ps, rounded, by which it
falls short of it, so that it lands within about 7 ps of the aim and the
port registers of one interface share one arrival. The balance reads the placement estimate, which reads a leaf
behind a delay chain 10 to 13 ps earlier, against the unpadded leaves, than
the routed tree: release 1.1's padded leaves came up to 12.7 ps after its
latest unpadded leaf, extracted (388.2 against 375.5 ps at SS, record 031).

Trunk stage. With a repeater every L um and the wire as a distributed RC
line, a stage takes the buffer's delay at the load of the wire and the next
input, read from the Liberty tables at the slew that the stage itself
passes on, plus 0.38 RC of the wire and 0.69 R times the next input's
capacitance. The platform's layer figures give M5 19.3 ohm/um and M7
12.5 ohm/um at their default widths, with 0.17 and 0.15 fF/um, and a wire
of twice the width halves the resistance. scripts/trunk_stage.py tabulates
the stage for BUFx12f, BUFx16f and BUFx24 at SLVT and BUFx24 at LVT from 50
to 300 um. It takes the whole wire capacitance as the buffer's load, which
overstates the delay of a long stage, so it reads 46 ps per 100 um for the
106 um M5 stages that measured 38 ps extracted (record 022). The
candidates, in ps per 100 um:

.. list-table::
   :header-rows: 1

   * - stage
     - SS
     - FF
     - edge at SS
   * - BUFx24, 100 um of M5 (release 1.0)
     - 52.4
     - 40.9
     - 52 ps
   * - BUFx12f, 100 um of M5
     - 45.6
     - 36.1
     - 53 ps
   * - BUFx24, 200 um of wide M7
     - 28.0
     - 21.5
     - 56 ps
   * - BUFx12f, 175 um of wide M7
     - 25.3
     - 19.0
     - 49 ps
   * - BUFx12f, 200 um of wide M7
     - 25.3
     - 19.4
     - 59 ps

On wide M7 the delay per 100 um is flat from 150 to 225 um, and the stage
is mostly the buffer's own delay, so we take BUFx12f at up to 200 um, the
longest stage whose edge stays under 60 ps. The trunk's 323 um from the pin
to the split then takes two repeater stages where M5 took three. The
placement estimate reads clock nets that drive no register on M7 at its
default width (flow/scripts/set_rc.tcl), the width of all of them but the
three wide trunk nets.

The table reads wide M7 at twice the width, the trunk's width up to record
045. At 0.16 um (Clocking), in an STA session on record 046's first
routed top at SS, the repeater's output comes 35.4 ps after the root's
over 151 um of wide M7; the split's
net ran 129.9 um on M5 at the default width beside 129.2 um of wide M7,
and the half buffers' inputs came 53 ps after the split's (35 ps in the
plan). ``make trunk-table`` was not run on record 046's databases.

core_clk budget
~~~~~~~~~~~~~~~

Release 1.2 plans the core_clk arrivals of both levels as one budget,
counted from the ``core_clk`` pin, nominal (no derates), at SS and FF. The
budget was first written from release 1.1's extracted stages (record 031)
and this tree's global routes (record 032) while release 1.2's build ran,
not before it. A review of that first plan by a reader who had no part in
it (design review, R43 to R48) found that its half-buffer figure, 161 ps at
SS from the split's runs on wide M7, had no measurement behind it: on
global routes the split's stage read 49.4 to 50.5 ps, not 35. The table
gives each stage as extracted in release 1.2's build (record 033, ``make
clock-levels``) beside the first plan. The split's runs are on wide M7
(260.4 um) as planned, but each half buffer now drives six loads (two taps
and four feeds), and its stage takes 54.4 to 55.9 ps at SS.

.. list-table::
   :header-rows: 1

   * - stage
     - cells and loads
     - SS (ps)
     - FF (ps)
     - first plan, SS (ps)
   * - trunk root
     - BUFx24 beside the pin
     - 29.9
     - 18.1
     - 30
   * - trunk repeater
     - BUFx12f, wide M7 north, then M6 east
     - 68.9
     - 48.6
     - 69
   * - split
     - BUFx24 at mid-height, two 131 um runs on wide M7
     - 120.9
     - 88.3
     - 126
   * - half buffers
     - BUFx24, two taps and four feeds each
     - 175.3 to 176.8
     - 129.1 to 130.7
     - 161
   * - taps and partition clock pins
     - BUFx6f 3 um from each pin
     - 209.3 to 214.7
     - 155.1 to 160.4
     - 199 to 206
   * - feeds
     - BUFx24, two a band, at the centre of their loads
     - 221.5 to 237.0
     - 163.7 to 177.3
     - 212 to 227
   * - band roots
     - BUFx24, up to six loads within 60 um
     - 251.5 to 277.5
     - 185.3 to 207.4
     - 245 to 270
   * - gates, gate copies, branches
     - ICGx4 or BUFx24, up to six or eight leaves
     - 278.0 to 310.7
     - 203.4 to 228.9
     - 273 to 308
   * - leaf buffers, after the balance
     - BUFx12f, up to 24 registers within 24 um
     - 319.4 to 338.1
     - 230.5 to 246.6
     - 318 to 334
   * - top registers
     - 3,544
     - 320.6 to 347.3
     - 231.7 to 254.7
     - 319 to 344
   * - SRAM clock pins
     - BUFx12f on each pin, on its feed
     - 251.6 to 275.1
     - 183.9 to 204.2
     - 244 to 268
   * - partition root
     - BUFx24 beside the pin
     - pin + 31.0
     - pin + 18.3
     - pin + 31
   * - partition, corner turns (2,048 registers)
     - large gate, gate buffer on 20 branches, branch, inferred gate
     - pin + 160.9 to 184.5
     - pin + 106.7 to 129.4
     - same
   * - partition, module gates below spines (2,236)
     - spine, gate, branch, leaf
     - pin + 133.2 to 163.2
     - pin + 88.8 to 115.3
     - same
   * - partition, ungated (155) and gate with gate buffer (128)
     - spine, rib, branch, leaf; gate, gate buffer, branch, leaf
     - pin + 152.5 to 177.7
     - pin + 104.3 to 125.9
     - same
   * - partition registers
     - 4,567 a copy, 18,268 in all
     - 342.5 to 399.2
     - 243.9 to 289.8
     - 332 to 391

The stage figures are late arrivals (max analysis), as ``make
clock-levels`` prints them on its GROUP lines. With no derate set, the early
arrival (min analysis) still comes sooner, because the ASAP7 Liberty gives
each input pin a capacitance range, and the min analysis loads every net
with its low end and the max analysis with its high end. In release 1.2 the
early arrival comes 6.2 to 6.6 ps sooner at the partition pins, 7.5 to
8.9 ps at the SRAM clock pins and 10.4 to 15.1 ps at the top's registers at
SS (4.3 to 4.7, 5.3 to 6.3 and 7.0 to 10.1 ps at FF). With the ranges taken
out of the Liberty the two arrivals are equal on every traced clock path,
at both corners (record 037). So the top's earliest register reads 320.5 ps
on a GROUP line (the late arrival of ``write_beat_q[8]``) and 307.9 ps in
the clock report (the early arrival of ``sram_wd_q[88]``, whose late
arrival is 322.0 ps), and the SRAM and partition pins read half their split
later on the GROUP lines than in the offset table. The SINKS lines of
``make clock-levels`` give each kind of sink at its early, late and mean
arrival, and these equal the clock report's and the offset table's
figures.

The partition's rows are release 1.1's tree (record 031), which release
1.2 keeps. The figures that the budget must meet are judged as the clock
report (``make metrics``) measures them: a window runs from the earliest
early edge to the latest late edge, and a pin or an SRAM offset is judged
at the midpoint of its two edges. The top's earliest register is then
307.9 ps at SS and 223.7 ps at FF (record 033); the first plan took it as
0.95 x 319 = 303 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - budget line
     - first plan, SS
     - SS (record 033)
     - margin to the line
     - FF (record 033)
     - margin
   * - top insertion (latest top register)
     - 350 ps
     - 340 ps
     - 344 ps
     - 347.3 ps
     - -7.3 ps (2.7 to the limit)
     - 254.7 ps
     - 85.3 ps
   * - top skew
     - 80 ps
     - 70 ps
     - 41 ps
     - 39.4 ps
     - 30.6 ps
     - 31.0 ps
     - 39.0 ps
   * - hierarchy skew (latest partition register less earliest top register)
     - 100 ps
     - 90 ps
     - 88 ps
     - 91.2 ps
     - -1.2 ps (8.8 to the limit)
     - 66.0 ps
     - 24.0 ps
   * - partition registers below the pin
     - 350 ps
     - 350 ps
     - 185 ps
     - 184.5 ps
     - 165.5 ps
     - 129.4 ps
     - 220.6 ps
   * - partition skew
     - 80 ps
     - 80 ps
     - 59 ps
     - 59.4 ps
     - 20.6 ps
     - 45.3 ps
     - 34.7 ps
   * - partition pins against plan (205 / 155 ps, midpoints)
     - 20 ps
     - 20 ps
     - -6 to +1 ps
     - +1.2 to +6.4 ps
     - 13.6 ps
     - -2.1 to +3.0 ps
     - 17.0 ps
   * - SRAM pins against plan (median - 100 / - 70 ps)
     - 20 ps
     - 20 ps
     - -11 to +13 ps
     - -15.0 to +8.0 ps
     - 5.0 ps
     - -10.7 to +9.2 ps
     - 9.3 ps

Release 1.2 meets every limit at SS and FF, and misses two of the budget's
own lines at SS: the top's insertion by 7.3 ps and the hierarchy skew by
1.2 ps in record 033, and by 8.0 and 1.1 ps in the signed-off release
(record 035, where every stage of the table reads within 0.7 ps of record
033's at SS and 1.2 ps at FF, and the top's latest register comes at
348.0 ps). Both come from the half buffers' stage (F1 of the review, R43).
The two bind each other through the balance: every top leaf padded
towards the latest one moves the top's earliest register, and with it the
hierarchy skew, by as much as the latest. The balance therefore aims 5 ps
under the latest leaf (on global routes, aiming 5 ps lower moved the top's
earliest and latest registers by 5.8 and 5.5 ps, record 032). The SRAM
offsets count from the median over both levels' registers: 84% of the
registers are the partitions', and the top's all lie below the partitions'
median, so the median sits near the partitions' 40th percentile. The
partition's internal window stays 120 to 190 ps at SS, the plan against
which its own tree is judged.

The binding relation is the hierarchy limit. The top's earliest register
may come no earlier than the partitions' latest less 100 ps, and its latest
no later than 350 ps, so the top's window and the partition's late end
together decide both figures. Release 1.1's top registers sat at the
partition pin + about 147 to 176 ps, a tree as deep as the partition's
(pin + 133 to 185 ps); release 1.2's sit at pin + about 109 to 135 ps, one
cell level shallower, with the pins about 8 ps earlier. Closing the two
lines that release 1.2 misses needs about 8 ps above the half buffers
(which moves the pins and the top's registers together and leaves the
hierarchy skew alone), or the partitions' latest registers earlier: the
corner turns' gate buffer drives 20 branches, and the next latest group
ends at pin + 177.7 ps.

What moves with it (record 033 against release 1.1, SS). The top's
registers come about 46 to 49 ps earlier and the partition pins about 8 ps
earlier, so paths from a partition to the top's registers lose about
40 ps of setup, and the worst pair across the two windows loses the
hierarchy skew: ``u_channel0/cfg_rvalid`` to the status entries, +11.9 ps
in release 1.1, read -4.6 ps before the timing ECO and +14.3 ps after its
28 SLVT swaps. Paths from the top into a partition gain as much setup and
lose as much hold at FF. The SRAM clock pins move with the feeds, about
3 ps, so the window registers that drive the SRAM inputs come about
45 ps nearer the SRAM clock: the SRAM inputs' worst hold at FF, +55.2 ps in
release 1.1, reads +25.9 ps, still without hold buffers (nominal, record
033). The landing registers in the partition come about 5 ps nearer the
SRAM clock, which adds as much hold margin to the read data and takes as
much of its setup slack. The partition's port budgets count from its own
registers and do not move.

The budget of a core path between two registers of one window is 888.9 -
27 (uncertainty) - 5% OCV on both clock paths beyond their common trunk
(about 20 ps) - the window's spread of up to 100 ps, about 740 ps, or about
610 ps of logic and wire once clock-to-output and setup are taken off.
Paths from a partition to the top's registers start in the partition's
window and end in the top's earlier one: the top's registers lie at about
pin + 109 to 135 ps at SS and the partition's at pin + 133 to 185 ps, so
such a path loses up to the hierarchy skew, 91.2 ps, of that budget.

The SRAM offset gives the SRAM inputs their 50 ps of hold. Against the
window registers that drive them, the SRAM clock comes about 45 to 95 ps
early at SS and 30 to 70 ps early at FF (record 033; release 1.1: 90 to
140 and 60 to 100 ps). The SRAM's read data reaches the landing
registers, which sit about 90 ps after the SRAM clock, with a hold
margin of its clock-to-output (about 196 ps after the 10% derate of its
typical view) less those 90 ps, and about 440 ps of setup slack at
SS. The offset is buffer delay, so it shrinks with the buffers at FF, and
the offset table plans each corner. The median that the offsets count
from is over both levels' registers and is 84% partition registers, so any
change to the partition's tree moves every offset.

At the release 1.3 outline (Floorplan) the tree keeps every stage and
cell and only its wires shorten. The split stands 16 um west of the
partitions' clock pins at x = 97.5 um (release 1.2: 99.6 um) and at
mid-height between the second and third partition pins, about y = 258 um
(262 um), so the trunk from the pin at y = 51 um shortens from about 311 to
305 um. The split's runs to the half buffers are one band pitch, 129.6 um
(131.8 um), and the half buffers' runs to the taps half a band pitch. Each
band is 2.16 um lower, so the feeds, roots and branches see about 2% less
wire. At about 25 ps per 100 um for a BUFx12f on wide M7 (Trunk stage
below) and about 30 ps per 100 um for the split's BUFx24 on two branches,
the trunk gains about 1.6 ps, the split about 0.7 ps and the half buffers'
runs about 0.3 ps at SS, about 2.6 ps in all (2.0 ps at FF). That moves
the partition pins, the SRAM pins and the top's registers alike, and
leaves the hierarchy skew and the offsets alone. Inside the partition the
spines and branches shorten by about 1.7%, which takes about 1 ps off its
latest registers.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - budget line
     - release 1.2, SS
     - expected, SS
     - margin to the limit
     - release 1.2, FF
     - expected, FF
   * - top insertion
     - 350 ps
     - 340 ps
     - 348.0 ps
     - about 345.4 ps
     - about 4.6 ps
     - 255.9 ps
     - about 253.9 ps
   * - top skew
     - 80 ps
     - 70 ps
     - 40.1 ps
     - about 40 ps
     - about 40 ps
     - 32.3 ps
     - about 32 ps
   * - hierarchy skew
     - 100 ps
     - 90 ps
     - 91.1 ps
     - about 90 ps
     - about 10 ps
     - 66.0 ps
     - about 65 ps
   * - core_clk pin to any register
     - 600 ps
     - 600 ps
     - 399.0 ps
     - about 395.4 ps
     - about 205 ps
     - 289.6 ps
     - about 287 ps
   * - partition registers below the pin
     - 350 ps
     - 350 ps
     - 184.5 ps
     - about 183.5 ps
     - about 166 ps
     - 129.4 ps
     - about 128.5 ps
   * - partition pins against plan (205 / 155 ps)
     - 20 ps
     - 20 ps
     - +1.0 to +6.2 ps
     - about -1.6 to +3.6 ps
     - about 16 ps
     - -2.2 to +2.9 ps
     - about -4.2 to +0.9 ps
   * - SRAM pins against plan (median - 100 / - 70 ps)
     - 20 ps
     - 20 ps
     - -15.0 to +8.2 ps
     - about -15 to +9 ps
     - about 5 ps
     - -10.8 to +9.3 ps
     - about -11 to +10 ps

The outline therefore leaves the top's insertion about 4.6 ps inside its
limit and about 5 ps over the budget's 340 ps line, and the hierarchy
skew near its 90 ps line. Neither line is closed by wire alone: both need
the half buffers' stage (R43) or the partition's latest group to come
earlier, as above.

Release 1.3 as built (record 038), SS (FF): the top's registers at 307.1
to 345.2 ps (223.7 to 254.1 ps), skew 38.1 ps (30.5 ps); the hierarchy skew
95.4 ps (71.0 ps); any register 402.5 ps (294.6 ps) from the pin; the
partition's tree 134.0 to 186.4 ps below its pin (92.4 to 132.5 ps); the
partition pins +1.6 to +7.7 ps from plan (-1.4 to +4.6 ps) and the SRAM
pins -14.0 to -0.3 ps (-11.0 to +1.2 ps). The insertion came as expected.
The hierarchy skew came 5.4 ps over its line, not near it: the partition's
latest registers came 1.9 ps later below the pin rather than 1 ps earlier,
channel 1's pin 1.5 ps later than release 1.2's latest pin, and the
top's module gates at four leaves (record 036), which brought the latest
top register under the limit, moved the balance's aim and the earliest
register with it. The partition registers' median came 4.5 ps later at SS
and 5.8 ps at FF, which would have moved every SRAM offset as far, so
channel 0's SRAM leaves, the earliest in release 1.2, take one more
BUFx12f each.

Release 1.4 as built (record 041), SS (FF): the top's registers at 299.8
to 336.8 ps (218.4 to 245.7 ps), skew 37.0 ps (27.3 ps); the hierarchy skew
90.1 ps (66.5 ps); any register 389.9 ps (284.9 ps) from the pin; the
partition's tree 135.4 to 183.3 ps below its pin (93.7 to 131.3 ps); the
partition pins -4.5 to -1.7 ps from plan (-6.6 to -3.8 ps) and the SRAM
pins -11.5 to +3.4 ps (-10.0 to +3.8 ps). With the spare flops among the
sinks, the trunk's first stage on wide M7 brought every sink about 3.5 ps
earlier, and the partition's SLVT inferred gates its latest registers,
so both budget lines hold: 336.8 ps against 340 ps, and the hierarchy skew
0.1 ps over its 90 ps line.

A tree judged on global routes must allow for the estimate's own error
(record 040). The estimate charges every M6 and M7 net with the platform's
layer capacitance, 0.161 fF/um on the twice-spaced clock nets where
extraction finds 0.116 fF/um, since those nets have almost no neighbours
once routed. Each half buffer therefore reads about 6 ps late at SS, each
feed 5 ps, each band root 3 ps and each branch 2 ps, while a partition pin
sees only the near end of a half buffer's net and a 3 um tap. The error
differs from register to register, and the balance, which reads the
placement estimate with the same error, pads the leaves that read latest,
so the registers that extraction puts earliest are those the estimate
reads latest. On release 1.3 the correction at SS (FF) was: hierarchy skew
13 ps (7 ps) more than the global-route reading, the top's skew 6 ps
(2 ps) more, and the latest top register 8 ps earlier (the same). Scaling
the M6 and M7 capacitance in the estimate does not remove it: at 0.72 it
moved every sink about 20 ps earlier and left the top's spread at 32.1 ps.

Every input port is specified as driven by a ``BUFx4_ASAP7_75t_R`` and
every output as loaded with 4 fF, at both levels. The partition's own port
budgets follow its floorplan: read data 400 ps (it leaves the SRAMs at the
top unregistered), read control 300 ps, configuration in and out 500 ps (the
decoder sits in the top's west strip), link outputs 650 ps (50 ps more than
the top's pins, for the top's wire), scan 2 ns.

The ingest, status and link port budgets count from the mean clock arrival
of the level's own registers on that clock (SRAMs and partitions left out),
which the sign-off's constraint helper takes as a reference register. An
input that may change 0 ps after the clock needs hold against the skew of
its registers around that mean and against the 5% derate on both clock
paths, about 30 ps at SS and 20 ps at FF at the top's latency, so most
ingest inputs get two hold buffers at FF.

Floorplan
---------

The partition outline is one wide to two high, with the link pins on the east
edge, read data, control, configuration and scan on the west edge, and the
datapath flowing west to east. The rows of each half (low half north, high
half south) are stacked north to south, so each half's corner-turn buffer sits
on its own side.

At the top the four partitions stack along the east edge, channel 0 at the
south, with gaps of 6.48 um. West of each partition, in its own band, sit
that channel's five SRAMs in columns of two and one, mirrored so that their
pins (all on one edge) face east toward the partition. The channels on the
pin side hold the window unit's address, write data and select registers.
The ingest parser, configuration decoder and status logic sit in the west
strip at mid-height, the interpolator at the south, east of the 50 x 50 um
keep-out at the south-west corner, next to the position pins. The placer
puts most of that logic nearer its loads. On release 1.2's database the
configuration decoder and the status logic are centred near x = 85 um,
between the second and third SRAM columns, the interpolator at mid-height,
and only 190.7 um2 of the top's 3,411.8 um2 of cells (taps left out) lie in
the west strip (design review, R58).

Partitions use M1 to M6, with power pins on M6. The top routes signals up to
M7 and carries power on M8 and M9, with M5 straps over the SRAMs to reach
their M4 pins, and M8 straps over the partitions' M6 stripes. Static IR drop
is shared as 2.5% for the top and 0.5% for the partition.

Outlines
~~~~~~~~

Release 1.4 widens both outlines by six sites and brings the partition's
core 0.54 um nearer its north and south edges, for the spare cells
(Implementation, Spare cells). The partition is 61.074 x 123.12 um
(7,519.4 um2, core 58.914 x 122.04 um) and the top 181.008 x 516.24 um
(93,443.6 um2), and everything west of the partitions stays where release
1.3 placed it. The rest of this part derives release 1.3's outlines, on
which release 1.4's stand.

Both outlines are sized from release 1.2's routed cells (record 035) to the
target utilization, counted as the area report counts it: standard cells
with taps, without fill and decap, over the core area, with the SRAMs and
partitions counted as macros at the top. A release must land within half a
point of the target, 51.5% to 52.5% in the partition and 52.5% to 53.5% at
the top. Release 1.0 to 1.2 used the outlines fixed at RTL freeze (62.64 x
125.28 um and 184.68 x 524.88 um), which their cells filled to 49.5% and
52.5%.

The placement grid is the 0.054 um site and the 0.27 um row. Partition
heights and band offsets are multiples of 2.16 um, so that the top's rows
and the M4 tracks (0.048 um pitch) of the partitions' pins line up at every
band.

.. list-table::
   :header-rows: 1

   * - partition ``bsf_channel``
     - value
   * - routed cells with taps, release 1.2
     - 3,686.4 um2
   * - core at 52%
     - 7,089 um2
   * - core margin
     - 1.08 um on each side
   * - outline
     - 60.75 x 123.12 um (1,125 sites by 57 x 2.16 um), 7,479.5 um2
   * - core
     - 58.59 x 120.96 um, 7,087.0 um2, 448 rows
   * - utilization at release 1.2's cells
     - 52.0%
   * - cells that the window holds
     - 3,649.8 to 3,720.7 um2
   * - height to width
     - 2.027

The height of 123.12 um is one 2.16 um step under release 1.2's. At that
height the width sets the utilization by about 0.45 points a 0.27 um step.
This release's first outline, 61.02 um wide (51.8%), left only 19.8 um2 of
cells between release 1.2's area and the window's lower edge, and its
partition came out at 51.73% (record 036). At 60.75 um the window holds
about 35 um2 either way. One step lower (120.96 um) needs 61.83 um for
52.0%, which is one wide to 1.956 high.

Each pin group keeps its share of the edge, so every pitch shrinks by the
height's 1.7%:

.. list-table::
   :header-rows: 1

   * - edge and group
     - pins
     - share of the edge
     - pitch (release 1.2)
   * - west, configuration
     - 78
     - 82% to 98%
     - 0.253 um (0.257)
   * - west, read data, core_clk and core_rst_n
     - 194
     - 18% to 82%
     - 0.406 um (0.413)
   * - west, read control, scan and test
     - 37
     - 2% to 18%
     - 0.532 um (0.542)
   * - east, link
     - 132
     - 10% to 90%
     - 0.746 um (0.759)

The tightest group still has five M4 tracks a pin.

The corner turn and the crossbar are bound by wire, not by cells. On
release 1.2's global routes at 49.5% the partition used 37.3% of M2, 39.1%
of M3, 9.2% of M4, 5.5% of M5 and 1.5% of M6, without overflow. The core is
4.8% smaller, so we expect about 39% on M2 and 41% to 42% on M3, wire about
as long (the placement does not shorten it), and M5 and M6 still nearly
free. The first outline of this release (61.02 um) read 39.2% on M2 and
40.7% on M3 on its global routes, without overflow (record 036). Placement keeps its target density
of 0.60, 8 points above the utilization (10.5 points in release 1.2), and
routability-driven global placement. Signals stay within M1 to M6. The
placement and the global routes are judged before routing: overflow, the
congestion map, the worst paths at SS and the layout picture (record 036).

.. list-table::
   :header-rows: 1

   * - top ``bsf_top``
     - value
   * - 20 SRAMs, 16.72 x 42 um
     - 14,044.8 um2
   * - four partitions
     - 29,918.0 um2
   * - routed top cells with taps, release 1.2
     - 3,873.6 um2
   * - sum
     - 47,836.4 um2
   * - core at 53%
     - 90,257 um2
   * - core height, four bands and three gaps
     - 4 x 123.12 + 3 x 6.48 = 511.92 um
   * - core margin
     - 2.16 um on each side
   * - outline
     - 180.684 x 516.24 um (3,346 sites), 93,276.3 um2
   * - core
     - 176.364 x 511.92 um, 90,284.3 um2
   * - utilization at release 1.2's top cells
     - 52.98%
   * - top cells that the window holds
     - 3,437 to 4,339 um2

From west to east the core holds the west strip (19.13 um), three SRAM
columns of 16.72 um, each with a 14 um channel on its pin side, the
partitions (60.75 um) and the 4.32 um strip for the link ports' buffers.
The pin-side channels keep release 1.2's width, since they hold every SRAM
pin and the window registers and were congested at 8 um. The bands repeat
every 129.6 um (60 x 2.16 um) from y = 2.16, 131.76, 261.36 and 390.96 um,
and each band's SRAMs are centred on its partition.

The keep-out fixes the width's lower bound. Channel 0's middle column
starts 126.51 um west of the core's east edge, and at 3,346 sites it stands
2.01 um east of the keep-out, outside the SRAM halo of 2 um, so that it
stays at its band's middle. One site less would push it north, across the
gap into channel 1's band. Channel 0's first column would reach into the
keep-out, so it stands 11.92 um north of it, from y = 61.92 to 148.08 um,
3.24 um below channel 1's first column. There the two SRAM grids' 2 um
halos overlap: at 7.58 um apart they left an M5 supply channel between the
halos that pdngen could not repair (PDN-0179, record 036). The core_clk pin sits on the west edge
at y = 51 um, just north of the keep-out, and the position pins on the
south edge from x = 52 to 92 um.

Plain channels are at most 12 um wide. The top's channels are the 6.48 um
gaps between partitions, the 2.16 um gaps between the two SRAMs of a
column, the 4.32 um link strip, the 11.92 um channel between the keep-out
and channel 0's first column, and the 3.24 um gap above that column. Release 1.2 stood that column on the keep-out at
y = 52 um, which left 16.4 um to channel 1's column, more than 12 um
(design review, R50). The 14 um channels on the SRAMs' pin side hold every
SRAM pin and the window registers, so they are not plain. Between the bands
each column leaves an open area (43.4 um tall in the two-SRAM columns),
where the window's and the configuration's logic is placed.

.. list-table::
   :header-rows: 1

   * - top edge and group
     - pins
     - span
     - pitch (release 1.2)
   * - west, core_rst_n, test and scan in
     - 67
     - 53.0 to 145.2 um
     - 1.38 um (1.40)
   * - west, ingest and status
     - 294
     - 145.2 to 431.2 um
     - 0.973 um (0.991)
   * - west, scan out
     - 64
     - 431.2 to 514.2 um
     - 1.30 um (1.32)
   * - east, link, per partition
     - 132
     - 10% to 90% of its band
     - 0.746 um (0.759)
   * - south, position
     - 43
     - 52 to 92 um
     - 0.93 um (same)

Power grid. The partition keeps its grid: M1 and M2 rails, M5 and M6
stripes every 5.4 um, with the M6 stripes as its supply pins. The top's M7
straps cross each partition every 10.8 um. The top's M8 pairs (2 + 1 +
2 um) take a pitch of 10.8 um, a twelfth of the band pitch, and an offset
of 5.06 um from the core's south edge, so that one pair lies in each
6.48 um gap where it stood in release 1.2 (10.98 um and 5.24 um): pdngen
counts the offset to the first strap's centre, so a pair runs from 0.26 um
over the partition south of the gap to 1.74 um short of the one north of
it, as in release 1.2, whose deck passed. M5 every 2.7 um and M9 every 8 um are unchanged. The die is 3.6%
smaller for the same power, so the top's IR drop should rise from 1.42% to
about 1.5% of VDD, under its 2.5%, and the partition's from 0.36% to about
0.38%, under its 0.5%. The top's worst drop also depends on where the 40 um
bump grid falls against the moved SRAM bands.

Sizes and budgets
-----------------

.. list-table::
   :header-rows: 1

   * - item
     - plan
   * - cells
     - 20,000 each partition, 17,000 top, 97,000 placed in all
   * - SRAMs
     - 20 ``fakeram_256x64``, 16.72 x 42 um each, 4 mW each for IR drop
   * - port budgets, func
     - ingest and status 400 ps, link 600 ps, position 10 ns
   * - static IR drop
     - 2.5% top, 0.5% partition
   * - hold buffers
     - under 8% of cell area in the partition, 10% at the top
   * - SLVT
     - at most 35% of cells

Period. A core path between two registers at the mean arrival has 888.9 ps,
less 27 ps of setup uncertainty, less the 5% derate on the launch and capture
clock paths beyond their common trunk (about 20 ps), less 5% of its own
delay. That leaves about 800 ps of logic and wire at SS, or about 715 ps
once clock-to-output and setup are taken off, which is the 20 gate levels
that the RTL is pipelined for. A path launched at the late edge of the
clock window and captured at its early edge loses the window's spread as
well, about 640 ps at the window of the clock plan. An input with a 400 ps
budget leaves about 390 ps for its buffer, the wire from the west edge and
five or six gates.

Clock arrivals. The core_clk budget (Clocking) puts the partition pins at
209 to 215 ps and the partition registers at 343 to 399 ps at SS (record
033), inside the 350 ps limit of the partition's own tree and the 600 ps
limit from the core_clk pin, and the top's registers at 321 to 347 ps, so
that the core_clk skew across the hierarchy comes to 91.2 ps, under the
100 ps limit. The SRAM clock pins run about 100 ps ahead of the median at
SS and about 70 ps at FF.

IR drop. At the SS supply of 0.63 V the 3% per rail is 18.9 mV: 15.75 mV for
the top grid and 3.15 mV for the partition's own grid. The SRAM bands carry
about 2 W/mm2 from the SRAMs alone, so the top's share is met only with M9
sources at a bump pitch of 40 um or less.

Hold. The partition's cell area after routing is near 3,690 um2, so its 8%
allows about 295 um2 of hold buffers, some 5,000 of the smallest delay
buffers. The top's 10% of about 2,400 um2 allows 240 um2, of which one
buffer on each of the 1,480 SRAM inputs (86 um2) is reserved for the SRAM
clock offset at FF.

SLVT. Synthesis offers LVT, RVT and SLVT, with LVT first for flops and clock
buffers. The partition's first synthesis came out at 27.5% SLVT and the top's
at 15%, both under 35%, and repair is held to the same limit.

Measured sizes (runs/ records 001, 005 and 009; the current RTL):

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - placed cells
     - cell area at placement
     - outline
   * - ``bsf_channel`` (COLUMNS 16)
     - 22,497 (22,220 at the first synthesis)
     - 21,793
     - 3,413 um2
     - 62.64 x 125.28 um (46.4%)
   * - ``bsf_top`` (without partitions)
     - 18,251 and 24 macros (17,111 at the first synthesis)
     - 19,263
     - 2,814 um2
     - 182.52 x 524.88 um (52.4%, SRAMs and partitions counted)

Both outlines are larger than the estimates above, because the partition's
synthesized area (about 3,300 um2) needed 62.64 x 125.28 um, and the top's
die follows from four such bands with 6.48 um gaps and the west strip that
holds the keep-out and the SRAM columns. Both were fixed at RTL freeze from the
routed areas, and release 1.3 sizes both anew from release 1.2's routed
areas (Floorplan, Outlines).

At 12 columns the partition is larger (about 21,800 cells against 21,240 at
16 in the same quick mapping), because the gearbox adds registers while the
later units stay 16 wide, so 16 columns comes nearest the 20,000-cell plan.
The partition is about 9% over that plan with the parameter set, and we add
and remove no function to change it.

Test
----

Scan uses the kit's SDFH flops, swapped at synthesis and stitched by the
project's own odb script after the clock tree. Each chain stays in one clock
domain and holds at most 500 flops. The first stages of the synchronizers
keep the plain flop and lie in no chain, so no chain ends on one. Clock gates
take ``scan_en`` on their test enable. The SDFH spare cells are in the
chains like every other scan flop (Implementation, Spare cells).

.. list-table::
   :header-rows: 1

   * - level
     - ``scan_in`` / ``scan_out``
     - clock
     - flops per chain
   * - ``bsf_channel``
     - 0 to 10
     - ``core_clk``
     - 418 (chain 10: 411)
   * - ``bsf_channel``
     - 11
     - ``lnk_clk``
     - 141
   * - ``bsf_top``
     - 12N to 12N + 11
     - as partition N's chains 0 to 11 (``lnk_clkN`` for 12N + 11)
     - as the partition
   * - ``bsf_top``
     - 48 to 62
     - ``core_clk``
     - 242 (chain 62: 232)
   * - ``bsf_top``
     - 63
     - ``pos_clk``
     - 22

Each chain takes a horizontal slice of its clock's flops. Inside the slice
the flops are ordered from the latest clock arrival to the earliest in steps
of 5 ps, and by location within a step, so every shift path gains hold from
the skew instead of losing it. SDFH has only an inverting output, so a bit
comes out of a chain of N flops inverted N times. A ``scan_out`` that the
tie cell drove directly gets a buffer of its own. The flush simulation
(``tests/scan``) shifts a pattern through every chain of the final netlists
in shift mode and checks each bit at ``scan_out``.

Implementation
--------------

Both levels are built with the project's hooks in OpenROAD-flow-scripts:
clock-gate inference and the scan swap at synthesis, pins and macros placed
by query, the power grid, the clock tree, the scan stitch, the SRAM clock
buffers and repair at both corners after the tree. The constraints are read
again after the tree, since the port budgets count from the mean arrival
at the registers.

Clock tree. core_clk's trees are built by flow/scripts/clock_tree.tcl and
each level's own script in the hook before the tree builder, which then
builds the other clocks and leaves every core_clk net alone. The tree
builder's own partition tree gave 249 to 291 ps at SS (record 014): it hung
the corner turn's module gate three buffer levels deep, gave the gated
clock a three-level tree of its own under a gate of one drive, and padded
every other branch with chains of up to 13 delay buffers to match
(record 021). The designed tree has five cells from the pin to every
register and no delay buffers. Inferred clock gates (4 registers each)
drive their registers directly, as leaves, and in the partition they take
the SLVT ICGx2, which brought the corner turns' latest registers about
5 ps earlier at the wider outline (record 039). A register that the tree
builder hangs more than 50 um from its leaf buffer moves to the nearest
leaf of the same tree. A small tree that the builder makes without leaf
nets, such as the 40 registers behind the position's hold gate, has the
nets of its deepest level taken as leaves: one of them held six registers
73 um away, whose clock pins read 100 ps of slew at TT (record 045).
The builder puts the leaf buffers of such small trees on its H-tree
points, not among their registers: the hold gate's leaf buffer that took
those six registers stood 26 to 35 um south of its 19 registers, whose
clock pins read 62.8 ps at TT (record 047). After the sinks have moved,
each leaf buffer more than 10 um from the centroid of its sinks moves onto
it, and the tree stage's detailed placement legalizes it (six buffers of
the ``pos_clk`` trees, 22 to 39 um each, record 048).
Global routing takes the clock nets that drive no
register on the clock layers (M6 and M7 at the top, M5 and above in the
partition), except the top's nets between buffers within 20 um.

Timing ECO. The flow's global-route parasitics read the long, heavily
loaded nets from the partitions' configuration outputs to the status
entries about 46 ps faster than the extraction (record 023). After the
final report, ``make top-eco`` times the routed top with the final report's
extraction, one corner a session: at SS in func each standard cell on the
data side of every path under a 10 ps setup margin takes its SLVT twin, and
at FF each cell of every path under a 5 ps hold margin takes the next
slower flavor. In the SS session the driver of each pin whose slew
exceeds 300 ps also takes its SLVT twin, since the Liberty's 320 ps limit
is judged on the sign-off's own extraction (an INVx1 into channel 3's
``cfg_addr[28]`` read 325 ps there, record 045). A twin has the same
footprint and pins, so placement and wiring stay as routed. An endpoint
still under 0 ps at FF once no slower data-side cell is left gives its
capture register the next slower flavor: record 046's
``u_ingest.beat_data[7]``, fed from ``ing_data[7]`` through two RVT
buffers, missed by 0.85 ps; with an RVT flop it reads +3.3 ps, the
top's worst hold +0.7 ps, and its setup paths in and out keep over 260 ps
at SS. The final report and the GDS are then written
again, and both corners are reported from the result
(flow/scripts/timing_eco.tcl). The hold margin covers the partition
model's single hold figure at a data input, which read +0.1 ps where the
flat path missed by 1.0 ps (record 023).

Partition abstract. The top is timed in the flow and at sign-off on the
partition's Liberty model, written one corner a session with no input
drivers. Compared endpoint by endpoint with the flat design (record 020),
the model leaves out:

- the edge at the partition's clock pins, since its arcs assume an ideal
  edge (a 131 ps edge at SS put the registers 14.6 ps later than the arcs,
  which hid a flat setup miss of 16.1 ps); each pin is now driven from its
  own trunk tap 8 um away;
- early delays on outputs, since output arcs carry the late path only, so
  hold across the boundary is judged flat;
- the edge at the partition's data inputs, and the resistance of the top's
  net at its outputs;
- paths that exist only in ``shift``, since the model is written in
  ``func``;
- bounds set with ``-ignore_clock_latency`` that end at a partition pin.

Resets. A reset pin's input delay names only its clock, so that the reset
bound of one core_clk period is the delay from the pin to every register and
handshake output. Naming the register at the mean arrival would add its
clock latency at the launch, which ``set_max_delay -ignore_clock_latency``
leaves out at the capture.

Test mode. The flow holds ``test_mode`` low, as in func, because a free
``test_mode`` opens every reset synchronizer's bypass to timing. The
resizer leaves a net under case analysis alone, so one repair pass after
the tree lifts the case on ``test_mode`` and buffers its net.

Power. The top's grid has M1 and M2 rails, M5 straps every 2.7 um in the
core and over the SRAMs, M8 straps of 2 um every 10.8 um (a twelfth of the
partitions' pitch, so that a pair lies in each gap between partitions) and
M9 straps of 2 um every 8 um. M8 and M9 carry power only, and 2 um is the
deck's widest. Via stacks from M5 to M8 have six rows of cuts, which keeps
their M6 pads under the deck's 0.64 um. A post-grid step removes the narrow
M8 strips that pdngen adds beside the straps in the gaps between
partitions. Each supply has a bump every 40 um in both directions, VSS
offset by 20 um in both from VDD, and every M9 strap of the bump's supply
under its 16 um pad is fed along the pad's length.
``scripts/power_sources.py`` writes these feed points into the top's
sign-off configuration from the top's database.

Wire rules beyond the deck. The flow's KLayout deck, which the sign-off
runs on sampled windows of each level, judges some of the kit's wire rules
on some shapes only: the width rule W.3 of M4 to M7 (no width across the
direction that is an even multiple of the minimum) on pieces shorter than
0.64 um (0.48 um on M4 and M5), and the spacing of M1 to M3, M8 and M9
by edge length never between a short edge and a long one (tip to side,
S.2) nor, on M1 to M3, between a 24 to 36 nm edge and a shorter one
(S.5); the sign-off counts M1.S.2 and M1.S.4-5 among the rules that stock
blocks break, and does not judge them. ``make layout-rules`` (scripts/layout_rules.py)
measures both groups on the whole GDS of each level, between facing
edges, and fails on any marker; ``make layout-rules-bad`` holds it to a
legal and a faulty small layout. Four flow settings follow from it:

- Wide clock wires on M6 and M7 are 0.16 um (Clocking).
- A via onto a cell's M1 pin lies inside the pin (``VIA_IN_PIN_MIN_LAYER``
  and ``VIA_IN_PIN_MAX_LAYER`` at M1). Placed off a pin's centre, the V1's
  M1 enclosure stood out of the pin by up to 9 nm, and the short edges
  that this left faced the cell's other M1 shapes at 18 to 24 nm: 9,035 of
  the 9,237 M1 markers of record 044's partition touched such a pad.
- The M5 core straps' centres stand 12 nm (VSS) and 24 nm (VDD) past an
  M3 track, modulo the 36 nm pitch (offsets 0.327 um in the partition and
  0.309 um at the top). The M3 pads of the stacks from the rails to M5 are
  90 nm wide with 34 nm short edges, and at those phases the wires on the
  M3 tracks beside them keep at least 25 nm (M3.S.2); the router's rules
  allow 18 nm, and record 044's partition had 1,030 such gaps of 21 nm.
- During detailed routing, M1 blockages 11 nm deep lie on both sides of
  the 18 nm bars of the C-shaped output pin Y of AND4x1, AND5x1 and OR5x1,
  ending 18 nm short of the pin's vertical rect
  (flow/scripts/pre_detail_route.tcl; post_detail_route.tcl removes them).
  With vias inside the pins, the router still put a V1 on such a bar next
  to the vertical rect; its 22 nm pad stood 11 nm out of the bar, and the
  bar's short edge beside it faced the cell's inner M1 at 18 nm (M1.S.2):
  15 gaps in record 046's partition and 116 at its top, the only markers
  left there. With the blockages (record 047: 228 in the partition, 964
  at the top) both levels route without a router violation and the check
  finds no marker of any rule at either level.

Link ports. The partitions stand 4.32 um in from the top's east edge. The
link ports' buffers sit in that strip, beside the partition pins they serve.
Without it they were placed west of the partitions, and their nets crossed
each partition twice, where M2 to M6 are blocked (a global-route overflow of
28,890 on M2 and M3).

Spare cells
~~~~~~~~~~~

Both levels carry spare cells in their base layers, so that a late
functional fix can be made by a change of metal and vias only. We size the
spares for the changes that are plausible after tape-out: a few gates on a
control path, a register or two, a mux on a select or a compare bit for a
status flag. Each such change is local, so the spares come in small
clusters spread over each level's standard-cell area, and every cluster
holds one of each kind of cell that such a change needs.

Count. At least 1% of each level's placed standard cells, counted without
taps, fill and decap. Release 1.3 routed 24,077 cells in the partition and
24,159 at the top (21,796 and 19,273 after placement, before the tree and
hold repair), which asks for at most 241 and 242 spares. Each cluster
holds 16 spares, so the partition takes 16 clusters (256 spares, 1.06% of
its routed cells). The top needs more clusters than its count asks for,
because its standard cells lie in long strips over a core of 176.7 x
511.9 um and the distance rule below sets the number. It takes 40 clusters
(640 spares, 2.6%).

Mix. Each cluster holds these cells, all in the L flavor:

.. list-table::
   :header-rows: 1

   * - cell
     - in a cluster
     - area (um2)
     - use
   * - SDFHx1
     - 2
     - 0.729
     - a register, already in a scan chain
   * - DFFASRHQNx1
     - 1
     - 0.379
     - a register with asynchronous reset or set, or a synchronizer's first stage
   * - NAND2x1, NOR2x1
     - 2 each
     - 0.350
     - inverting two-input gates
   * - AND2x2, OR2x2
     - 1 each
     - 0.175
     - non-inverting two-input gates
   * - INVx2
     - 2
     - 0.117
     - polarity, and the select inverse of a mux
   * - INVx4, BUFx4f
     - 1 each
     - 0.204
     - drivers for a long wire
   * - AO22x1
     - 1
     - 0.131
     - a two-input mux with an INVx2 on the select
   * - AOI22x1
     - 1
     - 0.146
     - an inverting mux, or an AND-OR term
   * - XNOR2x2
     - 1
     - 0.160
     - a compare bit
   * - TIELOx1, TIEHIx1
     - 2 and 1
     - 0.131
     - ties for the spares' inputs

A cluster takes 2.39 um2 of spares and 2.52 um2 with its ties. The design's
registers are SDFH scan flops with synchronous reset in their logic, and
only the reset synchronizers use asynchronous reset, so two of a cluster's
three flops are scan flops and one is DFFASRHQNx1. A new two-flop data
synchronizer takes a cluster's DFFASRHQNx1 as its first stage, which must
stay out of the chains, and an SDFH as its second. A new reset
synchronizer needs two asynchronous flops and takes those of two clusters.
The two drivers carry a signal across a partition: 123 um of M3 (19 fF and
4.5 kohm) gives the BUFx4f about 44 ps of its own and about 40 ps of wire
at SS. Every spare is of the L flavor, as every register of the design is.
The flavor is drawn in an implant layer, so it is fixed at tape-out, and a
change cannot swap a spare for its SLVT twin. The spares count as standard
cells in the SLVT share, which is SLVT cells over standard cells by count
without taps, fill and decap, so they lower it slightly.

Distance. A change that puts a spare into a path between registers runs a
wire from the path to the cluster and another back, and the path pays for
both. We allow a change about a tenth of the period, 89 ps at SS, for the
spare and its detour. At SS a NAND2x1 takes 17 ps with a light load and
5.1 ps for each further fF (rising), and M3 is 36.3 ohm and 0.154 fF a
micron. With the cluster 35 um away, each of the two runs is 5.4 fF and
1.3 kohm, 6.0 fF with the pin it drives. The path's own driver (a drive-1
cell) then adds about 31 ps, the spare about 48 ps, and the two wires'
own delay 7 ps, 85 ps in all (95 ps at 40 um). So no register may lie more
than 35 um (Manhattan) from a cluster at either level. A change on a path
with less slack than that uses the cluster's BUFx4f or INVx4 (1.0 to
1.3 ps per fF) for the longer run.

Placement. The flow places the clusters once global placement has placed
the registers (flow/scripts/spares.tcl). The sites are picked among the
level's registers by farthest-first traversal: the first is the register
nearest the registers' centroid, and each next one is the register nearest
the one farthest from every site picked so far. This bounds the distance
from any register to its nearest cluster with few clusters, and every site
lies on a register, so inside the standard-cell area and never on an SRAM
or in the keep-out. At the top a site keeps 2 um from every SRAM's pins, so
that no cluster stands on an SRAM's pin access. Only 72 of the top's 3,568
registers in release 1.3 lie that close, and the registers there still
count for the distance. On release 1.3's global placement the rule gives
these worst distances:

.. list-table::
   :header-rows: 1

   * - clusters
     - partition, worst (median)
     - top, worst
   * - 8
     - 36.9 um (17.4)
     - 84.4 um
   * - 16
     - 22.9 um (11.7)
     - 52.1 um
   * - 24
     - 19.5 um (9.2)
     - 40.0 um
   * - 32
     - 16.1 um (7.8)
     - 34.0 um
   * - 40
     - 14.4 um (6.6)
     - 29.7 um

The partition's 16 clusters cover the corner turns and the crossbar with
the rest, since their registers are among those the sites are picked from.
At the top the clusters fall in the west strip, the SRAM channels, the
open areas between the bands and the strip west of the partitions, where
the registers of the paths to the partition pins lie. A cluster is about
2.5 um2, a few rows a few microns long, and adds no more cells to a region
than its registers' own logic does. The detailed placement of the
placement step legalizes the spares around their site, and from the tree
step on they are FIRM, so the tree, repair, routing and every ECO leave
them in place.

Ties. Every spare input is tied: a cluster's two TIELO cells take every
data, select and reset input, and its TIEHI takes the DFFASRHQNx1's SETN,
so that the spare flop sits in reset with no set and reset against each
other. Outputs are left open. A later change cuts a tie connection and
reconnects it in metal, and no base layer changes. The supplies are
connected before the spare gates, the ties and the tie nets are made
don't-touch, so repair neither sizes, buffers nor removes them. The flops
are not don't-touch, since the tree builder refuses a don't-touch sink,
and nothing else changes a register that has no timing path. Equivalence
and the RTL check see the spares as cells with no path to any output in
``func``. LVS sees them as ordinary cells in the netlist, the database and
the GDS. The hand-off views list every spare, with its cell, location and
tie connections, and a map of the clusters (integration, Spare cells).

Spare flops. The three flops of each cluster have their clock pins on
core_clk, as ungated registers, so that a flop taken into use needs no new
clock branch. The partition's designed tree takes them below its spines
and ribs (48 more ungated registers, 203 against 155), and the top's band
trees below their roots and branches (120). They are counted as sinks in
the clock plan: 3,664 top registers and 4,615 registers a partition,
against release 1.2's 3,544 and 4,567 in the core_clk budget's table.
Because they are ungated and spread like the other registers, they join
the existing leaf clusters of at most 24 registers or make new ones, and
the balance still aims at the latest leaf. The spares themselves arrive
inside the window of the other registers, but every new placement moves
the tree's latest branches by a few ps, and the hierarchy skew has 4.6 ps
of margin, so the release record measures both levels' windows again. The
first partition build at the wider outline put its latest registers 4.2 ps
later (record 039), and the release takes them back with SLVT inferred
gates (record 041).

The SDFH spares are in the scan chains: D is tied, SE is on the level's
scan enable, and the stitch puts SI and QN in a chain like every other
scan flop. A spare is then tested at production test before any change
uses it, and a register that a change takes into use is already scanned,
with no change to the chains. The partition's core_clk chains grow from
415 to 418 flops, and the top's from 236 to 242. The DFFASRHQNx1 spares
stay out of the chains, as the design's own asynchronous flops do, since
no scan flop has an asynchronous reset. A register in the lnk_clk or
pos_clk logic has no spare flop of its own. A change that needs one moves
a DFFASRHQNx1's clock pin in metal to the nearest leaf net of that clock,
which adds a load to that leaf and must be timed again. An SDFH spare
cannot serve there without also leaving its core_clk chain, whose SI and
QN neighbours are then joined in metal, since every chain keeps to one
clock.

Area. The spares count as standard cells in the utilization.

.. list-table::
   :header-rows: 1

   * - partition ``bsf_channel``
     - value
   * - release 1.3's routed cells with taps (52.07% of 7,087.0 um2)
     - 3,690.2 um2
   * - 16 clusters
     - 40.4 um2
   * - at release 1.3's outline
     - 52.64%, over the window's 52.5%
   * - first build at 61.074 um with release 1.3's core margins (record 039)
     - 3,744.8 um2 on 7,126.2 um2, 52.55% on global routes
   * - outline, six sites wider
     - 61.074 x 123.12 um, 7,519.4 um2 (the lock allows 7,520)
   * - core, 1.08 um margin west and east, 0.54 um north and south
     - 58.914 x 122.04 um, 7,189.9 um2
   * - utilization at the first build's cells
     - 52.08%
   * - cells that the window holds
     - 3,702.8 to 3,774.7 um2
   * - first routed build with the mends' captured copy (record 043)
     - 3,792.5 um2, 52.75% of 7,189.9 um2
   * - core, 0.81 um margin west and east, 0.54 um north and south
     - 59.454 x 122.04 um, 7,255.8 um2
   * - utilization at that build's cells
     - 52.27%
   * - cells that the window holds
     - 3,736.7 to 3,809.3 um2

The spares do not fit the present outline, and the partition grows by the
six sites the lock leaves. A seventh would make 7,526 um2. The height
stays, so the top's bands and pins do not move. The top grows by the same
six sites, so that everything west of the partitions stays in place. The
first build at the wider outline came out 14.3 um2 over release 1.3's
cells and the spares (10.9 um2 of hold buffers, most of them on scan
inputs, and 4.0 um2 of clock buffers), 52.55% and over the window. The
core therefore comes 0.54 um nearer the die's north and south edges. The
top's rows stop 2 um short of every partition (the kit's row halo round a
macro), so the partition's cells still stand at least 2.54 um from the
top's, and the pins stay on the west and east edges with their 1.08 um.

The mends of the RTL freeze give each partition a captured copy of the
settings that a stop puts in force (96 flops and their read select). With
their hold buffers the first routed build came to 3,792.5 um2, about 64 um2 over
release 1.4's cells and 52.75% of the core, and the die cannot grow. The
core therefore comes 0.27 um nearer the die's west and east edges too, and
the pins keep 0.81 um to the cells.

.. list-table::
   :header-rows: 1

   * - top ``bsf_top``
     - value
   * - 20 SRAMs
     - 14,044.8 um2
   * - four partitions
     - 30,077.7 um2
   * - release 1.3's routed top cells with taps
     - 3,851.8 um2
   * - 40 clusters
     - 100.9 um2
   * - outline
     - 181.008 x 516.24 um (3,352 sites), 93,443.6 um2 (the lock allows 93,700)
   * - core
     - 176.688 x 511.92 um, 90,450.1 um2
   * - utilization with the spares
     - 53.15%
   * - top cells that the window holds
     - 3,363.8 to 4,268.3 um2


Change request 1.5
------------------

A channel's underrun is reported only as an event word, and events
coalesce while ``sts_ready`` is low (Fils-BSF interface, Status stream),
so firmware cannot learn from a READ whether a stripe underran. Release
1.5 adds STATE ``[4]``, underrun seen, one per channel, and moves ID to
0xB5F00002 so that firmware can tell the revisions apart (Fils-BSF
interface, Registers, and Where requests meet). It was planned as a change
after the base layers are fixed: release 1.4's routed top keeps every cell
where it stands, and the change is wired on its spare cells with new metal
and vias alone, the partition unchanged. That metal change runs at commit
``fcc3ef2`` (record 042) and was not signed off. The mends of the RTL freeze
below changed both levels, so the layout is now built anew from the RTL,
with the change request synthesized like the rest of the logic. The metal
change's scripts (``flow/scripts/change_eco.tcl``, ``scripts/base_check.py``,
``scripts/mask_diff.py``, ``scripts/change_summary.py`` and
flow/base/checksums.txt) stay in the tree outside the build, and the rest
of this section describes the change as it runs at ``fcc3ef2``.

RTL. ``bsf_config`` holds a flag for each channel. The flag is set at the
edge that sets the channel's underrun event flag in the status queue, and
cleared at the edge that accepts the channel's next START (START while
the channel is stopped). An underrun raised in the cycle of an accepted
START sets the flag, so that the flag never loses an underrun. A core
reset clears it. The STATE read returns the selected channel's flag in
bit 4, and the ID constant changes in bits 0 and 1.

Cones. The change touches the next state of the four new registers and
bits 0, 1 and 4 of the read data, which feed the sixteen status entries.
The read data are not single nets in the routed top, so each change is
made at a gate input that is constant at the address in question:

- bit 4 is the AND of two OR3s, and at STATE (0x11) one of them is 0, so
  the selected flag joins that OR3 through one input;
- bit 1 gains the ID decode through one input of its OR3;
- bit 0 loses its ID term, which is the AO221's first product, by an AND
  with the inverted ID decode.

The ID decode uses the existing pair decode of 0x00 and 0x02 and address
bit 1. The STATE decode uses the existing decode of 0x10 and 0x11 and
address bit 0. The channel select uses the existing buffered copies of
``cmd_channel``. Every source is an existing net that is routed on M1 to
M4 only, except the underrun register of channel 3, whose only output net
reaches M5.

Spares. Each flag is a spare SDFHx1 of a cluster near its channel's state,
START and underrun registers: clusters 15, 30, 34 and 23 for channels 0 to
3. The flags stand 8.1 to 27.4 um from those registers, except channel 3's,
whose registers span 45 um in y: its START register is 61.9 um away, and
the flag taps a buffered copy of it 17 um away. Channels 0 and 2 take
their underrun from the hold buffers on its register's scan link
(hold8146 and hold9927), which therefore carry function, and a later hold
fix on those links must keep them. Its next state takes four gates of the same cluster
(NOR2 for an accepted START, OR2 and NAND2 for hold and set, AND2 for the
reset), and channel 1 an inverter for its START. The flag's SDFH keeps its
place in its scan chain, so the chains keep their order and length and
the flag is scan-tested like any other register. The read select and the
ID change take two clusters beside the read-data logic, 36 and 00: two
AO22, an AOI22 and an inverter for the select, a NAND2, an inverter and
an AND2 for the STATE gate, an OR2 into the OR3, and a NAND2, two NOR2,
two inverters and an AND2 for the ID. That is 35 spares of 640 in six
clusters.
The list is written by ``flow/scripts/change_eco.tcl`` and marked in the
hand-off views.

Layout. ``make base`` rebuilds release 1.4 from its commit (``00fc1bb``)
with its own flow at 12 threads, and the base must match the committed
checksums of its top and partition ODB, DEF and GDS
(flow/base/checksums.txt, GDS dates zeroed) before anything uses it.
``make top-change`` restarts from the base's routed top, wires the spares,
reroutes the nets whose pins changed, with global routing held to M2 to
M4, and writes the final report and GDS. One more net is rerouted: the
scan-enable branch net6607, whose pin at u_config.velocity[30], 11 um from
cluster 36, lost its access point beside the new wires while the net kept
its old ones (DRT-1231), and the other signal nets on the wired cells'
pins. No cell is added, removed, moved or resized. The sign-off
configurations freeze the partition (netlist, base layers, pins, outline
and every metal and via layer) and the top (base layers, pins, outline,
clock tree, and M8, M9 with V6 to V8). The change was meant to stay on M1
to M4, but on the release clone's route the detailed router left the M2
to M4 guides for M5 and M6 on some rerouted nets and moved kept clock nets
on M6 and M7 (record 042), so only the masks above M7 are held.
``scripts/mask_diff.py`` lists every layer that differs from the base and
the nets behind it. The top's equivalence compares the patched layout with the changed RTL synthesized on its own.


RTL freeze
----------

The RTL is frozen at the first full pass, as of commit ``f4dbce5``. The
pass called for no RTL change: its misses lie in the clock trees and the
top's floorplan (records 014 to 016). Later RTL changes need a reason from
a report, a review or a failing test, written in the commit message. There
have been four since:

- change request 1.5 (Change request 1.5), which adds STATE ``[4]`` and the
  new ID to ``bsf_config``, ``bsf_top`` and ``bsf_pkg`` for firmware's view
  of underruns;
- the mends of five defects seen at the ports, each shown by a failing case
  in the bench's ``ports`` run (record 043): a drain before the first read
  (``bsf_window``), settings reaching rows in the pipeline at a stop
  (``bsf_channel_regs``, ``bsf_slice_encoder``), a response queued between
  pending events and events holding the ingest (``bsf_status``), and a
  false sample at a position reset (``bsf_position``);
- the mends of two defects around the stop, each shown by a failing case in
  the bench (record 044): a drain whose stage hops over its received data
  before the first read (``bsf_window``, ``bsf_position``), and a COMMIT
  held back by its channel's own accesses (``bsf_config``,
  ``bsf_channel_regs``, ``bsf_slice_encoder``);
- the mend of a READ of OFFSET executed in the cycle in which a drain's
  last read is issued, which returned the value from before the stop
  (``bsf_config``), shown by a failing case in the bench's ``stops`` run
  (record 045).

The routed cell area (standard cells and taps, without fill) gives the
outlines:

.. list-table::
   :header-rows: 1

   * - level
     - routed area
     - utilization target
     - area at the target
     - outline
   * - ``bsf_channel``
     - 3,822 um2 (record 014)
     - 52%
     - 7,350 um2 of core, 60.6 x 121.2 um at one wide to two high
     - 62.64 x 125.28 um die, core 60.48 x 123.12 um (51.3%)
   * - ``bsf_top``
     - 3,782 um2 of cells and taps, 45,435 um2 of macros (20 SRAMs of 702 um2, four partitions of 7,848 um2), 49,217 um2 in all (record 016)
     - 53%
     - 92,863 um2 of core
     - 184.68 x 524.88 um die, core 180.36 x 520.56 um (52.4%)

The partition's outline stays as it is. A core of 60.6 x 121.2 um with the
1.08 um margin gives a die of 62.8 x 123.4 um, and the die height must be a
multiple of 2.16 um so that the bands keep the top's rows and the
partition's M4 pins on the top's grid. The next smaller height, 123.12 um,
would put the partition at 52.2%, so 125.28 um is kept.

The top's die height is set by the four partition bands and their gaps, so
53% fixes its width. The first routed top filled its core of 178.20 x
520.56 um to 53.1%, and 53% needs a core 178.39 um wide. Widths step by 2.16
um, so 53% gives a die of 184.68 x 524.88 um, on which the top is built
from the second pass on (record 017), up to release 1.2. The first pass used
182.52 um. Release 1.3 replaces both outlines with those of Floorplan,
Outlines (60.75 x 123.12 um and 180.684 x 516.24 um), and the RTL stays
frozen. Release 1.4 widens both by six sites for the spare cells (61.074
x 123.12 um and 181.008 x 516.24 um). Both
outlines are larger than the plan's
estimates (56 x 112 um and 166 x 470 um), because the partition's cells are
larger (0.15 um2 against 0.14 um2 each, and 25,058 against 20,000 of them),
and the top's west strip holds the SRAM columns and the keep-out beside the
partitions.
