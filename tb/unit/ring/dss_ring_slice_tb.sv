`timescale 1ns / 1ps

module dss_ring_slice_tb;

    localparam real RING_HALF_NS = 20.0;
    localparam real CORE_HALF_NS = 6.6665;
    localparam [19:0] CONTROL_DEFAULT = 20'h0000f;

    logic        ring_clk = 1'b0;
    logic        clk = 1'b0;
    logic        ring_rst_n = 1'b1;
    logic        core_rst_n = 1'b1;
    logic        ring_in_valid = 1'b0;
    logic [7:0]  ring_in_data = 8'd0;
    wire         ring_out_valid;
    wire  [7:0]  ring_out_data;
    wire         ctrl_enable;
    wire         ctrl_auto;
    wire         ctrl_correct;
    wire         ctrl_feather;
    wire  [7:0]  ctrl_manual_dx;
    wire  [7:0]  ctrl_manual_dy;
    wire         ctrl_update;
    logic [87:0] status_value = 88'd0;
    logic        status_update = 1'b0;

    int errors = 0;
    string phase = "power up";

    dss_ring_slice dut (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (1'b0),
        .scan_en        (1'b0),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ctrl_enable    (ctrl_enable),
        .ctrl_auto      (ctrl_auto),
        .ctrl_correct   (ctrl_correct),
        .ctrl_feather   (ctrl_feather),
        .ctrl_manual_dx (ctrl_manual_dx),
        .ctrl_manual_dy (ctrl_manual_dy),
        .ctrl_update    (ctrl_update),
        .status_dx      (status_value[7:0]),
        .status_dy      (status_value[15:8]),
        .status_score   (status_value[47:16]),
        .status_patches (status_value[63:48]),
        .status_frames  (status_value[79:64]),
        .status_flags   (status_value[87:80]),
        .status_update  (status_update)
    );

    // clocks, with an odd phase between them
    always #(RING_HALF_NS) ring_clk = ~ring_clk;

    initial begin
        #3.1;
        forever #(CORE_HALF_NS) clk = ~clk;
    end

    // resets fall after time zero, so that the flops see the edge
    initial begin
        #1;
        ring_rst_n = 1'b0;
        core_rst_n = 1'b0;
    end

    initial begin
        #4ms;
        $display("BENCH FAIL watchdog");
        $fatal(1);
    end

    task automatic fail(input string text);
        errors++;
        $display("ERROR %0t (%s) %s", $time, phase, text);
    endtask

    wire [19:0] ctrl_set = {ctrl_manual_dy, ctrl_manual_dx, ctrl_feather, ctrl_correct, ctrl_auto, ctrl_enable};

    // ring model: reset release, framing, registers

    logic       model_sync1 = 1'b0;
    logic       model_sync2 = 1'b0;
    logic       prev_seen;
    logic       prev_valid;
    int         position;
    logic       serve;
    logic [7:0] command;
    logic [7:0] write_bytes [2:5];
    logic [3:0] model_control;
    logic [15:0] model_manual;
    logic [87:0] status_candidates [$];
    logic [19:0] control_history [$];

    typedef struct packed {
        logic       valid;
        logic [7:0] data;
        logic       is_read;
        logic [1:0] read_index;
    } expect_t;

    expect_t    stage1;
    expect_t    stage2;
    logic [31:0] read_candidates [$];
    logic [31:0] read_ok;
    int         framed_count = 0;
    int         served_read_count = 0;

    function automatic logic [31:0] register_value(input logic [6:0] address, input logic [87:0] status);
        case (address)
            7'h00: return {28'd0, model_control};
            7'h01: return {16'd0, model_manual};
            7'h10: return {16'd0, status[15:0]};
            7'h11: return status[47:16];
            7'h12: return status[79:48];
            7'h13: return {24'd0, status[87:80]};
            default: return 32'd0;
        endcase
    endfunction

    task automatic model_reset();
        prev_seen = 1'b0;
        prev_valid = 1'b0;
        position = -1;
        serve = 1'b0;
        model_control = 4'hf;
        model_manual = 16'd0;
        stage1 = '0;
        stage2 = '0;
        control_history.push_back(CONTROL_DEFAULT);
    endtask

    function automatic expect_t model_step(input logic valid, input logic [7:0] data);
        expect_t result;
        result = '0;
        result.valid = valid;
        result.data = data;

        if (!valid)
            position = -1;
        else if (prev_seen && !prev_valid)
            position = 0;
        else if (position >= 0 && position < 5)
            position = position + 1;
        else
            position = -1;
        prev_valid = valid;
        prev_seen = 1'b1;

        if (position == 0) begin
            framed_count++;
            serve = 1'b0;
            if (!data[7] && data[6:0] == 7'd0) begin
                serve = 1'b1;
                result.data = 8'h80;
            end else if (!data[7]) begin
                result.data = {1'b0, data[6:0] - 7'd1};
            end
        end else if (position == 1 && serve) begin
            command = data;
            if (!data[7]) begin
                served_read_count++;
                read_candidates.delete();
                foreach (status_candidates[i])
                    read_candidates.push_back(register_value(data[6:0], status_candidates[i]));
            end
        end else if (position >= 2 && serve) begin
            if (!command[7]) begin
                result.is_read = 1'b1;
                result.read_index = 2'(position - 2);
            end else begin
                write_bytes[position] = data;
            end
            if (position == 5 && command[7]) begin
                if (command[6:0] == 7'h00)
                    model_control = data[3:0];
                if (command[6:0] == 7'h01)
                    model_manual = {write_bytes[4], data};
                if (command[6:0] <= 7'h01)
                    control_history.push_back({model_manual, model_control});
            end
        end
        return result;
    endfunction

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            model_sync1 <= 1'b0;
            model_sync2 <= 1'b0;
            model_reset();
        end else begin
            model_sync1 <= 1'b1;
            model_sync2 <= model_sync1;
            if (model_sync2) begin
                stage2 = stage1;
                stage1 = model_step(ring_in_valid, ring_in_data);
            end
        end
    end

    // ring output check
    always @(negedge ring_clk) begin
        #1;
        if (ring_out_valid !== stage2.valid)
            fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, stage2.valid));
        if (stage2.is_read) begin
            if (stage2.read_index == 2'd0)
                read_ok = '1;
            foreach (read_candidates[i]) begin
                if (ring_out_data !== read_candidates[i][31 - 8 * stage2.read_index -: 8])
                    read_ok[i] = 1'b0;
            end
            if (stage2.read_index == 2'd3) begin
                if ((read_ok & ((32'd1 << read_candidates.size()) - 32'd1)) == 32'd0)
                    fail($sformatf("read data matches no allowed value (%0d candidates, first %h)",
                                   read_candidates.size(), read_candidates[0]));
            end
        end else if (ring_out_data !== stage2.data) begin
            fail($sformatf("ring_out_data %h, expected %h", ring_out_data, stage2.data));
        end
    end

    // outputs are held at zero during the ring reset
    always @(negedge ring_rst_n) begin
        #1;
        if (ring_out_valid !== 1'b0 || ring_out_data !== 8'd0)
            fail("ring outputs not zero in reset");
    end

    // core side monitor
    int          update_count = 0;
    logic [19:0] last_update;
    logic        update_before = 1'b0;
    logic        in_reset_before = 1'b1;
    logic [19:0] ctrl_before;

    always @(negedge clk) begin
        #0.5;
        if (!core_rst_n) begin
            if (ctrl_set !== CONTROL_DEFAULT || ctrl_update !== 1'b0)
                fail("core outputs not at defaults in reset");
        end else begin
            if (ctrl_update === 1'b1) begin
                update_count++;
                last_update = ctrl_set;
                if (update_before)
                    fail("ctrl_update longer than one cycle");
                if (!(ctrl_set inside {control_history}))
                    fail($sformatf("control set %h was never in the ring copy", ctrl_set));
            end else if (!in_reset_before && ctrl_set !== ctrl_before) begin
                fail("control outputs changed without ctrl_update");
            end
        end
        update_before = (ctrl_update === 1'b1);
        in_reset_before = !core_rst_n;
        ctrl_before = ctrl_set;
    end

    // stimulus

    task automatic ring_cycle(input logic valid, input logic [7:0] data);
        @(negedge ring_clk);
        ring_in_valid = valid;
        ring_in_data = data;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            ring_cycle(1'b0, 8'($urandom));
    endtask

    task automatic packet(input logic [7:0] hop, input logic [7:0] command_byte, input logic [31:0] data,
                          input int length = 6);
        logic [7:0] bytes [0:5];
        bytes[0] = hop;
        bytes[1] = command_byte;
        bytes[2] = data[31:24];
        bytes[3] = data[23:16];
        bytes[4] = data[15:8];
        bytes[5] = data[7:0];
        for (int i = 0; i < length; i++)
            ring_cycle(1'b1, i < 6 ? bytes[i] : 8'($urandom));
        idle(1);
    endtask

    task automatic write_register(input logic [6:0] address, input logic [31:0] value, input logic [7:0] hop = 8'h00);
        packet(hop, {1'b1, address}, value);
    endtask

    task automatic read_register(input logic [6:0] address, input logic [7:0] hop = 8'h00);
        packet(hop, {1'b0, address}, $urandom);
    endtask

    task automatic settle();
        idle(40);
    endtask

    task automatic check_core_matches_ring(input string where);
        if (ctrl_set !== {model_manual, model_control})
            fail($sformatf("%s: core control %h, ring copy %h", where, ctrl_set, {model_manual, model_control}));
    endtask

    task automatic set_status(input logic [87:0] value);
        @(negedge clk);
        status_value = value;
        status_update = 1'b1;
        status_candidates.push_back(value);
        @(negedge clk);
        status_update = 1'b0;
    endtask

    task automatic status_settled();
        status_candidates.delete();
        status_candidates.push_back(status_value);
    endtask

    task automatic read_all_status();
        for (int address = 'h10; address <= 'h13; address++)
            read_register(7'(address));
    endtask

    // first ring cycle after the reset: the model's synchroniser copy is released
    task automatic release_ring_reset();
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        wait (model_sync2 === 1'b1);
    endtask

    task automatic release_core_reset();
        @(posedge clk);
        #1;
        core_rst_n = 1'b1;
    endtask

    logic [87:0] status_a = {8'h05, 16'd1234, 16'd777, 32'hdeadbeef, 8'hf9, 8'h27};
    logic [87:0] status_b = {8'h01, 16'd1235, 16'd781, 32'h12345678, 8'h03, 8'hc1};
    int count_before;

    initial begin
        status_candidates.push_back(88'd0);
        #2;

        // power up with both resets and traffic on the ring
        phase = "power up with both resets and traffic on the ring";
        repeat (3)
            ring_cycle(1'b1, 8'h00);
        idle(2);
        release_core_reset();
        repeat (5)
            @(negedge clk);

        // a packet in the first cycle after the ring reset is not framed
        phase = "a packet in the first cycle after the ring reset is not framed";
        release_ring_reset();
        packet(8'h00, 8'h81, 32'h0000_0003);
        read_register(7'h00);
        settle();
        if (update_count != 1)
            fail($sformatf("%0d transfers after both resets, expected one", update_count));
        check_core_matches_ring("after both resets");

        // the ring copy of status is zero until the first transfer
        phase = "the ring copy of status is zero until the first transfer";
        read_all_status();
        set_status(status_a);
        settle();
        status_settled();
        read_all_status();

        // write, read back, hop decrement, served pass-through
        phase = "write, read back, hop decrement, served pass-through";
        count_before = update_count;
        write_register(7'h01, 32'h1234_f0c8);
        settle();
        check_core_matches_ring("manual offset write");
        read_register(7'h01);
        write_register(7'h00, 32'h0000_0005);
        settle();
        check_core_matches_ring("control write");
        if (update_count != count_before + 2)
            fail("single writes did not give one transfer each");
        read_register(7'h00);
        count_before = update_count;
        write_register(7'h00, 32'h0000_0000, 8'h02);
        write_register(7'h00, 32'h0000_0000, 8'h7f);
        write_register(7'h00, 32'h0000_0000, 8'h80);
        write_register(7'h00, 32'h0000_0000, 8'h85);
        read_register(7'h00, 8'h01);
        read_register(7'h11, 8'h83);
        settle();
        if (update_count != count_before)
            fail("a packet for another slice caused a transfer");

        // unmapped and read-only addresses
        phase = "unmapped and read-only addresses";
        read_register(7'h02);
        read_register(7'h7f);
        read_register(7'h14);
        write_register(7'h10, 32'hffff_ffff);
        write_register(7'h13, 32'hffff_ffff);
        write_register(7'h02, 32'hffff_ffff);
        read_all_status();
        settle();
        if (update_count != count_before)
            fail("a write to an address without control caused a transfer");

        // cut short and overlong packets
        phase = "cut short and overlong packets";
        packet(8'h00, 8'h80, 32'h0000_0000, 5);
        packet(8'h00, 8'h00, 32'h0000_0000, 3);
        packet(8'h00, 8'h81, 32'h0000_7777, 9);
        read_register(7'h01);
        settle();
        if (update_count != count_before + 1)
            fail("cut short or overlong packets gave the wrong transfers");

        // back-to-back writes: the last one wins
        phase = "back-to-back writes: the last one wins";
        count_before = update_count;
        write_register(7'h00, 32'h1);
        write_register(7'h00, 32'h2);
        write_register(7'h00, 32'h3);
        write_register(7'h01, 32'h0000_4040);
        settle();
        check_core_matches_ring("back-to-back writes");
        if (last_update !== {model_manual, model_control})
            fail("last transfer is not the last write");
        if (update_count - count_before < 2 || update_count - count_before > 4)
            fail($sformatf("%0d transfers for four back-to-back writes", update_count - count_before));
        $display("back-to-back writes: %0d transfers for 4 writes", update_count - count_before);

        // status updates back to back, with reads in between
        phase = "status updates back to back, with reads in between";
        fork
            begin
                for (int i = 0; i < 6; i++) begin
                    set_status(i[0] ? status_a : status_b);
                    repeat (i * 7)
                        @(negedge clk);
                end
            end
            begin
                repeat (4)
                    read_all_status();
            end
        join
        settle();
        status_settled();
        read_all_status();

        // core reset alone, in mid-handshake, with writes during it
        phase = "core reset alone, in mid-handshake, with writes during it";
        write_register(7'h00, 32'h6);
        repeat (9)
            @(negedge clk);
        core_rst_n = 1'b0;
        write_register(7'h01, 32'h0000_fc04);
        write_register(7'h00, 32'h9);
        read_register(7'h00);
        idle(5);
        count_before = update_count;
        release_core_reset();
        write_register(7'h01, 32'h0000_0bb0);
        settle();
        check_core_matches_ring("core reset with writes");
        if (update_count - count_before < 1 || update_count - count_before > 3)
            fail($sformatf("%0d transfers after core reset with writes, expected 1 to 3", update_count - count_before));

        // core reset alone while idle: control and status are both sent again
        phase = "core reset alone while idle: control and status are both sent again";
        count_before = update_count;
        @(negedge clk);
        core_rst_n = 1'b0;
        status_value = status_b;
        status_candidates.push_back(status_b);
        repeat (4)
            @(negedge clk);
        release_core_reset();
        settle();
        check_core_matches_ring("core reset while idle");
        if (update_count != count_before + 1)
            fail($sformatf("%0d transfers after an idle core reset, expected one", update_count - count_before));
        status_settled();
        read_all_status();

        // a one-cycle core reset right after a write
        phase = "a one-cycle core reset right after a write";
        count_before = update_count;
        write_register(7'h00, 32'h3);
        @(negedge clk);
        core_rst_n = 1'b0;
        @(negedge clk);
        core_rst_n = 1'b1;
        settle();
        check_core_matches_ring("short core reset");

        // ring reset alone, in the middle of a read, with a status transfer in flight
        phase = "ring reset alone, in the middle of a read, with a status transfer in flight";
        fork
            read_register(7'h11);
            begin
                repeat (5)
                    @(negedge clk);
                set_status(status_a);
            end
        join_none
        #97;
        ring_rst_n = 1'b0;
        status_candidates.push_back(88'd0);
        wait fork;
        repeat (4)
            ring_cycle(1'b1, 8'h00);
        count_before = update_count;
        release_ring_reset();

        // a packet already under way when the reset ends is not framed
        phase = "a packet already under way when the reset ends is not framed";
        ring_cycle(1'b1, 8'h00);
        ring_cycle(1'b1, 8'h81);
        idle(1);
        read_register(7'h00);
        read_register(7'h01);
        settle();
        check_core_matches_ring("ring reset");
        if (update_count != count_before + 1)
            fail($sformatf("%0d transfers after a ring reset, expected one", update_count - count_before));
        status_settled();
        read_all_status();

        // ring reset while the core is in reset: status stays zero until the core returns
        phase = "ring reset while the core is in reset: status stays zero until the core returns";
        write_register(7'h00, 32'h2);
        settle();
        core_rst_n = 1'b0;
        idle(2);
        #3;
        ring_rst_n = 1'b0;
        idle(3);
        release_ring_reset();
        status_candidates.delete();
        status_candidates.push_back(88'd0);
        read_register(7'h00);
        read_all_status();
        release_core_reset();
        status_candidates.push_back(status_value);
        settle();
        status_settled();
        read_all_status();
        check_core_matches_ring("both resets overlapping");

        // a core reset that ends in the same ring cycle as a write starts
        phase = "a core reset that ends in the same ring cycle as a write starts";
        write_register(7'h01, 32'h0000_1111);
        settle();
        core_rst_n = 1'b0;
        idle(3);
        fork
            release_core_reset();
            write_register(7'h00, 32'hc);
        join
        settle();
        check_core_matches_ring("write at core reset release");

        // writes that meet a request held up by a core reset
        phase = "writes that meet a request held up by a core reset";
        write_register(7'h01, 32'h0000_3333);
        settle();
        @(negedge clk);
        core_rst_n = 1'b0;
        idle(8);
        write_register(7'h00, 32'h7);
        write_register(7'h01, 32'h0000_2121);
        count_before = update_count;
        release_core_reset();
        settle();
        check_core_matches_ring("writes during a core reset");
        if (update_count != count_before + 2)
            fail($sformatf("%0d transfers after writes during a core reset, expected two", update_count - count_before));

        // status updates that meet a request held up by a ring reset
        phase = "status updates that meet a request held up by a ring reset";
        #3;
        ring_rst_n = 1'b0;
        status_candidates.push_back(88'd0);
        repeat (10)
            @(negedge clk);
        set_status(status_a);
        repeat (3)
            @(negedge clk);
        set_status(status_b);
        release_ring_reset();
        settle();
        status_settled();
        read_all_status();
        check_core_matches_ring("status during a ring reset");

        // one-cycle core resets at every phase of a control transfer
        phase = "one-cycle core resets at every phase of a control transfer";
        for (int delay = 0; delay < 26; delay++) begin
            write_register(7'h01, 32'h0000_0100 + 32'(delay));
            repeat (delay)
                @(negedge clk);
            core_rst_n = 1'b0;
            @(negedge clk);
            core_rst_n = 1'b1;
            settle();
            check_core_matches_ring($sformatf("core reset %0d cycles after a write", delay));
        end

        // one-cycle core resets at every phase of a status transfer, then a new update
        phase = "one-cycle core resets at every phase of a status transfer, then a new update";
        for (int delay = 0; delay < 26; delay++) begin
            set_status(status_a ^ 88'(delay));
            repeat (delay)
                @(negedge clk);
            core_rst_n = 1'b0;
            @(negedge clk);
            core_rst_n = 1'b1;
            set_status(status_b ^ 88'(delay));
            settle();
            status_settled();
            read_register(7'h11);
            read_register(7'h10);
        end

        // short ring resets at every phase of a control transfer
        phase = "short ring resets at every phase of a control transfer";
        for (int delay = 0; delay < 30; delay++) begin
            write_register(7'h01, 32'h0000_0200 + 32'(delay));
            repeat (delay)
                @(negedge clk);
            #1;
            ring_rst_n = 1'b0;
            status_candidates.push_back(88'd0);
            #25;
            ring_rst_n = 1'b1;
            wait (model_sync2 === 1'b1);
            settle();
            status_settled();
            check_core_matches_ring($sformatf("ring reset %0d core cycles after a write", delay));
        end

        // short ring resets at every phase of a status transfer
        phase = "short ring resets at every phase of a status transfer";
        for (int delay = 0; delay < 26; delay++) begin
            set_status(status_b ^ 88'(delay << 8));
            repeat (delay)
                @(negedge clk);
            #1;
            ring_rst_n = 1'b0;
            status_candidates.push_back(88'd0);
            #25;
            ring_rst_n = 1'b1;
            wait (model_sync2 === 1'b1);
            settle();
            status_settled();
            read_register(7'h10);
            read_register(7'h11);
            check_core_matches_ring($sformatf("ring reset %0d core cycles after a status update", delay));
        end

        // random traffic
        phase = "random traffic";
        for (int i = 0; i < 300; i++) begin
            logic [7:0] hop;
            logic [7:0] command_byte;
            int length;
            hop = ($urandom % 3 == 0) ? 8'($urandom) : 8'($urandom % 2);
            command_byte = {1'($urandom), ($urandom % 4 == 0) ? 7'($urandom) : 7'($urandom % 2)};
            if ($urandom % 4 == 0)
                command_byte[6:0] = 7'h10 + 7'($urandom % 4);
            length = ($urandom % 8 == 0) ? 1 + $urandom % 9 : 6;
            packet(hop, command_byte, $urandom, length);
            idle($urandom % 3);
            if (i % 50 == 49) begin
                settle();
                check_core_matches_ring("random traffic");
            end
        end
        settle();
        check_core_matches_ring("end");

        if (framed_count < 300 || served_read_count < 40)
            fail($sformatf("too little traffic: %0d framed, %0d served reads", framed_count, served_read_count));
        $display("framed %0d packets, %0d served reads, %0d transfers to the core",
                 framed_count, served_read_count, update_count);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

endmodule
