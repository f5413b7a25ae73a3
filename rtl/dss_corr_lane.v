module dss_corr_lane (
    input  wire        clk,
    input  wire        scan_en,
    input  wire        active,
    input  wire [71:0] candidates,
    input  wire [3:0]  pass_column,
    input  wire [7:0]  ref_pixel,
    input  wire        lanes_on,
    input  wire        si_enable,
    input  wire        si_first,
    input  wire        sum_enable,
    input  wire        sum_first,
    input  wire        shift,
    input  wire [25:0] next_sir,
    input  wire [17:0] next_si,
    input  wire [25:0] next_sii,
    output reg  [25:0] sir,
    output reg  [17:0] si,
    output reg  [25:0] sii
);

    wire pipe_clk;
    wire si_clk;
    wire sum_clk;
    reg  [7:0]  selected;
    reg  [7:0]  pixel;
    reg  [11:0] product_low;
    reg  [11:0] product_high;
    reg  [11:0] square_low;
    reg  [11:0] square_high;
    reg  [15:0] product;
    reg  [15:0] square;

    // clocks
    dss_clock_gate u_pipe_gate (
        .clk       (clk),
        .enable    (lanes_on & active),
        .scan_en   (scan_en),
        .gated_clk (pipe_clk)
    );

    dss_clock_gate u_si_gate (
        .clk       (clk),
        .enable    ((si_enable & active) | shift),
        .scan_en   (scan_en),
        .gated_clk (si_clk)
    );

    dss_clock_gate u_sum_gate (
        .clk       (clk),
        .enable    ((sum_enable & active) | shift),
        .scan_en   (scan_en),
        .gated_clk (sum_clk)
    );

    // window pixel, column fixed for the pass
    always @(*) begin
        case (pass_column)
            4'd0:    selected = candidates[7:0];
            4'd1:    selected = candidates[15:8];
            4'd2:    selected = candidates[23:16];
            4'd3:    selected = candidates[31:24];
            4'd4:    selected = candidates[39:32];
            4'd5:    selected = candidates[47:40];
            4'd6:    selected = candidates[55:48];
            4'd7:    selected = candidates[63:56];
            default: selected = candidates[71:64];
        endcase
    end

    always @(posedge pipe_clk) begin
        pixel <= selected;
    end

    // products, first stage: one nibble of the second factor each
    always @(posedge pipe_clk) begin
        product_low <= {4'd0, pixel} * {8'd0, ref_pixel[3:0]};
        product_high <= {4'd0, pixel} * {8'd0, ref_pixel[7:4]};
        square_low <= {4'd0, pixel} * {8'd0, pixel[3:0]};
        square_high <= {4'd0, pixel} * {8'd0, pixel[7:4]};
    end

    // products, second stage
    always @(posedge pipe_clk) begin
        product <= {4'd0, product_low} + {product_high, 4'd0};
        square <= {4'd0, square_low} + {square_high, 4'd0};
    end

    // sum of I, one stage after the pixel
    always @(posedge si_clk) begin
        if (shift)
            si <= next_si;
        else
            si <= (si_first ? 18'd0 : si) + {10'd0, pixel};
    end

    // sums of I x R and I x I
    always @(posedge sum_clk) begin
        if (shift) begin
            sir <= next_sir;
            sii <= next_sii;
        end else begin
            sir <= (sum_first ? 26'd0 : sir) + {10'd0, product};
            sii <= (sum_first ? 26'd0 : sii) + {10'd0, square};
        end
    end

endmodule
