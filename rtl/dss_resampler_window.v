module dss_resampler_window (
    input  wire              clk,
    input  wire              scan_en,
    input  wire              shift,
    input  wire signed [9:0] sample,
    input  wire [3:0]        select0,
    input  wire [3:0]        select1,
    input  wire [3:0]        select2,
    input  wire [3:0]        select3,
    output wire signed [9:0] tap0,
    output wire signed [9:0] tap1,
    output wire signed [9:0] tap2,
    output wire signed [9:0] tap3
);

    // entry 0 is the newest column sample
    reg  [119:0] entries;
    wire         window_clk;

    function [9:0] pick;
        input [119:0] all;
        input [3:0]   index;
        begin
            case (index)
                4'd0: pick = all[9:0];
                4'd1: pick = all[19:10];
                4'd2: pick = all[29:20];
                4'd3: pick = all[39:30];
                4'd4: pick = all[49:40];
                4'd5: pick = all[59:50];
                4'd6: pick = all[69:60];
                4'd7: pick = all[79:70];
                4'd8: pick = all[89:80];
                4'd9: pick = all[99:90];
                4'd10: pick = all[109:100];
                default: pick = all[119:110];
            endcase
        end
    endfunction

    dss_clock_gate u_window_gate (
        .clk       (clk),
        .enable    (shift),
        .scan_en   (scan_en),
        .gated_clk (window_clk)
    );

    always @(posedge window_clk) begin
        entries <= {entries[109:0], sample};
    end

    assign tap0 = pick(entries, select0);
    assign tap1 = pick(entries, select1);
    assign tap2 = pick(entries, select2);
    assign tap3 = pick(entries, select3);

endmodule
