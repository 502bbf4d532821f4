// Power-of-two scaling with 35-bit saturation
module solver_scale (
  input  logic signed [36:0] value,
  input  logic signed [7:0]  shift,
  output logic signed [34:0] scaled,
  output logic               wider_than_14
);

  logic [35:0] sign_change;
  logic [5:0]  value_width;
  logic signed [8:0] result_width;
  logic [5:0]  left;
  logic [5:0]  right;
  logic signed [34:0] shifted;

  // find the significant width of the value
  assign sign_change = value[36:1] ^ value[35:0];

  always_comb begin
    value_width = {5'd0, value[36]};
    for (int k = 0; k < 36; k++) begin
      if (sign_change[k]) begin
        value_width = 6'(k + 2);
      end
    end
  end

  assign result_width = $signed({3'd0, value_width}) + 9'(shift);

  // shift left or right, past the width only sign bits remain
  assign left = (shift > 8'sd34) ? 6'd35 : shift[5:0];
  assign right = (shift < -8'sd36) ? 6'd36 : 6'(-shift);

  always_comb begin
    if (shift[7]) begin
      shifted = 35'(value >>> right);
    end else begin
      shifted = 35'(value <<< left);
    end
  end

  // flag results outside 14 bits for the increment clamp
  assign wider_than_14 = value_width != 6'd0 && result_width > 9'sd14;

  // saturate when the result needs more than 35 bits
  always_comb begin
    if (value_width != 6'd0 && result_width > 9'sd35) begin
      scaled = value[36] ? {1'b1, 34'd0} : {1'b0, {34{1'b1}}};
    end else begin
      scaled = shifted;
    end
  end

endmodule
