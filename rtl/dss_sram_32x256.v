module dss_sram_32x256 (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [7:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output reg  [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [7:0]  p1_addr,
    output reg  [31:0] p1_rdata
);

    reg        p0_en_q;
    reg        p0_we_q;
    reg [7:0]  p0_addr_q;
    reg [31:0] p0_wdata_q;
    reg        p1_en_q;
    reg [7:0]  p1_addr_q;
    wire [31:0] p0_dout;
    wire [31:0] p1_dout;

    // request registers at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p0_en_q <= 1'b0;
            p1_en_q <= 1'b0;
        end else begin
            p0_en_q <= p0_en;
            p1_en_q <= p1_en;
        end
    end

    always @(posedge clk) begin
        p0_we_q <= p0_we;
        p0_addr_q <= p0_addr;
        p0_wdata_q <= p0_wdata;
        p1_addr_q <= p1_addr;
    end

    // chip selects are held off during scan shift
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clk),
        .csb0   (~p0_en_q | scan_en),
        .web0   (~p0_we_q),
        .wmask0 (4'b1111),
        .addr0  (p0_addr_q),
        .din0   (p0_wdata_q),
        .dout0  (p0_dout),
        .clk1   (clk),
        .csb1   (~p1_en_q | scan_en),
        .addr1  (p1_addr_q),
        .dout1  (p1_dout)
    );

    // read data registers, straight from the pins
    always @(posedge clk) begin
        p0_rdata <= p0_dout;
        p1_rdata <= p1_dout;
    end

    // port 0 writes and port 1 reads never meet on one word
    always @(posedge clk) begin
        if (p0_en_q && p0_we_q && p1_en_q)
            assert (p0_addr_q != p1_addr_q);
    end

endmodule
