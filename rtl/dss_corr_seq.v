module dss_corr_seq #(
    parameter LANES = 9
) (
    input  wire                   clk,
    input  wire                   rst_n,
    input  wire                   scan_en,

    input  wire                   search_req,
    input  wire                   search_bank,
    input  wire [15:0]            search_last,
    input  wire                   search_skip,
    input  wire [17:0]            search_sr,
    input  wire [25:0]            search_srr,
    output reg                    search_busy,
    output reg                    search_done,
    output reg                    done_bank,

    output reg                    search_begin,
    output reg  [15:0]            begin_last,
    output reg  [17:0]            begin_sr,
    output reg  [25:0]            begin_srr,
    output reg                    begin_skip,
    output reg                    pass_done,
    output reg  [6:0]             pass_first,
    output reg  [3:0]             pass_count,
    output reg                    search_end,
    output wire                   tail_valid,
    output wire                   tail_bank,
    output wire [4:0]             tail_lines,
    input  wire                   peak_idle,

    input  wire                   psum_req,
    input  wire                   psum_we,
    input  wire [7:0]             psum_addr,
    input  wire [31:0]            psum_wdata,
    output wire                   psum_gnt,
    output wire                   psum_rvalid,
    output wire [31:0]            psum_rdata,

    output wire                   psum_p0_en,
    output wire                   psum_p0_we,
    output wire [7:0]             psum_p0_addr,
    output wire [31:0]            psum_p0_wdata,
    input  wire [31:0]            psum_p0_rdata,

    output wire                   cref_req,
    output wire [8:0]             cref_addr,
    input  wire                   cref_gnt,
    input  wire                   cref_rvalid,
    input  wire [31:0]            cref_rdata,

    input  wire [15:0]            lines_in,
    input  wire [5:0]             lines_position,
    input  wire                   lines_valid,
    output wire                   band_read0_en,
    output wire [8:0]             band_read0_addr,
    input  wire [31:0]            band_read0_data,
    output wire                   band_read1_en,
    output wire [8:0]             band_read1_addr,
    input  wire [31:0]            band_read1_data,

    output wire [8*(LANES+8)-1:0] window,
    output wire [7:0]             ref_pixel,
    output reg  [6:0]             pass_offset,
    output reg  [3:0]             pass_column,
    output reg                    lanes_on,
    output reg                    si_enable,
    output reg                    si_first,
    output reg                    sum_enable,
    output reg                    sum_first,
    output reg                    lane_shift,
    input  wire [25:0]            lane_sir,
    input  wire [17:0]            lane_si,
    input  wire [25:0]            lane_sii
);

    localparam integer PASSES = (81 + LANES - 1) / LANES;
    localparam integer LAST = PASSES - 1;
    localparam [3:0] LAST_PASS = LAST[3:0];
    localparam integer ROWS = (LANES + 16) / 9;

    localparam [1:0] S_IDLE = 2'd0;
    localparam [1:0] S_WAIT = 2'd1;
    localparam [1:0] S_SKIP = 2'd2;
    localparam [1:0] S_RUN = 2'd3;

    localparam [1:0] W_IDLE = 2'd0;
    localparam [1:0] W_START = 2'd1;
    localparam [1:0] W_RUN = 2'd2;

    reg  [1:0]        search_state;
    reg               search_start;
    reg  [1:0]        work_state;
    reg  [3:0]        work_pass;
    reg  [3:0]        work_line;
    reg  [5:0]        work_column;
    reg               fresh;
    reg  [ROWS-1:0]   work_rows;
    reg  [3:0]        work_count;
    reg               valid_product;
    reg               first_product;
    wire [3:0]        next_pass;
    wire              word_ready;
    wire [ROWS-1:0]   row_stream_ready;
    wire [ROWS-1:0]   row_ahead_full;
    wire [ROWS-1:0]   stream_write;
    wire [ROWS-1:0]   stream_from;
    wire [ROWS-1:0]   ahead_write;
    wire [ROWS-1:0]   ahead_from;
    wire [2*ROWS-1:0] ahead_index;
    wire [31:0]       band_word0;
    wire [31:0]       band_word1;
    wire              group_end;
    wire              line_end;
    wire              pass_end;
    wire              rows_stream_ready;
    wire              rows_ahead_full;
    wire              lanes_ready;
    wire              move_start;
    wire              move_shift;
    wire              move_group;
    wire              move_next_line;
    wire              move_line;
    wire              move;
    wire              ref_pop;

    reg               engine_busy;
    reg               engine_out;
    reg  [1:0]        engine_drain;
    reg  [1:0]        word_phase;
    reg  [3:0]        lanes_left;
    reg  [7:0]        engine_addr;
    reg  [6:0]        engine_first;
    reg  [3:0]        engine_count;
    reg               engine_last;
    reg               engine_finish;
    reg               final_pass;
    reg               write_active;
    reg  [7:0]        write_addr;
    reg  [31:0]       write_word;
    reg  [2:0]        psum_read;
    wire              write_clk;

    // pass geometry: lane j of pass n holds offset n*LANES + j, idle above 80
    wire [16*7-1:0]    offset_table;
    wire [16*4-1:0]    column_table;
    wire [16*4-1:0]    count_table;
    wire [16*ROWS-1:0] rows_table;

    genvar pass;
    generate
        for (pass = 0; pass < 16; pass = pass + 1) begin : g_pass
            localparam integer OFFSET = pass * LANES;
            localparam integer HIGHEST = OFFSET + LANES - 1 > 80 ? 80 : OFFSET + LANES - 1;
            localparam integer COUNT = HIGHEST - OFFSET + 1;
            localparam integer COLUMN = OFFSET % 9;
            localparam integer SPAN = HIGHEST / 9 - OFFSET / 9;
            localparam integer ROW_MASK = SPAN == 0 ? 1 : SPAN == 1 ? 3 : 7;

            assign offset_table[7*pass +: 7] = OFFSET[6:0];
            assign column_table[4*pass +: 4] = COLUMN[3:0];
            assign count_table[4*pass +: 4] = COUNT[3:0];
            assign rows_table[ROWS*pass +: ROWS] = ROW_MASK[ROWS-1:0];
        end
    endgenerate

    // search control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_state <= S_IDLE;
            search_start <= 1'b0;
            search_busy <= 1'b0;
            search_done <= 1'b0;
            done_bank <= 1'b0;
            search_begin <= 1'b0;
            begin_last <= 16'd0;
            begin_sr <= 18'd0;
            begin_srr <= 26'd0;
            begin_skip <= 1'b0;
            search_end <= 1'b0;
        end else begin
            search_start <= 1'b0;
            search_begin <= 1'b0;
            search_end <= 1'b0;
            search_done <= 1'b0;
            case (search_state)
                S_IDLE: begin
                    if (search_req) begin
                        begin_last <= search_last;
                        begin_sr <= search_sr;
                        begin_srr <= search_srr;
                        begin_skip <= search_skip;
                        done_bank <= search_bank;
                        search_busy <= 1'b1;
                        search_state <= S_WAIT;
                    end
                end
                S_WAIT: begin
                    // a skipped search also waits, so the peak unit sees it in order
                    if (peak_idle) begin
                        search_begin <= 1'b1;
                        search_start <= !begin_skip;
                        search_state <= begin_skip ? S_SKIP : S_RUN;
                    end
                end
                S_SKIP: begin
                    search_end <= 1'b1;
                    search_done <= 1'b1;
                    search_busy <= 1'b0;
                    search_state <= S_IDLE;
                end
                default: begin
                    if (pass_done && final_pass) begin
                        search_end <= 1'b1;
                        search_done <= 1'b1;
                        search_busy <= 1'b0;
                        search_state <= S_IDLE;
                    end
                end
            endcase
        end
    end

    // lane work: one reference pixel per cycle, stalls only between groups of four
    assign group_end = work_column[1:0] == 2'd3;
    assign line_end = work_column == 6'd63;
    assign pass_end = fresh && line_end && work_line == 4'd15;
    assign rows_stream_ready = &(row_stream_ready | ~work_rows);
    assign rows_ahead_full = &(row_ahead_full | ~work_rows);
    assign move_start = work_state == W_START && rows_ahead_full && word_ready && lanes_ready;
    assign move_shift = work_state == W_RUN && !group_end;
    assign move_group = work_state == W_RUN && group_end && !line_end && word_ready && rows_stream_ready;
    assign move_next_line = work_state == W_RUN && line_end && work_line != 4'd15 && word_ready && rows_ahead_full;
    assign move_line = move_start | move_next_line;
    assign move = move_shift | move_group | move_line;
    assign ref_pop = fresh && group_end;
    assign next_pass = search_start ? 4'd0 : work_pass + 4'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            work_state <= W_IDLE;
            work_pass <= 4'd0;
            work_line <= 4'd0;
            work_column <= 6'd0;
            fresh <= 1'b0;
            work_rows <= {ROWS{1'b0}};
            work_count <= 4'd0;
            pass_offset <= 7'd0;
            pass_column <= 4'd0;
        end else begin
            fresh <= move;
            if (search_start || (pass_end && work_pass != LAST_PASS)) begin
                work_pass <= next_pass;
                work_rows <= rows_table[ROWS*next_pass +: ROWS];
                work_count <= count_table[4*next_pass +: 4];
            end
            // the lanes keep the old pass until its last products are summed
            if (move_start) begin
                pass_offset <= offset_table[7*work_pass +: 7];
                pass_column <= column_table[4*work_pass +: 4];
            end
            if (search_start) begin
                work_state <= W_START;
            end else if (pass_end) begin
                work_state <= work_pass == LAST_PASS ? W_IDLE : W_START;
            end else if (move_line) begin
                work_state <= W_RUN;
                work_column <= 6'd0;
                work_line <= move_start ? 4'd0 : work_line + 4'd1;
            end else if (move) begin
                work_column <= work_column + 6'd1;
            end
        end
    end

    // lane controls, each registered at its source
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lanes_on <= 1'b0;
            si_enable <= 1'b0;
            si_first <= 1'b0;
            valid_product <= 1'b0;
            first_product <= 1'b0;
            sum_enable <= 1'b0;
            sum_first <= 1'b0;
        end else begin
            lanes_on <= move | fresh | si_enable;
            si_enable <= fresh;
            si_first <= fresh && work_line == 4'd0 && work_column == 6'd0;
            valid_product <= si_enable;
            first_product <= si_first;
            sum_enable <= valid_product;
            sum_first <= first_product;
        end
    end

    // shift-out: three words per lane from lane 0, the next lane moves down every third cycle
    assign lanes_ready = !engine_busy
        || (engine_out && (lanes_left == 4'd1 || (lanes_left == 4'd2 && word_phase == 2'd2)))
        || (!engine_out && engine_drain == 2'd2 && lanes_left == 4'd1);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_busy <= 1'b0;
            engine_out <= 1'b0;
            engine_drain <= 2'd0;
            word_phase <= 2'd0;
            lanes_left <= 4'd0;
            engine_addr <= 8'd0;
            engine_first <= 7'd0;
            engine_count <= 4'd0;
            engine_last <= 1'b0;
            engine_finish <= 1'b0;
            lane_shift <= 1'b0;
            write_active <= 1'b0;
        end else begin
            engine_finish <= 1'b0;
            write_active <= engine_out;
            lane_shift <= engine_out && word_phase == 2'd1 && lanes_left != 4'd1;
            if (pass_end) begin
                engine_busy <= 1'b1;
                engine_out <= 1'b0;
                engine_drain <= 2'd0;
                word_phase <= 2'd0;
                lanes_left <= work_count;
                engine_addr <= {pass_offset, 1'b0} + {1'b0, pass_offset};
                engine_first <= pass_offset;
                engine_count <= work_count;
                engine_last <= work_pass == LAST_PASS;
            end else if (engine_busy && !engine_out) begin
                engine_drain <= engine_drain + 2'd1;
                if (engine_drain == 2'd2)
                    engine_out <= 1'b1;
            end else if (engine_out) begin
                engine_addr <= engine_addr + 8'd1;
                if (word_phase != 2'd2) begin
                    word_phase <= word_phase + 2'd1;
                end else if (lanes_left != 4'd1) begin
                    word_phase <= 2'd0;
                    lanes_left <= lanes_left - 4'd1;
                end else begin
                    engine_busy <= 1'b0;
                    engine_out <= 1'b0;
                    engine_finish <= 1'b1;
                end
            end
        end
    end

    dss_clock_gate u_write_gate (
        .clk       (clk),
        .enable    (engine_out),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk) begin
        write_addr <= engine_addr;
        case (word_phase)
            2'd0:    write_word <= {6'd0, lane_sir};
            2'd1:    write_word <= {14'd0, lane_si};
            default: write_word <= {6'd0, lane_sii};
        endcase
    end

    // pass_done follows the last write into the wrapper
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_done <= 1'b0;
            pass_first <= 7'd0;
            pass_count <= 4'd0;
            final_pass <= 1'b0;
        end else begin
            pass_done <= engine_finish;
            if (engine_finish) begin
                pass_first <= engine_first;
                pass_count <= engine_count;
                final_pass <= engine_last;
            end
        end
    end

    // partial-sum RAM: the peak unit has the port whenever no sum is written
    assign psum_gnt = psum_req && !write_active;
    assign psum_p0_en = write_active || psum_req;
    assign psum_p0_we = write_active || psum_we;
    assign psum_p0_addr = write_active ? write_addr : psum_addr;
    assign psum_p0_wdata = write_active ? write_word : psum_wdata;
    assign psum_rdata = psum_p0_rdata;
    assign psum_rvalid = psum_read[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            psum_read <= 3'd0;
        else
            psum_read <= {psum_read[1:0], psum_gnt && !psum_we};
    end

    // reference pixels
    dss_corr_reference #(
        .LANES (LANES)
    ) u_reference (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .start       (search_start),
        .bank        (done_bank),
        .pop         (ref_pop),
        .byte_select (work_column[1:0]),
        .word_ready  (word_ready),
        .ref_pixel   (ref_pixel),
        .cref_req    (cref_req),
        .cref_addr   (cref_addr),
        .cref_gnt    (cref_gnt),
        .cref_rvalid (cref_rvalid),
        .cref_rdata  (cref_rdata),
        .tail_valid  (tail_valid),
        .tail_bank   (tail_bank),
        .tail_lines  (tail_lines)
    );

    // band RAM reads for the windows
    dss_corr_fetch #(
        .LANES (LANES),
        .ROWS  (ROWS)
    ) u_fetch (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .start           (search_start),
        .last_line       (begin_last),
        .lines_in        (lines_in),
        .lines_position  (lines_position),
        .lines_valid     (lines_valid),
        .pop             (move_group),
        .line_move       (move_line),
        .band_read0_en   (band_read0_en),
        .band_read0_addr (band_read0_addr),
        .band_read0_data (band_read0_data),
        .band_read1_en   (band_read1_en),
        .band_read1_addr (band_read1_addr),
        .band_read1_data (band_read1_data),
        .stream_write    (stream_write),
        .stream_from     (stream_from),
        .ahead_write     (ahead_write),
        .ahead_from      (ahead_from),
        .ahead_index     (ahead_index),
        .band_word0      (band_word0),
        .band_word1      (band_word1)
    );

    // one window per row of the pass; row r of a pass has dy one above row r - 1
    genvar row;
    generate
        for (row = 0; row < ROWS; row = row + 1) begin : g_row
            localparam integer WIDTH = LANES + 8 - 9 * row > 9 ? 9 : LANES + 8 - 9 * row;

            dss_corr_row #(
                .WIDTH (WIDTH)
            ) u_row (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .move_shift   (move_shift && work_rows[row]),
                .move_group   (move_group && work_rows[row]),
                .move_line    (move_line && work_rows[row]),
                .stream_write (stream_write[row]),
                .stream_from  (stream_from[row]),
                .ahead_write  (ahead_write[row]),
                .ahead_from   (ahead_from[row]),
                .ahead_index  (ahead_index[2*row +: 2]),
                .band_word0   (band_word0),
                .band_word1   (band_word1),
                .window       (window[72*row +: 8*WIDTH]),
                .stream_ready (row_stream_ready[row]),
                .ahead_full   (row_ahead_full[row])
            );
        end
    endgenerate

    always @(posedge clk) begin
        if (search_req)
            assert (search_state == S_IDLE);
        if (pass_end)
            assert (!engine_busy);
        if (si_enable)
            assert (!lane_shift);
    end

endmodule
