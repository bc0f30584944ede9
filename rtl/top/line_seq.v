// ============================================================================
// line_seq.v: line sequencer, partition control and frame tags
// ============================================================================
`include "rxbf_defs.vh"

module line_seq (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         afe_strobe,
    // decoder
    output wire         line_ok,
    output wire         focus_ok,
    input  wire         line_take,
    input  wire         line_cancel,
    input  wire         desc_valid,
    output wire         desc_take,
    input  wire [15:0]  desc_length,
    input  wire [111:0] desc_bounds,
    input  wire         desc_bank,
    input  wire         beat_valid,
    input  wire [3:0]   beat_mask,
    input  wire         beat_table,
    input  wire [5:0]   beat_addr,
    input  wire [2:0]   beat_index,
    input  wire [31:0]  beat_data,
    // partitions
    output reg          ctl_start,
    output reg          ctl_run,
    output reg  [2:0]   ctl_zone,
    output reg  [10:0]  ctl_origin,
    output reg  [3:0]   tbl_valid,
    output reg          tbl_table,
    output reg  [5:0]   tbl_addr,
    output reg  [2:0]   tbl_beat,
    output reg  [31:0]  tbl_data,
    // frame tags
    output wire         tag_valid,
    output wire         tag_first,
    output wire         tag_comb,
    output wire         tag_k0,
    output wire         tag_klast,
    output wire [5:0]   tag_kk,
    output wire         tag_kbig,
    output wire [2:0]   tag_zone,
    output wire         tag_bank,
    input  wire         tag_pop
);

    // Line states
    localparam [1:0] L_NONE = 2'd0;
    localparam [1:0] L_PRE  = 2'd1;
    localparam [1:0] L_RUN  = 2'd2;
    localparam [1:0] L_GAP  = 2'd3;

    // Tag word width
    localparam TAG_W = 15;

    reg          strobe_q;
    reg          frame_valid;
    reg  [10:0]  frame_num;
    reg          pend_v;
    reg  [10:0]  pend_o;
    reg  [1:0]   st;
    reg  [3:0]   pre_cnt;
    reg          run_last;
    reg          cur_desc_v;
    reg          cur_cancel;
    reg  [2:0]   desc_age;
    reg  [13:0]  cur_km1;
    reg  [111:0] cur_bounds;
    reg          cur_bank;
    reg  [15:0]  nxt_f;
    reg  [6:0]   cmp_q;
    reg  [2:0]   zone_nxt;
    reg          last_f_q;
    reg          klast_q;
    reg  [2:0]   zone4k;
    reg  [TAG_W-1:0] tag_mem [0:3];
    reg  [1:0]   tag_wptr;
    reg  [1:0]   tag_rptr;
    reg  [2:0]   tag_count;

    wire         can_start;
    wire         desc_ok;
    wire         issue;
    wire [13:0]  len_k;
    wire [13:0]  km1;
    wire [TAG_W-1:0] tag_word;
    wire [TAG_W-1:0] tag_head;
    wire [2:0]   issue_zone4k;

    // Decoder waits
    assign line_ok  = frame_valid & ~strobe_q & ~pend_v;
    assign focus_ok = (st == L_NONE) & ~pend_v;

    // ------------------------------------------------------------------------
    // Frame count and the pending line
    // ------------------------------------------------------------------------
    // Strobe pin register. It has no reset, as in the partitions, so that
    // both levels take the same first strobe after the reset.
    always @(posedge clk) begin
        strobe_q <= afe_strobe;
    end

    // Number of the newest sample
    always @(posedge clk) begin
        if (!rst_n) begin
            frame_valid <= 1'b0;
            frame_num   <= 11'd0;
        end else begin
            if (strobe_q) begin
                frame_valid <= 1'b1;
                if (frame_valid) begin
                    frame_num <= frame_num + 11'd1;
                end else begin
                    frame_num <= 11'd0;
                end
            end
        end
    end

    // Pending line
    assign can_start = ((st == L_NONE) | (st == L_GAP)) & pend_v & ~line_cancel;

    always @(posedge clk) begin
        if (!rst_n) begin
            pend_v <= 1'b0;
            pend_o <= 11'd0;
        end else begin
            if (line_take) begin
                pend_v <= 1'b1;
                pend_o <= frame_num;
            end else if (line_cancel & pend_v) begin
                pend_v <= 1'b0;
            end else if (strobe_q & can_start) begin
                pend_v <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor of the line in the partitions
    // ------------------------------------------------------------------------
    // Copy after the line starts
    assign desc_take = (st == L_PRE) & ~cur_desc_v & ~cur_cancel & desc_valid;
    assign len_k     = desc_length[15:2];
    assign km1       = (len_k == 14'd0) ? 14'd0 : (len_k - 14'd1);
    assign desc_ok   = cur_desc_v & desc_age[2];

    always @(posedge clk) begin
        if (desc_take) begin
            cur_km1    <= km1;
            cur_bounds <= desc_bounds;
            cur_bank   <= desc_bank;
        end
    end

    // ------------------------------------------------------------------------
    // Frame-level schedule, decided in frame cycle 0
    // ------------------------------------------------------------------------
    // Run frame issue
    assign issue = strobe_q & (((st == L_PRE) & (pre_cnt == 4'd8) & ~cur_cancel & desc_ok) |
                               ((st == L_RUN) & ~run_last));

    assign issue_zone4k = (nxt_f[1:0] == 2'd0) ? zone_nxt : zone4k;

    // State and ctl_* registers
    always @(posedge clk) begin
        if (!rst_n) begin
            st         <= L_NONE;
            pre_cnt    <= 4'd0;
            run_last   <= 1'b0;
            cur_desc_v <= 1'b0;
            cur_cancel <= 1'b0;
            desc_age   <= 3'd0;
            nxt_f      <= 16'd0;
            zone4k     <= 3'd0;
            ctl_start  <= 1'b0;
            ctl_run    <= 1'b0;
            ctl_zone   <= 3'd0;
            ctl_origin <= 11'd0;
        end else begin
            desc_age <= {desc_age[1:0], cur_desc_v};
            if (desc_take) begin
                cur_desc_v <= 1'b1;
            end
            if (line_cancel & ~pend_v & (st == L_PRE) & ~cur_desc_v) begin
                cur_cancel <= 1'b1;
            end
            if (strobe_q) begin
                ctl_start <= 1'b0;
                ctl_run   <= 1'b0;
                ctl_zone  <= 3'd0;
                if (issue) begin
                    st       <= L_RUN;
                    ctl_run  <= 1'b1;
                    ctl_zone <= zone_nxt;
                    run_last <= last_f_q;
                    nxt_f    <= nxt_f + 16'd1;
                    zone4k   <= issue_zone4k;
                end else begin
                    case (st)
                        L_PRE: begin
                            if (pre_cnt != 4'd8) begin
                                pre_cnt <= pre_cnt + 4'd1;
                            end else if (cur_cancel) begin
                                st <= L_GAP;
                            end
                        end
                        L_RUN: begin
                            st <= L_GAP;
                        end
                        default: begin
                            if (can_start) begin
                                st         <= L_PRE;
                                pre_cnt    <= 4'd0;
                                cur_desc_v <= 1'b0;
                                cur_cancel <= 1'b0;
                                desc_age   <= 3'd0;
                                nxt_f      <= 16'd0;
                                ctl_start  <= 1'b1;
                                ctl_origin <= pend_o;
                            end else begin
                                st <= L_NONE;
                            end
                        end
                    endcase
                end
            end
        end
    end

    // Zone and end flags of nxt_f. They settle two cycles after nxt_f or the
    // descriptor changes, which desc_ok waits for.
    always @(posedge clk) begin
        cmp_q[0] <= (cur_bounds[15:0]    <= nxt_f);
        cmp_q[1] <= (cur_bounds[31:16]   <= nxt_f);
        cmp_q[2] <= (cur_bounds[47:32]   <= nxt_f);
        cmp_q[3] <= (cur_bounds[63:48]   <= nxt_f);
        cmp_q[4] <= (cur_bounds[79:64]   <= nxt_f);
        cmp_q[5] <= (cur_bounds[95:80]   <= nxt_f);
        cmp_q[6] <= (cur_bounds[111:96]  <= nxt_f);
        zone_nxt <= {2'b00, cmp_q[0]} + {2'b00, cmp_q[1]} + {2'b00, cmp_q[2]} + {2'b00, cmp_q[3]}
                  + {2'b00, cmp_q[4]} + {2'b00, cmp_q[5]} + {2'b00, cmp_q[6]};
        last_f_q <= (nxt_f == {cur_km1, 2'b11});
        klast_q  <= (nxt_f[15:2] == cur_km1);
    end

    // ------------------------------------------------------------------------
    // Table beats
    // ------------------------------------------------------------------------
    // One register, as for ctl_*
    always @(posedge clk) begin
        if (!rst_n) begin
            tbl_valid <= 4'd0;
        end else if (beat_valid) begin
            tbl_valid <= beat_mask;
        end else begin
            tbl_valid <= 4'd0;
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tbl_table <= 1'b0;
            tbl_addr  <= 6'd0;
            tbl_beat  <= 3'd0;
            tbl_data  <= 32'd0;
        end else if (beat_valid) begin
            tbl_table <= beat_table;
            tbl_addr  <= beat_addr;
            tbl_beat  <= beat_index;
            tbl_data  <= beat_data;
        end
    end

    // ------------------------------------------------------------------------
    // Frame tag queue
    // ------------------------------------------------------------------------
    // One tag per run frame
    assign tag_word = {cur_bank,
                       issue_zone4k,
                       (nxt_f[15:8] != 8'd0),
                       nxt_f[7:2],
                       klast_q,
                       (nxt_f[15:2] == 14'd0),
                       (nxt_f[1:0] == 2'd3),
                       (nxt_f == 16'd0)};

    always @(posedge clk) begin
        if (issue) begin
            tag_mem[tag_wptr] <= tag_word;
        end
    end

    // Queue pointers and count
    always @(posedge clk) begin
        if (!rst_n) begin
            tag_wptr  <= 2'd0;
            tag_rptr  <= 2'd0;
            tag_count <= 3'd0;
        end else begin
            if (issue) begin
                tag_wptr <= tag_wptr + 2'd1;
            end
            if (tag_pop & tag_valid) begin
                tag_rptr <= tag_rptr + 2'd1;
            end
            tag_count <= tag_count + {2'd0, issue} - {2'd0, tag_pop & tag_valid};
        end
    end

    // Head tag
    assign tag_valid = (tag_count != 3'd0);
    assign tag_head  = tag_mem[tag_rptr];
    assign tag_first = tag_head[0];
    assign tag_comb  = tag_head[1];
    assign tag_k0    = tag_head[2];
    assign tag_klast = tag_head[3];
    assign tag_kk    = tag_head[9:4];
    assign tag_kbig  = tag_head[10];
    assign tag_zone  = tag_head[13:11];
    assign tag_bank  = tag_head[14];

endmodule
