Top routed and run through sign-off
===================================

``bsf_top`` was placed again with the partitions 4.32 um in from the east
edge (record 013), built its tree and SRAM clock buffers, and went through
routing to GDS. The first route of record 013's placement had failed in
global routing::

   M2             1333859        161111           12.08%             3 /  0 / 20614
   M3             1702623        423378           24.87%             0 /  3 / 6387
   Total          8024461        931978           11.61%             7 /  6 / 28890
   [ERROR GRT-0116] Global routing finished with congestion.

Of the 16,265 congested tiles, 13,444 named a ``lnk_data`` net and nearly
all lay over the partitions (x from 120 to 180 um), where the partition's
abstract blocks M1 to M6. The link ports' buffers had been placed west of
each partition, so every link net crossed its partition twice. With the
strip, global routing ended with no overflow (M2 7.9%, M3 19.5%, M7 1.0%).

The detailed router stopped at its 64th pass with 8 violations, all of the
same kind, one in each SRAM column of two::

   violation type: Metal Spacing
       srcs: inst:g_window\[2\].u_window.u_sram_high_even.u_ram net:g_window\[2\].u_window.u_sram_high_odd.rdata\[0\]
       bbox = (37.9360, 328.3200) - (37.9600, 328.3680) on Layer M4

The two SRAMs of a column abut, and the lower one's ``rdata[0]`` pin lies
0.024 um from the upper one's M4 obstruction. The router cannot mend this;
the columns need a gap of a track or more, which the next pass's floorplan
gives. The final report then stopped on PSM-0021, because the platform gives
M8 and M9 no resistance; a PRE_FINAL_REPORT hook now sets the extraction
rules' values, and the GDS was written.

``signoff run signoff/bsf_top.toml --record`` on this layout, with the views
of the signed-off partition (record 014). The lines of the run that failed::

   FAIL  structure    5 of 6 items passed, 46 s
           fail unread_input: 19 unread inputs not listed under [[allow]] what = "unread_input": pos_sample[21], ...
   FAIL  electrical   7 of 13 items passed, 215 s
           fail slew/func/SS: 29 pins over; worst _23400_/A 2.393 ns (at most 0.32), _23400_/Y 0.6647 ns (at most 0.32)
   FAIL  slack        35 of 42 items passed, 217 s
           fail setup/func/SS: -0.012161 ns (at least 0), u_ingest.map_run_q$_SDFFE_PN0P_/QN to g_window[0].u_window.sram_wd_q[275]$_DFF_P_/D; 7 of 9618 endpoints miss, by 0.04188 ns in all
           fail hold/func/SS: -0.015244 ns (at least 0), ing_data[237] to u_ingest.beat_data[237]$_DFF_P_/D; 3 of 9651 endpoints miss, by 0.02966 ns in all
           fail hold/func/FF: -0.015531 ns (at least 0), g_window[0].u_window.iss_odd_q$_DFF_P_/QN to g_window[0].u_window.sel_word_q[0]$_SDFF_PN0_/D; 19 of 9651 endpoints miss, by 0.1038 ns in all
   FAIL  crossings    1 of 5 items passed, 234 s
   FAIL  clocks       14 of 16 items passed, 473 s
           fail slew/func/TT: 108.03 ps (at most 60), g_window[0].u_window.sel_next_q[2]$_SDFF_PN0_/CLK; 2 of 3568 pins over
   FAIL  ir           0 of 2 items passed, 564 s
           fail drop/VDD: 7.4486 % (at most 2.5), 46.9 mV at sram_clock_buffer1 (71.604, 217.35)
           fail drop/VSS: 6.134 % (at most 2.5), 38.6 mV at sram_clock_buffer3 (71.604, 481.14)

The run went on to DRC, and ended::

   FAIL  drc          3 of 5 items passed, 1676 s
           fail rule/M6.W.2: 161 of 'Max. vertical width of M6 : 640nm' at (78.06, 366.16) in bsf_top, ...; stock blocks have none
           fail rule/V7.M7.EN.1: 55 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (78.06, 366.94) in bsf_top, ...
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF FAIL bsf_top (not signed off): 21 passed; failed: structure, crossings, routing, ir, drc, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Bench, coverage, mutants (three survivors, as in record 101), gatesim,
equivalence, LVS, grid, power (187.1 mW on the workload, each partition
with its own 8.02 mW), levels and the goals passed. The DRC deck ran on 202
of the die's 1,007 windows.

Diagnosis of each miss, and the fix for the next pass:

- structure: bits 21 to 39 of ``pos_sample`` are unread, because the
  channel positions take bits [20:0] of the position sum and carries only
  run upward. This is correct, and the top's configuration now lists them
  under ``[[allow]]`` with that reason, and ``--only structure`` passes
  7 of 7 on the same layout.
- electrical: the worst of the 29 pins is the inverter on the
  ``test_mode`` port net (2.39 ns at its input), which has no buffer. The
  flow holds ``test_mode`` by case analysis, and port buffering and repair
  skip such a net. The port needs a buffer inserted by the flow's own
  script; the other 28 pins were not looked at one by one.
- slack: 7 setup endpoints miss by up to 12 ps at SS and 19 hold endpoints
  by up to 16 ps at FF, on the top's own paths (ingest data, window word
  select). An ECO on the routed database is the next step.
- crossings: the configuration was short, not the design. The top's scan
  ports that feed the partitions' ``lnk_clk`` chains had no entry (they are
  held in func, and now have a ``static`` entry), the partitions' reset pins
  were taken as ends of the reset scheme (now an ``other`` entry, since the
  partition's own run checks its synchronizers), and the synchronizer and
  qualified entries named the pins ``pos_valid`` and ``pos_sample``, which
  the SDC times on pos_clk, so that ``u_position.toggle_q`` counted as a
  first stage. They now start at ``u_position.toggle_q``,
  ``u_position.u_pos_reset.sync_q`` and ``u_position.hold_q``. With these
  entries, ``--only crossings`` passes 7 of 7 on the same layout.
- clocks: two register clock pins of the window behind a wrapper clock
  gate see 108 ps of slew at TT, against 60 ps.
- drc: the M6 width and V7 enclosure markers stand near x = 78 um, in the
  SRAM bands, where the SRAM grids' straps meet the M8 mesh through via
  stacks. The stacks' cut arrays need the pitches of the deck there; this
  was not traced further.
- ir: the drop peaks at the SRAM clock buffers, which stand in the
  channels between the SRAM columns. The likely cause is that these
  channels get no strap of their own between the SRAM grids' halos; the
  drop map was not read to confirm it.

The clock targets that this layout misses are in record 016.
