`timescale 1ns / 1ps

module tb_peak;

    localparam CASE_WORDS = 512;
    localparam MAX_CASES = 128;
    localparam FLAG_SKIP = 1;
    localparam FLAG_RESET = 2;
    localparam FLAG_END_LATE = 4;
    localparam FLAG_STALLS = 8;

    reg         clk;
    reg         rst_n;
    reg         search_begin;
    reg  [15:0] search_last;
    reg  [17:0] search_sr;
    reg  [25:0] search_srr;
    reg         search_skip;
    reg         pass_done;
    reg  [6:0]  pass_first;
    reg  [3:0]  pass_count;
    reg         search_end;
    wire        peak_idle;
    wire        psum_req;
    wire        psum_we;
    wire [7:0]  psum_addr;
    wire [31:0] psum_wdata;
    wire        psum_gnt;
    wire        psum_rvalid;
    wire [31:0] psum_rdata;
    wire        result_valid;
    wire        result_registered;
    wire [7:0]  result_dx;
    wire [7:0]  result_dy;
    wire [31:0] result_score;
    wire        result_flat;
    wire        result_nopeak;
    wire [15:0] result_last;

    reg         clear;
    reg         stall_enable;
    reg         sequencer_write;
    reg  [7:0]  sequencer_address;
    reg  [31:0] sequencer_data;

    reg  [31:0] cases [0:CASE_WORDS*MAX_CASES-1];
    reg  [31:0] case_count [0:0];
    reg  [1023:0] case_file;
    reg  [1023:0] count_file;

    integer cycle;
    integer errors;
    integer results;
    integer result_cycle;
    integer end_cycle;
    integer writes;
    integer write_cycle [0:80];
    integer pass_done_cycle [0:15];
    integer gated_idle_ticks;
    integer unit_idle_ticks;
    integer multiplier_idle_ticks;
    integer divider_idle_ticks;
    integer tail_max;
    integer tail_worst_case;
    integer lag_max;
    integer offset_min;
    integer offset_max;
    integer offset_sum;
    integer offset_samples;
    integer offset_histogram [0:127];
    integer most_common;
    integer base;

    initial begin
        clk = 1'b0;
        forever #5 clk = !clk;
    end

    dss_peak u_peak (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (1'b0),
        .search_begin      (search_begin),
        .search_last       (search_last),
        .search_sr         (search_sr),
        .search_srr        (search_srr),
        .search_skip       (search_skip),
        .pass_done         (pass_done),
        .pass_first        (pass_first),
        .pass_count        (pass_count),
        .search_end        (search_end),
        .peak_idle         (peak_idle),
        .psum_req          (psum_req),
        .psum_we           (psum_we),
        .psum_addr         (psum_addr),
        .psum_wdata        (psum_wdata),
        .psum_gnt          (psum_gnt),
        .psum_rvalid       (psum_rvalid),
        .psum_rdata        (psum_rdata),
        .result_valid      (result_valid),
        .result_registered (result_registered),
        .result_dx         (result_dx),
        .result_dy         (result_dy),
        .result_score      (result_score),
        .result_flat       (result_flat),
        .result_nopeak     (result_nopeak),
        .result_last       (result_last)
    );

    tb_peak_psum u_psum (
        .clk               (clk),
        .rst_n             (rst_n),
        .clear             (clear),
        .stall_enable      (stall_enable),
        .sequencer_write   (sequencer_write),
        .sequencer_address (sequencer_address),
        .sequencer_data    (sequencer_data),
        .psum_req          (psum_req),
        .psum_we           (psum_we),
        .psum_addr         (psum_addr),
        .psum_wdata        (psum_wdata),
        .psum_gnt          (psum_gnt),
        .psum_rvalid       (psum_rvalid),
        .psum_rdata        (psum_rdata)
    );

    // monitors
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (search_end) begin
            end_cycle <= cycle;
        end

        if (result_valid) begin
            results <= results + 1;
            result_cycle <= cycle;
        end

        if (psum_req && psum_gnt && psum_we) begin
            if (writes > 80) begin
                $display("error: more than 81 score writes");
                errors = errors + 1;
            end else begin
                if (psum_addr != 3 * writes) begin
                    $display("error: score write %0d to word %0d", writes, psum_addr);
                    errors = errors + 1;
                end

                if (psum_wdata != cases[base + 420 + writes]) begin
                    $display("error: offset %0d score %0d, expected %0d", writes, $signed(psum_wdata),
                             $signed(cases[base + 420 + writes]));
                    errors = errors + 1;
                end

                write_cycle[writes] = cycle;
            end
            writes <= writes + 1;
        end

        if (peak_idle && psum_req) begin
            $display("error: port request while idle");
            errors = errors + 1;
        end
    end

    // gated clocks while idle (the unit clock also ticks on the cycle that starts a search)
    always @(posedge u_peak.unit_clk) begin
        if (peak_idle && !search_begin) begin
            unit_idle_ticks <= unit_idle_ticks + 1;
        end
    end

    always @(posedge u_peak.multiplier_clk) begin
        if (peak_idle) begin
            multiplier_idle_ticks <= multiplier_idle_ticks + 1;
        end
    end

    always @(posedge u_peak.divider_clk) begin
        if (peak_idle) begin
            divider_idle_ticks <= divider_idle_ticks + 1;
        end
    end

    always @(*) begin
        gated_idle_ticks = unit_idle_ticks + multiplier_idle_ticks + divider_idle_ticks;
    end

    task check_field;
        input [255:0] label;
        input [31:0] actual;
        input [31:0] expected;
        begin
            if (actual !== expected) begin
                $display("error: %0s is %0d (%h), expected %0d (%h)", label, actual, actual, expected,
                         expected);
                errors = errors + 1;
            end
        end
    endtask

    task apply_reset;
        begin
            @(negedge clk);
            rst_n = 1'b0;
            search_begin = 1'b0;
            pass_done = 1'b0;
            search_end = 1'b0;
            sequencer_write = 1'b0;
            repeat (3) @(negedge clk);
            rst_n = 1'b1;
            @(negedge clk);
            if (!peak_idle || psum_req || result_valid) begin
                $display("error: not idle after reset");
                errors = errors + 1;
            end
        end
    endtask

    task run_case;
        input integer index;
        integer flags;
        integer passes;
        integer work;
        integer pass;
        integer first;
        integer count;
        integer o;
        integer w;
        integer k;
        integer results_before;
        integer errors_before;
        integer idle_before;
        integer lag;
        integer tail;
        integer interval;
        reg     stopped;
        begin
            base = index * CASE_WORDS;
            flags = cases[base];
            passes = cases[base + 4];
            work = cases[base + 5];
            results_before = results;
            errors_before = errors;
            idle_before = gated_idle_ticks;
            stopped = 1'b0;

            @(negedge clk);
            clear = 1'b1;
            stall_enable = (flags & FLAG_STALLS) != 0;
            u_psum.stall_seed = cases[base + 33];
            u_psum.override_count = cases[base + 24];
            for (k = 0; k < 4; k = k + 1) begin
                u_psum.override_address[k] = cases[base + 25 + 2 * k][7:0];
                u_psum.override_value[k] = cases[base + 26 + 2 * k];
            end
            @(negedge clk);
            clear = 1'b0;
            writes = 0;

            // search begins
            search_begin = 1'b1;
            search_skip = (flags & FLAG_SKIP) != 0;
            search_last = cases[base + 3][15:0];
            search_sr = cases[base + 1][17:0];
            search_srr = cases[base + 2][25:0];
            @(negedge clk);
            search_begin = 1'b0;
            search_skip = 1'b0;

            if ((flags & FLAG_SKIP) != 0) begin
                repeat (3000) @(negedge clk);
                stopped = 1'b1;
            end

            // passes: lane work, shift-out of the sums, pass_done
            first = 0;
            for (pass = 0; pass < passes && !stopped; pass = pass + 1) begin
                count = cases[base + 8 + pass];
                for (k = 0; k < work && !stopped; k = k + 1) begin
                    @(negedge clk);
                    if ((flags & FLAG_RESET) != 0 && pass == cases[base + 6] && k == cases[base + 7]) begin
                        apply_reset;
                        stopped = 1'b1;
                    end
                end

                for (o = first; o < first + count && !stopped; o = o + 1) begin
                    for (w = 0; w < 3; w = w + 1) begin
                        @(negedge clk);
                        sequencer_write = 1'b1;
                        sequencer_address = 3 * o + w;
                        sequencer_data = cases[base + 64 + 3 * o + w];
                    end
                end

                if (!stopped) begin
                    @(negedge clk);
                    sequencer_write = 1'b0;
                    pass_done = 1'b1;
                    pass_first = first;
                    pass_count = count;
                    search_end = (pass == passes - 1) && (flags & FLAG_END_LATE) == 0;
                    @(negedge clk);
                    pass_done = 1'b0;
                    search_end = 1'b0;
                    pass_done_cycle[pass] = cycle - 1;
                    first = first + count;
                end
            end

            if (!stopped && (flags & FLAG_END_LATE) != 0) begin
                repeat (5) @(negedge clk);
                search_end = 1'b1;
                @(negedge clk);
                search_end = 1'b0;
            end

            if (!stopped && (flags & FLAG_RESET) != 0) begin
                repeat (cases[base + 7]) @(negedge clk);
                apply_reset;
                stopped = 1'b1;
            end

            // result
            if (!stopped) begin
                k = 0;
                while (results == results_before && k < 5000) begin
                    @(negedge clk);
                    k = k + 1;
                end

                if (results == results_before) begin
                    $display("error: no result");
                    errors = errors + 1;
                end else begin
                    tail = result_cycle - end_cycle;
                    if (work >= 1024 && tail > tail_max) begin
                        tail_max = tail;
                        tail_worst_case = index;
                    end

                    check_field("registered", result_registered, cases[base + 412]);
                    check_field("flat", result_flat, cases[base + 410]);
                    check_field("nopeak", result_nopeak, cases[base + 411]);
                    check_field("dx", result_dx, cases[base + 413]);
                    check_field("dy", result_dy, cases[base + 414]);
                    check_field("score", result_score, cases[base + 415]);
                    check_field("last", result_last, cases[base + 3]);
                    check_field("writes", writes, 81);
                    for (o = 0; o < 81; o = o + 1) begin
                        check_field("ram word", u_psum.memory[3 * o], cases[base + 320 + o]);
                    end

                    // pace: each pass scored before the next pass ends, and cycles per offset
                    first = 0;
                    for (pass = 0; pass < passes; pass = pass + 1) begin
                        count = cases[base + 8 + pass];
                        lag = write_cycle[first + count - 1] - pass_done_cycle[pass];
                        if (work >= 1024 && lag > lag_max) begin
                            lag_max = lag;
                        end

                        if (work >= 1024 && pass < passes - 1
                            && write_cycle[first + count - 1] > pass_done_cycle[pass + 1]) begin
                            $display("error: pass %0d not scored before the next pass ended", pass);
                            errors = errors + 1;
                        end

                        for (o = first + 1; o < first + count; o = o + 1) begin
                            interval = write_cycle[o] - write_cycle[o - 1];
                            if (work >= 1024 && (flags & FLAG_STALLS) == 0) begin
                                offset_min = (interval < offset_min) ? interval : offset_min;
                                offset_max = (interval > offset_max) ? interval : offset_max;
                                offset_sum = offset_sum + interval;
                                offset_samples = offset_samples + 1;
                                if (interval < 128) begin
                                    offset_histogram[interval] = offset_histogram[interval] + 1;
                                end
                            end
                        end
                        first = first + count;
                    end
                end

                @(negedge clk);
                if (!peak_idle) begin
                    $display("error: not idle after the result");
                    errors = errors + 1;
                end
            end

            repeat (20) @(negedge clk);
            if (results - results_before != cases[base + 417]) begin
                $display("error: %0d results, expected %0d", results - results_before, cases[base + 417]);
                errors = errors + 1;
            end

            if (u_psum.unwritten_reads != 0) begin
                $display("error: %0d reads of words not written in this search", u_psum.unwritten_reads);
                errors = errors + 1;
                u_psum.unwritten_reads = 0;
            end

            if (gated_idle_ticks != idle_before) begin
                $display("error: gated clocks ticked %0d times while idle", gated_idle_ticks - idle_before);
                errors = errors + 1;
            end

            if (errors != errors_before) begin
                $display("case %0d FAIL", index);
            end else if (cases[base + 417] != 0) begin
                $display("case %0d pass  tail %0d cycles", index, result_cycle - end_cycle);
            end else begin
                $display("case %0d pass  (no result expected)", index);
            end
        end
    endtask

    integer index;

    initial begin
        cycle = 0;
        errors = 0;
        results = 0;
        result_cycle = 0;
        end_cycle = 0;
        writes = 0;
        unit_idle_ticks = 0;
        multiplier_idle_ticks = 0;
        divider_idle_ticks = 0;
        tail_max = 0;
        tail_worst_case = 0;
        lag_max = 0;
        offset_min = 1000000;
        offset_max = 0;
        offset_sum = 0;
        offset_samples = 0;
        for (index = 0; index < 128; index = index + 1) begin
            offset_histogram[index] = 0;
        end
        base = 0;
        rst_n = 1'b0;
        search_begin = 1'b0;
        search_last = 16'd0;
        search_sr = 18'd0;
        search_srr = 26'd0;
        search_skip = 1'b0;
        pass_done = 1'b0;
        pass_first = 7'd0;
        pass_count = 4'd0;
        search_end = 1'b0;
        clear = 1'b0;
        stall_enable = 1'b0;
        sequencer_write = 1'b0;
        sequencer_address = 8'd0;
        sequencer_data = 32'd0;

        if (!$value$plusargs("cases=%s", case_file)) begin
            case_file = "build/peak/cases.hex";
        end

        if (!$value$plusargs("count=%s", count_file)) begin
            count_file = "build/peak/case_count.hex";
        end

        $readmemh(case_file, cases);
        $readmemh(count_file, case_count);

        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        for (index = 0; index < case_count[0]; index = index + 1) begin
            run_case(index);
        end

        $display("cases %0d, errors %0d", case_count[0], errors);
        $display("tail at the pass period of 1,024 cycles: worst %0d cycles (case %0d), limit 1600", tail_max,
                 tail_worst_case);
        $display("pass lag: worst %0d cycles from pass_done to the last score of that pass", lag_max);
        if (offset_samples > 0) begin
            most_common = 0;
            for (index = 0; index < 128; index = index + 1) begin
                if (offset_histogram[index] > offset_histogram[most_common]) begin
                    most_common = index;
                end
            end
            $display("cycles between score writes: min %0d, max %0d, mean %0d, most often %0d (%0d of %0d)",
                     offset_min, offset_max, offset_sum / offset_samples, most_common,
                     offset_histogram[most_common], offset_samples);
        end

        if (tail_max > 1600) begin
            $display("error: tail over 1600 cycles");
            errors = errors + 1;
        end

        if (errors != 0) begin
            $display("FAIL");
            $fatal(1, "peak unit bench failed");
        end

        $display("PASS");
        $finish;
    end

endmodule
