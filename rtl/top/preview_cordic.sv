// Preview angle by vectoring
module preview_cordic (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [20:0] y_in,
  input  logic signed [20:0] x_in,
  output logic               done,
  output logic signed [20:0] angle
);

  // Quarter turn in units of 2^-18 rad
  localparam logic signed [20:0] QUARTER = 21'sd411775;
  // Arctangents in units of 2^-18 rad, padded to the reach of the shift
  localparam logic signed [20:0] ATAN [16] = '{
    21'sd205887, 21'sd121542, 21'sd64220, 21'sd32599, 21'sd16363, 21'sd8189, 21'sd4096,
    21'sd2048, 21'sd1024, 21'sd512, 21'sd256, 21'sd128, 21'sd64, 21'sd32, 21'sd0, 21'sd0
  };

  // Count seven cycles of two steps each
  logic       busy;
  logic [2:0] cycle;
  logic       last;

  assign last = busy && cycle == 3'd6;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      cycle <= '0;
      done <= 1'b0;
    end else begin
      done <= last;
      if (start) begin
        busy <= 1'b1;
        cycle <= '0;
      end else if (last) begin
        busy <= 1'b0;
      end else if (busy) begin
        cycle <= cycle + 3'd1;
      end
    end
  end

  // Take two steps, shifts 2k and 2k + 1
  logic signed [22:0] x;
  logic signed [22:0] y;
  logic signed [22:0] x_middle;
  logic signed [22:0] y_middle;
  logic signed [20:0] angle_middle;
  logic signed [22:0] x_next;
  logic signed [22:0] y_next;
  logic signed [20:0] angle_next;
  logic [3:0]         shift_even;
  logic [3:0]         shift_odd;

  assign shift_even = {cycle, 1'b0};
  assign shift_odd = {cycle, 1'b1};

  always_comb begin
    if (y > 0) begin
      x_middle = x + (y >>> shift_even);
      y_middle = y - (x >>> shift_even);
      angle_middle = angle + ATAN[shift_even];
    end else begin
      x_middle = x - (y >>> shift_even);
      y_middle = y + (x >>> shift_even);
      angle_middle = angle - ATAN[shift_even];
    end

    if (y_middle > 0) begin
      x_next = x_middle + (y_middle >>> shift_odd);
      y_next = y_middle - (x_middle >>> shift_odd);
      angle_next = angle_middle + ATAN[shift_odd];
    end else begin
      x_next = x_middle - (y_middle >>> shift_odd);
      y_next = y_middle + (x_middle >>> shift_odd);
      angle_next = angle_middle - ATAN[shift_odd];
    end
  end

  // Turn the left half plane by a quarter at the start
  logic iterate_clk;

  clock_gate u_iterate_gate (
    .clk         (clk),
    .enable      (start || busy || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (iterate_clk)
  );

  always_ff @(posedge iterate_clk) begin
    if (start) begin
      if (x_in >= 0) begin
        x <= 23'(x_in);
        y <= 23'(y_in);
        angle <= '0;
      end else if (y_in >= 0) begin
        x <= 23'(y_in);
        y <= -23'(x_in);
        angle <= QUARTER;
      end else begin
        x <= -23'(y_in);
        y <= 23'(x_in);
        angle <= -QUARTER;
      end
    end else begin
      x <= x_next;
      y <= y_next;
      angle <= angle_next;
    end
  end

  // Check the iterate gate
  iterate_gate_edge: assert property (@(posedge iterate_clk) start || busy || !reset_n || scan_en);
  iterate_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> iterate_clk);
  iterate_gate_hold: assert property (@(posedge clk) !(start || busy || !reset_n || scan_en)
    |=> $stable({x, y, angle}));

endmodule
