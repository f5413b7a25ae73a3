module dss_peak_divider (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        load,
    input  wire [34:0] load_remainder,
    input  wire [30:0] load_dividend,
    input  wire [34:0] load_divisor,
    input  wire [4:0]  load_steps,
    output reg         busy,
    output reg         saturated,
    output reg  [30:0] quotient
);

    reg        first;
    reg [4:0]  steps;
    reg [34:0] remainder;
    reg [34:0] divisor;

    // the first step compares the loaded remainder unshifted, which tells whether the quotient
    // needs more bits than the steps give; every later step moves one dividend bit out of the
    // top of the quotient register and one quotient bit in at the bottom
    wire [35:0] shifted;
    wire [36:0] trial;
    wire        borrow;

    assign shifted = first ? {1'b0, remainder} : {remainder, quotient[30]};
    assign trial = {1'b0, shifted} - {2'b0, divisor};
    assign borrow = trial[36];

    // step control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            first <= 1'b0;
            steps <= 5'd0;
        end else if (load) begin
            busy <= 1'b1;
            first <= 1'b1;
            steps <= load_steps;
        end else if (busy) begin
            first <= 1'b0;
            if (first) begin
                busy <= borrow;
            end else begin
                steps <= steps - 5'd1;
                busy <= (steps != 5'd1);
            end
        end
    end

    // restoring steps
    always @(posedge clk) begin
        if (load) begin
            remainder <= load_remainder;
            divisor <= load_divisor;
            quotient <= load_dividend;
            saturated <= 1'b0;
        end else if (busy) begin
            if (first) begin
                saturated <= !borrow;
            end else begin
                remainder <= borrow ? shifted[34:0] : trial[34:0];
                quotient <= {quotient[29:0], !borrow};
            end
        end
    end

    // a kept remainder stays below the divisor
    always @(posedge clk) begin
        if (busy && !first && !borrow) begin
            assert (!trial[35]);
        end
    end

endmodule
