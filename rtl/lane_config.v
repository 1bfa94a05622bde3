// Lane registers on the configuration bus.
module lane_config (
    input              clk,
    input              rst,

    // bus, straight from the pins
    input              cfg_valid,
    input              cfg_write,
    input        [7:0] cfg_addr,
    input       [31:0] cfg_wdata,
    output      [31:0] cfg_rdata,
    output reg         cfg_rvalid,

    // alignment
    output reg  [74:0] slip,
    output reg         phase,
    output reg         check,
    output             train_start,
    output             alignment_written,
    output      [23:0] count_clear,
    input              searching,
    input              result_write,
    input       [74:0] result_slip,
    input              result_phase,
    input              result_nolock,
    input              frame_error,
    input      [383:0] error_count,

    // elastic buffer
    input              running,
    input              overflow,
    input              underflow,
    input              restart,

    // deskew
    output reg   [5:0] deskew,
    output reg         hold,
    input        [8:0] mark_value,

    // correction and compares
    output reg  [15:0] gain,
    output reg  [12:0] offset,
    output reg  [47:0] threshold,      // threshold t at [12t+11:12t]
    output reg   [3:0] sense
);

    localparam [7:0] CTRL   = 8'h00;
    localparam [7:0] STATUS = 8'h01;
    localparam [7:0] DESKEW = 8'h02;
    localparam [7:0] MARK   = 8'h03;
    localparam [7:0] GAIN   = 8'h04;
    localparam [7:0] OFFSET = 8'h05;
    localparam [7:0] THRESH = 8'h08;
    localparam [7:0] SLIP   = 8'h10;
    localparam [7:0] PHASE  = 8'h2F;
    localparam [7:0] ERRCNT = 8'h30;

    // port registers
    reg        port_valid;
    reg        port_write;
    reg  [7:0] port_addr;
    reg [16:0] port_data;           // no register has bits above 16

    // pipeline
    reg        request_read;
    reg        request_write;
    reg  [7:0] request_addr;
    reg [16:0] request_data;
    reg        access_read;
    reg        access_write;
    reg [16:0] access_data;

    // decode
    reg         select_ctrl;
    reg         select_status;
    reg         select_deskew;
    reg         select_mark;
    reg         select_gain;
    reg         select_offset;
    reg         select_phase;
    reg   [3:0] select_thresh;
    reg  [24:0] select_slip;
    reg  [23:0] select_count;
    reg  [16:0] read_data;
    reg  [16:0] read_value;
    reg  [47:0] threshold_next;
    reg   [3:0] sense_next;
    reg  [74:0] slip_next;
    reg   [3:0] thresh_match;
    reg  [24:0] slip_match;
    reg  [23:0] count_match;

    // status
    reg         trained;
    reg         overflow_seen;
    reg         underflow_seen;
    reg         frame_error_seen;
    reg         restart_seen;
    reg         nolock;
    wire  [7:0] status;
    wire  [6:1] clear;

    // PIPELINE

    // The address is decoded between the second and third cycles. Writes take
    // effect and read data is registered at the same edge, t+3.
    always @(posedge clk) begin
        port_valid <= cfg_valid;
        port_write <= cfg_write;
        port_addr <= cfg_addr;
        port_data <= cfg_wdata[16:0];
    end

    always @(posedge clk) begin
        if (rst) begin
            request_read <= 1'b0;
            request_write <= 1'b0;
            access_read <= 1'b0;
            access_write <= 1'b0;
        end else begin
            request_read <= port_valid & ~port_write;
            request_write <= port_valid & port_write;
            access_read <= request_read;
            access_write <= request_write;
        end
    end

    always @(posedge clk) begin
        request_addr <= port_addr;
        request_data <= port_data;
        access_data <= request_data;
    end

    // DECODE

    always @(*) begin : b_decode
        integer m;

        for (m = 0; m < 4; m = m + 1) begin
            thresh_match[m] = (request_addr == THRESH + m[7:0]);
        end
        for (m = 0; m < 25; m = m + 1) begin
            slip_match[m] = (request_addr == SLIP + m[7:0]);
        end
        for (m = 0; m < 24; m = m + 1) begin
            count_match[m] = (request_addr == ERRCNT + m[7:0]);
        end
    end

    always @(posedge clk) begin
        select_ctrl <= (request_addr == CTRL);
        select_status <= (request_addr == STATUS);
        select_deskew <= (request_addr == DESKEW);
        select_mark <= (request_addr == MARK);
        select_gain <= (request_addr == GAIN);
        select_offset <= (request_addr == OFFSET);
        select_phase <= (request_addr == PHASE);
        select_thresh <= thresh_match;
        select_slip <= slip_match;
        select_count <= count_match;
    end

    // WRITES

    assign train_start = access_write & select_ctrl & access_data[0];
    assign alignment_written = access_write & ((|select_slip) | select_phase);
    assign count_clear = {24{access_write}} & select_count;

    always @(*) begin : b_threshold
        integer k;

        threshold_next = threshold;
        sense_next = sense;
        for (k = 0; k < 4; k = k + 1) begin
            if (select_thresh[k]) begin
                threshold_next[12*k +: 12] = access_data[11:0];
                sense_next[k] = access_data[16];
            end
        end
    end

    always @(*) begin : b_slip
        integer n;

        slip_next = slip;
        for (n = 0; n < 25; n = n + 1) begin
            if (select_slip[n]) begin
                slip_next[3*n +: 3] = access_data[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            check <= 1'b0;
            deskew <= 6'd0;
            gain <= 16'h4000;
            offset <= 13'd0;
            threshold <= 48'd0;
            sense <= 4'd0;
        end else if (access_write) begin
            if (select_ctrl) begin
                check <= access_data[1];
            end
            if (select_deskew) begin
                deskew <= access_data[5:0];
            end
            if (select_gain) begin
                gain <= access_data[15:0];
            end
            if (select_offset) begin
                offset <= access_data[12:0];
            end
            threshold <= threshold_next;
            sense <= sense_next;
        end
    end

    // The search result overwrites a write in the same cycle, and is dropped
    // when a TRAIN write meets it.
    always @(posedge clk) begin
        if (rst) begin
            slip <= 75'd0;
            phase <= 1'b0;
        end else if (result_write && !train_start) begin
            slip <= result_slip;
            phase <= result_phase;
        end else if (access_write) begin
            slip <= slip_next;
            if (select_phase) begin
                phase <= access_data[0];
            end
        end
    end

    // STATUS

    // An event in the same cycle as a write-1 clear keeps its bit set.
    assign clear = {6{access_write & select_status}} & access_data[6:1];

    always @(posedge clk) begin
        if (rst) begin
            trained <= 1'b0;
            nolock <= 1'b0;
        end else if (train_start) begin
            trained <= 1'b0;
        end else if (result_write) begin
            trained <= 1'b1;
            nolock <= result_nolock;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            overflow_seen <= 1'b0;
            underflow_seen <= 1'b0;
            frame_error_seen <= 1'b0;
            restart_seen <= 1'b0;
        end else begin
            overflow_seen <= overflow | (overflow_seen & ~clear[1]);
            underflow_seen <= underflow | (underflow_seen & ~clear[2]);
            frame_error_seen <= frame_error | (frame_error_seen & ~clear[3]);
            restart_seen <= restart | (restart_seen & ~clear[6]);
        end
    end

    // A restart sets the hold even when it meets a DESKEW write.
    always @(posedge clk) begin
        if (rst || restart) begin
            hold <= 1'b1;
        end else if (access_write && select_deskew) begin
            hold <= 1'b0;
        end
    end

    assign status = {nolock, restart_seen, hold, running, frame_error_seen, underflow_seen, overflow_seen, trained};

    // READS

    always @(*) begin : b_read
        integer r;

        read_data = 17'd0;
        if (select_ctrl) begin
            read_data = read_data | {15'd0, check, searching};
        end
        if (select_status) begin
            read_data = read_data | {9'd0, status};
        end
        if (select_deskew) begin
            read_data = read_data | {11'd0, deskew};
        end
        if (select_mark) begin
            read_data = read_data | {8'd0, mark_value};
        end
        if (select_gain) begin
            read_data = read_data | {1'b0, gain};
        end
        if (select_offset) begin
            read_data = read_data | {4'd0, offset};
        end
        for (r = 0; r < 4; r = r + 1) begin
            if (select_thresh[r]) begin
                read_data = read_data | {sense[r], 4'd0, threshold[12*r +: 12]};
            end
        end
        for (r = 0; r < 25; r = r + 1) begin
            if (select_slip[r]) begin
                read_data = read_data | {14'd0, slip[3*r +: 3]};
            end
        end
        if (select_phase) begin
            read_data = read_data | {16'd0, phase};
        end
        for (r = 0; r < 24; r = r + 1) begin
            if (select_count[r]) begin
                read_data = read_data | {1'b0, error_count[16*r +: 16]};
            end
        end
    end

    always @(posedge clk) begin
        read_value <= read_data & {17{access_read}};
    end

    assign cfg_rdata = {15'd0, read_value};

    always @(posedge clk) begin
        if (rst) begin
            cfg_rvalid <= 1'b0;
        end else begin
            cfg_rvalid <= access_read;
        end
    end

endmodule
