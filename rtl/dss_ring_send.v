module dss_ring_send #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             send,
    input  wire [WIDTH-1:0] data,
    input  wire             acknowledge,
    input  wire             loaded,
    output wire             request,
    output wire             alive,
    output wire [WIDTH-1:0] hold
);

    wire             acknowledge_sync;
    wire             loaded_sync;
    wire             idle;
    wire             start;
    wire             hold_clk;
    reg              alive_q;
    reg              request_q;
    reg              pending_q;
    reg  [WIDTH-1:0] hold_q;

    // far side flags
    dss_sync #(
        .WIDTH (1)
    ) u_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (acknowledge),
        .q     (acknowledge_sync)
    );

    // reads high until its first real sample
    dss_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_loaded_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (loaded),
        .q     (loaded_sync)
    );

    // after a reset nothing starts until the far side has seen alive low and
    // cleared loaded, because only then has its answer to a request that the
    // reset cut short died away
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            alive_q <= 1'b0;
        else if (!loaded_sync)
            alive_q <= 1'b1;
    end

    // four-phase request
    assign idle = alive_q & ~request_q & ~acknowledge_sync;
    assign start = idle & (pending_q | send | ~loaded_sync);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            pending_q <= 1'b0;
        end else begin
            if (start)
                request_q <= 1'b1;
            else if (acknowledge_sync)
                request_q <= 1'b0;

            if (start)
                pending_q <= 1'b0;
            else if (send)
                pending_q <= 1'b1;
        end
    end

    // held data
    // left without reset so that it stays still while a reset drops the request
    dss_clock_gate u_hold_gate (
        .clk       (clk),
        .enable    (start),
        .scan_en   (scan_en),
        .gated_clk (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_q <= data;
    end

    assign request = request_q;
    assign alive = alive_q;
    assign hold = hold_q;

endmodule
