module dss_reset_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_n_out
);

    reg first_q;
    reg second_q;

    // asserted at once, released after two edges
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            first_q <= 1'b0;
            second_q <= 1'b0;
        end else begin
            first_q <= 1'b1;
            second_q <= first_q;
        end
    end

    // scan drives the reset directly in test mode
    assign rst_n_out = test_mode ? rst_n_in : second_q;

endmodule
