// Eight-lane tracker
module ekf_tracker8 (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           scan_en,
  input  logic [17:0]    scan_in,
  output logic [17:0]    scan_out,
  input  logic           sym_valid,
  input  logic [255:0]   sym_data,
  input  logic           sb_cfg,
  output logic           st_valid,
  output logic [159:0]   st_data
);

  ekf_tracker #(
    .NUM_LANES (8)
  ) u_tracker (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out),
    .sym_valid (sym_valid),
    .sym_data  (sym_data),
    .sb_cfg    (sb_cfg),
    .st_valid  (st_valid),
    .st_data   (st_data)
  );

endmodule
