module dss_out_fifo #(
    parameter WIDTH = 10,
    parameter ADDR_BITS = 6
) (
    input  wire                 clk,
    input  wire                 rst_n,
    input  wire                 push,
    input  wire [WIDTH-1:0]     push_data,
    output reg  [ADDR_BITS:0]   level,
    output reg                  out_valid,
    input  wire                 out_ready,
    output reg  [WIDTH-1:0]     out_data
);

    localparam DEPTH = 1 << ADDR_BITS;

    reg [WIDTH-1:0]     store [0:DEPTH-1];
    reg [ADDR_BITS-1:0] write_ptr;
    reg [ADDR_BITS-1:0] read_ptr;
    reg [ADDR_BITS:0]   count;

    wire load = (count != 0) & (~out_valid | out_ready);
    wire take = out_valid & out_ready;

    // pointers and counts
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_ptr <= {ADDR_BITS{1'b0}};
            read_ptr <= {ADDR_BITS{1'b0}};
            count <= {(ADDR_BITS+1){1'b0}};
            level <= {(ADDR_BITS+1){1'b0}};
            out_valid <= 1'b0;
        end else begin
            if (push)
                write_ptr <= write_ptr + 1'b1;
            if (load)
                read_ptr <= read_ptr + 1'b1;
            count <= count + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, load};
            level <= level + {{ADDR_BITS{1'b0}}, push} - {{ADDR_BITS{1'b0}}, take};
            if (load)
                out_valid <= 1'b1;
            else if (take)
                out_valid <= 1'b0;
        end
    end

    // storage
    always @(posedge clk) begin
        if (push)
            store[write_ptr] <= push_data;
        if (load)
            out_data <= store[read_ptr];
    end

    // the credit at the swath input keeps the store from overflowing
    always @(posedge clk) begin
        if (push)
            assert (load || count != DEPTH);
    end

endmodule
