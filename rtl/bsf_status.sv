// Status queue with event flags and read responses.
module bsf_status
  import bsf_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Event pulses, bit k for event code k+1
  input  logic [CHANNELS-1:0][5:0] event_set,

  // Read response of the command executed now
  input  logic                     rsp_valid,
  input  logic [31:0]              rsp_head,
  input  logic                     rsp_local,
  input  logic [31:0]              rsp_data,
  input  logic [31:0]              part_data,

  // Status port
  output logic                     sts_valid,
  input  logic                     sts_ready,
  output logic [31:0]              sts_data,

  // Ready conditions for the next cycle, indexed by sts_ready
  output logic [1:0]               sts_room,
  output logic [1:0]               sts_room_read
);

  localparam int DEPTH = 16;
  localparam int EVENTS = CHANNELS * 6;

  logic [EVENTS-1:0]           event_flag_q;
  logic [EVENTS-1:0]           event_flag_d;
  logic                        event_any_q;    // some event flag is set
  logic [EVENTS-1:0]           event_take;
  logic                        event_go;
  logic [31:0]                 event_word;     // first word of the group queued now

  logic [DEPTH-1:0][31:0]      entry_out;
  logic [DEPTH-1:0]            group_out;      // entry holds an event group
  logic [DEPTH-1:0]            entry_group;
  logic [DEPTH-1:0]            hold_q;         // header waiting for its partition read data
  logic [DEPTH-1:0]            entry_load;
  logic [DEPTH-1:0][31:0]      entry_word;
  logic [DEPTH-1:0]            entry_clk;
  logic [3:0]                  write_ptr_q;
  logic [DEPTH-1:0]            write_hot_q;    // write pointer, one-hot
  logic [3:0]                  read_ptr_q;
  logic [DEPTH-1:0]            read_hot_q;     // read pointer, one-hot
  logic [DEPTH-1:0]            read_hot_next;
  logic [31:0]                 entry_head;
  logic [31:0]                 entry_after;
  logic                        group_head;
  logic                        group_after;
  logic [EVENTS-1:0]           sent_q;         // events of the head group already sent
  logic [EVENTS-1:0]           group_left;     // events of the head group not yet sent
  logic [EVENTS-1:0]           group_rest;     // the same after the word at the head
  logic                        group_more;     // the head group stays after a pop
  logic [31:0]                 view_head;
  logic [31:0]                 view_after;
  logic                        advance;        // a pop moves the read pointer
  logic                        hold_head;
  logic                        hold_after;
  logic [4:0]                  fill_q;
  logic [11:5]                 fill_le;        // fill_q is at most the index
  logic [2:0]                  slot_enable;
  logic [2:0][31:0]            slot_word;
  logic [31:0]                 slot_first;     // word that slot 0 sends first
  logic [1:0]                  write_count;
  logic [3:0]                  head_index;
  logic [3:0]                  data_index;
  logic [DEPTH-1:0]            hold_d;
  (* keep *)
  logic [4:0]                  fill_stay;      // words after the edge without a pop
  (* keep *)
  logic [4:0]                  fill_pop;       // words after the edge if sts_ready is high
  logic [3:0]                  read_next;
  logic [31:0]                 entry_next;
  (* keep *)
  logic [31:0]                 head_stay;
  logic [31:0]                 head_next;
  (* keep *)
  logic [31:0]                 head_pop;
  (* keep *)
  logic                        valid_stay;
  logic                        valid_next;
  (* keep *)
  logic                        valid_pop;
  logic [31:0]                 head_q;         // word at the read pointer
  logic                        valid_q;
  (* keep *)
  logic                        room_stay;
  (* keep *)
  logic                        room_pop;
  (* keep *)
  logic                        read_stay;
  (* keep *)
  logic                        read_pop;

  logic [2:0]                  fill_valid_q;   // partition read data pending, by age
  logic [2:0][3:0]             fill_slot_q;

  // FILL LEVELS
  always_comb begin
    for (int k = 5; k <= 11; k++) begin
      fill_le[k] = (fill_q <= 5'(k));
    end
  end

  // EVENT WORD
  // An entry can hold a group of events, which leaves one word per event,
  // lowest channel and then lowest code first.
  function automatic logic [31:0] event_word_of(logic [EVENTS-1:0] flags);
    logic       found;
    logic [1:0] channel;
    logic [2:0] code;
    found = 1'b0;
    channel = 2'd0;
    code = 3'd0;
    for (int i = 0; i < EVENTS; i++) begin
      if (flags[i] && !found) begin
        found = 1'b1;
        channel = 2'(i / 6);
        code = 3'(i % 6 + 1);
      end
    end
    return {4'h2, 18'd0, channel, 5'd0, code};
  endfunction

  // EVENT FLAGS
  // Every pending event is queued as one group ahead of a response queued
  // at the same edge. At other edges a group is queued only up to 10
  // entries, so events alone never fail the ready rule, and the ready rule
  // leaves room for a group ahead of every response it lets in.
  assign event_go = event_any_q & (rsp_valid | fill_le[9]);
  assign event_take = event_go ? event_flag_q : '0;
  assign event_word = event_word_of(event_flag_q);

  assign event_flag_d = event_set | (event_flag_q & ~event_take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_flag_q <= '0;
      event_any_q <= 1'b0;
    end else begin
      event_flag_q <= event_flag_d;
      event_any_q <= |event_flag_d;
    end
  end

  // QUEUE WRITE
  // A pending event goes ahead of the response queued at the same edge. The
  // response takes its two slots when the READ executes, and a partition
  // read fills its data slot three cycles later.
  assign slot_enable[0] = event_go | rsp_valid;
  assign slot_enable[1] = rsp_valid;
  assign slot_enable[2] = event_go & rsp_valid;
  assign slot_word[0] = event_go ? {8'd0, event_flag_q} : rsp_head;
  assign slot_first = event_go ? event_word : rsp_head;
  assign slot_word[1] = event_go ? rsp_head : rsp_data;
  assign slot_word[2] = rsp_data;
  assign write_count = {1'b0, event_go} + {rsp_valid, 1'b0};
  assign head_index = write_ptr_q + {3'd0, event_go};
  assign data_index = head_index + 4'd1;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_load[i] = 1'b0;
      entry_word[i] = part_data;
      entry_group[i] = 1'b0;
      for (int k = 2; k >= 0; k--) begin
        if (slot_enable[k] && write_hot_q[(i + DEPTH - k) % DEPTH]) begin
          entry_load[i] = 1'b1;
          entry_word[i] = slot_word[k];
          entry_group[i] = (k == 0) && event_go;
        end
      end
      if (fill_valid_q[2] && (fill_slot_q[2] == 4'(i))) begin
        entry_load[i] = 1'b1;
      end
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    bsf_clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load[i]),
      .test_enable(scan_en),
      .gated_clk(entry_clk[i])
    );

    logic [31:0] entry_q;
    logic        group_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= entry_word[i];
      group_q <= entry_group[i];
    end

    assign entry_out[i] = entry_q;
    assign group_out[i] = group_q;
  end

  // PARTITION READ DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid_q <= 3'd0;
    end else begin
      fill_valid_q <= {fill_valid_q[1:0], rsp_valid & !rsp_local};
    end
  end

  always_ff @(posedge clk) begin
    fill_slot_q <= {fill_slot_q[1:0], data_index};
  end

  // The header may leave once its data is written by the end of the same
  // cycle, so the two words still leave back to back.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      hold_d[i] = hold_q[i];
      if (rsp_valid && !rsp_local && (head_index == 4'(i))) begin
        hold_d[i] = 1'b1;
      end else if (fill_valid_q[1] && ((fill_slot_q[1] - 4'd1) == 4'(i))) begin
        hold_d[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_q <= '0;
    end else begin
      hold_q <= hold_d;
    end
  end

  // QUEUE READ
  // The port is driven from registers. The word that will be at the read
  // pointer after the edge is prepared for both levels of sts_ready, which
  // only selects between them, because it arrives late from the port. The
  // prepared values are kept nets, so that synthesis, which does not see
  // the input delay, cannot merge sts_ready into the logic ahead of them.
  assign read_next = read_ptr_q + 4'd1;
  assign read_hot_next = {read_hot_q[DEPTH-2:0], read_hot_q[DEPTH-1]};
  assign fill_stay = fill_q + {3'd0, write_count};

  always_comb begin
    entry_head = 32'd0;
    entry_after = 32'd0;
    group_head = 1'b0;
    group_after = 1'b0;
    hold_head = 1'b0;
    hold_after = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      entry_head = entry_head | (entry_out[i] & {32{read_hot_q[i]}});
      entry_after = entry_after | (entry_out[i] & {32{read_hot_next[i]}});
      group_head = group_head | (group_out[i] & read_hot_q[i]);
      group_after = group_after | (group_out[i] & read_hot_next[i]);
      hold_head = hold_head | (hold_d[i] & read_hot_q[i]);
      hold_after = hold_after | (hold_d[i] & read_hot_next[i]);
    end
  end

  // A group stays at the head until its last event word is popped.
  assign group_left = entry_head[EVENTS-1:0] & ~sent_q;
  assign group_rest = group_left & (group_left - EVENTS'(1));
  assign group_more = group_head & (group_rest != '0);
  assign advance = valid_q & !group_more;
  assign view_head = group_head ? event_word_of(group_left) : entry_head;
  assign view_after = group_after ? event_word_of(entry_after[EVENTS-1:0]) : entry_after;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_q <= '0;
    end else if (sts_ready && valid_q) begin
      sent_q <= group_more ? (sent_q | (group_left & ~group_rest)) : '0;
    end
  end

  assign entry_next = (fill_valid_q[2] && (fill_slot_q[2] == read_next)) ? part_data : view_after;
  assign head_stay = (fill_q != 5'd0) ? view_head : slot_first;
  assign head_next = group_more ? event_word_of(group_rest) : ((fill_q > 5'd1) ? entry_next : slot_first);
  assign valid_stay = (fill_stay != 5'd0) & !hold_head;
  assign valid_next = group_more | ((fill_stay > 5'd1) & !hold_after);
  assign valid_pop = valid_q ? valid_next : valid_stay;
  assign head_pop = valid_q ? head_next : head_stay;
  assign fill_pop = fill_stay - {4'd0, advance};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= sts_ready ? valid_pop : valid_stay;
    end
  end

  always_ff @(posedge clk) begin
    head_q <= sts_ready ? head_pop : head_stay;
  end

  assign sts_valid = valid_q & rst_n;
  assign sts_data = head_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr_q <= 4'd0;
      write_hot_q <= DEPTH'(1);
      read_ptr_q <= 4'd0;
      read_hot_q <= DEPTH'(1);
      fill_q <= 5'd0;
    end else begin
      write_ptr_q <= write_ptr_q + {2'd0, write_count};
      case (write_count)
        2'd1: write_hot_q <= {write_hot_q[DEPTH-2:0], write_hot_q[DEPTH-1]};
        2'd2: write_hot_q <= {write_hot_q[DEPTH-3:0], write_hot_q[DEPTH-1:DEPTH-2]};
        2'd3: write_hot_q <= {write_hot_q[DEPTH-4:0], write_hot_q[DEPTH-1:DEPTH-3]};
        default: write_hot_q <= write_hot_q;
      endcase
      if (sts_ready && advance) begin
        read_ptr_q <= read_next;
        read_hot_q <= read_hot_next;
      end
      fill_q <= sts_ready ? fill_pop : fill_stay;
    end
  end

  // ROOM
  // Entries are counted after the edge that ends this cycle, with every
  // response of a READ accepted so far. A READ accepted at the same edge
  // adds two more, which the ingest accounts for. The entries queued at the
  // edge are folded into the limit. A group without a response is queued
  // only up to 10 entries, so it never fails the limit on its own.
  always_comb begin
    case ({rsp_valid, event_any_q})
      2'b00: {room_stay, room_pop, read_stay, read_pop} = {fill_le[10], fill_le[11], fill_le[8], fill_le[9]};
      2'b01: {room_stay, room_pop, read_stay, read_pop} = {fill_le[10], fill_le[11], fill_le[7], fill_le[8]};
      2'b10: {room_stay, room_pop, read_stay, read_pop} = {fill_le[8], fill_le[9], fill_le[6], fill_le[7]};
      default: {room_stay, room_pop, read_stay, read_pop} = {fill_le[7], fill_le[8], fill_le[5], fill_le[6]};
    endcase
  end

  assign sts_room = {advance ? room_pop : room_stay, room_stay};
  assign sts_room_read = {advance ? read_pop : read_stay, read_stay};

endmodule
