// window_sel: the 8-sample window of every lane (interface specification,
// section 5.1).
//
// Lane l = side * NB + b serves beam b on the even (side 0) or odd (side 1)
// channel of the slot. The window is bits off to off+7 of the channel register
// after the frame's shift, that is bits off+sh to off+sh+7 of ext = {next
// sample, register before the shift}, with off = min(code, 40).
//   S1: select 16 bits of ext at 8 * (off / 8), without the shift decision;
//   S2: select 9 of them at off mod 8, then 8 of those at sh (the shift
//       decision registered by chan_delay), which comes last.
`include "rxbf_defs.vh"

module window_sel (
    input  wire                             clk,
    input  wire [48:0]                      ext_e,
    input  wire [48:0]                      ext_o,
    input  wire                             sh2_e,
    input  wire                             sh2_o,
    input  wire [6 * `RXBF_NUM_BEAMS - 1:0] off_e,
    input  wire [6 * `RXBF_NUM_BEAMS - 1:0] off_o,
    output wire [16 * `RXBF_NUM_BEAMS - 1:0] win
);

    localparam integer NB = `RXBF_NUM_BEAMS;
    localparam integer LANES = `RXBF_LANES;

    genvar l;

    // ext padded with zeros so that every 3-bit block number selects inside
    // it (offsets above 40 never reach the pad).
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

            assign code = (SIDE == 1) ? off_o[6 * B +: 6] : off_e[6 * B +: 6];
            assign off = (code > `RXBF_OFFSET_MAX) ? `RXBF_OFFSET_MAX : code;
            assign ext_pad = (SIDE == 1) ? ext_pad_o : ext_pad_e;
            assign seg = ext_pad[8 * off[5:3] +: 16];

            always @(posedge clk) begin
                seg_q <= seg;
                lo_q <= off[2:0];
            end

            assign seg_sh = seg_q >> lo_q;
            assign sh = (SIDE == 1) ? sh2_o : sh2_e;
            assign win[8 * l +: 8] = sh ? seg_sh[8:1] : seg_sh[7:0];
        end
    endgenerate

endmodule
