module top_link_merge
  import dmu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  input  logic                                  up,
  input  logic                                  up_next,
  input  logic                                  hold,
  input  logic [CLUSTER_PORTS-1:0]              request,
  input  logic [CLUSTER_PORTS-1:0][REQ_W-1:0]   word,
  input  logic [CLUSTER_PORTS-1:0]              least,
  input  logic [STEP_W-1:0]                     cluster_step,
  input  logic                                  cluster_valid,
  output logic [CLUSTER_PORTS-1:0]              take,

  output logic [STEP_W-1:0]                     last_sent,
  output logic                                  last_sent_valid,

  output logic                                  out_valid,
  output logic [REQ_W-1:0]                      out_data,
  input  logic                                  out_credit
);

  logic credit_ok;
  logic can_send;
  logic [CLUSTER_PORTS-1:0] candidate;
  logic send_request;
  logic send_mark;
  logic mark_wanted;
  logic sent;
  logic [REQ_W-1:0] selected;
  logic [REQ_W-1:0] mark_word;
  logic out_clk;

  top_link_credit credit_count (
    .clk     (clk),
    .rst_n   (rst_n),
    .up      (up),
    .up_next (up_next),
    .credit  (out_credit),
    .take    (send_request || send_mark),
    .ok      (credit_ok)
  );

  // A request is sent when its step is the least over the enabled cluster ports. least is one
  // cycle old, and a port raises request only for a step that the watermark saw in the cycle
  // before (top_port_in, decoded_early).
  assign candidate = request & least;
  assign can_send = credit_ok && !hold;

  top_round_robin #(
    .WIDTH (CLUSTER_PORTS)
  ) arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (candidate & {CLUSTER_PORTS{can_send}}),
    .grant   (take)
  );

  assign send_request = |take;

  always_comb begin
    selected = '0;
    for (int p = 0; p < CLUSTER_PORTS; p++) begin
      selected = selected | (word[p] & {REQ_W{take[p]}});
    end
  end

  // Marker when W_c is above the last step sent. The compare is registered and skipped in the
  // cycle after a send, when last_sent has just moved.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_wanted <= 1'b0;
      sent <= 1'b0;
    end else begin
      mark_wanted <= cluster_valid && (!last_sent_valid || greater(cluster_step, last_sent));
      sent <= send_request || send_mark;
    end
  end

  assign send_mark = can_send && !(|candidate) && mark_wanted && !sent && cluster_valid;
  assign mark_word = REQ_W'({cluster_step, OP_MARK});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sent_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      last_sent_valid <= last_sent_valid || send_request || send_mark;
      out_valid <= send_request || send_mark;
    end
  end

  always_ff @(posedge clk) begin
    if (send_request) begin
      last_sent <= selected[STEP_LSB +: STEP_W];
    end else if (send_mark) begin
      last_sent <= cluster_step;
    end
  end

  // output register
  dmu_clock_gate out_gate (
    .clk       (clk),
    .enable    (|candidate || mark_wanted),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= send_request ? selected : mark_word;
  end

  function automatic logic greater(input logic [STEP_W-1:0] a, input logic [STEP_W-1:0] b);
    logic [STEP_W-1:0] difference;
    difference = a - b;
    return !difference[STEP_W-1] && difference != '0;
  endfunction

endmodule
