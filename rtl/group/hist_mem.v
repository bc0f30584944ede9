// hist_mem: wrapper around the four history SRAMs (fakeram_256x64, one port).
//
// SRAM k holds local channels 8k to 8k+7 (see hist_write for the word layout).
// All four are written together, in frame cycle 1 of every eighth frame. A
// write wins over a read in the same cycle; the fetch unit never requests a
// read in a write cycle, so a read waits rather than being lost. Read data
// appear in the cycle after the request.
`include "rxbf_defs.vh"

module hist_mem (
    input  wire         clk,
    input  wire         srst,
    input  wire         rst_pin_n,
    input  wire         wr_en,
    input  wire [7:0]   wr_addr,
    input  wire [255:0] wr_data,
    input  wire [3:0]   rd_en,
    input  wire [31:0]  rd_addr,
    output wire [255:0] rd_data
);

    // The assertions below are judged only once the reset has acted: a
    // simulation from an unknown start state holds meaningless values until
    // then. chk_q is set by the first synchronous reset and the reset pin
    // rst_pin_n (the partition's rst_core_n, ahead of its two pin registers)
    // closes the cycles in which a start state of all ones looks like a
    // finished reset. Both feed nothing but assertions.
    reg chk_q = 1'b0;

    always @(posedge clk) begin
        if (srst) begin
            chk_q <= 1'b1;
        end
    end

    genvar k;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_sram
            wire       ce;
            wire [7:0] addr;

            assign ce = wr_en | rd_en[k];
            assign addr = wr_en ? wr_addr : rd_addr[8 * k +: 8];

            fakeram_256x64 u_sram (
                .rd_out  (rd_data[64 * k +: 64]),
                .addr_in (addr),
                .we_in   (wr_en),
                .wd_in   (wr_data[64 * k +: 64]),
                .clk     (clk),
                .ce_in   (ce)
            );

            // The fetch unit holds its reads off the write cycle.
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (wr_en === 1'b1)) begin
                    assert (rd_en[k] !== 1'b1)
                        else $error("hist_mem: read and write of SRAM %0d in one cycle", k);
                end
            end
        end
    endgenerate

endmodule
