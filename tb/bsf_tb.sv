`timescale 1ps/1ps

`ifndef BSF_COLUMNS
`define BSF_COLUMNS 16
`endif

module bsf_tb;

  localparam int COLUMNS = `BSF_COLUMNS;
  localparam int STIM_SIZE = 8192;
  localparam int LINK_SIZE = 8192;
  localparam int READY_SIZE = 32768;
  localparam int STATUS_SIZE = 1024;
  localparam int POS_SIZE = 1024;
  localparam int FRAMES = 48;

  // PORTS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         ing_valid = 1'b0;
  logic         ing_ready;
  logic [255:0] ing_data = '0;
  logic         ing_cfg = 1'b0;
  logic         ing_last = 1'b0;
  logic         sts_valid;
  logic         sts_ready = 1'b0;
  logic [31:0]  sts_data;
  logic         pos_clk = 1'b0;
  logic         pos_rst_n = 1'b1;
  logic         pos_valid = 1'b0;
  logic [39:0]  pos_sample = '0;
  logic [3:0]   lnk_clk = '0;
  logic [3:0]   lnk_rst_n = '1;
  logic [127:0] lnk_data [4];
  logic [3:0]   lnk_valid;
  logic [3:0]   lnk_sof;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [63:0]  scan_in = '0;
  logic [63:0]  scan_out;

  bsf_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_cfg    (ing_cfg),
    .ing_last   (ing_last),
    .sts_valid  (sts_valid),
    .sts_ready  (sts_ready),
    .sts_data   (sts_data),
    .pos_clk    (pos_clk),
    .pos_rst_n  (pos_rst_n),
    .pos_valid  (pos_valid),
    .pos_sample (pos_sample),
    .lnk_clk0   (lnk_clk[0]),
    .lnk_clk1   (lnk_clk[1]),
    .lnk_clk2   (lnk_clk[2]),
    .lnk_clk3   (lnk_clk[3]),
    .lnk_rst_n0 (lnk_rst_n[0]),
    .lnk_rst_n1 (lnk_rst_n[1]),
    .lnk_rst_n2 (lnk_rst_n[2]),
    .lnk_rst_n3 (lnk_rst_n[3]),
    .lnk_data0  (lnk_data[0]),
    .lnk_data1  (lnk_data[1]),
    .lnk_data2  (lnk_data[2]),
    .lnk_data3  (lnk_data[3]),
    .lnk_valid0 (lnk_valid[0]),
    .lnk_valid1 (lnk_valid[1]),
    .lnk_valid2 (lnk_valid[2]),
    .lnk_valid3 (lnk_valid[3]),
    .lnk_sof0   (lnk_sof[0]),
    .lnk_sof1   (lnk_sof[1]),
    .lnk_sof2   (lnk_sof[2]),
    .lnk_sof3   (lnk_sof[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE FILES
  logic [351:0] stim [STIM_SIZE];
  logic [39:0]  ready_changes [1024];
  logic [143:0] resets [64];
  logic [79:0]  samples [POS_SIZE];
  logic [3:0]   ready_trace [READY_SIZE];
  logic [135:0] link_expected0 [LINK_SIZE];
  logic [135:0] link_expected1 [LINK_SIZE];
  logic [135:0] link_expected2 [LINK_SIZE];
  logic [135:0] link_expected3 [LINK_SIZE];
  logic [39:0]  status_expected [STATUS_SIZE];
  logic [63:0]  settings [64];

  string test_name;
  string case_path;
  real   period_ns;
  int    period_ps;
  int    errors = 0;
  int    max_errors = 1;
  bit    loaded = 1'b0;
  bit    checking = 1'b0;
  int    end_tick;
  int    tick = -1;
  int    core_resets_seen = 0;

  task automatic error(input string message);
    errors++;
    $display("ERROR t=%0t tick=%0d %s", $time, tick, message);
    if (errors >= max_errors) begin
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endtask

  function automatic bit exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string suffix);
    if (!exists({case_path, suffix})) begin
      $display("BENCH FAIL missing case file %s%s", case_path, suffix);
      $finish;
    end
  endtask

  initial begin : load_case
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL no +test=NAME given");
      $finish;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8889;
    void'($value$plusargs("max_errors=%d", max_errors));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    case_path = $sformatf("tests/cases/c%0d/%s", COLUMNS, test_name);
    require_file(".stim");
    require_file(".sready");
    require_file(".rst");
    require_file(".pos");
    require_file(".rdy");
    require_file(".sts");
    require_file(".cfg");
    for (int c = 0; c < 4; c++) require_file($sformatf(".lnk%0d", c));
    $readmemh({case_path, ".stim"}, stim);
    $readmemh({case_path, ".sready"}, ready_changes);
    $readmemh({case_path, ".rst"}, resets);
    $readmemh({case_path, ".pos"}, samples);
    $readmemh({case_path, ".rdy"}, ready_trace);
    $readmemh({case_path, ".sts"}, status_expected);
    $readmemh({case_path, ".cfg"}, settings);
    $readmemh({case_path, ".lnk0"}, link_expected0);
    $readmemh({case_path, ".lnk1"}, link_expected1);
    $readmemh({case_path, ".lnk2"}, link_expected2);
    $readmemh({case_path, ".lnk3"}, link_expected3);
    if (settings[0] != 64'hB5F0CA5E || settings[1] != 64'(COLUMNS)) begin
      $display("BENCH FAIL case %s is not for %0d columns", case_path, COLUMNS);
      $finish;
    end
    if (settings[2] != 64'(period_ps)) begin
      $display("BENCH FAIL case %s is made for a core_clk period of %0d ps, not %0d ps",
               case_path, settings[2], period_ps);
      $finish;
    end
    end_tick = int'(settings[11]);
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin : watchdog
    wait (loaded);
    #(longint'(end_tick + 4000) * period_ps);
    $display("BENCH FAIL watchdog at %0t ps", $time);
    $finish;
  end

  // CLOCKS
  initial begin : core_clock
    wait (loaded);
    #(settings[3] - $time);
    forever begin
      core_clk = 1'b1;
      #(period_ps / 2);
      core_clk = 1'b0;
      #(period_ps - period_ps / 2);
    end
  end

  // A case may stop link clocks for a while to fill their FIFOs.
  function automatic bit link_paused(input int c, input longint rise);
    for (int i = 0; i < 4; i++) begin
      if (settings[40 + 3 * i] == 64'(c + 1) && rise >= longint'(settings[41 + 3 * i])
          && rise < longint'(settings[42 + 3 * i]))
        return 1'b1;
    end
    return 1'b0;
  endfunction

  for (genvar c = 0; c < 4; c++) begin : link_clocks
    initial begin
      longint rise;
      wait (loaded);
      rise = longint'(settings[5 + c]);
      forever begin
        #(rise - $time);
        if (!link_paused(c, rise)) begin
          lnk_clk[c] = 1'b1;
          #(settings[4] / 2);
          lnk_clk[c] = 1'b0;
        end
        rise += longint'(settings[4]);
      end
    end
  end

  initial begin : position_clock
    wait (loaded);
    #(settings[10] - $time);
    forever begin
      pos_clk = 1'b1;
      #(settings[9] / 2);
      pos_clk = 1'b0;
      #(settings[9] - settings[9] / 2);
    end
  end

  // RESETS
  // Every reset is asserted at 100 ps, so that the asynchronous reset of each
  // synchronizer acts before the first clock edge, and then follows its list.
  initial begin : reset_start
    #100;
    core_rst_n = 1'b0;
    pos_rst_n = 1'b0;
    lnk_rst_n = '0;
    #900;
    checking = 1'b1;
  end

  task automatic drive_reset(input int kind, input int channel, input longint at, input bit value);
    #(at - $time);
    case (kind)
      1: begin
        core_rst_n = value;
        if (!value) core_resets_seen++;
      end
      2: lnk_rst_n[channel] = value;
      default: pos_rst_n = value;
    endcase
  endtask

  for (genvar domain = 0; domain < 6; domain++) begin : reset_drivers
    initial begin
      int kind;
      int channel;
      wait (loaded);
      #200;
      kind = domain == 0 ? 1 : domain == 5 ? 3 : 2;
      channel = domain >= 1 && domain <= 4 ? domain - 1 : 0;
      for (int i = 0; i < 64; i++) begin
        if (resets[i][143:136] == 8'hFF) break;
        if (int'(resets[i][143:136]) != kind || int'(resets[i][135:128]) != channel) continue;
        if (resets[i][127:64] != 0) drive_reset(kind, channel, longint'(resets[i][127:64]), 1'b0);
        drive_reset(kind, channel, longint'(resets[i][63:0]), 1'b1);
      end
    end
  end

  // HANDSHAKES IN RESET
  a_ingest_in_reset: assert property (@(posedge core_clk) disable iff (!checking)
      !core_rst_n |-> !(ing_valid && ing_ready))
    else error("ingest transfer while core_rst_n is low");
  a_status_in_reset: assert property (@(posedge core_clk) disable iff (!checking)
      !core_rst_n |-> !(sts_valid && sts_ready))
    else error("status transfer while core_rst_n is low");
  for (genvar c = 0; c < 4; c++) begin : link_reset_assertions
    a_link_in_reset: assert property (@(posedge lnk_clk[c]) disable iff (!checking)
        (!lnk_rst_n[c] || !core_rst_n) |-> !lnk_valid[c])
      else error($sformatf("lnk_valid%0d high while its link or core reset is low", c));
  end

  // POSITION SAMPLES
  initial begin : position_driver
    longint edge_time;
    wait (loaded);
    for (int i = 0; i < POS_SIZE; i++) begin
      if (samples[i][79:48] == 32'hFFFFFFFF) break;
      edge_time = longint'(settings[10]) + longint'(samples[i][79:48]) * longint'(settings[9]);
      #(edge_time - longint'(settings[9]) / 2 - $time);
      pos_valid = samples[i][40];
      pos_sample = samples[i][39:0];
      #(edge_time + 2000 - $time);
      pos_valid = 1'b0;
    end
  end

  // PIXEL DATA
  function automatic logic [63:0] lane_word(input logic [63:0] seed, input int lane,
                                            input logic [31:0] index);
    logic [63:0] z;
    z = {seed[23:0], 40'b0} ^ {24'b0, 8'(lane), 32'b0} ^ {32'b0, index};
    z = z + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] beat_data(input logic [351:0] record);
    logic [255:0] data;
    if (record[338]) begin
      for (int lane = 0; lane < 4; lane++)
        data[64 * lane +: 64] = lane_word(settings[12], lane, record[31:0]);
    end else begin
      data = record[255:0];
    end
    return data;
  endfunction

  // CORE DOMAIN
  // Inputs change 100 ps after each rising edge; outputs are sampled 50 ps
  // before the next one, which is where a transfer is decided.
  int    stim_index = 0;
  bit    presenting = 1'b0;
  int    ready_index = 0;
  int    status_index = 0;
  int    status_words = 0;
  bit    status_waiting = 1'b0;
  logic [31:0] status_held;
  int    status_resets_seen = 0;

  function automatic int stim_kind(input int i);
    return int'(stim[i][351:344]);
  endfunction

  // READ RESPONSES
  // The ID value and the unused bits of STATE are fixed by the register
  // table, so they are checked on every response whatever the case says.
  bit          response_data = 1'b0;
  logic [31:0] response_head;
  string       status_label = "";

  task automatic response_check(input logic [31:0] word);
    status_label = "";
    if (!response_data) begin
      if (word[31:28] == 4'h1) begin
        response_head = word;
        response_data = 1'b1;
      end
      return;
    end
    response_data = 1'b0;
    status_label = $sformatf(" (READ of %02h, channel %0d)", response_head[7:0], response_head[9:8]);
    if (response_head[7:0] == 8'h00 && word !== 32'hB5F0_0002)
      error($sformatf("ID reads %08h, not B5F00002", word));
    if (response_head[7:0] == 8'h11 && word[31:5] !== 27'd0)
      error($sformatf("STATE of channel %0d reads %08h, bits [31:5] not 0", response_head[9:8], word));
  endtask

  // FLOATING STATUS WORDS
  // An event whose place among the read responses the timing leaves open
  // is expected once, anywhere from its line (kind 3) up to its deadline
  // line (kind 4).
  logic [31:0] floating [$];

  function automatic bit take_floating(input logic [31:0] word);
    foreach (floating[i]) begin
      if (floating[i] == word) begin
        floating.delete(i);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic floating_missing(input string when);
    foreach (floating[i]) error($sformatf("status word %08h never sent%s", floating[i], when));
    floating.delete();
  endtask

  task automatic status_reset();
    // words still expected in the segment that the reset ends must be optional
    while (status_expected[status_index][39:36] != 4'h8 && status_expected[status_index][39:36] != 4'hF) begin
      if (status_expected[status_index][39:36] == 4'h1 || status_expected[status_index][39:36] == 4'h3)
        error($sformatf("status word %08h never sent before the core reset",
                        status_expected[status_index][31:0]));
      status_index++;
    end
    floating_missing(" before the core reset");
    if (status_expected[status_index][39:36] == 4'h8) status_index++;
  endtask

  task automatic status_check(input logic [31:0] word);
    while (1) begin
      logic [3:0] kind;
      kind = status_expected[status_index][39:36];
      if (kind == 4'h3) begin
        floating.push_back(status_expected[status_index][31:0]);
        status_index++;
        continue;
      end
      if (kind == 4'h4) begin
        logic [31:0] owed;
        owed = status_expected[status_index][31:0];
        status_index++;
        if (!take_floating(owed)) continue;
        if (word == owed) return;
        error($sformatf("status word %0d%s: %08h not sent by its deadline, got %08h", status_words,
                        status_label, owed, word));
        continue;
      end
      if (kind == 4'h1 || kind == 4'h2) begin
        if (status_expected[status_index][31:0] == word) begin
          status_index++;
          return;
        end
        if (take_floating(word)) return;
        if (kind == 4'h2) begin
          status_index++;
          continue;
        end
        error($sformatf("status word %0d%s: expected %08h, got %08h", status_words, status_label,
                        status_expected[status_index][31:0], word));
        status_index++;
        return;
      end
      error($sformatf("status word %0d: unexpected %08h", status_words, word));
      return;
    end
  endtask

  initial begin : core_driver
    logic [351:0] record;
    int flags;
    wait (loaded);
    // one marker opens each segment, so that an empty first segment stays in step
    if (status_expected[status_index][39:36] == 4'h8) status_index++;
    forever begin
      @(posedge core_clk);
      tick++;
      #100;

      // status ready
      while (ready_changes[ready_index][39:8] != 32'hFFFFFFFF
             && int'(ready_changes[ready_index][39:8]) <= tick) begin
        sts_ready = ready_changes[ready_index][0];
        ready_index++;
      end

      // ingest beat for this tick
      if (!presenting && stim_kind(stim_index) == 1) begin
        record = stim[stim_index];
        flags = int'(record[343:336]);
        if (int'(record[287:256]) <= tick) begin
          if (!flags[3] && int'(record[287:256]) != tick)
            error($sformatf("scheduled beat %0d for tick %0d is late", stim_index, record[287:256]));
          ing_valid = 1'b1;
          ing_cfg = flags[0];
          ing_last = flags[1];
          ing_data = beat_data(record);
          presenting = 1'b1;
        end
      end
      if (!presenting) begin
        ing_valid = 1'b0;
        ing_data = '0;
        ing_cfg = 1'b0;
        ing_last = 1'b0;
      end

      #(period_ps - 150);

      // core reset pin
      if (!core_rst_n && (ing_ready || sts_valid))
        error($sformatf("ing_ready %0b, sts_valid %0b while core_rst_n is low", ing_ready, sts_valid));
      if (status_resets_seen != core_resets_seen) begin
        status_resets_seen = core_resets_seen;
        status_waiting = 1'b0;
        response_data = 1'b0;
        status_reset();
      end

      // ing_ready against the model
      if (tick < READY_SIZE && ready_trace[tick] != 4'hF && tick < end_tick) begin
        if (ready_trace[tick] == 4'h1 && ing_ready !== 1'b1)
          error("ing_ready low where the model requires it high");
        if (ready_trace[tick] == 4'h0 && ing_ready !== 1'b0)
          error("ing_ready high where the model requires it low");
      end

      // ingest transfer
      if (presenting) begin
        record = stim[stim_index];
        flags = int'(record[343:336]);
        if (ing_ready === 1'b1) begin
          if (flags[3]) begin
            if (tick < int'(record[319:288]))
              error($sformatf("beat %0d accepted at tick %0d, before tick %0d", stim_index, tick,
                              record[319:288]));
          end
          presenting = 1'b0;
          stim_index++;
        end else if (!flags[3]) begin
          error($sformatf("ing_ready low for scheduled beat %0d at tick %0d", stim_index, tick));
        end else if (tick > int'(record[287:256]) + int'(record[335:320])) begin
          error($sformatf("beat %0d not accepted within %0d ticks", stim_index, record[335:320]));
        end
      end

      // status stream
      if (status_waiting && core_rst_n) begin
        if (sts_valid !== 1'b1 || sts_data !== status_held)
          error($sformatf("status word %08h withdrawn or changed before it was taken", status_held));
      end
      status_waiting = 1'b0;
      if (sts_valid === 1'b1 && core_rst_n) begin
        if (sts_ready) begin
          response_check(sts_data);
          status_check(sts_data);
          status_words++;
        end else begin
          status_waiting = 1'b1;
          status_held = sts_data;
        end
      end
    end
  end

  // LINK DOMAINS
  int    link_index [4];
  int    link_frame [4];
  bit    link_expect_header [4];
  int    link_core_resets [4];
  int    link_words [4];

  // headers and data of the last segment, for the figures
  int    header_count [4];
  int    header_number [4][FRAMES];
  longint header_stamp [4][FRAMES];
  logic [127:0] frame_words [FRAMES][128];
  bit    frame_word_seen [FRAMES][128];
  int    current_number [4];
  int    current_word [4];

  function automatic logic [135:0] expected_at(input int c, input int i);
    case (c)
      0: return link_expected0[i];
      1: return link_expected1[i];
      2: return link_expected2[i];
      default: return link_expected3[i];
    endcase
  endfunction

  function automatic bit truncatable(input int c, input int header);
    logic [3:0] flags;
    flags = expected_at(c, header)[135:132];
    return flags[0];
  endfunction

  function automatic bit skippable(input int c, input int header);
    logic [3:0] flags;
    flags = expected_at(c, header)[135:132];
    return flags[1];
  endfunction

  function automatic bit is_marker(input int c, input int i);
    return expected_at(c, i)[135:132] == 4'h8 || expected_at(c, i)[135:132] == 4'hF;
  endfunction

  function automatic bit inside_frame(input int c);
    return link_frame[c] >= 0 && link_index[c] > link_frame[c] && !is_marker(c, link_index[c])
           && expected_at(c, link_index[c])[128] == 1'b0;
  endfunction

  task automatic link_segment_end(input int c);
    // frames not yet sent in a segment that a core reset ends must be optional
    if (inside_frame(c) && !truncatable(c, link_frame[c]))
      error($sformatf("link %0d: frame at case line %0d cut by a core reset", c, link_frame[c]));
    while (!is_marker(c, link_index[c])) begin
      if (expected_at(c, link_index[c])[128] && !skippable(c, link_index[c]))
        error($sformatf("link %0d: frame at case line %0d never sent before a core reset", c, link_index[c]));
      link_index[c]++;
    end
    if (expected_at(c, link_index[c])[135:132] == 4'h8) link_index[c]++;
    link_frame[c] = -1;
    header_count[c] = 0;
  endtask

  task automatic link_record(input int c, input bit sof, input logic [127:0] data);
    int number;
    if (sof) begin
      number = int'(data[31:16]);
      current_number[c] = number;
      current_word[c] = 0;
      if (header_count[c] < FRAMES) begin
        header_number[c][header_count[c]] = number;
        header_stamp[c][header_count[c]] = longint'(data[63:32]);
        header_count[c]++;
      end
    end else begin
      if (c == int'(settings[19]) && current_number[c] < FRAMES && current_word[c] < 128) begin
        frame_words[current_number[c]][current_word[c]] = data;
        frame_word_seen[current_number[c]][current_word[c]] = 1'b1;
      end
      current_word[c]++;
    end
  endtask

  task automatic link_check(input int c, input bit sof, input logic [127:0] data);
    int i;
    logic [135:0] expected;
    expected = expected_at(c, link_index[c]);
    if (link_expect_header[c] && !sof)
      error($sformatf("link %0d: first word after a reset is not a header: %032h", c, data));
    link_expect_header[c] = 1'b0;
    if (expected[135:132] != 4'h8 && expected[135:132] != 4'hF
        && expected[128] == sof && expected[127:0] == data) begin
      if (sof) link_frame[c] = link_index[c];
      link_index[c]++;
      link_record(c, sof, data);
      return;
    end
    if (sof) begin
      // The frame in progress may end early and later frames may be missing
      // where the model flags them, around resets and stops.
      bit allowed;
      allowed = !inside_frame(c) || truncatable(c, link_frame[c]);
      i = link_index[c];
      while (allowed) begin
        if (is_marker(c, i)) begin
          allowed = 1'b0;
        end else if (expected_at(c, i)[128]) begin
          if (expected_at(c, i)[127:0] == data) break;
          if (!skippable(c, i)) allowed = 1'b0;
        end
        if (allowed) i++;
      end
      if (allowed) begin
        link_frame[c] = i;
        link_index[c] = i + 1;
        link_record(c, sof, data);
        return;
      end
    end
    if (expected[135:132] == 4'h8 || expected[135:132] == 4'hF)
      error($sformatf("link %0d word %0d: unexpected %s %032h", c, link_words[c], sof ? "header" : "word", data));
    else
      error($sformatf("link %0d word %0d (case line %0d): expected %s %032h, got %s %032h", c, link_words[c],
                      link_index[c], expected[128] ? "header" : "word", expected[127:0],
                      sof ? "header" : "word", data));
    if (!is_marker(c, link_index[c])) link_index[c]++;
  endtask

  for (genvar c = 0; c < 4; c++) begin : link_monitors
    initial begin
      wait (loaded);
      link_index[c] = 0;
      if (expected_at(c, link_index[c])[135:132] == 4'h8) link_index[c]++;
      link_frame[c] = -1;
      link_expect_header[c] = 1'b1;
      link_core_resets[c] = 0;
      link_words[c] = 0;
      header_count[c] = 0;
      current_number[c] = 0;
      current_word[c] = 0;
      if (c == 0) begin
        for (int f = 0; f < FRAMES; f++)
          for (int w = 0; w < 128; w++) frame_word_seen[f][w] = 1'b0;
      end
      forever begin
        @(posedge lnk_clk[c]);
        #(settings[4] - 50);
        if (link_core_resets[c] != core_resets_seen) begin
          link_core_resets[c] = core_resets_seen;
          link_segment_end(c);
          link_expect_header[c] = 1'b1;
        end
        if (!lnk_rst_n[c]) link_expect_header[c] = 1'b1;
        if (lnk_valid[c] === 1'b1) begin
          if (!lnk_rst_n[c] || !core_rst_n) begin
            error($sformatf("lnk_valid%0d high in reset", c));
          end else begin
            link_check(c, lnk_sof[c], lnk_data[c]);
            link_words[c]++;
          end
        end
      end
    end
  end

  // END OF THE RUN
  task automatic final_checks();
    // status: every mandatory word of the last segment
    while (status_expected[status_index][39:36] != 4'hF) begin
      if (status_expected[status_index][39:36] == 4'h1 || status_expected[status_index][39:36] == 4'h3)
        error($sformatf("status word %08h never sent", status_expected[status_index][31:0]));
      status_index++;
    end
    floating_missing("");
    // links: every frame not flagged as optional
    for (int c = 0; c < 4; c++) begin
      if (inside_frame(c) && !truncatable(c, link_frame[c]))
        error($sformatf("link %0d: frame at case line %0d incomplete at the end", c, link_frame[c]));
      while (expected_at(c, link_index[c])[135:132] != 4'hF) begin
        if (expected_at(c, link_index[c])[135:132] == 4'h8)
          error($sformatf("link %0d: segment at case line %0d never reached", c, link_index[c]));
        else if (expected_at(c, link_index[c])[128] && !skippable(c, link_index[c]))
          error($sformatf("link %0d: frame at case line %0d never sent", c, link_index[c]));
        link_index[c]++;
      end
    end
    if (stim_kind(stim_index) == 1)
      error($sformatf("stimulus stopped at beat %0d", stim_index));
  endtask

  function automatic longint first_read(input int number);
    // ceil(16 * (128k + 1) / COLUMNS) - 1: the read that completes low row 128k
    return (longint'(16) * (128 * number + 1) + COLUMNS - 1) / COLUMNS - 1;
  endfunction

  task automatic throughput();
    real total;
    total = 0.0;
    for (int c = 0; c < 4; c++) begin
      int first;
      int last;
      first = -1;
      last = -1;
      for (int h = 0; h < header_count[c]; h++) begin
        if (header_number[c][h] >= int'(settings[21])) begin
          if (first < 0) first = h;
          last = h;
        end
      end
      if (first < 0 || last <= first) begin
        error($sformatf("link %0d: too few frames to measure throughput", c));
        return;
      end
      total += 4096.0 * (header_number[c][last] - header_number[c][first])
               / real'(header_stamp[c][last] - header_stamp[c][first]);
    end
    $display("FIGURE pixels_per_cycle %0.2f", total);
  endtask

  // Position of one read in pixels modulo 64, decoded from its columns on
  // the link (identity map and dose table); -1 where the pixels do not show
  // the test pattern, in which ring pixel P holds (P >> 2) mod 16.
  function automatic int decode_read(input longint read, input int half);
    int pixels [16];
    int change;
    int position;
    for (int c = 0; c < COLUMNS; c++) begin
      longint m;
      longint row;
      longint q;
      int number;
      m = read * COLUMNS + c;
      row = m >> 4;
      q = 16 * (row >> 4) + (m & 15);
      number = int'(q >> 7);
      if (number >= FRAMES || !frame_word_seen[number][q & 127]) return -1;
      pixels[c] = int'(frame_words[number][q & 127][64 * half + 4 * (row & 15) +: 4]);
    end
    change = 0;
    for (int c = 1; c <= 4; c++) begin
      if (change == 0 && pixels[c] != pixels[0]) change = c;
    end
    if (change == 0) return -1;
    position = (4 * pixels[0] + (4 - change) % 4) % 64;
    for (int c = 0; c < COLUMNS; c++) begin
      if (pixels[c] != (((position + c) >> 2) & 15)) return -1;
    end
    return position;
  endfunction

  // Latencies from the ports of channel settings[19], for each sample of the
  // case. The header of frame k stamps the cycle in which the read that
  // completes low row 128k lands, which the interface note puts two cycles
  // after its issue, so while reads are continuous (checked from the stamps)
  // every read's issue cycle is known. The first read that shows the new
  // sample's position is the cycle the sample reached the read stage; its
  // decoded position tells how many VELOCITY steps the accumulator took since
  // it loaded the sample. The capture cycle is cycle 0 of the sample: the
  // third core_clk edge after the pos_clk edge, from the clock phases. What
  // rests on the stage table: the read issued in cycle t uses the accumulator
  // of cycle t-2 (channel position register between), and the funnel register
  // is three cycles after the read issue (SRAM output, landing register).
  task automatic latency();
    int channel;
    int accumulator_latency;
    int sample_latency;
    int velocity_pixels;
    channel = int'(settings[19]);
    velocity_pixels = int'(settings[20]) / 256;
    accumulator_latency = -100;
    sample_latency = -100;
    for (int h = 1; h < header_count[channel]; h++) begin
      if (header_stamp[channel][h] > longint'(settings[23])) break;
      if (header_stamp[channel][h] - header_stamp[channel][h - 1]
          != 2 * (first_read(header_number[channel][h]) - first_read(header_number[channel][h - 1])))
        error($sformatf("latency: reads not continuous between frames %0d and %0d",
                        header_number[channel][h - 1], header_number[channel][h]));
    end
    for (int s = 0; s < int'(settings[22]); s++) begin
      int track;
      longint capture;
      longint switch_cycle;
      int steps;
      bit found;
      bit before_old;
      track = int'(settings[24 + 2 * s]) % 64;
      capture = longint'(settings[25 + 2 * s]);
      found = 1'b0;
      before_old = 1'b0;
      for (int h = 0; h < header_count[channel] && !found; h++) begin
        longint base;
        longint next;
        base = first_read(header_number[channel][h]);
        next = h + 1 < header_count[channel] ? first_read(header_number[channel][h + 1]) : base + 128;
        for (longint read = base; read < next && !found; read++) begin
          for (int half = 0; half < 2 && !found; half++) begin
            longint cycle;
            int position;
            cycle = header_stamp[channel][h] - 2 + 2 * (read - base) + half;
            if (cycle < capture - 6) continue;
            position = decode_read(read, half);
            if (position < 0) begin
              error($sformatf("latency: read %0d half %0d does not decode", read, half));
              return;
            end
            if (((position - track + 64) % 64) < 16) begin
              found = 1'b1;
              switch_cycle = cycle;
              steps = ((position - track + 64) % 64) / velocity_pixels;
            end else begin
              before_old = 1'b1;
            end
          end
        end
      end
      if (!found || !before_old) begin
        error($sformatf("latency: sample %0d not seen on the link", s));
        return;
      end
      if (s == 0) begin
        accumulator_latency = int'(switch_cycle - 2 - steps - capture);
        sample_latency = int'(switch_cycle + 3 - capture);
      end else if (accumulator_latency != int'(switch_cycle - 2 - steps - capture)
                   || sample_latency != int'(switch_cycle + 3 - capture)) begin
        error($sformatf("latency: sample %0d gives %0d and %0d cycles", s,
                        switch_cycle - 2 - steps - capture, switch_cycle + 3 - capture));
      end
    end
    $display("FIGURE accumulator_latency %0d", accumulator_latency);
    $display("FIGURE sample_latency %0d", sample_latency);
    if (accumulator_latency != 1)
      error($sformatf("accumulator latency %0d cycles, the specification's limit is 1", accumulator_latency));
    if (sample_latency > 10)
      error($sformatf("sample latency %0d cycles, the specification's limit is 10", sample_latency));
  endtask

  initial begin : finish_run
    wait (loaded);
    wait (tick >= end_tick);
    #(period_ps);
    final_checks();
    $display("checked %0d beats, %0d status words, link words %0d %0d %0d %0d",
             stim_index, status_words, link_words[0], link_words[1], link_words[2], link_words[3]);
    $display("FIGURE columns %0d", COLUMNS);
    $display("FIGURE cycles %0d", end_tick);
    if (settings[18][0]) throughput();
    if (settings[18][1]) latency();
    if (errors != 0) begin
      $display("BENCH FAIL %0d errors", errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
