// ============================================================================
// hist_write.v: staging words of the history SRAMs
// ============================================================================
`include "rxbf_defs.vh"

module hist_write (
    input  wire         clk,
    input  wire         srst,
    input  wire [31:0]  afe_q,
    input  wire         strobe_q,
    input  wire [10:0]  smp_cnt,
    output reg          wr_en,
    output wire [7:0]   wr_addr,
    output wire [255:0] wr_data
);

    genvar c;
    genvar s;

    // Staging bit per slot
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_ch
            for (s = 0; s < 8; s = s + 1) begin : g_slot
                reg bit_q;
                always @(posedge clk) begin
                    if (strobe_q && (smp_cnt[2:0] == s)) begin
                        bit_q <= afe_q[c];
                    end
                end
                assign wr_data[64 * (c / 8) + 8 * (c % 8) + s] = bit_q;
            end
        end
    endgenerate

    // Write after slot 7
    always @(posedge clk) begin
        if (srst) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= strobe_q && (smp_cnt[2:0] == 3'd7);
        end
    end

    // smp_cnt has moved on to the next block by the write cycle.
    assign wr_addr = smp_cnt[10:3] - 8'd1;

endmodule
