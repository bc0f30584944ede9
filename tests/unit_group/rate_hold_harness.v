// ============================================================================
// rate_hold_harness.v: focus-table rate path as chan_delay reads it
// ============================================================================
`include "rxbf_defs.vh"

module rate_hold_harness (
    input  wire                            clk_core,
    input  wire                            rst_core_n,
    input  wire [31:0]                     afe_data,
    input  wire                            afe_strobe,
    input  wire                            ctl_start,
    input  wire                            ctl_run,
    input  wire [2:0]                      ctl_zone,
    input  wire [10:0]                     ctl_origin,
    input  wire                            tbl_valid,
    input  wire                            tbl_table,
    input  wire [5:0]                      tbl_addr,
    input  wire [2:0]                      tbl_beat,
    input  wire [31:0]                     tbl_data,
    output wire [16:0]                     rate_e_read,
    output wire [16:0]                     rate_o_read,
    output wire [10:0]                     lag_e,
    output wire [10:0]                     lag_o,
    output wire [6 * `RXBF_NUM_BEAMS - 1:0] off_e,
    output wire [6 * `RXBF_NUM_BEAMS - 1:0] off_o,
    output wire [7:0]                      w_e,
    output wire [7:0]                      w_o,
    output wire                            s1_run,
    output wire                            s1_init,
    output wire [15:0]                     sl1
);

    wire        srst;
    wire [3:0]  fc;
    wire [10:0] smp_cnt;
    wire        tr_rd;
    wire [5:0]  tr_addr;
    wire        s1_par;
    wire [16:0] rate_e;
    wire [16:0] rate_o;

    // Wired as in rxbf_group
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
        .sl2         (),
        .s1_par      (s1_par),
        .s1_run      (s1_run),
        .s1_init     (s1_init),
        .s1_org      (),
        .s1_sd       (),
        .pl_start    (),
        .fetch_clr   (),
        .s4_first    (),
        .s4_last_run ()
    );

    afe_capture u_afe (
        .clk        (clk_core),
        .srst       (srst),
        .afe_data   (afe_data),
        .afe_strobe (afe_strobe),
        .afe_q      (),
        .strobe_q   (),
        .fc         (fc),
        .smp_cnt    (smp_cnt),
        .hist_full  ()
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

    // chan_delay reads the rates only through sum and shift, both under
    // s1_run, so they are given out only in s1_run cycles.
    assign rate_e_read = s1_run ? rate_e : 17'd0;
    assign rate_o_read = s1_run ? rate_o : 17'd0;

endmodule
