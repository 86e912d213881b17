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
  input  logic                sts_ready,
  input  logic [1:0]          sts_room,       // status queue has room for events, by sts_ready
  input  logic [1:0]          sts_room_read,  // and for one more read response
  input  logic [CHANNELS-1:0] chan_stopped,

  // Executed beat
  output logic [255:0]        beat_data,
  output logic                beat_pixel,
  output logic                cmd_write,      // WRITE to a writable address
  output logic [CHANNELS-1:0] cmd_offset,     // WRITE to OFFSET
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
  logic [3:0]          port_opcode;
  logic [7:0]          port_addr;

  // Port classes, kept as nets (see PORT DECODE)
  (* keep *) logic                 cmd_open;       // a command beat would be taken
  (* keep *) logic                 data_open;      // a map data beat would be taken
  (* keep *) logic                 take_cmd;
  (* keep *) logic                 take_map;
  (* keep *) logic                 take_pixel;
  (* keep *) logic [CHANNELS-1:0]  port_hot;
  (* keep *) logic                 port_write;
  (* keep *) logic                 port_map_load;
  (* keep *) logic                 port_start;
  (* keep *) logic                 port_stop;
  (* keep *) logic                 port_stripe_end;
  (* keep *) logic                 port_offset;
  (* keep *) logic                 port_shadowed;
  (* keep *) logic                 port_writable;
  (* keep *) logic                 port_read_class;
  (* keep *) logic [3:0]           port_kind;      // idle, pixel, read, other; one-hot
  (* keep *) logic [3:0]           choice;         // outcome for each port kind

  logic                map_packet_q;   // accepted beats belong to a map load
  logic                map_history_q;  // map data beat accepted two edges ago
  logic                map_quiet;
  logic [CHANNELS-1:0] block_mask;
  logic [CHANNELS-1:0] block_now;
  logic [CHANNELS-1:0] block_next;
  logic [1:0]          ready_none;
  logic [1:0]          ready_pixel;
  logic [1:0]          ready_read;
  (* keep *)
  logic [1:0][3:0]     outcome;        // next ready for each port kind, by sts_ready
  logic                ready_d;

  logic                beat_clk;
  logic                beat_last_q;
  logic [255:0]        beat_data_q;
  logic                pixel_q;
  logic                command_q;
  logic                read_q;
  logic                write_q;
  logic                map_load_q;
  logic                map_data_q;
  logic [CHANNELS-1:0] offset_q;
  logic [CHANNELS-1:0] shadow_q;
  logic [CHANNELS-1:0] start_q;
  logic [CHANNELS-1:0] stop_q;
  logic [CHANNELS-1:0] stripe_end_q;

  logic [3:0]          beat_opcode;
  logic                beat_bad;
  logic [CHANNELS-1:0] channel_hot;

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

  function automatic logic shadowed(input logic [7:0] addr);
    shadowed = (addr == 8'h10) | ((addr[7:2] == 6'h08) & (addr[1:0] != 2'd3));
  endfunction

  // PORT DECODE
  // Opcode, channel and address classes are decoded side by side, so each
  // flag taken from the port is one short AND of them. Synthesis does not
  // see the input delay and would share the decode with deeper logic, so
  // the classes are kept nets.
  assign ing_ready = ready_q & rst_n;
  assign accept = ing_valid & ing_ready;
  assign cmd_open = ing_ready & !map_packet_q;
  assign data_open = ing_ready & map_packet_q;
  assign take_cmd = ing_valid & ing_cfg & cmd_open;
  assign take_map = ing_valid & ing_cfg & data_open;
  assign take_pixel = ing_valid & !ing_cfg & ing_ready;

  assign port_opcode = ing_data[3:0];
  assign port_addr = ing_data[15:8];
  assign port_hot = 4'b0001 << ing_data[5:4];
  assign port_write = (port_opcode == OP_WRITE);
  assign port_map_load = (port_opcode == OP_MAP_LOAD);
  assign port_start = (port_opcode == OP_START);
  assign port_stop = (port_opcode == OP_STOP);
  assign port_stripe_end = (port_opcode == OP_STRIPE_END);
  assign port_offset = (port_addr == 8'h10);
  assign port_shadowed = shadowed(port_addr);
  assign port_writable = writable(port_addr);
  assign port_read_class = (port_opcode == OP_READ) & readable(port_addr);

  // READY
  // Every outcome for the next cycle is formed from registers, one for each
  // kind of beat on the port and each level of sts_ready. The port only
  // drives the final one-hot select. The outcomes are kept nets, because
  // synthesis does not see the input delay and would otherwise fold the
  // port bits back into the logic ahead of them. A channel stopped or
  // drained by the beat in the register takes no more pixels, so it cannot
  // hold the ingest.
  assign block_mask = ~(stop_q | stripe_end_q);
  assign block_now = (pixel_q ? block_one : block_none) & block_mask;
  assign block_next = (pixel_q ? block_two : block_one) & block_mask;
  assign map_quiet = !map_data_q & !map_history_q;

  for (genvar s = 0; s < 2; s++) begin : g_outcome
    assign ready_none[s] = map_quiet & sts_room[s] & !(|block_now);
    assign ready_pixel[s] = map_quiet & sts_room[s] & !(|block_next);
    assign ready_read[s] = map_quiet & sts_room_read[s] & !(|block_now);
    assign outcome[s] = {
      ready_none[s] & !(ready_q & map_packet_q),
      ready_q ? (ready_read[s] & !map_packet_q) : ready_none[s],
      ready_q ? ready_pixel[s] : ready_none[s],
      ready_none[s]
    };
  end

  assign port_kind = {
    ing_valid & ing_cfg & !port_read_class,
    ing_valid & ing_cfg & port_read_class,
    ing_valid & !ing_cfg,
    !ing_valid
  };
  assign choice = sts_ready ? outcome[1] : outcome[0];
  assign ready_d = |(port_kind & choice);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      map_history_q <= 1'b0;
      map_packet_q <= 1'b0;
    end else begin
      ready_q <= ready_d;
      map_history_q <= map_data_q;
      if (take_map) begin
        map_packet_q <= !ing_last;
      end else if (take_cmd) begin
        map_packet_q <= port_map_load & !ing_last;
      end
    end
  end

  // COMMAND FLAGS
  // Each executed command is a flag of its own, per channel where a window
  // takes it, so that the runs across the die leave registers directly.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_q <= 1'b0;
      command_q <= 1'b0;
      read_q <= 1'b0;
      write_q <= 1'b0;
      map_load_q <= 1'b0;
      map_data_q <= 1'b0;
      offset_q <= '0;
      shadow_q <= '0;
      start_q <= '0;
      stop_q <= '0;
      stripe_end_q <= '0;
    end else begin
      pixel_q <= take_pixel;
      command_q <= take_cmd;
      read_q <= take_cmd & port_read_class;
      write_q <= take_cmd & port_write & port_writable;
      map_load_q <= take_cmd & port_map_load;
      map_data_q <= take_map;
      offset_q <= {CHANNELS{take_cmd & port_write & port_offset}} & port_hot;
      shadow_q <= {CHANNELS{take_cmd & port_write & port_shadowed}} & port_hot;
      start_q <= {CHANNELS{take_cmd & port_start}} & port_hot;
      stop_q <= {CHANNELS{take_cmd & port_stop}} & port_hot;
      stripe_end_q <= {CHANNELS{take_cmd & port_stripe_end}} & port_hot;
    end
  end

  // BEAT REGISTER
  // It holds a map data beat through its four write cycles, because the
  // ready rule keeps the port closed for three cycles after it.
  bsf_clock_gate u_beat_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last_q <= ing_last;
    beat_data_q <= ing_data;
  end

  // COMMAND DECODE
  assign cmd_channel = beat_data_q[5:4];
  assign cmd_addr = beat_data_q[15:8];
  assign cmd_wdata = beat_data_q[63:32];
  assign channel_hot = 4'b0001 << cmd_channel;
  assign beat_opcode = beat_data_q[3:0];
  assign beat_bad = (beat_opcode < OP_WRITE) | (beat_opcode > OP_STRIPE_END)
                  | ((beat_opcode == OP_WRITE) & !writable(cmd_addr))
                  | ((beat_opcode == OP_READ) & !readable(cmd_addr));

  assign beat_data = beat_data_q;
  assign beat_pixel = pixel_q;
  assign cmd_write = write_q;
  assign cmd_offset = offset_q;
  assign cmd_read = read_q;
  assign cmd_start = start_q;
  assign cmd_stop = stop_q;
  assign cmd_stripe_end = stripe_end_q;
  assign cmd_shadow = shadow_q;
  assign evt_bad_command = (command_q && beat_bad) ? channel_hot : '0;

  // MAP LOAD
  // A map data beat writes its lane 0 word when it executes and lanes 1 to 3
  // in the three cycles after.
  assign load_stopped = |(channel_hot & chan_stopped);
  assign map_take = map_data_q & map_open_q & !map_word_q[8];
  assign map_length = map_take & (beat_last_q != (map_word_q[7:2] == 6'h3F));
  assign map_go = map_take | map_run_q;
  assign map_lane = map_run_q ? map_lane_q : 2'd0;
  assign map_hot = 4'b0001 << map_channel_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_open_q <= 1'b0;
      map_run_q <= 1'b0;
    end else begin
      if (map_load_q) begin
        map_open_q <= load_stopped & !beat_last_q;
      end else if (map_data_q && beat_last_q) begin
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
    if (map_load_q) begin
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

  assign evt_map_refused = (map_load_q && !beat_last_q && !load_stopped) ? channel_hot : '0;
  assign evt_map_length = ((map_load_q && beat_last_q) ? channel_hot : '0) | (map_length ? map_hot : '0);

endmodule
