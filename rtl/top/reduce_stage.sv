// Reduction stage
module reduce_stage #(
  parameter int LANE_WIDTH = 29,
  parameter int IN_WIDTH = 29,
  parameter int OUTER = 1,
  parameter bit UPSTREAM_LANE = 1'b1,
  parameter int LANE_DELAY = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [OUTER:0]                enable_in,
  output logic [OUTER-1:0]              enable_out,
  input  logic [OUTER:0]                beat_enable_in,
  output logic [OUTER-1:0]              beat_enable_out,
  input  logic                          upstream_valid,
  input  logic [1:0]                    upstream_kind,
  input  logic [9*IN_WIDTH-1:0]         upstream_sums,
  input  logic                          lane_valid,
  input  logic [9*LANE_WIDTH-1:0]       lane_sums,
  output logic                          sums_valid,
  output logic [1:0]                    sums_kind,
  output logic [9*(IN_WIDTH+1)-1:0]     sums
);

  localparam int OUT_WIDTH = IN_WIDTH + 1;

  logic                     gated_clk;
  logic [OUTER:0]           enable;
  logic [OUTER:0]           beat_enable;
  logic                     preview;
  logic                     lane_enable;
  logic                     upstream_enable;
  logic [9*OUT_WIDTH-1:0]   sums_next;
  logic [9*LANE_WIDTH-1:0]  lane_delayed;

  // Register the block's enables beside the stage and pass those of the outer lanes on
  // Bit OUTER is this stage's lane. The enables are fixed from the block's first symbol, long before its sums.
  // The beats of a preview take the enables of their own block, which can be a later block than that of the
  // decision-directed sums.
  always_ff @(posedge clk) begin
    enable <= enable_in;
    beat_enable <= beat_enable_in;
  end

  assign enable_out = enable[OUTER-1:0];
  assign beat_enable_out = beat_enable[OUTER-1:0];
  assign preview = upstream_kind[1];
  assign lane_enable = preview ? beat_enable[OUTER] : enable[OUTER];
  assign upstream_enable = UPSTREAM_LANE ? (preview ? beat_enable[0] : enable[0]) : 1'b1;

  // Clock the sums only for a block
  clock_gate u_gate (
    .clk         (clk),
    .enable      (upstream_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Delay the lane's sums to meet the upstream sums
  // The lane can send the beats of a preview in the cycles just after its other sums, so its ports don't hold
  // one pulse's sums until the upstream sums of that pulse arrive here.
  if (LANE_DELAY == 0) begin : g_direct
    assign lane_delayed = lane_sums;
  end else begin : g_delay
    logic [LANE_DELAY:1]     delay_valid;
    logic [LANE_DELAY:0][9*LANE_WIDTH-1:0] delay_sums;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        delay_valid <= '0;
      end else begin
        for (int j = 1; j <= LANE_DELAY; j++) begin
          delay_valid[j] <= (j == 1) ? lane_valid : delay_valid[j-1];
        end
      end
    end

    assign delay_sums[0] = lane_sums;

    // The step enables and clocks are arrays, because the simulator mixes up a signal that each loop iteration
    // declares under the same name.
    logic [LANE_DELAY:1] step_valid;
    logic [LANE_DELAY:1] step_clk;

    for (genvar j = 1; j <= LANE_DELAY; j++) begin : g_step
      assign step_valid[j] = (j == 1) ? lane_valid : delay_valid[j-1];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (step_valid[j] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (step_clk[j])
      );

      always_ff @(posedge step_clk[j]) begin
        delay_sums[j] <= delay_sums[j-1];
      end

      // Check the delay gate
      gate_edge: assert property (@(posedge step_clk[j]) step_valid[j] || !rst_n || scan_en);
      gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> step_clk[j]);
      gate_hold: assert property (@(posedge clk) !(step_valid[j] || !rst_n || scan_en) |=> $stable(delay_sums[j]));
    end

    assign lane_delayed = delay_sums[LANE_DELAY];

    // Check that the lane pulses in step with the upstream sums
    assert property (@(posedge clk) disable iff (!rst_n) upstream_valid |-> delay_valid[LANE_DELAY]);
  end

  // Add the enabled terms
  for (genvar k = 0; k < 9; k++) begin : g_term
    logic [IN_WIDTH-1:0]   upstream_term;
    logic [LANE_WIDTH-1:0] lane_term;

    assign upstream_term = upstream_enable ? upstream_sums[k*IN_WIDTH +: IN_WIDTH] : '0;
    assign lane_term = lane_enable ? lane_delayed[k*LANE_WIDTH +: LANE_WIDTH] : '0;
    assign sums_next[k*OUT_WIDTH +: OUT_WIDTH] = {upstream_term[IN_WIDTH-1], upstream_term}
                                               + {{(OUT_WIDTH-LANE_WIDTH){lane_term[LANE_WIDTH-1]}}, lane_term};
  end

  // Register the running sums
  always_ff @(posedge gated_clk) begin
    sums <= sums_next;
    sums_kind <= upstream_kind;
  end

  // Check the sums gate
  gate_edge: assert property (@(posedge gated_clk) upstream_valid || !rst_n || scan_en);
  gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> gated_clk);
  gate_hold: assert property (@(posedge clk) !(upstream_valid || !rst_n || scan_en) |=> $stable({sums, sums_kind}));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= upstream_valid;
    end
  end

endmodule
