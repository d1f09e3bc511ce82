module top_watermark
  import dmu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 running,
  input  logic                                 accepting,
  input  logic [SOURCES-1:0]                   source_mask,

  input  logic [SOURCES-1:0]                   wait_valid,
  input  logic [SOURCES-1:0][STEP_W-1:0]       wait_step,
  input  logic [LINK_PORTS-1:0][STEP_W-1:0]    last_sent,
  input  logic [LINK_PORTS-1:0]                last_sent_valid,

  output logic [SOURCES-1:0]                   accept_enable,
  output logic                                 hold,
  output logic [CLUSTER_PORTS-1:0]             cluster_least,
  output logic [STEP_W-1:0]                    cluster_step,
  output logic                                 cluster_valid,
  output logic [STEP_W-1:0]                    step,
  output logic                                 valid
);

  logic [SOURCES-1:0] enabled;
  logic [SOURCES-1:0] seen;
  logic [SOURCES-1:0][STEP_W-1:0] mark;
  logic [SOURCES-1:0][STEP_W-1:0] effective;
  logic [SOURCES-1:0] effective_valid;
  logic [SOURCES-1:0] counted;
  logic [CLUSTER_PORTS-1:0] cluster_counted;

  logic [SOURCES-1:0][SOURCES-1:0] below;
  logic [SOURCES-1:0] least;
  logic [CLUSTER_PORTS-1:0] least_cluster;
  logic all_valid;
  logic cluster_all_valid;
  logic [SOURCES-1:0] least_q;
  logic [SOURCES-1:0][STEP_W-1:0] effective_q;
  logic all_valid_q;
  logic cluster_all_valid_q;
  logic [STEP_W-1:0] least_cluster_step;
  logic capture;

  logic start;
  logic [1:0] phase;
  logic [SOURCES-1:0] pending;
  logic [SOURCES-1:0] apply;
  logic [STEP_W-1:0] greatest;
  logic greatest_valid;
  logic [STEP_W-1:0] start_link;
  logic start_valid;
  logic [SOURCES-1:0] start_seen;
  logic [STEP_W-1:0] candidate;
  logic candidate_valid;

  // The effective step is the step of the oldest request waiting in the input stage, else the
  // step of the last request or marker that left. mark follows that step, and the input stage
  // lets a request leave ahead of an older one only at the same step, so mark holds the step of
  // the last request or marker once the input stage is empty.
  for (genvar j = 0; j < SOURCES; j++) begin : source
    assign effective[j] = wait_valid[j] ? wait_step[j] : mark[j];
  end

  assign effective_valid = wait_valid | seen;
  assign counted = enabled | wait_valid;

  // signed differences between every pair of sources
  for (genvar i = 0; i < SOURCES; i++) begin : first
    assign below[i][i] = 1'b0;

    for (genvar k = i + 1; k < SOURCES; k++) begin : second
      logic [STEP_W-1:0] difference;

      assign difference = effective[i] - effective[k];
      assign below[i][k] = difference[STEP_W-1];
      assign below[k][i] = !difference[STEP_W-1] && effective[i] != effective[k];
    end
  end

  // a source is least when no counted source is below it
  for (genvar i = 0; i < SOURCES; i++) begin : lowest
    logic [SOURCES-1:0] under;

    for (genvar k = 0; k < SOURCES; k++) begin : other
      assign under[k] = counted[k] && below[k][i];
    end

    assign least[i] = counted[i] && effective_valid[i] && !(|under);

    if (i < CLUSTER_PORTS) begin : cluster
      assign least_cluster[i] = counted[i] && effective_valid[i] && !(|under[CLUSTER_PORTS-1:0]);
    end
  end

  assign all_valid = |counted && &(~counted | effective_valid);
  assign cluster_counted = counted[CLUSTER_PORTS-1:0];
  assign cluster_all_valid = |cluster_counted && &(~cluster_counted | effective_valid[CLUSTER_PORTS-1:0]);

  // The compare registers hold while a late-enabled source is brought in, so that values
  // computed without it never reach the tiles, and W_c goes invalid for the link lanes.
  assign capture = !(hold && phase != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_q <= '0;
      cluster_least <= '0;
      all_valid_q <= 1'b0;
      cluster_all_valid_q <= 1'b0;
    end else if (capture) begin
      least_q <= least;
      cluster_least <= least_cluster & {CLUSTER_PORTS{cluster_all_valid}};
      all_valid_q <= all_valid;
      cluster_all_valid_q <= cluster_all_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      effective_q <= effective;
    end
  end

  // W goes to the tiles from the compare registers through the AND-OR below, one register
  // after the input stage like the request lanes.
  always_comb begin
    step = '0;
    least_cluster_step = '0;
    for (int i = 0; i < SOURCES; i++) begin
      step = step | (effective_q[i] & {STEP_W{least_q[i]}});
    end
    for (int i = 0; i < CLUSTER_PORTS; i++) begin
      least_cluster_step = least_cluster_step | (effective_q[i] & {STEP_W{cluster_least[i]}});
    end
  end

  assign valid = all_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
    end else begin
      cluster_valid <= cluster_all_valid_q && !hold;
    end
  end

  always_ff @(posedge clk) begin
    cluster_step <= least_cluster_step;
  end

  // Late enable while running. Phase 0 and 1 take the signed greatest of W and each valid
  // last_sent, phase 2 applies the start, and phase 3 lets the compare see the new source.
  // A cluster port starts valid when any of these is valid, because a lane may have sent
  // steps while W is not valid, and a port started not valid could send below them.
  assign start = |(source_mask & ~enabled) && running && !hold;
  assign apply = {SOURCES{hold && phase == 2'd2}} & pending & source_mask;

  assign candidate = phase == 2'd0 ? last_sent[0] : last_sent[1];
  assign candidate_valid = phase == 2'd0 ? last_sent_valid[0] : last_sent_valid[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
      phase <= '0;
      pending <= '0;
      start_valid <= 1'b0;
      greatest_valid <= 1'b0;
    end else begin
      if (start) begin
        hold <= 1'b1;
        phase <= '0;
        pending <= source_mask & ~enabled;
      end else if (hold) begin
        phase <= phase + 2'd1;
        hold <= phase != 2'd3;
      end
      if (hold && phase == 2'd0) begin
        start_valid <= valid;
        greatest_valid <= valid || candidate_valid;
      end else if (hold && phase == 2'd1) begin
        greatest_valid <= greatest_valid || candidate_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold && phase == 2'd0) begin
      start_link <= step;
      greatest <= candidate_valid && (!valid || greater(candidate, step)) ? candidate : step;
    end else if (hold && phase == 2'd1) begin
      greatest <= candidate_valid && (!greatest_valid || greater(candidate, greatest)) ? candidate : greatest;
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : start_state
    assign start_seen[j] = j < CLUSTER_PORTS ? greatest_valid : start_valid;
  end

  // source state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled <= '1;
      seen <= '0;
      accept_enable <= '0;
    end else begin
      enabled <= source_mask & (enabled | {SOURCES{!running}} | apply);
      seen <= wait_valid | (apply & start_seen) | (~apply & seen & source_mask);
      accept_enable <= {SOURCES{accepting}} & enabled;
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : watermark
    always_ff @(posedge clk) begin
      if (wait_valid[j]) begin
        mark[j] <= wait_step[j];
      end else if (apply[j]) begin
        mark[j] <= j < CLUSTER_PORTS ? greatest : start_link;
      end
    end
  end

  function automatic logic greater(input logic [STEP_W-1:0] a, input logic [STEP_W-1:0] b);
    logic [STEP_W-1:0] difference;
    difference = a - b;
    return !difference[STEP_W-1] && difference != '0;
  endfunction

endmodule
