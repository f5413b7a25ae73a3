module dss_corr_fetch #(
    parameter LANES = 9,
    parameter ROWS = (LANES + 16) / 9
) (
    input  wire              clk,
    input  wire              rst_n,
    input  wire              scan_en,
    input  wire              start,
    input  wire [15:0]       last_line,
    input  wire [15:0]       lines_in,
    input  wire [5:0]        lines_position,
    input  wire              lines_valid,
    input  wire              pop,
    input  wire              line_move,
    output wire              band_read0_en,
    output wire [8:0]        band_read0_addr,
    input  wire [31:0]       band_read0_data,
    output wire              band_read1_en,
    output wire [8:0]        band_read1_addr,
    input  wire [31:0]       band_read1_data,
    output reg  [ROWS-1:0]   stream_write,
    output reg  [ROWS-1:0]   stream_from,
    output reg  [ROWS-1:0]   ahead_write,
    output reg  [ROWS-1:0]   ahead_from,
    output reg  [2*ROWS-1:0] ahead_index,
    output reg  [31:0]       band_word0,
    output reg  [31:0]       band_word1
);

    localparam integer PASSES = (81 + LANES - 1) / LANES;
    localparam integer LAST = PASSES - 1;
    localparam [3:0] LAST_PASS = LAST[3:0];

    localparam [2:0] F_IDLE = 3'd0;
    localparam [2:0] F_BASE = 3'd1;
    localparam [2:0] F_SETUP = 3'd2;
    localparam [2:0] F_ROWS = 3'd3;
    localparam [2:0] F_CHECK = 3'd4;
    localparam [2:0] F_RUN = 3'd5;

    // a band RAM line position counts lines modulo 56: parity selects the RAM, the rest the slot
    function [5:0] next_position;
        input [5:0] position;
        begin
            next_position = position == 6'd55 ? 6'd0 : position + 6'd1;
        end
    endfunction

    function [5:0] add_position;
        input [5:0] position;
        input [3:0] step;
        reg [6:0] sum;
        begin
            sum = {1'b0, position} + {3'd0, step};
            add_position = sum >= 7'd56 ? sum[5:0] - 6'd56 : sum[5:0];
        end
    endfunction

    reg  [2:0]        fetch_state;
    reg  [3:0]        fetch_pass;
    reg  [15:0]       search_last;
    reg  [5:0]        span;
    reg  [5:0]        latched_position;
    reg  [5:0]        base_position;
    reg  [5:0]        pass_position;
    reg  [15:0]       need_line;
    reg               lines_ok;
    reg  [ROWS-1:0]   pass_rows;
    reg  [1:0]        phase;
    wire [15:0]       line_gap;
    wire [15:0]       start_gap;
    wire [3:0]        row_span;

    reg  [3:0]        stream_line;
    reg  [4:0]        stream_word;
    reg  [ROWS-1:0]   stream_pending;
    reg  [1:0]        stream_count;
    reg  [6*ROWS-1:0] stream_position;
    wire [ROWS-1:0]   stream_left;
    wire              stream_end;
    wire              stream_allocate;
    wire              stream_done;

    reg  [3:0]        ahead_line;
    reg  [1:0]        ahead_word;
    reg  [1:0]        ahead_current;
    reg  [ROWS-1:0]   ahead_pending;
    reg               ahead_wait;
    reg               ahead_done;
    reg  [6*ROWS-1:0] ahead_position;
    wire [ROWS-1:0]   ahead_left;
    wire              ahead_allocate;
    wire              ahead_complete;

    reg  [ROWS-1:0]   stream_pick [0:1];
    reg  [ROWS-1:0]   ahead_pick [0:1];
    reg  [1:0]        pick_found;
    reg  [1:0]        pick_ahead_next;
    reg  [3:0]        pick_row_next;
    reg  [3:0]        pick_index_next;
    reg  [9:0]        pick_slot_next;
    reg  [9:0]        pick_word_next;

    reg  [1:0]        pick_valid;
    reg  [1:0]        pick_ahead;
    reg  [3:0]        pick_row;
    reg  [3:0]        pick_index;
    reg  [9:0]        pick_slot;
    reg  [9:0]        pick_word;
    reg  [1:0]        read_en;
    reg  [17:0]       read_addr;
    reg  [5:0]        tag_request [0:1];
    reg  [5:0]        tag_wait [0:1];
    reg  [5:0]        tag_macro [0:1];
    reg  [5:0]        tag_data [0:1];
    reg  [5:0]        tag_word [0:1];
    wire              word0_clk;
    wire              word1_clk;

    // pass geometry: pass n holds offsets n*LANES to n*LANES+LANES-1, up to 80
    wire [16*4-1:0] first_table;
    wire [16*4-1:0] last_table;
    wire [3:0]      first_row;
    wire [3:0]      last_row;

    genvar pass;
    generate
        for (pass = 0; pass < 16; pass = pass + 1) begin : g_pass
            localparam integer OFFSET = pass * LANES;
            localparam integer HIGHEST = OFFSET + LANES - 1 > 80 ? 80 : OFFSET + LANES - 1;
            localparam integer FIRST = OFFSET / 9;
            localparam integer FINAL = HIGHEST / 9;

            assign first_table[4*pass +: 4] = FIRST[3:0];
            assign last_table[4*pass +: 4] = FINAL[3:0];
        end
    endgenerate

    assign first_row = first_table[4*fetch_pass +: 4];
    assign last_row = last_table[4*fetch_pass +: 4];

    // search and pass set-up
    assign start_gap = lines_in - last_line;
    assign line_gap = lines_in - need_line;
    assign row_span = last_row - first_row;

    always @(posedge clk or negedge rst_n) begin : setup
        integer row;

        if (!rst_n) begin
            fetch_state <= F_IDLE;
            fetch_pass <= 4'd0;
            search_last <= 16'd0;
            span <= 6'd0;
            latched_position <= 6'd0;
            base_position <= 6'd0;
            pass_position <= 6'd0;
            need_line <= 16'd0;
            pass_rows <= {ROWS{1'b0}};
            lines_ok <= 1'b0;
        end else begin
            lines_ok <= lines_valid && line_gap < 16'h8000;
            case (fetch_state)
                F_IDLE: begin
                    if (start) begin
                        // line B - 19 lies span lines below the newest line in
                        search_last <= last_line;
                        span <= lines_in[5:0] - last_line[5:0] + 6'd19;
                        latched_position <= lines_position;
                        fetch_pass <= 4'd0;
                        fetch_state <= F_BASE;
                    end
                end
                F_BASE: begin
                    if (latched_position >= span)
                        base_position <= latched_position - span;
                    else
                        base_position <= latched_position + 6'd56 - span;
                    fetch_state <= F_SETUP;
                end
                F_SETUP: begin
                    pass_position <= add_position(base_position, first_row);
                    need_line <= search_last + {12'd0, last_row} - 16'd4;
                    for (row = 0; row < ROWS; row = row + 1)
                        pass_rows[row] <= row[3:0] <= row_span;
                    fetch_state <= F_ROWS;
                end
                F_ROWS: begin
                    fetch_state <= F_CHECK;
                end
                F_CHECK: begin
                    // lines B - 19 up to lines_in were written since reset, because the first patch
                    // after a reset is never searched (B >= 31); a search starts with lines_in at
                    // B - 4 or later, line B - 19 is overwritten only by line B + 37, and the swath
                    // holds line B + 28 until the result is known
                    if (lines_ok)
                        fetch_state <= F_RUN;
                end
                F_RUN: begin
                    if (stream_done && ahead_done) begin
                        if (fetch_pass == LAST_PASS) begin
                            fetch_state <= F_IDLE;
                        end else begin
                            fetch_pass <= fetch_pass + 4'd1;
                            fetch_state <= F_SETUP;
                        end
                    end
                end
                default: begin
                    fetch_state <= F_IDLE;
                end
            endcase
        end
    end

    // the request registers leave every fourth cycle of each band RAM to the capture
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            phase <= 2'd0;
        else
            phase <= phase + 2'd1;
    end

    // stream words 3 to 17 of each line, at most three ahead of the window
    assign stream_left = stream_pending & ~(stream_pick[0] | stream_pick[1]);
    assign stream_end = stream_line == 4'd15 && stream_word == 5'd17;
    assign stream_allocate = fetch_state == F_RUN && !stream_end && stream_left == {ROWS{1'b0}} && (stream_count != 2'd3 || pop);
    assign stream_done = stream_end && stream_pending == {ROWS{1'b0}};

    always @(posedge clk or negedge rst_n) begin : stream
        integer row;

        if (!rst_n) begin
            stream_line <= 4'd0;
            stream_word <= 5'd0;
            stream_pending <= {ROWS{1'b0}};
            stream_count <= 2'd0;
            stream_position <= {(6*ROWS){1'b0}};
        end else begin
            if (stream_allocate && !pop)
                stream_count <= stream_count + 2'd1;
            else if (pop && !stream_allocate)
                stream_count <= stream_count - 2'd1;
            stream_pending <= stream_allocate ? pass_rows : stream_left;
            if (fetch_state == F_ROWS) begin
                stream_line <= 4'd0;
                stream_word <= 5'd2;
                for (row = 0; row < ROWS; row = row + 1)
                    stream_position[6*row +: 6] <= add_position(pass_position, row[3:0]);
            end else if (stream_allocate) begin
                if (stream_word == 5'd17) begin
                    stream_line <= stream_line + 4'd1;
                    stream_word <= 5'd3;
                    for (row = 0; row < ROWS - 1; row = row + 1)
                        stream_position[6*row +: 6] <= stream_position[6*(row+1) +: 6];
                    stream_position[6*(ROWS-1) +: 6] <= next_position(stream_position[6*(ROWS-1) +: 6]);
                end else begin
                    stream_word <= stream_word + 5'd1;
                end
            end
        end
    end

    // words 0 to 2 of the next line, fetched once the window has taken the previous ones
    assign ahead_left = ahead_pending & ~(ahead_pick[0] | ahead_pick[1]);
    assign ahead_allocate = fetch_state == F_RUN && !ahead_wait && !ahead_done && ahead_word != 2'd3 && ahead_left == {ROWS{1'b0}};
    assign ahead_complete = fetch_state == F_RUN && !ahead_wait && !ahead_done && ahead_word == 2'd3 && ahead_left == {ROWS{1'b0}};

    always @(posedge clk or negedge rst_n) begin : ahead
        integer row;

        if (!rst_n) begin
            ahead_line <= 4'd0;
            ahead_word <= 2'd0;
            ahead_current <= 2'd0;
            ahead_pending <= {ROWS{1'b0}};
            ahead_wait <= 1'b0;
            ahead_done <= 1'b0;
            ahead_position <= {(6*ROWS){1'b0}};
        end else begin
            ahead_pending <= ahead_allocate ? pass_rows : ahead_left;
            if (ahead_allocate) begin
                ahead_current <= ahead_word;
                ahead_word <= ahead_word + 2'd1;
            end
            if (ahead_complete)
                ahead_wait <= 1'b1;
            else if (line_move)
                ahead_wait <= 1'b0;
            if (fetch_state == F_ROWS) begin
                ahead_line <= 4'd0;
                ahead_word <= 2'd0;
                ahead_done <= 1'b0;
                for (row = 0; row < ROWS; row = row + 1)
                    ahead_position[6*row +: 6] <= add_position(pass_position, row[3:0]);
            end else if (ahead_complete) begin
                if (ahead_line == 4'd15) begin
                    ahead_done <= 1'b1;
                end else begin
                    ahead_line <= ahead_line + 4'd1;
                    ahead_word <= 2'd0;
                    for (row = 0; row < ROWS - 1; row = row + 1)
                        ahead_position[6*row +: 6] <= ahead_position[6*(row+1) +: 6];
                    ahead_position[6*(ROWS-1) +: 6] <= next_position(ahead_position[6*(ROWS-1) +: 6]);
                end
            end
        end
    end

    // one pick per band RAM and cycle, stream words first
    always @(*) begin : pick
        integer ram;
        integer row;

        for (ram = 0; ram < 2; ram = ram + 1) begin
            stream_pick[ram] = {ROWS{1'b0}};
            ahead_pick[ram] = {ROWS{1'b0}};
            pick_found[ram] = 1'b0;
            pick_ahead_next[ram] = 1'b0;
            pick_row_next[2*ram +: 2] = 2'd0;
            pick_index_next[2*ram +: 2] = 2'd0;
            pick_slot_next[5*ram +: 5] = 5'd0;
            pick_word_next[5*ram +: 5] = 5'd0;
            if (phase != 2'd1) begin
                for (row = 0; row < ROWS; row = row + 1) begin
                    if (!pick_found[ram] && stream_pending[row] && stream_position[6*row] == ram[0]) begin
                        stream_pick[ram][row] = 1'b1;
                        pick_found[ram] = 1'b1;
                        pick_row_next[2*ram +: 2] = row[1:0];
                        pick_slot_next[5*ram +: 5] = stream_position[6*row+1 +: 5];
                        pick_word_next[5*ram +: 5] = stream_word;
                    end
                end
                for (row = 0; row < ROWS; row = row + 1) begin
                    if (!pick_found[ram] && ahead_pending[row] && ahead_position[6*row] == ram[0]) begin
                        ahead_pick[ram][row] = 1'b1;
                        pick_found[ram] = 1'b1;
                        pick_ahead_next[ram] = 1'b1;
                        pick_row_next[2*ram +: 2] = row[1:0];
                        pick_index_next[2*ram +: 2] = ahead_current;
                        pick_slot_next[5*ram +: 5] = ahead_position[6*row+1 +: 5];
                        pick_word_next[5*ram +: 5] = {3'd0, ahead_current};
                    end
                end
            end
        end
    end

    // pick, then address, then the wrapper
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_valid <= 2'd0;
            read_en <= 2'd0;
        end else begin
            pick_valid <= pick_found;
            read_en <= pick_valid;
        end
    end

    always @(posedge clk) begin : request
        integer ram;

        pick_ahead <= pick_ahead_next;
        pick_row <= pick_row_next;
        pick_index <= pick_index_next;
        pick_slot <= pick_slot_next;
        pick_word <= pick_word_next;
        for (ram = 0; ram < 2; ram = ram + 1)
            read_addr[9*ram +: 9] <= {pick_slot[5*ram +: 5], 4'd0} + {3'd0, pick_slot[5*ram +: 5], 1'b0} + {4'd0, pick_word[5*ram +: 5]};
    end

    assign band_read0_en = read_en[0];
    assign band_read0_addr = read_addr[8:0];
    assign band_read1_en = read_en[1];
    assign band_read1_addr = read_addr[17:9];

    // destination of each read, {valid, ahead, row, index}, until its data is registered
    always @(posedge clk or negedge rst_n) begin : tags
        integer ram;

        if (!rst_n) begin
            for (ram = 0; ram < 2; ram = ram + 1) begin
                tag_request[ram] <= 6'd0;
                tag_wait[ram] <= 6'd0;
                tag_macro[ram] <= 6'd0;
                tag_data[ram] <= 6'd0;
                tag_word[ram] <= 6'd0;
            end
        end else begin
            for (ram = 0; ram < 2; ram = ram + 1) begin
                tag_request[ram] <= {pick_valid[ram], pick_ahead[ram], pick_row[2*ram +: 2], pick_index[2*ram +: 2]};
                tag_wait[ram] <= tag_request[ram];
                tag_macro[ram] <= tag_wait[ram];
                tag_data[ram] <= tag_macro[ram];
                tag_word[ram] <= tag_data[ram];
            end
        end
    end

    // read data straight into one register per RAM, then to the rows
    dss_clock_gate u_word0_gate (
        .clk       (clk),
        .enable    (tag_data[0][5]),
        .scan_en   (scan_en),
        .gated_clk (word0_clk)
    );

    dss_clock_gate u_word1_gate (
        .clk       (clk),
        .enable    (tag_data[1][5]),
        .scan_en   (scan_en),
        .gated_clk (word1_clk)
    );

    always @(posedge word0_clk) begin
        band_word0 <= band_read0_data;
    end

    always @(posedge word1_clk) begin
        band_word1 <= band_read1_data;
    end

    always @(*) begin : destination
        integer row;
        integer ram;

        for (row = 0; row < ROWS; row = row + 1) begin
            stream_write[row] = 1'b0;
            stream_from[row] = 1'b0;
            ahead_write[row] = 1'b0;
            ahead_from[row] = 1'b0;
            ahead_index[2*row +: 2] = 2'd0;
            for (ram = 0; ram < 2; ram = ram + 1) begin
                if (tag_word[ram][5] && tag_word[ram][3:2] == row[1:0]) begin
                    if (tag_word[ram][4]) begin
                        ahead_write[row] = 1'b1;
                        ahead_from[row] = ram[0];
                        ahead_index[2*row +: 2] = tag_word[ram][1:0];
                    end else begin
                        stream_write[row] = 1'b1;
                        stream_from[row] = ram[0];
                    end
                end
            end
        end
    end

    always @(posedge clk) begin
        if (start)
            assert (fetch_state == F_IDLE && lines_valid && start_gap + 16'd19 <= 16'd55);
        if (pop)
            assert (stream_count != 2'd0);
        if (line_move)
            assert (ahead_wait && !ahead_complete);
    end

endmodule
