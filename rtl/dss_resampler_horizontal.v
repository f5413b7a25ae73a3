module dss_resampler_horizontal #(
    parameter SIDEW = 11
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              in_valid,
    input  wire [SIDEW-1:0]  in_side,
    input  wire signed [9:0] tap0,
    input  wire signed [9:0] tap1,
    input  wire signed [9:0] tap2,
    input  wire signed [9:0] tap3,
    input  wire [3:0]        outer0,
    input  wire [7:0]        inner1,
    input  wire [7:0]        inner2,
    input  wire [3:0]        outer3,
    output reg               out_valid,
    output reg  [SIDEW-1:0]  out_side,
    output wire [7:0]        out_pixel
);

    // taps 0 and 3 carry the negative weights, so they are subtracted. the
    // widths hold for samples of -32 to 287 and the table's weights (outer at
    // most 9, inner pair at most 144 together)
    reg                product_valid;
    reg                sum_valid;
    reg  [SIDEW-1:0]   product_side;
    reg  [SIDEW-1:0]   sum_side;
    reg  signed [13:0] product0;
    reg  signed [13:0] product1_low;
    reg  signed [12:0] product1_high;
    reg  signed [13:0] product2_low;
    reg  signed [12:0] product2_high;
    reg  signed [13:0] product3;
    reg  signed [16:0] positive;
    reg  signed [13:0] negative;
    reg  signed [9:0]  scaled;
    wire               product_clk;
    wire               sum_clk;
    wire               total_clk;
    // rounding drops the low bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0]        total;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            sum_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            sum_valid <= product_valid;
            out_valid <= sum_valid;
        end
    end

    // products, signed 10 x unsigned 4 bits each
    dss_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product_side <= in_side;
        product0 <= tap0 * $signed({1'b0, outer0});
        product1_low <= tap1 * $signed({1'b0, inner1[3:0]});
        product1_high <= tap1 * $signed({1'b0, inner1[7:4]});
        product2_low <= tap2 * $signed({1'b0, inner2[3:0]});
        product2_high <= tap2 * $signed({1'b0, inner2[7:4]});
        product3 <= tap3 * $signed({1'b0, outer3});
    end

    // partial sums
    dss_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        sum_side <= product_side;
        positive <= {product1_high, 4'd0} + {{3{product1_low[13]}}, product1_low} + {product2_high, 4'd0} + {{3{product2_low[13]}}, product2_low};
        negative <= product0 + product3;
    end

    // round and scale by 1/128
    dss_clock_gate u_total_gate (
        .clk       (clk),
        .enable    (sum_valid),
        .scan_en   (scan_en),
        .gated_clk (total_clk)
    );

    assign total = positive - {{3{negative[13]}}, negative} + 17'd64;

    always @(posedge total_clk) begin
        out_side <= sum_side;
        scaled <= total[16:7];
    end

    // clamp to 0..255
    assign out_pixel = scaled[9] ? 8'd0 : scaled[8] ? 8'd255 : scaled[7:0];

endmodule
