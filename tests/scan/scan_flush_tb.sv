// Scan shift testbench
`timescale 1ns/1ps

module scan_flush_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = `SCAN_CHAINS;
`else
  localparam int CHAINS = 2;
`endif
  localparam real PERIOD_NS = 10.0;
  localparam int CAPTURE_CYCLES = 8;

  int cycles = 0;
  int seed = 1;
  int errors = 0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];
  logic [CHAINS-1:0] parity;
  int length [CHAINS];

`ifdef SCAN_TOP
  `SCAN_TOP dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .sym_valid(1'b0),
    .sym_data('0),
    .sb_cfg(1'b0),
    .st_valid(),
    .st_data()
  );
`else
  ekf_lane dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_valid(1'b0),
    .sym_data('0),
    .cfg_first(1'b0),
    .cfg_accept(1'b0),
    .cfg_enable(1'b0),
    .cfg_length('0),
    .cfg_alpha('0),
    .jm_valid(1'b0),
    .jm_data('0),
    .acc_valid(),
    .acc_a11(),
    .acc_a22(),
    .acc_a33(),
    .acc_a12(),
    .acc_a13(),
    .acc_a23(),
    .acc_b1(),
    .acc_b2(),
    .acc_b3(),
    .stat_blocks(),
    .stat_drops(),
    .stat_ready(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );
`endif

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Shift one word per cycle, reading scan_out before driving scan_in
  task automatic shift(int count, bit random);
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      if (!random)
        sent[cycle] = '0;
      else if (cycle == 0)
        sent[cycle] = '1;
      else
        sent[cycle] = CHAINS'({$urandom(), $urandom()});
      scan_in = sent[cycle];
    end
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("scan: ERROR %s", message);
  endfunction

  // Compare a chain's output with its input delayed by the chain and inverted by its parity
  function automatic int mismatches(int chain, int delay, bit check_start);
    int count = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle >= delay) begin
        if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ parity[chain]))
          count++;
      end else if (check_start && seen[cycle][chain] !== parity[chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles < 2) begin
      $display("scan: ERROR +cycles=N is missing");
      $fatal(1);
    end
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    sent = new[cycles];
    seen = new[cycles];
    $display("scan: %0d chains, %0d cycles a pass, seed %0d", CHAINS, cycles, seed);

    // Flush zeros twice and read each chain's parity
    shift(cycles, 1'b0);
    shift(cycles, 1'b0);
    @(negedge clk);
    parity = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== parity[chain]) begin
          fail($sformatf("chain %0d does not settle after a flush of zeros", chain));
          break;
        end
      end
    end
    $display("scan: flush of zeros done, parities %b", parity);

    // Shift a random pattern led by a one, and find where it leaves each chain
    shift(cycles, 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      length[chain] = -1;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (seen[cycle][chain] !== parity[chain]) begin
          length[chain] = cycle;
          break;
        end
      end
      if (length[chain] < 1) begin
        fail($sformatf("chain %0d: the pattern never left scan_out", chain));
        continue;
      end
      count = mismatches(chain, length[chain], 1'b1);
      $display("scan: chain %0d length %0d parity %0d mismatches %0d", chain, length[chain], parity[chain], count);
      if (count != 0)
        fail($sformatf("chain %0d: %0d of %0d bits differ", chain, count, cycles));
    end

    // Capture in functional mode, then shift from the first edge with scan_en high
    @(negedge clk);
    scan_en = 1'b0;
    rst_n = 1'b0;
    repeat (CAPTURE_CYCLES / 2) @(negedge clk);
    rst_n = 1'b1;
    repeat (CAPTURE_CYCLES / 2 - 1) @(negedge clk);
    scan_en = 1'b1;
    scan_in = '1;
    sent[0] = '1;
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen[cycle] = scan_out;
      sent[cycle] = CHAINS'({$urandom(), $urandom()});
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int count;
      if (length[chain] < 1)
        continue;
      count = mismatches(chain, length[chain], 1'b0);
      $display("scan: chain %0d after capture mismatches %0d", chain, count);
      if (count != 0)
        fail($sformatf("chain %0d: %0d bits differ after a capture", chain, count));
    end

    if (errors == 0)
      $display("scan: SIMULATION PASS");
    else
      $display("scan: SIMULATION FAIL, %0d errors", errors);
    $finish;
  end

endmodule
