module top_rsp_xbar
  import dmu_pkg::*;
#(
  parameter int TILES = 8
) (
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,

  input  logic                                 running,
  input  logic [3:0]                           chip_id,
  input  logic [15:0]                          route,
  input  logic [EPOCH_W-1:0]                   epoch,

  input  logic [TILES-1:0]                     tile_valid,
  input  logic [TILES-1:0][RSP_W-1:0]          tile_data,
  output logic [TILES-1:0]                     tile_credit,

  input  logic [LINK_PORTS-1:0]                link_valid,
  input  logic [LINK_PORTS-1:0][RSP_W-1:0]     link_data,
  output logic [LINK_PORTS-1:0]                link_ready,

  input  logic [5:0]                           error_route,
  input  logic [RSP_W-1:0]                     error_word,
  output logic                                 error_pop,

  output logic [CLUSTER_PORTS-1:0]             slot_valid,
  output logic [CLUSTER_PORTS-1:0][SLOT_W-1:0] slot_index,
  output logic [CLUSTER_PORTS-1:0][63:0]       slot_data,
  output logic [CLUSTER_PORTS-1:0]             slot_error,

  input  logic [LINK_PORTS-1:0]                up,
  input  logic [LINK_PORTS-1:0]                up_next,
  output logic [LINK_PORTS-1:0]                reply_valid,
  output logic [LINK_PORTS-1:0][RSP_W-1:0]     reply_data,
  input  logic [LINK_PORTS-1:0]                reply_credit,

  output logic [LINK_PORTS-1:0]                misroute_event,
  output logic [LINK_PORTS-1:0]                stale_event
);

  // Sources are the tiles, lrx0, lrx1 and err_rsp. Destinations are sw0 to sw3, ltx0 and ltx1.
  localparam int INPUTS = TILES + LINK_PORTS + 1;
  localparam int OUTPUTS = CLUSTER_PORTS + LINK_PORTS;
  localparam int TILE_DEPTH = 4;
  localparam int LINK_DEPTH = 3;
  // err, slot and data of a reply, all that a slot-write port needs
  localparam int SLOT_WORD_W = 1 + RSP_OCHIP_LSB;

  logic [INPUTS-1:0][OUTPUTS-1:0] head_route;
  logic [INPUTS-1:0][RSP_W-1:0] head_word;
  logic [INPUTS-1:0] pop;
  logic [OUTPUTS-1:0][INPUTS-1:0] request;
  logic [OUTPUTS-1:0][INPUTS-1:0] grant;
  logic [LINK_PORTS-1:0] reply_credit_ok;
  logic [OUTPUTS-1:0] out_valid;
  logic [OUTPUTS-1:0] out_clk;
  logic [CLUSTER_PORTS-1:0][SLOT_WORD_W-1:0] slot_word;
  logic [LINK_PORTS-1:0][RSP_W-1:0] reply_word;

  // tile inputs: a 4-entry buffer each, one credit back per entry drained
  for (genvar t = 0; t < TILES; t++) begin : tile
    logic [OUTPUTS-1:0] destination;
    logic [2:0] count;

    top_rsp_route route_lookup (
      .origin_chip (tile_data[t][RSP_OCHIP_LSB +: 4]),
      .origin_port (tile_data[t][RSP_OPORT_LSB +: 2]),
      .chip_id     (chip_id),
      .route       (route),
      .destination (destination)
    );

    top_rsp_buffer #(
      .DEPTH  (TILE_DEPTH),
      .WIDTH  (RSP_W),
      .ROUTES (OUTPUTS)
    ) buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (tile_valid[t]),
      .push_word  (tile_data[t]),
      .push_route (destination),
      .pop        (pop[t]),
      .head_route (head_route[t]),
      .head_word  (head_word[t]),
      .count      (count)
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_credit[t] <= 1'b0;
      end else begin
        tile_credit[t] <= pop[t];
      end
    end

    no_overrun: assert property (@(posedge clk) disable iff (!rst_n)
      !(tile_valid[t] && !pop[t] && count == 3'(TILE_DEPTH)));
  end

  // Link receive replies: a port register, then the filter and a 3-entry buffer. Ready counts
  // the port register, so a reply accepted now always finds an entry. The port register loads
  // whenever the port is ready, and in_valid says whether it holds a reply, so no input pin
  // drives the gate's enable.
  for (genvar n = 0; n < LINK_PORTS; n++) begin : link
    logic in_valid;
    logic [RSP_W-1:0] in_word;
    logic in_clk;
    logic home;
    logic fresh;
    logic [OUTPUTS-1:0] destination;
    logic [2:0] count;

    assign link_ready[n] = running && 4'(count) + 4'(in_valid) < 4'(LINK_DEPTH);

    dmu_clock_gate in_gate (
      .clk       (clk),
      .enable    (link_ready[n]),
      .scan_en   (scan_en),
      .gated_clk (in_clk)
    );

    always_ff @(posedge in_clk) begin
      in_word <= link_data[n];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid <= 1'b0;
      end else begin
        in_valid <= link_valid[n] && link_ready[n];
      end
    end

    // a reply for another chip or another epoch is counted and dropped
    assign home = in_word[RSP_OCHIP_LSB +: 4] == chip_id;
    assign fresh = in_word[RSP_EPOCH_LSB +: EPOCH_W] == epoch;
    assign misroute_event[n] = in_valid && !home;
    assign stale_event[n] = in_valid && home && !fresh;

    for (genvar d = 0; d < OUTPUTS; d++) begin : port
      if (d < CLUSTER_PORTS) begin : slot_port
        assign destination[d] = in_word[RSP_OPORT_LSB +: 2] == 2'(d);
      end else begin : link_port
        assign destination[d] = 1'b0;
      end
    end

    top_rsp_buffer #(
      .DEPTH  (LINK_DEPTH),
      .WIDTH  (RSP_W),
      .ROUTES (OUTPUTS)
    ) buffer (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .push       (in_valid && home && fresh),
      .push_word  (in_word),
      .push_route (destination),
      .pop        (pop[TILES + n]),
      .head_route (head_route[TILES + n]),
      .head_word  (head_word[TILES + n]),
      .count      (count)
    );
  end

  // error replies come with their route from err_rsp
  assign head_route[INPUTS-1] = error_route;
  assign head_word[INPUTS-1] = error_word;
  assign error_pop = pop[INPUTS-1];

  // link transmit reply credits
  for (genvar n = 0; n < LINK_PORTS; n++) begin : reply_lane
    top_link_credit credit_count (
      .clk     (clk),
      .rst_n   (rst_n),
      .up      (up[n]),
      .up_next (up_next[n]),
      .credit  (reply_credit[n]),
      .take    (|grant[CLUSTER_PORTS + n]),
      .ok      (reply_credit_ok[n])
    );
  end

  // one round-robin arbiter per destination, then the output register
  for (genvar d = 0; d < OUTPUTS; d++) begin : destination
    logic allowed;

    if (d < CLUSTER_PORTS) begin : slot_port
      assign allowed = 1'b1;
    end else begin : link_port
      assign allowed = reply_credit_ok[d - CLUSTER_PORTS];
    end

    for (genvar s = 0; s < INPUTS; s++) begin : source
      assign request[d][s] = head_route[s][d] && allowed;
    end

    top_round_robin #(
      .WIDTH (INPUTS)
    ) arbiter (
      .clk     (clk),
      .rst_n   (rst_n),
      .request (request[d]),
      .grant   (grant[d])
    );

    dmu_clock_gate out_gate (
      .clk       (clk),
      .enable    (|request[d]),
      .scan_en   (scan_en),
      .gated_clk (out_clk[d])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_valid[d] <= 1'b0;
      end else begin
        out_valid[d] <= |grant[d];
      end
    end

    if (d < CLUSTER_PORTS) begin : slot_word_mux
      logic [SLOT_WORD_W-1:0] selected;

      always_comb begin
        selected = '0;
        for (int s = 0; s < INPUTS; s++) begin
          selected = selected | (slot_fields(head_word[s]) & {SLOT_WORD_W{grant[d][s]}});
        end
      end

      logic [SLOT_WORD_W-1:0] word;

      always_ff @(posedge out_clk[d]) begin
        word <= selected;
      end

      assign slot_word[d] = word;
    end else begin : reply_word_mux
      logic [RSP_W-1:0] selected;

      always_comb begin
        selected = '0;
        for (int s = 0; s < INPUTS; s++) begin
          selected = selected | (head_word[s] & {RSP_W{grant[d][s]}});
        end
      end

      logic [RSP_W-1:0] word;

      always_ff @(posedge out_clk[d]) begin
        word <= selected;
      end

      assign reply_word[d - CLUSTER_PORTS] = word;
    end
  end

  // a source has one destination, so at most one arbiter takes its head
  always_comb begin
    pop = '0;
    for (int d = 0; d < OUTPUTS; d++) begin
      pop = pop | grant[d];
    end
  end

  // slot-write port registers
  for (genvar p = 0; p < CLUSTER_PORTS; p++) begin : slot_port
    logic port_clk;
    logic [SLOT_W-1:0] index;
    logic [63:0] data;
    logic error;

    dmu_clock_gate port_gate (
      .clk       (clk),
      .enable    (out_valid[p]),
      .scan_en   (scan_en),
      .gated_clk (port_clk)
    );

    always_ff @(posedge port_clk) begin
      index <= slot_word[p][RSP_SLOT_LSB +: SLOT_W];
      data <= slot_word[p][RSP_DATA_LSB +: 64];
      error <= slot_word[p][SLOT_WORD_W-1];
    end

    assign slot_index[p] = index;
    assign slot_data[p] = data;
    assign slot_error[p] = error;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_valid[p] <= 1'b0;
      end else begin
        slot_valid[p] <= out_valid[p];
      end
    end
  end

  // link transmit replies leave from the output register
  for (genvar n = 0; n < LINK_PORTS; n++) begin : reply_port
    assign reply_valid[n] = out_valid[CLUSTER_PORTS + n];
    assign reply_data[n] = reply_word[n];
  end

  function automatic logic [SLOT_WORD_W-1:0] slot_fields(input logic [RSP_W-1:0] word);
    return {word[RSP_ERR_BIT], word[RSP_OCHIP_LSB-1:0]};
  endfunction

endmodule
