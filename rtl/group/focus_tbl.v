// ============================================================================
// focus_tbl.v: the two focus tables and their word registers
// ============================================================================
`include "rxbf_defs.vh"

module focus_tbl (
    input  wire                             clk,
    input  wire                             srst,
    input  wire                             rst_pin_n,
    input  wire                             tbl_valid,
    input  wire                             tbl_table,
    input  wire [5:0]                       tbl_addr,
    input  wire [2:0]                       tbl_beat,
    input  wire [31:0]                      tbl_data,
    input  wire                             tr_rd,
    input  wire [5:0]                       tr_addr,
    input  wire                             s1_par,
    output wire [16:0]                      rate_e,
    output wire [16:0]                      rate_o,
    output wire [10:0]                      lag_e,
    output wire [10:0]                      lag_o,
    output wire [6 * `RXBF_NUM_BEAMS - 1:0] off_e,
    output wire [6 * `RXBF_NUM_BEAMS - 1:0] off_o,
    output wire [7:0]                       w_e,
    output wire [7:0]                       w_o
);

    // Assertion enable. chk_q and rst_pin_n feed only the assertion, which
    // waits for the first reset (specification, section 6). Synthesis drops
    // start values, so chk_q is cleared in the simulation-only block below.
    reg chk_q;

    always @(posedge clk) begin
        if (srst) begin
            chk_q <= 1'b1;
        end
    end

    localparam integer NB = `RXBF_NUM_BEAMS;
    localparam integer H = `RXBF_BEAMS_T0;

    genvar i;
    genvar j;
    genvar b;

    // ------------------------------------------------------------------------
    // Pin registers
    // ------------------------------------------------------------------------
    reg        tv_q;
    reg        tt_q;
    reg [5:0]  ta_q;
    reg [2:0]  tb_q;
    reg [31:0] td_q;

    always @(posedge clk) begin
        if (srst) begin
            tv_q <= 1'b0;
        end else begin
            tv_q <= tbl_valid;
        end
    end

    always @(posedge clk) begin
        tt_q <= tbl_table;
        ta_q <= tbl_addr;
        tb_q <= tbl_beat;
        td_q <= tbl_data;
    end

    // ------------------------------------------------------------------------
    // Write assembly
    // ------------------------------------------------------------------------
    wire [207:0] asm;

    // Beats 0 to 6
    generate
        for (i = 0; i < 6; i = i + 1) begin : g_beat
            reg [31:0] beat_q;
            always @(posedge clk) begin
                if (tv_q && (tb_q == i)) begin
                    beat_q <= td_q;
                end
            end
            assign asm[32 * i +: 32] = beat_q;
        end
    endgenerate

    reg [15:0] beat6_q;

    always @(posedge clk) begin
        if (tv_q && (tb_q == 3'd6)) begin
            beat6_q <= td_q[15:0];
        end
    end

    assign asm[207:192] = beat6_q;

    // ------------------------------------------------------------------------
    // Tables
    // ------------------------------------------------------------------------
    wire         wr_last;
    wire [1:0]   wr;
    wire [255:0] wd;
    wire [255:0] rd0;
    wire [255:0] rd1;
    reg          rd_v;

    // Write after beat 7
    assign wr_last = tv_q && (tb_q == 3'd7);
    assign wr[0] = wr_last && !tt_q;
    assign wr[1] = wr_last && tt_q;
    assign wd = {48'd0, asm};

    fakeram7_64x256 u_tbl0 (
        .rd_out  (rd0),
        .addr_in (wr[0] ? ta_q : tr_addr),
        .we_in   (wr[0]),
        .wd_in   (wd),
        .clk     (clk),
        .ce_in   (tr_rd | wr[0])
    );

    fakeram7_64x256 u_tbl1 (
        .rd_out  (rd1),
        .addr_in (wr[1] ? ta_q : tr_addr),
        .we_in   (wr[1]),
        .wd_in   (wd),
        .clk     (clk),
        .ce_in   (tr_rd | wr[1])
    );

    // Read data valid
    always @(posedge clk) begin
        if (srst) begin
            rd_v <= 1'b0;
        end else begin
            rd_v <= tr_rd;
        end
    end

`ifndef SYNTHESIS
    initial begin
        chk_q = 1'b0;
    end

    // No write during reads
    always @(posedge clk) begin
        if (chk_q && rst_pin_n && !srst && (tr_rd === 1'b1)) begin
            assert (wr_last !== 1'b1)
                else $error("focus_tbl: table write during a line's table read");
        end
    end
`endif

    // ------------------------------------------------------------------------
    // Word registers
    // ------------------------------------------------------------------------
    wire [67:0] rate_all;
    wire [43:0] lag_all;
    wire [31:0] w_all;
    wire [24 * NB - 1:0] off_all;

    // Used fields, codes as read
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_j
            reg [16:0] rate_q;
            reg [10:0] lag_q;
            reg [7:0]  w_q;
            always @(posedge clk) begin
                if (rd_v) begin
                    rate_q <= rd0[96 + 28 * j +: 17];
                    lag_q <= rd0[96 + 28 * j + 17 +: 11];
                    w_q <= rd1[96 + 8 * j +: 8];
                end
            end
            assign rate_all[17 * j +: 17] = rate_q;
            assign lag_all[11 * j +: 11] = lag_q;
            assign w_all[8 * j +: 8] = w_q;

            for (b = 0; b < NB; b = b + 1) begin : g_b
                reg  [5:0] off_q;
                wire [5:0] code;
                if (b < H) begin : g_t0
                    assign code = rd0[6 * (4 * j + b) +: 6];
                end else begin : g_t1
                    assign code = rd1[6 * (4 * j + b - H) +: 6];
                end
                always @(posedge clk) begin
                    if (rd_v) begin
                        off_q <= code;
                    end
                end
                assign off_all[6 * (NB * j + b) +: 6] = off_q;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot select
    // ------------------------------------------------------------------------
    wire [1:0] je;
    wire [1:0] jo;

    // Channel pair of the slot
    assign je = {s1_par, 1'b0};
    assign jo = {s1_par, 1'b1};
    assign rate_e = rate_all[17 * je +: 17];
    assign rate_o = rate_all[17 * jo +: 17];
    assign lag_e = lag_all[11 * je +: 11];
    assign lag_o = lag_all[11 * jo +: 11];
    assign w_e = w_all[8 * je +: 8];
    assign w_o = w_all[8 * jo +: 8];
    assign off_e = off_all[6 * NB * je +: 6 * NB];
    assign off_o = off_all[6 * NB * jo +: 6 * NB];

endmodule
