// behavioural model of the kit's clock gate cell for the benches
/* verilator lint_off LATCH */
/* verilator lint_off COMBDLY */
module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_q;

    // latch open while the clock is low
    always @(*) begin
        if (!CLK) begin
            enable_q <= GATE || SCE;
        end
    end

    assign GCLK = CLK && enable_q;

endmodule
/* verilator lint_on COMBDLY */
/* verilator lint_on LATCH */
