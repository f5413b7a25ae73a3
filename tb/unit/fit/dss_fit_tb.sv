`timescale 1ns/1ps

module dss_fit_tb;

    localparam LINE_WORDS = 1 + 16 + 1024;
    localparam IMAGE_WORDS = 513;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    wire        scan_en = 1'b0;

    reg         res_valid = 1'b0;
    reg  [7:0]  res_pixel = 8'h00;
    reg  [9:0]  res_col = 10'd0;
    reg  [12:0] res_tag = 13'd0;
    reg         pf_start = 1'b0;
    reg  [8:0]  pf_band_base = 9'd0;
    wire        bref_req;
    wire [8:0]  bref_addr;
    reg         bref_gnt = 1'b0;
    reg         bref_rvalid = 1'b0;
    reg  [31:0] bref_rdata = 32'h0;
    wire        gain_bank;
    wire        p1_en;
    wire [8:0]  p1_addr;
    wire [31:0] p1_rdata;
    wire        pair_valid;
    wire [5:0]  pair_col;
    wire [7:0]  pair_x;
    wire [7:0]  pair_y;
    wire        pair_line_end;
    wire        out_valid;
    wire [7:0]  out_data;
    wire        out_sof;
    wire        out_eol;
    wire        p0_en;
    wire        p0_we;
    wire [8:0]  p0_addr;
    wire [31:0] p0_wdata;
    wire [31:0] p0_rdata;
    wire        fit_ready;
    wire        fit_line_done;

    always #5 clk = ~clk;

    dss_blend u_blend (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_pixel     (res_pixel),
        .res_col       (res_col),
        .res_tag       (res_tag),
        .pf_start      (pf_start),
        .pf_band_base  (pf_band_base),
        .bref_req      (bref_req),
        .bref_addr     (bref_addr),
        .bref_gnt      (bref_gnt),
        .bref_rvalid   (bref_rvalid),
        .bref_rdata    (bref_rdata),
        .gain_bank     (gain_bank),
        .p1_en         (p1_en),
        .p1_addr       (p1_addr),
        .p1_rdata      (p1_rdata),
        .pair_valid    (pair_valid),
        .pair_col      (pair_col),
        .pair_x        (pair_x),
        .pair_y        (pair_y),
        .pair_line_end (pair_line_end),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_sof       (out_sof),
        .out_eol       (out_eol)
    );

    dss_column_fit u_fit (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .pair_valid    (pair_valid),
        .pair_col      (pair_col),
        .pair_x        (pair_x),
        .pair_y        (pair_y),
        .pair_line_end (pair_line_end),
        .p0_en         (p0_en),
        .p0_we         (p0_we),
        .p0_addr       (p0_addr),
        .p0_wdata      (p0_wdata),
        .p0_rdata      (p0_rdata),
        .gain_bank     (gain_bank),
        .fit_ready     (fit_ready),
        .fit_line_done (fit_line_done)
    );

    dss_sram_32x512 u_fit_ram (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .p0_en    (p0_en),
        .p0_we    (p0_we),
        .p0_addr  (p0_addr),
        .p0_wdata (p0_wdata),
        .p0_rdata (p0_rdata),
        .p1_en    (p1_en),
        .p1_addr  (p1_addr),
        .p1_rdata (p1_rdata)
    );

    // case data
    reg  [31:0] control [0:15];
    reg  [31:0] stim [0:1048575];
    reg  [31:0] expect_beats [0:524287];
    reg  [31:0] expect_fit [0:262143];
    reg  [31:0] ref_mem [0:511];
    string      case_dir;

    integer     errors = 0;
    integer     cycle = 0;
    integer     segment = 0;
    integer     beat = 0;
    integer     beat_end = 0;
    integer     image = 0;
    integer     image_end = 0;
    integer     fit_lines = 0;
    integer     arbiter_mode = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("%0d: error: %s", cycle, message);
    endtask

    // reference RAM port: grant within four cycles, data three cycles after it
    integer     wait_left = 0;
    reg         data_1 = 1'b0;
    reg         data_2 = 1'b0;
    reg  [8:0]  addr_1 = 9'd0;
    reg  [8:0]  addr_2 = 9'd0;

    always @(negedge clk) begin
        if (bref_req && (wait_left == 0)) begin
            bref_gnt <= 1'b1;
        end else begin
            bref_gnt <= 1'b0;
            if (bref_req)
                wait_left <= wait_left - 1;
        end
    end

    always @(posedge clk) begin
        data_1 <= bref_req & bref_gnt;
        addr_1 <= bref_addr;
        data_2 <= data_1;
        addr_2 <= addr_1;
        bref_rvalid <= data_2;
        bref_rdata <= data_2 ? ref_mem[addr_2] : 32'hdeadbeef;
        if (bref_req && bref_gnt)
            wait_left <= (arbiter_mode == 1) ? 3 : $urandom_range(0, 3);
    end

    // stitched beats against the reference
    always @(posedge clk) begin
        if (rst_n && out_valid) begin
            if (beat >= beat_end)
                fail($sformatf("unexpected beat %02x", out_data));
            else if ({22'h0, out_eol, out_sof, out_data} != expect_beats[beat])
                fail($sformatf("beat %0d: got %03x expected %03x", beat,
                               {out_eol, out_sof, out_data}, expect_beats[beat][9:0]));
            beat <= beat + 1;
        end
    end

    // fit RAM image after each line
    integer     check_at = -1;
    integer     line_start = 0;
    integer     done_cycle = 0;
    integer     worst_solve = 0;
    integer     worst_plain = 0;
    integer     least_slack = 1000000;
    integer     first_pf = 1;
    integer     init_at = -1;
    integer     init_checks = 0;
    reg         ready_seen = 1'b0;

    task automatic check_image(input integer index, input integer init);
        reg [31:0] expected;
        reg [31:0] actual;
        integer    k;
        for (k = 0; k < IMAGE_WORDS; k = k + 1) begin
            if (init)
                expected = (k >= 384 && k < 512) ? 32'd256 : 32'd0;
            else
                expected = expect_fit[index * IMAGE_WORDS + k];
            actual = (k < 512) ? u_fit_ram.u_macro.mem[k] : {31'h0, gain_bank};
            if (actual !== expected)
                fail($sformatf("%s image %0d word %0d: got %08x expected %08x",
                               init ? "init" : "line", index, k, actual, expected));
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && pair_line_end)
            line_start <= cycle;
        if (rst_n && fit_line_done) begin
            if (((fit_lines % 16) >= 12) && (cycle - line_start > worst_solve))
                worst_solve <= cycle - line_start;
            if (((fit_lines % 16) < 12) && (cycle - line_start > worst_plain))
                worst_plain <= cycle - line_start;
            fit_lines <= fit_lines + 1;
            done_cycle <= cycle;
            check_at <= cycle + 4;
        end
        ready_seen <= fit_ready;
        if (rst_n && fit_ready && !ready_seen)
            init_at <= cycle + 4;
        if (cycle == init_at) begin
            check_image(0, 1);
            init_checks <= init_checks + 1;
        end
        if (cycle == check_at) begin
            if (image >= image_end)
                fail("unexpected fit line");
            else
                check_image(image, 0);
            image <= image + 1;
        end
        if (rst_n && pf_start && !first_pf) begin
            if (done_cycle < line_start)
                fail("pf_start before the column fit finished the previous line");
            else if (cycle - done_cycle < least_slack)
                least_slack <= cycle - done_cycle;
        end
    end

    // no fit RAM word is read after a reset before it is written
    reg         written [0:511];
    integer     word_index;

    always @(posedge clk) begin
        if (!rst_n) begin
            for (word_index = 0; word_index < 512; word_index = word_index + 1)
                written[word_index] <= 1'b0;
        end else begin
            if (u_fit_ram.p0_en_q && u_fit_ram.p0_we_q)
                written[u_fit_ram.p0_addr_q] <= 1'b1;
            if (u_fit_ram.p0_en_q && !u_fit_ram.p0_we_q && !written[u_fit_ram.p0_addr_q])
                fail($sformatf("port 0 read of unwritten word %0d", u_fit_ram.p0_addr_q));
            if (u_fit_ram.p1_en_q && !written[u_fit_ram.p1_addr_q])
                fail($sformatf("port 1 read of unwritten word %0d", u_fit_ram.p1_addr_q));
        end
    end

    // port accesses: 512 after a reset, then per line 32 pair words, 64 x 10 sum accesses
    // and 16 gain words on lines 12 to 15 of each 16; 68 gain reads per emitted line
    integer     port0_count = 0;
    integer     port1_count = 0;
    integer     port0_expected;

    always @(posedge clk) begin
        if (!rst_n) begin
            port0_count <= 0;
            port1_count <= 0;
        end else begin
            port0_count <= port0_count + (p0_en ? 1 : 0);
            port1_count <= port1_count + (p1_en ? 1 : 0);
            if (fit_ready && !ready_seen) begin
                if (port0_count + (p0_en ? 1 : 0) != 512)
                    fail($sformatf("%0d port 0 accesses in the init", port0_count + (p0_en ? 1 : 0)));
                port0_count <= 0;
            end
            if (fit_line_done) begin
                port0_expected = 32 + 640 + (((fit_lines % 16) >= 12) ? 16 : 0);
                if (port0_count + (p0_en ? 1 : 0) != port0_expected)
                    fail($sformatf("%0d port 0 accesses in a line, %0d expected",
                                   port0_count + (p0_en ? 1 : 0), port0_expected));
                port0_count <= 0;
            end
            if (pf_start && !first_pf) begin
                if (port1_count != 68)
                    fail($sformatf("%0d port 1 reads in a line", port1_count));
                port1_count <= 0;
            end
            if (pf_start && first_pf)
                port1_count <= 0;
        end
    end

    // stimulus
    reg         pf_flag = 1'b0;
    reg  [8:0]  pf_base = 9'd0;

    task automatic tick(input valid, input [7:0] pixel, input [9:0] col, input [12:0] tag);
        @(negedge clk);
        res_valid = valid;
        res_pixel = pixel;
        res_col = col;
        res_tag = tag;
        pf_start = pf_flag;
        pf_band_base = pf_base;
        pf_flag = 1'b0;
    endtask

    task automatic idle(input integer count);
        integer n;
        for (n = 0; n < count; n = n + 1)
            tick(1'b0, 8'h00, 10'd0, 13'd0);
    endtask

    task automatic prefetch(input integer line);
        reg [31:0] header;
        integer    w;
        header = stim[line * LINE_WORDS];
        for (w = 0; w < 16; w = w + 1)
            ref_mem[header[12:4] + w] = stim[line * LINE_WORDS + 1 + w];
        pf_flag = 1'b1;
        pf_base = header[12:4];
    endtask

    task automatic wait_ready;
        while (!fit_ready)
            idle(1);
    endtask

    integer     lines;
    integer     reset_line;
    integer     reset_col;
    integer     line;
    integer     col;
    integer     gap;
    integer     first;
    reg  [31:0] header;
    reg  [31:0] next_header;
    reg  [31:0] word;
    reg  [12:0] tag;
    integer     k;

    initial begin
        if (!$value$plusargs("case=%s", case_dir))
            case_dir = "build/fit/main";
        $readmemh({case_dir, "/case.hex"}, control);
        $readmemh({case_dir, "/stim.hex"}, stim);
        $readmemh({case_dir, "/expect.hex"}, expect_beats);
        $readmemh({case_dir, "/fitexp.hex"}, expect_fit);
        lines = control[0];
        reset_line = (control[1] == 32'hffffffff) ? -1 : control[1];
        reset_col = control[2];
        arbiter_mode = control[8];
        beat_end = control[4];
        image_end = control[6];
        for (k = 0; k < 512; k = k + 1)
            ref_mem[k] = $urandom;

        // core reset; the stream starts in the first cycle after it
        #1 rst_n = 1'b0;
        idle(5);
        rst_n = 1'b1;
        first = 1;

        for (line = 0; line < lines; line = line + 1) begin
            header = stim[line * LINE_WORDS];
            tag = {header[3], header[2], header[12:4], header[1], header[0]};
            if (first && header[0]) begin
                wait_ready;
                idle(header[20:13]);
                prefetch(line);
                idle(6);
            end
            first = 0;
            for (col = 0; col < 1024; col = col + 1) begin
                if ((col == 1018) && (line + 1 < lines) && (line != reset_line)) begin
                    next_header = stim[(line + 1) * LINE_WORDS];
                    if (next_header[0]) begin
                        idle(next_header[20:13]);
                        prefetch(line + 1);
                    end
                end
                word = stim[line * LINE_WORDS + 17 + col];
                gap = word[31:8];
                idle(gap);
                tick(1'b1, word[7:0], col[9:0], tag);
                if ((line == reset_line) && (col == reset_col))
                    break;
            end
            if (line == reset_line) begin
                idle(control[3]);
                @(negedge clk);
                rst_n = 1'b0;
                res_valid = 1'b0;
                idle(3);
                rst_n = 1'b1;
                segment = 1;
                beat = control[4];
                beat_end = control[4] + control[5];
                image = control[6];
                image_end = control[6] + control[7];
                fit_lines = 0;
                first = 1;
            end
        end
        idle(3000);

        if (beat != beat_end)
            fail($sformatf("%0d beats received, %0d expected", beat, beat_end));
        if (init_checks != ((reset_line < 0) ? 1 : 2))
            fail($sformatf("%0d init images checked", init_checks));
        if (image != image_end)
            fail($sformatf("%0d fit images checked, %0d expected", image, image_end));
        $display("case %s: %0d beats, %0d fit images, %0d cycles", case_dir, beat, image, cycle);
        $display("fit cycles per line: solve line %0d, other line %0d; least slack to pf_start %0d",
                 worst_solve, worst_plain, least_slack);
        if (errors != 0)
            $fatal(1, "FAIL: %0d errors", errors);
        $display("PASS");
        $finish;
    end

    always @(posedge clk) begin
        if (pf_start)
            first_pf <= 0;
        if (!rst_n)
            first_pf <= 1;
    end

endmodule
