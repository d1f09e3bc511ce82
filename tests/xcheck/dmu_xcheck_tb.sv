`timescale 1ns/1ps

module dmu_xcheck_tb;

  localparam int TILES = 8;
  localparam int SCAN_W = 4 * TILES + 4;
  localparam realtime CORE_HALF = 0.4545;
  localparam realtime AHB_HALF = 2.0;
  localparam int RESET_CORE_CYCLES = 20;
  localparam int WATCH_CYCLES = 50;
  localparam int REPORT_LIMIT = 20;

  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ahb_hresetn = 1'b1;

  logic [3:0] pc_valid = '0;
  logic [3:0] pc_ready;
  logic [3:0] sw_valid;
  logic [1:0] lrx_req_ready;
  logic [1:0] lrx_rsp_ready;
  logic [1:0] ltx_req_valid;
  logic [1:0] ltx_rsp_valid;
  logic [1:0] ltx_up;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  wire ahb_hready = ahb_hreadyout !== 1'b0;

  wire [SCAN_W-1:0] scan_out;
  wire [383:0] trace_out;

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(AHB_HALF) ahb_hclk = ~ahb_hclk;

  // a netlist has its parameters fixed
`ifdef XCHECK_NETLIST
  dmu_top dut (
`else
  dmu_top #(.TILES(TILES)) dut (
`endif
    .core_clk        (core_clk),
    .ahb_hclk        (ahb_hclk),
    .core_rst_n      (core_rst_n),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         ('0),
    .scan_out        (scan_out),
    .pc0_valid       (pc_valid[0]),
    .pc0_ready       (pc_ready[0]),
    .pc0_data        ('0),
    .pc1_valid       (pc_valid[1]),
    .pc1_ready       (pc_ready[1]),
    .pc1_data        ('0),
    .pc2_valid       (pc_valid[2]),
    .pc2_ready       (pc_ready[2]),
    .pc2_data        ('0),
    .pc3_valid       (pc_valid[3]),
    .pc3_ready       (pc_ready[3]),
    .pc3_data        ('0),
    .sw0_valid       (sw_valid[0]),
    .sw0_slot        (),
    .sw0_data        (),
    .sw0_err         (),
    .sw1_valid       (sw_valid[1]),
    .sw1_slot        (),
    .sw1_data        (),
    .sw1_err         (),
    .sw2_valid       (sw_valid[2]),
    .sw2_slot        (),
    .sw2_data        (),
    .sw2_err         (),
    .sw3_valid       (sw_valid[3]),
    .sw3_slot        (),
    .sw3_data        (),
    .sw3_err         (),
    .lrx0_req_valid  (1'b0),
    .lrx0_req_data   ('0),
    .lrx0_req_ready  (lrx_req_ready[0]),
    .lrx0_rsp_valid  (1'b0),
    .lrx0_rsp_data   ('0),
    .lrx0_rsp_ready  (lrx_rsp_ready[0]),
    .ltx0_req_valid  (ltx_req_valid[0]),
    .ltx0_req_data   (),
    .ltx0_req_credit (1'b0),
    .ltx0_rsp_valid  (ltx_rsp_valid[0]),
    .ltx0_rsp_data   (),
    .ltx0_rsp_credit (1'b0),
    .ltx0_up         (ltx_up[0]),
    .lrx1_req_valid  (1'b0),
    .lrx1_req_data   ('0),
    .lrx1_req_ready  (lrx_req_ready[1]),
    .lrx1_rsp_valid  (1'b0),
    .lrx1_rsp_data   ('0),
    .lrx1_rsp_ready  (lrx_rsp_ready[1]),
    .ltx1_req_valid  (ltx_req_valid[1]),
    .ltx1_req_data   (),
    .ltx1_req_credit (1'b0),
    .ltx1_rsp_valid  (ltx_rsp_valid[1]),
    .ltx1_rsp_data   (),
    .ltx1_rsp_credit (1'b0),
    .ltx1_up         (ltx_up[1]),
    .trace_in        ('0),
    .trace_out       (trace_out),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // watch windows
  logic watching = 1'b0;
  string phase = "reset";
  int failures = 0;
  int core_checks = 0;
  int bus_checks = 0;

  task automatic report(input string name, input string value);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("XCHECK FAIL %.3f ns, %s: %s = %s", $realtime, phase, name, value);
    end
  endtask

  // sampled half a period after each rising edge
  always @(negedge core_clk) begin
    if (watching) begin
      core_checks++;
      if ((^pc_ready) === 1'bx) report("pcN_ready", $sformatf("%b", pc_ready));
      if ((^sw_valid) === 1'bx) report("swN_valid", $sformatf("%b", sw_valid));
      if ((^lrx_req_ready) === 1'bx) report("lrxN_req_ready", $sformatf("%b", lrx_req_ready));
      if ((^lrx_rsp_ready) === 1'bx) report("lrxN_rsp_ready", $sformatf("%b", lrx_rsp_ready));
      if ((^ltx_req_valid) === 1'bx) report("ltxN_req_valid", $sformatf("%b", ltx_req_valid));
      if ((^ltx_rsp_valid) === 1'bx) report("ltxN_rsp_valid", $sformatf("%b", ltx_rsp_valid));
      if ((^ltx_up) === 1'bx) report("ltxN_up", $sformatf("%b", ltx_up));
    end
  end

  always @(negedge ahb_hclk) begin
    if (watching) begin
      bus_checks++;
      if ((^ahb_hreadyout) === 1'bx) report("ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ((^ahb_hresp) === 1'bx) report("ahb_hresp", $sformatf("%b", ahb_hresp));
    end
  end

  // one AHB-Lite transfer, address phase then data phase
  task automatic bus_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error);
    @(posedge ahb_hclk);
    #0.1;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    #0.1;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = wdata;
    do @(posedge ahb_hclk); while (ahb_hreadyout !== 1'b1);
    rdata = ahb_hrdata;
    error = ahb_hresp;
    #0.1;
    ahb_hwdata = '0;
  endtask

  logic [31:0] rdata;
  logic error;
  int core_after_reset;
  int bus_after_reset;

  initial begin
    // Resets fall after time 0, so that the asynchronous synchronizer cells see an edge.
    #1;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    repeat (RESET_CORE_CYCLES) @(posedge core_clk);
    repeat (4) @(posedge ahb_hclk);
    #0.2;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    phase = "after reset";
    watching = 1'b1;

    repeat (WATCH_CYCLES) @(posedge ahb_hclk);
    core_after_reset = core_checks;
    bus_after_reset = bus_checks;

    phase = "CTRL write";
    bus_transfer(1'b1, 12'h000, 32'h1, rdata, error);
    if (error !== 1'b0) begin
      failures++;
      $display("XCHECK FAIL the write of CTRL.enable ended with hresp %b", error);
    end
    bus_transfer(1'b0, 12'h000, 32'h0, rdata, error);
    if (error !== 1'b0 || rdata[0] !== 1'b1) begin
      failures++;
      $display("XCHECK FAIL CTRL reads back %h (hresp %b) after the write", rdata, error);
    end

    phase = "after configuration";
    repeat (WATCH_CYCLES) @(posedge ahb_hclk);
    $display("XCHECK ltxN_up %b, pcN_ready %b, lrxN_req_ready %b at the end", ltx_up, pc_ready, lrx_req_ready);
    $display("XCHECK %0d core and %0d bus cycles checked after reset, %0d and %0d after it through configuration",
             core_after_reset, bus_after_reset, core_checks - core_after_reset, bus_checks - bus_after_reset);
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
    #5000;
    $display("XCHECK FAIL watchdog: the test did not finish by 5 us");
    $finish;
  end

endmodule
