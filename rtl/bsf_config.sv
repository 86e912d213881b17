// Global and channel registers, partition register access and read data.
module bsf_config
  import bsf_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // Executed command
  input  logic                       cmd_write,
  input  logic [CHANNELS-1:0]        cmd_offset,
  input  logic                       cmd_read,
  input  logic [1:0]                 cmd_channel,
  input  logic [7:0]                 cmd_addr,
  input  logic [31:0]                cmd_wdata,

  // Channel status
  input  logic [CHANNELS-1:0][1:0]   chan_state,
  input  logic [CHANNELS-1:0]        chan_first,
  input  logic [CHANNELS-1:0]        chan_pending,
  input  logic [CHANNELS-1:0]        cmd_stop,
  input  logic [CHANNELS-1:0]        drain_stop,     // the channel stopped after draining
  input  logic [CHANNELS-1:0]        commit_issued,  // a committing read is issued in this cycle
  input  logic [CHANNELS-1:0]        cmd_start,      // START of the channel, accepted only while stopped
  input  logic [CHANNELS-1:0]        chan_underrun,  // the channel's underrun event is raised

  // Position settings
  output logic [31:0]                velocity,
  output logic [31:0]                correction,
  output logic [CHANNELS-1:0][20:0]  offset_force,  // OFFSET in force, without a commit issued now
  output logic [CHANNELS-1:0][20:0]  offset_pend,

  // Partition registers
  output logic [CHANNELS-1:0]        cfg_valid,
  output logic [CHANNELS-1:0]        cfg_write,
  output logic [CHANNELS-1:0][7:0]   cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic [CHANNELS-1:0]        cfg_rvalid,
  input  logic [CHANNELS-1:0][31:0]  cfg_rdata,

  // Read response
  output logic                       rsp_valid,
  output logic [31:0]                rsp_head,
  output logic                       rsp_local,     // rsp_data holds the read data
  output logic [31:0]                rsp_data,
  output logic [31:0]                part_data      // partition read data, three cycles later
);

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_VELOCITY = 8'h01;
  localparam logic [7:0] ADDR_CORRECTION = 8'h02;
  localparam logic [7:0] ADDR_OFFSET = 8'h10;
  localparam logic [7:0] ADDR_STATE = 8'h11;
  localparam logic [3:0] PART_COMMIT = 4'hF;

  logic [CHANNELS-1:0]        channel_hot;
  logic [CHANNELS-1:0]        stopped;
  logic                       cmd_stopped;
  logic                       is_part;
  logic [1:0]                 part_reg;
  logic [CHANNELS-1:0]        stopping;

  logic [31:0]                velocity_q;
  logic [31:0]                correction_q;
  logic [CHANNELS-1:0][20:0]  offset_force_q;
  logic [CHANNELS-1:0][20:0]  offset_pend_q;
  logic [CHANNELS-1:0][20:0]  offset_next;
  logic [CHANNELS-1:0][20:0]  offset_now;     // in force in this cycle
  logic [CHANNELS-1:0]        offset_write;
  logic [CHANNELS-1:0]        offset_load;

  logic                       part_write;
  logic                       part_read;
  logic                       write_stopped;
  logic [CHANNELS-1:0]        part_access;
  logic [CHANNELS-1:0]        write_owed_q;   // written while stopped in the previous cycle
  logic [CHANNELS-1:0]        commit_q;       // the channel's COMMIT goes out in this slot

  logic [CHANNELS-1:0]        stage_valid_q;
  logic                       stage_write_q;
  logic [1:0]                 stage_reg_q;
  logic [31:0]                stage_wdata_q;
  logic                       stage_clk;
  logic                       stage_load;
  logic [CHANNELS-1:0]        cfg_valid_q;
  logic [CHANNELS-1:0]        cfg_write_q;
  logic [CHANNELS-1:0][4:0]   cfg_addr_q;
  logic [31:0]                cfg_wdata_q;
  logic                       wdata_clk;
  logic                       wdata_load;

  logic [31:0]                local_data;
  logic [CHANNELS-1:0]        chan_first_running;
  logic [CHANNELS-1:0]        start_accepted;
  logic [CHANNELS-1:0]        underrun_seen_q;  // STATE[4]: an underrun since the last accepted START

  // DECODE
  assign channel_hot = 4'b0001 << cmd_channel;
  assign is_part = (cmd_addr[7:2] == 6'h08);
  assign part_reg = cmd_addr[1:0];
  assign cmd_stopped = |(channel_hot & stopped);

  // A stop by command is seen here directly, and the end of a drain one
  // cycle later from the window, to keep the run across the die registered.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      stopped[c] = (chan_state[c] == 2'd0);
      chan_first_running[c] = chan_first[c] & !stopped[c];
      stopping[c] = (cmd_stop[c] & !stopped[c]) | drain_stop[c];
      start_accepted[c] = cmd_start[c] & stopped[c];
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      velocity_q <= 32'd0;
      correction_q <= 32'd0;
    end else begin
      if (cmd_write && (cmd_addr == ADDR_VELOCITY)) begin
        velocity_q <= cmd_wdata;
      end
      if (cmd_write && (cmd_addr == ADDR_CORRECTION)) begin
        correction_q <= cmd_wdata;
      end
    end
  end

  // UNDERRUN SEEN
  // Set at the edge that sets the channel's underrun event flag in the
  // status queue, and cleared at the edge that accepts the channel's next
  // START. An underrun raised in the cycle of an accepted START sets it, so
  // that no underrun is lost to the flag (specification, Change request
  // 1.5). STOP, STRIPE_END, a refused START and the drain leave it alone.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      underrun_seen_q <= '0;
    end else begin
      underrun_seen_q <= chan_underrun | (underrun_seen_q & ~start_accepted);
    end
  end

  // OFFSET
  // The pending copy equals the copy in force whenever nothing is pending,
  // so a commit can always copy it. The commit arrives registered from the
  // reader in the cycle in which the committing read is issued, and in that
  // cycle the copy in force is taken from the pending copy. Both copies are
  // equal while a channel is stopped, so the copy in force is loaded at every
  // STOP without looking at the channel state, which lives across the die.
  // The end of a drain arrives registered in the first cycle in which the
  // channel reads stopped, so in that cycle too the copy in force is taken
  // from the pending copy.
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      offset_write[c] = cmd_offset[c];
      offset_next[c] = (offset_write[c] & stopped[c]) ? cmd_wdata[20:0] : offset_pend_q[c];
      offset_load[c] = (offset_write[c] & stopped[c]) | cmd_stop[c] | drain_stop[c] | commit_issued[c];
      offset_now[c] = (commit_issued[c] | drain_stop[c]) ? offset_pend_q[c] : offset_force_q[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!rst_n) begin
        offset_force_q[c] <= 21'd0;
        offset_pend_q[c] <= 21'd0;
      end else begin
        if (offset_write[c]) begin
          offset_pend_q[c] <= cmd_wdata[20:0];
        end
        if (offset_load[c]) begin
          offset_force_q[c] <= offset_next[c];
        end
      end
    end
  end

  // PARTITION ACCESS
  // Accesses reach the partition two cycles after the command executes, so
  // that a write lands in the shadow exactly when it must join or miss a
  // set staged by a committing read.
  assign part_write = cmd_write & is_part;
  assign part_read = cmd_read & is_part;
  assign write_stopped = part_write & cmd_stopped;
  assign part_access = (part_write | part_read) ? channel_hot : '0;

  assign stage_load = part_write | part_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= '0;
    end else begin
      stage_valid_q <= part_access;
    end
  end

  always_ff @(posedge clk) begin
    stage_write_q <= part_write;
    stage_reg_q <= part_reg;
  end

  bsf_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_load),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_wdata_q <= cmd_wdata;
  end

  // COMMIT
  // Every stop owes the partition a COMMIT in the next access slot, and a
  // write to a stopped channel in the slot after its own. A slot that holds
  // an access of the channel carries the COMMIT with it, marked by bit 4 of
  // the partition address: the partition commits before the access, so a
  // marked READ returns the committed values. No COMMIT ever waits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_owed_q <= '0;
      commit_q <= '0;
    end else begin
      write_owed_q <= write_stopped ? channel_hot : '0;
      commit_q <= stopping | write_owed_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid_q <= '0;
    end else begin
      cfg_valid_q <= stage_valid_q | commit_q;
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_write_q[c] <= !stage_valid_q[c] | stage_write_q;
      cfg_addr_q[c] <= stage_valid_q[c] ? {commit_q[c], 2'd0, stage_reg_q} : {1'b0, PART_COMMIT};
    end
  end

  assign wdata_load = |stage_valid_q & stage_write_q;

  bsf_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(wdata_load),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    cfg_wdata_q <= stage_wdata_q;
  end

  // READ DATA
  always_comb begin
    case (cmd_addr)
      ADDR_ID: local_data = BLOCK_ID;
      ADDR_VELOCITY: local_data = velocity_q;
      ADDR_CORRECTION: local_data = correction_q;
      ADDR_OFFSET: local_data = {11'd0, offset_now[cmd_channel]};
      ADDR_STATE: local_data = {27'd0, underrun_seen_q[cmd_channel], chan_pending[cmd_channel],
                                chan_first_running[cmd_channel], chan_state[cmd_channel]};
      default: local_data = 32'd0;
    endcase
  end

  always_comb begin
    part_data = 32'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      part_data = part_data | (cfg_rdata[c] & {32{cfg_rvalid[c]}});
    end
  end

  assign rsp_valid = cmd_read;
  assign rsp_head = {4'h1, 18'd0, cmd_channel, cmd_addr};
  assign rsp_local = !part_read;
  assign rsp_data = local_data;

  // OUTPUTS
  assign offset_force = offset_force_q;
  assign offset_pend = offset_pend_q;
  assign velocity = velocity_q;
  assign correction = correction_q;
  assign cfg_valid = cfg_valid_q;
  assign cfg_write = cfg_write_q;
  assign cfg_wdata = cfg_wdata_q;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      cfg_addr[c] = {3'd0, cfg_addr_q[c]};
    end
  end

endmodule
