module dss_peak_multiplier (
    input  wire        clk,
    input  wire [23:0] operand_a,
    input  wire [23:0] operand_b,
    output wire [47:0] product
);

    // the pipeline runs on its own gated clock, so no register has an enable
    reg  [23:0] a_q;
    reg  [23:0] b_q;
    reg  [47:0] row0_q;
    reg  [47:0] row1_q;
    reg  [47:0] row2_q;
    reg  [23:0] low_q;
    reg         carry_q;
    reg  [23:0] sum_high_q;
    reg  [23:0] carry_high_q;
    reg  [23:0] product_low_q;
    reg  [23:0] product_high_q;

    function [47:0] majority;
        input [47:0] x;
        input [47:0] y;
        input [47:0] z;
        begin
            majority = (x & y) | (x & z) | (y & z);
        end
    endfunction

    genvar i;

    // operands
    always @(posedge clk) begin
        a_q <= operand_a;
        b_q <= operand_b;
    end

    // partial products
    wire [47:0] partial [0:23];

    generate
        for (i = 0; i < 24; i = i + 1) begin : g_partial
            assign partial[i] = {24'b0, a_q & {24{b_q[i]}}} << i;
        end
    endgenerate

    // carry-save 24 to 16 rows
    wire [47:0] level1 [0:15];

    generate
        for (i = 0; i < 8; i = i + 1) begin : g_level1
            assign level1[2*i] = partial[3*i] ^ partial[3*i+1] ^ partial[3*i+2];
            assign level1[2*i+1] = majority(partial[3*i], partial[3*i+1], partial[3*i+2]) << 1;
        end
    endgenerate

    // 16 to 11 rows
    wire [47:0] level2 [0:10];

    generate
        for (i = 0; i < 5; i = i + 1) begin : g_level2
            assign level2[2*i] = level1[3*i] ^ level1[3*i+1] ^ level1[3*i+2];
            assign level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]) << 1;
        end
    endgenerate

    assign level2[10] = level1[15];

    // 11 to 8 rows
    wire [47:0] level3 [0:7];

    generate
        for (i = 0; i < 3; i = i + 1) begin : g_level3
            assign level3[2*i] = level2[3*i] ^ level2[3*i+1] ^ level2[3*i+2];
            assign level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]) << 1;
        end
    endgenerate

    assign level3[6] = level2[9];
    assign level3[7] = level2[10];

    // 8 to 6 rows
    wire [47:0] level4 [0:5];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_level4
            assign level4[2*i] = level3[3*i] ^ level3[3*i+1] ^ level3[3*i+2];
            assign level4[2*i+1] = majority(level3[3*i], level3[3*i+1], level3[3*i+2]) << 1;
        end
    endgenerate

    assign level4[4] = level3[6];
    assign level4[5] = level3[7];

    // 6 to 4 rows
    wire [47:0] level5 [0:3];

    generate
        for (i = 0; i < 2; i = i + 1) begin : g_level5
            assign level5[2*i] = level4[3*i] ^ level4[3*i+1] ^ level4[3*i+2];
            assign level5[2*i+1] = majority(level4[3*i], level4[3*i+1], level4[3*i+2]) << 1;
        end
    endgenerate

    // 4 to 3 rows
    wire [47:0] level6_sum;
    wire [47:0] level6_carry;

    assign level6_sum = level5[0] ^ level5[1] ^ level5[2];
    assign level6_carry = majority(level5[0], level5[1], level5[2]) << 1;

    always @(posedge clk) begin
        row0_q <= level6_sum;
        row1_q <= level6_carry;
        row2_q <= level5[3];
    end

    // 3 to 2 rows, then the low half of the carry-propagate add
    wire [47:0] final_sum;
    wire [47:0] final_carry;
    wire [24:0] low_add;

    assign final_sum = row0_q ^ row1_q ^ row2_q;
    assign final_carry = majority(row0_q, row1_q, row2_q) << 1;
    assign low_add = {1'b0, final_sum[23:0]} + {1'b0, final_carry[23:0]};

    always @(posedge clk) begin
        low_q <= low_add[23:0];
        carry_q <= low_add[24];
        sum_high_q <= final_sum[47:24];
        carry_high_q <= final_carry[47:24];
    end

    // high half with the carry from the low half
    always @(posedge clk) begin
        product_low_q <= low_q;
        product_high_q <= sum_high_q + carry_high_q + {23'd0, carry_q};
    end

    assign product = {product_high_q, product_low_q};

endmodule
