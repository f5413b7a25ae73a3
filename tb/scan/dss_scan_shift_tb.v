`timescale 1ns / 1ps

module dss_scan_shift_tb;

    localparam CHAINS = 8;
    localparam MAX_CYCLES = 8192;
    localparam real HALF_PERIOD = 20.0;

    // ring_clk lags clk by a quarter period, so that a chain running through a flop of the
    // other domain comes out one cycle short
    localparam real RING_LAG = 10.0;

    reg        clk;
    reg        ring_clk;
    reg        rst_n;
    reg        ring_rst_n;
    reg        scan_en;
    reg        test_mode;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;
    wire       swath_ready;
    wire       band_ready;
    wire       stitch_valid;
    wire [7:0] stitch_data;
    wire       stitch_sof;
    wire       stitch_eol;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;

    dunkeld_sse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .swath_valid    (1'b0),
        .swath_ready    (swath_ready),
        .swath_data     (8'd0),
        .swath_sof      (1'b0),
        .swath_eol      (1'b0),
        .swath_frame    (2'd0),
        .band_valid     (1'b0),
        .band_ready     (band_ready),
        .band_data      (8'd0),
        .band_sof       (1'b0),
        .band_eol       (1'b0),
        .band_frame     (2'd0),
        .stitch_valid   (stitch_valid),
        .stitch_ready   (1'b1),
        .stitch_data    (stitch_data),
        .stitch_sof     (stitch_sof),
        .stitch_eol     (stitch_eol),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (1'b0),
        .ring_in_data   (8'd0),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // shift mode from time 0, resets released
    initial begin
        scan_en = 1'b1;
        test_mode = 1'b1;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        scan_in = 8'd0;
    end

    // both clocks at 40 ns
    initial begin
        clk = 1'b0;
        #(HALF_PERIOD);
        forever begin
            clk = 1'b1;
            #(HALF_PERIOD);
            clk = 1'b0;
            #(HALF_PERIOD);
        end
    end

    initial begin
        ring_clk = 1'b0;
        #(HALF_PERIOD + RING_LAG);
        forever begin
            ring_clk = 1'b1;
            #(HALF_PERIOD);
            ring_clk = 1'b0;
            #(HALF_PERIOD);
        end
    end

    // chain lengths and inversions traced from the netlist
    integer cycles;
    integer length [0:CHAINS-1];
    integer inverted [0:CHAINS-1];
    integer value;
    reg     lengths_known;

    initial begin
        lengths_known = 1'b1;
        if (!$value$plusargs("cycles=%d", cycles))
            lengths_known = 1'b0;
        lengths_known = lengths_known && $value$plusargs("length0=%d", value);
        length[0] = value;
        lengths_known = lengths_known && $value$plusargs("length1=%d", value);
        length[1] = value;
        lengths_known = lengths_known && $value$plusargs("length2=%d", value);
        length[2] = value;
        lengths_known = lengths_known && $value$plusargs("length3=%d", value);
        length[3] = value;
        lengths_known = lengths_known && $value$plusargs("length4=%d", value);
        length[4] = value;
        lengths_known = lengths_known && $value$plusargs("length5=%d", value);
        length[5] = value;
        lengths_known = lengths_known && $value$plusargs("length6=%d", value);
        length[6] = value;
        lengths_known = lengths_known && $value$plusargs("length7=%d", value);
        length[7] = value;
        lengths_known = lengths_known && $value$plusargs("inverted0=%d", value);
        inverted[0] = value;
        lengths_known = lengths_known && $value$plusargs("inverted1=%d", value);
        inverted[1] = value;
        lengths_known = lengths_known && $value$plusargs("inverted2=%d", value);
        inverted[2] = value;
        lengths_known = lengths_known && $value$plusargs("inverted3=%d", value);
        inverted[3] = value;
        lengths_known = lengths_known && $value$plusargs("inverted4=%d", value);
        inverted[4] = value;
        lengths_known = lengths_known && $value$plusargs("inverted5=%d", value);
        inverted[5] = value;
        lengths_known = lengths_known && $value$plusargs("inverted6=%d", value);
        inverted[6] = value;
        lengths_known = lengths_known && $value$plusargs("inverted7=%d", value);
        inverted[7] = value;
        if (!lengths_known || cycles > MAX_CYCLES) begin
            $display("scan: bench needs +cycles (at most %0d), +length0 to +length7 and +inverted0 to +inverted7", MAX_CYCLES);
            $display("SCAN FAIL");
            $finish;
        end
    end

    // sram chip selects (MACROS and chip_selects), listed from the netlist
    `include "macros.vh"

    integer     select_edges;
    integer     select_faults;
    real        first_select_fault;

    initial begin
        select_edges = 0;
        select_faults = 0;
    end

    always @(posedge clk) begin
        select_edges = select_edges + 1;
        if (chip_selects !== {2*MACROS{1'b1}}) begin
            if (select_faults == 0)
                first_select_fault = $realtime;
            select_faults = select_faults + 1;
        end
    end

    // per chain: drive one pseudo-random bit and sample scan_out each cycle, both away from
    // the active edge, then compare once all cycles are done
    reg [CHAINS-1:0] shifted;
    reg [CHAINS-1:0] failed;

    genvar index;
    generate
        for (index = 0; index < CHAINS; index = index + 1) begin : chain
            wire       chain_clk = index < 7 ? clk : ring_clk;
            reg [30:0] lfsr;
            reg        sent [0:MAX_CYCLES-1];
            reg        seen [0:MAX_CYCLES-1];
            integer    cycle;

            initial begin
                lfsr = 31'h2b3c4d5e ^ (31'h01234567 * (index + 1));
                cycle = 0;
                shifted[index] = 1'b0;
            end

            always @(negedge chain_clk) begin
                if (cycle < cycles) begin
                    seen[cycle] = scan_out[index];
                    sent[cycle] = lfsr[30];
                    scan_in[index] = lfsr[30];
                    lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
                    cycle = cycle + 1;
                end else begin
                    shifted[index] = 1'b1;
                end
            end

            // bit c leaves exactly length cycles after it entered
            integer position;
            integer compared;
            integer mismatches;
            integer unknown;
            integer first;
            integer delay;
            integer found;
            reg     expected;

            task check;
                begin
                    compared = 0;
                    mismatches = 0;
                    unknown = 0;
                    first = -1;
                    for (position = length[index]; position < cycles; position = position + 1) begin
                        expected = sent[position - length[index]] ^ (inverted[index] != 0);
                        compared = compared + 1;
                        if (seen[position] !== 1'b0 && seen[position] !== 1'b1)
                            unknown = unknown + 1;
                        if (seen[position] !== expected) begin
                            if (first < 0)
                                first = position;
                            mismatches = mismatches + 1;
                        end
                    end
                    failed[index] = mismatches != 0 || compared < 64;
                    if (!failed[index]) begin
                        $display("chain %0d: %0d flops, PASS, %0d bits compared, none unknown",
                            index, length[index], compared);
                    end else if (first < 0) begin
                        $display("chain %0d: %0d flops, FAIL, only %0d bits compared",
                            index, length[index], compared);
                    end else begin
                        $display("chain %0d: %0d flops, FAIL, %0d of %0d bits differ (%0d unknown), first at shift cycle %0d: scan_out %b, expected %b (scan_in bit of cycle %0d)",
                            index, length[index], mismatches, compared, unknown, first,
                            seen[first], expected_at(first), first - length[index]);
                        found = -1;
                        for (delay = 0; delay < cycles - 64 && found < 0; delay = delay + 1)
                            if (follows(delay))
                                found = delay;
                        if (found < 0)
                            $display("chain %0d: scan_out follows scan_in at no delay below %0d cycles",
                                index, cycles - 64);
                        else
                            $display("chain %0d: scan_out follows scan_in %0d cycles late",
                                index, found);
                    end
                end
            endtask

            function expected_at;
                input integer at;
                begin
                    expected_at = sent[at - length[index]] ^ (inverted[index] != 0);
                end
            endfunction

            function follows;
                input integer lag;
                integer at;
                begin
                    follows = 1'b1;
                    for (at = lag; at < cycles; at = at + 1)
                        if (seen[at] !== (sent[at - lag] ^ (inverted[index] != 0)))
                            follows = 1'b0;
                end
            endfunction
        end
    endgenerate

    // results
    initial begin
        wait (shifted === {CHAINS{1'b1}});
        chain[0].check;
        chain[1].check;
        chain[2].check;
        chain[3].check;
        chain[4].check;
        chain[5].check;
        chain[6].check;
        chain[7].check;

        if (select_faults != 0)
            $display("sram chip selects: FAIL, one low or unknown on %0d of %0d clk edges, first at %0.1f ns",
                select_faults, select_edges, first_select_fault);
        else
            $display("sram chip selects: PASS, csb0 and csb1 of %0d macros high on %0d clk edges",
                MACROS, select_edges);

        if (failed == {CHAINS{1'b0}} && select_faults == 0)
            $display("SCAN PASS");
        else
            $display("SCAN FAIL");
        $finish;
    end

endmodule
