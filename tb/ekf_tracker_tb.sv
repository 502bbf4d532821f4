// Tracker top-level testbench
`timescale 1ns/1ps

// Test the six-lane top unless a design description names its own
`ifndef TRACKER_MODULE
`define TRACKER_MODULE ekf_tracker
`endif

module ekf_tracker_tb;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 32768;
  localparam int RESET_CYCLES = 8;
  localparam int STATE_SPACING = 30;
  localparam int BLOCK_LIMIT = 96;
  localparam int DRAIN_CYCLES = 128;
  localparam int WATCHDOG_CYCLES = 4096;
  localparam int MAX_REPORTS = 20;

  // A read-back word can leave five cycles after its packet, and waits at most two more
  localparam int PARSE_LATENCY = 4;
  localparam int READBACK_BOUND = 7;

  localparam logic [1:0] TYPE_STATE = 2'b00;
  localparam logic [1:0] TYPE_READBACK = 2'b01;
  localparam logic [1:0] TYPE_END = 2'b11;
  localparam logic [7:0] OPCODE_WRITE = 8'h01;
  localparam logic [7:0] OPCODE_READ = 8'h02;

  real period_ns = 0.909;
  string test_list = "workload";
  string test_name = "workload";
  string case_dir = "tests/cases";

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic sym_valid = 1'b0;
  logic sb_cfg = 1'b0;
  logic [255:0] sym_data = '0;
  wire st_valid;
  wire [159:0] st_data;

  logic [259:0] stimulus [STIMULUS_DEPTH];
  logic [159:0] expected [EXPECT_DEPTH];
  int           expected_last [EXPECT_DEPTH];
  int           expected_length [EXPECT_DEPTH];
  bit           expected_preview [EXPECT_DEPTH];

  // Block settings after each stimulus line, from the write packets since the last reset
  localparam logic [7:0] REG_BLOCK_LEN = 8'h00;
  localparam logic [7:0] REG_LANE_EN = 8'h01;
  localparam logic [7:0] REG_PREVIEW_LIMIT = 8'h07;
  localparam logic [31:0] PREVIEW_LIMIT_RESET = 32'd16137600;
  localparam logic [31:0] PREVIEW_OFF = 32'hFFFF_FFFF;
  localparam int PREVIEW_SYMBOLS = 256;
  localparam int PREVIEW_AFTER = 21;

  // A block is accepted at least max(N' + ACCEPT_MARGIN, F) cycles after the last accepted first symbol
  localparam int ACCEPT_MARGIN = 32;
  localparam int SHORT_BLOCK_FLOOR_SIX = 68;
  localparam int SHORT_BLOCK_FLOOR_EIGHT = 69;

  logic [6:0]   setting_length [STIMULUS_DEPTH];
  logic [7:0]   setting_enable [STIMULUS_DEPTH];
  logic [31:0]  setting_limit [STIMULUS_DEPTH];

  int cycle = -1;
  int expected_count = 0;
  int stimulus_count = 0;
  int errors = 0;
  int mismatches = 0;
  int reports = 0;
  int case_count = 0;
  int case_errors = 0;
  int failed_cases = 0;
  bit finished = 1'b0;

  `TRACKER_MODULE dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in('0),
    .scan_out(),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sb_cfg(sb_cfg),
    .st_valid(st_valid),
    .st_data(st_data)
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
    void'($value$plusargs("test=%s", test_list));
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

  // Stop a case that hangs
  int case_cycle_limit = STIMULUS_DEPTH + WATCHDOG_CYCLES + DRAIN_CYCLES + 16;

  always @(posedge clk) begin
    if (cycle > case_cycle_limit) begin
      fail($sformatf("watchdog: case %s did not end", test_name));
      finish_run();
    end
  end

  // The design's assertions are disabled by pipelined copies of the reset and look back up to 19 cycles. From a
  // random start, as in gate-level runs, neither the reset copies nor that history mean anything before the first
  // reset has reached every unit, so the bench arms the assertions ASSERT_ARM_CYCLES after the first reset starts.
  localparam int ASSERT_ARM_CYCLES = 48;

  initial begin
    $assertoff;
    wait (cycle >= 0 && rst_n === 1'b0);
    repeat (ASSERT_ARM_CYCLES)
      @(posedge clk);
    $asserton;
  end

  // Track what the design samples at each rising edge
  int low_run = 0;
  int high_run = 0;
  bit armed = 1'b0;
  bit reset_since_state = 1'b1;
  int reset_start_cycle = 0;
  int pending_cycle [$];
  logic [7:0] pending_address [$];
  int readback_latency_max = 0;
  int readback_lost = 0;
  int last_free_cycle = -1;
  logic [159:0] held_data;
  bit held_known = 1'b0;

  always @(posedge clk) begin
    if (cycle >= 0 && rst_n !== 1'b1) begin
      if (low_run == 0)
        reset_start_cycle = cycle;
      low_run++;
      reset_since_state = 1'b1;
      if (low_run >= RESET_CYCLES)
        armed = 1'b1;
      high_run = 0;
      pending_cycle.delete();
      pending_address.delete();
    end else if (cycle >= 0) begin
      if (low_run > 0)
        armed = 1'b1;
      low_run = 0;
      high_run++;
      if (sym_valid === 1'b1 && sb_cfg === 1'b1 && sym_data[7:0] === OPCODE_READ) begin
        pending_cycle.push_back(cycle);
        pending_address.push_back(sym_data[15:8]);
      end
    end
    cycle++;
  end

  // Residual against the channel of each block, in cases that give one
  localparam int CHANNEL_DEPTH = 4096;
  localparam real FOLLOW_LIMIT = 0.05;
  localparam real LOCK_LIMIT = 0.01;
  localparam int LOCK_BLOCKS = 20;
  localparam real STATE_UNITY = 16384.0;

  // After a transient too fast to follow, the state must lock again RELOCK_BLOCKS after the channel stops
  localparam int RELOCK_BLOCKS = 3;

  real channel [CHANNEL_DEPTH][8];
  real residual [CHANNEL_DEPTH];
  bit  residual_seen [CHANNEL_DEPTH];
  int  channel_blocks = 0;
  int  follow_from = -1;
  bit  follow_case = 1'b0;
  bit  recovery_case = 1'b0;
  int  moving_blocks = 0;
  int  last_moving = -1;
  int  relock_from = -1;
  int  lock_from = -1;

  // Take the real part of z times j^k
  function automatic real real_turn(real re, real im, int k);
    case (k & 3)
      0: return re;
      1: return -im;
      2: return -re;
      default: return im;
    endcase
  endfunction

  // Measure the rotation angle of J H from the nearest symmetry of 64-QAM in SU(2)
  function automatic real symmetry_residual(logic [159:0] word, int block);
    real jr [2][2];
    real ji [2][2];
    real ur [2][2];
    real ui [2][2];
    real pr;
    real pi;
    real qr;
    real qi;
    real det_r;
    real det_i;
    real scale;
    real cosine;
    real best;

    // Build J from p and q
    pr = $itor($signed(word[127:112])) / STATE_UNITY;
    pi = $itor($signed(word[111:96])) / STATE_UNITY;
    qr = $itor($signed(word[95:80])) / STATE_UNITY;
    qi = $itor($signed(word[79:64])) / STATE_UNITY;
    jr[0][0] = pr;
    ji[0][0] = pi;
    jr[0][1] = -qr;
    ji[0][1] = qi;
    jr[1][0] = qr;
    ji[1][0] = qi;
    jr[1][1] = pr;
    ji[1][1] = -pi;

    // Multiply by H
    for (int row = 0; row < 2; row++) begin
      for (int column = 0; column < 2; column++) begin
        ur[row][column] = 0.0;
        ui[row][column] = 0.0;
        for (int k = 0; k < 2; k++) begin
          real hr;
          real hi;
          hr = channel[block][4 * k + 2 * column];
          hi = channel[block][4 * k + 2 * column + 1];
          ur[row][column] += jr[row][k] * hr - ji[row][k] * hi;
          ui[row][column] += jr[row][k] * hi + ji[row][k] * hr;
        end
      end
    end

    // Normalize to unit determinant magnitude
    det_r = ur[0][0] * ur[1][1] - ui[0][0] * ui[1][1] - ur[0][1] * ur[1][0] + ui[0][1] * ui[1][0];
    det_i = ur[0][0] * ui[1][1] + ui[0][0] * ur[1][1] - ur[0][1] * ui[1][0] - ui[0][1] * ur[1][0];
    scale = $sqrt($sqrt(det_r * det_r + det_i * det_i));
    if (scale == 0.0)
      return 4.0;

    // Take Re tr(S^H U) / 2 for diag(j^a, j^-a) and [[0, j^a], [j^(2-a), 0]]
    best = -1.0;
    for (int a = 0; a < 4; a++) begin
      cosine = (real_turn(ur[0][0], ui[0][0], -a) + real_turn(ur[1][1], ui[1][1], a)) / (2.0 * scale);
      if (cosine > best)
        best = cosine;
      cosine = (real_turn(ur[1][0], ui[1][0], a - 2) + real_turn(ur[0][1], ui[0][1], -a)) / (2.0 * scale);
      if (cosine > best)
        best = cosine;
    end
    if (best > 1.0)
      best = 1.0;
    return $acos(best);
  endfunction

  task automatic check_residual(logic [159:0] word);
    int block;
    block = int'(word[157:146]);
    if (block >= channel_blocks) begin
      fail($sformatf("state word of block %0d, beyond the %0d blocks of the channel", block, channel_blocks));
      return;
    end
    residual[block] = symmetry_residual(word, block);
    residual_seen[block] = 1'b1;
  endtask

  // Output checks
  int word_index = 0;
  int state_index = 0;
  int last_state_cycle = 0;
  int last_issue_cycle = 0;
  logic [11:0] last_block = '0;
  int block_cycles = 0;

  // A block issues once it is in the lanes and the previous block's matrix has arrived, so its word
  // leaves its length after the later of two points: ISSUE_LATENCY cycles after its last symbol and
  // LOOP_LATENCY cycles after the previous word. Both are one more with seven or eight lanes.
  localparam int ISSUE_LATENCY = 34;
  localparam int LOOP_LATENCY = 30;

  // A previewed block waits for its verdict, so it starts to issue PREVIEW_DELAY cycles after its last
  // symbol at the earliest, where other blocks take ISSUE_DELAY
  localparam int ISSUE_DELAY = 5;
  localparam int PREVIEW_DELAY_SIX = 45;
  localparam int PREVIEW_DELAY_EIGHT = 46;

  int lanes = 6;
  int issue_latency = ISSUE_LATENCY;
  int loop_latency = LOOP_LATENCY;
  int preview_latency = ISSUE_LATENCY - ISSUE_DELAY + PREVIEW_DELAY_SIX;
  int timed_words = 0;
  int waited_words = 0;
  int previewed_words = 0;

  // The preview pass and the loop pass of the block before share the matrix update. When both are due in one cycle
  // the preview pass goes first, so that block's state word leaves one cycle late while every issue keeps its time.
  // The bench does not know which previews fire, so it lets a word be one cycle late where the next block is
  // previewed and its two terms are equal, and times the next word from the cycle the word was due.
  int late_words = 0;
  int word_late = 0;
  int loop_base_cycle = 0;

  function automatic bit preview_may_delay(int index, int word_cycle);
    int next;
    next = index + 1;
    while (next < expected_count && expected_length[next] <= 0)
      next++;
    if (next >= expected_count || !expected_preview[next])
      return 1'b0;
    for (int line = expected_last[index]; line <= expected_last[next]; line++) begin
      if (!stimulus[line][258])
        return 1'b0;
    end
    return expected_last[next] + preview_latency == word_cycle + loop_latency;
  endfunction

  task automatic check_timing(int index, bit after_reset);
    int start;
    int expected_start;
    word_late = 0;
    if (expected_length[index] <= 0) begin
      loop_base_cycle = cycle;
      return;
    end
    start = cycle - expected_length[index];
    if (expected_preview[index]) begin
      expected_start = expected_last[index] + preview_latency;
      previewed_words++;
    end else begin
      expected_start = expected_last[index] + issue_latency;
    end
    if (!after_reset && loop_base_cycle + loop_latency > expected_start) begin
      expected_start = loop_base_cycle + loop_latency;
      waited_words++;
    end
    timed_words++;
    loop_base_cycle = expected_start + expected_length[index];

    if (start == expected_start + 1 && preview_may_delay(index, loop_base_cycle)) begin
      word_late = 1;
      late_words++;
    end else if (start != expected_start) begin
      fail($sformatf("state word %0d left %0d cycles after the last symbol of its %sblock, expected %0d",
                     index, cycle - expected_last[index], expected_preview[index] ? "previewed " : "",
                     expected_start + expected_length[index] - expected_last[index]));
    end
  endtask

  task automatic check_state(logic [159:0] word, int index);
    logic [11:0] block;
    block = word[157:146];

    // Allow words already in the output pipeline when a reset starts
    if (reset_since_state && block == last_block + 12'd1 && state_index > 0 && cycle - reset_start_cycle <= 4) begin
      last_block = block;
      last_state_cycle = cycle;
      last_issue_cycle = cycle;
      state_index++;
      return;
    end

    check_timing(index, reset_since_state);

    if (reset_since_state) begin
      if (block != 12'd0)
        fail($sformatf("first state word after reset has block %0d, not 0", block));
      state_index = 0;
    end else begin
      if (block != last_block + 12'd1)
        fail($sformatf("state word has block %0d after block %0d", block, last_block));
      if (cycle - last_state_cycle < STATE_SPACING)
        fail($sformatf("state words %0d cycles apart, fewer than %0d", cycle - last_state_cycle, STATE_SPACING));
      if (state_index >= 3 && cycle - word_late - last_issue_cycle > block_cycles)
        block_cycles = cycle - word_late - last_issue_cycle;
    end

    reset_since_state = 1'b0;
    last_block = block;
    last_state_cycle = cycle;
    last_issue_cycle = cycle - word_late;
    state_index++;
  endtask

  task automatic check_readback(logic [159:0] word);
    logic [7:0] address;
    int match;
    int seen;
    logic [31:0] stored;
    address = word[157:150];

    if (word[149:32] != '0)
      fail("read-back word has nonzero bits 149:32");

    // Compare the block settings with every write up to five cycles before the word
    seen = cycle - 5 < stimulus_count ? cycle - 5 : stimulus_count - 1;
    if (seen >= 0 && address inside {REG_BLOCK_LEN, REG_LANE_EN, REG_PREVIEW_LIMIT}) begin
      case (address)
        REG_BLOCK_LEN: stored = 32'(setting_length[seen]);
        REG_LANE_EN: stored = 32'(setting_enable[seen]);
        default: stored = setting_limit[seen];
      endcase
      if (word[31:0] !== stored)
        fail($sformatf("read-back of address %02h gave %08h, the writes before it give %08h", address, word[31:0],
                       stored));
    end

    match = -1;
    foreach (pending_cycle[i]) begin
      if (match < 0 && pending_address[i] == address)
        match = i;
    end
    if (match < 0) begin
      fail($sformatf("read-back of address %02h with no read packet waiting", address));
      return;
    end

    // Check that the word left in the first free cycle after its request was parsed
    if (last_free_cycle == cycle - 1 && cycle - 1 - pending_cycle[match] != PARSE_LATENCY)
      fail($sformatf("read-back of address %02h came %0d cycles after its packet, after a free cycle",
                     address, cycle - pending_cycle[match]));
    if (last_free_cycle > pending_cycle[match] + PARSE_LATENCY)
      fail($sformatf("read-back of address %02h waited %0d cycles with a free cycle on the way",
                     address, cycle - pending_cycle[match]));
    if (cycle <= pending_cycle[match] + PARSE_LATENCY)
      fail($sformatf("read-back of address %02h came %0d cycles after its packet, before it is parsed",
                     address, cycle - pending_cycle[match]));

    if (cycle - pending_cycle[match] > READBACK_BOUND)
      fail($sformatf("read-back of address %02h came %0d cycles after its packet, more than %0d",
                     address, cycle - pending_cycle[match], READBACK_BOUND));
    if (cycle - pending_cycle[match] > readback_latency_max)
      readback_latency_max = cycle - pending_cycle[match];
    readback_lost += match;
    for (int i = 0; i <= match; i++) begin
      pending_cycle.pop_front();
      pending_address.pop_front();
    end
  endtask

  // Check the output in reset. From the fourth cycle with rst_n low until the first word after the
  // reset, st_data holds a read-back word whose address and value are not defined.
  bit reset_word = 1'b0;

  always @(negedge clk) begin
    if (low_run >= 2 && st_valid !== 1'b0)
      fail($sformatf("st_valid is %b in reset", st_valid));
    if (low_run >= 3)
      reset_word = 1'b1;
    else if (st_valid === 1'b1)
      reset_word = 1'b0;
    if (reset_word && (st_data[159:158] !== TYPE_READBACK || st_data[149:32] !== '0))
      fail($sformatf("st_data is %040h in or after reset, not a read-back word", st_data));
  end

  // Check that st_data keeps the last word between words. A reset may load it until rst_n has
  // been high for two cycles.
  always @(negedge clk) begin
    if (armed) begin
      if (st_valid === 1'b0 && held_known && high_run >= 3 && st_data !== held_data)
        fail($sformatf("st_data changed from %040h to %040h without st_valid", held_data, st_data));
      held_data = st_data;
      held_known = high_run >= 2;

      if ($isunknown(st_valid)) begin
        fail("st_valid is unknown");
      end else if (st_valid) begin
        if ($isunknown(st_data))
          fail($sformatf("st_data is unknown while st_valid: %040h", st_data));

        if (word_index >= expected_count) begin
          fail($sformatf("word %0d beyond the %0d expected: %040h", word_index, expected_count, st_data));
        end else if (st_data !== expected[word_index]) begin
          mismatches++;
          fail($sformatf("word %0d expected %040h got %040h", word_index, expected[word_index], st_data));
        end
        word_index++;

        case (st_data[159:158])
          TYPE_STATE: begin
            check_state(st_data, word_index - 1);
            if (channel_blocks > 0)
              check_residual(st_data);
          end
          TYPE_READBACK: check_readback(st_data);
          default: fail($sformatf("word of type %02b", st_data[159:158]));
        endcase
      end else begin
        last_free_cycle = cycle;
      end
    end
  end

  // Read the last symbol and length of each state word's block from the comments before it
  task automatic load_timing(string path);
    int handle;
    int index;
    int number;
    int last;
    int length;
    string line;

    foreach (expected_length[i]) begin
      expected_last[i] = 0;
      expected_length[i] = 0;
      expected_preview[i] = 1'b0;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail({"cannot read ", path});
      return;
    end
    index = 0;
    while (index < EXPECT_DEPTH && $fgets(line, handle) > 0) begin
      if (line.len() < 2)
        continue;
      if (line.substr(0, 1) != "//") begin
        index++;
      end else if ($sscanf(line, "// block %d last %d length %d", number, last, length) == 3) begin
        expected_last[index] = last;
        expected_length[index] = length;
      end
    end
    $fclose(handle);
  endtask

  // Read the lane count from the stimulus header
  task automatic load_lanes(string path);
    int handle;
    int value;
    string name;
    string line;
    handle = $fopen(path, "r");
    if (handle == 0)
      return;
    while ($fgets(line, handle) > 0 && line.len() >= 2 && line.substr(0, 1) == "//") begin
      if ($sscanf(line, "// %s NUM_LANES = %d", name, value) == 2)
        lanes = value;
    end
    $fclose(handle);
  endtask

  // Follow the block settings through the stimulus as the specification's register table gives them
  task automatic load_settings();
    logic [6:0] length;
    logic [7:0] enable;
    logic [31:0] limit;
    logic [31:0] data;

    for (int line = 0; line < stimulus_count; line++) begin
      data = stimulus[line][47:16];
      if (!stimulus[line][258]) begin
        length = 7'd64;
        enable = 8'hFF;
        limit = PREVIEW_LIMIT_RESET;
      end else if (stimulus[line][257] && stimulus[line][256] && stimulus[line][7:0] == OPCODE_WRITE) begin
        case (stimulus[line][15:8])
          REG_BLOCK_LEN: length = data[6:0] == 7'd0 ? 7'd1 : data[6:0] > 7'd64 ? 7'd64 : data[6:0];
          REG_LANE_EN: enable = data[7:0];
          REG_PREVIEW_LIMIT: limit = data;
          default: ;
        endcase
      end
      setting_length[line] = length;
      setting_enable[line] = enable;
      setting_limit[line] = limit;
    end
  endtask

  // Mark the blocks that are previewed, from the settings at their first symbol, and check that accepted first
  // symbols keep the spacing of the acceptance rule
  task automatic mark_previews();
    int first;
    int symbols;
    int enabled;
    int floor_cycles;
    int last_first;
    int last_length;
    logic [7:0] enable;

    floor_cycles = lanes > 6 ? SHORT_BLOCK_FLOOR_EIGHT : SHORT_BLOCK_FLOOR_SIX;
    last_first = -1;
    last_length = 0;

    for (int index = 0; index < expected_count; index++) begin
      if (expected_length[index] <= 0)
        continue;

      // Find the first symbol by counting the block's symbols back from its last
      first = expected_last[index];
      symbols = 0;
      while (first >= 0) begin
        if (stimulus[first][258] && stimulus[first][257] && !stimulus[first][256])
          symbols++;
        if (symbols == expected_length[index])
          break;
        first--;
      end
      if (first < 0) begin
        fail($sformatf("state word %0d: no %0d symbols up to line %0d", index, expected_length[index],
                       expected_last[index]));
        continue;
      end

      // Hold the case's comments and words to the same settings
      enable = setting_enable[first] & 8'((1 << lanes) - 1);
      if (32'(setting_length[first]) != expected_length[index] || enable != expected[index][143:136])
        fail($sformatf("state word %0d: the writes give length %0d and lanes %02h, the case %0d and %02h", index,
                       setting_length[first], enable, expected_length[index], expected[index][143:136]));

      // Skip the spacing check across a reset
      for (int line = last_first; line >= 0 && line < first; line++) begin
        if (!stimulus[line][258])
          last_first = -1;
      end

      // Preview after reset or after a block of PREVIEW_AFTER symbols or more
      enabled = $countones(enable);
      expected_preview[index] = enabled * expected_length[index] >= PREVIEW_SYMBOLS
                                && setting_limit[first] != PREVIEW_OFF
                                && (last_first < 0 || last_length >= PREVIEW_AFTER);
      if (last_first >= 0 && first - last_first < last_length + ACCEPT_MARGIN)
        fail($sformatf("state word %0d: first symbol %0d cycles after the last accepted one, under its length %0d plus %0d",
                       index, first - last_first, last_length, ACCEPT_MARGIN));
      else if (last_first >= 0 && first - last_first < floor_cycles)
        fail($sformatf("state word %0d: first symbol %0d cycles after the last accepted one, under the floor of %0d",
                       index, first - last_first, floor_cycles));
      last_first = first;
      last_length = expected_length[index];
    end
  endtask

  // Read the channel of each block, and the block from which the state must follow it
  task automatic load_channel(string path);
    int handle;
    int block;
    int number;
    real value [8];
    string line;

    handle = $fopen(path, "r");
    if (handle == 0) begin
      if (follow_case || recovery_case)
        fail({"cannot read ", path});
      return;
    end
    while ($fgets(line, handle) > 0) begin
      if (line.len() < 2)
        continue;
      if (line.substr(0, 1) == "//") begin
        if ($sscanf(line, "// follow from block %d", number) == 1)
          follow_from = number;
        if ($sscanf(line, "// lock from block %d", number) == 1)
          lock_from = number;
        continue;
      end
      if ($sscanf(line, "%d %f %f %f %f %f %f %f %f", block, value[0], value[1], value[2], value[3],
                  value[4], value[5], value[6], value[7]) != 9 || block != channel_blocks
          || block >= CHANNEL_DEPTH) begin
        fail($sformatf("%s: cannot parse the line for block %0d: %s", path, channel_blocks, line));
        break;
      end
      for (int i = 0; i < 8; i++)
        channel[block][i] = value[i];
      channel_blocks++;
    end
    $fclose(handle);
    if (recovery_case) begin
      check_channel_moves(path);
    end else if (follow_from < 0 || follow_from >= channel_blocks || channel_blocks < LOCK_BLOCKS) begin
      fail($sformatf("%s: %0d blocks, following from block %0d, too few to check", path, channel_blocks, follow_from));
      follow_from = -1;
    end else begin
      $display("bench: channel of %0d blocks, following from block %0d", channel_blocks, follow_from);
    end
  endtask

  // Find the blocks in which the channel moves, and the block from which the state must have locked again
  task automatic check_channel_moves(string path);
    bit moved;
    moving_blocks = 0;
    last_moving = -1;
    for (int block = 1; block < channel_blocks; block++) begin
      moved = 1'b0;
      for (int i = 0; i < 8; i++)
        moved |= channel[block][i] != channel[block - 1][i];
      if (moved) begin
        moving_blocks++;
        last_moving = block;
      end
    end
    relock_from = last_moving + RELOCK_BLOCKS;
    if (lock_from >= 0 && lock_from != relock_from)
      fail($sformatf("%s: the channel stops moving after block %0d, so the lock is checked from block %0d, not %0d",
                     path, last_moving, relock_from, lock_from));
    if (last_moving < 0 || relock_from + LOCK_BLOCKS > channel_blocks) begin
      fail($sformatf("%s: %0d blocks, the last moving block %0d, too few to check", path, channel_blocks, last_moving));
      relock_from = -1;
    end else begin
      $display("bench: channel of %0d blocks, %0d moving, the last in block %0d", channel_blocks, moving_blocks,
               last_moving);
    end
  endtask

  // Clear what the bench keeps of the last case
  task automatic start_case();
    if (cycle >= 0)
      cycle = 0;
    case_cycle_limit = STIMULUS_DEPTH + WATCHDOG_CYCLES + DRAIN_CYCLES + 16;
    expected_count = 0;
    stimulus_count = 0;
    mismatches = 0;
    case_errors = errors;
    word_index = 0;
    state_index = 0;
    last_state_cycle = 0;
    last_issue_cycle = 0;
    loop_base_cycle = 0;
    late_words = 0;
    last_block = '0;
    block_cycles = 0;
    timed_words = 0;
    waited_words = 0;
    previewed_words = 0;
    readback_latency_max = 0;
    readback_lost = 0;
    last_free_cycle = -1;
    channel_blocks = 0;
    follow_from = -1;
    relock_from = -1;
    lock_from = -1;
    foreach (residual_seen[i])
      residual_seen[i] = 1'b0;
    lanes = 6;
    follow_case = test_name.substr(0, 8) == "lightning";
    recovery_case = test_name.substr(0, 7) == "recovery";
  endtask

  // Load the case
  task automatic load_case();
    string stimulus_path;
    string expect_path;
    stimulus_path = {case_dir, "/", test_name, ".stim"};
    expect_path = {case_dir, "/", test_name, ".expect"};

    foreach (stimulus[i])
      stimulus[i] = '0;
    foreach (expected[i])
      expected[i] = '0;

    $readmemh(stimulus_path, stimulus);
    $readmemh(expect_path, expected);

    stimulus_count = STIMULUS_DEPTH;
    for (int i = 0; i < STIMULUS_DEPTH; i++) begin
      if ($isunknown(stimulus[i]) || stimulus[i][259]) begin
        stimulus_count = i + 1;
        break;
      end
    end
    if (stimulus[stimulus_count - 1][259] !== 1'b1) begin
      fail($sformatf("%s has no end line in its first %0d lines", stimulus_path, STIMULUS_DEPTH));
      finish_run();
      return;
    end

    // Start every case from a reset, so that a case does not depend on the one before it
    if (stimulus[0][258] !== 1'b0)
      fail($sformatf("%s does not start in reset", stimulus_path));

    load_timing(expect_path);
    load_lanes(stimulus_path);
    load_channel({case_dir, "/", test_name, ".channel"});
    issue_latency = lanes > 6 ? ISSUE_LATENCY + 1 : ISSUE_LATENCY;
    loop_latency = lanes > 6 ? LOOP_LATENCY + 1 : LOOP_LATENCY;
    preview_latency = issue_latency - ISSUE_DELAY + (lanes > 6 ? PREVIEW_DELAY_EIGHT : PREVIEW_DELAY_SIX);

    expected_count = -1;
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      if ($isunknown(expected[i][159:158])) begin
        break;
      end
      if (expected[i][159:158] == TYPE_END) begin
        expected_count = i;
        break;
      end
    end
    if (expected_count < 0) begin
      fail({expect_path, " has no end marker"});
      finish_run();
      return;
    end

    load_settings();
    mark_previews();
    case_cycle_limit = stimulus_count + WATCHDOG_CYCLES + DRAIN_CYCLES + 16;
  endtask

  // Drive each case of the list in turn
  initial begin
    string remaining;
    int comma;
    #0;
    remaining = test_list;
    $display("bench: tests %s, clock %0.3f ns", test_list, period_ns);
    while (remaining.len() > 0 && !finished) begin
      comma = 0;
      while (comma < remaining.len() && remaining[comma] != ",")
        comma++;
      test_name = remaining.substr(0, comma - 1);
      remaining = comma + 1 < remaining.len() ? remaining.substr(comma + 1, remaining.len() - 1) : "";
      if (test_name.len() == 0)
        continue;
      case_count++;
      run_case();
    end
    if (!finished)
      finish_run();
  end

  task automatic run_case();
    start_case();
    $display("bench: test %s", test_name);
    load_case();
    if (finished)
      return;
    $display("bench: %0d stimulus cycles, %0d expected words", stimulus_count, expected_count);

    // Apply each line at the falling edge, away from the sampling edge. The cycle count restarts with each case.
    for (int line = 0; line < stimulus_count; line++) begin
      @(negedge clk);
      if (line == 0 && cycle >= 0)
        cycle = 0;
      rst_n = stimulus[line][258];
      sym_valid = stimulus[line][257];
      sb_cfg = stimulus[line][256];
      sym_data = stimulus[line][255:0];
      if (line > 0 && stimulus[line][258] && !stimulus[line - 1][258])
        $display("cycle %0d: reset released", cycle);
      if (line > 0 && !stimulus[line][258] && stimulus[line - 1][258])
        $display("cycle %0d: reset asserted", cycle);
    end

    // Wait for the last words
    @(negedge clk);
    sym_valid = 1'b0;
    sb_cfg = 1'b0;
    sym_data = '0;
    $display("cycle %0d: stimulus done, %0d of %0d words seen", cycle, word_index, expected_count);
    for (int wait_cycles = 0; wait_cycles < WATCHDOG_CYCLES; wait_cycles++) begin
      if (word_index >= expected_count)
        break;
      @(negedge clk);
    end
    repeat (DRAIN_CYCLES)
      @(negedge clk);
    finish_case();
  endtask

  // Report the residual of every block from the start of the transient, and check that the state follows the
  // channel from there on and locks again in the last blocks
  task automatic check_residuals();
    int first_lock;
    int worst_block;
    int misses;
    int group_first;
    int group_last;
    real worst;

    for (int block = 0; block < channel_blocks; block++) begin
      if (!residual_seen[block]) begin
        fail($sformatf("no state word for block %0d, so its residual is unchecked", block));
        residual[block] = 4.0;
      end
    end

    // Print each block around the start, then the worst of each group of blocks
    first_lock = channel_blocks - LOCK_BLOCKS;
    for (int block = (follow_from >= 2 ? follow_from - 2 : 0); block <= follow_from + 10 && block < channel_blocks; block++)
      $display("bench: block %0d residual %0.4f rad", block, residual[block]);
    group_first = follow_from + 11;
    while (group_first < channel_blocks) begin
      group_last = first_lock - 1 - ((first_lock - 1 - group_first) / LOCK_BLOCKS) * LOCK_BLOCKS;
      if (group_first >= first_lock)
        group_last = channel_blocks - 1;
      else if (group_last < group_first)
        group_last = group_first;
      worst = -1.0;
      for (int block = group_first; block <= group_last; block++) begin
        if (residual[block] > worst) begin
          worst = residual[block];
          worst_block = block;
        end
      end
      $display("bench: blocks %0d to %0d worst residual %0.4f rad in block %0d", group_first, group_last, worst,
               worst_block);
      group_first = group_last + 1;
    end

    // Check the transient and what follows it
    misses = 0;
    worst = -1.0;
    for (int block = follow_from; block < channel_blocks; block++) begin
      if (residual[block] >= FOLLOW_LIMIT)
        misses++;
      if (residual[block] > worst) begin
        worst = residual[block];
        worst_block = block;
      end
    end
    $display("bench: follow from block %0d: worst residual %0.4f rad in block %0d, limit %0.2f, %0d blocks over",
             follow_from, worst, worst_block, FOLLOW_LIMIT, misses);
    if (misses > 0)
      fail($sformatf("residual at or over %0.2f rad in %0d of blocks %0d to %0d, worst %0.4f in block %0d",
                     FOLLOW_LIMIT, misses, follow_from, channel_blocks - 1, worst, worst_block));

    // Check the lock in the last blocks
    misses = 0;
    worst = -1.0;
    for (int block = first_lock; block < channel_blocks; block++) begin
      if (residual[block] >= LOCK_LIMIT)
        misses++;
      if (residual[block] > worst) begin
        worst = residual[block];
        worst_block = block;
      end
    end
    $display("bench: lock in the last %0d blocks: worst residual %0.4f rad in block %0d, limit %0.2f, %0d blocks over",
             LOCK_BLOCKS, worst, worst_block, LOCK_LIMIT, misses);
    if (misses > 0)
      fail($sformatf("residual at or over %0.2f rad in %0d of the last %0d blocks, worst %0.4f in block %0d",
                     LOCK_LIMIT, misses, LOCK_BLOCKS, worst, worst_block));
  endtask

  // Check that the state locks again after a transient that it can't follow
  task automatic check_recovery();
    int worst_block;
    int misses;
    real worst;

    for (int block = 0; block < channel_blocks; block++) begin
      if (!residual_seen[block]) begin
        fail($sformatf("no state word for block %0d, so its residual is unchecked", block));
        residual[block] = 4.0;
      end
    end
    for (int block = last_moving - moving_blocks - 1; block <= relock_from + 2; block++) begin
      if (block >= 0 && block < channel_blocks)
        $display("bench: block %0d residual %0.4f rad", block, residual[block]);
    end

    misses = 0;
    worst = -1.0;
    for (int block = relock_from; block < channel_blocks; block++) begin
      if (residual[block] >= LOCK_LIMIT)
        misses++;
      if (residual[block] > worst) begin
        worst = residual[block];
        worst_block = block;
      end
    end
    $display("bench: lock again from block %0d: worst residual %0.4f rad in block %0d, limit %0.2f, %0d blocks over",
             relock_from, worst, worst_block, LOCK_LIMIT, misses);
    if (misses > 0)
      fail($sformatf("residual at or over %0.2f rad in %0d of blocks %0d to %0d, worst %0.4f in block %0d",
                     LOCK_LIMIT, misses, relock_from, channel_blocks - 1, worst, worst_block));
  endtask

  // Summarize the case
  task automatic finish_case();
    if (word_index != expected_count)
      fail($sformatf("%0d words seen, %0d expected", word_index, expected_count));
    if (pending_cycle.size() + readback_lost > 0)
      $display("bench: %0d read packets got no read-back word", pending_cycle.size() + readback_lost);
    if (readback_latency_max > 0)
      $display("bench: longest read-back latency %0d cycles", readback_latency_max);
    $display("bench: %0d state words timed, %0d previewed, %0d left %0d cycles plus their length after the previous word, %0d a cycle late before a preview",
             timed_words, previewed_words, waited_words, loop_latency, late_words);

    if (test_name.substr(0, 7) == "workload") begin
      if (block_cycles == 0)
        fail("fewer than four state words, no block interval measured");
      else if (block_cycles > BLOCK_LIMIT)
        fail($sformatf("block interval %0d cycles, over %0d", block_cycles, BLOCK_LIMIT));
      $display("FIGURE block_cycles %0d", block_cycles);
    end

    if (follow_from >= 0 && !recovery_case)
      check_residuals();
    if (relock_from >= 0)
      check_recovery();

    $display("bench: %s: %0d words, %0d mismatches, %0d errors", test_name, word_index, mismatches,
             errors - case_errors);
    if (errors != case_errors)
      failed_cases++;
  endtask

  // Summarize the run once, because $finish lets the calling process run on until it waits
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (case_count > 1)
      $display("bench: %0d cases, %0d failed", case_count, failed_cases);
    if (case_count == 0)
      fail({"no case in the test list ", test_list});
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d", errors);
    $finish;
  endtask

endmodule
