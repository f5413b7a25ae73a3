module dss_sync #(
    parameter             WIDTH = 1,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] first_q;
    reg [WIDTH-1:0] second_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_q <= RESET_VALUE;
            second_q <= RESET_VALUE;
        end else begin
            first_q <= d;
            second_q <= first_q;
        end
    end

    assign q = second_q;

endmodule
