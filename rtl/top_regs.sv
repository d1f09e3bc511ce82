module top_regs
  import dmu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,

  input  logic                               bus_request,
  input  logic [3:0]                         bus_offset,
  input  logic                               bus_write,
  input  logic [31:0]                        bus_wdata,
  output logic                               bus_acknowledge,
  output logic [31:0]                        bus_rdata,

  input  logic                               tiles_up,
  input  logic                               watermark_valid,
  input  logic [STEP_W-1:0]                  watermark_step,
  input  logic [LINK_PORTS-1:0][STEP_W-1:0]  link_step,
  input  logic [LINK_PORTS-1:0]              link_step_valid,

  input  logic [SOURCES-1:0]                 decode_error_event,
  input  logic [3:0]                         misroute_event,
  input  logic [1:0]                         stale_event,

  output logic                               enable,
  output logic [3:0]                         chip_id,
  output logic [7:0]                         stripe_select,
  output logic [6:0]                         stripe_above,
  output logic [15:0]                        route,
  output logic [SOURCES-1:0]                 source_mask,
  output logic [EPOCH_W-1:0]                 epoch
);

  localparam logic [3:0] CTRL = 4'd0;
  localparam logic [3:0] CHIP_ID = 4'd1;
  localparam logic [3:0] STRIPE = 4'd2;
  localparam logic [3:0] ROUTE = 4'd3;
  localparam logic [3:0] SRC_MASK = 4'd4;
  localparam logic [3:0] EPOCH = 4'd5;
  localparam logic [3:0] STATUS = 4'd6;
  localparam logic [3:0] DECODE_ERR_COUNT = 4'd7;
  localparam logic [3:0] MISROUTE_COUNT = 4'd8;
  localparam logic [3:0] STALE_EPOCH_COUNT = 4'd9;
  localparam logic [3:0] LINK_STEP = 4'd10;
  localparam int COUNT_W = 16;

  logic request_sync;
  logic armed;
  logic perform;
  logic write;

  logic enable_value;
  logic [3:0] chip_value;
  logic [2:0] stripe_value;
  logic [15:0] route_value;
  logic [SOURCES-1:0] mask_value;
  logic [EPOCH_W-1:0] epoch_value;
  logic [2:0][COUNT_W-1:0] counter;
  logic [2:0] clear;
  logic [SOURCES-1:0] decode_error_q;
  logic [3:0] misroute_q;
  logic [1:0] stale_q;
  logic [2:0][2:0] increment;
  logic [31:0] read_value;
  logic [LINK_PORTS-1:0][15:0] link_field;
  logic unused_wdata;

  // handshake with the bus side
  dmu_sync request_sync_stage (
    .clk (clk),
    .d   (bus_request),
    .q   (request_sync)
  );

  // After a core reset a request still high from before is ignored until it has dropped,
  // because the bus side will have answered it with ERROR.
  assign perform = armed && request_sync && !bus_acknowledge;
  assign write = perform && bus_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      bus_acknowledge <= 1'b0;
    end else begin
      armed <= armed || !request_sync;
      if (perform) begin
        bus_acknowledge <= 1'b1;
      end else if (!request_sync) begin
        bus_acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (perform) begin
      bus_rdata <= read_value;
    end
  end

  // configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_value <= 1'b0;
      chip_value <= '0;
      stripe_value <= '0;
      route_value <= '0;
      mask_value <= '1;
      epoch_value <= '0;
    end else if (write) begin
      case (bus_offset)
        CTRL: enable_value <= bus_wdata[0];
        CHIP_ID: chip_value <= bus_wdata[3:0];
        STRIPE: stripe_value <= bus_wdata[2:0];
        ROUTE: route_value <= bus_wdata[15:0];
        SRC_MASK: mask_value <= bus_wdata[SOURCES-1:0];
        EPOCH: epoch_value <= bus_wdata[EPOCH_W-1:0];
        default: ;
      endcase
    end
  end

  // Copies near the hub, one cycle behind. The configuration changes only while
  // CTRL.enable is clear, except SRC_MASK and EPOCH, which tolerate the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      chip_id <= '0;
      stripe_select <= 8'd1;
      stripe_above <= '0;
      route <= '0;
      source_mask <= '1;
      epoch <= '0;
    end else begin
      enable <= enable_value;
      chip_id <= chip_value;
      route <= route_value;
      source_mask <= mask_value;
      epoch <= epoch_value;
      for (int k = 0; k < 8; k++) begin
        stripe_select[k] <= stripe_value == 3'(k);
      end
      for (int k = 0; k < 7; k++) begin
        stripe_above[k] <= stripe_value > 3'(k);
      end
    end
  end

  assign unused_wdata = ^bus_wdata[31:16];

  // Event counters with saturation. A clear also empties the counter's pipeline, so that
  // no event seen before the clear is counted after it.
  assign clear[0] = write && bus_offset == DECODE_ERR_COUNT;
  assign clear[1] = write && bus_offset == MISROUTE_COUNT;
  assign clear[2] = write && bus_offset == STALE_EPOCH_COUNT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decode_error_q <= '0;
      misroute_q <= '0;
      stale_q <= '0;
      increment <= '0;
    end else begin
      decode_error_q <= clear[0] ? '0 : decode_error_event;
      misroute_q <= clear[1] ? '0 : misroute_event;
      stale_q <= clear[2] ? '0 : stale_event;
      increment[0] <= clear[0] ? '0 : ones(8'(decode_error_q));
      increment[1] <= clear[1] ? '0 : ones(8'(misroute_q));
      increment[2] <= clear[2] ? '0 : ones(8'(stale_q));
    end
  end

  for (genvar c = 0; c < 3; c++) begin : count
    logic [COUNT_W:0] sum;

    assign sum = (COUNT_W + 1)'(counter[c]) + (COUNT_W + 1)'(increment[c]);

    always_ff @(posedge clk) begin
      if (!rst_n || clear[c]) begin
        counter[c] <= '0;
      end else if (sum[COUNT_W]) begin
        counter[c] <= '1;
      end else begin
        counter[c] <= sum[COUNT_W-1:0];
      end
    end
  end

  // A lane that has sent nothing since reset reads as step 0, not valid.
  for (genvar n = 0; n < LINK_PORTS; n++) begin : lane
    assign link_field[n] = {link_step_valid[n], 3'd0, link_step[n] & {STEP_W{link_step_valid[n]}}};
  end

  // read data
  always_comb begin
    read_value = '0;
    case (bus_offset)
      CTRL: read_value[0] = enable_value;
      CHIP_ID: read_value[3:0] = chip_value;
      STRIPE: read_value[2:0] = stripe_value;
      ROUTE: read_value[15:0] = route_value;
      SRC_MASK: read_value[SOURCES-1:0] = mask_value;
      EPOCH: read_value[EPOCH_W-1:0] = epoch_value;
      STATUS: read_value = {4'd0, watermark_step, 14'd0, watermark_valid, tiles_up};
      DECODE_ERR_COUNT: read_value[COUNT_W-1:0] = counter[0];
      MISROUTE_COUNT: read_value[COUNT_W-1:0] = counter[1];
      STALE_EPOCH_COUNT: read_value[COUNT_W-1:0] = counter[2];
      LINK_STEP: read_value = link_field;
      default: ;
    endcase
  end

  function automatic logic [2:0] ones(input logic [7:0] bits);
    logic [2:0] total;
    total = '0;
    for (int k = 0; k < 8; k++) begin
      total = total + 3'(bits[k]);
    end
    return total;
  endfunction

endmodule
