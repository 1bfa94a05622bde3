// Loadable 64-bit core-cycle count in four 16-bit segments.
module tsb_timestamp (
  input  wire        clk,
  input  wire        rst,
  input  wire        load,
  input  wire [63:0] load_value,
  output wire [63:0] count
);

  reg [15:0] segment0;
  reg [15:0] segment1;
  reg [15:0] segment2;
  reg [15:0] segment3;

  // segment k all ones, registered
  // Each flag is found one cycle ahead from the next value of its segment,
  // and from the loaded value on a load, so a carry out of a loaded 0xFFFF
  // is not lost.
  reg full0;
  reg full1;
  reg full2;

  wire carry1 = full0;
  wire carry2 = full0 & full1;
  wire carry3 = full0 & full1 & full2;

  // next segment values
  wire [15:0] next0 = segment0 + 16'd1;
  wire [15:0] next1 = segment1 + {15'd0, carry1};
  wire [15:0] next2 = segment2 + {15'd0, carry2};
  wire [15:0] next3 = segment3 + {15'd0, carry3};

  // look-ahead flags
  wire full0_next = (segment0 == 16'hFFFE);
  wire full1_next = carry1 ? (segment1 == 16'hFFFE) : full1;
  wire full2_next = carry2 ? (segment2 == 16'hFFFE) : full2;

  always @(posedge clk) begin
    if (rst) begin
      segment0 <= 16'd0;
      segment1 <= 16'd0;
      segment2 <= 16'd0;
      segment3 <= 16'd0;
      full0 <= 1'b0;
      full1 <= 1'b0;
      full2 <= 1'b0;
    end else if (load) begin
      segment0 <= load_value[15:0];
      segment1 <= load_value[31:16];
      segment2 <= load_value[47:32];
      segment3 <= load_value[63:48];
      full0 <= &load_value[15:0];
      full1 <= &load_value[31:16];
      full2 <= &load_value[47:32];
    end else begin
      segment0 <= next0;
      segment1 <= next1;
      segment2 <= next2;
      segment3 <= next3;
      full0 <= full0_next;
      full1 <= full1_next;
      full2 <= full2_next;
    end
  end

  assign count = {segment3, segment2, segment1, segment0};

endmodule
