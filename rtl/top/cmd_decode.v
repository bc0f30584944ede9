// Command packet decoder in clk_core (interface specification, sections
// 4.2 and 4.3).
//
// The decoder reads the head word of the command queue and takes at most
// one word a cycle. A header that must wait stays at the head of the queue,
// so that the queue (16 words and the staging register) is what fills
// while the decoder waits. Waits, all at a header:
//   * LINE while another line is pending (line_ok low; line_seq also holds
//     line_ok low in frame cycle 0 and before the first strobe, so that the
//     origin is the number of the frame in which the header is taken), or
//     while the previous LINE descriptor has not been copied yet (one
//     cycle at most);
//   * FOCUS_WR until no line is pending or running in the partitions;
//   * COEF_WR while a line taken earlier that uses the shadow bank still
//     has outputs to compute.
// COEF_WR assembles its 8 payload words and then waits for a free cycle of
// the coefficient SRAM (at most two cycles) before the next header.
// A packet with another opcode, or a known opcode with another length, is
// read and dropped whole.
//
// Bank accounting: busy0 and busy1 count the lines taken with bank 0 and
// bank 1 whose outputs are not all computed yet (at most three lines: one in
// the filter, one in the partitions, one pending). A line counts from its
// header until comp_fir reports its last output, or until its packet is cut
// off by the seq reset (line_cancel).
//
// rd_abort (the queue closes after a seq reset) drops a partial packet:
// a partial LINE is cancelled in line_seq, a partial FOCUS_WR has sent
// fewer than eight beats (the partition writes after beat 7 only), a
// partial COEF_WR writes nothing. A complete COEF_WR that waits for its
// SRAM cycle is still written.
`include "rxbf_defs.vh"

module cmd_decode (
    input  wire         clk,
    input  wire         rst_n,
    // command queue
    input  wire         rd_valid,
    input  wire [31:0]  rd_data,
    output wire         rd_pop,
    input  wire         rd_abort,
    // line sequencer
    input  wire         line_ok,
    input  wire         focus_ok,
    output wire         line_take,
    output wire         line_cancel,
    output reg          desc_valid,
    input  wire         desc_take,
    output wire [15:0]  desc_length,
    output wire [111:0] desc_bounds,
    output reg          desc_bank,
    // focus table beats
    output wire         beat_valid,
    output wire [3:0]   beat_mask,
    output wire         beat_table,
    output wire [5:0]   beat_addr,
    output wire [2:0]   beat_index,
    output wire [31:0]  beat_data,
    // coefficient SRAM writes
    output wire         coef_wr_req,
    output wire [5:0]   coef_wr_addr,
    output wire [255:0] coef_wr_data,
    input  wire         coef_wr_done,
    // a line's last output is computed
    input  wire         line_done,
    input  wire         line_done_bank
);

    localparam [2:0] D_HDR     = 3'd0;
    localparam [2:0] D_LINE    = 3'd1;
    localparam [2:0] D_FOCUS   = 3'd2;
    localparam [2:0] D_COEF    = 3'd3;
    localparam [2:0] D_COEF_WR = 3'd4;
    localparam [2:0] D_SKIP    = 3'd5;

    reg  [2:0]  state;
    reg  [7:0]  count;
    reg         bank_active;
    reg  [1:0]  busy0;
    reg  [1:0]  busy1;
    reg  [31:0] line_word [0:3];
    reg  [31:0] coef_word [0:7];
    reg  [5:0]  coef_addr_q;
    reg  [3:0]  focus_mask;
    reg         focus_table;
    reg  [5:0]  focus_addr;

    wire [7:0]  hdr_op;
    wire [7:0]  hdr_len;
    wire        op_line;
    wire        op_focus;
    wire        op_coef;
    wire        op_swap;
    wire        shadow_busy;
    wire        hdr_go;
    wire        hdr_pop;
    wire        pay_pop;
    wire        in_payload;
    wire        inc0;
    wire        inc1;
    wire        done0;
    wire        done1;
    wire        cancel0;
    wire        cancel1;

    assign hdr_op   = rd_data[31:24];
    assign hdr_len  = rd_data[23:16];
    assign op_line  = (hdr_op == `RXBF_OP_LINE)      & (hdr_len == `RXBF_LEN_LINE);
    assign op_focus = (hdr_op == `RXBF_OP_FOCUS_WR)  & (hdr_len == `RXBF_LEN_FOCUS_WR);
    assign op_coef  = (hdr_op == `RXBF_OP_COEF_WR)   & (hdr_len == `RXBF_LEN_COEF_WR);
    assign op_swap  = (hdr_op == `RXBF_OP_BANK_SWAP) & (hdr_len == `RXBF_LEN_BANK_SWAP);

    // COEF_WR writes the bank that is not active.
    assign shadow_busy = bank_active ? (busy0 != 2'd0) : (busy1 != 2'd0);

    assign hdr_go = op_line  ? (line_ok & ~desc_valid) :
                    op_focus ? focus_ok :
                    op_coef  ? ~shadow_busy :
                    1'b1;

    assign in_payload = (state == D_LINE) | (state == D_FOCUS) | (state == D_COEF) | (state == D_SKIP);
    assign hdr_pop    = (state == D_HDR) & rd_valid & hdr_go;
    assign pay_pop    = in_payload & rd_valid;
    assign rd_pop     = hdr_pop | pay_pop;

    assign line_take   = hdr_pop & op_line;
    assign line_cancel = rd_abort & (state == D_LINE);

    always @(posedge clk) begin
        if (!rst_n) begin
            state       <= D_HDR;
            count       <= 8'd0;
            bank_active <= 1'b0;
            desc_valid  <= 1'b0;
        end else begin
            if (desc_take) begin
                desc_valid <= 1'b0;
            end
            if (rd_abort) begin
                if (state != D_COEF_WR) begin
                    state <= D_HDR;
                end
            end else begin
                case (state)
                    D_HDR: begin
                        if (hdr_pop) begin
                            count <= 8'd0;
                            if (op_line) begin
                                state <= D_LINE;
                            end else if (op_focus) begin
                                state <= D_FOCUS;
                            end else if (op_coef) begin
                                state <= D_COEF;
                            end else if (op_swap) begin
                                bank_active <= ~bank_active;
                            end else if (hdr_len != 8'd0) begin
                                state <= D_SKIP;
                                count <= hdr_len;
                            end
                        end
                    end
                    D_LINE: begin
                        if (rd_valid) begin
                            count <= count + 8'd1;
                            if (count[1:0] == 2'd3) begin
                                state      <= D_HDR;
                                desc_valid <= 1'b1;
                            end
                        end
                    end
                    D_FOCUS: begin
                        if (rd_valid) begin
                            count <= count + 8'd1;
                            if (count[2:0] == 3'd7) begin
                                state <= D_HDR;
                            end
                        end
                    end
                    D_COEF: begin
                        if (rd_valid) begin
                            count <= count + 8'd1;
                            if (count[2:0] == 3'd7) begin
                                state <= D_COEF_WR;
                            end
                        end
                    end
                    D_COEF_WR: begin
                        if (coef_wr_done) begin
                            state <= D_HDR;
                        end
                    end
                    default: begin
                        if (rd_valid) begin
                            count <= count - 8'd1;
                            if (count == 8'd1) begin
                                state <= D_HDR;
                            end
                        end
                    end
                endcase
            end
        end
    end

    // Header fields and payload words (no reset: read only after written).
    always @(posedge clk) begin
        if (line_take) begin
            desc_bank <= bank_active;
        end
        if (hdr_pop & op_focus) begin
            focus_mask  <= rd_data[3:0];
            focus_table <= rd_data[4];
            focus_addr  <= rd_data[13:8];
        end
        if (hdr_pop & op_coef) begin
            coef_addr_q <= {~bank_active, rd_data[4:0]};
        end
        if ((state == D_LINE) & rd_valid) begin
            line_word[count[1:0]] <= rd_data;
        end
        if ((state == D_COEF) & rd_valid) begin
            coef_word[count[2:0]] <= rd_data;
        end
    end

    // Lines per bank whose outputs are still to be computed.
    assign inc0    = line_take & ~bank_active;
    assign inc1    = line_take & bank_active;
    assign done0   = line_done & ~line_done_bank;
    assign done1   = line_done & line_done_bank;
    assign cancel0 = line_cancel & ~desc_bank;
    assign cancel1 = line_cancel & desc_bank;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy0 <= 2'd0;
            busy1 <= 2'd0;
        end else begin
            busy0 <= busy0 + {1'b0, inc0} - {1'b0, done0} - {1'b0, cancel0};
            busy1 <= busy1 + {1'b0, inc1} - {1'b0, done1} - {1'b0, cancel1};
        end
    end

    // A line is counted once and ends once.
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(busy0 == 2'd0 && (done0 || cancel0) && !inc0));
            assert (!(busy1 == 2'd0 && (done1 || cancel1) && !inc1));
            assert (!(busy0 == 2'd3 && inc0));
            assert (!(busy1 == 2'd3 && inc1));
        end
    end

    assign desc_length = line_word[0][15:0];
    assign desc_bounds = {line_word[3], line_word[2], line_word[1], line_word[0][31:16]};

    assign beat_valid = (state == D_FOCUS) & rd_valid;
    assign beat_mask  = focus_mask;
    assign beat_table = focus_table;
    assign beat_addr  = focus_addr;
    assign beat_index = count[2:0];
    assign beat_data  = rd_data;

    assign coef_wr_req  = (state == D_COEF_WR);
    assign coef_wr_addr = coef_addr_q;
    assign coef_wr_data = {coef_word[7], coef_word[6], coef_word[5], coef_word[4],
                           coef_word[3], coef_word[2], coef_word[1], coef_word[0]};

endmodule
