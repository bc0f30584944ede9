// Command stream crossing from clk_seq into clk_core (interface
// specification, sections 4.1 and 7).
//
// clk_seq side: the port word goes into a staging register (the skid
// register behind the registered cmd_ready) and from there into a 16-word
// FIFO of flip-flops with a Gray-coded write pointer. cmd_ready is low only
// while the staging register and all 16 FIFO words are held, or while the
// queue is not open (below). Packet framing is counted here from the port
// handshakes, so that after a core reset the rest of an interrupted packet
// is accepted and dropped before it enters the queue.
//
// clk_core side: a Gray-coded read pointer; the head word is read straight
// from the FIFO flip-flops. Both pointers cross through sync_2ff.
//
// Restart scheme. The queue is open only after a handshake between the two
// sides, and each side closes it on its own:
//   * seq_req (clk_seq flop): the clk_seq side is out of reset, sees the
//     core out of reset, and asks the core side to open.
//   * core_ack (clk_core flop): the core side has flushed (read pointer =
//     synchronized write pointer) and reads the queue.
//   The clk_seq side raises seq_req only after it sees core_ack low, and
//   opens (cmd_ready may rise) only after it sees core_ack high. The core
//   side, after its own reset or after closing, raises core_ack only after
//   it has seen seq_req low and then high again. While core_ack is low the
//   core side reads nothing and copies the synchronized write pointer into
//   its read pointer every cycle, so whatever the queue held is dropped.
//   The synchronizers of seq_req and core_ack reset to high, never to the
//   value that would let their side go on: after its own reset each side
//   waits for the other side's real level. The restart takes 9 to 10
//   clk_seq cycles from the release of either reset pin to the rise of
//   cmd_ready (unit test tb_cmd_cdc).
//
// Core reset alone. rst_core_n is caught asynchronously by a reset
// synchronizer in clk_seq (which also stretches a short pulse) and passed
// through sync_2ff; cmd_ready, a clk_seq flop, falls on the third clk_seq
// edge after the assertion at the latest and is never lowered
// asynchronously by the core reset. Words transferred up to that edge are
// dropped (flushed by the core side, or dropped from the staging register).
// The framing count is not cleared: payload words that complete the
// interrupted packet are accepted after the restart and dropped (flag
// skip), and the next header is queued.
//
// Seq reset alone. The clk_seq side returns to its closed state, drops the
// staging word and the framing count, and lowers cmd_ready asynchronously
// (cmd_ready_q is the one flop outside the synchronizers with an
// asynchronous reset: section 7 wants it low for the whole reset). The
// write pointer and the FIFO words are not in the seq reset, so the core
// never sees the write pointer jump: the core side learns of the reset from
// the synchronized seq reset and from seq_req, closes (the decoder drops
// its partial packet through rd_abort) and flushes. Words that the decoder
// reads in the two or three clk_core cycles before it learns of the reset
// are still taken.
//
// Both resets (power-up). The write pointer is cleared only while the
// clk_seq side is in reset and sees the core in reset; the core side is
// then closed and stays closed until seq_req rises, at least one clk_seq
// cycle after the last clear. This needs both resets asserted together for
// at least three clk_seq cycles with clk_seq running.
`include "rxbf_defs.vh"

module cmd_cdc (
    // clk_seq domain
    input  wire        clk_seq,
    input  wire        rst_seq_n,       // synchronized seq reset (synchronous use; clears cmd_ready and the clk_seq synchronizers)
    input  wire        core_rst_pin_n,  // rst_core_n port, caught in clk_seq
    input  wire        test_mode,
    input  wire [31:0] cmd_data,
    input  wire        cmd_valid,
    output wire        cmd_ready,
    // clk_core domain
    input  wire        clk_core,
    input  wire        rst_core_n,      // core reset (synchronous use; clears the clk_core synchronizers)
    output wire        rd_valid,        // head word present and queue open
    output wire [31:0] rd_data,         // head word
    input  wire        rd_pop,          // take the head word
    output wire        rd_abort         // the queue closes: drop a partial packet
);

    localparam [1:0] SEQ_CLOSED = 2'd0;
    localparam [1:0] SEQ_REQ    = 2'd1;
    localparam [1:0] SEQ_OPEN   = 2'd2;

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

    // ------------------------------------------------------------------
    // clk_seq side
    // ------------------------------------------------------------------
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

    // clk_core side state, declared here because the clk_seq side
    // synchronizes two of these registers.
    reg         core_ack;
    reg         need_low;
    reg  [4:0]  rptr_bin;
    reg  [4:0]  rptr_gray;

    // Core reset request in clk_seq: asserted asynchronously (so that a
    // pulse shorter than a clk_seq cycle is not missed), then synchronized
    // so that the clk_seq logic sees it only at its own edges. The second
    // synchronizer follows its source through the seq reset (rst_n tied
    // high): a seq reset must not make the core look reset.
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

    // Taken as high through the seq reset: after it, the clk_seq side waits
    // until it sees the core side's real acknowledge low.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_core_ack (
        .clk   (clk_seq),
        .rst_n (rst_seq_n),
        .d     (core_ack),
        .q     (core_ack_s)
    );

    sync_2ff #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_sync_rptr (
        .clk   (clk_seq),
        .rst_n (rst_seq_n),
        .d     (rptr_gray),
        .q     (rptr_gray_s)
    );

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

    // cmd_ready for the next cycle: open, and the staging register is free
    // or can move into the FIFO at the next edge. The synchronized read
    // pointer only lags, so the FIFO looks at least as full as it is.
    assign ready_next = (seq_state_next == SEQ_OPEN) & ~(stg_valid_next & fill_next[4]);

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

    always @(posedge clk_seq or negedge rst_seq_n) begin
        if (!rst_seq_n) begin
            cmd_ready_q <= 1'b0;
        end else begin
            cmd_ready_q <= ready_next;
        end
    end

    assign cmd_ready = cmd_ready_q;

    always @(posedge clk_seq) begin
        if (keep) begin
            stg_data <= cmd_data;
        end
        if (move) begin
            mem[wptr_bin[3:0]] <= stg_data;
        end
    end

    // The write pointer is outside the seq reset; see the scheme above.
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

    // ------------------------------------------------------------------
    // clk_core side
    // ------------------------------------------------------------------
    wire [4:0] wptr_gray_c;
    wire       seq_req_c;
    wire       seq_up_c;
    wire       close_req;
    wire       nonempty;
    wire       do_pop;
    wire [4:0] rptr_inc;

    sync_2ff #(
        .WIDTH       (5),
        .RESET_VALUE (5'd0)
    ) u_sync_wptr (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (wptr_gray),
        .q     (wptr_gray_c)
    );

    // Taken as high through the core reset: after it, the core side waits
    // until it sees the clk_seq side's real request low (need_low), so that
    // a request from before the reset cannot open the queue.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_seq_req (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (seq_req),
        .q     (seq_req_c)
    );

    // The synchronized seq reset, seen in clk_core: closes the queue sooner
    // than seq_req can, which falls only at the next clk_seq edge.
    sync_2ff #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_seq_up (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (rst_seq_n),
        .q     (seq_up_c)
    );

    assign close_req = ~seq_req_c | ~seq_up_c;
    assign nonempty  = (rptr_gray != wptr_gray_c);
    assign rd_valid  = core_ack & ~close_req & nonempty;
    assign rd_abort  = core_ack & close_req;
    assign rd_data   = mem[rptr_bin[3:0]];
    assign do_pop    = rd_valid & rd_pop;
    assign rptr_inc  = rptr_bin + 5'd1;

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
