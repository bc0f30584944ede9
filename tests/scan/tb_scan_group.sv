// ============================================================================
// tb_scan_group.sv: scan flush bench of the partition netlist
// ============================================================================
`timescale 1ns / 1ps

module tb_scan_group;
    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 4096;

    logic clk_core = 1'b0;
    logic [CHAINS-1:0] scan_in = '0;
    wire [CHAINS-1:0] scan_out;
    wire grp_valid;
    wire [3:0] grp_beam;
    wire [16:0] grp_sum;

    // Partition in shift mode, resets inactive
    rxbf_group dut (
        .afe_data   (32'd0),
        .afe_strobe (1'b0),
        .clk_core   (clk_core),
        .ctl_origin (11'd0),
        .ctl_run    (1'b0),
        .ctl_start  (1'b0),
        .ctl_zone   (3'd0),
        .grp_beam   (grp_beam),
        .grp_sum    (grp_sum),
        .grp_valid  (grp_valid),
        .rst_core_n (1'b1),
        .scan_en    (1'b1),
        .scan_in    (scan_in),
        .scan_out   (scan_out),
        .tbl_addr   (6'd0),
        .tbl_beat   (3'd0),
        .tbl_data   (32'd0),
        .tbl_table  (1'b0),
        .tbl_valid  (1'b0),
        .test_mode  (1'b1)
    );

    // Clock at 10 ns
    always #5 clk_core = ~clk_core;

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
        $display("tb_scan_group: %0d shift cycles recorded", cycles);
        $finish;
    end
endmodule
