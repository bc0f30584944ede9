// ============================================================================
// fakeram7_64x256.v: simulation model of the 64 x 256 kit SRAM
// ============================================================================
// The kit ships only an empty stub of this macro. Pins follow its LEF and
// Liberty.
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);
    reg [255:0] mem [0:63];

    // Read before write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            // Unknown when idle, so that no design can rely on a held output.
            rd_out <= {256{1'bx}};
        end
    end
endmodule
