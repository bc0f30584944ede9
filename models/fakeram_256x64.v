// Simulation model of the kit macro fakeram_256x64 (256 words x 64 bits,
// one port). Pin names and directions follow the kit's LEF and Liberty.
// A write stores wd_in (the kit's own model ORs it into the old word);
// the read data of an enabled cycle is the word before that cycle's write.
// With ce_in low the output is unknown, so no design may rely on it.
module fakeram_256x64 (
    output reg [63:0] rd_out,
    input      [7:0]  addr_in,
    input             we_in,
    input      [63:0] wd_in,
    input             clk,
    input             ce_in
);
    reg [63:0] mem [0:255];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {64{1'bx}};
        end
    end
endmodule
