// Fils-BSF top level with its four channel partitions.
module bsf_top
  import bsf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  // Ingest
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [255:0] ing_data,
  input  logic         ing_cfg,
  input  logic         ing_last,

  // Status
  output logic         sts_valid,
  input  logic         sts_ready,
  output logic [31:0]  sts_data,

  // Position
  input  logic         pos_clk,
  input  logic         pos_rst_n,
  input  logic         pos_valid,
  input  logic [39:0]  pos_sample,

  // Links
  input  logic         lnk_clk0,
  input  logic         lnk_clk1,
  input  logic         lnk_clk2,
  input  logic         lnk_clk3,
  input  logic         lnk_rst_n0,
  input  logic         lnk_rst_n1,
  input  logic         lnk_rst_n2,
  input  logic         lnk_rst_n3,
  output logic [127:0] lnk_data0,
  output logic [127:0] lnk_data1,
  output logic [127:0] lnk_data2,
  output logic [127:0] lnk_data3,
  output logic         lnk_valid0,
  output logic         lnk_valid1,
  output logic         lnk_valid2,
  output logic         lnk_valid3,
  output logic         lnk_sof0,
  output logic         lnk_sof1,
  output logic         lnk_sof2,
  output logic         lnk_sof3,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  localparam int TOP_CHAINS = SCAN_CHAINS_TOP;

  logic                               core_reset_n;

  // Ingest
  logic [255:0]                       beat_data;
  logic                               beat_pixel;
  logic                               cmd_write;
  logic [CHANNELS-1:0]                cmd_offset;
  logic                               cmd_read;
  logic [1:0]                         cmd_channel;
  logic [7:0]                         cmd_addr;
  logic [31:0]                        cmd_wdata;
  logic [CHANNELS-1:0]                cmd_start;
  logic [CHANNELS-1:0]                cmd_stop;
  logic [CHANNELS-1:0]                cmd_stripe_end;
  logic [CHANNELS-1:0]                cmd_shadow;
  logic [CHANNELS-1:0]                map_write;
  logic [7:0]                         map_addr;
  logic [63:0]                        map_wdata;
  logic [CHANNELS-1:0]                ingest_map_refused;
  logic [CHANNELS-1:0]                ingest_map_length;
  logic [CHANNELS-1:0]                ingest_bad_command;

  // Configuration
  logic [31:0]                        velocity;
  logic [31:0]                        correction;
  logic [CHANNELS-1:0][20:0]          offset_force;
  logic [CHANNELS-1:0][20:0]          offset_pend;
  logic [CHANNELS-1:0]                cfg_valid;
  logic [CHANNELS-1:0]                cfg_write;
  logic [CHANNELS-1:0][7:0]           cfg_addr;
  logic [31:0]                        cfg_wdata;
  logic [CHANNELS-1:0]                cfg_rvalid;
  logic [CHANNELS-1:0][31:0]          cfg_rdata;
  logic                               rsp_valid;
  logic [31:0]                        rsp_head;
  logic                               rsp_local;
  logic [31:0]                        rsp_data;
  logic [31:0]                        part_data;

  // Status
  logic [CHANNELS-1:0][5:0]           event_set;
  logic [1:0]                         sts_room;
  logic [1:0]                         sts_room_read;

  // Windows
  logic [CHANNELS-1:0][20:5]          chpos;
  logic [CHANNELS-1:0][20:5]          chpos_next;
  logic [CHANNELS-1:0][20:5]          chpos_write;
  logic [CHANNELS-1:0]                chpos_lap;
  logic [CHANNELS-1:0]                commit_issued;
  logic [CHANNELS-1:0][1:0]           chan_state;
  logic [CHANNELS-1:0]                chan_stopped;
  logic [CHANNELS-1:0]                chan_first;
  logic [CHANNELS-1:0]                chan_pending;
  logic [CHANNELS-1:0]                drain_stop;
  logic [CHANNELS-1:0]                block_none;
  logic [CHANNELS-1:0]                block_one;
  logic [CHANNELS-1:0]                block_two;
  logic [CHANNELS-1:0]                window_underrun;
  logic [CHANNELS-1:0]                window_stripe_done;
  logic [CHANNELS-1:0]                window_bad_command;
  logic [CHANNELS-1:0]                evt_overflow;

  // Partition read ports
  logic [CHANNELS-1:0][127:0]         rd_tile;
  logic [CHANNELS-1:0][63:0]          rd_map;
  logic [CHANNELS-1:0]                rd_valid;
  logic [CHANNELS-1:0]                rd_first;
  logic [CHANNELS-1:0]                rd_half;
  logic [CHANNELS-1:0][3:0]           rd_shift;
  logic [CHANNELS-1:0][2:0]           rd_frac;
  logic [CHANNELS-1:0]                rd_commit;
  logic [CHANNELS-1:0][SCAN_CHAINS_CHANNEL-1:0] channel_scan_out;
  logic [TOP_CHAINS-1:0]              unused_scan_in;

  // CORE RESET
  bsf_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .test_mode(test_mode),
    .rst_sync_n(core_reset_n)
  );

  // INGEST
  bsf_ingest u_ingest (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .ing_valid(ing_valid),
    .ing_ready(ing_ready),
    .ing_data(ing_data),
    .ing_cfg(ing_cfg),
    .ing_last(ing_last),
    .block_none(block_none),
    .block_one(block_one),
    .block_two(block_two),
    .sts_ready(sts_ready),
    .sts_room(sts_room),
    .sts_room_read(sts_room_read),
    .chan_stopped(chan_stopped),
    .beat_data(beat_data),
    .beat_pixel(beat_pixel),
    .cmd_write(cmd_write),
    .cmd_offset(cmd_offset),
    .cmd_read(cmd_read),
    .cmd_channel(cmd_channel),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .cmd_start(cmd_start),
    .cmd_stop(cmd_stop),
    .cmd_stripe_end(cmd_stripe_end),
    .cmd_shadow(cmd_shadow),
    .map_write(map_write),
    .map_addr(map_addr),
    .map_wdata(map_wdata),
    .evt_map_refused(ingest_map_refused),
    .evt_map_length(ingest_map_length),
    .evt_bad_command(ingest_bad_command)
  );

  // CONFIGURATION
  bsf_config u_config (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .cmd_write(cmd_write),
    .cmd_offset(cmd_offset),
    .cmd_read(cmd_read),
    .cmd_channel(cmd_channel),
    .cmd_addr(cmd_addr),
    .cmd_wdata(cmd_wdata),
    .chan_state(chan_state),
    .chan_first(chan_first),
    .chan_pending(chan_pending),
    .cmd_stop(cmd_stop),
    .drain_stop(drain_stop),
    .commit_issued(commit_issued),
    .cmd_start(cmd_start),
    .chan_underrun(window_underrun),
    .velocity(velocity),
    .correction(correction),
    .offset_force(offset_force),
    .offset_pend(offset_pend),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rdata(cfg_rdata),
    .rsp_valid(rsp_valid),
    .rsp_head(rsp_head),
    .rsp_local(rsp_local),
    .rsp_data(rsp_data),
    .part_data(part_data)
  );

  // STATUS
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      event_set[c] = {
        ingest_bad_command[c] | window_bad_command[c],
        evt_overflow[c],
        window_stripe_done[c],
        ingest_map_length[c],
        ingest_map_refused[c],
        window_underrun[c]
      };
    end
  end

  bsf_status u_status (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .event_set(event_set),
    .rsp_valid(rsp_valid),
    .rsp_head(rsp_head),
    .rsp_local(rsp_local),
    .rsp_data(rsp_data),
    .part_data(part_data),
    .sts_valid(sts_valid),
    .sts_ready(sts_ready),
    .sts_data(sts_data),
    .sts_room(sts_room),
    .sts_room_read(sts_room_read)
  );

  // POSITION
  bsf_position u_position (
    .core_clk(core_clk),
    .core_rst_n(core_reset_n),
    .core_rst_pin_n(core_rst_n),
    .pos_clk(pos_clk),
    .pos_rst_n(pos_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .pos_valid(pos_valid),
    .pos_sample(pos_sample),
    .velocity(velocity),
    .correction(correction),
    .offset_force(offset_force),
    .offset_pend(offset_pend),
    .offset_wdata(cmd_wdata[20:0]),
    .commit_issued(commit_issued),
    .chpos(chpos),
    .chpos_next(chpos_next),
    .chpos_write(chpos_write),
    .chpos_lap(chpos_lap)
  );

  // WINDOWS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_window
    assign chan_stopped[c] = (chan_state[c] == 2'd0);

    bsf_window u_window (
      .clk(core_clk),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .beat_pixel(beat_pixel),
      .beat_lane(beat_data[64*c +: 64]),
      .cmd_start(cmd_start[c]),
      .cmd_stop(cmd_stop[c]),
      .cmd_stripe_end(cmd_stripe_end[c]),
      .shadow_write(cmd_shadow[c]),
      .map_write(map_write[c]),
      .map_addr(map_addr),
      .map_wdata(map_wdata),
      .chpos(chpos[c]),
      .chpos_next(chpos_next[c]),
      .chpos_write(chpos_write[c]),
      .offset_write(cmd_offset[c]),
      .chpos_lap(chpos_lap[c]),
      .commit_issued(commit_issued[c]),
      .state(chan_state[c]),
      .first_done(chan_first[c]),
      .pending(chan_pending[c]),
      .drain_stop(drain_stop[c]),
      .block_none(block_none[c]),
      .block_one(block_one[c]),
      .block_two(block_two[c]),
      .evt_underrun(window_underrun[c]),
      .evt_stripe_done(window_stripe_done[c]),
      .evt_bad_command(window_bad_command[c]),
      .rd_tile(rd_tile[c]),
      .rd_map(rd_map[c]),
      .rd_valid(rd_valid[c]),
      .rd_first(rd_first[c]),
      .rd_half(rd_half[c]),
      .rd_shift(rd_shift[c]),
      .rd_frac(rd_frac[c]),
      .rd_commit(rd_commit[c])
    );
  end

  // PARTITIONS
  bsf_channel u_channel0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk(lnk_clk0),
    .lnk_rst_n(lnk_rst_n0),
    .rd_tile(rd_tile[0]),
    .rd_map(rd_map[0]),
    .rd_valid(rd_valid[0]),
    .rd_first(rd_first[0]),
    .rd_half(rd_half[0]),
    .rd_shift(rd_shift[0]),
    .rd_frac(rd_frac[0]),
    .rd_commit(rd_commit[0]),
    .cfg_valid(cfg_valid[0]),
    .cfg_write(cfg_write[0]),
    .cfg_addr(cfg_addr[0]),
    .cfg_wdata(cfg_wdata),
    .cfg_channel(2'd0),
    .cfg_rvalid(cfg_rvalid[0]),
    .cfg_rdata(cfg_rdata[0]),
    .evt_overflow(evt_overflow[0]),
    .lnk_data(lnk_data0),
    .lnk_valid(lnk_valid0),
    .lnk_sof(lnk_sof0),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[0 +: SCAN_CHAINS_CHANNEL]),
    .scan_out(channel_scan_out[0])
  );

  bsf_channel u_channel1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk(lnk_clk1),
    .lnk_rst_n(lnk_rst_n1),
    .rd_tile(rd_tile[1]),
    .rd_map(rd_map[1]),
    .rd_valid(rd_valid[1]),
    .rd_first(rd_first[1]),
    .rd_half(rd_half[1]),
    .rd_shift(rd_shift[1]),
    .rd_frac(rd_frac[1]),
    .rd_commit(rd_commit[1]),
    .cfg_valid(cfg_valid[1]),
    .cfg_write(cfg_write[1]),
    .cfg_addr(cfg_addr[1]),
    .cfg_wdata(cfg_wdata),
    .cfg_channel(2'd1),
    .cfg_rvalid(cfg_rvalid[1]),
    .cfg_rdata(cfg_rdata[1]),
    .evt_overflow(evt_overflow[1]),
    .lnk_data(lnk_data1),
    .lnk_valid(lnk_valid1),
    .lnk_sof(lnk_sof1),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[SCAN_CHAINS_CHANNEL +: SCAN_CHAINS_CHANNEL]),
    .scan_out(channel_scan_out[1])
  );

  bsf_channel u_channel2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk(lnk_clk2),
    .lnk_rst_n(lnk_rst_n2),
    .rd_tile(rd_tile[2]),
    .rd_map(rd_map[2]),
    .rd_valid(rd_valid[2]),
    .rd_first(rd_first[2]),
    .rd_half(rd_half[2]),
    .rd_shift(rd_shift[2]),
    .rd_frac(rd_frac[2]),
    .rd_commit(rd_commit[2]),
    .cfg_valid(cfg_valid[2]),
    .cfg_write(cfg_write[2]),
    .cfg_addr(cfg_addr[2]),
    .cfg_wdata(cfg_wdata),
    .cfg_channel(2'd2),
    .cfg_rvalid(cfg_rvalid[2]),
    .cfg_rdata(cfg_rdata[2]),
    .evt_overflow(evt_overflow[2]),
    .lnk_data(lnk_data2),
    .lnk_valid(lnk_valid2),
    .lnk_sof(lnk_sof2),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[2*SCAN_CHAINS_CHANNEL +: SCAN_CHAINS_CHANNEL]),
    .scan_out(channel_scan_out[2])
  );

  bsf_channel u_channel3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .lnk_clk(lnk_clk3),
    .lnk_rst_n(lnk_rst_n3),
    .rd_tile(rd_tile[3]),
    .rd_map(rd_map[3]),
    .rd_valid(rd_valid[3]),
    .rd_first(rd_first[3]),
    .rd_half(rd_half[3]),
    .rd_shift(rd_shift[3]),
    .rd_frac(rd_frac[3]),
    .rd_commit(rd_commit[3]),
    .cfg_valid(cfg_valid[3]),
    .cfg_write(cfg_write[3]),
    .cfg_addr(cfg_addr[3]),
    .cfg_wdata(cfg_wdata),
    .cfg_channel(2'd3),
    .cfg_rvalid(cfg_rvalid[3]),
    .cfg_rdata(cfg_rdata[3]),
    .evt_overflow(evt_overflow[3]),
    .lnk_data(lnk_data3),
    .lnk_valid(lnk_valid3),
    .lnk_sof(lnk_sof3),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3*SCAN_CHAINS_CHANNEL +: SCAN_CHAINS_CHANNEL]),
    .scan_out(channel_scan_out[3])
  );

  // SCAN
  // The top's own chains are not stitched yet.
  assign unused_scan_in = scan_in[63 -: TOP_CHAINS];
  assign scan_out = {{TOP_CHAINS{1'b0}}, channel_scan_out};

endmodule
