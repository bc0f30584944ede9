// hist_fetch: per-channel history read pointers and prefetch buffers.
//
// Each of the 32 channels has a block pointer fp (the next 8-sample block to
// read), a bit index idx (position in prefetch block A of the next sample to
// enter the channel register) and a prefetch of two blocks, A and B (B valid
// when bvalid is set). fp and idx together are the channel's 11-bit read
// pointer.
//
// Reads are scheduled in lock step on the four SRAMs: a counter pc steps over
// the channels 0 to 7 of every SRAM, one a cycle, and stands still in the
// history write cycle, so that a read never meets the write.
//
// Preload (line start): chan_delay sets fp = r[10:3] and idx = r[2:0] from the
// read point r = O - lag in its start slots. Then 64 reads per SRAM, eight
// steps of the eight channels, fill each channel:
//   step 0      block r/8 into A;
//   steps 1-6   the next block; the eight samples that start at bit idx of
//               {new block, A} enter the channel register from the top (a shift
//               by eight) and the new block goes into A;
//   step 7      the next block into B.
// Afterwards the channel register holds samples r to r+47, A holds the block
// of sample r+48 with that sample at bit idx, and B the block after it. The
// first idx samples of the first block are thereby dropped.
//
// Run: the next sample of the slot's channels (bit idx of A) goes to the
// window in S1; a shift, applied in S2, advances idx; when idx passes 7, B
// moves into A and B is refilled by a read when the round robin next reaches
// the channel (within nine cycles; the next move is eight frames away at the
// earliest).
//
// A block that has not been written since the reset reads as zeros (samples
// before sample 0): with fewer than 2048 samples taken (hist_full low), the
// written blocks are 0 to blk_cnt-1.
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

    // The assertions below are judged only once the reset has acted: a
    // simulation from an unknown start state holds meaningless values until
    // then. chk_q is set by the first synchronous reset and the reset pin
    // rst_pin_n (the partition's rst_core_n, ahead of its two pin registers)
    // closes the cycles in which a start state of all ones looks like a
    // finished reset. Both feed nothing but assertions.
    reg chk_q = 1'b0;

    always @(posedge clk) begin
        if (srst) begin
            chk_q <= 1'b1;
        end
    end

    localparam [1:0] FILL_A = 2'd0;
    localparam [1:0] FILL_SHIFT = 2'd1;
    localparam [1:0] FILL_B = 2'd2;

    genvar c;
    genvar k;

    // ------------------------------------------------------------ sequencer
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

    // fetch_en: the preload is complete and run refills are allowed. Cleared
    // when a line start is taken, before the start slots write the pointers.
    always @(posedge clk) begin
        if (srst) begin
            fetch_en <= 1'b0;
        end else if (fetch_clr) begin
            fetch_en <= 1'b0;
        end else if (pl_last) begin
            fetch_en <= 1'b1;
        end
    end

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

    // ------------------------------------------------------------ channel state
    wire [255:0] a_all;
    wire [95:0]  idx_all;
    wire [31:0]  bvalid_all;
    wire [255:0] fp_all;
    wire [31:0]  nb_all;

    // Read pipeline, shared channel number and mode; per SRAM valid flags.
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

            assign fp_sel = fp_all[64 * k + 8 * rr_ch +: 8];
            assign bv_sel = bvalid_all[8 * k + rr_ch];
            assign rd_en[k] = !wr_en && (pl_act || (fetch_en && !bv_sel));
            assign rd_addr[8 * k +: 8] = fp_sel;
            // Written since the reset: all blocks once 2048 samples are in,
            // else blocks 0 to blk_cnt-1.
            assign vld = hist_full || (fp_sel < blk_cnt);

            always @(posedge clk) begin
                vld_q <= vld;
            end

            // The channel's byte of the read word, zero if never written.
            always @(posedge clk) begin
                if (vld_q) begin
                    data_q <= rd_data[64 * k + 8 * p1_ch +: 8];
                end else begin
                    data_q <= 8'd0;
                end
            end
            assign f_data[8 * k +: 8] = data_q;

            // Preload shift data: eight samples from bit idx of {new, A}.
            assign a_sel = a_all[64 * k + 8 * f_ch +: 8];
            assign idx_sel = idx_all[24 * k + 3 * f_ch +: 3];
            assign pair = {data_q, a_sel};
            assign pair_sh = pair >> idx_sel;
            assign ld8_data[8 * k +: 8] = pair_sh[7:0];

            // A read never targets the block being staged or the one after it:
            // that would be a sample not yet written, or one 2048 or more
            // samples old (interface specification, section 5.2).
            always @(posedge clk) begin
                if (chk_q && rst_pin_n && !srst && (rd_en[k] === 1'b1)) begin
                    assert ((fp_sel != blk_cnt) && (fp_sel != (blk_cnt + 8'd1)))
                        else $error("hist_fetch: SRAM %0d reads block %0d outside the history (next block to write %0d)", k, fp_sel, blk_cnt);
                end
            end
        end
    endgenerate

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

            assign init_c = sl1[T] && ((SIDE == 1) ? init_o : init_e);
            assign cons_c = sl2[T] && ((SIDE == 1) ? sh2_o : sh2_e);
            assign wrap_c = cons_c && (idx_q == 3'd7);
            assign issue_c = rd_en[K] && (rr_ch == LC);
            assign fhit = f_v[K] && (f_ch == LC);
            assign fill_a = fhit && ((f_mode == FILL_A) || (f_mode == FILL_SHIFT));
            assign fill_b = fhit && (f_mode == FILL_B);
            assign r_c = (SIDE == 1) ? r_o : r_e;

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

            assign a_all[8 * c +: 8] = a_q;
            assign idx_all[3 * c +: 3] = idx_q;
            assign bvalid_all[c] = bvalid_q;
            assign fp_all[8 * c +: 8] = fp_q;
            assign nb_all[c] = a_q[idx_q];
            assign ld8[c] = fhit && (f_mode == FILL_SHIFT);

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

    // Next sample of the channels in the S1 slot (one-hot sl1).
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

    // A run frame must find the preload complete (interface specification,
    // section 5.3: the preload completes in the eight idle frames).
    always @(posedge clk) begin
        if (chk_q && rst_pin_n && !srst && (s1_run === 1'b1)) begin
            assert ((fetch_en === 1'b1) && (pl_act === 1'b0))
                else $error("hist_fetch: run frame before the preload is complete");
        end
    end

endmodule
