module dss_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gated_clk
);

    sky130_fd_sc_hd__sdlclkp_1 u_gate (
        .CLK  (clk),
        .GATE (enable),
        .SCE  (scan_en),
        .GCLK (gated_clk)
    );

endmodule
