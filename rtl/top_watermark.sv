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
  input  logic [SOURCES-1:0][STEP_W-1:0]       live_step,
  input  logic [SOURCES-1:0]                   live_valid,
  input  logic [SOURCES-1:0]                   taking,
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
  output logic                                 floor_valid,
  output logic                                 floor_wait,
  output logic [SOURCES-1:0]                   place_hold,
  output logic [SOURCES-1:0]                   place_far
);

  // W enters the floor FLOOR_DELAY cycles late. A word that leaves an input stage in cycle t is
  // last sure to be covered by the W of cycle t + 1, and reaches the arrival registers here at
  // t + 5 (request lane, tile lane register, queue head, tile held register). The floor adds two
  // register levels to both, so the delay must be at least 3. Two cycles of margin are added.
  localparam int FLOOR_DELAY = 5;
  localparam int GROUPS = 3;
  localparam int AHEAD_W = STEP_W + 3;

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
  logic [SOURCES-1:0] active;
  logic all_valid;
  logic any_valid;
  logic cluster_all_valid;
  logic cluster_none;
  logic [SOURCES-1:0] least_q;
  logic [SOURCES-1:0][STEP_W-1:0] effective_q;
  logic all_valid_q;
  logic any_valid_q;
  logic cluster_all_valid_q;
  logic cluster_none_q;
  logic clamp_valid;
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
  logic [FLOOR_DELAY-1:0] delayed_all;
  logic [SOURCES-1:0][STEP_W-1:0] offset_q;
  logic [STEP_W-1:0] origin;
  logic [2:0][STEP_W-1:0] offset_floor;
  logic [SOURCES/2-1:0][STEP_W-1:0] pair_offset;
  logic [STEP_W-1:0] greatest_offset;
  logic [STEP_W-1:0] greatest_q;
  logic [STEP_W-1:0] bound_step;
  logic [3:0] bound_stage;
  logic bound_valid;
  logic bound_counted;
  logic [GROUPS-1:0][3:0][STEP_W-1:0] group_step;
  logic [GROUPS-1:0][3:0] group_present;
  logic [GROUPS-1:0][STEP_W:0] group_least;
  logic [GROUPS-1:0][STEP_W-1:0] part_step;
  logic [GROUPS-1:0] part_valid;
  logic watermark_counted;
  logic [STEP_W:0] floor_least;
  logic [STEP_W-1:0] floor_top;
  logic [STEP_W-1:0] step_margin;
  logic [SOURCES-1:0][STEP_W-1:0] margin;

  logic [SOURCES-1:0] fresh;
  logic [SOURCES-1:0] unplaced;
  logic [SOURCES-1:0] eligible;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0] place;
  logic [SOURCES-1:0] placing;
  logic [SOURCES-1:0] far;
  logic [SOURCES-1:0] near;
  logic [SOURCES-1:0] close;
  logic [SOURCES-1:0] moved;
  logic [SOURCES-1:0][STEP_W-1:0] spread;
  logic [SOURCES-1:0][AHEAD_W-1:0] live_distance;
  logic anchored;
  logic anchored_still;
  logic unanchored;
  logic floor_steady;
  logic [SOURCES-1:0][AHEAD_W-1:0] ahead;
  logic [SOURCES-1:0][AHEAD_W-1:0] ahead_next;
  logic [SOURCES-1:0][AHEAD_W-1:0] position;
  logic [SOURCES-1:0][AHEAD_W-1:0] first_offset;
  logic [SOURCES-1:0][STEP_W-1:0] live;
  logic [SOURCES-1:0][STEP_W-1:0] gap_q;
  logic [STEP_W-1:0] reference_live;
  logic [STEP_W-1:0] reference_effective;
  logic [AHEAD_W-1:0] reference_position;
  logic [STEP_W-1:0] reference_live_q;
  logic [STEP_W-1:0] reference_effective_q;
  logic [AHEAD_W-1:0] reference_position_q;
  logic [AHEAD_W-1:0] reference_offset;
  logic referenced_q;
  logic [STEP_W-1:0] floor_last;
  logic [STEP_W-1:0] floor_change;
  logic [STEP_W-1:0] reference_spread;
  logic [AHEAD_W-1:0] rise;

  // The effective step is the step of the oldest request waiting in the input stage, else the
  // step of the last request or marker that left. mark follows that step, and the input stage
  // lets a request leave ahead of an older one only at the same step, so mark holds the step of
  // the last request or marker once the input stage is empty.
  // A first step counts only once it is placed or known to be near (see below).
  assign unplaced = fresh & wait_valid & ~near;

  for (genvar j = 0; j < SOURCES; j++) begin : source
    assign effective[j] = wait_valid[j] && !unplaced[j] ? wait_step[j] : mark[j];
  end

  assign effective_valid = (wait_valid & ~unplaced) | seen;
  assign counted = enabled | wait_valid;
  assign active = counted & effective_valid;

  // A source at or above F + 2048 is taken as F + 2047, both in the order below and in the
  // compare registers. No source lies below F, so every clamped step lies in [F, F + 2047]
  // and the signed order of any two of them is exact.
  for (genvar j = 0; j < SOURCES; j++) begin : clamp
    assign margin[j] = effective[j] - floor_step;
    assign clamped[j] = floor_valid && (margin[j][STEP_W-1] || far[j]) ? floor_top : effective[j];
  end

  // signed differences between every pair of sources
  for (genvar i = 0; i < SOURCES; i++) begin : first
    assign below[i][i] = 1'b0;

    for (genvar k = i + 1; k < SOURCES; k++) begin : second
      logic [STEP_W-1:0] difference;

      assign difference = clamped[i] - clamped[k];
      assign below[i][k] = difference[STEP_W-1];
      assign below[k][i] = !difference[STEP_W-1] && clamped[i] != clamped[k];
    end
  end

  // A source is least when no source that has sent is below it. While a counted source has
  // not sent, this gives the least over the others, which only the floor uses.
  for (genvar i = 0; i < SOURCES; i++) begin : lowest
    logic [SOURCES-1:0] under;

    for (genvar k = 0; k < SOURCES; k++) begin : other
      assign under[k] = active[k] && below[k][i];
    end

    assign least[i] = active[i] && !(|under);

    if (i < CLUSTER_PORTS) begin : cluster
      assign least_cluster[i] = active[i] && !(|under[CLUSTER_PORTS-1:0]);
    end
  end

  assign all_valid = |counted && &(~counted | effective_valid);
  assign any_valid = |active;
  assign cluster_counted = counted[CLUSTER_PORTS-1:0];
  assign cluster_all_valid = |cluster_counted && &(~cluster_counted | effective_valid[CLUSTER_PORTS-1:0]);
  assign cluster_none = !(|cluster_counted);

  // The compare registers hold while a late-enabled source is brought in, so that values
  // computed without it never reach the tiles, and W_c goes invalid for the link lanes.
  assign capture = !(hold && phase != 2'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      least_q <= '0;
      cluster_least <= '0;
      all_valid_q <= 1'b0;
      any_valid_q <= 1'b0;
      cluster_all_valid_q <= 1'b0;
      cluster_none_q <= 1'b0;
      clamp_valid <= 1'b0;
    end else if (capture) begin
      least_q <= least;
      cluster_least <= least_cluster & {CLUSTER_PORTS{cluster_all_valid}};
      all_valid_q <= all_valid;
      any_valid_q <= any_valid;
      cluster_all_valid_q <= cluster_all_valid;
      cluster_none_q <= cluster_none;
      clamp_valid <= floor_valid;
    end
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

  // W and W_c are given out only from steps clamped against a valid F
  assign valid = all_valid_q && clamp_valid;

  // With no cluster port counted, W_c is W. A cluster port enabled later starts at W or above,
  // so MARK(W) breaks no promise, and the markers keep last_sent inside the floor's window.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cluster_valid <= 1'b0;
    end else begin
      cluster_valid <= (cluster_none_q ? all_valid_q : cluster_all_valid_q) && clamp_valid && !hold;
    end
  end

  always_ff @(posedge clk) begin
    cluster_step <= cluster_none_q ? step : least_cluster_step;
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
      seen <= (wait_valid & ~unplaced) | (apply & start_seen) | (~apply & seen & source_mask);
      accept_enable <= {SOURCES{accepting}} & enabled;
    end
  end

  for (genvar j = 0; j < SOURCES; j++) begin : watermark
    always_ff @(posedge clk) begin
      if (wait_valid[j] && !unplaced[j]) begin
        mark[j] <= wait_step[j];
      end else if (apply[j]) begin
        mark[j] <= j < CLUSTER_PORTS ? greatest : start_link;
      end
    end
  end

  // First steps. A source's first request or MARK after a core reset or a start has no
  // predecessor to bound it, and the other sources' live steps can lie up to about 6,100 above
  // F behind heads held at the floor, so the first step can lie more than 4,095 above F and
  // read wrong in 12 bits. Unless it is near (below), the port holds it, and its ready stays
  // low, while the distance is found in AHEAD_W bits from the live step of a source that has
  // sent (the lowest numbered), which the contract keeps within 2,047 of it. A first step 4,096
  // or more above F stays held and clamped, and its distance follows F until it is less.
  assign eligible = counted & (wait_valid | seen) & ~fresh;
  assign pick = eligible & (~eligible + SOURCES'(1));
  assign place = unplaced & ~placing & {SOURCES{floor_valid || !(|eligible)}};
  assign floor_change = floor_step - floor_last;
  assign rise = {{(AHEAD_W - STEP_W){floor_change[STEP_W-1]}}, floor_change};

  for (genvar j = 0; j < SOURCES; j++) begin : first_place
    assign live[j] = live_valid[j] ? live_step[j] : mark[j];
    assign ahead_next[j] = ahead[j] - rise;
    assign position[j] = far[j] ? ahead_next[j] : AHEAD_W'(margin[j]);
  end

  // Near first steps. The contract keeps a first step within 2,047 of the live step that each
  // source which has sent had when the step was sent, or has at any later cycle. If one such
  // live step lay less than 2,048 above F in the previous cycle and F has not fallen since, the
  // first step lies less than 4,096 above F, reads right in 12 bits and needs no placement. A
  // live step taken in the same cycle as the first step is newer than the registered distance,
  // so that source does not count then. The sets are registered with F's validity and rise in
  // the next cycle, because near selects e_j.
  for (genvar j = 0; j < SOURCES; j++) begin : near_first
    assign spread[j] = live[j] - effective[j];
    assign live_distance[j] = position[j] + AHEAD_W'(spread[j]);
    assign close[j] = eligible[j] && live_distance[j] < AHEAD_W'(2048);
    assign near[j] = unanchored || (moved[j] ? anchored_still : anchored);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      moved <= '0;
      anchored <= 1'b0;
      anchored_still <= 1'b0;
      unanchored <= 1'b0;
    end else begin
      moved <= taking;
      anchored <= floor_steady && |close;
      anchored_still <= floor_steady && |(close & ~taking);
      unanchored <= !(|eligible);
    end
  end

  always_comb begin
    reference_live = '0;
    reference_effective = '0;
    reference_position = '0;
    for (int j = 0; j < SOURCES; j++) begin
      reference_live = reference_live | (live[j] & {STEP_W{pick[j]}});
      reference_effective = reference_effective | (effective[j] & {STEP_W{pick[j]}});
      reference_position = reference_position | (position[j] & {AHEAD_W{pick[j]}});
    end
  end

  always_ff @(posedge clk) begin
    reference_live_q <= reference_live;
    reference_effective_q <= reference_effective;
    reference_position_q <= reference_position;
    floor_last <= floor_step;
    for (int j = 0; j < SOURCES; j++) begin
      gap_q[j] <= wait_step[j] - reference_live;
    end
  end

  // distance of the first step above the previous cycle's F
  assign reference_spread = reference_live_q - reference_effective_q;
  assign reference_offset = reference_position_q + AHEAD_W'(reference_spread);

  for (genvar j = 0; j < SOURCES; j++) begin : first_offset_sum
    assign first_offset[j] = reference_offset + {{(AHEAD_W - STEP_W){gap_q[j][STEP_W-1]}}, gap_q[j]} - rise;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh <= '1;
      placing <= '0;
      far <= '0;
      referenced_q <= 1'b0;
    end else begin
      fresh <= (fresh & ~placing & ~(wait_valid & near)) | (apply & ~wait_valid);
      placing <= place;
      referenced_q <= |eligible;
      for (int j = 0; j < SOURCES; j++) begin
        if (placing[j]) begin
          far[j] <= referenced_q && first_offset[j] >= AHEAD_W'(4096);
        end else begin
          far[j] <= far[j] && ahead_next[j] >= AHEAD_W'(4096);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SOURCES; j++) begin
      if (placing[j]) begin
        ahead[j] <= first_offset[j];
      end else if (far[j]) begin
        ahead[j] <= ahead_next[j];
      end
    end
  end

  assign place_hold = (fresh & ~(wait_valid & near)) | far;
  assign place_far = far;

  // step floor
  // Held steps cross the spine, so they are registered on arrival.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_valid <= '0;
      delayed_valid <= '0;
      delayed_all <= '0;
    end else begin
      arrived_valid <= held_valid;
      delayed_valid <= {delayed_valid[FLOOR_DELAY-2:0], any_valid_q};
      delayed_all <= {delayed_all[FLOOR_DELAY-2:0], valid};
    end
  end

  always_ff @(posedge clk) begin
    arrived_step <= held_step;
    delayed_step <= {delayed_step[FLOOR_DELAY-2:0], step};
  end

  // Bound for a source that has not sent. Its first step lies within 2,047 of the live step
  // of every source that has, so at or above e_j - 2047 for each of them. The greatest e_j is
  // taken from the offsets above F, which are exact because no e_j lies below F and every head
  // lies below F + 4095. Before F is valid the offsets are taken above the registered least
  // less 2047, which a first step cannot undercut.
  assign origin = floor_valid ? floor_step : step - STEP_W'(2047);

  // The greatest is found in three register levels. An older bound is still a bound.
  always_ff @(posedge clk) begin
    for (int j = 0; j < SOURCES; j++) begin
      offset_q[j] <= !active[j] ? '0 : far[j] ? STEP_W'(4094) : effective[j] - origin;
    end
    offset_floor[0] <= origin;
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SOURCES / 2; k++) begin
      pair_offset[k] <= offset_q[2 * k] > offset_q[2 * k + 1] ? offset_q[2 * k] : offset_q[2 * k + 1];
    end
    offset_floor[1] <= offset_floor[0];
  end

  always_comb begin
    greatest_offset = pair_offset[0];
    for (int k = 1; k < SOURCES / 2; k++) begin
      if (pair_offset[k] > greatest_offset) begin
        greatest_offset = pair_offset[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    greatest_q <= greatest_offset;
    offset_floor[2] <= offset_floor[1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_stage <= '0;
    end else begin
      bound_stage <= {bound_stage[2:0], any_valid && (floor_valid || any_valid_q)};
    end
  end

  assign bound_valid = bound_stage[3];

  always_ff @(posedge clk) begin
    bound_step <= offset_floor[2] + greatest_q - STEP_W'(2047);
  end

  // The bound stands in for W while W, now or delayed, is not valid. It counts only with the
  // delayed least beside it, which keeps F at or below every source that has sent.
  assign bound_counted = bound_valid && delayed_valid[FLOOR_DELAY-1] && !(valid && delayed_all[FLOOR_DELAY-1]);

  for (genvar t = 0; t < 8; t++) begin : arrival_group
    if (t < TILES) begin : tile
      assign group_step[t / 4][t % 4] = arrived_step[t];
      assign group_present[t / 4][t % 4] = arrived_valid[t];
    end else begin : none
      assign group_step[t / 4][t % 4] = '0;
      assign group_present[t / 4][t % 4] = 1'b0;
    end
  end

  assign group_step[2] = {bound_step, last_sent[1], last_sent[0], delayed_step[FLOOR_DELAY-1]};
  assign group_present[2] = {bound_counted, last_sent_valid, delayed_valid[FLOOR_DELAY-1]};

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

  // F is valid only with the least of the sources in it. The held steps and last_sent arrive
  // sooner, and a source that has just sent its first step may lie below them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watermark_counted <= 1'b0;
    end else begin
      watermark_counted <= delayed_valid[FLOOR_DELAY-1];
    end
  end

  assign floor_least = least_of({STEP_W'(0), part_step}, {1'b0, part_valid});

  // F valid now and in the next cycle, and not falling at the next edge
  assign floor_steady = floor_valid && watermark_counted && !greater(floor_step, floor_least[STEP_W-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      floor_valid <= 1'b0;
    end else begin
      floor_valid <= watermark_counted;
    end
  end

  // Once a source has sent, the ports hold every head until F is valid, because until then
  // nothing bounds the next steps against those already taken.
  assign floor_wait = |seen && !floor_valid;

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
    !(floor_valid && clamp_valid && any_valid_q && step_margin[STEP_W-1]));

  for (genvar n = 0; n < LINK_PORTS; n++) begin : link_check
    logic [STEP_W-1:0] link_margin;

    assign link_margin = last_sent[n] - floor_step;

    link_in_window: assert property (@(posedge clk) disable iff (!rst_n)
      !(floor_valid && last_sent_valid[n] && link_margin[STEP_W-1]));
  end

  for (genvar j = 0; j < SOURCES; j++) begin : first_check
    first_above_floor: assert property (@(posedge clk) disable iff (!rst_n)
      !(placing[j] && referenced_q && first_offset[j][AHEAD_W-1]));

    // the placement's own distance, one cycle on, confirms a near first step
    first_near: assert property (@(posedge clk) disable iff (!rst_n)
      !($past(unplaced[j] == 1'b0 && fresh[j] && wait_valid[j] && |eligible && !placing[j] && floor_valid) && referenced_q &&
        (first_offset[j][AHEAD_W-1] || first_offset[j] >= AHEAD_W'(4096))));
  end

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
