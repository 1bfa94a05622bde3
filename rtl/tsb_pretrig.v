// Pre-trigger delay line of 1,027 cycles in twelve single-port SRAMs.
module tsb_pretrig (
  input              clk,
  input              rst,
  input      [191:0] word_data,
  output reg [191:0] smp_data
);

  // Word n belongs to pair n[9:1], which lives in bank n[1], row n[9:2].
  // Macros 0 to 2 of a bank hold the even word of the row and macros 3 to 5
  // the odd word, so macro s + 3h only ever sees slice s.
  //
  // Each half of a bank keeps its own two-cycle slot. It is read in the
  // cycle in which its word enters the scatter flops and written in the
  // next, so the odd half runs one cycle behind the even half. No word waits
  // for its partner, and the line is 1,027 cycles from word_data to smp_data.

  // WORD COUNTER
  reg  [9:0] count;                     // index of the word in word_data
  wire [7:0] row_ahead = count[9:2] + 8'd1;

  always @(posedge clk) begin
    if (rst)
      count <= 10'd0;
    else
      count <= count + 10'd1;
  end

  // SCATTER FLOPS
  // One register per slice feeds the four macros of that slice.
  reg [191:0] scatter;

  always @(posedge clk) begin
    scatter <= word_data;
  end

  // MACROS
  wire [767:0] read_data;               // bank b, macro j at [384b+64j+63:384b+64j]

  genvar b;
  genvar j;
  generate
    for (b = 0; b < 2; b = b + 1) begin : g_bank
      for (j = 0; j < 6; j = j + 1) begin : g_macro
        localparam [1:0] KEY = 2 * b + (j >= 3 ? 1 : 0);
        localparam [1:0] KEY_BEFORE = KEY - 2'd1;
        localparam integer SLICE = j % 3;

        reg       access;
        reg       write;
        reg [7:0] address;

        // A macro is read for the word that arrives next and written with the
        // word in the scatter flops. Only the even half of bank 0 reads across
        // a row boundary.
        always @(posedge clk) begin
          access <= (count[1:0] == KEY) || (count[1:0] == KEY_BEFORE);
          write  <= count[1:0] == KEY;
          if (KEY == 2'd0 && count[1:0] == 2'd3)
            address <= row_ahead;
          else
            address <= count[9:2];
        end

        tsb_sram_sp u_sram (
          .clk     (clk),
          .ce_in   (access),
          .we_in   (write),
          .addr_in (address),
          .wd_in   (scatter[64*SLICE+63:64*SLICE]),
          .rd_out  (read_data[384*b+64*j+63:384*b+64*j])
        );
      end
    end
  endgenerate

  // GATHER FLOPS
  // The macro read in cycle x answers in cycle x+1, and its key is count in
  // cycle x, so the one-hot select is loaded from count at the same edge as
  // the read.
  wire [191:0] gather;

  genvar s;
  generate
    for (s = 0; s < 3; s = s + 1) begin : g_slice
      wire [63:0] even_bank0 = read_data[64*s+63:64*s];
      wire [63:0] odd_bank0  = read_data[64*s+255:64*s+192];
      wire [63:0] even_bank1 = read_data[64*s+447:64*s+384];
      wire [63:0] odd_bank1  = read_data[64*s+639:64*s+576];

      reg [3:0]  key;
      reg [63:0] slice;

      always @(posedge clk) begin
        key   <= 4'b0001 << count[1:0];
        slice <= ({64{key[0]}} & even_bank0)
               | ({64{key[1]}} & odd_bank0)
               | ({64{key[2]}} & even_bank1)
               | ({64{key[3]}} & odd_bank1);
      end

      assign gather[64*s+63:64*s] = slice;
    end
  endgenerate

  // OUTPUT REGISTER
  always @(posedge clk) begin
    smp_data <= gather;
  end

endmodule
