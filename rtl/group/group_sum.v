// ============================================================================
// group_sum.v: beam accumulators and the grp_* port
// ============================================================================
`include "rxbf_defs.vh"

module group_sum (
    input  wire                              clk,
    input  wire                              srst,
    input  wire [22 * `RXBF_NUM_BEAMS - 1:0] prod,
    input  wire                              s4_first,
    input  wire                              s4_last_run,
    output reg                               grp_valid,
    output reg  [3:0]                        grp_beam,
    output reg  [16:0]                       grp_sum
);

    localparam integer NB = `RXBF_NUM_BEAMS;
    localparam [3:0] LAST_BEAM = NB - 1;

    genvar b;

    wire [16 * NB - 1:0] bank_all;

    // ------------------------------------------------------------------------
    // S4 accumulators
    // ------------------------------------------------------------------------
    generate
        for (b = 0; b < NB; b = b + 1) begin : g_beam
            wire [10:0] pe;
            wire [10:0] po;
            wire [15:0] base;
            wire [15:0] sum;
            reg  [15:0] acc_q;
            reg  [15:0] bank_q;

            // Restart in slot 0
            assign pe = prod[11 * b +: 11];
            assign po = prod[11 * (NB + b) +: 11];
            assign base = s4_first ? 16'd0 : acc_q;
            assign sum = base + {{5{pe[10]}}, pe} + {{5{po[10]}}, po};

            always @(posedge clk) begin
                acc_q <= sum;
            end

            // Output bank after slot 15
            always @(posedge clk) begin
                if (s4_last_run) begin
                    bank_q <= sum;
                end
            end

            assign bank_all[16 * b +: 16] = bank_q;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Output port
    // ------------------------------------------------------------------------
    reg  [3:0]  ocnt;
    reg         oact;
    wire [15:0] bank_sel;

    assign bank_sel = bank_all[16 * ocnt[2:0] +: 16];

    // One beam a cycle
    always @(posedge clk) begin
        if (srst) begin
            oact <= 1'b0;
            ocnt <= 4'd0;
        end else if (s4_last_run) begin
            oact <= 1'b1;
            ocnt <= 4'd0;
        end else if (oact) begin
            ocnt <= ocnt + 4'd1;
            if (ocnt == LAST_BEAM) begin
                oact <= 1'b0;
            end
        end
    end

    // Pin registers, twice the sum
    always @(posedge clk) begin
        if (srst) begin
            grp_valid <= 1'b0;
            grp_beam <= 4'd0;
            grp_sum <= 17'd0;
        end else begin
            grp_valid <= oact;
            if (oact) begin
                grp_beam <= ocnt;
                grp_sum <= {bank_sel, 1'b0};
            end
        end
    end

endmodule
