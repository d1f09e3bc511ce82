module top_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_alive,
  input  logic        request_allow,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  output logic        bus_request,
  output logic [3:0]  bus_offset,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_acknowledge,
  input  logic [31:0] bus_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic core_ready;
  logic acknowledge;
  logic address_phase;
  logic mapped;
  logic unused_bus;
  logic request_next_n;

  dmu_sync core_sync (
    .clk (hclk),
    .d   (core_alive),
    .q   (core_ready)
  );

  dmu_sync acknowledge_sync (
    .clk (hclk),
    .d   (bus_acknowledge),
    .q   (acknowledge)
  );

  // Only word accesses are meant, so hsize and the byte offset are ignored. BUSY counts
  // as IDLE.
  assign unused_bus = ^{hsize, haddr[1:0], htrans[0]};
  assign address_phase = hsel && htrans[1] && hready;
  assign mapped = haddr[11:6] == '0 && haddr[5:2] <= 4'd10;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, DONE, ERROR_LAST: begin
        if (!address_phase) begin
          state_next = IDLE;
        end else if (!core_ready || !mapped) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = DATA;
        end
      end
      DATA: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (!acknowledge) begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (acknowledge) begin
          state_next = DONE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Outputs come from flops. A new request waits in DATA until the previous acknowledge
  // has dropped, and a core reset seen while waiting ends the access with ERROR.
  // hreadyout stays low until the synchronized reset ends. A transfer started just after
  // ahb_hresetn rises would otherwise be accepted on the bus and lost here.
  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout <= 1'b0;
      hresp <= 1'b0;
    end else begin
      state <= state_next;
      hreadyout <= state_next == IDLE || state_next == DONE || state_next == ERROR_LAST;
      hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // The request is forced low at once by a core reset and held until two bus clocks after
  // core_ready returns. A request launched before core_ready falls would otherwise reach a
  // core that a short reset has already released, and write although the bus gets ERROR.
  assign request_next_n = !(rst_n && state_next == WAIT);

  DFFASRHQNx1_ASAP7_75t_R request_flop (
    .CLK    (hclk),
    .D      (request_next_n),
    .RESETN (1'b1),
    .SETN   (request_allow),
    .QN     (bus_request)
  );

  // held request and read data
  always_ff @(posedge hclk) begin
    if (state_next == DATA && state != DATA) begin
      bus_offset <= haddr[5:2];
      bus_write <= hwrite;
    end
    if (state == DATA) begin
      bus_wdata <= hwdata;
    end
    if (state == WAIT && acknowledge) begin
      hrdata <= bus_rdata;
    end
  end

endmodule
