`timescale 1ns/1ps

module dmu_tile_xcheck_tb;

  localparam realtime CORE_HALF = 0.4545;
  localparam int RESET_CYCLES = 20;
  localparam int WATCH_CYCLES = 100;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;

  logic [5:0] lane_credit;
  logic rsp_valid;
  logic held_valid;
  logic tile_up;
  wire [11:0] held_step;
  wire [84:0] rsp_data;
  wire [3:0] scan_out;

  always #(CORE_HALF) core_clk = ~core_clk;

  dmu_tile dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0),
    .scan_out    (scan_out),
    .lane_valid  (6'b0),
    .lane_data   ('0),
    .lane_credit (lane_credit),
    .wm_step     (12'b0),
    .wm_valid    (1'b0),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_credit  (1'b0),
    .held_step   (held_step),
    .held_valid  (held_valid),
    .tile_up     (tile_up)
  );

  logic watching = 1'b0;
  string phase = "reset";
  int failures = 0;
  int checks = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %.3f ns, %s: %s = %s", $realtime, phase, name, value);
    end
  endtask

  // sampled half a period after each rising edge
  always @(negedge core_clk) begin
    if (watching) begin
      checks++;
      if ((^lane_credit) === 1'bx) report("lane_credit", $sformatf("%b", lane_credit));
      if ((^rsp_valid) === 1'bx) report("rsp_valid", $sformatf("%b", rsp_valid));
      if ((^held_valid) === 1'bx) report("held_valid", $sformatf("%b", held_valid));
      if ((^tile_up) === 1'bx) report("tile_up", $sformatf("%b", tile_up));
    end
  end

  initial begin
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.2;
    core_rst_n = 1'b1;
    phase = "after reset";
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge core_clk);

    if (tile_up !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL tile_up is %b at the end, not 1", tile_up);
    end
    $display("XCHECK tile_up %b, lane_credit %b, rsp_valid %b at the end", tile_up, lane_credit, rsp_valid);
    $display("XCHECK %0d core cycles checked after reset", checks);
    if (failures > REPORT_LIMIT) begin
      $display("XCHECK %0d more failures not shown", failures - REPORT_LIMIT);
    end
    if (failures == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown control outputs", failures);
    end
    $finish;
  end

  initial begin
    #1000;
    $display("XCHECK FAIL watchdog: the test did not finish by 1 us");
    $finish;
  end

endmodule
