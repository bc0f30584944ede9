// Register file of 128 words x 64 bits with one read port and one write
// port on the same clock: wrapper of the kit macro fakeregfile_128x64.
// The write takes a bit mask (1 = write the bit). A read in the cycle of a
// write to the same word returns the old word. Read data is valid in the
// cycle after the read.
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
