// ============================================================================
// tb_cmd_decode.sv: unit testbench of cmd_decode
// ============================================================================
`timescale 1ps/1ps
`include "rxbf_defs.vh"

module tb_cmd_decode;

    reg          clk;
    reg          rst_n;
    wire         rd_valid;
    wire [31:0]  rd_data;
    wire         rd_pop;
    reg          rd_abort;
    reg          line_ok;
    reg          focus_ok;
    wire         line_take;
    wire         line_cancel;
    wire         desc_valid;
    reg          desc_take;
    wire [15:0]  desc_length;
    wire [111:0] desc_bounds;
    wire         desc_bank;
    wire         beat_valid;
    wire [3:0]   beat_mask;
    wire         beat_table;
    wire [5:0]   beat_addr;
    wire [2:0]   beat_index;
    wire [31:0]  beat_data;
    wire         coef_wr_req;
    wire [5:0]   coef_wr_addr;
    wire [255:0] coef_wr_data;
    reg          coef_wr_done;
    reg          line_done;
    reg          line_done_bank;

    // Command queue of the bench
    reg  [31:0]  q [0:255];
    integer      q_head;
    integer      q_tail;

    // Event counts and last values
    integer      errors;
    integer      n_take;
    integer      n_cancel;
    integer      n_beat;
    integer      n_cw;
    integer      n_pop;
    reg  [5:0]   cw_addr_last;
    reg  [255:0] cw_data_last;
    reg  [31:0]  beat_words [0:7];
    reg  [3:0]   beat_mask_last;
    reg          beat_table_last;
    reg  [5:0]   beat_addr_last;
    integer      k;

    cmd_decode dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .rd_pop         (rd_pop),
        .rd_abort       (rd_abort),
        .line_ok        (line_ok),
        .focus_ok       (focus_ok),
        .line_take      (line_take),
        .line_cancel    (line_cancel),
        .desc_valid     (desc_valid),
        .desc_take      (desc_take),
        .desc_length    (desc_length),
        .desc_bounds    (desc_bounds),
        .desc_bank      (desc_bank),
        .beat_valid     (beat_valid),
        .beat_mask      (beat_mask),
        .beat_table     (beat_table),
        .beat_addr      (beat_addr),
        .beat_index     (beat_index),
        .beat_data      (beat_data),
        .coef_wr_req    (coef_wr_req),
        .coef_wr_addr   (coef_wr_addr),
        .coef_wr_data   (coef_wr_data),
        .coef_wr_done   (coef_wr_done),
        .line_done      (line_done),
        .line_done_bank (line_done_bank)
    );

    // 941 ps clock
    initial begin
        clk = 1'b0;
        forever begin
            #471 clk = 1'b1;
            #470 clk = 1'b0;
        end
    end

    // The queue closes (rd_valid low) in the cycle of rd_abort, as cmd_cdc does.
    assign rd_valid = (q_head != q_tail) && !rd_abort;
    assign rd_data  = q[q_head[7:0]];

    // Pops, events and the write acknowledge of comp_fir
    always @(posedge clk) begin
        if (rst_n) begin
            if (rd_pop && !rd_valid) begin
                $display("ERROR decode: pop with no word");
                errors = errors + 1;
            end
            if (rd_pop && rd_valid) begin
                q_head = q_head + 1;
                n_pop = n_pop + 1;
            end
            if (line_take) begin
                n_take = n_take + 1;
            end
            if (line_cancel) begin
                n_cancel = n_cancel + 1;
            end
            if (beat_valid) begin
                if (beat_index != n_beat[2:0]) begin
                    $display("ERROR decode: beat %0d has index %0d", n_beat, beat_index);
                    errors = errors + 1;
                end
                beat_words[beat_index] = beat_data;
                beat_mask_last  = beat_mask;
                beat_table_last = beat_table;
                beat_addr_last  = beat_addr;
                n_beat = n_beat + 1;
            end
            if (coef_wr_done) begin
                n_cw = n_cw + 1;
                cw_addr_last = coef_wr_addr;
                cw_data_last = coef_wr_data;
            end
            coef_wr_done <= coef_wr_req && !coef_wr_done;
        end
    end

    // Queue and checks
    task automatic push(input [31:0] w);
        begin
            q[q_tail[7:0]] = w;
            q_tail = q_tail + 1;
        end
    endtask

    task automatic push_pay(input integer n, input [31:0] base);
        integer i;
        begin
            for (i = 0; i < n; i = i + 1) begin
                push(base + i);
            end
        end
    endtask

    task automatic cycles(input integer n);
        begin
            repeat (n) @(negedge clk);
        end
    endtask

    task automatic expect_int(input string what, input integer got, input integer want);
        begin
            if (got != want) begin
                $display("ERROR decode: %s: %0d, expected %0d", what, got, want);
                errors = errors + 1;
            end
        end
    endtask

    task automatic expect_drained(input string what);
        begin
            expect_int({what, ": words left in the queue"}, q_tail - q_head, 0);
        end
    endtask

    task automatic pulse_done(input bank);
        begin
            line_done      = 1'b1;
            line_done_bank = bank;
            @(negedge clk);
            line_done      = 1'b0;
        end
    endtask

    initial begin
        // Reset
        errors         = 0;
        n_take         = 0;
        n_cancel       = 0;
        n_beat         = 0;
        n_cw           = 0;
        n_pop          = 0;
        q_head         = 0;
        q_tail         = 0;
        rd_abort       = 1'b0;
        line_ok        = 1'b1;
        focus_ok       = 1'b1;
        desc_take      = 1'b0;
        coef_wr_done   = 1'b0;
        line_done      = 1'b0;
        line_done_bank = 1'b0;
        rst_n          = 1'b0;
        cycles(3);
        rst_n = 1'b1;
        cycles(2);

        // The cases follow the Interface Specification, sections 4.2 and 4.3.

        // Case 1, skipped packets and a COEF_WR
        push(32'h7E03_0000);
        push_pay(3, 32'h0103_0000);
        push(32'h0405_0000);            // BANK_SWAP with len 5, skipped
        push_pay(5, 32'h0405_0000);
        push(32'h0105_0000);            // LINE with len 5
        push_pay(5, 32'h0001_0000);
        push(32'h0207_000F);            // FOCUS_WR with len 7
        push_pay(7, 32'h0200_0000);
        push(32'h0309_0000);            // COEF_WR with len 9
        push_pay(9, 32'h0300_0000);
        push(32'h00_00_0000);           // opcode 0, len 0
        push(32'h0308_001D);            // COEF_WR zone 7, tap group 1, into bank 1
        push_pay(8, 32'hC0EF_0000);
        cycles(60);
        expect_drained("case 1");
        expect_int("case 1: line takes", n_take, 0);
        expect_int("case 1: beats", n_beat, 0);
        expect_int("case 1: coefficient writes", n_cw, 1);
        expect_int("case 1: write address", cw_addr_last, 6'h3D);
        for (k = 0; k < 8; k = k + 1) begin
            expect_int("case 1: write data word", cw_data_last[32 * k +: 32], 32'hC0EF_0000 + k);
        end

        // Case 2, COEF_WR into bank 0 after a swap
        push(32'h0400_0000);
        push(32'h0308_0002);
        push_pay(8, 32'h5A00_0000);
        cycles(20);
        expect_drained("case 2");
        expect_int("case 2: coefficient writes", n_cw, 2);
        expect_int("case 2: write address", cw_addr_last, 6'h02);
        push(32'h0400_0000);            // back to bank 0 active
        cycles(3);

        // Case 3, LINE waiting for line_ok and the descriptor copy
        line_ok = 1'b0;
        cycles(1);
        k = n_pop;
        push(32'h0104_FFFF);
        push(32'h0011_0123);            // {B1, length}
        push(32'h0033_0022);            // {B3, B2}
        push(32'h0055_0044);            // {B5, B4}
        push(32'h0077_0066);            // {B7, B6}
        cycles(10);
        expect_int("case 3: pops while LINE waits", n_pop, k);
        expect_int("case 3: line takes while waiting", n_take, 0);
        line_ok = 1'b1;
        cycles(8);
        expect_int("case 3: line takes", n_take, 1);
        expect_int("case 3: descriptor valid", desc_valid, 1);
        expect_int("case 3: length", desc_length, 16'h0123);
        expect_int("case 3: bounds", desc_bounds == {16'h0077, 16'h0066, 16'h0055, 16'h0044, 16'h0033, 16'h0022, 16'h0011}, 1);
        expect_int("case 3: bank", desc_bank, 0);
        push(32'h0104_0000);            // second LINE, waiting for desc_take
        push_pay(4, 32'h0009_0001);
        cycles(6);
        expect_int("case 3: second take before the copy", n_take, 1);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        cycles(8);
        expect_int("case 3: second take", n_take, 2);
        expect_int("case 3: second length", desc_length, 16'h0001);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        expect_drained("case 3");
        // Both lines use bank 0, and they are counted until their outputs end.
        pulse_done(1'b0);
        pulse_done(1'b0);

        // Case 4, FOCUS_WR waiting for focus_ok
        focus_ok = 1'b0;
        push(32'h0208_2A1A);            // mask 0xA, table 1, address 0x2A
        push_pay(8, 32'hF0C0_0000);
        cycles(10);
        expect_int("case 4: beats while waiting", n_beat, 0);
        focus_ok = 1'b1;
        cycles(12);
        expect_int("case 4: beats", n_beat, 8);
        expect_int("case 4: mask", beat_mask_last, 4'hA);
        expect_int("case 4: table", beat_table_last, 1);
        expect_int("case 4: address", beat_addr_last, 6'h2A);
        for (k = 0; k < 8; k = k + 1) begin
            expect_int("case 4: beat word", beat_words[k], 32'hF0C0_0000 + k);
        end
        expect_drained("case 4");

        // Case 5a. After LINE A (bank 0), BANK_SWAP and LINE B (bank 1), a
        // COEF_WR into bank 0 waits for A and not for B.
        push(32'h0104_0000);
        push_pay(4, 32'h0000_0008);
        cycles(10);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        push(32'h0400_0000);
        push(32'h0104_0000);
        push_pay(4, 32'h0000_0008);
        push(32'h0308_0007);
        push_pay(8, 32'hAB00_0000);
        cycles(10);
        expect_int("case 5a: bank of line B", desc_bank, 1);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        cycles(20);
        expect_int("case 5a: writes while the bank is in use", n_cw, 2);
        pulse_done(1'b1);               // line B ends, COEF_WR still waits
        cycles(5);
        expect_int("case 5a: writes after the other bank's line", n_cw, 2);
        pulse_done(1'b0);               // line A ends
        cycles(16);
        expect_int("case 5a: writes", n_cw, 3);
        expect_int("case 5a: write address", cw_addr_last, 6'h07);

        // Case 5b. After a LINE in bank 1 and a BANK_SWAP, a COEF_WR into bank
        // 1 waits.
        push(32'h0104_0000);
        push_pay(4, 32'h0000_0008);
        push(32'h0400_0000);
        push(32'h0308_0003);
        push_pay(8, 32'hCD00_0000);
        cycles(10);
        expect_int("case 5b: bank of the line", desc_bank, 1);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        cycles(20);
        expect_int("case 5b: writes while the bank is in use", n_cw, 3);
        pulse_done(1'b1);
        cycles(16);
        expect_int("case 5b: writes", n_cw, 4);
        expect_int("case 5b: write address", cw_addr_last, 6'h23);

        // Case 5c, COEF_WR beside a line of the active bank
        push(32'h0104_0000);
        push_pay(4, 32'h0000_0008);
        push(32'h0308_0000);
        push_pay(8, 32'hEF00_0000);
        cycles(20);
        expect_int("case 5c: writes", n_cw, 5);
        expect_int("case 5c: write address", cw_addr_last, 6'h20);
        desc_take = 1'b1;
        cycles(1);
        desc_take = 1'b0;
        pulse_done(1'b0);
        expect_drained("case 5");

        // Case 6, packets cut off by rd_abort
        // A partial LINE with bank 0 is cancelled and frees bank 0 for a
        // COEF_WR after a swap.
        push(32'h0104_0000);
        push_pay(2, 32'h0000_0010);
        cycles(8);
        expect_int("case 6: take", n_take, 7);
        rd_abort = 1'b1;
        cycles(1);
        rd_abort = 1'b0;
        expect_int("case 6: cancels", n_cancel, 1);
        push(32'h0400_0000);
        push(32'h0308_0001);
        push_pay(8, 32'h6600_0000);
        cycles(20);
        expect_int("case 6: write after the cancel", n_cw, 6);
        expect_int("case 6: write address", cw_addr_last, 6'h01);

        // A partial COEF_WR writes nothing, and the next word is a header.
        push(32'h0308_0002);
        push_pay(5, 32'h7700_0000);
        cycles(10);
        rd_abort = 1'b1;
        cycles(1);
        rd_abort = 1'b0;
        push(32'h0400_0000);
        cycles(10);
        expect_int("case 6: writes after a cut-off COEF_WR", n_cw, 6);

        // A partial FOCUS_WR stops after the beats it sent.
        push(32'h0208_0101);
        push_pay(3, 32'h8800_0000);
        cycles(10);
        rd_abort = 1'b1;
        cycles(1);
        rd_abort = 1'b0;
        expect_int("case 6: beats of a cut-off FOCUS_WR", n_beat, 8 + 3);
        push(32'h0308_0003);            // bank 1 is shadow again, unused by any line
        push_pay(8, 32'h9900_0000);
        cycles(20);
        expect_int("case 6: write after a cut-off FOCUS_WR", n_cw, 7);
        expect_int("case 6: write address", cw_addr_last, 6'h23);
        expect_int("case 6: cancels", n_cancel, 1);
        expect_drained("case 6");

        // Verdict
        if (errors != 0) begin
            $fatal(1, "tb_cmd_decode FAIL: %0d errors", errors);
        end
        $display("tb_cmd_decode PASS: 6 directed cases checked");
        $finish;
    end

endmodule
