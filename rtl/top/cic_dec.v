// ============================================================================
// cic_dec.v: third-order CIC decimator by four
// ============================================================================
`include "rxbf_defs.vh"

module cic_dec (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        in_valid,
    input  wire [3:0]  in_beam,
    input  wire [18:0] in_data,
    input  wire        in_first,
    input  wire        in_comb,
    input  wire        in_k0,
    input  wire        in_klast,
    input  wire [5:0]  in_kk,
    input  wire        in_kbig,
    input  wire [2:0]  in_zone,
    input  wire        in_bank,
    output reg         u_valid,
    output reg  [3:0]  u_beam,
    output reg  [15:0] u_data,
    output reg         u_k0,
    output reg         u_klast,
    output reg  [5:0]  u_kk,
    output reg         u_kbig,
    output reg  [2:0]  u_zone,
    output reg         u_bank
);

    localparam NB = `RXBF_NUM_BEAMS;
    // Tag {bank, zone, kbig, kk, klast, k0}
    localparam UT_W = 13;

    integer n;

    // State rings per beam
    reg  [24:0]     i1_ring [0:NB-1];
    reg  [24:0]     i2_ring [0:NB-1];
    reg  [24:0]     i3_ring [0:NB-1];
    reg  [24:0]     d1_ring [0:NB-1];
    reg  [24:0]     d2_ring [0:NB-1];
    reg  [24:0]     d3_ring [0:NB-1];

    // Stage registers
    reg             s1_valid;
    reg             s2_valid;
    reg             s3_valid;
    reg             s4_valid;
    reg             s5_valid;
    reg             s6_valid;
    reg             s1_first;
    reg             s2_first;
    reg             s1_comb;
    reg             s2_comb;
    reg             s3_comb;
    reg             s1_k0;
    reg             s2_k0;
    reg             s3_k0;
    reg             s4_k0;
    reg             s5_k0;
    reg  [3:0]      s1_beam;
    reg  [3:0]      s2_beam;
    reg  [3:0]      s3_beam;
    reg  [3:0]      s4_beam;
    reg  [3:0]      s5_beam;
    reg  [3:0]      s6_beam;
    reg  [UT_W-1:0] burst_tag;
    reg  [24:0]     s1_i1;
    reg  [24:0]     s2_i2;
    reg  [24:0]     s3_i3;
    reg  [24:0]     s4_c1;
    reg  [24:0]     s5_c2;
    reg  [24:0]     s6_c3;

    wire [24:0]     y_ext;
    wire [24:0]     i1_old;
    wire [24:0]     i2_old;
    wire [24:0]     i3_old;
    wire [24:0]     d1_old;
    wire [24:0]     d2_old;
    wire [24:0]     d3_old;
    wire [24:0]     i1_new;
    wire [24:0]     i2_new;
    wire [24:0]     i3_new;
    wire [24:0]     c1_new;
    wire [24:0]     c2_new;
    wire [24:0]     c3_new;
    wire            s3_take;

    // Beam sum to 25 bits
    assign y_ext  = {{6{in_data[18]}}, in_data};

    // Integrators, every frame
    assign i1_old = in_first ? 25'd0 : i1_ring[0];
    assign i1_new = i1_old + y_ext;
    assign i2_old = s1_first ? 25'd0 : i2_ring[0];
    assign i2_new = i2_old + s1_i1;
    assign i3_old = s2_first ? 25'd0 : i3_ring[0];
    assign i3_new = i3_old + s2_i2;

    // Combs, comb frames only
    assign s3_take = s3_valid & s3_comb;
    assign d1_old  = s3_k0 ? 25'd0 : d1_ring[0];
    assign c1_new  = s3_i3 - d1_old;
    assign d2_old  = s4_k0 ? 25'd0 : d2_ring[0];
    assign c2_new  = s4_c1 - d2_old;
    assign d3_old  = s5_k0 ? 25'd0 : d3_ring[0];
    assign c3_new  = s5_c2 - d3_old;

    // Valid flags
    always @(posedge clk) begin
        if (!rst_n) begin
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            s5_valid <= 1'b0;
            s6_valid <= 1'b0;
            u_valid  <= 1'b0;
        end else begin
            s1_valid <= in_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_take;
            s5_valid <= s4_valid;
            s6_valid <= s5_valid;
            u_valid  <= s6_valid;
        end
    end

    // No reset on the state. A line's first frame and first comb take 0 in
    // place of it.
    always @(posedge clk) begin
        s1_first <= in_first;
        s1_comb  <= in_comb;
        s1_k0    <= in_k0;
        s1_beam  <= in_beam;
        s1_i1    <= i1_new;
        s2_first <= s1_first;
        s2_comb  <= s1_comb;
        s2_k0    <= s1_k0;
        s2_beam  <= s1_beam;
        s2_i2    <= i2_new;
        s3_comb  <= s2_comb;
        s3_k0    <= s2_k0;
        s3_beam  <= s2_beam;
        s3_i3    <= i3_new;
        s4_k0    <= s3_k0;
        s4_beam  <= s3_beam;
        s4_c1    <= c1_new;
        s5_k0    <= s4_k0;
        s5_beam  <= s4_beam;
        s5_c2    <= c2_new;
        s6_beam  <= s5_beam;
        s6_c3    <= c3_new;
    end

    // Rings turn once per beam
    always @(posedge clk) begin
        if (in_valid) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                i1_ring[n] <= i1_ring[n + 1];
            end
            i1_ring[NB - 1] <= i1_new;
        end
        if (s1_valid) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                i2_ring[n] <= i2_ring[n + 1];
            end
            i2_ring[NB - 1] <= i2_new;
        end
        if (s2_valid) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                i3_ring[n] <= i3_ring[n + 1];
            end
            i3_ring[NB - 1] <= i3_new;
        end
        if (s3_take) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                d1_ring[n] <= d1_ring[n + 1];
            end
            d1_ring[NB - 1] <= s3_i3;
        end
        if (s4_valid) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                d2_ring[n] <= d2_ring[n + 1];
            end
            d2_ring[NB - 1] <= s4_c1;
        end
        if (s5_valid) begin
            for (n = 0; n < NB - 1; n = n + 1) begin
                d3_ring[n] <= d3_ring[n + 1];
            end
            d3_ring[NB - 1] <= s5_c2;
        end
    end

    // One tag for the burst. Its last beat leaves 14 cycles after the first
    // entered, before the next burst replaces the tag 16 cycles on.
    always @(posedge clk) begin
        if (in_valid & (in_beam == 4'd0)) begin
            burst_tag <= {in_bank, in_zone, in_kbig, in_kk, in_klast, in_k0};
        end
    end

    // Rounded output
    always @(posedge clk) begin
        u_beam  <= s6_beam;
        u_data  <= s6_c3[24:9] + {15'd0, s6_c3[8]};
        u_k0    <= burst_tag[0];
        u_klast <= burst_tag[1];
        u_kk    <= burst_tag[7:2];
        u_kbig  <= burst_tag[8];
        u_zone  <= burst_tag[11:9];
        u_bank  <= burst_tag[12];
    end

endmodule
