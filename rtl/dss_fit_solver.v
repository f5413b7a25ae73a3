module dss_fit_solver (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire [8:0]  sn,
    input  wire        cap_valid,
    input  wire [1:0]  cap_index,
    input  wire [23:0] cap_value,
    output wire        mul_req,
    output reg  [15:0] mul_a,
    output reg  [15:0] mul_b,
    input  wire        mul_gnt,
    input  wire        mul_done,
    input  wire [31:0] mul_product,
    output reg         result_valid,
    output reg  [3:0]  result_column,
    output reg  [31:0] result_word,
    input  wire        result_taken,
    output wire        idle
);

    localparam S_IDLE    = 4'd0;
    localparam S_INV_GO  = 4'd1;
    localparam S_INV     = 4'd2;
    localparam S_WAIT    = 4'd3;
    localparam S_ISSUE   = 4'd4;
    localparam S_COLLECT = 4'd5;
    localparam S_DECIDE  = 4'd6;
    localparam S_CHOOSE  = 4'd7;
    localparam S_DIVIDE  = 4'd8;
    localparam S_OFFSET  = 4'd9;
    localparam S_OWAIT   = 4'd10;
    localparam S_HOLD    = 4'd11;

    reg  [3:0]  state;
    reg  [2:0]  issue_count;
    reg  [2:0]  result_count;
    reg  [3:0]  column;
    reg         cap_pending;
    reg         divide;
    reg         inverting;

    reg  [15:0] cap_sx;
    reg  [15:0] cap_sy;
    reg  [15:0] cap_sxx;
    reg  [15:0] cap_sxy;

    reg  [15:0] inv;
    reg  [23:0] first;
    reg  [24:0] den;
    reg  [24:0] gnum;
    reg  [11:0] mx;
    reg  [11:0] my;
    reg  [9:0]  gain;
    reg  [15:0] diff;

    wire        cap_gclk;
    wire        gclk;
    wire        issue;
    wire        den_positive;
    wire        gnum_positive;
    wire        saturate;
    wire        div_start;
    wire        div_busy;
    wire [15:0] div_quotient;
    wire [4:0]  div_steps;
    wire [23:0] div_rem_init;
    wire [15:0] div_low_init;
    wire [23:0] div_divisor;
    wire [13:0] offset;
    wire [11:0] sx;
    wire [11:0] sy;

    assign idle = (state == S_IDLE);
    assign sx = cap_sx[15:4];
    assign sy = cap_sy[15:4];

    // case split of the gain
    assign den_positive = ~den[24] & (den != 25'd0);
    assign gnum_positive = ~gnum[24] & (gnum != 25'd0);
    // gnum >> 2 >= den gives a quotient of 1024 or more, so 1023 is taken without dividing
    assign saturate = ({2'b00, gnum[23:2]} >= den[23:0]);

    // offset clamp
    assign offset = ($signed(diff) < -16'sd8192) ? 14'h2000 :
                    ($signed(diff) > 16'sd8191) ? 14'h1fff :
                    diff[13:0];

    // multiplier requests
    assign issue = (state == S_ISSUE) & (issue_count != 3'd6);
    assign mul_req = issue | (state == S_OFFSET);

    always @(*) begin
        mul_a = 16'h0000;
        mul_b = 16'h0000;
        if (state == S_OFFSET) begin
            mul_a = {6'b000000, gain};
            mul_b = {4'b0000, mx};
        end else begin
            case (issue_count)
                3'd0: begin
                    mul_a = {7'b0000000, sn};
                    mul_b = cap_sxx;
                end
                3'd1: begin
                    mul_a = {4'b0000, sx};
                    mul_b = {4'b0000, sx};
                end
                3'd2: begin
                    mul_a = {7'b0000000, sn};
                    mul_b = cap_sxy;
                end
                3'd3: begin
                    mul_a = {4'b0000, sx};
                    mul_b = {4'b0000, sy};
                end
                3'd4: begin
                    mul_a = cap_sx;
                    mul_b = inv;
                end
                default: begin
                    mul_a = cap_sy;
                    mul_b = inv;
                end
            endcase
        end
    end

    // Sn is at least 150 on the first solve line, so inv = 2^20 / Sn fits 16 bits, and
    // Sx <= 255 Sn keeps the means mx and my below 4096. The assertions below check both.
    // divider: inverse count at line start, then one gain per column
    assign div_start = (state == S_INV_GO) | ((state == S_CHOOSE) & divide);
    assign div_steps = (state == S_INV_GO) ? 5'd16 : 5'd10;
    assign div_rem_init = (state == S_INV_GO) ? 24'd16 : {2'b00, gnum[23:2]};
    assign div_low_init = (state == S_INV_GO) ? 16'h0000 : {gnum[1:0], 14'h0000};
    assign div_divisor = inverting ? {15'h0000, sn} : den[23:0];

    dss_fit_divider u_divider (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .start    (div_start),
        .steps    (div_steps),
        .rem_init (div_rem_init),
        .low_init (div_low_init),
        .divisor  (div_divisor),
        .busy     (div_busy),
        .quotient (div_quotient)
    );

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_IDLE;
            issue_count <= 3'd0;
            result_count <= 3'd0;
            column <= 4'd0;
            cap_pending <= 1'b0;
            divide <= 1'b0;
            inverting <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            if (cap_valid && (cap_index == 2'd3))
                cap_pending <= 1'b1;
            if (result_taken)
                result_valid <= 1'b0;
            if (issue && mul_gnt)
                issue_count <= issue_count + 3'd1;
            if (mul_done)
                result_count <= result_count + 3'd1;
            case (state)
                S_IDLE: begin
                    column <= 4'd0;
                    if (start) begin
                        inverting <= 1'b1;
                        state <= S_INV_GO;
                    end
                end
                S_INV_GO: begin
                    state <= S_INV;
                end
                S_INV: begin
                    if (!div_busy) begin
                        inverting <= 1'b0;
                        state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    issue_count <= 3'd0;
                    result_count <= 3'd0;
                    if (cap_pending) begin
                        cap_pending <= 1'b0;
                        state <= S_ISSUE;
                    end
                end
                S_ISSUE: begin
                    if (issue_count == 3'd6)
                        state <= S_COLLECT;
                end
                S_COLLECT: begin
                    if (result_count == 3'd6)
                        state <= S_DECIDE;
                end
                S_DECIDE: begin
                    divide <= den_positive & gnum_positive & ~saturate;
                    state <= S_CHOOSE;
                end
                S_CHOOSE: begin
                    if (divide)
                        state <= S_DIVIDE;
                    else
                        state <= S_OFFSET;
                end
                S_DIVIDE: begin
                    if (!div_busy)
                        state <= S_OFFSET;
                end
                S_OFFSET: begin
                    if (mul_gnt)
                        state <= S_OWAIT;
                end
                S_OWAIT: begin
                    if (mul_done)
                        state <= S_HOLD;
                end
                S_HOLD: begin
                    if (!result_valid) begin
                        result_valid <= 1'b1;
                        column <= column + 4'd1;
                        if (column == 4'd15)
                            state <= S_IDLE;
                        else
                            state <= S_WAIT;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // captured sums of the due column
    dss_clock_gate u_cap_gate (
        .clk       (clk),
        .enable    (cap_valid),
        .scan_en   (scan_en),
        .gated_clk (cap_gclk)
    );

    always @(posedge cap_gclk) begin
        case (cap_index)
            2'd0: cap_sx <= cap_value[15:0];
            2'd1: cap_sy <= cap_value[15:0];
            2'd2: cap_sxx <= cap_value[23:8];
            default: cap_sxy <= cap_value[23:8];
        endcase
    end

    // solve datapath, gated while idle
    dss_clock_gate u_gate (
        .clk       (clk),
        .enable    (~idle),
        .scan_en   (scan_en),
        .gated_clk (gclk)
    );

    always @(posedge gclk) begin
        if ((state == S_INV) && !div_busy)
            inv <= div_quotient;
        if (mul_done) begin
            case (result_count)
                3'd0: first <= mul_product[23:0];
                3'd1: den <= {1'b0, first} - {1'b0, mul_product[23:0]};
                3'd2: first <= mul_product[23:0];
                3'd3: gnum <= {1'b0, first} - {1'b0, mul_product[23:0]};
                3'd4: mx <= mul_product[27:16];
                3'd5: my <= mul_product[27:16];
                default: diff <= {4'h0, my} - {2'b00, mul_product[21:8]};
            endcase
        end
        if (state == S_DECIDE) begin
            if (!den_positive)
                gain <= 10'd256;
            else if (!gnum_positive)
                gain <= 10'd0;
            else if (saturate)
                gain <= 10'd1023;
        end
        if ((state == S_DIVIDE) && !div_busy)
            gain <= div_quotient[9:0];
        if ((state == S_HOLD) && !result_valid) begin
            result_word <= {2'b00, offset, 6'b000000, gain};
            result_column <= column;
        end
    end

    // operand ranges and schedule
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            if (start)
                assert (idle && (sn > 9'd16));
            if (cap_valid && (cap_index == 2'd3))
                assert (!cap_pending);
            if (cap_valid)
                assert (state != S_ISSUE);
            if (mul_done && (result_count < 3'd4))
                assert (mul_product[31:24] == 8'h00);
            if (mul_done && (result_count == 3'd4 || result_count == 3'd5))
                assert (mul_product[31:28] == 4'h0);
            if (mul_done && (result_count == 3'd6))
                assert (mul_product[31:22] == 10'h000);
            if (result_taken)
                assert (result_valid);
        end
    end

endmodule
