// Reduction stage
module reduce_stage #(
  parameter int LANE_WIDTH = 29,
  parameter int IN_WIDTH = 29,
  parameter int OUTER = 1,
  parameter bit UPSTREAM_LANE = 1'b1
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic [OUTER:0]                enable_in,
  output logic [OUTER-1:0]              enable_out,
  input  logic                          upstream_valid,
  input  logic [9*IN_WIDTH-1:0]         upstream_sums,
  input  logic [9*LANE_WIDTH-1:0]       lane_sums,
  output logic                          sums_valid,
  output logic [9*(IN_WIDTH+1)-1:0]     sums
);

  localparam int OUT_WIDTH = IN_WIDTH + 1;

  logic                     gated_clk;
  logic [OUTER:0]           enable;
  logic                     lane_enable;
  logic                     upstream_enable;
  logic [9*OUT_WIDTH-1:0]   sums_next;

  // Register the block's enables beside the stage and pass those of the outer lanes on
  // Bit OUTER is this stage's lane. The enables are fixed from the block's first symbol, long before its sums.
  always_ff @(posedge clk) begin
    enable <= enable_in;
  end

  assign enable_out = enable[OUTER-1:0];
  assign lane_enable = enable[OUTER];
  assign upstream_enable = UPSTREAM_LANE ? enable[0] : 1'b1;

  // Clock the sums only for a block
  clock_gate u_gate (
    .clk         (clk),
    .enable      (upstream_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Add the enabled terms
  for (genvar k = 0; k < 9; k++) begin : g_term
    logic [IN_WIDTH-1:0]   upstream_term;
    logic [LANE_WIDTH-1:0] lane_term;

    assign upstream_term = upstream_enable ? upstream_sums[k*IN_WIDTH +: IN_WIDTH] : '0;
    assign lane_term = lane_enable ? lane_sums[k*LANE_WIDTH +: LANE_WIDTH] : '0;
    assign sums_next[k*OUT_WIDTH +: OUT_WIDTH] = {upstream_term[IN_WIDTH-1], upstream_term}
                                               + {{(OUT_WIDTH-LANE_WIDTH){lane_term[LANE_WIDTH-1]}}, lane_term};
  end

  // Register the running sums
  always_ff @(posedge gated_clk) begin
    sums <= sums_next;
  end

  // Check the sums gate
  gate_edge: assert property (@(posedge gated_clk) upstream_valid || !rst_n || scan_en);
  gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> gated_clk);
  gate_hold: assert property (@(posedge clk) !(upstream_valid || !rst_n || scan_en) |=> $stable(sums));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= upstream_valid;
    end
  end

endmodule
