// ============================================================================
// hist_fetch.v: history read pointers and prefetch buffers
// ============================================================================
`include "rxbf_defs.vh"

module hist_fetch (
    input  wire         clk,
    input  wire         srst,
    input  wire         rst_pin_n,
    input  wire         wr_en,
    input  wire [7:0]   blk_cnt,
    input  wire         hist_full,
    input  wire [255:0] rd_data,
    input  wire [15:0]  sl1,
    input  wire [15:0]  sl2,
    input  wire         s1_run,
    input  wire         init_e,
    input  wire         init_o,
    input  wire [10:0]  r_e,
    input  wire [10:0]  r_o,
    input  wire         sh2_e,
    input  wire         sh2_o,
    input  wire         pl_start,
    input  wire         fetch_clr,
    output wire [3:0]   rd_en,
    output wire [31:0]  rd_addr,
    output wire         nb_e,
    output wire         nb_o,
    output wire [31:0]  ld8,
    output wire [31:0]  ld8_data
);

    // Assertion enable. chk_q and rst_pin_n feed only the assertions, which
    // wait for the first reset (specification, section 6).
    reg chk_q = 1'b0;

    always @(posedge clk) begin
        if (srst) begin
            chk_q <= 1'b1;
        end
    end

    // Read modes
    localparam [1:0] FILL_A     = 2'd0;
    localparam [1:0] FILL_SHIFT = 2'd1;
    localparam [1:0] FILL_B     = 2'd2;

    genvar c;
    genvar k;

    // ------------------------------------------------------------------------
    // Read sequencer
    // ------------------------------------------------------------------------
    reg        pl_act;
    reg        fetch_en;
    reg  [5:0] pc;
    wire [2:0] rr_ch;
    wire [2:0] step;
    wire       pl_last;
    reg  [1:0] iss_mode;

    assign rr_ch = pc[2:0];
    assign step = pc[5:3];
    assign pl_last = pl_act && !wr_en && (pc == 6'd63);

    // Round robin, held for writes
    always @(posedge clk) begin
        if (srst) begin
            pl_act <= 1'b0;
            pc <= 6'd0;
        end else if (pl_start) begin
            pl_act <= 1'b1;
            pc <= 6'd0;
        end else if (!wr_en) begin
            pc <= pc + 6'd1;
            if (pl_last) begin
                pl_act <= 1'b0;
            end
        end
    end

    // Run refills. They stop at a line start, before the start slots set the
    // pointers, and resume when the preload is done.
    always @(posedge clk) begin
        if (srst) begin
            fetch_en <= 1'b0;
        end else if (fetch_clr) begin
            fetch_en <= 1'b0;
        end else if (pl_last) begin
            fetch_en <= 1'b1;
        end
    end

    // Preload steps, then refills
    always @* begin
        if (!pl_act) begin
            iss_mode = FILL_B;
        end else if (step == 3'd0) begin
            iss_mode = FILL_A;
        end else if (step == 3'd7) begin
            iss_mode = FILL_B;
        end else begin
            iss_mode = FILL_SHIFT;
        end
    end

    // ------------------------------------------------------------------------
    // Read pipeline
    // ------------------------------------------------------------------------
    // Channel state, all channels
    wire [255:0] a_all;
    wire [95:0]  idx_all;
    wire [31:0]  bvalid_all;
    wire [255:0] fp_all;
    wire [31:0]  nb_all;

    // Shared channel and mode
    reg  [3:0]  p1_v;
    reg  [2:0]  p1_ch;
    reg  [1:0]  p1_mode;
    reg  [3:0]  f_v;
    reg  [2:0]  f_ch;
    reg  [1:0]  f_mode;
    wire [31:0] f_data;

    always @(posedge clk) begin
        if (srst) begin
            p1_v <= 4'd0;
            f_v <= 4'd0;
        end else begin
            p1_v <= rd_en;
            f_v <= p1_v;
        end
    end

    always @(posedge clk) begin
        p1_ch <= rr_ch;
        p1_mode <= iss_mode;
        f_ch <= p1_ch;
        f_mode <= p1_mode;
    end

    // One read per SRAM
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_sram
            wire [7:0]  fp_sel;
            wire        bv_sel;
            wire        vld;
            reg         vld_q;
            reg  [7:0]  data_q;
            wire [7:0]  a_sel;
            wire [2:0]  idx_sel;
            wire [15:0] pair;
            wire [15:0] pair_sh;

            // Read request
            assign fp_sel = fp_all[64 * k + 8 * rr_ch +: 8];
            assign bv_sel = bvalid_all[8 * k + rr_ch];
            assign rd_en[k] = !wr_en && (pl_act || (fetch_en && !bv_sel));
            assign rd_addr[8 * k +: 8] = fp_sel;

            // Written since the reset
            assign vld = hist_full || (fp_sel < blk_cnt);

            always @(posedge clk) begin
                vld_q <= vld;
            end

            // Channel byte, zero if unwritten
            always @(posedge clk) begin
                if (vld_q) begin
                    data_q <= rd_data[64 * k + 8 * p1_ch +: 8];
                end else begin
                    data_q <= 8'd0;
                end
            end
            assign f_data[8 * k +: 8] = data_q;

            // Preload data from idx
            assign a_sel = a_all[64 * k + 8 * f_ch +: 8];
            assign idx_sel = idx_all[24 * k + 3 * f_ch +: 3];
            assign pair = {data_q, a_sel};
            assign pair_sh = pair >> idx_sel;
            assign ld8_data[8 * k +: 8] = pair_sh[7:0];

            // Read inside the history
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (rd_en[k] === 1'b1)) begin
                    assert ((fp_sel != blk_cnt) && (fp_sel != (blk_cnt + 8'd1)))
                        else $error("hist_fetch: SRAM %0d reads block %0d outside the history (next block to write %0d)", k, fp_sel, blk_cnt);
                end
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Channel state
    // ------------------------------------------------------------------------
    generate
        for (c = 0; c < 32; c = c + 1) begin : g_ch
            localparam integer K = c / 8;
            localparam [2:0] LC = c % 8;
            localparam integer T = c / 2;
            localparam integer SIDE = c % 2;

            reg  [7:0]  a_q;
            reg  [7:0]  b_q;
            reg  [2:0]  idx_q;
            reg         bvalid_q;
            reg  [7:0]  fp_q;
            wire        init_c;
            wire        cons_c;
            wire        wrap_c;
            wire        issue_c;
            wire        fhit;
            wire        fill_a;
            wire        fill_b;
            wire [10:0] r_c;

            // Start slot, consume, refill
            assign init_c = sl1[T] && ((SIDE == 1) ? init_o : init_e);
            assign cons_c = sl2[T] && ((SIDE == 1) ? sh2_o : sh2_e);
            assign wrap_c = cons_c && (idx_q == 3'd7);
            assign issue_c = rd_en[K] && (rr_ch == LC);
            assign fhit = f_v[K] && (f_ch == LC);
            assign fill_a = fhit && ((f_mode == FILL_A) || (f_mode == FILL_SHIFT));
            assign fill_b = fhit && (f_mode == FILL_B);
            assign r_c = (SIDE == 1) ? r_o : r_e;

            // Prefetch blocks A and B
            always @(posedge clk) begin
                if (wrap_c) begin
                    a_q <= b_q;
                end else if (fill_a) begin
                    a_q <= f_data[8 * K +: 8];
                end
            end

            always @(posedge clk) begin
                if (fill_b) begin
                    b_q <= f_data[8 * K +: 8];
                end
            end

            always @(posedge clk) begin
                if (init_c || wrap_c) begin
                    bvalid_q <= 1'b0;
                end else if (fill_b) begin
                    bvalid_q <= 1'b1;
                end
            end

            // Read pointer, {fp, idx}
            always @(posedge clk) begin
                if (init_c) begin
                    idx_q <= r_c[2:0];
                end else if (cons_c) begin
                    idx_q <= idx_q + 3'd1;
                end
            end

            always @(posedge clk) begin
                if (init_c) begin
                    fp_q <= r_c[10:3];
                end else if (issue_c) begin
                    fp_q <= fp_q + 8'd1;
                end
            end

            // Next sample and preload load
            assign a_all[8 * c +: 8] = a_q;
            assign idx_all[3 * c +: 3] = idx_q;
            assign bvalid_all[c] = bvalid_q;
            assign fp_all[8 * c +: 8] = fp_q;
            assign nb_all[c] = a_q[idx_q];
            assign ld8[c] = fhit && (f_mode == FILL_SHIFT);

            // Prefetch checks
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst) begin
                    if (wrap_c === 1'b1) begin
                        assert (bvalid_q === 1'b1)
                            else $error("hist_fetch: channel %0d needs prefetch block B before it is refilled", c);
                    end
                    if (fill_b === 1'b1) begin
                        assert (bvalid_q !== 1'b1)
                            else $error("hist_fetch: channel %0d refilled while B is full", c);
                    end
                    if (init_c === 1'b1) begin
                        assert (issue_c !== 1'b1)
                            else $error("hist_fetch: channel %0d read during its start slot", c);
                    end
                end
            end
        end
    endgenerate

    // S1 slot next sample
    reg nb_e_r;
    reg nb_o_r;
    integer i;

    always @* begin
        nb_e_r = 1'b0;
        nb_o_r = 1'b0;
        for (i = 0; i < 16; i = i + 1) begin
            nb_e_r = nb_e_r | (sl1[i] & nb_all[2 * i]);
            nb_o_r = nb_o_r | (sl1[i] & nb_all[2 * i + 1]);
        end
    end

    assign nb_e = nb_e_r;
    assign nb_o = nb_o_r;

    // Preload done before run
    always @(posedge clk) begin
        if (chk_q && rst_pin_n && !srst && (s1_run === 1'b1)) begin
            assert ((fetch_en === 1'b1) && (pl_act === 1'b0))
                else $error("hist_fetch: run frame before the preload is complete");
        end
    end

endmodule
