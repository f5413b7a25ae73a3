module dss_fit_multiplier (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_update,
    input  wire        in_solver,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg         out_update,
    output reg         out_solver,
    output reg  [31:0] product
);

    reg  [1:0]  owner_1;
    reg  [1:0]  owner_2;
    reg  [1:0]  owner_3;
    reg  [15:0] a_1;
    reg  [15:0] b_1;
    reg  [19:0] part0_2;
    reg  [19:0] part1_2;
    reg  [19:0] part2_2;
    reg  [19:0] part3_2;
    reg  [23:0] low_3;
    reg  [23:0] high_3;
    wire        active;
    wire        gclk;

    // owner of each product in flight
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            owner_1 <= 2'b00;
            owner_2 <= 2'b00;
            owner_3 <= 2'b00;
            out_update <= 1'b0;
            out_solver <= 1'b0;
        end else begin
            owner_1 <= {in_solver, in_update};
            owner_2 <= owner_1;
            owner_3 <= owner_2;
            out_update <= owner_3[0];
            out_solver <= owner_3[1];
        end
    end

    assign active = in_update | in_solver | (|owner_1) | (|owner_2) | (|owner_3) | out_update | out_solver;

    dss_clock_gate u_gate (
        .clk       (clk),
        .enable    (active),
        .scan_en   (scan_en),
        .gated_clk (gclk)
    );

    // operands
    always @(posedge gclk) begin
        a_1 <= a;
        b_1 <= b;
    end

    // partial products, one per nibble of b
    always @(posedge gclk) begin
        part0_2 <= a_1 * b_1[3:0];
        part1_2 <= a_1 * b_1[7:4];
        part2_2 <= a_1 * b_1[11:8];
        part3_2 <= a_1 * b_1[15:12];
    end

    // pair sums
    always @(posedge gclk) begin
        low_3 <= {4'b0000, part0_2} + {part1_2, 4'b0000};
        high_3 <= {4'b0000, part2_2} + {part3_2, 4'b0000};
    end

    // final sum
    always @(posedge gclk) begin
        product <= {8'h00, low_3} + {high_3, 8'h00};
    end

endmodule
