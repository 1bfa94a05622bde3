// Lane-to-phase select that rebuilds the time order of a 16-sample word.
module tsb_reorder (
  input  wire         clk,
  input  wire         rst,
  input  wire [191:0] lane_data,
  input  wire [63:0]  lane_level,
  input  wire [3:0]   lane_valid,
  input  wire [7:0]   map,
  output reg  [191:0] word_data,
  output reg  [63:0]  word_level,
  output reg          word_valid
);

  genvar p;
  genvar j;

  // lane select per phase
  // The map is decoded and registered here, so that the lane outputs see
  // nothing but the 4:1 select on their way across the partition boundary.
  reg [15:0] select;              // phase p takes lane k when bit 4p+k is set

  generate
    for (p = 0; p < 4; p = p + 1) begin : g_decode
      always @(posedge clk) begin
        select[4*p+0] <= (map[2*p +: 2] == 2'd0);
        select[4*p+1] <= (map[2*p +: 2] == 2'd1);
        select[4*p+2] <= (map[2*p +: 2] == 2'd2);
        select[4*p+3] <= (map[2*p +: 2] == 2'd3);
      end
    end
  endgenerate

  // sample m = 4j + p from sample j of the selected lane
  generate
    for (p = 0; p < 4; p = p + 1) begin : g_phase
      for (j = 0; j < 4; j = j + 1) begin : g_sample
        wire [11:0] data_next;
        wire [3:0]  level_next;

        assign data_next = ({12{select[4*p+0]}} & lane_data[48*0+12*j +: 12])
                         | ({12{select[4*p+1]}} & lane_data[48*1+12*j +: 12])
                         | ({12{select[4*p+2]}} & lane_data[48*2+12*j +: 12])
                         | ({12{select[4*p+3]}} & lane_data[48*3+12*j +: 12]);
        assign level_next = ({4{select[4*p+0]}} & lane_level[16*0+4*j +: 4])
                          | ({4{select[4*p+1]}} & lane_level[16*1+4*j +: 4])
                          | ({4{select[4*p+2]}} & lane_level[16*2+4*j +: 4])
                          | ({4{select[4*p+3]}} & lane_level[16*3+4*j +: 4]);

        always @(posedge clk) begin
          word_data[12*(4*j+p) +: 12] <= data_next;
          word_level[4*(4*j+p) +: 4] <= level_next;
        end
      end
    end
  endgenerate

  // whole word valid
  always @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= &lane_valid;
    end
  end

endmodule
