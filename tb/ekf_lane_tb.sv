// Lane partition testbench
//
// A case is tests/cases/NAME.lstim and NAME.lexpect, written by model/gen_lane_cases.py and read with
// $readmemh. Each stimulus line is driven for one cycle: [191] last line, [190] rst_n, [189] sym_valid,
// [188] cfg_first, [187] cfg_accept, [186] cfg_enable, [185] cfg_preview, [182:176] cfg_length,
// [171:168] cfg_alpha, [159:128] sym_data. On an accepted first symbol, [127:0] is the matrix that answers
// the block on jm_data, [167:160] the cycles from the block's acc_valid to that jm_valid, and [184] its
// jm_go. When [183] is set, the block also has a go of its own: the matrix [327:200] with jm_go, [199:192]
// cycles after the later of the block's second beat and the answer to the block before. Each expected line
// has a kind in [291:288]: 0 for the sums at an acc_valid pulse (acc_a11 in [287:256] down to acc_b3 in
// [31:0]), 1 for the pulse of a disabled block, 4 and 5 for the two beats of a previewed block, 2 for
// stat_ready [32], stat_blocks [31:16] and stat_drops [15:0] before stimulus line [79:48], and 3 at the end.
`timescale 1ns/1ps

module ekf_lane_tb;

  localparam int STIMULUS_DEPTH = 8192;
  localparam int EXPECT_DEPTH = 512;
  localparam int BLOCK_DEPTH = 512;
  localparam int DRAIN_CYCLES = 200;
  localparam int MAX_REPORTS = 20;

  // The 64 statistics words take one cycle each after the pin register, and the top lets the lanes
  // initialize for 76 cycles (80 at its pin, less the reset pipeline).
  localparam int INIT_MIN = 64;
  localparam int INIT_MAX = 76;

  localparam logic [3:0] KIND_SUMS = 4'd0;
  localparam logic [3:0] KIND_DISABLED = 4'd1;
  localparam logic [3:0] KIND_COUNTERS = 4'd2;
  localparam logic [3:0] KIND_END = 4'd3;
  localparam logic [3:0] KIND_BEAT0 = 4'd4;
  localparam logic [3:0] KIND_BEAT1 = 4'd5;

  localparam logic [1:0] ACC_SUMS = 2'b00;
  localparam logic [1:0] ACC_BEAT0 = 2'b10;
  localparam logic [1:0] ACC_BEAT1 = 2'b11;

  real period_ns = 0.909;
  string test_name = "lane_saturation";
  string case_dir = "tests/cases";

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         sym_valid = 1'b0;
  logic [31:0]  sym_data = '0;
  logic         cfg_first = 1'b0;
  logic         cfg_accept = 1'b0;
  logic         cfg_enable = 1'b0;
  logic [6:0]   cfg_length = 7'd1;
  logic [3:0]   cfg_alpha = 4'd1;
  logic         cfg_preview = 1'b0;
  logic         jm_valid = 1'b0;
  logic         jm_go = 1'b0;
  logic [127:0] jm_data = '0;
  logic         scan_en = 1'b0;

  wire          acc_valid;
  wire [1:0]    acc_kind;
  wire [31:0]   acc_a11;
  wire [31:0]   acc_a22;
  wire [31:0]   acc_a33;
  wire [31:0]   acc_a12;
  wire [31:0]   acc_a13;
  wire [31:0]   acc_a23;
  wire [31:0]   acc_b1;
  wire [31:0]   acc_b2;
  wire [31:0]   acc_b3;
  wire [15:0]   stat_blocks;
  wire [15:0]   stat_drops;
  wire          stat_ready;
  wire [1:0]    scan_out;
  wire [287:0]  sums = {acc_a11, acc_a22, acc_a33, acc_a12, acc_a13, acc_a23, acc_b1, acc_b2, acc_b3};

  logic [327:0] stimulus [STIMULUS_DEPTH];
  logic [291:0] expected [EXPECT_DEPTH];
  logic [3:0]   block_kind [EXPECT_DEPTH];
  logic [287:0] block_sums [EXPECT_DEPTH];
  logic [3:0]   beat_kind [EXPECT_DEPTH];
  logic [287:0] beat_sums [EXPECT_DEPTH];
  int           counter_line [EXPECT_DEPTH];
  logic [32:0]  counter_value [EXPECT_DEPTH];

  int stimulus_count = 0;
  int block_count = 0;
  int beat_count = 0;
  int counter_count = 0;
  int block_index = 0;
  int beat_index = 0;
  int counter_index = 0;
  int cycle = 0;
  int errors = 0;
  int reports = 0;

  ekf_lane dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .sym_valid  (sym_valid),
    .sym_data   (sym_data),
    .cfg_first  (cfg_first),
    .cfg_accept (cfg_accept),
    .cfg_enable (cfg_enable),
    .cfg_length (cfg_length),
    .cfg_alpha  (cfg_alpha),
    .cfg_preview(cfg_preview),
    .jm_valid   (jm_valid),
    .jm_data    (jm_data),
    .jm_go      (jm_go),
    .acc_valid  (acc_valid),
    .acc_kind   (acc_kind),
    .acc_a11    (acc_a11),
    .acc_a22    (acc_a22),
    .acc_a33    (acc_a33),
    .acc_a12    (acc_a12),
    .acc_a13    (acc_a13),
    .acc_a23    (acc_a23),
    .acc_b1     (acc_b1),
    .acc_b2     (acc_b2),
    .acc_b3     (acc_b3),
    .stat_blocks(stat_blocks),
    .stat_drops (stat_drops),
    .stat_ready (stat_ready),
    .scan_en    (scan_en),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
  );

  // Report an error, quietly after the first few
  function automatic void fail(string message);
    errors++;
    if (reports < MAX_REPORTS)
      $display("cycle %0d: ERROR %s", cycle, message);
    else if (reports == MAX_REPORTS)
      $display("cycle %0d: further errors are counted, not printed", cycle);
    reports++;
  endfunction

  // Read the plusargs
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // Generate the clock
  initial begin
    int total_ps;
    int high_ps;
    #0;
    total_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = total_ps / 2;
    forever begin
      #(high_ps / 1000.0) clk = 1'b1;
      #((total_ps - high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // Stop a run that hangs
  initial begin
    #0;
    #((STIMULUS_DEPTH + DRAIN_CYCLES + 64) * period_ns);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // Keep the design's assertions off until the reset has reached the lane, because a random start state
  // means nothing before that
  initial begin
    $assertoff;
    wait (armed);
    $asserton;
  end

  // Track the reset as the lane samples it
  int  low_run = 0;
  int  high_run = 0;
  bit  armed = 1'b0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
    end else begin
      low_run = 0;
      high_run++;
    end
  end

  // Blocks accepted since the last reset, and the matrices that answer them
  logic [127:0] block_answer [BLOCK_DEPTH];
  int           block_delay [BLOCK_DEPTH];
  bit           block_answer_go [BLOCK_DEPTH];
  bit           block_preview [BLOCK_DEPTH];
  bit           block_own_go [BLOCK_DEPTH];
  logic [127:0] block_go_matrix [BLOCK_DEPTH];
  int           block_go_delay [BLOCK_DEPTH];
  int           answer_cycle [BLOCK_DEPTH];
  int           go_cycle [BLOCK_DEPTH];
  int           beat_cycle [BLOCK_DEPTH];
  int           preview_order [$];
  int           accepted = 0;
  int           finished_blocks = 0;
  bit           beat_open = 1'b0;
  int           due_block = -1;
  int           due_cycle = -1;
  logic [127:0] last_matrix = '0;

  // Check the outputs at the falling edge, before the next line is driven
  logic [287:0] held_sums;
  bit           held_known = 1'b0;
  bit           ready_seen = 1'b0;

  task automatic check_outputs();
    if (low_run >= 2)
      armed = 1'b1;
    if (!armed)
      return;

    // Check the reset values once the pin register has passed the reset on
    if (low_run >= 2) begin
      if (stat_ready !== 1'b0 || stat_blocks !== 16'd0 || stat_drops !== 16'd0)
        fail($sformatf("in reset: stat_ready %b, stat_blocks %h, stat_drops %h", stat_ready, stat_blocks, stat_drops));
      if (acc_valid !== 1'b0)
        fail($sformatf("in reset: acc_valid %b", acc_valid));
      held_known = 1'b0;
      ready_seen = 1'b0;
      beat_open = 1'b0;
      return;
    end
    if (high_run == 0)
      return;

    // Check the initialization time
    if (high_run <= INIT_MIN && stat_ready !== 1'b0)
      fail($sformatf("stat_ready %b %0d cycles after reset, before the 64 statistics words are written",
                     stat_ready, high_run));
    if (high_run >= INIT_MAX && stat_ready !== 1'b1)
      fail($sformatf("stat_ready %b %0d cycles after reset", stat_ready, high_run));
    if (stat_ready === 1'b1 && !ready_seen) begin
      $display("cycle %0d: stat_ready %0d cycles after reset", cycle, high_run);
      ready_seen = 1'b1;
    end
    if ($isunknown({stat_blocks, stat_drops}))
      fail($sformatf("stat_blocks %h, stat_drops %h", stat_blocks, stat_drops));

    // Check each pulse, and that the sums hold between pulses
    if ($isunknown(acc_valid)) begin
      fail("acc_valid is unknown");
    end else if (acc_valid && $isunknown(acc_kind)) begin
      fail("acc_kind is unknown with acc_valid");
    end else if (acc_valid && acc_kind == ACC_SUMS) begin
      check_block();
      held_sums = sums;
      held_known = 1'b1;
    end else if (acc_valid && (acc_kind == ACC_BEAT0 || acc_kind == ACC_BEAT1)) begin
      check_beat();
      held_sums = sums;
      held_known = 1'b1;
    end else if (acc_valid) begin
      fail($sformatf("acc_valid with acc_kind %b", acc_kind));
    end else if (held_known && sums !== held_sums) begin
      fail($sformatf("acc sums changed without acc_valid\n  from %h\n  to   %h", held_sums, sums));
      held_sums = sums;
    end else if (!held_known && high_run >= 2) begin
      held_sums = sums;
      held_known = 1'b1;
    end

    // The second beat takes the first cycle after the first beat without a pulse of sums
    if (beat_open && !(acc_valid === 1'b1 && acc_kind inside {ACC_SUMS, ACC_BEAT0})) begin
      fail("no second beat in the first free cycle after the first");
      beat_open = 1'b0;
    end
  endtask

  // Compare a block's sums, check that it waited for its matrix or go, and schedule its answer
  task automatic check_block();
    int block;
    block = finished_blocks;
    if (block_index >= block_count) begin
      fail($sformatf("acc_valid beyond the %0d expected blocks", block_count));
    end else begin
      if (block_kind[block_index] == KIND_SUMS) begin
        if (sums !== block_sums[block_index])
          fail($sformatf("block %0d sums\n  expected %h\n  got      %h", block_index, block_sums[block_index], sums));
        else
          $display("cycle %0d: block %0d sums match", cycle, block_index);
      end else begin
        $display("cycle %0d: block %0d disabled", cycle, block_index);
      end
      block_index++;
    end
    if (block >= accepted) begin
      fail("acc_valid with no block in flight");
      return;
    end
    finished_blocks++;

    if (block_preview[block]) begin
      if (block_own_go[block] ? go_cycle[block] < 0
          : block == 0 || !block_answer_go[block - 1] || answer_cycle[block - 1] < 0)
        fail($sformatf("previewed block %0d issued before its go", block));
    end else if (block > 0 && answer_cycle[block - 1] < 0) begin
      fail($sformatf("block %0d issued before the matrix of the block before", block));
    end

    if (due_block >= 0) begin
      fail("acc_valid while the previous matrix is still due");
    end else begin
      due_block = block;
      due_cycle = cycle + block_delay[block];
    end
  endtask

  // Compare the beats of the next previewed block
  task automatic check_beat();
    int block;
    logic [3:0] kind;
    kind = acc_kind == ACC_BEAT0 ? KIND_BEAT0 : KIND_BEAT1;
    block = preview_order.size() > 0 ? preview_order[0] : -1;
    if (beat_index >= beat_count) begin
      fail($sformatf("beat %b beyond the %0d expected beats", acc_kind, beat_count));
      return;
    end
    if (beat_kind[beat_index] != kind)
      fail($sformatf("beat %b where the case has beat %0d", acc_kind, beat_kind[beat_index] - KIND_BEAT0));
    else if (sums !== beat_sums[beat_index])
      fail($sformatf("beat %0d of block %0d\n  expected %h\n  got      %h", kind - KIND_BEAT0, block,
                     beat_sums[beat_index], sums));
    else
      $display("cycle %0d: beat %0d of block %0d matches", cycle, kind - KIND_BEAT0, block);
    beat_index++;

    if (kind == KIND_BEAT0) begin
      if (beat_open)
        fail("a first beat before the second beat of the block before");
      beat_open = 1'b1;
      return;
    end
    if (!beat_open)
      fail("a second beat without a first");
    beat_open = 1'b0;
    if (block < 0) begin
      fail("beats with no previewed block in flight");
      return;
    end
    void'(preview_order.pop_front());
    beat_cycle[block] = cycle;
  endtask

  // Compare the counters where the case asks
  task automatic check_counters(int line);
    while (counter_index < counter_count && counter_line[counter_index] == line) begin
      if ({stat_ready, stat_blocks, stat_drops} !== counter_value[counter_index])
        fail($sformatf("stat_ready, stat_blocks, stat_drops %b %0d %0d, expected %b %0d %0d", stat_ready,
                       stat_blocks, stat_drops, counter_value[counter_index][32],
                       counter_value[counter_index][31:16], counter_value[counter_index][15:0]));
      else
        $display("cycle %0d: counters %0d blocks, %0d drops", cycle, stat_blocks, stat_drops);
      counter_index++;
    end
  endtask

  // Drive one cycle of the inputs. Between loads the matrix bus carries the last matrix inverted and jm_go is 1,
  // so that a load or a go out of turn changes the sums.
  task automatic drive(logic [327:0] entry);
    int go_block;
    int go_due;
    rst_n = entry[190];
    sym_valid = entry[189];
    cfg_first = entry[188];
    cfg_accept = entry[187];
    cfg_enable = entry[186];
    cfg_preview = entry[185];
    cfg_length = entry[182:176];
    cfg_alpha = entry[171:168];
    sym_data = entry[159:128];

    // Record each accepted block
    if (!entry[190]) begin
      accepted = 0;
      finished_blocks = 0;
      preview_order.delete();
      due_block = -1;
      due_cycle = -1;
    end else if (entry[188] && entry[187]) begin
      if (accepted >= BLOCK_DEPTH) begin
        fail($sformatf("more than %0d blocks after a reset", BLOCK_DEPTH));
      end else begin
        block_answer[accepted] = entry[127:0];
        block_delay[accepted] = int'(entry[167:160]);
        block_answer_go[accepted] = entry[184];
        block_preview[accepted] = entry[185];
        block_own_go[accepted] = entry[183];
        block_go_matrix[accepted] = entry[327:200];
        block_go_delay[accepted] = int'(entry[199:192]);
        answer_cycle[accepted] = -1;
        go_cycle[accepted] = -1;
        beat_cycle[accepted] = -1;
        if (entry[185])
          preview_order.push_back(accepted);
        accepted++;
      end
    end

    // Find the go that is due, after the block's second beat and the answer to the block before
    go_block = -1;
    go_due = -1;
    for (int block = 0; block < accepted; block++) begin
      if (block_own_go[block] && go_cycle[block] < 0 && beat_cycle[block] >= 0
          && (block == 0 || answer_cycle[block - 1] >= 0)) begin
        go_due = beat_cycle[block];
        if (block > 0 && answer_cycle[block - 1] > go_due)
          go_due = answer_cycle[block - 1];
        go_due += block_go_delay[block];
        go_block = block;
        break;
      end
    end

    jm_valid = 1'b0;
    jm_go = 1'b1;
    jm_data = ~last_matrix;
    if (due_block >= 0 && due_cycle == cycle) begin
      if (go_block >= 0 && go_due == cycle)
        fail($sformatf("the answer to block %0d and the go of block %0d are due in one cycle", due_block, go_block));
      jm_valid = 1'b1;
      jm_go = block_answer_go[due_block];
      jm_data = block_answer[due_block];
      last_matrix = block_answer[due_block];
      answer_cycle[due_block] = cycle;
      due_block = -1;
      due_cycle = -1;
    end else if (go_block >= 0 && go_due == cycle) begin
      jm_valid = 1'b1;
      jm_go = 1'b1;
      jm_data = block_go_matrix[go_block];
      last_matrix = block_go_matrix[go_block];
      go_cycle[go_block] = cycle;
      $display("cycle %0d: go for block %0d", cycle, go_block);
    end
  endtask

  // Load the case
  task automatic load_case();
    string stimulus_path;
    string expect_path;
    int    end_index;
    stimulus_path = {case_dir, "/", test_name, ".lstim"};
    expect_path = {case_dir, "/", test_name, ".lexpect"};

    foreach (stimulus[i])
      stimulus[i] = 'x;
    foreach (expected[i])
      expected[i] = 'x;
    $readmemh(stimulus_path, stimulus);
    $readmemh(expect_path, expected);

    stimulus_count = 0;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if ($isunknown(stimulus[i]))
        break;
      stimulus_count = i + 1;
      if (stimulus[i][191])
        break;
    end
    if (stimulus_count == 0 || stimulus[stimulus_count - 1][191] !== 1'b1) begin
      fail($sformatf("%s has no last line in its first %0d lines", stimulus_path, STIMULUS_DEPTH));
      finish_run();
      return;
    end

    end_index = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if ($isunknown(expected[i][291:288]))
        break;
      case (expected[i][291:288])
        KIND_SUMS, KIND_DISABLED: begin
          block_kind[block_count] = expected[i][291:288];
          block_sums[block_count] = expected[i][287:0];
          block_count++;
        end
        KIND_BEAT0, KIND_BEAT1: begin
          beat_kind[beat_count] = expected[i][291:288];
          beat_sums[beat_count] = expected[i][287:0];
          beat_count++;
        end
        KIND_COUNTERS: begin
          counter_line[counter_count] = int'(expected[i][79:48]);
          counter_value[counter_count] = expected[i][32:0];
          counter_count++;
        end
        default: begin
          end_index = i;
          break;
        end
      endcase
    end
    if (end_index < 0 || expected[end_index][291:288] != KIND_END) begin
      fail({expect_path, " has no end marker"});
      finish_run();
      return;
    end
  endtask

  // Drive the case
  logic [327:0] idle;

  initial begin
    #0;
    $display("bench: test %s, clock %0.3f ns", test_name, period_ns);
    load_case();
    $display("bench: %0d stimulus cycles, %0d blocks, %0d beats, %0d counter checks", stimulus_count, block_count,
             beat_count, counter_count);

    for (int line = 0; line < stimulus_count; line++) begin
      @(negedge clk);
      check_outputs();
      check_counters(line);
      if (line > 0 && stimulus[line][190] && !stimulus[line - 1][190])
        $display("cycle %0d: reset released", cycle);
      if (line > 0 && !stimulus[line][190] && stimulus[line - 1][190])
        $display("cycle %0d: reset asserted", cycle);
      drive(stimulus[line]);
      cycle++;
    end

    // Idle until the last results and a margin past them
    $display("cycle %0d: stimulus done, %0d of %0d blocks seen", cycle, block_index, block_count);
    idle = stimulus[stimulus_count - 1];
    idle[191] = 1'b0;
    idle[189] = 1'b0;
    idle[188] = 1'b0;
    for (int wait_cycles = 0; wait_cycles < DRAIN_CYCLES; wait_cycles++) begin
      @(negedge clk);
      check_outputs();
      drive(idle);
      cycle++;
    end
    finish_run();
  end

  // Summarize the run once, because $finish lets the calling process run on until it waits
  bit finished = 1'b0;

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (block_index != block_count)
      fail($sformatf("%0d block results seen, %0d expected", block_index, block_count));
    if (beat_index != beat_count)
      fail($sformatf("%0d beats seen, %0d expected", beat_index, beat_count));
    if (counter_index != counter_count)
      fail($sformatf("%0d counter checks done, %0d expected", counter_index, counter_count));
    $display("bench: %0d blocks, %0d counter checks, %0d errors", block_index, counter_index, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  endtask

endmodule
