// ============================================================================
// boxcar_apod.v: boxcar level and apodization weight per lane
// ============================================================================
`include "rxbf_defs.vh"

module boxcar_apod (
    input  wire                              clk,
    input  wire [16 * `RXBF_NUM_BEAMS - 1:0] win,
    input  wire [7:0]                        w_e,
    input  wire [7:0]                        w_o,
    output wire [22 * `RXBF_NUM_BEAMS - 1:0] prod
);

    localparam integer NB = `RXBF_NUM_BEAMS;
    localparam integer LANES = `RXBF_LANES;

    genvar l;

    // Weights, S1 to S3
    reg [7:0] w2_e;
    reg [7:0] w2_o;
    reg [7:0] w3_e;
    reg [7:0] w3_o;

    always @(posedge clk) begin
        w2_e <= w_e;
        w2_o <= w_o;
        w3_e <= w2_e;
        w3_o <= w2_o;
    end

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam integer SIDE = l / NB;

            wire [7:0]         bits;
            wire [1:0]         s01;
            wire [1:0]         s23;
            wire [1:0]         s45;
            wire [1:0]         s67;
            wire [2:0]         s03;
            wire [2:0]         s47;
            wire [3:0]         p;
            reg  [3:0]         u_q;
            wire signed [3:0]  u_s;
            wire signed [7:0]  w_s;
            wire signed [10:0] prod_s;
            reg  [10:0]        prod_q;

            // S2 popcount
            assign bits = win[8 * l +: 8];
            assign s01 = {1'b0, bits[0]} + {1'b0, bits[1]};
            assign s23 = {1'b0, bits[2]} + {1'b0, bits[3]};
            assign s45 = {1'b0, bits[4]} + {1'b0, bits[5]};
            assign s67 = {1'b0, bits[6]} + {1'b0, bits[7]};
            assign s03 = {1'b0, s01} + {1'b0, s23};
            assign s47 = {1'b0, s45} + {1'b0, s67};
            assign p = {1'b0, s03} + {1'b0, s47};

            // Half the level 2p - 8. group_sum applies the factor 2.
            always @(posedge clk) begin
                u_q <= p - 4'd4;
            end

            // S3 product
            assign u_s = u_q;
            assign w_s = (SIDE == 1) ? w3_o : w3_e;
            assign prod_s = u_s * w_s;

            always @(posedge clk) begin
                prod_q <= prod_s;
            end

            assign prod[11 * l +: 11] = prod_q;
        end
    endgenerate

endmodule
