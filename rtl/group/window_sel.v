// ============================================================================
// window_sel.v: eight-bit window select per lane
// ============================================================================
`include "rxbf_defs.vh"

module window_sel (
    input  wire                              clk,
    input  wire [48:0]                       ext_e,
    input  wire [48:0]                       ext_o,
    input  wire                              sh2_e,
    input  wire                              sh2_o,
    input  wire [6 * `RXBF_NUM_BEAMS - 1:0]  off_e,
    input  wire [6 * `RXBF_NUM_BEAMS - 1:0]  off_o,
    output wire [16 * `RXBF_NUM_BEAMS - 1:0] win
);

    localparam integer NB = `RXBF_NUM_BEAMS;
    localparam integer LANES = `RXBF_LANES;

    genvar l;

    // Padded so that any 3-bit block number selects inside ext. Clamped
    // offsets never reach the pad.
    wire [71:0] ext_pad_e;
    wire [71:0] ext_pad_o;

    assign ext_pad_e = {23'd0, ext_e};
    assign ext_pad_o = {23'd0, ext_o};

    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            localparam integer SIDE = l / NB;
            localparam integer B = l % NB;

            wire [5:0]  code;
            wire [5:0]  off;
            wire [71:0] ext_pad;
            wire [15:0] seg;
            reg  [15:0] seg_q;
            reg  [2:0]  lo_q;
            wire [15:0] seg_sh;
            wire        sh;

            // Clamped offset
            assign code = (SIDE == 1) ? off_o[6 * B +: 6] : off_e[6 * B +: 6];
            assign off = (code > `RXBF_OFFSET_MAX) ? `RXBF_OFFSET_MAX : code;

            // S1 coarse segment
            assign ext_pad = (SIDE == 1) ? ext_pad_o : ext_pad_e;
            assign seg = ext_pad[8 * off[5:3] +: 16];

            always @(posedge clk) begin
                seg_q <= seg;
                lo_q <= off[2:0];
            end

            // S2 fine select and shift
            assign seg_sh = seg_q >> lo_q;
            assign sh = (SIDE == 1) ? sh2_o : sh2_e;
            assign win[8 * l +: 8] = sh ? seg_sh[8:1] : seg_sh[7:0];
        end
    endgenerate

endmodule
