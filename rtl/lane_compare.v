// Level compares of the corrected samples and the lane's output register.
module lane_compare (
    input             clk,
    input             rst,
    input      [47:0] in_data,
    input             in_valid,
    input             hold,
    input      [47:0] threshold,       // threshold t at [12t+11:12t]
    input       [3:0] sense,           // 1 for a falling threshold
    output reg [47:0] sample_data,
    output reg [15:0] sample_level,    // sample j against threshold t at [4j+t]
    output reg        sample_valid
);

    reg [15:0] level;
    reg [11:0] sample;
    reg [11:0] value;

    // L = (y >= T) rising, (y <= T) falling
    always @(*) begin : b_level
        integer j;
        integer t;

        for (j = 0; j < 4; j = j + 1) begin
            sample = in_data[12*j +: 12];
            for (t = 0; t < 4; t = t + 1) begin
                value = threshold[12*t +: 12];
                if (sense[t]) begin
                    level[4*j+t] = (sample <= value);
                end else begin
                    level[4*j+t] = (sample >= value);
                end
            end
        end
    end

    // OUTPUT REGISTER

    always @(posedge clk) begin
        sample_data <= in_data;
        sample_level <= level;
    end

    always @(posedge clk) begin
        if (rst) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= in_valid & ~hold;
        end
    end

endmodule
