// ============================================================================
// afe_capture.v: AFE pin registers, frame cycle and sample count
// ============================================================================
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

    // Pin registers
    always @(posedge clk) begin
        afe_q <= afe_data;
        strobe_q <= afe_strobe;
    end

    // Frame cycle, 0 with strobe_q
    always @(posedge clk) begin
        if (srst) begin
            fc <= 4'd0;
        end else if (strobe_q) begin
            fc <= 4'd1;
        end else begin
            fc <= fc + 4'd1;
        end
    end

    // Index of the next sample
    always @(posedge clk) begin
        if (srst) begin
            smp_cnt <= 11'd0;
        end else if (strobe_q) begin
            smp_cnt <= smp_cnt + 11'd1;
        end
    end

    // History full, 2048 samples taken
    always @(posedge clk) begin
        if (srst) begin
            hist_full <= 1'b0;
        end else if (strobe_q && (smp_cnt == 11'd2047)) begin
            hist_full <= 1'b1;
        end
    end

endmodule
