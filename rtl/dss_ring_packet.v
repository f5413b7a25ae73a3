module dss_ring_packet (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    input  wire [87:0] status,
    output wire [19:0] control_set,
    output wire        control_written
);

    localparam [6:0] ADDRESS_CONTROL = 7'h00;
    localparam [6:0] ADDRESS_MANUAL_OFFSET = 7'h01;
    localparam [6:0] ADDRESS_OFFSET = 7'h10;
    localparam [6:0] ADDRESS_SCORE = 7'h11;
    localparam [6:0] ADDRESS_COUNTS = 7'h12;
    localparam [6:0] ADDRESS_FLAGS = 7'h13;

    reg         in_valid_q;
    reg  [7:0]  in_data_q;
    reg         running_q;
    reg         previous_idle_q;
    reg         in_packet_q;
    reg  [2:0]  index_q;
    reg         serving_q;
    reg         reading_q;
    reg         write_control_q;
    reg         write_manual_q;
    reg  [31:0] read_q;
    reg  [3:0]  control_q;
    reg  [15:0] manual_q;
    reg         control_written_q;
    reg         out_valid_q;
    reg  [7:0]  out_data_q;
    reg  [31:0] read_value;
    reg  [7:0]  read_byte;
    reg  [7:0]  out_byte;
    wire        start;
    wire        framed;
    wire [2:0]  index;
    wire        at_hop;
    wire        at_command;
    wire        at_data;
    wire        at_last;
    wire        hop_zero;
    wire [6:0]  address;
    wire        command_write;
    wire        load_read;
    wire        load_manual;
    wire        read_clk;
    wire        manual_clk;

    // input stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_valid_q <= 1'b0;
            in_data_q <= 8'd0;
            running_q <= 1'b0;
            previous_idle_q <= 1'b0;
        end else begin
            in_valid_q <= ring_in_valid;
            in_data_q <= ring_in_data;
            running_q <= 1'b1;
            previous_idle_q <= running_q & ~in_valid_q;
        end
    end

    // framing
    // a packet starts only on a rise of valid whose low cycle was seen after reset
    assign start = in_valid_q & previous_idle_q;
    assign framed = start | (in_packet_q & in_valid_q);
    assign index = start ? 3'd0 : index_q;
    assign at_hop = framed & (index == 3'd0);
    assign at_command = framed & (index == 3'd1);
    assign at_data = framed & (index >= 3'd2);
    assign at_last = framed & (index == 3'd5);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_packet_q <= 1'b0;
            index_q <= 3'd0;
        end else if (start) begin
            in_packet_q <= 1'b1;
            index_q <= 3'd1;
        end else if (at_last) begin
            in_packet_q <= 1'b0;
        end else if (framed) begin
            index_q <= index_q + 3'd1;
        end else begin
            in_packet_q <= 1'b0;
        end
    end

    // hop and command decode
    assign hop_zero = (in_data_q[6:0] == 7'd0);
    assign address = in_data_q[6:0];
    assign command_write = in_data_q[7];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serving_q <= 1'b0;
            reading_q <= 1'b0;
            write_control_q <= 1'b0;
            write_manual_q <= 1'b0;
        end else begin
            if (at_hop)
                serving_q <= ~in_data_q[7] & hop_zero;

            if (at_command) begin
                reading_q <= serving_q & ~command_write;
                write_control_q <= serving_q & command_write & (address == ADDRESS_CONTROL);
                write_manual_q <= serving_q & command_write & (address == ADDRESS_MANUAL_OFFSET);
            end
        end
    end

    // register read
    always @* begin
        case (address)
            ADDRESS_CONTROL:       read_value = {28'd0, control_q};
            ADDRESS_MANUAL_OFFSET: read_value = {16'd0, manual_q};
            ADDRESS_OFFSET:        read_value = {16'd0, status[15:0]};
            ADDRESS_SCORE:         read_value = status[47:16];
            ADDRESS_COUNTS:        read_value = status[79:48];
            ADDRESS_FLAGS:         read_value = {24'd0, status[87:80]};
            default:               read_value = 32'd0;
        endcase
    end

    // the word is taken whole at the command byte, so that a status transfer
    // landing during the data bytes cannot split it
    assign load_read = at_command & serving_q & ~command_write;

    dss_clock_gate u_read_gate (
        .clk       (clk),
        .enable    (load_read),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_q <= read_value;
    end

    always @* begin
        case (index)
            3'd2:    read_byte = read_q[31:24];
            3'd3:    read_byte = read_q[23:16];
            3'd4:    read_byte = read_q[15:8];
            default: read_byte = read_q[7:0];
        endcase
    end

    // register write at the last byte
    // byte 4 of a write passes unchanged, so it is still in the output register
    assign load_manual = at_last & write_manual_q;

    dss_clock_gate u_manual_gate (
        .clk       (clk),
        .enable    (load_manual),
        .scan_en   (scan_en),
        .gated_clk (manual_clk)
    );

    always @(posedge manual_clk or negedge rst_n) begin
        if (!rst_n)
            manual_q <= 16'd0;
        else
            manual_q <= {out_data_q, in_data_q};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            control_q <= 4'hf;
            control_written_q <= 1'b0;
        end else begin
            if (at_last & write_control_q)
                control_q <= in_data_q[3:0];
            control_written_q <= at_last & (write_control_q | write_manual_q);
        end
    end

    // output byte
    always @* begin
        out_byte = in_data_q;
        if (at_hop & ~in_data_q[7] & hop_zero)
            out_byte = 8'h80;
        else if (at_hop & ~in_data_q[7])
            out_byte = {1'b0, in_data_q[6:0] - 7'd1};
        else if (at_data & reading_q)
            out_byte = read_byte;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            out_data_q <= 8'd0;
        end else begin
            out_valid_q <= in_valid_q;
            out_data_q <= out_byte;
        end
    end

    assign ring_out_valid = out_valid_q;
    assign ring_out_data = out_data_q;
    assign control_set = {manual_q, control_q};
    assign control_written = control_written_q;

endmodule
