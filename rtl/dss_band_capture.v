module dss_band_capture (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        pix_valid,
    input  wire [7:0]  pix_data,
    input  wire [9:0]  pix_col,
    input  wire [15:0] pix_line,
    input  wire        pix_line_start,

    output reg  [15:0] lines_in,
    output reg  [5:0]  lines_position,
    output reg         lines_valid,

    input  wire        band_read0_en,
    input  wire [8:0]  band_read0_addr,
    output wire [31:0] band_read0_data,
    input  wire        band_read1_en,
    input  wire [8:0]  band_read1_addr,
    output wire [31:0] band_read1_data,

    output wire        band0_p0_en,
    output wire        band0_p0_we,
    output wire [8:0]  band0_p0_addr,
    output wire [31:0] band0_p0_wdata,
    input  wire [31:0] band0_p0_rdata,
    output wire        band1_p0_en,
    output wire        band1_p0_we,
    output wire [8:0]  band1_p0_addr,
    output wire [31:0] band1_p0_wdata,
    input  wire [31:0] band1_p0_rdata
);

    wire        capture;
    wire        word_end;
    wire        assembly_clk;
    wire        push;
    wire        pull;
    wire [31:0] word_next;
    wire [8:0]  word_addr;
    reg  [23:0] assembly;
    reg  [15:0] line_index;
    reg  [5:0]  line_position;
    reg         line_seen;
    reg  [1:0]  count;
    reg         write_pointer;
    reg         read_pointer;
    wire [85:0] entry;
    wire [42:0] head;
    wire        head_ram;
    wire        head_last;

    // swath columns 0 to 71, four pixels a word
    assign capture = pix_valid && pix_col < 10'd72;
    assign word_end = capture && pix_col[1:0] == 2'd3;
    assign word_next = {pix_data, assembly};

    dss_clock_gate u_assembly_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (assembly_clk)
    );

    always @(posedge assembly_clk) begin
        assembly <= {pix_data, assembly[23:8]};
    end

    // lines count modulo 56 from the first line after reset, so that the ring stays
    // continuous where the 16-bit line index wraps; parity picks the RAM
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            line_index <= 16'd0;
            line_position <= 6'd0;
            line_seen <= 1'b0;
        end else if (pix_valid && pix_line_start) begin
            line_index <= pix_line;
            line_seen <= 1'b1;
            if (line_seen)
                line_position <= line_position == 6'd55 ? 6'd0 : line_position + 6'd1;
        end
    end

    assign word_addr = {line_position[5:1], 4'd0} + {3'd0, line_position[5:1], 1'b0} + {4'd0, pix_col[6:2]};

    // two-word buffer: the sequencer leaves each RAM free one cycle in four
    assign push = word_end;
    assign head = read_pointer ? entry[85:43] : entry[42:0];
    assign head_ram = head[42];
    assign head_last = head[41];
    assign pull = count != 2'd0 && !(head_ram ? band_read1_en : band_read0_en);

    genvar place;
    generate
        for (place = 0; place < 2; place = place + 1) begin : g_entry
            localparam [0:0] INDEX = place;
            wire       entry_clk;
            reg [42:0] value;

            dss_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (push && write_pointer == INDEX),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= {line_position[0], pix_col == 10'd71, word_addr, word_next};
            end

            assign entry[43*place +: 43] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 2'd0;
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
        end else begin
            if (push)
                write_pointer <= !write_pointer;
            if (pull)
                read_pointer <= !read_pointer;
            if (push && !pull)
                count <= count + 2'd1;
            else if (pull && !push)
                count <= count - 2'd1;
        end
    end

    // newest complete line
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lines_in <= 16'd0;
            lines_position <= 6'd0;
            lines_valid <= 1'b0;
        end else if (pull && head_last) begin
            lines_in <= line_index;
            lines_position <= line_position;
            lines_valid <= 1'b1;
        end
    end

    // sequencer reads first
    assign band0_p0_en = band_read0_en || (pull && !head_ram);
    assign band0_p0_we = !band_read0_en;
    assign band0_p0_addr = band_read0_en ? band_read0_addr : head[40:32];
    assign band0_p0_wdata = head[31:0];
    assign band1_p0_en = band_read1_en || (pull && head_ram);
    assign band1_p0_we = !band_read1_en;
    assign band1_p0_addr = band_read1_en ? band_read1_addr : head[40:32];
    assign band1_p0_wdata = head[31:0];

    assign band_read0_data = band0_p0_rdata;
    assign band_read1_data = band1_p0_rdata;

    always @(posedge clk) begin
        if (push)
            assert (count != 2'd2 || pull);
    end

endmodule
