// Trigger record queue, read response register and record stream output.
module tsb_records (
  input              clk,
  input              rst,

  input              push_valid,
  input      [77:0]  push_payload,      // record bits [77:0]

  input              response_load,
  input      [11:0]  response_address,  // target and index
  input      [31:0]  response_data,
  output reg         response_pending,

  input              lost_clear,
  output reg [31:0]  lost_count,
  output reg         queue_empty,
  output reg         queue_full,

  output reg [127:0] rec_data,
  output reg         rec_valid,
  input              rec_ready
);

  // INPUT REGISTER
  reg        in_valid;
  reg [77:0] in_payload;

  always @(posedge clk) begin
    if (rst)
      in_valid <= 1'b0;
    else
      in_valid <= push_valid;
    in_payload <= push_payload;
  end

  // QUEUE STATE
  // The queue is the SRAM from head to wptr plus the skid register. The
  // record at head is kept on the SRAM output by reading it again every
  // cycle until it moves on, so no read data is lost when the output stalls
  // and no decision behind rec_ready reaches the macro pins.
  reg  [5:0]  wptr;
  reg  [5:0]  head;
  reg  [6:0]  stored;                   // SRAM entries from head to wptr
  reg         head_valid;               // SRAM output holds the record at head
  reg         skid_valid;
  reg  [77:0] skid_payload;
  wire [63:0] read_low;
  wire [63:0] read_high;
  wire [77:0] head_payload = {read_high[13:0], read_low};

  wire full  = stored[6] | (&stored[5:0] & skid_valid);   // 64 records behind the output
  wire write = in_valid & ~full;
  wire drop  = in_valid & full;

  // Head moves into the skid register or the output whenever the skid
  // register is free, a choice made from flops alone. The next head is read
  // only once it has been written, at an earlier edge.
  wire       advance   = head_valid & ~skid_valid;
  wire [5:0] head_next = head + {5'd0, advance};
  wire       read      = advance ? (stored != 7'd1) : (stored != 7'd0);

  // count steps, selected late
  wire [6:0] stored_up   = stored + 7'd1;
  wire [6:0] stored_down = stored - 7'd1;
  wire [6:0] stored_next = (write == advance) ? stored
                         : write             ? stored_up
                         :                     stored_down;

  always @(posedge clk) begin
    if (rst) begin
      wptr       <= 6'd0;
      head       <= 6'd0;
      stored     <= 7'd0;
      head_valid <= 1'b0;
    end else begin
      wptr       <= wptr + {5'd0, write};
      head       <= head_next;
      stored     <= stored_next;
      head_valid <= read;
    end
  end

  // SRAMS
  wire [127:0] write_record = {4'h1, 46'd0, in_payload};

  tsb_sram_tp u_sram_low (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (head_next),
    .waddr_in  (wptr),
    .wdata_in  (write_record[63:0]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_low)
  );

  tsb_sram_tp u_sram_high (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (read),
    .wen_in    (write),
    .raddr_in  (head_next),
    .waddr_in  (wptr),
    .wdata_in  (write_record[127:64]),
    .wmask_in  ({64{1'b1}}),
    .rdata_out (read_high)
  );

  // RESPONSE REGISTER
  reg [11:0] response_address_q;
  reg [31:0] response_data_q;

  // OUTPUT SELECT
  // rec_ready goes live into load. Everything else below is decided from
  // flops, so that load only drives the enables of the output register, the
  // skid valid and the response valid.
  wire load          = ~rec_valid | rec_ready;
  wire take_response = load & response_pending;
  wire take_skid     = load & ~response_pending & skid_valid;
  wire take_head     = load & ~response_pending & ~skid_valid & head_valid;

  // Copies of the two valid flags steer the 78-bit output select, which
  // keeps that fan-out off the queue control and the SRAM read enable.
  reg response_select;
  reg skid_select;

  always @(posedge clk) begin
    if (rst) begin
      response_pending <= 1'b0;
      response_select  <= 1'b0;
    end else if (response_load) begin
      response_pending <= 1'b1;
      response_select  <= 1'b1;
    end else if (take_response) begin
      response_pending <= 1'b0;
      response_select  <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (response_load) begin
      response_address_q <= response_address;
      response_data_q    <= response_data;
    end
  end

  // SKID REGISTER
  wire skid_next = skid_valid ? ~take_skid : advance & ~take_head;

  always @(posedge clk) begin
    if (rst) begin
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      skid_valid  <= skid_next;
      skid_select <= skid_next;
    end
  end

  always @(posedge clk) begin
    if (advance)
      skid_payload <= head_payload;
  end

  // OUTPUT REGISTER
  wire [77:0] next_body = response_select ? {34'd0, response_address_q, response_data_q}
                        : skid_select     ? skid_payload
                        :                   head_payload;
  wire [1:0]  next_type = response_select ? 2'd2 : 2'd1;

  always @(posedge clk) begin
    if (rst)
      rec_valid <= 1'b0;
    else if (load)
      rec_valid <= response_pending | skid_valid | head_valid;
  end

  always @(posedge clk) begin
    if (load) begin
      rec_data[125:124] <= next_type;
      rec_data[77:0]    <= next_body;
    end
  end

  // Both formats have these bits at zero.
  always @(posedge clk) begin
    rec_data[127:126] <= 2'd0;
    rec_data[123:78]  <= 46'd0;
  end

  // LOST COUNTER
  // A record dropped in the cycle of a clear is counted after the clear.
  always @(posedge clk) begin
    if (rst)
      lost_count <= 32'd0;
    else if (lost_clear)
      lost_count <= {31'd0, drop};
    else if (drop && lost_count != 32'hFFFF_FFFF)
      lost_count <= lost_count + 32'd1;
  end

  // STATUS
  always @(posedge clk) begin
    if (rst) begin
      queue_empty <= 1'b1;
      queue_full  <= 1'b0;
    end else begin
      queue_empty <= (stored == 7'd0) & ~skid_valid;
      queue_full  <= full;
    end
  end

endmodule
