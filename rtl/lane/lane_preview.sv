// Write-side preview sums
module lane_preview (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         preview_write,
  input  logic         preview_first,
  input  logic         preview_last,
  input  logic [31:0]  write_symbol,
  input  logic         block_done,
  output logic         beat_send,
  output logic         beat_second,
  output logic [151:0] beat_sums
);

  // Round to six bits with saturation, as (value + 2^(shift-1)) >>> shift
  function automatic logic signed [5:0] narrow(input logic signed [14:0] value, input int shift);
    logic signed [14:0] rounded;
    rounded = (value + (15'sd1 <<< (shift - 1))) >>> shift;
    if (rounded > 15'sd31) begin
      return 6'sd31;
    end else if (rounded < -15'sd32) begin
      return -6'sd32;
    end else begin
      return 6'(rounded);
    end
  endfunction

  logic [2:0]         stage_valid;
  logic [2:0]         stage_first;
  logic [2:0]         stage_last;
  logic               pipeline_clk;
  logic               accumulator_clk;
  logic               hold_clk;

  logic signed [5:0]  component [4];
  logic signed [11:0] level1 [10];
  logic signed [5:0]  s1;
  logic signed [5:0]  s2;
  logic signed [5:0]  s3;
  logic signed [5:0]  z1r;
  logic signed [5:0]  z1i;
  logic signed [5:0]  z2r;
  logic signed [5:0]  z2i;
  logic signed [5:0]  wr;
  logic signed [5:0]  wi;
  logic signed [11:0] stokes_term [6];
  logic signed [12:0] quartic_term [10];
  logic signed [17:0] stokes_next [6];
  logic signed [18:0] quartic_next [10];
  logic signed [17:0] stokes_sum [6];
  logic signed [18:0] quartic_sum [10];
  logic signed [18:0] held [8];

  logic [1:0]         beats_left;
  logic [1:0]         beats_due;
  logic               block_enabled;
  logic               beat_enabled;

  // Follow each symbol down the pipeline. A disabled lane still marks the last symbol, so that every
  // lane sends its beats in the same cycles.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_last <= '0;
    end else begin
      stage_valid <= {stage_valid[1:0], preview_write};
      stage_first <= {stage_first[1:0], preview_first};
      stage_last <= {stage_last[1:0], preview_last};
    end
  end

  // Clock the products while symbols of a previewed block are in flight
  clock_gate u_pipeline_gate (
    .clk         (clk),
    .enable      (preview_write | stage_valid[0] | stage_valid[1] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (pipeline_clk)
  );

  // Round the components a1, b1, a2, b2
  for (genvar k = 0; k < 4; k++) begin : g_round
    assign component[k] = narrow(15'($signed(write_symbol[8*k +: 8])), 2);
  end

  // Form the ten level-1 products
  always_ff @(posedge pipeline_clk) begin
    level1[0] <= component[0] * component[0];
    level1[1] <= component[1] * component[1];
    level1[2] <= component[2] * component[2];
    level1[3] <= component[3] * component[3];
    level1[4] <= component[0] * component[1];
    level1[5] <= component[2] * component[3];
    level1[6] <= component[0] * component[2];
    level1[7] <= component[1] * component[3];
    level1[8] <= component[0] * component[3];
    level1[9] <= component[1] * component[2];
  end

  // Form the Stokes operands and the squares z1, z2 and w
  always_ff @(posedge pipeline_clk) begin
    s1 <= narrow(15'(level1[0]) + 15'(level1[1]) - 15'(level1[2]) - 15'(level1[3]), 6);
    s2 <= narrow((15'(level1[6]) + 15'(level1[7])) <<< 1, 6);
    s3 <= narrow((15'(level1[8]) - 15'(level1[9])) <<< 1, 6);
    z1r <= narrow(15'(level1[0]) - 15'(level1[1]), 5);
    z1i <= narrow(15'(level1[4]) <<< 1, 5);
    z2r <= narrow(15'(level1[2]) - 15'(level1[3]), 5);
    z2i <= narrow(15'(level1[5]) <<< 1, 5);
    wr <= narrow(15'(level1[6]) - 15'(level1[7]), 5);
    wi <= narrow(15'(level1[8]) + 15'(level1[9]), 5);
  end

  // Form the Stokes products
  always_ff @(posedge pipeline_clk) begin
    stokes_term[0] <= s1 * s1;
    stokes_term[1] <= s2 * s2;
    stokes_term[2] <= s3 * s3;
    stokes_term[3] <= s1 * s2;
    stokes_term[4] <= s1 * s3;
    stokes_term[5] <= s2 * s3;
  end

  // Form z1 z1, z1 w, w w, w z2 and z2 z2, real then imaginary
  always_ff @(posedge pipeline_clk) begin
    quartic_term[0] <= 13'(z1r * z1r) - 13'(z1i * z1i);
    quartic_term[1] <= 13'(z1r * z1i) <<< 1;
    quartic_term[2] <= 13'(z1r * wr) - 13'(z1i * wi);
    quartic_term[3] <= 13'(z1r * wi) + 13'(z1i * wr);
    quartic_term[4] <= 13'(wr * wr) - 13'(wi * wi);
    quartic_term[5] <= 13'(wr * wi) <<< 1;
    quartic_term[6] <= 13'(wr * z2r) - 13'(wi * z2i);
    quartic_term[7] <= 13'(wr * z2i) + 13'(wi * z2r);
    quartic_term[8] <= 13'(z2r * z2r) - 13'(z2i * z2i);
    quartic_term[9] <= 13'(z2r * z2i) <<< 1;
  end

  // Check the pipeline gate
  pipeline_gate_edge: assert property (@(posedge pipeline_clk)
    preview_write || stage_valid[0] || stage_valid[1] || !reset_n || scan_en);
  pipeline_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> pipeline_clk);
  pipeline_gate_hold: assert property (@(posedge clk)
    !(preview_write || stage_valid[0] || stage_valid[1] || !reset_n || scan_en)
    |=> $stable({level1[0], level1[1], level1[2], level1[3], level1[4], level1[5], level1[6], level1[7], level1[8],
                 level1[9], s1, s2, s3, z1r, z1i, z2r, z2i, wr, wi, stokes_term[0], stokes_term[1], stokes_term[2],
                 stokes_term[3], stokes_term[4], stokes_term[5], quartic_term[0], quartic_term[1], quartic_term[2],
                 quartic_term[3], quartic_term[4], quartic_term[5], quartic_term[6], quartic_term[7], quartic_term[8],
                 quartic_term[9]}));

  // Accumulate the block, cleared at its first symbol
  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (stage_valid[2] | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clk)
  );

  for (genvar n = 0; n < 6; n++) begin : g_stokes
    assign stokes_next[n] = (stage_first[2] ? 18'sd0 : stokes_sum[n]) + 18'(stokes_term[n]);

    always_ff @(posedge accumulator_clk) begin
      stokes_sum[n] <= stokes_next[n];
    end

    // Check that 64 symbols stay within 18 bits
    stokes_range: assert property (@(posedge clk) disable iff (!reset_n) stage_valid[2] |->
      (20'(stage_first[2] ? 18'sd0 : stokes_sum[n]) + 20'(stokes_term[n])) == 20'(stokes_next[n]));
  end

  for (genvar n = 0; n < 10; n++) begin : g_quartic
    assign quartic_next[n] = (stage_first[2] ? 19'sd0 : quartic_sum[n]) + 19'(quartic_term[n]);

    always_ff @(posedge accumulator_clk) begin
      quartic_sum[n] <= quartic_next[n];
    end

    // Check that 64 symbols stay within 19 bits
    quartic_range: assert property (@(posedge clk) disable iff (!reset_n) stage_valid[2] |->
      (21'(stage_first[2] ? 19'sd0 : quartic_sum[n]) + 21'(quartic_term[n])) == 21'(quartic_next[n]));
  end

  // Check the accumulator gate
  accumulator_gate_edge: assert property (@(posedge accumulator_clk) stage_valid[2] || !reset_n || scan_en);
  accumulator_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> accumulator_clk);
  accumulator_gate_hold: assert property (@(posedge clk) !(stage_valid[2] || !reset_n || scan_en)
    |=> $stable({stokes_sum[0], stokes_sum[1], stokes_sum[2], stokes_sum[3], stokes_sum[4], stokes_sum[5],
                 quartic_sum[0], quartic_sum[1], quartic_sum[2], quartic_sum[3], quartic_sum[4],
                 quartic_sum[5], quartic_sum[6], quartic_sum[7], quartic_sum[8], quartic_sum[9]}));

  // Hold the second beat's sums as they complete. The next block's first symbol can reach the
  // accumulators in the following cycle, before a decision-directed pulse lets the beat go.
  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      ((stage_last[2] & stage_valid[2]) | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  for (genvar n = 0; n < 8; n++) begin : g_hold
    always_ff @(posedge hold_clk) begin
      held[n] <= quartic_next[n + 2];
    end
  end

  // Check the hold gate
  hold_gate_edge: assert property (@(posedge hold_clk) (stage_last[2] && stage_valid[2]) || !reset_n || scan_en);
  hold_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> hold_clk);
  hold_gate_hold: assert property (@(posedge clk) !((stage_last[2] && stage_valid[2]) || !reset_n || scan_en)
    |=> $stable({held[0], held[1], held[2], held[3], held[4], held[5], held[6], held[7]}));

  // Send two beats from the cycle in which the sums complete, in cycles without a decision-directed pulse
  assign beats_due = stage_last[2] ? 2'd2 : beats_left;
  assign beat_send = (beats_due != 2'd0) & ~block_done;
  assign beat_second = (beats_due == 2'd1);
  assign beat_enabled = stage_last[2] ? stage_valid[2] : block_enabled;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beats_left <= 2'd0;
      block_enabled <= 1'b0;
    end else begin
      beats_left <= beats_due - 2'(beat_send);
      if (stage_last[2]) begin
        block_enabled <= stage_valid[2];
      end
    end
  end

  // Take the first beat from the adders in the cycle the sums complete and from the sums after it, and
  // send zeros from a lane disabled for the block
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      beat_sums[19*n +: 19] = '0;
    end
    if (beat_enabled && beat_second) begin
      for (int n = 0; n < 8; n++) begin
        beat_sums[19*n +: 19] = held[n];
      end
    end else if (beat_enabled && stage_last[2]) begin
      for (int n = 0; n < 6; n++) begin
        beat_sums[19*n +: 19] = 19'(stokes_next[n]);
      end
      beat_sums[114 +: 19] = quartic_next[0];
      beat_sums[133 +: 19] = quartic_next[1];
    end else if (beat_enabled) begin
      for (int n = 0; n < 6; n++) begin
        beat_sums[19*n +: 19] = 19'(stokes_sum[n]);
      end
      beat_sums[114 +: 19] = quartic_sum[0];
      beat_sums[133 +: 19] = quartic_sum[1];
    end
  end

  // Complete one block's beats before the next block's sums
  beat_overlap: assert property (@(posedge clk) disable iff (!reset_n) stage_last[2] |-> beats_left == 2'd0);

endmodule
