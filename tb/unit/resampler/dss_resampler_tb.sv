`timescale 1ns/1ps

module dss_resampler_tb;

    localparam TAGW = 13;
    localparam LATENCY = 13;
    localparam DEPTH = 1 << 18;

    // source states
    localparam START = 0;
    localparam RUN = 1;
    localparam PAUSE = 2;
    localparam RESET = 3;
    localparam DRAIN = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b1;

    always #5 clk = ~clk;

    // an edge, so that every asynchronous reset takes effect
    initial #2 rst_n = 1'b0;

    reg            pix_valid = 1'b0;
    reg [7:0]      pix_data = 8'd0;
    reg [9:0]      pix_col = 10'd0;
    reg [15:0]     pix_line = 16'd0;
    reg            pix_line_start = 1'b0;
    reg            set_out_valid = 1'b0;
    reg            set_top_clamp = 1'b0;
    reg [3:0]      set_ix = 4'd0;
    reg [3:0]      set_fx = 4'd0;
    reg [3:0]      set_fy = 4'd0;
    reg [TAGW-1:0] set_tag = {TAGW{1'b0}};

    wire [2:0]     p0_en;
    wire [2:0]     p0_we;
    wire [9:0]     p0_addr [0:2];
    wire [7:0]     p0_wdata [0:2];
    wire [7:0]     p0_rdata [0:2];
    wire [2:0]     p1_en;
    wire [9:0]     p1_addr [0:2];
    wire [7:0]     p1_rdata [0:2];

    wire            res_valid;
    wire [7:0]      res_pixel;
    wire [9:0]      res_col;
    wire [TAGW-1:0] res_tag;

    dss_resampler #(
        .TAGW (TAGW)
    ) u_dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .pix_valid      (pix_valid),
        .pix_data       (pix_data),
        .pix_col        (pix_col),
        .pix_line       (pix_line),
        .pix_line_start (pix_line_start),
        .set_out_valid  (set_out_valid),
        .set_top_clamp  (set_top_clamp),
        .set_ix         (set_ix),
        .set_fx         (set_fx),
        .set_fy         (set_fy),
        .set_tag        (set_tag),
        .lr0_p0_en      (p0_en[0]),
        .lr0_p0_we      (p0_we[0]),
        .lr0_p0_addr    (p0_addr[0]),
        .lr0_p0_wdata   (p0_wdata[0]),
        .lr0_p1_en      (p1_en[0]),
        .lr0_p1_addr    (p1_addr[0]),
        .lr0_p1_rdata   (p1_rdata[0]),
        .lr1_p0_en      (p0_en[1]),
        .lr1_p0_we      (p0_we[1]),
        .lr1_p0_addr    (p0_addr[1]),
        .lr1_p0_wdata   (p0_wdata[1]),
        .lr1_p1_en      (p1_en[1]),
        .lr1_p1_addr    (p1_addr[1]),
        .lr1_p1_rdata   (p1_rdata[1]),
        .lr2_p0_en      (p0_en[2]),
        .lr2_p0_we      (p0_we[2]),
        .lr2_p0_addr    (p0_addr[2]),
        .lr2_p0_wdata   (p0_wdata[2]),
        .lr2_p1_en      (p1_en[2]),
        .lr2_p1_addr    (p1_addr[2]),
        .lr2_p1_rdata   (p1_rdata[2]),
        .res_valid      (res_valid),
        .res_pixel      (res_pixel),
        .res_col        (res_col),
        .res_tag        (res_tag)
    );

    genvar r;
    generate
        for (r = 0; r < 3; r = r + 1) begin : g_ram
            dss_sram_8x1024 u_line_ram (
                .clk      (clk),
                .rst_n    (rst_n),
                .scan_en  (1'b0),
                .p0_en    (p0_en[r]),
                .p0_we    (p0_we[r]),
                .p0_addr  (p0_addr[r]),
                .p0_wdata (p0_wdata[r]),
                .p0_rdata (p0_rdata[r]),
                .p1_en    (p1_en[r]),
                .p1_addr  (p1_addr[r]),
                .p1_rdata (p1_rdata[r])
            );
        end
    endgenerate

    // vectors from the reference model
    reg [31:0] stim [0:DEPTH-1];
    reg [31:0] lines [0:4095];
    reg [63:0] expected [0:DEPTH-1];
    reg [31:0] params [0:6];
    int        pixels;
    int        second_pixel;
    int        second_output;
    int        outputs;
    int        reset_delay;

    // source
    int        state = START;
    int        cycle = 0;
    int        next_pixel = 0;
    int        end_pixel = 0;
    int        idle = 0;
    int        column = 0;
    int        next_line = 0;
    int        line_index = 0;
    int        count = 0;
    int        current_line = 0;
    int        current_pixel = 0;
    bit        mid_reset = 1'b0;

    // checks
    int        accepted [0:DEPTH-1];
    bit        written [0:3071];
    bit        last_valid = 1'b0;
    int        last_col = 0;
    int        last_line = 0;
    int        last_data = 0;
    bit        older_valid = 1'b0;
    int        older_col = 0;
    int        older_line = 0;
    int        older_data = 0;
    int        next_output = 0;
    int        errors = 0;
    int        reads = 0;
    int        writes = 0;
    int        checked = 0;
    int        dropped = 0;
    int        latency_max = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 20)
            $display("error at cycle %0d: %s", cycle, message);
        if (errors == 20)
            $fatal(1, "too many errors");
    endtask

    task automatic source_step;
        if (next_pixel == end_pixel) begin
            state <= (end_pixel == pixels) ? DRAIN : PAUSE;
            count <= 0;
            end_pixel <= pixels;
            column <= 0;
            next_line <= 0;
            idle <= 0;
        end else if (idle != 0) begin
            idle <= idle - 1;
        end else begin
            pix_valid <= 1'b1;
            pix_data <= stim[next_pixel][7:0];
            pix_col <= column[9:0];
            pix_line_start <= column == 0;
            current_pixel <= next_pixel;
            if (column == 0) begin
                set_out_valid <= lines[line_index][26];
                set_top_clamp <= lines[line_index][25];
                set_ix <= lines[line_index][24:21];
                set_fx <= lines[line_index][20:17];
                set_fy <= lines[line_index][16:13];
                set_tag <= lines[line_index][12:0];
                pix_line <= next_line[15:0];
                current_line <= next_line;
                next_line <= next_line + 1;
                line_index <= line_index + 1;
            end else begin
                set_out_valid <= $urandom;
                set_top_clamp <= $urandom;
                set_ix <= $urandom;
                set_fx <= $urandom;
                set_fy <= $urandom;
                set_tag <= $urandom;
                pix_line <= $urandom;
            end
            column <= (column == 1023) ? 0 : column + 1;
            next_pixel <= next_pixel + 1;
            idle <= (next_pixel + 1 < pixels) ? int'(stim[next_pixel + 1][31:16]) : 0;
        end
    endtask

    initial begin
        string folder;
        if (!$value$plusargs("vectors=%s", folder))
            folder = "vectors";
        $readmemh({folder, "/stim.hex"}, stim);
        $readmemh({folder, "/lines.hex"}, lines);
        $readmemh({folder, "/expect.hex"}, expected);
        $readmemh({folder, "/params.hex"}, params);
        pixels = params[0];
        outputs = params[2];
        second_pixel = params[3];
        second_output = params[5];
        reset_delay = params[6];
        end_pixel = second_pixel;
        for (int i = 0; i < DEPTH; i++)
            accepted[i] = -1;
        $display("resampler bench: %0d pixels, %0d outputs, reset after pixel %0d", pixels, outputs, second_pixel);
    end

    // source and resets
    always @(posedge clk) begin
        cycle <= cycle + 1;
        pix_valid <= 1'b0;
        case (state)
            START: begin
                if (cycle == 5) begin
                    rst_n <= 1'b1;
                    state <= RUN;
                    source_step();
                end
            end
            RUN: source_step();
            PAUSE: begin
                count <= count + 1;
                if (count == reset_delay) begin
                    rst_n <= 1'b0;
                    mid_reset <= 1'b1;
                    state <= RESET;
                    count <= 0;
                end
            end
            RESET: begin
                count <= count + 1;
                if (count == 2) begin
                    // the first pixel comes in the first cycle after the reset
                    rst_n <= 1'b1;
                    state <= RUN;
                    source_step();
                end
            end
            default: begin
                count <= count + 1;
                if (count == 100) begin
                    if (next_output != outputs)
                        fail($sformatf("%0d outputs missing at the end", outputs - next_output));
                    $display("resampler bench: %0d outputs checked, %0d lost to the reset, %0d ram reads and %0d writes checked, latency %0d",
                             checked, dropped, reads, writes, latency_max);
                    if (errors != 0) begin
                        $display("0 passed, 1 failed");
                        $fatal(1, "%0d errors", errors);
                    end
                    $display("1 passed, 0 failed");
                    $finish;
                end
            end
        endcase
        if (cycle > 4000000)
            $fatal(1, "timeout");
    end

    // line ram accesses: read one cycle and write two cycles after the pixel
    always @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < 3072; i++)
                written[i] <= 1'b0;
            last_valid <= 1'b0;
            older_valid <= 1'b0;
        end else begin
            bit [2:0] want_read;
            bit [2:0] want_write;
            want_read = 3'b000;
            want_write = 3'b000;
            if (last_valid && last_line >= 2) begin
                want_read[(last_line - 1) % 3] = 1'b1;
                want_read[(last_line - 2) % 3] = 1'b1;
                if (last_line >= 3)
                    want_read[(last_line - 3) % 3] = 1'b1;
            end
            if (older_valid)
                want_write[older_line % 3] = 1'b1;
            if (p1_en != want_read)
                fail($sformatf("reads %b, expected %b for line %0d", p1_en, want_read, last_line));
            if (p0_en != want_write)
                fail($sformatf("writes %b, expected %b for line %0d", p0_en, want_write, older_line));
            for (int k = 0; k < 3; k++) begin
                if (p1_en[k]) begin
                    reads = reads + 1;
                    if (p1_addr[k] != last_col[9:0])
                        fail($sformatf("ram %0d read at %0d, pixel at %0d", k, p1_addr[k], last_col));
                    if (!written[k * 1024 + p1_addr[k]])
                        fail($sformatf("ram %0d word %0d read before it was written", k, p1_addr[k]));
                end
                if (p0_en[k]) begin
                    writes = writes + 1;
                    if (!p0_we[k] || p0_addr[k] != older_col[9:0] || p0_wdata[k] != older_data[7:0])
                        fail($sformatf("ram %0d write %0d at %0d, expected %0d at %0d", k, p0_wdata[k], p0_addr[k], older_data, older_col));
                    written[k * 1024 + p0_addr[k]] <= 1'b1;
                end
            end
            last_valid <= pix_valid;
            last_col <= pix_col;
            last_line <= current_line;
            last_data <= pix_data;
            older_valid <= last_valid;
            older_col <= last_col;
            older_line <= last_line;
            older_data <= last_data;
        end
    end

    // output pixels, each exactly LATENCY cycles after the pixel that releases it
    always @(posedge clk) begin
        if (rst_n && pix_valid)
            accepted[current_pixel] <= cycle;
        if (!rst_n && mid_reset && next_output < second_output) begin
            for (int i = next_output; i < second_output; i++) begin
                int trigger;
                trigger = int'(expected[i][55:32]);
                if (accepted[trigger] >= 0 && accepted[trigger] + LATENCY < cycle)
                    fail($sformatf("output %0d missing before the reset", i));
                dropped = dropped + 1;
            end
            next_output = second_output;
        end
        if (rst_n && res_valid) begin
            int limit;
            limit = mid_reset ? outputs : second_output;
            if (next_output >= limit) begin
                fail($sformatf("unexpected output column %0d", res_col));
            end else begin
                int trigger;
                int delay;
                trigger = int'(expected[next_output][55:32]);
                delay = cycle - accepted[trigger];
                if (delay > latency_max)
                    latency_max = delay;
                if (accepted[trigger] < 0 || delay != LATENCY)
                    fail($sformatf("output %0d after %0d cycles", next_output, delay));
                if (res_pixel != expected[next_output][7:0] || res_col != expected[next_output][17:8] || res_tag != expected[next_output][30:18])
                    fail($sformatf("output %0d: pixel %0d column %0d tag %h, expected %0d column %0d tag %h",
                                   next_output, res_pixel, res_col, res_tag,
                                   expected[next_output][7:0], expected[next_output][17:8], expected[next_output][30:18]));
                checked = checked + 1;
                next_output = next_output + 1;
            end
        end else if (rst_n && next_output < outputs) begin
            int trigger;
            trigger = int'(expected[next_output][55:32]);
            if (accepted[trigger] >= 0 && accepted[trigger] + LATENCY < cycle) begin
                fail($sformatf("output %0d missing", next_output));
                next_output = next_output + 1;
            end
        end
    end

endmodule
