// ============================================================================
// regfile_128x64_1r1w.v: register file wrapper, 128 words of 64 bits
// ============================================================================
`include "rxbf_defs.vh"

module regfile_128x64_1r1w (
    input  wire        clk,
    input  wire        ren,
    input  wire [6:0]  raddr,
    output wire [63:0] rdata,
    input  wire        wen,
    input  wire [6:0]  waddr,
    input  wire [63:0] wdata,
    input  wire [63:0] wmask
);

    // Kit macro, one clock
    fakeregfile_128x64 u_macro (
        .rdata_out (rdata),
        .raddr_in  (raddr),
        .ren_in    (ren),
        .rclk      (clk),
        .waddr_in  (waddr),
        .wdata_in  (wdata),
        .wmask_in  (wmask),
        .wen_in    (wen),
        .wclk      (clk)
    );

endmodule
