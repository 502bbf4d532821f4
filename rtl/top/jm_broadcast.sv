// Jones matrix broadcast
module jm_broadcast (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic           jm_valid,
  input  logic           jm_go,
  input  logic [127:0]   jm_data,
  output logic           west_valid,
  output logic           west_go,
  output logic [127:0]   west_data,
  output logic           east_valid,
  output logic           east_go,
  output logic [127:0]   east_data
);

  logic west_clk;
  logic east_clk;

  // Load each quarter point only for a new matrix
  clock_gate u_west_gate (
    .clk         (clk),
    .enable      (jm_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (west_clk)
  );

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (jm_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge west_clk) begin
    west_data <= jm_data;
  end

  // Check the west gate
  west_gate_edge: assert property (@(posedge west_clk) jm_valid || !rst_n || scan_en);
  west_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> west_clk);
  west_gate_hold: assert property (@(posedge clk) !(jm_valid || !rst_n || scan_en) |=> $stable(west_data));

  always_ff @(posedge east_clk) begin
    east_data <= jm_data;
  end

  // Check the east gate
  east_gate_edge: assert property (@(posedge east_clk) jm_valid || !rst_n || scan_en);
  east_gate_reset: assert property (@(negedge clk) $past(!rst_n) |-> east_clk);
  east_gate_hold: assert property (@(posedge clk) !(jm_valid || !rst_n || scan_en) |=> $stable(east_data));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      west_go <= 1'b0;
      east_valid <= 1'b0;
      east_go <= 1'b0;
    end else begin
      west_valid <= jm_valid;
      west_go <= jm_valid & jm_go;
      east_valid <= jm_valid;
      east_go <= jm_valid & jm_go;
    end
  end

endmodule
