module dss_resampler_vertical #(
    parameter SIDEW = 11
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              in_valid,
    input  wire [SIDEW-1:0]  in_side,
    input  wire [7:0]        tap0,
    input  wire [7:0]        tap1,
    input  wire [7:0]        tap2,
    input  wire [7:0]        tap3,
    input  wire [3:0]        outer0,
    input  wire [7:0]        inner1,
    input  wire [7:0]        inner2,
    input  wire [3:0]        outer3,
    output reg               out_valid,
    output reg  [SIDEW-1:0]  out_side,
    output wire signed [9:0] out_sample
);

    // taps 0 and 3 carry the negative weights, so they are subtracted. the
    // widths hold for the table's weights (outer at most 9, inner pair at
    // most 144 together)
    reg         product_valid;
    reg  [SIDEW-1:0] product_side;
    reg  [11:0] product0;
    reg  [11:0] product1_low;
    reg  [10:0] product1_high;
    reg  [11:0] product2_low;
    reg  [10:0] product2_high;
    reg  [11:0] product3;
    reg  [15:0] positive;
    reg  [12:0] negative;
    wire        product_clk;
    wire        sum_clk;
    // rounding drops the low bits
    /* verilator lint_off UNUSEDSIGNAL */
    wire [16:0] total;
    /* verilator lint_on UNUSEDSIGNAL */

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            product_valid <= in_valid;
            out_valid <= product_valid;
        end
    end

    // products, 8 x 4 bits each
    dss_clock_gate u_product_gate (
        .clk       (clk),
        .enable    (in_valid),
        .scan_en   (scan_en),
        .gated_clk (product_clk)
    );

    always @(posedge product_clk) begin
        product_side <= in_side;
        product0 <= tap0 * outer0;
        product1_low <= tap1 * inner1[3:0];
        product1_high <= tap1 * inner1[7:4];
        product2_low <= tap2 * inner2[3:0];
        product2_high <= tap2 * inner2[7:4];
        product3 <= tap3 * outer3;
    end

    // partial sums
    dss_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    (product_valid),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    always @(posedge sum_clk) begin
        out_side <= product_side;
        positive <= {1'b0, product1_high, 4'd0} + {4'd0, product1_low} + {1'b0, product2_high, 4'd0} + {4'd0, product2_low};
        negative <= {1'b0, product0} + {1'b0, product3};
    end

    // round and scale by 1/128
    assign total = {1'b0, positive} - {4'd0, negative} + 17'd64;
    assign out_sample = total[16:7];

endmodule
