Fils-BSF interface
==================

This note specifies what is seen at the ports and registers of ``bsf_top`` and
of its channel partition ``bsf_channel``. Numbers are decimal unless written
in hexadecimal (``0x``). Bit 0 is the least significant bit. A pixel is a
4-bit gray value, and pixel ``i`` of a 64-bit word sits in bits ``[4i+3:4i]``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency (func)
     - reset (active low)
     - used by
   * - ``core_clk``
     - 1.125 GHz (888.9 ps)
     - ``core_rst_n``
     - ingest, configuration, status, tile and map SRAMs, position accumulator, partition datapath
   * - ``lnk_clk0`` .. ``lnk_clk3``
     - 750 MHz (1333.3 ps)
     - ``lnk_rst_n0`` .. ``lnk_rst_n3``
     - read side of each channel's link FIFO and the link output registers
   * - ``pos_clk``
     - 50 MHz (20 ns)
     - ``pos_rst_n``
     - position sample holding register

The clocks are mutually asynchronous. In the scan shift mode (``shift``) every
clock runs at 10 ns on its own pin.

Each reset is asserted asynchronously and released through a two-flop reset
synchronizer in its own domain. The synchronizer output rises at the second
rising clock edge after the reset pin rises. While ``test_mode`` is high the
synchronizer output follows the reset pin directly.

Top ports (``bsf_top``)
-----------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - west, beside the south-west keep-out
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core reset
   * - ``ing_valid``
     - in
     - 1
     - core_clk
     - west
     - ingest beat valid
   * - ``ing_ready``
     - out
     - 1
     - core_clk
     - west
     - ingest beat accepted when high with ``ing_valid``
   * - ``ing_data``
     - in
     - 256
     - core_clk
     - west
     - ingest beat
   * - ``ing_cfg``
     - in
     - 1
     - core_clk
     - west
     - beat belongs to a configuration packet
   * - ``ing_last``
     - in
     - 1
     - core_clk
     - west
     - last beat of a configuration packet
   * - ``sts_valid``
     - out
     - 1
     - core_clk
     - west
     - status word valid
   * - ``sts_ready``
     - in
     - 1
     - core_clk
     - west
     - status word taken when high with ``sts_valid``
   * - ``sts_data``
     - out
     - 32
     - core_clk
     - west
     - status word
   * - ``pos_clk``
     - in
     - 1
     -
     - south
     - position sample clock
   * - ``pos_rst_n``
     - in
     - 1
     - async
     - south
     - position reset
   * - ``pos_valid``
     - in
     - 1
     - pos_clk
     - south
     - sample valid
   * - ``pos_sample``
     - in
     - 40
     - pos_clk
     - south
     - stage position sample
   * - ``lnk_clkN``
     - in
     - 1
     -
     - east, beside partition N
     - link clock of channel N
   * - ``lnk_rst_nN``
     - in
     - 1
     - async
     - east
     - link reset of channel N
   * - ``lnk_dataN``
     - out
     - 128
     - lnk_clkN
     - east
     - link word of channel N
   * - ``lnk_validN``
     - out
     - 1
     - lnk_clkN
     - east
     - link word valid
   * - ``lnk_sofN``
     - out
     - 1
     - lnk_clkN
     - east
     - link word is a frame header
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - west
     - test mode (reset synchronizer bypass)
   * - ``scan_in``
     - in
     - 64
     -
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 64
     -
     - west
     - scan chain outputs

Scan chains 0 to 47 belong to the partitions (chains ``12c`` to ``12c+11``
are partition ``c``'s chains 0 to 11), and chains 48 to 63 to the top. Until
the chains are stitched, ``scan_out`` is driven low.

Partition ports (``bsf_channel``)
---------------------------------

All partition ports except the link group and ``lnk_clk``/``lnk_rst_n`` are
on ``core_clk``. Read data and control enter on the west edge and the link
leaves on the east edge.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock and reset
   * - ``lnk_clk``, ``lnk_rst_n``
     - in
     - 1
     - link clock and reset
   * - ``rd_tile``
     - in
     - 128
     - word ``w`` in ``[63:0]`` and word ``w+1`` in ``[127:64]`` of the half being read; not registered at the top
   * - ``rd_map``
     - in
     - 64
     - map SRAM output; not registered at the top
   * - ``rd_valid``
     - in
     - 1
     - a read lands this cycle
   * - ``rd_first``
     - in
     - 1
     - first read after a channel start (always a low-half read)
   * - ``rd_half``
     - in
     - 1
     - 0 for the low half (beamlets 0 to 2,047), 1 for the high half
   * - ``rd_shift``
     - in
     - 4
     - pixel offset of the read inside word ``w``
   * - ``rd_frac``
     - in
     - 3
     - subpixel fraction in eighths of a pixel
   * - ``rd_commit``
     - in
     - 1
     - pending read-side settings commit at the next output frame boundary
   * - ``cfg_valid``
     - in
     - 1
     - configuration access
   * - ``cfg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``cfg_addr``
     - in
     - 8
     - partition register address; bit 4 marks an access that carries a COMMIT (Registers)
   * - ``cfg_wdata``
     - in
     - 32
     - write data
   * - ``cfg_channel``
     - in
     - 2
     - channel index, tied at the top
   * - ``cfg_rvalid``
     - out
     - 1
     - read data valid, in the cycle after a read access
   * - ``cfg_rdata``
     - out
     - 32
     - read data
   * - ``evt_overflow``
     - out
     - 1
     - one-cycle pulse when a link word is dropped because the FIFO is full
   * - ``lnk_data``
     - out
     - 128
     - link word (lnk_clk)
   * - ``lnk_valid``
     - out
     - 1
     - link word valid (lnk_clk)
   * - ``lnk_sof``
     - out
     - 1
     - link word is a frame header (lnk_clk)
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan shift enable, test mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 12
     - scan chains; ``scan_out`` is low until the chains are stitched

``rd_valid``, ``rd_first``, ``rd_half``, ``rd_shift``, ``rd_frac`` and
``rd_commit`` come from top registers and are valid in the same cycle as the
SRAM outputs on ``rd_tile`` and ``rd_map``, which is the cycle after the read
address was presented to the SRAMs.

Handshakes
----------

``ing`` and ``sts`` are valid/ready streams. A transfer takes place at a
rising ``core_clk`` edge at which both valid and ready are high. A source keeps
valid high and its data stable until the transfer. ``ing_ready`` and
``sts_valid`` are low while ``core_rst_n`` is low, and they fall with its
assertion, so no transfer completes at an edge at which the core reset is
asserted. The link has no ready: the PHY takes every word with ``lnk_valid``
high. ``lnk_validN`` is low while ``lnk_rst_nN`` or ``core_rst_n`` is low.
``pos_valid`` is sampled at rising ``pos_clk`` edges and ignored while the
position reset is asserted.

Ingest beats
------------

A beat with ``ing_cfg`` low is a pixel beat. Lane ``c`` (``ing_data[64c+63:64c]``)
carries 16 pixels for channel ``c``. ``ing_last`` is ignored on pixel beats.

A beat with ``ing_cfg`` high belongs to a configuration packet, and
``ing_last`` marks the last beat of the packet. Pixel beats may stand between
the beats of a packet. Every beat is processed in the order of arrival, so a
command takes effect after every pixel beat ahead of it and before every
pixel beat behind it, except where a setting is shadowed (below).

Command timing and ``ing_ready``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycles are counted on ``core_clk``. A beat accepted at the edge that ends
cycle ``t`` sits in the ingest register in cycle ``t+1`` and is executed at
the edge that ends cycle ``t+1``: a register written by it holds its new value
from cycle ``t+2`` on (VELOCITY is first added into the accumulator value of
cycle ``t+3``), a channel started by it is running from cycle ``t+2``, and a
channel stopped by it issues its last read in cycle ``t+2``. A READ queues its
response at that edge.

``ing_ready`` is high in cycle ``t`` whenever all of these hold in cycle
``t-1``, counting every beat accepted up to the end of cycle ``t-1``:

- the core reset synchronizer output is high;
- for each running channel, the next pixel beat would go into a bank that is
  being filled or is free (a bank released by a read issued in cycle ``u`` is
  free from cycle ``u+1``);
- no map data beat was accepted at the end of cycle ``t-3``, ``t-2`` or
  ``t-1`` (a map data beat takes four cycles to write). Every beat of a
  MAP_LOAD packet after the MAP_LOAD beat counts as a map data beat, whether
  it is written or discarded (the beats of a refused load and those after
  the 64th), so each is followed by three cycles of ``ing_ready`` low;
- the status queue holds at most 10 entries, counting two for the response
  of each READ accepted but not yet queued (an event group counts as one
  entry, Status stream).

It may be low in a cycle only if one of these failed in the cycle before.

Pixel stream of a channel
~~~~~~~~~~~~~~~~~~~~~~~~~

Each channel has two halves of 2,048 beamlets: the low half (h = 0, beamlets
0 to 2,047) and the high half (h = 1, beamlets 2,048 to 4,095). The ingest
carries each half as its own stream of 16-pixel words, interleaved beat by
beat. After a channel start, the channel's pixel beats are counted n = 0, 1,
2, ..., and beat n carries word ``k = n >> 1`` of half ``n & 1``.

Each half has a window of 512 words (8,192 pixels), a ring in which word
``k`` is stored at ring word ``r = k mod 512``. Pixel ``i`` of ring word
``r`` is ring pixel ``16r + i``. The ring is split into two banks (ping and
pong) of 256 words per half: ring words 0 to 255 are bank 0 and 256 to 511
are bank 1.

Configuration commands
~~~~~~~~~~~~~~~~~~~~~~

Each configuration beat carries one command. Its fields are:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[3:0]``
     - opcode
   * - ``[5:4]``
     - channel
   * - ``[15:8]``
     - register address
   * - ``[63:32]``
     - write data

The other bits are ignored, except in map data beats.

.. list-table::
   :header-rows: 1

   * - opcode
     - command
     - action
   * - 0x1
     - WRITE
     - write the register at the address (for the channel, where the register is per channel)
   * - 0x2
     - READ
     - read the register and send a read response on the status stream
   * - 0x3
     - MAP_LOAD
     - the remaining beats of the packet load the channel's dead-beam map
   * - 0x4
     - START
     - start a stopped channel
   * - 0x5
     - STOP
     - stop the channel at once
   * - 0x6
     - STRIPE_END
     - the stripe ends after the pixel beats already received
   * - other
     - none
     - a bad-command event

A WRITE to a read-only or unknown address, a READ of an unknown address,
START of a channel that is not stopped, and STRIPE_END of a channel that is
not running give a bad-command event and change nothing.

An event caused by a command is raised at the edge that executes the beat
that causes it (Command timing). The bad-command event of START and
STRIPE_END is raised one cycle later, so a READ in the next beat is answered
ahead of it.

Map load
~~~~~~~~

A MAP_LOAD beat is followed, in the same packet, by 64 map data beats, the
last with ``ing_last`` high. Map data beat ``i`` carries map words ``4i`` to
``4i+3``, word ``4i+j`` in ``ing_data[64j+63:64j]``. Map word ``m`` holds the
slot indices of output row ``m mod 128`` of half ``m >> 7``. Lane ``j`` of the
word (bits ``[4j+3:4j]``) is the corner-turn lane that feeds output lane ``j``.

A map can be loaded only while its channel is stopped. A MAP_LOAD to a
running or draining channel is refused with a map-refused event, and its data
beats are taken and discarded. A refused load gives the map-refused event
alone, never a map-length event, whatever the number of its data beats. If
``ing_last`` comes before the 64th data beat of an accepted load, or is still
low on it, the load ends with a map-length event: words already received are
written, and beats after the 64th are discarded up to ``ing_last``. A
MAP_LOAD beat that itself carries ``ing_last`` loads nothing and gives a
map-length event alone, whatever the channel's state.

Channel states
~~~~~~~~~~~~~~

A channel is stopped, running or draining. Every channel is stopped after a
core reset.

- START moves a stopped channel to running. The next pixel beat is beat 0 (low
  half, word 0, bank 0), both banks are free, the frame count in the headers
  restarts at 0 and the reader waits for its first read.
- STOP moves a running or draining channel to stopped. Its last read may be
  issued in cycle ``t+2`` (command timing), so a low-half read may stand
  without its high-half partner, and a frame in progress on the link is cut
  short: the next frame after a start begins with a header. A draining
  channel stopped by STOP sends no stripe-done event. If the drain would
  issue its own last read in cycle ``t+1`` or ``t+2``, the stripe-done event
  may be sent or not.
- STRIPE_END moves a running channel to draining. The drain ends when the
  frame that holds row ``r_e`` (Link frames) has been sent whole, and the
  channel then stops by itself and sends a stripe-done event. A reader whose
  reads stay inside its received data uses no edge word, so it goes on
  draining until a read uses one. Before its first read, a draining channel
  waits until its stage reaches or passes its received data (Reader). A
  channel that has received no pixel beat since its start stops at once,
  with a stripe-done event and no frame, as a drain whose last read is
  issued in cycle ``t+3`` would.
- A stopped or draining channel takes its lane of every pixel beat and
  discards it, and never holds ``ing_ready`` low.

Writer and banks
~~~~~~~~~~~~~~~~

The writer of a running channel fills bank 0 first, then bank 1, then bank 0
again, and so on. It may begin a bank only while the bank is free. After a
start both banks are free. A bank becomes full when its last word (beat 511 of
the bank) is available. A full bank is released (free again) when the reader
issues a read whose word ``w`` lies in the other bank and the writer began
the other bank after it. For this rule the writer has begun a bank for reads
issued from cycle ``t+3`` on, where the bank's first beat was accepted at the
end of cycle ``t``. While the next beat of a running channel would begin a
bank that is not free, ``ing_ready`` is low, for every channel and for
configuration beats alike.

A ring word is available to the reader when its bank is full, or when its
bank is being filled and the word has been written in this fill. A beat
accepted at the edge that ends cycle ``t`` is available to reads issued in
cycle ``t+4`` and later, and not before.

Position
~~~~~~~~

At a rising ``pos_clk`` edge with ``pos_valid`` high, ``pos_sample`` is taken
into a holding register and a toggle changes. The core side passes the toggle
through a two-flop synchronizer and loads the held sample into its sample
register at the third rising ``core_clk`` edge after the ``pos_clk`` edge;
the cycle that follows is cycle 0 of the sample. In cycle 1 the position
accumulator holds the sample plus CORRECTION. In every other cycle it adds
VELOCITY to itself. The position is unsigned, modulo 2^40, in units of 1/256
pixel. A core reset clears the accumulator to 0.

Each channel adds its own OFFSET to bits ``[20:0]`` of the accumulator, modulo
2^21, into its channel position ``p`` (cycle 2 for the sample). The read
issued in cycle ``t`` uses the channel position of cycle ``t-1``:

- ring word ``w = p[20:12]``,
- shift ``s = p[11:8]`` (pixel offset in word ``w``),
- fraction ``f = p[7:5]`` (eighths of a pixel).

So a sample captured in cycle 0 is first used by the read issued in cycle 3,
whose words leave the SRAMs in cycle 4, land in the partition in cycle 5 and
reach the funnel register, the first resampler register, in cycle 6.

A sample presented while ``pos_rst_n`` or ``core_rst_n`` is low, or before
the third ``pos_clk`` edge after it rises, is ignored. A position reset
leaves the toggle and the held sample as they are, so the core side does
not see it. It neither loads nor blanks a sample, a sample taken before it
is loaded as any other, and the accumulator keeps adding VELOCITY. The core
reset clears the toggle. While the core reset is asserted, and for three
``core_clk`` cycles after, the core side ignores changes of the toggle and
reloads its reference from the synchronizer, so a reset never loads a false
sample.

Reader
~~~~~~

Reads alternate between the halves on a fixed schedule. The core cycle count
is 0 in the first cycle in which the core reset synchronizer output is high
(the cycle that begins at the second rising edge after ``core_rst_n`` rises)
and adds one every cycle. Low-half reads are issued only in even cycles, high-half reads only in odd
cycles. A read of half ``h`` takes words ``w`` and ``w+1`` (modulo 512) of
that half.

A running or draining channel issues a low-half read in an even cycle when
its words ``w`` and ``w+1`` of the low half and ``w``, ``w+1`` and ``w+2`` of
the high half are available. The high-half read in the following odd cycle is
issued whenever the low-half read was, so the halves always come in pairs. If
a high-half word is not available then (after a sample jump or with a
negative velocity), that word is read as an edge word and an underrun event is
sent.

Before its first read after a start, a running channel only waits. After
it, an even cycle in which a running channel cannot issue its low-half read
is an underrun: ``rd_valid`` stays low, and an underrun event is sent at the
first such cycle after an issued read. The reader then tries again in every
even cycle, with the position of that cycle.

While draining, every word that is not available is read as an edge word, in
which every pixel is 0, and no underrun is reported. A draining channel that
has not yet made its first read waits until its stage reaches or passes its
received data, which begin at ring word 0. Its lap is bits ``[39:21]`` of the
sum of the accumulator and its OFFSET in force, taken like its channel
position ``p`` but not reduced modulo 2^21; the lap changes whenever the
stage crosses the boundary between ring words 511 and 0, in either
direction and at any speed, and at a sample load that jumps across it. The
channel issues its first read (a low-half read, in an even cycle ``t``) in
the first even cycle in which word ``w`` or word ``w+1`` of the low half is
available, or in which its lap of some cycle from the first draining cycle
to cycle ``t-1`` differs from its lap of the cycle before. The words of that
read that are not available are read as edge words. From then on it drains
like any other draining channel. A stage that neither reaches nor crosses
ring word 0 (VELOCITY 0 away from the data, for example) keeps the channel
draining.

Resampler, gearbox, corner-turn and crossbar
--------------------------------------------

These steps define the link output, whatever the pipeline that computes them.

Resampler. For a read with words ``W0`` (word ``w``) and ``W1`` (word ``w+1``),
pixel ``x[i]`` is pixel ``i`` of ``W0`` for ``i`` below 16 and pixel ``i-16`` of
``W1`` otherwise. Column ``c`` (0 to COLUMNS-1) gives::

    out[c] = (x[s+c] * (8 - f) + x[s+c+1] * f + 4) >> 3

Gearbox. Each half appends the COLUMNS pixels of each of its reads to a
buffer, oldest first. Whenever the buffer holds 16 pixels or more, its oldest
16 pixels leave as one input row. Input rows of each half are counted
``r = 0, 1, 2, ...`` from the first read after a start, and the read that
makes row ``r`` complete is said to complete it. With 16 columns every read
completes one row.

Corner-turn. Each half transposes 16 x 16 tiles. Output row ``q`` of a half,
lane ``j``, is pixel ``q mod 16`` of input row ``16 * (q >> 4) + j``. Output row
``q`` leaves when input row ``q + 16`` is complete, so the first 16 input
rows after a start give no output row.

Crossbar. Output row ``q`` of half ``h`` uses map word ``128h + (q mod 128)``.
Output lane ``j`` takes corner-turn lane ``map[j]``, where ``map[j]`` is bits
``[4j+3:4j]`` of the map word.

Slice encoder. Each pixel ``g`` of a crossbar output becomes the 4-bit slice
code ``DOSE[g]``: entry ``g`` of the channel's 16-entry dose table.

Link frames
-----------

Output rows of a half are grouped into frames of 128: frame ``k`` holds output
rows ``128k`` to ``128k+127`` of both halves, which are beamlets 0 to 2,047
(low half) and 2,048 to 4,095 (high half). A frame is one header word followed
by 128 data words, each word 32 four-bit slice codes. This follows the
full-frame readout of the paper on a low-power, high-speed arbitration tree
for pixel detector readout: a fixed header followed by a fixed-width word per
pixel (Section VI, Experimental Results), with the array's two halves latched
alternately into the output serializer (Section V-B, Increasing Speed Using
the Ping-Pong Approach).

Data word ``i`` of frame ``k``:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[4j+3:4j]``, j = 0 to 15
     - slice code of low-half output row ``128k+i``, lane ``j`` (beamlet ``16i+j``)
   * - ``[64+4j+3:64+4j]``, j = 0 to 15
     - slice code of high-half output row ``128k+i``, lane ``j`` (beamlet ``2048+16i+j``)

Header word of frame ``k``:

.. list-table::
   :header-rows: 1

   * - bits
     - content
   * - ``[127:96]``
     - sync pattern 0x1ACFFC1D
   * - ``[95:64]``
     - FRAME_TAG in force for the frame
   * - ``[63:32]``
     - time stamp: the core cycle count (as for the reader) in the cycle in which the read that completes low-half input row ``128k`` lands in the partition
   * - ``[31:16]``
     - frame count ``k`` modulo 2^16, from 0 after a start
   * - ``[15:2]``
     - 0
   * - ``[1:0]``
     - channel index

The landing cycle is two cycles after the read is issued. Words of a frame
leave in order, header first, with ``lnk_sof`` high on the header only.

Each channel's words cross to ``lnk_clk`` through an asynchronous FIFO of 8
words. The link side sends one word in every ``lnk_clk`` cycle in which the
FIFO is not empty. If the FIFO is full when a word must be written, the word
is dropped, ``evt_overflow`` pulses and a link-overflow event is sent, and the
framer drops every word up to the next frame boundary, where it resumes with
a header.

Draining after STRIPE_END. Let ``r_e`` be the first input row completed by a
read that used an edge word. The reader goes on until input row
``128 * (r_e >> 7) + 143`` is complete, so the frame that holds row ``r_e`` is
sent whole, and then the channel stops and a stripe-done event is sent.

Read-side settings
------------------

OFFSET, DOSE_LO, DOSE_HI and FRAME_TAG are shadowed. A write to one of them
on a running or draining channel goes into the pending set, tagged with the
bank that will receive the channel's next pixel beat after the command. The
pending set is armed by the first read issued from cycle ``t+2`` on (either
half, ``t+2`` as in command timing) whose word ``w`` lies in the tagged bank.
It then commits with the read
that completes low-half input row ``r`` with ``r mod 128 = 0``, at or after the
arming read:

- DOSE_LO, DOSE_HI and FRAME_TAG are in force from output frame ``r >> 7`` on,
  header included.
- OFFSET is in force for reads issued after the committing read.

If a shadowed register is written while a pending set with another tag
exists, the new value joins the pending set and the whole set takes the new
tag, so the earlier values commit with the later bank. A write with the same
tag joins the pending set as well, and the set stays armed if it was armed.

Every word that is sent carries the settings of its own frame, so its slice
codes come from that frame's dose table and the frame's header carries that
frame's FRAME_TAG. A STOP may cut a frame short, but the words of it that are
sent are encoded with that frame's settings. A set committed for a later
frame, or put in force at a stop, reaches no row read before the stop.

A READ returns the value in force. A pending set that has not committed
when its channel stops (STOP or the end of a drain) is put in force at the
stop, so a READ executed in any cycle in which the channel's STATE reads
stopped returns its values, and on the link it is in force from frame 0
after the next start. On a stopped channel a write takes effect at once for
READs, and on the link from the next start.

Registers
---------

Global registers ignore the channel field.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - scope
     - access
     - reset
     - description
   * - 0x00
     - ID
     - global
     - RO
     - 0xB5F00002
     - block identifier (0xB5F00001 in releases 1.0 to 1.4)
   * - 0x01
     - VELOCITY
     - global
     - RW
     - 0
     - signed, 1/256 pixel per core cycle, sign-extended to 40 bits
   * - 0x02
     - CORRECTION
     - global
     - RW
     - 0
     - signed, 1/256 pixel, added to each sample, sign-extended to 40 bits
   * - 0x10
     - OFFSET
     - channel
     - RW, shadowed
     - 0
     - ``[20:0]`` channel position offset, 1/256 pixel
   * - 0x11
     - STATE
     - channel
     - RO
     - 0
     - ``[1:0]`` 0 stopped, 1 running, 2 draining; ``[2]`` first read issued since the last START, 0 while stopped; ``[3]`` settings pending; ``[4]`` underrun seen since the last accepted START
   * - 0x20
     - DOSE_LO
     - channel
     - RW, shadowed
     - 0x76543210
     - dose table entries 0 to 7, entry ``g`` in ``[4g+3:4g]``
   * - 0x21
     - DOSE_HI
     - channel
     - RW, shadowed
     - 0xFEDCBA98
     - dose table entries 8 to 15, entry ``g`` in ``[4(g-8)+3:4(g-8)]``
   * - 0x22
     - FRAME_TAG
     - channel
     - RW, shadowed
     - 0
     - copied into each frame header
   * - 0x23
     - FRAME_COUNT
     - channel
     - RO
     - 0
     - ``[15:0]`` frames whose header was formed since the first read after the last start; until the first read after a start lands, the count of the stripe before

A READ returns the values of the cycle in which it executes (cycle ``t+1``
in command timing). STATE ``[2]`` reads 1 from the cycle in which the first
read is issued, STATE ``[3]`` reads 0 from the cycle in which the committing
read is issued, and a channel that has drained reads stopped from the cycle
in which the drain's last read is issued.

STATE ``[4]`` (underrun seen) is set in the cycle in which the channel's
underrun event is raised, which is the cycle that sets the event's pending
flag in the status queue, and reads 1 from the next cycle on. It is held
until the next accepted START of the channel clears it, and is 0 after a
core reset. STOP, STRIPE_END, a refused START and the end of a drain leave
it as it is. Events coalesce while ``sts_ready`` is low, so this bit is the
way to learn from a READ whether a stripe underran.

Unused bits read as 0. Registers 0x20 to 0x23 live in the partition at
partition addresses 0x00 to 0x03. The top alone sends the partition's
COMMIT, in the access slot of the cycle in which a channel stops (the cycle
in which its STOP executes or its drain's last read is issued) and in that
of the cycle after every write to a stopped channel. A command executed in
cycle ``t`` has the slot in which the partition sees its access, cycle
``t+2``. The COMMIT is a write of partition address 0x0F when the slot is
free, and otherwise rides the channel's own access in the slot: that
access's partition address has bit 4 set, and the partition performs it
after the COMMIT. The COMMIT copies the shadow values at once into the values that
a READ returns, and into the dose table and header in use only after the
rows read before the stop have been encoded.

Status stream
-------------

.. list-table::
   :header-rows: 1

   * - word
     - ``[31:28]``
     - ``[27:10]``
     - ``[9:8]``
     - ``[7:0]``
   * - read response, first word
     - 0x1
     - 0
     - channel field of the READ, also for a global register
     - register address
   * - read response, second word
     - read data ``[31:0]``
     -
     -
     -
   * - event
     - 0x2
     - 0
     - channel
     - event code

.. list-table::
   :header-rows: 1

   * - event code
     - event
   * - 0x01
     - underrun
   * - 0x02
     - map load refused (channel not stopped)
   * - 0x03
     - map load length error
   * - 0x04
     - stripe done
   * - 0x05
     - link overflow
   * - 0x06
     - bad command (channel field of the command)

The status queue has 16 entries. An entry holds one word of a read response
or one event group. Read responses keep the order of their READ commands, and
the two words of a response are sent back to back. A READ waits, with
``ing_ready`` low, until the queue has room for its response (Command
timing).

Each (channel, event) pair has a pending flag, set at the edge that raises
the event and cleared when the event is queued in a group, so repeated events
coalesce while ``sts_ready`` is low. At the edge that queues a read response,
every pending event is queued first as one group, so pending events always go
ahead of a new response. At any other edge the pending events are queued as
one group only if the queue held at most 9 entries in the cycle that the
edge ends. Events alone therefore never fill the queue past 10 entries, and
they never hold the ingest. A group leaves as one event word per event,
lowest channel and then lowest code first, one word per transfer, and its
entry is freed with its last word. Groups and responses leave in the order
in which they were queued.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - pixel beat and configuration beat in one stream
     - processed in stream order; settings that are shadowed follow the bank rules above
   * - writer and reader on one SRAM
     - no conflict: the low-half SRAMs are read in even cycles and the high-half SRAMs in odd cycles, and a word is written in a cycle in which its half is not read
   * - reader at the last word of a bank (``w+1`` in the next bank)
     - ``w+1`` is read from the next bank once it has been written in the current fill; there is no seam copy
   * - reader in the bank being filled
     - allowed for words already written; others give an underrun
   * - writer at a bank that is not released
     - ``ing_ready`` low until the reader issues a read in the other bank
   * - map load against a running or draining channel
     - refused, map-refused event alone, data beats discarded
   * - map read and map load
     - cannot meet: loads only while stopped, reads only while running or draining
   * - shadowed write while a set is pending
     - joins the pending set, which takes the write's tag if it differs and stays armed if the tag is the same
   * - stop with settings pending or committed for a later frame
     - rows read before the stop keep their own frame's settings, and a pending set is put in force at the stop
   * - register write and read of one register in one packet
     - stream order
   * - status queue full
     - a READ waits with ``ing_ready`` low, and events stay pending and coalesce until the queue has room for their group
   * - link FIFO full
     - word dropped, overflow event, framer resumes at the next frame header
   * - FIFO empty at the link side
     - ``lnk_valid`` low
   * - START, STOP or STRIPE_END on a channel in the wrong state
     - bad-command event for START and STRIPE_END; STOP of a stopped channel does nothing
   * - STOP of a draining channel
     - the channel stops with no stripe-done event, except that one may come where the STOP meets the drain's last read (Channel states)
   * - STRIPE_END before the channel's first read
     - the drain waits for received data before its first read, and a channel with no pixel beat since its start stops at once (Channel states)
   * - underrun event raised in the cycle in which a START of the same channel is accepted
     - STATE ``[4]`` is set: the underrun wins over the clear, so that the flag never loses an underrun; the event word tells which stripe it belongs to

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - first transfer after it ends
   * - core
     - every core-side register returns to its reset value, every channel is stopped, the status queue and pending events are cleared, the accumulator is 0; map SRAM contents are kept; each link FIFO is cleared and ``lnk_valid`` stays low; the position toggle is cleared and samples are ignored
     - an ingest beat is accepted in the first cycle with ``ing_ready`` high and processed normally
   * - link N
     - channel N's FIFO is cleared on both sides, ``lnk_validN`` is low; the framer drops words up to the next frame boundary and resumes with a header (frame counts go on, so the header shows the frames dropped), and the words dropped give no link-overflow event; the core side and the other channels go on unchanged
     - the first word with ``lnk_validN`` high is a header
   * - pos
     - the toggle and the held sample are kept and the core side does not see the reset, so it loads no sample and blanks none; the accumulator goes on adding VELOCITY
     - a sample at the third ``pos_clk`` edge after the reset rises is taken and loaded as any other

No port accepts a transfer while the logic behind it is in reset.
