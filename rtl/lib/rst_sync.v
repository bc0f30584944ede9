// Reset synchronizer: the output is asserted (low) asynchronously with
// rst_in_n and released on the second rising edge of clk after rst_in_n
// rises. With test_mode high the synchronizer is bypassed and the output
// follows rst_in_n, so that scan tests control the reset from its pin.
`include "rxbf_defs.vh"

module rst_sync (
    input  wire clk,
    input  wire rst_in_n,
    input  wire test_mode,
    output wire rst_out_n
);

    reg stage1;
    reg stage2;

    always @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
