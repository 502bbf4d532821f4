// Survivor replay bench
`timescale 1ns/1ps

module replay_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int DRAIN_CYCLES = 400;

  string stimulus_path;
  logic [259:0] stimulus [STIMULUS_DEPTH];
  int stimulus_count = 0;
  int cycle = 0;
  int state_words = 0;
  int readback_words = 0;
  bit differ = 1'b0;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sb_cfg = 1'b0;
  logic [255:0] sym_data = '0;

  // Original and changed copy, from the same start
  `REPLAY_TOP original (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sb_cfg    (sb_cfg),
    .st_valid  (),
    .st_data   ()
  );

  `REPLAY_COPY mutant (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .scan_in   ('0),
    .scan_out  (),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sb_cfg    (sb_cfg),
    .st_valid  (),
    .st_data   ()
  );

  always #0.5 clk = ~clk;

  // Compare every output port
  task automatic compare();
    if (original.st_valid !== mutant.st_valid) begin
      $display("REPLAY DIFFER cycle %0d st_valid original %h copy %h", cycle, original.st_valid, mutant.st_valid);
      differ = 1'b1;
    end
    if (original.st_data !== mutant.st_data) begin
      $display("REPLAY DIFFER cycle %0d st_data original %h copy %h", cycle, original.st_data, mutant.st_data);
      differ = 1'b1;
    end
    if (original.scan_out !== mutant.scan_out) begin
      $display("REPLAY DIFFER cycle %0d scan_out original %h copy %h", cycle, original.scan_out, mutant.scan_out);
      differ = 1'b1;
    end
    if (original.st_valid && original.st_data[159:158] == 2'b00)
      state_words++;
    if (original.st_valid && original.st_data[159:158] == 2'b01)
      readback_words++;
  endtask

  // Apply one stimulus line, or idle after the last
  task automatic apply(int line);
    if (line < stimulus_count) begin
      rst_n = stimulus[line][258];
      sym_valid = stimulus[line][257];
      sb_cfg = stimulus[line][256];
      sym_data = stimulus[line][255:0];
    end else begin
      rst_n = 1'b1;
      sym_valid = 1'b0;
      sb_cfg = 1'b0;
      sym_data = '0;
    end
  endtask

  // Leave the design's assertions out, as the mutants check does
  initial
    $assertoff;

  initial begin
    if ($test$plusargs("replay_probe")) begin
      // List the changed instances and stop
      #0.1;
      $display("REPLAY PROBE");
    end else if (!$value$plusargs("stimulus=%s", stimulus_path)) begin
      $display("REPLAY ERROR no +stimulus");
    end else begin
      // Load the stimulus up to its end line
      foreach (stimulus[i])
        stimulus[i] = '0;
      $readmemh(stimulus_path, stimulus);
      for (int i = 0; i < STIMULUS_DEPTH; i++) begin
        if (stimulus[i][259]) begin
          stimulus_count = i + 1;
          break;
        end
      end
      if (stimulus_count == 0)
        $display("REPLAY ERROR %s has no end line in its first %0d lines", stimulus_path, STIMULUS_DEPTH);
      else
        run();
    end
    $finish;
  end

  // Drive each line at the falling edge and compare what the rising edge before it registered
  task automatic run();
    $display("replay: %s, %0d cycles and %0d to drain", stimulus_path, stimulus_count, DRAIN_CYCLES);
    apply(0);
    for (cycle = 0; cycle < stimulus_count + DRAIN_CYCLES; cycle++) begin
      @(negedge clk);
      compare();
      if (differ)
        break;
      apply(cycle + 1);
    end
    if (!differ)
      $display("REPLAY SAME %0d cycles, %0d state words, %0d read-back words", cycle, state_words, readback_words);
  endtask

endmodule
