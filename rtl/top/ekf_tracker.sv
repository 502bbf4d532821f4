// Polarization tracker top level
module ekf_tracker #(
  parameter int NUM_LANES = 6
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [2*NUM_LANES+1:0]     scan_in,
  output logic [2*NUM_LANES+1:0]     scan_out,
  input  logic                       sym_valid,
  input  logic [255:0]               sym_data,
  input  logic                       sb_cfg,
  output logic                       st_valid,
  output logic [159:0]               st_data
);

  localparam int WEST_LANES = NUM_LANES / 2;
  localparam int EAST_LANES = NUM_LANES - WEST_LANES;
  localparam int SUM_WIDTH = 29;
  localparam int WEST_WIDTH = SUM_WIDTH + WEST_LANES - 1;
  localparam int EAST_WIDTH = SUM_WIDTH + EAST_LANES - 1;
  localparam int REDUCE_DEPTH = EAST_LANES - 1;
  localparam int READY_CYCLES = 80;

  // Preview latency P from a block's last symbol at the pins to its issue when the verdict binds: two cycles to
  // the ingress, BEAT_CYCLES to the solver, the verdict, five through the update and two to the lanes
  localparam int BEAT_CYCLES = 8 + EAST_LANES;
  localparam int VERDICT_CYCLES = 25;
  localparam int PREVIEW_LATENCY = 2 + BEAT_CYCLES + VERDICT_CYCLES + 7;

  // Loop budget in cycles, counted as in the pipeline tables
  localparam int ISSUE_CYCLES = 64;
  localparam int BLOCK_CYCLES = 96;
  localparam int LANE_DRAIN = 7;
  localparam int LOOP_BUDGET = 32 - LANE_DRAIN;
  localparam int LOOP_CYCLES = (NUM_LANES > 6) ? 25 : 24;

  // Floor of the acceptance rule, from 2F >= P + 59 + D + L
  localparam int SHORT_FLOOR = (PREVIEW_LATENCY + 59 + LANE_DRAIN + LOOP_CYCLES + 1) / 2;

  // Shortest block before a previewed block
  // The frame terms of the block before are ready FRAME_CYCLES after it starts to issue, and the verdict follows
  // VERDICT_CYCLES later. The loop increment of the block before comes N' - 8 + D + L cycles after that start, and
  // must come later than the verdict. With six lanes that needs N' >= 21, which serves every lane count.
  localparam int FRAME_CYCLES = 18;
  localparam int PREVIEW_AFTER = FRAME_CYCLES + VERDICT_CYCLES + 9 - (LANE_DRAIN + 24);

  // Reject an illegal lane count
  if (NUM_LANES < 6 || NUM_LANES > 8) begin : g_lane_count_check
    $fatal(1, "NUM_LANES must be 6, 7 or 8");
  end

  logic                       rst_q;
  logic [6:0]                 ready_count;
  logic                       ready;

  logic                       packet_load;
  logic [47:0]                packet_bits;
  logic                       packet_valid;
  logic [47:0]                packet_data;
  logic [6:0]                 block_length;
  logic [7:0]                 lane_enable;
  logic [3:0]                 alpha;
  logic [21:0]                proc_noise;
  logic [6:0]                 det_floor;
  logic [7:0]                 p_clamp;
  logic [31:0]                preview_limit;
  logic [31:0]                block_count;
  logic [31:0]                drop_count;
  logic                       readback_pending;
  logic                       readback_valid;
  logic [7:0]                 readback_address;
  logic [31:0]                readback_data;
  logic                       readback_pop;
  logic                       stat_load;

  logic                       symbol_next;
  logic                       block_valid;
  logic                       block_first;
  logic                       block_accept;
  logic                       block_preview;
  logic                       preview_last;
  logic [32*NUM_LANES-1:0]    lane_sym_data;
  logic [NUM_LANES-1:0]       symbol_load;
  logic [1:0]                 band_symbol_load;
  logic [1:0]                 band_reset_n;
  logic [1:0]                 lane_sym_valid;
  logic [1:0]                 lane_first;
  logic [1:0]                 lane_accept;
  logic [6:0]                 lane_length [2];
  logic [3:0]                 lane_alpha [2];
  logic [1:0]                 lane_preview;
  logic [NUM_LANES-1:0]       lane_enable_q;
  logic                       block_pop;
  logic [2:0]                 head_index;
  logic [11:0]                head_number;
  logic [7:0]                 head_lane_enable;
  logic [21:0]                head_proc_noise;
  logic [6:0]                 head_det_floor;
  logic [7:0]                 head_p_clamp;
  logic                       head_fired;
  logic                       decide_fired;
  logic                       decide_known;
  logic [2:0]                 decide_index;
  logic                       decide_preview;
  logic [9:0]                 decide_symbols;
  logic [31:0]                decide_limit;
  logic                       beats_done;
  logic [2:0]                 beat_index;
  logic [7:0]                 beat_lane_enable;

  logic [NUM_LANES-1:0]       acc_valid;
  logic [1:0]                 acc_kind [NUM_LANES];
  logic [9*32-1:0]            acc_ports [NUM_LANES];
  logic [9*SUM_WIDTH-1:0]     acc_sums [NUM_LANES];
  logic [16*NUM_LANES-1:0]    stat_blocks;
  logic [16*NUM_LANES-1:0]    stat_drops;
  logic [7:0]                 head_address;
  logic [15:0]                lane_word [2];
  logic [NUM_LANES-1:0]       lane_ready;

  logic [NUM_LANES-1:0]       sum_enable;
  logic [EAST_LANES-1:0]      east_enable;
  logic [NUM_LANES-1:0]       beat_enable;
  logic [EAST_LANES-1:0]      east_beat_enable;
  logic                       sums_valid;
  logic [1:0]                 sums_kind;
  logic [9*WEST_WIDTH-1:0]    west_sums;
  logic                       prior_ready;
  logic signed [34:0]         prior_a11;
  logic signed [34:0]         prior_a22;
  logic signed [34:0]         prior_a33;
  logic signed [34:0]         prior_a12;
  logic signed [34:0]         prior_a13;
  logic signed [34:0]         prior_a23;
  logic                       lambda_valid;
  logic signed [36:0]         lambda_a11;
  logic signed [36:0]         lambda_a22;
  logic signed [36:0]         lambda_a33;
  logic signed [36:0]         lambda_a12;
  logic signed [36:0]         lambda_a13;
  logic signed [36:0]         lambda_a23;
  logic signed [35:0]         lambda_b1;
  logic signed [35:0]         lambda_b2;
  logic signed [35:0]         lambda_b3;
  logic                       beats_valid;
  logic [16*22-1:0]           beat_sums;
  logic [21:0]                preview_sums [16];

  logic                       delta_valid;
  logic signed [15:0]         delta1;
  logic signed [15:0]         delta2;
  logic signed [15:0]         delta3;
  logic                       held;
  logic                       clamped;
  logic signed [7:0]          p_exponent;
  logic [15:0]                p_trace;

  logic                       preview_sums_valid;
  logic                       frame_valid;
  logic [31:0]                frame_p;
  logic [31:0]                frame_q;
  logic                       frame_ready;
  logic                       verdict_valid;
  logic                       fire;
  logic signed [16:0]         beta1;
  logic signed [16:0]         beta2;
  logic signed [16:0]         beta3;
  logic                       angles_valid;
  logic                       angle_clk;
  logic signed [16:0]         angle1;
  logic signed [16:0]         angle2;
  logic signed [16:0]         angle3;
  logic                       preview_valid;
  logic                       commit;
  logic                       select_preview;
  logic                       word_next;
  logic                       word_valid;
  logic                       jm_valid;
  logic                       jm_go;
  logic signed [15:0]         p_real;
  logic signed [15:0]         p_imag;
  logic signed [15:0]         q_real;
  logic signed [15:0]         q_imag;
  logic [127:0]               jm_data;
  logic                       west_jm_valid;
  logic                       west_jm_go;
  logic [127:0]               west_jm_data;
  logic                       east_jm_valid;
  logic                       east_jm_go;
  logic [127:0]               east_jm_data;

  // Register the reset at the pin
  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Wait for the lanes to initialize their statistics
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      ready_count <= 7'd0;
      ready <= 1'b0;
    end else if (!ready) begin
      ready_count <= ready_count + 7'd1;
      ready <= (ready_count == 7'(READY_CYCLES - 1));
    end
  end

  // Take symbols and packets
  top_ingress #(
    .NUM_LANES     (NUM_LANES),
    .SHORT_FLOOR   (SHORT_FLOOR),
    .PREVIEW_AFTER (PREVIEW_AFTER)
  ) u_ingress (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .pin_sym_valid    (sym_valid),
    .pin_sym_data     (sym_data[32*NUM_LANES-1:0]),
    .pin_sb_cfg       (sb_cfg),
    .ready            (ready),
    .block_length     (block_length),
    .lane_enable      (lane_enable),
    .proc_noise       (proc_noise),
    .det_floor        (det_floor),
    .p_clamp          (p_clamp),
    .preview_limit    (preview_limit),
    .packet_load      (packet_load),
    .packet_bits      (packet_bits),
    .packet_valid     (packet_valid),
    .symbol_next      (symbol_next),
    .block_valid      (block_valid),
    .block_first      (block_first),
    .block_accept     (block_accept),
    .block_preview    (block_preview),
    .preview_last     (preview_last),
    .symbol_load      (symbol_load),
    .lane_sym_data    (lane_sym_data),
    .block_pop        (block_pop),
    .head_index       (head_index),
    .head_number      (head_number),
    .head_lane_enable (head_lane_enable),
    .head_proc_noise  (head_proc_noise),
    .head_det_floor   (head_det_floor),
    .head_p_clamp     (head_p_clamp),
    .head_fired       (head_fired),
    .decide_pop       (commit),
    .decide_fired     (decide_fired),
    .decide_known     (decide_known),
    .decide_index     (decide_index),
    .decide_preview   (decide_preview),
    .decide_symbols   (decide_symbols),
    .decide_limit     (decide_limit),
    .beats_done       (beats_done),
    .beat_index       (beat_index),
    .beat_lane_enable (beat_lane_enable),
    .block_count      (block_count),
    .drop_count       (drop_count)
  );

  cfg_parser #(
    .NUM_LANES (NUM_LANES)
  ) u_parser (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .packet_valid     (packet_valid),
    .packet_data      (packet_data),
    .ready            (ready),
    .block_count      (block_count),
    .drop_count       (drop_count),
    .delta_valid      (delta_valid),
    .held             (held),
    .clamped          (clamped),
    .preview_fired    (decide_fired),
    .block_length     (block_length),
    .lane_enable      (lane_enable),
    .alpha            (alpha),
    .proc_noise       (proc_noise),
    .det_floor        (det_floor),
    .p_clamp          (p_clamp),
    .preview_limit    (preview_limit),
    .readback_pending (readback_pending),
    .head_address     (head_address),
    .readback_pop     (readback_pop),
    .readback_valid   (readback_valid),
    .readback_address (readback_address),
    .readback_data    (readback_data),
    .stat_load        (stat_load)
  );

  // Repeat the block control, the reset and the lane counters at the quarter points of the south band
  band_stage #(
    .LANES      (WEST_LANES),
    .FIRST_LANE (0),
    .PACKET     (1'b1)
  ) u_west_band (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .reset_in       (rst_q),
    .reset_out      (band_reset_n[0]),
    .symbol_next    (symbol_next),
    .block_valid    (block_valid),
    .block_first    (block_first),
    .block_accept   (block_accept),
    .block_length   (block_length),
    .block_alpha    (alpha),
    .block_enable   (lane_enable[WEST_LANES-1:0]),
    .block_preview  (block_preview),
    .symbol_load    (band_symbol_load[0]),
    .lane_sym_valid (lane_sym_valid[0]),
    .lane_first     (lane_first[0]),
    .lane_accept    (lane_accept[0]),
    .lane_length    (lane_length[0]),
    .lane_alpha     (lane_alpha[0]),
    .lane_enable    (lane_enable_q[WEST_LANES-1:0]),
    .lane_preview   (lane_preview[0]),
    .packet_load    (packet_load),
    .packet_in      (packet_bits),
    .packet_data    (packet_data),
    .stat_load      (stat_load),
    .stat_blocks    (stat_blocks[16*WEST_LANES-1:0]),
    .stat_drops     (stat_drops[16*WEST_LANES-1:0]),
    .readback_pop   (readback_pop),
    .head_address   (head_address),
    .lane_word      (lane_word[0])
  );

  band_stage #(
    .LANES      (EAST_LANES),
    .FIRST_LANE (WEST_LANES),
    .PACKET     (1'b0)
  ) u_east_band (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .reset_in       (rst_q),
    .reset_out      (band_reset_n[1]),
    .symbol_next    (symbol_next),
    .block_valid    (block_valid),
    .block_first    (block_first),
    .block_accept   (block_accept),
    .block_length   (block_length),
    .block_alpha    (alpha),
    .block_enable   (lane_enable[NUM_LANES-1:WEST_LANES]),
    .block_preview  (block_preview),
    .symbol_load    (band_symbol_load[1]),
    .lane_sym_valid (lane_sym_valid[1]),
    .lane_first     (lane_first[1]),
    .lane_accept    (lane_accept[1]),
    .lane_length    (lane_length[1]),
    .lane_alpha     (lane_alpha[1]),
    .lane_enable    (lane_enable_q[NUM_LANES-1:WEST_LANES]),
    .lane_preview   (lane_preview[1]),
    .packet_load    (1'b0),
    .packet_in      (48'd0),
    .packet_data    (),
    .stat_load      (stat_load),
    .stat_blocks    (stat_blocks[16*NUM_LANES-1:16*WEST_LANES]),
    .stat_drops     (stat_drops[16*NUM_LANES-1:16*WEST_LANES]),
    .readback_pop   (readback_pop),
    .head_address   (head_address),
    .lane_word      (lane_word[1])
  );

  // Place the lanes
  for (genvar i = 0; i < NUM_LANES; i++) begin : g_lane
    localparam int HALF = (i < WEST_LANES) ? 0 : 1;

    logic          reset_n;
    logic          jm_lane_valid;
    logic          jm_lane_go;
    logic [127:0]  jm_lane_data;

    // Register the reset beside the lane, the fourth stage from the pin
    always_ff @(posedge clk) begin
      reset_n <= band_reset_n[HALF];
    end

    assign symbol_load[i] = band_symbol_load[HALF];
    assign jm_lane_valid = (i < WEST_LANES) ? west_jm_valid : east_jm_valid;
    assign jm_lane_go = (i < WEST_LANES) ? west_jm_go : east_jm_go;
    assign jm_lane_data = (i < WEST_LANES) ? west_jm_data : east_jm_data;

    ekf_lane u_lane (
      .clk              (clk),
      .rst_n            (reset_n),
      .sym_valid        (lane_sym_valid[HALF]),
      .sym_data         (lane_sym_data[32*i +: 32]),
      .cfg_first        (lane_first[HALF]),
      .cfg_accept       (lane_accept[HALF]),
      .cfg_enable       (lane_enable_q[i]),
      .cfg_length       (lane_length[HALF]),
      .cfg_alpha        (lane_alpha[HALF]),
      .cfg_preview      (lane_preview[HALF]),
      .jm_valid         (jm_lane_valid),
      .jm_go            (jm_lane_go),
      .jm_data          (jm_lane_data),
      .acc_valid        (acc_valid[i]),
      .acc_kind         (acc_kind[i]),
      .acc_a11          (acc_ports[i][0*32 +: 32]),
      .acc_a22          (acc_ports[i][1*32 +: 32]),
      .acc_a33          (acc_ports[i][2*32 +: 32]),
      .acc_a12          (acc_ports[i][3*32 +: 32]),
      .acc_a13          (acc_ports[i][4*32 +: 32]),
      .acc_a23          (acc_ports[i][5*32 +: 32]),
      .acc_b1           (acc_ports[i][6*32 +: 32]),
      .acc_b2           (acc_ports[i][7*32 +: 32]),
      .acc_b3           (acc_ports[i][8*32 +: 32]),
      .stat_blocks      (stat_blocks[16*i +: 16]),
      .stat_drops       (stat_drops[16*i +: 16]),
      .stat_ready       (lane_ready[i]),
      .scan_en          (scan_en),
      .scan_in          (scan_in[2*i +: 2]),
      .scan_out         (scan_out[2*i +: 2])
    );

    // Keep 29 bits of each sum and check that the dropped bits only extend its sign
    // A disabled lane's sums are never loaded, so only an enabled lane's are checked.
    for (genvar k = 0; k < 9; k++) begin : g_term
      assign acc_sums[i][k*SUM_WIDTH +: SUM_WIDTH] = acc_ports[i][k*32 +: SUM_WIDTH];

      assert property (@(posedge clk) disable iff (!rst_q)
        acc_valid[i] && head_lane_enable[i] |-> (acc_ports[i][k*32+SUM_WIDTH-1 +: 33-SUM_WIDTH] == '0)
                      || (&acc_ports[i][k*32+SUM_WIDTH-1 +: 33-SUM_WIDTH]));
    end
  end

  // Leave the top chains to the scan insertion
  assign scan_out[2*NUM_LANES +: 2] = 2'b00;

  // Register the block's lane enables at the spine centre, from where each half passes them outward stage by stage
  // The beats of a preview carry the enables of the next previewed block in the same way.
  always_ff @(posedge clk) begin
    sum_enable <= head_lane_enable[NUM_LANES-1:0];
    beat_enable <= beat_lane_enable[NUM_LANES-1:0];
  end

  for (genvar k = 0; k < EAST_LANES; k++) begin : g_east_enable
    assign east_enable[k] = sum_enable[NUM_LANES-1-k];
    assign east_beat_enable[k] = beat_enable[NUM_LANES-1-k];
  end

  // Reduce the west lanes towards the centre
  for (genvar k = 1; k < WEST_LANES; k++) begin : g_west
    logic                       stage_valid;
    logic [1:0]                 stage_kind;
    logic [9*(SUM_WIDTH+k)-1:0] stage_sums;
    logic [k:0]                 stage_enable;
    logic [k-1:0]               outer_enable;
    logic [k:0]                 stage_beat_enable;
    logic [k-1:0]               outer_beat_enable;

    if (k == WEST_LANES - 1) begin : g_from_centre
      assign stage_enable = sum_enable[k:0];
      assign stage_beat_enable = beat_enable[k:0];
    end else begin : g_from_inner
      assign stage_enable = g_west[k+1].outer_enable;
      assign stage_beat_enable = g_west[k+1].outer_beat_enable;
    end

    if (k == 1) begin : g_outer
      reduce_stage #(
        .LANE_WIDTH    (SUM_WIDTH),
        .IN_WIDTH      (SUM_WIDTH),
        .OUTER         (1),
        .UPSTREAM_LANE (1'b1),
        .LANE_DELAY    (0)
      ) u_stage (
        .clk            (clk),
        .rst_n          (rst_q),
        .scan_en        (scan_en),
        .enable_in      (stage_enable),
        .enable_out     (outer_enable),
        .beat_enable_in (stage_beat_enable),
        .beat_enable_out(outer_beat_enable),
        .upstream_valid (acc_valid[0]),
        .upstream_kind  (acc_kind[0]),
        .upstream_sums  (acc_sums[0]),
        .lane_valid     (acc_valid[k]),
        .lane_sums      (acc_sums[k]),
        .sums_valid     (stage_valid),
        .sums_kind      (stage_kind),
        .sums           (stage_sums)
      );
    end else begin : g_inner
      reduce_stage #(
        .LANE_WIDTH    (SUM_WIDTH),
        .IN_WIDTH      (SUM_WIDTH + k - 1),
        .OUTER         (k),
        .UPSTREAM_LANE (1'b0),
        .LANE_DELAY    (k - 1)
      ) u_stage (
        .clk            (clk),
        .rst_n          (rst_q),
        .scan_en        (scan_en),
        .enable_in      (stage_enable),
        .enable_out     (outer_enable),
        .beat_enable_in (stage_beat_enable),
        .beat_enable_out(outer_beat_enable),
        .upstream_valid (g_west[k-1].stage_valid),
        .upstream_kind  (g_west[k-1].stage_kind),
        .upstream_sums  (g_west[k-1].stage_sums),
        .lane_valid     (acc_valid[k]),
        .lane_sums      (acc_sums[k]),
        .sums_valid     (stage_valid),
        .sums_kind      (stage_kind),
        .sums           (stage_sums)
      );
    end
  end

  // Reduce the east lanes towards the centre
  for (genvar k = 1; k < EAST_LANES; k++) begin : g_east
    localparam int LANE = NUM_LANES - 1 - k;

    logic                       stage_valid;
    logic [1:0]                 stage_kind;
    logic [9*(SUM_WIDTH+k)-1:0] stage_sums;
    logic [k:0]                 stage_enable;
    logic [k-1:0]               outer_enable;
    logic [k:0]                 stage_beat_enable;
    logic [k-1:0]               outer_beat_enable;

    if (k == EAST_LANES - 1) begin : g_from_centre
      assign stage_enable = east_enable[k:0];
      assign stage_beat_enable = east_beat_enable[k:0];
    end else begin : g_from_inner
      assign stage_enable = g_east[k+1].outer_enable;
      assign stage_beat_enable = g_east[k+1].outer_beat_enable;
    end

    if (k == 1) begin : g_outer
      reduce_stage #(
        .LANE_WIDTH    (SUM_WIDTH),
        .IN_WIDTH      (SUM_WIDTH),
        .OUTER         (1),
        .UPSTREAM_LANE (1'b1),
        .LANE_DELAY    (0)
      ) u_stage (
        .clk            (clk),
        .rst_n          (rst_q),
        .scan_en        (scan_en),
        .enable_in      (stage_enable),
        .enable_out     (outer_enable),
        .beat_enable_in (stage_beat_enable),
        .beat_enable_out(outer_beat_enable),
        .upstream_valid (acc_valid[NUM_LANES-1]),
        .upstream_kind  (acc_kind[NUM_LANES-1]),
        .upstream_sums  (acc_sums[NUM_LANES-1]),
        .lane_valid     (acc_valid[LANE]),
        .lane_sums      (acc_sums[LANE]),
        .sums_valid     (stage_valid),
        .sums_kind      (stage_kind),
        .sums           (stage_sums)
      );
    end else begin : g_inner
      reduce_stage #(
        .LANE_WIDTH    (SUM_WIDTH),
        .IN_WIDTH      (SUM_WIDTH + k - 1),
        .OUTER         (k),
        .UPSTREAM_LANE (1'b0),
        .LANE_DELAY    (k - 1)
      ) u_stage (
        .clk            (clk),
        .rst_n          (rst_q),
        .scan_en        (scan_en),
        .enable_in      (stage_enable),
        .enable_out     (outer_enable),
        .beat_enable_in (stage_beat_enable),
        .beat_enable_out(outer_beat_enable),
        .upstream_valid (g_east[k-1].stage_valid),
        .upstream_kind  (g_east[k-1].stage_kind),
        .upstream_sums  (g_east[k-1].stage_sums),
        .lane_valid     (acc_valid[LANE]),
        .lane_sums      (acc_sums[LANE]),
        .sums_valid     (stage_valid),
        .sums_kind      (stage_kind),
        .sums           (stage_sums)
      );
    end
  end

  // Add the halves and the prior
  // The west half finishes a cycle early with seven lanes. A copy holds its sums, because the next pulse can
  // follow in the next cycle.
  assign sums_valid = g_east[EAST_LANES-1].stage_valid;
  assign sums_kind = g_east[EAST_LANES-1].stage_kind;

  if (WEST_LANES < EAST_LANES) begin : g_west_hold
    logic                    hold_clk;
    logic [9*WEST_WIDTH-1:0] sums;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (g_west[WEST_LANES-1].stage_valid | ~rst_q),
      .test_enable (scan_en),
      .gated_clk   (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      sums <= g_west[WEST_LANES-1].stage_sums;
    end

    // Check the hold gate
    gate_edge: assert property (@(posedge hold_clk) g_west[WEST_LANES-1].stage_valid || !rst_q || scan_en);
    gate_reset: assert property (@(negedge clk) $past(!rst_q) |-> hold_clk);
    gate_hold: assert property (@(posedge clk) !(g_west[WEST_LANES-1].stage_valid || !rst_q || scan_en)
      |=> $stable(sums));

    assign west_sums = sums;
  end else begin : g_west_direct
    assign west_sums = g_west[WEST_LANES-1].stage_sums;
  end

  reduce_root #(
    .WEST_WIDTH (WEST_WIDTH),
    .EAST_WIDTH (EAST_WIDTH)
  ) u_root (
    .clk          (clk),
    .rst_n        (rst_q),
    .scan_en      (scan_en),
    .sums_valid   (sums_valid),
    .sums_kind    (sums_kind),
    .west_sums    (west_sums),
    .east_sums    (g_east[EAST_LANES-1].stage_sums),
    .prior_ready  (prior_ready),
    .prior_a11    (prior_a11),
    .prior_a22    (prior_a22),
    .prior_a33    (prior_a33),
    .prior_a12    (prior_a12),
    .prior_a13    (prior_a13),
    .prior_a23    (prior_a23),
    .prior_reset  (head_fired),
    .lambda_valid (lambda_valid),
    .lambda_a11   (lambda_a11),
    .lambda_a22   (lambda_a22),
    .lambda_a33   (lambda_a33),
    .lambda_a12   (lambda_a12),
    .lambda_a13   (lambda_a13),
    .lambda_a23   (lambda_a23),
    .lambda_b1    (lambda_b1),
    .lambda_b2    (lambda_b2),
    .lambda_b3    (lambda_b3),
    .beats_valid  (beats_valid),
    .beat_sums    (beat_sums)
  );

  // Solve the block and rebuild the matrix
  ekf_solver u_solver (
    .clk              (clk),
    .rst_n            (rst_q),
    .scan_en          (scan_en),
    .lambda_valid     (lambda_valid),
    .lambda_a11       (lambda_a11),
    .lambda_a22       (lambda_a22),
    .lambda_a33       (lambda_a33),
    .lambda_a12       (lambda_a12),
    .lambda_a13       (lambda_a13),
    .lambda_a23       (lambda_a23),
    .lambda_b1        (lambda_b1),
    .lambda_b2        (lambda_b2),
    .lambda_b3        (lambda_b3),
    .block_proc_noise (head_proc_noise),
    .block_det_floor  (head_det_floor),
    .block_p_clamp    (head_p_clamp),
    .prior_ready      (prior_ready),
    .prior_a11        (prior_a11),
    .prior_a22        (prior_a22),
    .prior_a33        (prior_a33),
    .prior_a12        (prior_a12),
    .prior_a13        (prior_a13),
    .prior_a23        (prior_a23),
    .delta_valid      (delta_valid),
    .delta1           (delta1),
    .delta2           (delta2),
    .delta3           (delta3),
    .held             (held),
    .clamped          (clamped),
    .p_exponent       (p_exponent),
    .p_trace          (p_trace)
  );

  // Preview the next block from the beats, in the frame of the matrix before it
  assign beats_done = beats_valid;

  for (genvar k = 0; k < 16; k++) begin : g_preview_sums
    assign preview_sums[k] = beat_sums[22*k +: 22];
  end

  preview_solver u_preview (
    .clk           (clk),
    .reset_n       (rst_q),
    .scan_en       (scan_en),
    .frame_valid   (frame_valid),
    .frame_p       (frame_p),
    .frame_q       (frame_q),
    .frame_ready   (frame_ready),
    .sums_valid    (preview_sums_valid),
    .sums          (preview_sums),
    .symbols       (decide_symbols),
    .limit         (decide_limit),
    .verdict_valid (verdict_valid),
    .fire          (fire),
    .beta1         (beta1),
    .beta2         (beta2),
    .beta3         (beta3),
    .angles_valid  (angles_valid)
  );

  // Copy the preview's angles beside the Jones update
  // The angles settle two cycles before the verdict, and the copy takes them one cycle later, so the update's
  // preview pass starts from a register next to it instead of from the far end of the preview solver.
  clock_gate u_angle_gate (
    .clk         (clk),
    .enable      (angles_valid | ~rst_q),
    .test_enable (scan_en),
    .gated_clk   (angle_clk)
  );

  always_ff @(posedge angle_clk) begin
    if (!rst_q) begin
      angle1 <= '0;
      angle2 <= '0;
      angle3 <= '0;
    end else begin
      angle1 <= beta1;
      angle2 <= beta2;
      angle3 <= beta3;
    end
  end

  // Check the angle gate and the copy
  angle_gate_edge: assert property (@(posedge angle_clk) angles_valid || !rst_q || scan_en);
  angle_gate_reset: assert property (@(negedge clk) $past(!rst_q) |-> angle_clk);
  assert property (@(posedge clk) disable iff (!rst_q) verdict_valid |-> {angle1, angle2, angle3} == {beta1, beta2, beta3});

  // Select each block's matrix and time its broadcast
  jm_select #(
    .BEAT_CYCLES    (BEAT_CYCLES),
    .VERDICT_CYCLES (VERDICT_CYCLES)
  ) u_select (
    .clk            (clk),
    .rst_n          (rst_q),
    .delta_valid    (delta_valid),
    .preview_last   (preview_last),
    .beats_valid    (beats_valid),
    .beat_index     (beat_index),
    .frame_ready    (frame_ready),
    .sums_valid     (preview_sums_valid),
    .verdict_valid  (verdict_valid),
    .fire           (fire),
    .decide_known   (decide_known),
    .decide_index   (decide_index),
    .decide_preview (decide_preview),
    .decide_fired   (decide_fired),
    .preview_valid  (preview_valid),
    .commit         (commit),
    .frame_valid    (frame_valid),
    .jm_valid       (jm_valid),
    .jm_go          (jm_go),
    .select_preview (select_preview)
  );

  jones_rebuild u_rebuild (
    .clk            (clk),
    .rst_n          (rst_q),
    .scan_en        (scan_en),
    .delta_valid    (delta_valid),
    .delta1         (delta1),
    .delta2         (delta2),
    .delta3         (delta3),
    .preview_valid  (preview_valid),
    .beta1          (angle1),
    .beta2          (angle2),
    .beta3          (angle3),
    .commit         (commit),
    .commit_preview (decide_fired),
    .select_preview (select_preview),
    .word_next      (word_next),
    .word_valid     (word_valid),
    .p_real         (p_real),
    .p_imag         (p_imag),
    .q_real         (q_real),
    .q_imag         (q_imag),
    .jm_data        (jm_data),
    .frame_p        (frame_p),
    .frame_q        (frame_q)
  );

  // Broadcast the matrix to the lanes
  jm_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (rst_q),
    .scan_en    (scan_en),
    .jm_valid   (jm_valid),
    .jm_go      (jm_go),
    .jm_data    (jm_data),
    .west_valid (west_jm_valid),
    .west_go    (west_jm_go),
    .west_data  (west_jm_data),
    .east_valid (east_jm_valid),
    .east_go    (east_jm_go),
    .east_data  (east_jm_data)
  );

  // Send state and read-back words
  state_out u_state (
    .clk               (clk),
    .rst_n             (rst_q),
    .scan_en           (scan_en),
    .delta_valid       (delta_valid),
    .delta1            (delta1),
    .delta2            (delta2),
    .delta3            (delta3),
    .held              (held),
    .clamped           (clamped),
    .p_exponent        (p_exponent),
    .p_trace           (p_trace),
    .word_next         (word_next),
    .word_valid        (word_valid),
    .p_real            (p_real),
    .p_imag            (p_imag),
    .q_real            (q_real),
    .q_imag            (q_imag),
    .block_number      (head_number),
    .block_lane_enable (head_lane_enable),
    .block_pop         (block_pop),
    .readback_pending  (readback_pending),
    .readback_pop      (readback_pop),
    .readback_valid    (readback_valid),
    .readback_address  (readback_address),
    .readback_data     (readback_data),
    .lane_word         (lane_word[0] | lane_word[1]),
    .st_valid          (st_valid),
    .st_data           (st_data)
  );

  // Check that the lanes and the two halves stay in step
  assert property (@(posedge clk) disable iff (!rst_q) (acc_valid == '0) || (&acc_valid));
  assert property (@(posedge clk) disable iff (!rst_q) ready |-> (&lane_ready));

  for (genvar i = 1; i < NUM_LANES; i++) begin : g_kind_check
    assert property (@(posedge clk) disable iff (!rst_q) acc_valid[0] |-> acc_kind[i] == acc_kind[0]);
  end

  assert property (@(posedge clk) disable iff (!rst_q)
    sums_valid |-> (WEST_LANES == EAST_LANES) ? g_west[WEST_LANES-1].stage_valid
                                               : $past(g_west[WEST_LANES-1].stage_valid));

  // Check that a block's enables were settled in every stage before its sums arrived
  for (genvar j = 1; j <= EAST_LANES + REDUCE_DEPTH; j++) begin : g_enable_check
    assert property (@(posedge clk) disable iff (!rst_q)
      sums_valid && sums_kind == 2'b00 |-> head_lane_enable == $past(head_lane_enable, j));
    assert property (@(posedge clk) disable iff (!rst_q)
      sums_valid && sums_kind[1] |-> beat_lane_enable == $past(beat_lane_enable, j));
  end

  // Check the frame program's delay, on which the shortest block before a previewed block rests
  assert property (@(posedge clk) disable iff (!rst_q) $rose(frame_ready) |-> $past(frame_valid, FRAME_CYCLES + 1));

  // Check the verdict's delay, on which the preview latency and the floor rest
  assert property (@(posedge clk) disable iff (!rst_q) verdict_valid |-> $past(preview_sums_valid, VERDICT_CYCLES));

  // Count the broadcasts for the loop checks
  logic [2:0] broadcast_count;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      broadcast_count <= 3'd0;
    end else if (jm_valid) begin
      broadcast_count <= broadcast_count + 3'd1;
    end
  end

  // Check the loop latency L, leaving out any wait for the prior
  // L counts REDUCE_DEPTH + 4 cycles up to lambda_valid and two after the matrix leaves the update, so a
  // broadcast must have started that much sooner than the budget allows.
  // Both loop checks wait for ready, which rises READY_CYCLES after the reset, because a look-back
  // that reaches into a reset finds the lambda_valid of a discarded block.
  assert property (@(posedge clk) disable iff (!rst_q)
    ready && $past(lambda_valid, LOOP_BUDGET - REDUCE_DEPTH - 4)
      |-> broadcast_count != $past(broadcast_count, LOOP_BUDGET - REDUCE_DEPTH - 5));

  // Check that the block fits in its 96 cycles
  assert property (@(posedge clk) disable iff (!rst_q)
    ready && $past(lambda_valid, BLOCK_CYCLES - ISSUE_CYCLES - LANE_DRAIN - REDUCE_DEPTH - 4)
      |-> broadcast_count != $past(broadcast_count, BLOCK_CYCLES - ISSUE_CYCLES - LANE_DRAIN - REDUCE_DEPTH - 5));

endmodule
