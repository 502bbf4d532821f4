// Matrix selection and issue control
module jm_select #(
  parameter int BEAT_CYCLES = 13,
  parameter int VERDICT_CYCLES = 25
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         delta_valid,
  input  logic         preview_last,
  input  logic         beats_valid,
  input  logic [2:0]   beat_index,
  input  logic         frame_ready,
  output logic         sums_valid,
  input  logic         verdict_valid,
  input  logic         fire,

  input  logic         decide_known,
  input  logic [2:0]   decide_index,
  input  logic         decide_preview,
  output logic         decide_fired,

  output logic         preview_valid,
  output logic         commit,
  output logic         frame_valid,
  output logic         jm_valid,
  output logic         jm_go,
  output logic         select_preview
);

  localparam int PASS_CYCLES = 5;

  logic [PASS_CYCLES:1] loop_stage;
  logic [PASS_CYCLES:1] verdict_stage;
  logic                 loop_due;
  logic                 verdict_due;
  logic                 loop_ready;
  logic                 verdict_ready;
  logic                 verdict_fire;
  logic                 loop_now;
  logic                 verdict_now;
  logic                 go_commit;
  logic                 plain_commit;
  logic                 sums_pending;
  logic [2:0]           sums_index;
  logic                 sums_waiting;
  logic [2:0]           waiting_index;
  logic [BEAT_CYCLES:1] beat_stage;
  logic                 beats_due;
  logic                 due_pending;

  // Hand a block's beats to the solver once the matrix before it is decided and its frame is ready
  // The frame of the block is the matrix of the block before it, so the block must be the next to decide. The
  // beats come a cycle later when they meet the lanes' other sums, so they are handed on at the later time in
  // every case, BEAT_CYCLES after the block's last symbol reaches the ingress.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_stage <= '0;
    end else begin
      beat_stage <= {beat_stage[BEAT_CYCLES-1:1], preview_last};
    end
  end

  assign beats_due = beat_stage[BEAT_CYCLES] | due_pending;
  assign sums_waiting = beats_valid | sums_pending;
  assign waiting_index = beats_valid ? beat_index : sums_index;
  assign sums_valid = sums_waiting && beats_due && waiting_index == decide_index && frame_ready && !frame_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sums_pending <= 1'b0;
      due_pending <= 1'b0;
    end else begin
      sums_pending <= sums_waiting & ~sums_valid;
      due_pending <= beats_due & ~sums_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beats_valid) begin
      sums_index <= beat_index;
    end
  end

  // Run the preview pass at the verdict when it fires
  assign preview_valid = verdict_valid & fire;

  // Follow the loop pass and the verdict through the update, each as a token of PASS_CYCLES cycles
  // The loop token keeps the loop's own timing even when the preview pass takes the update first.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_stage <= '0;
      verdict_stage <= '0;
    end else begin
      loop_stage <= {loop_stage[PASS_CYCLES-1:1], delta_valid};
      verdict_stage <= {verdict_stage[PASS_CYCLES-1:1], verdict_valid};
    end
  end

  assign loop_due = loop_stage[PASS_CYCLES];
  assign verdict_due = verdict_stage[PASS_CYCLES];
  assign loop_now = loop_due | loop_ready;
  assign verdict_now = verdict_due | verdict_ready;

  // Decide the next block's matrix
  // A previewed block takes its matrix when both its verdict and the loop pass of the block before it are
  // through the update. Another block takes the loop's matrix once it is known.
  assign go_commit = decide_known & decide_preview & loop_now & verdict_now;
  assign plain_commit = decide_known & ~decide_preview & loop_now;
  assign commit = go_commit | plain_commit;
  assign decide_fired = go_commit & verdict_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_ready <= 1'b1;
      verdict_ready <= 1'b0;
      verdict_fire <= 1'b0;
    end else begin
      loop_ready <= loop_now & ~commit;
      verdict_ready <= verdict_now & ~commit;
      if (verdict_valid) begin
        verdict_fire <= fire;
      end
    end
  end

  // Broadcast the loop's matrix at its own time, and a previewed block's matrix with its go
  // A loop broadcast carries the go for a block that is known and not previewed, and never for a block that has
  // not arrived, whose go would otherwise wait in the lanes for the wrong block.
  assign jm_valid = loop_due | go_commit;
  assign jm_go = go_commit | (decide_known & ~decide_preview);
  assign select_preview = go_commit & verdict_fire;

  // Give the solver each decided matrix as the frame of the next block, and the identity after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b1;
    end else begin
      frame_valid <= commit;
    end
  end

  // Check the order of the events
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> !verdict_now && verdict_stage == '0);
  assert property (@(posedge clk) disable iff (!rst_n) delta_valid |-> !loop_now && loop_stage == '0);
  assert property (@(posedge clk) disable iff (!rst_n) verdict_valid |-> decide_known && decide_preview);
  assert property (@(posedge clk) disable iff (!rst_n) beats_valid |-> !sums_pending && !due_pending);
  assert property (@(posedge clk) disable iff (!rst_n) beat_stage[BEAT_CYCLES] |-> sums_waiting);
  assert property (@(posedge clk) disable iff (!rst_n) sums_valid |-> !verdict_now && verdict_stage == '0);

  // Check that a verdict whose sums waited for the frame comes before the loop's increment of the block before
  assert property (@(posedge clk) disable iff (!rst_n)
    verdict_valid && $past(sums_valid && due_pending, VERDICT_CYCLES) |-> !delta_valid && loop_stage == '0 && !loop_ready);

  // Check that a previewed block's go is sent once, after its verdict and the loop pass before it
  assert property (@(posedge clk) disable iff (!rst_n)
    jm_valid && jm_go && decide_preview |-> verdict_now && loop_now && commit);

  // Check that the go is sent in the cycle in which the later of the two is through the update, so that no slip
  // builds up
  assert property (@(posedge clk) disable iff (!rst_n) go_commit |-> verdict_due || loop_due);

endmodule
