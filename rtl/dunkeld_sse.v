module dunkeld_sse #(
    parameter LANES = 6
) (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       scan_en,
    input  wire       test_mode,
    input  wire [7:0] scan_in,
    output wire [7:0] scan_out,

    input  wire       swath_valid,
    output wire       swath_ready,
    input  wire [7:0] swath_data,
    input  wire       swath_sof,
    input  wire       swath_eol,
    input  wire [1:0] swath_frame,

    input  wire       band_valid,
    output wire       band_ready,
    input  wire [7:0] band_data,
    input  wire       band_sof,
    input  wire       band_eol,
    input  wire [1:0] band_frame,

    output wire       stitch_valid,
    input  wire       stitch_ready,
    output wire [7:0] stitch_data,
    output wire       stitch_sof,
    output wire       stitch_eol,

    input  wire       ring_clk,
    input  wire       ring_rst_n,
    input  wire       ring_in_valid,
    input  wire [7:0] ring_in_data,
    output wire       ring_out_valid,
    output wire [7:0] ring_out_data
);

    localparam FIFO_BITS = 5;
    localparam PIPE_WINDOW = 28;

    // scan chains are stitched by the flow
    assign scan_out = 8'd0;

    // core reset
    wire core_rst_n;

    dss_reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    // input skid buffers
    wire       sw_valid;
    wire       sw_pop;
    wire [7:0] sw_data;
    wire       sw_sof;
    wire       sw_eol;
    wire [1:0] sw_frame;
    wire       bd_valid;
    wire       bd_pop;
    wire [7:0] bd_data;
    wire       bd_sof;
    wire       bd_eol;
    wire [1:0] bd_frame;

    dss_skid #(.WIDTH(12)) u_swath_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (swath_valid),
        .in_ready  (swath_ready),
        .in_data   ({swath_frame, swath_eol, swath_sof, swath_data}),
        .out_valid (sw_valid),
        .out_ready (sw_pop),
        .out_data  ({sw_frame, sw_eol, sw_sof, sw_data})
    );

    dss_skid #(.WIDTH(12)) u_band_skid (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .in_valid  (band_valid),
        .in_ready  (band_ready),
        .in_data   ({band_frame, band_eol, band_sof, band_data}),
        .out_valid (bd_valid),
        .out_ready (bd_pop),
        .out_data  ({bd_frame, bd_eol, bd_sof, bd_data})
    );

    // register ring
    wire       ctrl_enable;
    wire       ctrl_auto;
    wire       ctrl_correct;
    wire       ctrl_feather;
    wire [7:0] ctrl_manual_dx;
    wire [7:0] ctrl_manual_dy;
    wire       ctrl_update;
    wire [7:0]  status_dx;
    wire [7:0]  status_dy;
    wire [31:0] status_score;
    wire [15:0] status_patches;
    wire [15:0] status_frames;
    wire [7:0]  status_flags;
    wire        status_update;

    dss_ring_slice u_ring (
        .ring_clk       (ring_clk),
        .ring_rst_n     (ring_rst_n),
        .clk            (clk),
        .core_rst_n     (core_rst_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .ctrl_enable    (ctrl_enable),
        .ctrl_auto      (ctrl_auto),
        .ctrl_correct   (ctrl_correct),
        .ctrl_feather   (ctrl_feather),
        .ctrl_manual_dx (ctrl_manual_dx),
        .ctrl_manual_dy (ctrl_manual_dy),
        .ctrl_update    (ctrl_update),
        .status_dx      (status_dx),
        .status_dy      (status_dy),
        .status_score   (status_score),
        .status_patches (status_patches),
        .status_frames  (status_frames),
        .status_flags   (status_flags),
        .status_update  (status_update)
    );

    // stream control
    wire        pix_valid;
    wire [7:0]  pix_data;
    wire [9:0]  pix_col;
    wire [15:0] pix_line;
    wire        pix_line_start;
    wire        set_out_valid;
    wire        set_top_clamp;
    wire [3:0]  set_ix;
    wire [3:0]  set_fx;
    wire [3:0]  set_fy;
    wire [12:0] set_tag;
    wire        pf_start;
    wire [8:0]  pf_band_base;
    wire        bnd_valid;
    wire [7:0]  bnd_data;
    wire [5:0]  bnd_col;
    wire [3:0]  bnd_line_in_patch;
    wire        bnd_bank;
    wire        bnd_patch_start;
    wire        bnd_patch_end;
    wire        cap_ready;
    wire        cap_line_done;
    wire        cap_patch_done;
    wire        cap_patch_bank;
    wire [17:0] cap_sr;
    wire [25:0] cap_srr;
    wire        search_req;
    wire        search_bank;
    wire [15:0] search_last;
    wire        search_skip;
    wire [17:0] search_sr;
    wire [25:0] search_srr;
    wire        search_busy;
    wire        search_done;
    wire        search_done_bank;
    wire        tail_valid;
    wire        tail_bank;
    wire [4:0]  tail_lines;
    wire        result_valid;
    wire        result_registered;
    wire [7:0]  result_dx;
    wire [7:0]  result_dy;
    wire [31:0] result_score;
    wire        result_flat;
    wire        result_nopeak;
    wire [15:0] result_last;
    wire        fit_ready;
    wire        fit_line_done;
    wire [FIFO_BITS:0] fifo_level;

    dss_stream_ctrl #(
        .LANES       (LANES),
        .FIFO_DEPTH  (1 << FIFO_BITS),
        .LEVEL_BITS  (FIFO_BITS + 1),
        .PIPE_WINDOW (PIPE_WINDOW)
    ) u_stream (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .sw_valid          (sw_valid),
        .sw_pop            (sw_pop),
        .sw_data           (sw_data),
        .sw_sof            (sw_sof),
        .sw_eol            (sw_eol),
        .sw_frame          (sw_frame),
        .bd_valid          (bd_valid),
        .bd_pop            (bd_pop),
        .bd_data           (bd_data),
        .bd_sof            (bd_sof),
        .bd_eol            (bd_eol),
        .bd_frame          (bd_frame),
        .ctrl_enable       (ctrl_enable),
        .ctrl_auto         (ctrl_auto),
        .ctrl_correct      (ctrl_correct),
        .ctrl_feather      (ctrl_feather),
        .ctrl_manual_dx    (ctrl_manual_dx),
        .ctrl_manual_dy    (ctrl_manual_dy),
        .ctrl_update       (ctrl_update),
        .pix_valid         (pix_valid),
        .pix_data          (pix_data),
        .pix_col           (pix_col),
        .pix_line          (pix_line),
        .pix_line_start    (pix_line_start),
        .set_out_valid     (set_out_valid),
        .set_top_clamp     (set_top_clamp),
        .set_ix            (set_ix),
        .set_fx            (set_fx),
        .set_fy            (set_fy),
        .set_tag           (set_tag),
        .pf_start          (pf_start),
        .pf_band_base      (pf_band_base),
        .bnd_valid         (bnd_valid),
        .bnd_data          (bnd_data),
        .bnd_col           (bnd_col),
        .bnd_line_in_patch (bnd_line_in_patch),
        .bnd_bank          (bnd_bank),
        .bnd_patch_start   (bnd_patch_start),
        .bnd_patch_end     (bnd_patch_end),
        .cap_ready         (cap_ready),
        .cap_line_done     (cap_line_done),
        .cap_patch_done    (cap_patch_done),
        .cap_patch_bank    (cap_patch_bank),
        .cap_sr            (cap_sr),
        .cap_srr           (cap_srr),
        .search_req        (search_req),
        .search_bank       (search_bank),
        .search_last       (search_last),
        .search_skip       (search_skip),
        .search_sr         (search_sr),
        .search_srr        (search_srr),
        .search_busy       (search_busy),
        .search_done       (search_done),
        .search_done_bank  (search_done_bank),
        .tail_valid        (tail_valid),
        .tail_bank         (tail_bank),
        .tail_lines        (tail_lines),
        .result_valid      (result_valid),
        .result_registered (result_registered),
        .result_dx         (result_dx),
        .result_dy         (result_dy),
        .result_score      (result_score),
        .result_flat       (result_flat),
        .result_nopeak     (result_nopeak),
        .result_last       (result_last),
        .fit_ready         (fit_ready),
        .fit_line_done     (fit_line_done),
        .fifo_level        (fifo_level),
        .status_dx         (status_dx),
        .status_dy         (status_dy),
        .status_score      (status_score),
        .status_patches    (status_patches),
        .status_frames     (status_frames),
        .status_flags      (status_flags),
        .status_update     (status_update)
    );

    // reference capture and its RAM
    wire        bref_req;
    wire [8:0]  bref_addr;
    wire        bref_gnt;
    wire        bref_rvalid;
    wire [31:0] bref_rdata;
    wire        cref_req;
    wire [8:0]  cref_addr;
    wire        cref_gnt;
    wire        cref_rvalid;
    wire [31:0] cref_rdata;
    wire        ref_en;
    wire        ref_we;
    wire [8:0]  ref_addr;
    wire [31:0] ref_wdata;
    wire [31:0] ref_rdata;
    wire [31:0] ref_unused;

    dss_ref_capture u_ref_capture (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .bnd_valid         (bnd_valid),
        .bnd_data          (bnd_data),
        .bnd_col           (bnd_col),
        .bnd_line_in_patch (bnd_line_in_patch),
        .bnd_bank          (bnd_bank),
        .bnd_patch_start   (bnd_patch_start),
        .bnd_patch_end     (bnd_patch_end),
        .cap_ready         (cap_ready),
        .cap_line_done     (cap_line_done),
        .cap_patch_done    (cap_patch_done),
        .cap_patch_bank    (cap_patch_bank),
        .cap_sr            (cap_sr),
        .cap_srr           (cap_srr),
        .bref_req          (bref_req),
        .bref_addr         (bref_addr),
        .bref_gnt          (bref_gnt),
        .bref_rvalid       (bref_rvalid),
        .bref_rdata        (bref_rdata),
        .cref_req          (cref_req),
        .cref_addr         (cref_addr),
        .cref_gnt          (cref_gnt),
        .cref_rvalid       (cref_rvalid),
        .cref_rdata        (cref_rdata),
        .ram_en            (ref_en),
        .ram_we            (ref_we),
        .ram_addr          (ref_addr),
        .ram_wdata         (ref_wdata),
        .ram_rdata         (ref_rdata)
    );

    dss_sram_32x512 #(.READ1(0)) u_ref_ram (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (ref_en),
        .p0_we    (ref_we),
        .p0_addr  (ref_addr),
        .p0_wdata (ref_wdata),
        .p0_rdata (ref_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (ref_unused)
    );

    // band RAMs and the correlation
    wire        band0_p0_en;
    wire        band0_p0_we;
    wire [8:0]  band0_p0_addr;
    wire [31:0] band0_p0_wdata;
    wire [31:0] band0_p0_rdata;
    wire        band1_p0_en;
    wire        band1_p0_we;
    wire [8:0]  band1_p0_addr;
    wire [31:0] band1_p0_wdata;
    wire [31:0] band1_p0_rdata;
    wire [31:0] band0_unused;
    wire [31:0] band1_unused;
    wire        psum_p0_en;
    wire        psum_p0_we;
    wire [7:0]  psum_p0_addr;
    wire [31:0] psum_p0_wdata;
    wire [31:0] psum_p0_rdata;
    wire [31:0] psum_unused;
    wire        psum_req;
    wire        psum_we;
    wire [7:0]  psum_addr;
    wire [31:0] psum_wdata;
    wire        psum_gnt;
    wire        psum_rvalid;
    wire [31:0] psum_rdata;
    wire        search_begin;
    wire        pass_done;
    wire [6:0]  pass_first;
    wire [3:0]  pass_count;
    wire        search_end;
    wire        peak_idle;

    dss_sram_32x512 #(.READ1(0)) u_band_ram0 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (band0_p0_en),
        .p0_we    (band0_p0_we),
        .p0_addr  (band0_p0_addr),
        .p0_wdata (band0_p0_wdata),
        .p0_rdata (band0_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (band0_unused)
    );

    dss_sram_32x512 #(.READ1(0)) u_band_ram1 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (band1_p0_en),
        .p0_we    (band1_p0_we),
        .p0_addr  (band1_p0_addr),
        .p0_wdata (band1_p0_wdata),
        .p0_rdata (band1_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (9'd0),
        .p1_rdata (band1_unused)
    );

    dss_sram_32x256 #(.READ1(0)) u_psum_ram (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (psum_p0_en),
        .p0_we    (psum_p0_we),
        .p0_addr  (psum_p0_addr),
        .p0_wdata (psum_p0_wdata),
        .p0_rdata (psum_p0_rdata),
        .p1_en    (1'b0),
        .p1_addr  (8'd0),
        .p1_rdata (psum_unused)
    );

    wire [15:0] lines_in;
    wire [5:0]  lines_position;
    wire        lines_valid;
    wire        band_read0_en;
    wire [8:0]  band_read0_addr;
    wire [31:0] band_read0_data;
    wire        band_read1_en;
    wire [8:0]  band_read1_addr;
    wire [31:0] band_read1_data;
    wire [15:0] begin_last;
    wire [17:0] begin_sr;
    wire [25:0] begin_srr;
    wire        begin_skip;
    wire [8*(LANES+8)-1:0] window;
    wire [7:0]  ref_pixel;
    wire [6:0]  pass_offset;
    wire [3:0]  pass_column;
    wire        lanes_on;
    wire        si_enable;
    wire        si_first;
    wire        sum_enable;
    wire        sum_first;
    wire        lane_shift;
    wire [25:0] lane_sir;
    wire [17:0] lane_si;
    wire [25:0] lane_sii;

    dss_band_capture u_band_capture (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .pix_valid       (pix_valid),
        .pix_data        (pix_data),
        .pix_col         (pix_col),
        .pix_line        (pix_line),
        .pix_line_start  (pix_line_start),
        .lines_in        (lines_in),
        .lines_position  (lines_position),
        .lines_valid     (lines_valid),
        .band_read0_en   (band_read0_en),
        .band_read0_addr (band_read0_addr),
        .band_read0_data (band_read0_data),
        .band_read1_en   (band_read1_en),
        .band_read1_addr (band_read1_addr),
        .band_read1_data (band_read1_data),
        .band0_p0_en     (band0_p0_en),
        .band0_p0_we     (band0_p0_we),
        .band0_p0_addr   (band0_p0_addr),
        .band0_p0_wdata  (band0_p0_wdata),
        .band0_p0_rdata  (band0_p0_rdata),
        .band1_p0_en     (band1_p0_en),
        .band1_p0_we     (band1_p0_we),
        .band1_p0_addr   (band1_p0_addr),
        .band1_p0_wdata  (band1_p0_wdata),
        .band1_p0_rdata  (band1_p0_rdata)
    );

    dss_corr_seq #(.LANES(LANES)) u_corr_seq (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .search_req      (search_req),
        .search_bank     (search_bank),
        .search_last     (search_last),
        .search_skip     (search_skip),
        .search_sr       (search_sr),
        .search_srr      (search_srr),
        .search_busy     (search_busy),
        .search_done     (search_done),
        .done_bank       (search_done_bank),
        .search_begin    (search_begin),
        .begin_last      (begin_last),
        .begin_sr        (begin_sr),
        .begin_srr       (begin_srr),
        .begin_skip      (begin_skip),
        .pass_done       (pass_done),
        .pass_first      (pass_first),
        .pass_count      (pass_count),
        .search_end      (search_end),
        .tail_valid      (tail_valid),
        .tail_bank       (tail_bank),
        .tail_lines      (tail_lines),
        .peak_idle       (peak_idle),
        .psum_req        (psum_req),
        .psum_we         (psum_we),
        .psum_addr       (psum_addr),
        .psum_wdata      (psum_wdata),
        .psum_gnt        (psum_gnt),
        .psum_rvalid     (psum_rvalid),
        .psum_rdata      (psum_rdata),
        .psum_p0_en      (psum_p0_en),
        .psum_p0_we      (psum_p0_we),
        .psum_p0_addr    (psum_p0_addr),
        .psum_p0_wdata   (psum_p0_wdata),
        .psum_p0_rdata   (psum_p0_rdata),
        .cref_req        (cref_req),
        .cref_addr       (cref_addr),
        .cref_gnt        (cref_gnt),
        .cref_rvalid     (cref_rvalid),
        .cref_rdata      (cref_rdata),
        .lines_in        (lines_in),
        .lines_position  (lines_position),
        .lines_valid     (lines_valid),
        .band_read0_en   (band_read0_en),
        .band_read0_addr (band_read0_addr),
        .band_read0_data (band_read0_data),
        .band_read1_en   (band_read1_en),
        .band_read1_addr (band_read1_addr),
        .band_read1_data (band_read1_data),
        .window          (window),
        .ref_pixel       (ref_pixel),
        .pass_offset     (pass_offset),
        .pass_column     (pass_column),
        .lanes_on        (lanes_on),
        .si_enable       (si_enable),
        .si_first        (si_first),
        .sum_enable      (sum_enable),
        .sum_first       (sum_first),
        .lane_shift      (lane_shift),
        .lane_sir        (lane_sir),
        .lane_si         (lane_si),
        .lane_sii        (lane_sii)
    );

    dss_corr_array #(.LANES(LANES)) u_corr_array (
        .clk         (clk),
        .scan_en     (scan_en),
        .window      (window),
        .ref_pixel   (ref_pixel),
        .pass_offset (pass_offset),
        .pass_column (pass_column),
        .lanes_on    (lanes_on),
        .si_enable   (si_enable),
        .si_first    (si_first),
        .sum_enable  (sum_enable),
        .sum_first   (sum_first),
        .lane_shift  (lane_shift),
        .lane_sir    (lane_sir),
        .lane_si     (lane_si),
        .lane_sii    (lane_sii)
    );

    dss_peak u_peak (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .search_begin      (search_begin),
        .search_last       (begin_last),
        .search_sr         (begin_sr),
        .search_srr        (begin_srr),
        .search_skip       (begin_skip),
        .pass_done         (pass_done),
        .pass_first        (pass_first),
        .pass_count        (pass_count),
        .search_end        (search_end),
        .peak_idle         (peak_idle),
        .psum_req          (psum_req),
        .psum_we           (psum_we),
        .psum_addr         (psum_addr),
        .psum_wdata        (psum_wdata),
        .psum_gnt          (psum_gnt),
        .psum_rvalid       (psum_rvalid),
        .psum_rdata        (psum_rdata),
        .result_valid      (result_valid),
        .result_registered (result_registered),
        .result_dx         (result_dx),
        .result_dy         (result_dy),
        .result_score      (result_score),
        .result_flat       (result_flat),
        .result_nopeak     (result_nopeak),
        .result_last       (result_last)
    );

    // resampler and its line RAMs
    wire        res_valid;
    wire [7:0]  res_pixel;
    wire [9:0]  res_col;
    wire [12:0] res_tag;
    wire        lr0_p0_en;
    wire        lr0_p0_we;
    wire [9:0]  lr0_p0_addr;
    wire [7:0]  lr0_p0_wdata;
    wire [7:0]  lr0_p0_unused;
    wire        lr0_p1_en;
    wire [9:0]  lr0_p1_addr;
    wire [7:0]  lr0_p1_rdata;
    wire        lr1_p0_en;
    wire        lr1_p0_we;
    wire [9:0]  lr1_p0_addr;
    wire [7:0]  lr1_p0_wdata;
    wire [7:0]  lr1_p0_unused;
    wire        lr1_p1_en;
    wire [9:0]  lr1_p1_addr;
    wire [7:0]  lr1_p1_rdata;
    wire        lr2_p0_en;
    wire        lr2_p0_we;
    wire [9:0]  lr2_p0_addr;
    wire [7:0]  lr2_p0_wdata;
    wire [7:0]  lr2_p0_unused;
    wire        lr2_p1_en;
    wire [9:0]  lr2_p1_addr;
    wire [7:0]  lr2_p1_rdata;

    dss_resampler #(.TAGW(13)) u_resampler (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .pix_valid      (pix_valid),
        .pix_data       (pix_data),
        .pix_col        (pix_col),
        .pix_line       (pix_line),
        .pix_line_start (pix_line_start),
        .set_out_valid  (set_out_valid),
        .set_top_clamp  (set_top_clamp),
        .set_ix         (set_ix),
        .set_fx         (set_fx),
        .set_fy         (set_fy),
        .set_tag        (set_tag),
        .lr0_p0_en      (lr0_p0_en),
        .lr0_p0_we      (lr0_p0_we),
        .lr0_p0_addr    (lr0_p0_addr),
        .lr0_p0_wdata   (lr0_p0_wdata),
        .lr0_p1_en      (lr0_p1_en),
        .lr0_p1_addr    (lr0_p1_addr),
        .lr0_p1_rdata   (lr0_p1_rdata),
        .lr1_p0_en      (lr1_p0_en),
        .lr1_p0_we      (lr1_p0_we),
        .lr1_p0_addr    (lr1_p0_addr),
        .lr1_p0_wdata   (lr1_p0_wdata),
        .lr1_p1_en      (lr1_p1_en),
        .lr1_p1_addr    (lr1_p1_addr),
        .lr1_p1_rdata   (lr1_p1_rdata),
        .lr2_p0_en      (lr2_p0_en),
        .lr2_p0_we      (lr2_p0_we),
        .lr2_p0_addr    (lr2_p0_addr),
        .lr2_p0_wdata   (lr2_p0_wdata),
        .lr2_p1_en      (lr2_p1_en),
        .lr2_p1_addr    (lr2_p1_addr),
        .lr2_p1_rdata   (lr2_p1_rdata),
        .res_valid      (res_valid),
        .res_pixel      (res_pixel),
        .res_col        (res_col),
        .res_tag        (res_tag)
    );

    dss_sram_8x1024 #(.READ0(0)) u_line_ram0 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (lr0_p0_en),
        .p0_we    (lr0_p0_we),
        .p0_addr  (lr0_p0_addr),
        .p0_wdata (lr0_p0_wdata),
        .p0_rdata (lr0_p0_unused),
        .p1_en    (lr0_p1_en),
        .p1_addr  (lr0_p1_addr),
        .p1_rdata (lr0_p1_rdata)
    );

    dss_sram_8x1024 #(.READ0(0)) u_line_ram1 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (lr1_p0_en),
        .p0_we    (lr1_p0_we),
        .p0_addr  (lr1_p0_addr),
        .p0_wdata (lr1_p0_wdata),
        .p0_rdata (lr1_p0_unused),
        .p1_en    (lr1_p1_en),
        .p1_addr  (lr1_p1_addr),
        .p1_rdata (lr1_p1_rdata)
    );

    dss_sram_8x1024 #(.READ0(0)) u_line_ram2 (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (lr2_p0_en),
        .p0_we    (lr2_p0_we),
        .p0_addr  (lr2_p0_addr),
        .p0_wdata (lr2_p0_wdata),
        .p0_rdata (lr2_p0_unused),
        .p1_en    (lr2_p1_en),
        .p1_addr  (lr2_p1_addr),
        .p1_rdata (lr2_p1_rdata)
    );

    // correction, blend and column fit
    wire        gain_bank;
    wire        fit_p1_en;
    wire [8:0]  fit_p1_addr;
    wire [31:0] fit_p1_rdata;
    wire        fit_p0_en;
    wire        fit_p0_we;
    wire [8:0]  fit_p0_addr;
    wire [31:0] fit_p0_wdata;
    wire [31:0] fit_p0_rdata;
    wire        pair_valid;
    wire [5:0]  pair_col;
    wire [7:0]  pair_x;
    wire [7:0]  pair_y;
    wire        pair_line_end;
    wire        out_valid;
    wire [7:0]  out_data;
    wire        out_sof;
    wire        out_eol;

    dss_blend #(.TAGW(13)) u_blend (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .res_valid     (res_valid),
        .res_pixel     (res_pixel),
        .res_col       (res_col),
        .res_tag       (res_tag),
        .pf_start      (pf_start),
        .pf_band_base  (pf_band_base),
        .bref_req      (bref_req),
        .bref_addr     (bref_addr),
        .bref_gnt      (bref_gnt),
        .bref_rvalid   (bref_rvalid),
        .bref_rdata    (bref_rdata),
        .gain_bank     (gain_bank),
        .p1_en         (fit_p1_en),
        .p1_addr       (fit_p1_addr),
        .p1_rdata      (fit_p1_rdata),
        .pair_valid    (pair_valid),
        .pair_col      (pair_col),
        .pair_x        (pair_x),
        .pair_y        (pair_y),
        .pair_line_end (pair_line_end),
        .out_valid     (out_valid),
        .out_data      (out_data),
        .out_sof       (out_sof),
        .out_eol       (out_eol)
    );

    dss_column_fit u_column_fit (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .pair_valid    (pair_valid),
        .pair_col      (pair_col),
        .pair_x        (pair_x),
        .pair_y        (pair_y),
        .pair_line_end (pair_line_end),
        .p0_en         (fit_p0_en),
        .p0_we         (fit_p0_we),
        .p0_addr       (fit_p0_addr),
        .p0_wdata      (fit_p0_wdata),
        .p0_rdata      (fit_p0_rdata),
        .gain_bank     (gain_bank),
        .fit_ready     (fit_ready),
        .fit_line_done (fit_line_done)
    );

    dss_sram_32x512 u_fit_ram (
        .clk      (clk),
        .rst_n    (core_rst_n),
        .scan_en  (scan_en),
        .p0_en    (fit_p0_en),
        .p0_we    (fit_p0_we),
        .p0_addr  (fit_p0_addr),
        .p0_wdata (fit_p0_wdata),
        .p0_rdata (fit_p0_rdata),
        .p1_en    (fit_p1_en),
        .p1_addr  (fit_p1_addr),
        .p1_rdata (fit_p1_rdata)
    );

    // output fifo and stitched port

    dss_out_fifo #(
        .WIDTH     (10),
        .ADDR_BITS (FIFO_BITS)
    ) u_out_fifo (
        .clk       (clk),
        .rst_n     (core_rst_n),
        .push      (out_valid),
        .push_data ({out_eol, out_sof, out_data}),
        .level     (fifo_level),
        .out_valid (stitch_valid),
        .out_ready (stitch_ready),
        .out_data  ({stitch_eol, stitch_sof, stitch_data})
    );

endmodule
