module dss_corr_row #(
    parameter WIDTH = 9
) (
    input  wire               clk,
    input  wire               rst_n,
    input  wire               scan_en,
    input  wire               move_shift,
    input  wire               move_group,
    input  wire               move_line,
    input  wire               stream_write,
    input  wire               stream_from,
    input  wire               ahead_write,
    input  wire               ahead_from,
    input  wire [1:0]         ahead_index,
    input  wire [31:0]        band_word0,
    input  wire [31:0]        band_word1,
    output wire [8*WIDTH-1:0] window,
    output wire               stream_ready,
    output wire               ahead_full
);

    wire        chain_clk;
    wire [31:0] stream_data;
    wire [31:0] ahead_data;
    reg  [95:0] chain;
    wire [95:0] stream_entry;
    wire [95:0] ahead_word;
    reg  [31:0] stream_head;
    reg  [1:0]  stream_write_pointer;
    reg  [1:0]  stream_read_pointer;
    reg  [1:0]  stream_count;
    reg  [2:0]  ahead_valid;

    assign stream_data = stream_from ? band_word1 : band_word0;
    assign ahead_data = ahead_from ? band_word1 : band_word0;
    assign stream_ready = stream_count != 2'd0;
    assign ahead_full = &ahead_valid;
    assign window = chain[8*WIDTH-1:0];

    // sliding window: swath columns x to x+11 at the start of each group of four
    dss_clock_gate u_chain_gate (
        .clk       (clk),
        .enable    (move_shift | move_group | move_line),
        .scan_en   (scan_en),
        .gated_clk (chain_clk)
    );

    always @(posedge chain_clk) begin
        if (move_line)
            chain <= ahead_word;
        else if (move_group)
            chain <= {stream_head, chain[71:8]};
        else
            chain <= {chain[95:88], chain[95:8]};
    end

    // words 3 to 17 of the line, in order
    genvar entry;
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_stream
            localparam [1:0] INDEX = entry;
            wire       entry_clk;
            reg [31:0] value;

            dss_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (stream_write && stream_write_pointer == INDEX),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= stream_data;
            end

            assign stream_entry[32*entry +: 32] = value;
        end
    endgenerate

    always @(*) begin
        case (stream_read_pointer)
            2'd0:    stream_head = stream_entry[31:0];
            2'd1:    stream_head = stream_entry[63:32];
            default: stream_head = stream_entry[95:64];
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_write_pointer <= 2'd0;
            stream_read_pointer <= 2'd0;
            stream_count <= 2'd0;
        end else begin
            if (stream_write)
                stream_write_pointer <= stream_write_pointer == 2'd2 ? 2'd0 : stream_write_pointer + 2'd1;
            if (move_group)
                stream_read_pointer <= stream_read_pointer == 2'd2 ? 2'd0 : stream_read_pointer + 2'd1;
            if (stream_write && !move_group)
                stream_count <= stream_count + 2'd1;
            else if (move_group && !stream_write)
                stream_count <= stream_count - 2'd1;
        end
    end

    // words 0 to 2 of the next line
    generate
        for (entry = 0; entry < 3; entry = entry + 1) begin : g_ahead
            localparam [1:0] INDEX = entry;
            wire       word_clk;
            reg [31:0] value;

            dss_clock_gate u_word_gate (
                .clk       (clk),
                .enable    (ahead_write && ahead_index == INDEX),
                .scan_en   (scan_en),
                .gated_clk (word_clk)
            );

            always @(posedge word_clk) begin
                value <= ahead_data;
            end

            assign ahead_word[32*entry +: 32] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead_valid <= 3'd0;
        end else begin
            if (move_line)
                ahead_valid <= 3'd0;
            else if (ahead_write)
                ahead_valid[ahead_index] <= 1'b1;
        end
    end

    // the fetch never overruns a row, and the window never runs dry
    always @(posedge clk) begin
        if (stream_write)
            assert (stream_count != 2'd3 || move_group);
        if (move_group)
            assert (stream_count != 2'd0);
        if (ahead_write)
            assert (!ahead_valid[ahead_index] && !move_line);
        if (move_line)
            assert (&ahead_valid);
    end

endmodule
