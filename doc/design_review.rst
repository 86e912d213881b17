Design review
=============

The plan was reviewed before design work, and again later, by reading the
requirements and the plan and working concrete cases through them. Each
finding below gives the failing case, its severity, the fix now in the
specification and the interface note (or the reason for none), and the test
or run that covers it. A finding stays open until that test or run passes.
The revised clock plan (R19 to R26) was reviewed the same way by a reader
who had no part in it, while its first trees were being tried. The clock
plan of release 1.1 (R27 to R35), with its trunk on wide M7 and band trees
on the half buffers, was reviewed again by a reader who had no part in it,
on the tree-stage figures of record 026, before its first full run.
R36 to R39 come from reading the extracted builds of records 028 and 029,
not from a review. R40 to R42 come from the tree studies of record 032,
not from a review. Release 1.2's core_clk budget (specification, Clocking)
was reviewed by a reader who had no part in it (R43 to R48), on its first
figures and record 032's global routes, while record 033's build ran, not
before it. Release 1.3's outlines and the core_clk budget at the new
outline (specification, Floorplan and Clocking) were reviewed by a reader
who had no part in them, at SS and FF, before the release's full run
(R50 to R62). The reader measured release 1.2's databases and placed and
globally routed the synthesized partition in both outlines as a probe.
Release 1.4's spare cells (specification, Implementation, Spare cells)
were reviewed by a reader who had no part in the plan, with the
requirements, Floorplan, Clocking and the new part, while the first
partition build with spares ran (R63 to R71). The reader measured that
build's databases up to global routing and release 1.3's. Change request
1.5 (specification, Change request 1.5) was reviewed by a reader who had
no part in it (R72 to R82), with the interface, the RTL change, the change
script, the sign-off configurations and the bench, before the release's
run. The reader measured the base and the change's netlist on the base's
placement by odb queries and random simulation with the cells' Liberty
functions. Two routing trials of the change had been started by then and
neither had finished, so the reader saw no routed or extracted result.
That metal change runs at commit ``fcc3ef2`` and was not signed off, so
R72 to R77 stay open there. The layout on the main branch is built anew
from the RTL with the mends of the RTL freeze (specification, RTL freeze),
which are bug fixes at the ports and were not given a review of their own.
R83 comes from measuring the layouts against the kit's design rule manual
(specification, Implementation, Wire rules beyond the deck), not from a
review.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 28 15 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - Offset 8,180 gives word 511, shift 4; pixels 8,192 to 8,196 lie in the next bank's word 0, which the writer may be writing that cycle, and an 8-bit address wraps back into the same bank.
     - high
     - Tile SRAMs are organised per half and word parity and shared by cycle parity (low half read in even cycles, high half in odd cycles, writes in the other cycles), so ``w+1`` is read from the next bank as soon as it is written and no seam copy is needed. A word not yet written gives an underrun.
     - bench run ``seams`` (every seam at all 16 shifts, ingest gaps, underrun case)
     - passes

   * - R2
     - With halves alternating every cycle, one 1,024-bit corner-turn buffer is full at cycle 16 with no column complete, and a map word read with the tile data arrives about 34 cycles early.
     - high
     - Two corner-turn buffers, one per half; the map word is read with the read that completes input row ``q+16`` and travels with the data.
     - bench run ``workload`` (every link word against the model, non-identity maps)
     - passes

   * - R3
     - A dose write after pixel beat N changes pixels ingested before it; a two-word write is seen half done; a map write in a running frame displaces a map read on the single-port SRAM.
     - high
     - Shadowed settings tagged with the bank of the next pixel beat, armed by the first read in that bank and committed at the next frame start; map loads only while stopped, refused otherwise with an event.
     - bench run ``settings``
     - passes

   * - R4
     - Offset 53 is word 3 (odd SRAM) plus word 4 (even SRAM); with a fixed port order the funnel sees word 4 before word 3.
     - medium
     - The word select orders the two words by address.
     - bench run ``seams`` (even and odd start words at all shifts)
     - passes

   * - R5
     - A core reset alone turns write pointer 13 (Gray 1011) to 0, a three-bit change seen by the link side, which then sends stale words; a link reset alone sends the previous lap without a header.
     - high
     - The FIFO resets as a unit from either reset, ``lnk_valid`` is low until both sides are out of reset, and the framer resumes at a header.
     - bench runs ``resets_core`` and ``resets_link`` (first word after each link reset is a header)
     - passes

   * - R6
     - ``core_rst_n`` falls 0.2 ns after an edge with ``ing_valid`` and ``ing_ready`` high; the source counts the beat, the parser does not.
     - high
     - Handshake outputs are ANDed with the synchronized reset, which falls with the assertion; timed as a reset-to-output path.
     - bench runs ``resets_core`` and ``resets_link`` (assertion in every run that no handshake completes in reset; resets at random phases)
     - passes

   * - R7
     - ``pos_rst_n`` asserted while the toggle is 1 makes the core side see a change and load a false sample.
     - medium
     - Toggle changes are ignored during a position or core reset and three cycles after, and the edge reference is reloaded.
     - bench run ``resets_link`` (position reset with the toggle high; samples during it and at the first two edges after it ignored, the third loaded)
     - passes

   * - R8
     - Partition pin at 190 ps plus a 170 ps tree is 360 ps; top flops at 320 +/- 30 ps end on the 350 ps limit; five SRAM clock pins on a branch net push flops below it past 350 ps.
     - high
     - Windows of 310 +/- 20 ps (top) and 330 +/- 30 ps (partition); one SRAM clock buffer per channel fed from a trunk tap.
     - clock script on the routed design at both corners (``make metrics``): with the tree builder's trees, partition registers 226 to 291 ps behind the partition pin and top registers 473 to 598 ps at SS (record 018). With the trees by query, partition registers 125 to 185 ps behind the pin, pins at 232 to 236 ps, top registers 398 to 455 ps, hierarchy skew 101.7 ps at SS and 77.5 ps at FF (records 021, 022). With a buffer at each partition pin, pins at 256.4 to 260.6 ps, top registers 396.7 to 442.9 ps, hierarchy skew 72.2 ps at SS and 55.3 ps at FF, top insertion 442.9 ps at SS (record 023, and the same in release 1.0's one-piece run, record 025); release 1.1's tree with feeds, extracted: pins at 213.7 to 218.8 ps, top registers 351.8 to 396.0 ps, hierarchy skew 71.8 ps at SS and 55.7 ps at FF (record 029, and the same in release 1.1's one-piece runs, records 030 and 031); release 1.2's one-level shallower top tree, extracted: pins at 206.2 to 211.4 ps, top registers 307.9 to 347.3 ps at SS and 223.7 to 254.7 ps at FF, hierarchy skew 91.2 ps at SS and 66.0 ps at FF (record 033); see R19.
     - closed (release 1.2, record 033)

   * - R9
     - The SRAM offset is buffer delay, so -100 ps at SS is about -50 ps at FF, and SRAM input hold at FF is about +13 ps.
     - medium
     - The offset table plans each corner; one hold buffer reserved for each SRAM input.
     - offset table at SS and FF (``make offset-table``): 12 of 20 offsets within 20 ps of plan at SS and 11 of 20 at FF with the tree builder's tree (record 018); 2 of 20 at each corner with the SRAM chains of the trunk taps (record 022); 20 of 20 at each corner with one BUFx12f at each SRAM clock pin (-102.9 to -116.1 ps at SS, -66.7 to -79.4 ps at FF, record 023), hold at FF met at sign-off
     - passes (record 023)

   * - R10
     - Four partitions of 104 um plus three 12 um channels exceed a 440 um die, and an outline sized for synthesized area routes at 56 to 64%.
     - medium
     - Outline sized from routed area at RTL freeze, gaps of about 6 um, die about 166 x 470 um.
     - floorplan check in CI (passes at placement); utilization script on the routed design (partition 51.3%, record 014; top 52.4% on the 184.68 um die, record 018)
     - passes

   * - R11
     - At 12 columns a frame takes 341.3 cycles while the corner-turn, map word, crossbar and link word stay 16 wide.
     - medium
     - Gearbox after the resampler; later units run on rows, and the map read follows row completion.
     - bench built and run at ``BSF_COLUMNS`` 12 and 16
     - passes

   * - R12
     - The SRAM bands draw about 2.1 W/mm2; at a 50 um bump pitch the top's share of IR drop is missed.
     - medium
     - 2.5% top and 0.5% partition, bumps at 40 um or less with sources on the straps under each bump, M8 straps over the partitions' M6 stripes.
     - sign-off ir check at both levels (partition 0.34%, record 018; top 1.77% VDD and 1.60% VSS with M8 and M9 straps of 2 um and M5 every 2.7 um, record 019)
     - passes

   * - R13
     - The latency was stated as seven cycles in the text and six in the table.
     - low
     - Six cycles from the captured sample to the funnel register.
     - bench run ``latency`` (``sample_latency`` and ``accumulator_latency``)
     - passes (6 and 1 cycles)

   * - R14
     - The halves of one frame lie 128 words apart in one stream, so the upper half reads the bank being written while the lower half still reads the other; waiting for the bank to fill costs about 20 ingest cycles in 512 (61.6 pixels a cycle).
     - high
     - Each half is its own stream, interleaved beat by beat, in its own SRAM pair; both halves change bank together, and reads and writes share the SRAMs by cycle parity.
     - bench runs ``workload`` (``pixels_per_cycle``) and ``seams``
     - passes (64.0 pixels a cycle)

   * - R15
     - A stopped channel's banks fill after 1,024 beats, ``ing_ready`` falls for every channel, and the START command behind the pixel beats is never taken.
     - high
     - A stopped or draining channel takes and discards its lane; a started channel begins with the next pixel beat at word 0 of bank 0.
     - bench run ``stripe`` (channel 1 stopped through 1,100 beats taken by channel 0, then a new map and a start)
     - passes

   * - R16
     - A map read issued at a fixed delay in cycles after the tile read drifts from the corner-turn after every stall, and continuously at 12 to 15 columns, so pixels go to wrong slots.
     - high
     - The map word is read with the read that completes the row it serves plus 16, and is carried through the same enables as the row; the delay is stated in rows.
     - bench runs ``seams`` (ingest gaps, non-identity map) and the 12-column build
     - passes

   * - R17
     - A new dose table switches when the reader enters the bank, while up to 32 groups of the old bank are still in the corner-turn buffers.
     - high
     - The commit is flagged on the read (``rd_commit``) and applied at the next output frame boundary in the partition.
     - bench run ``settings`` (a dose table and tag committed while running on each of the four channels, checked in the frames from the boundary on)
     - passes

   * - R18
     - The last frame of a stripe cannot finish until the next stripe's pixels arrive, since the reader waits for word ``w+1`` and the corner-turn for its last rows.
     - medium
     - STRIPE_END drains the channel: missing words read as edge words (0) until the frame that holds the first edge word is sent, then the channel stops with an event.
     - bench run ``stripe``
     - passes

   * - R19
     - Revised clock plan, SS: the trunk takes about 245 ps to its taps, partition flops sit 140 to 195 ps behind their pins, so top flops must lie within 100 ps of partition flops at up to 445 ps and within 350 ps of the core_clk pin at once, which leaves them 345 to 350 ps.
     - high
     - Top flops hang from the same taps as the partition pins with trees of the same depth, which keeps the hierarchy's window and leaves the level's 350 ps open at SS with its cause stated in the specification (Clocking). Closing it needs a trunk about 50 ps faster or a partition tree near 140 ps.
     - ``make metrics-top`` (record 022: top registers 398 to 455 ps at SS, hierarchy skew 101.7 ps at SS, 77.5 ps at FF; record 023: 396.7 to 442.9 ps, hierarchy skew 72.2 ps at SS and 55.3 ps at FF, band trees fed from the trunk's half buffers 27 ps earlier; record 025, release 1.0 built in one piece: the same figures; record 027, release 1.1's tree at the tree stage: 306.4 to 335.1 ps with the placement estimate; record 028, extracted: 329.5 to 388.1 ps, hierarchy skew 113.4 ps at SS; record 029, the tree with feeds, extracted: 351.8 to 396.0 ps, hierarchy skew 71.8 ps at SS and 55.7 ps at FF, the trunk's straight stage 24.6 ps per 100 um; records 030 and 031, release 1.1 built in one piece: the same figures; record 033, release 1.2 built in one piece with the top's trees one cell shallower below the feeds: 307.9 to 347.3 ps at SS, hierarchy skew 91.2 ps at SS and 66.0 ps at FF)
     - closed (release 1.2, record 033)
   * - R20
     - The offset table judged the partition clock pins against the 150 ps median limit, which a pin a whole partition tree ahead of its registers always misses (about -160 ps), and the clock report and the table kept the old plan (190 ps pins, SRAM -50 ps at FF).
     - medium
     - The pins are judged against their plan only; plan figures stand in one file that the offset table reads (constraints/clock_plan.csv), revised to the trunk's figures.
     - ``make offset-table`` (record 022)
     - fixed
   * - R21
     - SRAM inputs at FF: the offset shrinks to about 70 ps while the SRAM's own 50 ps hold stays, so the earliest window register's data reaches the SRAM about 9 ps after its hold window at best (-1 ps on the Liberty's chain delay).
     - medium
     - The flow repairs hold at FF on the SRAM inputs, and the hold budget reserves one buffer an input (Hold, in the specification).
     - sign-off hold at FF; hold-buffer share in ``make metrics-top`` (record 022: hold met in both modes at every corner, hold buffers 9.1%)
     - passes
   * - R22
     - A path launched at the late edge of the clock window and captured at its early edge has about 640 ps of logic and wire, not 715 ps.
     - medium
     - Period paragraph of the specification corrected.
     - sign-off setup at SS at both levels and flat timing (records 021, 022: setup met, flat setup +12.6 ps at SS)
     - passes
   * - R23
     - At the top, ``lnk_clkN`` reaches no register, so the link outputs' 600 ps counts from the port edge rather than a mean arrival, and the partition's 650 ps counts from its own link registers.
     - low
     - None needed now: the link flops sit at the partition's east pins and the outputs met their budget with 61.7 ps to spare (record 019). Stated here so that a change of the link floorplan revisits it.
     - sign-off port budgets
     - passes (record 019)
   * - R24
     - Scan shift at FF between two flops of one chain in the same 5 ps step of the chain order, whose clocks split near the root, has about -1 ps of hold once the 5% derate is counted.
     - low
     - The flow leaves ``scan_en`` free, so shift paths get hold repair at both corners.
     - sign-off hold in ``shift`` at FF (record 022: met)
     - passes
   * - R25
     - Plan text: the SRAM read path's hold margin was given as the offset less the clock-to-output (a negative figure), the FF arrivals scaled the trunk's wire by two thirds, and the trunk length was given as the pins' height.
     - low
     - Specification corrected (Clocking): the margin is the clock-to-output less the offset, FF taps are about 190 ps, and the trunk is 516 um to every tap.
     - none (text)
     - fixed
   * - R26
     - The read-data inputs are constrained with a minimum delay of 0, so the partition repairs hold on every read-data bit (36 to 49 ps) although the data changes about 100 ps after the partition's mean clock.
     - low
     - None: the partition's hold buffers stayed at 4.6% of its area with this constraint (record 018). A minimum delay from the SRAM's clock-to-output would need the SRAM's offset at every corner in the partition's constraints.
     - hold-buffer share in ``make metrics-channel``
     - passes (record 018)

   * - R27
     - Tree stage of release 1.1's tree at SS: the hierarchy skew reads 100.4 ps, the partitions' latest register (channel 3's pin late edge 213.4 ps plus 184.5 ps) against the top's earliest (297.5 ps); the partition pins are 10.6 ps apart.
     - high
     - The balance brings every top leaf within 5 ps of 5 ps after the latest (about +8 ps at the top's early end, +5 ps at its late end). The pins' match stays as built (the half buffers' loads differ); the specification states the window in the clock report's terms.
     - ``make metrics-top`` (record 027, tree stage with the placement estimate: hierarchy skew 91.5 ps at SS and 68.6 ps at FF, pins 199.8 to 210.4 ps; record 028, extracted: 113.4 ps at SS and 90.0 ps at FF, pins 223.5 to 253.3 ps at SS, the half buffers' nets 44 to 103 ps where the estimate read 35 to 62)
     - passes: with a feed for each band the pins come within 5.1 ps of each other (213.7 to 218.8 ps at SS) and the hierarchy skew is 71.8 ps at SS and 55.7 ps at FF, extracted (record 029; record 028 failed at 113.4 ps)
   * - R28
     - The partition's revised internal window of 120 to 190 ps is wider than the hierarchy allows: 100 ps plus the top's earliest register less the latest pin's late edge is 184.1 ps at SS on the tree-stage figures.
     - medium
     - The specification derives the bound and states that 190 ps holds only with the top's earliest register at 305 ps or later and the pins within 10 ps. The hierarchy skew itself is the limit that sign-off judges.
     - ``make metrics-top`` (hierarchy skew, records 027 and 028)
     - passes: the top's earliest register is 351.8 ps and the latest pin 218.8 ps at SS, so the bound is 233 ps against the partition's 184.5 ps (record 029; record 028 failed with a bound of 176 ps)
   * - R29
     - Paths from a partition to the top's registers now end about 45 ps earlier in the window than they start: ``u_channel0/cfg_rvalid`` to the status entries reads +15.6 ps at SS on the partition's model at the tree stage, and the model reads partition outputs 4 to 24 ps optimistic.
     - high
     - None in the plan yet. The flow's repair, the timing ECO and flat timing judge it; a capture delay on the status leaves or a register stage is the fallback.
     - sign-off setup at SS and ``make flat-timing`` (records 027 and 028)
     - confirmed: the routed top read -46.6 ps at SS on these paths (157 endpoints under 10 ps) before the timing ECO, which swapped 503 cells to SLVT for +19.5 ps; sign-off setup passes at every corner (record 028)
   * - R30
     - The port budgets count from the mean arrival of the level's own registers (SRAMs and partitions left out), not of the port registers, and the 5% derate on both clock paths adds about 30 ps at SS and 20 ps at FF to the hold that every ingest input needs.
     - medium
     - Specification corrected (Clocking): most ingest inputs get two hold buffers at FF.
     - hold-buffer share in ``make metrics-top`` and sign-off hold at FF (records 027 and 028)
     - passes: hold at FF +4.6 ps on the routed top before the timing ECO and +4.9 ps after one swap, with the ingest's gate on its band's feed; hold buffers 7.3% of cell area (record 029; record 028 missed by 11.3 ps on 17 endpoints)
   * - R31
     - The tree builder now runs without its clock net repair for every clock it builds, and ``pos_clk``'s 175 um from its pin to its first buffer is a clock net that drives no register, routed on M6 and M7 at the default width, with its slew unchecked at the tree stage.
     - medium
     - None before the run; sign-off's clock slew and electrical checks judge it.
     - sign-off ``clocks`` and ``electrical`` (records 027 and 028)
     - passes: sign-off ``clocks`` passed (16 of 16) on the release 1.1 top; ``electrical`` failed only on two data pins (record 028)
   * - R32
     - The balance adds about 600 delay buffers, and every net between them drives no register, so each climbs to M6 and back inside the channels between SRAM columns.
     - medium
     - None before the run; global-route overflow and the router's and deck's markers judge it. Balancing at branches, or leaving delay chains on the signal layers, is the fallback.
     - global routing, ``routing`` and ``drc`` at sign-off (records 027 and 028)
     - fixed: the 834 clock nets between buffers within 20 um take the signal layers and the branch nets the default width (commits ``df4e3bf``, ``8e71b0a``); detailed routing clean in 76 minutes and sign-off ``routing`` passed (record 028)
   * - R33
     - The wide-M7 estimate keeps the default-width capacitance for a wire of twice the width and reads the M6 runs as M7 (M6 has about 20% more capacitance); the 200 um stage's edge is 59.1 ps against the 60 ps taken as its bound.
     - medium
     - Specification states the assumptions; the extracted trunk decides.
     - extracted trunk in record 028
     - the straight stage confirms the calculation (25.0 ps per 100 um at SS against 25.3, record 028; 24.6 in record 029). The estimate now reads every clock net that drives no register on M7 at the default width (record 029), and reads the partition pins about 22 ps and the top's registers 16 to 24 ps later than the extraction at SS; closed
   * - R34
     - The SRAM offsets were centred on the tree stage's own figures, and the median is 84% partition registers: against the window registers that drive them the SRAM clocks come only 40 to 90 ps early at SS and 20 to 65 ps at FF (about 107 ps in release 1.0), and the worst SRAM input held by +18.4 ps at FF with no hold buffer.
     - medium
     - Specification states the offset against the driving registers and that a change of the partition's tree moves every offset.
     - ``make offset-table`` and sign-off hold at FF (records 027 and 028)
     - passes: 20 of 20 SRAM offsets within 20 ps of plan at SS and FF with the SRAM leaf buffers on the band's feed (record 029; 10 of 20 in record 028)
   * - R35
     - Stale text: the core-path budget kept release 1.0's 70 ps window, the SRAM read margin was given as the clock-to-output less the offset, the integration notes and the tree script's header still described release 1.0's taps.
     - low
     - Specification corrected (Clocking, budget and SRAM paragraphs) and the script's header rewritten. The integration notes describe release 1.0, the delivered views, until release 1.1 is signed off.
     - none (text)
     - fixed in the specification and the script
   * - R36
     - Each half buffer drives its two taps, its bands' roots and gated groups and their SRAM chains as one net of 374 or 439 um with up to 15 loads; extracted, its far loads come 44 to 103 ps after it at SS where the placement estimate read 35 to 62 ps, the partition pins 227.6 to 258.4 ps, and the ingest's gate sees a 195 ps edge (record 028).
     - high
     - Each half buffer drives its two taps and a BUFx24 feed for each of its bands, at the centre of the band's loads, which drives the band's roots, large gates and SRAM leaf buffers (specification, Clocking; commit ``b832842``).
     - ``make metrics-top``, ``make offset-table`` and sign-off hold at FF (record 029)
     - passes: taps 37.9 to 43.2 ps and feeds 42.6 to 52.9 ps after the half buffers at SS; pins within 5.1 ps; 24 of 24 offsets within 20 ps of plan (record 029)
   * - R37
     - Double-width clock nets with branches: the router leaves jogs shorter than 0.64 um across the preferred direction at twice the minimum width, which the deck rejects (M6.W.3 and M7.W.3: 178 markers on the half buffers' nets and the band trees, record 028).
     - high
     - Only the trunk's single-load stages and the split keep twice the width; the half buffers' nets, feeds and band nets route at the default width and twice the spacing (commit ``b832842``).
     - sign-off ``drc`` (record 029)
     - passes: no deck marker on the 202 of the die's 1,007 windows that the deck ran on (record 029; record 028: 178 on its windows)
   * - R38
     - A BUFx3 at the end of 145 um of M3 passes the placement estimate and the repair's 20% slew margin, and reads 0.345 ns at the far load extracted against 0.32 (two window data nets, record 028).
     - medium
     - The tree stage buffers every net longer than 120 um before the usual repair (REPAIR_MAX_WIRE_LENGTH; 472 buffers on 322 nets, commit ``b832842``).
     - sign-off ``electrical`` (record 029)
     - passes: no slew or capacitance miss at any corner (record 029)
   * - R39
     - The split's two vertical runs and the half buffers' own M7 runs share the spine's column; the global route puts both on M7 there, and the router moves the wide split onto M5 at the default width (263.5 um), so each 131 um branch takes about 52.5 ps at SS where wide M7 would take about 35.
     - low
     - Release 1.2 stands the split and the half buffers 16 um west of the partitions' clock pins and the taps 3 um west of them, so that the half buffers' runs keep off the split's column.
     - ``make trunk-table`` (record 029; the same table in release 1.1's run, record 031); record 033's routed split: 260.4 um on wide M7, 12.4 um on wide M6, 4.0 um on M5. The half buffers, which now drive six loads, still come 54.4 to 55.9 ps after the split at SS (R43).
     - closed (record 033)
   * - R40
     - A half buffer that drives the partitions' clock pins directly (no taps): the placement estimate reads its net, which reaches a pin that the partition's Liberty view makes a register clock pin, at the signal layers' resistance, 86 to 133 ps of slew at its far loads against 54 to 68 ps at the clock layer's figures, and the balance pads the other bands' leaves to match.
     - medium
     - The taps stay, as BUFx6f 3 um from each pin, which puts the pins about 10 ps earlier than a BUFx24 at the tree stage's estimate. How the global router would layer such a net was not tried.
     - tree-stage trials v1 and v16 (record 032); partition pins 206.2 to 211.4 ps at SS in record 033
     - closed
   * - R41
     - The balance reads the placement estimate, which puts a leaf behind a delay chain 10 to 13 ps earlier, against the unpadded leaves, than the routed tree: release 1.1's padded leaves came up to 12.7 ps after its latest unpadded leaf extracted, so its latest register was a padded one.
     - medium
     - The balance aims 5 ps under the latest leaf (10 would move the top's earliest register as far and raise the hierarchy skew).
     - ``make clock-levels`` (record 032 on release 1.1; record 033: padded leaves up to 338.1 ps against 334.3 ps for the latest unpadded leaf at SS; the latest register, 347.3 ps, is 9.6 ps after its padded leaf)
     - closed
   * - R42
     - The ingest's beat gate drives 32 leaf buffers through one gate buffer on the feed; without the branch level a single gate, even an ICGx8DC, leaves its leaves 10 to 20 ps after every other leaf, and the balance delays every other leaf to them.
     - medium
     - A module gate with more than six leaves is copied; each copy shares the gate's enable and test enable and drives one cluster of up to six leaves within 40 um (the beat gate and eleven copies).
     - tree-stage trials v1, v6 (record 032); scan flush and sign-off of release 1.2 (record 033)
     - see record 033
   * - R43
     - The first budget put the half buffers at 161 ps at SS, taking the trunk table's single-load stage (24.6 ps per 100 um) for the split's runs; on global routes the split's stage read 49.4 to 50.5 ps, so the top's insertion would miss 350 ps by 5 to 9 ps.
     - high
     - The budget takes every stage from an extracted build (record 033). Extracted, the split's runs are on wide M7 but the half buffers, now driving two taps and four feeds, come 54.4 to 55.9 ps after the split; the top's insertion reads 347.3 ps, under the limit and 7.3 ps over the budget's 340 ps line.
     - ``make clock-levels`` and ``make metrics-top`` on record 033
     - closed on the limit; the 340 ps line open
   * - R44
     - With the top's registers about 35 ps earlier against the partition pins, ``u_channel0/cfg_rvalid`` to the status entries (+11.9 ps in release 1.1, whose launch register sits at pin + 165.7 ps) goes to about -22 ps at SS on the budget; the flow's repair after the tree left such paths at -44.2 and -46.6 ps extracted in records 023 and 028.
     - high
     - The timing ECO on the routed database (SLVT swaps). The reviewer's alternatives, clocking ``u_regs.cfg_rvalid`` from the ``cfg_rdata`` registers' branch in the partition or a register stage ahead of the status entries, were not taken.
     - record 033: -4.6 ps at ``u_status.g_entry[7].entry_q[3]`` before the timing ECO, +14.3 ps after its 28 swaps; sign-off setup at SS
     - see record 033
   * - R45
     - The budget's claim that global routes read the trunk within 4 ps of extraction compared this tree's global routes with release 1.1's extraction, and no figure related global routes to extraction below the half buffers; the margins were smaller than the estimate errors seen before (20 to 55 ps, record 028).
     - medium
     - Record 033 extracts the tree whose global routes record 032 read, on the same placement: extraction reads the top's registers 8 to 10 ps earlier (320.6 to 347.3 against 330.4 to 355.1 ps at SS), the half buffers 3.5 ps later and the partition pins within 2 ps.
     - records 032 and 033
     - closed
   * - R46
     - The clock report's plan windows fail on the budget's own figures: the top's registers against 300 to 340 ps, and the partition registers behind a pin judged from the planned pin rather than the measured one.
     - low
     - None in release 1.2: the windows are informational and leave the verdict alone. Record 033: top registers 307.9 to 347.3 ps against 300 to 340 (fails); partition registers within pin plan + 115 to 195 ps (passes). Record 035, release 1.2: 307.9 to 348.0 ps (fails); partition registers pass. Record 038, release 1.3: 307.1 to 345.2 ps (fails); channel 1's registers 343.2 to 402.5 ps against 320 to 400 (fails), the other partitions pass.
     - ``make metrics-top`` PLAN lines
     - open
   * - R47
     - The partition pins are judged only to 20 ps of their plan, while every ps of a late pin adds to a hierarchy skew with 2 ps to its line in the first budget; a tap 10 ps late would pass the plan and take the hierarchy skew to about 98 ps.
     - low
     - None in release 1.2. The pins match within 5.2 ps (206.2 to 211.4 ps, record 033), and the hierarchy skew reads 91.2 ps against the 100 ps limit; release 1.2 (record 035): within 6.2 ps (206.0 to 211.2 ps), hierarchy skew 91.1 ps; release 1.3 (record 038): within 7.7 ps (206.6 to 212.7 ps), hierarchy skew 95.4 ps, to which channel 1's late pin adds 1.5 ps.
     - ``make offset-table``; skew/hierarchy/core_clk in ``make metrics-top``
     - open
   * - R48
     - Text that did not match the data or the code: the beat gate's leaf count, the balance's aim and step, the SRAM pins moving "with the half buffers only", the hold lost into the partition, the median's place at FF.
     - low
     - The specification's clocking section corrected with record 033's figures.
     - none (text)
     - closed
   * - R49
     - The split's wide net (twice the width on M6 and M7) runs up the spine's column on M7, where a module gate's clock net, which now drives its leaves across 40 um on the clock layers, also runs; the router steps the split aside twice with M6 pieces of twice the width, 52 to 76 nm long, which the deck rejects (M6.W.3).
     - high
     - A rule for the split with twice the width on M7 only (``CLOCK_SPLIT_WIDTH``), so that a jog on M6 keeps the default width; or the gates' clock nets kept off the spine's column.
     - record 033: four M6.W.3 markers at (105.5, 203.9) and (105.6, 204.9) um, the top's only sign-off failure; record 034, with the split wide on M7 only (``CLOCK_SPLIT_WIDTH``), built in stages on the same placement: the deck passes, with default-width M6 jogs; record 035, release 1.2 in one piece from a clean clone: SIGNOFF PASS at both levels, the deck passes
     - closed
   * - R50
     - The requirements allow plain channels of at most 12 um, and the plan dropped that line. Channel 0's first SRAM column, stood on the keep-out at y = 52 um, leaves a plain channel of 13.1 um to channel 1's first column at the new outline (16.4 um in release 1.2), with 26 cells in it in release 1.2.
     - medium
     - Channel 0's first column stands 11.92 um north of the keep-out and 3.24 um below channel 1's first column (flow/scripts/bsf_top_macros.tcl), where the SRAM grids' halos overlap; midway (7.58 um from each) left an M5 supply channel that pdngen could not repair. The specification lists every channel of the top with its width. The floorplan check does not measure channel widths.
     - record 036: channel 0's first column at 61.92 to 148.08 um, 11.92 um above the keep-out and 3.26 um below channel 1's column (151.344 um), the power grid built; record 038, release 1.3: both levels signed off on that floorplan
     - closed
   * - R51
     - The partition's utilization window is nearly one-sided at the 61.02 um outline: release 1.2's cells sit 19.8 um2 above the window's lower edge and 51.4 um2 below its upper edge, and hold buffers, repair and the tree, which follow the placement, add about 290 um2 after placement.
     - medium
     - A 60.75 um outline (1,125 sites), 52.0% at release 1.2's cells, about 35 um2 either way; the top takes 3,346 sites and stays at about 53.0%.
     - the 61.02 um partition read 51.73% (record 036); release 1.3 at 60.75 um reads 52.07%, 40.3 um2 above the window's lower edge and 30.6 um2 below its upper edge (record 038)
     - closed
   * - R52
     - The top's insertion margin, about 4.6 ps at SS by the plan (about 4.2 ps by the stage model of scripts/trunk_stage.py), is within the spread between placement estimate and extraction for a new placement: release 1.2's latest register comes 9.6 ps after a padded leaf, and padded leaves read 4 to 13 ps off between the estimate and extraction.
     - medium
     - A reading on global routes before detailed routing: the latest top register at most about 355 ps at SS (global routes read it 7.8 ps above extraction in records 032 and 033). A lower balance aim or the half buffers' stage (R43) as the fallback.
     - record 036: tree A read 362.2 ps on global routes and was not routed; tree B (four leaves a gate) read 353.2 ps; record 038, release 1.3: 345.2 ps extracted, 4.8 ps inside the limit
     - closed
   * - R53
     - The hierarchy skew, about 90 ps by the plan, rests on one sample of the partition's tree: the partition has not been placed again since record 021, and each ps that its latest group comes later adds a ps to the skew. The same tree sets the median of the SRAM offsets.
     - low
     - Read the routed partition's tree before the top's tree stage: a latest register no later than about 185.5 ps below the pin keeps the hierarchy skew near 91 ps.
     - record 036: the partition's latest register 185.9 ps below its pin, 0.4 ps over the reading; record 038: 186.4 ps, and the hierarchy skew 95.4 ps at SS, inside the 100 ps limit by 4.6 ps and 5.4 ps over the budget's 90 ps line
     - closed
   * - R54
     - The plan gives no expected partition timing at 52%. Release 1.2's worst SS setup (+4.7 ps) is an input port path whose delay counts from a reference register 47.6 ps later than the capture register, and its worst FF hold (+2.5 ps) is inside the corner turn, the block that the outline compresses.
     - medium
     - State the expectation and judge at the tree and at global routes. The partition gets the top's timing ECO on its routed database (make channel-eco), since the flow repairs in one session of both corners, where a port delay's reference register is picked over both corners.
     - record 036: the 61.02 um partition's FF hold -1.2 ps, +3.1 ps after one swap by ``make channel-eco``; record 038: partition setup +12.6 ps at SS and hold +5.0 ps at FF, SIGNOFF PASS
     - closed
   * - R55
     - Channel 0's five SRAM clock pins are the earliest against plan (-11.2 to -15.0 ps at SS, -7.4 to -10.8 ps at FF in release 1.2), 5 ps inside the 20 ps tolerance, and channel 0's geometry changes the most at the new outline.
     - low
     - None before the run. If the margin shrinks, channel 0's SRAM leaves take one balance step (about 14 ps), judged against the SRAM inputs' hold at FF.
     - record 036: the partition registers' median 4.5 ps (SS) and 5.8 ps (FF) later, so channel 0's SRAM leaves take one more buffer; record 038: 24 of 24 sinks, SRAM pins -14.0 to -0.3 ps from plan at SS and -11.0 to +1.2 ps at FF, channel 0's at -7.6 to -5.4 ps
     - closed
   * - R56
     - The M8 pairs were said to stand 0.74 um from either partition; pdngen counts the offset to the first strap's centre, and release 1.2's pairs ran from 0.26 um over the southern partition to 1.74 um short of the northern one.
     - low
     - Text corrected. The offset of 5.06 um keeps release 1.2's relative place, which its deck passed.
     - record 038: the top's drc passes, three narrow M8 strips removed as in release 1.2
     - closed
   * - R57
     - Sections outside Floorplan still gave release 1.2's outlines and grid (RTL freeze, Implementation's power paragraph, the hold estimate of 3,800 um2, the integration notes).
     - low
     - The specification corrected; the integration notes change with the release.
     - none (text); the integration notes carry release 1.3's outlines (record 038)
     - closed
   * - R58
     - The floorplan text places the configuration decoder and status logic in the west strip and the interpolator at the south; on release 1.2's database the decoder and the status logic are centred near x = 85 um, the interpolator at mid-height, and only 190.7 um2 of the top's 3,411.8 um2 of cells lie in the west strip. The partition's configuration port budget gives the west strip as its reason.
     - low
     - Describe the placement as measured. The west strip's loss of 2.11 um carries little risk.
     - none (text); runs/bsf_top_routed.png of record 038
     - closed
   * - R59
     - The partition's IR drop at the new outline was given as about 0.37%; release 1.2's 0.364% scaled by the core areas is 0.38%.
     - low
     - Text corrected.
     - record 038: 0.32% VDD and 0.34% VSS
     - closed
   * - R60
     - The plan expected about 2% shorter wire in the partition; a placement and global-route probe of both outlines gave 177,355 um at the new outline against 177,216 um at release 1.2's, with M2 at 41.7% (40.5%) and M3 at 42.0% (40.4%), no overflow.
     - low
     - Text corrected: wire about as long, usage about 1.5 points higher.
     - record 036: 38.76% on M2 and 40.27% on M3 at 60.75 um, no overflow
     - closed
   * - R61
     - The rejected alternative at 120.96 um was given as 61.56 um wide with 19 um2 of room; 61.83 um gives 52.0% there, and its drawback is one wide to 1.956 high.
     - low
     - Text corrected.
     - none (text)
     - closed
   * - R62
     - The band's middle, 61.56 um into the band, is 1,282.5 M4 tracks, so the two-SRAM columns' computed origins are half a track off and are snapped by the tool (in release 1.2, 43.8 became 43.824 um).
     - low
     - None: the tool snaps every SRAM onto the M4 grid, as in release 1.2.
     - record 036: every SRAM on the M4 grid (21.72 um became 21.744 um)
     - closed
   * - R63
     - The spare gates and ties were made don't-touch before the flow's global_connect, which skips don't-touch cells: 512 VDD and VSS pins of the first partition build's 3_3_place_gp.odb were open, all on spares (ODB-0383 256 times a stage).
     - high
     - The spare script connects the supplies, then sets don't-touch.
     - record 039: no ODB-0383 left; record 041: sign-off lvs passes at both levels
     - closed
   * - R64
     - The plan left the partition 10.7 um2 under the window's upper edge; the first build came 14.7 um2 over release 1.3's cells and the spares (149 more hold buffers, 13 more leaf buffers) and read 52.55% on global routes.
     - high
     - The core comes 0.54 um nearer the partition's north and south edges (the top's rows stop 2 um short of every partition), 7,189.9 um2.
     - record 039: 51.86% routed
     - closed
   * - R65
     - The first build's latest partition register came 4.9 ps later than release 1.3's on the placement estimate at SS (205.1 against 200.2 ps), which would take the hierarchy skew to about 100.3 ps against its 100 ps limit.
     - high
     - Measure both levels' windows on extraction. The staged build read 200.5 ps on the same estimate but 4.2 ps over release 1.3's extracted, at corner-turn registers behind far inferred gates (the spare flops arrive inside the window), so the partition's inferred gates take the SLVT ICGx2.
     - record 039: the staged partition read 4.2 ps later extracted (190.6 ps), taken back by the SLVT inferred gates; record 041: 183.3 ps below the pin, hierarchy skew 90.1 ps
     - closed
   * - R66
     - The plan let a later change swap a spare for its SLVT twin; the flavor is drawn in an implant layer (98/0 for LVT, 97/0 for SLVT), a base layer.
     - medium
     - Text corrected: the spares' flavor is fixed at tape-out, and a tight path uses the cluster's BUFx4f or INVx4.
     - none (text)
     - closed
   * - R67
     - At the top, 21 of 32 sites fell in the 14 um SRAM pin channels, 17 of them 1.1 to 3.8 um from the pin edge, where every SRAM pin is reached.
     - medium
     - No site within 2 um of a macro's signal pins; 40 clusters keep the distance rule (29.7 um on release 1.3's placement).
     - records 039 and 041: the top's global routes without overflow, no router violation, sign-off drc passes
     - closed
   * - R68
     - A spare scan flop moved to the lnk_clk or pos_clk logic would put a flop of another clock in a core_clk chain.
     - medium
     - Text corrected: such a change uses the cluster's DFFASRHQNx1, which is in no chain, or takes the SDFH out of its chain by joining its neighbours in metal.
     - none (text)
     - closed
   * - R69
     - The distance rule's own figures give about 96 ps at 40 um against the 89 ps allowance; its RC figures were the platform's average, not M3's, and the long-run buffer's figure left out the wire's 32 ps.
     - low
     - The rule is 35 um (85 ps) on M3's 36.3 ohm and 0.154 fF a micron; the long run reads 44 ps of cell and about 40 ps of wire. The floorplan check judges 35 um.
     - record 041: spare reach 22.1 um (partition) and 26.5 um (top) on the routed databases
     - closed
   * - R70
     - Floorplan, Outlines and RTL freeze still gave release 1.3's outlines; the plan and the flow sized the partition from different releases' cells; top chain 62's length and the flavor of the logic were misstated; the cluster's size was given as nine rows of one micron.
     - low
     - Text corrected; both levels' planned cells are release 1.3's routed cells and the spares.
     - none (text)
     - closed
   * - R71
     - One asynchronous flop a cluster cannot make a two-flop reset synchronizer.
     - low
     - Text corrected: a reset synchronizer takes the asynchronous flops of two clusters, and a data synchronizer takes a cluster's DFFASRHQNx1 as its first stage and an SDFH as its second.
     - none (text)
     - closed
   * - R72
     - Channel 3's underrun has no copy but its register's output net ``_00300_``, which has a 1.49 um M5 jog with two V4 vias in the base; rerouting it on M2 to M4 removes them, so the top's [frozen] layers M5 and V4 would fail.
     - high
     - M5 and V4 are left out of the top's frozen layers, and the specification says why; the top freezes M6 to M9 and V5 to V8, and scripts/mask_diff.py lists every changed layer with its nets.
     - record 042: scripts/mask_diff.py on the release clone's routed change finds M5, M6 and M7 changed (the router left the guides and moved kept clock nets), so the top holds M8, M9 and V6 to V8 only
     - open
   * - R73
     - The ID decode in cluster 00 reached read-data bit 1's OR3 through five cells and about 49 um more wire than the release's worst path (+24.5 ps at SS) on the OR3's other input; estimated at 0 to +15 ps.
     - high
     - The ID decode's NAND2 and NOR2 move to cluster 36 beside the OR3, which removes the 29 um hop.
     - equivalence passes with the decode in cluster 36 (record 042); its timing waits for a routed change whose new nets are routed
     - open
   * - R74
     - Bit 0's AND2 in cluster 00 detours 58 um; bit 4's select crosses between clusters 00 and 36; channel 3's stopped decode NAND2x1 gains a 19.7 um branch.
     - medium
     - None before measurement: the base slacks through the gate inputs used are 207.9 ps (bit 0, AO221 A1), 108.1 ps (bit 4, OR3 C) and 79.9 ps (bit 1, OR3 B).
     - not measured: the release clone's routed change left the new nets unrouted (record 042)
     - open
   * - R75
     - Hold on the flags' D inputs is not measured, and the change makes no hold repair (the top's hold at FF was +2.9 ps).
     - medium
     - Channels 0 and 2 take their underrun through the scan hold buffers; the release run's FF hold decides.
     - not measured, as R74
     - open
   * - R76
     - Whole wires of 28 existing nets with 320 loads are rerouted, among them reset, channel-select and scan-enable branches; the scan-enable branch net6607 has no changed pin, and the log's count of nets with new guides counts names.
     - medium
     - Text corrected: net6607 is named as rerouted because its pin lost its access point (DRT-1231) beside the new wires; the router's violations and the frozen check's nets_rerouted are read from the run.
     - record 042: 88 nets rerouted (74 touched, net6607 and 13 nets on the wired cells' pins); the frozen check's nets_rerouted not yet read on a complete route
     - open
   * - R77
     - The flags' QN nets run 36 to 94 um unbuffered on M2 to M4 beside their scan links.
     - low
     - None: within the SDFHx1's capacitance limit; the sign-off electrical check decides.
     - not measured, as R74
     - open
   * - R78
     - The specification placed every flag within about 16 um of its sources; channel 3's START register is 61.9 um from its flag.
     - low
     - Text corrected with the measured distances.
     - none (text)
     - closed
   * - R79
     - Channels 0 and 2 take their underrun from scan hold buffers (hold8146, hold9927), which now carry function.
     - low
     - Stated in the specification; a later hold fix on those scan links must keep them.
     - none (text)
     - closed
   * - R80
     - The base check hashed DEF and GDS, while the change and the frozen check read the base's ODB.
     - medium
     - The base's top and partition ODB join the checksums (six files).
     - make base-check on record 041's build: BASE CHECK PASS (6 files); make base-check-bad fails on one doctored file
     - closed
   * - R81
     - The change script, the checker, the checksums and the sign-off configurations were not committed when the review read them.
     - medium
     - Committed before the release's run (7dc6df6).
     - record 042: the release clone built from 7dc6df6 and later commits
     - closed
   * - R82
     - In the underrun run channels 2 and 3 never read different flags, so a mutant swapping their select passed it, and the first read that must show the flag came six or more cycles after the raise.
     - medium
     - After each channel's first underrun every channel's STATE is read, and the first read showing the flag executes exactly at raise+4 (the model's status timings leave reads at raise+1 to +3 unordered against the event word); two swap mutants join the set.
     - tests/mutants/run.sh with the underrun run alone: 11 of 11 caught
     - closed
   * - R83
     - The plan's trunk on M7 with a double-width rule: a wire of twice the minimum width breaks M6.W.3 and M7.W.3 (no width across the direction that is an even multiple of the minimum) along its whole length. The flow's deck measures the rule on pieces shorter than 0.64 um only; record 045's top has M6.W.3 markers at two such jogs of the trunk's first stages, (3.100, 202.448) and (3.120, 51.856) um, in the windows that the sign-off draws with seed 4 (that layout was not rebuilt to see them).
     - high
     - Wide clock wires on M6 and M7 take 0.16 um, five times the minimum and the narrowest wide width of the technology LEF's width table (flow/bsf_top/config.mk, CLOCK_TRUNK_WIDTH and CLOCK_SPLIT_WIDTH).
     - records 046 to 048: make layout-rules on the whole top GDS finds no W.3 marker on M4 to M7; the sign-off's DRC passes on its windows, and on the windows of --seed 4 (records 047 and 048)
     - closed
