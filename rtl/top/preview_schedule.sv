// Preview issue table, written by scripts/preview_schedule.py (seed 1)
module preview_schedule (
  input  logic               issue_valid,
  input  logic               issue_block,
  input  logic [4:0]         issue_step,
  input  logic               write_valid,
  input  logic               write_block,
  input  logic [4:0]         write_step,
  input  logic signed [15:0] frame_inputs [4],
  input  logic signed [17:0] stokes [6],
  input  logic signed [18:0] moments [5],
  input  logic signed [17:0] rows [9],
  input  logic signed [17:0] quartic [20],
  input  logic signed [18:0] terms [9],
  output logic signed [18:0] operand_a [6],
  output logic signed [17:0] operand_x [6],
  output logic signed [17:0] operand_y [6],
  output logic [4:0]         control [6],
  output logic [8:0]         load_rows,
  output logic [19:0]        load_quartic,
  output logic [8:0]         load_terms,
  output logic [4:0]         load_covariance,
  output logic [3:0]         load_sums,
  output logic [2:0]         source_rows [9],
  output logic [2:0]         source_quartic [20],
  output logic [2:0]         source_terms [9],
  output logic [2:0]         source_covariance [5],
  output logic [2:0]         source_sums [4],
  output logic [4:0]         frame_last,
  output logic [4:0]         block_last
);

  assign frame_last = 5'd15;
  assign block_last = 5'd10;

  // Control holds valid, first, negate, double and subtract_y
  always_comb begin
    for (int m = 0; m < 6; m++) begin
      operand_a[m] = '0;
      operand_x[m] = '0;
      operand_y[m] = '0;
      control[m] = '0;
    end
    if (issue_valid) begin
      case ({issue_block, issue_step})
        {1'b0, 5'd0}: begin
          operand_a[0] = 19'(frame_inputs[0]);
          operand_x[0] = 18'(frame_inputs[1]);
          control[0] = 5'b11110;
          operand_a[1] = 19'(frame_inputs[0]);
          operand_x[1] = 18'(frame_inputs[2]);
          control[1] = 5'b11110;
          operand_a[2] = 19'(frame_inputs[0]);
          operand_x[2] = 18'(frame_inputs[3]);
          control[2] = 5'b11110;
          operand_a[3] = 19'(frame_inputs[2]);
          operand_x[3] = 18'(frame_inputs[3]);
          control[3] = 5'b11110;
          operand_a[4] = 19'(frame_inputs[2]);
          operand_x[4] = 18'(frame_inputs[2]);
          control[4] = 5'b11000;
          operand_a[5] = 19'(frame_inputs[0]);
          operand_x[5] = 18'(frame_inputs[2]);
          control[5] = 5'b11110;
        end
        {1'b0, 5'd1}: begin
          operand_a[0] = 19'(frame_inputs[2]);
          operand_x[0] = 18'(frame_inputs[3]);
          control[0] = 5'b10110;
          operand_a[1] = 19'(frame_inputs[1]);
          operand_x[1] = 18'(frame_inputs[3]);
          control[1] = 5'b10010;
          operand_a[2] = 19'(frame_inputs[1]);
          operand_x[2] = 18'(frame_inputs[2]);
          control[2] = 5'b10110;
          operand_a[3] = 19'(frame_inputs[0]);
          operand_x[3] = 18'(frame_inputs[3]);
          control[3] = 5'b11010;
          operand_a[4] = 19'(frame_inputs[3]);
          operand_x[4] = 18'(frame_inputs[3]);
          control[4] = 5'b10100;
          operand_a[5] = 19'(frame_inputs[1]);
          operand_x[5] = 18'(frame_inputs[3]);
          control[5] = 5'b10110;
        end
        {1'b0, 5'd2}: begin
          operand_a[0] = 19'(frame_inputs[0]);
          operand_x[0] = 18'(frame_inputs[0]);
          control[0] = 5'b11000;
          operand_a[1] = 19'(frame_inputs[0]);
          operand_x[1] = 18'(frame_inputs[3]);
          control[1] = 5'b11100;
          operand_a[3] = 19'(frame_inputs[1]);
          operand_x[3] = 18'(frame_inputs[2]);
          control[3] = 5'b10110;
          operand_a[4] = 19'(frame_inputs[0]);
          operand_x[4] = 18'(frame_inputs[0]);
          control[4] = 5'b11000;
          operand_a[5] = 19'(frame_inputs[0]);
          operand_x[5] = 18'(frame_inputs[1]);
          control[5] = 5'b11010;
        end
        {1'b0, 5'd3}: begin
          operand_a[0] = 19'(frame_inputs[1]);
          operand_x[0] = 18'(frame_inputs[1]);
          control[0] = 5'b10100;
          operand_a[1] = 19'(frame_inputs[1]);
          operand_x[1] = 18'(frame_inputs[2]);
          control[1] = 5'b10100;
          operand_a[3] = 19'(frame_inputs[0]);
          operand_x[3] = 18'(frame_inputs[2]);
          control[3] = 5'b11100;
          operand_a[4] = 19'(frame_inputs[1]);
          operand_x[4] = 18'(frame_inputs[1]);
          control[4] = 5'b10000;
          operand_a[5] = 19'(frame_inputs[2]);
          operand_x[5] = 18'(frame_inputs[3]);
          control[5] = 5'b10110;
        end
        {1'b0, 5'd4}: begin
          operand_a[0] = 19'(frame_inputs[0]);
          operand_x[0] = 18'(frame_inputs[2]);
          control[0] = 5'b11010;
          operand_a[2] = 19'(terms[2]);
          operand_x[2] = 18'(terms[5]);
          control[2] = 5'b11010;
          operand_a[3] = 19'(frame_inputs[1]);
          operand_x[3] = 18'(frame_inputs[3]);
          control[3] = 5'b10000;
          operand_a[4] = 19'(frame_inputs[2]);
          operand_x[4] = 18'(frame_inputs[2]);
          control[4] = 5'b10100;
          operand_a[5] = 19'(frame_inputs[0]);
          operand_x[5] = 18'(frame_inputs[1]);
          control[5] = 5'b11010;
        end
        {1'b0, 5'd5}: begin
          operand_a[0] = 19'(frame_inputs[1]);
          operand_x[0] = 18'(frame_inputs[3]);
          control[0] = 5'b10010;
          operand_a[2] = 19'(terms[3]);
          operand_x[2] = 18'(terms[4]);
          control[2] = 5'b10010;
          operand_a[3] = 19'(terms[2]);
          operand_x[3] = 18'(terms[3]);
          control[3] = 5'b11010;
          operand_a[4] = 19'(frame_inputs[3]);
          operand_x[4] = 18'(frame_inputs[3]);
          control[4] = 5'b10100;
        end
        {1'b0, 5'd6}: begin
          operand_a[0] = 19'(frame_inputs[0]);
          operand_x[0] = 18'(frame_inputs[0]);
          control[0] = 5'b11000;
          operand_a[1] = 19'(terms[4]);
          operand_x[1] = 18'(terms[7]);
          control[1] = 5'b11100;
          operand_a[2] = 19'(terms[0]);
          operand_x[2] = 18'(terms[0]);
          control[2] = 5'b11000;
          operand_a[3] = 19'(terms[0]);
          operand_x[3] = 18'(terms[5]);
          control[3] = 5'b10010;
          operand_a[4] = 19'(terms[0]);
          operand_x[4] = 18'(terms[3]);
          control[4] = 5'b11010;
          operand_a[5] = 19'(terms[0]);
          operand_x[5] = 18'(terms[7]);
          control[5] = 5'b11100;
        end
        {1'b0, 5'd7}: begin
          operand_a[0] = 19'(frame_inputs[1]);
          operand_x[0] = 18'(frame_inputs[1]);
          control[0] = 5'b10100;
          operand_a[1] = 19'(terms[5]);
          operand_x[1] = 18'(terms[6]);
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[1]);
          operand_x[2] = 18'(terms[1]);
          control[2] = 5'b10100;
          operand_a[3] = 19'(terms[1]);
          operand_x[3] = 18'(terms[4]);
          control[3] = 5'b10010;
          operand_a[4] = 19'(terms[1]);
          operand_x[4] = 18'(terms[2]);
          control[4] = 5'b10010;
          operand_a[5] = 19'(terms[1]);
          operand_x[5] = 18'(terms[6]);
          control[5] = 5'b10000;
        end
        {1'b0, 5'd8}: begin
          operand_a[0] = 19'(frame_inputs[2]);
          operand_x[0] = 18'(frame_inputs[2]);
          control[0] = 5'b10100;
          operand_a[1] = 19'(terms[2]);
          operand_x[1] = 18'(terms[7]);
          control[1] = 5'b11100;
          operand_a[2] = 19'(terms[0]);
          operand_x[2] = 18'(terms[1]);
          control[2] = 5'b11010;
          operand_a[3] = 19'(terms[0]);
          operand_x[3] = 18'(terms[2]);
          control[3] = 5'b11010;
          operand_a[4] = 19'(terms[4]);
          operand_x[4] = 18'(terms[6]);
          control[4] = 5'b11000;
          operand_a[5] = 19'(terms[3]);
          operand_x[5] = rows[0];
          control[5] = 5'b10000;
        end
        {1'b0, 5'd9}: begin
          operand_a[0] = 19'(frame_inputs[3]);
          operand_x[0] = 18'(frame_inputs[3]);
          control[0] = 5'b10000;
          operand_a[1] = 19'(terms[3]);
          operand_x[1] = 18'(terms[6]);
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[0]);
          operand_x[2] = 18'(terms[7]);
          control[2] = 5'b11100;
          operand_a[3] = 19'(terms[1]);
          operand_x[3] = 18'(terms[3]);
          control[3] = 5'b10110;
          operand_a[4] = 19'(terms[5]);
          operand_x[4] = 18'(terms[7]);
          control[4] = 5'b10000;
          operand_a[5] = 19'(terms[4]);
          operand_x[5] = 18'(terms[7]);
          control[5] = 5'b10100;
        end
        {1'b0, 5'd10}: begin
          operand_a[0] = 19'(frame_inputs[0]);
          operand_x[0] = 18'(frame_inputs[0]);
          control[0] = 5'b11000;
          operand_a[1] = 19'(terms[5]);
          operand_x[1] = rows[0];
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[1]);
          operand_x[2] = 18'(terms[6]);
          control[2] = 5'b10100;
          operand_a[3] = 19'(terms[2]);
          operand_x[3] = 18'(terms[2]);
          control[3] = 5'b11000;
          operand_a[4] = 19'(terms[4]);
          operand_x[4] = 18'(terms[4]);
          control[4] = 5'b11000;
          operand_a[5] = 19'(terms[5]);
          operand_x[5] = 18'(terms[6]);
          control[5] = 5'b10100;
        end
        {1'b0, 5'd11}: begin
          operand_a[0] = 19'(frame_inputs[1]);
          operand_x[0] = 18'(frame_inputs[1]);
          control[0] = 5'b10100;
          operand_a[1] = 19'(terms[0]);
          operand_x[1] = 18'(terms[6]);
          control[1] = 5'b11000;
          operand_a[2] = 19'(terms[0]);
          operand_x[2] = rows[0];
          control[2] = 5'b11000;
          operand_a[3] = 19'(terms[3]);
          operand_x[3] = 18'(terms[3]);
          control[3] = 5'b10100;
          operand_a[4] = 19'(terms[5]);
          operand_x[4] = 18'(terms[5]);
          control[4] = 5'b10100;
          operand_a[5] = 19'(terms[0]);
          operand_x[5] = 18'(terms[6]);
          control[5] = 5'b11100;
        end
        {1'b0, 5'd12}: begin
          operand_a[0] = 19'(frame_inputs[2]);
          operand_x[0] = 18'(frame_inputs[2]);
          control[0] = 5'b10000;
          operand_a[1] = 19'(terms[1]);
          operand_x[1] = 18'(terms[7]);
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[2]);
          operand_x[2] = 18'(terms[6]);
          control[2] = 5'b10100;
          operand_a[3] = 19'(terms[0]);
          operand_x[3] = 18'(terms[4]);
          control[3] = 5'b10010;
          operand_a[4] = 19'(terms[4]);
          operand_x[4] = 18'(terms[5]);
          control[4] = 5'b11010;
          operand_a[5] = 19'(terms[1]);
          operand_x[5] = 18'(terms[7]);
          control[5] = 5'b10000;
        end
        {1'b0, 5'd13}: begin
          operand_a[0] = 19'(frame_inputs[3]);
          operand_x[0] = 18'(frame_inputs[3]);
          control[0] = 5'b10100;
          operand_a[1] = 19'(terms[2]);
          operand_x[1] = rows[0];
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[3]);
          operand_x[2] = 18'(terms[7]);
          control[2] = 5'b10000;
          operand_a[3] = 19'(terms[1]);
          operand_x[3] = 18'(terms[5]);
          control[3] = 5'b10110;
          operand_a[4] = 19'(terms[2]);
          operand_x[4] = 18'(terms[6]);
          control[4] = 5'b11000;
          operand_a[5] = 19'(terms[1]);
          operand_x[5] = rows[0];
          control[5] = 5'b11000;
        end
        {1'b0, 5'd14}: begin
          operand_a[1] = 19'(terms[4]);
          operand_x[1] = 18'(terms[6]);
          control[1] = 5'b10100;
          operand_a[2] = 19'(terms[2]);
          operand_x[2] = 18'(terms[4]);
          control[2] = 5'b11010;
          operand_a[3] = 19'(frame_inputs[0]);
          operand_x[3] = 18'(frame_inputs[3]);
          control[3] = 5'b11010;
          operand_a[4] = 19'(terms[3]);
          operand_x[4] = 18'(terms[7]);
          control[4] = 5'b10000;
          operand_a[5] = 19'(terms[2]);
          operand_x[5] = 18'(terms[7]);
          control[5] = 5'b10100;
        end
        {1'b0, 5'd15}: begin
          operand_a[1] = 19'(terms[5]);
          operand_x[1] = 18'(terms[7]);
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[3]);
          operand_x[2] = 18'(terms[5]);
          control[2] = 5'b10110;
          operand_a[3] = 19'(frame_inputs[1]);
          operand_x[3] = 18'(frame_inputs[2]);
          control[3] = 5'b10110;
          operand_a[4] = 19'(terms[4]);
          operand_x[4] = rows[0];
          control[4] = 5'b10000;
          operand_a[5] = 19'(terms[3]);
          operand_x[5] = 18'(terms[6]);
          control[5] = 5'b10100;
        end
        {1'b1, 5'd0}: begin
          operand_a[0] = 19'(stokes[0]);
          operand_x[0] = rows[3];
          control[0] = 5'b11000;
          operand_a[1] = 19'(stokes[0]);
          operand_x[1] = rows[6];
          control[1] = 5'b11000;
          operand_a[2] = 19'(moments[0]);
          operand_x[2] = quartic[10];
          operand_y[2] = quartic[18];
          control[2] = 5'b11100;
          operand_a[3] = 19'(stokes[3]);
          operand_x[3] = rows[6];
          control[3] = 5'b11000;
          operand_a[4] = 19'(stokes[3]);
          operand_x[4] = rows[0];
          control[4] = 5'b11000;
          operand_a[5] = 19'(stokes[4]);
          operand_x[5] = rows[3];
          control[5] = 5'b11000;
        end
        {1'b1, 5'd1}: begin
          operand_a[0] = 19'(stokes[3]);
          operand_x[0] = rows[4];
          control[0] = 5'b10000;
          operand_a[1] = 19'(stokes[3]);
          operand_x[1] = rows[7];
          control[1] = 5'b10000;
          operand_a[2] = 19'(moments[1]);
          operand_x[2] = quartic[12];
          operand_y[2] = quartic[16];
          control[2] = 5'b10101;
          operand_a[3] = 19'(stokes[1]);
          operand_x[3] = rows[7];
          control[3] = 5'b10000;
          operand_a[4] = 19'(stokes[1]);
          operand_x[4] = rows[1];
          control[4] = 5'b10000;
          operand_a[5] = 19'(stokes[5]);
          operand_x[5] = rows[4];
          control[5] = 5'b10000;
        end
        {1'b1, 5'd2}: begin
          operand_a[0] = 19'(stokes[4]);
          operand_x[0] = rows[5];
          control[0] = 5'b10000;
          operand_a[1] = 19'(stokes[4]);
          operand_x[1] = rows[8];
          control[1] = 5'b10000;
          operand_a[2] = 19'(moments[4]);
          operand_x[2] = quartic[14];
          control[2] = 5'b10110;
          operand_a[3] = 19'(stokes[5]);
          operand_x[3] = rows[8];
          control[3] = 5'b10000;
          operand_a[4] = 19'(stokes[5]);
          operand_x[4] = rows[2];
          control[4] = 5'b10000;
          operand_a[5] = 19'(stokes[2]);
          operand_x[5] = rows[5];
          control[5] = 5'b10000;
        end
        {1'b1, 5'd3}: begin
          operand_a[0] = 19'(stokes[4]);
          operand_x[0] = rows[6];
          control[0] = 5'b11000;
          operand_a[1] = 19'(moments[2]);
          operand_x[1] = quartic[10];
          operand_y[1] = quartic[18];
          control[1] = 5'b11001;
          operand_a[2] = 19'(moments[2]);
          operand_x[2] = quartic[11];
          operand_y[2] = quartic[19];
          control[2] = 5'b10001;
          operand_a[3] = 19'(stokes[3]);
          operand_x[3] = rows[3];
          control[3] = 5'b11000;
          operand_a[4] = 19'(stokes[4]);
          operand_x[4] = rows[0];
          control[4] = 5'b11000;
          operand_a[5] = 19'(moments[0]);
          operand_x[5] = quartic[0];
          operand_y[5] = quartic[8];
          control[5] = 5'b11100;
        end
        {1'b1, 5'd4}: begin
          operand_a[0] = 19'(stokes[5]);
          operand_x[0] = rows[7];
          control[0] = 5'b10000;
          operand_a[1] = 19'(moments[3]);
          operand_x[1] = quartic[12];
          operand_y[1] = quartic[16];
          control[1] = 5'b10000;
          operand_a[2] = 19'(moments[3]);
          operand_x[2] = quartic[13];
          operand_y[2] = quartic[17];
          control[2] = 5'b10000;
          operand_a[3] = 19'(stokes[1]);
          operand_x[3] = rows[4];
          control[3] = 5'b10000;
          operand_a[4] = 19'(stokes[5]);
          operand_x[4] = rows[1];
          control[4] = 5'b10000;
          operand_a[5] = 19'(moments[1]);
          operand_x[5] = quartic[2];
          operand_y[5] = quartic[6];
          control[5] = 5'b10101;
        end
        {1'b1, 5'd5}: begin
          operand_a[0] = 19'(stokes[2]);
          operand_x[0] = rows[8];
          control[0] = 5'b10000;
          operand_a[1] = 19'(moments[0]);
          operand_x[1] = quartic[11];
          operand_y[1] = quartic[19];
          control[1] = 5'b10000;
          operand_a[2] = 19'(stokes[0]);
          operand_x[2] = rows[0];
          control[2] = 5'b11000;
          operand_a[3] = 19'(stokes[5]);
          operand_x[3] = rows[5];
          control[3] = 5'b10000;
          operand_a[4] = 19'(stokes[2]);
          operand_x[4] = rows[2];
          control[4] = 5'b10000;
          operand_a[5] = 19'(moments[4]);
          operand_x[5] = quartic[4];
          control[5] = 5'b10110;
        end
        {1'b1, 5'd6}: begin
          operand_a[0] = 19'(terms[6]);
          operand_x[0] = rows[0];
          control[0] = 5'b11000;
          operand_a[1] = 19'(moments[1]);
          operand_x[1] = quartic[13];
          operand_y[1] = quartic[17];
          control[1] = 5'b10001;
          operand_a[2] = 19'(stokes[3]);
          operand_x[2] = rows[1];
          control[2] = 5'b10000;
          operand_a[3] = 19'(terms[6]);
          operand_x[3] = rows[6];
          control[3] = 5'b11000;
          operand_a[4] = 19'(moments[2]);
          operand_x[4] = quartic[0];
          operand_y[4] = quartic[8];
          control[4] = 5'b11101;
          operand_a[5] = 19'(moments[2]);
          operand_x[5] = quartic[1];
          operand_y[5] = quartic[9];
          control[5] = 5'b10001;
        end
        {1'b1, 5'd7}: begin
          operand_a[0] = 19'(terms[7]);
          operand_x[0] = rows[1];
          control[0] = 5'b10000;
          operand_a[1] = 19'(moments[4]);
          operand_x[1] = quartic[15];
          control[1] = 5'b10010;
          operand_a[2] = 19'(stokes[4]);
          operand_x[2] = rows[2];
          control[2] = 5'b10000;
          operand_a[3] = 19'(terms[7]);
          operand_x[3] = rows[7];
          control[3] = 5'b10000;
          operand_a[4] = 19'(moments[3]);
          operand_x[4] = quartic[2];
          operand_y[4] = quartic[6];
          control[4] = 5'b10100;
          operand_a[5] = 19'(moments[3]);
          operand_x[5] = quartic[3];
          operand_y[5] = quartic[7];
          control[5] = 5'b10000;
        end
        {1'b1, 5'd8}: begin
          operand_a[0] = 19'(terms[8]);
          operand_x[0] = rows[2];
          control[0] = 5'b10000;
          operand_a[1] = 19'(terms[3]);
          operand_x[1] = rows[0];
          control[1] = 5'b11000;
          operand_a[2] = 19'(terms[1]);
          operand_x[2] = rows[1];
          control[2] = 5'b11000;
          operand_a[3] = 19'(terms[8]);
          operand_x[3] = rows[8];
          control[3] = 5'b10000;
          operand_a[4] = 19'(moments[0]);
          operand_x[4] = quartic[1];
          operand_y[4] = quartic[9];
          control[4] = 5'b10100;
          operand_a[5] = 19'(terms[3]);
          operand_x[5] = rows[3];
          control[5] = 5'b11000;
        end
        {1'b1, 5'd9}: begin
          operand_a[1] = 19'(terms[4]);
          operand_x[1] = rows[1];
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[2]);
          operand_x[2] = rows[2];
          control[2] = 5'b10000;
          operand_a[4] = 19'(moments[1]);
          operand_x[4] = quartic[3];
          operand_y[4] = quartic[7];
          control[4] = 5'b10101;
          operand_a[5] = 19'(terms[4]);
          operand_x[5] = rows[4];
          control[5] = 5'b10000;
        end
        {1'b1, 5'd10}: begin
          operand_a[1] = 19'(terms[5]);
          operand_x[1] = rows[2];
          control[1] = 5'b10000;
          operand_a[2] = 19'(terms[0]);
          operand_x[2] = rows[0];
          control[2] = 5'b10000;
          operand_a[4] = 19'(moments[4]);
          operand_x[4] = quartic[5];
          control[4] = 5'b10110;
          operand_a[5] = 19'(terms[5]);
          operand_x[5] = rows[5];
          control[5] = 5'b10000;
        end
        default: begin
        end
      endcase
    end
  end

  // Write each result from the multiplier that ends its chain
  assign load_rows[0] = write_valid && (write_block == 1'b0 && write_step == 5'd5);
  assign source_rows[0] = 3'd4;
  assign load_rows[1] = write_valid && (write_block == 1'b0 && write_step == 5'd1);
  assign source_rows[1] = 3'd1;
  assign load_rows[2] = write_valid && (write_block == 1'b0 && write_step == 5'd1);
  assign source_rows[2] = 3'd2;
  assign load_rows[3] = write_valid && (write_block == 1'b0 && write_step == 5'd5);
  assign source_rows[3] = 3'd0;
  assign load_rows[4] = write_valid && (write_block == 1'b0 && write_step == 5'd9);
  assign source_rows[4] = 3'd0;
  assign load_rows[5] = write_valid && (write_block == 1'b0 && write_step == 5'd3);
  assign source_rows[5] = 3'd5;
  assign load_rows[6] = write_valid && (write_block == 1'b0 && write_step == 5'd15);
  assign source_rows[6] = 3'd3;
  assign load_rows[7] = write_valid && (write_block == 1'b0 && write_step == 5'd1);
  assign source_rows[7] = 3'd0;
  assign load_rows[8] = write_valid && (write_block == 1'b0 && write_step == 5'd13);
  assign source_rows[8] = 3'd0;
  assign load_quartic[0] = write_valid && (write_block == 1'b0 && write_step == 5'd7);
  assign source_quartic[0] = 3'd2;
  assign load_quartic[1] = write_valid && (write_block == 1'b0 && write_step == 5'd8);
  assign source_quartic[1] = 3'd2;
  assign load_quartic[2] = write_valid && (write_block == 1'b0 && write_step == 5'd9);
  assign source_quartic[2] = 3'd3;
  assign load_quartic[3] = write_valid && (write_block == 1'b0 && write_step == 5'd7);
  assign source_quartic[3] = 3'd4;
  assign load_quartic[4] = write_valid && (write_block == 1'b0 && write_step == 5'd13);
  assign source_quartic[4] = 3'd3;
  assign load_quartic[5] = write_valid && (write_block == 1'b0 && write_step == 5'd7);
  assign source_quartic[5] = 3'd3;
  assign load_quartic[6] = write_valid && (write_block == 1'b0 && write_step == 5'd15);
  assign source_quartic[6] = 3'd2;
  assign load_quartic[7] = write_valid && (write_block == 1'b0 && write_step == 5'd5);
  assign source_quartic[7] = 3'd2;
  assign load_quartic[8] = write_valid && (write_block == 1'b0 && write_step == 5'd11);
  assign source_quartic[8] = 3'd4;
  assign load_quartic[9] = write_valid && (write_block == 1'b0 && write_step == 5'd12);
  assign source_quartic[9] = 3'd4;
  assign load_quartic[10] = write_valid && (write_block == 1'b0 && write_step == 5'd12);
  assign source_quartic[10] = 3'd5;
  assign load_quartic[11] = write_valid && (write_block == 1'b0 && write_step == 5'd10);
  assign source_quartic[11] = 3'd2;
  assign load_quartic[12] = write_valid && (write_block == 1'b0 && write_step == 5'd13);
  assign source_quartic[12] = 3'd2;
  assign load_quartic[13] = write_valid && (write_block == 1'b0 && write_step == 5'd15);
  assign source_quartic[13] = 3'd5;
  assign load_quartic[14] = write_valid && (write_block == 1'b0 && write_step == 5'd15);
  assign source_quartic[14] = 3'd1;
  assign load_quartic[15] = write_valid && (write_block == 1'b0 && write_step == 5'd10);
  assign source_quartic[15] = 3'd5;
  assign load_quartic[16] = write_valid && (write_block == 1'b0 && write_step == 5'd15);
  assign source_quartic[16] = 3'd4;
  assign load_quartic[17] = write_valid && (write_block == 1'b0 && write_step == 5'd10);
  assign source_quartic[17] = 3'd1;
  assign load_quartic[18] = write_valid && (write_block == 1'b0 && write_step == 5'd9);
  assign source_quartic[18] = 3'd4;
  assign load_quartic[19] = write_valid && (write_block == 1'b0 && write_step == 5'd7);
  assign source_quartic[19] = 3'd1;
  assign load_terms[0] = write_valid && ((write_block == 1'b0 && write_step == 5'd3) || (write_block == 1'b1 && write_step == 5'd7));
  assign source_terms[0] = write_block ? 3'd2 : 3'd0;
  assign load_terms[1] = write_valid && ((write_block == 1'b0 && write_step == 5'd4) || (write_block == 1'b1 && write_step == 5'd2));
  assign source_terms[1] = write_block ? 3'd4 : 3'd5;
  assign load_terms[2] = write_valid && ((write_block == 1'b0 && write_step == 5'd1) || (write_block == 1'b1 && write_step == 5'd5));
  assign source_terms[2] = write_block ? 3'd4 : 3'd5;
  assign load_terms[3] = write_valid && ((write_block == 1'b0 && write_step == 5'd2) || (write_block == 1'b1 && write_step == 5'd2));
  assign source_terms[3] = write_block ? 3'd0 : 3'd3;
  assign load_terms[4] = write_valid && ((write_block == 1'b0 && write_step == 5'd1) || (write_block == 1'b1 && write_step == 5'd5));
  assign source_terms[4] = write_block ? 3'd3 : 3'd4;
  assign load_terms[5] = write_valid && ((write_block == 1'b0 && write_step == 5'd0) || (write_block == 1'b1 && write_step == 5'd2));
  assign source_terms[5] = write_block ? 3'd5 : 3'd3;
  assign load_terms[6] = write_valid && ((write_block == 1'b0 && write_step == 5'd4) || (write_block == 1'b1 && write_step == 5'd2));
  assign source_terms[6] = write_block ? 3'd1 : 3'd3;
  assign load_terms[7] = write_valid && ((write_block == 1'b0 && write_step == 5'd3) || (write_block == 1'b1 && write_step == 5'd2));
  assign source_terms[7] = write_block ? 3'd3 : 3'd1;
  assign load_terms[8] = write_valid && (write_block == 1'b1 && write_step == 5'd5);
  assign source_terms[8] = 3'd0;
  assign load_covariance[0] = write_valid && (write_block == 1'b1 && write_step == 5'd10);
  assign source_covariance[0] = 3'd2;
  assign load_covariance[1] = write_valid && (write_block == 1'b1 && write_step == 5'd10);
  assign source_covariance[1] = 3'd5;
  assign load_covariance[2] = write_valid && (write_block == 1'b1 && write_step == 5'd8);
  assign source_covariance[2] = 3'd3;
  assign load_covariance[3] = write_valid && (write_block == 1'b1 && write_step == 5'd10);
  assign source_covariance[3] = 3'd1;
  assign load_covariance[4] = write_valid && (write_block == 1'b1 && write_step == 5'd8);
  assign source_covariance[4] = 3'd0;
  assign load_sums[0] = write_valid && (write_block == 1'b1 && write_step == 5'd10);
  assign source_sums[0] = 3'd4;
  assign load_sums[1] = write_valid && (write_block == 1'b1 && write_step == 5'd7);
  assign source_sums[1] = 3'd5;
  assign load_sums[2] = write_valid && (write_block == 1'b1 && write_step == 5'd7);
  assign source_sums[2] = 3'd1;
  assign load_sums[3] = write_valid && (write_block == 1'b1 && write_step == 5'd4);
  assign source_sums[3] = 3'd2;

endmodule
