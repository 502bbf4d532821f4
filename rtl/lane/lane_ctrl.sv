// Lane block control
module lane_ctrl (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        sym_valid,
  input  logic        cfg_first,
  input  logic        cfg_accept,
  input  logic        cfg_enable,
  input  logic [6:0]  cfg_length,
  input  logic [3:0]  cfg_alpha,
  input  logic        cfg_preview,
  input  logic        jm_valid,
  input  logic        jm_go,
  input  logic        beat_send,
  input  logic        beat_second,
  output logic        write_enable,
  output logic        write_bank,
  output logic [5:0]  write_index,
  output logic        issue,
  output logic        issue_bank,
  output logic [5:0]  issue_index,
  output logic [6:0]  stage_valid,
  output logic        pipeline_enable,
  output logic        accumulate_first,
  output logic        result_load,
  output logic [3:0]  block_alpha,
  output logic        init_write,
  output logic [5:0]  init_address,
  output logic        preview_write,
  output logic        preview_first,
  output logic        preview_last,
  output logic        block_done,
  output logic        acc_valid,
  output logic [1:0]  acc_kind,
  output logic [15:0] stat_blocks,
  output logic [15:0] stat_drops,
  output logic        stat_ready
);

  localparam int DRAIN = 7;

  logic       block_start;
  logic       block_drop;
  logic       block_open;
  logic [5:0] write_count;
  logic       write_symbol;
  logic [6:0] write_length;
  logic       write_last;
  logic [1:0] bank_full;
  logic [1:0] bank_enable;
  logic [6:0] bank_length [2];
  logic [3:0] bank_alpha [2];
  logic [1:0] bank_preview;
  logic       write_preview;
  logic       matrix_ready;
  logic       go_ready;
  logic       matrix_due;
  logic       issue_active;
  logic       issue_start;
  logic       issuing;
  logic       issue_last;
  logic [6:0] issue_length;
  logic       issue_enable;
  logic [6:0] current_length;
  logic       current_enable;
  logic [DRAIN-1:0] stage_first;
  logic [DRAIN-1:0] stage_last;
  logic       init_active;
  logic       counter_clk;

  // Take blocks once initialized
  assign block_start = stat_ready & cfg_first & cfg_accept;
  assign block_drop = stat_ready & cfg_first & ~cfg_accept;

  // Write the symbols into the bank
  assign write_symbol = sym_valid & (block_start | block_open);
  assign write_index = block_start ? 6'd0 : write_count;
  assign write_length = block_start ? cfg_length : bank_length[write_bank];
  assign write_last = write_symbol & ({1'b0, write_index} == write_length - 7'd1);
  assign write_enable = write_symbol & (block_start ? cfg_enable : bank_enable[write_bank]);

  always_ff @(posedge clk) begin
    if (block_start) begin
      bank_length[write_bank] <= cfg_length;
      bank_enable[write_bank] <= cfg_enable;
      bank_alpha[write_bank] <= cfg_alpha;
      bank_preview[write_bank] <= cfg_preview;
    end
  end

  // Sum the symbols of a previewed block as they are written
  assign write_preview = block_start ? cfg_preview : bank_preview[write_bank];
  assign preview_write = write_enable & write_preview;
  assign preview_first = preview_write & (write_index == 6'd0);
  assign preview_last = write_last & write_preview;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      block_open <= 1'b0;
      write_count <= 6'd0;
      write_bank <= 1'b0;
    end else begin
      if (block_start) begin
        block_open <= 1'b1;
      end
      if (write_symbol) begin
        write_count <= write_index + 6'd1;
      end
      if (write_last) begin
        block_open <= 1'b0;
        write_count <= 6'd0;
        write_bank <= ~write_bank;
      end
    end
  end

  // Free a bank when its issue starts. The acceptance rule lets the block after next write the bank while
  // the issue still reads it, always behind the reads.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_full <= 2'b00;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (write_last && write_bank == b[0]) begin
          bank_full[b] <= 1'b1;
        end else if (issue_start && issue_bank == b[0]) begin
          bank_full[b] <= 1'b0;
        end
      end
    end
  end

  // Issue a full bank with its matrix. Issue starts in the cycle the matrix arrives, so that a block takes 64 + D + L cycles.
  // A previewed block waits for the matrix that carries its go.
  assign matrix_due = bank_preview[issue_bank] ? (go_ready | (jm_valid & jm_go)) : (matrix_ready | jm_valid);
  assign issue_start = ~issue_active & bank_full[issue_bank] & matrix_due;
  assign issuing = issue_start | issue_active;
  assign current_length = issue_active ? issue_length : bank_length[issue_bank];
  assign current_enable = issue_active ? issue_enable : bank_enable[issue_bank];
  assign issue_last = issuing & ({1'b0, issue_index} == current_length - 7'd1);
  assign issue = issuing & current_enable;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_active <= 1'b0;
      issue_index <= 6'd0;
      issue_bank <= 1'b0;
      matrix_ready <= 1'b1;
      go_ready <= 1'b0;
    end else begin
      if (issuing) begin
        issue_active <= ~issue_last;
        issue_index <= issue_last ? 6'd0 : issue_index + 6'd1;
      end
      if (issue_last) begin
        issue_bank <= ~issue_bank;
      end
      matrix_ready <= ~issue_last & (matrix_ready | jm_valid);
      go_ready <= ~issue_last & (go_ready | (jm_valid & jm_go));
    end
  end

  // Copy the bank's settings at the start of issue, because the block after next can overwrite them
  always_ff @(posedge clk) begin
    if (issue_start) begin
      issue_length <= bank_length[issue_bank];
      issue_enable <= bank_enable[issue_bank];
      block_alpha <= bank_alpha[issue_bank];
    end
  end

  // Track the symbols in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid <= '0;
      stage_last <= '0;
      block_done <= 1'b0;
      result_load <= 1'b0;
      acc_valid <= 1'b0;
      acc_kind <= 2'b00;
    end else begin
      stage_valid <= {stage_valid[DRAIN-2:0], issue};
      stage_last <= {stage_last[DRAIN-2:0], issue_last};
      block_done <= stage_last[DRAIN-1];
      result_load <= stage_last[DRAIN-1] & stage_valid[DRAIN-1];
      acc_valid <= block_done | beat_send;
      acc_kind <= {beat_send, beat_send & beat_second};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[DRAIN-2:0], issue & (issue_index == 6'd0)};
  end

  assign accumulate_first = stage_first[DRAIN-1];
  assign pipeline_enable = (|stage_valid[DRAIN-2:0]) | ~reset_n;

  // Initialize the statistics after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      init_active <= 1'b1;
      init_address <= 6'd0;
      stat_ready <= 1'b0;
    end else if (init_active) begin
      init_address <= init_address + 6'd1;
      init_active <= (init_address != 6'd63);
      stat_ready <= (init_address == 6'd63);
    end
  end

  assign init_write = init_active & reset_n;

  // Count blocks and drops
  clock_gate u_counter_gate (
    .clk         (clk),
    .enable      (block_start | block_drop | ~reset_n),
    .test_enable (scan_en),
    .gated_clk   (counter_clk)
  );

  always_ff @(posedge counter_clk) begin
    if (!reset_n) begin
      stat_blocks <= 16'd0;
      stat_drops <= 16'd0;
    end else begin
      if (block_start) begin
        stat_blocks <= stat_blocks + 16'd1;
      end
      if (block_drop && stat_drops != 16'hFFFF) begin
        stat_drops <= stat_drops + 16'd1;
      end
    end
  end

  // Check the counter gate
  counter_gate_edge: assert property (@(posedge counter_clk) block_start || block_drop || !reset_n || scan_en);
  counter_gate_reset: assert property (@(negedge clk) $past(!reset_n) |-> counter_clk);

  // Accept only into a bank whose issue has started
  assert property (@(posedge clk) disable iff (!reset_n)
    block_start |-> !block_open && !bank_full[write_bank]);

  // Write a bank only behind the reads of its issue
  assert property (@(posedge clk) disable iff (!reset_n)
    write_enable && issue && issue_bank == write_bank |-> write_index < issue_index);

  // Check the block parameters
  assert property (@(posedge clk) disable iff (!reset_n)
    block_start |-> cfg_length >= 7'd1 && cfg_length <= 7'd64 && cfg_alpha >= 4'd1 && cfg_alpha <= 4'd8);

  // Issue a previewed block only on its go
  assert property (@(posedge clk) disable iff (!reset_n)
    issue_start && bank_preview[issue_bank] |-> go_ready || (jm_valid && jm_go));

  // Keep the beats apart from the decision-directed sums
  assert property (@(posedge clk) disable iff (!reset_n)
    beat_send |-> !block_done && !result_load);

  // Never load a matrix during issue
  assert property (@(posedge clk) disable iff (!reset_n)
    jm_valid |-> !issue_active);

  // Check the drain
  assert property (@(posedge clk) disable iff (!reset_n)
    $past(issue && issue_last && reset_n, DRAIN) |-> stage_valid[DRAIN-1] && stage_last[DRAIN-1]);

endmodule
