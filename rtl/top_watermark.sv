module top_watermark
  import dmu_pkg::*;
#(
  parameter int TILES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  input  logic                                 running,
  input  logic                                 accepting,
  input  logic [SOURCES-1:0]                   source_mask,

  input  logic [SOURCES-1:0]                   wait_valid,
  input  logic [SOURCES-1:0][STEP_W-1:0]       wait_step,
  input  logic [LINK_PORTS-1:0][STEP_W-1:0]    last_sent,
  input  logic [LINK_PORTS-1:0]                last_sent_valid,
  input  logic [TILES-1:0][STEP_W-1:0]         held_step,
  input  logic [TILES-1:0]                     held_valid,

  output logic [SOURCES-1:0]                   accept_enable,
  output logic                                 hold,
  output logic [CLUSTER_PORTS-1:0]             cluster_least,
  output logic [STEP_W-1:0]                    cluster_step,
  output logic                                 cluster_valid,
  output logic [STEP_W-1:0]                    step,
  output logic                                 valid,
  output logic [STEP_W-1:0]                    floor_step,
  output logic                                 floor_valid
);

  // W enters the floor FLOOR_DELAY cycles late. A word that leaves an input stage in cycle t is
  // last sure to be covered by the W of cycle t + 1, and reaches the arrival registers here at
  // t + 5 (request lane, tile lane register, queue head, tile held register). The floor adds two
  // register levels to both, so the delay must be at least 3. Two cycles of margin are added.
  localparam int FLOOR_DELAY = 5;
  localparam int GROUPS = 3;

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

  logic [SOURCES-1:0][STEP_W-1:0] clamped;
  logic [TILES-1:0][STEP_W-1:0] arrived_step;
  logic [TILES-1:0] arrived_valid;
  logic [FLOOR_DELAY-1:0][STEP_W-1:0] delayed_step;
  logic [FLOOR_DELAY-1:0] delayed_valid;
  logic [LINK_PORTS-1:0] link_counted;
  logic [GROUPS-1:0][3:0][STEP_W-1:0] group_step;
  logic [GROUPS-1:0][3:0] group_present;
  logic [GROUPS-1:0][STEP_W:0] group_least;
  logic [GROUPS-1:0][STEP_W-1:0] part_step;
  logic [GROUPS-1:0] part_valid;
  logic watermark_counted;
  logic [STEP_W:0] floor_least;
  logic [STEP_W-1:0] floor_top;
  logic [STEP_W-1:0] step_margin;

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

  // A source at or above F + 2048 enters the compare registers as F + 2047, so W and W_c never
  // run 2,048 steps past a step that the block still holds. The pick above still compares the
  // sources' own steps.
  for (genvar j = 0; j < SOURCES; j++) begin : clamp
    logic [STEP_W-1:0] margin;

    assign margin = effective[j] - floor_step;
    assign clamped[j] = floor_valid && margin[STEP_W-1] ? floor_top : effective[j];
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      effective_q <= clamped;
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

  // step floor
  // Held steps cross the spine, so they are registered on arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
      delayed_valid <= '0;
    end else begin
      arrived_valid <= held_valid;
      delayed_valid <= {delayed_valid[FLOOR_DELAY-2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    arrived_step <= held_step;
    delayed_step <= {delayed_step[FLOOR_DELAY-2:0], step};
  end

  // A link's last step counts only while a cluster port is enabled, because without one no
  // marker moves it and it would hold the floor for good.
  assign link_counted = last_sent_valid & {LINK_PORTS{|source_mask[CLUSTER_PORTS-1:0]}};

  for (genvar t = 0; t < 8; t++) begin : arrival_group
    if (t < TILES) begin : tile
      assign group_step[t / 4][t % 4] = arrived_step[t];
      assign group_present[t / 4][t % 4] = arrived_valid[t];
    end else begin : none
      assign group_step[t / 4][t % 4] = '0;
      assign group_present[t / 4][t % 4] = 1'b0;
    end
  end

  assign group_step[2] = {STEP_W'(0), last_sent[1], last_sent[0], delayed_step[FLOOR_DELAY-1]};
  assign group_present[2] = {1'b0, link_counted, delayed_valid[FLOOR_DELAY-1]};

  for (genvar g = 0; g < GROUPS; g++) begin : floor_group
    assign group_least[g] = least_of(group_step[g], group_present[g]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_valid[g] <= 1'b0;
      end else begin
        part_valid[g] <= group_least[g][STEP_W];
      end
    end

    always_ff @(posedge clk) begin
      part_step[g] <= group_least[g][STEP_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_counted <= 1'b0;
    end else begin
      watermark_counted <= delayed_valid[FLOOR_DELAY-1];
    end
  end

  // The floor is kept only while W is counted in it. A source that has sent nothing yet may
  // start below the steps held in the tiles, and a floor taken from those would gate it and
  // clamp it out of W.
  assign floor_least = least_of({STEP_W'(0), part_step}, {1'b0, part_valid});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
    end else begin
      floor_valid <= watermark_counted;
    end
  end

  always_ff @(posedge clk) begin
    floor_step <= floor_least[STEP_W-1:0];
    floor_top <= floor_least[STEP_W-1:0] + STEP_W'(2047);
  end

  // Every held step and W lie in [F, F + 2047].
  for (genvar t = 0; t < TILES; t++) begin : held_check
    logic [STEP_W-1:0] held_margin;

    assign held_margin = arrived_step[t] - floor_step;

    held_in_window: assert property (@(posedge clk) disable iff (!rst_n)
      !(floor_valid && arrived_valid[t] && held_margin[STEP_W-1]));
  end

  assign step_margin = step - floor_step;

  step_in_window: assert property (@(posedge clk) disable iff (!rst_n)
    !(floor_valid && valid && step_margin[STEP_W-1]));

  // signed least of up to four steps, with a valid bit on top
  function automatic logic [STEP_W:0] least_of(input logic [3:0][STEP_W-1:0] steps, input logic [3:0] present);
    logic [15:0] order;
    logic [3:0] leading;
    logic [STEP_W-1:0] result;
    logic [STEP_W-1:0] difference;

    order = '0;
    for (int i = 0; i < 4; i++) begin
      for (int k = i + 1; k < 4; k++) begin
        difference = steps[i] - steps[k];
        order[i * 4 + k] = difference[STEP_W-1];
        order[k * 4 + i] = !difference[STEP_W-1] && difference != '0;
      end
    end

    result = '0;
    for (int i = 0; i < 4; i++) begin
      leading[i] = present[i];
      for (int k = 0; k < 4; k++) begin
        leading[i] = leading[i] && !(present[k] && order[k * 4 + i]);
      end
      result = result | (steps[i] & {STEP_W{leading[i]}});
    end
    return {|present, result};
  endfunction

  function automatic logic greater(input logic [STEP_W-1:0] a, input logic [STEP_W-1:0] b);
    logic [STEP_W-1:0] difference;
    difference = a - b;
    return !difference[STEP_W-1] && difference != '0;
  endfunction

endmodule
