module dss_resampler_coefficients (
    input  wire [3:0]        phase,
    output reg signed [8:0]  c0,
    output reg signed [8:0]  c1,
    output reg signed [8:0]  c2,
    output reg signed [8:0]  c3
);

    // catmull-rom, a = -0.5, scaled by 128
    always @* begin
        case (phase)
            4'd0: {c0, c1, c2, c3} = {9'sd0, 9'sd128, 9'sd0, 9'sd0};
            4'd1: {c0, c1, c2, c3} = {-9'sd4, 9'sd127, 9'sd5, 9'sd0};
            4'd2: {c0, c1, c2, c3} = {-9'sd6, 9'sd123, 9'sd12, -9'sd1};
            4'd3: {c0, c1, c2, c3} = {-9'sd8, 9'sd118, 9'sd20, -9'sd2};
            4'd4: {c0, c1, c2, c3} = {-9'sd9, 9'sd111, 9'sd29, -9'sd3};
            4'd5: {c0, c1, c2, c3} = {-9'sd9, 9'sd102, 9'sd39, -9'sd4};
            4'd6: {c0, c1, c2, c3} = {-9'sd9, 9'sd93, 9'sd50, -9'sd6};
            4'd7: {c0, c1, c2, c3} = {-9'sd9, 9'sd83, 9'sd61, -9'sd7};
            4'd8: {c0, c1, c2, c3} = {-9'sd8, 9'sd72, 9'sd72, -9'sd8};
            4'd9: {c0, c1, c2, c3} = {-9'sd7, 9'sd61, 9'sd83, -9'sd9};
            4'd10: {c0, c1, c2, c3} = {-9'sd6, 9'sd50, 9'sd93, -9'sd9};
            4'd11: {c0, c1, c2, c3} = {-9'sd4, 9'sd39, 9'sd102, -9'sd9};
            4'd12: {c0, c1, c2, c3} = {-9'sd3, 9'sd29, 9'sd111, -9'sd9};
            4'd13: {c0, c1, c2, c3} = {-9'sd2, 9'sd20, 9'sd118, -9'sd8};
            4'd14: {c0, c1, c2, c3} = {-9'sd1, 9'sd12, 9'sd123, -9'sd6};
            default: {c0, c1, c2, c3} = {9'sd0, 9'sd5, 9'sd127, -9'sd4};
        endcase
    end

endmodule
