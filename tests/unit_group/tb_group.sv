// ============================================================================
// tb_group.sv: unit testbench of rxbf_group
// ============================================================================
`timescale 1ps / 1ps
`include "rxbf_defs.vh"

module tb_group;

    localparam int NB = `RXBF_NUM_BEAMS;
    localparam int MAXF = 8192;

    // ------------------------------------------------------------------------
    // Partition and clock
    // ------------------------------------------------------------------------
    logic        clk_core = 1'b0;
    logic        rst_core_n = 1'b0;
    logic [31:0] afe_data = '0;
    logic        afe_strobe = 1'b0;
    logic        ctl_start = 1'b0;
    logic        ctl_run = 1'b0;
    logic [2:0]  ctl_zone = '0;
    logic [10:0] ctl_origin = '0;
    logic        tbl_valid = 1'b0;
    logic        tbl_table = 1'b0;
    logic [5:0]  tbl_addr = '0;
    logic [2:0]  tbl_beat = '0;
    logic [31:0] tbl_data = '0;
    wire         grp_valid;
    wire  [3:0]  grp_beam;
    wire  [16:0] grp_sum;
    wire  [7:0]  scan_out;

    // 941 ps clock
    always begin
        #470 clk_core = 1'b1;
        #471 clk_core = 1'b0;
    end

    rxbf_group dut (
        .clk_core   (clk_core),
        .rst_core_n (rst_core_n),
        .afe_data   (afe_data),
        .afe_strobe (afe_strobe),
        .ctl_start  (ctl_start),
        .ctl_run    (ctl_run),
        .ctl_zone   (ctl_zone),
        .ctl_origin (ctl_origin),
        .tbl_valid  (tbl_valid),
        .tbl_table  (tbl_table),
        .tbl_addr   (tbl_addr),
        .tbl_beat   (tbl_beat),
        .tbl_data   (tbl_data),
        .grp_valid  (grp_valid),
        .grp_beam   (grp_beam),
        .grp_sum    (grp_sum),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (8'd0),
        .scan_out   (scan_out)
    );

    // ------------------------------------------------------------------------
    // Vectors and checks
    // ------------------------------------------------------------------------
    logic [319:0] stim [0:MAXF-1];
    logic [143:0] expv [0:MAXF-1];
    logic [31:0]  meta [0:0];

    int nframes;
    int errors = 0;
    int checked = 0;
    int frames_due = 0;
    int frames_seen = 0;
    int cur_fr = -1;          // frame of the cycle now running, -1 for none
    int cnt_fr = -1;          // frame whose outputs are being counted
    int cnt = 0;              // group sums seen in frame cnt_fr
    int last_valid_cyc = 0;
    longint cyc = 0;
    string dir;
    string case_name;

    task automatic fail(input string msg);
        errors++;
        if (errors <= 20) begin
            $display("ERROR cycle %0d frame %0d: %s", cyc, cur_fr, msg);
        end
    endtask

    // Close the frame count
    task automatic close_frame();
        if (cnt_fr >= 0) begin
            if (expv[cnt_fr][0]) begin
                if (cnt != NB) begin
                    fail($sformatf("frame %0d: %0d group sums, expected %0d", cnt_fr, cnt, NB));
                end else begin
                    frames_seen++;
                end
            end
        end
        cnt = 0;
    endtask

    // Check the running cycle
    task automatic check_cycle();
        logic [16:0] want;
        if (cur_fr != cnt_fr) begin
            close_frame();
            cnt_fr = cur_fr;
        end

        // The outputs are judged from the fourth cycle on, because the reset
        // acts through two pin registers and the output register.
        if (cyc < 4) begin
            return;
        end

        // Unknown values
        if ($isunknown(grp_valid)) begin
            fail("grp_valid is unknown");
            return;
        end
        if (!grp_valid) begin
            return;
        end
        if ($isunknown(grp_beam) || $isunknown(grp_sum)) begin
            fail("grp_beam or grp_sum unknown while grp_valid is high");
            return;
        end

        // Frame and order
        if (cur_fr < 0 || !expv[cur_fr][0]) begin
            fail($sformatf("group sum in a frame without one due (beam %0d, sum %0d)", grp_beam, $signed(grp_sum)));
            return;
        end
        if (cnt > 0 && last_valid_cyc != cyc - 1) begin
            fail("group sums of one frame not in consecutive cycles");
        end
        last_valid_cyc = cyc;
        if (cnt >= NB) begin
            fail("more than NB group sums in one frame");
            return;
        end
        if (grp_beam != cnt) begin
            fail($sformatf("grp_beam %0d, expected %0d", grp_beam, cnt));
        end

        // Sum against the model
        want = expv[cur_fr][1 + 17 * cnt +: 17];
        if (grp_sum !== want) begin
            fail($sformatf("beam %0d: grp_sum %0d, model %0d", cnt, $signed(grp_sum), $signed(want)));
        end
        checked++;
        cnt++;
    endtask

    // One clock edge. The outputs of the new cycle (frame next_fr) are checked
    // 1 ps after it, and the caller then sets the inputs for the next edge.
    task automatic tick(input int next_fr);
        @(posedge clk_core);
        #1;
        cyc++;
        cur_fr = next_fr;
        check_cycle();
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------
    initial begin
        logic [319:0] rec;

        // Vectors
        if (!$value$plusargs("dir=%s", dir)) begin
            $fatal(1, "tb_group: +dir=FOLDER with stim.hex, exp.hex and meta.hex is required");
        end
        if (!$value$plusargs("case=%s", case_name)) begin
            case_name = dir;
        end
        $readmemh({dir, "/meta.hex"}, meta);
        nframes = meta[0];
        if (nframes <= 0 || nframes > MAXF) begin
            $fatal(1, "tb_group: bad frame count %0d in %s/meta.hex", nframes, dir);
        end
        $readmemh({dir, "/stim.hex"}, stim);
        $readmemh({dir, "/exp.hex"}, expv);
        for (int i = 0; i < nframes; i++) begin
            if ($isunknown(stim[i]) || $isunknown(expv[i])) begin
                $fatal(1, "tb_group: record %0d of the vectors is missing", i);
            end
            if (expv[i][0]) begin
                frames_due++;
            end
        end

        // Frames
        repeat (10) tick(-1);
        for (int n = 0; n < nframes; n++) begin
            rec = stim[n];

            // First release or core reset
            if (rec[312] || n == 0) begin
                if (n != 0) begin
                    rst_core_n = 1'b0;
                    ctl_start = 1'b0;
                    ctl_run = 1'b0;
                    repeat (8) tick(-1);
                end
                rst_core_n = 1'b1;
                repeat (20) tick(-1);
            end

            // Cycle T_n carries the strobe with sample n and still belongs to
            // the previous frame. tick() names the frame of the cycle that
            // begins at its edge.
            afe_strobe = 1'b1;
            afe_data = rec[31:0];
            tick(n);

            // Cycle T_n + 1 (frame cycle 0)
            afe_strobe = 1'b0;
            afe_data = $urandom;
            tick(n);

            // Cycles T_n + 2 to T_n + 16
            for (int k = 2; k <= 16; k++) begin
                afe_data = $urandom;

                // Line control
                if (k == 2) begin
                    ctl_start = rec[32];
                    ctl_run = rec[33];
                    ctl_zone = rec[36:34];
                    // ctl_origin is read only in a start frame, so it
                    // carries a random value in the others.
                    ctl_origin = rec[32] ? rec[47:37] : 11'($urandom);
                end

                // Table write beats
                if (rec[48] && k <= 9) begin
                    tbl_valid = 1'b1;
                    tbl_table = rec[49];
                    tbl_addr = rec[55:50];
                    tbl_beat = 3'(k - 2);
                    tbl_data = rec[56 + 32 * (k - 2) +: 32];
                end else begin
                    tbl_valid = 1'b0;
                    tbl_data = $urandom;
                end

                if (k < 16) begin
                    tick(n);
                end
            end
        end

        // One more frame, then the verdict
        repeat (17) tick(-1);
        close_frame();
        if (frames_seen != frames_due) begin
            fail($sformatf("%0d of %0d frames of group sums arrived", frames_seen, frames_due));
        end
        if (checked == 0) begin
            fail("no group sum was checked");
        end
        if (errors == 0) begin
            $display("UNIT_GROUP PASS case=%s NB=%0d frames=%0d group_sums=%0d", case_name, NB, nframes, checked);
            $finish;
        end else begin
            $display("UNIT_GROUP FAIL case=%s NB=%0d errors=%0d group_sums_checked=%0d", case_name, NB, errors, checked);
            $fatal(1, "tb_group: %0d errors", errors);
        end
    end

endmodule
