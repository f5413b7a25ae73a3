module dss_peak (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        search_begin,
    input  wire [15:0] search_last,
    input  wire [17:0] search_sr,
    input  wire [25:0] search_srr,
    input  wire        search_skip,
    input  wire        pass_done,
    input  wire [6:0]  pass_first,
    input  wire [3:0]  pass_count,
    input  wire        search_end,
    output wire        peak_idle,
    output reg         psum_req,
    output reg         psum_we,
    output reg  [7:0]  psum_addr,
    output wire [31:0] psum_wdata,
    input  wire        psum_gnt,
    input  wire        psum_rvalid,
    input  wire [31:0] psum_rdata,
    output reg         result_valid,
    output reg         result_registered,
    output reg  [7:0]  result_dx,
    output reg  [7:0]  result_dy,
    output wire [31:0] result_score,
    output reg         result_flat,
    output reg         result_nopeak,
    output reg  [15:0] result_last
);

    localparam FRONT_IDLE = 3'd0;
    localparam FRONT_VR = 3'd1;
    localparam FRONT_VR_WAIT = 3'd2;
    localparam FRONT_FETCH = 3'd3;
    localparam FRONT_PRODUCT_N = 3'd4;
    localparam FRONT_PRODUCT_V = 3'd5;
    localparam FRONT_WAIT_V = 3'd6;
    localparam FRONT_SQUARE = 3'd7;

    localparam TAG_VR = 2'd0;
    localparam TAG_N = 2'd1;
    localparam TAG_V = 2'd2;
    localparam TAG_SQUARE = 2'd3;

    localparam BACK_IDLE = 2'd0;
    localparam BACK_DIVIDE = 2'd1;
    localparam BACK_PICK = 2'd2;

    localparam TAIL_IDLE = 4'd0;
    localparam TAIL_START = 4'd1;
    localparam TAIL_FETCH = 4'd2;
    localparam TAIL_DIFFERENCE = 4'd3;
    localparam TAIL_SUM = 4'd4;
    localparam TAIL_ABSOLUTE = 4'd5;
    localparam TAIL_LOAD = 4'd6;
    localparam TAIL_DIVIDE = 4'd7;
    localparam TAIL_RESULT = 4'd8;

    reg        busy;
    reg        ended;
    reg [6:0]  available;

    reg [2:0]  front_state;
    reg [6:0]  front_offset;
    reg [7:0]  front_word;
    reg [1:0]  fetch_count;

    reg [3:0]  stage_valid;
    reg [1:0]  stage_tag0;
    reg [1:0]  stage_tag1;
    reg [1:0]  stage_tag2;
    reg [1:0]  stage_tag3;
    reg        difference_valid;
    reg [1:0]  difference_tag;
    reg        flat;

    reg        square_pending;
    reg        hold_valid;
    reg [1:0]  back_state;
    reg        write_pending;
    reg [1:0]  read_left;

    reg [3:0]  tail_state;
    reg        axis;
    reg        neighbour_second;

    reg [25:0] sir;
    reg [17:0] si;
    reg [25:0] sii;
    reg [17:0] sr;
    reg [37:0] difference;
    reg [23:0] a;
    reg        numerator_negative;
    reg [16:0] vh;

    reg        back_zero;
    reg        back_negative;
    reg [3:0]  back_column;
    reg [3:0]  back_row;
    reg [7:0]  back_word;
    reg [31:0] back_score;

    reg [31:0] best_score;
    reg [3:0]  best_column;
    reg [3:0]  best_row;
    reg [7:0]  best_word;

    reg [7:0]  read_address;
    reg [7:0]  read_next;

    reg [35:0] tail_a;
    reg [35:0] tail_b;
    reg        e_negative;
    reg [4:0]  fraction_x;
    reg [4:0]  fraction_y;

    wire       unit_clk;
    wire       multiplier_clk;
    wire       divider_clk;

    // search control

    wire begin_search = search_begin && !search_skip && !busy;

    wire write_busy = write_pending || (psum_req && psum_we);
    wire front_done = (front_state == FRONT_IDLE) && (front_offset == available) && !square_pending;
    wire tail_begin = busy && ended && (tail_state == TAIL_IDLE) && front_done && !hold_valid
                      && (back_state == BACK_IDLE) && !write_busy;

    assign peak_idle = !busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ended <= 1'b0;
            available <= 7'd0;
        end else begin
            if (begin_search) begin
                busy <= 1'b1;
                ended <= 1'b0;
                available <= 7'd0;
            end else if (tail_state == TAIL_RESULT) begin
                busy <= 1'b0;
            end

            if (busy && pass_done) begin
                available <= pass_first + {3'd0, pass_count};
            end

            if (busy && search_end) begin
                ended <= 1'b1;
            end
        end
    end

    // the sequencer starts a search only when this unit is idle
    always @(posedge clk) begin
        if (busy) begin
            assert (!(search_begin && !search_skip));
        end
    end

    // clock gates

    wire multiplier_start;

    dss_clock_gate u_unit_gate (
        .clk       (clk),
        .enable    (busy || begin_search),
        .scan_en   (scan_en),
        .gated_clk (unit_clk)
    );

    dss_clock_gate u_multiplier_gate (
        .clk       (clk),
        .enable    (multiplier_start || stage_valid[0] || stage_valid[1] || stage_valid[2]),
        .scan_en   (scan_en),
        .gated_clk (multiplier_clk)
    );

    wire divider_load;
    wire divider_busy;

    dss_clock_gate u_divider_gate (
        .clk       (clk),
        .enable    (divider_load || divider_busy),
        .scan_en   (scan_en),
        .gated_clk (divider_clk)
    );

    // front: fetch the three sums, then N, V, A and A * A; the square stays in the multiplier's
    // product register until the divider takes it, so the next offset's products wait for that

    wire offset_ready = busy && (front_offset != available);
    wire read_start_front = (front_state == FRONT_IDLE) && offset_ready;
    wire fetch_data = (front_state == FRONT_FETCH) && psum_rvalid;
    wire product_free = !hold_valid && !square_pending;
    wire numerator_start = (front_state == FRONT_PRODUCT_N) && product_free;
    wire square_start = (front_state == FRONT_SQUARE);
    wire product_valid = stage_valid[3];
    wire product_square = product_valid && (stage_tag3 == TAG_SQUARE);
    wire v_done = difference_valid && (difference_tag == TAG_V);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            front_state <= FRONT_IDLE;
            front_offset <= 7'd0;
            front_word <= 8'd0;
            fetch_count <= 2'd0;
        end else if (begin_search) begin
            front_state <= FRONT_VR;
            front_offset <= 7'd0;
            front_word <= 8'd0;
        end else begin
            case (front_state)
                FRONT_VR: begin
                    front_state <= FRONT_VR_WAIT;
                end

                FRONT_VR_WAIT: begin
                    if (difference_valid) begin
                        front_state <= FRONT_IDLE;
                    end
                end

                FRONT_FETCH: begin
                    if (psum_rvalid) begin
                        fetch_count <= fetch_count + 2'd1;
                        if (fetch_count == 2'd2) begin
                            front_state <= FRONT_PRODUCT_N;
                        end
                    end
                end

                FRONT_PRODUCT_N: begin
                    if (numerator_start) begin
                        front_state <= FRONT_PRODUCT_V;
                    end
                end

                FRONT_PRODUCT_V: begin
                    front_state <= FRONT_WAIT_V;
                end

                FRONT_WAIT_V: begin
                    if (v_done) begin
                        front_state <= FRONT_SQUARE;
                    end
                end

                FRONT_SQUARE: begin
                    front_state <= FRONT_IDLE;
                    front_offset <= front_offset + 7'd1;
                    front_word <= front_word + 8'd3;
                end

                FRONT_IDLE: begin
                    if (read_start_front) begin
                        front_state <= FRONT_FETCH;
                        fetch_count <= 2'd0;
                    end
                end
            endcase
        end
    end

    // sums of the offset, or SR and SRR for VR
    always @(posedge unit_clk) begin
        if (begin_search) begin
            sir <= search_srr;
            si <= search_sr;
            sr <= search_sr;
        end else if (fetch_data) begin
            if (fetch_count == 2'd0) begin
                sir <= psum_rdata[25:0];
            end

            if (fetch_count == 2'd1) begin
                si <= psum_rdata[17:0];
            end

            if (fetch_count == 2'd2) begin
                sii <= psum_rdata[25:0];
            end
        end
    end

    // multiplier operands
    reg [23:0] operand_a;
    reg [23:0] operand_b;
    reg [1:0]  start_tag;

    assign multiplier_start = (front_state == FRONT_VR) || numerator_start
                              || (front_state == FRONT_PRODUCT_V) || square_start;

    always @(*) begin
        operand_a = {6'd0, si};
        operand_b = {6'd0, sr};
        start_tag = TAG_N;
        if (front_state == FRONT_VR) begin
            start_tag = TAG_VR;
        end

        if (front_state == FRONT_PRODUCT_V) begin
            operand_b = {6'd0, si};
            start_tag = TAG_V;
        end

        if (front_state == FRONT_SQUARE) begin
            operand_a = a;
            operand_b = a;
            start_tag = TAG_SQUARE;
        end
    end

    wire [47:0] product;

    dss_peak_multiplier u_multiplier (
        .clk       (multiplier_clk),
        .operand_a (operand_a),
        .operand_b (operand_b),
        .product   (product)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 4'd0;
            stage_tag0 <= TAG_VR;
            stage_tag1 <= TAG_VR;
            stage_tag2 <= TAG_VR;
            stage_tag3 <= TAG_VR;
            difference_valid <= 1'b0;
            difference_tag <= TAG_VR;
        end else begin
            stage_valid <= {stage_valid[2:0], multiplier_start};
            stage_tag0 <= start_tag;
            stage_tag1 <= stage_tag0;
            stage_tag2 <= stage_tag1;
            stage_tag3 <= stage_tag2;
            difference_valid <= product_valid && (stage_tag3 != TAG_SQUARE);
            difference_tag <= stage_tag3;
        end
    end

    // N or V (or VR) in a stage of its own
    wire [35:0] minuend = (stage_tag3 == TAG_V) ? {sii, 10'd0} : {sir, 10'd0};

    always @(posedge unit_clk) begin
        if (product_valid && !product_square) begin
            difference <= {2'd0, minuend} - {2'd0, product[35:0]};
        end
    end

    // A = |N >>> 12| limited to 24 bits, Vh = V >> 20
    wire [25:0] nh = difference[37:12];
    wire [25:0] nh_magnitude = nh[25] ? (~nh + 26'd1) : nh;

    always @(posedge unit_clk) begin
        if (difference_valid && (difference_tag == TAG_N)) begin
            a <= (nh_magnitude[25:24] != 2'd0) ? 24'hffffff : nh_magnitude[23:0];
            numerator_negative <= nh[25];
        end

        if (v_done) begin
            vh <= difference[36:20];
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flat <= 1'b0;
        end else if (difference_valid && (difference_tag == TAG_VR)) begin
            flat <= (difference == 38'd0);
        end
    end

    // hand-over to the divider, once the last score is on its way to the RAM
    wire back_take = (back_state == BACK_IDLE) && hold_valid && !write_busy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else if (begin_search) begin
            square_pending <= 1'b0;
            hold_valid <= 1'b0;
        end else begin
            if (square_start) begin
                square_pending <= 1'b1;
            end else if (product_square) begin
                square_pending <= 1'b0;
            end

            if (product_square) begin
                hold_valid <= 1'b1;
            end else if (back_take) begin
                hold_valid <= 1'b0;
            end
        end
    end

    // back: Q = floor(A * A / Vh), the score, its write and the peak pick

    wire tail_load;

    assign divider_load = (back_take && (vh != 17'd0)) || tail_load;

    wire        divider_saturated;
    wire [30:0] divider_quotient;

    dss_peak_divider u_divider (
        .clk            (divider_clk),
        .rst_n          (rst_n),
        .load           (divider_load),
        .load_remainder (tail_load ? tail_b[34:0] : {18'd0, product[47:31]}),
        .load_dividend  (tail_load ? 31'd0 : product[30:0]),
        .load_divisor   (tail_load ? tail_a[34:0] : {18'd0, vh}),
        .load_steps     (tail_load ? 5'd3 : 5'd31),
        .busy           (divider_busy),
        .saturated      (divider_saturated),
        .quotient       (divider_quotient)
    );

    wire [31:0] quotient_limited = divider_saturated ? 32'h7fffffff : {1'b0, divider_quotient};
    wire [31:0] score_value = back_zero ? 32'h80000000
                              : (back_negative ? (~quotient_limited + 32'd1) : quotient_limited);
    wire score_done = (back_state == BACK_DIVIDE) && !divider_busy;
    wire pick = (back_state == BACK_PICK);
    wire better = $signed(back_score) > $signed(best_score);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_state <= BACK_IDLE;
        end else if (begin_search) begin
            back_state <= BACK_IDLE;
        end else begin
            case (back_state)
                BACK_IDLE: begin
                    if (back_take) begin
                        back_state <= BACK_DIVIDE;
                    end
                end

                BACK_DIVIDE: begin
                    if (score_done) begin
                        back_state <= BACK_PICK;
                    end
                end

                BACK_PICK: begin
                    back_state <= BACK_IDLE;
                end

                default: begin
                    back_state <= BACK_IDLE;
                end
            endcase
        end
    end

    always @(posedge unit_clk) begin
        if (back_take) begin
            back_zero <= (vh == 17'd0);
            back_negative <= numerator_negative;
        end

        if (score_done) begin
            back_score <= score_value;
        end
    end

    // running peak, ties to the lower offset
    always @(posedge unit_clk) begin
        if (begin_search) begin
            best_score <= 32'h80000000;
            best_column <= 4'd0;
            best_row <= 4'd0;
            best_word <= 8'd0;
        end else if (pick && better) begin
            best_score <= back_score;
            best_column <= back_column;
            best_row <= back_row;
            best_word <= back_word;
        end
    end

    // partial-sum port: score writes first, then reads

    wire port_free = !psum_req || psum_gnt;
    wire issue_write = port_free && write_pending;
    wire issue_read = port_free && !write_pending && (read_left != 2'd0);
    wire read_start_tail = (tail_state == TAIL_START);

    assign psum_wdata = back_score;

    wire [7:0] minus_word = axis ? ((best_row == 4'd0) ? best_word : best_word - 8'd27)
                                 : ((best_column == 4'd0) ? best_word : best_word - 8'd3);
    wire [7:0] plus_word = axis ? ((best_row == 4'd8) ? best_word : best_word + 8'd27)
                                : ((best_column == 4'd8) ? best_word : best_word + 8'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_req <= 1'b0;
            psum_we <= 1'b0;
            write_pending <= 1'b0;
            read_left <= 2'd0;
        end else if (begin_search) begin
            psum_req <= 1'b0;
            psum_we <= 1'b0;
            write_pending <= 1'b0;
            read_left <= 2'd0;
        end else begin
            if (issue_write) begin
                psum_req <= 1'b1;
                psum_we <= 1'b1;
            end else if (issue_read) begin
                psum_req <= 1'b1;
                psum_we <= 1'b0;
            end else if (port_free) begin
                psum_req <= 1'b0;
                psum_we <= 1'b0;
            end

            if (pick) begin
                write_pending <= 1'b1;
            end else if (issue_write) begin
                write_pending <= 1'b0;
            end

            if (read_start_front) begin
                read_left <= 2'd3;
            end else if (read_start_tail) begin
                read_left <= 2'd2;
            end else if (issue_read) begin
                read_left <= read_left - 2'd1;
            end
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            psum_addr <= 8'd0;
        end else if (issue_write) begin
            psum_addr <= back_word;
        end else if (issue_read) begin
            psum_addr <= read_address;
        end
    end

    always @(posedge unit_clk) begin
        if (read_start_front) begin
            read_address <= front_word;
            read_next <= front_word + 8'd1;
        end else if (read_start_tail) begin
            read_address <= minus_word;
            read_next <= plus_word;
        end else if (issue_read) begin
            read_address <= read_next;
            read_next <= read_next + 8'd1;
        end
    end

    // position of the offset in the back, which moves on when its score write is issued
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            back_column <= 4'd0;
            back_row <= 4'd0;
            back_word <= 8'd0;
        end else if (begin_search) begin
            back_column <= 4'd0;
            back_row <= 4'd0;
            back_word <= 8'd0;
        end else if (issue_write) begin
            back_word <= back_word + 8'd3;
            if (back_column == 4'd8) begin
                back_column <= 4'd0;
                back_row <= back_row + 4'd1;
            end else begin
                back_column <= back_column + 4'd1;
            end
        end
    end

    // tail: neighbour scores and the two parabolas

    wire edge_position = axis ? ((best_row == 4'd0) || (best_row == 4'd8))
                              : ((best_column == 4'd0) || (best_column == 4'd8));
    wire denominator_positive = !tail_a[35] && (tail_a != 36'd0);
    wire tail_skip = (tail_state == TAIL_LOAD) && (edge_position || !denominator_positive);
    wire tail_fraction = ((tail_state == TAIL_DIVIDE) && !divider_busy) || tail_skip;
    wire neighbour_data = (tail_state == TAIL_FETCH) && psum_rvalid;

    assign tail_load = (tail_state == TAIL_LOAD) && !edge_position && denominator_positive;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tail_state <= TAIL_IDLE;
            axis <= 1'b0;
            neighbour_second <= 1'b0;
        end else if (begin_search) begin
            tail_state <= TAIL_IDLE;
            axis <= 1'b0;
            neighbour_second <= 1'b0;
        end else begin
            case (tail_state)
                TAIL_IDLE: begin
                    if (tail_begin) begin
                        tail_state <= TAIL_START;
                        axis <= 1'b0;
                    end
                end

                TAIL_START: begin
                    tail_state <= TAIL_FETCH;
                    neighbour_second <= 1'b0;
                end

                TAIL_FETCH: begin
                    if (neighbour_data) begin
                        neighbour_second <= 1'b1;
                        if (neighbour_second) begin
                            tail_state <= TAIL_DIFFERENCE;
                        end
                    end
                end

                TAIL_DIFFERENCE: begin
                    tail_state <= TAIL_SUM;
                end

                TAIL_SUM: begin
                    tail_state <= TAIL_ABSOLUTE;
                end

                TAIL_ABSOLUTE: begin
                    tail_state <= TAIL_LOAD;
                end

                TAIL_LOAD: begin
                    if (tail_skip && axis) begin
                        tail_state <= TAIL_RESULT;
                    end else if (tail_skip) begin
                        tail_state <= TAIL_START;
                        axis <= 1'b1;
                    end else begin
                        tail_state <= TAIL_DIVIDE;
                    end
                end

                TAIL_DIVIDE: begin
                    if (!divider_busy && axis) begin
                        tail_state <= TAIL_RESULT;
                    end else if (!divider_busy) begin
                        tail_state <= TAIL_START;
                        axis <= 1'b1;
                    end
                end

                TAIL_RESULT: begin
                    tail_state <= TAIL_IDLE;
                end

                default: begin
                    tail_state <= TAIL_IDLE;
                end
            endcase
        end
    end

    // one adder and two registers for the tail: a = s0 - sl and b = s0 - sr as the scores
    // arrive, then e = a - b = sr - sl, then D = 2a - e = a + b = -d, then |e|
    reg [35:0] alu_x;
    reg [35:0] alu_y;
    reg        alu_subtract;

    always @(*) begin
        alu_x = {{4{best_score[31]}}, best_score};
        alu_y = {{4{psum_rdata[31]}}, psum_rdata};
        alu_subtract = 1'b1;
        if (tail_state == TAIL_DIFFERENCE) begin
            alu_x = tail_a;
            alu_y = tail_b;
        end

        if (tail_state == TAIL_SUM) begin
            alu_x = {tail_a[34:0], 1'b0};
            alu_y = tail_b;
        end

        if (tail_state == TAIL_ABSOLUTE) begin
            alu_x = 36'd0;
            alu_y = tail_b;
        end
    end

    wire [35:0] alu_result = alu_x + (alu_y ^ {36{alu_subtract}}) + {35'd0, alu_subtract};

    wire [3:0] magnitude = divider_saturated ? 4'd8 : {1'b0, divider_quotient[2:0]};
    wire [4:0] fraction = tail_skip ? 5'd0 : (e_negative ? (5'd0 - {1'b0, magnitude}) : {1'b0, magnitude});

    always @(posedge unit_clk) begin
        if (neighbour_data && !neighbour_second) begin
            tail_a <= alu_result;
        end

        if (neighbour_data && neighbour_second) begin
            tail_b <= alu_result;
        end

        if (tail_state == TAIL_DIFFERENCE) begin
            tail_b <= alu_result;
        end

        if (tail_state == TAIL_SUM) begin
            tail_a <= alu_result;
            e_negative <= tail_b[35];
        end

        if ((tail_state == TAIL_ABSOLUTE) && e_negative) begin
            tail_b <= alu_result;
        end

        if (tail_fraction && !axis) begin
            fraction_x <= fraction;
        end

        if (tail_fraction && axis) begin
            fraction_y <= fraction;
        end
    end

    // result
    wire [3:0] peak_dx = best_column - 4'd4;
    wire [3:0] peak_dy = best_row - 4'd4;
    wire       peak_positive = !best_score[31] && (best_score != 32'd0);

    // the peak score holds from the last pick until the next search begins
    assign result_score = best_score;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            result_valid <= 1'b0;
        end else begin
            result_valid <= (tail_state == TAIL_RESULT);
        end
    end

    always @(posedge unit_clk or negedge rst_n) begin
        if (!rst_n) begin
            result_registered <= 1'b0;
            result_flat <= 1'b0;
            result_nopeak <= 1'b0;
            result_dx <= 8'd0;
            result_dy <= 8'd0;
            result_last <= 16'd0;
        end else begin
            if (begin_search) begin
                result_last <= search_last;
            end

            if (tail_state == TAIL_RESULT) begin
                result_registered <= !flat && peak_positive;
                result_flat <= flat;
                result_nopeak <= !peak_positive;
                result_dx <= {peak_dx, 4'd0} + {{3{fraction_x[4]}}, fraction_x};
                result_dy <= {peak_dy, 4'd0} + {{3{fraction_y[4]}}, fraction_y};
            end
        end
    end

endmodule
