module dss_resampler #(
    parameter TAGW = 13
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,

    input  wire            pix_valid,
    input  wire [7:0]      pix_data,
    input  wire [9:0]      pix_col,
    input  wire [15:0]     pix_line,
    input  wire            pix_line_start,
    input  wire            set_out_valid,
    input  wire            set_top_clamp,
    input  wire [3:0]      set_ix,
    input  wire [3:0]      set_fx,
    input  wire [3:0]      set_fy,
    input  wire [TAGW-1:0] set_tag,

    output wire            lr0_p0_en,
    output wire            lr0_p0_we,
    output wire [9:0]      lr0_p0_addr,
    output wire [7:0]      lr0_p0_wdata,
    output wire            lr0_p1_en,
    output wire [9:0]      lr0_p1_addr,
    input  wire [7:0]      lr0_p1_rdata,

    output wire            lr1_p0_en,
    output wire            lr1_p0_we,
    output wire [9:0]      lr1_p0_addr,
    output wire [7:0]      lr1_p0_wdata,
    output wire            lr1_p1_en,
    output wire [9:0]      lr1_p1_addr,
    input  wire [7:0]      lr1_p1_rdata,

    output wire            lr2_p0_en,
    output wire            lr2_p0_we,
    output wire [9:0]      lr2_p0_addr,
    output wire [7:0]      lr2_p0_wdata,
    output wire            lr2_p1_en,
    output wire [9:0]      lr2_p1_addr,
    input  wire [7:0]      lr2_p1_rdata,

    output reg             res_valid,
    output reg  [7:0]      res_pixel,
    output reg  [9:0]      res_col,
    output reg  [TAGW-1:0] res_tag
);

    // line settings word, one bank per line parity
    localparam SELECT0 = 0;
    localparam SELECT1 = 3;
    localparam SELECT2 = 6;
    localparam ROW_PHASE = 9;
    localparam COLUMN_PHASE = 13;
    localparam BASE = 17;
    localparam LINE_OUT = 21;
    localparam TAG = 22;
    localparam BANKW = 22 + TAGW;

    // line ram roles
    reg  [2:0]       write_ram;
    reg  [2:0]       read_ram;
    reg  [1:0]       lines_seen;
    reg              parity;
    reg  [BANKW-1:0] bank0;
    reg  [BANKW-1:0] bank1;
    wire             bank0_clk;
    wire             bank1_clk;

    // pipeline
    reg              accept_valid;
    reg              accept_start;
    reg              accept_parity;
    reg  [2:0]       accept_read;
    reg  [2:0]       accept_write;
    reg  [7:0]       accept_data;
    reg  [9:0]       accept_col;
    wire             accept_clk;

    reg              write_valid;
    reg              write_start;
    reg              write_parity;
    reg  [2:0]       write_enable;
    reg  [7:0]       write_data;
    reg  [9:0]       write_col;
    wire             write_clk;

    reg              hold_valid;
    reg              hold_start;
    reg              hold_parity;
    reg  [7:0]       hold_data;
    reg  [9:0]       hold_col;
    wire             hold_clk;

    reg              read_valid;
    reg              read_start;
    reg              read_parity;
    reg  [7:0]       read_data;
    reg  [9:0]       read_col;
    wire             read_clk;

    reg              tap_valid;
    reg              tap_parity;
    reg  [7:0]       tap0;
    reg  [7:0]       tap1;
    reg  [7:0]       tap2;
    reg  [7:0]       tap3;
    reg  [9:0]       tap_col;
    wire             tap_clk;
    reg  [3:0]       row_outer0;
    reg  [7:0]       row_inner1;
    reg  [7:0]       row_inner2;
    reg  [3:0]       row_outer3;
    wire             row_clk;

    wire             vertical_valid;
    wire [10:0]      vertical_side;
    wire signed [9:0] vertical_sample;

    reg              select_valid;
    reg              select_parity;
    reg              select_first;
    reg  [3:0]       select0;
    reg  [3:0]       select1;
    reg  [3:0]       select2;
    reg  [3:0]       select3;
    reg  [9:0]       select_col;
    wire             select_clk;
    wire signed [9:0] window0;
    wire signed [9:0] window1;
    wire signed [9:0] window2;
    wire signed [9:0] window3;

    reg              pick_valid;
    reg              pick_parity;
    reg  signed [9:0] pick0;
    reg  signed [9:0] pick1;
    reg  signed [9:0] pick2;
    reg  signed [9:0] pick3;
    reg  [9:0]       pick_col;
    wire             pick_clk;
    reg  [3:0]       column_outer0;
    reg  [7:0]       column_inner1;
    reg  [7:0]       column_inner2;
    reg  [3:0]       column_outer3;
    wire             column_clk;

    wire signed [8:0] column_c0;
    wire signed [8:0] column_c1;
    wire signed [8:0] column_c2;
    wire signed [8:0] column_c3;

    wire             horizontal_valid;
    wire [10:0]      horizontal_side;
    wire [7:0]       horizontal_pixel;
    wire             result_clk;

    // settings of a new line, which overwrites the oldest line's ram. rams of
    // lines that do not exist since the reset are never read
    wire             line_begin = pix_valid & pix_line_start;
    wire [2:0]       oldest_ram = {write_ram[1:0], write_ram[2]};
    wire [2:0]       middle_ram = {oldest_ram[1:0], oldest_ram[2]};
    wire [2:0]       newest_ram = {middle_ram[1:0], middle_ram[2]};
    wire             oldest_read = set_out_valid & ~set_top_clamp & (lines_seen == 2'd3);
    wire             middle_read = set_out_valid & lines_seen[1];
    wire             newest_read = set_out_valid & (lines_seen != 2'd0);
    wire [2:0]       oldest_select = oldest_ram & {3{oldest_read}};
    wire [2:0]       middle_select = middle_ram & {3{middle_read}};
    wire [2:0]       newest_select = newest_ram & {3{newest_read}};
    wire [2:0]       top_select = set_top_clamp ? middle_select : oldest_select;
    wire [2:0]       line_reads = oldest_select | middle_select | newest_select;
    wire [3:0]       line_base = 4'd7 - set_ix;
    wire [BANKW-1:0] line_settings = {set_tag, set_out_valid, line_base, set_fx, set_fy, newest_select, middle_select, top_select};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ram <= 3'b100;
            read_ram <= 3'b000;
            lines_seen <= 2'd0;
            parity <= 1'b1;
        end else if (line_begin) begin
            write_ram <= oldest_ram;
            read_ram <= line_reads;
            lines_seen <= lines_seen + {1'b0, lines_seen != 2'd3};
            parity <= ~parity;
        end
    end

    // a line's settings stay in its bank until its last six columns have left
    dss_clock_gate u_bank0_gate (
        .clk       (clk),
        .enable    (line_begin & parity),
        .scan_en   (scan_en),
        .gated_clk (bank0_clk)
    );

    dss_clock_gate u_bank1_gate (
        .clk       (clk),
        .enable    (line_begin & ~parity),
        .scan_en   (scan_en),
        .gated_clk (bank1_clk)
    );

    always @(posedge bank0_clk or negedge rst_n) begin
        if (!rst_n)
            bank0 <= {BANKW{1'b0}};
        else
            bank0 <= line_settings;
    end

    always @(posedge bank1_clk or negedge rst_n) begin
        if (!rst_n)
            bank1 <= {BANKW{1'b0}};
        else
            bank1 <= line_settings;
    end

    // stream checks
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && pix_valid) begin
            assert (pix_line_start == (pix_col == 10'd0));
            assert (pix_line_start || lines_seen != 2'd0);
            assert (pix_line_start || lines_seen == 2'd0 || pix_col == accept_col + 10'd1);
        end
        if (rst_n && line_begin) begin
            assert (lines_seen == 2'd0 || accept_col == 10'd1023);
            assert (lines_seen == 2'd3 || pix_line == {14'd0, lines_seen});
            assert (!set_out_valid || lines_seen[1]);
            assert (set_top_clamp == (set_out_valid && lines_seen == 2'd2));
            assert ($signed(set_ix) >= -4 && $signed(set_ix) <= 4);
        end
    end

    // accept: read request on port 1
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accept_valid <= 1'b0;
            accept_start <= 1'b0;
            accept_parity <= 1'b0;
            accept_read <= 3'b000;
            accept_write <= 3'b000;
        end else begin
            accept_valid <= pix_valid;
            accept_start <= line_begin;
            accept_parity <= parity ^ line_begin;
            accept_read <= (line_begin ? line_reads : read_ram) & {3{pix_valid}};
            accept_write <= (line_begin ? oldest_ram : write_ram) & {3{pix_valid}};
        end
    end

    dss_clock_gate u_accept_gate (
        .clk       (clk),
        .enable    (pix_valid),
        .scan_en   (scan_en),
        .gated_clk (accept_clk)
    );

    always @(posedge accept_clk) begin
        accept_data <= pix_data;
        accept_col <= pix_col;
    end

    // write: the pixel goes to the oldest line's ram one cycle after its read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_start <= 1'b0;
            write_parity <= 1'b0;
            write_enable <= 3'b000;
        end else begin
            write_valid <= accept_valid;
            write_start <= accept_start;
            write_parity <= accept_parity;
            write_enable <= accept_write;
        end
    end

    dss_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (accept_valid),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        write_data <= accept_data;
        write_col <= accept_col;
    end

    assign lr0_p1_en = accept_read[0];
    assign lr1_p1_en = accept_read[1];
    assign lr2_p1_en = accept_read[2];
    assign lr0_p1_addr = accept_col;
    assign lr1_p1_addr = accept_col;
    assign lr2_p1_addr = accept_col;

    assign lr0_p0_en = write_enable[0];
    assign lr1_p0_en = write_enable[1];
    assign lr2_p0_en = write_enable[2];
    assign lr0_p0_we = 1'b1;
    assign lr1_p0_we = 1'b1;
    assign lr2_p0_we = 1'b1;
    assign lr0_p0_addr = write_col;
    assign lr1_p0_addr = write_col;
    assign lr2_p0_addr = write_col;
    assign lr0_p0_wdata = write_data;
    assign lr1_p0_wdata = write_data;
    assign lr2_p0_wdata = write_data;

    // hold: live pixel waits for the ram data
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_start <= 1'b0;
            hold_parity <= 1'b0;
            read_valid <= 1'b0;
            read_start <= 1'b0;
            read_parity <= 1'b0;
        end else begin
            hold_valid <= write_valid;
            hold_start <= write_start;
            hold_parity <= write_parity;
            read_valid <= hold_valid;
            read_start <= hold_start;
            read_parity <= hold_parity;
        end
    end

    dss_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (write_valid),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= write_data;
        hold_col <= write_col;
    end

    dss_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (hold_valid),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_data <= hold_data;
        read_col <= hold_col;
    end

    // read: ram data to the four row taps
    wire [2:0]       read_select0 = read_parity ? bank1[SELECT0 +: 3] : bank0[SELECT0 +: 3];
    wire [2:0]       read_select1 = read_parity ? bank1[SELECT1 +: 3] : bank0[SELECT1 +: 3];
    wire [2:0]       read_select2 = read_parity ? bank1[SELECT2 +: 3] : bank0[SELECT2 +: 3];
    wire [3:0]       row_phase = read_parity ? bank1[ROW_PHASE +: 4] : bank0[ROW_PHASE +: 4];
    wire signed [8:0] row_c0;
    wire signed [8:0] row_c1;
    wire signed [8:0] row_c2;
    wire signed [8:0] row_c3;

    dss_resampler_coefficients u_row_coefficients (
        .phase (row_phase),
        .c0    (row_c0),
        .c1    (row_c1),
        .c2    (row_c2),
        .c3    (row_c3)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tap_valid <= 1'b0;
            tap_parity <= 1'b0;
        end else begin
            tap_valid <= read_valid;
            tap_parity <= read_parity;
        end
    end

    dss_clock_gate u_tap_gate (
        .clk       (clk),
        .enable    (read_valid),
        .scan_en   (scan_en),
        .gated_clk (tap_clk)
    );

    always @(posedge tap_clk) begin
        tap0 <= (lr0_p1_rdata & {8{read_select0[0]}}) | (lr1_p1_rdata & {8{read_select0[1]}}) | (lr2_p1_rdata & {8{read_select0[2]}});
        tap1 <= (lr0_p1_rdata & {8{read_select1[0]}}) | (lr1_p1_rdata & {8{read_select1[1]}}) | (lr2_p1_rdata & {8{read_select1[2]}});
        tap2 <= (lr0_p1_rdata & {8{read_select2[0]}}) | (lr1_p1_rdata & {8{read_select2[1]}}) | (lr2_p1_rdata & {8{read_select2[2]}});
        tap3 <= read_data;
        tap_col <= read_col;
    end

    // row weights, loaded with the first pixel of each line
    dss_clock_gate u_row_gate (
        .clk       (clk),
        .enable    (read_valid & read_start),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
    );

    always @(posedge row_clk) begin
        row_outer0 <= 4'd0 - row_c0[3:0];
        row_inner1 <= row_c1[7:0];
        row_inner2 <= row_c2[7:0];
        row_outer3 <= 4'd0 - row_c3[3:0];
    end

    // the filters' widths rest on these weight ranges
    always @(posedge clk or negedge rst_n) begin
        if (rst_n && read_valid && read_start)
            assert (row_c0 <= 0 && row_c0 >= -9 && row_c3 <= 0 && row_c3 >= -9 && row_c1 >= 0 && row_c2 >= 0 && row_c1 <= 128 && row_c1 + row_c2 <= 144);
        if (rst_n && select_first)
            assert (column_c0 <= 0 && column_c0 >= -9 && column_c3 <= 0 && column_c3 >= -9 && column_c1 >= 0 && column_c2 >= 0 && column_c1 <= 128 && column_c1 + column_c2 <= 144);
    end

    dss_resampler_vertical #(
        .SIDEW (11)
    ) u_vertical (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_valid   (tap_valid),
        .in_side    ({tap_parity, tap_col}),
        .tap0       (tap0),
        .tap1       (tap1),
        .tap2       (tap2),
        .tap3       (tap3),
        .outer0     (row_outer0),
        .inner1     (row_inner1),
        .inner2     (row_inner2),
        .outer3     (row_outer3),
        .out_valid  (vertical_valid),
        .out_side   (vertical_side),
        .out_sample (vertical_sample)
    );

    // column taps: clamp the window at the line ends
    wire [9:0]       vertical_col = vertical_side[9:0];
    wire             overhang = vertical_col < 10'd6;
    wire             output_parity = vertical_side[10] ^ overhang;
    wire [3:0]       base = output_parity ? bank1[BASE +: 4] : bank0[BASE +: 4];
    wire [3:0]       low = {1'b0, vertical_col[2:0]} + 4'd1;
    wire [3:0]       high = (vertical_col < 10'd11) ? vertical_col[3:0] : 4'd11;

    function [3:0] limit;
        input [3:0] distance;
        input       right;
        input [3:0] lowest;
        input [3:0] highest;
        begin
            if (right)
                limit = (distance < lowest) ? lowest : distance;
            else
                limit = (distance > highest) ? highest : distance;
        end
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            select_valid <= 1'b0;
            select_parity <= 1'b0;
            select_first <= 1'b0;
        end else begin
            select_valid <= vertical_valid;
            select_parity <= output_parity;
            select_first <= vertical_valid && vertical_col == 10'd6;
        end
    end

    dss_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (vertical_valid),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk) begin
        select0 <= limit(base, overhang, low, high);
        select1 <= limit(base - 4'd1, overhang, low, high);
        select2 <= limit(base - 4'd2, overhang, low, high);
        select3 <= limit(base - 4'd3, overhang, low, high);
        select_col <= vertical_col - 10'd6;
    end

    dss_resampler_window u_window (
        .clk     (clk),
        .scan_en (scan_en),
        .shift   (vertical_valid),
        .sample  (vertical_sample),
        .select0 (select0),
        .select1 (select1),
        .select2 (select2),
        .select3 (select3),
        .tap0    (window0),
        .tap1    (window1),
        .tap2    (window2),
        .tap3    (window3)
    );

    // pick: column taps and weights
    wire [3:0]       column_phase = select_parity ? bank1[COLUMN_PHASE +: 4] : bank0[COLUMN_PHASE +: 4];

    dss_resampler_coefficients u_column_coefficients (
        .phase (column_phase),
        .c0    (column_c0),
        .c1    (column_c1),
        .c2    (column_c2),
        .c3    (column_c3)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 1'b0;
            pick_parity <= 1'b0;
        end else begin
            pick_valid <= select_valid;
            pick_parity <= select_parity;
        end
    end

    dss_clock_gate u_pick_gate (
        .clk       (clk),
        .enable    (select_valid),
        .scan_en   (scan_en),
        .gated_clk (pick_clk)
    );

    always @(posedge pick_clk) begin
        pick0 <= window0;
        pick1 <= window1;
        pick2 <= window2;
        pick3 <= window3;
        pick_col <= select_col;
    end

    // column weights, loaded with output column 0
    dss_clock_gate u_column_gate (
        .clk       (clk),
        .enable    (select_first),
        .scan_en   (scan_en),
        .gated_clk (column_clk)
    );

    always @(posedge column_clk) begin
        column_outer0 <= 4'd0 - column_c0[3:0];
        column_inner1 <= column_c1[7:0];
        column_inner2 <= column_c2[7:0];
        column_outer3 <= 4'd0 - column_c3[3:0];
    end

    dss_resampler_horizontal #(
        .SIDEW (11)
    ) u_horizontal (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (pick_valid),
        .in_side   ({pick_parity, pick_col}),
        .tap0      (pick0),
        .tap1      (pick1),
        .tap2      (pick2),
        .tap3      (pick3),
        .outer0    (column_outer0),
        .inner1    (column_inner1),
        .inner2    (column_inner2),
        .outer3    (column_outer3),
        .out_valid (horizontal_valid),
        .out_side  (horizontal_side),
        .out_pixel (horizontal_pixel)
    );

    // result, with the settings of its output line
    wire             result_line_out = horizontal_side[10] ? bank1[LINE_OUT] : bank0[LINE_OUT];
    wire [TAGW-1:0]  result_tag = horizontal_side[10] ? bank1[TAG +: TAGW] : bank0[TAG +: TAGW];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            res_valid <= 1'b0;
        else
            res_valid <= horizontal_valid & result_line_out;
    end

    dss_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (horizontal_valid),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        res_pixel <= horizontal_pixel;
        res_col <= horizontal_side[9:0];
        res_tag <= result_tag;
    end

endmodule
