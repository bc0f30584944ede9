// ============================================================================
// beam_adder.v: sum of the four group sums per beam
// ============================================================================
`include "rxbf_defs.vh"

module beam_adder (
    input  wire        clk,
    input  wire        rst_n,
    // partitions, u_group<g> at grp_sum[17g+16:17g]
    input  wire        grp_valid,
    input  wire [3:0]  grp_beam,
    input  wire [67:0] grp_sum,
    // frame tag queue
    input  wire        tag_valid,
    input  wire        tag_first,
    input  wire        tag_comb,
    input  wire        tag_k0,
    input  wire        tag_klast,
    input  wire [5:0]  tag_kk,
    input  wire        tag_kbig,
    input  wire [2:0]  tag_zone,
    input  wire        tag_bank,
    output wire        tag_pop,
    // beam sums
    output reg         y_valid,
    output reg  [3:0]  y_beam,
    output reg  [18:0] y_data,
    output reg         y_first,
    output reg         y_comb,
    output reg         y_k0,
    output reg         y_klast,
    output reg  [5:0]  y_kk,
    output reg         y_kbig,
    output reg  [2:0]  y_zone,
    output reg         y_bank
);

    // Tag word width
    localparam TAG_W = 15;

    reg                in_valid;
    reg  [3:0]         in_beam;
    reg  [16:0]        in_sum0;
    reg  [16:0]        in_sum1;
    reg  [16:0]        in_sum2;
    reg  [16:0]        in_sum3;
    reg  [TAG_W-1:0]   burst_tag;
    reg                s1_valid;
    reg  [3:0]         s1_beam;
    reg  [17:0]        s1_sum01;
    reg  [17:0]        s1_sum23;
    reg  [TAG_W-1:0]   s1_tag;

    wire               burst_start;
    wire [TAG_W-1:0]   head_tag;
    wire [TAG_W-1:0]   beat_tag;

    // Stage 0, partition wires
    always @(posedge clk) begin
        if (!rst_n) begin
            in_valid <= 1'b0;
        end else begin
            in_valid <= grp_valid;
        end
    end

    always @(posedge clk) begin
        in_beam <= grp_beam;
        in_sum0 <= grp_sum[16:0];
        in_sum1 <= grp_sum[33:17];
        in_sum2 <= grp_sum[50:34];
        in_sum3 <= grp_sum[67:51];
    end

    // Burst tag from beam 0
    assign head_tag    = {tag_bank, tag_zone, tag_kbig, tag_kk, tag_klast, tag_k0, tag_comb, tag_first};
    assign burst_start = in_valid & (in_beam == 4'd0);
    assign tag_pop     = burst_start;
    assign beat_tag    = burst_start ? head_tag : burst_tag;

    // Stage 1, partial sums
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= in_valid;
        end
    end

    always @(posedge clk) begin
        if (in_valid) begin
            burst_tag <= beat_tag;
        end
        s1_beam  <= in_beam;
        s1_tag   <= beat_tag;
        s1_sum01 <= {in_sum0[16], in_sum0} + {in_sum1[16], in_sum1};
        s1_sum23 <= {in_sum2[16], in_sum2} + {in_sum3[16], in_sum3};
    end

    // Stage 2, beam sum
    always @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= s1_valid;
        end
    end

    always @(posedge clk) begin
        y_beam  <= s1_beam;
        y_data  <= {s1_sum01[17], s1_sum01} + {s1_sum23[17], s1_sum23};
        y_first <= s1_tag[0];
        y_comb  <= s1_tag[1];
        y_k0    <= s1_tag[2];
        y_klast <= s1_tag[3];
        y_kk    <= s1_tag[9:4];
        y_kbig  <= s1_tag[10];
        y_zone  <= s1_tag[13:11];
        y_bank  <= s1_tag[14];
    end

    // Tag waiting at each burst
    always @(posedge clk) begin
        if (rst_n && burst_start) begin
            assert (tag_valid);
        end
    end

endmodule
