// ============================================================================
// tb_out_stage.sv: unit testbench of out_stage
// ============================================================================
`timescale 1ps/1ps
`include "rxbf_defs.vh"

module tb_out_stage;

    `include "out_count.vh"

    localparam NB = `RXBF_NUM_BEAMS;
    localparam P_HIGH   = 0;
    localparam P_ALT    = 1;
    localparam P_011    = 2;
    localparam P_1000   = 3;
    localparam P_RANDOM = 4;
    localparam P_LOW    = 5;
    localparam P_COUNT  = 6;

    reg         clk;
    reg         rst_n;
    reg         arst_n;
    reg         in_valid;
    reg  [15:0] in_data;
    reg  [3:0]  in_beam;
    reg         in_last;
    reg         in_first;
    reg         beam_ready;
    wire [15:0] beam_data;
    wire [3:0]  beam_index;
    wire        beam_last;
    wire        beam_valid;

    reg  [21:0] stim  [0:OUT_IN_N-1];
    reg  [23:0] stall [0:OUT_STALL_N-1];
    reg  [20:0] expq  [0:1023];
    integer     exp_n;
    integer     taken;
    integer     errors;
    integer     pattern;
    integer     cycle;
    integer     last_take_cycle;
    integer     i;
    integer     j;
    integer     k;
    integer     p;
    integer     n_lines;
    integer     n_samples;
    integer     n_offered;
    integer     n_cases;
    integer     take_target;
    reg         hold_q;
    reg         spacing;
    reg  [21:0] port_q;
    string      vec;

    out_stage dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .arst_n     (arst_n),
        .in_valid   (in_valid),
        .in_data    (in_data),
        .in_beam    (in_beam),
        .in_last    (in_last),
        .in_first   (in_first),
        .beam_data  (beam_data),
        .beam_index (beam_index),
        .beam_last  (beam_last),
        .beam_valid (beam_valid),
        .beam_ready (beam_ready)
    );

    // 941 ps clock
    initial begin
        clk = 1'b0;
        forever begin
            #471 clk = 1'b1;
            #470 clk = 1'b0;
        end
    end

    // Port checker
    always @(posedge clk) begin
        cycle = cycle + 1;
        if (rst_n) begin
            if (hold_q && ({beam_valid, beam_last, beam_index, beam_data} !== port_q)) begin
                $display("ERROR out: port changed while a sample was offered and not taken (cycle %0d)", cycle);
                errors = errors + 1;
            end

            // Unknown valid
            if (beam_valid === 1'bx) begin
                $display("ERROR out: beam_valid unknown (cycle %0d)", cycle);
                errors = errors + 1;
            end

            // Transfer, in order and spaced
            if (beam_valid && beam_ready) begin
                if (taken >= exp_n) begin
                    $display("ERROR out: sample %h taken beyond the %0d expected", {beam_last, beam_index, beam_data}, exp_n);
                    errors = errors + 1;
                end else if ({beam_last, beam_index, beam_data} !== expq[taken]) begin
                    $display("ERROR out: sample %0d taken %h, expected %h", taken, {beam_last, beam_index, beam_data}, expq[taken]);
                    errors = errors + 1;
                end
                if (spacing && pattern == P_HIGH && taken > 0 && !expq[taken - 1][20] && (cycle - last_take_cycle != 8)) begin
                    $display("ERROR out: with ready high, sample %0d left %0d cycles after the previous one", taken, cycle - last_take_cycle);
                    errors = errors + 1;
                end
                taken = taken + 1;
                last_take_cycle = cycle;
            end
            hold_q = beam_valid && !beam_ready;
            port_q = {beam_valid, beam_last, beam_index, beam_data};
        end
    end

    // beam_ready by pattern, at falling edges
    always @(negedge clk) begin
        case (pattern)
            P_HIGH:   beam_ready = 1'b1;
            P_ALT:    beam_ready = (cycle % 2) == 0;
            P_011:    beam_ready = (cycle % 3) != 0;
            P_1000:   beam_ready = (cycle % 4) == 0;
            P_RANDOM: beam_ready = $urandom_range(1, 0) == 1;
            P_COUNT:  beam_ready = taken < take_target;
            default:  beam_ready = 1'b0;
        endcase
    end

    // One sample, then seven idle cycles
    task automatic send(input [21:0] w);
        begin
            in_valid = 1'b1;
            in_data  = w[15:0];
            in_beam  = w[19:16];
            in_last  = w[20];
            in_first = w[21];
            @(negedge clk);
            in_valid = 1'b0;
            in_data  = 16'hDEAD;
            in_first = 1'b0;
            repeat (7) @(negedge clk);
        end
    endtask

    task automatic wait_cycles(input integer n);
        begin
            repeat (n) @(negedge clk);
        end
    endtask

    task automatic check_all_taken(input string what);
        begin
            if (taken != exp_n) begin
                $display("ERROR out: %s: %0d samples taken, %0d expected", what, taken, exp_n);
                errors = errors + 1;
            end
            if (beam_valid) begin
                $display("ERROR out: %s: a sample is still offered", what);
                errors = errors + 1;
            end
        end
    endtask

    initial begin
        // Vectors
        if (!$value$plusargs("vec=%s", vec)) begin
            vec = "build/unit_top/vec";
        end
        $readmemh({vec, "/out_in.hex"}, stim);
        $readmemh({vec, "/out_stall.hex"}, stall);

        // Reset
        errors          = 0;
        cycle           = 0;
        taken           = 0;
        exp_n           = 0;
        last_take_cycle = 0;
        take_target     = 0;
        hold_q          = 1'b0;
        spacing         = 1'b1;
        pattern         = P_LOW;
        in_valid        = 1'b0;
        in_first        = 1'b0;
        in_last         = 1'b0;
        in_beam         = 4'd0;
        in_data         = 16'd0;
        rst_n           = 1'b0;
        arst_n          = 1'b0;
        wait_cycles(3);
        arst_n = 1'b1;
        wait_cycles(1);
        rst_n = 1'b1;
        wait_cycles(3);

        // Free flow under five ready patterns. No queue fills at these rates,
        // so every sample must be taken exactly once and in order.
        for (p = P_HIGH; p <= P_RANDOM; p = p + 1) begin
            pattern = p;
            taken   = 0;
            exp_n   = 0;
            for (i = 0; i < OUT_IN_N; i = i + 1) begin
                expq[exp_n] = stim[i][20:0];
                exp_n = exp_n + 1;
            end
            for (i = 0; i < OUT_IN_N; i = i + 1) begin
                if (stim[i][21] && i != 0) begin
                    wait_cycles(100);
                end
                send(stim[i]);
            end
            wait_cycles(60);
            check_all_taken("free flow");
        end

        // Full stalls. The queue drains at one sample every two cycles.
        spacing = 1'b0;
        n_cases = 0;
        i = 0;
        while (i < OUT_STALL_N) begin
            n_lines = stall[i][15:0];
            i = i + 1;
            pattern = P_LOW;
            taken   = 0;
            exp_n   = 0;

            // The expected samples follow the lines in the file and are loaded
            // first.
            j = i;
            repeat (n_lines) begin
                j = j + stall[j][15:0] + 2;
            end
            n_offered = stall[j][15:0];
            for (k = 1; k <= n_offered; k = k + 1) begin
                expq[exp_n] = stall[j + k][20:0];
                exp_n = exp_n + 1;
            end
            wait_cycles(2);

            // Lines under a stall, each followed by its drain
            for (j = 0; j < n_lines; j = j + 1) begin
                n_samples = stall[i][15:0];
                i = i + 1;
                repeat (n_samples) begin
                    send(stall[i][21:0]);
                    i = i + 1;
                end
                wait_cycles(100);
                take_target = taken + stall[i][15:0];
                i = i + 1;
                pattern = P_COUNT;
                wait_cycles(60);
                pattern = P_LOW;
            end

            // Drain the rest
            i = i + 1 + n_offered;
            pattern = P_HIGH;
            wait_cycles(120);
            check_all_taken("full stall");
            n_cases = n_cases + 1;
        end

        // Verdict
        if (errors != 0) begin
            $fatal(1, "tb_out_stage FAIL: %0d errors", errors);
        end
        $display("tb_out_stage PASS: 5 ready patterns and %0d stall cases checked", n_cases);
        $finish;
    end

endmodule
