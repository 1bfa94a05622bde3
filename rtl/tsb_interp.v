// Crossing fraction from a pipelined restoring divider, one quotient bit per stage.
module tsb_interp #(
  parameter TAG_WIDTH = 70
) (
  input  wire                 clk,
  input  wire                 rst,
  input  wire                 start,
  input  wire [11:0]          previous,
  input  wire [11:0]          at,
  input  wire [11:0]          threshold,
  input  wire                 sense,
  input  wire [TAG_WIDTH-1:0] tag_in,
  output reg                  done,
  output reg  [7:0]           fraction,
  output reg  [TAG_WIDTH-1:0] tag_out
);

  // cycles from start to done
  localparam LATENCY = 9;

  genvar s;

  // one restoring step, giving {quotient bit, remainder}
  // The remainder stays below the divisor, so the trial difference fits in
  // 13 bits with its sign, and the next remainder in 12.
  function [12:0] divide_step;
    input [11:0] remainder;
    input [11:0] divisor;
    reg   [12:0] trial;
    begin
      trial = {remainder, 1'b0} - {1'b0, divisor};
      if (trial[12]) begin
        divide_step = {1'b0, remainder[10:0], 1'b0};
      end else begin
        divide_step = {1'b1, trial[11:0]};
      end
    end
  endfunction

  // control and tag pipeline
  reg [LATENCY-2:0]           valid_pipe;   // stage s at bit s-1
  reg [TAG_WIDTH*(LATENCY-1)-1:0] tag_pipe;

  always @(posedge clk) begin
    if (rst) begin
      valid_pipe <= {(LATENCY-1){1'b0}};
      done <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-3:0], start};
      done <= valid_pipe[LATENCY-2];
    end
  end

  always @(posedge clk) begin
    tag_pipe <= {tag_pipe[TAG_WIDTH*(LATENCY-2)-1:0], tag_in};
    tag_out <= tag_pipe[TAG_WIDTH*(LATENCY-1)-1 -: TAG_WIDTH];
  end

  // STAGE 1: NUMERATOR AND DIVISOR

  // A falling crossing swaps the operands of every difference.
  wire [11:0] numerator_plus = sense ? previous : threshold;
  wire [11:0] numerator_minus = sense ? threshold : previous;
  wire [11:0] divisor_plus = sense ? previous : at;
  wire [11:0] divisor_minus = sense ? at : previous;

  reg [12:0] numerator;
  reg [12:0] divisor;
  reg        reaches;             // numerator at or above the divisor

  // n - d is T - s[i] when rising and s[i] - T when falling
  always @(posedge clk) begin
    numerator <= {1'b0, numerator_plus} - {1'b0, numerator_minus};
    divisor <= {1'b0, divisor_plus} - {1'b0, divisor_minus};
    reaches <= sense ? (at >= threshold) : (threshold >= at);
  end

  // STAGE 2: RANGE CHECKS AND FIRST STEP

  // The quotient bits only count when 0 < n < d, so 12 unsigned bits of each
  // are enough from here on.
  wire numerator_positive = ~numerator[12] & (|numerator[11:0]);
  wire divisor_positive = ~divisor[12] & (|divisor[11:0]);
  wire [12:0] first_step = divide_step(numerator[11:0], divisor[11:0]);

  reg [12*7-1:0] remainder_pipe;  // stages 2 to 8, stage s at [12(s-2)+11:12(s-2)]
  reg [12*7-1:0] divisor_pipe;
  reg [27:0]     quotient_pipe;   // stage s holds s-1 bits from bit (s-2)(s-1)/2
  reg [6:0]      zero_pipe;       // fraction forced to 0
  reg [6:0]      saturate_pipe;   // fraction forced to 255

  always @(posedge clk) begin
    remainder_pipe[11:0] <= first_step[11:0];
    divisor_pipe[11:0] <= divisor[11:0];
    quotient_pipe[0] <= first_step[12];
    zero_pipe[0] <= ~(numerator_positive & divisor_positive);
    saturate_pipe[0] <= reaches;
  end

  // STAGES 3 TO 8: RESTORING STEPS

  generate
    for (s = 3; s <= 8; s = s + 1) begin : g_stage
      localparam integer FROM = (s - 3) * (s - 2) / 2;
      localparam integer TO = (s - 2) * (s - 1) / 2;

      wire [12:0] step = divide_step(remainder_pipe[12*(s-3) +: 12], divisor_pipe[12*(s-3) +: 12]);

      always @(posedge clk) begin
        remainder_pipe[12*(s-2) +: 12] <= step[11:0];
        divisor_pipe[12*(s-2) +: 12] <= divisor_pipe[12*(s-3) +: 12];
        quotient_pipe[TO +: s-1] <= {quotient_pipe[FROM +: s-2], step[12]};
        zero_pipe[s-2] <= zero_pipe[s-3];
        saturate_pipe[s-2] <= saturate_pipe[s-3];
      end
    end
  endgenerate

  // STAGE 9: LAST STEP AND RESULT

  wire       last_bit = ({remainder_pipe[83:72], 1'b0} >= {1'b0, divisor_pipe[83:72]});
  wire [7:0] quotient = {quotient_pipe[27:21], last_bit};

  always @(posedge clk) begin
    fraction <= (quotient | {8{saturate_pipe[6]}}) & {8{~zero_pipe[6]}};
  end

endmodule
