// Two hysteresis trigger engines with mode select, holdoff and first-crossing pick.
module tsb_trigger (
  input  wire         clk,
  input  wire         rst,
  input  wire [191:0] word_data,
  input  wire [63:0]  word_level,
  input  wire         word_valid,
  input  wire         enable,
  input  wire [1:0]   mode,
  input  wire [31:0]  holdoff,
  input  wire [11:0]  threshold_a,
  input  wire [11:0]  threshold_b,
  input  wire         sense_a,
  input  wire         sense_b,
  output reg          trig_out,
  output reg          smp_trig,
  output reg  [3:0]   trig_position,
  output reg  [1:0]   trig_engines,
  output reg  [11:0]  trig_before,
  output reg  [11:0]  trig_at,
  output reg  [11:0]  trig_threshold,
  output reg          trig_sense
);

  localparam [1:0] MODE_A      = 2'd0;
  localparam [1:0] MODE_B      = 2'd1;
  localparam [1:0] MODE_EITHER = 2'd2;

  genvar e;
  genvar i;
  genvar k;
  integer n;

  // CONFIGURATION COPIES

  // The command registers sit at the west end of the die, so the fields are
  // registered again beside the logic that reads them. A write has several
  // cycles to take effect, which leaves room for this one.
  reg        enable_reg;
  reg [1:0]  mode_reg;
  reg [31:0] holdoff_reg;

  always @(posedge clk) begin
    enable_reg <= enable;
    mode_reg <= mode;
    holdoff_reg <= holdoff;
  end

  // STAGE 2: ENGINE STATE AND FIRE VECTORS

  reg  [1:0]  armed_last;         // armed state after sample 15, per engine
  wire [1:0]  armed_last_next;
  wire [31:0] fire_next;          // engine e at [16e+15:16e]

  generate
    for (e = 0; e < 2; e = e + 1) begin : g_engine
      wire [15:0] arm_level;
      wire [15:0] fire_level;
      wire [79:0] set_span;       // level k at [16k+15:16k]
      wire [79:0] keep_span;
      wire [15:0] armed;
      wire [15:0] armed_before;

      // level bits of this engine
      for (i = 0; i < 16; i = i + 1) begin : g_sample
        assign arm_level[i] = word_level[4*i+2*e];
        assign fire_level[i] = word_level[4*i+2*e+1];
      end

      // A sample short of the arm threshold sets the state, and one short of
      // the fire threshold keeps it.
      assign set_span[15:0] = ~arm_level;
      assign keep_span[15:0] = ~fire_level;

      // parallel prefix over the word
      for (k = 0; k < 4; k = k + 1) begin : g_level
        for (i = 0; i < 16; i = i + 1) begin : g_bit
          if (i >= (1 << k)) begin : g_join
            assign set_span[16*(k+1)+i] = set_span[16*k+i] | (keep_span[16*k+i] & set_span[16*k+i-(1<<k)]);
            assign keep_span[16*(k+1)+i] = keep_span[16*k+i] & keep_span[16*k+i-(1<<k)];
          end else begin : g_pass
            assign set_span[16*(k+1)+i] = set_span[16*k+i];
            assign keep_span[16*(k+1)+i] = keep_span[16*k+i];
          end
        end
      end

      // previous word's state as carry in
      assign armed = set_span[79:64] | (keep_span[79:64] & {16{armed_last[e]}});
      assign armed_before = {armed[14:0], armed_last[e]};

      // An invalid word fires nothing and leaves the engine disarmed.
      assign fire_next[16*e +: 16] = armed_before & fire_level & {16{word_valid}};
      assign armed_last_next[e] = armed[15] & word_valid;
    end
  endgenerate

  reg [15:0]  fire_a;
  reg [15:0]  fire_b;
  reg         fires_valid;
  reg [191:0] data_word;
  reg [11:0]  prior_sample;       // sample 15 of the word before data_word

  always @(posedge clk) begin
    if (rst) begin
      armed_last <= 2'b00;
      fires_valid <= 1'b0;
    end else begin
      armed_last <= armed_last_next;
      fires_valid <= word_valid;
    end
  end

  always @(posedge clk) begin
    fire_a <= fire_next[15:0];
    fire_b <= fire_next[31:16];
    data_word <= word_data;
    prior_sample <= data_word[191:180];
  end

  // STAGE 3: QUALIFICATION, HOLDOFF AND FIRST CROSSING

  reg        qualified;           // A has fired since the last trigger
  reg        blocked;             // holdoff running, equal to remaining != 0
  reg [31:0] remaining;

  // fires at earlier samples
  wire [15:0] a_earlier;
  wire [15:0] candidate_earlier;
  reg  [15:0] candidate;

  assign a_earlier[0] = 1'b0;
  assign candidate_earlier[0] = 1'b0;

  generate
    for (i = 1; i < 16; i = i + 1) begin : g_earlier
      assign a_earlier[i] = |fire_a[i-1:0];
      assign candidate_earlier[i] = |candidate[i-1:0];
    end
  endgenerate

  // candidates by mode
  always @* begin
    case (mode_reg)
      MODE_A:
        candidate = fire_a;
      MODE_B:
        candidate = fire_b;
      MODE_EITHER:
        candidate = fire_a | fire_b;
      default:  // A then B
        candidate = fire_b & (a_earlier | {16{qualified}});
    endcase
  end

  // earliest candidate
  wire [15:0] first = candidate & ~candidate_earlier;
  wire        any_candidate = candidate[15] | candidate_earlier[15];
  // fires of a word taken in during reset are masked
  wire        fire = any_candidate & enable_reg & ~blocked & fires_valid;

  reg [3:0]  position_next;
  reg [11:0] at_next;
  reg [11:0] before_next;
  wire [191:0] before_word = {data_word[179:0], prior_sample};

  always @* begin
    position_next = 4'd0;
    at_next = 12'd0;
    before_next = 12'd0;
    for (n = 0; n < 16; n = n + 1) begin
      position_next = position_next | ({4{first[n]}} & n[3:0]);
      at_next = at_next | ({12{first[n]}} & data_word[12*n +: 12]);
      before_next = before_next | ({12{first[n]}} & before_word[12*n +: 12]);
    end
  end

  wire [1:0] engines_next = {|(first & fire_b), |(first & fire_a)};

  // Only a fire of A after the trigger sample qualifies the next B.
  wire qualified_next = fire ? |(fire_a & candidate_earlier) : (qualified | (|fire_a));

  always @(posedge clk) begin
    if (rst || !fires_valid) begin
      qualified <= 1'b0;
    end else begin
      qualified <= qualified_next;
    end
  end

  // holdoff in words, counted every cycle
  always @(posedge clk) begin
    if (rst) begin
      remaining <= 32'd0;
      blocked <= 1'b0;
    end else if (fire) begin
      remaining <= holdoff_reg;
      blocked <= |holdoff_reg;
    end else if (blocked) begin
      remaining <= remaining - 32'd1;
      blocked <= |remaining[31:1];
    end
  end

  reg        fire_found;
  reg [3:0]  position_found;
  reg [1:0]  engines_found;
  reg [11:0] before_found;
  reg [11:0] at_found;

  always @(posedge clk) begin
    if (rst) begin
      fire_found <= 1'b0;
    end else begin
      fire_found <= fire;
    end
  end

  always @(posedge clk) begin
    position_found <= position_next;
    engines_found <= engines_next;
    before_found <= before_next;
    at_found <= at_next;
  end

  // STAGE 4: OUTPUT REGISTERS

  // trig_out and smp_trig are separate flops placed at their own pins.
  always @(posedge clk) begin
    if (rst) begin
      trig_out <= 1'b0;
      smp_trig <= 1'b0;
    end else begin
      trig_out <= fire_found;
      smp_trig <= fire_found;
    end
  end

  // engine A's threshold when both fire
  always @(posedge clk) begin
    trig_position <= position_found;
    trig_engines <= engines_found;
    trig_before <= before_found;
    trig_at <= at_found;
    trig_threshold <= engines_found[0] ? threshold_a : threshold_b;
    trig_sense <= engines_found[0] ? sense_a : sense_b;
  end

endmodule
