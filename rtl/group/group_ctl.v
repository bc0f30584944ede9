// group_ctl: reset and line control of the partition (interface
// specification, sections 5.3 and 9).
//
// rst_core_n, already synchronized by the top, is registered twice at the pin
// and used as a synchronous reset (srst, active high).
//
// The ctl_* pins are sampled in frame cycle 8 of frame m. A frame with
// ctl_start or ctl_run high then runs the slot pipeline in frame m+1:
//   frame cycle 0       tr_act and tr_zone load (zone 0 for a start);
//   cycles 1, 3 .. 15   table read of quad (fc-1)/2 (tr_rd, tr_addr);
//   cycle 2             the S1 controls load: s1_run, s1_init, s1_org;
//   cycles 3 .. 18      S1 of slots 0 to 15 (sl1 one-hot, s1_par = slot LSB);
//   cycles 4 .. 19      S2 of slots 0 to 15 (sl2 one-hot): the shift decided in
//                       S1 is applied to the channel registers and prefetch;
//   cycles 6 .. 21      S4 of slots 0 to 15 (s4_first in cycle 6); the sums are
//                       complete in cycle 21 (frame m+2, cycle 5), s4_last_run.
// For a start sampled in frame S, the S1 slots of frame S+1 set each
// channel's phase, delay and read point; the preload reads begin in cycle 3
// of frame S+2 (pl_start in cycle 2) and end in frame S+6, four frames before
// the first run frame is computed (S+10). Run refills stop (fetch_clr, cycle 0
// of frame S+1) before the start slots.
//
// s1_sd = (S - O) mod 2048 is kept for the history-bound assertion only.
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

    // ------------------------------------------------------------ reset
    reg rst_pin_q;

    always @(posedge clk) begin
        rst_pin_q <= rst_core_n;
        srst <= !rst_pin_q;
    end

    // ------------------------------------------------------------ ctl pins
    reg        start_q;
    reg        run_q;
    reg [2:0]  zone_q;
    reg [10:0] org_q;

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

    // ------------------------------------------------------------ table reads
    reg       tr_act;
    reg [2:0] tr_zone;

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

    assign tr_rd = tr_act && fc[0];
    assign tr_addr = {tr_zone, fc[3:1]};
    assign fetch_clr = (fc == 4'd0) && start_q;

    // ------------------------------------------------------------ S1 controls
    always @(posedge clk) begin
        if (srst) begin
            s1_run <= 1'b0;
            s1_init <= 1'b0;
        end else if (fc == 4'd2) begin
            s1_run <= run_q;
            s1_init <= start_q;
        end
    end

    // Loaded for a start frame only; smp_cnt is S + 2 in cycle 2 of frame S + 1.
    always @(posedge clk) begin
        if ((fc == 4'd2) && start_q) begin
            s1_org <= org_q;
            s1_sd <= smp_cnt - 11'd2 - org_q;
        end
    end

    // One-hot S1 slot: slot t in frame cycle 3 + t, so the register loads
    // slot fc - 2 for the next cycle.
    wire [3:0] slot_next;

    assign slot_next = fc - 4'd2;

    // sl2 marks the same slot one cycle later (S2); s1_par is the slot's
    // least significant bit, (fc - 3) mod 2 in S1.
    always @(posedge clk) begin
        sl1 <= 16'd1 << slot_next;
        sl2 <= sl1;
        s1_par <= fc[0];
    end

    assign pl_start = (fc == 4'd2) && s1_init;

    // ------------------------------------------------------------ S2 to S4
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

    assign s4_first = (fc == 4'd6);
    assign s4_last_run = (fc == 4'd5) && s4_run;

endmodule
