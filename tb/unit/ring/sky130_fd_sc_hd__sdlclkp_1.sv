module sky130_fd_sc_hd__sdlclkp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    logic enable_q;

    // latch open while the clock is low
    always_latch begin
        if (!CLK)
            enable_q = GATE | SCE;
    end

    assign GCLK = CLK & enable_q;

endmodule
