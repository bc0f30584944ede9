// ============================================================================
// cmd_cdc.v: command queue from clk_seq into clk_core
// ============================================================================
`include "rxbf_defs.vh"

module cmd_cdc (
    // clk_seq domain
    input  wire        clk_seq,
    input  wire        rst_seq_n,       // synchronized seq reset
    input  wire        core_rst_pin_n,  // rst_core_n pin, not synchronized
    input  wire        test_mode,
    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,
    // clk_core domain
    input  wire        clk_core,
    input  wire        rst_core_n,
    output wire        rd_valid,        // head word, queue open
    output wire [31:0] rd_data,
    input  wire        rd_pop,
    output wire        rd_abort         // queue closing, drop the packet
);

    // Restart states, clk_seq side
    localparam [1:0] SEQ_CLOSED = 2'd0;
    localparam [1:0] SEQ_REQ    = 2'd1;
    localparam [1:0] SEQ_OPEN   = 2'd2;

    // Gray code
    function [4:0] bin2gray;
        input [4:0] bin;
        begin
            bin2gray = bin ^ (bin >> 1);
        end
    endfunction

    function [4:0] gray2bin;
        input [4:0] gray;
        begin
            gray2bin[4] = gray[4];
            gray2bin[3] = gray[4] ^ gray[3];
            gray2bin[2] = gray[4] ^ gray[3] ^ gray[2];
            gray2bin[1] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1];
            gray2bin[0] = gray[4] ^ gray[3] ^ gray[2] ^ gray[1] ^ gray[0];
        end
    endfunction

    // ------------------------------------------------------------------------
    // clk_seq side
    // ------------------------------------------------------------------------
    wire        core_rst_seq_n;
    wire        core_up_s;
    wire        core_ack_s;
    wire [4:0]  rptr_gray_s;
    wire [4:0]  rptr_bin_s;
    wire [4:0]  fill;
    wire [4:0]  fill_next;
    wire        fifo_full;
    wire        xfer;
    wire        at_header;
    wire        stay_open;
    wire        move;
    wire        keep;
    wire        stg_valid_next;
    wire        ready_next;
    wire        zero_ptr;
    wire [4:0]  wptr_inc;

    reg  [1:0]  seq_state;
    reg  [1:0]  seq_state_next;
    reg         seq_req;
    reg         cmd_ready_q;
    reg         stg_valid;
    reg  [31:0] stg_data;
    reg  [7:0]  frm_left;
    reg         skip;
    reg  [4:0]  wptr_bin;
    reg  [4:0]  wptr_gray;
    reg  [31:0] mem [0:15];

    // clk_core side state
    reg         core_ack;
    reg         need_low;
    reg  [4:0]  rptr_bin;
    reg  [4:0]  rptr_gray;

    // Core reset in clk_seq, caught asynchronously so that a short pulse is
    // not missed. The second stage ignores the seq reset (rst_n tied high),
    // which must not make the core look reset.
    rst_sync u_core_rst_seq (
        .clk       (clk_seq),
        .rst_in_n  (core_rst_pin_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_seq_n)
    );

    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_core_up (
        .clk   (clk_seq),
        .rst_n (1'b1),
        .d     (core_rst_seq_n),
        .q     (core_up_s)
    );

    // Resets high, so that after a seq reset the clk_seq side waits for the
    // real acknowledge to go low.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_core_ack (
        .clk   (clk_seq),
        .rst_n (rst_seq_n),
        .d     (core_ack),
        .q     (core_ack_s)
    );

    // Read pointer
    sync_2ff #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_sync_rptr (
        .clk   (clk_seq),
        .rst_n (rst_seq_n),
        .d     (rptr_gray),
        .q     (rptr_gray_s)
    );

    // Fill and framing
    assign rptr_bin_s = gray2bin(rptr_gray_s);
    assign fill       = wptr_bin - rptr_bin_s;
    assign fifo_full  = fill[4];
    assign xfer       = cmd_valid & cmd_ready_q;
    assign at_header  = (frm_left == 8'd0);
    assign stay_open  = (seq_state == SEQ_OPEN) & core_up_s & core_ack_s;
    assign move       = stay_open & stg_valid & ~fifo_full;
    assign keep       = stay_open & xfer & (at_header | ~skip);
    assign stg_valid_next = keep | (stay_open & stg_valid & ~move);
    assign fill_next  = fill + {4'd0, move};

    // Restart handshake
    always @* begin
        seq_state_next = seq_state;
        case (seq_state)
            SEQ_CLOSED: begin
                if (core_up_s && !core_ack_s) begin
                    seq_state_next = SEQ_REQ;
                end
            end
            SEQ_REQ: begin
                if (!core_up_s) begin
                    seq_state_next = SEQ_CLOSED;
                end else if (core_ack_s) begin
                    seq_state_next = SEQ_OPEN;
                end
            end
            default: begin
                if (!core_up_s || !core_ack_s) begin
                    seq_state_next = SEQ_CLOSED;
                end
            end
        endcase
    end

    // Next cmd_ready
    assign ready_next = (seq_state_next == SEQ_OPEN) & ~(stg_valid_next & fill_next[4]);

    // Framing and staging
    always @(posedge clk_seq) begin
        if (!rst_seq_n) begin
            seq_state <= SEQ_CLOSED;
            seq_req   <= 1'b0;
            stg_valid <= 1'b0;
            frm_left  <= 8'd0;
            skip      <= 1'b0;
        end else begin
            seq_state <= seq_state_next;
            seq_req   <= (seq_state_next != SEQ_CLOSED);
            stg_valid <= stg_valid_next;
            if (xfer) begin
                if (at_header) begin
                    frm_left <= cmd_data[23:16];
                end else begin
                    frm_left <= frm_left - 8'd1;
                end
            end
            if (!core_up_s) begin
                skip <= 1'b1;
            end else if (xfer && at_header) begin
                skip <= 1'b0;
            end
        end
    end

    // The one functional flop here with an asynchronous reset, because
    // cmd_ready must be low for the whole seq reset.
    always @(posedge clk_seq or negedge rst_seq_n) begin
        if (!rst_seq_n) begin
            cmd_ready_q <= 1'b0;
        end else begin
            cmd_ready_q <= ready_next;
        end
    end

    assign cmd_ready = cmd_ready_q;

    // Staging register and FIFO words
    always @(posedge clk_seq) begin
        if (keep) begin
            stg_data <= cmd_data;
        end
        if (move) begin
            mem[wptr_bin[3:0]] <= stg_data;
        end
    end

    // The write pointer is outside the seq reset, so that the core never sees
    // it jump. It clears only while both resets are asserted.
    assign zero_ptr = ~rst_seq_n & ~core_up_s;
    assign wptr_inc = wptr_bin + 5'd1;

    always @(posedge clk_seq) begin
        if (zero_ptr) begin
            wptr_bin  <= 5'd0;
            wptr_gray <= 5'd0;
        end else if (move) begin
            wptr_bin  <= wptr_inc;
            wptr_gray <= bin2gray(wptr_inc);
        end
    end

    // ------------------------------------------------------------------------
    // clk_core side
    // ------------------------------------------------------------------------
    wire [4:0] wptr_gray_c;
    wire       seq_req_c;
    wire       seq_up_c;
    wire       close_req;
    wire       nonempty;
    wire       do_pop;
    wire [4:0] rptr_inc;

    // Write pointer
    sync_2ff #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_sync_wptr (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (wptr_gray),
        .q     (wptr_gray_c)
    );

    // Resets high, so that after a core reset the core side waits for the
    // real request to go low (need_low). A request from before the reset
    // cannot open the queue.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_seq_req (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (seq_req),
        .q     (seq_req_c)
    );

    // Seq reset in clk_core. It closes the queue sooner than seq_req, which
    // falls only at the next clk_seq edge.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_seq_up (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rst_seq_n),
        .q     (seq_up_c)
    );

    // Head word and pop
    assign close_req = ~seq_req_c | ~seq_up_c;
    assign nonempty  = (rptr_gray != wptr_gray_c);
    assign rd_valid  = core_ack & ~close_req & nonempty;
    assign rd_abort  = core_ack & close_req;
    assign rd_data   = mem[rptr_bin[3:0]];
    assign do_pop    = rd_valid & rd_pop;
    assign rptr_inc  = rptr_bin + 5'd1;

    // Acknowledge, and flush while closed
    always @(posedge clk_core) begin
        if (!rst_core_n) begin
            core_ack  <= 1'b0;
            need_low  <= 1'b1;
            rptr_bin  <= 5'd0;
            rptr_gray <= 5'd0;
        end else begin
            if (core_ack) begin
                if (close_req) begin
                    core_ack <= 1'b0;
                    need_low <= 1'b1;
                end
            end else begin
                if (!seq_req_c) begin
                    need_low <= 1'b0;
                end else if (!need_low && seq_up_c) begin
                    core_ack <= 1'b1;
                end
            end
            if (!core_ack) begin
                rptr_bin  <= gray2bin(wptr_gray_c);
                rptr_gray <= wptr_gray_c;
            end else if (do_pop) begin
                rptr_bin  <= rptr_inc;
                rptr_gray <= bin2gray(rptr_inc);
            end
        end
    end

endmodule
