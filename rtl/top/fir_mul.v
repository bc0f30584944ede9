// ============================================================================
// fir_mul.v: two-stage signed 16 x 16 multiplier
// ============================================================================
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

    // Byte partial products
    assign pl_w = $signed(a) * $signed({1'b0, b[7:0]});
    assign ph_w = $signed(a) * $signed(b[15:8]);

    // Two register stages
    always @(posedge clk) begin
        pl <= pl_w;
        ph <= ph_w;
        p  <= {ph, 8'd0} + {{8{pl[23]}}, pl};
    end

endmodule
