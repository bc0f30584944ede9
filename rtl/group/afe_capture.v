// afe_capture: the partition's AFE pin registers, its frame cycle counter and
// its sample count (interface specification, sections 2 and 9).
//
// afe_data and afe_strobe enter 33 flip-flops at the pins every cycle, with no
// enable. The cycle in which strobe_q is high is frame cycle 0; the history
// write unit loads the sample from afe_q in that cycle. The sample count starts
// at 0 with the first strobe after the reset and is kept modulo 2048; hist_full
// rises once 2048 samples have been taken, so that together they form the
// written-depth count that saturates at 2048 (never-written history reads 0).
`include "rxbf_defs.vh"

module afe_capture (
    input  wire        clk,
    input  wire        srst,
    input  wire [31:0] afe_data,
    input  wire        afe_strobe,
    output reg  [31:0] afe_q,
    output reg         strobe_q,
    output reg  [3:0]  fc,
    output reg  [10:0] smp_cnt,
    output reg         hist_full
);

    // Pin registers: no enable and no reset.
    always @(posedge clk) begin
        afe_q <= afe_data;
        strobe_q <= afe_strobe;
    end

    // Frame cycle: 0 in the strobe_q cycle, counting up to 15. With strobes
    // every 16 cycles the counter wraps to 0 exactly on strobe_q; the first
    // strobe after the reset aligns it.
    always @(posedge clk) begin
        if (srst) begin
            fc <= 4'd0;
        end else if (strobe_q) begin
            fc <= 4'd1;
        end else begin
            fc <= fc + 4'd1;
        end
    end

    // smp_cnt is the index (mod 2048) of the sample taken at the next strobe.
    always @(posedge clk) begin
        if (srst) begin
            smp_cnt <= 11'd0;
        end else if (strobe_q) begin
            smp_cnt <= smp_cnt + 11'd1;
        end
    end

    always @(posedge clk) begin
        if (srst) begin
            hist_full <= 1'b0;
        end else if (strobe_q && (smp_cnt == 11'd2047)) begin
            hist_full <= 1'b1;
        end
    end

endmodule
