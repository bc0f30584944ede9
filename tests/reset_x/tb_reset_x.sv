// ============================================================================
// tb_reset_x.sv: control outputs known after each reset
// ============================================================================
`timescale 1ns/100fs

module tb_reset_x;

  // Ports
  logic         clk_core = 1'b0;
  logic         clk_seq = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_seq_n = 1'b0;
  logic [127:0] afe_data = '0;
  logic         afe_strobe = 1'b0;
  logic [31:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  logic         beam_ready = 1'b1;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [39:0]  scan_in = '0;
  wire          cmd_ready;
  wire  [15:0]  beam_data;
  wire  [3:0]   beam_index;
  wire          beam_last;
  wire          beam_valid;
  wire  [39:0]  scan_out;

  // Clocks
  always #0.4705 clk_core = ~clk_core;
  always #2.5 clk_seq = ~clk_seq;

  // Design
  rxbf_top dut (.*);

  // Monitor
  // It is armed once the resets have been low for a few clk_seq cycles and is
  // never disarmed, because the outputs must stay known through later resets.
  bit armed = 1'b0;
  int samples = 0;
  int unknown = 0;
  bit ready_seen = 1'b0;

  task automatic sample(string edge_name);
    samples++;
    if ($isunknown({cmd_ready, beam_valid})) begin
      unknown++;
      if (unknown <= 10) begin
        $display("%t %s: cmd_ready %b beam_valid %b", $realtime, edge_name, cmd_ready, beam_valid);
      end
    end
    if (cmd_ready === 1'b1) begin
      ready_seen = 1'b1;
    end
  endtask

  always @(posedge clk_core) if (armed) sample("clk_core");
  always @(posedge clk_seq) if (armed) sample("clk_seq");

  // Phases
  task automatic phase(string name, int seq_cycles);
    bit ready_before = ready_seen;
    ready_seen = 1'b0;
    repeat (seq_cycles) @(posedge clk_seq);
    $display("%s: %0d samples so far, cmd_ready high: %0d", name, samples, ready_seen);
    if (name != "both resets held" && ready_seen == 1'b0) begin
      $error("%s: cmd_ready never rose, so the command port did not open", name);
    end
    ready_seen = ready_seen | ready_before;
  endtask

  initial begin
    repeat (4) @(posedge clk_seq);
    armed = 1'b1;
    phase("both resets held", 4);

    // Both resets released, seq first
    rst_seq_n = 1'b1;
    repeat (3) @(posedge clk_seq);
    rst_core_n = 1'b1;
    phase("after both resets", 100);

    // Core reset alone
    @(posedge clk_core);
    rst_core_n = 1'b0;
    repeat (20) @(posedge clk_core);
    rst_core_n = 1'b1;
    phase("after a core reset alone", 100);

    // Seq reset alone
    @(posedge clk_seq);
    rst_seq_n = 1'b0;
    repeat (8) @(posedge clk_seq);
    rst_seq_n = 1'b1;
    phase("after a seq reset alone", 100);

    // Verdict
    if (unknown != 0) begin
      $error("cmd_ready or beam_valid unknown at %0d of %0d clock edges", unknown, samples);
      $display("RESET_X FAIL");
    end else begin
      $display("RESET_X PASS: cmd_ready and beam_valid known at all %0d clock edges", samples);
    end
    $finish;
  end

endmodule
