// Bit alignment of the link lines, slip search and pattern check.
module lane_align (
    input              clk,
    input              rst,
    input      [49:0]  word,               // {odd UI, even UI}, frame line at 24
    input              word_valid,

    // settings
    input      [74:0]  slip,               // line l at [3l+2:3l], frame line at [74:72]
    input              phase,
    input              check,
    input              train_start,
    input              alignment_written,  // SLIP or PHASE written
    input      [23:0]  count_clear,

    // search result
    output             searching,
    output             result_write,
    output     [74:0]  result_slip,
    output reg         result_phase,
    output             result_nolock,
    output             settling,           // two words after a change of alignment

    // status
    output reg         frame_error,
    output reg [383:0] error_count,        // line l at [16l+15:16l]

    // aligned words
    output reg [47:0]  data,
    output reg         valid,
    output reg         mark
);

    localparam IDLE    = 3'd0;
    localparam WAIT    = 3'd1;
    localparam COMPARE = 3'd2;
    localparam MINIMUM = 3'd3;
    localparam SLIPS   = 3'd4;

    // The search gives up after this many cycles, which keeps it within
    // 1,024 cycles of the write even without a training pattern.
    localparam [9:0] SEARCH_LIMIT = 10'd1008;

    localparam [6:0] SEED_EVEN_NEXT = 7'h7C;   // 7F run for two UI
    localparam [6:0] SEED_ODD_NEXT  = 7'h7E;   // 7F run for one UI

    // history and alignment
    reg  [399:0] history;            // line l at [16l+15:16l], newest UI at bit 0
    reg  [399:0] history_next;
    reg    [3:0] depth;              // consecutive words in the history, up to 8
    reg          fresh;              // a new word entered the history
    reg   [49:0] aligned;
    reg          frame_odd;
    reg    [9:0] window;
    reg    [9:0] shifted;
    wire         filled;
    wire         full;

    // reference generator
    reg    [6:0] generator;
    wire   [6:0] generator_next;
    wire         reference_even;
    wire         reference_odd;

    // search
    reg    [2:0] state;
    reg    [9:0] search_time;
    reg    [6:0] compare_count;
    reg          seed_odd;
    reg          aborted;
    reg    [2:0] minimum;
    reg  [359:0] mismatch;           // line l at [15l+14:15l], one bit a candidate delay
    reg  [359:0] mismatch_now;
    reg   [14:0] candidate_ok;
    reg   [14:0] any_ok;
    reg    [2:0] minimum_next;
    reg    [3:0] first;
    reg    [3:0] difference;
    reg   [71:0] line_slip;
    reg   [23:0] line_nolock;
    wire         frame_even_delayed;
    wire         frame_odd_delayed;
    wire         seed_found;
    wire         timeout;

    // check
    reg          check_locked;
    reg   [47:0] errors;
    reg    [1:0] increment;
    reg   [16:0] count_sum;
    reg  [383:0] count_next;
    wire         check_active;
    wire         check_even;
    wire         check_odd;

    // frame check
    reg    [1:0] settle;
    reg          frame_check_on;
    reg          frame_locked;
    reg    [6:0] frame_words;
    wire         frame_active;
    wire         frame_due;

    // HISTORY

    always @(*) begin : b_history
        integer l;

        for (l = 0; l < 25; l = l + 1) begin
            history_next[16*l +: 16] = {history[16*l +: 14], word[l], word[25+l]};
        end
    end

    always @(posedge clk) begin
        if (word_valid) begin
            history <= history_next;
        end
    end

    always @(posedge clk) begin
        if (rst || !word_valid) begin
            depth <= 4'd0;
        end else if (!depth[3]) begin
            depth <= depth + 4'd1;
        end
        fresh <= word_valid & ~rst;
    end

    // Five words cover the largest delay, slip 7 and phase 1, and the
    // search looks back eight words.
    assign filled = (depth > 4'd4);
    assign full = depth[3];

    // ALIGNMENT

    always @(*) begin : b_align
        integer l;

        for (l = 0; l < 25; l = l + 1) begin
            if (phase) begin
                window = history[16*l+1 +: 10];
            end else begin
                window = history[16*l +: 10];
            end
            shifted = window >> slip[3*l +: 3];
            aligned[2*l] = shifted[1];
            aligned[2*l+1] = shifted[0];
        end
    end

    always @(posedge clk) begin
        data <= aligned[47:0];
        frame_odd <= aligned[49];
    end

    always @(posedge clk) begin
        valid <= fresh & filled & ~rst;
        mark <= fresh & filled & ~rst & aligned[48];
    end

    // REFERENCE GENERATOR

    // x^7 + x^6 + 1, two UI a cycle, even UI first
    assign reference_even = generator[6] ^ generator[5];
    assign reference_odd = generator[5] ^ generator[4];
    assign generator_next = {generator[4:0], reference_even, reference_odd};

    // Searching, the generator is seeded from the frame line delayed by
    // 7 UI. Checking, it is seeded from the aligned mark one stage later.
    assign frame_even_delayed = history[16*24+8];
    assign frame_odd_delayed = history[16*24+7];
    assign seed_found = fresh & full & (frame_even_delayed | frame_odd_delayed);
    assign check_active = check & (state == IDLE);

    always @(posedge clk) begin
        if (state == WAIT) begin
            if (seed_found) begin
                if (frame_even_delayed) begin
                    generator <= SEED_EVEN_NEXT;
                end else begin
                    generator <= SEED_ODD_NEXT;
                end
            end
        end else if (state == COMPARE) begin
            if (fresh) begin
                generator <= generator_next;
            end
        end else if (check_active && valid) begin
            if (mark) begin
                generator <= SEED_EVEN_NEXT;
            end else begin
                generator <= generator_next;
            end
        end
    end

    // SEARCH

    assign searching = (state != IDLE);
    assign timeout = (search_time == SEARCH_LIMIT);

    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else if (train_start) begin
            state <= WAIT;
        end else begin
            case (state)
                WAIT: begin
                    if (timeout) begin
                        state <= MINIMUM;
                    end else if (seed_found) begin
                        state <= COMPARE;
                    end
                end
                COMPARE: begin
                    if (timeout) begin
                        state <= MINIMUM;
                    end else if (fresh && !full) begin
                        state <= WAIT;
                    end else if (fresh && compare_count == 7'd126) begin
                        state <= MINIMUM;
                    end
                end
                MINIMUM: begin
                    state <= SLIPS;
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always @(posedge clk) begin
        if (train_start) begin
            search_time <= 10'd0;
            aborted <= 1'b0;
        end else if (state == WAIT || state == COMPARE) begin
            search_time <= search_time + 10'd1;
            if (timeout) begin
                aborted <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (state == WAIT) begin
            compare_count <= 7'd0;
            seed_odd <= ~frame_even_delayed;
        end else if (state == COMPARE && fresh) begin
            compare_count <= compare_count + 7'd1;
        end
    end

    // candidate delays
    // Candidate c compares the line delayed by c UI with the reference, which
    // runs 7 UI behind the frame line. A line matches at c = 7 + d(frame) - d(line).
    always @(*) begin : b_candidate
        integer l;
        integer c;

        for (l = 0; l < 24; l = l + 1) begin
            for (c = 0; c < 15; c = c + 1) begin
                mismatch_now[15*l+c] = (history[16*l+c+1] ^ reference_even)
                                     | (history[16*l+c] ^ reference_odd);
            end
        end
    end

    always @(posedge clk) begin
        if (state == WAIT) begin
            mismatch <= 360'd0;
        end else if (state == COMPARE && fresh) begin
            mismatch <= mismatch | mismatch_now;
        end
    end

    // smallest delay over the lines, at most 7
    always @(*) begin : b_minimum
        integer l;
        integer c;

        for (c = 0; c < 15; c = c + 1) begin
            any_ok[c] = 1'b0;
            for (l = 0; l < 24; l = l + 1) begin
                any_ok[c] = any_ok[c] | ~mismatch[15*l+c];
            end
            any_ok[c] = any_ok[c] & ~aborted;
        end
        minimum_next = 3'd7;
        for (c = 6; c >= 0; c = c - 1) begin
            if (any_ok[c]) begin
                minimum_next = c[2:0];
            end
        end
    end

    always @(posedge clk) begin
        if (state == MINIMUM) begin
            minimum <= minimum_next;
            result_phase <= ~aborted & (seed_odd ^ minimum_next[0]);
        end
    end

    // slip of each line
    always @(*) begin : b_slip
        integer l;
        integer c;

        for (l = 0; l < 24; l = l + 1) begin
            candidate_ok = ~mismatch[15*l +: 15] & {15{~aborted}};
            first = 4'd15;
            for (c = 14; c >= 0; c = c - 1) begin
                if (candidate_ok[c]) begin
                    first = c[3:0];
                end
            end
            difference = first - {1'b0, minimum};
            line_nolock[l] = (first == 4'd15) | difference[3];
            if (line_nolock[l]) begin
                line_slip[3*l +: 3] = 3'd0;
            end else begin
                line_slip[3*l +: 3] = difference[2:0];
            end
        end
    end

    assign result_write = (state == SLIPS);
    assign result_slip = {~minimum, line_slip};
    assign result_nolock = |line_nolock;

    // PATTERN CHECK

    assign check_even = mark ? 1'b0 : reference_even;
    assign check_odd = mark ? 1'b0 : reference_odd;

    always @(posedge clk) begin
        if (!check_active || !valid || settling) begin
            check_locked <= 1'b0;
        end else if (mark) begin
            check_locked <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (check_active && valid && !settling && (check_locked || mark)) begin
            errors <= data ^ {24{check_odd, check_even}};
        end else begin
            errors <= 48'd0;
        end
    end

    // error counters
    // A clear and an error in the same cycle leave a count of that error.
    // The clear selects at the end, so it stays off the carry path.
    always @(*) begin : b_count
        integer l;

        for (l = 0; l < 24; l = l + 1) begin
            increment = {1'b0, errors[2*l]} + {1'b0, errors[2*l+1]};
            count_sum = {1'b0, error_count[16*l +: 16]} + {15'd0, increment};
            if (count_clear[l] || train_start) begin
                count_next[16*l +: 16] = {14'd0, increment};
            end else if (count_sum[16]) begin
                count_next[16*l +: 16] = 16'hFFFF;
            end else begin
                count_next[16*l +: 16] = count_sum[15:0];
            end
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            error_count <= 384'd0;
        end else begin
            error_count <= count_next;
        end
    end

    // FRAME CHECK

    // The two words after a change of SLIP or PHASE may hold a mark of the
    // old alignment, so both checks drop their lock over them.
    always @(posedge clk) begin
        if (rst) begin
            settle <= 2'b00;
        end else begin
            settle <= {settle[0], result_write | alignment_written};
        end
    end

    assign settling = |settle;

    // The check starts once the alignment has been set, by a search or by
    // software, and pauses while searching.
    always @(posedge clk) begin
        if (rst || train_start) begin
            frame_check_on <= 1'b0;
        end else if (result_write || alignment_written) begin
            frame_check_on <= 1'b1;
        end
    end

    assign frame_active = frame_check_on & ~searching & ~settling;
    assign frame_due = frame_locked & (frame_words == 7'd126);

    always @(posedge clk) begin
        if (!frame_active || !valid) begin
            frame_locked <= 1'b0;
        end else if (mark) begin
            frame_locked <= 1'b1;
            frame_words <= 7'd0;
        end else if (frame_due) begin
            frame_locked <= 1'b0;
        end else begin
            frame_words <= frame_words + 7'd1;
        end
    end

    always @(posedge clk) begin
        frame_error <= frame_active & valid & (frame_odd | (frame_locked & (mark ^ frame_due)));
    end

endmodule
