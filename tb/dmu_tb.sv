`timescale 1ns/1ps

module dmu_tb;

  import dmu_pkg::*;

  localparam int TILES = 8;
  localparam int WORDS = TILES * 1024;
  localparam int SCAN_W = 4 * TILES + 4;
  localparam int FAR_DEPTH = 8;
  localparam int STALL_LIMIT = 1500;
  localparam real AHB_PERIOD = 4.0;

  localparam int A_CTRL = 'h00;
  localparam int A_CHIP_ID = 'h04;
  localparam int A_STRIPE = 'h08;
  localparam int A_ROUTE = 'h0C;
  localparam int A_SRC_MASK = 'h10;
  localparam int A_EPOCH = 'h14;
  localparam int A_STATUS = 'h18;
  localparam int A_DECODE_ERR = 'h1C;
  localparam int A_MISROUTE = 'h20;
  localparam int A_STALE = 'h24;
  localparam int A_LINK_STEP = 'h28;

  localparam int KIND_LOCAL = 0;
  localparam int KIND_REMOTE = 1;
  localparam int KIND_ERROR = 2;

  typedef struct packed {
    logic [111:0] word;
    int step;
  } item_t;

  typedef struct packed {
    logic [84:0] word;
    int release_cycle;
  } reply_item_t;

  localparam int CMD_WORD = 4;
  localparam int CMD_RANDOM = 5;

  typedef struct packed {
    int kind;
    int source;
    int step;
    logic [19:0] addr;
    logic [7:0] mask;
    logic [63:0] data;
    int chip;
    int port;
    int slot;
    logic [111:0] word;
    int count;
    int pool;
    int p_read;
    int p_masked;
    int p_remote;
    int p_error;
    int p_mark;
  } command_t;

  typedef struct packed {
    int step;
    int source;
    int seq;
    logic poison;
    logic [7:0] mask;
    logic [63:0] data;
  } write_t;

  typedef struct packed {
    logic [63:0] value;
    logic [7:0] known;
  } state_t;

  typedef struct {
    int kind;
    int index;
    int step;
    int source;
    int seq;
    int accept_cycle;
    int lane;
    logic [1:0] epoch;
    logic answered;
    logic [63:0] data;
    logic err;
  } read_t;

  // clocks and resets
  real core_period;
  logic core_clk = 1'b0;
  logic ahb_hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ahb_hresetn = 1'b0;
  logic test_mode = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.909;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period - core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #1.3;
    forever #(AHB_PERIOD / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // port signals
  logic src_valid [6] = '{default: 1'b0};
  logic [111:0] src_data [6] = '{default: '0};
  logic src_ready [6];
  logic sw_valid [4];
  logic [11:0] sw_slot [4];
  logic [63:0] sw_data [4];
  logic sw_err [4];
  logic lrsp_valid [2] = '{default: 1'b0};
  logic [84:0] lrsp_data [2] = '{default: '0};
  logic lrsp_ready [2];
  logic treq_valid [2];
  logic [111:0] treq_data [2];
  logic treq_credit [2] = '{default: 1'b0};
  logic trsp_valid [2];
  logic [84:0] trsp_data [2];
  logic trsp_credit [2] = '{default: 1'b0};
  logic tx_up [2];
  logic [383:0] trace_in = '0;
  logic [383:0] trace_out;
  logic [SCAN_W-1:0] scan_out;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout;

  dmu_top dut (
    .core_clk(core_clk),
    .ahb_hclk(ahb_hclk),
    .core_rst_n(core_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .scan_en(1'b0),
    .test_mode(test_mode),
    .scan_in({SCAN_W{1'b0}}),
    .scan_out(scan_out),
    .pc0_valid(src_valid[0]), .pc0_ready(src_ready[0]), .pc0_data(src_data[0]),
    .pc1_valid(src_valid[1]), .pc1_ready(src_ready[1]), .pc1_data(src_data[1]),
    .pc2_valid(src_valid[2]), .pc2_ready(src_ready[2]), .pc2_data(src_data[2]),
    .pc3_valid(src_valid[3]), .pc3_ready(src_ready[3]), .pc3_data(src_data[3]),
    .sw0_valid(sw_valid[0]), .sw0_slot(sw_slot[0]), .sw0_data(sw_data[0]), .sw0_err(sw_err[0]),
    .sw1_valid(sw_valid[1]), .sw1_slot(sw_slot[1]), .sw1_data(sw_data[1]), .sw1_err(sw_err[1]),
    .sw2_valid(sw_valid[2]), .sw2_slot(sw_slot[2]), .sw2_data(sw_data[2]), .sw2_err(sw_err[2]),
    .sw3_valid(sw_valid[3]), .sw3_slot(sw_slot[3]), .sw3_data(sw_data[3]), .sw3_err(sw_err[3]),
    .lrx0_req_valid(src_valid[4]), .lrx0_req_data(src_data[4]), .lrx0_req_ready(src_ready[4]),
    .lrx0_rsp_valid(lrsp_valid[0]), .lrx0_rsp_data(lrsp_data[0]), .lrx0_rsp_ready(lrsp_ready[0]),
    .lrx1_req_valid(src_valid[5]), .lrx1_req_data(src_data[5]), .lrx1_req_ready(src_ready[5]),
    .lrx1_rsp_valid(lrsp_valid[1]), .lrx1_rsp_data(lrsp_data[1]), .lrx1_rsp_ready(lrsp_ready[1]),
    .ltx0_req_valid(treq_valid[0]), .ltx0_req_data(treq_data[0]), .ltx0_req_credit(treq_credit[0]),
    .ltx0_rsp_valid(trsp_valid[0]), .ltx0_rsp_data(trsp_data[0]), .ltx0_rsp_credit(trsp_credit[0]),
    .ltx0_up(tx_up[0]),
    .ltx1_req_valid(treq_valid[1]), .ltx1_req_data(treq_data[1]), .ltx1_req_credit(treq_credit[1]),
    .ltx1_rsp_valid(trsp_valid[1]), .ltx1_rsp_data(trsp_data[1]), .ltx1_rsp_credit(trsp_credit[1]),
    .ltx1_up(tx_up[1]),
    .trace_in(trace_in),
    .trace_out(trace_out),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata)
  );

  // run control
  string test_name;
  int seed;
  int errors = 0;
  int cycle = 0;
  int max_cycles = 0;
  bit verbose = 0;
  bit txn_log = 0;
  bit checks_on = 0;

  // register shadow and expected counters
  int reg_ctrl = 0;
  int reg_chip = 0;
  int reg_stripe = 0;
  int reg_route = 0;
  int reg_mask = 'h3F;
  int reg_epoch = 0;
  int exp_decode = 0;
  int exp_misroute = 0;
  int exp_stale = 0;
  bit stale_log_on = 0;
  int stale_cycles [$];

  // sources
  // Arrays of queues are associative, because Verilator loses the queue when a method is called on an element
  // of a fixed array.
  command_t commands [$];
  int item_last_step [6] = '{default: 0};
  item_t src_q [int][$];
  int src_rate [6] = '{default: 100};
  bit src_pause = 0;
  int spread_limit = 0;
  int src_last_push [6] = '{default: 0};
  bit floor_valid [6] = '{default: 0};
  int floor_step [6] = '{default: 0};
  int accepted_total = 0;
  int progress = 0;
  int accepted_source [6] = '{default: 0};
  int window_start = 0;
  int window_end = 0;
  int window_count = 0;
  int next_slot [4] = '{default: 0};
  bit slot_busy [4][4096] = '{default: '{default: 0}};
  bit link_busy [int];

  // scoreboard memory
  write_t wlog [int][$];
  logic [63:0] base_value [WORDS] = '{default: '0};
  logic [7:0] base_known [WORDS] = '{default: '0};
  int seq_counter = 0;
  int settle_seq = 0;
  state_t work_states [$];
  write_t work_group [$];
  int ambiguous_reads = 0;

  // outstanding reads and expected forwards, keyed 4 x lane + cluster port
  read_t pending [int];
  item_t fwd_q [int][$];

  // link far ends
  logic [111:0] far_req [int][$];
  logic [84:0] far_rsp [int][$];
  int far_req_owed [2] = '{default: 0};
  int far_rsp_owed [2] = '{default: 0};
  int far_req_given [2] = '{default: 0};
  int far_req_got [2] = '{default: 0};
  int far_rsp_given [2] = '{default: 0};
  int far_rsp_got [2] = '{default: 0};
  int far_rate [2] = '{default: 100};
  int far_depth = FAR_DEPTH;
  bit far_hold [2] = '{default: 0};
  bit far_rsp_hold [2] = '{default: 0};
  int far_release [2] = '{default: 0};
  bit far_credit_hold [2] = '{default: 0};
  bit far_reply_hold [2] = '{default: 0};
  int far_req_entries [2] = '{default: 64};
  int far_rsp_entries [2] = '{default: 64};
  reply_item_t held_replies [int][$];
  reply_item_t lrsp_q [int][$];
  int lrsp_rate = 100;
  bit up_seen [2] = '{default: 0};
  int lane_last12 [2] = '{default: 0};
  int lane_last_step [2] = '{default: 0};
  bit lane_last_valid [2] = '{default: 0};
  int lane_marks [2] = '{default: 0};
  int lane_requests [2] = '{default: 0};
  int err_reply_share = 0;

  // reset and quiet tracking
  int core_reset_edges = 0;
  bit enable_requested = 0;
  int disable_cycle = -1000;
  bit links_open = 0;
  int core_release_cycle = 0;

  // first cycles after a CTRL.enable write
  bit measure_enable = 0;
  realtime enable_request_time = 0;
  int enable_edges = 0;
  int enable_edge = -1;
  int ready_first [6] = '{default: -1};
  bit watch_first = 0;
  int first_taken [6] = '{default: -1};
  int ready_back [6] = '{default: -1};
  int up_first [2] = '{default: -1};

  // trace
  logic [383:0] trace_ring [4] = '{default: '0};
  int trace_edges = 0;

  // latency samples
  int latency_min = 1000000;
  int latency_max = 0;
  int latency_count = 0;
  bit latency_probe = 0;
  int link_latency_max = 0;

  // grants seen at the reply destinations, 0 to 3 for sw0 to sw3 and 4, 5 for the link reply lanes
  bit grant_log_on = 0;
  int grant_destination [$];
  int grant_source [$];
  int grant_cycle [$];
  int rotation_start [TILES + 3];
  int lane_order [int][$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic int sdiff(int a, int b);
    int d;
    d = (a - b) & 'hFFF;
    return d >= 2048 ? d - 4096 : d;
  endfunction

  function automatic int urange(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic logic [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  function automatic int counter_inc(int value);
    return value >= 'hFFFF ? 'hFFFF : value + 1;
  endfunction

  // words

  function automatic logic [111:0] make_request(logic [1:0] op, int step, logic [19:0] addr, logic [3:0] chip,
                                                logic [1:0] port, logic [7:0] mask, logic [63:0] payload);
    logic [111:0] word;
    word = '0;
    word[OP_LSB +: 2] = op;
    word[STEP_LSB +: 12] = 12'(step);
    word[ADDR_LSB +: 20] = addr;
    word[OCHIP_LSB +: 4] = chip;
    word[OPORT_LSB +: 2] = port;
    word[MASK_LSB +: 8] = mask;
    word[PAYLOAD_LSB +: 64] = payload;
    return word;
  endfunction

  function automatic logic [84:0] make_reply(logic [63:0] data, logic [11:0] slot, logic [3:0] chip,
                                             logic [1:0] port, logic err, logic [1:0] epoch);
    logic [84:0] word;
    word[RSP_DATA_LSB +: 64] = data;
    word[RSP_SLOT_LSB +: 12] = slot;
    word[RSP_OCHIP_LSB +: 4] = chip;
    word[RSP_OPORT_LSB +: 2] = port;
    word[RSP_ERR_BIT] = err;
    word[RSP_EPOCH_LSB +: 2] = epoch;
    return word;
  endfunction

  // address map

  function automatic logic [19:0] make_addr(int owner, int index);
    int low;
    int high;
    low = index & ((1 << reg_stripe) - 1);
    high = index >> reg_stripe;
    return 20'((high << (reg_stripe + 4)) | ((owner & 15) << reg_stripe) | low);
  endfunction

  function automatic int owner_of(logic [19:0] addr);
    return (int'(addr) >> reg_stripe) & 15;
  endfunction

  function automatic int index_of(logic [19:0] addr);
    int low;
    int high;
    low = int'(addr) & ((1 << reg_stripe) - 1);
    high = int'(addr) >> (reg_stripe + 4);
    return ((high << reg_stripe) | low) & 'hFFFF;
  endfunction

  function automatic bit index_error(int index);
    if (TILES == 8) return (index >> 13) != 0;
    return (index / TILES) >= 1024;
  endfunction

  function automatic int word_index(int tile, int bank, int row);
    if (TILES == 8) return tile | (bank << 3) | (row << 5);
    return ((row << 2) | bank) * TILES + tile;
  endfunction

  function automatic int remote_chip();
    int chip;
    do chip = urange(0, 15); while (chip == reg_chip);
    return chip;
  endfunction

  function automatic int chip_on_lane(int lane);
    int chip;
    for (int tries = 0; tries < 200; tries++) begin
      chip = urange(0, 15);
      if (chip != reg_chip && ((reg_route >> chip) & 1) == lane) return chip;
    end
    fail($sformatf("bench: no chip routed to lane %0d", lane));
    return remote_chip();
  endfunction

  // step-ordered memory

  function automatic state_t apply_write(state_t state, write_t write);
    for (int b = 0; b < 8; b++) begin
      if (write.mask[b]) begin
        if (write.poison) begin
          state.value[8*b +: 8] = 8'h00;
          state.known[b] = 1'b0;
        end else begin
          state.value[8*b +: 8] = write.data[8*b +: 8];
          state.known[b] = 1'b1;
        end
      end
    end
    return state;
  endfunction

  // all orders of one step's writes that keep each source's own order
  function automatic void interleave_group(int pinned);
    write_t runs [int][$];
    int length [6];
    int radix [6];
    int total;
    int position;
    int next;
    bit found;
    state_t state;
    state_t table_set [int][$];
    foreach (work_group[i]) runs[work_group[i].source].push_back(work_group[i]);
    total = 1;
    /*verilator unroll_disable*/
    for (int s = 0; s < 6; s++) begin
      length[s] = runs[s].size();
      radix[s] = total;
      total = total * (length[s] + 1);
    end
    if (total > 50000) begin
      fail("bench: too many writes of one step on one word");
      return;
    end
    table_set[0] = work_states;
    for (int code = 0; code < total; code++) begin
      if (!table_set.exists(code)) continue;
      /*verilator unroll_disable*/
      for (int s = 0; s < 6; s++) begin
        position = (code / radix[s]) % (length[s] + 1);
        if (position < length[s]) begin
          next = code + radix[s];
          foreach (table_set[code][k]) begin
            state = apply_write(table_set[code][k], runs[s][position]);
            found = 0;
            foreach (table_set[next][m]) if (table_set[next][m] == state) found = 1;
            if (!found) table_set[next].push_back(state);
          end
        end
      end
    end
    work_states.delete();
    for (int code = 0; code < total; code++) begin
      if (!table_set.exists(code)) continue;
      if (pinned < 0) begin
        if (code != total - 1) continue;
      end else begin
        position = (code / radix[pinned]) % (length[pinned] + 1);
        if (position != length[pinned]) continue;
      end
      foreach (table_set[code][k]) begin
        found = 0;
        foreach (work_states[m]) if (work_states[m] == table_set[code][k]) found = 1;
        if (!found) work_states.push_back(table_set[code][k]);
      end
    end
  endfunction

  function automatic void word_outcomes(int index, int step, int source, int seq, bit final_state);
    int steps [$];
    int value;
    bit placed;
    state_t base;
    base.value = base_value[index];
    base.known = base_known[index];
    work_states.delete();
    work_states.push_back(base);
    foreach (wlog[index][i]) begin
      value = wlog[index][i].step;
      if (!final_state && value >= step) continue;
      placed = 0;
      foreach (steps[k]) if (steps[k] == value) placed = 1;
      if (!placed) steps.push_back(value);
    end
    steps.sort();

    // lower steps complete in any order per step, then the read's own step with its source's earlier writes
    if (!final_state) steps.push_back(step);
    foreach (steps[k]) begin
      work_group.delete();
      foreach (wlog[index][i]) begin
        if (wlog[index][i].step != steps[k]) continue;
        if (!final_state && steps[k] == step && wlog[index][i].source == source && wlog[index][i].seq > seq) continue;
        work_group.push_back(wlog[index][i]);
      end
      interleave_group(!final_state && steps[k] == step ? source : -1);
    end
  endfunction

  function automatic bit data_matches(logic [63:0] data);
    logic [63:0] keep;
    foreach (work_states[k]) begin
      for (int b = 0; b < 8; b++) keep[8*b +: 8] = {8{work_states[k].known[b]}};
      if ((data & keep) == (work_states[k].value & keep)) return 1;
    end
    return 0;
  endfunction

  function automatic string describe_states();
    string text;
    text = "";
    foreach (work_states[k]) begin
      if (k < 4) text = {text, $sformatf(" %016h/%02h", work_states[k].value, work_states[k].known)};
    end
    return text;
  endfunction

  // writes accepted after the last settle point may be lost by a core reset
  function automatic void collapse_memory();
    logic [63:0] value;
    logic [7:0] known;
    for (int index = 0; index < WORDS; index++) begin
      if (wlog[index].size() == 0) continue;
      foreach (wlog[index][i]) if (wlog[index][i].seq > settle_seq) wlog[index][i].poison = 1;
      word_outcomes(index, 0, 0, 0, 1);
      value = work_states[0].value;
      known = work_states[0].known;
      foreach (work_states[k]) begin
        for (int b = 0; b < 8; b++) begin
          if (!work_states[k].known[b] || work_states[k].value[8*b +: 8] != value[8*b +: 8]) known[b] = 0;
        end
      end
      for (int b = 0; b < 8; b++) if (!known[b]) value[8*b +: 8] = 8'h00;
      base_value[index] = value;
      base_known[index] = known;
      wlog[index].delete();
    end
  endfunction

  function automatic void barrier_check(int step, int source, string where);
    for (int k = 0; k < 6; k++) begin
      if (((reg_mask >> k) & 1) == 0) continue;
      if (!floor_valid[k] || floor_step[k] < step)
        fail($sformatf("%s: step %0d read of source %0d returned before source %0d passed it (at %0d%s)",
                       where, step, source, k, floor_step[k], floor_valid[k] ? "" : ", invalid"));
    end
  endfunction

  read_t check_entries [$];
  logic [63:0] check_data [$];
  int check_port [$];
  int check_key [$];

  function automatic void queue_data_check(read_t entry, logic [63:0] data, int port, int key);
    check_entries.push_back(entry);
    check_data.push_back(data);
    check_port.push_back(port);
    check_key.push_back(key);
  endfunction

  // port 0 to 3 is a slot-write port, 4 and 5 a link reply lane
  function automatic void check_read_data();
    read_t entry;
    while (check_entries.size() > 0) begin
      entry = check_entries.pop_front();
      word_outcomes(entry.index, entry.step, entry.source, entry.seq, 0);
      if (work_states.size() > 1) ambiguous_reads++;
      if (!data_matches(check_data[0]))
        fail($sformatf("%s%0d %h: word %0d step %0d source %0d read %016h, expected one of%s",
                       check_port[0] < 4 ? "sw" : "ltx", check_port[0] % 4, check_key[0], entry.index, entry.step,
                       entry.source, check_data[0], describe_states()));
      void'(check_data.pop_front());
      void'(check_port.pop_front());
      void'(check_key.pop_front());
    end
  endfunction

  // round robin

  function automatic void note_grant(int destination, read_t entry);
    if (!grant_log_on) return;
    grant_destination.push_back(destination);
    case (entry.kind)
      KIND_LOCAL: grant_source.push_back(entry.index % TILES);
      KIND_REMOTE: grant_source.push_back(TILES + entry.lane);
      default: grant_source.push_back(TILES + 2);
    endcase
    grant_cycle.push_back(cycle);
  endfunction

  function automatic void clear_grants();
    grant_destination.delete();
    grant_source.delete();
    grant_cycle.delete();
  endfunction

  // Every grant must go to the first source after the last one granted that has replies still to come and is
  // known to request, from its rotation_start cycle or, with -1, from its own first grant. Returns how many
  // grants of source watched (any source with -1) were made while another source was known to request.
  function automatic int check_rotation(int destination, int watched, string label);
    int source [$];
    int seen [$];
    int first [TILES + 3];
    int left [TILES + 3];
    int distance;
    int candidate;
    int contended;
    bit other;
    for (int s = 0; s < TILES + 3; s++) begin
      first[s] = -1;
      left[s] = 0;
    end
    foreach (grant_destination[i]) begin
      if (grant_destination[i] != destination) continue;
      if (first[grant_source[i]] < 0) first[grant_source[i]] = source.size();
      left[grant_source[i]]++;
      source.push_back(grant_source[i]);
      seen.push_back(grant_cycle[i]);
    end
    contended = 0;
    if (source.size() > 0) left[source[0]]--;
    for (int k = 1; k < source.size(); k++) begin
      distance = (source[k] - source[k - 1] - 1 + TILES + 3) % (TILES + 3);
      other = 0;
      for (int step = 0; step < TILES + 3; step++) begin
        candidate = (source[k - 1] + 1 + step) % (TILES + 3);
        if (left[candidate] == 0 || candidate == source[k]) continue;
        if (rotation_start[candidate] >= 0 ? seen[k] < rotation_start[candidate] : first[candidate] >= k) continue;
        other = 1;
        if (step < distance) begin
          fail($sformatf("%s: grant %0d went to source %0d after source %0d, passing source %0d", label, k,
                         source[k], source[k - 1], candidate));
          break;
        end
      end
      if (other && (watched < 0 || source[k] == watched)) contended++;
      left[source[k]]--;
    end
    if (verbose) begin
      $display("%s: %0d grants, %0d of the watched ones contended", label, source.size(), contended);
      foreach (source[k]) $write("%0d@%0d ", source[k], seen[k]);
      $display("");
    end
    return contended;
  endfunction

  // request acceptance

  function automatic int sw_key(int port, int slot);
    return (port << 12) | slot;
  endfunction

  function automatic int link_key(int chip, int port, int slot);
    return (1 << 24) | (chip << 14) | (port << 12) | slot;
  endfunction

  function automatic void add_pending(int key, read_t entry);
    if (pending.exists(key)) fail($sformatf("bench: key %h already pending", key));
    pending[key] = entry;
  endfunction

  function automatic void expect_error_reply(logic [111:0] word, int source, int step);
    read_t entry;
    int chip;
    int port;
    int slot;
    chip = int'(word[OCHIP_LSB +: 4]);
    port = int'(word[OPORT_LSB +: 2]);
    slot = int'(word[PAYLOAD_LSB +: 12]);
    entry = '{kind: KIND_ERROR, index: 0, step: step, source: source, seq: seq_counter, accept_cycle: cycle,
              lane: (reg_route >> chip) & 1, epoch: word[PAYLOAD_LSB + 12 +: 2], answered: 0, data: 0, err: 1};
    if (chip == reg_chip) add_pending(sw_key(port, slot), entry);
    else add_pending(link_key(chip, port, slot), entry);
  endfunction

  // With spread_limit set, a source presents its next item only while that keeps it within spread_limit steps
  // of every other enabled source's last item taken, so the contract holds for the steps actually sent.
  function automatic bit within_spread(int source);
    if (spread_limit == 0 || src_q[source].size() == 0) return 1;
    for (int k = 0; k < 6; k++) begin
      if (k == source || ((reg_mask >> k) & 1) == 0 || !floor_valid[k]) continue;
      if (src_q[source][0].step > floor_step[k] + spread_limit) return 0;
    end
    return 1;
  endfunction

  function automatic void on_accept(int source, item_t item);
    logic [111:0] word;
    logic [1:0] op;
    logic [19:0] addr;
    int owner;
    int index;
    int lane;
    int chip;
    int port;
    int slot;
    read_t entry;
    write_t write;
    item_t forward;
    word = item.word;
    op = word[OP_LSB +: 2];
    if (txn_log) $display("TXN acc %0d %0d %h", cycle, source, word);
    if (floor_valid[source] && item.step < floor_step[source])
      fail($sformatf("bench: source %0d stepped back", source));
    floor_valid[source] = 1;
    floor_step[source] = item.step;
    accepted_total++;
    progress++;
    accepted_source[source]++;
    if (cycle > window_start && cycle <= window_end) window_count++;
    seq_counter++;
    if (op == OP_MARK) return;
    if (source < 4) begin
      word[OCHIP_LSB +: 4] = 4'(reg_chip);
      word[OPORT_LSB +: 2] = 2'(source);
      if (op == OP_READ) word[PAYLOAD_LSB + 12 +: 2] = 2'(reg_epoch);
    end
    addr = word[ADDR_LSB +: 20];
    owner = owner_of(addr);
    index = index_of(addr);
    chip = int'(word[OCHIP_LSB +: 4]);
    port = int'(word[OPORT_LSB +: 2]);
    slot = int'(word[PAYLOAD_LSB +: 12]);
    if (owner != reg_chip) begin
      if (source < 4) begin
        lane = (reg_route >> owner) & 1;
        forward.word = word;
        forward.step = item.step;
        fwd_q[4 * lane + source].push_back(forward);
        if (op == OP_READ) begin
          entry = '{kind: KIND_REMOTE, index: 0, step: item.step, source: source, seq: seq_counter,
                    accept_cycle: cycle, lane: lane, epoch: 2'(reg_epoch), answered: 0, data: 0, err: 0};
          add_pending(sw_key(source, slot), entry);
        end
      end else begin
        exp_misroute = counter_inc(exp_misroute);
        if (op == OP_READ) expect_error_reply(word, source, item.step);
      end
      return;
    end
    if (index_error(index)) begin
      exp_decode = counter_inc(exp_decode);
      if (op == OP_READ) expect_error_reply(word, source, item.step);
      return;
    end
    if (op == OP_READ) begin
      entry = '{kind: KIND_LOCAL, index: index, step: item.step, source: source, seq: seq_counter,
                accept_cycle: cycle, lane: (reg_route >> chip) & 1, epoch: word[PAYLOAD_LSB + 12 +: 2],
                answered: 0, data: 0, err: 0};
      if (chip == reg_chip) add_pending(sw_key(port, slot), entry);
      else add_pending(link_key(chip, port, slot), entry);
      return;
    end
    write.step = item.step;
    write.source = source;
    write.seq = seq_counter;
    write.poison = 0;
    write.mask = op == OP_WRITE ? 8'hFF : word[MASK_LSB +: 8];
    write.data = word[PAYLOAD_LSB +: 64];
    wlog[index].push_back(write);
  endfunction

  // slot-write ports

  function automatic void on_slot_write(int port);
    int key;
    read_t entry;
    progress++;
    if (txn_log) $display("TXN sw %0d %0d %h %h %0d", cycle, port, sw_slot[port], sw_data[port], sw_err[port]);
    key = sw_key(port, int'(sw_slot[port]));
    if (!pending.exists(key)) begin
      fail($sformatf("sw%0d: write to slot %h that has no read outstanding (data %h err %0d)", port, sw_slot[port],
                     sw_data[port], sw_err[port]));
      return;
    end
    entry = pending[key];
    pending.delete(key);
    slot_busy[port][sw_slot[port]] = 0;
    note_grant(port, entry);
    case (entry.kind)
      KIND_LOCAL: begin
        if (sw_err[port] !== 1'b0) fail($sformatf("sw%0d slot %h: err set on a local read", port, sw_slot[port]));
        barrier_check(entry.step, entry.source, $sformatf("sw%0d", port));
        queue_data_check(entry, sw_data[port], port, int'(sw_slot[port]));
        if (latency_probe) begin
          if (cycle - entry.accept_cycle > latency_max) latency_max = cycle - entry.accept_cycle;
          if (cycle - entry.accept_cycle < latency_min) latency_min = cycle - entry.accept_cycle;
          latency_count++;
        end
      end
      KIND_REMOTE: begin
        if (!entry.answered) fail($sformatf("sw%0d slot %h: remote read written before its reply arrived",
                                            port, sw_slot[port]));
        else if (sw_data[port] !== entry.data || sw_err[port] !== entry.err)
          fail($sformatf("sw%0d slot %h: remote reply %h/%0d, expected %h/%0d", port, sw_slot[port], sw_data[port],
                         sw_err[port], entry.data, entry.err));
      end
      default: begin
        if (sw_err[port] !== 1'b1 || sw_data[port] !== 64'd0)
          fail($sformatf("sw%0d slot %h: expected an error reply, got %h/%0d", port, sw_slot[port], sw_data[port],
                         sw_err[port]));
      end
    endcase
  endfunction

  // link transmit far ends

  function automatic void on_link_request(int lane);
    logic [111:0] word;
    item_t expected;
    int step;
    int sent;
    int port;
    string kind;
    reply_item_t reply;
    word = treq_data[lane];
    step = int'(word[STEP_LSB +: 12]);
    if (txn_log) $display("TXN ltxq %0d %0d %h", cycle, lane, word);
    // the far end takes nothing while ltxN_up is low, so the request stays owed to it
    if (!up_seen[lane]) begin
      fail($sformatf("ltx%0d: request %h while the link is down", lane, word));
      return;
    end
    if (far_req_got[lane] >= far_req_given[lane]) fail($sformatf("ltx%0d: request sent without a credit", lane));
    if (far_req[lane].size() >= far_depth) fail($sformatf("ltx%0d: far request buffer overrun", lane));
    far_req_got[lane]++;
    progress++;
    far_req[lane].push_back(word);

    // The step is compared in the bench's own count, because a request that waited can leave more than 2,047
    // steps below the cluster ports' last steps. A marker is counted on from the lane's last step, and a lane's
    // first marker from the least of the cluster requests still in the block and the other lane's last step.
    port = int'(word[OPORT_LSB +: 2]);
    if (word[OP_LSB +: 2] != OP_MARK && fwd_q[4 * lane + port].size() > 0) sent = fwd_q[4 * lane + port][0].step;
    else if (lane_last_valid[lane]) sent = lane_last_step[lane] + sdiff(step, lane_last12[lane]);
    else sent = first_lane_step(lane, step);
    lane_last_step[lane] = sent;
    for (int k = 0; k < 4; k++) begin
      if (((reg_mask >> k) & 1) == 0) continue;
      if (!floor_valid[k] || floor_step[k] < sent)
        fail($sformatf("ltx%0d: step %0d sent before pc%0d passed it", lane, step, k));
    end

    // a cluster request still in the block keeps every lane at or below its step
    kind = word[OP_LSB +: 2] == OP_MARK ? "MARK" : "request";
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) begin
        foreach (fwd_q[4 * l + p][i]) begin
          if (fwd_q[4 * l + p][i].step < sent) begin
            fail($sformatf("ltx%0d: %s %0d sent while pc%0d's request of step %0d for ltx%0d waits in the block", lane,
                           kind, step, p, fwd_q[4 * l + p][i].step % 4096, l));
            break;
          end
        end
      end
    end
    if (word[OP_LSB +: 2] == OP_MARK) begin
      lane_marks[lane]++;
      if (word != make_request(OP_MARK, step, 0, 0, 0, 0, 0))
        fail($sformatf("ltx%0d: marker with fields other than step set: %h", lane, word));
      if (lane_last_valid[lane] && sdiff(step, lane_last12[lane]) <= 0)
        fail($sformatf("ltx%0d: marker %0d not above the last step sent %0d", lane, step, lane_last12[lane]));
    end else begin
      lane_requests[lane]++;
      lane_order[lane].push_back(port);
      if (lane_last_valid[lane] && sdiff(step, lane_last12[lane]) < 0)
        fail($sformatf("ltx%0d: request step %0d below the last step sent %0d", lane, step, lane_last12[lane]));
      if (fwd_q[4 * lane + port].size() == 0) begin
        fail($sformatf("ltx%0d: unexpected request %h", lane, word));
      end else begin
        expected = fwd_q[4 * lane + port].pop_front();
        if (word !== expected.word) fail($sformatf("ltx%0d: request %h, expected %h", lane, word, expected.word));
      end
    end
    lane_last12[lane] = step;
    lane_last_valid[lane] = 1;
  endfunction

  function automatic void on_link_reply(int lane);
    logic [84:0] word;
    int key;
    read_t entry;
    int chip;
    word = trsp_data[lane];
    chip = int'(word[RSP_OCHIP_LSB +: 4]);
    if (txn_log) $display("TXN ltxr %0d %0d %h", cycle, lane, word);
    if (!up_seen[lane]) begin
      fail($sformatf("ltx%0d: reply %h while the link is down", lane, word));
      return;
    end
    if (far_rsp_got[lane] >= far_rsp_given[lane]) fail($sformatf("ltx%0d: reply sent without a credit", lane));
    if (far_rsp[lane].size() >= far_depth) fail($sformatf("ltx%0d: far reply buffer overrun", lane));
    far_rsp_got[lane]++;
    progress++;
    far_rsp[lane].push_back(word);
    key = link_key(chip, int'(word[RSP_OPORT_LSB +: 2]), int'(word[RSP_SLOT_LSB +: 12]));
    if (!pending.exists(key)) begin
      fail($sformatf("ltx%0d: reply %h matches no outstanding link read", lane, word));
      return;
    end
    entry = pending[key];
    pending.delete(key);
    link_busy.delete(key);
    note_grant(4 + lane, entry);
    if (entry.lane != lane) fail($sformatf("ltx%0d: reply for chip %0d on the wrong lane", lane, chip));
    if (word[RSP_EPOCH_LSB +: 2] !== entry.epoch)
      fail($sformatf("ltx%0d: reply epoch %0d, expected %0d", lane, word[RSP_EPOCH_LSB +: 2], entry.epoch));
    if (entry.kind == KIND_LOCAL) begin
      if (word[RSP_ERR_BIT] !== 1'b0) fail($sformatf("ltx%0d: err set on a local read", lane));
      barrier_check(entry.step, entry.source, $sformatf("ltx%0d", lane));
      queue_data_check(entry, word[RSP_DATA_LSB +: 64], 4 + lane, key);
      if (latency_probe && cycle - entry.accept_cycle > link_latency_max)
        link_latency_max = cycle - entry.accept_cycle;
    end else begin
      if (word[RSP_ERR_BIT] !== 1'b1 || word[RSP_DATA_LSB +: 64] !== 64'd0)
        fail($sformatf("ltx%0d: expected an error reply, got %h", lane, word));
    end
  endfunction

  function automatic void far_end_drain(int lane);
    logic [111:0] word;
    reply_item_t reply;
    logic err;
    bit go;
    go = far_req[lane].size() > 0 && ($urandom % 100) < far_rate[lane];
    if (far_hold[lane]) go = far_req[lane].size() > 0 && far_release[lane] > 0;
    if (go) begin
      if (far_hold[lane]) far_release[lane]--;
      word = far_req[lane].pop_front();
      far_req_owed[lane]++;
      if (word[OP_LSB +: 2] == OP_READ) begin
        err = ($urandom % 100) < err_reply_share;
        reply.word = make_reply(err ? 64'd0 : random64(), word[PAYLOAD_LSB +: 12], word[OCHIP_LSB +: 4],
                                word[OPORT_LSB +: 2], err, word[PAYLOAD_LSB + 12 +: 2]);
        reply.release_cycle = cycle + urange(1, 20);
        if (far_reply_hold[lane]) held_replies[lane].push_back(reply);
        else lrsp_q[lane].push_back(reply);
      end
    end
    if (far_rsp[lane].size() > 0 && !far_rsp_hold[lane] && ($urandom % 100) < far_rate[lane]) begin
      void'(far_rsp[lane].pop_front());
      far_rsp_owed[lane]++;
    end
  endfunction

  // a cluster READ that the far end discards when ltxN_up falls is never answered
  function automatic void drop_remote_read(logic [111:0] word);
    int key;
    if (word[OP_LSB +: 2] != OP_READ) return;
    key = sw_key(int'(word[OPORT_LSB +: 2]), int'(word[PAYLOAD_LSB +: 12]));
    if (!pending.exists(key) || pending[key].kind != KIND_REMOTE || pending[key].answered) return;
    pending.delete(key);
    slot_busy[key >> 12][key & 'hFFF] = 0;
  endfunction

  function automatic void on_accept_reply(int lane);
    logic [84:0] word;
    int key;
    progress++;
    word = lrsp_data[lane];
    if (txn_log) $display("TXN lrxr %0d %0d %h", cycle, lane, word);
    if (int'(word[RSP_OCHIP_LSB +: 4]) != reg_chip) begin
      exp_misroute = counter_inc(exp_misroute);
      return;
    end
    if (int'(word[RSP_EPOCH_LSB +: 2]) != reg_epoch) begin
      exp_stale = counter_inc(exp_stale);
      if (stale_log_on) stale_cycles.push_back(cycle);
      return;
    end
    key = sw_key(int'(word[RSP_OPORT_LSB +: 2]), int'(word[RSP_SLOT_LSB +: 12]));
    if (!pending.exists(key) || pending[key].kind != KIND_REMOTE || pending[key].answered) begin
      fail($sformatf("bench: link reply %h has no remote read waiting", word));
      return;
    end
    pending[key].answered = 1;
    pending[key].data = word[RSP_DATA_LSB +: 64];
    pending[key].err = word[RSP_ERR_BIT];
  endfunction

  // quiet outputs while the core is in reset or not enabled

  function automatic void check_quiet();
    bit in_reset;
    bit disabled;
    in_reset = core_reset_edges >= 2;
    disabled = !enable_requested && (cycle - disable_cycle) > 24;
    if (!in_reset && !disabled) return;
    for (int j = 0; j < 6; j++) if (src_ready[j] !== 1'b0) fail($sformatf("source %0d ready while %s", j,
                                                                        in_reset ? "in reset" : "disabled"));
    for (int n = 0; n < 4; n++) if (sw_valid[n] !== 1'b0) fail($sformatf("sw%0d valid while quiet", n));
    for (int l = 0; l < 2; l++) begin
      if (treq_valid[l] !== 1'b0 || trsp_valid[l] !== 1'b0) fail($sformatf("ltx%0d valid while quiet", l));
      if (tx_up[l] !== 1'b0) fail($sformatf("ltx%0d_up while quiet", l));
      if (in_reset && lrsp_ready[l] !== 1'b0) fail($sformatf("lrx%0d_rsp_ready in reset", l));
    end
  endfunction

  // core clock monitor and drivers
  always @(posedge core_clk) begin
    bit accepted [6];
    bit reply_taken [2];
    bit pulse;
    item_t taken;
    logic [383:0] trace_next;

    cycle = cycle + 1;
    if (max_cycles > 0 && cycle > max_cycles) begin
      fail("watchdog: run exceeded its cycle limit");
      finish_bench();
    end
    if (!core_rst_n) core_reset_edges = core_reset_edges + 1;
    else core_reset_edges = 0;

    // trace passes through two stages, reset or not
    if (trace_edges >= 3 && trace_out !== trace_ring[(trace_edges - 3) % 4])
      fail($sformatf("trace_out differs from trace_in of 2 cycles earlier"));
    for (int w = 0; w < 12; w++) trace_next[32*w +: 32] = $urandom;
    trace_ring[trace_edges % 4] = trace_next;
    trace_in <= trace_next;
    trace_edges = trace_edges + 1;

    // The ports do not show when the core domain takes a register write, so the bench places it at the
    // third core_clk edge after the bus side raises its request, one ahb_hclk cycle after the address phase.
    if (measure_enable && enable_request_time > 0 && enable_edge < 0 && $realtime > enable_request_time) begin
      enable_edges++;
      if (enable_edges == 3) enable_edge = cycle;
    end
    if (measure_enable) begin
      for (int j = 0; j < 6; j++) if (ready_first[j] < 0 && src_ready[j] === 1'b1) ready_first[j] = cycle;
      for (int l = 0; l < 2; l++) if (up_first[l] < 0 && tx_up[l] === 1'b1) up_first[l] = cycle;
    end

    if (watch_first) begin
      for (int j = 0; j < 6; j++) begin
        if (first_taken[j] >= 0 && ready_back[j] < 0 && src_ready[j] === 1'b1) ready_back[j] = cycle;
        if (first_taken[j] < 0 && src_valid[j] && src_ready[j] === 1'b1) first_taken[j] = cycle;
      end
    end

    expand_commands();
    for (int j = 0; j < 6; j++) accepted[j] = 0;
    for (int l = 0; l < 2; l++) reply_taken[l] = 0;
    if (checks_on) begin
      // values seen here are those before the edge, so a flop cleared by this edge still shows high
      if (core_reset_edges == 1) check_reset_outputs("first core_clk edge of a core reset");
      check_quiet();
      for (int n = 0; n < 4; n++) if (sw_valid[n] === 1'b1) on_slot_write(n);
      for (int l = 0; l < 2; l++) begin
        if (up_seen[l] && tx_up[l] !== 1'b1) begin
          foreach (far_req[l][i]) drop_remote_read(far_req[l][i]);
          far_req[l].delete();
          far_rsp[l].delete();
          far_req_owed[l] = 0;
          far_rsp_owed[l] = 0;
        end
        if (!up_seen[l] && tx_up[l] === 1'b1) begin
          far_req_owed[l] = far_depth - far_req[l].size();
          far_rsp_owed[l] = far_depth - far_rsp[l].size();
          far_req_given[l] = 0;
          far_req_got[l] = 0;
          far_rsp_given[l] = 0;
          far_rsp_got[l] = 0;
        end
        up_seen[l] = tx_up[l] === 1'b1;
        if (up_seen[l]) far_end_drain(l);
        if (treq_valid[l] === 1'b1) on_link_request(l);
        if (trsp_valid[l] === 1'b1) on_link_reply(l);
      end
      check_read_data();
      for (int j = 0; j < 6; j++) begin
        if (src_valid[j] && src_ready[j] === 1'b1) begin
          accepted[j] = 1;
          if (src_q[j].size() == 0) begin
            fail("bench: acceptance with an empty source queue");
          end else begin
            taken = src_q[j].pop_front();
            on_accept(j, taken);
          end
        end
      end
      for (int l = 0; l < 2; l++) begin
        if (lrsp_valid[l] && lrsp_ready[l] === 1'b1) begin
          reply_taken[l] = 1;
          on_accept_reply(l);
          void'(lrsp_q[l].pop_front());
        end
      end
    end

    // next cycle's inputs
    for (int j = 0; j < 6; j++) begin
      bit held;
      held = src_valid[j] && !accepted[j];
      if (src_pause) held = 0;
      if (held) begin
        src_valid[j] <= 1'b1;
      end else if (!src_pause && src_q[j].size() > 0 && within_spread(j) &&
                   int'($urandom % 100) < src_rate[j]) begin
        src_valid[j] <= 1'b1;
        src_data[j] <= src_q[j][0].word;
      end else begin
        src_valid[j] <= 1'b0;
        src_data[j] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int l = 0; l < 2; l++) begin
      bit held;
      held = lrsp_valid[l] && !reply_taken[l] && !src_pause;
      if (held) begin
        lrsp_valid[l] <= 1'b1;
      end else if (links_open && !src_pause && lrsp_q[l].size() > 0 && lrsp_q[l][0].release_cycle <= cycle &&
                   int'($urandom % 100) < lrsp_rate) begin
        lrsp_valid[l] <= 1'b1;
        lrsp_data[l] <= lrsp_q[l][0].word;
      end else begin
        // the word is not a reply while valid is low, so it carries noise
        lrsp_valid[l] <= 1'b0;
        lrsp_data[l] <= {$urandom, $urandom, $urandom};
      end
      pulse = up_seen[l] && !far_credit_hold[l] && far_req_owed[l] > 0 &&
              far_req_given[l] - far_req_got[l] + far_req[l].size() < far_req_entries[l];
      if (pulse) begin
        far_req_owed[l]--;
        far_req_given[l]++;
      end
      treq_credit[l] <= pulse;
      pulse = up_seen[l] && !far_credit_hold[l] && far_rsp_owed[l] > 0 &&
              far_rsp_given[l] - far_rsp_got[l] + far_rsp[l].size() < far_rsp_entries[l];
      if (pulse) begin
        far_rsp_owed[l]--;
        far_rsp_given[l]++;
      end
      trsp_credit[l] <= pulse;
    end
  end

  // ahb_hreadyout low from the first ahb_hclk edge in reset to the third edge after release
  int ahb_reset_edges = 0;
  int ahb_release_edges = 1000;

  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      if (ahb_reset_edges > 0 && ahb_hreadyout !== 1'b0) fail("ahb_hreadyout high while ahb_hresetn is low");
      ahb_reset_edges++;
      ahb_release_edges = 0;
    end else begin
      ahb_reset_edges = 0;
      ahb_release_edges++;
      if (ahb_release_edges <= 3 && ahb_hreadyout !== 1'b0)
        fail($sformatf("ahb_hreadyout high at ahb_hclk edge %0d after ahb_hresetn rose", ahb_release_edges));
    end
  end

  // AHB master

  int ahb_count;
  logic ahb_wr [32];
  logic [11:0] ahb_ad [32];
  logic [31:0] ahb_wd [32];
  logic [31:0] ahb_rd [32];
  logic ahb_er [32];
  logic ahb_sel [32];
  logic [2:0] ahb_sz [32];
  int ahb_done_cycle [32];
  logic ahb_aborted;
  realtime ahb_accept_realtime;

  // the master drives shortly after each edge, from this process only
  localparam real AHB_DRIVE_DELAY = 0.2;

  function automatic void ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endfunction

  function automatic void ahb_address(int i);
    ahb_hsel = ahb_sel[i];
    ahb_haddr = ahb_ad[i];
    ahb_htrans = 2'b10;
    ahb_hwrite = ahb_wr[i];
    ahb_hsize = ahb_sz[i];
  endfunction

  function automatic void apply_shadow(int i);
    int value;
    value = int'(ahb_wd[i]);
    if (txn_log) $display("TXN reg %h %h", ahb_ad[i], ahb_wd[i]);
    case (int'(ahb_ad[i]))
      A_CTRL: begin
        reg_ctrl = value & 1;
        if (!reg_ctrl) begin
          enable_requested = 0;
          disable_cycle = cycle;
          links_open = 0;
        end else begin
          links_open = 1;
        end
      end
      A_CHIP_ID: reg_chip = value & 'hF;
      A_STRIPE: reg_stripe = value & 7;
      A_ROUTE: reg_route = value & 'hFFFF;
      A_SRC_MASK: enable_sources(value & 'h3F);
      A_EPOCH: reg_epoch = value & 3;
      A_DECODE_ERR: exp_decode = 0;
      A_MISROUTE: exp_misroute = 0;
      A_STALE: exp_stale = 0;
      default: ;
    endcase
  endfunction

  // A source enabled while running starts at W. A cluster port starts at the greatest of W and each lane's
  // last step, and is valid when any of them is.
  function automatic void enable_sources(int mask);
    int added;
    int least;
    bit valid;
    int reference;
    int lane_step;
    int start;
    bit start_valid;
    added = mask & ~reg_mask;
    valid = 1;
    least = 32'h7FFFFFFF;
    for (int k = 0; k < 6; k++) begin
      if (((reg_mask >> k) & 1) == 0) continue;
      if (!floor_valid[k]) valid = 0;
      else if (floor_step[k] < least) least = floor_step[k];
    end
    reference = valid ? least : top_step();
    for (int k = 0; k < 6; k++) begin
      if (((added >> k) & 1) == 0) continue;
      start_valid = valid;
      start = least;
      if (k < 4) begin
        for (int l = 0; l < 2; l++) begin
          if (!lane_last_valid[l]) continue;
          lane_step = reference + sdiff(lane_last12[l], reference);
          if (!start_valid || lane_step > start) start = lane_step;
          start_valid = 1;
        end
      end
      floor_valid[k] = start_valid;
      floor_step[k] = start;
    end
    reg_mask = mask;
  endfunction

  // Every call of a task is inlined by the simulator, so long tasks run in one process of their own and
  // their callers wait on a request count. This keeps the compiled bench small.
  int ahb_requests = 0;
  int ahb_served = 0;

  task automatic ahb_go();
    ahb_requests++;
    wait (ahb_served == ahb_requests);
  endtask

  always begin
    wait (ahb_requests != ahb_served);
    ahb_transfer();
    ahb_served++;
  end

  task automatic ahb_transfer();
    int data_index;
    int addr_index;
    int waits;
    bit first_error;
    bit present;
    data_index = -1;
    addr_index = 0;
    first_error = 0;
    waits = 0;
    ahb_aborted = 0;
    #(AHB_DRIVE_DELAY);
    ahb_address(0);
    while (data_index >= 0 || addr_index < ahb_count) begin
      @(posedge ahb_hclk);
      if (!ahb_hresetn) begin
        #(AHB_DRIVE_DELAY);
        ahb_idle();
        ahb_aborted = 1;
        return;
      end
      present = 0;
      if (ahb_hready === 1'b1) begin
        if (data_index >= 0) begin
          ahb_rd[data_index] = ahb_hrdata;
          ahb_er[data_index] = ahb_hresp;
          ahb_done_cycle[data_index] = cycle;
          if (ahb_sel[data_index]) begin
            if (ahb_hresp === 1'b1 && !first_error) fail("AHB ERROR response without its first cycle");
            if (ahb_hresp === 1'b0 && ahb_wr[data_index]) apply_shadow(data_index);
            if (ahb_hresp === 1'b0 && !ahb_wr[data_index] && txn_log)
              $display("TXN rd %h %h", ahb_ad[data_index], ahb_hrdata);
          end
        end
        first_error = 0;
        waits = 0;
        if (addr_index < ahb_count) begin
          data_index = addr_index;
          if (addr_index == 0) ahb_accept_realtime = $realtime;
          if (ahb_sel[data_index] && ahb_wr[data_index] && ahb_ad[data_index] == A_CTRL && ahb_wd[data_index][0]) begin
            enable_requested = 1;
            if (measure_enable) enable_request_time = $realtime + AHB_PERIOD;
          end

          // a source may leave W as soon as the write is under way, and joins it only once the write is done
          if (ahb_sel[data_index] && ahb_wr[data_index] && ahb_ad[data_index] == A_SRC_MASK) begin
            reg_mask = reg_mask & int'(ahb_wd[data_index]);
            if (txn_log) $display("TXN regstart %h %h", ahb_ad[data_index], ahb_wd[data_index]);
          end
          addr_index++;
        end else begin
          data_index = -1;
        end
        present = 1;
      end else begin
        if (ahb_hresp === 1'b1) first_error = 1;
        waits++;
        if (waits > 2000) begin
          fail("AHB transfer never completed");
          #(AHB_DRIVE_DELAY);
          ahb_idle();
          ahb_aborted = 1;
          return;
        end
      end
      if (present) begin
        #(AHB_DRIVE_DELAY);
        if (data_index >= 0) ahb_hwdata = ahb_wd[data_index];
        if (addr_index < ahb_count) ahb_address(addr_index);
        else ahb_idle();
      end
    end
  endtask

  task automatic reg_access(bit write, int addr, int data, output int value, output bit err);
    ahb_count = 1;
    ahb_wr[0] = write;
    ahb_ad[0] = 12'(addr);
    ahb_wd[0] = data;
    ahb_sel[0] = 1;
    ahb_sz[0] = 3'b010;
    ahb_go();
    value = int'(ahb_rd[0]);
    err = ahb_er[0] === 1'b1 || ahb_aborted;
  endtask

  task automatic reg_write(int addr, int data);
    int value;
    bit err;
    reg_access(1, addr, data, value, err);
    if (err) fail($sformatf("AHB write of %h to %h got ERROR", data, addr));
  endtask

  task automatic reg_write_retry(int addr, int data);
    int value;
    bit err;
    for (int tries = 0; tries < 400; tries++) begin
      reg_access(1, addr, data, value, err);
      if (!err) return;
    end
    fail($sformatf("AHB write to %h kept getting ERROR", addr));
  endtask

  task automatic reg_read(int addr, output int value);
    bit err;
    reg_access(0, addr, 0, value, err);
    if (err) fail($sformatf("AHB read of %h got ERROR", addr));
  endtask

  task automatic reg_expect(int addr, int expected);
    int value;
    reg_read(addr, value);
    if (value != expected) fail($sformatf("register %h reads %h, expected %h", addr, value, expected));
  endtask

  task automatic reg_expect_error(bit write, int addr);
    int value;
    bit err;
    reg_access(write, addr, 'h5A5A5A5A, value, err);
    if (!err) fail($sformatf("AHB %s of %h did not get ERROR", write ? "write" : "read", addr));
  endtask

  task automatic do_check_registers();
    reg_expect(A_CTRL, reg_ctrl);
    reg_expect(A_CHIP_ID, reg_chip);
    reg_expect(A_STRIPE, reg_stripe);
    reg_expect(A_ROUTE, reg_route);
    reg_expect(A_SRC_MASK, reg_mask);
    reg_expect(A_EPOCH, reg_epoch);
  endtask

  task automatic do_check_counters();
    reg_expect(A_DECODE_ERR, exp_decode);
    reg_expect(A_MISROUTE, exp_misroute);
    reg_expect(A_STALE, exp_stale);
  endtask

  // W and the lanes' last steps as the bench knows them, when every source is still
  task automatic do_check_status();
    int value;
    int least;
    bit valid;
    logic [31:0] lanes;
    valid = 1;
    least = 32'h7FFFFFFF;
    for (int k = 0; k < 6; k++) begin
      if (((reg_mask >> k) & 1) == 0) continue;
      if (!floor_valid[k]) valid = 0;
      else if (floor_step[k] < least) least = floor_step[k];
    end
    reg_read(A_STATUS, value);
    if (value[0] !== 1'b1) fail("STATUS: tiles not all up");
    if (value[1] !== valid) fail($sformatf("STATUS: W valid %0d, expected %0d", value[1], valid));
    if (valid && value[27:16] != 12'(least))
      fail($sformatf("STATUS: W %0d, expected %0d", value[27:16], least % 4096));
    lanes = '0;
    for (int l = 0; l < 2; l++) if (lane_last_valid[l]) lanes[16 * l +: 16] = 16'h8000 | 16'(lane_last12[l]);
    reg_read(A_LINK_STEP, value);
    if (value != lanes) fail($sformatf("LINK_STEP reads %h, expected %h", value, lanes));
  endtask

  // A source enabled while running must start where software would place it from STATUS and LINK_STEP, read
  // after the SRC_MASK write.
  task automatic do_check_start(int source);
    int value;
    logic [31:0] status;
    logic [31:0] lanes;
    bit valid;
    logic [11:0] start;
    reg_read(A_STATUS, value);
    status = value;
    reg_read(A_LINK_STEP, value);
    lanes = value;
    valid = status[1];
    start = status[27:16];
    if (source < 4) begin
      for (int l = 0; l < 2; l++) begin
        if (!lanes[16 * l + 15]) continue;
        if (!valid || sdiff(int'(lanes[16 * l +: 12]), int'(start)) > 0) start = lanes[16 * l +: 12];
        valid = 1;
      end
    end
    if (valid != floor_valid[source] || (valid && int'(start) != floor_step[source] % 4096))
      fail($sformatf("source %0d: STATUS and LINK_STEP give start %0d (valid %0d), expected %0d (valid %0d)", source,
                     start, valid, floor_step[source] % 4096, floor_valid[source]));
  endtask

  // register checks and configuration, served like the transfers
  localparam int JOB_REGISTERS = 0;
  localparam int JOB_COUNTERS = 1;
  localparam int JOB_STATUS = 2;
  localparam int JOB_CONFIGURE = 3;
  localparam int JOB_START = 4;

  int job_requests = 0;
  int job_served = 0;
  int job_kind;
  int job_arguments [5];

  task automatic run_job(int kind);
    job_kind = kind;
    job_requests++;
    wait (job_served == job_requests);
  endtask

  task automatic check_registers();
    run_job(JOB_REGISTERS);
  endtask

  task automatic check_counters();
    run_job(JOB_COUNTERS);
  endtask

  task automatic check_status();
    run_job(JOB_STATUS);
  endtask

  task automatic check_start(int source);
    job_arguments[0] = source;
    run_job(JOB_START);
  endtask

  task automatic configure(int chip, int stripe, int route, int epoch, int mask);
    job_arguments = '{chip, stripe, route, epoch, mask};
    run_job(JOB_CONFIGURE);
  endtask

  always begin
    wait (job_requests != job_served);
    case (job_kind)
      JOB_REGISTERS: do_check_registers();
      JOB_COUNTERS: do_check_counters();
      JOB_STATUS: do_check_status();
      JOB_START: do_check_start(job_arguments[0]);
      default: begin
        reg_write_retry(A_CHIP_ID, job_arguments[0]);
        reg_write_retry(A_STRIPE, job_arguments[1]);
        reg_write_retry(A_ROUTE, job_arguments[2]);
        reg_write_retry(A_EPOCH, job_arguments[3]);
        reg_write_retry(A_SRC_MASK, job_arguments[4]);
        reg_write_retry(A_CTRL, 1);
      end
    endcase
    job_served++;
  end

  // traffic helpers

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic command_t new_command(int kind, int source, int step);
    return '{kind, source, step, 20'd0, 8'd0, 64'd0, -1, -1, -1, 112'd0, 0, 0, 0, 0, 0, 0, 0};
  endfunction

  function automatic void queue_command(command_t command);
    if (command.kind != CMD_RANDOM && command.step > src_last_push[command.source])
      src_last_push[command.source] = command.step;
    commands.push_back(command);
  endfunction

  function automatic void request(int source, int kind, int step, logic [19:0] addr, logic [7:0] mask,
                                  logic [63:0] data);
    queue_command('{kind, source, step, addr, mask, data, -1, -1, -1, 112'd0, 0, 0, 0, 0, 0, 0, 0});
  endfunction

  function automatic void pc_read_slot(int port, int step, logic [19:0] addr, int slot);
    slot_busy[port][slot] = 1;
    queue_command('{OP_READ, port, step, addr, 8'd0, 64'd0, -1, -1, slot, 112'd0, 0, 0, 0, 0, 0, 0, 0});
  endfunction

  function automatic void pc_read(int port, int step, logic [19:0] addr);
    request(port, OP_READ, step, addr, 0, 0);
  endfunction

  function automatic void pc_write(int port, int step, logic [19:0] addr, logic [63:0] data);
    request(port, OP_WRITE, step, addr, 0, data);
  endfunction

  function automatic void pc_masked(int port, int step, logic [19:0] addr, logic [7:0] mask, logic [63:0] data);
    request(port, OP_WRITE_MASKED, step, addr, mask, data);
  endfunction

  function automatic void mark(int source, int step);
    request(source, OP_MARK, step, 0, 0, 0);
  endfunction

  function automatic void mark_all(int step);
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if ((reg_mask >> j) & 1) mark(j, step);
  endfunction

  function automatic void lrx_read_from(int link, int chip, int port, int step, logic [19:0] addr);
    queue_command('{OP_READ, 4 + link, step, addr, 8'd0, 64'd0, chip, port, -1, 112'd0, 0, 0, 0, 0, 0, 0, 0});
  endfunction

  function automatic void lrx_read(int link, int step, logic [19:0] addr);
    lrx_read_from(link, -1, -1, step, addr);
  endfunction

  // link read whose origin is this chip, so that its reply lands on a slot-write port
  function automatic void lrx_read_own(int link, int port, int step, logic [19:0] addr);
    lrx_read_from(link, -2, port, step, addr);
  endfunction

  function automatic void lrx_write(int link, int step, logic [19:0] addr, logic [63:0] data);
    request(4 + link, OP_WRITE, step, addr, 0, data);
  endfunction

  function automatic void lrx_masked(int link, int step, logic [19:0] addr, logic [7:0] mask, logic [63:0] data);
    request(4 + link, OP_WRITE_MASKED, step, addr, mask, data);
  endfunction

  function automatic void push_word(int source, logic [111:0] word, int step);
    queue_command('{CMD_WORD, source, step, 20'd0, 8'd0, 64'd0, -1, -1, -1, word, 0, 0, 0, 0, 0, 0, 0});
  endfunction

  // steps rise at random, no source more than a few steps ahead of the slowest
  task automatic random_traffic(int count, int pool, int p_read, int p_masked, int p_remote, int p_error, int p_mark);
    queue_command('{CMD_RANDOM, 0, 0, 20'd0, 8'd0, 64'd0, -1, -1, -1, 112'd0, count, pool, p_read, p_masked, p_remote,
                    p_error, p_mark});
    wait (commands.size() == 0);
    @(negedge core_clk);
  endtask

  // Requests are queued as commands and expanded into words at one place in the monitor, for the same reason.

  function automatic void push_item(int source, logic [111:0] word, int step);
    item_t item;
    if (step < item_last_step[source]) fail($sformatf("bench: source %0d stepped back to %0d", source, step));
    item_last_step[source] = step;
    if (step > src_last_push[source]) src_last_push[source] = step;
    item.word = word;
    item.step = step;
    src_q[source].push_back(item);
  endfunction

  function automatic int alloc_slot(int port);
    int slot;
    for (int tries = 0; tries < 4096; tries++) begin
      slot = next_slot[port];
      next_slot[port] = (next_slot[port] + 1) % 4096;
      if (!slot_busy[port][slot]) begin
        slot_busy[port][slot] = 1;
        return slot;
      end
    end
    fail("bench: out of slots");
    return 0;
  endfunction

  function automatic void emit(command_t command);
    logic [111:0] word;
    logic [7:0] mask;
    int source;
    int slot;
    int chip;
    int port;
    int key;
    source = command.source;
    mask = command.kind == OP_WRITE_MASKED ? command.mask : 8'h00;
    if (command.kind == CMD_WORD) begin
      word = command.word;
    end else if (command.kind == OP_MARK) begin
      word = make_request(OP_MARK, command.step, 0, 0, 0, 0, 0);
    end else if (command.kind == OP_READ && source < 4) begin
      slot = command.slot >= 0 ? command.slot : alloc_slot(source);
      slot_busy[source][slot] = 1;
      word = make_request(OP_READ, command.step, command.addr, 4'($urandom), 2'($urandom), 0,
                          64'(slot) | (64'($urandom % 4) << 12));
    end else if (command.kind == OP_READ && command.chip == -2) begin
      slot = alloc_slot(command.port);
      word = make_request(OP_READ, command.step, command.addr, 4'(reg_chip), 2'(command.port), 0,
                          64'(slot) | (64'(reg_epoch) << 12));
    end else if (command.kind == OP_READ) begin
      chip = command.chip < 0 ? remote_chip() : command.chip;
      port = command.port < 0 ? urange(0, 3) : command.port;
      do begin
        slot = urange(0, 4095);
        key = link_key(chip, port, slot);
      end while (link_busy.exists(key));
      link_busy[key] = 1;
      word = make_request(OP_READ, command.step, command.addr, 4'(chip), 2'(port), 0,
                          64'(slot) | (64'($urandom % 4) << 12));
    end else if (source < 4) begin
      word = make_request(2'(command.kind), command.step, command.addr, 4'($urandom), 2'($urandom), mask,
                          command.data);
    end else begin
      word = make_request(2'(command.kind), command.step, command.addr, 4'(remote_chip()), 2'($urandom), mask,
                          command.data);
    end
    push_item(source, word, command.step);
  endfunction

  function automatic int pool_index(int pool);
    return (urange(0, pool - 1) * 97 + 11) % WORDS;
  endfunction

  function automatic logic [7:0] random_mask();
    logic [7:0] mask;
    do mask = 8'($urandom); while (mask == 0);
    return mask;
  endfunction

  // With random_jump set, steps jump by up to random_jump and the sources spread up to 2,047 steps apart. Each
  // source then goes on from its own step of the batch before.
  int random_jump = 0;
  int spread_step [6];

  function automatic void random_batch(command_t batch);
    int step [6];
    int jump_share [6];
    int least;
    int roll;
    command_t command;
    for (int j = 0; j < 6; j++) step[j] = random_jump > 0 ? spread_step[j] : top_step();
    if (random_jump > 0) for (int j = 0; j < 6; j++) jump_share[j] = urange(0, 30);
    for (int n = 0; n < batch.count; n++) begin
      for (int j = 0; j < 6; j++) begin
        if (((reg_mask >> j) & 1) == 0) continue;
        least = 32'h7FFFFFFF;
        for (int k = 0; k < 6; k++) if (((reg_mask >> k) & 1) && step[k] < least) least = step[k];
        if (random_jump > 0) begin
          roll = urange(0, 99);
          if (roll < jump_share[j]) step[j] = step[j] + urange(2, random_jump);
          else if (roll < 25) step[j]++;
          if (step[j] > least + 2047) step[j] = least + 2047;
        end else if (urange(0, 99) < 12 && step[j] < least + 6) begin
          step[j]++;
        end
        command = new_command(OP_MARK, j, step[j]);
        if (urange(0, 99) >= batch.p_mark) begin
          roll = urange(0, 99);
          command.kind = roll < batch.p_read ? OP_READ : (roll < batch.p_read + batch.p_masked ? OP_WRITE_MASKED :
                                                          OP_WRITE);
          command.mask = random_mask();
          command.data = random64();
          roll = urange(0, 99);
          if (j < 4) begin
            if (roll < batch.p_error) command.addr = make_addr(reg_chip, urange(WORDS, 'hFFFF));
            else if (roll < batch.p_error + batch.p_remote) command.addr = make_addr(remote_chip(), urange(0, 'hFFFF));
            else command.addr = make_addr(reg_chip, pool_index(batch.pool));
          end else begin
            if (roll < batch.p_error / 2) command.addr = make_addr(remote_chip(), urange(0, 'hFFFF));
            else if (roll < batch.p_error) command.addr = make_addr(reg_chip, urange(WORDS, 'hFFFF));
            else command.addr = make_addr(reg_chip, pool_index(batch.pool));
          end
        end
        emit(command);
      end
    end
    for (int j = 0; j < 6; j++) spread_step[j] = step[j];
  endfunction

  function automatic void expand_commands();
    command_t command;
    while (commands.size() > 0) begin
      command = commands.pop_front();
      if (command.kind == CMD_RANDOM) random_batch(command);
      else emit(command);
    end
  endfunction

  function automatic int first_lane_step(int lane, int step);
    int least;
    least = top_step();
    foreach (fwd_q[key]) foreach (fwd_q[key][i]) if (fwd_q[key][i].step < least) least = fwd_q[key][i].step;
    if (lane_last_valid[1 - lane] && lane_last_step[1 - lane] < least) least = lane_last_step[1 - lane];
    return least + sdiff(step, least);
  endfunction

  function automatic int top_step();
    int top;
    top = 0;
    for (int j = 0; j < 6; j++) if (src_last_push[j] > top) top = src_last_push[j];
    return top;
  endfunction

  // the spread phase adds a batch as soon as any enabled source has sent all of its own
  function automatic bit sources_busy();
    for (int j = 0; j < 6; j++) if (((reg_mask >> j) & 1) && src_q[j].size() == 0) return 0;
    return 1;
  endfunction

  function automatic bit sources_empty();
    if (commands.size() > 0) return 0;
    for (int j = 0; j < 6; j++) if (src_q[j].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit forwards_empty();
    for (int l = 0; l < 2; l++)
      for (int p = 0; p < 4; p++) if (fwd_q[4 * l + p].size() > 0) return 0;
    return 1;
  endfunction

  function automatic bit links_idle();
    for (int l = 0; l < 2; l++) begin
      if (lrsp_q[l].size() > 0 || far_req[l].size() > 0 || far_rsp[l].size() > 0) return 0;
    end
    return 1;
  endfunction

  function automatic void report_pending();
    int shown;
    shown = 0;
    foreach (pending[key]) begin
      if (shown < 6)
        $display("  outstanding key %h kind %0d step %0d source %0d accepted at %0d", key, pending[key].kind,
                 pending[key].step, pending[key].source, pending[key].accept_cycle);
      shown++;
    end
    for (int j = 0; j < 6; j++)
      if (src_q[j].size() > 0) $display("  source %0d holds %0d requests", j, src_q[j].size());
  endfunction

  function automatic bit lane_marker_at(int lane, int step);
    return !up_seen[lane] || (lane_last_valid[lane] && lane_last12[lane] == step % 4096);
  endfunction

  // drains and idle waits, served like the transfers
  int settle_requests = 0;
  int settle_served = 0;
  bit settle_drain;
  string settle_label;

  task automatic wait_until_idle(string label);
    settle_label = label;
    settle_drain = 0;
    settle_requests++;
    wait (settle_served == settle_requests);
  endtask

  // every enabled source moves past all traffic, then each lane must carry that step as its last marker
  task automatic drain(string label);
    settle_label = label;
    settle_drain = 1;
    settle_requests++;
    wait (settle_served == settle_requests);
  endtask

  // the wait ends in failure once nothing has moved for STALL_LIMIT cycles
  task automatic settle_idle(string label);
    int waited;
    int seen;
    waited = 0;
    seen = progress;
    while (!(sources_empty() && pending.num() == 0 && forwards_empty() && links_idle())) begin
      @(posedge core_clk);
      waited++;
      if (progress != seen) begin
        seen = progress;
        waited = 0;
      end
      if (waited > STALL_LIMIT) begin
        fail($sformatf("%s: no progress, %0d reads outstanding, sources empty %0d, forwards empty %0d, links idle %0d",
                       label, pending.num(), sources_empty(), forwards_empty(), links_idle()));
        report_pending();
        finish_bench();
      end
    end
  endtask

  always begin
    int step;
    int waited;
    wait (settle_requests != settle_served);
    @(negedge core_clk);
    if (settle_drain) begin
      step = top_step() + 1;
      mark_all(step);
    end
    settle_idle(settle_label);
    if (settle_drain) begin
      if ((reg_mask & 'hF) == 'hF) begin
        waited = 0;
        while (!(lane_marker_at(0, step) && lane_marker_at(1, step))) begin
          @(posedge core_clk);
          waited++;
          if (waited > 200) begin
            fail($sformatf("%s: lanes did not send MARK(%0d), last steps %0d and %0d", settle_label, step % 4096,
                           lane_last12[0], lane_last12[1]));
            break;
          end
        end
      end
      wait_cycles(30);
      settle_seq = seq_counter;
      if (txn_log) $display("TXN settle");
      if (verbose) $display("drained after %s at cycle %0d", settle_label, cycle);
    end
    @(negedge core_clk);
    settle_served++;
  end

  // resets and configuration

  task automatic power_up();
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    wait_cycles(24);
    checks_on = 1;
    #0.21;
    ahb_hresetn = 1'b1;
    wait_cycles(6);
    #0.33;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  task automatic start(int chip, int stripe, int route, int epoch);
    power_up();
    configure(chip, stripe, route, epoch, 'h3F);
    wait_cycles(20);
  endtask

  // bench state that a core reset clears in the DUT
  function automatic void forget_core_state();
    if (txn_log) $display("TXN reset");
    foreach (pending[key]) begin
      if (key < (1 << 24)) slot_busy[key >> 12][key & 'hFFF] = 0;
    end
    pending.delete();
    link_busy.delete();
    for (int l = 0; l < 2; l++) begin
      for (int p = 0; p < 4; p++) fwd_q[4 * l + p].delete();
      lane_last_valid[l] = 0;
    end
    commands.delete();
    for (int j = 0; j < 6; j++) begin
      floor_valid[j] = 0;
      src_q[j].delete();
      src_last_push[j] = 0;
      item_last_step[j] = 0;
    end
    collapse_memory();
    reg_ctrl = 0;
    reg_chip = 0;
    reg_stripe = 0;
    reg_route = 0;
    reg_mask = 'h3F;
    reg_epoch = 0;
    exp_decode = 0;
    exp_misroute = 0;
    exp_stale = 0;
    enable_requested = 0;
    links_open = 0;
  endfunction

  // sources stop presenting a cycle before the reset, so that no transfer meets its asserting edge
  task automatic core_reset_begin();
    src_pause = 1;
    wait_cycles(2);
    #0.27;
    core_rst_n = 1'b0;
    wait_cycles(3);
    @(negedge core_clk);
    forget_core_state();
  endtask

  task automatic core_reset_end();
    @(posedge core_clk);
    #0.31;
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  // Reads sent back to back, two ahb_hclk cycles apart while they get ERROR, give the cycles from the end of
  // the core reset to the first one answered OKAY.
  task automatic poll_okay(int addr, output int cycles, output int value);
    cycles = -1;
    value = 0;
    /*verilator unroll_disable*/
    for (int round = 0; round < 10 && cycles < 0; round++) begin
      for (int i = 0; i < 16; i++) burst(i, 0, addr, 0, 1, 3'b010);
      ahb_count = 16;
      ahb_go();
      for (int i = 0; i < 16 && cycles < 0; i++) begin
        if (!ahb_er[i]) begin
          cycles = ahb_done_cycle[i] - core_release_cycle;
          value = int'(ahb_rd[i]);
        end
      end
    end
  endtask

  // core reset between directed cases, configured as the core_reset run is
  task automatic restart(int epoch, int mask);
    core_reset_begin();
    src_pause = 0;
    wait_cycles(10);
    core_reset_end();
    configure(6, 0, 'h9696, epoch, mask);
    wait_cycles(20);
  endtask

  function automatic void arm_enable_figures();
    measure_enable = 1;
    enable_request_time = 0;
    enable_edges = 0;
    enable_edge = -1;
    for (int j = 0; j < 6; j++) ready_first[j] = -1;
    for (int l = 0; l < 2; l++) up_first[l] = -1;
  endfunction

  function automatic void report_enable_figures();
    measure_enable = 0;
    if (enable_edge < 0 || ready_first[0] < 0 || up_first[0] < 0) begin
      fail("no ready or ltxN_up after the CTRL.enable write");
      return;
    end
    for (int j = 1; j < 6; j++)
      if (ready_first[j] != ready_first[0]) fail($sformatf("source %0d ready rose in cycle %0d, pc0 in %0d", j,
                                                           ready_first[j], ready_first[0]));
    if (up_first[1] != up_first[0]) fail("ltx0_up and ltx1_up rose in different cycles");
    if (ready_first[0] <= enable_edge) fail("request ports ready before CTRL.enable was written");
    $display("FIGURE enable_to_ready_cycles %0d", ready_first[0] - enable_edge);
    $display("FIGURE enable_to_link_up_cycles %0d", up_first[0] - enable_edge);
  endfunction

  // S2: each lane sends the sources' first marker after a reset, whatever its step
  task automatic expect_lane_marks(int step, string label);
    bit late;
    mark_all(step);
    late = 1;
    for (int n = 0; n < 100 && late; n++) begin
      @(posedge core_clk);
      if (lane_last_valid[0] && lane_last_valid[1] && lane_last12[0] == step % 4096 && lane_last12[1] == step % 4096)
        late = 0;
    end
    if (late) fail($sformatf("%s: lanes did not send MARK(%0d) first", label, step % 4096));
  endtask

  task automatic expect_forwarded(int index, string message);
    bit late;
    late = 1;
    for (int n = 0; n < 60 && late; n++) begin
      @(posedge core_clk);
      if (fwd_q[index].size() == 0 && sources_empty()) late = 0;
    end
    if (late) fail(message);
  endtask

  task automatic wait_links_up(string label);
    bit late;
    late = 1;
    for (int n = 0; n < 100 && late; n++) begin
      @(posedge core_clk);
      if (up_seen[0] && up_seen[1]) late = 0;
    end
    if (late) fail($sformatf("%s: ltxN_up did not rise after enable", label));
  endtask

  // link 0 comes up holding no credit, so its replies wait until far_credit_hold[0] is cleared
  task automatic restart_links_without_credit(string label);
    reg_write(A_CTRL, 0);
    wait_cycles(40);
    far_credit_hold[0] = 1;
    reg_write(A_CTRL, 1);
    wait_links_up(label);
  endtask

  function automatic void check_reset_outputs(string label);
    for (int j = 0; j < 6; j++) if (src_ready[j] !== 1'b0) fail($sformatf("%s: source %0d ready", label, j));
    for (int n = 0; n < 4; n++) if (sw_valid[n] !== 1'b0) fail($sformatf("%s: sw%0d valid", label, n));
    for (int l = 0; l < 2; l++) begin
      if (lrsp_ready[l] !== 1'b0) fail($sformatf("%s: lrx%0d_rsp_ready", label, l));
      if (treq_valid[l] !== 1'b0 || trsp_valid[l] !== 1'b0) fail($sformatf("%s: ltx%0d valid", label, l));
      if (tx_up[l] !== 1'b0) fail($sformatf("%s: ltx%0d_up", label, l));
    end
  endfunction

  // a reset check means something only if the ports were open when the reset began
  function automatic void expect_ports_ready(string label);
    for (int j = 0; j < 6; j++) if (src_ready[j] !== 1'b1) fail($sformatf("%s: source %0d not ready", label, j));
    for (int l = 0; l < 2; l++)
      if (lrsp_ready[l] !== 1'b1 || tx_up[l] !== 1'b1)
        fail($sformatf("%s: lrx%0d_rsp_ready or ltx%0d_up low", label, l, l));
  endfunction

  task automatic finish_bench();
    $display("run %s seed %0d: %0d cycles, %0d requests accepted, %0d reads with a free order", test_name, seed,
             cycle, accepted_total, ambiguous_reads);
    if (verbose) begin
      $display("accepted per source %0d %0d %0d %0d %0d %0d", accepted_source[0], accepted_source[1],
               accepted_source[2], accepted_source[3], accepted_source[4], accepted_source[5]);
      $display("ltx0 carried %0d requests and %0d markers, ltx1 %0d and %0d", lane_requests[0], lane_marks[0],
               lane_requests[1], lane_marks[1]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  task automatic inject_link_replies(int count);
    int lane;
    logic [3:0] chip;
    logic [1:0] epoch;
    reply_item_t reply;
    for (int n = 0; n < count; n++) begin
      lane = urange(0, 1);
      if (urange(0, 1)) begin
        chip = 4'(remote_chip());
        epoch = 2'(reg_epoch);
      end else begin
        chip = 4'(reg_chip);
        epoch = 2'(reg_epoch + urange(1, 3));
      end
      reply.word = make_reply(random64(), 12'(urange(0, 4095)), chip, 2'(urange(0, 3)), 1'(urange(0, 1)), epoch);
      reply.release_cycle = cycle + urange(0, 200);
      lrsp_q[lane].push_back(reply);
    end
  endtask

  function automatic void random_rates(int low);
    for (int j = 0; j < 6; j++) src_rate[j] = urange(low, 100);
    for (int l = 0; l < 2; l++) far_rate[l] = urange(low, 100);
    lrsp_rate = urange(low, 100);
  endfunction

  function automatic void full_rates();
    for (int j = 0; j < 6; j++) src_rate[j] = 100;
    for (int l = 0; l < 2; l++) far_rate[l] = 100;
    lrsp_rate = 100;
  endfunction

  function automatic void burst(int i, bit write, int addr, int data, bit select, logic [2:0] size);
    ahb_wr[i] = write;
    ahb_ad[i] = 12'(addr);
    ahb_wd[i] = data;
    ahb_sel[i] = select;
    ahb_sz[i] = size;
  endfunction

  // hops of at most 1500 steps keep every live step within range of the others
  task automatic advance_to(int target);
    int next;
    while (top_step() < target) begin
      next = top_step() + 1500 < target ? top_step() + 1500 : target;
      mark_all(next);
      wait_until_idle("advance");
    end
  endtask

  // Loops of the test sequences are kept rolled, because each unrolled call would be inlined in full.

  // one unloaded local read, measured alone
  task automatic first_read_latency(int port, int step, int index, output int cycles);
    latency_min = 1000000;
    latency_max = 0;
    latency_count = 0;
    latency_probe = 1;
    pc_read(port, step, make_addr(reg_chip, index));
    wait_cycles(40);
    latency_probe = 0;
    if (latency_count != 1) fail($sformatf("latency: pc%0d's first read not measured", port));
    cycles = latency_max;
    latency_min = 1000000;
    latency_max = 0;
    latency_count = 0;
  endtask

  // latency: unloaded local reads on every cluster port, one at a time
  task automatic test_latency();
    int step;
    int index;
    int after_reset;
    int after_start;
    int after_busy;
    int after_link_start;
    int cycles;
    max_cycles = 5000;
    start(2, 3, 'h5A3C, 1);
    step = 10;

    // first items after the core reset: pc2 and pc3 at edge e, lrx0 at e + 2, then pc1 and lrx1
    watch_first = 1;
    @(negedge core_clk);
    mark(2, step);
    mark(3, step);
    @(negedge core_clk);
    @(negedge core_clk);
    mark(4, step);
    wait_cycles(30);
    watch_first = 0;
    if (first_taken[3] != first_taken[2] || first_taken[4] != first_taken[2] + 2)
      fail($sformatf("bench: first items taken at edges %0d, %0d and %0d", first_taken[2], first_taken[3],
                     first_taken[4]));
    $display("FIGURE first_item_ready_edges %0d", ready_back[4] - first_taken[2]);
    if (ready_back[4] < 0 || ready_back[4] - first_taken[2] > 11)
      fail($sformatf("lrx0's ready back %0d edges after the first items, limit 11", ready_back[4] - first_taken[2]));
    if (ready_back[2] != first_taken[2] + 2)
      fail($sformatf("pc2's ready back %0d edges after its first MARK", ready_back[2] - first_taken[2]));
    mark(1, step);
    mark(5, step);

    // a source's first read after the core reset, the other sources having sent
    wait_cycles(80);
    first_read_latency(0, step, word_index(3, 1, 17), after_reset);

    // each source's first read after SRC_MASK starts it while running
    after_start = 0;
    after_link_start = 0;
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) begin
      reg_write(A_SRC_MASK, 'h3F & ~(1 << j));
      step = step + 10;
      mark_all(step);
      wait_cycles(40);
      reg_write(A_SRC_MASK, 'h3F);
      check_start(j);
      if (!floor_valid[j] || floor_step[j] != step) fail($sformatf("bench: source %0d start step %0d", j, floor_step[j]));
      wait_cycles(20);
      if (j < 4) begin
        first_read_latency(j, step, word_index(3, 2, 18 + j), cycles);
        if (cycles > after_start) after_start = cycles;
      end else begin
        link_latency_max = 0;
        latency_probe = 1;
        lrx_read(j - 4, step, make_addr(reg_chip, word_index(5, 1, 30 + j)));
        wait_cycles(40);
        latency_probe = 0;
        if (link_latency_max == 0) fail($sformatf("latency: lrx%0d's first read not measured", j - 4));
        if (link_latency_max > after_link_start) after_link_start = link_latency_max;
        link_latency_max = 0;
      end
    end

    // the same after a start of pc1, with every other source taking a MARK in the READ's cycle
    reg_write(A_SRC_MASK, 'h3D);
    step = step + 10;
    mark_all(step);
    wait_cycles(40);
    reg_write(A_SRC_MASK, 'h3F);
    check_start(1);
    if (!floor_valid[1] || floor_step[1] != step) fail($sformatf("bench: pc1 start step %0d", floor_step[1]));
    wait_cycles(20);
    @(negedge core_clk);
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != 1) mark(j, step);
    first_read_latency(1, step, word_index(3, 3, 19), after_busy);

    mark_all(step);
    wait_cycles(40);
    latency_probe = 1;
    /*verilator unroll_disable*/
    for (int p = 0; p < 4; p++) begin
      /*verilator unroll_disable*/
      for (int t = 0; t < 2; t++) begin
        index = word_index(2 * p + t, t + p % 2, 3 + p);
        pc_write(p, step, make_addr(reg_chip, index), random64());
        wait_cycles(20);
        pc_read(p, step, make_addr(reg_chip, index));
        wait_cycles(30);
      end
    end
    lrx_read(0, step, make_addr(reg_chip, word_index(5, 2, 9)));
    wait_cycles(30);
    lrx_read(1, step, make_addr(reg_chip, word_index(6, 1, 9)));
    wait_cycles(30);
    latency_probe = 0;
    if (latency_count != 8) fail($sformatf("latency: %0d of 8 reads measured", latency_count));
    $display("FIGURE read_latency_cycles %0d", latency_max);
    $display("FIGURE link_read_latency_cycles %0d", link_latency_max);
    if (latency_min != latency_max) $display("note: unloaded read latency ranged from %0d to %0d cycles", latency_min,
                                             latency_max);
    if (latency_max > 12) fail($sformatf("local read latency %0d cycles, limit 12", latency_max));
    $display("FIGURE first_read_latency_cycles %0d", after_reset > after_start ? after_reset : after_start);
    if (after_reset > latency_max)
      fail($sformatf("pc0's first read after the core reset took %0d cycles, a later read %0d", after_reset,
                     latency_max));
    if (after_start > latency_max)
      fail($sformatf("a cluster port's first read after its start took %0d cycles, a later read %0d", after_start,
                     latency_max));
    if (after_link_start > link_latency_max)
      fail($sformatf("a link port's first read after its start took %0d cycles, a later one %0d", after_link_start,
                     link_latency_max));
    $display("FIGURE first_read_busy_latency_cycles %0d", after_busy);
    if (after_busy > 12) fail($sformatf("pc1's first read beside five MARKs took %0d cycles, limit 12", after_busy));

    // remote read, a read of an unwritten word and a written one from another port
    pc_read(2, step, make_addr(remote_chip(), 77));
    pc_read(3, step, make_addr(reg_chip, word_index(7, 3, 200)));
    mark_all(step + 1);
    pc_read(1, step + 1, make_addr(reg_chip, word_index(0, 0, 3)));
    drain("latency");
    check_counters();
    check_status();
  endtask

  // sustained workload: six sources offering a read or full write every cycle
  task automatic test_workload();
    int per_source;
    int step;
    int rate;
    logic [19:0] addr;
    max_cycles = 10000;
    per_source = 2500;
    start(1, 2, 'hA5A5, 0);
    full_rates();
    /*verilator unroll_disable*/
    for (int n = 0; n < per_source; n++) begin
      step = 100 + n / 64;
      /*verilator unroll_disable*/
      for (int j = 0; j < 6; j++) begin
        addr = make_addr(reg_chip, urange(0, WORDS - 1));
        if ($urandom % 2) request(j, OP_READ, step, addr, 0, 0);
        else request(j, OP_WRITE, step, addr, 0, random64());
      end
    end
    while (accepted_total == 0) @(posedge core_clk);
    window_start = cycle + 300;
    window_end = window_start + 2000;
    while (cycle <= window_end) @(posedge core_clk);
    rate = window_count * 1000 / 2000;
    $display("FIGURE req_per_kcycle %0d", rate);
    if (rate < 5400) fail($sformatf("workload: %0d requests per 1000 cycles, goal 5400", rate));
    drain("workload");
    check_counters();
    check_status();
    $display("FIGURE cycles %0d", cycle);
  endtask

  // masked-write hazards on one tile, queued behind W and released together
  task automatic masked_scenarios(int tile, int step, int row);
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] z;
    logic [19:0] u;
    logic [19:0] v;
    logic [19:0] q;
    logic [19:0] f;
    logic [19:0] g;
    x = make_addr(reg_chip, word_index(tile, 0, row));
    y = make_addr(reg_chip, word_index(tile, 1, row));
    z = make_addr(reg_chip, word_index(tile, 2, row));
    u = make_addr(reg_chip, word_index(tile, 3, row));
    v = make_addr(reg_chip, word_index(tile, 3, row + 1));
    q = make_addr(reg_chip, word_index(tile, 0, row + 1));
    f = make_addr(reg_chip, word_index(tile, 1, row + 1));
    g = make_addr(reg_chip, word_index(tile, 2, row + 1));

    // back-to-back masked writes, then a read
    pc_write(0, step, x, random64());
    pc_masked(0, step, x, 8'h01, random64());
    pc_masked(0, step, x, 8'h02, random64());
    pc_masked(0, step, x, 8'h01, random64());
    pc_masked(0, step, x, 8'hF0, random64());
    pc_read(0, step, x);

    // read right after a masked write takes the forward
    pc_masked(1, step, y, 8'h3C, random64());
    pc_read(1, step, y);
    pc_masked(1, step, y, 8'hC3, random64());
    pc_read(1, step, y);

    // full write right after a masked write cancels its write-back
    pc_write(2, step, z, random64());
    pc_masked(2, step, z, 8'h0F, random64());
    pc_write(2, step, z, random64());
    pc_read(2, step, z);
    pc_masked(2, step, z, 8'hFF, random64());
    pc_read(2, step, z);

    // two words of one bank
    pc_masked(3, step, u, 8'h81, random64());
    pc_masked(3, step, v, 8'h18, random64());
    pc_read(3, step, u);
    pc_read(3, step, v);
    pc_masked(3, step, u, 8'h7E, random64());
    pc_read(3, step, u);

    // link port masked writes
    lrx_masked(0, step, q, 8'h55, random64());
    lrx_masked(0, step, q, 8'hAA, random64());
    lrx_read(0, step, q);

    // across sources and steps
    pc_masked(0, step, f, 8'h0F, random64());
    pc_read(1, step + 1, f);
    pc_write(2, step + 1, f, random64());
    pc_read(3, step + 2, f);

    // same step, two sources, overlapping bytes: either order
    pc_masked(0, step, g, 8'h0F, random64());
    lrx_masked(0, step, g, 8'h3C, random64());
    pc_read(2, step + 1, g);
  endtask

  task automatic test_masked();
    int step;
    max_cycles = 8000;
    start(7, 1, 'h0F0F, 2);
    step = 20;
    mark_all(step);
    wait_cycles(30);
    /*verilator unroll_disable*/
    for (int round = 0; round < 2; round++) begin
      /*verilator unroll_disable*/
      for (int tile = 0; tile < TILES; tile++) begin
        masked_scenarios(tile, step + 1, 4 * round + 2 * tile);
        /*verilator unroll_disable*/
        for (int j = 0; j < 5; j++) mark(j, step + 3);
        if (round == 0) begin
          wait_cycles(40);
          mark(5, step + 3);
        end else begin
          mark(5, step + 3);
          wait_cycles(urange(0, 6));
        end
        step = step + 3;
      end
    end
    drain("masked queued");

    // random mix on sixteen words
    random_rates(50);
    random_traffic(150, 16, 35, 50, 0, 0, 3);
    drain("masked random");
    full_rates();
    check_counters();
    check_status();
  endtask

  // one hop of the board network: two chips' ordered streams merged into lrx0 by step, with markers
  item_t chip_stream [int][$];
  int chip_arrival [int][$];

  function automatic bit chip_head_request(int c);
    return chip_stream[c].size() > 0 && chip_arrival[c][0] <= cycle &&
           chip_stream[c][0].word[OP_LSB +: 2] != OP_MARK;
  endfunction

  // a chip's later items lie at or above its last marker and at or above its waiting request
  function automatic int chip_bound(int c, int floor);
    if (chip_head_request(c) && chip_stream[c][0].step > floor) return chip_stream[c][0].step;
    return floor;
  endfunction

  task automatic network_merge(int first_step);
    int started;
    int floor [2];
    int last_out;
    int least;
    bit moved;
    item_t item;
    floor[0] = first_step;
    floor[1] = first_step;
    last_out = first_step;
    started = cycle;
    while (chip_stream[0].size() > 0 || chip_stream[1].size() > 0) begin
      @(posedge core_clk);
      if (cycle - started > 4000) begin
        fail("bench: network model stalled");
        break;
      end
      /*verilator unroll_disable*/
      for (int c = 0; c < 2; c++) begin
        while (chip_stream[c].size() > 0 && chip_arrival[c][0] <= cycle &&
               chip_stream[c][0].word[OP_LSB +: 2] == OP_MARK) begin
          item = chip_stream[c].pop_front();
          void'(chip_arrival[c].pop_front());
          floor[c] = item.step;
        end
      end
      do begin
        moved = 0;
        /*verilator unroll_disable*/
        for (int c = 0; c < 2; c++) begin
          if (chip_head_request(c) && chip_stream[c][0].step <= chip_bound(1 - c, floor[1 - c])) begin
            item = chip_stream[c].pop_front();
            void'(chip_arrival[c].pop_front());
            floor[c] = item.step;
            push_word(4, item.word, item.step);
            if (item.step > last_out) last_out = item.step;
            moved = 1;
          end
        end
      end while (moved);
      least = chip_bound(0, floor[0]) < chip_bound(1, floor[1]) ? chip_bound(0, floor[0]) : chip_bound(1, floor[1]);
      if (least > last_out) begin
        mark(4, least);
        last_out = least;
      end
    end
  endtask

  task automatic chip_item(int chip_number, logic [111:0] word, int step, int arrival);
    item_t item;
    item.word = word;
    item.step = step;
    chip_stream[chip_number].push_back(item);
    chip_arrival[chip_number].push_back(arrival);
  endtask

  function automatic void pick_request(int source, bit write, int step, logic [19:0] addr);
    if (write && source < 4) pc_write(source, step, addr, random64());
    else if (write) lrx_write(source - 4, step, addr, random64());
    else if (source < 4) pc_read(source, step, addr);
    else lrx_read(source - 4, step, addr);
  endfunction

  // Queue granted holds a write of step low - 1 and then one more entry, queue waiting holds one entry, and holder
  // keeps W below them until both queues are loaded. W then rises past all three at once, so the pick grants the
  // write and in the next cycle orders granted's second entry against waiting's head from the registered compare.
  task automatic pick_case(int granted, int waiting, int holder, bit granted_low, bit write_low, int pattern, int gap,
                           logic [19:0] x);
    int low;
    int high;
    int step;
    low = top_step() + 2;
    low = low + ((pattern - low) % 64 + 64) % 64;
    high = low + gap;
    pick_request(granted, 1, low - 1, x);
    step = granted_low ? low : high;
    pick_request(granted, (step == low) == write_low, step, x);
    step = granted_low ? high : low;
    pick_request(waiting, (step == low) == write_low, step, x);
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != holder) mark(j, high + 1);
    wait_cycles(6);
    mark(holder, high + 1);
    wait_cycles(4);
  endtask

  task automatic test_order();
    int s;
    int t;
    int chip_a;
    int chip_b;
    int slot;
    int key;
    logic [19:0] x;
    logic [19:0] y;
    logic [19:0] z;
    logic [19:0] r;
    bit late;
    int number;
    int holder;
    bit low_first;
    bit write_first;
    int pattern;
    int gap;
    max_cycles = 20000;
    start(5, 2, 'h3C3C, 1);

    // a lagging cluster port holds the barrier for a lower-step write
    s = 50;
    mark_all(s);
    x = make_addr(reg_chip, word_index(1, 2, 7));
    y = make_addr(reg_chip, word_index(4, 1, 9));
    wait_cycles(20);
    lrx_write(1, s + 1, x, random64());
    pc_read(0, s + 2, x);
    pc_read(0, s + 2, y);
    pc_write(1, s + 2, x, random64());
    pc_read(2, s + 3, x);
    pc_read(2, s + 3, y);
    lrx_read(0, s + 2, y);
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != 3) mark(j, s + 4);
    wait_cycles(80);
    if (pending.num() != 5) fail($sformatf("order: %0d of 5 reads outstanding while pc3 lags", pending.num()));
    pc_write(3, s, y, random64());
    mark(3, s + 4);
    drain("order lagging port");

    // a remote chip's lower-step write that arrives late
    s = top_step();
    z = make_addr(reg_chip, word_index(6, 0, 30));
    src_rate[4] = 15;
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != 4) mark(j, s + 2);
    pc_read(1, s + 2, z);
    pc_read(2, s + 2, z);
    lrx_write(0, s + 1, z, random64());
    lrx_masked(0, s + 1, z, 8'h0F, random64());
    mark(4, s + 2);
    drain("order late link write");
    src_rate[4] = 100;

    // R1: one receive port fed by two chips with interleaved markers
    s = top_step();
    chip_a = chip_on_lane(0);
    chip_b = chip_on_lane(1);
    r = make_addr(reg_chip, word_index(3, 3, 40));
    pc_read(0, s + 3, r);
    pc_read(3, s + 2, r);
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != 4) mark(j, s + 3);
    chip_item(0, make_request(OP_WRITE, s + 1, make_addr(reg_chip, word_index(2, 1, 41)), 4'(chip_a), 2'd1, 0,
                              random64()), s + 1, cycle + 5);
    chip_item(0, make_request(OP_MARK, s + 3, 0, 0, 0, 0, 0), s + 3, cycle + 10);
    chip_item(1, make_request(OP_MARK, s + 1, 0, 0, 0, 0, 0), s + 1, cycle + 12);
    chip_item(1, make_request(OP_WRITE, s + 2, r, 4'(chip_b), 2'd2, 0, random64()), s + 2, cycle + 90);
    chip_item(1, make_request(OP_MARK, s + 3, 0, 0, 0, 0, 0), s + 3, cycle + 130);
    fork
      network_merge(s);
      begin
        wait_cycles(80);
        if (pending.num() != 2) fail("order: read returned before its link port's marker passed its step");
      end
    join
    mark(4, s + 3);
    drain("order two chips");

    // R1: random streams of two chips merged onto lrx0
    s = top_step();
    /*verilator unroll_disable*/
    for (int c = 0; c < 2; c++) begin
      t = s;
      /*verilator unroll_disable*/
      for (int n = 0; n < 40; n++) begin
        if (urange(0, 3) == 0 && t < s + 13) t++;
        if (urange(0, 4) == 0) chip_item(c, make_request(OP_MARK, t, 0, 0, 0, 0, 0), t, cycle + 4 * n + urange(0, 40));
        else chip_item(c, make_request(urange(0, 1) ? OP_WRITE : OP_WRITE_MASKED, t,
                                       make_addr(reg_chip, pool_index(12)), 4'(c == 0 ? chip_a : chip_b),
                                       2'(urange(0, 3)), random_mask(), random64()), t, cycle + 4 * n + urange(0, 40));
      end
      chip_item(c, make_request(OP_MARK, s + 14, 0, 0, 0, 0, 0), s + 14, cycle + 200);
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 40; n++) begin
      t = s + n / 3;
      pc_read(n % 4, t, make_addr(reg_chip, pool_index(12)));
      if (n % 5 == 0) pc_write((n + 1) % 4, t, make_addr(reg_chip, pool_index(12)), random64());
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) if (j != 4) mark(j, s + 14);
    network_merge(s);
    drain("order merged chips");

    // S1: a remote request waiting at its port counts at its own step
    s = top_step();
    pc_write(0, s, make_addr(reg_chip, word_index(0, 0, 50)), random64());
    pc_write(0, s + 1, make_addr(chip_on_lane(0), 123), random64());
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, s + 1);
    late = 1;
    for (int n = 0; n < 60 && late; n++) begin
      @(posedge core_clk);
      if (fwd_q[0].size() == 0 && sources_empty()) late = 0;
    end
    if (late) fail("order: a remote request waiting at pc0 was not sent at its step");
    drain("order waiting request");

    // S1: a local write then a remote write from pc0, the only cluster port, with no other traffic
    reg_write(A_SRC_MASK, 'h31);
    s = top_step();
    pc_write(0, s + 1, make_addr(reg_chip, word_index(1, 0, 51)), random64());
    pc_write(0, s + 2, make_addr(chip_on_lane(0), 124), random64());
    expect_forwarded(0, "order: pc0's remote write behind its local write was not sent");
    drain("order pc0 alone");
    reg_write(A_SRC_MASK, 'h3F);

    // S2: steps across the wrap from 4095 to 0
    advance_to(4093);
    random_rates(60);
    random_traffic(60, 24, 40, 20, 10, 0, 5);
    drain("order wrap");
    check_status();

    // a high step
    advance_to(7090);

    // R7: a link port enabled while the others run, at a high step
    reg_write(A_SRC_MASK, 'h1F);
    random_traffic(60, 24, 40, 20, 10, 0, 5);
    drain("order lrx1 off");
    s = top_step();
    reg_write(A_SRC_MASK, 'h3F);
    if (!floor_valid[5] || floor_step[5] != s) fail("bench: lrx1 start step");
    check_start(5);
    y = make_addr(reg_chip, word_index(5, 2, 60));
    pc_read(0, s + 1, y);
    /*verilator unroll_disable*/
    for (int j = 1; j < 5; j++) mark(j, s + 2);
    wait_cycles(60);
    if (pending.num() != 1) fail("order: read passed a source enabled below its step");
    push_word(5, make_request(OP_WRITE, s, y, 4'(chip_b), 2'd0, 0, random64()), s);
    mark(5, s + 2);
    random_traffic(80, 24, 40, 20, 10, 0, 5);
    drain("order lrx1 on");

    // R7: a cluster port enabled while the others run
    reg_write(A_SRC_MASK, 'h3D);
    random_traffic(40, 24, 40, 20, 10, 0, 5);
    drain("order pc1 off");
    reg_write(A_SRC_MASK, 'h3F);
    random_traffic(60, 24, 40, 20, 10, 0, 5);
    drain("order pc1 on");
    full_rates();

    // pick order stress on tile 0, every ordered pair of sources
    // The first four cases per pair have a gap of 1. The granted queue takes the lower step (at 0 in a block of 64
    // steps) and then the higher one (at 41 in the same block), with the write below the read and then above it, so
    // a flip of any bit of the granted queue's second step reverses at least one of them. The other twelve take gaps
    // of 2^k for k up to 5, with bit k of the lower step clear and then set.
    number = 0;
    /*verilator unroll_disable*/
    for (int granted = 0; granted < 6; granted++) begin
      /*verilator unroll_disable*/
      for (int waiting = 0; waiting < 6; waiting++) begin
        if (waiting == granted) continue;
        holder = waiting;
        do holder = (holder + 1) % 6; while (holder == granted || holder == waiting);
        /*verilator unroll_disable*/
        for (int c = 0; c < 16; c++) begin
          if (c < 4) begin
            low_first = c % 2 == 0;
            write_first = c < 2;
            pattern = low_first ? 0 : 40;
            gap = 1;
          end else begin
            low_first = 1;
            write_first = ((c - 4) / 2 + c + number / 16) % 2 == 0;
            pattern = c % 2 == 0 ? 'h3F & ~(1 << ((c - 4) / 2)) : (1 << ((c - 4) / 2)) | 1;
            gap = 1 << ((c - 4) / 2);
          end
          pick_case(granted, waiting, holder, low_first, write_first, pattern, gap,
                    make_addr(reg_chip, word_index(0, number % 4, 128 + (number / 4) % 128)));
          number++;
        end
      end
    end
    drain("order pick pairs");
    check_counters();
    check_status();
  endtask

  // R2: the lane's last credit goes with a step's last request while W_c rises
  task automatic marker_credit_case(int lane, int delay);
    int s;
    int chip;
    int occupancy;
    int waited;
    drain("marker setup");
    while (far_req_owed[lane] > 0) @(posedge core_clk);
    wait_cycles(4);
    s = top_step();
    chip = chip_on_lane(lane);
    far_hold[lane] = 1;
    far_release[lane] = 0;
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, s + 1);
    pc_write(0, s + 1, make_addr(chip, urange(0, 'hFFFF)), random64());
    wait_cycles(20);
    while (far_req[lane].size() < FAR_DEPTH - 1) begin
      occupancy = far_req[lane].size();
      pc_write(0, s + 1, make_addr(chip, urange(0, 'hFFFF)), random64());
      waited = 0;
      while (far_req[lane].size() == occupancy && waited < 60) begin
        @(posedge core_clk);
        waited++;
      end
      if (waited >= 60) begin
        fail("marker case: lane stopped before its credits ran out");
        break;
      end
    end
    wait_cycles(6);
    pc_write(0, s + 1, make_addr(chip, urange(0, 'hFFFF)), random64());
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, s + 2);
    wait_cycles(delay);
    mark(0, s + 2);
    wait_cycles(40);
    if (far_req[lane].size() != FAR_DEPTH)
      fail($sformatf("marker case: far buffer holds %0d, expected %0d", far_req[lane].size(), FAR_DEPTH));
    if (lane_last12[lane] != (s + 1) % 4096) fail("marker case: last item is not the step's last request");
    far_release[lane] = 1;
    waited = 0;
    while (lane_last12[lane] != (s + 2) % 4096 && waited < 30) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 30) fail($sformatf("ltx%0d: MARK(%0d) not sent after the credit returned (delay %0d)", lane,
                                     (s + 2) % 4096, delay));
    far_hold[lane] = 0;
  endtask

  // R2: ltx0's only credit goes with MARK(s), and MARK(s+1) must leave once a credit returns
  task automatic marker_only_credit_case();
    int s;
    int waited;
    drain("marker setup");
    while (far_req_owed[0] > 0) @(posedge core_clk);
    wait_cycles(4);
    far_hold[0] = 1;
    far_release[0] = 0;
    s = top_step();
    /*verilator unroll_disable*/
    for (int n = 1; n < FAR_DEPTH; n++) begin
      mark_all(s + n);
      waited = 0;
      while (lane_last12[0] != (s + n) % 4096 && waited < 40) begin
        @(posedge core_clk);
        waited++;
      end
    end
    s = s + FAR_DEPTH;
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, s);
    pc_write(0, s, make_addr(reg_chip, word_index(2, 3, 70)), random64());
    wait_cycles(30);
    if (far_req[0].size() != FAR_DEPTH || lane_last12[0] != s % 4096)
      fail($sformatf("R2 case: far end holds %0d words up to step %0d, expected %0d up to %0d", far_req[0].size(),
                     lane_last12[0], FAR_DEPTH, s % 4096));
    mark_all(s + 1);
    wait_cycles(40);
    far_release[0] = 1;
    waited = 0;
    while (lane_last12[0] != (s + 1) % 4096 && waited < 30) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 30) fail($sformatf("ltx0: MARK(%0d) lost after the last credit went with MARK(%0d)", (s + 1) % 4096,
                                     s % 4096));
    far_hold[0] = 0;
  endtask

  task automatic test_link();
    int s;
    int chip;
    bit late;
    int count;
    int total;
    int rotation_tiles [5];
    logic [19:0] addr;
    max_cycles = 12000;
    start(3, 4, 'h3A5C, 2);
    err_reply_share = 10;

    // mixed local and remote traffic against slow far ends
    random_rates(40);
    random_traffic(220, 32, 40, 15, 45, 0, 4);
    drain("link random");
    full_rates();

    // R2 on both lanes, several alignments
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 4; delay++) marker_credit_case(0, delay);
    /*verilator unroll_disable*/
    for (int delay = 0; delay < 2; delay++) marker_credit_case(1, delay);
    marker_only_credit_case();
    drain("link markers");

    // S3: pc1 enabled with W = s and W_c = s+1, after both lanes sent MARK(s+1)
    reg_write(A_SRC_MASK, 'h3D);
    s = top_step();
    chip = chip_on_lane(0);
    pc_write(0, s + 1, make_addr(reg_chip, word_index(3, 1, 71)), random64());
    lrx_read(0, s, make_addr(reg_chip, word_index(4, 2, 71)));
    mark(2, s + 1);
    mark(3, s + 1);
    mark(5, s + 1);
    late = 1;
    for (int n = 0; n < 100 && late; n++) begin
      @(posedge core_clk);
      if (lane_last12[0] == (s + 1) % 4096 && lane_last12[1] == (s + 1) % 4096 && pending.num() == 0) late = 0;
    end
    if (late) fail("link: lanes did not mark step s+1 while lrx0 was at s");
    check_status();
    reg_write(A_SRC_MASK, 'h3F);
    if (!floor_valid[1] || floor_step[1] != s + 1) fail("bench: pc1 start step");
    check_start(1);
    pc_write(0, s + 1, make_addr(chip, 323), random64());
    expect_forwarded(0, "link: pc0's write at the lanes' marker step held after pc1 was enabled");
    pc_write(1, s + 1, make_addr(chip, 324), random64());
    expect_forwarded(1, "link: pc1's write at its start step was not sent");
    mark(4, s + 1);
    drain("link enable pc1");

    // S3: a cluster port enabled after the lanes marked a step above W
    reg_write(A_SRC_MASK, 'h37);
    s = top_step();
    mark(4, s + 1);
    mark(5, s + 1);
    /*verilator unroll_disable*/
    for (int p = 0; p < 3; p++) mark(p, s + 6);
    late = 1;
    for (int n = 0; n < 100 && late; n++) begin
      @(posedge core_clk);
      if (lane_last12[0] == (s + 6) % 4096 && lane_last12[1] == (s + 6) % 4096) late = 0;
    end
    if (late) fail("link: lanes did not mark the cluster ports' step");
    reg_write(A_SRC_MASK, 'h3F);
    if (floor_step[3] != s + 6) fail("bench: pc3 start step");
    check_start(3);
    chip = chip_on_lane(0);
    pc_write(0, s + 6, make_addr(chip, 321), random64());
    late = 1;
    for (int n = 0; n < 60 && late; n++) begin
      @(posedge core_clk);
      if (fwd_q[0].size() == 0 && sources_empty()) late = 0;
    end
    if (late) fail("link: request at the lanes' marker step held after pc3 was enabled");
    pc_write(3, s + 6, make_addr(chip_on_lane(1), 322), random64());
    mark(4, s + 6);
    mark(5, s + 6);
    drain("link enable pc3");

    // R6: ltxN_up falls and rises with CTRL.enable, credits restart from zero
    reg_write(A_CTRL, 0);
    wait_cycles(40);
    reg_write(A_CTRL, 1);
    late = 1;
    for (int n = 0; n < 100 && late; n++) begin
      @(posedge core_clk);
      if (up_seen[0] && up_seen[1]) late = 0;
    end
    if (late) fail("link: ltxN_up did not rise after enable");
    far_hold[0] = 1;
    far_hold[1] = 1;
    far_rsp_hold[0] = 1;
    far_rsp_hold[1] = 1;
    s = top_step();
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) begin
      pc_write(n % 4, s + 1, make_addr(chip_on_lane(n % 2), urange(0, 'hFFFF)), random64());
      lrx_read_from(n % 2, chip_on_lane(n % 2), urange(0, 3), s + 1, make_addr(reg_chip, pool_index(64)));
    end
    mark_all(s + 2);
    wait_cycles(150);
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      if (far_req[l].size() != FAR_DEPTH || far_rsp[l].size() != FAR_DEPTH)
        fail($sformatf("ltx%0d: far buffers hold %0d requests and %0d replies after enable, expected %0d", l,
                       far_req[l].size(), far_rsp[l].size(), FAR_DEPTH));
      far_hold[l] = 0;
      far_rsp_hold[l] = 0;
    end
    drain("link full depth");

    // credits trickle back while traffic runs
    random_rates(60);
    random_traffic(120, 32, 40, 15, 50, 0, 4);
    /*verilator unroll_disable*/
    for (int n = 0; n < 10; n++) begin
      far_credit_hold[n % 2] = 1;
      wait_cycles(urange(10, 60));
      far_credit_hold[n % 2] = 0;
      wait_cycles(urange(5, 30));
    end
    drain("link credit stalls");
    full_rates();

    // ltx0 reply lane: five tiles and the error-reply unit wait with no credit, then leave in rotation
    restart_links_without_credit("link rotation");
    s = top_step() + 1;
    mark_all(s);
    rotation_tiles = '{0, 2, 3, 5, 7};
    total = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) begin
      count = urange(3, 4);
      /*verilator unroll_disable*/
      for (int k = 0; k < count; k++) begin
        if (n == 5) addr = make_addr(reg_chip, urange(WORDS, 'hFFFF));
        else addr = make_addr(reg_chip, word_index(rotation_tiles[n], urange(0, 3), urange(0, 255)));
        lrx_read_from(k % 2, chip_on_lane(0), urange(0, 3), s, addr);
        total++;
      end
    end
    wait_cycles(150);
    if (pending.num() != total)
      fail($sformatf("link rotation: %0d of %0d reads waiting for ltx0", pending.num(), total));
    clear_grants();
    for (int j = 0; j < TILES + 3; j++) rotation_start[j] = 0;
    grant_log_on = 1;
    far_credit_hold[0] = 0;
    wait_until_idle("link rotation");
    grant_log_on = 0;
    if (grant_destination.size() != total) fail($sformatf("link rotation: %0d of %0d replies seen",
                                                          grant_destination.size(), total));
    if (check_rotation(4, -1, "ltx0 replies") < total - 8)
      fail("link rotation: too few replies met another source");
    drain("link rotation");
    reply_burst();
    remote_stream();
    disable_under_traffic();
    stale_start_case(1);
    check_counters();
    check_status();
  endtask

  // CTRL.enable falls while every lane of both links is busy. No word may leave while ltxN_up is low, and each
  // one waiting in the block leaves once the link is up again and the far end has returned credits.
  task automatic disable_under_traffic();
    int s;
    int lane;
    logic [19:0] addr;
    full_rates();
    reg_write(A_CTRL, 0);
    wait_cycles(30);
    far_depth = 16;
    reg_write(A_CTRL, 1);
    wait_links_up("link disable");
    s = top_step() + 1;
    /*verilator unroll_disable*/
    for (int round = 0; round < 4; round++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 64; n++) begin
        lane = (n / 4) % 2;
        addr = make_addr(chip_on_lane(lane), urange(0, 'hFFFF));
        if (n % 3 == 0) pc_read(n % 4, s + n / 16, addr);
        else pc_write(n % 4, s + n / 16, addr, random64());
      end
      /*verilator unroll_disable*/
      for (int n = 0; n < 24; n++)
        lrx_read_from(n % 2, chip_on_lane(n % 2), urange(0, 3), s + n / 8, make_addr(reg_chip, pool_index(64)));
      mark_all(s + 4);
      wait_cycles(urange(12, 30));
      reg_write(A_CTRL, 0);
      wait_cycles(urange(8, 40));
      reg_write(A_CTRL, 1);
      wait_links_up("link disable");
      s = s + 5;
    end
    drain("link disable");
  endtask

  // Replies to remote reads are held at the far end of ltx0 and then sent back to back on lrx0, while local reads keep
  // the slot-write ports busy. lrx0's reply buffer then fills and takes a reply in the cycle its head leaves.
  task automatic reply_burst();
    int s;
    int chip;
    bit late;
    reply_item_t reply;
    full_rates();
    chip = chip_on_lane(0);
    s = top_step() + 1;
    far_reply_hold[0] = 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 24; n++) pc_read(n % 4, s, make_addr(chip, urange(0, 'hFFFF)));
    mark_all(s);
    late = 1;
    for (int n = 0; n < 600 && late; n++) begin
      @(posedge core_clk);
      if (held_replies[0].size() == 24) late = 0;
    end
    if (late) fail($sformatf("link reply burst: %0d of 24 remote reads reached the far end", held_replies[0].size()));
    /*verilator unroll_disable*/
    for (int n = 0; n < 64; n++) pc_read(n % 4, s, make_addr(reg_chip, pool_index(64)));
    wait_cycles(8);
    while (held_replies[0].size() > 0) begin
      reply = held_replies[0].pop_front();
      reply.release_cycle = cycle;
      lrsp_q[0].push_back(reply);
    end
    far_reply_hold[0] = 0;
    drain("link reply burst");
  endtask

  // A cluster port streams remote writes to ltx0, whose far end frees each entry and returns its credit at once, so
  // the lane always holds a credit. The port must take and send one request per cycle.
  task automatic remote_stream();
    int s;
    int count;
    int chip;
    int accepted;
    int sent;
    int rate;
    full_rates();
    chip = chip_on_lane(0);

    // A request that follows one of a lower step waits until W_c has reached its own step: pc1 to pc3 stay at s while
    // pc0 sends writes at s and s + 1 back to back, and the lane may carry s + 1 only once they have passed it.
    s = top_step() + 1;
    /*verilator unroll_disable*/
    for (int p = 1; p < 4; p++) mark(p, s);
    wait_cycles(20);
    pc_write(0, s, make_addr(chip, urange(0, 'hFFFF)), random64());
    pc_write(0, s + 1, make_addr(chip, urange(0, 'hFFFF)), random64());
    pc_write(0, s + 1, make_addr(chip, urange(0, 'hFFFF)), random64());
    wait_cycles(30);
    if (fwd_q[0].size() != 2)
      fail($sformatf("link stream: %0d of pc0's two writes at step %0d wait for pc1 to pc3, expected both",
                     fwd_q[0].size(), s + 1));
    /*verilator unroll_disable*/
    for (int p = 1; p < 4; p++) mark(p, s + 1);
    expect_forwarded(0, "link stream: pc0's writes were not sent once the other cluster ports passed their step");

    // The other cluster ports mark the stream's last step first, so W_c follows pc0, whose steps rise every 64 writes.
    count = 1400;
    s = top_step() + 1;
    /*verilator unroll_disable*/
    for (int p = 1; p < 4; p++) mark(p, s + count / 64);
    wait_cycles(20);
    accepted = accepted_source[0];
    /*verilator unroll_disable*/
    for (int n = 0; n < count; n++) pc_write(0, s + n / 64, make_addr(chip, urange(0, 'hFFFF)), random64());
    while (accepted_source[0] == accepted) @(posedge core_clk);
    wait_cycles(50);
    sent = lane_requests[0];
    wait_cycles(1000);
    rate = lane_requests[0] - sent;
    $display("FIGURE remote_req_per_kcycle %0d", rate);
    if (rate < 950) fail($sformatf("link stream: %0d remote requests per 1000 cycles from one cluster port, goal 950",
                                   rate));
    drain("link stream");
  endtask

  task automatic test_errors();
    int s;
    logic [19:0] alias_word;
    max_cycles = 8000;
    start(4, 1, 'h00FF, 3);
    err_reply_share = 30;
    s = 10;
    mark_all(s);

    // R3: error replies meet a stream of tile replies on sw1 and on the link reply lanes
    /*verilator unroll_disable*/
    for (int n = 0; n < 160; n++) begin
      if (n % 5 == 2) pc_read(1, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
      else pc_read(1, s, make_addr(reg_chip, urange(0, WORDS - 1)));
      if (n % 4 == 1) lrx_read_own(0, 1, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
      else if (n % 4 == 3) lrx_read_own(0, 1, s, make_addr(remote_chip(), urange(0, 'hFFFF)));
      else lrx_read(0, s, make_addr(reg_chip, urange(0, WORDS - 1)));
      if (n % 3 == 0) lrx_read(1, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
      else if (n % 3 == 1) lrx_read(1, s, make_addr(remote_chip(), urange(0, 'hFFFF)));
      else lrx_read(1, s, make_addr(reg_chip, urange(0, WORDS - 1)));
    end
    drain("errors busy ports");
    check_counters();

    // error reply queue filled from every port at once
    s = top_step();
    /*verilator unroll_disable*/
    for (int n = 0; n < 30; n++) begin
      /*verilator unroll_disable*/
      for (int p = 0; p < 4; p++) pc_read(p, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
      lrx_read(0, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
      lrx_read(1, s, make_addr(remote_chip(), urange(0, 'hFFFF)));
    end
    drain("errors burst");

    // dropped writes leave the word they alias untouched
    s = top_step();
    alias_word = make_addr(reg_chip, 5);
    pc_write(0, s, alias_word, 64'h0123456789ABCDEF);
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, s);
    pc_write(1, s + 1, make_addr(reg_chip, 'h2005), random64());
    pc_masked(2, s + 1, make_addr(reg_chip, 'hE005), 8'hFF, random64());
    push_word(4, make_request(OP_WRITE, s + 1, make_addr(remote_chip(), 5), 4'(remote_chip()), 2'd0, 0, random64()),
              s + 1);
    push_word(5, make_request(OP_MARK, s + 1, make_addr(remote_chip(), 'h2005), 4'd0, 2'd0, 0, 0), s + 1);
    push_word(3, make_request(OP_MARK, s + 1, make_addr(reg_chip, 'h2005), 4'd0, 2'd0, 0, 0), s + 1);
    mark(0, s + 2);
    mark(1, s + 2);
    mark(2, s + 2);
    mark(4, s + 2);
    pc_read(3, s + 2, alias_word);
    mark(5, s + 2);
    drain("errors alias");

    // link replies for another chip or another epoch are dropped
    s = top_step();
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) pc_read(n % 4, s, make_addr(remote_chip(), urange(0, 'hFFFF)));
    mark_all(s);
    inject_link_replies(16);
    drain("errors link replies");
    check_counters();

    // Tile replies for sw2 are released together by W. Error replies for sw2 wait behind one for ltx0, which has
    // no credit, and join once it leaves.
    restart_links_without_credit("errors rotation");
    s = top_step() + 1;
    mark_all(s);
    lrx_read_from(1, chip_on_lane(0), 0, s, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
    wait_cycles(30);
    /*verilator unroll_disable*/
    for (int t = 0; t < TILES; t++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 6; n++) pc_read(2, s + 1, make_addr(reg_chip, word_index(t, urange(0, 3), urange(0, 255))));
      /*verilator unroll_disable*/
      for (int n = 0; n < 4; n++) lrx_read_own(0, 2, s + 1, make_addr(reg_chip, word_index(t, urange(0, 3),
                                                                                           urange(0, 255))));
    end
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) pc_read(2, s + 1, make_addr(reg_chip, urange(WORDS, 'hFFFF)));
    mark(0, s + 1);
    mark(1, s + 1);
    mark(3, s + 1);
    wait_cycles(120);
    if (pending.num() + src_q[2].size() != 10 * TILES + 7)
      fail($sformatf("errors rotation: %0d of %0d reads waiting", pending.num() + src_q[2].size(), 10 * TILES + 7));
    clear_grants();
    for (int j = 0; j < TILES + 3; j++) rotation_start[j] = -1;
    grant_log_on = 1;
    mark(5, s + 1);
    wait_cycles(25);
    far_credit_hold[0] = 0;
    wait_until_idle("errors rotation");
    grant_log_on = 0;

    // the error-reply unit requests sw2 from the cycle after its ltx0 grant, seen two cycles later at ltx0
    foreach (grant_destination[i]) if (grant_destination[i] == 4) rotation_start[TILES + 2] = grant_cycle[i] + 2;
    if (rotation_start[TILES + 2] < 0) fail("errors rotation: no error reply on ltx0");
    if (check_rotation(2, TILES + 2, "sw2 replies") < 4)
      fail("errors rotation: too few error replies met tile replies");
    drain("errors rotation");
    check_counters();

    // counters clear on write and count again
    reg_write(A_DECODE_ERR, 0);
    reg_write(A_MISROUTE, 'h1234);
    reg_write(A_STALE, 'hFFFFFFFF);
    check_counters();
    s = top_step();
    pc_read(0, s, make_addr(reg_chip, 'h4000));
    lrx_read(1, s, make_addr(remote_chip(), 9));
    inject_link_replies(3);
    drain("errors count again");
    check_counters();
    check_status();
  endtask

  // core reset in mid-traffic, with the trace compared every cycle across it (R8)
  task automatic test_core_reset();
    int s;
    int chip;
    int value;
    bit err;
    bit late;
    logic [19:0] settled;
    logic [19:0] x;
    logic [19:0] reuse;
    logic [19:0] y;
    int first_status;
    reply_item_t moved_reply;
    max_cycles = 24000;
    start(6, 0, 'h9696, 1);
    err_reply_share = 10;

    // settled content at a high step, above the steps used after the reset (S2)
    s = 3500;
    mark_all(s);
    /*verilator unroll_disable*/
    for (int n = 0; n < 64; n++) request(n % 6, OP_WRITE, s, make_addr(reg_chip, pool_index(64)), 0, random64());
    settled = make_addr(reg_chip, word_index(2, 2, 99));
    pc_write(0, s, settled, 64'hFEEDFACECAFEBEEF);
    drain("core reset settle");

    // S4: a remote read whose reply comes back only after the reset
    s = top_step();
    chip = chip_on_lane(0);
    far_reply_hold[0] = 1;
    pc_read_slot(1, s, make_addr(chip, 55), 'h123);
    mark_all(s);
    late = 1;
    for (int n = 0; n < 200 && late; n++) begin
      @(posedge core_clk);
      if (held_replies[0].size() == 1) late = 0;
    end
    if (late) fail("core reset: remote read did not reach the far end");
    far_reply_hold[0] = 0;

    // traffic with requests and replies held in both far ends (R6)
    random_rates(70);
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      far_hold[l] = 1;
      far_rsp_hold[l] = 1;
    end
    random_traffic(60, 64, 40, 20, 40, 0, 3);
    /*verilator unroll_disable*/
    for (int n = 0; n < 6; n++) lrx_read_from(n % 2, chip_on_lane(n % 2), 0, top_step(),
                                              make_addr(reg_chip, pool_index(64)));
    wait_cycles(150);
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      if (far_req[l].size() < 2 || far_rsp[l].size() < 2)
        $display("note: ltx%0d far end holds %0d requests and %0d replies at the reset", l, far_req[l].size(),
                 far_rsp[l].size());
      far_release[l] = 1;
    end
    wait_cycles(3);

    // an AHB access meets the reset's start
    fork
      reg_access(0, A_ROUTE, 0, value, err);
      core_reset_begin();
    join
    full_rates();
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) lrsp_q[l].delete();
    if (held_replies[0].size() != 1) fail("bench: held reply lost");

    // accesses presented during the reset, taken in the first cycle that ready rises
    wait_cycles(20);
    reg_expect_error(0, A_CHIP_ID);
    reg_expect_error(1, A_EPOCH);
    reg_expect_error(0, A_STATUS);
    s = 3000;
    x = make_addr(6, word_index(4, 1, 77));
    pc_read(0, s, settled);
    push_word(4, make_request(OP_READ, s, x, 4'(chip), 2'd2, 0, 64'h2456), s);
    link_busy[link_key(chip, 2, 'h456)] = 1;
    src_pause = 0;
    wait_cycles(60);
    core_reset_end();
    poll_okay(A_STATUS, value, first_status);
    if (value < 0) fail("registers never answered after the core reset");
    if (first_status[0] !== 1'b1) fail($sformatf("STATUS in the first access after the core reset %h", first_status));
    $display("FIGURE core_reset_to_register_cycles %0d", value);
    arm_enable_figures();
    configure(6, 0, 'h9696, 2, 'h3F);
    wait_cycles(30);
    report_enable_figures();

    // R7: the step-3000 link read must wait for pc1's step-2999 write
    wait_cycles(40);
    if (pending.num() != 2) fail($sformatf("core reset: %0d of 2 first reads outstanding before every source is valid",
                                           pending.num()));
    pc_write(1, s - 1, x, random64());
    mark(1, s);
    mark(2, s);
    mark(3, s);
    mark(5, s);

    // R6: after ltxN_up rises both lanes of both links fill the far buffers to depth, no further
    // A reply waiting for one lane's credit holds back its tile's later replies for the other lane, so
    // each lane reads from its own half of the tiles. ltx0 takes the half with tile 4, which answers the
    // step-3000 read.
    s = s + 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) begin
      int index;
      pc_write(n % 4, s, make_addr(chip_on_lane(n % 2), urange(0, 'hFFFF)), random64());
      do index = pool_index(64); while ((index % TILES) / (TILES / 2) != 1 - n % 2);
      lrx_read_from(n % 2, chip_on_lane(n % 2), 1, s, make_addr(reg_chip, index));
    end
    mark_all(s + 1);
    wait_cycles(200);
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      if (far_req[l].size() != FAR_DEPTH || far_rsp[l].size() != FAR_DEPTH)
        fail($sformatf("ltx%0d: far buffers hold %0d requests and %0d replies after the reset, expected %0d", l,
                       far_req[l].size(), far_rsp[l].size(), FAR_DEPTH));
      far_hold[l] = 0;
      far_rsp_hold[l] = 0;
    end
    drain("core reset resume");

    // S4: the old reply arrives with the old epoch while slot 0x123 serves a new read
    s = top_step();
    reuse = make_addr(reg_chip, word_index(2, 2, 99));
    moved_reply = held_replies[0].pop_front();
    lrsp_q[0].push_back(moved_reply);
    pc_read_slot(1, s, reuse, 'h123);
    mark_all(s);
    drain("core reset old reply");
    if (exp_stale != 1) fail("bench: stale reply not counted");

    random_rates(60);
    random_traffic(120, 64, 40, 20, 30, 3, 3);
    drain("core reset traffic");
    full_rates();
    check_counters();
    check_status();

    // reset with test_mode at 1, after which pc0 and pc3 meet on ltx0 with pc2 granted last before it
    s = top_step();
    chip = chip_on_lane(0);
    pc_write(2, s, make_addr(chip, 90), random64());
    expect_forwarded(2, "core reset: pc2's remote write was not sent");
    drain("test mode setup");
    src_pause = 1;
    wait_cycles(2);
    #0.13;
    test_mode = 1'b1;
    @(posedge core_clk);
    #0.27;
    expect_ports_ready("test_mode reset");
    core_rst_n = 1'b0;
    wait_cycles(4);
    @(negedge core_clk);
    forget_core_state();
    src_pause = 0;
    wait_cycles(10);
    core_reset_end();

    // test_mode returns to 0 once both synchronizers have released
    wait_cycles(20);
    #0.2;
    test_mode = 1'b0;
    far_credit_hold[0] = 1;
    configure(6, 0, 'h9696, 0, 'h3F);
    wait_links_up("test mode reset");
    s = 600;
    chip = chip_on_lane(0);
    lane_order[0].delete();
    pc_write(3, s, make_addr(chip, 91), random64());
    pc_write(0, s, make_addr(chip, 92), random64());
    mark(1, s);
    mark(2, s);
    mark(4, s);
    mark(5, s);
    wait_cycles(60);
    far_credit_hold[0] = 0;
    expect_forwarded(0, "core reset: pc0's remote write after the test_mode reset was not sent");
    expect_forwarded(3, "core reset: pc3's remote write after the test_mode reset was not sent");
    if (lane_order[0].size() != 2 || lane_order[0][0] != 0)
      fail($sformatf("ltx0: pc%0d went first after the core reset, expected pc0",
                     lane_order[0].size() > 0 ? lane_order[0][0] : -1));
    drain("test mode reset");

    // every port idle and ready when core_rst_n falls mid-cycle
    src_pause = 1;
    wait_cycles(2);
    #0.30;
    expect_ports_ready("mid-cycle reset");
    core_rst_n = 1'b0;
    wait_cycles(5);
    @(negedge core_clk);
    forget_core_state();
    src_pause = 0;
    core_reset_end();
    configure(6, 0, 'h9696, 1, 'h3F);
    wait_cycles(20);

    // the same while requests are presented and slot writes and link words leave
    s = top_step() + 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < 96; n++) begin
      pc_read(n % 4, s, make_addr(reg_chip, pool_index(64)));
      pc_write(n % 4, s, make_addr(chip_on_lane(n % 2), urange(0, 'hFFFF)), random64());
      lrx_read_from(n % 2, chip_on_lane(n % 2), urange(0, 3), s, make_addr(reg_chip, pool_index(64)));
    end
    mark_all(s + 1);
    late = 1;
    for (int n = 0; n < 400 && late; n++) begin
      @(posedge core_clk);
      #0.30;
      if ((sw_valid[0] || sw_valid[1] || sw_valid[2] || sw_valid[3]) && (treq_valid[0] || treq_valid[1]) &&
          (trsp_valid[0] || trsp_valid[1]) && (src_valid[0] && src_ready[0] === 1'b1))
        late = 0;
    end
    if (late) fail("bench: no cycle with slot writes, link words and a request presented at once");
    src_pause = 1;
    core_rst_n = 1'b0;
    wait_cycles(5);
    @(negedge core_clk);
    forget_core_state();
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) lrsp_q[l].delete();
    src_pause = 0;
    core_reset_end();
    configure(6, 0, 'h9696, 2, 'h3F);
    wait_cycles(20);

    // S2: W after a reset with the board at 4095, pc0 past the wrap and a read of lrx0 at 4095
    restart(3, 'h11);
    x = make_addr(reg_chip, word_index(1, 1, 33));
    y = make_addr(reg_chip, word_index(3, 2, 34));
    mark(0, 4096);
    lrx_read(0, 4095, x);
    pc_read_slot(0, 4096, y, 'h321);
    wait_cycles(60);
    if (!pending.exists(sw_key(0, 'h321))) fail("core reset: step-0 read passed lrx0 at 4095");
    lrx_write(0, 4095, y, random64());
    mark(4, 4096);
    drain("core reset wrap");
    check_status();

    // S2: the first markers after a reset with the board at 3000
    restart(0, 'h3F);
    expect_lane_marks(3000, "core reset at 3000");
    drain("core reset at 3000");

    // S1: pc0 alone after a reset, first a remote write, then a local and a remote write
    restart(1, 'h31);
    s = 20;
    chip = chip_on_lane(0);
    pc_write(0, s, make_addr(chip, 76), random64());
    expect_forwarded(0, "core reset: pc0's first request, a remote write, was not sent");
    pc_write(0, s + 1, make_addr(reg_chip, word_index(0, 1, 60)), random64());
    pc_write(0, s + 2, make_addr(chip, 77), random64());
    expect_forwarded(0, "core reset: pc0's remote write behind its local write was not sent");

    // pc1 enabled while W is not valid starts at the lanes' last step
    wait_cycles(20);
    if (!lane_last_valid[0] || lane_last12[0] != s + 2) fail("core reset: ltx0's last step is not pc0's write");
    check_status();
    reg_write(A_SRC_MASK, 'h33);
    if (!floor_valid[1] || floor_step[1] != s + 2) fail("bench: pc1 start step");
    check_start(1);
    pc_write(0, s + 2, make_addr(chip, 78), random64());
    expect_forwarded(0, "core reset: pc1 enabled while W was not valid did not start at ltx0's last step");
    pc_write(0, s + 3, make_addr(chip, 79), random64());
    wait_cycles(60);
    if (fwd_q[0].size() != 1) fail("core reset: pc0's step-23 write passed pc1, which is at step 22");
    pc_write(1, s + 3, make_addr(chip, 80), random64());
    wait_cycles(40);
    if (fwd_q[0].size() != 0 || fwd_q[1].size() != 0) fail("core reset: step-23 writes held after pc1 reached 23");
    check_status();
    drain("core reset late pc1");
    check_counters();
    check_status();
    held_unset_case(4);
    far_first_case(4);
    late_far_first_case(5);
    far_bound_case();
    full_queue_reset_case(0);
    check_counters();
    check_status();
  endtask

  // R5: AHB reset alone, at several points of an access, while traffic runs
  task automatic test_ahb_reset();
    int value;
    bit err;
    int worst;
    int cycles;
    int offsets [6];
    realtime released;
    max_cycles = 8000;
    start(5, 3, 'h6969, 1);
    err_reply_share = 5;
    random_rates(60);
    random_traffic(200, 48, 40, 15, 30, 2, 3);
    worst = 0;
    offsets = '{0, 1, 2, 3, 5, 8};
    /*verilator unroll_disable*/
    for (int k = 0; k < 6; k++) begin
      wait_cycles(urange(20, 60));
      fork
        begin
          case (k % 3)
            0: reg_access(0, A_CHIP_ID, 0, value, err);
            1: reg_access(1, A_SRC_MASK, 'h3F, value, err);
            default: reg_access(1, A_EPOCH, 1, value, err);
          endcase
        end
        begin
          repeat (offsets[k]) @(posedge ahb_hclk);
          #0.7;
          ahb_hresetn = 1'b0;
        end
      join
      repeat (3) @(posedge ahb_hclk);
      #1.1;
      ahb_hresetn = 1'b1;
      released = $realtime;
      reg_access(0, k % 2 ? A_ROUTE : A_STRIPE, 0, value, err);
      cycles = int'($floor((ahb_accept_realtime - released) / AHB_PERIOD)) + 1;
      if (cycles > worst) worst = cycles;
      if (cycles != 4)
        fail($sformatf("AHB: first transfer accepted %0d ahb_hclk cycles after the AHB reset, expected 4", cycles));
      if (err) fail("AHB: first access after the AHB reset got ERROR");
      else if (value != (k % 2 ? reg_route : reg_stripe))
        fail($sformatf("AHB: first access after the AHB reset read %h", value));
      check_registers();
    end
    $display("FIGURE ahb_reset_to_ready_cycles %0d", worst);
    drain("ahb reset traffic");
    full_rates();
    check_registers();
    check_counters();
    check_status();
  endtask

  // registers and the crossing
  // A clear takes effect at the third core_clk edge after the bus side raises its request, one
  // ahb_hclk edge after the write's address phase. A stale reply accepted at an earlier edge
  // must not count after the clear, one accepted at that edge or later must.
  task automatic clear_in_flight();
    int value;
    bit err;
    int clear_cycle;
    int counted;
    reply_item_t reply;
    stale_cycles.delete();
    stale_log_on = 1;
    for (int n = 0; n < 40; n++) begin
      reply.word = make_reply(random64(), 12'(n), 4'(reg_chip), 2'(n), 1'(n), 2'(reg_epoch + 1));
      reply.release_cycle = cycle;
      lrsp_q[0].push_back(reply);
    end
    wait_cycles(12);
    fork
      reg_access(1, A_STALE, 0, value, err);
      begin
        wait (ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1 && ahb_haddr == 12'(A_STALE));
        @(posedge ahb_hclk);
        if (ahb_hready !== 1'b1) fail("clear in flight: write not accepted at once");
        @(posedge ahb_hclk);
        repeat (3) @(posedge core_clk);
        #0.1;
        clear_cycle = cycle;
      end
    join
    if (err) fail("clear in flight: write got ERROR");
    /*verilator unroll_disable*/
    for (int n = 0; n < 400 && lrsp_q[0].size() > 0; n++) wait_cycles(1);
    wait_cycles(10);
    stale_log_on = 0;
    counted = 0;
    foreach (stale_cycles[k]) if (stale_cycles[k] >= clear_cycle) counted++;
    if (stale_cycles.size() == 0 || stale_cycles[0] > clear_cycle - 3 || stale_cycles[$] < clear_cycle)
      fail("clear in flight: the replies did not span the clear");
    exp_stale = counted;
    reg_expect(A_STALE, exp_stale);
  endtask

  task automatic test_regs();
    int value;
    bit err;
    int first_okay;
    max_cycles = 10000;
    power_up();

    // the crossing answers ERROR until the core's reset has passed both synchronizers
    poll_okay(A_STATUS, first_okay, value);
    if (first_okay < 0) fail("registers never answered after power-up");
    if (value[0] !== 1'b1 || value[1] !== 1'b0) fail($sformatf("STATUS in the first access after reset %h", value));
    check_registers();
    check_counters();
    reg_expect(A_LINK_STEP, 0);

    // LINK_STEP ignores writes
    reg_write(A_LINK_STEP, -1);
    reg_expect(A_LINK_STEP, 0);

    // field widths
    reg_write(A_CHIP_ID, -1);
    reg_write(A_STRIPE, -1);
    reg_write(A_ROUTE, -1);
    reg_write(A_EPOCH, -1);
    reg_write(A_SRC_MASK, 'h15);
    check_registers();
    reg_write(A_CHIP_ID, 'hA);
    reg_write(A_STRIPE, 'h2);
    reg_write(A_ROUTE, 'h5AC3);
    reg_write(A_EPOCH, 'h2);
    reg_write(A_SRC_MASK, 'h3F);
    check_registers();

    // unmapped offsets
    reg_expect_error(0, 'h2C);
    reg_expect_error(1, 'h2C);
    reg_expect_error(1, 'h30);
    reg_expect_error(0, 'h40);
    reg_expect_error(1, 'h800);
    reg_expect_error(0, 'hFFC);

    // pipelined transfers, one for another slave among them
    burst(0, 1, A_CHIP_ID, 9, 1, 3'b010);
    burst(1, 1, A_STRIPE, 5, 1, 3'b000);
    burst(2, 0, A_CHIP_ID, 0, 1, 3'b010);
    burst(3, 1, A_ROUTE, 'h1234, 0, 3'b010);
    burst(4, 0, A_STRIPE, 0, 1, 3'b001);
    burst(5, 0, A_ROUTE, 0, 1, 3'b010);
    burst(6, 0, 'h30, 0, 1, 3'b010);
    burst(7, 1, A_EPOCH, 1, 1, 3'b010);
    ahb_count = 8;
    ahb_go();
    if (ahb_er[0] || ahb_er[1] || ahb_er[2] || ahb_er[4] || ahb_er[5] || ahb_er[7]) fail("burst: unexpected ERROR");
    if (ahb_rd[2] != 9 || ahb_rd[4] != 5 || ahb_rd[5] != 'h5AC3)
      fail($sformatf("burst: read %h %h %h", ahb_rd[2], ahb_rd[4], ahb_rd[5]));
    if (!ahb_er[6]) fail("burst: unmapped offset did not get ERROR");
    check_registers();

    // counters count, clear on write and saturate only far beyond this run
    configure(3, 1, 'h00F0, 1, 'h3F);
    mark_all(100);
    pc_read(0, 100, make_addr(reg_chip, 'h2001));
    pc_write(1, 100, make_addr(reg_chip, 'h3002), 1);
    lrx_read(0, 100, make_addr(remote_chip(), 3));
    inject_link_replies(4);
    drain("regs counters");
    check_counters();
    check_status();
    reg_write(A_DECODE_ERR, 0);
    reg_write(A_MISROUTE, 0);
    reg_write(A_STALE, 0);
    check_counters();
    clear_in_flight();

    // W follows the slowest enabled source
    value = top_step();
    mark(0, value + 1);
    /*verilator unroll_disable*/
    for (int j = 1; j < 6; j++) mark(j, value + 4);
    wait_cycles(40);
    check_status();
    reg_write(A_SRC_MASK, 'h3E);
    wait_cycles(20);
    check_status();
    reg_write(A_SRC_MASK, 'h3F);
    wait_cycles(20);
    check_status();
    drain("regs status");

    // ERROR while the core is in reset, then defaults
    core_reset_begin();
    src_pause = 0;
    wait_cycles(20);
    reg_expect_error(0, A_CTRL);
    reg_expect_error(1, A_CHIP_ID);
    reg_expect_error(0, A_DECODE_ERR);
    wait_cycles(30);
    core_reset_end();
    poll_okay(A_STATUS, first_okay, value);
    if (first_okay < 0) fail("registers never answered after the core reset");
    if (value[0] !== 1'b1) fail($sformatf("STATUS in the first access after the core reset %h", value));
    $display("FIGURE core_reset_to_register_cycles %0d", first_okay);
    check_registers();
    check_counters();
    reg_expect(A_LINK_STEP, 0);

    // A core reset of two cycles starts half a bus clock before a write is accepted. The write
    // gets ERROR and must not land in the core, whose reset is over before the request arrives.
    src_pause = 1;
    wait_cycles(2);
    fork
      reg_access(1, A_CHIP_ID, 'h5, value, err);
      begin
        wait (ahb_htrans[1] === 1'b1 && ahb_hwrite === 1'b1);
        @(negedge ahb_hclk);
        core_rst_n = 1'b0;
        repeat (2) @(posedge core_clk);
        #0.31;
        core_rst_n = 1'b1;
        core_release_cycle = cycle;
      end
    join
    forget_core_state();
    src_pause = 0;
    if (!err) fail("write during a short core reset did not get ERROR");
    poll_okay(A_STATUS, first_okay, value);
    if (first_okay < 0) fail("registers never answered after the short core reset");
    check_registers();
    configure(12, 6, 'hFFFF, 3, 'h3F);

    // S2: the first markers after a reset with the board at step 0
    expect_lane_marks(0, "regs after reset");
    check_status();
    random_traffic(40, 16, 40, 20, 20, 5, 5);
    drain("regs after reset");
    check_counters();
    check_status();
  endtask

  // A: a step that moves 2,048 past requests still queued in one tile
  task automatic held_jump_case(int tile);
    int s;
    int stalled;
    int waited;
    logic [19:0] word;
    logic [19:0] jumped;
    s = top_step();

    // lrx1 holds W at s while the other five queue eight requests each in the tile
    /*verilator unroll_disable*/
    for (int j = 0; j < 5; j++) begin
      /*verilator unroll_disable*/
      for (int n = 0; n < 8; n++) begin
        word = make_addr(reg_chip, word_index(tile, n % 4, 200 + 2 * j + n / 4));
        if (n == 5) begin
          if (j < 4) pc_read(j, s + 1, word);
          else lrx_read_own(0, 1, s + 1, word);
        end else if (n % 2 == 1) begin
          request(j, OP_WRITE_MASKED, s + 1, word, random_mask(), random64());
        end else begin
          request(j, OP_WRITE, s + 1, word, 0, random64());
        end
      end
    end
    wait_cycles(40);
    if (!sources_empty()) fail("held steps A: the tile did not take all 40 requests");
    mark(5, s + 1);
    mark_all(s + 2);

    waited = 0;
    while (!(lane_marker_at(0, s + 2) && lane_marker_at(1, s + 2)) && waited < 60) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 60) fail("held steps A: the lanes did not send MARK(s+2)");

    // pc0 jumps 2,047 steps ahead of the others, then every source follows
    jumped = make_addr(reg_chip, word_index(tile, 2, 230));
    pc_write(0, s + 2049, jumped, random64());
    mark_all(s + 2049);
    stalled = 0;
    /*verilator unroll_disable*/
    for (int n = 0; n < 120; n++) begin
      @(posedge core_clk);
      if (src_ready[0] === 1'b0) stalled++;
    end
    if (stalled == 0) fail("held steps A: pc0 kept ready high while the tile still held step s+1");
    if (verbose) $display("held steps A: pc0 stalled for %0d cycles", stalled);
    pc_read(1, s + 2050, jumped);
    drain("held steps A");
  endtask

  // B: READs that wait in a tile for a link reply credit while W moves 2,100 steps on
  task automatic held_credit_case(int tile);
    int s;
    int chip;
    int waited;
    drain("held steps B setup");
    s = top_step();
    chip = chip_on_lane(0);

    // seven replies fill ltx0's far end, which then has one entry left and returns no credit
    far_rsp_hold[0] = 1;
    /*verilator unroll_disable*/
    for (int n = 0; n < FAR_DEPTH - 1; n++)
      lrx_read_from(0, chip, -1, s, make_addr(reg_chip, word_index(n % TILES, 1, 240)));
    waited = 0;
    while (far_rsp[0].size() < FAR_DEPTH - 1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 200) fail("held steps B: the far end did not fill");

    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++)
      lrx_read_from(0, chip, -1, s + 1, make_addr(reg_chip, word_index(tile, n % 4, 241 + n / 4)));

    // Later writes in the same tile wait behind the READs, so the floor must take lrx0's head. The
    // write at s+255 has bit 9 set where s+1 has it clear.
    wait_cycles(30);
    mark_all(s + 1);
    pc_write(0, s + 2, make_addr(reg_chip, word_index(tile, 0, 246)), random64());
    pc_write(1, s + 255, make_addr(reg_chip, word_index(tile, 1, 246)), random64());
    /*verilator unroll_disable*/
    for (int k = 1; k <= 21; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 6; j++) if (src_last_push[j] < s + 1 + 100 * k) mark(j, s + 1 + 100 * k);
    end
    wait_cycles(200);
    if (pending.num() == 0) fail("held steps B: every read was answered while the far end gave no credit");
    if (verbose) $display("held steps B: %0d reads wait for the far end", pending.num());
    far_rsp_hold[0] = 0;
    drain("held steps B");
  endtask

  // C: link steps left behind while no cluster port is enabled, which must not hold the link receive ports
  task automatic stale_link_case(int tile);
    int s;
    logic [19:0] word;
    drain("stale link steps setup");
    reg_write(A_SRC_MASK, 'h30);
    s = top_step();
    /*verilator unroll_disable*/
    for (int k = 1; k <= 25; k++) mark_all(s + 100 * k);
    word = make_addr(reg_chip, word_index(tile, 3, 250));
    lrx_write(0, s + 2500, word, random64());
    lrx_read_own(1, 0, s + 2501, word);
    mark_all(s + 2502);
    drain("stale link steps");
  endtask

  // ROUTE and the far ends of ltx0 change only while CTRL.enable is 0, and the lane counts restart at the rise
  task automatic relink(int route, int request_entries, int reply_entries, string label);
    reg_write(A_CTRL, 0);
    wait_cycles(40);
    reg_write(A_ROUTE, route);
    far_req_entries[0] = request_entries;
    far_rsp_entries[0] = reply_entries;
    reg_write(A_CTRL, 1);
    wait_links_up(label);
  endtask

  task automatic expect_status_w(int step, string label);
    int value;
    reg_read(A_STATUS, value);
    if (value[1] !== 1'b1 || value[27:16] != 12'(step))
      fail($sformatf("%s: STATUS gives W %0d with valid %0d, expected %0d", label, value[27:16], value[1],
                     step % 4096));
  endtask

  // D: pc1's remote write waits for a credit while the other sources move 4,000 steps on
  task automatic held_wait_case(int tile);
    int s;
    int route;
    int waited;
    logic [19:0] x;
    drain("held steps D setup");
    route = reg_route;
    s = top_step() + 1;
    s = s + ((3441 - s) % 4096 + 4096) % 4096;
    advance_to(s - 1);
    relink(0, 1, 64, "held steps D");

    // ltx0's far end has one entry, whose credit returns after MARK(s) and not after MARK(s+1)
    mark_all(s);
    waited = 0;
    while (!(lane_marker_at(0, s) && lane_marker_at(1, s) && far_req_given[0] > far_req_got[0]) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 100) fail("held steps D: MARK(s) not sent on both lanes with ltx0's credit returned");
    wait_cycles(4);
    far_credit_hold[0] = 1;
    mark_all(s + 1);
    waited = 0;
    while (!(lane_marker_at(0, s + 1) && lane_marker_at(1, s + 1)) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 100) fail("held steps D: MARK(s+1) not sent on both lanes");

    x = make_addr(reg_chip, word_index(tile, 1, 252));
    pc_write(1, s + 2, make_addr(chip_on_lane(0), urange(0, 'hFFFF)), random64());
    pc_write(2, s + 2, x, random64());
    wait_cycles(40);
    mark_all(s + 2000);
    wait_cycles(60);
    pc_read(0, s + 2000, x);
    mark(5, s + 4000);
    wait_cycles(20);
    expect_status_w(s + 2, "held steps D, pc1's write of s+2 waiting and lrx1 at s+4000");
    wait_cycles(150);
    mark(0, s + 4000);
    mark(2, s + 4000);
    mark(3, s + 4000);
    mark(4, s + 4000);
    wait_cycles(20);
    expect_status_w(s + 2, "held steps D, pc1's write of s+2 waiting and pc1 alone at s+2000");
    wait_cycles(150);
    if (fwd_q[1].size() != 1) fail("held steps D: pc1's remote write did not wait for ltx0's credit");
    far_credit_hold[0] = 0;
    mark_all(s + 4000);
    drain("held steps D");
    relink(route, 64, 64, "held steps D");
  endtask

  // E: a READ and a WRITE wait in a tile while lrx1 has sent nothing since the reset, so W is not valid
  task automatic held_unset_case(int tile);
    int b;
    int waited;
    bit placed;
    logic [19:0] x;
    restart(0, 'h3F);
    b = 2500;
    /*verilator unroll_disable*/
    for (int j = 0; j < 5; j++) mark(j, b);
    x = make_addr(reg_chip, word_index(tile, 3, 91));
    pc_read(0, b + 1, x);
    pc_write(1, b + 1, x, random64());
    wait_cycles(40);
    if (pending.num() != 1) fail("held steps E: pc0's READ of b+1 answered while lrx1 has sent nothing");

    // the others mark every 100 steps up to b+2101, lrx1 then marks b+2101 first
    /*verilator unroll_disable*/
    for (int k = 1; k <= 21; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 5; j++) mark(j, b + 1 + 100 * k);
      wait_cycles(40);
    end
    waited = 0;
    do begin
      placed = 1;
      for (int j = 0; j < 5; j++) if (src_q[j].size() > 0 && src_q[j][0].step != b + 2101) placed = 0;
      if (!placed) @(posedge core_clk);
      waited++;
    end while (!placed && waited < 3000);
    mark(5, b + 2101);
    waited = 0;
    while (!sources_empty() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sources_empty()) fail("held steps E: the sources' MARK(b+2101) were not all taken");
    waited = 0;
    while (pending.num() > 0 && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (pending.num() > 0)
      fail($sformatf("held steps E: pc0's READ of step %0d not answered 3,000 cycles after every source marked %0d",
                     (b + 1) % 4096, (b + 2101) % 4096));
    drain("held steps E");
  endtask

  function automatic bit read_waiting(int source, int step);
    foreach (pending[key]) if (pending[key].source == source && pending[key].step == step) return 1;
    return 0;
  endfunction

  // G: lrx1's first step lies 4,199 above a READ that waits in a tile while W is not valid
  task automatic far_first_case(int tile);
    int b;
    int waited;
    int lrx1_count;
    int taken;
    int answered;
    bit sent;
    logic [19:0] x;
    logic [19:0] y;
    restart(0, 'h3F);
    spread_limit = 2047;
    b = 2500;
    /*verilator unroll_disable*/
    for (int j = 0; j < 5; j++) mark(j, b);
    y = make_addr(reg_chip, word_index(tile, 3, 93));
    pc_read(0, b + 1, y);
    pc_write(1, b + 1, y, random64());
    wait_cycles(40);
    if (pending.num() != 1) fail("far first: pc0's READ of b+1 answered while lrx1 has sent nothing");

    // the others mark every 100 steps up to b+2101, where their heads wait at the floor
    /*verilator unroll_disable*/
    for (int k = 1; k <= 21; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 5; j++) mark(j, b + 1 + 100 * k);
      wait_cycles(40);
    end

    // one marker more each, which can only fill the skid entry
    /*verilator unroll_disable*/
    for (int j = 0; j < 5; j++) mark(j, b + 4000);
    waited = 0;
    while (!sources_empty() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sources_empty()) fail("far first: the sources' MARK(b+4000) were not all taken");
    wait_cycles(20);
    /*verilator unroll_disable*/
    for (int j = 0; j < 5; j++)
      if (src_ready[j] !== 1'b0) fail($sformatf("far first: source %0d ready with MARK(b+4000) behind its head", j));
    if (pending.num() != 1) fail("far first: pc0's READ of b+1 answered before lrx1 sent");

    // lrx1's first items, then pc0's write of x below them as soon as pc0 takes it
    x = make_addr(reg_chip, word_index((tile + 1) % TILES, 2, 94));
    lrx1_count = accepted_source[5];
    lrx_read_own(1, 2, b + 4200, x);
    mark(5, b + 4200);
    sent = 0;
    taken = -1;
    answered = -1;
    waited = 0;
    while (waited < 3000 && !(taken >= 0 && cycle - taken >= 300)) begin
      @(posedge core_clk);
      waited++;
      if (!sent && commands.size() == 0 && src_q[5].size() == 0) begin
        pc_write(0, b + 4100, x, random64());
        sent = 1;
      end else if (sent && taken < 0 && commands.size() == 0 && src_q[0].size() == 0) begin
        taken = cycle;
      end
      if (answered < 0 && accepted_source[5] > lrx1_count && !read_waiting(5, b + 4200)) answered = cycle;
    end
    if (taken < 0) fail("far first: pc0 did not take its WRITE of b+4100 within 3,000 cycles of lrx1's first items");
    if (answered >= 0)
      fail($sformatf("far first: lrx1's READ of b+4200 (step %0d) answered at cycle %0d, before pc0 passed it (%s)",
                     (b + 4200) % 4096, answered,
                     taken < 0 ? "pc0's WRITE of b+4100 not taken" :
                     $sformatf("pc0's WRITE of b+4100 taken at cycle %0d", taken)));
    drain("far first");
    spread_limit = 0;
  endtask

  // H: lrx1 is enabled while running and starts not valid, because lrx0 has sent nothing, and its
  // first step lies 4,199 above a READ that waits in a tile
  task automatic late_far_first_case(int tile);
    int b;
    int waited;
    int lrx1_count;
    int taken;
    int answered;
    bit sent;
    logic [19:0] x;
    logic [19:0] y;
    restart(0, 'h1F);
    spread_limit = 2047;
    b = 2500;
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) mark(j, b);
    y = make_addr(reg_chip, word_index(tile, 1, 95));
    pc_read(0, b + 1, y);
    pc_write(1, b + 1, y, random64());
    wait_cycles(40);
    if (pending.num() != 1) fail("late far first: pc0's READ of b+1 answered while lrx0 has sent nothing");

    /*verilator unroll_disable*/
    for (int k = 1; k <= 21; k++) begin
      /*verilator unroll_disable*/
      for (int j = 0; j < 4; j++) mark(j, b + 1 + 100 * k);
      wait_cycles(40);
    end
    /*verilator unroll_disable*/
    for (int j = 0; j < 4; j++) mark(j, b + 4000);
    waited = 0;
    while (!sources_empty() && waited < 3000) begin
      @(posedge core_clk);
      waited++;
    end
    if (!sources_empty()) fail("late far first: the cluster ports' MARK(b+4000) were not all taken");
    wait_cycles(20);

    // lrx1 starts not valid, then sends first, and lrx0's first MARK makes W valid
    reg_write(A_SRC_MASK, 'h3F);
    wait_cycles(20);
    x = make_addr(reg_chip, word_index((tile + 1) % TILES, 0, 96));
    lrx1_count = accepted_source[5];
    lrx_read_own(1, 2, b + 4200, x);
    mark(5, b + 4200);
    mark(4, b + 4000);
    sent = 0;
    taken = -1;
    answered = -1;
    waited = 0;
    while (waited < 3000 && !(taken >= 0 && cycle - taken >= 300)) begin
      @(posedge core_clk);
      waited++;
      if (!sent && commands.size() == 0 && src_q[5].size() == 0) begin
        pc_write(0, b + 4100, x, random64());
        sent = 1;
      end else if (sent && taken < 0 && commands.size() == 0 && src_q[0].size() == 0) begin
        taken = cycle;
      end
      if (answered < 0 && accepted_source[5] > lrx1_count && !read_waiting(5, b + 4200)) answered = cycle;
    end
    if (taken < 0) fail("late far first: pc0 did not take its WRITE of b+4100 within 3,000 cycles of lrx1's first items");
    if (answered >= 0)
      fail($sformatf("late far first: lrx1's READ of b+4200 (step %0d) answered at cycle %0d, before pc0 passed it",
                     (b + 4200) % 4096, answered));
    drain("late far first");
    spread_limit = 0;
  endtask

  // I: pc0's remote WRITE at e waits for W_c, because pc3 has sent nothing, with MARK(e+2047) held at
  // the floor behind it and MARK(e+4094) in its skid entry. pc3's first MARK at e+4200 lies 6,247 above
  // F (e-2047), and B takes it at 4094 above F, so F reaches e before the WRITE leaves and the MARK
  // behind it is due at once. pc0 then takes its next MARK 5 cycles after the WRITE reaches ltx0's far
  // end. A floor that is still below e when the WRITE leaves has to rise first, which takes longer.
  task automatic far_bound_case();
    int e;
    int waited;
    int got;
    int left;
    restart(0, 'h29);
    spread_limit = 2047;
    e = 2500;
    pc_write(0, e, make_addr(chip_on_lane(0), urange(0, 'hFFFF)), random64());
    mark(0, e + 2047);
    mark(0, e + 4094);
    mark(0, e + 4100);
    waited = 0;
    while (src_q[0].size() > 1 && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    wait_cycles(20);
    if (src_q[0].size() != 1) fail("far bound: pc0 did not hold MARK(e+4100) behind its skid entry");
    got = far_req_got[0];
    mark(3, e + 4200);
    waited = 0;
    while (far_req_got[0] == got && waited < 200) begin
      @(posedge core_clk);
      waited++;
    end
    if (far_req_got[0] == got) fail("far bound: pc0's remote WRITE did not leave after pc3's first MARK");
    left = 0;
    while (src_q[0].size() > 0 && left < 40) begin
      @(posedge core_clk);
      left++;
    end
    if (left > 5)
      fail($sformatf("far bound: pc0 took MARK(e+4100) %0d cycles after its WRITE reached ltx0, not within 5", left));
    drain("far bound");
    spread_limit = 0;
  endtask

  // J: core reset with a tile's reply queue full of replies that wait for ltx0's credit
  task automatic full_queue_reset_case(int tile);
    int s;
    int chip;
    int taken;
    logic [19:0] y;
    restart(0, 'h3F);
    relink(reg_route, 64, 1, "full reply queue J");
    far_rsp_hold[0] = 1;
    s = 300;
    mark_all(s);
    chip = chip_on_lane(0);
    /*verilator unroll_disable*/
    for (int n = 0; n < 24; n++)
      lrx_read_from(0, chip, -1, s + 1, make_addr(reg_chip, word_index(tile, n % 4, 140 + n / 4)));
    mark_all(s + 2);
    y = make_addr(reg_chip, word_index(tile, 1, 170));
    pc_read(0, s + 2, y);
    wait_cycles(200);
    // ltx0 takes one reply, and 12 more fill the crossbar buffer (4) and the queue (8)
    taken = far_rsp_got[0];
    foreach (pending[key]) if (pending[key].source == 4) taken++;
    if (far_rsp_got[0] != 1 || !read_waiting(0, s + 2) || taken < 16)
      fail($sformatf("bench J: %0d replies on ltx0, %0d of lrx0's reads taken and pc0's read waiting %0d, %s",
                     far_rsp_got[0], taken, read_waiting(0, s + 2), "expected 1, at least 16 and 1"));
    far_rsp_hold[0] = 0;
    far_rsp_entries[0] = 64;
    restart(1, 'h3F);
    s = 400;
    /*verilator unroll_disable*/
    for (int n = 0; n < 20; n++) pc_read(n % 4, s, make_addr(reg_chip, word_index(tile, n % 4, 180 + n / 4)));
    drain("full reply queue J, after the core reset");
  endtask

  // F: the links' last steps stay at L while no cluster port is enabled and W moves 2,100 on
  task automatic stale_start_case(int tile);
    int s;
    int route;
    int chip;
    int waited;
    int value;
    int greatest;
    int first;
    logic [31:0] status;
    logic [31:0] lanes;
    bit valid;
    logic [11:0] start;
    logic [19:0] y;
    drain("stale link steps F setup");
    route = reg_route;
    relink(0, 64, 1, "stale link steps F");
    s = top_step() + 1;
    mark_all(s);
    waited = 0;
    while (!(lane_marker_at(0, s) && lane_marker_at(1, s)) && waited < 100) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 100) fail("stale link steps F: MARK(L) not sent on both lanes");

    // only the link receive ports move, by 100 steps every 40 cycles
    reg_write(A_SRC_MASK, 'h30);
    /*verilator unroll_disable*/
    for (int k = 1; k <= 20; k++) begin
      mark(4, s + 100 * k);
      mark(5, s + 100 * k);
      wait_cycles(40);
    end

    // 16 READs of another chip wait for ltx0's reply credit
    far_rsp_hold[0] = 1;
    chip = chip_on_lane(0);
    /*verilator unroll_disable*/
    for (int n = 0; n < 16; n++)
      lrx_read_from(0, chip, -1, s + 2000, make_addr(reg_chip, word_index(tile, n % 4, 220 + n / 4)));
    wait_cycles(60);
    mark(4, s + 2100);
    mark(5, s + 2100);
    wait_cycles(30);

    // pc0 enabled, its start value found by software from STATUS and LINK_STEP
    reg_write(A_SRC_MASK, 'h31);
    reg_read(A_STATUS, value);
    status = value;
    reg_read(A_LINK_STEP, value);
    lanes = value;
    valid = status[1];
    start = status[27:16];
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) begin
      if (!lanes[16 * l + 15]) continue;
      if (!valid || sdiff(int'(lanes[16 * l +: 12]), int'(start)) > 0) start = lanes[16 * l +: 12];
      valid = 1;
    end
    greatest = floor_step[4] < floor_step[5] ? floor_step[4] : floor_step[5];
    /*verilator unroll_disable*/
    for (int l = 0; l < 2; l++) if (lane_last_valid[l] && lane_last_step[l] > greatest) greatest = lane_last_step[l];
    if (!valid) fail("stale link steps F: STATUS and LINK_STEP give pc0 no start value");
    else if (sdiff(int'(start), greatest) > 0)
      fail({$sformatf("stale link steps F: W %0d and LINK_STEP %0d, %0d give pc0 the start %0d, ", status[27:16],
                      lanes[11:0], lanes[27:16], start),
            $sformatf("%0d above %0d, the greatest step of W and the links", sdiff(int'(start), greatest),
                      greatest % 4096)});
    first = greatest + sdiff(int'(start), greatest);

    y = make_addr(reg_chip, word_index((tile + 1) % TILES, 2, 221));
    pc_write(0, first, y, random64());
    pc_read(0, first + 1, y);
    wait_cycles(40);
    far_rsp_hold[0] = 0;
    drain("stale link steps F");
    reg_write(A_SRC_MASK, 'h3F);
    drain("stale link steps F, every port");
    relink(route, 64, 64, "stale link steps F");
  endtask

  // R4: whole local capacity, written and read back in index order
  task automatic test_capacity();
    int s;
    int stripes [3];
    max_cycles = 12000;
    start(9, 5, 'h1234, 0);
    s = 7;
    /*verilator unroll_disable*/
    for (int index = 0; index < WORDS; index++)
      request(index % 6, OP_WRITE, s, make_addr(reg_chip, index), 0, {16'(index), 16'(~index), $urandom});
    mark_all(s + 1);
    /*verilator unroll_disable*/
    for (int index = 0; index < WORDS; index++)
      request((index + 3) % 6, OP_READ, s + 2, make_addr(reg_chip, index), 0, 0);
    pc_read(0, s + 2, make_addr(reg_chip, WORDS));
    drain("capacity");

    // other stripes and chip numbers map the same words
    stripes = '{0, 3, 7};
    /*verilator unroll_disable*/
    for (int k = 0; k < 3; k++) begin
      reg_write(A_CTRL, 0);
      reg_write(A_STRIPE, stripes[k]);
      reg_write(A_CHIP_ID, 2 + k);
      reg_write(A_CTRL, 1);
      wait_cycles(20);
      s = top_step();
      /*verilator unroll_disable*/
      for (int n = 0; n < 48; n++) begin
        request(n % 6, OP_READ, s, make_addr(reg_chip, n == 0 ? WORDS - 1 : urange(0, WORDS - 1)), 0, 0);
        request((n + 1) % 6, OP_WRITE, s, make_addr(reg_chip, urange(0, WORDS - 1)), 0, random64());
      end
      pc_read(1, s, make_addr(reg_chip, WORDS));
      drain("capacity stripe");
    end

    // Both cases run with steps in the upper half of the 12-bit range, where a floor read as 0
    // would hold every port.
    advance_to(2300);
    held_jump_case(2);
    advance_to(6400);
    held_credit_case(0);
    check_counters();
    check_status();
    held_wait_case(1);
    stale_link_case(3);
  endtask

  // everything at once, at random rates
  task automatic test_random();
    int seen;
    int quiet;
    int top;
    max_cycles = 60000;
    start(urange(0, 15), urange(0, 7), urange(0, 'hFFFF) | 'h0101, urange(0, 3));
    err_reply_share = 10;
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      random_rates(30);
      random_traffic(110, 40, 35, 20, 25, 4, 5);
      inject_link_replies(6);
      /*verilator unroll_disable*/
      for (int n = 0; n < 4; n++) begin
        wait_cycles(urange(20, 80));
        far_credit_hold[urange(0, 1)] = 1;
        wait_cycles(urange(5, 40));
        far_credit_hold[0] = 0;
        far_credit_hold[1] = 0;
      end
      drain("random");
      check_counters();
    end

    // sources up to 2,047 steps apart, with jumps of up to 300 and credits held now and then
    spread_limit = 2047;
    random_jump = 300;
    for (int j = 0; j < 6; j++) spread_step[j] = top_step();
    random_rates(30);
    /*verilator unroll_disable*/
    for (int round = 0; round < 6; round++) begin
      random_traffic(400, 40, 35, 20, 40, 2, 70);
      seen = progress;
      quiet = cycle;
      while (sources_busy()) begin
        wait_cycles(urange(20, 200));
        far_credit_hold[urange(0, 1)] = 1;
        wait_cycles(urange(20, 400));
        far_credit_hold[0] = 0;
        far_credit_hold[1] = 0;
        if (progress != seen) begin
          seen = progress;
          quiet = cycle;
        end else if (cycle - quiet > STALL_LIMIT) begin
          fail("random spread: no progress");
          report_pending();
          finish_bench();
        end
      end
    end

    // every source climbs to the top step in hops of at most 300
    top = top_step();
    /*verilator unroll_disable*/
    for (int j = 0; j < 6; j++) begin
      for (int step = src_last_push[j] + 300; step < top; step += 300) mark(j, step);
      mark(j, top);
    end
    drain("random spread");
    spread_limit = 0;
    random_jump = 0;
    full_rates();
    check_counters();
    check_status();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "latency";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    txn_log = $test$plusargs("txn");
    void'($urandom(seed));
    $display("run %s seed %0d core period %0.3f ns", test_name, seed, core_period);

    case (test_name)
      "latency": test_latency();
      "workload": test_workload();
      "masked": test_masked();
      "order": test_order();
      "link": test_link();
      "errors": test_errors();
      "core_reset": test_core_reset();
      "ahb_reset": test_ahb_reset();
      "regs": test_regs();
      "capacity": test_capacity();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  end

endmodule
