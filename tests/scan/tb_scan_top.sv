// ============================================================================
// tb_scan_top.sv: scan flush bench of the top netlist
// ============================================================================
`timescale 1ns / 1ps

module tb_scan_top;
    localparam int CHAINS = 40;
    localparam int MAX_CYCLES = 4096;

    logic clk_core = 1'b0;
    logic clk_seq = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire [15:0] beam_data;
    wire [3:0] beam_index;
    wire beam_last;
    wire beam_valid;
    wire cmd_ready;

    // Top in shift mode, resets inactive
    rxbf_top dut (
        .afe_data   (128'd0),
        .afe_strobe (1'b0),
        .beam_data  (beam_data),
        .beam_index (beam_index),
        .beam_last  (beam_last),
        .beam_ready (1'b0),
        .beam_valid (beam_valid),
        .clk_core   (clk_core),
        .clk_seq    (clk_seq),
        .cmd_data   (32'd0),
        .cmd_ready  (cmd_ready),
        .cmd_valid  (1'b0),
        .rst_core_n (1'b1),
        .rst_seq_n  (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .test_mode  (1'b1)
    );

    // Both clocks at 10 ns, in phase
    // No chain mixes the two clocks, so they may run in phase.
    always #5 clk_core = ~clk_core;
    always #5 clk_seq = ~clk_seq;

    // Pattern and output files
    logic [CHAINS-1:0] pattern [0:MAX_CYCLES-1];
    string pattern_file;
    string out_file;
    int cycles;
    int out;

    initial begin
        if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "no +pattern=FILE");
        if (!$value$plusargs("out=%s", out_file)) $fatal(1, "no +out=FILE");
        if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles=N");
        if (cycles < 1 || cycles > MAX_CYCLES) $fatal(1, "cycles %0d out of range", cycles);
        $readmemb(pattern_file, pattern, 0, cycles - 1);
        out = $fopen(out_file, "w");
        if (out == 0) $fatal(1, "cannot write %s", out_file);
        // At each falling edge scan_out is recorded before the next pattern
        // word is applied, so the rising edge after it shifts that word in.
        for (int n = 0; n < cycles; n++) begin
            @(negedge clk_core);
            $fwrite(out, "%b\n", scan_out);
            scan_in = pattern[n];
        end
        $fclose(out);
        $display("tb_scan_top: %0d shift cycles recorded", cycles);
        $finish;
    end
endmodule
