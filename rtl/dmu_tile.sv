module dmu_tile
  import dmu_pkg::*;
(
  input  logic                     core_clk,
  input  logic                     core_rst_n,
  input  logic                     scan_en,
  input  logic                     test_mode,
  input  logic [3:0]               scan_in,
  output logic [3:0]               scan_out,
  input  logic [SOURCES-1:0]       lane_valid,
  input  logic [SOURCES*TW_W-1:0]  lane_data,
  output logic [SOURCES-1:0]       lane_credit,
  input  logic [STEP_W-1:0]        wm_step,
  input  logic                     wm_valid,
  output logic                     rsp_valid,
  output logic [RSP_W-1:0]         rsp_data,
  input  logic                     rsp_credit,
  output logic [STEP_W-1:0]        held_step,
  output logic                     held_valid,
  output logic                     tile_up
);

  logic [SOURCES-1:0] in_valid;
  logic [SOURCES-1:0][TW_W-1:0] in_word;
  logic [STEP_W-1:0] in_watermark;
  logic in_watermark_valid;
  logic [SOURCES-1:0] keep_valid;
  logic [SOURCES-1:0] pop_valid;
  logic [SOURCES-1:0] head_read;
  logic [SOURCES-1:0][1:0] head_op;
  logic [SOURCES-1:0][TW_W-1:TW_ROW_LSB] head_body;
  logic [SOURCES-1:0][STEP_W-1:0] keep_step;
  logic [SOURCES-1:0][STEP_W-1:0] pop_step;
  logic [SOURCES-1:0] head_valid;
  logic [SOURCES-1:0][STEP_W-1:0] head_step;
  logic [SOURCES-1:0][SOURCES-1:0] head_below;
  logic [SOURCES-1:0] head_least;
  logic [STEP_W-1:0] least_step;
  logic [SOURCES-1:0] grant;
  logic reserve;
  logic reply_space;
  logic issue_load;
  logic issue_access;
  logic [1:0] issue_op;
  logic [TW_W-1:TW_ROW_LSB] issue_body;
  logic slot_busy;
  logic reply_valid;
  logic [RSP_W-1:0] reply_word;

  // Chains are stitched by the flow and test_mode has no use inside the tile, so the
  // scan ports only pass through here.
  assign scan_out = scan_in;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tile_up <= 1'b0;
    end else begin
      tile_up <= 1'b1;
    end
  end

  tile_lane_in lane_in (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .lane_valid      (lane_valid),
    .lane_data       (lane_data),
    .wm_step         (wm_step),
    .wm_valid        (wm_valid),
    .word_valid      (in_valid),
    .word            (in_word),
    .watermark       (in_watermark),
    .watermark_valid (in_watermark_valid)
  );

  for (genvar j = 0; j < SOURCES; j++) begin : source
    tile_src_queue queue (
      .clk        (core_clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .write      (in_valid[j]),
      .write_word (in_word[j]),
      .pop        (grant[j]),
      .keep_valid (keep_valid[j]),
      .pop_valid  (pop_valid[j]),
      .head_read  (head_read[j]),
      .head_op    (head_op[j]),
      .head_body  (head_body[j]),
      .keep_step  (keep_step[j]),
      .pop_step   (pop_step[j]),
      .head_valid (head_valid[j]),
      .head_step  (head_step[j]),
      .credit     (lane_credit[j])
    );
  end

  // least held step
  // Heads that tie are all taken and OR to the same step.
  for (genvar i = 0; i < SOURCES; i++) begin : held
    assign head_below[i][i] = 1'b0;

    for (genvar k = i + 1; k < SOURCES; k++) begin : pair
      logic [STEP_W-1:0] difference;

      assign difference = head_step[i] - head_step[k];
      assign head_below[i][k] = difference[STEP_W-1];
      assign head_below[k][i] = !difference[STEP_W-1] && difference != '0;
    end
  end

  for (genvar i = 0; i < SOURCES; i++) begin : lowest
    logic [SOURCES-1:0] under;

    for (genvar k = 0; k < SOURCES; k++) begin : other
      assign under[k] = head_valid[k] && head_below[k][i];
    end

    assign head_least[i] = head_valid[i] && !(|under);
  end

  always_comb begin
    least_step = '0;
    for (int i = 0; i < SOURCES; i++) begin
      least_step = least_step | (head_step[i] & {STEP_W{head_least[i]}});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= |head_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    held_step <= least_step;
  end

  tile_step_pick pick (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .keep_valid      (keep_valid),
    .pop_valid       (pop_valid),
    .keep_step       (keep_step),
    .pop_step        (pop_step),
    .head_read       (head_read),
    .head_op         (head_op),
    .head_body       (head_body),
    .watermark       (in_watermark),
    .watermark_valid (in_watermark_valid),
    .slot_busy       (slot_busy),
    .reply_space     (reply_space),
    .grant           (grant),
    .reserve         (reserve),
    .issue_load      (issue_load),
    .issue_access    (issue_access),
    .issue_op        (issue_op),
    .issue_body      (issue_body)
  );

  tile_bank_pipe pipe (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .issue_load   (issue_load),
    .issue_access (issue_access),
    .issue_op     (issue_op),
    .issue_body   (issue_body),
    .slot_busy    (slot_busy),
    .reply_valid  (reply_valid),
    .reply_word   (reply_word)
  );

  tile_reply_queue replies (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .reserve     (reserve),
    .space       (reply_space),
    .reply_valid (reply_valid),
    .reply_word  (reply_word),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (rsp_credit)
  );

endmodule
