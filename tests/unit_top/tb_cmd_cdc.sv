// ============================================================================
// tb_cmd_cdc.sv: unit testbench of cmd_cdc and its resets
// ============================================================================
`timescale 1ps/1ps
`include "rxbf_defs.vh"

module tb_cmd_cdc;

    localparam SEQ_HALF  = 2500;
    localparam CORE_HIGH = 471;
    localparam CORE_LOW  = 470;

    // ------------------------------------------------------------------------
    // Unit, reset network and clocks
    // ------------------------------------------------------------------------
    reg         clk_seq;
    reg         clk_core;
    reg         rst_core_pin_n;
    reg         rst_seq_pin_n;
    reg         test_mode;
    reg  [31:0] cmd_data;
    reg         cmd_valid;
    wire        cmd_ready;
    wire        rd_valid;
    wire [31:0] rd_data;
    reg         rd_pop;
    wire        rd_abort;

    // Reset network of the top
    wire        rst_core_sync_n;
    wire        rst_seq_sync_n;
    wire        rst_core_q_n;

    rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_in_n  (rst_core_pin_n),
        .test_mode (test_mode),
        .rst_out_n (rst_core_sync_n)
    );

    rst_sync u_rst_seq (
        .clk       (clk_seq),
        .rst_in_n  (rst_seq_pin_n),
        .test_mode (test_mode),
        .rst_out_n (rst_seq_sync_n)
    );

    rst_sync u_rst_core_top (
        .clk       (clk_core),
        .rst_in_n  (rst_core_sync_n),
        .test_mode (1'b0),
        .rst_out_n (rst_core_q_n)
    );

    cmd_cdc dut (
        .clk_seq        (clk_seq),
        .rst_seq_n      (rst_seq_sync_n),
        .core_rst_pin_n (rst_core_pin_n),
        .test_mode      (test_mode),
        .cmd_data       (cmd_data),
        .cmd_valid      (cmd_valid),
        .cmd_ready      (cmd_ready),
        .clk_core       (clk_core),
        .rst_core_n     (rst_core_q_n),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_pop         (rd_pop),
        .rd_abort       (rd_abort)
    );

    // clk_seq starts 1.3 ns late, so that the phases of the clocks drift.
    initial begin
        clk_seq = 1'b0;
        #1300;
        forever begin
            #SEQ_HALF clk_seq = 1'b1;
            #SEQ_HALF clk_seq = 1'b0;
        end
    end

    initial begin
        clk_core = 1'b0;
        forever begin
            #CORE_HIGH clk_core = 1'b1;
            #CORE_LOW clk_core = 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Bench state
    // ------------------------------------------------------------------------
    integer     errors;
    logic [31:0] expq [$];
    integer     n_xfer;
    integer     n_recv;
    integer     n_dropped;
    integer     seq_no;
    integer     frm_left_b;
    reg         skip_b;
    reg         drop_all;
    reg         saw_low;
    integer     ready_edges;      // clk_seq edges with cmd_ready high since a core reset
    integer     fall_edge;        // the last of them, once cmd_ready has fallen
    reg         core_rst_watch;
    reg         late_sync;        // a setup miss at the first edge is being emulated
    integer     seq_grace;        // clk_core edges left in which queued words may still be popped
    reg         seq_grace_on;
    reg         sender_on;
    reg         sender_restart;
    integer     gap_left;
    integer     pkt_left;
    reg         xfer_now;
    integer     pop_pct;
    time        last_seq_edge;
    reg  [4:0]  wptr_c_q;
    reg         open_q;
    integer     n_abort;
    integer     n_core_resets;
    integer     n_late;
    integer     n_seq_resets;
    integer     count_xfers;
    reg         counting;
    reg         debug;          // +debug prints transfers, receptions and resets
    integer     restart_min;    // clk_seq edges from a reset release to cmd_ready
    integer     restart_max;

    // ------------------------------------------------------------------------
    // Sender (clk_seq)
    // ------------------------------------------------------------------------
    // A new word is offered after each transfer, at a falling edge.
    function automatic [31:0] next_word(input reg restart);
        reg [31:0] w;
        integer len;
        begin
            if (restart || pkt_left == 0) begin
                len = $urandom_range(20, 0);
                if ($urandom_range(9, 0) == 0) begin
                    len = 0;
                end
                w = {8'h7F, len[7:0], seq_no[15:0]};
                pkt_left = len;
            end else begin
                w = {8'h00, pkt_left[7:0], seq_no[15:0]};
                pkt_left = pkt_left - 1;
            end
            seq_no = seq_no + 1;
            next_word = w;
        end
    endfunction

    always @(negedge clk_seq) begin
        if (sender_restart) begin
            sender_restart = 1'b0;
            cmd_data = next_word(1'b1);
            cmd_valid = sender_on;
            gap_left = 0;
        end else if (!cmd_valid || xfer_now) begin
            xfer_now = 1'b0;
            if (gap_left > 0) begin
                gap_left = gap_left - 1;
                cmd_valid = 1'b0;
            end else if (sender_on) begin
                cmd_data = next_word(1'b0);
                cmd_valid = 1'b1;
                if ($urandom_range(7, 0) == 0) begin
                    gap_left = $urandom_range(3, 1);
                end
            end else begin
                cmd_valid = 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Port transfers and the expected stream
    // ------------------------------------------------------------------------
    // The expected stream follows the reset rules of the Interface
    // Specification, section 7.
    always @(posedge clk_seq) begin
        last_seq_edge = $time;
        if (!rst_seq_pin_n && cmd_ready) begin
            $display("ERROR cdc: cmd_ready high at a clk_seq edge in the seq reset (%0t)", $time);
            errors = errors + 1;
        end

        // End of the drop window
        if (drop_all) begin
            if (!cmd_ready) begin
                saw_low = 1'b1;
            end else if (saw_low) begin
                drop_all = 1'b0;
                skip_b = (frm_left_b != 0);
            end
        end

        // cmd_ready after a core reset
        if (core_rst_watch && cmd_ready) begin
            ready_edges = ready_edges + 1;
            if (ready_edges > (late_sync ? 4 : 3)) begin
                $display("ERROR cdc: cmd_ready still high %0d clk_seq edges after a core reset (%0t)", ready_edges, $time);
                errors = errors + 1;
            end
        end
        if (core_rst_watch && !cmd_ready) begin
            core_rst_watch = 1'b0;
            fall_edge = ready_edges;
        end

        // Transfer
        if (cmd_valid && cmd_ready) begin
            if (debug) begin
                $display("%0t transfer %h drop_all=%0d skip=%0d frm=%0d", $time, cmd_data, drop_all, skip_b, frm_left_b);
            end
            xfer_now = 1'b1;
            n_xfer = n_xfer + 1;
            if (counting) begin
                count_xfers = count_xfers + 1;
            end
            if (drop_all) begin
                n_dropped = n_dropped + 1;
            end else if (skip_b && frm_left_b != 0) begin
                n_dropped = n_dropped + 1;
            end else begin
                skip_b = 1'b0;
                expq.push_back(cmd_data);
            end
            if (frm_left_b == 0) begin
                frm_left_b = cmd_data[23:16];
            end else begin
                frm_left_b = frm_left_b - 1;
            end
        end
    end

    // cmd_ready changes only at clk_seq edges, or falls with the seq reset,
    // because it comes from a clk_seq flop.
    always @(cmd_ready) begin
        if ($time != last_seq_edge && !(cmd_ready == 1'b0 && !rst_seq_sync_n) && $time > 0) begin
            $display("ERROR cdc: cmd_ready changed to %0d between clk_seq edges (%0t)", cmd_ready, $time);
            errors = errors + 1;
        end
    end

    // A core reset loses every word not yet received and opens the drop window.
    always @(negedge rst_core_pin_n) begin
        if (debug) begin
            $display("%0t core reset", $time);
        end
        expq.delete();
        drop_all = 1'b1;
        saw_low = 1'b0;
        ready_edges = 0;
        core_rst_watch = 1'b1;
        n_core_resets = n_core_resets + 1;
    end

    // A seq reset lowers cmd_ready at once and restarts the framing and the
    // sender, which starts again on a header. Queued words may still be popped
    // for three more clk_core edges.
    always @(negedge rst_seq_pin_n) begin
        #1;
        if (cmd_ready !== 1'b0) begin
            $display("ERROR cdc: cmd_ready not low at the seq reset (%0t)", $time);
            errors = errors + 1;
        end
        frm_left_b = 0;
        skip_b = 1'b0;
        sender_restart = 1'b1;
        pkt_left = 0;
        seq_grace = 3;
        seq_grace_on = 1'b1;
        n_seq_resets = n_seq_resets + 1;
    end

    // ------------------------------------------------------------------------
    // Receiver (clk_core)
    // ------------------------------------------------------------------------
    // Random pops
    always @(negedge clk_core) begin
        rd_pop = ($urandom_range(99, 0) < pop_pct);
    end

    // Received words
    always @(posedge clk_core) begin
        if (seq_grace_on) begin
            if (seq_grace == 0) begin
                seq_grace_on = 1'b0;
                expq.delete();
            end else begin
                seq_grace = seq_grace - 1;
            end
        end
        if (rst_core_q_n && rd_valid && rd_pop) begin
            if (debug) begin
                $display("%0t received %h", $time, rd_data);
            end
            if (expq.size() == 0) begin
                $display("ERROR cdc: received %h, none expected (%0t)", rd_data, $time);
                errors = errors + 1;
            end else begin
                if (rd_data !== expq[0]) begin
                    $display("ERROR cdc: received %h, expected %h (%0t)", rd_data, expq[0], $time);
                    errors = errors + 1;
                end
                expq.pop_front();
            end
            n_recv = n_recv + 1;
        end
        if (rst_core_q_n && rd_abort) begin
            n_abort = n_abort + 1;
        end

        // Write-pointer steps, core side
        if (open_q && dut.core_ack && rst_core_q_n && ($countones(wptr_c_q ^ dut.wptr_gray_c) > 1)) begin
            $display("ERROR cdc: the core side saw the write pointer jump from %b to %b (%0t)", wptr_c_q, dut.wptr_gray_c, $time);
            errors = errors + 1;
        end
        wptr_c_q = dut.wptr_gray_c;
        open_q = dut.core_ack && rst_core_q_n;
    end

    // ------------------------------------------------------------------------
    // Test sequence
    // ------------------------------------------------------------------------
    task automatic run_ns(input integer ns);
        begin
            #(ns * 1000);
        end
    endtask

    // Wait for cmd_ready to fall and rise again after a reset pin is released,
    // and record the clk_seq edges from the release to the rise. After a short
    // pulse the fall can still be ahead, at the third clk_seq edge after the
    // assertion or the fourth after a setup miss.
    task automatic wait_ready(input string what);
        integer t;
        begin
            t = 0;
            while ((!cmd_ready || drop_all) && t < 400) begin
                @(posedge clk_seq);
                t = t + 1;
            end
            if (!cmd_ready) begin
                $display("ERROR cdc: cmd_ready did not rise after %s", what);
                errors = errors + 1;
            end
            if (t > restart_max) begin
                restart_max = t;
            end
            if (t < restart_min) begin
                restart_min = t;
            end
        end
    endtask

    task automatic drain(input string what);
        integer t;
        begin
            sender_on = 1'b0;
            pop_pct = 100;
            t = 0;
            while (expq.size() != 0 && t < 2000) begin
                @(posedge clk_core);
                t = t + 1;
            end
            run_ns(50);
            if (expq.size() != 0) begin
                $display("ERROR cdc: %s: %0d expected words never received", what, expq.size());
                errors = errors + 1;
                expq.delete();
            end
        end
    endtask

    task automatic core_reset(input integer width_ps);
        begin
            rst_core_pin_n = 1'b0;
            #(width_ps);
            rst_core_pin_n = 1'b1;
            wait_ready("a core reset");
        end
    endtask

    task automatic seq_reset(input integer width_ps);
        integer aborts;
        reg was_open;
        begin
            was_open = dut.core_ack;
            aborts = n_abort;
            rst_seq_pin_n = 1'b0;
            #(width_ps);
            rst_seq_pin_n = 1'b1;
            wait_ready("a seq reset");
            if (was_open && n_abort != aborts + 1) begin
                $display("ERROR cdc: %0d rd_abort pulses after a seq reset, expected 1", n_abort - aborts);
                errors = errors + 1;
            end
        end
    endtask

    task automatic before_seq_edge(input integer ps);
        begin
            @(negedge clk_seq);
            #(SEQ_HALF - ps);
        end
    endtask

    integer r;

    initial begin
        debug          = $test$plusargs("debug");
        restart_min    = 1000;
        restart_max    = 0;
        errors         = 0;
        n_xfer         = 0;
        n_recv         = 0;
        n_dropped      = 0;
        n_abort        = 0;
        n_core_resets  = 0;
        n_late         = 0;
        late_sync      = 1'b0;
        fall_edge      = 0;
        n_seq_resets   = 0;
        seq_no         = 0;
        frm_left_b     = 0;
        skip_b         = 1'b0;
        drop_all       = 1'b0;
        saw_low        = 1'b0;
        core_rst_watch = 1'b0;
        seq_grace      = 0;
        seq_grace_on   = 1'b0;
        sender_on      = 1'b1;
        sender_restart = 1'b0;
        gap_left       = 0;
        pkt_left       = 0;
        xfer_now       = 1'b0;
        pop_pct        = 70;
        last_seq_edge  = 0;
        open_q         = 1'b0;
        wptr_c_q       = 5'd0;
        counting       = 1'b0;
        count_xfers    = 0;
        test_mode      = 1'b0;
        cmd_valid      = 1'b0;
        cmd_data       = 32'd0;
        rd_pop         = 1'b0;


        // Power-up, resets released apart
        rst_core_pin_n = 1'b0;
        rst_seq_pin_n  = 1'b0;
        run_ns(30);
        rst_seq_pin_n  = 1'b1;
        run_ns(7);
        rst_core_pin_n = 1'b1;
        drop_all = 1'b0;
        core_rst_watch = 1'b0;
        expq.delete();
        wait_ready("power-up");
        run_ns(3000);

        // Full queue, 17 words
        drain("before the full-queue case");
        pop_pct = 0;
        run_ns(20);
        counting = 1'b1;
        sender_on = 1'b1;
        run_ns(400);
        counting = 1'b0;
        if (count_xfers != 17 || cmd_ready) begin
            $display("ERROR cdc: %0d words accepted by a stopped receiver (cmd_ready %0d), expected 17 and low", count_xfers, cmd_ready);
            errors = errors + 1;
        end
        pop_pct = 70;
        run_ns(1500);

        // Core resets alone, mid-packet, at random phases and widths. Every
        // third pulse is 1.5 ns, shorter than a clk_seq cycle.
        for (r = 0; r < 12; r = r + 1) begin
            #($urandom_range(4999, 0));
            core_reset((r % 3 == 0) ? 1500 : $urandom_range(40000, 3000));
            run_ns($urandom_range(600, 150));
        end

        // Core reset 20 ps before clk_seq
        for (r = 0; r < 4; r = r + 1) begin
            before_seq_edge(20 + r * 5);
            core_reset(2000 + r * 3000);
            run_ns(300);
        end

        // The same with a setup miss, the first synchronizer flop keeping its
        // old value at the first edge. cmd_ready then falls at the fourth
        // edge, and the words up to it are dropped.
        pop_pct = 100;
        for (r = 0; r < 4; r = r + 1) begin
            before_seq_edge(20);
            late_sync = 1'b1;
            fork
                core_reset(3000 + r * 2500);
                begin
                    @(posedge clk_seq);
                    #1;
                    dut.u_sync_core_up.stage1 = 1'b1;
                end
            join
            late_sync = 1'b0;
            if (fall_edge != 4) begin
                $display("ERROR cdc: with a setup miss cmd_ready fell after %0d clk_seq edges high, not 4 (%0t)", fall_edge, $time);
                errors = errors + 1;
            end
            n_late = n_late + 1;
            run_ns(300);
        end
        pop_pct = 70;
        drain("core resets");
        sender_on = 1'b1;
        pop_pct = 70;
        run_ns(500);

        // Seq resets at random phases
        for (r = 0; r < 12; r = r + 1) begin
            #($urandom_range(4999, 0));
            seq_reset($urandom_range(30000, 6000));
            run_ns($urandom_range(600, 150));
        end

        // Seq reset after a FIFO write
        for (r = 0; r < 6; r = r + 1) begin
            @(posedge clk_seq);
            while (!(dut.stg_valid && !dut.fill[4] && dut.seq_state == 2'd2)) begin
                @(posedge clk_seq);
            end
            @(posedge clk_seq);
            #(20);
            seq_reset(8000);
            run_ns(300);
        end
        drain("seq resets");
        sender_on = 1'b1;
        pop_pct = 70;
        run_ns(500);

        // Overlapping resets, both orders
        for (r = 0; r < 4; r = r + 1) begin
            #($urandom_range(4999, 0));
            if (r % 2 == 0) begin
                rst_core_pin_n = 1'b0;
                run_ns(7);
                rst_seq_pin_n = 1'b0;
                run_ns(20);
                rst_core_pin_n = 1'b1;
                run_ns(9);
                rst_seq_pin_n = 1'b1;
            end else begin
                rst_seq_pin_n = 1'b0;
                run_ns(4);
                rst_core_pin_n = 1'b0;
                run_ns(25);
                rst_seq_pin_n = 1'b1;
                run_ns(3);
                rst_core_pin_n = 1'b1;
            end
            wait_ready("both resets");
            run_ns(500);
        end
        drain("both resets");

        // Verdict
        if (n_recv == 0 || n_dropped == 0) begin
            $display("ERROR cdc: %0d words received, %0d dropped: the cases did not run", n_recv, n_dropped);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "tb_cmd_cdc FAIL: %0d errors", errors);
        end
        $display("tb_cmd_cdc PASS: %0d transfers, %0d words received, %0d dropped by %0d core (%0d with a setup miss) and %0d seq resets; cmd_ready rose %0d to %0d clk_seq edges after a release",
                 n_xfer, n_recv, n_dropped, n_core_resets, n_late, n_seq_resets, restart_min, restart_max);
        $finish;
    end

    // Watchdog
    initial begin
        #(400_000_000);
        $fatal(1, "tb_cmd_cdc FAIL: watchdog");
    end

endmodule
