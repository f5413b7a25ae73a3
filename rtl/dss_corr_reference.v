module dss_corr_reference #(
    parameter LANES = 9
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,
    input  wire        bank,
    input  wire        pop,
    input  wire [1:0]  byte_select,
    output wire        word_ready,
    output reg  [7:0]  ref_pixel,
    output reg         cref_req,
    output reg  [8:0]  cref_addr,
    input  wire        cref_gnt,
    input  wire        cref_rvalid,
    input  wire [31:0] cref_rdata,
    output reg         tail_valid,
    output wire        tail_bank,
    output reg  [4:0]  tail_lines
);

    localparam integer PASSES = (81 + LANES - 1) / LANES;
    localparam integer TOTAL_WORDS = 256 * PASSES;
    localparam [11:0] TOTAL = TOTAL_WORDS[11:0];

    // six words: a burst of 16 blend grants costs at most one stall cycle
    localparam [2:0] DEPTH = 3'd6;
    localparam [2:0] LAST_ENTRY = DEPTH - 3'd1;

    reg         search_bank;
    reg  [7:0]  word_index;
    reg  [11:0] words_left;
    reg  [2:0]  reserved;
    reg  [2:0]  count;
    reg  [2:0]  write_pointer;
    reg  [2:0]  read_pointer;
    wire [191:0] entry;
    reg  [31:0]  head;
    wire         raise;
    reg  [11:0]  grants_left;
    wire [11:0]  tail_granted = 12'd256 - grants_left;

    // request the next word while a place is free for it
    assign raise = (!cref_req || cref_gnt) && words_left != 12'd0 && (reserved < DEPTH || pop);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            search_bank <= 1'b0;
            word_index <= 8'd0;
            words_left <= 12'd0;
            reserved <= 3'd0;
            cref_req <= 1'b0;
            cref_addr <= 9'd0;
        end else begin
            if (start) begin
                search_bank <= bank;
                word_index <= 8'd0;
                words_left <= TOTAL;
            end else if (raise) begin
                word_index <= word_index + 8'd1;
                words_left <= words_left - 12'd1;
            end
            if (raise && !pop)
                reserved <= reserved + 3'd1;
            else if (pop && !raise)
                reserved <= reserved - 3'd1;
            if (raise)
                cref_req <= 1'b1;
            else if (cref_gnt)
                cref_req <= 1'b0;
            if (raise)
                cref_addr <= {search_bank, word_index};
        end
    end

    // reference lines of the last pass whose reads are all granted, so that the bank position
    // may take the next patch's line while the pass goes on
    assign tail_bank = search_bank;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grants_left <= 12'd0;
            tail_valid <= 1'b0;
            tail_lines <= 5'd0;
        end else if (start) begin
            grants_left <= TOTAL;
            tail_valid <= 1'b1;
            tail_lines <= 5'd0;
        end else begin
            if (cref_req && cref_gnt)
                grants_left <= grants_left - 12'd1;
            tail_valid <= tail_valid && grants_left != 12'd0;
            tail_lines <= grants_left > 12'd256 ? 5'd0 : tail_granted[8:4];
        end
    end

    // word buffer
    genvar place;
    generate
        for (place = 0; place < 6; place = place + 1) begin : g_entry
            localparam [2:0] INDEX = place;
            wire       entry_clk;
            reg [31:0] value;

            dss_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (cref_rvalid && write_pointer == INDEX),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            always @(posedge entry_clk) begin
                value <= cref_rdata;
            end

            assign entry[32*place +: 32] = value;
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 3'd0;
        end else begin
            if (cref_rvalid)
                write_pointer <= write_pointer == LAST_ENTRY ? 3'd0 : write_pointer + 3'd1;
            if (pop)
                read_pointer <= read_pointer == LAST_ENTRY ? 3'd0 : read_pointer + 3'd1;
            if (cref_rvalid && !pop)
                count <= count + 3'd1;
            else if (pop && !cref_rvalid)
                count <= count - 3'd1;
        end
    end

    assign word_ready = pop ? count >= 3'd2 : count != 3'd0;

    // broadcast pixel, registered here and duplicated by the flow
    always @(*) begin
        case (read_pointer)
            3'd0:    head = entry[31:0];
            3'd1:    head = entry[63:32];
            3'd2:    head = entry[95:64];
            3'd3:    head = entry[127:96];
            3'd4:    head = entry[159:128];
            default: head = entry[191:160];
        endcase
    end

    always @(posedge clk) begin
        case (byte_select)
            2'd0:    ref_pixel <= head[7:0];
            2'd1:    ref_pixel <= head[15:8];
            2'd2:    ref_pixel <= head[23:16];
            default: ref_pixel <= head[31:24];
        endcase
    end

    always @(posedge clk) begin
        if (start)
            assert (reserved == 3'd0 && !cref_req);
        if (pop)
            assert (count != 3'd0);
        if (cref_rvalid)
            assert (count != DEPTH);
    end

endmodule
