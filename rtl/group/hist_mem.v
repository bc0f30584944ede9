// ============================================================================
// hist_mem.v: the four history SRAMs
// ============================================================================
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

    // Assertion enable. chk_q and rst_pin_n feed only the assertions, which
    // wait for the first reset (specification, section 6).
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

            // Write wins the address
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

            // No read while writing
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (wr_en === 1'b1)) begin
                    assert (rd_en[k] !== 1'b1)
                        else $error("hist_mem: read and write of SRAM %0d in one cycle", k);
                end
            end
        end
    endgenerate

endmodule
