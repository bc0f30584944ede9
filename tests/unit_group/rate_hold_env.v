// ============================================================================
// rate_hold_env.v: reset, strobe and line control around the rate-hold miter
// ============================================================================

module rate_hold_env #(
    parameter RESET_ONCE = 1,
    parameter CTL_FRAMED = 0
) (
    input  wire        clk_core,
    input  wire        rst_release,
    input  wire        strobe_first,
    input  wire [31:0] afe_data,
    input  wire        ctl_start,
    input  wire        ctl_run,
    input  wire [2:0]  ctl_zone,
    input  wire [10:0] ctl_origin,
    input  wire        tbl_valid,
    input  wire        tbl_table,
    input  wire [5:0]  tbl_addr,
    input  wire [2:0]  tbl_beat,
    input  wire [31:0] tbl_data,
    output wire        trigger
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    // rst_core_n is low in the first cycle. With RESET_ONCE it rises once, in
    // the cycle that rst_release picks, and stays high. Otherwise rst_release
    // drives it from the second cycle on.
    reg  started = 1'b0;
    reg  released = 1'b0;
    wire rst_core_n;

    assign rst_core_n = started && (rst_release || (RESET_ONCE && released));

    always @(posedge clk_core) begin
        started <= 1'b1;
        if (rst_core_n) begin
            released <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // Strobe
    // ------------------------------------------------------------------------
    // One strobe in every 16 cycles from the first cycle on, through the reset
    // and after it. strobe_first places the first strobe in cycles 0 to 15,
    // so every phase against the reset release can occur.
    reg        seen = 1'b0;
    reg  [3:0] gap = 4'd0;
    wire       afe_strobe;

    assign afe_strobe = (gap == 4'd15) || (!seen && strobe_first);

    always @(posedge clk_core) begin
        if (afe_strobe) begin
            seen <= 1'b1;
            gap <= 4'd0;
        end else begin
            gap <= gap + 4'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Line control
    // ------------------------------------------------------------------------
    // With CTL_FRAMED the pins take a new value only in the cycle after a
    // frame cycle 0, two cycles after a strobe. ctl_start and ctl_run are low
    // in every cycle that follows one with the partition's srst high, as the
    // top's own core reset covers srst and ends with it.
    reg  [1:0]  strobe_d = 2'd0;
    reg  [2:0]  rst_d = 3'd0;
    reg         start_held = 1'b0;
    reg         run_held = 1'b0;
    reg  [2:0]  zone_held = 3'd0;
    reg  [10:0] origin_held = 11'd0;
    wire        frame_edge;
    wire        after_srst;
    wire        start_pin;
    wire        run_pin;
    wire [2:0]  zone_pin;
    wire [10:0] origin_pin;

    assign frame_edge = strobe_d[1];
    assign after_srst = !rst_d[2];

    assign start_pin  = !CTL_FRAMED ? ctl_start :
                        after_srst ? 1'b0 : frame_edge ? ctl_start : start_held;
    assign run_pin    = !CTL_FRAMED ? ctl_run :
                        after_srst ? 1'b0 : frame_edge ? ctl_run : run_held;
    assign zone_pin   = (!CTL_FRAMED || frame_edge) ? ctl_zone : zone_held;
    assign origin_pin = (!CTL_FRAMED || frame_edge) ? ctl_origin : origin_held;

    always @(posedge clk_core) begin
        strobe_d <= {strobe_d[0], afe_strobe};
        rst_d <= {rst_d[1:0], rst_core_n};
        start_held <= start_pin;
        run_held <= run_pin;
        zone_held <= zone_pin;
        origin_held <= origin_pin;
    end

    // ------------------------------------------------------------------------
    // Miter of the original and the mutant
    // ------------------------------------------------------------------------
    miter u_miter (
        .in_clk_core   (clk_core),
        .in_rst_core_n (rst_core_n),
        .in_afe_data   (afe_data),
        .in_afe_strobe (afe_strobe),
        .in_ctl_start  (start_pin),
        .in_ctl_run    (run_pin),
        .in_ctl_zone   (zone_pin),
        .in_ctl_origin (origin_pin),
        .in_tbl_valid  (tbl_valid),
        .in_tbl_table  (tbl_table),
        .in_tbl_addr   (tbl_addr),
        .in_tbl_beat   (tbl_beat),
        .in_tbl_data   (tbl_data),
        .trigger       (trigger)
    );

endmodule
