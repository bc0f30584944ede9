// ============================================================================
// rxbf_top.v: Harmotome-RXBF receive beamformer, top level
// ============================================================================
`include "rxbf_defs.vh"

module rxbf_top (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         clk_seq,
    input  wire         rst_seq_n,
    input  wire [127:0] afe_data,
    input  wire         afe_strobe,
    input  wire [31:0]  cmd_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    output wire [15:0]  beam_data,
    output wire [3:0]   beam_index,
    output wire         beam_last,
    output wire         beam_valid,
    input  wire         beam_ready,
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [39:0]  scan_in,
    output wire [39:0]  scan_out
);

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    wire rst_core_sync_n;
    wire rst_seq_sync_n;
    wire rst_core_q_n;

    // Core and seq reset pins
    rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    rst_sync u_rst_seq (
        .clk       (clk_seq),
        .rst_in_n  (rst_seq_n),
        .test_mode (test_mode),
        .rst_out_n (rst_seq_sync_n)
    );

    // Top core reset, released two cycles after rst_core_sync_n together with
    // the partitions' pin registers. test_mode is tied low because in test
    // mode its input is already the pin.
    rst_sync u_rst_core_top (
        .clk       (clk_core),
        .rst_in_n  (rst_core_sync_n),
        .test_mode (1'b0),
        .rst_out_n (rst_core_q_n)
    );

    // ------------------------------------------------------------------------
    // Command path
    // ------------------------------------------------------------------------
    wire         rd_valid;
    wire [31:0]  rd_data;
    wire         rd_pop;
    wire         rd_abort;
    wire         line_ok;
    wire         focus_ok;
    wire         line_take;
    wire         line_cancel;
    wire         desc_valid;
    wire         desc_take;
    wire [15:0]  desc_length;
    wire [111:0] desc_bounds;
    wire         desc_bank;
    wire         beat_valid;
    wire [3:0]   beat_mask;
    wire         beat_table;
    wire [5:0]   beat_addr;
    wire [2:0]   beat_index;
    wire [31:0]  beat_data;
    wire         coef_wr_req;
    wire [5:0]   coef_wr_addr;
    wire [255:0] coef_wr_data;
    wire         coef_wr_done;
    wire         line_done;
    wire         line_done_bank;

    cmd_cdc u_cmd_cdc (
        .clk_seq        (clk_seq),
        .rst_seq_n      (rst_seq_sync_n),
        .core_rst_pin_n (rst_core_n),
        .test_mode      (test_mode),
        .cmd_data       (cmd_data),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_q_n),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_pop         (rd_pop),
        .rd_abort       (rd_abort)
    );

    cmd_decode u_cmd_decode (
        .clk            (clk_core),
        .rst_n          (rst_core_q_n),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_pop         (rd_pop),
        .rd_abort       (rd_abort),
        .line_ok        (line_ok),
        .focus_ok       (focus_ok),
        .line_take      (line_take),
        .line_cancel    (line_cancel),
        .desc_valid     (desc_valid),
        .desc_take      (desc_take),
        .desc_length    (desc_length),
        .desc_bounds    (desc_bounds),
        .desc_bank      (desc_bank),
        .beat_valid     (beat_valid),
        .beat_mask      (beat_mask),
        .beat_table     (beat_table),
        .beat_addr      (beat_addr),
        .beat_index     (beat_index),
        .beat_data      (beat_data),
        .coef_wr_req    (coef_wr_req),
        .coef_wr_addr   (coef_wr_addr),
        .coef_wr_data   (coef_wr_data),
        .coef_wr_done   (coef_wr_done),
        .line_done      (line_done),
        .line_done_bank (line_done_bank)
    );

    // ------------------------------------------------------------------------
    // Line sequencer and the partitions
    // ------------------------------------------------------------------------
    wire         ctl_start;
    wire         ctl_run;
    wire [2:0]   ctl_zone;
    wire [10:0]  ctl_origin;
    wire [3:0]   tbl_valid;
    wire         tbl_table;
    wire [5:0]   tbl_addr;
    wire [2:0]   tbl_beat;
    wire [31:0]  tbl_data;
    wire         tag_valid;
    wire         tag_first;
    wire         tag_comb;
    wire         tag_k0;
    wire         tag_klast;
    wire [5:0]   tag_kk;
    wire         tag_kbig;
    wire [2:0]   tag_zone;
    wire         tag_bank;
    wire         tag_pop;
    wire [3:0]   grp_valid;
    wire [15:0]  grp_beam;
    wire [67:0]  grp_sum;

    line_seq u_line_seq (
        .clk         (clk_core),
        .rst_n       (rst_core_q_n),
        .afe_strobe  (afe_strobe),
        .line_ok     (line_ok),
        .focus_ok    (focus_ok),
        .line_take   (line_take),
        .line_cancel (line_cancel),
        .desc_valid  (desc_valid),
        .desc_take   (desc_take),
        .desc_length (desc_length),
        .desc_bounds (desc_bounds),
        .desc_bank   (desc_bank),
        .beat_valid  (beat_valid),
        .beat_mask   (beat_mask),
        .beat_table  (beat_table),
        .beat_addr   (beat_addr),
        .beat_index  (beat_index),
        .beat_data   (beat_data),
        .ctl_start   (ctl_start),
        .ctl_run     (ctl_run),
        .ctl_zone    (ctl_zone),
        .ctl_origin  (ctl_origin),
        .tbl_valid   (tbl_valid),
        .tbl_table   (tbl_table),
        .tbl_addr    (tbl_addr),
        .tbl_beat    (tbl_beat),
        .tbl_data    (tbl_data),
        .tag_valid   (tag_valid),
        .tag_first   (tag_first),
        .tag_comb    (tag_comb),
        .tag_k0      (tag_k0),
        .tag_klast   (tag_klast),
        .tag_kk      (tag_kk),
        .tag_kbig    (tag_kbig),
        .tag_zone    (tag_zone),
        .tag_bank    (tag_bank),
        .tag_pop     (tag_pop)
    );

    // Partitions, west to east
    rxbf_group u_group0 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_sync_n),
        .afe_data   (afe_data[31:0]),
        .afe_strobe (afe_strobe),
        .ctl_start  (ctl_start),
        .ctl_run    (ctl_run),
        .ctl_zone   (ctl_zone),
        .ctl_origin (ctl_origin),
        .tbl_valid  (tbl_valid[0]),
        .tbl_table  (tbl_table),
        .tbl_addr   (tbl_addr),
        .tbl_beat   (tbl_beat),
        .tbl_data   (tbl_data),
        .grp_valid  (grp_valid[0]),
        .grp_beam   (grp_beam[3:0]),
        .grp_sum    (grp_sum[16:0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:0]),
        .scan_out   (scan_out[7:0])
    );

    rxbf_group u_group1 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_sync_n),
        .afe_data   (afe_data[63:32]),
        .afe_strobe (afe_strobe),
        .ctl_start  (ctl_start),
        .ctl_run    (ctl_run),
        .ctl_zone   (ctl_zone),
        .ctl_origin (ctl_origin),
        .tbl_valid  (tbl_valid[1]),
        .tbl_table  (tbl_table),
        .tbl_addr   (tbl_addr),
        .tbl_beat   (tbl_beat),
        .tbl_data   (tbl_data),
        .grp_valid  (grp_valid[1]),
        .grp_beam   (grp_beam[7:4]),
        .grp_sum    (grp_sum[33:17]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:8]),
        .scan_out   (scan_out[15:8])
    );

    rxbf_group u_group2 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_sync_n),
        .afe_data   (afe_data[95:64]),
        .afe_strobe (afe_strobe),
        .ctl_start  (ctl_start),
        .ctl_run    (ctl_run),
        .ctl_zone   (ctl_zone),
        .ctl_origin (ctl_origin),
        .tbl_valid  (tbl_valid[2]),
        .tbl_table  (tbl_table),
        .tbl_addr   (tbl_addr),
        .tbl_beat   (tbl_beat),
        .tbl_data   (tbl_data),
        .grp_valid  (grp_valid[2]),
        .grp_beam   (grp_beam[11:8]),
        .grp_sum    (grp_sum[50:34]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[23:16]),
        .scan_out   (scan_out[23:16])
    );

    rxbf_group u_group3 (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_sync_n),
        .afe_data   (afe_data[127:96]),
        .afe_strobe (afe_strobe),
        .ctl_start  (ctl_start),
        .ctl_run    (ctl_run),
        .ctl_zone   (ctl_zone),
        .ctl_origin (ctl_origin),
        .tbl_valid  (tbl_valid[3]),
        .tbl_table  (tbl_table),
        .tbl_addr   (tbl_addr),
        .tbl_beat   (tbl_beat),
        .tbl_data   (tbl_data),
        .grp_valid  (grp_valid[3]),
        .grp_beam   (grp_beam[15:12]),
        .grp_sum    (grp_sum[67:51]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[31:24]),
        .scan_out   (scan_out[31:24])
    );

    // ------------------------------------------------------------------------
    // Beam path
    // ------------------------------------------------------------------------
    wire         y_valid;
    wire [3:0]   y_beam;
    wire [18:0]  y_data;
    wire         y_first;
    wire         y_comb;
    wire         y_k0;
    wire         y_klast;
    wire [5:0]   y_kk;
    wire         y_kbig;
    wire [2:0]   y_zone;
    wire         y_bank;
    wire         u_valid;
    wire [3:0]   u_beam;
    wire [15:0]  u_data;
    wire         u_k0;
    wire         u_klast;
    wire [5:0]   u_kk;
    wire         u_kbig;
    wire [2:0]   u_zone;
    wire         u_bank;
    wire         f_valid;
    wire [15:0]  f_data;
    wire [3:0]   f_beam;
    wire         f_last;
    wire         f_first;

    beam_adder u_beam_adder (
        .clk       (clk_core),
        .rst_n     (rst_core_q_n),
        .grp_valid (grp_valid[0]),
        .grp_beam  (grp_beam[3:0]),
        .grp_sum   (grp_sum),
        .tag_valid (tag_valid),
        .tag_first (tag_first),
        .tag_comb  (tag_comb),
        .tag_k0    (tag_k0),
        .tag_klast (tag_klast),
        .tag_kk    (tag_kk),
        .tag_kbig  (tag_kbig),
        .tag_zone  (tag_zone),
        .tag_bank  (tag_bank),
        .tag_pop   (tag_pop),
        .y_valid   (y_valid),
        .y_beam    (y_beam),
        .y_data    (y_data),
        .y_first   (y_first),
        .y_comb    (y_comb),
        .y_k0      (y_k0),
        .y_klast   (y_klast),
        .y_kk      (y_kk),
        .y_kbig    (y_kbig),
        .y_zone    (y_zone),
        .y_bank    (y_bank)
    );

    cic_dec u_cic_dec (
        .clk      (clk_core),
        .rst_n    (rst_core_q_n),
        .in_valid (y_valid),
        .in_beam  (y_beam),
        .in_data  (y_data),
        .in_first (y_first),
        .in_comb  (y_comb),
        .in_k0    (y_k0),
        .in_klast (y_klast),
        .in_kk    (y_kk),
        .in_kbig  (y_kbig),
        .in_zone  (y_zone),
        .in_bank  (y_bank),
        .u_valid  (u_valid),
        .u_beam   (u_beam),
        .u_data   (u_data),
        .u_k0     (u_k0),
        .u_klast  (u_klast),
        .u_kk     (u_kk),
        .u_kbig   (u_kbig),
        .u_zone   (u_zone),
        .u_bank   (u_bank)
    );

    comp_fir u_comp_fir (
        .clk            (clk_core),
        .rst_n          (rst_core_q_n),
        .u_valid        (u_valid),
        .u_beam         (u_beam),
        .u_data         (u_data),
        .u_k0           (u_k0),
        .u_klast        (u_klast),
        .u_kk           (u_kk),
        .u_kbig         (u_kbig),
        .u_zone         (u_zone),
        .u_bank         (u_bank),
        .cw_req         (coef_wr_req),
        .cw_addr        (coef_wr_addr),
        .cw_data        (coef_wr_data),
        .cw_done        (coef_wr_done),
        .y_valid        (f_valid),
        .y_data         (f_data),
        .y_beam         (f_beam),
        .y_last         (f_last),
        .y_first        (f_first),
        .line_done      (line_done),
        .line_done_bank (line_done_bank)
    );

    out_stage u_out_stage (
        .clk        (clk_core),
        .rst_n      (rst_core_q_n),
        .arst_n     (rst_core_sync_n),
        .in_valid   (f_valid),
        .in_data    (f_data),
        .in_beam    (f_beam),
        .in_last    (f_last),
        .in_first   (f_first),
        .beam_data  (beam_data),
        .beam_index (beam_index),
        .beam_last  (beam_last),
        .beam_valid (beam_valid),
        .beam_ready (beam_ready)
    );

    // Top chains, stitched after placement
    assign scan_out[39:32] = 8'd0;

    // Partitions in step
    always @(posedge clk_core) begin
        if (rst_core_n && rst_core_q_n) begin
            assert (grp_valid == {4{grp_valid[0]}});
            assert (!grp_valid[0] || (grp_beam == {4{grp_beam[3:0]}}));
        end
    end

endmodule
