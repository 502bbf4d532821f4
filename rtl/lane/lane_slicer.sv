// 64-QAM slicer
module lane_slicer (
  input  logic        clk,
  input  logic [47:0] y,
  output logic [47:0] y_sliced,
  output logic [47:0] errors,
  output logic [5:0]  point_x,
  output logic [5:0]  point_y
);

  logic [2:0] offset_level [4];

  for (genvar k = 0; k < 4; k++) begin : g_component
    logic signed [11:0] component;
    logic signed [5:0]  coarse;
    logic signed [2:0]  level;
    logic signed [11:0] decision;
    logic signed [11:0] error_q;
    logic signed [11:0] y_q;

    assign component = y[12*k +: 12];

    // Clamp the level to -4 to 3
    assign coarse = component[11:6];

    always_comb begin
      if (coarse > 6'sd3) begin
        level = 3'sd3;
      end else if (coarse < -6'sd4) begin
        level = -3'sd4;
      end else begin
        level = 3'(coarse);
      end
    end

    // Take the error against the decision 64 k + 32
    assign decision = {{3{level[2]}}, level, 6'd32};

    always_ff @(posedge clk) begin
      error_q <= component - decision;
      y_q <= component;
    end

    assign errors[12*k +: 12] = error_q;
    assign y_sliced[12*k +: 12] = y_q;
    assign offset_level[k] = {~level[2], level[1:0]};
  end

  // Address the point of each polarization
  always_ff @(posedge clk) begin
    point_x <= {offset_level[0], offset_level[1]};
    point_y <= {offset_level[2], offset_level[3]};
  end

endmodule
