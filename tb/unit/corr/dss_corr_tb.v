`timescale 1ns / 1ps

module dss_corr_tb;

    parameter LANES = 9;

    // 0: full rate with a 16-cycle blend burst on the reference RAM each line,
    // 1: random gaps in the swath and random stalls on the reference and partial-sum ports
    parameter MODE = 0;
    parameter SEED = 1;

    localparam LINES = 120;
    localparam PATCHES = 7;
    localparam PASSES = (81 + LANES - 1) / LANES;
    localparam BUDGET = 1024 + 32 + 3 * LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b1;
    wire scan_en = 1'b0;

    always #5 clk = !clk;

    // case data from corr_case.py
    reg [7:0]  swath [0:LINES*72-1];
    reg [31:0] reference [0:PATCHES*256-1];
    reg [31:0] patch_flags [0:PATCHES-1];
    reg [31:0] expected [0:PATCHES*243-1];

    integer errors = 0;
    integer checked = 0;
    integer cycle = 0;
    integer random_state;

    always @(posedge clk)
        cycle <= cycle + 1;

    // design
    reg         pix_valid = 1'b0;
    reg  [7:0]  pix_data = 8'd0;
    reg  [9:0]  pix_col = 10'd0;
    reg  [15:0] pix_line = 16'd0;
    reg         pix_line_start = 1'b0;
    wire [15:0] lines_in;
    wire [5:0]  lines_position;
    wire        lines_valid;
    wire        band_read0_en;
    wire [8:0]  band_read0_addr;
    wire [31:0] band_read0_data;
    wire        band_read1_en;
    wire [8:0]  band_read1_addr;
    wire [31:0] band_read1_data;
    wire        band0_p0_en;
    wire        band0_p0_we;
    wire [8:0]  band0_p0_addr;
    wire [31:0] band0_p0_wdata;
    wire [31:0] band0_p0_rdata;
    wire        band1_p0_en;
    wire        band1_p0_we;
    wire [8:0]  band1_p0_addr;
    wire [31:0] band1_p0_wdata;
    wire [31:0] band1_p0_rdata;

    reg         search_req = 1'b0;
    reg         search_bank = 1'b0;
    reg  [15:0] search_last = 16'd0;
    reg         search_skip = 1'b0;
    reg  [17:0] search_sr = 18'd0;
    reg  [25:0] search_srr = 26'd0;
    wire        search_busy;
    wire        search_done;
    wire        done_bank;
    wire        search_begin;
    wire [15:0] begin_last;
    wire [17:0] begin_sr;
    wire [25:0] begin_srr;
    wire        begin_skip;
    wire        pass_done;
    wire [6:0]  pass_first;
    wire [3:0]  pass_count;
    wire        search_end;
    reg         peak_idle = 1'b1;
    reg         psum_req = 1'b0;
    reg         psum_we = 1'b0;
    reg  [7:0]  psum_addr = 8'd0;
    reg  [31:0] psum_wdata = 32'd0;
    wire        psum_gnt;
    wire        psum_rvalid;
    wire [31:0] psum_rdata;
    wire        psum_p0_en;
    wire        psum_p0_we;
    wire [7:0]  psum_p0_addr;
    wire [31:0] psum_p0_wdata;
    wire [31:0] psum_p0_rdata;
    wire        cref_req;
    wire [8:0]  cref_addr;
    wire        cref_gnt;
    reg  [2:0]  cref_delay = 3'd0;
    wire        cref_rvalid;
    wire [31:0] cref_rdata;

    wire [8*(LANES+8)-1:0] window;
    wire [7:0]  ref_pixel;
    wire [6:0]  pass_offset;
    wire [3:0]  pass_column;
    wire        lanes_on;
    wire        si_enable;
    wire        si_first;
    wire        sum_enable;
    wire        sum_first;
    wire        lane_shift;
    wire [25:0] lane_sir;
    wire [17:0] lane_si;
    wire [25:0] lane_sii;

    dss_band_capture u_capture (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_col         (pix_col),
        .pix_line        (pix_line),
        .pix_line_start  (pix_line_start),
        .lines_in        (lines_in),
        .lines_position  (lines_position),
        .lines_valid     (lines_valid),
        .band_read0_en   (band_read0_en),
        .band_read0_addr (band_read0_addr),
        .band_read0_data (band_read0_data),
        .band_read1_en   (band_read1_en),
        .band_read1_addr (band_read1_addr),
        .band_read1_data (band_read1_data),
        .band0_p0_en     (band0_p0_en),
        .band0_p0_we     (band0_p0_we),
        .band0_p0_addr   (band0_p0_addr),
        .band0_p0_wdata  (band0_p0_wdata),
        .band0_p0_rdata  (band0_p0_rdata),
        .band1_p0_en     (band1_p0_en),
        .band1_p0_we     (band1_p0_we),
        .band1_p0_addr   (band1_p0_addr),
        .band1_p0_wdata  (band1_p0_wdata),
        .band1_p0_rdata  (band1_p0_rdata)
    );

    dss_corr_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .search_req      (search_req),
        .search_bank     (search_bank),
        .search_last     (search_last),
        .search_skip     (search_skip),
        .search_sr       (search_sr),
        .search_srr      (search_srr),
        .search_busy     (search_busy),
        .search_done     (search_done),
        .done_bank       (done_bank),
        .search_begin    (search_begin),
        .begin_last      (begin_last),
        .begin_sr        (begin_sr),
        .begin_srr       (begin_srr),
        .begin_skip      (begin_skip),
        .pass_done       (pass_done),
        .pass_first      (pass_first),
        .pass_count      (pass_count),
        .search_end      (search_end),
        .peak_idle       (peak_idle),
        .psum_req        (psum_req),
        .psum_we         (psum_we),
        .psum_addr       (psum_addr),
        .psum_wdata      (psum_wdata),
        .psum_gnt        (psum_gnt),
        .psum_rvalid     (psum_rvalid),
        .psum_rdata      (psum_rdata),
        .psum_p0_en      (psum_p0_en),
        .psum_p0_we      (psum_p0_we),
        .psum_p0_addr    (psum_p0_addr),
        .psum_p0_wdata   (psum_p0_wdata),
        .psum_p0_rdata   (psum_p0_rdata),
        .cref_req        (cref_req),
        .cref_addr       (cref_addr),
        .cref_gnt        (cref_gnt),
        .cref_rvalid     (cref_rvalid),
        .cref_rdata      (cref_rdata),
        .lines_in        (lines_in),
        .lines_position  (lines_position),
        .lines_valid     (lines_valid),
        .band_read0_en   (band_read0_en),
        .band_read0_addr (band_read0_addr),
        .band_read0_data (band_read0_data),
        .band_read1_en   (band_read1_en),
        .band_read1_addr (band_read1_addr),
        .band_read1_data (band_read1_data),
        .window          (window),
        .ref_pixel       (ref_pixel),
        .pass_offset     (pass_offset),
        .pass_column     (pass_column),
        .lanes_on        (lanes_on),
        .si_enable       (si_enable),
        .si_first        (si_first),
        .sum_enable      (sum_enable),
        .sum_first       (sum_first),
        .lane_shift      (lane_shift),
        .lane_sir        (lane_sir),
        .lane_si         (lane_si),
        .lane_sii        (lane_sii)
    );

    dss_corr_array #(
        .LANES (LANES)
    ) u_array (
        .clk         (clk),
        .scan_en     (scan_en),
        .window      (window),
        .ref_pixel   (ref_pixel),
        .pass_offset (pass_offset),
        .pass_column (pass_column),
        .lanes_on    (lanes_on),
        .si_enable   (si_enable),
        .si_first    (si_first),
        .sum_enable  (sum_enable),
        .sum_first   (sum_first),
        .lane_shift  (lane_shift),
        .lane_sir    (lane_sir),
        .lane_si     (lane_si),
        .lane_sii    (lane_sii)
    );

    dss_sram_32x512 u_band_ram0 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .p0_en    (band0_p0_en),
        .p0_we    (band0_p0_we),
        .p0_addr  (band0_p0_addr),
        .p0_wdata (band0_p0_wdata),
        .p0_rdata (band0_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    dss_sram_32x512 u_band_ram1 (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .p0_en    (band1_p0_en),
        .p0_we    (band1_p0_we),
        .p0_addr  (band1_p0_addr),
        .p0_wdata (band1_p0_wdata),
        .p0_rdata (band1_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    dss_sram_32x256 u_psum_ram (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .p0_en    (psum_p0_en),
        .p0_we    (psum_p0_we),
        .p0_addr  (psum_p0_addr),
        .p0_wdata (psum_p0_wdata),
        .p0_rdata (psum_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (8'd0),
        .p1_rdata ()
    );

    // reference RAM with a model of its port arbitration: blend, correlation, writes
    reg         blend_busy = 1'b0;
    reg  [8:0]  write_queue_addr [0:4095];
    reg  [31:0] write_queue_data [0:4095];
    integer     queue_head = 0;
    integer     queue_tail = 0;
    integer     patch_words [0:PATCHES-1];
    wire        ref_write;
    wire        ref_p0_en;
    wire [8:0]  ref_p0_addr;
    wire [31:0] ref_p0_rdata;

    assign cref_gnt = cref_req && !blend_busy;
    assign ref_write = !blend_busy && !cref_req && queue_head != queue_tail;
    assign ref_p0_en = cref_gnt || ref_write;
    assign ref_p0_addr = cref_gnt ? cref_addr : write_queue_addr[queue_head % 4096];
    assign cref_rvalid = cref_delay[2];
    assign cref_rdata = ref_p0_rdata;

    dss_sram_32x512 u_ref_ram (
        .clk      (clk),
        .rst_n    (rst_n),
        .scan_en  (scan_en),
        .p0_en    (ref_p0_en),
        .p0_we    (ref_write),
        .p0_addr  (ref_p0_addr),
        .p0_wdata (write_queue_data[queue_head % 4096]),
        .p0_rdata (ref_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata ()
    );

    always @(posedge clk) begin
        cref_delay <= {cref_delay[1:0], cref_gnt};
        if (ref_write) begin
            patch_words[(queue_head / 16) / 16] <= patch_words[(queue_head / 16) / 16] + 1;
            queue_head <= queue_head + 1;
        end
        if (MODE == 0)
            blend_busy <= (cycle % 1024) < 16;
        else
            blend_busy <= (cycle % 1024) < 16 || ($random(random_state) & 3) != 0;
    end

    // stream control model
    reg         search_ended [0:PATCHES-1];
    reg         peak_finished [0:PATCHES-1];
    integer     stream_line = 0;
    integer     stream_col = 0;
    reg         line_allowed;
    integer     word;
    integer     patch;

    always @(*) begin
        line_allowed = 1'b1;
        if (stream_col == 0) begin
            // a bank takes a new patch only after the search of its old patch has ended
            if (stream_line % 16 == 0 && stream_line / 16 >= 2 && stream_line / 16 < PATCHES)
                line_allowed = search_ended[stream_line / 16 - 2];
            // line B + 28 waits for the result of a searched patch
            if (stream_line >= 43 && (stream_line - 43) % 16 == 0 && (stream_line - 43) / 16 < PATCHES)
                if (!patch_flags[(stream_line - 43) / 16][0] && !peak_finished[(stream_line - 43) / 16])
                    line_allowed = 1'b0;
        end
    end

    always @(posedge clk) begin
        pix_valid <= 1'b0;
        pix_line_start <= 1'b0;
        if (rst_n && stream_line < LINES && line_allowed && (MODE == 0 || ($random(random_state) % 5) != 0)) begin
            pix_valid <= 1'b1;
            pix_data <= stream_col < 72 ? swath[stream_line * 72 + stream_col] : stream_col[7:0] ^ stream_line[7:0];
            pix_col <= stream_col[9:0];
            pix_line <= stream_line[15:0];
            pix_line_start <= stream_col == 0;
            if (stream_col == 0 && stream_line < PATCHES * 16) begin
                // the band line of this swath line goes into its patch's bank
                for (word = 0; word < 16; word = word + 1) begin
                    write_queue_addr[(queue_tail + word) % 4096] <= {stream_line[4], stream_line[3:0], word[3:0]};
                    write_queue_data[(queue_tail + word) % 4096] <= reference[stream_line * 16 + word];
                end
                queue_tail <= queue_tail + 16;
            end
            if (stream_col == 1023) begin
                stream_col <= 0;
                stream_line <= stream_line + 1;
            end else begin
                stream_col <= stream_col + 1;
            end
        end
    end

    // search requests, in patch order, once line B + 1 has started and the patch is written
    integer request_patch = 0;

    always @(posedge clk) begin
        search_req <= 1'b0;
        if (rst_n && request_patch < PATCHES && !search_req && !search_busy
                && stream_line * 1024 + stream_col > (16 * request_patch + 16) * 1024
                && patch_words[request_patch] == 256) begin
            search_req <= 1'b1;
            search_bank <= request_patch[0];
            search_last <= 16 * request_patch[15:0] + 16'd15;
            search_skip <= patch_flags[request_patch][0];
            search_sr <= request_patch[17:0] + 18'd100;
            search_srr <= request_patch[25:0] + 26'd200;
            request_patch <= request_patch + 1;
        end
    end

    // peak unit model: reads every sum once its pass is done, then writes a score over 3o
    integer     begin_patch = -1;
    integer     job_first [0:15];
    integer     job_count [0:15];
    integer     job_head = 0;
    integer     job_tail = 0;
    integer     read_word = 0;
    integer     read_end = 0;
    integer     score_offset = 0;
    integer     reader_state = 0;
    integer     return_addr [0:7];
    integer     return_head = 0;
    integer     return_tail = 0;
    integer     tail_count = 0;
    reg         search_running = 1'b0;
    reg         end_seen = 1'b0;

    always @(posedge clk) begin
        if (search_begin) begin
            begin_patch = begin_patch + 1;
            if (begin_last != 16 * begin_patch + 15 || begin_skip != patch_flags[begin_patch][0]
                    || begin_sr != begin_patch + 100 || begin_srr != begin_patch + 200) begin
                $display("ERROR search_begin fields for patch %0d", begin_patch);
                errors = errors + 1;
            end
            if (!peak_idle) begin
                $display("ERROR search_begin while the peak unit is busy");
                errors = errors + 1;
            end
            if (!begin_skip) begin
                peak_idle <= 1'b0;
                search_running <= 1'b1;
                end_seen <= 1'b0;
            end
        end
        if (search_end) begin
            search_ended[begin_patch] <= 1'b1;
            if (begin_skip)
                peak_finished[begin_patch] <= 1'b1;
            else
                end_seen <= 1'b1;
        end
        if (search_done && done_bank != begin_patch[0]) begin
            $display("ERROR search_done bank");
            errors = errors + 1;
        end
        if (pass_done) begin
            job_first[job_tail % 16] = pass_first;
            job_count[job_tail % 16] = pass_count;
            job_tail = job_tail + 1;
        end

        // request port: hold the request until it is granted
        if (psum_req && psum_gnt) begin
            if (!psum_we) begin
                return_addr[return_tail % 8] = psum_addr;
                return_tail = return_tail + 1;
            end
            psum_req <= 1'b0;
        end
        if (!psum_req || psum_gnt) begin
            if (reader_state == 0 && job_head != job_tail) begin
                read_word = 3 * job_first[job_head % 16];
                read_end = 3 * (job_first[job_head % 16] + job_count[job_head % 16]);
                score_offset = job_first[job_head % 16];
                reader_state = 1;
            end
            if (MODE == 1 && ($random(random_state) % 3) == 0) begin
                // leave the port idle this cycle
            end else if (reader_state == 1) begin
                psum_req <= 1'b1;
                psum_we <= 1'b0;
                psum_addr <= read_word[7:0];
                read_word = read_word + 1;
                if (read_word == read_end)
                    reader_state = 2;
            end else if (reader_state == 2) begin
                psum_req <= 1'b1;
                psum_we <= 1'b1;
                psum_addr <= 3 * score_offset[7:0];
                psum_wdata <= 32'hc0de0000 + score_offset;
                score_offset = score_offset + 1;
                if (3 * score_offset == read_end) begin
                    reader_state = 0;
                    job_head = job_head + 1;
                end
            end
        end

        if (psum_rvalid) begin
            if (return_head == return_tail) begin
                $display("ERROR partial-sum data without a request");
                errors = errors + 1;
            end else begin
                if (psum_rdata !== expected[begin_patch * 243 + return_addr[return_head % 8]]) begin
                    $display("ERROR patch %0d word %0d: read %h, expected %h", begin_patch,
                        return_addr[return_head % 8], psum_rdata, expected[begin_patch * 243 + return_addr[return_head % 8]]);
                    errors = errors + 1;
                end
                checked = checked + 1;
                return_head = return_head + 1;
            end
        end

        // tail of the search, then idle
        if (search_running && end_seen && job_head == job_tail && reader_state == 0 && !psum_req
                && return_head == return_tail) begin
            if (tail_count == 200) begin
                peak_idle <= 1'b1;
                peak_finished[begin_patch] <= 1'b1;
                search_running <= 1'b0;
                tail_count = 0;
            end else begin
                tail_count = tail_count + 1;
            end
        end
    end

    // pass timing
    integer mark = 0;
    integer passes_seen = 0;
    integer first_longest = 0;
    integer pass_longest = 0;
    integer pass_shortest = 1 << 30;
    integer interval;
    integer stalls = 0;

    // lane work waiting for a reference or window word
    always @(posedge clk)
        if (u_seq.work_state == 2'd2 && !u_seq.fresh) begin
            stalls = stalls + 1;
            if ($test$plusargs("stalls"))
                $display("stall cycle %0d pass %0d line %0d column %0d ref %0d stream %0d ahead %0d", cycle, u_seq.work_pass,
                    u_seq.work_line, u_seq.work_column, u_seq.word_ready, u_seq.rows_stream_ready, u_seq.rows_ahead_full);
        end

    always @(posedge clk) begin
        if (search_begin && !begin_skip) begin
            mark = cycle;
            passes_seen = 0;
        end
        if (pass_done) begin
            interval = cycle - mark;
            if (pass_first != passes_seen * LANES || pass_count != (81 - pass_first < LANES ? 81 - pass_first : LANES)) begin
                $display("ERROR pass %0d reports offsets %0d + %0d", passes_seen, pass_first, pass_count);
                errors = errors + 1;
            end
            if (passes_seen == 0) begin
                if (interval > first_longest)
                    first_longest = interval;
            end else begin
                if (interval > pass_longest)
                    pass_longest = interval;
                if (interval < pass_shortest)
                    pass_shortest = interval;
            end
            mark = cycle;
            passes_seen = passes_seen + 1;
        end
        if (search_end && !begin_skip && passes_seen != PASSES) begin
            $display("ERROR search ended after %0d passes", passes_seen);
            errors = errors + 1;
        end
    end

    // no RAM word is read after reset before it was written
    reg band0_written [0:511];
    reg band1_written [0:511];
    reg psum_written [0:255];
    reg ref_written [0:511];

    always @(posedge clk) begin
        if (band0_p0_en) begin
            if (band0_p0_we)
                band0_written[band0_p0_addr] <= 1'b1;
            else if (!band0_written[band0_p0_addr]) begin
                $display("ERROR band RAM 0 word %0d read before written", band0_p0_addr);
                errors = errors + 1;
            end
        end
        if (band1_p0_en) begin
            if (band1_p0_we)
                band1_written[band1_p0_addr] <= 1'b1;
            else if (!band1_written[band1_p0_addr]) begin
                $display("ERROR band RAM 1 word %0d read before written", band1_p0_addr);
                errors = errors + 1;
            end
        end
        if (psum_p0_en) begin
            if (psum_p0_we)
                psum_written[psum_p0_addr] <= 1'b1;
            else if (!psum_written[psum_p0_addr]) begin
                $display("ERROR partial-sum word %0d read before written", psum_p0_addr);
                errors = errors + 1;
            end
        end
        if (ref_p0_en) begin
            if (ref_write)
                ref_written[ref_p0_addr] <= 1'b1;
            else if (!ref_written[ref_p0_addr]) begin
                $display("ERROR reference word %0d read before written", ref_p0_addr);
                errors = errors + 1;
            end
        end
    end

    integer index;
    integer searched;
    reg [1023:0] folder;

    initial begin
        if (!$value$plusargs("case=%s", folder))
            folder = "build/corr/case";
        $readmemh({folder, "/swath.hex"}, swath);
        $readmemh({folder, "/reference.hex"}, reference);
        $readmemh({folder, "/patches.hex"}, patch_flags);
        $readmemh({folder, "/expect.hex"}, expected);
        random_state = SEED;
        searched = 0;
        for (index = 0; index < PATCHES; index = index + 1) begin
            search_ended[index] = 1'b0;
            peak_finished[index] = 1'b0;
            patch_words[index] = 0;
            if (!patch_flags[index][0])
                searched = searched + 1;
        end
        for (index = 0; index < 512; index = index + 1) begin
            band0_written[index] = 1'b0;
            band1_written[index] = 1'b0;
            ref_written[index] = 1'b0;
        end
        for (index = 0; index < 256; index = index + 1)
            psum_written[index] = 1'b0;

        // asynchronous assertion, synchronous release
        #1 rst_n = 1'b0;
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        wait (peak_finished[PATCHES-1] && stream_line == LINES);
        repeat (100) @(posedge clk);
        if (checked != searched * 243) begin
            $display("ERROR checked %0d sums, expected %0d", checked, searched * 243);
            errors = errors + 1;
        end
        if (MODE == 0 && (first_longest > BUDGET || pass_longest > BUDGET)) begin
            $display("ERROR pass over budget of %0d cycles", BUDGET);
            errors = errors + 1;
        end
        $display("LANES %0d MODE %0d: %0d searches, %0d sums checked, cycles per pass %0d to %0d, first pass %0d (budget %0d), %0d stall cycles",
            LANES, MODE, searched, checked, pass_shortest, pass_longest, first_longest, BUDGET, stalls);
        if (errors == 0)
            $display("PASS");
        else
            $display("FAIL %0d errors", errors);
        $finish;
    end

    initial begin
        #(20 * 200000);
        $display("FAIL timeout at line %0d", stream_line);
        $finish;
    end

endmodule
