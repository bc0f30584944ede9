// Single-port SRAM of 64 words x 256 bits: wrapper of the kit macro
// fakeram7_64x256. One access a cycle: a read (ce high, we low) or a write
// (ce and we high). Read data is valid in the cycle after the read and only
// then; the design registers what it needs of it.
`include "rxbf_defs.vh"

module sram_64x256_sp (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    fakeram7_64x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
