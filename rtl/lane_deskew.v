// Programmable delay line that lines the lane up with the other lanes.
module lane_deskew #(
    parameter integer DEPTH = 32
) (
    input             clk,
    input             rst,
    input             scan_en,
    input      [47:0] in_data,
    input             in_valid,
    input             in_mark,
    input       [5:0] delay,           // DESKEW register
    input             hold,
    input             restart,
    input             realign,         // SLIP or PHASE changing
    output reg [47:0] out_data,
    output reg        out_valid,
    output      [8:0] mark_value       // MARK register
);

    localparam WIDTH = (DEPTH > 32) ? 6 : (DEPTH > 16) ? 5 : 4;
    localparam integer LAST_INDEX = DEPTH - 1;
    localparam [5:0] LONGEST = DEPTH[5:0];
    localparam [WIDTH-1:0] WRAP = DEPTH[WIDTH-1:0];
    localparam [WIDTH-1:0] LAST = LAST_INDEX[WIDTH-1:0];

    genvar i;

    reg    [WIDTH-1:0] write_pointer;
    reg    [WIDTH-1:0] read_pointer;
    reg          [7:0] step_back;       // 1 - delay
    reg    [WIDTH-1:0] step_wrap;       // 1 - delay + DEPTH
    reg          [5:0] delay_limited;
    reg                delay_zero;
    reg                bypass;
    reg          [1:0] hold_delayed;
    reg          [6:0] frame_count;
    reg          [2:0] restart_delayed;
    reg                mark_seen;
    reg          [6:0] mark_count;
    reg         [48:0] read_word;
    wire         [7:0] read_back;
    wire   [WIDTH-1:0] read_wrap;
    wire        [48:0] write_word;
    wire [49*DEPTH-1:0] entries;

    // DELAY

    always @(*) begin
        if (delay > LONGEST) begin
            delay_limited = LONGEST;
        end else begin
            delay_limited = delay;
        end
    end

    // The read pointer trails the write pointer by the delay and is computed a
    // cycle ahead from two precomputed steps, which keeps the wrap off a second
    // adder. A delay of 0 bypasses the line.
    always @(posedge clk) begin
        step_back <= 8'd1 - {2'b00, delay_limited};
        step_wrap <= WRAP + 1'b1 - delay_limited[WIDTH-1:0];
        delay_zero <= (delay_limited == 6'd0);
    end

    assign read_back = {{(8-WIDTH){1'b0}}, write_pointer} + step_back;
    assign read_wrap = write_pointer + step_wrap;

    always @(posedge clk) begin
        if (rst) begin
            write_pointer <= {WIDTH{1'b0}};
            read_pointer <= {WIDTH{1'b0}};
            bypass <= 1'b1;
        end else begin
            if (write_pointer == LAST) begin
                write_pointer <= {WIDTH{1'b0}};
            end else begin
                write_pointer <= write_pointer + 1'b1;
            end
            if (read_back[7]) begin
                read_pointer <= read_wrap;
            end else begin
                read_pointer <= read_back[WIDTH-1:0];
            end
            bypass <= delay_zero;
        end
    end

    // hold
    // Words enter the line as valid two cycles after the hold is released, when
    // the read pointer already follows the new delay. A word read with the old
    // delay is then never valid.
    always @(posedge clk) begin
        if (rst) begin
            hold_delayed <= 2'b11;
        end else begin
            hold_delayed <= {hold_delayed[0], hold};
        end
    end

    assign write_word = {in_valid & ~hold_delayed[1], in_data};

    // ENTRIES

    // Every entry is clocked during reset, which clears its valid bit.
    generate
        for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
            wire       gated_clk;
            reg [48:0] value;

            tsb_icg u_gate (
                .clk         (clk),
                .enable      (rst | (write_pointer == i)),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always @(posedge gated_clk) begin
                value <= {write_word[48] & ~rst, write_word[47:0]};
            end

            assign entries[49*i +: 49] = value;
        end
    endgenerate

    // OUTPUT

    always @(*) begin : b_read
        integer k;

        read_word = 49'd0;
        for (k = 0; k < DEPTH; k = k + 1) begin
            if (read_pointer == k[WIDTH-1:0]) begin
                read_word = read_word | entries[49*k +: 49];
            end
        end
    end

    always @(posedge clk) begin
        if (bypass) begin
            out_data <= write_word[47:0];
        end else begin
            out_data <= read_word[47:0];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (bypass) begin
            out_valid <= write_word[48];
        end else begin
            out_valid <= read_word[48];
        end
    end

    // MARK

    // Every lane clears its frame counter in the same cycle of the core reset,
    // which makes the MARK values of the lanes comparable.
    always @(posedge clk) begin
        if (rst || frame_count == 7'd126) begin
            frame_count <= 7'd0;
        end else begin
            frame_count <= frame_count + 7'd1;
        end
    end

    // A restart clears the seen bit, since the lane's latency may have moved.
    // The clear waits three cycles for the last word read before the restart
    // to pass. A change of SLIP or PHASE moves the mark as well, so it clears
    // the bit at once and drops the marks of the two words after it, which may
    // still belong to the old alignment.
    always @(posedge clk) begin
        if (rst) begin
            restart_delayed <= 3'b000;
        end else begin
            restart_delayed <= {restart_delayed[1:0], restart};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            mark_seen <= 1'b0;
            mark_count <= 7'd0;
        end else if (realign) begin
            mark_seen <= 1'b0;
        end else if (in_valid && in_mark) begin
            mark_seen <= 1'b1;
            mark_count <= frame_count;
        end else if (restart_delayed[2]) begin
            mark_seen <= 1'b0;
        end
    end

    assign mark_value = {mark_seen, 1'b0, mark_count};

endmodule
