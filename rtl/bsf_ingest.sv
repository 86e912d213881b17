// Ingest handshake, beat register, command decode and map load sequencing.
module bsf_ingest
  import bsf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Ingest port
  input  logic                ing_valid,
  output logic                ing_ready,
  input  logic [255:0]        ing_data,
  input  logic                ing_cfg,
  input  logic                ing_last,

  // Ready conditions
  input  logic [CHANNELS-1:0] block_none,
  input  logic [CHANNELS-1:0] block_one,
  input  logic [CHANNELS-1:0] block_two,
  input  logic                sts_room,       // status queue has room for events
  input  logic                sts_room_read,  // and for one more read response
  input  logic [CHANNELS-1:0] chan_stopped,

  // Executed beat
  output logic [255:0]        beat_data,
  output logic                beat_pixel,
  output logic                cmd_write,      // WRITE to a writable address
  output logic                cmd_offset,     // WRITE to OFFSET
  output logic                cmd_read,       // READ of a readable address
  output logic [1:0]          cmd_channel,
  output logic [7:0]          cmd_addr,
  output logic [31:0]         cmd_wdata,
  output logic [CHANNELS-1:0] cmd_start,
  output logic [CHANNELS-1:0] cmd_stop,
  output logic [CHANNELS-1:0] cmd_stripe_end,
  output logic [CHANNELS-1:0] cmd_shadow,     // WRITE to a shadowed register

  // Map write
  output logic [CHANNELS-1:0] map_write,
  output logic [7:0]          map_addr,
  output logic [63:0]         map_wdata,

  // Events
  output logic [CHANNELS-1:0] evt_map_refused,
  output logic [CHANNELS-1:0] evt_map_length,
  output logic [CHANNELS-1:0] evt_bad_command
);

  localparam logic [3:0] OP_WRITE = 4'h1;
  localparam logic [3:0] OP_READ = 4'h2;
  localparam logic [3:0] OP_MAP_LOAD = 4'h3;
  localparam logic [3:0] OP_START = 4'h4;
  localparam logic [3:0] OP_STOP = 4'h5;
  localparam logic [3:0] OP_STRIPE_END = 4'h6;

  logic                ready_q;
  logic                accept;
  logic                port_map;
  logic                port_read;
  logic                port_cmd;
  logic [3:0]          port_opcode;
  logic [7:0]          port_addr;
  logic                port_known;
  logic                port_write;
  logic                port_shadowed;
  logic                port_bad;
  logic                ready_none;
  logic                ready_pixel;
  logic                ready_read;
  logic                ready_d;
  logic                map_quiet;
  logic                map_packet_q;   // accepted beats belong to a map load
  logic                map_history_q;  // map data beat accepted two edges ago
  logic [CHANNELS-1:0] block_now;
  logic [CHANNELS-1:0] block_next;
  logic [CHANNELS-1:0] block_mask;

  logic                beat_clk;
  logic                beat_valid_q;
  logic                beat_cfg_q;
  logic                beat_last_q;
  logic                beat_map_q;
  logic                beat_read_q;
  logic                beat_write_q;
  logic                beat_offset_q;
  logic                beat_shadow_q;
  logic                beat_start_q;
  logic                beat_stop_q;
  logic                beat_stripe_end_q;
  logic                beat_map_load_q;
  logic                beat_bad_q;
  logic [255:0]        beat_data_q;

  logic [CHANNELS-1:0] channel_hot;
  logic                op_map_load;

  logic                map_beat;
  logic                map_take;
  logic                map_go;
  logic                map_length;
  logic                load_stopped;
  logic                map_open_q;     // data beats of an accepted load are expected
  logic [1:0]          map_channel_q;
  logic [8:0]          map_word_q;     // next map word to write
  logic                map_run_q;      // words 1 to 3 of a data beat are being written
  logic [1:0]          map_lane_q;
  logic [1:0]          map_lane;
  logic [CHANNELS-1:0] map_hot;

  function automatic logic readable(input logic [7:0] addr);
    readable = (addr <= 8'h02) | (addr == 8'h10) | (addr == 8'h11) | (addr[7:2] == 6'h08);
  endfunction

  function automatic logic writable(input logic [7:0] addr);
    writable = (addr == 8'h01) | (addr == 8'h02) | (addr == 8'h10) | ((addr[7:2] == 6'h08) & (addr[1:0] != 2'd3));
  endfunction

  // READY
  // The conditions are evaluated for the next cycle. Every branch that
  // depends on the beat on the port is precomputed, so the port only drives
  // the final select.
  assign ing_ready = ready_q & rst_n;
  assign accept = ing_valid & ing_ready;
  assign port_map = ing_cfg & map_packet_q;
  assign port_cmd = ing_cfg & !map_packet_q;
  assign port_opcode = ing_data[3:0];
  assign port_addr = ing_data[15:8];
  assign port_read = port_cmd & (port_opcode == OP_READ) & readable(port_addr);
  assign port_known = (port_opcode >= OP_WRITE) & (port_opcode <= OP_STRIPE_END);
  assign port_write = (port_opcode == OP_WRITE);
  assign port_shadowed = (port_addr == 8'h10) | ((port_addr[7:2] == 6'h08) & (port_addr[1:0] != 2'd3));
  assign port_bad = !port_known | (port_write & !writable(port_addr)) | ((port_opcode == OP_READ) & !readable(port_addr));

  // A channel stopped or drained by the beat in the register takes no more
  // pixels, so it cannot hold the ingest.
  assign block_mask = ~(cmd_stop | cmd_stripe_end);
  assign block_now = (beat_pixel ? block_one : block_none) & block_mask;
  assign block_next = (beat_pixel ? block_two : block_one) & block_mask;
  assign map_quiet = !(beat_valid_q & beat_map_q) & !map_history_q;
  assign ready_none = map_quiet & sts_room & !(|block_now);
  assign ready_pixel = map_quiet & sts_room & !(|block_next);
  assign ready_read = map_quiet & sts_room_read & !(|block_now);

  always_comb begin
    ready_d = ready_none;
    if (accept && !ing_cfg) begin
      ready_d = ready_pixel;
    end
    if (accept && port_map) begin
      ready_d = 1'b0;
    end
    if (accept && port_read) begin
      ready_d = ready_read;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      map_history_q <= 1'b0;
      map_packet_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      beat_valid_q <= accept;
      map_history_q <= beat_valid_q & beat_map_q;
      if (accept && ing_cfg) begin
        if (map_packet_q) begin
          map_packet_q <= !ing_last;
        end else begin
          map_packet_q <= (ing_data[3:0] == OP_MAP_LOAD) & !ing_last;
        end
      end
    end
  end

  // BEAT REGISTER
  // It holds a map data beat through its four write cycles, because the
  // ready rule keeps the port closed for three cycles after it. Commands are
  // decoded on the way in, so execution starts from flags.
  bsf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_cfg_q <= ing_cfg;
    beat_last_q <= ing_last;
    beat_map_q <= port_map;
    beat_read_q <= port_read;
    beat_write_q <= port_cmd & port_write & writable(port_addr);
    beat_offset_q <= port_cmd & port_write & (port_addr == 8'h10);
    beat_shadow_q <= port_cmd & port_write & port_shadowed;
    beat_start_q <= port_cmd & (port_opcode == OP_START);
    beat_stop_q <= port_cmd & (port_opcode == OP_STOP);
    beat_stripe_end_q <= port_cmd & (port_opcode == OP_STRIPE_END);
    beat_map_load_q <= port_cmd & (port_opcode == OP_MAP_LOAD);
    beat_bad_q <= port_cmd & port_bad;
    beat_data_q <= ing_data;
  end

  // COMMAND DECODE
  assign cmd_channel = beat_data_q[5:4];
  assign cmd_addr = beat_data_q[15:8];
  assign cmd_wdata = beat_data_q[63:32];
  assign channel_hot = 4'b0001 << cmd_channel;
  assign op_map_load = beat_valid_q & beat_map_load_q;

  assign beat_data = beat_data_q;
  assign beat_pixel = beat_valid_q & !beat_cfg_q;
  assign cmd_write = beat_valid_q & beat_write_q;
  assign cmd_offset = beat_valid_q & beat_offset_q;
  assign cmd_read = beat_valid_q & beat_read_q;
  assign cmd_start = (beat_valid_q && beat_start_q) ? channel_hot : '0;
  assign cmd_stop = (beat_valid_q && beat_stop_q) ? channel_hot : '0;
  assign cmd_stripe_end = (beat_valid_q && beat_stripe_end_q) ? channel_hot : '0;
  assign cmd_shadow = (beat_valid_q && beat_shadow_q) ? channel_hot : '0;
  assign evt_bad_command = (beat_valid_q && beat_bad_q) ? channel_hot : '0;

  // MAP LOAD
  // A map data beat writes its lane 0 word when it executes and lanes 1 to 3
  // in the three cycles after.
  assign load_stopped = |(channel_hot & chan_stopped);
  assign map_beat = beat_valid_q & beat_map_q;
  assign map_take = map_beat & map_open_q & !map_word_q[8];
  assign map_length = map_take & (beat_last_q != (map_word_q[7:2] == 6'h3F));
  assign map_go = map_take | map_run_q;
  assign map_lane = map_run_q ? map_lane_q : 2'd0;
  assign map_hot = 4'b0001 << map_channel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_open_q <= 1'b0;
      map_run_q <= 1'b0;
    end else begin
      if (op_map_load) begin
        map_open_q <= load_stopped & !beat_last_q;
      end else if (map_beat && beat_last_q) begin
        map_open_q <= 1'b0;
      end
      if (map_take) begin
        map_run_q <= 1'b1;
      end else if (map_lane_q == 2'd3) begin
        map_run_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (op_map_load) begin
      map_channel_q <= cmd_channel;
      map_word_q <= 9'd0;
    end else if (map_go) begin
      map_word_q <= map_word_q + 9'd1;
    end
    map_lane_q <= map_lane + 2'd1;
  end

  assign map_write = map_go ? map_hot : '0;
  assign map_addr = map_word_q[7:0];
  assign map_wdata = beat_data_q[{map_lane, 6'd0} +: 64];

  assign evt_map_refused = (op_map_load && !beat_last_q && !load_stopped) ? channel_hot : '0;
  assign evt_map_length = ((op_map_load && beat_last_q) ? channel_hot : '0) | (map_length ? map_hot : '0);

endmodule
