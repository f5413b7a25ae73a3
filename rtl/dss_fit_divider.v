module dss_fit_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [4:0]  steps,
    input  wire [23:0] rem_init,
    input  wire [15:0] low_init,
    input  wire [23:0] divisor,
    output reg         busy,
    output reg  [15:0] quotient
);

    reg  [4:0]  count;
    reg  [23:0] rem;
    reg  [15:0] low;
    wire [24:0] shifted;
    wire [25:0] trial;
    wire        fits;
    wire        gclk;

    // restoring step, one quotient bit per cycle
    assign shifted = {rem, low[15]};
    assign trial = {1'b0, shifted} - {2'b00, divisor};
    assign fits = ~trial[25];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            count <= 5'd0;
        end else if (start) begin
            busy <= 1'b1;
            count <= steps;
        end else if (busy) begin
            count <= count - 5'd1;
            if (count == 5'd1)
                busy <= 1'b0;
        end
    end

    dss_clock_gate u_gate (
        .clk       (clk),
        .enable    (start | busy),
        .scan_en   (scan_en),
        .gated_clk (gclk)
    );

    // the divisor must hold while busy
    always @(posedge gclk) begin
        if (start) begin
            rem <= rem_init;
            low <= low_init;
            quotient <= 16'h0000;
        end else begin
            rem <= fits ? trial[23:0] : shifted[23:0];
            low <= {low[14:0], 1'b0};
            quotient <= {quotient[14:0], fits};
        end
    end

    // the remainder stays below the divisor
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            if (start)
                assert (rem_init < divisor);
            if (busy && fits)
                assert (!trial[24]);
        end
    end

endmodule
