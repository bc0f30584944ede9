// ============================================================================
// fakeram_256x64.v: simulation model of the 256 x 64 kit SRAM
// ============================================================================
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);
    reg [63:0] mem [0:255];

    // Read before write
    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                // Stores wd_in, where the kit model ORs it into the old word.
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            // Unknown when idle, so that no design can rely on a held output.
            rd_out <= {64{1'bx}};
        end
    end
endmodule
