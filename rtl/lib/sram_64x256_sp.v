// ============================================================================
// sram_64x256_sp.v: single-port SRAM wrapper, 64 words of 256 bits
// ============================================================================
`include "rxbf_defs.vh"

module sram_64x256_sp (
    input  wire         clk,
    input  wire         ce,
    input  wire         we,
    input  wire [5:0]   addr,
    input  wire [255:0] wdata,
    output wire [255:0] rdata
);

    // Kit macro
    fakeram7_64x256 u_macro (
        .rd_out  (rdata),
        .addr_in (addr),
        .we_in   (we),
        .wd_in   (wdata),
        .clk     (clk),
        .ce_in   (ce)
    );

endmodule
