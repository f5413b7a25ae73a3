`timescale 1ns / 1ps

module dss_fourstate_tb;

    localparam real CLK_HALF = 6.6665;
    localparam real RING_HALF = 20.0;
    localparam IDLE_CYCLES = 300;
    localparam STREAM_CYCLES = 12000;
    localparam SWATH_BEATS = 8 * 1024;
    localparam BAND_BEATS = 12 * 64;
    localparam PACKETS = 6;

    // check numbers
    localparam SWATH_READY = 0;
    localparam BAND_READY = 1;
    localparam STITCH_VALID = 2;
    localparam STITCH_SOF = 3;
    localparam STITCH_EOL = 4;
    localparam STITCH_DATA = 5;
    localparam SCAN_OUT = 6;
    localparam RING_OUT_VALID = 7;
    localparam RING_OUT_DATA = 8;
    localparam CHECKS = 9;

    reg        clk;
    reg        rst_n;
    reg        scan_en;
    reg        test_mode;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;
    reg        swath_valid;
    wire       swath_ready;
    reg  [7:0] swath_data;
    reg        swath_sof;
    reg        swath_eol;
    reg  [1:0] swath_frame;
    reg        band_valid;
    wire       band_ready;
    reg  [7:0] band_data;
    reg        band_sof;
    reg        band_eol;
    reg  [1:0] band_frame;
    wire       stitch_valid;
    reg        stitch_ready;
    wire [7:0] stitch_data;
    wire       stitch_sof;
    wire       stitch_eol;
    reg        ring_clk;
    reg        ring_rst_n;
    reg        ring_in_valid;
    reg  [7:0] ring_in_data;
    wire       ring_out_valid;
    wire [7:0] ring_out_data;

    dunkeld_sse dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (scan_en),
        .test_mode      (test_mode),
        .scan_in        (scan_in),
        .scan_out       (scan_out),
        .swath_valid    (swath_valid),
        .swath_ready    (swath_ready),
        .swath_data     (swath_data),
        .swath_sof      (swath_sof),
        .swath_eol      (swath_eol),
        .swath_frame    (swath_frame),
        .band_valid     (band_valid),
        .band_ready     (band_ready),
        .band_data      (band_data),
        .band_sof       (band_sof),
        .band_eol       (band_eol),
        .band_frame     (band_frame),
        .stitch_valid   (stitch_valid),
        .stitch_ready   (stitch_ready),
        .stitch_data    (stitch_data),
        .stitch_sof     (stitch_sof),
        .stitch_eol     (stitch_eol),
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data)
    );

    // clocks, asynchronous to each other
    initial begin
        clk = 1'b0;
        forever begin
            #(CLK_HALF);
            clk = ~clk;
        end
    end

    initial begin
        ring_clk = 1'b0;
        #3.7;
        forever begin
            ring_clk = 1'b1;
            #(RING_HALF);
            ring_clk = 1'b0;
            #(RING_HALF);
        end
    end

    // every input known from time 0, registers left at x
    initial begin
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = 8'd0;
        swath_valid = 1'b0;
        swath_data = 8'd0;
        swath_sof = 1'b0;
        swath_eol = 1'b0;
        swath_frame = 2'd0;
        band_valid = 1'b0;
        band_data = 8'd0;
        band_sof = 1'b0;
        band_eol = 1'b0;
        band_frame = 2'd0;
        stitch_ready = 1'b1;
        ring_in_valid = 1'b0;
        ring_in_data = 8'd0;
    end

    // both resets for five ring cycles, released away from any edge
    initial begin
        #2;
        rst_n = 1'b0;
        ring_rst_n = 1'b0;
        #209.3;
        rst_n = 1'b1;
        #26.6;
        ring_rst_n = 1'b1;
    end

    // check counts
    integer checked_reset [0:CHECKS-1];
    integer checked_after [0:CHECKS-1];
    integer unknown_count [0:CHECKS-1];
    real    first_unknown [0:CHECKS-1];
    integer index;

    initial begin
        for (index = 0; index < CHECKS; index = index + 1) begin
            checked_reset[index] = 0;
            checked_after[index] = 0;
            unknown_count[index] = 0;
            first_unknown[index] = 0.0;
        end
    end

    task observe;
        input integer number;
        input         unknown;
        input         during_reset;
        begin
            if (during_reset)
                checked_reset[number] = checked_reset[number] + 1;
            else
                checked_after[number] = checked_after[number] + 1;
            if (unknown) begin
                if (unknown_count[number] == 0)
                    first_unknown[number] = $realtime;
                unknown_count[number] = unknown_count[number] + 1;
            end
        end
    endtask

    // core side, from the first edge after rst_n falls
    // the third edge after rst_n rises is the first cycle out of reset
    integer core_edges;
    reg     core_armed;
    reg     core_reset;

    initial begin
        core_edges = 0;
        core_armed = 1'b0;
    end

    // a netlist's reset reaches its outputs through two flops of unit delay
    always @(negedge rst_n)
        core_armed <= #5 1'b1;

    always @(posedge clk) begin
        if (core_armed) begin
            if (rst_n !== 1'b1)
                core_edges = 0;
            else if (core_edges < 3)
                core_edges = core_edges + 1;
            core_reset = core_edges < 3;

            observe(SWATH_READY, ^swath_ready === 1'bx, core_reset);
            observe(BAND_READY, ^band_ready === 1'bx, core_reset);
            observe(STITCH_VALID, ^stitch_valid === 1'bx, core_reset);
            observe(SCAN_OUT, ^scan_out === 1'bx, core_reset);
            if (stitch_valid === 1'b1) begin
                observe(STITCH_SOF, ^stitch_sof === 1'bx, core_reset);
                observe(STITCH_EOL, ^stitch_eol === 1'bx, core_reset);
                observe(STITCH_DATA, ^stitch_data === 1'bx, core_reset);
            end
        end
    end

    // ring side, the same way
    integer ring_edges;
    reg     ring_armed;
    reg     ring_reset;

    initial begin
        ring_edges = 0;
        ring_armed = 1'b0;
    end

    always @(negedge ring_rst_n)
        ring_armed <= #5 1'b1;

    always @(posedge ring_clk) begin
        if (ring_armed) begin
            if (ring_rst_n !== 1'b1)
                ring_edges = 0;
            else if (ring_edges < 3)
                ring_edges = ring_edges + 1;
            ring_reset = ring_edges < 3;

            observe(RING_OUT_VALID, ^ring_out_valid === 1'bx, ring_reset);
            observe(RING_OUT_DATA, ^ring_out_data === 1'bx, ring_reset);
            observe(SCAN_OUT, ^scan_out[7] === 1'bx, ring_reset);
        end
    end

    // ring bytes out
    reg [7:0] ring_seen [0:6*PACKETS-1];
    reg [7:0] ring_want [0:6*PACKETS-1];
    integer   ring_count;

    initial
        ring_count = 0;

    always @(posedge ring_clk) begin
        if (ring_armed && ring_out_valid === 1'b1) begin
            if (ring_count < 6 * PACKETS)
                ring_seen[ring_count] = ring_out_data;
            ring_count = ring_count + 1;
        end
    end

    // one packet, then an idle cycle
    integer ring_sent;

    initial
        ring_sent = 0;

    task ring_packet;
        input [7:0]  hop;
        input [7:0]  command;
        input [31:0] value;
        input [7:0]  hop_out;
        input [31:0] value_out;
        integer position;
        reg [47:0] bytes_in;
        reg [47:0] bytes_out;
        begin
            bytes_in = {hop, command, value};
            bytes_out = {hop_out, command, value_out};
            for (position = 0; position < 6; position = position + 1) begin
                ring_want[6 * ring_sent + position] = bytes_out[47 - 8 * position -: 8];
                @(posedge ring_clk);
                ring_in_valid <= 1'b1;
                ring_in_data <= bytes_in[47 - 8 * position -: 8];
            end
            @(posedge ring_clk);
            ring_in_valid <= 1'b0;
            ring_in_data <= 8'd0;
            ring_sent = ring_sent + 1;
        end
    endtask

    // stream sources
    reg     stream_on;
    integer swath_taken;
    integer band_taken;
    integer stitch_taken;
    integer sink_phase;

    initial begin
        stream_on = 1'b0;
        swath_taken = 0;
        band_taken = 0;
        stitch_taken = 0;
        sink_phase = 0;
    end

    always @(posedge clk) begin
        if (swath_valid && swath_ready === 1'b1)
            swath_taken = swath_taken + 1;
        if (!swath_valid || swath_ready === 1'b1) begin
            if (stream_on && swath_taken < SWATH_BEATS) begin
                swath_valid <= 1'b1;
                swath_data <= swath_taken * 7 + swath_taken / 1024 * 13;
                swath_sof <= swath_taken == 0;
                swath_eol <= swath_taken % 1024 == 1023;
            end else begin
                swath_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (band_valid && band_ready === 1'b1)
            band_taken = band_taken + 1;
        if (!band_valid || band_ready === 1'b1) begin
            if (stream_on && band_taken < BAND_BEATS) begin
                band_valid <= 1'b1;
                band_data <= band_taken * 5 + band_taken / 64 * 11 + 9;
                band_sof <= band_taken == 0;
                band_eol <= band_taken % 64 == 63;
            end else begin
                band_valid <= 1'b0;
            end
        end
    end

    // the sink stalls one cycle in eight during the burst
    always @(posedge clk) begin
        if (stitch_valid === 1'b1 && stitch_ready)
            stitch_taken = stitch_taken + 1;
        sink_phase = (sink_phase + 1) % 8;
        stitch_ready <= !stream_on || sink_phase != 5;
    end

    // result lines
    integer failures;

    task report;
        input integer     number;
        input [8*40-1:0]  name;
        input [8*24-1:0]  scope;
        begin
            if (unknown_count[number] != 0) begin
                $display("check %0s: FAIL, unknown on %0d %0s, first at %0.3f ns",
                    name, unknown_count[number], scope, first_unknown[number]);
                failures = failures + 1;
            end else if (checked_after[number] == 0) begin
                $display("check %0s: FAIL, never sampled after reset", name);
                failures = failures + 1;
            end else begin
                $display("check %0s: PASS, known on %0d %0s in reset and %0d after",
                    name, checked_reset[number], scope, checked_after[number]);
            end
        end
    endtask

    // sequence
    integer cycle;
    integer ring_wrong;

    initial begin
        failures = 0;
        wait (core_edges == 3 && ring_edges == 3);

        // idle inputs
        repeat (IDLE_CYCLES)
            @(posedge clk);

        // served read, passed read, served writes of the reset values, reads
        ring_packet(8'h00, 8'h00, 32'h0, 8'h80, 32'h0000000f);
        ring_packet(8'h02, 8'h10, 32'haabbccdd, 8'h01, 32'haabbccdd);
        ring_packet(8'h00, 8'h80, 32'h0000000f, 8'h80, 32'h0000000f);
        ring_packet(8'h00, 8'h81, 32'h0, 8'h80, 32'h0);
        ring_packet(8'h00, 8'h00, 32'h12345678, 8'h80, 32'h0000000f);
        ring_packet(8'h00, 8'h13, 32'h0, 8'h80, 32'h0);
        repeat (4)
            @(posedge ring_clk);

        // swath and band with frame markers
        @(posedge clk);
        stream_on = 1'b1;
        cycle = 0;
        while (cycle < STREAM_CYCLES && swath_taken < SWATH_BEATS) begin
            @(posedge clk);
            cycle = cycle + 1;
        end
        stream_on = 1'b0;
        repeat (IDLE_CYCLES)
            @(posedge clk);

        report(SWATH_READY, "swath_ready", "clk edges");
        report(BAND_READY, "band_ready", "clk edges");
        report(STITCH_VALID, "stitch_valid", "clk edges");
        report(STITCH_SOF, "stitch_sof while stitch_valid", "clk edges");
        report(STITCH_EOL, "stitch_eol while stitch_valid", "clk edges");
        report(STITCH_DATA, "stitch_data while stitch_valid", "clk edges");
        report(SCAN_OUT, "scan_out", "clk and ring_clk edges");
        report(RING_OUT_VALID, "ring_out_valid", "ring_clk edges");
        report(RING_OUT_DATA, "ring_out_data", "ring_clk edges");

        ring_wrong = 0;
        for (index = 0; index < 6 * PACKETS; index = index + 1) begin
            if (index < ring_count && ring_seen[index] !== ring_want[index]) begin
                if (ring_wrong == 0)
                    $display("ring byte %0d of packet %0d: 0x%02h, expected 0x%02h",
                        index % 6, index / 6, ring_seen[index], ring_want[index]);
                ring_wrong = ring_wrong + 1;
            end
        end
        if (ring_count != 6 * PACKETS || ring_wrong != 0) begin
            $display("check ring packets: FAIL, %0d bytes out of %0d expected, %0d differ",
                ring_count, 6 * PACKETS, ring_wrong);
            failures = failures + 1;
        end else begin
            $display("check ring packets: PASS, %0d packets forwarded, CONTROL reads 0x0000000f", PACKETS);
        end

        if (swath_taken != SWATH_BEATS || band_taken == 0 || stitch_taken == 0) begin
            $display("check stream burst: FAIL, %0d of %0d swath, %0d band, %0d stitched beats in %0d cycles",
                swath_taken, SWATH_BEATS, band_taken, stitch_taken, cycle);
            failures = failures + 1;
        end else begin
            $display("check stream burst: PASS, %0d swath, %0d band, %0d stitched beats in %0d cycles",
                swath_taken, band_taken, stitch_taken, cycle);
        end

        if (failures == 0)
            $display("FOURSTATE PASS");
        else
            $display("FOURSTATE FAIL");
        $finish;
    end

endmodule
