// Control outputs after reset
`timescale 1ns/1ps

module reset_x_tb;

  parameter int NUM_LANES = 8;

  localparam int WATCH_CYCLES = 600;
  localparam int READY_CYCLES = 80;
  localparam int BLOCK_LENGTH = 64;
  localparam logic [7:0] OPCODE_READ = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS = 8'h10;

  int reset_cycles = 8;
  int cycle = 0;
  int errors = 0;
  int ready_cycle = -1;
  int st_valid_count = 0;
  int acc_valid_count [NUM_LANES];

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sym_valid = 1'b0;
  logic sb_cfg = 1'bx;
  logic [255:0] sym_data = 'x;
  wire st_valid;
  wire [159:0] st_data;
  wire [NUM_LANES-1:0] acc_valid;
  wire [NUM_LANES-1:0] stat_ready;

  // Instantiate the top at NUM_LANES, or a wrapper that sets the lane count itself and holds the top as u_tracker
`ifdef TRACKER_WRAPPER
  `define TRACKER dut.u_tracker
  `TRACKER_WRAPPER dut (
`else
  `define TRACKER dut
  ekf_tracker #(.NUM_LANES(NUM_LANES)) dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .scan_in('0),
    .scan_out(),
    .sym_valid(sym_valid),
    .sym_data(sym_data),
    .sb_cfg(sb_cfg),
    .st_valid(st_valid),
    .st_data(st_data)
  );

  // Watch each lane at its ports
  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_watch
    assign acc_valid[lane] = `TRACKER.g_lane[lane].u_lane.acc_valid;
    assign stat_ready[lane] = `TRACKER.g_lane[lane].u_lane.stat_ready;
  end

  always #0.5 clk = ~clk;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("reset-x: cycle %0d: ERROR %s", cycle, message);
  endfunction

  // Check the control outputs after every edge once the reset has ended
  task automatic watch();
    @(negedge clk);
    cycle++;
    if ($isunknown(st_valid))
      fail("st_valid is unknown");
    for (int lane = 0; lane < NUM_LANES; lane++) begin
      if ($isunknown(acc_valid[lane]))
        fail($sformatf("lane %0d acc_valid is unknown", lane));
      if ($isunknown(stat_ready[lane]))
        fail($sformatf("lane %0d stat_ready is unknown", lane));
      if (acc_valid[lane] === 1'b1)
        acc_valid_count[lane]++;
    end
    if (st_valid === 1'b1)
      st_valid_count++;
    if (ready_cycle < 0 && stat_ready === '1) begin
      ready_cycle = cycle;
      $display("reset-x: cycle %0d: every lane is ready", cycle);
    end
  endtask

  initial begin
    void'($value$plusargs("reset_cycles=%d", reset_cycles));

    // Arm the design's assertions once the reset has reached every unit. Until then the clock gate enables are
    // unknown, and an unknown gated clock fails the gate checks.
    $assertoff;
    foreach (acc_valid_count[lane])
      acc_valid_count[lane] = 0;
    $display("reset-x: %0d lanes, reset for %0d cycles from an unknown state", NUM_LANES, reset_cycles);
    if (`TRACKER.NUM_LANES != NUM_LANES)
      fail($sformatf("the design has %0d lanes", `TRACKER.NUM_LANES));

    // Hold the reset, with the data unknown while it is not valid
    #0.25;
    if (!$isunknown({st_valid, acc_valid, stat_ready}))
      fail("the control outputs are known before the first edge, so the run is not in four states");
    $display("reset-x: at the start st_valid %b, acc_valid %b, stat_ready %b", st_valid, acc_valid, stat_ready);
    repeat (reset_cycles) @(negedge clk);
    rst_n = 1'b1;
    $asserton;
    $display("reset-x: reset released, watching for %0d cycles", WATCH_CYCLES);

    // Idle through the ready point, then read STATUS and send one block
    repeat (READY_CYCLES + 8) watch();
    sym_valid = 1'b1;
    sb_cfg = 1'b1;
    sym_data = '0;
    sym_data[15:0] = {ADDRESS_STATUS, OPCODE_READ};
    watch();
    sb_cfg = 1'b0;
    for (int symbol = 0; symbol < BLOCK_LENGTH; ) begin
      sym_valid = cycle % 3 != 2;
      if (sym_valid) begin
        sym_data = {8{$urandom()}};
        symbol++;
      end else begin
        sym_data = 'x;
      end
      watch();
    end
    sym_valid = 1'b0;
    sb_cfg = 1'bx;
    sym_data = 'x;
    while (cycle < WATCH_CYCLES)
      watch();

    // Require the ready point and some traffic in the window
    if (ready_cycle < 0)
      fail("the lanes never became ready");
    if (st_valid_count < 2)
      fail($sformatf("st_valid was 1 in %0d cycles, expected the read-back and a state word", st_valid_count));
    for (int lane = 0; lane < NUM_LANES; lane++)
      if (acc_valid_count[lane] == 0)
        fail($sformatf("lane %0d never pulsed acc_valid", lane));
    $display("reset-x: cycle %0d: st_valid was 1 in %0d cycles, acc_valid in lane 0 in %0d", cycle, st_valid_count,
             acc_valid_count[0]);

    if (errors == 0) begin
      $display("reset-x: PASS");
    end else begin
      $display("reset-x: FAIL, %0d errors", errors);
      $error("reset-x failed");
    end
    $finish;
  end

endmodule

`undef TRACKER
