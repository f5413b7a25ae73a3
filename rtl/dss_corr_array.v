module dss_corr_array #(
    parameter LANES = 9
) (
    input  wire                    clk,
    input  wire                    scan_en,
    input  wire [8*(LANES+8)-1:0]  window,
    input  wire [7:0]              ref_pixel,
    input  wire [6:0]              pass_offset,
    input  wire [3:0]              pass_column,
    input  wire                    lanes_on,
    input  wire                    si_enable,
    input  wire                    si_first,
    input  wire                    sum_enable,
    input  wire                    sum_first,
    input  wire                    lane_shift,
    output wire [25:0]             lane_sir,
    output wire [17:0]             lane_si,
    output wire [25:0]             lane_sii
);

    // sums move towards lane 0 during the shift-out, zeros enter at the top
    wire [26*(LANES+1)-1:0] chain_sir;
    wire [18*(LANES+1)-1:0] chain_si;
    wire [26*(LANES+1)-1:0] chain_sii;

    assign chain_sir[26*LANES +: 26] = 26'd0;
    assign chain_si[18*LANES +: 18] = 18'd0;
    assign chain_sii[26*LANES +: 26] = 26'd0;

    genvar lane;
    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            // lane j holds offset pass_offset + j, idle above offset 80
            localparam integer LIMIT = 80 - lane;
            wire active = pass_offset <= LIMIT[6:0];

            dss_corr_lane u_lane (
                .clk         (clk),
                .scan_en     (scan_en),
                .active      (active),
                .candidates  (window[8*lane +: 72]),
                .pass_column (pass_column),
                .ref_pixel   (ref_pixel),
                .lanes_on    (lanes_on),
                .si_enable   (si_enable),
                .si_first    (si_first),
                .sum_enable  (sum_enable),
                .sum_first   (sum_first),
                .shift       (lane_shift),
                .next_sir    (chain_sir[26*(lane+1) +: 26]),
                .next_si     (chain_si[18*(lane+1) +: 18]),
                .next_sii    (chain_sii[26*(lane+1) +: 26]),
                .sir         (chain_sir[26*lane +: 26]),
                .si          (chain_si[18*lane +: 18]),
                .sii         (chain_sii[26*lane +: 26])
            );
        end
    endgenerate

    assign lane_sir = chain_sir[25:0];
    assign lane_si = chain_si[17:0];
    assign lane_sii = chain_sii[25:0];

endmodule
