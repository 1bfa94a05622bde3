// Trigger and time-stamp bridge of one oscilloscope channel.
module tsb (
  input          core_clk,
  input          core_rst_n,

  input          rx_clk0,
  input          rx_clk1,
  input          rx_clk2,
  input          rx_clk3,
  input          rx_rst_n0,
  input          rx_rst_n1,
  input          rx_rst_n2,
  input          rx_rst_n3,
  input  [23:0]  rx_data0,
  input  [23:0]  rx_data1,
  input  [23:0]  rx_data2,
  input  [23:0]  rx_data3,
  input          rx_frame0,
  input          rx_frame1,
  input          rx_frame2,
  input          rx_frame3,

  output [191:0] smp_data,
  output         smp_trig,

  input  [31:0]  cmd_data,
  input          cmd_valid,
  output         cmd_ready,

  output [127:0] rec_data,
  output         rec_valid,
  input          rec_ready,

  output         trig_out,

  input          scan_en,
  input  [23:0]  scan_in,
  output [23:0]  scan_out
);

  // RESETS
  wire       reorder_rst;
  wire       trigger_rst;
  wire       interp_rst;
  wire       timestamp_rst;
  wire       pretrig_rst;
  wire       records_rst;
  wire       command_rst;
  wire [3:0] lane_rst_n;

  tsb_reset u_reset (
    .clk           (core_clk),
    .core_rst_n    (core_rst_n),
    .reorder_rst   (reorder_rst),
    .trigger_rst   (trigger_rst),
    .interp_rst    (interp_rst),
    .timestamp_rst (timestamp_rst),
    .pretrig_rst   (pretrig_rst),
    .records_rst   (records_rst),
    .command_rst   (command_rst),
    .lane_rst_n    (lane_rst_n)
  );

  // LANES
  wire [3:0]   cfg_valid;
  wire [3:0]   cfg_write;
  wire [31:0]  cfg_addr;
  wire [127:0] cfg_wdata;
  wire [127:0] cfg_rdata;
  wire [3:0]   cfg_rvalid;
  wire [191:0] lane_data;
  wire [63:0]  lane_level;
  wire [3:0]   lane_valid;

  tsb_lane u_lane0 (
    .rx_clk       (rx_clk0),
    .rx_rst_n     (rx_rst_n0),
    .rx_data      (rx_data0),
    .rx_frame     (rx_frame0),
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[0]),
    .cfg_valid    (cfg_valid[0]),
    .cfg_write    (cfg_write[0]),
    .cfg_addr     (cfg_addr[7:0]),
    .cfg_wdata    (cfg_wdata[31:0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .cfg_rvalid   (cfg_rvalid[0]),
    .sample_data  (lane_data[47:0]),
    .sample_level (lane_level[15:0]),
    .sample_valid (lane_valid[0]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4:0]),
    .scan_out     (scan_out[4:0])
  );

  tsb_lane u_lane1 (
    .rx_clk       (rx_clk1),
    .rx_rst_n     (rx_rst_n1),
    .rx_data      (rx_data1),
    .rx_frame     (rx_frame1),
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[1]),
    .cfg_valid    (cfg_valid[1]),
    .cfg_write    (cfg_write[1]),
    .cfg_addr     (cfg_addr[15:8]),
    .cfg_wdata    (cfg_wdata[63:32]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .cfg_rvalid   (cfg_rvalid[1]),
    .sample_data  (lane_data[95:48]),
    .sample_level (lane_level[31:16]),
    .sample_valid (lane_valid[1]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[9:5]),
    .scan_out     (scan_out[9:5])
  );

  tsb_lane u_lane2 (
    .rx_clk       (rx_clk2),
    .rx_rst_n     (rx_rst_n2),
    .rx_data      (rx_data2),
    .rx_frame     (rx_frame2),
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[2]),
    .cfg_valid    (cfg_valid[2]),
    .cfg_write    (cfg_write[2]),
    .cfg_addr     (cfg_addr[23:16]),
    .cfg_wdata    (cfg_wdata[95:64]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .cfg_rvalid   (cfg_rvalid[2]),
    .sample_data  (lane_data[143:96]),
    .sample_level (lane_level[47:32]),
    .sample_valid (lane_valid[2]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[14:10]),
    .scan_out     (scan_out[14:10])
  );

  tsb_lane u_lane3 (
    .rx_clk       (rx_clk3),
    .rx_rst_n     (rx_rst_n3),
    .rx_data      (rx_data3),
    .rx_frame     (rx_frame3),
    .core_clk     (core_clk),
    .core_rst_n   (lane_rst_n[3]),
    .cfg_valid    (cfg_valid[3]),
    .cfg_write    (cfg_write[3]),
    .cfg_addr     (cfg_addr[31:24]),
    .cfg_wdata    (cfg_wdata[127:96]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .cfg_rvalid   (cfg_rvalid[3]),
    .sample_data  (lane_data[191:144]),
    .sample_level (lane_level[63:48]),
    .sample_valid (lane_valid[3]),
    .scan_en      (scan_en),
    .scan_in      (scan_in[19:15]),
    .scan_out     (scan_out[19:15])
  );

  // top chains, stitched by the flow
  assign scan_out[23:20] = 4'd0;

  // COMMANDS AND REGISTERS
  wire        enable;
  wire [1:0]  mode;
  wire [31:0] holdoff;
  wire [7:0]  reorder_map;
  wire [11:0] threshold_a;
  wire        sense_a;
  wire [11:0] threshold_b;
  wire        sense_b;
  wire [63:0] count;
  wire        ts_load;
  wire [63:0] ts_value;
  wire [31:0] lost_count;
  wire        queue_empty;
  wire        queue_full;
  wire        lost_clear;
  wire        response_load;
  wire [11:0] response_address;
  wire [31:0] response_data;
  wire        response_pending;

  tsb_command u_command (
    .clk              (core_clk),
    .rst              (command_rst),
    .cmd_data         (cmd_data),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .enable           (enable),
    .mode             (mode),
    .holdoff          (holdoff),
    .reorder_map      (reorder_map),
    .threshold_a      (threshold_a),
    .sense_a          (sense_a),
    .threshold_b      (threshold_b),
    .sense_b          (sense_b),
    .count            (count),
    .ts_load          (ts_load),
    .ts_value         (ts_value),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_addr),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata),
    .cfg_rvalid       (cfg_rvalid),
    .lane_valid       (lane_valid),
    .lost_count       (lost_count),
    .queue_empty      (queue_empty),
    .queue_full       (queue_full),
    .lost_clear       (lost_clear),
    .response_load    (response_load),
    .response_address (response_address),
    .response_data    (response_data),
    .response_pending (response_pending)
  );

  tsb_timestamp u_timestamp (
    .clk        (core_clk),
    .rst        (timestamp_rst),
    .load       (ts_load),
    .load_value (ts_value),
    .count      (count)
  );

  // TRIGGER PATH
  wire [191:0] word_data;
  wire [63:0]  word_level;
  wire         word_valid;

  tsb_reorder u_reorder (
    .clk        (core_clk),
    .rst        (reorder_rst),
    .lane_data  (lane_data),
    .lane_level (lane_level),
    .lane_valid (lane_valid),
    .map        (reorder_map),
    .word_data  (word_data),
    .word_level (word_level),
    .word_valid (word_valid)
  );

  wire [3:0]  trig_position;
  wire [1:0]  trig_engines;
  wire [11:0] trig_before;
  wire [11:0] trig_at;
  wire [11:0] trig_threshold;
  wire        trig_sense;

  tsb_trigger u_trigger (
    .clk            (core_clk),
    .rst            (trigger_rst),
    .word_data      (word_data),
    .word_level     (word_level),
    .word_valid     (word_valid),
    .enable         (enable),
    .mode           (mode),
    .holdoff        (holdoff),
    .threshold_a    (threshold_a),
    .threshold_b    (threshold_b),
    .sense_a        (sense_a),
    .sense_b        (sense_b),
    .trig_out       (trig_out),
    .smp_trig       (smp_trig),
    .trig_position  (trig_position),
    .trig_engines   (trig_engines),
    .trig_before    (trig_before),
    .trig_at        (trig_at),
    .trig_threshold (trig_threshold),
    .trig_sense     (trig_sense)
  );

  // The tag carries the time stamp of the trigger cycle with the position
  // and engines through the divider.
  wire        record_valid;
  wire [7:0]  record_fraction;
  wire [69:0] record_tag;

  tsb_interp #(
    .TAG_WIDTH (70)
  ) u_interp (
    .clk       (core_clk),
    .rst       (interp_rst),
    .start     (trig_out),
    .previous  (trig_before),
    .at        (trig_at),
    .threshold (trig_threshold),
    .sense     (trig_sense),
    .tag_in    ({count, trig_position, trig_engines}),
    .done      (record_valid),
    .fraction  (record_fraction),
    .tag_out   (record_tag)
  );

  // RECORDS
  // record bits [77:76] engines, [75:72] position, [71:64] fraction, [63:0] time stamp
  wire [77:0] record_payload = {record_tag[1:0], record_tag[5:2], record_fraction, record_tag[69:6]};

  tsb_records u_records (
    .clk              (core_clk),
    .rst              (records_rst),
    .push_valid       (record_valid),
    .push_payload     (record_payload),
    .response_load    (response_load),
    .response_address (response_address),
    .response_data    (response_data),
    .response_pending (response_pending),
    .lost_clear       (lost_clear),
    .lost_count       (lost_count),
    .queue_empty      (queue_empty),
    .queue_full       (queue_full),
    .rec_data         (rec_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready)
  );

  // SAMPLE STREAM
  tsb_pretrig u_pretrig (
    .clk       (core_clk),
    .rst       (pretrig_rst),
    .word_data (word_data),
    .smp_data  (smp_data)
  );

endmodule
