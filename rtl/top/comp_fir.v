// ============================================================================
// comp_fir.v: 64-tap compression filter
// ============================================================================
`include "rxbf_defs.vh"

module comp_fir (
    input  wire         clk,
    input  wire         rst_n,
    // CIC output
    input  wire         u_valid,
    input  wire [3:0]   u_beam,
    input  wire [15:0]  u_data,
    input  wire         u_k0,
    input  wire         u_klast,
    input  wire [5:0]   u_kk,
    input  wire         u_kbig,
    input  wire [2:0]   u_zone,
    input  wire         u_bank,
    // coefficient writes
    input  wire         cw_req,
    input  wire [5:0]   cw_addr,
    input  wire [255:0] cw_data,
    output wire         cw_done,
    // filter output
    output reg          y_valid,
    output reg  [15:0]  y_data,
    output reg  [3:0]   y_beam,
    output reg          y_last,
    output reg          y_first,
    output wire         line_done,
    output wire         line_done_bank
);

    localparam NB       = `RXBF_NUM_BEAMS;
    localparam SEQ_LAST = 8 * NB - 1;
    // Control word {bank, k0, klast, beam, last, first, valid}
    localparam CW = 9;

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------
    reg         seq_v;
    reg  [5:0]  seq_cnt;
    reg  [5:0]  g_kk;
    reg         g_kbig;
    reg  [2:0]  g_zone;
    reg         g_bank;
    reg         g_klast;
    reg         g_k0;

    wire        start;
    wire [2:0]  sq_b;
    wire [2:0]  sq_j;
    wire [5:0]  sq_pos;
    wire [7:0]  sq_mask;
    wire        coef_rd;
    wire        wr_slot;

    // Sequence from u_0(k)
    assign start = u_valid & (u_beam == 4'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            seq_v   <= 1'b0;
            seq_cnt <= 6'd0;
        end else if (start) begin
            seq_v   <= 1'b1;
            seq_cnt <= 6'd0;
        end else if (seq_v) begin
            if (seq_cnt == SEQ_LAST) begin
                seq_v <= 1'b0;
            end
            seq_cnt <= seq_cnt + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            g_kk    <= u_kk;
            g_kbig  <= u_kbig;
            g_zone  <= u_zone;
            g_bank  <= u_bank;
            g_klast <= u_klast;
            g_k0    <= u_k0;
        end
    end

    // Beam, cycle and position
    assign sq_b   = seq_cnt[5:3];
    assign sq_j   = seq_cnt[2:0];
    assign sq_pos = g_kk - {3'd0, sq_j};

    // Taps inside the line
    genvar gm;
    generate
        for (gm = 0; gm < 8; gm = gm + 1) begin : g_mask
            localparam [5:0] TAP0 = gm * 8;
            wire [5:0] tap;
            assign tap         = TAP0 + {3'd0, sq_j};
            assign sq_mask[gm] = g_kbig | (tap <= g_kk);
        end
    endgenerate

    // Even-cycle coefficient reads
    assign coef_rd = seq_v & ~sq_j[0];

    // ------------------------------------------------------------------------
    // SRAM access registers at the macro pins
    // ------------------------------------------------------------------------
    reg         iss_v;
    reg  [2:0]  iss_j;
    reg  [2:0]  iss_L0;
    reg  [7:0]  iss_mask;
    reg  [2:0]  iss_b;
    reg         iss_klast;
    reg         iss_k0;
    reg         iss_bank;
    reg         iss_hist_ren;
    reg  [6:0]  iss_hist_raddr;
    reg         iss_coef_ce;
    reg         iss_coef_we;
    reg  [5:0]  iss_coef_addr;
    reg         wr_hist_en_lo;
    reg         wr_hist_en_hi;
    reg  [6:0]  wr_hist_addr;
    reg  [1:0]  wr_hist_lane;
    reg  [15:0] wr_hist_u;
    wire [63:0] wr_hist_mask;

    // Command write slot
    assign wr_slot = cw_req & ~iss_coef_we & ~coef_rd;
    assign cw_done = iss_coef_we;

    // Enables
    always @(posedge clk) begin
        if (!rst_n) begin
            iss_v         <= 1'b0;
            iss_hist_ren  <= 1'b0;
            iss_coef_ce   <= 1'b0;
            iss_coef_we   <= 1'b0;
            wr_hist_en_lo <= 1'b0;
            wr_hist_en_hi <= 1'b0;
        end else begin
            iss_v         <= seq_v;
            iss_hist_ren  <= seq_v;
            iss_coef_ce   <= coef_rd | wr_slot;
            iss_coef_we   <= wr_slot;
            wr_hist_en_lo <= u_valid & ~u_kk[5];
            wr_hist_en_hi <= u_valid & u_kk[5];
        end
    end

    // Addresses and stage data
    always @(posedge clk) begin
        iss_j          <= sq_j;
        iss_L0         <= sq_pos[5:3];
        iss_mask       <= sq_mask;
        iss_b          <= sq_b;
        iss_klast      <= g_klast;
        iss_k0         <= g_k0;
        iss_bank       <= g_bank;
        iss_hist_raddr <= {1'b0, sq_b, sq_pos[2:0]};
        if (wr_slot) begin
            iss_coef_addr <= cw_addr;
        end else begin
            iss_coef_addr <= {g_bank, g_zone, sq_j[2:1]};
        end
        wr_hist_addr <= {u_beam, u_kk[2:0]};
        wr_hist_lane <= u_kk[4:3];
        wr_hist_u    <= u_data;
    end

    // Lane write mask
    assign wr_hist_mask = {{16{wr_hist_lane == 2'd3}}, {16{wr_hist_lane == 2'd2}},
                           {16{wr_hist_lane == 2'd1}}, {16{wr_hist_lane == 2'd0}}};

    wire [255:0] coef_rdata;
    wire [63:0]  hist_rdata_lo;
    wire [63:0]  hist_rdata_hi;

    // Coefficient and history macros
    sram_64x256_sp u_coef_ram (
        .clk   (clk),
        .ce    (iss_coef_ce),
        .we    (iss_coef_we),
        .addr  (iss_coef_addr),
        .wdata (cw_data),
        .rdata (coef_rdata)
    );

    regfile_128x64_1r1w u_hist_lo (
        .clk   (clk),
        .ren   (iss_hist_ren),
        .raddr (iss_hist_raddr),
        .rdata (hist_rdata_lo),
        .wen   (wr_hist_en_lo),
        .waddr (wr_hist_addr),
        .wdata ({4{wr_hist_u}}),
        .wmask (wr_hist_mask)
    );

    regfile_128x64_1r1w u_hist_hi (
        .clk   (clk),
        .ren   (iss_hist_ren),
        .raddr (iss_hist_raddr),
        .rdata (hist_rdata_hi),
        .wen   (wr_hist_en_hi),
        .waddr (wr_hist_addr),
        .wdata ({4{wr_hist_u}}),
        .wmask (wr_hist_mask)
    );

    // ------------------------------------------------------------------------
    // Operand registers, SRAM data valid
    // ------------------------------------------------------------------------
    reg           d_odd;
    reg  [2:0]    d_L0;
    reg  [7:0]    d_mask;
    reg  [CW-1:0] d_ctl;
    reg  [CW-1:0] c0;

    wire [127:0]  lanes;
    wire [255:0]  prod_bus;

    assign lanes = {hist_rdata_hi, hist_rdata_lo};

    // Control word
    always @(posedge clk) begin
        if (!rst_n) begin
            d_ctl <= {CW{1'b0}};
            c0    <= {CW{1'b0}};
        end else begin
            d_ctl <= {iss_bank, iss_k0, iss_klast, iss_b, (iss_j == 3'd7), (iss_j == 3'd0), iss_v};
            c0    <= d_ctl;
        end
    end

    always @(posedge clk) begin
        d_odd  <= iss_j[0];
        d_L0   <= iss_L0;
        d_mask <= iss_mask;
    end

    // Eight MACs, taps j + 8i
    genvar gi;
    generate
        for (gi = 0; gi < 8; gi = gi + 1) begin : g_mac
            wire [2:0]  src;
            wire [31:0] prod;
            reg  [15:0] samp_op;
            reg  [15:0] coef_op;
            reg  [15:0] coef_hi;

            // Lane (L0 - i) mod 8 holds u(k - j - 8i), where
            // L0 = ((k - j) mod 64) / 8.
            assign src = d_L0 - gi;

            always @(posedge clk) begin
                if (d_mask[gi]) begin
                    samp_op <= lanes[16 * src +: 16];
                end else begin
                    samp_op <= 16'd0;
                end
                // Odd cycles use coef_hi
                if (!d_odd) begin
                    coef_op <= coef_rdata[32 * gi +: 16];
                    coef_hi <= coef_rdata[32 * gi + 16 +: 16];
                end else begin
                    coef_op <= coef_hi;
                end
            end

            fir_mul u_mul (
                .clk (clk),
                .a   (samp_op),
                .b   (coef_op),
                .p   (prod)
            );

            assign prod_bus[32 * gi +: 32] = prod;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Adder tree, accumulator, rounding and saturation
    // ------------------------------------------------------------------------
    reg  [CW-1:0] c1;
    reg  [CW-1:0] c2;
    reg  [CW-1:0] c3;
    reg  [CW-1:0] c4;
    reg  [CW-1:0] c5;
    reg  [CW-1:0] c6;
    reg  [CW-1:0] c7;
    reg  [32:0]   t1_0;
    reg  [32:0]   t1_1;
    reg  [32:0]   t1_2;
    reg  [32:0]   t1_3;
    reg  [33:0]   t2_0;
    reg  [33:0]   t2_1;
    reg  [34:0]   t3;
    reg  [37:0]   acc;
    reg  [22:0]   rnd;
    reg           y_bank;

    wire [37:0]   acc_base;
    wire          rnd_over;

    // Control word along the pipeline
    always @(posedge clk) begin
        if (!rst_n) begin
            c1 <= {CW{1'b0}};
            c2 <= {CW{1'b0}};
            c3 <= {CW{1'b0}};
            c4 <= {CW{1'b0}};
            c5 <= {CW{1'b0}};
            c6 <= {CW{1'b0}};
            c7 <= {CW{1'b0}};
        end else begin
            c1 <= c0;
            c2 <= c1;
            c3 <= c2;
            c4 <= c3;
            c5 <= c4;
            c6 <= c5;
            c7 <= c6;
        end
    end

    // Adder tree
    always @(posedge clk) begin
        t1_0 <= {prod_bus[31],  prod_bus[31:0]}    + {prod_bus[63],  prod_bus[63:32]};
        t1_1 <= {prod_bus[95],  prod_bus[95:64]}   + {prod_bus[127], prod_bus[127:96]};
        t1_2 <= {prod_bus[159], prod_bus[159:128]} + {prod_bus[191], prod_bus[191:160]};
        t1_3 <= {prod_bus[223], prod_bus[223:192]} + {prod_bus[255], prod_bus[255:224]};
        t2_0 <= {t1_0[32], t1_0} + {t1_1[32], t1_1};
        t2_1 <= {t1_2[32], t1_2} + {t1_3[32], t1_3};
        t3   <= {t2_0[33], t2_0} + {t2_1[33], t2_1};
    end

    // Accumulator, c5 with t3
    assign acc_base = c5[1] ? 38'd0 : acc;

    always @(posedge clk) begin
        if (c5[0]) begin
            acc <= acc_base + {{3{t3[34]}}, t3};
        end
        if (c6[0] & c6[2]) begin
            rnd <= acc[37:15] + {22'd0, acc[14]};
        end
    end

    // Round half up and saturate
    assign rnd_over = (rnd[22:15] != {8{rnd[15]}});

    always @(posedge clk) begin
        if (!rst_n) begin
            y_valid <= 1'b0;
        end else begin
            y_valid <= c7[0] & c7[2];
        end
    end

    always @(posedge clk) begin
        if (rnd_over) begin
            y_data <= rnd[22] ? 16'h8000 : 16'h7FFF;
        end else begin
            y_data <= rnd[15:0];
        end
        y_beam  <= {1'b0, c7[5:3]};
        y_last  <= c7[6];
        y_first <= c7[7] & (c7[5:3] == 3'd0);
        y_bank  <= c7[8];
    end

    // Last output of a line
    assign line_done      = y_valid & y_last & (y_beam == NB - 1);
    assign line_done_bank = y_bank;

    // One sequence at a time
    always @(posedge clk) begin
        if (rst_n && start && seq_v) begin
            assert (seq_cnt == SEQ_LAST);
        end
    end

endmodule
