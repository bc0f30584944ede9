// Simulation model of the kit macro fakeregfile_128x64 (128 words x 64 bits,
// one read port and one write port with a bit write mask); the kit's model
// has other ports. Pin names and directions follow the kit's LEF and
// Liberty. A read in the cycle of a write to the same word returns the old
// word. With ren_in low the output is unknown.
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

    always @(posedge wclk) begin
        if (wen_in) begin
            mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
        end
    end

    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= mem[raddr_in];
        end else begin
            rdata_out <= {64{1'bx}};
        end
    end
endmodule
