module tile_src_queue
  import dmu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      write,
  input  logic [TW_W-1:0]           write_word,
  input  logic                      pop,
  output logic                      keep_valid,
  output logic                      pop_valid,
  output logic                      head_read,
  output logic [1:0]                head_op,
  output logic [TW_W-1:TW_ROW_LSB]  head_body,
  output logic [STEP_W-1:0]         keep_step,
  output logic [STEP_W-1:0]         pop_step,
  output logic                      head_valid,
  output logic [STEP_W-1:0]         head_step,
  output logic                      credit
);

  localparam int DEPTH = SRC_QUEUE_DEPTH;

  logic [DEPTH-1:0][TW_W-1:0] stored;
  logic [DEPTH-1:0][STEP_W-1:0] stored_step;
  logic [DEPTH-1:0][1:0] stored_op;
  logic [DEPTH-1:0] entry_clk;
  logic [DEPTH-1:0] read_slot;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] third_slot;
  logic [DEPTH-1:0] filled;
  logic [TW_W-1:0] head_word;
  logic [STEP_W-1:0] third_step;
  logic [1:0] third_op;
  logic [STEP_W-1:0] write_step;
  logic write_read;
  logic [STEP_W-1:0] second_step;
  logic second_read;
  logic keep_read;
  logic pop_read;
  logic [STEP_W-1:0] refill_step;
  logic refill_read;

  // entries
  for (genvar k = 0; k < DEPTH; k++) begin : slot
    logic [TW_W-1:0] value;

    dmu_clock_gate gate (
      .clk       (clk),
      .enable    (write && write_slot[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      value <= write_word;
    end

    assign stored[k] = value;
    assign stored_step[k] = value[TW_STEP_LSB +: STEP_W];
    assign stored_op[k] = value[TW_OP_LSB +: 2];
  end

  // pointers and occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      write_slot <= {{(DEPTH-1){1'b0}}, 1'b1};
      filled <= '0;
      credit <= 1'b0;
    end else begin
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      if (write) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (write && !pop) begin
        filled <= {filled[DEPTH-2:0], 1'b1};
      end
      if (pop && !write) begin
        filled <= {1'b0, filled[DEPTH-1:1]};
      end
      credit <= pop;
    end
  end

  // head and third entry
  assign third_slot = {read_slot[DEPTH-3:0], read_slot[DEPTH-1:DEPTH-2]};

  always_comb begin
    head_word = '0;
    third_step = '0;
    third_op = '0;
    for (int k = 0; k < DEPTH; k++) begin
      head_word = head_word | (stored[k] & {TW_W{read_slot[k]}});
      third_step = third_step | (stored_step[k] & {STEP_W{third_slot[k]}});
      third_op = third_op | (stored_op[k] & {2{third_slot[k]}});
    end
  end

  assign head_valid = filled[0];
  assign keep_valid = filled[0] || write;
  assign pop_valid = filled[1] || write;
  assign head_op = head_word[TW_OP_LSB +: 2];
  assign head_body = head_word[TW_W-1:TW_ROW_LSB];

  // Step and read flag of the first two entries are kept in registers, so that the
  // pick compares next cycle's heads without reading through the entry mux.
  assign write_step = write_word[TW_STEP_LSB +: STEP_W];
  assign write_read = write_word[TW_OP_LSB +: 2] == OP_READ;
  assign keep_step = filled[0] ? head_step : write_step;
  assign keep_read = filled[0] ? head_read : write_read;
  assign pop_step = filled[1] ? second_step : write_step;
  assign pop_read = filled[1] ? second_read : write_read;
  assign refill_step = filled[2] ? third_step : write_step;
  assign refill_read = filled[2] ? third_op == OP_READ : write_read;

  always_ff @(posedge clk) begin
    if (pop) begin
      head_step <= pop_step;
      head_read <= pop_read;
      second_step <= refill_step;
      second_read <= refill_read;
    end else begin
      head_step <= keep_step;
      head_read <= keep_read;
      second_step <= pop_step;
      second_read <= pop_read;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(write && filled[DEPTH-1]));
  head_copy: assert property (@(posedge clk) disable iff (!rst_n)
    !filled[0] || (head_word[TW_STEP_LSB +: STEP_W] == head_step && head_read == (head_op == OP_READ)));

endmodule
