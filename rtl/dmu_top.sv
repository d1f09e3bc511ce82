module dmu_top
  import dmu_pkg::*;
#(
  parameter int TILES = 8
) (
  input  logic                 core_clk,
  input  logic                 ahb_hclk,
  input  logic                 core_rst_n,
  input  logic                 ahb_hresetn,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [4*TILES+3:0]   scan_in,
  output logic [4*TILES+3:0]   scan_out,

  input  logic                 pc0_valid,
  output logic                 pc0_ready,
  input  logic [REQ_W-1:0]     pc0_data,
  input  logic                 pc1_valid,
  output logic                 pc1_ready,
  input  logic [REQ_W-1:0]     pc1_data,
  input  logic                 pc2_valid,
  output logic                 pc2_ready,
  input  logic [REQ_W-1:0]     pc2_data,
  input  logic                 pc3_valid,
  output logic                 pc3_ready,
  input  logic [REQ_W-1:0]     pc3_data,

  output logic                 sw0_valid,
  output logic [SLOT_W-1:0]    sw0_slot,
  output logic [63:0]          sw0_data,
  output logic                 sw0_err,
  output logic                 sw1_valid,
  output logic [SLOT_W-1:0]    sw1_slot,
  output logic [63:0]          sw1_data,
  output logic                 sw1_err,
  output logic                 sw2_valid,
  output logic [SLOT_W-1:0]    sw2_slot,
  output logic [63:0]          sw2_data,
  output logic                 sw2_err,
  output logic                 sw3_valid,
  output logic [SLOT_W-1:0]    sw3_slot,
  output logic [63:0]          sw3_data,
  output logic                 sw3_err,

  input  logic                 lrx0_req_valid,
  input  logic [REQ_W-1:0]     lrx0_req_data,
  output logic                 lrx0_req_ready,
  input  logic                 lrx0_rsp_valid,
  input  logic [RSP_W-1:0]     lrx0_rsp_data,
  output logic                 lrx0_rsp_ready,
  output logic                 ltx0_req_valid,
  output logic [REQ_W-1:0]     ltx0_req_data,
  input  logic                 ltx0_req_credit,
  output logic                 ltx0_rsp_valid,
  output logic [RSP_W-1:0]     ltx0_rsp_data,
  input  logic                 ltx0_rsp_credit,
  output logic                 ltx0_up,

  input  logic                 lrx1_req_valid,
  input  logic [REQ_W-1:0]     lrx1_req_data,
  output logic                 lrx1_req_ready,
  input  logic                 lrx1_rsp_valid,
  input  logic [RSP_W-1:0]     lrx1_rsp_data,
  output logic                 lrx1_rsp_ready,
  output logic                 ltx1_req_valid,
  output logic [REQ_W-1:0]     ltx1_req_data,
  input  logic                 ltx1_req_credit,
  output logic                 ltx1_rsp_valid,
  output logic [RSP_W-1:0]     ltx1_rsp_data,
  input  logic                 ltx1_rsp_credit,
  output logic                 ltx1_up,

  input  logic [TRACE_W-1:0]   trace_in,
  output logic [TRACE_W-1:0]   trace_out,

  input  logic                 ahb_hsel,
  input  logic [11:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [31:0]          ahb_hwdata,
  input  logic                 ahb_hready,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,
  output logic [31:0]          ahb_hrdata
);

  logic core_reset_n;
  logic port_reset_n;
  logic ahb_reset_n;
  logic core_alive;
  logic request_allow;
  logic [TILES-1:0] tile_reset_n;
  logic [TILES-1:0] tile_up;
  logic tiles_up;
  logic running;
  logic [LINK_PORTS-1:0] link_up;
  logic [LINK_PORTS-1:0] link_up_next;

  logic [SOURCES-1:0] in_valid;
  logic [SOURCES-1:0] in_ready;
  logic [SOURCES-1:0][REQ_W-1:0] in_data;

  logic config_enable;
  logic [3:0] chip_id;
  logic [7:0] stripe_select;
  logic [6:0] stripe_above;
  logic [15:0] route;
  logic [SOURCES-1:0] source_mask;
  logic [EPOCH_W-1:0] epoch;

  logic [SOURCES-1:0] accept_enable;
  logic [SOURCES-1:0][TILES-1:0] lane_credit_ok;
  logic [SOURCES-1:0][TILES-1:0] lane_send;
  logic [SOURCES-1:0] lane_load;
  logic [SOURCES-1:0][TW_W-1:0] lane_word;
  logic [SOURCES-1:0][LINK_PORTS-1:0] link_request;
  logic [SOURCES-1:0][REQ_W-1:0] link_word;
  logic [SOURCES-1:0][LINK_PORTS-1:0] link_take;
  logic [SOURCES-1:0] error_request;
  logic [SOURCES-1:0][RSP_W-1:0] error_word;
  logic [SOURCES-1:0] error_take;
  logic [SOURCES-1:0] wait_valid;
  logic [SOURCES-1:0][STEP_W-1:0] wait_step;
  logic [STEP_W-1:0] floor_step;
  logic floor_valid;
  logic floor_wait;
  logic [SOURCES-1:0][STEP_W-1:0] live_step;
  logic [SOURCES-1:0] live_valid;
  logic [SOURCES-1:0] taking;
  logic [SOURCES-1:0] place_hold;
  logic [SOURCES-1:0] place_far;
  logic [SOURCES-1:0] decode_error_event;
  logic [SOURCES-1:0] request_misroute_event;

  logic hold;
  logic [CLUSTER_PORTS-1:0] cluster_least;
  logic [STEP_W-1:0] cluster_step;
  logic cluster_valid;
  logic [STEP_W-1:0] watermark_step;
  logic watermark_valid;
  logic [LINK_PORTS-1:0][STEP_W-1:0] last_sent;
  logic [LINK_PORTS-1:0] last_sent_valid;
  logic [LINK_PORTS-1:0][CLUSTER_PORTS-1:0] merge_request;
  logic [LINK_PORTS-1:0][CLUSTER_PORTS-1:0] merge_take;
  logic [LINK_PORTS-1:0] link_out_valid;
  logic [LINK_PORTS-1:0][REQ_W-1:0] link_out_data;
  logic [LINK_PORTS-1:0] link_out_credit;

  logic [TILES-1:0][SOURCES-1:0] tile_lane_valid;
  logic [SOURCES*TW_W-1:0] tile_lane_data;
  logic [TILES-1:0][SOURCES-1:0] tile_lane_credit;
  logic [TILES-1:0] tile_rsp_valid;
  logic [TILES-1:0][RSP_W-1:0] tile_rsp_data;
  logic [TILES-1:0] tile_rsp_credit;
  logic [TILES-1:0][STEP_W-1:0] tile_held_step;
  logic [TILES-1:0] tile_held_valid;

  logic [5:0] error_route;
  logic [RSP_W-1:0] error_head;
  logic error_pop;
  logic [LINK_PORTS-1:0] rsp_in_valid;
  logic [LINK_PORTS-1:0][RSP_W-1:0] rsp_in_data;
  logic [LINK_PORTS-1:0] rsp_in_ready;
  logic [CLUSTER_PORTS-1:0] slot_valid;
  logic [CLUSTER_PORTS-1:0][SLOT_W-1:0] slot_index;
  logic [CLUSTER_PORTS-1:0][63:0] slot_data;
  logic [CLUSTER_PORTS-1:0] slot_error;
  logic [LINK_PORTS-1:0] reply_valid;
  logic [LINK_PORTS-1:0][RSP_W-1:0] reply_data;
  logic [LINK_PORTS-1:0] reply_credit;
  logic [LINK_PORTS-1:0] reply_misroute_event;
  logic [LINK_PORTS-1:0] stale_event;

  logic unused_port_outputs;
  logic bus_request;
  logic [3:0] bus_offset;
  logic bus_write;
  logic [31:0] bus_wdata;
  logic bus_acknowledge;
  logic [31:0] bus_rdata;

  // resets
  dmu_reset_sync core_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  // A copy of the core reset synchronizer drives only the gates on the port outputs, so that
  // its net reaches the die edge within the output budget instead of through the core reset's tree.
  dmu_reset_sync port_reset (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (port_reset_n)
  );

  dmu_reset_sync ahb_reset (
    .clk        (ahb_hclk),
    .rst_n      (ahb_hresetn),
    .test_mode  (test_mode),
    .rst_sync_n (ahb_reset_n)
  );

  // Core reset as seen on ahb_hclk. Assertion is asynchronous, so even a short core reset
  // is held for two bus clocks after it ends and the bus side never misses it.
  dmu_reset_sync core_reset_seen (
    .clk        (ahb_hclk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_alive)
  );

  // Bus requests wait for a second synchronizer behind core_alive, so they resume only
  // after the bus side's own view of the core, core_ready, has returned. It is not bypassed
  // in test mode, where the hold would otherwise end with the core reset pin and a request
  // still waiting on the bus side could be performed by the released core.
  dmu_reset_sync request_allow_sync (
    .clk        (ahb_hclk),
    .rst_n      (core_alive),
    .test_mode  (1'b0),
    .rst_sync_n (request_allow)
  );

  // A tile's reset is asserted with the synchronized core reset, not a clock later, so a tile
  // is in reset from the first edge of a core reset whatever state its flops start in.
  for (genvar t = 0; t < TILES; t++) begin : tile_reset
    dmu_reset_stage stage (
      .clk         (core_clk),
      .rst_n       (core_reset_n),
      .rst_stage_n (tile_reset_n[t])
    );
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      tiles_up <= 1'b0;
      running <= 1'b0;
      link_up <= '0;
    end else begin
      tiles_up <= &tile_up;
      running <= config_enable && tiles_up;
      link_up <= link_up_next;
    end
  end

  assign link_up_next = {LINK_PORTS{running}};

  // Ready, valid and up outputs are gated with the synchronized core reset, which is asserted
  // asynchronously. Their flops clear only at the first edge of a reset, and the outputs must
  // already be low at that edge.
  assign ltx0_up = link_up[0] && port_reset_n;
  assign ltx1_up = link_up[1] && port_reset_n;

  // The tile chains run through the tiles. The top's own chains are stitched by the flow.
  assign scan_out[4*TILES+3:4*TILES] = scan_in[4*TILES+3:4*TILES];

  // request ports in source order
  assign in_valid = {lrx1_req_valid, lrx0_req_valid, pc3_valid, pc2_valid, pc1_valid, pc0_valid};
  assign in_data = {lrx1_req_data, lrx0_req_data, pc3_data, pc2_data, pc1_data, pc0_data};
  assign pc0_ready = in_ready[0] && port_reset_n;
  assign pc1_ready = in_ready[1] && port_reset_n;
  assign pc2_ready = in_ready[2] && port_reset_n;
  assign pc3_ready = in_ready[3] && port_reset_n;
  assign lrx0_req_ready = in_ready[4] && port_reset_n;
  assign lrx1_req_ready = in_ready[5] && port_reset_n;

  for (genvar j = 0; j < SOURCES; j++) begin : port
    top_port_in #(
      .TILES  (TILES),
      .SOURCE (j)
    ) port_in (
      .clk                (core_clk),
      .rst_n              (core_reset_n),
      .scan_en            (scan_en),
      .in_valid           (in_valid[j]),
      .in_ready           (in_ready[j]),
      .in_data            (in_data[j]),
      .accept_enable      (accept_enable[j]),
      .chip_id            (chip_id),
      .stripe_select      (stripe_select),
      .stripe_above       (stripe_above),
      .route              (route),
      .epoch              (epoch),
      .lane_credit_ok     (lane_credit_ok[j]),
      .lane_send          (lane_send[j]),
      .lane_load          (lane_load[j]),
      .lane_word          (lane_word[j]),
      .link_request       (link_request[j]),
      .link_word          (link_word[j]),
      .link_take          (link_take[j]),
      .error_request      (error_request[j]),
      .error_word         (error_word[j]),
      .error_take         (error_take[j]),
      .wait_valid         (wait_valid[j]),
      .wait_step          (wait_step[j]),
      .floor_step         (floor_step),
      .floor_valid        (floor_valid),
      .floor_wait         (floor_wait),
      .place_hold         (place_hold[j]),
      .place_far          (place_far[j]),
      .live_step          (live_step[j]),
      .live_valid         (live_valid[j]),
      .taking             (taking[j]),
      .decode_error_event (decode_error_event[j]),
      .misroute_event     (request_misroute_event[j])
    );
  end

  // Cluster ports never misroute, and link receive ports never feed a link lane.
  assign unused_port_outputs = ^{request_misroute_event[CLUSTER_PORTS-1:0],
                                 link_request[SOURCES-1:CLUSTER_PORTS],
                                 link_word[SOURCES-1:CLUSTER_PORTS]};

  // watermarks
  top_watermark #(
    .TILES (TILES)
  ) watermark (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .running         (config_enable),
    .accepting       (running),
    .source_mask     (source_mask),
    .wait_valid      (wait_valid),
    .wait_step       (wait_step),
    .live_step       (live_step),
    .live_valid      (live_valid),
    .taking          (taking),
    .last_sent       (last_sent),
    .last_sent_valid (last_sent_valid),
    .held_step       (tile_held_step),
    .held_valid      (tile_held_valid),
    .accept_enable   (accept_enable),
    .hold            (hold),
    .cluster_least   (cluster_least),
    .cluster_step    (cluster_step),
    .cluster_valid   (cluster_valid),
    .step            (watermark_step),
    .valid           (watermark_valid),
    .floor_step      (floor_step),
    .floor_valid     (floor_valid),
    .floor_wait      (floor_wait),
    .place_hold      (place_hold),
    .place_far       (place_far)
  );

  // link transmit request lanes
  assign link_out_credit = {ltx1_req_credit, ltx0_req_credit};

  for (genvar n = 0; n < LINK_PORTS; n++) begin : merge
    for (genvar p = 0; p < CLUSTER_PORTS; p++) begin : cluster
      assign merge_request[n][p] = link_request[p][n];
    end

    top_link_merge link_merge (
      .clk             (core_clk),
      .rst_n           (core_reset_n),
      .scan_en         (scan_en),
      .up              (link_up[n]),
      .up_next         (link_up_next[n]),
      .hold            (hold),
      .request         (merge_request[n]),
      .word            (link_word[CLUSTER_PORTS-1:0]),
      .least           (cluster_least),
      .cluster_step    (cluster_step),
      .cluster_valid   (cluster_valid),
      .take            (merge_take[n]),
      .last_sent       (last_sent[n]),
      .last_sent_valid (last_sent_valid[n]),
      .out_valid       (link_out_valid[n]),
      .out_data        (link_out_data[n]),
      .out_credit      (link_out_credit[n])
    );
  end

  for (genvar j = 0; j < SOURCES; j++) begin : take
    for (genvar n = 0; n < LINK_PORTS; n++) begin : lane
      if (j < CLUSTER_PORTS) begin : cluster
        assign link_take[j][n] = merge_take[n][j];
      end else begin : link
        assign link_take[j][n] = 1'b0;
      end
    end
  end

  assign ltx0_req_valid = link_out_valid[0] && port_reset_n;
  assign ltx0_req_data = link_out_data[0];
  assign ltx1_req_valid = link_out_valid[1] && port_reset_n;
  assign ltx1_req_data = link_out_data[1];

  // tile request lanes
  top_req_lanes #(
    .TILES (TILES)
  ) req_lanes (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .send        (lane_send),
    .load        (lane_load),
    .word        (lane_word),
    .credit_ok   (lane_credit_ok),
    .tile_valid  (tile_lane_valid),
    .tile_data   (tile_lane_data),
    .tile_credit (tile_lane_credit)
  );

  // tiles
  for (genvar t = 0; t < TILES; t++) begin : tile
    dmu_tile tile (
      .core_clk    (core_clk),
      .core_rst_n  (tile_reset_n[t]),
      .scan_en     (scan_en),
      .test_mode   (test_mode),
      .scan_in     (scan_in[4*t +: 4]),
      .scan_out    (scan_out[4*t +: 4]),
      .lane_valid  (tile_lane_valid[t]),
      .lane_data   (tile_lane_data),
      .lane_credit (tile_lane_credit[t]),
      .wm_step     (watermark_step),
      .wm_valid    (watermark_valid),
      .rsp_valid   (tile_rsp_valid[t]),
      .rsp_data    (tile_rsp_data[t]),
      .rsp_credit  (tile_rsp_credit[t]),
      .held_step   (tile_held_step[t]),
      .held_valid  (tile_held_valid[t]),
      .tile_up     (tile_up[t])
    );
  end

  // error replies
  top_err_rsp err_rsp (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .request    (error_request),
    .word       (error_word),
    .take       (error_take),
    .chip_id    (chip_id),
    .route      (route),
    .head_route (error_route),
    .head_word  (error_head),
    .pop        (error_pop)
  );

  // reply crossbar
  assign rsp_in_valid = {lrx1_rsp_valid, lrx0_rsp_valid};
  assign rsp_in_data = {lrx1_rsp_data, lrx0_rsp_data};
  assign lrx0_rsp_ready = rsp_in_ready[0] && port_reset_n;
  assign lrx1_rsp_ready = rsp_in_ready[1] && port_reset_n;
  assign reply_credit = {ltx1_rsp_credit, ltx0_rsp_credit};

  top_rsp_xbar #(
    .TILES (TILES)
  ) rsp_xbar (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .running        (running),
    .chip_id        (chip_id),
    .route          (route),
    .epoch          (epoch),
    .tile_valid     (tile_rsp_valid),
    .tile_data      (tile_rsp_data),
    .tile_credit    (tile_rsp_credit),
    .link_valid     (rsp_in_valid),
    .link_data      (rsp_in_data),
    .link_ready     (rsp_in_ready),
    .error_route    (error_route),
    .error_word     (error_head),
    .error_pop      (error_pop),
    .slot_valid     (slot_valid),
    .slot_index     (slot_index),
    .slot_data      (slot_data),
    .slot_error     (slot_error),
    .up             (link_up),
    .up_next        (link_up_next),
    .reply_valid    (reply_valid),
    .reply_data     (reply_data),
    .reply_credit   (reply_credit),
    .misroute_event (reply_misroute_event),
    .stale_event    (stale_event)
  );

  assign sw0_valid = slot_valid[0] && port_reset_n;
  assign sw0_slot = slot_index[0];
  assign sw0_data = slot_data[0];
  assign sw0_err = slot_error[0];
  assign sw1_valid = slot_valid[1] && port_reset_n;
  assign sw1_slot = slot_index[1];
  assign sw1_data = slot_data[1];
  assign sw1_err = slot_error[1];
  assign sw2_valid = slot_valid[2] && port_reset_n;
  assign sw2_slot = slot_index[2];
  assign sw2_data = slot_data[2];
  assign sw2_err = slot_error[2];
  assign sw3_valid = slot_valid[3] && port_reset_n;
  assign sw3_slot = slot_index[3];
  assign sw3_data = slot_data[3];
  assign sw3_err = slot_error[3];
  assign ltx0_rsp_valid = reply_valid[0] && port_reset_n;
  assign ltx0_rsp_data = reply_data[0];
  assign ltx1_rsp_valid = reply_valid[1] && port_reset_n;
  assign ltx1_rsp_data = reply_data[1];

  // registers and the bus crossing
  top_regs regs (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .bus_request        (bus_request),
    .bus_offset         (bus_offset),
    .bus_write          (bus_write),
    .bus_wdata          (bus_wdata),
    .bus_acknowledge    (bus_acknowledge),
    .bus_rdata          (bus_rdata),
    .tiles_up           (tiles_up),
    .watermark_valid    (watermark_valid),
    .watermark_step     (watermark_step),
    .link_step          (last_sent),
    .link_step_valid    (last_sent_valid),
    .decode_error_event (decode_error_event),
    .misroute_event     ({reply_misroute_event, request_misroute_event[SOURCES-1:CLUSTER_PORTS]}),
    .stale_event        (stale_event),
    .enable             (config_enable),
    .chip_id            (chip_id),
    .stripe_select      (stripe_select),
    .stripe_above       (stripe_above),
    .route              (route),
    .source_mask        (source_mask),
    .epoch              (epoch)
  );

  top_ahb_slave ahb_slave (
    .hclk            (ahb_hclk),
    .rst_n           (ahb_reset_n),
    .core_alive      (core_alive),
    .request_allow   (request_allow),
    .hsel            (ahb_hsel),
    .haddr           (ahb_haddr),
    .htrans          (ahb_htrans),
    .hwrite          (ahb_hwrite),
    .hsize           (ahb_hsize),
    .hwdata          (ahb_hwdata),
    .hready          (ahb_hready),
    .hreadyout       (ahb_hreadyout),
    .hresp           (ahb_hresp),
    .hrdata          (ahb_hrdata),
    .bus_request     (bus_request),
    .bus_offset      (bus_offset),
    .bus_write       (bus_write),
    .bus_wdata       (bus_wdata),
    .bus_acknowledge (bus_acknowledge),
    .bus_rdata       (bus_rdata)
  );

  top_trace_pipe trace_pipe (
    .clk       (core_clk),
    .trace_in  (trace_in),
    .trace_out (trace_out)
  );

endmodule
