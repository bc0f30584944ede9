// ============================================================================
// rxbf_tb.sv: chip testbench of rxbf_top
// ============================================================================
`timescale 1ns/100fs

`include "rxbf_defs.vh"

module rxbf_tb;

  localparam int NB = `RXBF_NUM_BEAMS;
  localparam int MAX_AFE = 4096;
  localparam int MAX_CMD = 4096;
  localparam int MAX_LINES = 256;
  localparam int MAX_EXP = 65536;
  localparam int MAX_EV = 256;
  localparam int MAX_ERRORS_SHOWN = 25;
  localparam int FORMAT = 1;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------
  logic         clk_core = 1'b0;
  logic         clk_seq = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_seq_n = 1'b0;
  logic [127:0] afe_data = '0;
  logic         afe_strobe = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_valid_sender = 1'b0;
  wire          cmd_valid;
  wire          cmd_ready;
  wire  [15:0]  beam_data;
  wire  [3:0]   beam_index;
  wire          beam_last;
  wire          beam_valid;
  logic         beam_ready = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  wire  [39:0]  scan_out;

  // rst_seq_n clears the valid of the sender, which sits in the clk_seq domain.
  assign cmd_valid = cmd_valid_sender & rst_seq_n;

  rxbf_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_seq    (clk_seq),
    .rst_seq_n  (rst_seq_n),
    .afe_data   (afe_data),
    .afe_strobe (afe_strobe),
    .cmd_data   (cmd_data),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .beam_data  (beam_data),
    .beam_index (beam_index),
    .beam_last  (beam_last),
    .beam_valid (beam_valid),
    .beam_ready (beam_ready),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // --------------------------------------------------------------------------
  // Case data
  // --------------------------------------------------------------------------
  logic [127:0] afe_mem  [0:MAX_AFE-1];
  logic [95:0]  cmd_mem  [0:MAX_CMD-1];
  logic [511:0] line_mem [0:MAX_LINES-1];
  logic [23:0]  exp_mem  [0:MAX_EXP-1];
  logic [191:0] ev_mem   [0:MAX_EV-1];
  logic [31:0]  meta     [0:15];

  string run_name = "";
  string case_dir = "";
  real   period_ns = 0.941;
  int    n_afe = 0;
  int    n_cmd = 0;
  int    n_lines = 0;
  int    n_exp = 0;
  int    n_ev = 0;
  int    end_frame = 0;
  int    figures = 0;
  int    pipe_max = 0;
  int    release0 = 0;
  int    seq_release0 = 0;
  int    loaded = 0;

  // Events by kind
  int    rst_kind  [0:MAX_EV-1];   // 1 core, 2 seq
  int    rst_trig  [0:MAX_EV-1];   // 0 frame, 1 after a command word
  int    rst_value [0:MAX_EV-1];
  int    rst_rel   [0:MAX_EV-1];
  int    rst_cycle [0:MAX_EV-1];
  int    rst_j0    [0:MAX_EV-1];
  int    n_rst = 0;
  int    rdy_trig  [0:MAX_EV-1];   // 0 frame, 2 samples taken
  int    rdy_value [0:MAX_EV-1];
  int    rdy_pat   [0:MAX_EV-1];
  int    rdy_seed  [0:MAX_EV-1];
  int    n_rdy = 0;
  int    chk_from  [0:MAX_EV-1];
  int    chk_to    [0:MAX_EV-1];
  int    chk_seen  [0:MAX_EV-1];
  int    n_chk = 0;

  // --------------------------------------------------------------------------
  // Bench state
  // --------------------------------------------------------------------------
  longint edge_n = 0;
  int     epoch = 0;               // reset periods begun (core resets)
  int     j0 = 0;                  // global strobe index of sample 0 of this period
  int     errors = 0;
  int     finished = 0;
  int     words_done = 0;          // command words transferred or skipped
  int     xfer_frame [0:MAX_CMD-1];
  int     xfer_epoch [0:MAX_CMD-1];
  int     xfer_state [0:MAX_CMD-1];  // 0 not yet, 1 transferred, 2 skipped after rst_seq_n
  int     hold_headers = 0;
  int     seq_low_edges = 0;
  int     core_low_seq_edges = 0;
  int     core_low_edges = 0;
  int     seq_skip = 0;
  int     offered = -1;
  int     ready_x_armed = 0;

  // Transfers around core resets
  int     port_left = 0;           // payload words still due in the packet at the port
  int     rw_state = 0;            // 0 idle, 1 cmd_ready not yet fallen, 2 not yet risen, 3 next header due
  int     rw_edges = 0;
  int     rw_n = 0;
  int     rw_fall  [0:MAX_EV-1];   // edge after the assertion at which cmd_ready fell
  int     rw_last  [0:MAX_EV-1];   // word transferred at that edge, or -1
  int     rw_left  [0:MAX_EV-1];   // words of the interrupted packet still due then
  int     rw_first [0:MAX_EV-1];   // word transferred at the first edge with cmd_ready high again, or -1
  int     rw_next  [0:MAX_EV-1];   // first header after the interrupted packet, or -1

  // Expected output
  int     cl = 0;                  // line being received
  int     ci = 0;                  // its next sample
  logic [31:0] cmask = '0;         // candidates still in agreement
  logic [31:0] found [0:MAX_LINES-1];
  int     resolved [0:MAX_LINES-1];
  longint taken = 0;
  longint prev_take_edge = 0;
  longint first_edge [0:15];
  longint last_edge  [0:15];
  longint line_first_edge = 0;
  real    worst_msps = 1.0e9;
  int     msps_lines = 0;
  longint window_start_edge = 0;
  longint window_end_edge = 0;

  // Port checker
  int     hold_prev = 0;
  logic [20:0] held_word = '0;

  // beam_ready patterns
  int     rdy_i = 0;
  int     rdy_cur = 1;
  int     rdy_phase = 0;
  logic [31:0] rdy_lfsr = 32'h1;
  int     rdy_lows = 0;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------
  function automatic int fld(logic [511:0] rec, int i);
    return int'(rec[32*i +: 32]);
  endfunction

  function automatic int ev_field(logic [191:0] rec, int i);
    return int'(rec[32*i +: 32]);
  endfunction

  // Global frame of the cycle sampled at rising edge e. Frame 0 opens at edge
  // 17, the edge after the one that samples strobe 0.
  function automatic int gframe_of_edge(longint e);
    longint q;
    q = e - 17;
    if (q < 0) begin
      return -1 - int'((-q - 1) / 16);
    end
    return int'(q / 16);
  endfunction

  function automatic int gframe_now();
    return gframe_of_edge(edge_n + 1);
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= MAX_ERRORS_SHOWN) begin
      $display("ERROR at %0t ns, frame %0d: %s", $time, gframe_now(), what);
    end else if (errors == MAX_ERRORS_SHOWN + 1) begin
      $display("ERROR: more errors follow; not shown");
    end
  endtask

  // --------------------------------------------------------------------------
  // Case loading
  // --------------------------------------------------------------------------
  initial begin : load
    int seed;
    string test;

    // Run and case folder
    seed = 0;
    test = "";
    if (!$value$plusargs("test=%s", test)) begin
      $display("ERROR: no +test=<run>");
      $display("BENCH FAIL");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    run_name = test;
    if (test == "traffic") begin
      run_name = $sformatf("traffic_%0d", seed);
    end
    case_dir = {"tests/cases/", run_name, "/"};

    // Clear the memories
    for (int i = 0; i < 16; i++) begin
      meta[i] = '0;
    end
    for (int i = 0; i < MAX_AFE; i++) begin
      afe_mem[i] = '0;
    end
    for (int i = 0; i < MAX_LINES; i++) begin
      line_mem[i] = '0;
      found[i] = '0;
      resolved[i] = 0;
    end
    for (int i = 0; i < MAX_CMD; i++) begin
      cmd_mem[i] = '0;
      xfer_frame[i] = 0;
      xfer_epoch[i] = 0;
      xfer_state[i] = 0;
    end
    for (int i = 0; i < MAX_EV; i++) begin
      ev_mem[i] = '0;
    end
    for (int i = 0; i < MAX_EXP; i++) begin
      exp_mem[i] = '0;
    end
    for (int b = 0; b < 16; b++) begin
      first_edge[b] = 0;
      last_edge[b] = 0;
    end

    // Run header
    $readmemh({case_dir, "meta.hex"}, meta);
    n_afe = int'(meta[1]);
    n_cmd = int'(meta[2]);
    n_lines = int'(meta[3]);
    n_exp = int'(meta[4]);
    n_ev = int'(meta[5]);
    end_frame = int'(meta[6]);
    figures = int'(meta[7]);
    pipe_max = int'(meta[8]);
    release0 = int'(meta[9]);
    seq_release0 = int'(meta[10]);
    j0 = int'(meta[11]);
    test_mode = meta[13][0];
    if (int'(meta[12]) != FORMAT || int'(meta[0]) != NB) begin
      $display("ERROR: %smeta.hex is missing, of another format, or for NB = %0d (the RTL has %0d)",
               case_dir, int'(meta[0]), NB);
      $display("BENCH FAIL");
      $finish;
    end
    if (n_afe > MAX_AFE || n_cmd > MAX_CMD || n_lines > MAX_LINES || n_exp > MAX_EXP || n_ev > MAX_EV) begin
      $display("ERROR: run %s exceeds the bench's memories", run_name);
      $display("BENCH FAIL");
      $finish;
    end

    // Case files
    $readmemh({case_dir, "afe.hex"}, afe_mem, 0, n_afe - 1);
    $readmemh({case_dir, "cmd.hex"}, cmd_mem, 0, n_cmd - 1);
    if (n_lines > 0) begin
      $readmemh({case_dir, "lines.hex"}, line_mem, 0, n_lines - 1);
    end
    if (n_exp > 0) begin
      $readmemh({case_dir, "exp.hex"}, exp_mem, 0, n_exp - 1);
    end
    if (n_ev > 0) begin
      $readmemh({case_dir, "events.hex"}, ev_mem, 0, n_ev - 1);
    end

    // Split the events by kind
    for (int i = 0; i < n_ev; i++) begin
      case (ev_field(ev_mem[i], 0))
        1, 2: begin
          rst_kind[n_rst] = ev_field(ev_mem[i], 0);
          rst_trig[n_rst] = ev_field(ev_mem[i], 1);
          rst_value[n_rst] = ev_field(ev_mem[i], 2);
          rst_rel[n_rst] = ev_field(ev_mem[i], 3);
          rst_cycle[n_rst] = ev_field(ev_mem[i], 4);
          rst_j0[n_rst] = ev_field(ev_mem[i], 5);
          n_rst++;
        end
        3: begin
          rdy_trig[n_rdy] = ev_field(ev_mem[i], 1);
          rdy_value[n_rdy] = ev_field(ev_mem[i], 2);
          rdy_pat[n_rdy] = ev_field(ev_mem[i], 3);
          rdy_seed[n_rdy] = ev_field(ev_mem[i], 4);
          n_rdy++;
        end
        4: begin
          chk_from[n_chk] = ev_field(ev_mem[i], 2);
          chk_to[n_chk] = ev_field(ev_mem[i], 3);
          chk_seen[n_chk] = 0;
          n_chk++;
        end
        default: begin
          $display("ERROR: event %0d of %sevents.hex has an unknown kind", i, case_dir);
          $display("BENCH FAIL");
          $finish;
        end
      endcase
    end

    $display("run %s: %0d lines, %0d expected samples (all candidates), %0d command words, %0d events, %0d frames, period %0.4f ns",
             run_name, n_lines, n_exp, n_cmd, n_ev, end_frame, period_ns);
    loaded = 1;
  end

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------
  initial begin : core_clock
    real p;
    p = 0.941;
    void'($value$plusargs("period_ns=%f", p));
    forever begin
      #(p / 2.0);
      clk_core = ~clk_core;
    end
  end

  // clk_seq has a 5 ns period and rises at 1.7003 + 5m ns, which keeps its
  // edges off every clk_core edge.
  initial begin : seq_clock
    #1.7003;
    forever begin
      clk_seq = 1'b1;
      #2.5;
      clk_seq = 1'b0;
      #2.5;
    end
  end

  // Watchdog
  initial begin : watchdog
    wait (loaded == 1);
    #((real'(end_frame) + 64.0) * 16.0 * period_ns + 2000.0);
    $display("ERROR: watchdog: the run did not end by frame %0d", end_frame + 64);
    $display("BENCH FAIL");
    $finish;
  end

  // Edge count
  always @(posedge clk_core) begin
    edge_n <= edge_n + 1;
  end

  // --------------------------------------------------------------------------
  // AFE input
  // --------------------------------------------------------------------------
  // Strobe j, carrying afe_mem[j], is sampled at edge 16 (j + 1). The data
  // hold until the next strobe.
  always @(posedge clk_core) begin : afe_drive
    longint e;
    int j;
    e = edge_n + 1;
    if ((e + 1) % 16 == 0) begin
      j = int'((e + 1) / 16) - 1;
      afe_strobe <= 1'b1;
      afe_data <= (j >= 0 && j < n_afe) ? afe_mem[j] : '0;
    end else begin
      afe_strobe <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------
  // Falling edge after edge e
  task automatic wait_negedge_after(longint e);
    while (edge_n < e) begin
      @(negedge clk_core);
    end
  endtask

  initial begin : resets
    wait (loaded == 1);

    // Both resets are low from the start. rst_core_n is first sampled high at
    // edge 16 (R + 1) + 2, 14 cycles before strobe R + 1 (R is release0), and
    // rst_seq_n is released in frame seq_release0. Later core resets are
    // released the same way, in the frame that their event gives.
    fork
      begin
        wait_negedge_after(16 * (release0 + 1) + 1);
        rst_core_n = 1'b1;
      end
      begin
        wait (gframe_now() >= seq_release0);
        @(negedge clk_seq);
        rst_seq_n = 1'b1;
      end
    join

    // Reset events
    for (int i = 0; i < n_rst; i++) begin
      // Assertion
      if (rst_trig[i] == 1) begin
        wait (words_done > rst_value[i]);
        #0.3;
      end else begin
        wait_negedge_after(16 * (rst_value[i] + 1) + rst_cycle[i] - 1);
      end
      if (rst_kind[i] == 1) begin
        rst_core_n = 1'b0;
        hold_headers = 4;
        if (rw_state != 0) begin
          rw_n++;
        end
        if (rw_n < MAX_EV) begin
          rw_state = 1;
          rw_edges = 0;
          rw_fall[rw_n] = 0;
          rw_last[rw_n] = -1;
          rw_left[rw_n] = port_left;
          rw_first[rw_n] = -1;
          rw_next[rw_n] = -1;
        end
        $display("rst_core_n low at %0t ns, frame %0d", $time, gframe_now());
        wait_negedge_after(16 * (rst_rel[i] + 1) + 1);
        rst_core_n = 1'b1;
        epoch++;
        // The release is placed so that sample 0 is the strobe 14 cycles after
        // the rise, with no strobe in the 12 cycles in which it is uncertain.
        j0 = int'((16 * (rst_rel[i] + 1) + 2 + 12 + 15) / 16) - 1;
        if (j0 != rst_j0[i]) begin
          fail($sformatf("reset %0d: sample 0 is strobe %0d, the case files expect %0d", i, j0, rst_j0[i]));
        end
        $display("rst_core_n high at %0t ns; sample 0 of reset period %0d is strobe %0d", $time, epoch, j0);
      end else begin
        rst_seq_n = 1'b0;
        seq_skip = 1;
        $display("rst_seq_n low at %0t ns, frame %0d", $time, gframe_now());
        wait (gframe_now() >= rst_rel[i]);
        @(negedge clk_seq);
        rst_seq_n = 1'b1;
        $display("rst_seq_n high at %0t ns", $time);
      end
    end
  end

  // Lines cut by a core reset
  always @(negedge rst_core_n) begin : core_reset_cut
    if (loaded == 1 && edge_n > 0) begin
      while (cl < n_lines && fld(line_mem[cl], 8) == epoch) begin
        if (fld(line_mem[cl], 9) % 2 == 0) begin
          if (ci < fld(line_mem[cl], 7)) begin
            fail($sformatf("line %0d has %0d of its %0d samples when rst_core_n falls", cl, ci, fld(line_mem[cl], 7)));
          end
        end else if (ci > 0) begin
          $display("line %0d cut by the core reset after %0d of %0d samples", cl, ci, fld(line_mem[cl], 7));
        end
        cl++;
        ci = 0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command sender
  // --------------------------------------------------------------------------
  function automatic int cmd_frame(int w);
    return int'(cmd_mem[w][95:64]);
  endfunction

  function automatic int cmd_is_header(int w);
    return int'(cmd_mem[w][32]);
  endfunction

  always @(posedge clk_seq) begin : sender
    int w;
    int rf;
    int xw;
    int header_now;
    w = words_done;
    xw = -1;
    header_now = (port_left == 0) ? 1 : 0;

    // Transfer at this edge
    if (cmd_valid === 1'b1 && cmd_ready === 1'b1 && w < n_cmd) begin
      xfer_state[w] = 1;
      xfer_epoch[w] = epoch;
      xfer_frame[w] = gframe_now() - j0;
      xw = w;
      port_left = (header_now == 1) ? int'(cmd_mem[w][23:16]) : port_left - 1;
      w++;
      words_done = w;
    end

    // Interrupted packet at the port
    case (rw_state)
      1: begin
        rw_edges++;
        if (cmd_ready === 1'b1) begin
          rw_fall[rw_n] = rw_edges;
          rw_last[rw_n] = xw;
          rw_left[rw_n] = port_left;
        end else if (rw_edges >= 4) begin
          rw_state = 2;
        end
      end
      2: begin
        if (cmd_ready === 1'b1) begin
          rw_first[rw_n] = xw;
          rw_state = 3;
        end
      end
      default: ;
    endcase
    if (rw_state == 3 && xw >= 0 && header_now == 1) begin
      rw_next[rw_n] = xw;
      if (cmd_is_header(xw) == 0) begin
        fail($sformatf("word %0d is a header by the port's count of transfers, not by the case files", xw));
      end
      rw_state = 0;
      rw_n++;
    end

    // Restart after rst_seq_n
    if (seq_skip == 1) begin
      port_left = 0;
      if (rw_state != 0) begin
        rw_state = 0;
        rw_n++;
      end
      while (w < n_cmd && cmd_is_header(w) == 0) begin
        xfer_state[w] = 2;
        w++;
      end
      words_done = w;
      seq_skip = 0;
    end

    // Offer the next word until it is transferred. No new header is offered
    // for four clk_seq edges after rst_core_n falls, to avoid a header being
    // transferred while cmd_ready may still be high.
    if (hold_headers > 0) begin
      hold_headers--;
    end
    if (loaded == 1 && w < n_cmd && gframe_now() >= cmd_frame(w) &&
        (offered == w || cmd_is_header(w) == 0 || hold_headers == 0)) begin
      cmd_valid_sender <= 1'b1;
      cmd_data <= cmd_mem[w][31:0];
      offered = w;
    end else begin
      cmd_valid_sender <= 1'b0;
      cmd_data <= {16'hDEAD, 16'(w)};
      offered = -1;
    end

    // cmd_ready during resets
    if (rst_seq_n == 1'b0) begin
      seq_low_edges++;
    end else begin
      seq_low_edges = 0;
    end
    if (rst_core_n == 1'b0) begin
      core_low_seq_edges++;
    end else begin
      core_low_seq_edges = 0;
    end

    // Checks after the first release
    if (cmd_ready === 1'b1 && seq_low_edges >= 2 && ready_x_armed == 1) begin
      fail("cmd_ready high while rst_seq_n is low");
    end
    // The simulated synchronizer has no setup window, so cmd_ready falls at the
    // third clk_seq edge after rst_core_n and must be low from the fourth.
    if (cmd_ready === 1'b1 && core_low_seq_edges >= 4 && ready_x_armed == 1) begin
      fail("cmd_ready high at the fourth clk_seq edge after rst_core_n fell");
    end
    if (rst_seq_n == 1'b1 && seq_low_edges == 0 && ready_x_armed == 1 && $isunknown(cmd_ready)) begin
      fail("cmd_ready is unknown");
    end
    if (rst_seq_n == 1'b1 && rst_core_n == 1'b1 && edge_n > 16 * (release0 + 3)) begin
      ready_x_armed = 1;
    end

    // Full-queue windows
    rf = gframe_now();
    for (int i = 0; i < n_chk; i++) begin
      if (rf >= chk_from[i] && rf < chk_to[i] && cmd_valid === 1'b1 && cmd_ready === 1'b0 &&
          rst_seq_n == 1'b1 && rst_core_n == 1'b1) begin
        chk_seen[i]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Expected samples
  // --------------------------------------------------------------------------
  // Candidate origins of line L. A header transferred in frame n gives origin n
  // or n + 1 (Interface Specification, section 4.3). A line that waited behind
  // a pending one follows the start frame of that line.
  function automatic logic [31:0] allowed(int L);
    logic [31:0] m;
    int kind;
    int lo;
    int nc;
    int hw;
    int n;
    int r;
    int delta;
    int rlo;
    logic [31:0] rm;
    m = '0;
    kind = fld(line_mem[L], 1);
    lo = fld(line_mem[L], 4);
    nc = fld(line_mem[L], 5);
    if (kind == 0) begin
      hw = fld(line_mem[L], 0);
      if (xfer_state[hw] != 1 || xfer_epoch[hw] != fld(line_mem[L], 8)) begin
        return '0;
      end
      n = xfer_frame[hw];
      for (int c = 0; c < nc; c++) begin
        if (lo + c == n || lo + c == n + 1) begin
          m[c] = 1'b1;
        end
      end
    end else begin
      r = fld(line_mem[L], 2);
      delta = fld(line_mem[L], 3);
      rlo = fld(line_mem[r], 4);
      rm = (resolved[r] == 1) ? found[r] : allowed(r);
      for (int c = 0; c < nc; c++) begin
        if (lo + c - delta - rlo >= 0 && lo + c - delta - rlo < 32) begin
          if (rm[lo + c - delta - rlo] == 1'b1) begin
            m[c] = 1'b1;
          end
        end
      end
    end
    return m;
  endfunction

  // Largest candidate origin in m
  function automatic int origin_of(int L, logic [31:0] m);
    int o;
    o = -1000000;
    for (int c = 0; c < 32; c++) begin
      if (m[c] == 1'b1) begin
        o = fld(line_mem[L], 4) + c;
      end
    end
    return o;
  endfunction

  // Lines dropped whole
  task automatic skip_empty_lines();
    while (cl < n_lines && fld(line_mem[cl], 7) == 0 && fld(line_mem[cl], 8) == epoch) begin
      found[cl] = allowed(cl);
      resolved[cl] = 1;
      $display("line %0d: all samples dropped, as expected", cl);
      cl++;
      ci = 0;
    end
  endtask

  task automatic close_line(longint e);
    int L;
    int k;
    int s_off;
    int o;
    longint bound;
    real msps;
    L = cl;
    found[L] = cmask;
    resolved[L] = 1;
    o = origin_of(L, cmask);
    $display("line %0d: %0d samples checked, origin %0d (candidates %b), first sample at edge %0d, last at %0d",
             L, fld(line_mem[L], 7), o, cmask[7:0], line_first_edge, e);

    if (fld(line_mem[L], 9) / 2 % 2 == 1) begin
      k = fld(line_mem[L], 11);
      s_off = fld(line_mem[L], 10);
      // The last sample must come within the latency that the stall plans of
      // tests/gen_cases.py assume, which is PIPE_MAX frames after the
      // partitions present the last group sums of the line.
      if (s_off >= 0) begin
        bound = 16 * longint'(o + j0 + s_off + 10 + fld(line_mem[L], 12) + pipe_max) + 17;
        if (e > bound) begin
          fail($sformatf("line %0d: last sample at edge %0d, after edge %0d, the latency the stall plans assume", L, e, bound));
        end
      end

      // Throughput figure
      if (k > 1) begin
        for (int b = 0; b < NB; b++) begin
          msps = real'(k - 1) / (real'(last_edge[b] - first_edge[b]) * period_ns / 1000.0);
          if (msps < worst_msps) begin
            worst_msps = msps;
          end
        end
        msps_lines++;
      end
    end

    // Window and next line
    if (window_start_edge == 0) begin
      window_start_edge = line_first_edge;
    end
    window_end_edge = e;
    cl++;
    ci = 0;
    skip_empty_lines();
  endtask

  task automatic take_sample(logic [20:0] s, longint e);
    int L;
    int off;
    int cnt;
    int nc;
    logic [31:0] m;
    string exp_text;

    skip_empty_lines();
    L = cl;
    if (L >= n_lines || fld(line_mem[L], 8) != epoch) begin
      fail($sformatf("sample %06h (data %0d, beam %0d, last %0d) beyond the expected ones", s, $signed(s[15:0]), s[19:16], s[20]));
      return;
    end
    off = fld(line_mem[L], 6);
    cnt = fld(line_mem[L], 7);
    nc = fld(line_mem[L], 5);

    // Candidates at the first sample
    if (ci == 0) begin
      cmask = allowed(L);
      line_first_edge = e;
      if (cmask == '0) begin
        fail($sformatf("line %0d: its header was transferred in frame %0d, and no generated candidate origin (%0d to %0d) is allowed",
                       L, xfer_frame[fld(line_mem[L], 0)], fld(line_mem[L], 4), fld(line_mem[L], 4) + nc - 1));
        cmask = '1;
      end
    end

    // Match against each candidate
    m = '0;
    exp_text = "";
    for (int c = 0; c < nc; c++) begin
      if (cmask[c] == 1'b1) begin
        if (exp_mem[off + c * cnt + ci][20:0] == s) begin
          m[c] = 1'b1;
        end
        exp_text = {exp_text, $sformatf(" origin %0d: %06h", fld(line_mem[L], 4) + c, exp_mem[off + c * cnt + ci][20:0])};
      end
    end
    if (m == '0) begin
      fail($sformatf("line %0d sample %0d: got %06h (data %0d, beam %0d, last %0d); expected%s",
                     L, ci, s, $signed(s[15:0]), s[19:16], s[20], exp_text));
    end else begin
      cmask = m;
    end

    // Spacing with beam_ready high
    if (fld(line_mem[L], 9) / 2 % 2 == 1) begin
      if (ci > 0 && e - prev_take_edge != ((ci % NB == 0) ? (64 - 8 * (NB - 1)) : 8)) begin
        fail($sformatf("line %0d sample %0d: %0d cycles after the previous one, not %0d", L, ci, e - prev_take_edge,
                       (ci % NB == 0) ? (64 - 8 * (NB - 1)) : 8));
      end
      if (s[19:16] < NB) begin
        if (ci < NB) begin
          first_edge[s[19:16]] = e;
        end
        last_edge[s[19:16]] = e;
      end
    end

    prev_take_edge = e;
    ci++;
    if (ci == cnt) begin
      close_line(e);
    end
  endtask

  // --------------------------------------------------------------------------
  // Beam port
  // --------------------------------------------------------------------------
  // Next beam_ready value
  function automatic int next_ready();
    int v;
    case (rdy_cur)
      0: v = 0;
      1: v = 1;
      2: v = (rdy_phase % 2 == 0) ? 1 : 0;
      3: v = (rdy_phase % 3 == 0) ? 0 : 1;
      4: v = (rdy_phase % 7 == 0) ? 1 : 0;
      default: begin
        // Random pattern, high with probability 5/8 and never low for more
        // than six cycles in a row.
        v = (rdy_lfsr[2:0] < 3'd5) ? 1 : 0;
        if (rdy_lows >= 6) begin
          v = 1;
        end
      end
    endcase
    return v;
  endfunction

  always @(posedge clk_core) begin : beam_port
    longint e;
    logic [20:0] word;
    int v;
    e = edge_n + 1;

    // Cycles in core reset
    if (rst_core_n == 1'b0) begin
      core_low_edges++;
    end else begin
      core_low_edges = 0;
    end

    // Unknown values after reset (four-state only)
    if (loaded == 1 && e > 16 * longint'(release0 + 2)) begin
      if ($isunknown(beam_valid)) begin
        fail("beam_valid is unknown");
      end else if (beam_valid == 1'b1 && $isunknown({beam_data, beam_index, beam_last})) begin
        fail($sformatf("beam_data, beam_index or beam_last unknown while beam_valid: %b %b %b", beam_data, beam_index, beam_last));
      end
    end

    // beam_valid in core reset
    if (core_low_edges >= 2 && beam_valid !== 1'b0 && e > 16 * longint'(release0 + 2)) begin
      fail("beam_valid high while rst_core_n is low");
    end

    // Port held while stalled
    word = {beam_last, beam_index, beam_data};
    if (hold_prev == 1 && rst_core_n == 1'b1) begin
      if (beam_valid !== 1'b1 || word !== held_word) begin
        fail($sformatf("the port changed while beam_valid was high and beam_ready low: %06h, then valid %b %06h",
                       held_word, beam_valid, word));
      end
    end
    hold_prev = (rst_core_n == 1'b1 && beam_valid === 1'b1 && beam_ready == 1'b0) ? 1 : 0;
    held_word = word;

    // Transfer
    if (rst_core_n == 1'b1 && beam_valid === 1'b1 && beam_ready == 1'b1 && loaded == 1) begin
      taken++;
      take_sample(word, e);
    end

    // beam_ready for the next cycle
    while (rdy_i < n_rdy && ((rdy_trig[rdy_i] == 0 && gframe_of_edge(e + 1) >= rdy_value[rdy_i]) ||
                             (rdy_trig[rdy_i] == 2 && taken >= longint'(rdy_value[rdy_i])))) begin
      rdy_cur = rdy_pat[rdy_i];
      rdy_phase = 0;
      rdy_lfsr = 32'h9E3779B9 ^ (rdy_seed[rdy_i] * 32'h01000193);
      if (rdy_lfsr == 0) begin
        rdy_lfsr = 32'h1;
      end
      rdy_lows = 0;
      $display("beam_ready pattern %0d from edge %0d (%0d samples taken)", rdy_cur, e + 1, taken);
      rdy_i++;
    end
    v = next_ready();
    rdy_phase++;
    rdy_lfsr = rdy_lfsr ^ (rdy_lfsr << 13);
    rdy_lfsr = rdy_lfsr ^ (rdy_lfsr >> 17);
    rdy_lfsr = rdy_lfsr ^ (rdy_lfsr << 5);
    rdy_lows = (v == 0) ? rdy_lows + 1 : 0;
    beam_ready <= (v == 1);

    // Last frame
    if (loaded == 1 && finished == 0 && gframe_of_edge(e) >= end_frame) begin
      finished = 1;
      finish_run();
    end
  end

  // --------------------------------------------------------------------------
  // End of the run
  // --------------------------------------------------------------------------
  // Headers after core resets
  task automatic check_core_resets();
    int n_last;
    int n_first;
    int h;
    int line_of;
    string role;
    n_last = 0;
    n_first = 0;
    for (int i = 0; i < rw_n && i < MAX_EV; i++) begin
      h = rw_next[i];
      line_of = -1;
      for (int L = 0; L < n_lines; L++) begin
        if (h >= 0 && fld(line_mem[L], 0) == h) begin
          line_of = L;
        end
      end
      role = (rw_left[i] > 0) ? "dropped, completing the interrupted packet" : "a header";
      $display("core reset %0d: cmd_ready fell at clk_seq edge %0d after the assertion; word %0d transferred at that edge, %0d left in its packet; word %0d transferred at the first edge with cmd_ready high again (%s); next header %0d, line %0d",
               i, rw_fall[i], rw_last[i], rw_left[i], rw_first[i], (rw_first[i] < 0) ? "none" : role, h, line_of);
      if (rw_last[i] >= 0) begin
        n_last++;
      end
      if (rw_first[i] >= 0) begin
        n_first++;
      end
      if (h >= 0 && int'(cmd_mem[h][31:24]) == 1) begin
        if (line_of < 0) begin
          fail($sformatf("core reset %0d: the LINE of header %0d, first after the interrupted packet, is not among the expected lines", i, h));
        end else if (resolved[line_of] == 0 && fld(line_mem[line_of], 9) % 2 == 0) begin
          fail($sformatf("core reset %0d: the LINE of header %0d (line %0d) was not carried out", i, h, line_of));
        end
      end
    end
    if (run_name == "reset_core") begin
      $display("core resets: %0d with a word transferred in the last clk_seq cycle before cmd_ready fell, %0d in the first cycle after it rose",
               n_last, n_first);
      if (n_last == 0 || n_first == 0) begin
        fail("reset_core has no transfer in the last cycle before cmd_ready falls, or none in the first after it rises");
      end
    end
  endtask

  task automatic finish_run();
    // Samples, words and events still due
    skip_empty_lines();
    if (cl < n_lines) begin
      fail($sformatf("missing samples: line %0d has %0d of %0d; %0d lines expected in all", cl, ci, fld(line_mem[cl], 7), n_lines));
    end
    for (int w = 0; w < n_cmd; w++) begin
      if (xfer_state[w] == 0) begin
        fail($sformatf("command word %0d was not transferred by the end of the run", w));
        break;
      end
    end
    if (rdy_i < n_rdy) begin
      fail($sformatf("beam_ready event %0d never came (trigger %0d at %0d): fewer samples than the stall plan expects", rdy_i, rdy_trig[rdy_i], rdy_value[rdy_i]));
    end
    for (int i = 0; i < n_chk; i++) begin
      if (chk_seen[i] == 0) begin
        fail($sformatf("cmd_ready never fell between frames %0d and %0d, though the queue was full", chk_from[i], chk_to[i]));
      end else begin
        $display("cmd_ready low with a word waiting on %0d clk_seq edges between frames %0d and %0d", chk_seen[i], chk_from[i], chk_to[i]);
      end
    end

    check_core_resets();

    // Figures and verdict
    $display("run %s: %0d samples taken, %0d lines, %0d errors", run_name, taken, cl, errors);
    if (figures != 0 && errors == 0) begin
      if (msps_lines == 0) begin
        fail("no line gave a throughput figure");
      end else begin
        $display("FIGURE beam_msps %0.4f", worst_msps);
        $display("FIGURE window_start_ns %0.3f", (real'(window_start_edge) - 0.5) * period_ns);
        $display("FIGURE window_end_ns %0.3f", (real'(window_end_edge) - 0.5) * period_ns);
      end
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

endmodule
