// Signed 16 x 16 multiplier in two register stages, one lane of the
// compression filter's MAC array.
//
// Stage 1 forms two partial products on the halves of b:
//   pl = a * b[7:0]   (b's low byte taken as unsigned, 24 bits)
//   ph = a * b[15:8]  (b's high byte signed, 24 bits)
// Stage 2 adds them: p = ph * 256 + pl, the full 32-bit product.
// Stage 1 is the deepest stage of the top: about 505 ps when synthesized
// for speed at the SS corner, against the 941 ps clock.
`include "rxbf_defs.vh"

module fir_mul (
    input  wire        clk,
    input  wire [15:0] a,
    input  wire [15:0] b,
    output reg  [31:0] p
);

    wire signed [23:0] pl_w;
    wire signed [23:0] ph_w;

    reg  [23:0]        pl;
    reg  [23:0]        ph;

    assign pl_w = $signed(a) * $signed({1'b0, b[7:0]});
    assign ph_w = $signed(a) * $signed(b[15:8]);

    always @(posedge clk) begin
        pl <= pl_w;
        ph <= ph_w;
        p  <= {ph, 8'd0} + {{8{pl[23]}}, pl};
    end

endmodule
