// hist_write: the staging words of the four history SRAMs.
//
// History SRAM k holds local channels 8k to 8k+7. Its 64-bit word at address
// (n / 8) mod 256 holds samples 8*(n/8) to 8*(n/8)+7; bit 8*ch + s is channel
// 8k+ch, sample 8*(n/8)+s. The staging word is also the sample register: in
// frame cycle 0 (strobe_q) the sample n from the pin registers is loaded into
// slot s = n mod 8. After slot 7 is loaded the word is written in frame cycle 1;
// slot 0 is next loaded 15 cycles later, so the word is stable for the write.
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

    // One staging bit for each channel and slot. smp_cnt[2:0] is the slot of
    // the sample taken in this strobe_q cycle.
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_ch
            for (s = 0; s < 8; s = s + 1) begin : g_slot
                reg bit_q;
                always @(posedge clk) begin
                    if (strobe_q && (smp_cnt[2:0] == s)) begin
                        bit_q <= afe_q[c];
                    end
                end
                // SRAM c/8, bit 8*(c mod 8) + s.
                assign wr_data[64 * (c / 8) + 8 * (c % 8) + s] = bit_q;
            end
        end
    endgenerate

    // The write follows the strobe that fills slot 7.
    always @(posedge clk) begin
        if (srst) begin
            wr_en <= 1'b0;
        end else begin
            wr_en <= strobe_q && (smp_cnt[2:0] == 3'd7);
        end
    end

    // smp_cnt has already moved on to the next block in the write cycle.
    assign wr_addr = smp_cnt[10:3] - 8'd1;

endmodule
