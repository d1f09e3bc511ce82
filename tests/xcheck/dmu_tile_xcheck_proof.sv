module dmu_tile_xcheck_proof #(
  parameter int RESET_CYCLES = 20,
  parameter int WATCH_CYCLES = 100
);

  localparam int LAST = 2 * (RESET_CYCLES + WATCH_CYCLES);

  // Each step is half a core_clk cycle, and rising edge k falls on step 2k - 1.
  // Reset is released after the last rising edge in reset, as the bench does.
  reg [15:0] step = 16'd0;
  reg core_clk = 1'b0;
  wire core_rst_n = step >= 2 * RESET_CYCLES - 1;

  always @($global_clock) begin
    core_clk <= !core_clk;
    if (step != LAST) step <= step + 16'd1;
  end

  wire [5:0] lane_credit [2];
  wire rsp_valid [2];
  wire held_valid [2];
  wire tile_up [2];
  wire [84:0] rsp_data [2];
  wire [11:0] held_step [2];
  wire [3:0] scan_out [2];

  // two copies, each from its own unknown state
  for (genvar copy = 0; copy < 2; copy++) begin : tile
    dmu_tile dut (
      .core_clk    (core_clk),
      .core_rst_n  (core_rst_n),
      .scan_en     (1'b0),
      .test_mode   (1'b0),
      .scan_in     (4'b0),
      .scan_out    (scan_out[copy]),
      .lane_valid  (6'b0),
      .lane_data   (612'b0),
      .lane_credit (lane_credit[copy]),
      .wm_step     (12'b0),
      .wm_valid    (1'b0),
      .rsp_valid   (rsp_valid[copy]),
      .rsp_data    (rsp_data[copy]),
      .rsp_credit  (1'b0),
      .held_step   (held_step[copy]),
      .held_valid  (held_valid[copy]),
      .tile_up     (tile_up[copy])
    );
  end

  // the bench's samples, at the falling edges after reset
  wire sample = step >= 2 * RESET_CYCLES && step < LAST && !step[0];

  always @* begin
    if (sample) begin
      lane_credit_known: assert (lane_credit[0] == lane_credit[1]);
      rsp_valid_known: assert (rsp_valid[0] == rsp_valid[1]);
      held_valid_known: assert (held_valid[0] == held_valid[1]);
      tile_up_known: assert (tile_up[0] == tile_up[1]);
    end
    if (step == LAST - 2) begin
      tile_up_at_end: assert (tile_up[0] && tile_up[1]);
    end
  end

endmodule
