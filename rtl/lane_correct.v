// Offset and gain correction of the lane's four samples.
module lane_correct (
    input             clk,
    input             rst,
    input      [47:0] in_data,
    input             in_valid,
    input      [12:0] offset,          // two's complement
    input      [15:0] gain,            // 0x4000 is 1.0
    output     [47:0] out_data,
    output            out_valid
);

    genvar j;
    genvar g;

    reg [2:0] valid_stage;

    always @(posedge clk) begin
        if (rst) begin
            valid_stage <= 3'b000;
        end else begin
            valid_stage <= {valid_stage[1:0], in_valid};
        end
    end

    assign out_valid = valid_stage[2];

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_sample
            wire [13:0] sum;
            reg  [12:0] adjusted;       // x + OFFSET, at least 0
            wire [28:0] row [0:15];
            wire [28:0] level1 [0:10];
            wire [28:0] level2 [0:7];
            wire [28:0] level3 [0:5];
            wire [28:0] level4 [0:3];
            wire [28:0] level5 [0:2];
            wire [28:0] sum_last;
            wire [28:0] carry_last;
            reg  [27:0] partial_sum;        // bit 28 is always 0
            reg  [28:7] partial_carry;      // bits 6:0 are always 0
            wire [28:0] addend_sum;
            wire [28:0] addend_carry;
            wire [28:0] generate_bits [0:5];
            wire [28:0] propagate_bits [0:5];
            wire [28:0] product;
            reg  [11:0] corrected;

            // STAGE 1: offset

            // A negative sum gives a product of 0 or less, which saturates to 0.
            assign sum = {2'b00, in_data[12*j +: 12]} + {offset[12], offset};

            always @(posedge clk) begin
                if (sum[13]) begin
                    adjusted <= 13'd0;
                end else begin
                    adjusted <= sum[12:0];
                end
            end

            // STAGE 2: partial products in carry-save form

            // Every row is cut to 29 bits, since the product is below 2^29.
            for (g = 0; g < 16; g = g + 1) begin : g_row
                assign row[g] = gain[g] ? ({16'd0, adjusted} << g) : 29'd0;
            end

            // six levels of carry-save adders, 16 rows to 2
            for (g = 0; g < 5; g = g + 1) begin : g_level1
                assign level1[2*g] = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
                assign level1[2*g+1] = ((row[3*g] & row[3*g+1]) | (row[3*g] & row[3*g+2]) | (row[3*g+1] & row[3*g+2])) << 1;
            end
            assign level1[10] = row[15];

            for (g = 0; g < 3; g = g + 1) begin : g_level2
                assign level2[2*g] = level1[3*g] ^ level1[3*g+1] ^ level1[3*g+2];
                assign level2[2*g+1] = ((level1[3*g] & level1[3*g+1]) | (level1[3*g] & level1[3*g+2]) | (level1[3*g+1] & level1[3*g+2])) << 1;
            end
            assign level2[6] = level1[9];
            assign level2[7] = level1[10];

            for (g = 0; g < 2; g = g + 1) begin : g_level3
                assign level3[2*g] = level2[3*g] ^ level2[3*g+1] ^ level2[3*g+2];
                assign level3[2*g+1] = ((level2[3*g] & level2[3*g+1]) | (level2[3*g] & level2[3*g+2]) | (level2[3*g+1] & level2[3*g+2])) << 1;
            end
            assign level3[4] = level2[6];
            assign level3[5] = level2[7];

            for (g = 0; g < 2; g = g + 1) begin : g_level4
                assign level4[2*g] = level3[3*g] ^ level3[3*g+1] ^ level3[3*g+2];
                assign level4[2*g+1] = ((level3[3*g] & level3[3*g+1]) | (level3[3*g] & level3[3*g+2]) | (level3[3*g+1] & level3[3*g+2])) << 1;
            end

            assign level5[0] = level4[0] ^ level4[1] ^ level4[2];
            assign level5[1] = ((level4[0] & level4[1]) | (level4[0] & level4[2]) | (level4[1] & level4[2])) << 1;
            assign level5[2] = level4[3];

            assign sum_last = level5[0] ^ level5[1] ^ level5[2];
            assign carry_last = ((level5[0] & level5[1]) | (level5[0] & level5[2]) | (level5[1] & level5[2])) << 1;

            always @(posedge clk) begin
                partial_sum <= sum_last[27:0];
                partial_carry <= carry_last[28:7];
            end

            // STAGE 3: final add, scaling by 2^-14 and saturation

            // Sklansky prefix carries, five levels for 29 bits, keep the add
            // and the saturation within the cycle.
            assign addend_sum = {1'b0, partial_sum};
            assign addend_carry = {partial_carry, 7'd0};
            assign generate_bits[0] = addend_sum & addend_carry;
            assign propagate_bits[0] = addend_sum ^ addend_carry;

            for (g = 0; g < 5; g = g + 1) begin : g_prefix
                genvar i;
                for (i = 0; i < 29; i = i + 1) begin : g_bit
                    if ((i >> g) % 2 == 1) begin : g_join
                        assign generate_bits[g+1][i] = generate_bits[g][i] | (propagate_bits[g][i] & generate_bits[g][((i >> g) << g) - 1]);
                        assign propagate_bits[g+1][i] = propagate_bits[g][i] & propagate_bits[g][((i >> g) << g) - 1];
                    end else begin : g_pass
                        assign generate_bits[g+1][i] = generate_bits[g][i];
                        assign propagate_bits[g+1][i] = propagate_bits[g][i];
                    end
                end
            end

            assign product = propagate_bits[0] ^ {generate_bits[5][27:0], 1'b0};

            always @(posedge clk) begin
                if (product[28:26] != 3'd0) begin
                    corrected <= 12'hFFF;
                end else begin
                    corrected <= product[25:14];
                end
            end

            assign out_data[12*j +: 12] = corrected;
        end
    endgenerate

endmodule
