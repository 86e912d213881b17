// Tile writer, bank states, reader and SRAMs of one channel.
module bsf_window
  import bsf_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Executed beat
  input  logic         beat_pixel,
  input  logic [63:0]  beat_lane,
  input  logic         cmd_start,
  input  logic         cmd_stop,
  input  logic         cmd_stripe_end,
  input  logic         shadow_write,      // shadowed register written now

  // Map load
  input  logic         map_write,
  input  logic [7:0]   map_addr,
  input  logic [63:0]  map_wdata,

  // Position
  input  logic [20:5]  chpos,
  input  logic [20:5]  chpos_next,        // channel position with the pending OFFSET
  input  logic [20:5]  chpos_write,       // channel position with the OFFSET written in the previous cycle
  input  logic         offset_write,      // OFFSET of this channel written now
  input  logic         chpos_lap,         // chpos crossed ring word 0 from the previous cycle
  output logic         commit_issued,     // the read issued now commits the pending settings

  // Channel status
  output logic [1:0]   state,
  output logic         first_done,
  output logic         pending,
  output logic         drain_stop,        // stopped at the end of a drain in the previous cycle
  output logic         block_none,        // next pixel beat would begin a bank that is not free
  output logic         block_one,         // the same after one more pixel beat
  output logic         block_two,         // the same after two more pixel beats

  // Events
  output logic         evt_underrun,
  output logic         evt_stripe_done,
  output logic         evt_bad_command,

  // Partition read port
  output logic [127:0] rd_tile,
  output logic [63:0]  rd_map,
  output logic         rd_valid,
  output logic         rd_first,
  output logic         rd_half,
  output logic [3:0]   rd_shift,
  output logic [2:0]   rd_frac,
  output logic         rd_commit
);

  localparam logic [1:0] STOPPED = 2'd0;
  localparam logic [1:0] RUNNING = 2'd1;
  localparam logic [1:0] DRAINING = 2'd2;
  localparam int TILE_SRAMS = 4;          // index {half, word parity}
  localparam int MAP_SRAM = 4;
  localparam logic [4:0] GEAR_STEP = 5'(COLUMNS);

  logic                    phase_q;       // high in odd core cycles

  logic [1:0]              state_q;
  logic                    running;
  logic                    draining;
  logic                    active;
  logic                    start_ok;
  logic                    stop_ok;
  logic                    stripe_ok;
  logic                    drain_done;
  logic                    stopping;
  logic                    shadow_now;

  logic [9:0]              write_beat_q;  // beat index of the next pixel beat
  logic                    last_begun_q;  // bank begun most recently
  logic                    write_now;
  logic [1:0]              write_sram;
  logic [1:0]              skid_valid_q;
  logic [1:0]              skid_odd_q;
  logic [1:0][7:0]         skid_addr_q;
  logic                    skid_write;
  logic [1:0]              skid_valid_d;

  logic                    beat_done_q;   // a pixel beat was executed in the previous cycle
  logic [9:0]              avail_beat_q;  // beats available to reads decided now
  logic [8:0]              avail_count;
  logic                    avail_bank;
  logic [9:0]              avail_beat_next;
  logic [8:0]              avail_less2_q; // avail_count - 2, floored at 0
  logic [7:0]              ready_slots_q; // avail_count / 2 - 2, floored at 0
  logic [1:0]              full_q;
  logic [1:0]              full_set;
  logic [1:0]              release_now;
  logic [1:0]              not_free_next; // banks not free after the edge
  logic                    still_running;
  logic                    block_none_q;
  logic                    block_one_q;
  logic                    block_two_q;

  logic                    commit_q;      // the read issued now committed the settings
  logic                    use_force_q;   // position selects, one-hot
  logic                    use_next_q;
  logic                    use_write_q;
  logic [20:5]             position;
  logic [$clog2(RING_WORDS)-1:0] word;  // ring word w
  logic [7:0]              slot;
  logic                    slot_last;
  logic                    this_full;
  logic                    next_full;
  logic                    this_filling;
  logic                    next_filling;
  logic                    high_word0;
  logic                    high_word1;
  logic [8:0]              low_word;      // ring word w of a low-half read
  logic [7:0]              low_slot;
  logic                    low_slot_last;
  logic                    low_this_full;
  logic                    low_next_full;
  logic                    low_this_filling;
  logic                    low_word0;
  logic                    low_word1;
  logic                    low_ready;
  logic                    decide_low;
  logic                    decide_high;
  logic                    issue_low;
  logic                    issue_high;
  logic                    issue;
  logic                    read_half;
  logic                    word_edge;
  logic                    next_edge;
  logic                    low_blocked;
  logic                    first_done_q;
  logic                    since_read_q;  // a read was issued since the last underrun
  logic                    beat_seen_q;   // a pixel beat was executed since the start
  logic                    drain_first;   // a draining channel reaches received data
  logic                    passed_q;      // the stage crossed ring word 0 while draining
  logic                    drain_empty;   // a draining channel with no data stops at once

  logic [3:0]              gear_fill_q;
  logic [4:0]              gear_sum;
  logic                    pair_row_q;    // the read pair in progress completes a row
  logic [6:0]              row_q;         // row completed by the next completing read, modulo 128
  logic                    row_done;
  logic                    low_edge_q;
  logic                    pair_edge;
  logic                    drain_row;
  logic                    edge_seen_q;
  logic                    next_frame_q;

  logic                    pending_q;
  logic                    tag_q;
  logic                    armed_q;
  logic                    pending_eff;
  logic                    tag_eff;
  logic                    armed_eff;
  logic                    arm_now;
  logic                    commit_ready;
  logic                    commit_now;

  logic                    underrun_q;
  logic                    bad_command_q;
  logic                    drain_done_q;

  logic [TILE_SRAMS:0]     sram_ce_d;
  logic [TILE_SRAMS:0]     sram_we_d;
  logic [TILE_SRAMS:0][7:0] sram_addr_d;
  logic [TILE_SRAMS:0]     sram_ce_q;
  logic [TILE_SRAMS:0]     sram_we_q;
  logic [TILE_SRAMS:0][7:0] sram_addr_q;
  logic [TILE_SRAMS:0][63:0] sram_wd_q;
  logic [TILE_SRAMS:0][63:0] sram_rdata;
  logic [TILE_SRAMS:0]     wd_load;
  logic [TILE_SRAMS:0]     wd_clk;
  logic [7:0]              read_addr_even;
  logic [7:0]              read_addr_odd;
  logic                    map_read;

  logic                    iss_valid_q;
  logic                    iss_half_q;
  logic                    iss_odd_q;
  logic                    iss_word_edge_q;
  logic                    iss_next_edge_q;
  logic                    iss_first_q;
  logic                    iss_commit_q;
  logic [3:0]              iss_shift_q;
  logic [2:0]              iss_frac_q;

  logic [TILE_SRAMS-1:0]   sel_word_q;    // SRAM that drives word w
  logic [TILE_SRAMS-1:0]   sel_next_q;    // SRAM that drives word w+1
  logic                    rd_valid_q;
  logic                    rd_first_q;
  logic                    rd_half_q;
  logic [3:0]              rd_shift_q;
  logic [2:0]              rd_frac_q;
  logic                    rd_commit_q;

  // CYCLE PARITY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= 1'b0;
    end else begin
      phase_q <= !phase_q;
    end
  end

  // CHANNEL STATE
  assign running = (state_q == RUNNING);
  assign draining = (state_q == DRAINING);
  assign active = running | draining;
  assign start_ok = cmd_start & (state_q == STOPPED);
  assign stop_ok = cmd_stop & active;
  assign stripe_ok = cmd_stripe_end & running;
  assign stopping = stop_ok | drain_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= STOPPED;
    end else if (start_ok) begin
      state_q <= RUNNING;
    end else if (stopping) begin
      state_q <= STOPPED;
    end else if (stripe_ok) begin
      state_q <= DRAINING;
    end
  end

  // WRITER
  assign write_now = beat_pixel & running;
  assign write_sram = {write_beat_q[0], write_beat_q[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      write_beat_q <= 10'd0;
      last_begun_q <= 1'b1;
    end else if (write_now) begin
      write_beat_q <= write_beat_q + 10'd1;
      if (write_beat_q[8:0] == 9'd0) begin
        last_begun_q <= write_beat_q[9];
      end
    end
  end

  // Each half gets a write slot every other cycle, in the cycles in which its
  // SRAMs are not read, so one skid entry per half is enough.
  assign skid_write = skid_valid_q[phase_q];

  always_comb begin
    skid_valid_d = skid_valid_q;
    if (skid_write) begin
      skid_valid_d[phase_q] = 1'b0;
    end
    if (write_now) begin
      skid_valid_d[write_beat_q[0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid_q <= 2'b00;
    end else begin
      skid_valid_q <= skid_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      skid_odd_q[write_beat_q[0]] <= write_beat_q[1];
      skid_addr_q[write_beat_q[0]] <= write_beat_q[9:2];
    end
  end

  // AVAILABILITY
  // A beat executed at the end of cycle t+1 counts for reads decided in
  // cycle t+3, which are issued in cycle t+4.
  assign avail_count = avail_beat_q[8:0];
  assign avail_bank = avail_beat_q[9];
  assign avail_beat_next = avail_beat_q + 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      beat_done_q <= 1'b0;
      avail_beat_q <= 10'd0;
      avail_less2_q <= 9'd0;
      ready_slots_q <= 8'd0;
    end else begin
      beat_done_q <= write_now;
      if (beat_done_q) begin
        avail_beat_q <= avail_beat_next;
        avail_less2_q <= (avail_beat_next[8:0] > 9'd2) ? avail_beat_next[8:0] - 9'd2 : 9'd0;
        ready_slots_q <= (avail_beat_next[8:1] > 8'd2) ? avail_beat_next[8:1] - 8'd2 : 8'd0;
      end
    end
  end

  // BANKS
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      full_set[b] = beat_done_q & (avail_beat_q == {b[0], 9'h1FF});
      release_now[b] = ((issue_low & (low_word[8] != b[0])) | (issue_high & (word[8] != b[0])))
                       & full_q[b] & (last_begun_q != b[0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      full_q <= 2'b00;
    end else begin
      full_q <= (full_q & ~release_now) | full_set;
    end
  end

  // BANK BLOCKING
  // A bank released by a read issued in cycle v is free for the writer from
  // cycle v+1, one cycle after the reader stops seeing its words. The flags
  // cross the die to the ingest, so they are registered and formed from the
  // state after the edge. A bank released at the edge leaves full_q but is
  // not free in the cycle after it, so the banks that are not free after
  // the edge are exactly full_q | full_set.
  assign not_free_next = full_q | full_set;
  assign still_running = running & !cmd_stop & !cmd_stripe_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_none_q <= 1'b0;
      block_one_q <= 1'b0;
      block_two_q <= 1'b0;
    end else if (write_now) begin
      block_none_q <= still_running & (write_beat_q[8:0] == 9'h1FF) & not_free_next[!write_beat_q[9]];
      block_one_q <= still_running & (write_beat_q[8:0] == 9'h1FE) & not_free_next[!write_beat_q[9]];
      block_two_q <= still_running & (write_beat_q[8:0] == 9'h1FD) & not_free_next[!write_beat_q[9]];
    end else begin
      block_none_q <= still_running & (write_beat_q[8:0] == 9'h000) & not_free_next[write_beat_q[9]];
      block_one_q <= still_running & (write_beat_q[8:0] == 9'h1FF) & not_free_next[!write_beat_q[9]];
      block_two_q <= still_running & (write_beat_q[8:0] == 9'h1FE) & not_free_next[!write_beat_q[9]];
    end
  end

  // WORD AVAILABILITY
  // Reads issued after a committing read use the pending OFFSET, which is
  // in force from then on.
  assign position = (chpos & {16{use_force_q}}) | (chpos_next & {16{use_next_q}}) | (chpos_write & {16{use_write_q}});

  assign word = position[20:12];
  assign slot = word[7:0];
  assign slot_last = (slot == 8'hFF);
  assign this_full = full_q[word[8]];
  assign next_full = full_q[!word[8]];
  assign this_filling = (avail_bank == word[8]);
  assign next_filling = (avail_bank != word[8]);

  assign high_word0 = this_full | (this_filling & ({slot, 1'b1} < avail_count));
  assign high_word1 = slot_last ? (next_full | (next_filling & (avail_count > 9'd1)))
                                : (this_full | (this_filling & ({slot, 1'b1} < avail_less2_q)));

  // LOW-HALF WORDS
  // A commit is decided only with a low-half read, in an odd cycle, so the
  // select above is on chpos whenever a low-half read is decided. The
  // low-half decision reads chpos directly to keep the select out of it.
  assign low_word = chpos[20:12];
  assign low_slot = low_word[7:0];
  assign low_slot_last = (low_slot == 8'hFF);
  assign low_this_full = full_q[low_word[8]];
  assign low_next_full = full_q[!low_word[8]];
  assign low_this_filling = (avail_bank == low_word[8]);

  assign low_word0 = low_this_full | (low_this_filling & ({low_slot, 1'b0} < avail_count));
  assign low_word1 = low_slot_last ? (low_next_full | (!low_this_filling & (avail_count > 9'd0)))
                                   : (low_this_full | (low_this_filling & ({low_slot, 1'b0} < avail_less2_q)));

  // The read needs words w and w+1 of the low half and w to w+2 of the high
  // half. In a bank being filled the high-half word w+2 is written last, so
  // one compare covers all five. At the end of a bank the words that spill
  // into the next bank need this bank full.
  always_comb begin
    case (low_slot)
      8'hFE: low_ready = low_this_full & (low_next_full | (!low_this_filling & (avail_count > 9'd1)));
      8'hFF: low_ready = low_this_full & (low_next_full | (!low_this_filling & (avail_count > 9'd3)));
      default: low_ready = low_this_full | (low_this_filling & (low_slot < ready_slots_q));
    endcase
  end

  // READ DECISION
  // Reads are decided one cycle ahead: low-half reads in odd cycles for the
  // even cycle that follows, high-half reads in even cycles.
  assign decide_low = phase_q & active;
  assign decide_high = !phase_q & active;
  // A draining channel reads every word that is not available as an edge
  // word, but it makes its first read only once the stage reaches received
  // data, so that a stripe is not cut ahead of its data. Before a channel's
  // first read its data begin at ring word 0, so a stage that has crossed
  // ring word 0 since the drain began has reached or passed them, however
  // far it moves between two decisions.
  assign drain_first = first_done_q | low_word0 | low_word1 | passed_q | chpos_lap;
  assign issue_low = decide_low & (low_ready | (draining & drain_first));
  assign issue_high = decide_high & iss_valid_q & !iss_half_q;
  assign issue = issue_low | issue_high;
  assign read_half = !phase_q;
  assign word_edge = phase_q ? !low_word0 : !high_word0;
  assign next_edge = phase_q ? !low_word1 : !high_word1;
  assign low_blocked = decide_low & running & !low_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      first_done_q <= 1'b0;
      since_read_q <= 1'b0;
      beat_seen_q <= 1'b0;
      passed_q <= 1'b0;
    end else begin
      if (write_now) begin
        beat_seen_q <= 1'b1;
      end
      if (draining && chpos_lap) begin
        passed_q <= 1'b1;
      end
      if (issue_low) begin
        first_done_q <= 1'b1;
        since_read_q <= 1'b1;
      end else if (low_blocked) begin
        since_read_q <= 1'b0;
      end
    end
  end

  // GEARBOX AND ROWS
  // Both halves see the same read count, so one gearbox count serves the pair.
  assign gear_sum = {1'b0, gear_fill_q} + GEAR_STEP;
  assign row_done = issue_low ? gear_sum[4] : pair_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      gear_fill_q <= 4'd0;
      pair_row_q <= 1'b0;
      row_q <= 7'd0;
      low_edge_q <= 1'b0;
    end else begin
      if (issue_low) begin
        pair_row_q <= gear_sum[4];
        low_edge_q <= word_edge | next_edge;
      end
      if (issue_high) begin
        gear_fill_q <= gear_sum[3:0];
        row_q <= row_q + {6'd0, pair_row_q};
      end
    end
  end

  // DRAINING
  // The stop row is row 15 of the frame after the one that holds the first
  // row completed with an edge word.
  assign pair_edge = low_edge_q | word_edge | next_edge;
  assign drain_row = draining & issue_high & pair_row_q;
  assign drain_empty = draining & !beat_seen_q & !first_done_q;
  assign drain_done = ((drain_row & edge_seen_q & next_frame_q & (row_q == 7'd15)) | drain_empty) & !cmd_stop;

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok) begin
      edge_seen_q <= 1'b0;
      next_frame_q <= 1'b0;
    end else if (drain_row) begin
      if (pair_edge) begin
        edge_seen_q <= 1'b1;
      end
      if (edge_seen_q && (row_q == 7'd0)) begin
        next_frame_q <= 1'b1;
      end
    end
  end

  // SETTINGS COMMIT
  // A write executed in this cycle joins the set before the read decided now,
  // because the partition receives it before that read lands.
  assign shadow_now = shadow_write & active;
  assign pending_eff = pending_q | shadow_now;
  assign tag_eff = shadow_now ? write_beat_q[9] : tag_q;
  assign armed_eff = shadow_now ? (pending_q & armed_q & (tag_q == write_beat_q[9])) : armed_q;
  assign arm_now = (issue_low & (low_word[8] == tag_eff)) | (issue_high & (word[8] == tag_eff));
  assign commit_ready = gear_sum[4] & (row_q == 7'd0) & pending_eff & (armed_eff | (low_word[8] == tag_eff));
  assign commit_now = issue_low & commit_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || start_ok || stopping || commit_now) begin
      pending_q <= 1'b0;
      armed_q <= 1'b0;
    end else begin
      pending_q <= pending_eff;
      armed_q <= pending_eff & (armed_eff | arm_now);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_q <= 1'b0;
    end else begin
      commit_q <= commit_now;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      use_force_q <= 1'b1;
      use_next_q <= 1'b0;
      use_write_q <= 1'b0;
    end else begin
      use_force_q <= !commit_now;
      use_next_q <= commit_now & !offset_write;
      use_write_q <= commit_now & offset_write;
    end
  end

  always_ff @(posedge clk) begin
    tag_q <= tag_eff;
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_q <= 1'b0;
      drain_done_q <= 1'b0;
      bad_command_q <= 1'b0;
    end else begin
      underrun_q <= (low_blocked & since_read_q) | (issue_high & running & (word_edge | next_edge));
      drain_done_q <= drain_done;
      bad_command_q <= (cmd_start & !start_ok) | (cmd_stripe_end & !stripe_ok);
    end
  end

  // SRAM ADDRESS REGISTERS
  // A map is loaded only while the channel is stopped and read only while it
  // runs or drains, so map writes never meet map reads.
  assign read_addr_odd = word[8:1];
  assign read_addr_even = word[8:1] + {7'd0, word[0]};
  assign map_read = issue & row_done;

  always_comb begin
    for (int s = 0; s < TILE_SRAMS; s++) begin
      sram_ce_d[s] = 1'b0;
      sram_we_d[s] = 1'b0;
      sram_addr_d[s] = s[0] ? read_addr_odd : read_addr_even;
      if (issue && (s[1] == read_half)) begin
        sram_ce_d[s] = 1'b1;
      end
      if (skid_write && (s[1] == phase_q) && (s[0] == skid_odd_q[phase_q])) begin
        sram_ce_d[s] = 1'b1;
        sram_we_d[s] = 1'b1;
        sram_addr_d[s] = skid_addr_q[phase_q];
      end
    end
    sram_ce_d[MAP_SRAM] = map_read | map_write;
    sram_we_d[MAP_SRAM] = map_write;
    sram_addr_d[MAP_SRAM] = map_write ? map_addr : {read_half, row_q + 7'd112};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_ce_q <= '0;
      sram_we_q <= '0;
    end else begin
      sram_ce_q <= sram_ce_d;
      sram_we_q <= sram_we_d;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr_q <= sram_addr_d;
  end

  // SRAM WRITE DATA
  // Tile write data is loaded when the beat executes and waits in the
  // register of its SRAM until the write slot of its half.
  always_comb begin
    for (int s = 0; s < TILE_SRAMS; s++) begin
      wd_load[s] = write_now & (write_sram == 2'(s));
    end
    wd_load[MAP_SRAM] = map_write;
  end

  for (genvar s = 0; s <= TILE_SRAMS; s++) begin : g_wd
    bsf_clock_gate u_wd_gate (
      .clk(clk),
      .enable(wd_load[s]),
      .test_enable(scan_en),
      .gated_clk(wd_clk[s])
    );
  end

  for (genvar s = 0; s < TILE_SRAMS; s++) begin : g_tile_wd
    always_ff @(posedge wd_clk[s]) begin
      sram_wd_q[s] <= beat_lane;
    end
  end

  always_ff @(posedge wd_clk[MAP_SRAM]) begin
    sram_wd_q[MAP_SRAM] <= map_wdata;
  end

  // SRAMS
  bsf_sram_256x64 u_sram_low_even (
    .clk(clk),
    .ce(sram_ce_q[0]),
    .we(sram_we_q[0]),
    .addr(sram_addr_q[0]),
    .wdata(sram_wd_q[0]),
    .rdata(sram_rdata[0])
  );

  bsf_sram_256x64 u_sram_low_odd (
    .clk(clk),
    .ce(sram_ce_q[1]),
    .we(sram_we_q[1]),
    .addr(sram_addr_q[1]),
    .wdata(sram_wd_q[1]),
    .rdata(sram_rdata[1])
  );

  bsf_sram_256x64 u_sram_high_even (
    .clk(clk),
    .ce(sram_ce_q[2]),
    .we(sram_we_q[2]),
    .addr(sram_addr_q[2]),
    .wdata(sram_wd_q[2]),
    .rdata(sram_rdata[2])
  );

  bsf_sram_256x64 u_sram_high_odd (
    .clk(clk),
    .ce(sram_ce_q[3]),
    .we(sram_we_q[3]),
    .addr(sram_addr_q[3]),
    .wdata(sram_wd_q[3]),
    .rdata(sram_rdata[3])
  );

  bsf_sram_256x64 u_sram_map (
    .clk(clk),
    .ce(sram_ce_q[MAP_SRAM]),
    .we(sram_we_q[MAP_SRAM]),
    .addr(sram_addr_q[MAP_SRAM]),
    .wdata(sram_wd_q[MAP_SRAM]),
    .rdata(sram_rdata[MAP_SRAM])
  );

  // ISSUED READ
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid_q <= 1'b0;
    end else begin
      iss_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    iss_half_q <= read_half;
    iss_odd_q <= word[0];
    iss_word_edge_q <= word_edge;
    iss_next_edge_q <= next_edge;
    iss_first_q <= issue_low & !first_done_q;
    iss_commit_q <= commit_now;
    iss_shift_q <= position[11:8];
    iss_frac_q <= position[7:5];
  end

  // WORD SELECT AND READ CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel_word_q <= '0;
      sel_next_q <= '0;
      rd_valid_q <= 1'b0;
      rd_first_q <= 1'b0;
      rd_commit_q <= 1'b0;
    end else begin
      for (int s = 0; s < TILE_SRAMS; s++) begin
        sel_word_q[s] <= iss_valid_q & !iss_word_edge_q & (2'(s) == {iss_half_q, iss_odd_q});
        sel_next_q[s] <= iss_valid_q & !iss_next_edge_q & (2'(s) == {iss_half_q, !iss_odd_q});
      end
      rd_valid_q <= iss_valid_q;
      rd_first_q <= iss_valid_q & iss_first_q;
      rd_commit_q <= iss_valid_q & iss_commit_q;
    end
  end

  always_ff @(posedge clk) begin
    rd_half_q <= iss_half_q;
    rd_shift_q <= iss_shift_q;
    rd_frac_q <= iss_frac_q;
  end

  // Edge words and idle cycles have no select bit set, so they read as 0.
  always_comb begin
    rd_tile = '0;
    for (int s = 0; s < TILE_SRAMS; s++) begin
      rd_tile[63:0] = rd_tile[63:0] | (sram_rdata[s] & {64{sel_word_q[s]}});
      rd_tile[127:64] = rd_tile[127:64] | (sram_rdata[s] & {64{sel_next_q[s]}});
    end
  end

  // OUTPUTS
  assign rd_map = sram_rdata[MAP_SRAM];
  assign rd_valid = rd_valid_q;
  assign rd_first = rd_first_q;
  assign rd_half = rd_half_q;
  assign rd_shift = rd_shift_q;
  assign rd_frac = rd_frac_q;
  assign rd_commit = rd_commit_q;
  assign commit_issued = commit_q;
  assign block_none = block_none_q;
  assign block_one = block_one_q;
  assign block_two = block_two_q;
  assign state = state_q;
  assign first_done = first_done_q;
  assign pending = pending_q;
  assign evt_underrun = underrun_q;
  assign evt_stripe_done = drain_done_q;
  assign drain_stop = drain_done_q;
  assign evt_bad_command = bad_command_q;

endmodule
