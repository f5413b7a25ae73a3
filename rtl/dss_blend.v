module dss_blend #(
    parameter TAGW = 13
) (
    input  wire            clk,
    input  wire            rst_n,
    input  wire            scan_en,
    input  wire            res_valid,
    input  wire [7:0]      res_pixel,
    input  wire [9:0]      res_col,
    input  wire [TAGW-1:0] res_tag,
    input  wire            pf_start,
    input  wire [8:0]      pf_band_base,
    output reg             bref_req,
    output reg  [8:0]      bref_addr,
    input  wire            bref_gnt,
    input  wire            bref_rvalid,
    input  wire [31:0]     bref_rdata,
    input  wire            gain_bank,
    output wire            p1_en,
    output wire [8:0]      p1_addr,
    input  wire [31:0]     p1_rdata,
    output reg             pair_valid,
    output reg  [5:0]      pair_col,
    output reg  [7:0]      pair_x,
    output reg  [7:0]      pair_y,
    output reg             pair_line_end,
    output reg             out_valid,
    output reg  [7:0]      out_data,
    output reg             out_sof,
    output reg             out_eol
);

    // tag fields
    localparam TAG_EMIT    = 0;
    localparam TAG_SOF     = 1;
    localparam TAG_BASE    = 2;
    localparam TAG_CORRECT = 11;
    localparam TAG_FEATHER = 12;

    // stage flags, bit k is stage k
    reg  [10:1] emit_s;
    reg  [10:1] corr_s;
    reg  [10:1] over_s;
    reg  [79:0] pixel_s;
    reg  [10:1] sof_s;
    reg  [10:1] eol_s;
    reg  [47:0] column_s;
    reg  [7:1]  correct_s;
    reg  [10:1] feather_s;

    // band prefetch
    reg         armed;
    reg         bank;
    reg  [4:0]  requested;
    reg  [4:0]  filled;
    reg  [4:0]  used;
    reg  [8:0]  base;
    reg  [31:0] slot0;
    reg  [31:0] slot1;
    reg  [31:0] slot2;
    reg  [31:0] slot3;

    // correction datapath
    reg  [13:0] part_gx0_5;
    reg  [13:0] part_gx1_5;
    reg  [13:0] offset_5;
    reg  [15:0] z_6;
    reg  [10:0] part_cx0_6;
    reg  [10:0] part_cx1_6;
    reg  [20:0] part_wz0_7;
    reg  [18:0] part_wz1_7;
    reg  [17:0] k_7;
    reg  [7:0]  band_7;
    reg  [15:0] x1_8;
    reg  [11:0] part_wb0_8;
    reg  [9:0]  part_wb1_8;
    reg  [19:0] part_cx10_9;
    reg  [18:0] part_cx11_9;
    reg  [16:0] round_9;
    reg  [17:0] wb_9;
    reg  [21:0] feather_10;
    reg  [16:0] round_10;

    wire        in_emit;
    wire        in_low;
    wire        in_edge;
    wire        in_corr;
    wire        in_over;
    wire [5:0]  in_column;
    wire [5:0]  column_1;
    wire [5:0]  column_5;
    wire [5:0]  column_6;
    wire [5:0]  column_7;
    wire [5:0]  column_8;
    wire [7:0]  pixel_4;
    wire [7:0]  pixel_5;
    wire [7:0]  pixel_7;
    wire [7:0]  pixel_10;
    wire [6:0]  weight_6;
    wire [6:0]  weight_7;
    wire [9:0]  gain;
    wire [13:0] offset;
    wire [19:0] z_sum;
    wire [22:0] x1_sum;
    wire [21:0] feather_sum;
    wire [31:0] slot_word;
    wire [7:0]  band_byte;
    wire [11:0] feather_level;
    wire [12:0] round_level;
    wire [7:0]  feather_pixel;
    wire [7:0]  round_pixel;
    wire        unused_bits;
    wire        grant;
    wire        release_word;
    wire [4:0]  requested_next;
    wire [4:0]  used_next;
    wire [4:0]  ahead_next;
    wire        pass_gclk;
    wire        corr_gclk;
    wire        pair_gclk;
    wire        fetch_gclk;
    wire        base_gclk;
    wire        slot0_gclk;
    wire        slot1_gclk;
    wire        slot2_gclk;
    wire        slot3_gclk;

    // input decode
    assign in_emit = res_valid & res_tag[TAG_EMIT];
    assign in_low = (res_col < 10'd68);
    assign in_edge = (res_col < 10'd4);
    assign in_corr = in_emit & in_low;
    assign in_over = in_corr & ~in_edge;
    assign in_column = in_edge ? 6'd0 : (res_col[5:0] - 6'd4);

    assign column_1 = column_s[5:0];
    assign column_5 = column_s[29:24];
    assign column_6 = column_s[35:30];
    assign column_7 = column_s[41:36];
    assign column_8 = column_s[47:42];
    assign pixel_4 = pixel_s[31:24];
    assign pixel_5 = pixel_s[39:32];
    assign pixel_7 = pixel_s[55:48];
    assign pixel_10 = pixel_s[79:72];

    // pixel and line markers, gated between lines
    dss_clock_gate u_pass_gate (
        .clk       (clk),
        .enable    (in_emit | (|emit_s)),
        .scan_en   (scan_en),
        .gated_clk (pass_gclk)
    );

    always @(posedge pass_gclk or negedge rst_n) begin
        if (!rst_n)
            emit_s <= 10'd0;
        else
            emit_s <= {emit_s[9:1], in_emit};
    end

    always @(posedge pass_gclk) begin
        pixel_s <= {pixel_s[71:0], res_pixel};
        sof_s <= {sof_s[9:1], res_tag[TAG_SOF] & (res_col == 10'd0)};
        eol_s <= {eol_s[9:1], (res_col == 10'd1023)};
    end

    // Port 1 belongs to the blend alone, so the gain word is read with its pixel in stage 1
    // and used in stage 4 rather than prefetched.
    assign p1_en = corr_s[1];
    assign p1_addr = {2'b11, bank, column_1};
    assign gain = p1_rdata[9:0];
    assign offset = p1_rdata[29:16];

    // correction datapath, gated outside columns 0 to 67
    dss_clock_gate u_corr_gate (
        .clk       (clk),
        .enable    (in_corr | (|corr_s)),
        .scan_en   (scan_en),
        .gated_clk (corr_gclk)
    );

    // weights, w = 64 - c
    assign weight_6 = 7'd64 - {1'b0, column_6};
    assign weight_7 = 7'd64 - {1'b0, column_7};

    // z = (gain * x >> 4) + offset
    assign z_sum = {6'b000000, part_gx0_5} +
                   {2'b00, part_gx1_5, 4'h0} +
                   {{2{offset_5[13]}}, offset_5, 4'h0};

    // x1 = 16 x + ((w (z - 16 x) + 32) >>> 6) is formed as (w z + 16 c x + 32) >>> 6, which is
    // equal because 16 w x + 16 c x = 1024 x, so 16 c x + 32 can be ready before the gain arrives
    assign x1_sum = {{2{part_wz0_7[20]}}, part_wz0_7} +
                    {part_wz1_7, 4'h0} +
                    {5'b00000, k_7};

    // 16 w b + c x1 + 512
    assign feather_sum = {{2{part_cx10_9[19]}}, part_cx10_9} +
                         {part_cx11_9, 3'b000} +
                         {4'h0, wb_9};

    always @(posedge corr_gclk or negedge rst_n) begin
        if (!rst_n) begin
            corr_s <= 10'd0;
            over_s <= 10'd0;
        end else begin
            corr_s <= {corr_s[9:1], in_corr};
            over_s <= {over_s[9:1], in_over};
        end
    end

    always @(posedge corr_gclk) begin
        column_s <= {column_s[41:0], in_column};
        correct_s <= {correct_s[6:1], res_tag[TAG_CORRECT]};
        feather_s <= {feather_s[9:1], res_tag[TAG_FEATHER]};

        part_gx0_5 <= gain * pixel_4[3:0];
        part_gx1_5 <= gain * pixel_4[7:4];
        offset_5 <= offset;

        z_6 <= z_sum[19:4];
        part_cx0_6 <= column_5[2:0] * pixel_5;
        part_cx1_6 <= column_5[5:3] * pixel_5;

        part_wz0_7 <= $signed({1'b0, weight_6[3:0]}) * $signed(z_6);
        part_wz1_7 <= $signed({1'b0, weight_6[6:4]}) * $signed(z_6);
        k_7 <= {3'b000, part_cx0_6, 4'h0} + {part_cx1_6, 7'h00} + 18'd32;
        band_7 <= band_byte;

        if (correct_s[7])
            x1_8 <= x1_sum[21:6];
        else
            x1_8 <= {4'h0, pixel_7, 4'h0};
        part_wb0_8 <= weight_7[3:0] * band_7;
        part_wb1_8 <= weight_7[6:4] * band_7;

        part_cx10_9 <= $signed({1'b0, column_8[2:0]}) * $signed(x1_8);
        part_cx11_9 <= $signed({1'b0, column_8[5:3]}) * $signed(x1_8);
        round_9 <= {x1_8[15], x1_8} + 17'd8;
        wb_9 <= {2'b00, part_wb0_8, 4'h0} + {part_wb1_8, 8'h00} + 18'd512;

        feather_10 <= feather_sum;
        round_10 <= round_9;
    end

    // clamps to 0..255
    assign feather_level = feather_10[21:10];
    assign round_level = round_10[16:4];
    assign feather_pixel = feather_level[11] ? 8'h00 :
                           (feather_level[10:8] != 3'b000) ? 8'hff :
                           feather_level[7:0];
    assign round_pixel = round_level[12] ? 8'h00 :
                         (round_level[11:8] != 4'h0) ? 8'hff :
                         round_level[7:0];

    // low bits dropped by the shifts
    assign unused_bits = &{1'b0, z_sum[3:0], x1_sum[22], x1_sum[5:0], feather_10[9:0], round_10[3:0]};

    // output
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            out_valid <= 1'b0;
        else
            out_valid <= emit_s[10];
    end

    always @(posedge pass_gclk) begin
        if (!corr_s[10])
            out_data <= pixel_10;
        else if (over_s[10] && feather_s[10])
            out_data <= feather_pixel;
        else
            out_data <= round_pixel;
        out_sof <= sof_s[10];
        out_eol <= eol_s[10];
    end

    // band byte of the column in stage 6
    assign slot_word = (column_6[3:2] == 2'd0) ? slot0 :
                       (column_6[3:2] == 2'd1) ? slot1 :
                       (column_6[3:2] == 2'd2) ? slot2 :
                       slot3;
    assign band_byte = (column_6[1:0] == 2'd0) ? slot_word[7:0] :
                       (column_6[1:0] == 2'd1) ? slot_word[15:8] :
                       (column_6[1:0] == 2'd2) ? slot_word[23:16] :
                       slot_word[31:24];

    // pairs for the column fit
    dss_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (over_s[6]),
        .scan_en   (scan_en),
        .gated_clk (pair_gclk)
    );

    always @(posedge pair_gclk) begin
        pair_col <= column_6;
        pair_x <= pixel_s[47:40];
        pair_y <= band_byte;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_line_end <= 1'b0;
        end else begin
            pair_valid <= over_s[6];
            pair_line_end <= pair_valid & (pair_col == 6'd63);
        end
    end

    // prefetch: at most four words ahead of the column in stage 6
    assign grant = bref_req & bref_gnt;
    assign release_word = over_s[6] & (column_6[1:0] == 2'd3);
    assign requested_next = pf_start ? 5'd0 : (requested + {4'h0, grant});
    assign used_next = pf_start ? 5'd0 : (used + {4'h0, release_word});
    assign ahead_next = requested_next - used_next;

    dss_clock_gate u_fetch_gate (
        .clk       (clk),
        .enable    (pf_start | armed),
        .scan_en   (scan_en),
        .gated_clk (fetch_gclk)
    );

    always @(posedge fetch_gclk or negedge rst_n) begin
        if (!rst_n) begin
            armed <= 1'b0;
            bank <= 1'b0;
            bref_req <= 1'b0;
            requested <= 5'd0;
            filled <= 5'd0;
            used <= 5'd0;
        end else begin
            requested <= requested_next;
            used <= used_next;
            if (pf_start) begin
                armed <= 1'b1;
                bank <= gain_bank;
                filled <= 5'd0;
            end else begin
                if (bref_rvalid)
                    filled <= filled + 5'd1;
                if (used_next == 5'd16)
                    armed <= 1'b0;
            end
            bref_req <= (pf_start | armed) & (requested_next != 5'd16) & (ahead_next < 5'd4);
        end
    end

    dss_clock_gate u_base_gate (
        .clk       (clk),
        .enable    (pf_start | grant),
        .scan_en   (scan_en),
        .gated_clk (base_gclk)
    );

    always @(posedge base_gclk) begin
        if (pf_start) begin
            base <= pf_band_base;
            bref_addr <= pf_band_base;
        end else begin
            bref_addr <= bref_addr + 9'd1;
        end
    end

    // band word slots, word n in slot n mod 4
    dss_clock_gate u_slot0_gate (
        .clk       (clk),
        .enable    (bref_rvalid & (filled[1:0] == 2'd0)),
        .scan_en   (scan_en),
        .gated_clk (slot0_gclk)
    );

    dss_clock_gate u_slot1_gate (
        .clk       (clk),
        .enable    (bref_rvalid & (filled[1:0] == 2'd1)),
        .scan_en   (scan_en),
        .gated_clk (slot1_gclk)
    );

    dss_clock_gate u_slot2_gate (
        .clk       (clk),
        .enable    (bref_rvalid & (filled[1:0] == 2'd2)),
        .scan_en   (scan_en),
        .gated_clk (slot2_gclk)
    );

    dss_clock_gate u_slot3_gate (
        .clk       (clk),
        .enable    (bref_rvalid & (filled[1:0] == 2'd3)),
        .scan_en   (scan_en),
        .gated_clk (slot3_gclk)
    );

    always @(posedge slot0_gclk) begin
        slot0 <= bref_rdata;
    end

    always @(posedge slot1_gclk) begin
        slot1 <= bref_rdata;
    end

    always @(posedge slot2_gclk) begin
        slot2 <= bref_rdata;
    end

    always @(posedge slot3_gclk) begin
        slot3 <= bref_rdata;
    end

    // prefetched words are present when their column needs them
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            if (corr_s[4])
                assert ((p1_rdata[31:30] == 2'b00) && (p1_rdata[15:10] == 6'h00));
            if (in_over)
                assert (armed && (res_tag[TAG_BASE +: 9] == base));
            if (over_s[6])
                assert (armed && (filled > {1'b0, column_6[5:2]}));
            if (pf_start)
                assert (!armed && (requested == filled));
            if (bref_rvalid)
                assert (filled < requested);
        end
    end

endmodule
