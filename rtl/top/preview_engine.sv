// Preview product engine
module preview_engine (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,
  input  logic               frame_start,
  input  logic signed [15:0] frame_inputs [4],
  input  logic               block_request,
  input  logic signed [17:0] stokes [6],
  input  logic signed [18:0] moments [5],
  output logic               frame_ready,
  output logic               terms_valid,
  output logic signed [19:0] covariance [5],
  output logic signed [21:0] sums [4]
);

  localparam int MULTIPLIERS = 6;

  // Sequence the frame and block programs. A frame starts its program at
  // once. A block starts when the frame terms are complete, or in the cycle
  // after the frame program writes its last result.
  logic       running;
  logic       program_block;
  logic [4:0] step;
  logic       block_pending;
  logic       write_valid [2];
  logic       write_block [2];
  logic [4:0] write_step [2];
  logic [4:0] frame_last;
  logic [4:0] block_last;
  logic       frame_done;
  logic       block_done;
  logic       block_wanted;
  logic       block_start;
  logic       program_end;

  assign frame_done = write_valid[1] && !write_block[1] && write_step[1] == frame_last;
  assign block_done = write_valid[1] && write_block[1] && write_step[1] == block_last;
  assign block_wanted = block_pending || block_request;
  assign block_start = block_wanted && !frame_start && (frame_done || (frame_ready && !running));
  assign program_end = running && step == (program_block ? block_last : frame_last);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      running <= 1'b1;
      program_block <= 1'b0;
      step <= '0;
      block_pending <= 1'b0;
      frame_ready <= 1'b0;
    end else begin
      if (frame_start) begin
        running <= 1'b1;
        program_block <= 1'b0;
        step <= '0;
      end else if (block_start) begin
        running <= 1'b1;
        program_block <= 1'b1;
        step <= '0;
      end else if (program_end) begin
        running <= 1'b0;
      end else if (running) begin
        step <= step + 5'd1;
      end

      block_pending <= block_wanted && !block_start;

      if (frame_start) begin
        frame_ready <= 1'b0;
      end else if (frame_done) begin
        frame_ready <= 1'b1;
      end
    end
  end

  // Follow each issue to the cycle that writes its result. A new frame
  // drops the writes of a frame program that it cuts short.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid[0] <= 1'b0;
      write_valid[1] <= 1'b0;
      terms_valid <= 1'b0;
    end else begin
      write_valid[0] <= running && !frame_start;
      write_valid[1] <= write_valid[0] && !frame_start;
      terms_valid <= block_done;
    end
  end

  logic follow_clk;

  clock_gate u_follow_gate (
    .clk         (clk),
    .enable      (running || write_valid[0] || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (follow_clk)
  );

  always_ff @(posedge follow_clk) begin
    write_block[0] <= program_block;
    write_block[1] <= write_block[0];
    write_step[0] <= step;
    write_step[1] <= write_step[0];
  end

  // Check the follow gate
  follow_gate_edge: assert property (@(posedge follow_clk) running || write_valid[0] || !reset_n || scan_en);
  follow_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> follow_clk);

  // Select the operands of the step
  logic signed [17:0] rows [9];
  logic signed [17:0] quartic [20];
  logic signed [18:0] terms [9];
  logic signed [18:0] operand_a [MULTIPLIERS];
  logic signed [17:0] operand_x [MULTIPLIERS];
  logic signed [17:0] operand_y [MULTIPLIERS];
  logic [4:0]         control [MULTIPLIERS];
  logic [8:0]         load_rows;
  logic [19:0]        load_quartic;
  logic [8:0]         load_terms;
  logic [4:0]         load_covariance;
  logic [3:0]         load_sums;
  logic [2:0]         source_rows [9];
  logic [2:0]         source_quartic [20];
  logic [2:0]         source_terms [9];
  logic [2:0]         source_covariance [5];
  logic [2:0]         source_sums [4];

  preview_schedule u_schedule (
    .issue_valid       (running),
    .issue_block       (program_block),
    .issue_step        (step),
    .write_valid       (write_valid[1]),
    .write_block       (write_block[1]),
    .write_step        (write_step[1]),
    .frame_inputs      (frame_inputs),
    .stokes            (stokes),
    .moments           (moments),
    .rows              (rows),
    .quartic           (quartic),
    .terms             (terms),
    .operand_a         (operand_a),
    .operand_x         (operand_x),
    .operand_y         (operand_y),
    .control           (control),
    .load_rows         (load_rows),
    .load_quartic      (load_quartic),
    .load_terms        (load_terms),
    .load_covariance   (load_covariance),
    .load_sums         (load_sums),
    .source_rows       (source_rows),
    .source_quartic    (source_quartic),
    .source_terms      (source_terms),
    .source_covariance (source_covariance),
    .source_sums       (source_sums),
    .frame_last        (frame_last),
    .block_last        (block_last)
  );

  // Multiply on the shared units. The result array is padded to the reach
  // of a 3-bit source number.
  logic signed [21:0] results [8];

  for (genvar m = MULTIPLIERS; m < 8; m++) begin : g_pad
    assign results[m] = '0;
  end

  for (genvar m = 0; m < MULTIPLIERS; m++) begin : g_multiplier
    preview_multiplier u_multiplier (
      .clk       (clk),
      .reset_n   (reset_n),
      .scan_en   (scan_en),
      .operand_a (operand_a[m]),
      .operand_x (operand_x[m]),
      .operand_y (operand_y[m]),
      .control   (control[m]),
      .result    (results[m])
    );
  end

  // Hold the Stokes rows and quartic terms of the frame
  for (genvar k = 0; k < 9; k++) begin : g_rows
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_rows[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      rows[k] <= results[source_rows[k]][17:0];
    end

    gate_edge: assert property (@(posedge row_clk) load_rows[k] || !reset_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> row_clk);
    gate_hold: assert property (@(posedge clk) !(load_rows[k] || !reset_n || scan_en) |=> $stable(rows[k]));
  end

  for (genvar k = 0; k < 20; k++) begin : g_quartic
    logic quartic_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_quartic[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (quartic_clk)
    );

    always_ff @(posedge quartic_clk) begin
      quartic[k] <= results[source_quartic[k]][17:0];
    end

    gate_edge: assert property (@(posedge quartic_clk) load_quartic[k] || !reset_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> quartic_clk);
    gate_hold: assert property (@(posedge clk) !(load_quartic[k] || !reset_n || scan_en) |=> $stable(quartic[k]));
  end

  // Hold the block terms. The first eight also hold the y1 terms of the
  // frame program, which are dead once its quartic terms are issued.
  for (genvar k = 0; k < 9; k++) begin : g_terms
    logic term_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_terms[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (term_clk)
    );

    always_ff @(posedge term_clk) begin
      terms[k] <= results[source_terms[k]][18:0];
    end

    gate_edge: assert property (@(posedge term_clk) load_terms[k] || !reset_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> term_clk);
    gate_hold: assert property (@(posedge clk) !(load_terms[k] || !reset_n || scan_en) |=> $stable(terms[k]));
  end

  for (genvar k = 0; k < 5; k++) begin : g_covariance
    logic covariance_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_covariance[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (covariance_clk)
    );

    always_ff @(posedge covariance_clk) begin
      covariance[k] <= results[source_covariance[k]][19:0];
    end

    gate_edge: assert property (@(posedge covariance_clk) load_covariance[k] || !reset_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> covariance_clk);
    gate_hold: assert property (@(posedge clk) !(load_covariance[k] || !reset_n || scan_en)
      |=> $stable(covariance[k]));
  end

  for (genvar k = 0; k < 4; k++) begin : g_sums
    logic sum_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (load_sums[k] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      sums[k] <= results[source_sums[k]];
    end

    gate_edge: assert property (@(posedge sum_clk) load_sums[k] || !reset_n || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> sum_clk);
    gate_hold: assert property (@(posedge clk) !(load_sums[k] || !reset_n || scan_en) |=> $stable(sums[k]));
  end

  // Block steps run only on complete frame terms
  assert property (@(posedge clk) disable iff (!reset_n) running && program_block |-> frame_ready);

  // A frame never cuts a block program short
  assert property (@(posedge clk) disable iff (!reset_n)
    frame_start |-> !block_pending && !(running && program_block) && !(write_valid[0] && write_block[0])
      && !(write_valid[1] && write_block[1]));

  // A block never arrives while another is in the engine
  assert property (@(posedge clk) disable iff (!reset_n)
    block_request |-> !block_pending && !(running && program_block));

endmodule
