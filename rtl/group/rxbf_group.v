// ============================================================================
// rxbf_group.v: one 32-channel partition of the beamformer
// ============================================================================
`include "rxbf_defs.vh"

module rxbf_group (
    input  wire        clk_core,
    input  wire        rst_core_n,
    input  wire [31:0] afe_data,
    input  wire        afe_strobe,
    input  wire        ctl_start,
    input  wire        ctl_run,
    input  wire [2:0]  ctl_zone,
    input  wire [10:0] ctl_origin,
    input  wire        tbl_valid,
    input  wire        tbl_table,
    input  wire [5:0]  tbl_addr,
    input  wire [2:0]  tbl_beat,
    input  wire [31:0] tbl_data,
    output wire        grp_valid,
    output wire [3:0]  grp_beam,
    output wire [16:0] grp_sum,
    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    localparam integer NB = `RXBF_NUM_BEAMS;

    // Chains stitched after placement
    assign scan_out = 8'd0;

    // ------------------------------------------------------------------------
    // Control
    // ------------------------------------------------------------------------
    wire        srst;
    wire [3:0]  fc;
    wire [10:0] smp_cnt;
    wire        hist_full;
    wire        tr_rd;
    wire [5:0]  tr_addr;
    wire [15:0] sl1;
    wire [15:0] sl2;
    wire        s1_par;
    wire        s1_run;
    wire        s1_init;
    wire [10:0] s1_org;
    wire [10:0] s1_sd;
    wire        pl_start;
    wire        fetch_clr;
    wire        s4_first;
    wire        s4_last_run;

    group_ctl u_ctl (
        .clk         (clk_core),
        .rst_core_n  (rst_core_n),
        .fc          (fc),
        .smp_cnt     (smp_cnt),
        .ctl_start   (ctl_start),
        .ctl_run     (ctl_run),
        .ctl_zone    (ctl_zone),
        .ctl_origin  (ctl_origin),
        .srst        (srst),
        .tr_rd       (tr_rd),
        .tr_addr     (tr_addr),
        .sl1         (sl1),
        .sl2         (sl2),
        .s1_par      (s1_par),
        .s1_run      (s1_run),
        .s1_init     (s1_init),
        .s1_org      (s1_org),
        .s1_sd       (s1_sd),
        .pl_start    (pl_start),
        .fetch_clr   (fetch_clr),
        .s4_first    (s4_first),
        .s4_last_run (s4_last_run)
    );

    // ------------------------------------------------------------------------
    // History
    // ------------------------------------------------------------------------
    wire [31:0]  afe_q;
    wire         strobe_q;
    wire         wr_en;
    wire [7:0]   wr_addr;
    wire [255:0] wr_data;
    wire [3:0]   rd_en;
    wire [31:0]  rd_addr;
    wire [255:0] rd_data;

    afe_capture u_afe (
        .clk        (clk_core),
        .srst       (srst),
        .afe_data   (afe_data),
        .afe_strobe (afe_strobe),
        .afe_q      (afe_q),
        .strobe_q   (strobe_q),
        .fc         (fc),
        .smp_cnt    (smp_cnt),
        .hist_full  (hist_full)
    );

    hist_write u_hwr (
        .clk      (clk_core),
        .srst     (srst),
        .afe_q    (afe_q),
        .strobe_q (strobe_q),
        .smp_cnt  (smp_cnt),
        .wr_en    (wr_en),
        .wr_addr  (wr_addr),
        .wr_data  (wr_data)
    );

    hist_mem u_hmem (
        .clk       (clk_core),
        .srst      (srst),
        .rst_pin_n (rst_core_n),
        .wr_en     (wr_en),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data)
    );

    // ------------------------------------------------------------------------
    // Delay law
    // ------------------------------------------------------------------------
    wire        nb_e;
    wire        nb_o;
    wire [31:0] ld8;
    wire [31:0] ld8_data;
    wire        sh2_e;
    wire        sh2_o;
    wire        init_e;
    wire        init_o;
    wire [10:0] r_e;
    wire [10:0] r_o;
    wire [48:0] ext_e;
    wire [48:0] ext_o;

    hist_fetch u_fetch (
        .clk       (clk_core),
        .srst      (srst),
        .rst_pin_n (rst_core_n),
        .wr_en     (wr_en),
        .blk_cnt   (smp_cnt[10:3]),
        .hist_full (hist_full),
        .rd_data   (rd_data),
        .sl1       (sl1),
        .sl2       (sl2),
        .s1_run    (s1_run),
        .init_e    (init_e),
        .init_o    (init_o),
        .r_e       (r_e),
        .r_o       (r_o),
        .sh2_e     (sh2_e),
        .sh2_o     (sh2_o),
        .pl_start  (pl_start),
        .fetch_clr (fetch_clr),
        .rd_en     (rd_en),
        .rd_addr   (rd_addr),
        .nb_e      (nb_e),
        .nb_o      (nb_o),
        .ld8       (ld8),
        .ld8_data  (ld8_data)
    );

    // Focus tables
    wire [16:0]         rate_e;
    wire [16:0]         rate_o;
    wire [10:0]         lag_e;
    wire [10:0]         lag_o;
    wire [6 * NB - 1:0] off_e;
    wire [6 * NB - 1:0] off_o;
    wire [7:0]          w_e;
    wire [7:0]          w_o;

    chan_delay u_delay (
        .clk       (clk_core),
        .srst      (srst),
        .rst_pin_n (rst_core_n),
        .sl1       (sl1),
        .sl2       (sl2),
        .s1_run    (s1_run),
        .s1_init   (s1_init),
        .s1_org    (s1_org),
        .s1_sd     (s1_sd),
        .rate_e    (rate_e),
        .rate_o    (rate_o),
        .lag_e     (lag_e),
        .lag_o     (lag_o),
        .nb_e      (nb_e),
        .nb_o      (nb_o),
        .ld8       (ld8),
        .ld8_data  (ld8_data),
        .sh2_e     (sh2_e),
        .sh2_o     (sh2_o),
        .init_e    (init_e),
        .init_o    (init_o),
        .r_e       (r_e),
        .r_o       (r_o),
        .ext_e     (ext_e),
        .ext_o     (ext_o)
    );

    focus_tbl u_tbl (
        .clk       (clk_core),
        .srst      (srst),
        .rst_pin_n (rst_core_n),
        .tbl_valid (tbl_valid),
        .tbl_table (tbl_table),
        .tbl_addr  (tbl_addr),
        .tbl_beat  (tbl_beat),
        .tbl_data  (tbl_data),
        .tr_rd     (tr_rd),
        .tr_addr   (tr_addr),
        .s1_par    (s1_par),
        .rate_e    (rate_e),
        .rate_o    (rate_o),
        .lag_e     (lag_e),
        .lag_o     (lag_o),
        .off_e     (off_e),
        .off_o     (off_o),
        .w_e       (w_e),
        .w_o       (w_o)
    );

    // ------------------------------------------------------------------------
    // Beam sums
    // ------------------------------------------------------------------------
    wire [16 * NB - 1:0] win;
    wire [22 * NB - 1:0] prod;

    window_sel u_win (
        .clk   (clk_core),
        .ext_e (ext_e),
        .ext_o (ext_o),
        .sh2_e (sh2_e),
        .sh2_o (sh2_o),
        .off_e (off_e),
        .off_o (off_o),
        .win   (win)
    );

    boxcar_apod u_box (
        .clk  (clk_core),
        .win  (win),
        .w_e  (w_e),
        .w_o  (w_o),
        .prod (prod)
    );

    group_sum u_sum (
        .clk         (clk_core),
        .srst        (srst),
        .prod        (prod),
        .s4_first    (s4_first),
        .s4_last_run (s4_last_run),
        .grp_valid   (grp_valid),
        .grp_beam    (grp_beam),
        .grp_sum     (grp_sum)
    );

endmodule
