module dss_ring_receive #(
    parameter             WIDTH = 8,
    parameter [WIDTH-1:0] RESET_VALUE = {WIDTH{1'b0}}
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             request,
    input  wire             alive,
    input  wire [WIDTH-1:0] hold,
    output wire             acknowledge,
    output wire             loaded,
    output wire             update,
    output wire [WIDTH-1:0] data
);

    wire             request_sync;
    wire             alive_sync;
    wire             capture;
    wire             data_clk;
    reg              acknowledge_q;
    reg              loaded_q;
    reg              update_q;
    reg  [WIDTH-1:0] data_q;

    // near side flags
    dss_sync #(
        .WIDTH (1)
    ) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (request),
        .q     (request_sync)
    );

    dss_sync #(
        .WIDTH (1)
    ) u_alive_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (alive),
        .q     (alive_sync)
    );

    // capture on the request rise
    // while the sending side is not alive, acknowledge and loaded are held low
    // in the same cycle, so that loaded low also says no acknowledge is left
    assign capture = alive_sync & request_sync & ~acknowledge_q;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acknowledge_q <= 1'b0;
            loaded_q <= 1'b0;
            update_q <= 1'b0;
        end else begin
            acknowledge_q <= alive_sync & request_sync;
            loaded_q <= alive_sync & (loaded_q | capture);
            update_q <= capture;
        end
    end

    // received data
    dss_clock_gate u_data_gate (
        .clk       (clk),
        .enable    (capture),
        .scan_en   (scan_en),
        .gated_clk (data_clk)
    );

    always @(posedge data_clk or negedge rst_n) begin
        if (!rst_n)
            data_q <= RESET_VALUE;
        else
            data_q <= hold;
    end

    assign acknowledge = acknowledge_q;
    assign loaded = loaded_q;
    assign update = update_q;
    assign data = data_q;

endmodule
