// ============================================================================
// chan_delay.v: per-channel delay state and channel registers
// ============================================================================
`include "rxbf_defs.vh"

module chan_delay (
    input  wire        clk,
    input  wire        srst,
    input  wire        rst_pin_n,
    input  wire [15:0] sl1,
    input  wire [15:0] sl2,
    input  wire        s1_run,
    input  wire        s1_init,
    input  wire [10:0] s1_org,
    input  wire [10:0] s1_sd,
    input  wire [16:0] rate_e,
    input  wire [16:0] rate_o,
    input  wire [10:0] lag_e,
    input  wire [10:0] lag_o,
    input  wire        nb_e,
    input  wire        nb_o,
    input  wire [31:0] ld8,
    input  wire [31:0] ld8_data,
    output reg         sh2_e,
    output reg         sh2_o,
    output wire        init_e,
    output wire        init_o,
    output wire [10:0] r_e,
    output wire [10:0] r_o,
    output wire [48:0] ext_e,
    output wire [48:0] ext_o
);

    // Assertion enable. chk_q and rst_pin_n feed only the assertions, which
    // wait for the first reset (specification, section 6). Synthesis drops
    // start values, so chk_q is cleared in the simulation-only block below.
    reg chk_q;

    always @(posedge clk) begin
        if (srst) begin
            chk_q <= 1'b1;
        end
    end

    genvar sd;
    genvar c;

    wire [1:0]  shift_s;
    wire [21:0] r_s;
    wire [16:0] rate_s [0:1];
    wire [10:0] lag_s [0:1];

    assign rate_s[0] = rate_e;
    assign rate_s[1] = rate_o;
    assign lag_s[0] = lag_e;
    assign lag_s[1] = lag_o;

    // ------------------------------------------------------------------------
    // Phase and delay
    // ------------------------------------------------------------------------
    // One ring of 16 per side
    generate
        for (sd = 0; sd < 2; sd = sd + 1) begin : g_side
            reg  [431:0] ring;
            wire [15:0]  phase;
            wire [10:0]  dly;
            wire [16:0]  rate_cl;
            wire [10:0]  lag_cl;
            wire [16:0]  sum;
            wire         forced;
            wire         shift;
            reg  [26:0]  upd;

            assign phase = ring[15:0];
            assign dly = ring[26:16];

            // Clamped codes
            assign rate_cl = rate_s[sd][16] ? `RXBF_RATE_ONE : rate_s[sd];
            assign lag_cl = (lag_s[sd] < `RXBF_LAG_MIN) ? `RXBF_LAG_MIN : ((lag_s[sd] > `RXBF_LAG_MAX) ? `RXBF_LAG_MAX : lag_s[sd]);

            // S1 shift decision
            assign sum = {1'b0, phase} + rate_cl;
            assign forced = dly > `RXBF_LAG_MAX;
            assign shift = s1_run && (sum[16] || forced);

            // Start, run or hold
            always @* begin
                if (s1_init) begin
                    upd = {lag_cl, 16'd0};
                end else if (s1_run) begin
                    upd = {(shift ? dly : (dly + 11'd1)), sum[15:0]};
                end else begin
                    upd = ring[26:0];
                end
            end

            always @(posedge clk) begin
                ring <= {upd, ring[431:27]};
            end

            assign shift_s[sd] = shift;
            assign r_s[11 * sd +: 11] = s1_org - lag_cl;

`ifndef SYNTHESIS
            if (sd == 0) begin : g_hold_off
                initial begin
                    chk_q = 1'b0;
                end
            end

            // History bound
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (s1_run === 1'b1)) begin
                    assert (({1'b0, s1_sd} + {1'b0, dly} - {11'd0, shift}) <= 12'd2024)
                        else $error("chan_delay: delay %0d with start %0d frames after the origin is outside the history", dly - shift, s1_sd);
                end
            end
`endif
        end
    endgenerate

    // S2 shift and next sample
    reg nb2_e;
    reg nb2_o;

    always @(posedge clk) begin
        sh2_e <= shift_s[0];
        sh2_o <= shift_s[1];
        nb2_e <= nb_e;
        nb2_o <= nb_o;
    end

    // Start slot and read point
    assign init_e = s1_init;
    assign init_o = s1_init;
    assign r_e = r_s[10:0];
    assign r_o = r_s[21:11];

    // ------------------------------------------------------------------------
    // Channel registers
    // ------------------------------------------------------------------------
    wire [1535:0] ch_all;

    generate
        for (c = 0; c < 32; c = c + 1) begin : g_ch
            localparam integer K = c / 8;
            localparam integer T = c / 2;
            localparam integer SIDE = c % 2;

            reg  [47:0] ch_q;
            wire        sh_c;
            wire        nb_c;

            assign sh_c = sl2[T] && ((SIDE == 1) ? sh2_o : sh2_e);
            assign nb_c = (SIDE == 1) ? nb2_o : nb2_e;

            // Shift, or preload by eight
            always @(posedge clk) begin
                if (sh_c) begin
                    ch_q <= {nb_c, ch_q[47:1]};
                end else if (ld8[c]) begin
                    ch_q <= {ld8_data[8 * K +: 8], ch_q[47:8]};
                end
            end

            assign ch_all[48 * c +: 48] = ch_q;

            // No shift during the preload
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (sh_c === 1'b1)) begin
                    assert (ld8[c] !== 1'b1)
                        else $error("chan_delay: channel %0d shifts during its preload", c);
                end
            end
        end
    endgenerate

    // S1 slot channel registers
    reg [47:0] ch_e;
    reg [47:0] ch_o;
    integer i;

    always @* begin
        ch_e = 48'd0;
        ch_o = 48'd0;
        for (i = 0; i < 16; i = i + 1) begin
            ch_e = ch_e | ({48{sl1[i]}} & ch_all[96 * i +: 48]);
            ch_o = ch_o | ({48{sl1[i]}} & ch_all[96 * i + 48 +: 48]);
        end
    end

    // Window source, before the shift
    assign ext_e = {nb_e, ch_e};
    assign ext_o = {nb_o, ch_o};

endmodule
