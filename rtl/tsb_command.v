// Command packet decoder, top registers and configuration bus to the lanes.
module tsb_command (
  input              clk,
  input              rst,

  // command stream
  input      [31:0]  cmd_data,
  input              cmd_valid,
  output reg         cmd_ready,

  // top registers
  output reg         enable,
  output reg [1:0]   mode,
  output reg [31:0]  holdoff,
  output reg [7:0]   reorder_map,
  output     [11:0]  threshold_a,
  output             sense_a,
  output     [11:0]  threshold_b,
  output             sense_b,

  // time stamp
  input      [63:0]  count,
  output reg         ts_load,
  output     [63:0]  ts_value,

  // lane configuration, lane k at [k], [8k+7:8k] and [32k+31:32k]
  output reg [3:0]   cfg_valid,
  output reg [3:0]   cfg_write,
  output reg [31:0]  cfg_addr,
  output reg [127:0] cfg_wdata,
  input      [127:0] cfg_rdata,
  input      [3:0]   cfg_rvalid,
  input      [3:0]   lane_valid,

  // record queue
  input      [31:0]  lost_count,
  input              queue_empty,
  input              queue_full,
  output             lost_clear,
  output reg         response_load,
  output reg [11:0]  response_address,
  output reg [31:0]  response_data,
  input              response_pending
);

  // PIN REGISTERS
  // A word is taken at an edge where cmd_ready was high, so ready_seen keeps
  // the value that the sender saw at that edge.
  reg [31:0] pin_data;
  reg        pin_valid;
  reg        ready_seen;

  always @(posedge clk) begin
    pin_data  <= cmd_data;
    pin_valid <= cmd_valid;
  end

  always @(posedge clk) begin
    if (rst)
      ready_seen <= 1'b0;
    else
      ready_seen <= cmd_ready;
  end

  // packet framing
  reg  expect_data;
  wire accepted   = pin_valid & ready_seen;
  wire pin_word   = accepted & expect_data;
  wire pin_header = accepted & ~expect_data;
  wire pin_write  = pin_header & (pin_data[31:30] == 2'd1);
  wire pin_read   = pin_header & (pin_data[31:30] == 2'd2);

  always @(posedge clk) begin
    if (rst)
      expect_data <= 1'b0;
    else if (accepted)
      expect_data <= pin_write;
  end

  // SKID BUFFER
  // The decode stage and a spare entry form a two-entry skid. Only a read
  // waits in the stage, while the previous response is still on its way.
  // cmd_ready falls after every read header, and as the sender sees it one
  // edge late, the spare holds at most the header behind that read. Every
  // data word is then decoded one cycle after the edge that took it, which
  // keeps the time stamp load exact.
  reg        stage_word;                // data word of a write
  reg        stage_write;               // write header
  reg        stage_read;                // read header
  reg [31:0] stage_data;
  reg        spare_valid;
  reg        spare_write;
  reg        spare_read;
  reg [31:0] spare_data;
  reg        read_active;               // lane read sent, answer not back

  wire busy       = read_active | response_load | response_pending;
  wire stage_hold = stage_read & busy;
  wire read_start = stage_read & ~busy;

  always @(posedge clk) begin
    if (rst) begin
      stage_word  <= 1'b0;
      stage_write <= 1'b0;
      stage_read  <= 1'b0;
    end else if (!stage_hold) begin
      stage_word  <= spare_valid ? 1'b0 : pin_word;
      stage_write <= spare_valid ? spare_write : pin_write;
      stage_read  <= spare_valid ? spare_read : pin_read;
    end
  end

  always @(posedge clk) begin
    if (!stage_hold)
      stage_data <= spare_valid ? spare_data : pin_data;
  end

  // A word arrives at the spare entry only while the stage is held, or in
  // the cycle in which the spare moves on.
  wire spare_load = accepted & (stage_hold | spare_valid);

  always @(posedge clk) begin
    if (rst) begin
      spare_valid <= 1'b0;
      spare_write <= 1'b0;
      spare_read  <= 1'b0;
    end else if (spare_load) begin
      spare_valid <= 1'b1;
      spare_write <= pin_write;
      spare_read  <= pin_read;
    end else if (!stage_hold) begin
      spare_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (spare_load)
      spare_data <= pin_data;
  end

  always @(posedge clk) begin
    if (rst)
      cmd_ready <= 1'b0;
    else
      cmd_ready <= ~pin_read & ~stage_hold;
  end

  // WRITES
  reg [3:0] write_target;
  reg [7:0] write_index;

  always @(posedge clk) begin
    if (stage_write) begin
      write_target <= stage_data[11:8];
      write_index  <= stage_data[7:0];
    end
  end

  wire top_write    = stage_word & (write_target == 4'd0);
  wire lane_write   = stage_word & (write_target >= 4'd1) & (write_target <= 4'd5);
  wire thresh_write = top_write & (write_index[7:2] == 6'd1);

  // top registers
  reg [47:0] thresh_value;              // THRESHt value at [12t+11:12t]
  reg [3:0]  thresh_sense;
  reg [31:0] staged_low;
  reg [31:0] load_high;

  always @(posedge clk) begin
    if (rst) begin
      enable       <= 1'b0;
      mode         <= 2'd0;
      holdoff      <= 32'd0;
      reorder_map  <= 8'hE4;
      thresh_value <= 48'd0;
      thresh_sense <= 4'd0;
      staged_low   <= 32'd0;
      load_high    <= 32'd0;
    end else if (top_write) begin
      case (write_index)
        8'h01: {mode, enable} <= stage_data[2:0];
        8'h02: holdoff <= stage_data;
        8'h03: reorder_map <= stage_data[7:0];
        8'h04: {thresh_sense[0], thresh_value[11:0]} <= {stage_data[16], stage_data[11:0]};
        8'h05: {thresh_sense[1], thresh_value[23:12]} <= {stage_data[16], stage_data[11:0]};
        8'h06: {thresh_sense[2], thresh_value[35:24]} <= {stage_data[16], stage_data[11:0]};
        8'h07: {thresh_sense[3], thresh_value[47:36]} <= {stage_data[16], stage_data[11:0]};
        8'h08: staged_low <= stage_data;
        8'h09: load_high <= stage_data;
        default: ;
      endcase
    end
  end

  assign threshold_a = thresh_value[23:12];
  assign sense_a     = thresh_sense[1];
  assign threshold_b = thresh_value[47:36];
  assign sense_b     = thresh_sense[3];
  assign ts_value    = {load_high, staged_low};

  // A TS_HI data word taken at edge t is decoded in cycle t+1, so the load
  // is high in cycle t+2 and the count holds the value in cycle t+3.
  always @(posedge clk) begin
    if (rst)
      ts_load <= 1'b0;
    else
      ts_load <= top_write & (write_index == 8'h09);
  end

  // The clear acts at the next edge, so a read decoded right after the write
  // already returns the cleared count.
  assign lost_clear = top_write & (write_index == 8'h0A);

  // LANE BUS
  // Each lane has its own copy of the bus so that it can be placed beside
  // the lane. THRESH writes of the top go to the same register of every lane.
  wire [3:0] read_target = stage_data[11:8];
  wire [7:0] read_index  = stage_data[7:0];
  wire       lane_read   = read_start & (read_target >= 4'd1) & (read_target <= 4'd4);

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : g_lane
      wire hit_write = lane_write & ((write_target == k + 1) | (write_target == 4'd5));
      wire hit_read  = lane_read & (read_target == k + 1);

      always @(posedge clk) begin
        if (rst)
          cfg_valid[k] <= 1'b0;
        else
          cfg_valid[k] <= hit_write | hit_read | thresh_write;
      end

      always @(posedge clk) begin
        cfg_write[k] <= ~stage_read;
        if (thresh_write)
          cfg_addr[8*k+7:8*k] <= {6'd2, write_index[1:0]};
        else if (stage_read)
          cfg_addr[8*k+7:8*k] <= read_index;
        else
          cfg_addr[8*k+7:8*k] <= write_index;
        cfg_wdata[32*k+31:32*k] <= stage_data;
      end
    end
  endgenerate

  // lane answers
  reg [127:0] lane_answer;
  reg [3:0]   lane_answered;

  generate
    for (k = 0; k < 4; k = k + 1) begin : g_answer
      always @(posedge clk) begin
        lane_answer[32*k+31:32*k] <= cfg_rdata[32*k+31:32*k] & {32{cfg_rvalid[k]}};
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      lane_answered <= 4'd0;
    else
      lane_answered <= cfg_rvalid;
  end

  wire        lane_reply      = |lane_answered;
  wire [31:0] lane_reply_data = lane_answer[31:0] | lane_answer[63:32]
                              | lane_answer[95:64] | lane_answer[127:96];

  // READS
  reg [31:0] count_high;                // count[63:32] at the last TS_LO read
  reg [3:0]  lane_valid_q;

  always @(posedge clk) begin
    lane_valid_q <= lane_valid;
  end

  reg [31:0] top_data;

  always @(*) begin
    case (read_index)
      8'h00: top_data = 32'h0054_5342;
      8'h01: top_data = {29'd0, mode, enable};
      8'h02: top_data = holdoff;
      8'h03: top_data = {24'd0, reorder_map};
      8'h04: top_data = {15'd0, thresh_sense[0], 4'd0, thresh_value[11:0]};
      8'h05: top_data = {15'd0, thresh_sense[1], 4'd0, thresh_value[23:12]};
      8'h06: top_data = {15'd0, thresh_sense[2], 4'd0, thresh_value[35:24]};
      8'h07: top_data = {15'd0, thresh_sense[3], 4'd0, thresh_value[47:36]};
      8'h08: top_data = count[31:0];
      8'h09: top_data = count_high;
      8'h0A: top_data = lost_count;
      8'h0B: top_data = {26'd0, queue_full, queue_empty, lane_valid_q};
      default: top_data = 32'd0;
    endcase
  end

  // Reads of the top, of target 5 and above are answered at once, lane
  // reads when the lane's answer comes back.
  wire direct_read = read_start & ~lane_read;

  always @(posedge clk) begin
    if (rst)
      count_high <= 32'd0;
    else if (read_start && read_target == 4'd0 && read_index == 8'h08)
      count_high <= count[63:32];
  end

  always @(posedge clk) begin
    if (rst) begin
      read_active   <= 1'b0;
      response_load <= 1'b0;
    end else begin
      read_active   <= lane_read | (read_active & ~lane_reply);
      response_load <= direct_read | (read_active & lane_reply);
    end
  end

  always @(posedge clk) begin
    if (read_start)
      response_address <= stage_data[11:0];
    if (direct_read)
      response_data <= (read_target == 4'd0) ? top_data : 32'd0;
    else if (read_active)
      response_data <= lane_reply_data;
  end

endmodule
