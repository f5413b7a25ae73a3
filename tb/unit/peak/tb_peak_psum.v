// the sequencer's own writes go first, and read data follows three cycles after the grant
module tb_peak_psum (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        stall_enable,
    input  wire        sequencer_write,
    input  wire [7:0]  sequencer_address,
    input  wire [31:0] sequencer_data,
    input  wire        psum_req,
    input  wire        psum_we,
    input  wire [7:0]  psum_addr,
    input  wire [31:0] psum_wdata,
    output wire        psum_gnt,
    output reg         psum_rvalid,
    output reg  [31:0] psum_rdata
);

    reg [31:0] memory [0:255];
    reg        written [0:255];
    reg [7:0]  override_address [0:3];
    reg [31:0] override_value [0:3];
    integer    override_count;
    integer    unwritten_reads;
    integer    stall_seed;
    reg        stall_now;
    reg        first_valid;
    reg [31:0] first_data;
    reg        second_valid;
    reg [31:0] second_data;
    integer    k;

    initial begin
        override_count = 0;
        unwritten_reads = 0;
        stall_seed = 1;
        stall_now = 1'b0;
        for (k = 0; k < 256; k = k + 1) begin
            written[k] = 1'b0;
            memory[k] = 32'hdeadbeef;
        end
    end

    assign psum_gnt = psum_req && !sequencer_write && !(stall_enable && stall_now);

    always @(posedge clk) begin
        stall_now <= ($random(stall_seed) % 3) == 0;
        if (clear) begin
            for (k = 0; k < 256; k = k + 1) begin
                written[k] <= 1'b0;
            end
        end

        if (sequencer_write) begin
            memory[sequencer_address] <= sequencer_data;
            written[sequencer_address] <= 1'b1;
        end

        if (psum_req && psum_gnt && psum_we) begin
            memory[psum_addr] <= psum_wdata;
            for (k = 0; k < override_count; k = k + 1) begin
                if (override_address[k] == psum_addr) begin
                    memory[psum_addr] <= override_value[k];
                end
            end
            written[psum_addr] <= 1'b1;
        end

        if (psum_req && psum_gnt && !psum_we && !written[psum_addr]) begin
            unwritten_reads <= unwritten_reads + 1;
        end
    end

    // read pipeline
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_valid <= 1'b0;
            second_valid <= 1'b0;
            psum_rvalid <= 1'b0;
        end else begin
            first_valid <= psum_req && psum_gnt && !psum_we;
            second_valid <= first_valid;
            psum_rvalid <= second_valid;
        end
    end

    always @(posedge clk) begin
        first_data <= memory[psum_addr];
        second_data <= first_data;
        psum_rdata <= second_data;
    end

endmodule
