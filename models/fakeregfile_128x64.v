// ============================================================================
// fakeregfile_128x64.v: simulation model of the 128 x 64 kit register file
// ============================================================================
// Pins follow the LEF and Liberty views, not the kit model, which has other
// ports.
module fakeregfile_128x64 (
    output reg [63:0] rdata_out,
    input      [6:0]  raddr_in,
    input             ren_in,
    input             rclk,
    input      [6:0]  waddr_in,
    input      [63:0] wdata_in,
    input      [63:0] wmask_in,
    input             wen_in,
    input             wclk
);
    reg [63:0] mem [0:127];

    // Masked write
    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    // Read before write
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end
endmodule
