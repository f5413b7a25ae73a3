// behavioural model of the kit's clock gate cell for the unit bench
/* verilator lint_off LATCH */
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg open;

    // latch open while the clock is low
    always @(*) begin
        if (!CLK)
            open = GATE || SCE;
    end

    assign GCLK = CLK && open;

endmodule
