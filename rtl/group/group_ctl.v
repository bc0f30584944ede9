// ============================================================================
// group_ctl.v: reset and line control of the partition
// ============================================================================
`include "rxbf_defs.vh"

module group_ctl (
    input  wire        clk,
    input  wire        rst_core_n,
    input  wire [3:0]  fc,
    input  wire [10:0] smp_cnt,
    input  wire        ctl_start,
    input  wire        ctl_run,
    input  wire [2:0]  ctl_zone,
    input  wire [10:0] ctl_origin,
    output reg         srst,
    output wire        tr_rd,
    output wire [5:0]  tr_addr,
    output reg  [15:0] sl1,
    output reg  [15:0] sl2,
    output reg         s1_par,
    output reg         s1_run,
    output reg         s1_init,
    output reg  [10:0] s1_org,
    output reg  [10:0] s1_sd,
    output wire        pl_start,
    output wire        fetch_clr,
    output wire        s4_first,
    output wire        s4_last_run
);

    // ------------------------------------------------------------------------
    // Reset
    // ------------------------------------------------------------------------
    reg rst_pin_q;

    // Two pin registers, synchronous use
    always @(posedge clk) begin
        rst_pin_q <= rst_core_n;
        srst <= !rst_pin_q;
    end

    // ------------------------------------------------------------------------
    // Line control pins
    // ------------------------------------------------------------------------
    reg        start_q;
    reg        run_q;
    reg [2:0]  zone_q;
    reg [10:0] org_q;

    // Sampled in frame cycle 8
    always @(posedge clk) begin
        if (srst) begin
            start_q <= 1'b0;
            run_q <= 1'b0;
        end else if (fc == 4'd8) begin
            start_q <= ctl_start;
            run_q <= ctl_run;
        end
    end

    always @(posedge clk) begin
        if (fc == 4'd8) begin
            zone_q <= ctl_zone;
            org_q <= ctl_origin;
        end
    end

    // ------------------------------------------------------------------------
    // Table reads
    // ------------------------------------------------------------------------
    reg       tr_act;
    reg [2:0] tr_zone;

    // Loaded in frame cycle 0
    always @(posedge clk) begin
        if (srst) begin
            tr_act <= 1'b0;
        end else if (fc == 4'd0) begin
            tr_act <= start_q || run_q;
        end
    end

    always @(posedge clk) begin
        if (fc == 4'd0) begin
            tr_zone <= start_q ? 3'd0 : zone_q;
        end
    end

    // Quad (fc - 1) / 2
    assign tr_rd = tr_act && fc[0];
    assign tr_addr = {tr_zone, fc[3:1]};

    // Refills stop at a start
    assign fetch_clr = (fc == 4'd0) && start_q;

    // ------------------------------------------------------------------------
    // S1 controls
    // ------------------------------------------------------------------------
    // Frame cycle 2
    always @(posedge clk) begin
        if (srst) begin
            s1_run <= 1'b0;
            s1_init <= 1'b0;
        end else if (fc == 4'd2) begin
            s1_run <= run_q;
            s1_init <= start_q;
        end
    end

    // Start frames only. smp_cnt reads S + 2 here, and s1_sd feeds only the
    // history-bound assertion.
    always @(posedge clk) begin
        if ((fc == 4'd2) && start_q) begin
            s1_org <= org_q;
            s1_sd <= smp_cnt - 11'd2 - org_q;
        end
    end

    // One-hot slot. Slot t has S1 in frame cycle 3 + t, so the register
    // loads slot fc - 2.
    wire [3:0] slot_next;

    assign slot_next = fc - 4'd2;

    // Slots and channel pair
    always @(posedge clk) begin
        sl1 <= 16'd1 << slot_next;
        sl2 <= sl1;
        s1_par <= fc[0];
    end

    // Preload after the start slots
    assign pl_start = (fc == 4'd2) && s1_init;

    // ------------------------------------------------------------------------
    // S2 to S4
    // ------------------------------------------------------------------------
    reg s2_run;
    reg s3_run;
    reg s4_run;

    always @(posedge clk) begin
        if (srst) begin
            s2_run <= 1'b0;
            s3_run <= 1'b0;
            s4_run <= 1'b0;
        end else begin
            s2_run <= s1_run;
            s3_run <= s2_run;
            s4_run <= s3_run;
        end
    end

    // S4 first and last slots
    assign s4_first = (fc == 4'd6);
    assign s4_last_run = (fc == 4'd5) && s4_run;

endmodule
