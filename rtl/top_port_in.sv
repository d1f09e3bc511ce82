module top_port_in
  import dmu_pkg::*;
#(
  parameter int TILES = 8,
  parameter int SOURCE = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic [REQ_W-1:0]      in_data,

  input  logic                  accept_enable,
  input  logic [3:0]            chip_id,
  input  logic [7:0]            stripe_select,
  input  logic [6:0]            stripe_above,
  input  logic [15:0]           route,
  input  logic [EPOCH_W-1:0]    epoch,

  input  logic [TILES-1:0]      lane_credit_ok,
  output logic [TILES-1:0]      lane_send,
  output logic                  lane_load,
  output logic [TW_W-1:0]       lane_word,

  output logic [LINK_PORTS-1:0] link_request,
  output logic [REQ_W-1:0]      link_word,
  input  logic [LINK_PORTS-1:0] link_take,

  output logic                  error_request,
  output logic [RSP_W-1:0]      error_word,
  input  logic                  error_take,

  output logic                  wait_valid,
  output logic [STEP_W-1:0]     wait_step,
  input  logic [STEP_W-1:0]     floor_step,
  input  logic                  floor_valid,
  input  logic                  floor_wait,
  input  logic                  place_hold,
  input  logic                  place_far,
  output logic [STEP_W-1:0]     live_step,
  output logic                  live_valid,
  output logic                  taking,

  output logic                  decode_error_event,
  output logic                  misroute_event
);

  localparam bit CLUSTER = SOURCE < CLUSTER_PORTS;
  localparam int ADDR_W = OCHIP_LSB - ADDR_LSB;
  localparam int EPOCH_LSB = PAYLOAD_LSB + SLOT_W;
  localparam int INDEX_W = 16;
  localparam int BANK_W = TW_OCHIP_LSB - TW_BANK_LSB;
  localparam int ROW_W = TW_BANK_LSB - TW_ROW_LSB;

  // port register (head) and its skid entry
  logic [REQ_W-1:0] head;
  logic head_valid;
  logic [REQ_W-1:0] skid;
  logic skid_valid;
  logic accept;
  logic load_head;
  logic head_leave;
  logic head_clk;
  logic skid_clk;
  logic blocked;

  logic [1:0] op;
  logic [STEP_W-1:0] head_step;
  logic [ADDR_W-1:0] addr;
  logic is_mark;
  logic is_read;
  logic [REQ_W-1:0] filled;
  logic [STEP_W-1:0] floor_margin;
  logic floor_due;
  logic head_due;
  logic head_move;
  logic decoded_due;

  logic home;
  logic [INDEX_W-1:0] index;
  logic decode_error;

  // what leaves from the head, and the decode stage behind it
  logic head_local;
  logic head_send;
  logic head_pass;
  logic to_decode;

  logic [REQ_W-1:0] decoded;
  logic decoded_valid;
  logic decoded_remote;
  logic decoded_error;
  logic decoded_early;
  logic decoded_read;
  logic [STEP_W-1:0] decoded_step;
  logic decoded_send;
  logic decoded_leave;
  logic decoded_clk;

  logic local_ok;
  logic [REQ_W-1:0] local_word;
  logic [TILES-1:0] tile_select;
  logic [BANK_W-1:0] bank;
  logic [ROW_W-1:0] row;
  logic error_case;
  logic drop;

  // Input stage. The port register (head) has a skid entry behind it, so that ready comes
  // from flops. Ready also stays low behind a first step until the watermark has placed it,
  // because the placement relies on this source's live step being that first step.
  assign in_ready = accept_enable && !skid_valid && !blocked;
  assign accept = in_valid && in_ready;
  assign taking = accept;
  assign load_head = head_leave || !head_valid;

  // the head is clocked only when a word is there to load
  dmu_clock_gate head_gate (
    .clk       (clk),
    .enable    (load_head && (skid_valid || in_valid)),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : in_data;
  end

  dmu_clock_gate skid_gate (
    .clk       (clk),
    .enable    (in_valid && !skid_valid),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= in_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      blocked <= 1'b0;
    end else begin
      blocked <= place_hold && (blocked || accept);
      if (load_head) begin
        head_valid <= skid_valid || accept;
      end
      if (skid_valid) begin
        skid_valid <= !load_head;
      end else begin
        skid_valid <= accept && !load_head;
      end
    end
  end

  // fields and fill
  assign op = head[OP_LSB +: 2];
  assign head_step = head[STEP_LSB +: STEP_W];
  assign addr = head[ADDR_LSB +: ADDR_W];
  assign is_mark = op == OP_MARK;
  assign is_read = op == OP_READ;

  // A cluster request takes CHIP_ID and the port number as its origin and, for a READ, EPOCH
  // as its epoch. A link request keeps what it came with.
  if (CLUSTER) begin : cluster_fill
    logic unused_origin;
    logic [EPOCH_W-1:0] read_epoch;

    assign unused_origin = ^head[OCHIP_LSB +: 6];
    assign read_epoch = is_read ? epoch : head[EPOCH_LSB +: EPOCH_W];
    assign filled = {head[REQ_W-1:EPOCH_LSB + EPOCH_W], read_epoch, head[MASK_LSB +: EPOCH_LSB - MASK_LSB],
                     2'(SOURCE), chip_id, head[OCHIP_LSB-1:0]};
  end else begin : link_fill
    assign filled = head;
  end

  // owner chip and local index
  always_comb begin
    home = 1'b0;
    for (int k = 0; k < 8; k++) begin
      home = home | (stripe_select[k] && addr[k +: 4] == chip_id);
    end
  end

  for (genvar i = 0; i < INDEX_W; i++) begin : index_bit
    if (i < 7) begin : low
      assign index[i] = stripe_above[i] ? addr[i] : addr[i + 4];
    end else begin : high
      assign index[i] = addr[i + 4];
    end
  end

  // A head 2,048 or more steps above the floor waits here, and the skid entry and then ready
  // hold the port. The head still counts in W, which therefore keeps moving up to F + 2047.
  assign floor_margin = head_step - floor_step;
  assign floor_due = floor_valid ? !floor_margin[STEP_W-1] : !floor_wait;
  assign head_due = floor_due && !place_hold;

  // Decode stage. A request that does not leave from the head moves in here with its flags, so
  // the head is free for the next one. The watermark follows the older of the two requests, so
  // the head may leave ahead of the decode stage only at the same step, or the watermark would
  // end below a step that has already left.
  assign decoded_step = decoded[STEP_LSB +: STEP_W];
  assign decoded_read = decoded[OP_LSB +: 2] == OP_READ;
  assign head_pass = !decoded_valid || decoded_step == head_step;
  assign to_decode = head_valid && head_move && !is_mark && !head_local && (!decoded_valid || decoded_leave);
  assign head_leave = head_send || (head_valid && head_due && is_mark && head_pass) || to_decode;

  dmu_clock_gate decoded_gate (
    .clk       (clk),
    .enable    (to_decode),
    .scan_en   (scan_en),
    .gated_clk (decoded_clk)
  );

  always_ff @(posedge decoded_clk) begin
    decoded <= filled;
    decoded_remote <= !home;
    decoded_error <= decode_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end else begin
      decoded_valid <= to_decode || (decoded_valid && !decoded_leave);
    end
  end

  // The merges take the least step from a register that the watermark loads from the older
  // request, so a request that moves in behind one of another step waits a cycle for it.
  always_ff @(posedge clk) begin
    decoded_early <= to_decode && !head_pass;
  end

  assign wait_valid = head_valid || decoded_valid;
  assign wait_step = decoded_valid ? decoded_step : head_step;

  // live step, from the newest request or MARK in the port
  assign live_valid = skid_valid || head_valid || decoded_valid;
  assign live_step = skid_valid ? skid[STEP_LSB +: STEP_W] : head_valid ? head_step : decoded_step;

  // tile, bank and row
  if (TILES == 8) begin : eight
    // Local requests leave in their first cycle here, straight from the head, to keep the
    // read latency at 11 cycles.
    logic unused_far;

    assign unused_far = place_far;
    assign head_move = head_due;
    assign decoded_due = 1'b1;
    assign decode_error = |index[15:13];
    assign head_local = home && !decode_error;
    assign local_ok = head_valid && head_due && !is_mark && head_local && head_pass;
    assign local_word = filled;
    assign bank = index[4:3];
    assign row = index[12:5];
    assign lane_load = head_valid;
    assign head_send = |lane_send;
    assign decoded_send = 1'b0;

    for (genvar t = 0; t < TILES; t++) begin : tile
      assign tile_select[t] = index[2:0] == 3'(t);
    end
  end else begin : six
    // The index is divided by 6 over two cycles: residues of the high parts of index/2 from the
    // head, registered with the decode stage, and quotient bits there, so local requests leave
    // from the decode stage.
    localparam int HALF_W = 12;

    logic [HALF_W-1:0] half;
    logic [HALF_W-1:0][1:0] term;
    logic [4:0][HALF_W-1:0][1:0] suffix;
    logic [10:0][1:0] residue;
    logic [10:1][1:0] residue_q;
    logic [9:0] half_q;
    logic [TILES-1:0] tile_q;
    logic [9:0] quotient;

    logic decoded_first;
    logic [STEP_W-1:0] decoded_margin;

    assign decode_error = |index[15:13] || (index[12] && index[11]);
    assign half = index[12:1];
    assign head_local = 1'b0;

    // Requests leave from the decode stage here, so a first step that is not yet placed moves
    // in without waiting and the stage holds it instead. A far step moves in only as its 12 bits
    // read, so once placed it still waits until it lies less than 2,048 above F.
    assign head_move = floor_due && !place_far;
    assign decoded_margin = decoded_step - floor_step;
    assign decoded_due = !place_hold && (!decoded_first || (floor_valid ? !decoded_margin[STEP_W-1] : !floor_wait));

    always_ff @(posedge decoded_clk) begin
      decoded_first <= place_hold;
    end

    // bit k of half weighs 2^k, which is 1 or 2 modulo 3
    for (genvar k = 0; k < HALF_W; k++) begin : weight
      assign term[k] = half[k] ? ((k % 2 == 0) ? 2'd1 : 2'd2) : 2'd0;
    end

    // suffix sums modulo 3, log depth
    assign suffix[0] = term;

    for (genvar level = 0; level < 4; level++) begin : sum_level
      for (genvar k = 0; k < HALF_W; k++) begin : position
        if (k + (1 << level) < HALF_W) begin : add
          assign suffix[level + 1][k] = add_three(suffix[level][k], suffix[level][k + (1 << level)]);
        end else begin : keep
          assign suffix[level + 1][k] = suffix[level][k];
        end
      end
    end

    // residue of half[11:k] is the suffix sum times 2^-k, and 2^-1 is 2 modulo 3
    for (genvar k = 0; k <= 10; k++) begin : remainder
      if (k % 2 == 0) begin : even
        assign residue[k] = suffix[4][k];
      end else begin : odd
        assign residue[k] = {suffix[4][k][0], suffix[4][k][1]};
      end
    end

    // A valid index is below 6144, so the quotient has 10 bits and needs residues 10 to 1.
    always_ff @(posedge decoded_clk) begin
      for (int k = 1; k <= 10; k++) begin
        residue_q[k] <= residue[k];
      end
      for (int t = 0; t < TILES; t++) begin
        tile_q[t] <= {residue[0], index[0]} == 3'(t);
      end
      half_q <= half[9:0];
    end

    // long division by 3 from the registered residues
    for (genvar k = 0; k < 10; k++) begin : divide
      assign quotient[k] = residue_q[k + 1] == 2'd2 || (residue_q[k + 1] == 2'd1 && half_q[k]);
    end

    assign local_ok = decoded_valid && !decoded_remote && !decoded_error && decoded_due;
    assign local_word = decoded;
    assign tile_select = tile_q;
    assign bank = quotient[1:0];
    assign row = quotient[9:2];
    assign lane_load = decoded_valid;
    assign head_send = 1'b0;
    assign decoded_send = |lane_send;
  end

  // tile lanes
  assign lane_send = {TILES{local_ok}} & tile_select & lane_credit_ok;
  assign lane_word = {local_word[REQ_W-1:OCHIP_LSB], bank, row, local_word[STEP_LSB +: STEP_W], local_word[OP_LSB +: 2]};

  // link merges, from the decode stage
  if (CLUSTER) begin : link_side
    logic [3:0] owner;
    logic link_q;
    logic link_ready;

    always_comb begin
      owner = '0;
      for (int k = 0; k < 8; k++) begin
        owner = owner | (addr[k +: 4] & {4{stripe_select[k]}});
      end
    end

    always_ff @(posedge decoded_clk) begin
      link_q <= route[owner];
    end

    assign link_ready = decoded_valid && !decoded_early && decoded_remote && decoded_due;
    assign link_request[0] = link_ready && !link_q;
    assign link_request[1] = link_ready && link_q;
  end else begin : no_link
    logic unused_config;

    assign unused_config = ^{route, epoch, link_take};
    assign link_request = '0;
  end

  assign link_word = decoded;

  // A read that fails decode or is misrouted waits in the decode stage for an error reply
  // entry, and such a write is dropped.
  if (CLUSTER) begin : cluster_error
    assign error_case = decoded_valid && !decoded_remote && decoded_error && decoded_due;
  end else begin : link_error
    assign error_case = decoded_valid && (decoded_remote || decoded_error) && decoded_due;
  end

  assign error_request = error_case && decoded_read;
  assign drop = error_case && !decoded_read;
  assign error_word = {decoded[EPOCH_LSB +: EPOCH_W], 1'b1, decoded[OPORT_LSB +: 2], decoded[OCHIP_LSB +: 4],
                       decoded[PAYLOAD_LSB +: SLOT_W], 64'd0};
  assign decode_error_event = (drop || error_take) && !decoded_remote;
  assign misroute_event = !CLUSTER && (drop || error_take) && decoded_remote;

  // A marker is consumed at the head, and its step reaches the watermark through wait_step.
  assign decoded_leave = |link_take || error_take || drop || decoded_send;

  function automatic logic [1:0] add_three(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum;
    sum = 3'(a) + 3'(b);
    return sum >= 3'd3 ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  head_single_exit: assert property (@(posedge clk) disable iff (!rst_n)
    32'(head_send) + 32'(head_valid && head_due && is_mark && head_pass) + 32'(to_decode) <= 1);

  decoded_single_exit: assert property (@(posedge clk) disable iff (!rst_n)
    32'(|link_take) + 32'(error_take) + 32'(drop) + 32'(decoded_send) <= 1);

  take_requested: assert property (@(posedge clk) disable iff (!rst_n) (link_take & ~link_request) == '0);

endmodule
