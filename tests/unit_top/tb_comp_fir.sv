// ============================================================================
// tb_comp_fir.sv: unit testbench of comp_fir
// ============================================================================
`timescale 1ps/1ps
`include "rxbf_defs.vh"

module tb_comp_fir;

    `include "fir_count.vh"

    localparam NB = `RXBF_NUM_BEAMS;
    localparam N_LINES = 4;

    reg          clk;
    reg          rst_n;
    reg          u_valid;
    reg  [3:0]   u_beam;
    reg  [15:0]  u_data;
    reg          u_k0;
    reg          u_klast;
    reg  [5:0]   u_kk;
    reg          u_kbig;
    reg  [2:0]   u_zone;
    reg          u_bank;
    reg          cw_req;
    reg  [5:0]   cw_addr;
    reg  [255:0] cw_data;
    wire         cw_done;
    wire         y_valid;
    wire [15:0]  y_data;
    wire [3:0]   y_beam;
    wire         y_last;
    wire         y_first;
    wire         line_done;
    wire         line_done_bank;

    reg  [261:0] cw_first [0:FIR_CW_N-1];
    reg  [267:0] cw_line  [0:FIR_CWL_N-1];
    reg  [33:0]  stim     [0:FIR_IN_N-1];
    reg  [22:0]  expv     [0:FIR_EXP_N-1];
    string       vec;
    integer      errors;
    integer      n_out;
    integer      n_done;
    integer      i;
    integer      b;
    integer      line;
    integer      last_out_cycle;
    integer      cycle;
    integer      writes_done;
    reg          writes_go;

    comp_fir dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .u_valid        (u_valid),
        .u_beam         (u_beam),
        .u_data         (u_data),
        .u_k0           (u_k0),
        .u_klast        (u_klast),
        .u_kk           (u_kk),
        .u_kbig         (u_kbig),
        .u_zone         (u_zone),
        .u_bank         (u_bank),
        .cw_req         (cw_req),
        .cw_addr        (cw_addr),
        .cw_data        (cw_data),
        .cw_done        (cw_done),
        .y_valid        (y_valid),
        .y_data         (y_data),
        .y_beam         (y_beam),
        .y_last         (y_last),
        .y_first        (y_first),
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

    // Cycle count
    always @(posedge clk) begin
        cycle = cycle + 1;
    end

    // Output checker
    always @(posedge clk) begin
        if (rst_n && y_valid) begin
            if (n_out >= FIR_EXP_N) begin
                $display("ERROR fir: output %0d beyond the %0d expected", n_out, FIR_EXP_N);
                errors = errors + 1;
            end else begin
                // Output against the model
                if ({y_first, y_last, y_beam, y_data} !== expv[n_out][21:0]) begin
                    $display("ERROR fir: output %0d got y=%0d beam=%0d last=%0d first=%0d, expected y=%0d beam=%0d last=%0d first=%0d",
                             n_out, $signed(y_data), y_beam, y_last, y_first,
                             $signed(expv[n_out][15:0]), expv[n_out][19:16], expv[n_out][20], expv[n_out][21]);
                    errors = errors + 1;
                end

                // Output spacing
                if (!expv[n_out][21] && (cycle - last_out_cycle != ((expv[n_out][19:16] == 0) ? (64 - 8 * (NB - 1)) : 8))) begin
                    $display("ERROR fir: output %0d came %0d cycles after the previous one", n_out, cycle - last_out_cycle);
                    errors = errors + 1;
                end

                // line_done and its bank
                if (line_done !== (expv[n_out][20] && (expv[n_out][19:16] == NB - 1))) begin
                    $display("ERROR fir: line_done=%0d at output %0d", line_done, n_out);
                    errors = errors + 1;
                end
                if (line_done && (line_done_bank !== expv[n_out][22])) begin
                    $display("ERROR fir: line_done_bank=%0d at output %0d", line_done_bank, n_out);
                    errors = errors + 1;
                end
            end
            last_out_cycle = cycle;
            n_out = n_out + 1;
        end
        if (rst_n && line_done) begin
            n_done = n_done + 1;
        end
    end

    // One coefficient write
    task automatic coef_write(input [5:0] addr, input [255:0] word);
        begin
            cw_req  = 1'b1;
            cw_addr = addr;
            cw_data = word;
            // Inputs change, and outputs are sampled, at falling edges.
            @(negedge clk);
            while (!cw_done) begin
                @(negedge clk);
            end
            @(negedge clk);
            cw_req  = 1'b0;
            cw_addr = 6'h2A;
            cw_data = {8{32'hDEADBEEF}};
            @(negedge clk);
        end
    endtask

    // One sample of a k
    task automatic drive_sample(input [33:0] w);
        begin
            u_valid = 1'b1;
            u_data  = w[15:0];
            u_beam  = w[19:16];
            u_k0    = w[20];
            u_klast = w[21];
            u_kk    = w[27:22];
            u_kbig  = w[28];
            u_zone  = w[31:29];
            u_bank  = w[32];
            @(negedge clk);
        end
    endtask

    // Idle cycles
    task automatic idle(input integer cycles);
        begin
            u_valid = 1'b0;
            u_beam  = 4'd0;
            u_data  = 16'h1234;
            repeat (cycles) @(negedge clk);
        end
    endtask

    // The coefficient writes of a line are started by the driver in its
    // second k.
    initial begin
        writes_done = 0;
        forever begin
            @(negedge clk);
            if (writes_go) begin
                for (integer w = 0; w < FIR_CWL_N; w = w + 1) begin
                    if (cw_line[w][267:264] == line[3:0]) begin
                        coef_write(cw_line[w][261:256], cw_line[w][255:0]);
                        writes_done = writes_done + 1;
                    end
                end
                writes_go = 1'b0;
            end
        end
    end

    initial begin
        // Vectors
        if (!$value$plusargs("vec=%s", vec)) begin
            vec = "build/unit_top/vec";
        end
        $readmemh({vec, "/fir_cw.hex"}, cw_first);
        $readmemh({vec, "/fir_cw_line.hex"}, cw_line);
        $readmemh({vec, "/fir_in.hex"}, stim);
        $readmemh({vec, "/fir_exp.hex"}, expv);

        // Reset
        errors         = 0;
        n_out          = 0;
        n_done         = 0;
        cycle          = 0;
        last_out_cycle = 0;
        line           = -1;
        writes_go      = 1'b0;
        rst_n          = 1'b0;
        u_valid        = 1'b0;
        u_beam         = 4'd0;
        cw_req         = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        idle(3);

        // First coefficient load
        for (i = 0; i < FIR_CW_N; i = i + 1) begin
            coef_write(cw_first[i][261:256], cw_first[i][255:0]);
        end
        idle(7);

        // Lines, one k every 64 cycles
        i = 0;
        while (i < FIR_IN_N) begin
            if (stim[i][33]) begin
                line = line + 1;
                // Lines 1 and 2, counted from 0, start after a gap, and line 3
                // follows line 2 at the shortest spacing.
                if (line == 1 || line == 2) begin
                    idle(64 * 3);
                end
            end
            if (!stim[i][33] && stim[i - 1][33]) begin
                writes_go = 1'b1;
            end
            for (b = 0; b < NB; b = b + 1) begin
                drive_sample(stim[i]);
                i = i + 1;
            end
            idle(64 - NB);
        end

        // Verdict
        idle(200);
        if (n_out != FIR_EXP_N) begin
            $display("ERROR fir: %0d outputs, expected %0d", n_out, FIR_EXP_N);
            errors = errors + 1;
        end
        if (n_done != N_LINES) begin
            $display("ERROR fir: %0d line_done pulses, expected %0d", n_done, N_LINES);
            errors = errors + 1;
        end
        if (writes_done != FIR_CWL_N) begin
            $display("ERROR fir: %0d coefficient writes during lines, expected %0d", writes_done, FIR_CWL_N);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "tb_comp_fir FAIL: %0d errors", errors);
        end
        $display("tb_comp_fir PASS: %0d outputs of %0d lines checked", n_out, N_LINES);
        $finish;
    end

endmodule
