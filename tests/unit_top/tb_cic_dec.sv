// ============================================================================
// tb_cic_dec.sv: unit testbench of cic_dec
// ============================================================================
`timescale 1ps/1ps
`include "rxbf_defs.vh"

module tb_cic_dec;

    `include "cic_count.vh"

    localparam NB = `RXBF_NUM_BEAMS;

    reg         clk;
    reg         rst_n;
    reg         in_valid;
    reg  [3:0]  in_beam;
    reg  [18:0] in_data;
    reg         in_first;
    reg         in_comb;
    reg         in_k0;
    reg         in_klast;
    reg  [5:0]  in_kk;
    reg         in_kbig;
    reg  [2:0]  in_zone;
    reg         in_bank;
    wire        u_valid;
    wire [3:0]  u_beam;
    wire [15:0] u_data;
    wire        u_k0;
    wire        u_klast;
    wire [5:0]  u_kk;
    wire        u_kbig;
    wire [2:0]  u_zone;
    wire        u_bank;

    reg  [39:0] stim [0:CIC_IN_N-1];
    reg  [35:0] expv [0:CIC_EXP_N-1];
    string      vec;
    integer     n_out;
    integer     errors;
    integer     i;
    integer     c;

    cic_dec dut (
        .clk      (clk),
        .rst_n    (rst_n),
        .in_valid (in_valid),
        .in_beam  (in_beam),
        .in_data  (in_data),
        .in_first (in_first),
        .in_comb  (in_comb),
        .in_k0    (in_k0),
        .in_klast (in_klast),
        .in_kk    (in_kk),
        .in_kbig  (in_kbig),
        .in_zone  (in_zone),
        .in_bank  (in_bank),
        .u_valid  (u_valid),
        .u_beam   (u_beam),
        .u_data   (u_data),
        .u_k0     (u_k0),
        .u_klast  (u_klast),
        .u_kk     (u_kk),
        .u_kbig   (u_kbig),
        .u_zone   (u_zone),
        .u_bank   (u_bank)
    );

    // 941 ps clock
    initial begin
        clk = 1'b0;
        forever begin
            #471 clk = 1'b1;
            #470 clk = 1'b0;
        end
    end

    // Output checker
    always @(posedge clk) begin
        if (rst_n && u_valid) begin
            if (n_out >= CIC_EXP_N) begin
                $display("ERROR cic: output %0d beyond the %0d expected", n_out, CIC_EXP_N);
                errors = errors + 1;
            end else if ({u_bank, u_zone, u_kbig, u_kk, u_klast, u_k0, u_beam, u_data} !== expv[n_out][32:0]) begin
                $display("ERROR cic: output %0d got u=%0d beam=%0d tag=%h, expected u=%0d beam=%0d tag=%h",
                         n_out, $signed(u_data), u_beam, {u_bank, u_zone, u_kbig, u_kk, u_klast, u_k0},
                         $signed(expv[n_out][15:0]), expv[n_out][19:16], expv[n_out][32:20]);
                errors = errors + 1;
            end
            n_out = n_out + 1;
        end
    end

    // One beat of a frame
    task automatic drive_beat(input [39:0] w);
        begin
            in_valid = 1'b1;
            in_data  = w[18:0];
            in_beam  = w[22:19];
            in_first = w[23];
            in_comb  = w[24];
            in_k0    = w[25];
            in_klast = w[26];
            in_kk    = w[32:27];
            in_kbig  = w[33];
            in_zone  = w[36:34];
            in_bank  = w[37];
            @(negedge clk);
        end
    endtask

    // Idle cycles
    task automatic idle(input integer cycles);
        begin
            in_valid = 1'b0;
            in_data  = 19'h5A5A5;
            repeat (cycles) @(negedge clk);
        end
    endtask

    initial begin
        // Vectors
        if (!$value$plusargs("vec=%s", vec)) begin
            vec = "build/unit_top/vec";
        end
        $readmemh({vec, "/cic_in.hex"}, stim);
        $readmemh({vec, "/cic_exp.hex"}, expv);

        // Reset
        errors   = 0;
        n_out    = 0;
        rst_n    = 1'b0;
        in_valid = 1'b0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        idle(5);

        // Frames of NB beats
        i = 0;
        while (i < CIC_IN_N) begin
            if (stim[i][23] && i != 0) begin
                idle(16 * 10);
            end
            for (c = 0; c < NB; c = c + 1) begin
                drive_beat(stim[i]);
                i = i + 1;
            end
            idle(16 - NB);
        end

        // Verdict
        idle(40);
        if (n_out != CIC_EXP_N) begin
            $display("ERROR cic: %0d outputs, expected %0d", n_out, CIC_EXP_N);
            errors = errors + 1;
        end
        if (errors != 0) begin
            $fatal(1, "tb_cic_dec FAIL: %0d errors", errors);
        end
        $display("tb_cic_dec PASS: %0d outputs checked", n_out);
        $finish;
    end

endmodule
