module dss_column_fit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        pair_valid,
    input  wire [5:0]  pair_col,
    input  wire [7:0]  pair_x,
    input  wire [7:0]  pair_y,
    input  wire        pair_line_end,
    output reg         p0_en,
    output reg         p0_we,
    output reg  [8:0]  p0_addr,
    output reg  [31:0] p0_wdata,
    input  wire [31:0] p0_rdata,
    output reg         gain_bank,
    output reg         fit_ready,
    output reg         fit_line_done
);

    localparam F_INIT  = 3'd0;
    localparam F_IDLE  = 3'd1;
    localparam F_START = 3'd2;
    localparam F_RUN   = 3'd3;
    localparam F_TAIL  = 3'd4;
    localparam F_DONE  = 3'd5;

    reg  [2:0]  state;
    reg  [3:0]  line;
    reg  [3:0]  block;
    reg  [1:0]  slot;
    reg  [3:0]  step;
    reg         write_slot;
    reg         solver_start;
    reg  [6:0]  pair_count;

    reg  [15:0] pair_even;
    reg  [8:0]  sn;
    reg  [8:0]  base;
    reg  [7:0]  x;
    reg  [7:0]  y;
    reg  [23:0] decayed;

    reg         next_en;
    reg         next_we;
    reg  [8:0]  next_addr;
    reg  [31:0] next_wdata;
    reg         result_taken;

    wire        solve_line;
    wire [5:0]  column;
    wire        updating;
    wire        mul_update;
    wire        mul_solver;
    wire [15:0] mul_a;
    wire [15:0] mul_b;
    wire        mul_out_update;
    wire        mul_out_solver;
    wire [31:0] mul_product;
    wire        solver_req;
    wire        solver_gnt;
    wire [15:0] solver_a;
    wire [15:0] solver_b;
    wire        result_valid;
    wire [3:0]  result_column;
    wire [31:0] result_word;
    wire        solver_idle;
    wire [7:0]  read_x;
    wire [7:0]  read_y;
    wire [23:0] read_sum;
    wire [19:0] increment;
    wire [23:0] updated;
    wire [2:0]  offset;
    wire        cap_valid;
    wire        port_gclk;
    wire        pair_gclk;
    wire        update_gclk;

    // Each block of 41 cycles updates four columns, one from each group, then has one slot
    // for a solved gain word. The due group's column leads its block, so the solver gets
    // one column per block and its result is written in a later block's slot.
    assign solve_line = line[3] & line[2];
    assign column = {line[1:0] + slot, block};
    assign updating = (state == F_RUN) & ~write_slot;

    // Reads at steps 0 to 4 return at steps 4 to 8, so the pair meets the multiplier at
    // step 4 and each sum is decayed on arrival and written back at steps 6 to 9.
    assign read_x = column[0] ? p0_rdata[23:16] : p0_rdata[7:0];
    assign read_y = column[0] ? p0_rdata[31:24] : p0_rdata[15:8];
    assign read_sum = p0_rdata[23:0];
    assign increment = (step == 4'd6) ? {8'h00, x, 4'h0} :
                       (step == 4'd7) ? {8'h00, y, 4'h0} :
                       {mul_product[15:0], 4'h0};
    assign updated = decayed + {4'h0, increment};
    assign offset = (step <= 4'd4) ? step[2:0] : (step[2:0] - 3'd5);

    // shared multiplier: x*x and x*y at steps 4 and 5, the solver otherwise
    assign mul_update = updating & ((step == 4'd4) | (step == 4'd5));
    assign solver_gnt = ~mul_update;
    assign mul_solver = solver_req & solver_gnt;
    assign mul_a = (updating & (step == 4'd4)) ? {8'h00, read_x} :
                   (updating & (step == 4'd5)) ? {8'h00, x} :
                   solver_a;
    assign mul_b = (updating & (step == 4'd4)) ? {8'h00, read_x} :
                   (updating & (step == 4'd5)) ? {8'h00, y} :
                   solver_b;

    dss_fit_multiplier u_multiplier (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .in_update  (mul_update),
        .in_solver  (mul_solver),
        .a          (mul_a),
        .b          (mul_b),
        .out_update (mul_out_update),
        .out_solver (mul_out_solver),
        .product    (mul_product)
    );

    // due column sums to the solver
    assign cap_valid = updating & solve_line & (slot == 2'd0) & (step >= 4'd6);

    dss_fit_solver u_solver (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .start         (solver_start),
        .sn            (sn),
        .cap_valid     (cap_valid),
        .cap_index     (step[1:0] - 2'd2),
        .cap_value     (updated),
        .mul_req       (solver_req),
        .mul_a         (solver_a),
        .mul_b         (solver_b),
        .mul_gnt       (solver_gnt),
        .mul_done      (mul_out_solver),
        .mul_product   (mul_product),
        .result_valid  (result_valid),
        .result_column (result_column),
        .result_word   (result_word),
        .result_taken  (result_taken),
        .idle          (solver_idle)
    );

    // next port request
    always @(*) begin
        next_en = 1'b0;
        next_we = 1'b0;
        next_addr = p0_addr;
        next_wdata = 32'h00000000;
        result_taken = 1'b0;
        case (state)
            F_INIT: begin
                next_en = 1'b1;
                next_we = 1'b1;
                next_addr = p0_addr + 9'd1;
                if (next_addr[8:7] == 2'b11)
                    next_wdata = 32'd256;
            end
            F_IDLE: begin
                if (pair_valid && pair_col[0]) begin
                    next_en = 1'b1;
                    next_we = 1'b1;
                    next_addr = {4'b1010, pair_col[5:1]};
                    next_wdata = {pair_y, pair_x, pair_even};
                end
            end
            F_RUN, F_TAIL: begin
                if (updating) begin
                    next_en = 1'b1;
                    next_we = (step >= 4'd5);
                    if (step == 4'd0)
                        next_addr = {4'b1010, column[5:1]};
                    else
                        next_addr = base + {6'b000000, offset};
                    if (step == 4'd5)
                        next_wdata = {23'h000000, sn};
                    else
                        next_wdata = {8'h00, updated};
                end else if (result_valid) begin
                    next_en = 1'b1;
                    next_we = 1'b1;
                    next_addr = {2'b11, ~gain_bank, line[1:0], result_column};
                    next_wdata = result_word;
                    result_taken = 1'b1;
                end
            end
            default: begin
            end
        endcase
    end

    // port registers, gated while the port is idle
    dss_clock_gate u_port_gate (
        .clk       (clk),
        .enable    (next_en | p0_en),
        .scan_en   (scan_en),
        .gated_clk (port_gclk)
    );

    always @(posedge port_gclk or negedge rst_n) begin
        if (!rst_n) begin
            p0_en <= 1'b0;
            p0_we <= 1'b0;
            p0_addr <= 9'h1ff;
        end else begin
            p0_en <= next_en;
            p0_we <= next_we;
            p0_addr <= next_addr;
        end
    end

    always @(posedge port_gclk) begin
        p0_wdata <= next_wdata;
    end

    // even pair waits for its odd neighbour
    dss_clock_gate u_pair_gate (
        .clk       (clk),
        .enable    (pair_valid & ~pair_col[0]),
        .scan_en   (scan_en),
        .gated_clk (pair_gclk)
    );

    always @(posedge pair_gclk) begin
        pair_even <= {pair_y, pair_x};
    end

    // sequence
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= F_INIT;
            line <= 4'd0;
            solver_start <= 1'b0;
            pair_count <= 7'd0;
            gain_bank <= 1'b0;
            fit_ready <= 1'b0;
            fit_line_done <= 1'b0;
        end else begin
            solver_start <= 1'b0;
            fit_line_done <= 1'b0;
            if (pair_valid)
                pair_count <= pair_count + 7'd1;
            case (state)
                F_INIT: begin
                    if (next_addr == 9'h1ff) begin
                        state <= F_IDLE;
                        fit_ready <= 1'b1;
                    end
                end
                F_IDLE: begin
                    if (pair_line_end) begin
                        pair_count <= 7'd0;
                        state <= F_START;
                    end
                end
                F_START: begin
                    solver_start <= solve_line;
                    state <= F_RUN;
                end
                F_RUN: begin
                    if (write_slot && (block == 4'd15))
                        state <= F_TAIL;
                end
                F_TAIL: begin
                    if (solver_idle && !result_valid)
                        state <= F_DONE;
                end
                F_DONE: begin
                    if (line == 4'd15)
                        gain_bank <= ~gain_bank;
                    line <= line + 4'd1;
                    fit_line_done <= 1'b1;
                    state <= F_IDLE;
                end
                default: begin
                    state <= F_INIT;
                end
            endcase
        end
    end

    // update datapath, gated outside the update
    dss_clock_gate u_update_gate (
        .clk       (clk),
        .enable    ((state == F_START) | (state == F_RUN)),
        .scan_en   (scan_en),
        .gated_clk (update_gclk)
    );

    always @(posedge update_gclk or negedge rst_n) begin
        if (!rst_n) begin
            sn <= 9'd0;
            block <= 4'd0;
            slot <= 2'd0;
            step <= 4'd0;
            write_slot <= 1'b0;
        end else if (state == F_START) begin
            sn <= sn - {4'h0, sn[8:4]} + 9'd16;
            block <= 4'd0;
            slot <= 2'd0;
            step <= 4'd0;
            write_slot <= 1'b0;
        end else if (write_slot) begin
            write_slot <= 1'b0;
            block <= block + 4'd1;
        end else if (step == 4'd9) begin
            step <= 4'd0;
            slot <= slot + 2'd1;
            if (slot == 2'd3)
                write_slot <= 1'b1;
        end else begin
            step <= step + 4'd1;
        end
    end

    always @(posedge update_gclk) begin
        if (updating && (step == 4'd0))
            base <= {1'b0, column, 2'b00} + {3'b000, column};
        if (updating && (step == 4'd4)) begin
            x <= read_x;
            y <= read_y;
        end
        if (updating && (step >= 4'd5) && (step <= 4'd8))
            decayed <= read_sum - {4'h0, read_sum[23:4]};
    end

    // protocol and schedule
    always @(posedge clk or negedge rst_n) begin
        if (rst_n) begin
            if (pair_valid)
                assert ((state == F_IDLE) && (pair_col == pair_count[5:0]) && !pair_count[6]);
            if (pair_line_end)
                assert ((state == F_IDLE) && (pair_count == 7'd64));
            if (updating && (step >= 4'd5) && (step <= 4'd8))
                assert (p0_rdata[31:24] == 8'h00);
            if (updating && (step >= 4'd8))
                assert (mul_out_update);
            if (cap_valid)
                assert (solver_start || !solver_idle);
        end
    end

endmodule
