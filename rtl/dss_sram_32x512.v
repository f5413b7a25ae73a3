module dss_sram_32x512 #(
    parameter READ0 = 1,
    parameter READ1 = 1
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        p0_en,
    input  wire        p0_we,
    input  wire [8:0]  p0_addr,
    input  wire [31:0] p0_wdata,
    output wire [31:0] p0_rdata,
    input  wire        p1_en,
    input  wire [8:0]  p1_addr,
    output wire [31:0] p1_rdata
);

    reg        p0_en_q;
    reg        p0_we_q;
    reg [8:0]  p0_addr_q;
    reg [31:0] p0_wdata_q;
    wire       p1_en_q;
    wire [8:0]  p1_addr_q;
    wire [31:0] p0_dout;
    wire [31:0] p1_dout;

    // request registers at the pins
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            p0_en_q <= 1'b0;
        else
            p0_en_q <= p0_en;
    end

    always @(posedge clk) begin
        p0_we_q <= p0_we;
        p0_addr_q <= p0_addr;
        p0_wdata_q <= p0_wdata;
    end

    // chip selects are held off during scan shift
    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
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

    // read data registers, straight from the pins, only on ports that are read
    generate
        if (READ0) begin : g_read0
            reg [31:0] rdata_q;

            always @(posedge clk) begin
                rdata_q <= p0_dout;
            end

            assign p0_rdata = rdata_q;
        end else begin : g_no_read0
            assign p0_rdata = {32{1'b0}};
        end

        if (READ1) begin : g_read1
            reg        en_q;
            reg [8:0]  addr_q;
            reg [31:0] rdata_q;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n)
                    en_q <= 1'b0;
                else
                    en_q <= p1_en;
            end

            always @(posedge clk) begin
                addr_q <= p1_addr;
                rdata_q <= p1_dout;
            end

            assign p1_en_q = en_q;
            assign p1_addr_q = addr_q;
            assign p1_rdata = rdata_q;
        end else begin : g_no_read1
            // port 1 unused: its pins are tied inactive
            assign p1_en_q = 1'b0;
            assign p1_addr_q = {9{1'b0}};
            assign p1_rdata = {32{1'b0}};
        end
    endgenerate

    // port 0 writes and port 1 reads never meet on one word
    always @(posedge clk) begin
        if (p0_en_q && p0_we_q && p1_en_q)
            assert (p0_addr_q != p1_addr_q);
    end

endmodule
