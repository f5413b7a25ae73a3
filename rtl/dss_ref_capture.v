module dss_ref_capture (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        bnd_valid,
    input  wire [7:0]  bnd_data,
    input  wire [5:0]  bnd_col,
    input  wire [3:0]  bnd_line_in_patch,
    input  wire        bnd_bank,
    input  wire        bnd_patch_start,
    input  wire        bnd_patch_end,
    output wire        cap_ready,
    output reg         cap_line_done,
    output reg         cap_patch_done,
    output reg         cap_patch_bank,
    output reg  [17:0] cap_sr,
    output reg  [25:0] cap_srr,

    input  wire        bref_req,
    input  wire [8:0]  bref_addr,
    output wire        bref_gnt,
    output reg         bref_rvalid,
    output wire [31:0] bref_rdata,

    input  wire        cref_req,
    input  wire [8:0]  cref_addr,
    output wire        cref_gnt,
    output reg         cref_rvalid,
    output wire [31:0] cref_rdata,

    output wire        ram_en,
    output wire        ram_we,
    output wire [8:0]  ram_addr,
    output wire [31:0] ram_wdata,
    input  wire [31:0] ram_rdata
);

    // word packing
    reg [23:0] pack;
    reg [1:0]  queue_count;
    reg [1:0]  queue_head;
    reg [1:0]  queue_tail;
    reg [8:0]  queue_addr [0:3];
    reg [31:0] queue_word [0:3];
    reg [3:0]  queue_line_end;

    wire word_end = bnd_valid & (bnd_col[1:0] == 2'd3);
    wire [8:0] word_addr = {bnd_bank, bnd_line_in_patch, bnd_col[5:2]};
    wire write_gnt = (queue_count != 2'd0) & ~bref_req & ~cref_req;

    // the controller pops at most one pixel a cycle and a word ends every fourth
    assign cap_ready = queue_count < 2'd3;

    always @(posedge clk) begin
        if (bnd_valid)
            pack <= {bnd_data, pack[23:8]};
        if (word_end) begin
            queue_addr[queue_tail] <= word_addr;
            queue_word[queue_tail] <= {bnd_data, pack};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_line_end <= 4'd0;
            cap_line_done <= 1'b0;
        end else begin
            if (word_end) begin
                queue_tail <= queue_tail + 2'd1;
                queue_line_end[queue_tail] <= bnd_col[5:2] == 4'd15;
            end
            if (write_gnt)
                queue_head <= queue_head + 2'd1;
            queue_count <= queue_count + {1'b0, word_end} - {1'b0, write_gnt};
            cap_line_done <= write_gnt & queue_line_end[queue_head];
        end
    end

    // port arbitration: blend, then correlation, then writes
    assign bref_gnt = bref_req;
    assign cref_gnt = cref_req & ~bref_req;
    assign ram_en = bref_req | cref_req | write_gnt;
    assign ram_we = write_gnt;
    assign ram_addr = bref_req ? bref_addr : (cref_req ? cref_addr : queue_addr[queue_head]);
    assign ram_wdata = queue_word[queue_head];
    assign bref_rdata = ram_rdata;
    assign cref_rdata = ram_rdata;

    // read data returns three cycles after the grant
    reg [1:0] blend_pending;
    reg [1:0] corr_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blend_pending <= 2'b00;
            corr_pending <= 2'b00;
            bref_rvalid <= 1'b0;
            cref_rvalid <= 1'b0;
        end else begin
            blend_pending <= {blend_pending[0], bref_gnt};
            corr_pending <= {corr_pending[0], cref_gnt};
            bref_rvalid <= blend_pending[1];
            cref_rvalid <= corr_pending[1];
        end
    end

    // reference sums: square, then accumulate
    reg        square_valid;
    reg        square_first;
    reg        square_last;
    reg        square_bank;
    reg [7:0]  square_pixel;
    reg [15:0] square;
    reg        sum_valid;
    reg        sum_first;
    reg        sum_last;
    reg        sum_bank;
    reg [7:0]  sum_pixel;
    reg [17:0] sum_r;
    reg [25:0] sum_rr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
            sum_valid <= 1'b0;
            cap_patch_done <= 1'b0;
        end else begin
            square_valid <= bnd_valid;
            sum_valid <= square_valid;
            cap_patch_done <= sum_valid & sum_last;
        end
    end

    always @(posedge clk) begin
        if (bnd_valid) begin
            square_pixel <= bnd_data;
            square_first <= bnd_patch_start;
            square_last <= bnd_patch_end;
            square_bank <= bnd_bank;
        end
        if (square_valid) begin
            square <= square_pixel * square_pixel;
            sum_pixel <= square_pixel;
            sum_first <= square_first;
            sum_last <= square_last;
            sum_bank <= square_bank;
        end
        if (sum_valid) begin
            sum_r <= (sum_first ? 18'd0 : sum_r) + {10'd0, sum_pixel};
            sum_rr <= (sum_first ? 26'd0 : sum_rr) + {10'd0, square};
        end
        if (sum_valid && sum_last) begin
            cap_patch_bank <= sum_bank;
            cap_sr <= (sum_first ? 18'd0 : sum_r) + {10'd0, sum_pixel};
            cap_srr <= (sum_first ? 26'd0 : sum_rr) + {10'd0, square};
        end
    end

endmodule
