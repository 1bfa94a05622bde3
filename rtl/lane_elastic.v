// Elastic buffer between the link clock and the core clock.
module lane_elastic (
    // write side
    input             rx_clk,
    input             rx_rst_n,
    input      [24:0] rise,
    input      [24:0] fall,

    // read side
    input             core_clk,
    input             rst,
    output reg [49:0] word,          // {odd UI, even UI}
    output reg        word_valid,
    output reg        running,
    output reg        overflow,      // set while reported
    output reg        underflow,     // set while seen
    output reg        restart        // one-cycle pulse
);

    genvar i;

    // write side
    wire        rx_reset_n;          // receive side out of reset
    wire        read_ready_rx;
    wire  [3:0] read_gray_rx;
    wire  [3:0] read_binary_rx;
    wire  [3:0] write_next;
    wire  [3:0] write_fill;
    wire        writing;
    wire [399:0] entries;
    reg   [3:0] write_pointer;
    reg   [3:0] write_gray;
    reg   [1:0] overflow_check;
    reg         overflow_rx;

    // read side
    wire        rx_reset_n_core;
    wire        overflow_core;
    wire  [3:0] write_gray_core;
    wire  [3:0] write_binary_core;
    wire  [3:0] fill;
    wire  [3:0] read_next;
    wire        reset_request;
    wire        pointers_clear;
    wire        fill_empty;
    wire        fill_start;
    wire        read_now;
    reg         read_ready;
    reg   [3:0] read_pointer;
    reg   [3:0] read_gray;
    reg   [1:0] underflow_check;

    // WRITE SIDE

    // The first stage of this synchronizer is the port register of rx_rst_n.
    tsb_sync u_sync_rx_reset (
        .clk (rx_clk),
        .d   (rx_rst_n),
        .q   (rx_reset_n)
    );

    tsb_sync u_sync_read_ready (
        .clk (rx_clk),
        .d   (read_ready),
        .q   (read_ready_rx)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_read_sync
            tsb_sync u_sync (
                .clk (rx_clk),
                .d   (read_gray[i]),
                .q   (read_gray_rx[i])
            );
        end
    endgenerate

    // read pointer in binary
    assign read_binary_rx[3] = read_gray_rx[3];
    assign read_binary_rx[2] = read_binary_rx[3] ^ read_gray_rx[2];
    assign read_binary_rx[1] = read_binary_rx[2] ^ read_gray_rx[1];
    assign read_binary_rx[0] = read_binary_rx[1] ^ read_gray_rx[0];

    // write pointer
    // The pointer returns to 0 only once the read side is seen to have stopped,
    // because the core side must never sample it in the middle of a jump.
    assign writing = rx_reset_n & read_ready_rx;
    assign write_next = write_pointer + 4'd1;

    always @(posedge rx_clk) begin
        if (!read_ready_rx) begin
            write_pointer <= 4'd0;
            write_gray <= 4'd0;
        end else if (writing) begin
            write_pointer <= write_next;
            write_gray <= write_next ^ {1'b0, write_next[3:1]};
        end
    end

    // entries
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_entry
            reg [49:0] value;

            always @(posedge rx_clk) begin
                if (writing && write_pointer[2:0] == i) begin
                    value <= {fall, rise};
                end
            end

            assign entries[50*i +: 50] = value;
        end
    endgenerate

    // overflow
    // A candidate counts only if the read side is still seen ready two cycles
    // later. A stopping core side freezes the read pointer up to a cycle before
    // its ready flag is seen low here. The flag follows the confirmed
    // candidates, so it stays up while the buffer is overfilled and falls once
    // the fill is back below full.
    assign write_fill = write_pointer - read_binary_rx;

    always @(posedge rx_clk) begin
        if (!read_ready_rx) begin
            overflow_check <= 2'b00;
            overflow_rx <= 1'b0;
        end else begin
            overflow_check <= {overflow_check[0], writing & write_fill[3]};
            overflow_rx <= overflow_check[1];
        end
    end

    // READ SIDE

    tsb_sync u_sync_rx_reset_core (
        .clk (core_clk),
        .d   (rx_reset_n),
        .q   (rx_reset_n_core)
    );

    tsb_sync u_sync_overflow (
        .clk (core_clk),
        .d   (overflow_rx),
        .q   (overflow_core)
    );

    generate
        for (i = 0; i < 4; i = i + 1) begin : g_write_sync
            tsb_sync u_sync (
                .clk (core_clk),
                .d   (write_gray[i]),
                .q   (write_gray_core[i])
            );
        end
    endgenerate

    // write pointer in binary
    assign write_binary_core[3] = write_gray_core[3];
    assign write_binary_core[2] = write_binary_core[3] ^ write_gray_core[2];
    assign write_binary_core[1] = write_binary_core[2] ^ write_gray_core[1];
    assign write_binary_core[0] = write_binary_core[1] ^ write_gray_core[0];

    assign fill = write_binary_core - read_pointer;
    assign fill_empty = (fill == 4'd0);
    assign fill_start = (fill[3:1] != 3'd0);

    // handshake
    // The read pointer is cleared a cycle after read_ready falls, and the link
    // side therefore sees the flag fall before the pointer jumps. The flag
    // rises again only when both pointers are back at 0.
    assign reset_request = rst | ~rx_reset_n_core;
    assign pointers_clear = (read_pointer == 4'd0) && (write_gray_core == 4'd0);

    always @(posedge core_clk) begin
        read_ready <= ~reset_request & (read_ready | pointers_clear);
        restart <= read_ready & reset_request & ~rst;
    end

    // read pointer
    assign read_now = read_ready & (running ? ~fill_empty : fill_start);
    assign read_next = read_pointer + 4'd1;

    always @(posedge core_clk) begin
        if (!read_ready) begin
            read_pointer <= 4'd0;
            read_gray <= 4'd0;
            running <= 1'b0;
        end else begin
            if (fill_start) begin
                running <= 1'b1;
            end
            if (read_now) begin
                read_pointer <= read_next;
                read_gray <= read_next ^ {1'b0, read_next[3:1]};
            end
        end
    end

    // read data
    always @(posedge core_clk) begin
        if (read_now) begin
            word <= entries[50*read_pointer[2:0] +: 50];
        end
    end

    always @(posedge core_clk) begin
        word_valid <= read_now;
    end

    // underflow
    // Confirmed like the overflow, because a link reset stops the writes up to
    // a cycle before the core side sees it.
    always @(posedge core_clk) begin
        if (!read_ready) begin
            underflow_check <= 2'b00;
        end else begin
            underflow_check <= {underflow_check[0], running & fill_empty};
        end
        underflow <= read_ready & underflow_check[1];
    end

    // overflow seen here
    // Reported in every cycle in which the link side's flag is seen, so a
    // cleared STATUS bit is set again while the overfill lasts. A flag left
    // over from before a stop still crosses for a few cycles after the read
    // side has stopped, and counts only while the buffer is being read.
    always @(posedge core_clk) begin
        overflow <= ~rst & running & overflow_core;
    end

endmodule
