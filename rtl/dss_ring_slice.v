module dss_ring_slice (
    input  wire        ring_clk,
    input  wire        ring_rst_n,
    input  wire        clk,
    input  wire        core_rst_n,
    input  wire        test_mode,
    input  wire        scan_en,
    input  wire        ring_in_valid,
    input  wire [7:0]  ring_in_data,
    output wire        ring_out_valid,
    output wire [7:0]  ring_out_data,
    output wire        ctrl_enable,
    output wire        ctrl_auto,
    output wire        ctrl_correct,
    output wire        ctrl_feather,
    output wire [7:0]  ctrl_manual_dx,
    output wire [7:0]  ctrl_manual_dy,
    output wire        ctrl_update,
    input  wire [7:0]  status_dx,
    input  wire [7:0]  status_dy,
    input  wire [31:0] status_score,
    input  wire [15:0] status_patches,
    input  wire [15:0] status_frames,
    input  wire [7:0]  status_flags,
    input  wire        status_update
);

    // control set: manual dy, manual dx, control bits 3:0
    localparam [19:0] CONTROL_DEFAULT = 20'h0000f;

    wire        ring_reset_n;
    wire [19:0] control_set;
    wire        control_written;
    wire        control_request;
    wire        control_alive;
    wire [19:0] control_hold;
    wire        control_acknowledge;
    wire        control_loaded;
    wire [19:0] control_core;
    wire [87:0] status_core;
    wire        status_request;
    wire        status_alive;
    wire [87:0] status_hold;
    wire        status_acknowledge;
    wire        status_loaded;
    wire [87:0] status_ring;

    dss_reset_sync u_reset_sync (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    // packets and ring registers
    dss_ring_packet u_packet (
        .clk             (ring_clk),
        .rst_n           (ring_reset_n),
        .scan_en         (scan_en),
        .ring_in_valid   (ring_in_valid),
        .ring_in_data    (ring_in_data),
        .ring_out_valid  (ring_out_valid),
        .ring_out_data   (ring_out_data),
        .status          (status_ring),
        .control_set     (control_set),
        .control_written (control_written)
    );

    // control, ring to core
    dss_ring_send #(
        .WIDTH (20)
    ) u_control_send (
        .clk         (ring_clk),
        .rst_n       (ring_reset_n),
        .scan_en     (scan_en),
        .send        (control_written),
        .data        (control_set),
        .acknowledge (control_acknowledge),
        .loaded      (control_loaded),
        .request     (control_request),
        .alive       (control_alive),
        .hold        (control_hold)
    );

    dss_ring_receive #(
        .WIDTH       (20),
        .RESET_VALUE (CONTROL_DEFAULT)
    ) u_control_receive (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .request     (control_request),
        .alive       (control_alive),
        .hold        (control_hold),
        .acknowledge (control_acknowledge),
        .loaded      (control_loaded),
        .update      (ctrl_update),
        .data        (control_core)
    );

    assign ctrl_enable = control_core[0];
    assign ctrl_auto = control_core[1];
    assign ctrl_correct = control_core[2];
    assign ctrl_feather = control_core[3];
    assign ctrl_manual_dx = control_core[11:4];
    assign ctrl_manual_dy = control_core[19:12];

    // status, core to ring
    assign status_core = {status_flags, status_frames, status_patches, status_score, status_dy, status_dx};

    dss_ring_send #(
        .WIDTH (88)
    ) u_status_send (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .send        (status_update),
        .data        (status_core),
        .acknowledge (status_acknowledge),
        .loaded      (status_loaded),
        .request     (status_request),
        .alive       (status_alive),
        .hold        (status_hold)
    );

    dss_ring_receive #(
        .WIDTH (88)
    ) u_status_receive (
        .clk         (ring_clk),
        .rst_n       (ring_reset_n),
        .scan_en     (scan_en),
        .request     (status_request),
        .alive       (status_alive),
        .hold        (status_hold),
        .acknowledge (status_acknowledge),
        .loaded      (status_loaded),
        .update      (),
        .data        (status_ring)
    );

endmodule
