// Simulation model of the kit macro fakeram7_64x256 (64 words x 256 bits,
// one port); the kit ships only an empty stub. Pin names and directions
// follow the kit's LEF and Liberty. The read data of an enabled cycle is the
// word before that cycle's write. With ce_in low the output is unknown.
module fakeram7_64x256 (
    output reg [255:0] rd_out,
    input      [5:0]   addr_in,
    input              we_in,
    input      [255:0] wd_in,
    input              clk,
    input              ce_in
);
    reg [255:0] mem [0:63];

    always @(posedge clk) begin
        if (ce_in) begin
            if (we_in) begin
                mem[addr_in] <= wd_in;
            end
            rd_out <= mem[addr_in];
        end else begin
            rd_out <= {256{1'bx}};
        end
    end
endmodule
