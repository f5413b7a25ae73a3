module dss_skid #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             in_valid,
    output reg              in_ready,
    input  wire [WIDTH-1:0] in_data,
    output reg              out_valid,
    input  wire             out_ready,
    output reg  [WIDTH-1:0] out_data
);

    reg             skid_valid;
    reg [WIDTH-1:0] skid_data;

    wire in_take = in_valid & in_ready;
    wire main_free = ~out_valid | out_ready;
    wire skid_next = main_free ? 1'b0 : (skid_valid | in_take);

    // occupancy
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_ready <= 1'b0;
        end else begin
            if (main_free)
                out_valid <= skid_valid | in_take;
            skid_valid <= skid_next;
            in_ready <= ~skid_next;
        end
    end

    // data
    always @(posedge clk) begin
        if (main_free)
            out_data <= skid_valid ? skid_data : in_data;
        if (!main_free && !skid_valid)
            skid_data <= in_data;
    end

endmodule
