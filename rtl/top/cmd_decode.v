// ============================================================================
// cmd_decode.v: command packet decoder
// ============================================================================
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
    // line completion
    input  wire         line_done,
    input  wire         line_done_bank
);

    // Decoder states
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

    // ------------------------------------------------------------------------
    // Header
    // ------------------------------------------------------------------------
    assign hdr_op   = rd_data[31:24];
    assign hdr_len  = rd_data[23:16];
    assign op_line  = (hdr_op == `RXBF_OP_LINE)      & (hdr_len == `RXBF_LEN_LINE);
    assign op_focus = (hdr_op == `RXBF_OP_FOCUS_WR)  & (hdr_len == `RXBF_LEN_FOCUS_WR);
    assign op_coef  = (hdr_op == `RXBF_OP_COEF_WR)   & (hdr_len == `RXBF_LEN_COEF_WR);
    assign op_swap  = (hdr_op == `RXBF_OP_BANK_SWAP) & (hdr_len == `RXBF_LEN_BANK_SWAP);

    // Shadow bank in use
    assign shadow_busy = bank_active ? (busy0 != 2'd0) : (busy1 != 2'd0);

    // Waits, at a header only
    assign hdr_go = op_line  ? (line_ok & ~desc_valid) :
                    op_focus ? focus_ok :
                    op_coef  ? ~shadow_busy :
                    1'b1;

    // Reads from the queue
    assign in_payload = (state == D_LINE) | (state == D_FOCUS) | (state == D_COEF) | (state == D_SKIP);
    assign hdr_pop    = (state == D_HDR) & rd_valid & hdr_go;
    assign pay_pop    = in_payload & rd_valid;
    assign rd_pop     = hdr_pop | pay_pop;

    // Line taken or cut off
    assign line_take   = hdr_pop & op_line;
    assign line_cancel = rd_abort & (state == D_LINE);

    // ------------------------------------------------------------------------
    // Packet state
    // ------------------------------------------------------------------------
    // A complete COEF_WR is still written after rd_abort.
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

    // Header fields and payload words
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

    // ------------------------------------------------------------------------
    // Bank accounting
    // ------------------------------------------------------------------------
    // Lines in flight per bank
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

    // Counts stay in range
    always @(posedge clk) begin
        if (rst_n) begin
            assert (!(busy0 == 2'd0 && (done0 || cancel0) && !inc0));
            assert (!(busy1 == 2'd0 && (done1 || cancel1) && !inc1));
            assert (!(busy0 == 2'd3 && inc0));
            assert (!(busy1 == 2'd3 && inc1));
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------
    // LINE descriptor
    assign desc_length = line_word[0][15:0];
    assign desc_bounds = {line_word[3], line_word[2], line_word[1], line_word[0][31:16]};

    // Focus table beats
    assign beat_valid = (state == D_FOCUS) & rd_valid;
    assign beat_mask  = focus_mask;
    assign beat_table = focus_table;
    assign beat_addr  = focus_addr;
    assign beat_index = count[2:0];
    assign beat_data  = rd_data;

    // Coefficient word
    assign coef_wr_req  = (state == D_COEF_WR);
    assign coef_wr_addr = coef_addr_q;
    assign coef_wr_data = {coef_word[7], coef_word[6], coef_word[5], coef_word[4],
                           coef_word[3], coef_word[2], coef_word[1], coef_word[0]};

endmodule
