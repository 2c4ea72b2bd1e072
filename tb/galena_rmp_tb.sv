`timescale 1ns/1ps

// Galena-RMP top-level testbench: fabric model, far-side link model and APB master
module galena_rmp_tb;
  import rmp_tb_pkg::*;

  // ports
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_clk0 = 1'b0;
  logic rx_clk1 = 1'b0;
  logic rx_rst_n0 = 1'b0;
  logic rx_rst_n1 = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b0;
  logic scan_mode = 1'b0;

  logic fab_req_valid = 1'b0;
  logic fab_req_ready;
  logic [63:0] fab_req_header = '0;
  logic fab_wdata_valid = 1'b0;
  logic fab_wdata_ready;
  logic [255:0] fab_wdata_data = '0;
  logic [31:0] fab_wdata_strb = '0;
  logic fab_rsp_valid;
  logic fab_rsp_ready = 1'b0;
  logic [255:0] fab_rsp_data;
  logic [11:0] fab_rsp_tag;
  logic [1:0] fab_rsp_kind;
  logic fab_rsp_last;

  logic [63:0] rx_data0 = '0;
  logic [63:0] rx_data1 = '0;
  logic tx_fclk0;
  logic tx_fclk1;
  logic [63:0] tx_data0;
  logic [63:0] tx_data1;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic [7:0] scan_out_core;
  logic [1:0] scan_out_rx0;
  logic [1:0] scan_out_rx1;
  logic scan_out_apb;

  galena_rmp dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_req_valid(fab_req_valid),
    .fab_req_ready(fab_req_ready),
    .fab_req_header(fab_req_header),
    .fab_wdata_valid(fab_wdata_valid),
    .fab_wdata_ready(fab_wdata_ready),
    .fab_wdata_data(fab_wdata_data),
    .fab_wdata_strb(fab_wdata_strb),
    .fab_rsp_valid(fab_rsp_valid),
    .fab_rsp_ready(fab_rsp_ready),
    .fab_rsp_data(fab_rsp_data),
    .fab_rsp_tag(fab_rsp_tag),
    .fab_rsp_kind(fab_rsp_kind),
    .fab_rsp_last(fab_rsp_last),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_data0(rx_data0),
    .rx_data1(rx_data1),
    .rx_rst_n0(rx_rst_n0),
    .rx_rst_n1(rx_rst_n1),
    .tx_fclk0(tx_fclk0),
    .tx_fclk1(tx_fclk1),
    .tx_data0(tx_data0),
    .tx_data1(tx_data1),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(scan_mode),
    .scan_in_core(8'h00),
    .scan_out_core(scan_out_core),
    .scan_in_rx0(2'b00),
    .scan_out_rx0(scan_out_rx0),
    .scan_in_rx1(2'b00),
    .scan_out_rx1(scan_out_rx1),
    .scan_in_apb(1'b0),
    .scan_out_apb(scan_out_apb)
  );

  // run settings
  localparam real RX_PERIOD = 1.25;
  real rx_period0 = RX_PERIOD;
  real rx_period1 = RX_PERIOD;
  real rx_period_pending = 0.0;
  localparam real APB_PERIOD = 10.0;
  localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
  // Logic enters reset four edges after its pin falls (synchronizer and two
  // flops), so the port checks during a reset start after that.
  localparam int RESET_ENTRY_EDGES = 4;
  localparam int LINES = 1024;
  localparam int RECORDS = 8192;
  localparam int APB_WAIT_LIMIT = 200;

  string test_name = "workload";
  int unsigned seed = 1;
  real core_period = 1.176;
  int hazard_entries = 48;
  int tx_delay;
  int rx_delay0;
  int rx_delay1;
  longint cycle_limit = 60000;

  // random numbers
  logic [63:0] random_state = 64'h1;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[63:32];
  endfunction

  function automatic int pick(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [511:0] random_line();
    logic [511:0] line;
    for (int i = 0; i < 16; i++)
      line[32*i +: 32] = random32();
    return line;
  endfunction

  function automatic logic [63:0] random_strobes();
    logic [63:0] strobes;
    strobes = {random32(), random32()};
    if (chance(15))
      strobes[31:0] = '0;
    else if (chance(15))
      strobes[63:32] = '0;
    return strobes;
  endfunction

  // failures
  int errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 25) begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
      $finish;
    end
  endfunction

  bit trace = 1'b0;

  function automatic void note(string message);
    $display("NOTE %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
  endfunction

  // lines
  logic [47:0] line_address [LINES];
  int line_of [logic [47:0]];
  int pending [LINES][$];
  int ghosts [LINES][$];
  int line_live [LINES];
  int group_live [GROUPS];
  logic [511:0] far_memory [LINES];
  int far_line_holder [LINES];
  bit far_line_hold [LINES];

  // Line i is in bank group i mod 8, so a window of lines covers every group.
  function automatic void build_lines();
    logic [47:0] address;
    for (int i = 0; i < LINES; i++) begin
      do begin
        address = {random32(), random32()};
        address[2:0] = 3'(i % GROUPS);
      end while (line_of.exists(address));
      line_address[i] = address;
      line_of[address] = i;
      line_live[i] = 0;
      far_memory[i] = first_contents(address);
      far_line_holder[i] = -1;
      far_line_hold[i] = 1'b0;
    end
  endfunction

  // requests
  typedef struct {
    bit live;
    logic [11:0] tag;
    logic [3:0] op;
    int line;
    longint accepted;
    real accept_time;
    int beats_taken;
    longint beats_done;
    longint beat_due;
    int beat_gap;
    logic [511:0] wdata;
    logic [63:0] wstrb;
    bit on_link;
    longint link_cycle;
    bit returned;
    real return_time;
    logic [511:0] rdata;
    bit cut;
    int rsp_beats;
    int slot;
    longint issue_bound;
    int overtaken;
    bit excused;
  } request_t;

  typedef struct {
    logic [3:0] op;
    int line;
    logic [511:0] wdata;
    logic [63:0] wstrb;
    real not_before;
    int beat_lag;
    int beat_gap;
    longint issue_bound;
    int ticket;
  } order_t;

  request_t requests [RECORDS];
  int next_request = 0;
  int live_count = 0;
  int tag_owner [4096];
  int slot_owner [SLOTS];
  int ticket_id [int];
  int next_ticket = 1;

  order_t directed [$];
  order_t offer;
  bit offer_live = 1'b0;
  logic [11:0] offer_tag = '0;
  int beat_queue [$];
  int beat_offer_id = -1;
  int beat_offer_index = 0;

  // traffic settings
  bit generate_on = 1'b0;
  int offer_rate = 100;
  int read_share = 50;
  int partial_share = 30;
  int reserved_share = 0;
  int reserved_cap = 100;
  int first_line = 0;
  int line_count = 64;
  logic [7:0] group_mask = 8'hFF;
  int live_limit = 4096;
  int lag_share = 0;
  int lag_max = 0;
  bit alternate = 1'b0;
  bit next_is_read = 1'b1;
  int ready_share = 100;
  longint ready_from = FOREVER;
  bit early_beats = 1'b1;
  int starve_group = -1;
  int starve_turn = 0;

  // backlog traffic
  bit backlog_on = 1'b0;
  int backlog_group = 3;
  int backlog_depth = 6;
  int backlog_requests = 0;
  int backlog_read_share = 0;
  int refill_delay = 0;
  longint recent_sends [$];
  int backlog_sent = 0;
  int backlog_bound = 0;
  logic [7:0] read_groups = 8'hF7;
  int read_turn = 4;
  int read_gap = 0;
  int read_pause = 3;
  int line_cursor [GROUPS];

  // unsent requests by group, oldest first
  int unsent [GROUPS][$];
  bit overtake_watch = 1'b0;
  bit bound_suspended = 1'b0;
  int worst_overtakes = 0;
  longint worst_wait = 0;

  // sends of the backlog group in order, with the entry of each write
  typedef struct {
    int id;
    longint cycle;
    int entry;
  } turn_t;

  bit rotation_watch = 1'b0;
  turn_t turns [$];
  int rotation_checks = 0;

  // response watch
  bit response_waiting = 1'b0;
  logic [255:0] held_data;
  logic [11:0] held_tag;
  logic [1:0] held_kind;
  logic held_last;
  bit second_beat_due = 1'b0;
  logic [11:0] second_beat_tag;

  // counts
  longint accepted_count = 0;
  longint reads_done = 0;
  longint writes_done = 0;
  longint error_responses = 0;
  longint done_or_error = 0;
  longint far_received = 0;
  longint far_writes_received = 0;
  bit measuring = 1'b0;
  longint measure_start = 0;
  longint measure_end = FOREVER;
  real life_sum = 0.0;
  longint life_count = 0;

  // link reset bookkeeping: requests accepted at or before error_window_end may end in error
  longint error_window_end = -1;
  int link_resets_armed = 0;
  bit link_reset_optional = 1'b0;
  longint link_reset_deadline = FOREVER;
  longint link_resets_seen = 0;

  // expected configuration as the far side enforces it
  logic [31:0] limit_now = CREDIT_LIMIT_RESET;
  logic [31:0] limit_before = CREDIT_LIMIT_RESET;
  longint limit_settle = 0;
  bit issue_now = 1'b1;
  longint issue_settle = 0;

  // core reset tracking
  int core_reset_edges = 0;
  longint core_reset_cycle = -1000;
  longint core_release_cycle = -1000;

  // clocks
  real rx_phase0;
  real rx_phase1;
  int flight;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("reserved=%d", reserved_cap))
      reserved_cap = 100;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ {32'(seed), 32'(seed * 32'h85EB_CA6B)};
    repeat (4)
      void'(random32());
    rx_phase0 = real'(pick(0, 1249)) / 1000.0;
    rx_phase1 = real'(pick(0, 1249)) / 1000.0;
    for (int i = 0; i < 4096; i++)
      tag_owner[i] = -1;
    for (int i = 0; i < SLOTS; i++)
      slot_owner[i] = -1;
    build_lines();
    if (test_name == "lanes") begin
      if (!$value$plusargs("flight=%d", flight))
        flight = 40;
      set_flight(flight, flight + 5, flight + pick(0, 9));
    end else
      set_flight(pick(1, 6), pick(2, 5), pick(1, 7));
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(rx_phase0);
        forever #(rx_period0 / 2.0) rx_clk0 = ~rx_clk0;
      end
      begin
        #(rx_phase1);
        forever #(rx_period1 / 2.0) rx_clk1 = ~rx_clk1;
      end
      forever #(APB_PERIOD / 2.0) pclk = ~pclk;
    join_none
    $display("test %s seed %0d core period %0.3f ns, rx phases %0.3f and %0.3f ns, flight %0d, %0d and %0d cycles", test_name, seed,
             core_period, rx_phase0, rx_phase1, tx_delay, rx_delay0, rx_delay1);
    case (test_name)
      "workload": run_workload();
      "collide": run_collide();
      "random": run_random();
      "resets": run_resets();
      "lanes": run_lanes();
      "registers": run_registers();
      default: begin
        $display("BENCH FAIL: unknown test %s", test_name);
        $finish;
      end
    endcase
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (cycle > cycle_limit) begin
      $display("ERROR watchdog: test %s still running after %0d cycles, %0d requests live, far side in state %0d", test_name, cycle, live_count, far_state);
      $display("BENCH FAIL: watchdog");
      $finish;
    end
  end

  // ------------------------------------------------------------------
  // fabric
  // ------------------------------------------------------------------

  always @(posedge core_clk) begin
    fabric_edge();
  end

  function automatic bit core_held();
    return !core_rst_n && !scan_mode;
  endfunction

  function automatic void fabric_edge();
    if (core_held()) begin
      if (core_reset_edges == 0)
        core_reset_cycle = cycle;
      core_reset_edges++;
      if (core_reset_edges > RESET_ENTRY_EDGES) begin
        if (fab_req_ready)
          fail("fab_req_ready is high during core reset");
        if (fab_wdata_ready)
          fail("fab_wdata_ready is high during core reset");
        if (fab_rsp_valid)
          fail("fab_rsp_valid is high during core reset");
      end
      fabric_reset();
      if (!offer_live)
        choose_probe();
      fab_req_valid <= offer_live;
      fab_req_header <= {offer.op, offer_tag, line_address[offer.line]};
      fab_wdata_valid <= 1'b1;
      fab_wdata_data <= {random32(), random32(), random32(), random32(), random32(), random32(), random32(), random32()};
      fab_wdata_strb <= random32();
      beat_offer_id <= -1;
      fab_rsp_ready <= chance(50);
      return;
    end
    if (core_reset_edges > 0)
      core_release_cycle = cycle;
    core_reset_edges = 0;
    take_beat();
    take_request();
    watch_responses();
    drive_fabric();
  endfunction

  // A core reset ends every request without a response, so the fabric forgets them.
  function automatic void fabric_reset();
    for (int i = 0; i < RECORDS; i++)
      requests[i].live = 1'b0;
    for (int i = 0; i < 4096; i++)
      tag_owner[i] = -1;
    for (int i = 0; i < SLOTS; i++)
      slot_owner[i] = -1;
    for (int i = 0; i < LINES; i++) begin
      pending[i].delete();
      ghosts[i].delete();
      line_live[i] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      group_live[g] = 0;
      unsent[g].delete();
    end
    live_count = 0;
    beat_queue.delete();
    response_waiting = 1'b0;
    second_beat_due = 1'b0;
  endfunction

  function automatic void choose_probe();
    order_t order;
    order.op = OP_READ;
    order.line = first_line + pick(0, line_count - 1);
    order.wdata = '0;
    order.wstrb = '1;
    order.not_before = 0.0;
    order.beat_lag = 0;
    order.beat_gap = 0;
    order.issue_bound = 0;
    order.ticket = 0;
    offer = order;
    offer_tag = free_tag();
    offer_live = 1'b1;
  endfunction

  function automatic logic [11:0] free_tag();
    logic [11:0] tag;
    do
      tag = 12'(random32());
    while (tag_owner[tag] >= 0 || (offer_live && tag == offer_tag));
    return tag;
  endfunction

  function automatic void take_beat();
    int id;
    if (fab_wdata_ready && beat_queue.size() == 0)
      fail("fab_wdata_ready is high with no accepted write waiting for beats");
    if (!(fab_wdata_valid && fab_wdata_ready) || beat_queue.size() == 0)
      return;
    id = beat_queue[0];
    if (beat_offer_id != id || beat_offer_index != requests[id].beats_taken) begin
      fail($sformatf("a write beat was taken while the fabric offered none for tag %03h", requests[id].tag));
      return;
    end
    if (trace)
      $display("%0d: beat %0d of tag %03h data %016h strobes %08h", cycle, requests[id].beats_taken, requests[id].tag, fab_wdata_data[63:0],
               fab_wdata_strb);
    requests[id].beats_taken++;
    requests[id].beats_done = cycle;
    if (requests[id].beats_taken == 2)
      void'(beat_queue.pop_front());
    else
      requests[id].beat_due = cycle + 1 + requests[id].beat_gap;
  endfunction

  function automatic void take_request();
    int id;
    int group;
    if (!(fab_req_valid && fab_req_ready))
      return;
    id = next_request % RECORDS;
    if (requests[id].live)
      fail("request records wrapped over a request that never ended");
    next_request++;
    requests[id].live = 1'b1;
    requests[id].tag = offer_tag;
    requests[id].op = offer.op;
    requests[id].line = offer.line;
    requests[id].accepted = cycle;
    requests[id].accept_time = $realtime;
    requests[id].beats_taken = 0;
    requests[id].beat_due = cycle + 1 + offer.beat_lag;
    requests[id].beat_gap = offer.beat_gap;
    requests[id].wdata = offer.wdata;
    requests[id].wstrb = offer.wstrb;
    requests[id].on_link = 1'b0;
    requests[id].link_cycle = 0;
    requests[id].returned = 1'b0;
    requests[id].return_time = 0.0;
    requests[id].rdata = '0;
    requests[id].cut = 1'b0;
    requests[id].rsp_beats = 0;
    requests[id].slot = -1;
    requests[id].issue_bound = offer.issue_bound;
    requests[id].overtaken = 0;
    requests[id].excused = bound_suspended;
    group = offer.line % GROUPS;
    // The mark moves in rotation, not in age order, so the bound is one of starvation, not of fairness.
    if (group == starve_group && offer.op <= OP_WRITE)
      requests[id].issue_bound = 16 * starve_turn + 100;
    tag_owner[offer_tag] = id;
    line_live[offer.line]++;
    group_live[group]++;
    live_count++;
    accepted_count++;
    if (offer.op == OP_READ || offer.op == OP_WRITE) begin
      pending[offer.line].push_back(id);
      unsent[group].push_back(id);
    end
    if (offer.op == OP_WRITE)
      beat_queue.push_back(id);
    if (offer.ticket != 0)
      ticket_id[offer.ticket] = id;
    offer_live = 1'b0;
    if (trace)
      $display("%0d: accept tag %03h op %0d line %012h strobes %016h", cycle, offer_tag, offer.op, line_address[offer.line], offer.wstrb);
  endfunction

  function automatic void watch_responses();
    if (response_waiting) begin
      if (!fab_rsp_valid)
        fail($sformatf("fab_rsp_valid fell before tag %03h was taken", held_tag));
      else if (fab_rsp_data != held_data || fab_rsp_tag != held_tag || fab_rsp_kind != held_kind || fab_rsp_last != held_last)
        fail($sformatf("the response for tag %03h changed while it waited for fab_rsp_ready", held_tag));
    end
    if (second_beat_due && !(fab_rsp_valid && fab_rsp_tag == second_beat_tag && fab_rsp_kind == RSP_DATA && fab_rsp_last))
      fail($sformatf("beat 1 of read tag %03h does not follow its beat 0", second_beat_tag));
    second_beat_due = 1'b0;
    if (fab_rsp_valid && fab_rsp_ready)
      take_response();
    response_waiting = fab_rsp_valid && !fab_rsp_ready;
    held_data = fab_rsp_data;
    held_tag = fab_rsp_tag;
    held_kind = fab_rsp_kind;
    held_last = fab_rsp_last;
  endfunction

  function automatic void take_response();
    int id;
    int beat;
    id = tag_owner[fab_rsp_tag];
    if (id < 0) begin
      fail($sformatf("response kind %0d for tag %03h, which has no request outstanding", fab_rsp_kind, fab_rsp_tag));
      return;
    end
    case (fab_rsp_kind)
      RSP_DATA: begin
        beat = requests[id].rsp_beats;
        if (requests[id].op != OP_READ)
          fail($sformatf("read data for tag %03h, whose request is not a read", fab_rsp_tag));
        else if (beat > 1)
          fail($sformatf("a third read beat for tag %03h", fab_rsp_tag));
        else if (!requests[id].returned || requests[id].cut)
          fail($sformatf("read data for tag %03h, which the far side never returned in full", fab_rsp_tag));
        else if (fab_rsp_data != requests[id].rdata[256*beat +: 256])
          fail($sformatf("read data beat %0d for tag %03h (line %012h) differs: got %064h expected %064h", beat, fab_rsp_tag,
                         line_address[requests[id].line], fab_rsp_data, requests[id].rdata[256*beat +: 256]));
        if (fab_rsp_last != (beat == 1))
          fail($sformatf("fab_rsp_last is %0d on read beat %0d of tag %03h", fab_rsp_last, beat, fab_rsp_tag));
        requests[id].rsp_beats++;
        if (beat == 0) begin
          second_beat_due = 1'b1;
          second_beat_tag = fab_rsp_tag;
        end else begin
          reads_done++;
          finish_request(id);
        end
      end
      RSP_DONE: begin
        if (requests[id].op != OP_WRITE)
          fail($sformatf("write done for tag %03h, whose request is not a write", fab_rsp_tag));
        else if (!requests[id].returned)
          fail($sformatf("write done for tag %03h before the far side completed it", fab_rsp_tag));
        if (!fab_rsp_last || fab_rsp_data != '0)
          fail($sformatf("write done for tag %03h without last or with nonzero data", fab_rsp_tag));
        writes_done++;
        done_or_error++;
        finish_request(id);
      end
      RSP_ERROR: begin
        if (!fab_rsp_last || fab_rsp_data != '0)
          fail($sformatf("error response for tag %03h without last or with nonzero data", fab_rsp_tag));
        if (requests[id].rsp_beats != 0)
          fail($sformatf("error response for tag %03h after its read beat 0", fab_rsp_tag));
        if (requests[id].op <= OP_WRITE && requests[id].accepted > error_window_end)
          fail($sformatf("error response for tag %03h (op %0d, line %012h, accepted at cycle %0d) with no link reset since", fab_rsp_tag,
                         requests[id].op, line_address[requests[id].line], requests[id].accepted));
        if (requests[id].op == OP_WRITE && requests[id].beats_taken < 2)
          fail($sformatf("error response for write tag %03h before both its beats were taken", fab_rsp_tag));
        error_responses++;
        done_or_error++;
        finish_request(id);
      end
      default: fail($sformatf("response kind 3 for tag %03h", fab_rsp_tag));
    endcase
  endfunction

  function automatic void finish_request(int id);
    int line;
    line = requests[id].line;
    requests[id].live = 1'b0;
    tag_owner[requests[id].tag] = -1;
    line_live[line]--;
    group_live[line % GROUPS]--;
    live_count--;
    // Until the far side has seen the link reset, an unsent request may still be on its way.
    for (int i = 0; i < pending[line].size(); i++)
      if (pending[line][i] == id) begin
        pending[line].delete(i);
        if (link_resets_armed > 0)
          ghosts[line].push_back(id);
        break;
      end
    for (int i = 0; i < unsent[line % GROUPS].size(); i++)
      if (unsent[line % GROUPS][i] == id) begin
        unsent[line % GROUPS].delete(i);
        break;
      end
    if (requests[id].slot >= 0 && slot_owner[requests[id].slot] == id)
      slot_owner[requests[id].slot] = -1;
  endfunction

  function automatic void drive_fabric();
    int id;
    int beat;
    if (!offer_live)
      choose_offer();
    fab_req_valid <= offer_live;
    if (offer_live)
      fab_req_header <= {offer.op, offer_tag, line_address[offer.line]};
    beat_offer_id <= -1;
    if (beat_queue.size() > 0 && cycle + 1 >= requests[beat_queue[0]].beat_due) begin
      id = beat_queue[0];
      beat = requests[id].beats_taken;
      fab_wdata_valid <= 1'b1;
      fab_wdata_data <= requests[id].wdata[256*beat +: 256];
      fab_wdata_strb <= requests[id].wstrb[32*beat +: 32];
      beat_offer_id <= id;
      beat_offer_index <= beat;
    end else if (early_beats && beat_queue.size() == 0 && offer_live && offer.op == OP_WRITE && offer.beat_lag == 0) begin
      // beat 0 on the bus with its own request, which the port must not take yet
      fab_wdata_valid <= 1'b1;
      fab_wdata_data <= offer.wdata[255:0];
      fab_wdata_strb <= offer.wstrb[31:0];
    end else begin
      fab_wdata_valid <= 1'b0;
    end
    fab_rsp_ready <= cycle + 1 >= ready_from || chance(ready_share);
  endfunction

  function automatic void choose_offer();
    order_t order;
    if (directed.size() > 0) begin
      if ($realtime + core_period < directed[0].not_before - 0.001)
        return;
      order = directed.pop_front();
    end else if (backlog_on) begin
      if (!backlog_order(order))
        return;
    end else begin
      if (!generate_on || live_count >= live_limit || !chance(offer_rate))
        return;
      if (!random_order(order))
        return;
    end
    offer = order;
    offer_tag = free_tag();
    offer_live = 1'b1;
  endfunction

  // A line that has an unsent request from before a link reset could see that
  // request answered by an error without being sent, so new requests avoid it.
  function automatic bit line_unsafe(int line);
    foreach (pending[line][i])
      if (requests[pending[line][i]].accepted <= error_window_end)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit random_order(output order_t order);
    int line = -1;
    int candidate;
    for (int attempt = 0; attempt < 16; attempt++) begin
      candidate = first_line + pick(0, line_count - 1);
      if (!group_mask[candidate % GROUPS] || line_unsafe(candidate))
        continue;
      if (candidate % GROUPS == starve_group && group_live[starve_group] >= 4)
        continue;
      line = candidate;
      break;
    end
    if (line < 0)
      return 1'b0;
    if (chance(reserved_share < reserved_cap ? reserved_share : reserved_cap))
      order.op = 4'(pick(2, 15));
    else if (alternate) begin
      order.op = next_is_read ? OP_READ : OP_WRITE;
      next_is_read = !next_is_read;
    end else
      order.op = chance(read_share) ? OP_READ : OP_WRITE;
    order.line = line;
    order.wdata = random_line();
    order.wstrb = chance(partial_share) ? random_strobes() : '1;
    order.not_before = 0.0;
    order.beat_lag = chance(lag_share) ? pick(1, lag_max) : 0;
    order.beat_gap = chance(lag_share) ? pick(0, lag_max) : 0;
    order.issue_bound = 0;
    order.ticket = 0;
    return 1'b1;
  endfunction

  // next idle line of a group
  function automatic int free_line(int group);
    int line;
    for (int attempt = 0; attempt < LINES / GROUPS; attempt++) begin
      line = GROUPS * line_cursor[group] + group;
      line_cursor[group] = (line_cursor[group] + 1) % (LINES / GROUPS);
      if (line_live[line] == 0 && ghosts[line].size() == 0)
        return line;
    end
    return -1;
  endfunction

  // The backlog group gets a request whenever fewer than backlog_depth of its
  // requests count as waiting, which lasts until refill_delay cycles after
  // the header leaves. It is a write, or a read for backlog_read_share percent.
  // Otherwise a read goes to the next group of read_groups, after read_pause
  // idle cycles.
  function automatic bit backlog_order(output order_t order);
    int line;
    bit own;
    while (recent_sends.size() > 0 && recent_sends[0] + refill_delay <= cycle)
      void'(recent_sends.pop_front());
    own = backlog_requests > 0 && unsent[backlog_group].size() + recent_sends.size() < backlog_depth;
    if (!own && read_gap > 0) begin
      read_gap--;
      return 1'b0;
    end
    if (own)
      line = free_line(backlog_group);
    else begin
      for (int step = 0; step < GROUPS && !read_groups[read_turn]; step++)
        read_turn = (read_turn + 1) % GROUPS;
      line = free_line(read_turn);
      read_turn = (read_turn + 1) % GROUPS;
      read_gap = read_pause;
    end
    if (line < 0)
      return 1'b0;
    order.op = own && !chance(backlog_read_share) ? OP_WRITE : OP_READ;
    order.line = line;
    order.wdata = random_line();
    order.wstrb = chance(partial_share) ? random_strobes() : '1;
    order.not_before = 0.0;
    order.beat_lag = 0;
    order.beat_gap = 0;
    order.issue_bound = own ? backlog_bound : 0;
    order.ticket = 0;
    if (own)
      backlog_requests--;
    return 1'b1;
  endfunction

  // Every earlier request of the group that is still unsent is overtaken once more.
  function automatic void count_overtakes(int id, int group);
    int position;
    int earlier;
    position = -1;
    foreach (unsent[group][i])
      if (unsent[group][i] == id) begin
        position = i;
        break;
      end
    if (position < 0)
      return;
    for (int i = 0; i < position; i++) begin
      earlier = unsent[group][i];
      requests[earlier].overtaken++;
      if (!overtake_watch || requests[earlier].excused)
        continue;
      if (requests[earlier].overtaken > worst_overtakes)
        worst_overtakes = requests[earlier].overtaken;
      if (requests[earlier].overtaken == hazard_entries)
        fail($sformatf("tag %03h of group %0d, accepted at cycle %0d, is still waiting after %0d later requests of its group were sent",
                       requests[earlier].tag, group, requests[earlier].accepted, hazard_entries));
    end
    unsent[group].delete(position);
    if (overtake_watch && group == backlog_group) begin
      backlog_sent++;
      // the cycle its header left the TX pins
      recent_sends.push_back(cycle - tx_delay - 1);
      if (cycle - requests[id].accepted > worst_wait)
        worst_wait = cycle - requests[id].accepted;
    end
  endfunction

  // Position of an entry in the mark's rotation after entry from: the next
  // entry is 0, from itself comes last.
  function automatic int rotation_distance(int from, int entry);
    return (entry - from - 1 + hazard_entries) % hazard_entries;
  endfunction

  // While a write of the backlog group waits at a limit of 1 and no other
  // group is short, every send of the group is the marked entry, and the mark
  // moves on to the first ready entry after it. A write whose beats were in
  // before a send of the group left the pins is ready before that send's
  // credit is back, so from the second send after it on, no two writes sent
  // in a row may have its entry between them. Only writes show their entry
  // (the WHDR link tag), so each write is checked when it is sent.
  function automatic void note_turn(int id, int entry);
    turn_t turn;
    int previous;
    previous = -1;
    if (entry >= 0)
      foreach (turns[i]) begin
        if (turns[i].entry < 0)
          continue;
        if (previous >= 2 && turns[previous - 2].cycle > requests[id].beats_done) begin
          rotation_checks++;
          if (rotation_distance(turns[previous].entry, entry) < rotation_distance(turns[previous].entry, turns[i].entry))
            fail($sformatf("write tag %03h of group %0d in entry %0d, with its beats in since cycle %0d, was passed over as the mark went from entry %0d to entry %0d",
                           requests[id].tag, backlog_group, entry, requests[id].beats_done, turns[previous].entry, turns[i].entry));
        end
        previous = i;
      end
    turn.id = id;
    turn.cycle = cycle - tx_delay - 1;
    turn.entry = entry;
    turns.push_back(turn);
  endfunction

  // ------------------------------------------------------------------
  // far side
  // ------------------------------------------------------------------

  localparam int FAR_TRAIN0 = 0;
  localparam int FAR_TRAIN1 = 1;
  localparam int FAR_UP = 2;

  typedef struct {
    int id;
    bit write;
    logic [5:0] tag;
    int line;
    int group;
    real ready_at;
    bit hold;
    real credit_at;
    bit credited;
  } held_t;

  typedef struct {
    int group;
    real at;
  } credit_t;

  int far_state = FAR_TRAIN0;
  bit far_rx_aligned = 1'b0;
  bit far_trailing = 1'b0;
  bit far_port_training = 1'b0;
  bit far_port_up_seen = 1'b0;
  logic [3:0] far_sequence = '0;
  held_t far_held [$];
  int far_occupancy [GROUPS];
  int far_owed [GROUPS];
  int far_completion_credits = 0;
  logic [63:0] far_write_tags = '0;
  longint credits_back_since_reset = 0;
  longint done_or_error_at_reset = 0;

  // far side settings
  int far_latency_min = 10;
  int far_latency_max = 40;
  int far_target_life = 0;
  int far_min_latency = 4;
  bit far_hold_all = 1'b0;
  bit far_group_hold [GROUPS];
  // A group credit may go back up to this many cycles before or after the answer.
  int far_credit_spread = 0;
  credit_t far_late_credits [$];

  // far receive state
  logic [63:0] tx_words0 [$];
  logic [63:0] tx_words1 [$];
  bit tx_reset_marks [$];
  longint tx_edges0 = 0;
  longint tx_edges1 = 0;
  longint tx_aligned_cycle = -1;
  int far_data_left = 0;
  bit far_check_due = 1'b0;
  int far_write_id = -1;
  logic [5:0] far_write_tag;
  logic [511:0] far_write_line;
  bit far_last_align_valid = 1'b0;
  bit far_last_align_reset = 1'b0;
  logic [3:0] far_last_sequence;
  int quiet_count = 0;

  // far send state
  int far_send_left = 0;
  logic [511:0] far_send_line;
  int far_send_id = -1;
  bit far_restart_after_data = 1'b0;
  logic [63:0] rx_words0 [$];
  logic [63:0] rx_words1 [$];

  localparam int INJECT_NONE = 0;
  localparam int INJECT_FREE_SLOT = 1;
  localparam int INJECT_SECOND_RETURN = 2;
  localparam int INJECT_UNKNOWN_ENTRY = 3;
  localparam int INJECT_IDLE_CREDIT = 4;
  localparam int INJECT_NO_COMPLETION_CREDIT = 5;
  localparam int INJECT_BAD_KIND = 6;
  localparam int INJECT_LANE_ALIGN = 7;
  localparam int INJECT_CUT_LINE = 8;
  localparam int INJECT_NEAR_ALIGN = 9;
  int far_inject = INJECT_NONE;
  int far_inject_value = 0;
  longint far_inject_cycle = 0;

  // TX words against their forwarded clocks. The functional constraints check
  // each word against the falling edge of its lane's forwarded clock that the
  // core_clk edge launching the word makes (set_multicycle_path -setup 0 and
  // -hold -1 to the TX data ports), and the PHY samples it on the rising edge
  // half a cycle later. That holds only if every word changes near a falling
  // edge of its forwarded clock: outside core reset, no TX data bit may change
  // within a quarter of a core cycle of a rising edge, before or after it.
  realtime tx_last_rise [2] = '{-1.0e6, -1.0e6};
  realtime tx_last_change [2] = '{-1.0e6, -1.0e6};

  function automatic void tx_word_change(int lane);
    if (core_rst_n && $realtime - tx_last_rise[lane] < core_period / 4.0)
      fail($sformatf("tx_data%0d changes %0.3f ns after a rising edge of tx_fclk%0d, not near its falling edge",
                     lane, $realtime - tx_last_rise[lane], lane));
    tx_last_change[lane] = $realtime;
  endfunction

  function automatic void tx_clock_rise(int lane);
    if (core_rst_n && $realtime - tx_last_change[lane] < core_period / 4.0)
      fail($sformatf("tx_data%0d changed %0.3f ns before a rising edge of tx_fclk%0d, not near its falling edge",
                     lane, $realtime - tx_last_change[lane], lane));
    tx_last_rise[lane] = $realtime;
  endfunction

  always @(tx_data0) tx_word_change(0);
  always @(tx_data1) tx_word_change(1);
  always @(posedge tx_fclk0) tx_clock_rise(0);
  always @(posedge tx_fclk1) tx_clock_rise(1);

  // TX sampling on the forwarded clocks
  always @(posedge tx_fclk0) begin
    tx_edges0++;
    tx_words0.push_back(tx_data0);
    if (is_align(tx_data0) && tx_data0[8])
      tx_aligned_cycle = cycle;
    tx_reset_marks.push_back(core_held() || core_reset_edges > 0 || cycle < core_release_cycle + RESET_ENTRY_EDGES + 2);
    if (core_held() && core_reset_edges > RESET_ENTRY_EDGES + 1 && tx_data0 != align_word(4'd0, 1'b0))
      fail($sformatf("lane 0 sends %016h instead of the ALIGN reset word during core reset", tx_data0));
  end

  always @(posedge tx_fclk1) begin
    tx_edges1++;
    tx_words1.push_back(tx_data1);
    if (core_held() && core_reset_edges > RESET_ENTRY_EDGES + 1 && tx_data1 != align_word(4'd0, 1'b0))
      fail($sformatf("lane 1 sends %016h instead of the ALIGN reset word during core reset", tx_data1));
  end

  always @(posedge core_clk) begin
    far_receive();
    if (link_resets_armed > 0 && cycle > link_reset_deadline) begin
      if (link_reset_optional)
        link_resets_armed = 0;
      else
        fail("the link reset that the bench caused never reached the far side");
      link_reset_deadline = FOREVER;
    end
  end

  function automatic void far_receive();
    logic [63:0] word0;
    logic [63:0] word1;
    bit in_reset;
    for (int step = 0; step < 2; step++) begin
      if (tx_words0.size() <= tx_delay || tx_words1.size() <= tx_delay)
        return;
      if (!far_rx_aligned)
        far_search();
      else begin
        word0 = tx_words0.pop_front();
        word1 = tx_words1.pop_front();
        in_reset = tx_reset_marks.pop_front();
        far_flit(word1, word0, in_reset);
      end
    end
  endfunction

  function automatic void far_search();
    logic [63:0] word0;
    logic [63:0] word1;
    word0 = tx_words0[0];
    word1 = tx_words1[0];
    if (!is_align(word0)) begin
      void'(tx_words0.pop_front());
      void'(tx_reset_marks.pop_front());
    end
    if (!is_align(word1))
      void'(tx_words1.pop_front());
    if (!is_align(word0) || !is_align(word1))
      return;
    if (word0[7:4] == word1[7:4]) begin
      far_rx_aligned = 1'b1;
      if (far_state == FAR_TRAIN0)
        far_state = FAR_TRAIN1;
    end else if (4'(word1[7:4] - word0[7:4]) < 4'd8) begin
      void'(tx_words0.pop_front());
      void'(tx_reset_marks.pop_front());
    end else
      void'(tx_words1.pop_front());
  endfunction

  // Flits sent before a core reset can still be in flight to the far side
  // after the fabric has forgotten their requests.
  function automatic bit reset_shadow();
    return core_reset_edges > 0 || cycle <= core_reset_cycle + RESET_ENTRY_EDGES + tx_delay + 12;
  endfunction

  function automatic void far_flit(logic [63:0] lane1, logic [63:0] lane0, bit in_reset);
    bit align0;
    bit align1;
    align0 = is_align(lane0);
    align1 = is_align(lane1);
    if (far_data_left > 0) begin
      far_write_line[128*(4 - far_data_left) +: 128] = {lane1, lane0};
      far_data_left--;
      if (far_data_left == 0)
        far_check_due = 1'b1;
      return;
    end
    if (far_check_due) begin
      far_check_due = 1'b0;
      if (!align0 && !align1)
        far_accept_write();
    end
    if (align0 || align1) begin
      far_align(lane1, lane0, in_reset);
      return;
    end
    far_last_align_valid = 1'b0;
    quiet_count = 0;
    if (far_state != FAR_UP) begin
      if (far_port_training)
        fail($sformatf("the port sent flit %016h_%016h before the far side finished training", lane1, lane0));
      return;
    end
    far_trailing = 1'b0;
    far_port_up_seen = 1'b1;
    case (lane0[3:0])
      KIND_IDLE:
        if ({lane1, lane0[63:4]} != '0)
          fail($sformatf("IDLE flit with other bits set: %016h_%016h", lane1, lane0));
      KIND_WHDR: far_write_header({lane1, lane0});
      KIND_RHDR: far_read_header({lane1, lane0});
      default: fail($sformatf("header flit of unknown kind %0h: %016h_%016h", lane0[3:0], lane1, lane0));
    endcase
  endfunction

  function automatic void far_align(logic [63:0] lane1, logic [63:0] lane0, bit in_reset);
    if (!is_align(lane0) || !is_align(lane1))
      fail($sformatf("ALIGN word on one lane only: %016h_%016h", lane1, lane0));
    else begin
      if (lane0[15:9] != '0 || lane1[15:9] != '0)
        fail($sformatf("ALIGN bits 15:9 are not zero: %016h_%016h", lane1, lane0));
      if (lane0[8:4] != lane1[8:4])
        fail($sformatf("the lanes of one ALIGN flit differ: %016h_%016h", lane1, lane0));
      if (far_last_align_valid && !in_reset && !far_last_align_reset && lane0[7:4] != far_last_sequence + 4'd1)
        fail($sformatf("ALIGN sequence went from %0d to %0d", far_last_sequence, lane0[7:4]));
    end
    far_last_align_valid = 1'b1;
    far_last_align_reset = in_reset;
    far_last_sequence = lane0[7:4];
    if (!lane0[8]) begin
      quiet_count++;
      // A new far-side clock period starts in the port's quiet phase. Lane 1
      // repeats a word whenever its clock runs ahead of lane 0, so a change
      // while the link is up would pair the lanes wrongly.
      if (quiet_count == 1 && rx_period_pending > 0.0) begin
        rx_period0 = rx_period_pending;
        rx_period1 = rx_period_pending;
        rx_period_pending = 0.0;
      end
    end else begin
      if (quiet_count > 0 && quiet_count < QUIET_CYCLES - 8)
        fail($sformatf("the port sent ALIGN with aligned 1 after only %0d ALIGN flits of its quiet phase", quiet_count));
      quiet_count = 0;
    end
    if (far_state == FAR_UP) begin
      if (far_trailing && lane0[8] && lane1[8])
        return;
      far_restart_by_port();
      return;
    end
    far_port_training = 1'b1;
    if (far_state == FAR_TRAIN1 && lane0[8] && lane1[8])
      far_go_up();
  endfunction

  function automatic void far_restart_by_port();
    if (link_resets_armed == 0 && !reset_shadow())
      fail("the port started a link reset that the bench did not cause");
    link_resets_armed = 0;
    link_reset_deadline = FOREVER;
    if (link_reset_optional)
      note("this reset was followed by a link reset");
    link_reset_optional = 1'b0;
    error_window_end = cycle + tx_delay + 24;
    link_resets_seen++;
    for (int i = 0; i < LINES; i++)
      ghosts[i].delete();
    far_drop();
    far_state = FAR_TRAIN0;
    far_rx_aligned = 1'b0;
    far_port_training = 1'b1;
    far_port_up_seen = 1'b0;
  endfunction

  function automatic void far_go_up();
    far_state = FAR_UP;
    far_trailing = 1'b1;
    far_port_training = 1'b0;
    far_completion_credits = COMPLETION_CREDITS;
  endfunction

  // On ALIGN the far side forgets every request, credit and completion it owes.
  function automatic void far_drop();
    foreach (far_held[i])
      far_line_holder[far_held[i].line] = -1;
    for (int i = 0; i < LINES; i++)
      far_line_holder[i] = -1;
    far_held.delete();
    far_late_credits.delete();
    for (int g = 0; g < GROUPS; g++) begin
      far_occupancy[g] = 0;
      far_owed[g] = 0;
    end
    far_completion_credits = 0;
    far_write_tags = '0;
    far_data_left = 0;
    far_check_due = 1'b0;
    if (far_send_left > 0 && far_send_id >= 0)
      requests[far_send_id].cut = 1'b1;
    far_send_left = 0;
    far_send_id = -1;
    far_restart_after_data = 1'b0;
    far_inject = INJECT_NONE;
    credits_back_since_reset = 0;
    done_or_error_at_reset = done_or_error;
  endfunction

  function automatic int limit_allowed(int group);
    int now_limit;
    int old_limit;
    now_limit = int'(nibble(limit_now, group));
    old_limit = int'(nibble(limit_before, group));
    if (cycle < limit_settle && old_limit > now_limit)
      return old_limit;
    return now_limit;
  endfunction

  // A WHDR is paired with the oldest waiting write to its line whose strobes it
  // carries, so a write that overtakes another is reported as such.
  function automatic int far_match(int line, logic [3:0] op, string what, logic [63:0] strobes = '0);
    int index = -1;
    int id;
    int group;
    if (reset_shadow() && pending[line].size() == 0)
      return -1;
    // A request that was answered with an error can still be on its way from before the link reset.
    for (int i = 0; i < ghosts[line].size(); i++)
      if (requests[ghosts[line][i]].op == op) begin
        ghosts[line].delete(i);
        return -1;
      end
    if (far_line_holder[line] >= 0)
      fail($sformatf("%s to line %012h while the far side still holds tag %03h for it", what, line_address[line],
                     requests[far_line_holder[line]].tag));
    for (int i = 0; i < pending[line].size(); i++)
      if (requests[pending[line][i]].op == op && (op != OP_WRITE || requests[pending[line][i]].wstrb == strobes)) begin
        index = i;
        break;
      end
    if (index < 0)
      for (int i = 0; i < pending[line].size(); i++)
        if (requests[pending[line][i]].op == op) begin
          index = i;
          break;
        end
    if (index < 0) begin
      fail($sformatf("%s to line %012h matches no waiting fabric request", what, line_address[line]));
      return -1;
    end
    if (index > 0)
      fail($sformatf("%s to line %012h overtook tag %03h, an earlier request to the same line", what, line_address[line],
                     requests[pending[line][0]].tag));
    id = pending[line][index];
    pending[line].delete(index);
    // A WHDR processed now left the TX register tx_delay + 1 cycles ago, no earlier than beat 1 was taken.
    if (op == OP_WRITE && (requests[id].beats_taken < 2 || requests[id].beats_done > cycle - tx_delay - 1))
      fail($sformatf("write tag %03h was sent before both its beats were taken", requests[id].tag));
    if (!issue_now && cycle >= issue_settle)
      fail($sformatf("%s for tag %03h while CTRL.ISSUE_EN is clear", what, requests[id].tag));
    group = line % GROUPS;
    far_occupancy[group]++;
    if (far_occupancy[group] > limit_allowed(group))
      fail($sformatf("group %0d holds %0d requests, over its credit limit of %0d", group, far_occupancy[group], limit_allowed(group)));
    if (requests[id].issue_bound > 0 && cycle - requests[id].accepted > requests[id].issue_bound)
      fail($sformatf("tag %03h of group %0d reached the link %0d cycles after acceptance, over its bound of %0d", requests[id].tag,
                     group, cycle - requests[id].accepted, requests[id].issue_bound));
    count_overtakes(id, group);
    requests[id].on_link = 1'b1;
    requests[id].link_cycle = cycle;
    if (trace)
      $display("%0d: far side receives tag %03h op %0d line %012h", cycle, requests[id].tag, op, line_address[line]);
    far_line_holder[line] = id;
    far_received++;
    return id;
  endfunction

  function automatic real far_ready_time(int id);
    real ready;
    if (far_target_life > 0) begin
      ready = requests[id].accept_time + real'(far_target_life - RELEASE_CYCLES) * core_period;
      if (ready < $realtime + far_min_latency * core_period)
        ready = $realtime + far_min_latency * core_period;
      return ready;
    end
    return $realtime + real'(pick(far_latency_min, far_latency_max)) * core_period;
  endfunction

  function automatic void far_hold_request(int id, bit write, logic [5:0] tag);
    held_t held;
    held.id = id;
    held.write = write;
    held.tag = tag;
    held.line = requests[id].line;
    held.group = requests[id].line % GROUPS;
    held.ready_at = far_ready_time(id);
    held.hold = far_hold_all || far_group_hold[held.group];
    held.credit_at = held.ready_at;
    held.credited = 1'b0;
    if (far_credit_spread > 0) begin
      held.credit_at += real'(pick(-far_credit_spread, far_credit_spread)) * core_period;
      if (held.credit_at < $realtime)
        held.credit_at = $realtime;
    end
    far_held.push_back(held);
    if (write)
      far_write_tags[tag] = 1'b1;
  endfunction

  function automatic void far_write_header(logic [127:0] flit);
    logic [5:0] tag;
    logic [47:0] address;
    int id;
    tag = flit[9:4];
    address = flit[57:10];
    far_data_left = 4;
    far_write_id = -1;
    if (flit[63:58] != '0)
      fail($sformatf("WHDR bits 63:58 are not zero: %032h", flit));
    if (int'(tag) >= hazard_entries)
      fail($sformatf("WHDR link tag %0d is not a hazard entry number", tag));
    if (far_write_tags[tag])
      fail($sformatf("WHDR link tag %0d is still held by an earlier write", tag));
    if (!line_of.exists(address)) begin
      fail($sformatf("WHDR for line %012h, which the fabric never used", address));
      return;
    end
    id = far_match(line_of[address], OP_WRITE, "WHDR", flit[127:64]);
    if (id < 0)
      return;
    if (rotation_watch && line_of[address] % GROUPS == backlog_group)
      note_turn(id, int'(tag));
    if (flit[127:64] != requests[id].wstrb)
      fail($sformatf("WHDR strobes %016h for tag %03h differ from the fabric's %016h", flit[127:64], requests[id].tag, requests[id].wstrb));
    far_write_id = id;
    far_write_tag = tag;
    far_writes_received++;
  endfunction

  function automatic void far_accept_write();
    int id;
    int line;
    logic [511:0] mask;
    logic [511:0] difference;
    if (far_write_id < 0)
      return;
    id = far_write_id;
    line = requests[id].line;
    mask = byte_mask(requests[id].wstrb);
    difference = (far_write_line ^ requests[id].wdata) & mask;
    for (int w = 0; w < 8; w++)
      if (difference[64*w +: 64] != '0) begin
        fail($sformatf("write tag %03h word %0d is %016h on the link, the fabric wrote %016h (strobes %016h)", requests[id].tag, w,
                       far_write_line[64*w +: 64], requests[id].wdata[64*w +: 64], requests[id].wstrb));
        break;
      end
    far_memory[line] = (far_memory[line] & ~mask) | (far_write_line & mask);
    far_hold_request(id, 1'b1, far_write_tag);
    far_write_id = -1;
  endfunction

  function automatic void far_read(logic [5:0] slot, logic [47:0] address);
    int id;
    if (slot_owner[slot] >= 0)
      fail($sformatf("RHDR uses return slot %0d, which tag %03h still holds", slot, requests[slot_owner[slot]].tag));
    if (!line_of.exists(address)) begin
      fail($sformatf("RHDR read of line %012h, which the fabric never used", address));
      return;
    end
    id = far_match(line_of[address], OP_READ, "RHDR read");
    if (id < 0)
      return;
    if (rotation_watch && line_of[address] % GROUPS == backlog_group)
      note_turn(id, -1);
    slot_owner[slot] = id;
    requests[id].slot = slot;
    requests[id].rdata = far_memory[requests[id].line];
    far_hold_request(id, 1'b0, slot);
  endfunction

  function automatic void far_read_header(logic [127:0] flit);
    far_completion_credits += int'(flit[7:4]);
    credits_back_since_reset += longint'(flit[7:4]);
    if (credits_back_since_reset > done_or_error - done_or_error_at_reset)
      fail($sformatf("the port has returned %0d completion credits for %0d write-done and error responses", credits_back_since_reset,
                     done_or_error - done_or_error_at_reset));
    if (flit[127:118] != '0)
      fail($sformatf("RHDR bits 127:118 are not zero: %032h", flit));
    if (flit[63] && !flit[8])
      fail($sformatf("RHDR read 1 is valid without read 0: %032h", flit));
    if (flit[8])
      far_read(flit[14:9], flit[62:15]);
    if (flit[63])
      far_read(flit[69:64], flit[117:70]);
  endfunction

  // far side to RX
  function automatic bit far_ready(int index, real at_pins);
    return !far_held[index].hold && !far_line_hold[far_held[index].line] && at_pins >= far_held[index].ready_at;
  endfunction

  function automatic void far_complete(int index, real at_pins);
    int id;
    credit_t late;
    id = far_held[index].id;
    if (trace)
      $display("%0d: far side returns tag %03h line %012h, header at the RX pins at %0.3f ns (cycle %0.1f)", cycle, requests[id].tag,
               line_address[far_held[index].line], at_pins, at_pins / core_period);
    requests[id].returned = 1'b1;
    requests[id].return_time = at_pins;
    far_line_holder[far_held[index].line] = -1;
    if (!far_held[index].credited && far_held[index].credit_at > far_held[index].ready_at) begin
      late.group = far_held[index].group;
      late.at = far_held[index].credit_at;
      far_late_credits.push_back(late);
    end else if (!far_held[index].credited) begin
      far_occupancy[far_held[index].group]--;
      far_owed[far_held[index].group]++;
    end
    if (far_held[index].write) begin
      far_write_tags[far_held[index].tag] = 1'b0;
      if (far_completion_credits > 0)
        far_completion_credits--;
    end
    if (measuring && requests[id].accepted >= measure_start && requests[id].accepted < measure_end) begin
      life_sum += (at_pins - requests[id].accept_time) / core_period + real'(RELEASE_CYCLES);
      life_count++;
    end
  endfunction

  function automatic logic [127:0] far_header();
    logic [127:0] flit;
    real at_pins;
    int read_index;
    int done [$];
    int remove [$];
    int count;
    flit = '0;
    flit[3:0] = KIND_HDR;
    at_pins = $realtime + real'(rx_delay0) * rx_period0 + 0.35;
    read_index = -1;
    foreach (far_held[i])
      if (!far_held[i].write && far_ready(i, at_pins)) begin
        read_index = i;
        break;
      end
    foreach (far_held[i])
      if (far_held[i].write && done.size() < 2 && far_completion_credits > done.size() && far_ready(i, at_pins))
        done.push_back(i);
    if (read_index >= 0) begin
      flit[4] = 1'b1;
      flit[10:5] = far_held[read_index].tag;
      far_send_left = 4;
      far_send_id = far_held[read_index].id;
      far_send_line = requests[far_send_id].rdata;
      remove.push_back(read_index);
    end
    if (done.size() > 0) begin
      flit[11] = 1'b1;
      flit[17:12] = far_held[done[0]].tag;
      remove.push_back(done[0]);
    end
    if (done.size() > 1) begin
      flit[18] = 1'b1;
      flit[24:19] = far_held[done[1]].tag;
      remove.push_back(done[1]);
    end
    foreach (remove[i])
      far_complete(remove[i], at_pins);
    remove.rsort();
    foreach (remove[i])
      far_held.delete(remove[i]);
    foreach (far_held[i])
      if (!far_held[i].credited && far_held[i].credit_at < far_held[i].ready_at && at_pins >= far_held[i].credit_at && !far_held[i].hold
          && !far_line_hold[far_held[i].line]) begin
        far_held[i].credited = 1'b1;
        far_occupancy[far_held[i].group]--;
        far_owed[far_held[i].group]++;
      end
    for (int i = far_late_credits.size() - 1; i >= 0; i--)
      if (at_pins >= far_late_credits[i].at) begin
        far_occupancy[far_late_credits[i].group]--;
        far_owed[far_late_credits[i].group]++;
        far_late_credits.delete(i);
      end
    for (int g = 0; g < GROUPS; g++) begin
      count = far_owed[g] > 3 ? 3 : far_owed[g];
      flit[26+2*g +: 2] = 2'(count);
      far_owed[g] -= count;
    end
    if (flit[127:4] == '0)
      return '0;
    return flit;
  endfunction

  function automatic logic [127:0] far_injected();
    logic [127:0] flit;
    logic [63:0] word;
    logic [63:0] near;
    int index;
    flit = '0;
    flit[3:0] = KIND_HDR;
    case (far_inject)
      INJECT_FREE_SLOT, INJECT_SECOND_RETURN: begin
        flit[4] = 1'b1;
        flit[10:5] = 6'(far_inject_value);
        far_send_left = 4;
        far_send_id = -1;
        far_send_line = random_line();
      end
      INJECT_UNKNOWN_ENTRY: begin
        flit[11] = 1'b1;
        flit[17:12] = 6'(far_inject_value);
      end
      INJECT_IDLE_CREDIT:
        flit[26+2*far_inject_value +: 2] = 2'd1;
      INJECT_NO_COMPLETION_CREDIT: begin
        index = -1;
        foreach (far_held[i])
          if (far_held[i].write) begin
            index = i;
            break;
          end
        if (index < 0)
          return far_header();
        flit[11] = 1'b1;
        flit[17:12] = far_held[index].tag;
        far_complete(index, $realtime + real'(rx_delay0) * rx_period0);
        far_held.delete(index);
      end
      INJECT_BAD_KIND:
        flit[3:0] = 4'h5;
      INJECT_LANE_ALIGN:
        flit = {align_word(far_sequence, 1'b1), 64'h0};
      // the value names the lane whose word loses its ALIGN kind
      INJECT_NEAR_ALIGN: begin
        word = align_word(far_sequence, 1'b1);
        near = word;
        near[3:0] = 4'(pick(0, 14));
        flit = far_inject_value == 0 ? {word, near} : {near, word};
      end
      INJECT_CUT_LINE: begin
        index = -1;
        foreach (far_held[i])
          if (!far_held[i].write) begin
            index = i;
            break;
          end
        if (index < 0)
          return far_header();
        flit[4] = 1'b1;
        flit[10:5] = far_held[index].tag;
        far_send_left = 4;
        far_send_id = far_held[index].id;
        far_send_line = requests[far_send_id].rdata;
        requests[far_send_id].cut = 1'b1;
        far_restart_after_data = 1'b1;
        far_complete(index, $realtime + real'(rx_delay0) * rx_period0);
        far_held.delete(index);
      end
      default: ;
    endcase
    far_inject = INJECT_NONE;
    far_inject_cycle = cycle;
    return flit;
  endfunction

  function automatic logic [127:0] far_next_flit();
    logic [63:0] word;
    int k;
    if (far_state != FAR_UP) begin
      word = align_word(far_sequence, far_state == FAR_TRAIN1);
      far_sequence++;
      return {word, word};
    end
    if (far_send_left > 0) begin
      k = 4 - far_send_left;
      far_send_left--;
      if (far_send_left == 0 && far_restart_after_data) begin
        // the next header position carries ALIGN, as after a far-side restart
        far_drop();
        far_state = FAR_TRAIN0;
        far_rx_aligned = 1'b0;
        far_port_training = 1'b0;
        far_port_up_seen = 1'b0;
        link_resets_armed = 0;
        link_reset_deadline = FOREVER;
      end
      return far_send_line[128*k +: 128];
    end
    if (far_inject != INJECT_NONE)
      return far_injected();
    return far_header();
  endfunction

  function automatic real drive_delay();
    return real'(pick(150, 550)) / 1000.0;
  endfunction

  // The flight delays are fixed per run, and the RX queues start full of them.
  function automatic void set_flight(int tx_cycles, int lane0_cycles, int lane1_cycles);
    tx_delay = tx_cycles;
    rx_delay0 = lane0_cycles;
    rx_delay1 = lane1_cycles;
    rx_words0.delete();
    rx_words1.delete();
    for (int i = 0; i < rx_delay0; i++)
      rx_words0.push_back(align_word(4'd0, 1'b0));
    for (int i = 0; i < rx_delay1; i++)
      rx_words1.push_back(align_word(4'd0, 1'b0));
    for (int g = 0; g < GROUPS; g++) begin
      far_occupancy[g] = 0;
      far_owed[g] = 0;
      far_group_hold[g] = 1'b0;
      group_live[g] = 0;
    end
  endfunction

  always @(posedge rx_clk0) begin
    logic [127:0] flit;
    logic [63:0] word;
    flit = far_next_flit();
    rx_words0.push_back(flit[63:0]);
    rx_words1.push_back(flit[127:64]);
    word = rx_data0;
    if (rx_words0.size() > rx_delay0)
      word = rx_words0.pop_front();
    #(drive_delay());
    rx_data0 = word;
  end

  always @(posedge rx_clk1) begin
    logic [63:0] word;
    word = rx_data1;
    if (rx_words1.size() > rx_delay1)
      word = rx_words1.pop_front();
    #(drive_delay());
    rx_data1 = word;
  end

  function automatic void far_release_one(int group);
    foreach (far_held[i])
      if (far_held[i].group == group && far_held[i].hold) begin
        far_held[i].hold = 1'b0;
        return;
      end
  endfunction

  function automatic void far_release_all();
    far_hold_all = 1'b0;
    for (int g = 0; g < GROUPS; g++)
      far_group_hold[g] = 1'b0;
    for (int i = 0; i < LINES; i++)
      far_line_hold[i] = 1'b0;
    foreach (far_held[i])
      far_held[i].hold = 1'b0;
  endfunction

  // ------------------------------------------------------------------
  // link reset expectations
  // ------------------------------------------------------------------

  function automatic void arm_link_reset(bit optional_reset);
    link_resets_armed = 1;
    link_reset_optional = optional_reset;
    link_reset_deadline = FOREVER;
    if (!optional_reset)
      error_window_end = FOREVER;
  endfunction

  // Called once the cause is applied. A far side that is still training
  // cannot see the new reset, so the window is closed later by close_window.
  function automatic void link_reset_applied(int deadline_cycles);
    if (far_state == FAR_UP)
      link_reset_deadline = cycle + deadline_cycles;
    else
      link_resets_armed = 0;
  endfunction

  function automatic void close_window(longint last_cycle);
    if (error_window_end == FOREVER)
      error_window_end = last_cycle;
  endfunction

  // ------------------------------------------------------------------
  // APB master
  // ------------------------------------------------------------------

  // The clocked block runs one access at a time for the tasks below.
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  int apb_state = APB_IDLE;
  bit apb_go = 1'b0;
  bit apb_finished = 1'b0;
  bit apb_probe = 1'b0;
  bit apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_value;
  logic [31:0] apb_result;
  bit apb_result_error;
  bit apb_result_done;
  int apb_waits = 0;

  always @(posedge pclk) begin
    if (!presetn && !scan_mode) begin
      if (apb_psel && apb_penable && apb_pready)
        fail("PREADY is high during presetn");
      apb_psel <= apb_probe;
      apb_penable <= apb_probe;
      apb_paddr <= REG_CREDIT_LIMIT;
      apb_pwrite <= 1'b0;
      if (apb_state != APB_IDLE || apb_go) begin
        apb_state = APB_IDLE;
        apb_go = 1'b0;
        apb_result_done = 1'b0;
        apb_finished = 1'b1;
      end
    end else begin
      case (apb_state)
        APB_IDLE: begin
          apb_psel <= apb_probe;
          apb_penable <= apb_probe;
          if (apb_go) begin
            apb_go = 1'b0;
            apb_psel <= 1'b1;
            apb_penable <= 1'b0;
            apb_pwrite <= apb_request_write;
            apb_paddr <= apb_request_address;
            apb_pwdata <= apb_request_value;
            apb_waits = 0;
            apb_state = APB_SETUP;
          end
        end
        APB_SETUP: begin
          apb_penable <= 1'b1;
          apb_state = APB_ACCESS;
        end
        default: begin
          if (apb_pready) begin
            apb_result = apb_prdata;
            apb_result_error = apb_pslverr;
            apb_result_done = 1'b1;
            apb_psel <= 1'b0;
            apb_penable <= 1'b0;
            apb_pwrite <= 1'b0;
            apb_state = APB_IDLE;
            apb_finished = 1'b1;
          end else begin
            apb_waits++;
            if (apb_waits > APB_WAIT_LIMIT) begin
              fail($sformatf("APB access to %03h hung with PREADY low", apb_paddr));
              apb_result_done = 1'b0;
              apb_psel <= 1'b0;
              apb_penable <= 1'b0;
              apb_state = APB_IDLE;
              apb_finished = 1'b1;
            end
          end
        end
      endcase
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] value, output logic [31:0] data,
                            output bit error, output bit done);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_value = value;
    apb_finished = 1'b0;
    apb_go = 1'b1;
    while (!apb_finished)
      @(posedge pclk);
    done = apb_result_done;
    error = done && apb_result_error;
    data = done ? apb_result : '0;
    if (done && error && !write && data != '0)
      fail($sformatf("APB read of %03h ended with PSLVERR but returned %08h", address, data));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error);
    bit done;
    apb_access(1'b0, address, '0, data, error, done);
    if (!done)
      error = 1'b1;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] value, output bit error);
    logic [31:0] data;
    bit done;
    apb_access(1'b1, address, value, data, error, done);
    if (!done)
      error = 1'b1;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("%s: APB read of %03h ended with PSLVERR", what, address));
    else begin
      if (((data ^ expected) & mask) != '0)
        fail($sformatf("%s: register %03h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
      if (apb_waits == 0)
        fail($sformatf("%s: register %03h answered without a wait state, so it did not cross to the core", what, address));
    end
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    bit done;
    apb_access(write, address, value, data, error, done);
    if (!done)
      fail($sformatf("%s: APB access to %03h did not end", what, address));
    else if (!error)
      fail($sformatf("%s: APB %s of %03h ended without PSLVERR", what, write ? "write" : "read", address));
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("APB read of %03h ended with PSLVERR", address));
  endtask

  function automatic logic [31:0] nibble_max(logic [31:0] one, logic [31:0] other);
    logic [31:0] result;
    for (int g = 0; g < GROUPS; g++)
      result[4*g +: 4] = one[4*g +: 4] > other[4*g +: 4] ? one[4*g +: 4] : other[4*g +: 4];
    return result;
  endfunction

  task automatic set_limits(input logic [31:0] value);
    bit error;
    limit_before = cycle < limit_settle ? nibble_max(limit_before, limit_now) : limit_now;
    limit_now = value;
    limit_settle = FOREVER;
    apb_write(REG_CREDIT_LIMIT, value, error);
    if (error)
      fail($sformatf("APB write of CREDIT_LIMIT %08h ended with PSLVERR", value));
    limit_settle = cycle + 40 + tx_delay;
  endtask

  task automatic set_ctrl(input logic [31:0] value);
    bit error;
    if (value[1])
      arm_link_reset(1'b0);
    if (!value[0]) begin
      issue_now = 1'b0;
      issue_settle = FOREVER;
    end else
      issue_now = 1'b1;
    apb_write(REG_CTRL, value, error);
    if (error)
      fail($sformatf("APB write of CTRL %08h ended with PSLVERR", value));
    issue_settle = cycle + 40 + tx_delay;
    if (value[1])
      link_reset_applied(400);
  endtask

  // ------------------------------------------------------------------
  // test steps
  // ------------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // An armed link reset must first reach the far side, or the old link would count as up.
  task automatic wait_link_up(input string what);
    longint limit;
    limit = cycle + 4000;
    while (link_resets_armed > 0 && !link_reset_optional && cycle < limit)
      @(posedge core_clk);
    while (!(far_state == FAR_UP && far_port_up_seen)) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: the link did not come up", what));
        return;
      end
    end
  endtask

  task automatic wait_until_sent(input int id, input int limit_cycles, input string what);
    longint limit;
    limit = cycle + limit_cycles;
    while (!requests[id].on_link) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: tag %03h was not sent within %0d cycles", what, requests[id].tag, limit_cycles));
        return;
      end
    end
  endtask

  function automatic order_t make_order(logic [3:0] op, int line);
    order_t order;
    order.op = op;
    order.line = line;
    order.wdata = random_line();
    order.wstrb = chance(50) ? '1 : random_strobes();
    order.not_before = 0.0;
    order.beat_lag = 0;
    order.beat_gap = 0;
    order.issue_bound = 0;
    order.ticket = next_ticket++;
    return order;
  endfunction

  task automatic send(input order_t order, output int id);
    longint limit;
    directed.push_back(order);
    limit = cycle + 3000;
    while (!ticket_id.exists(order.ticket)) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("a directed request to line %012h was not accepted", line_address[order.line]));
        id = 0;
        return;
      end
    end
    id = ticket_id[order.ticket];
  endtask

  task automatic drain(input string what);
    longint limit;
    generate_on = 1'b0;
    ready_share = 100;
    far_release_all();
    foreach (beat_queue[i])
      if (requests[beat_queue[i]].beat_due > cycle)
        requests[beat_queue[i]].beat_due = cycle;
    limit = cycle + 6000;
    while (live_count > 0 || offer_live || directed.size() > 0 || far_held.size() > 0 || far_owed.sum() > 0
           || far_late_credits.size() > 0) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("%s: %0d requests still live, %0d held by the far side", what, live_count, far_held.size()));
        for (int i = 0; i < RECORDS; i++)
          if (requests[i].live)
            $display("  live tag %03h op %0d line %012h accepted %0d beats %0d sent %0d returned %0d", requests[i].tag, requests[i].op,
                     line_address[requests[i].line], requests[i].accepted, requests[i].beats_taken, requests[i].on_link,
                     requests[i].returned);
        return;
      end
    end
  endtask

  task automatic check_idle_registers(input string what);
    core_cycles(40);
    expect_read(REG_STATUS, 32'h0000_0001, 32'h00FF_FF01, what);
    expect_read(REG_CREDITS_IN_USE, 32'h0, 32'hFFFF_FFFF, what);
  endtask

  task automatic finish_run();
    drain("end of run");
    check_idle_registers("end of run");
    if (error_window_end == FOREVER)
      fail("a link reset window was never closed");
    if (tx_edges0 < cycle - 4 || tx_edges1 < cycle - 4)
      fail($sformatf("tx_fclk0 and tx_fclk1 rose %0d and %0d times in %0d core cycles", tx_edges0, tx_edges1, cycle));
    $display("test %s: %0d requests, %0d reads, %0d writes, %0d errors, %0d link resets seen by the far side", test_name, accepted_count,
             reads_done, writes_done, error_responses, link_resets_seen);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  task automatic start_up();
    logic [31:0] id;
    core_rst_n = 1'b0;
    presetn = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    #(60.0 + real'(pick(0, 9000)) / 1000.0);
    presetn = 1'b1;
    #(real'(pick(0, 5000)) / 1000.0);
    rx_rst_n0 = 1'b1;
    #(real'(pick(0, 3000)) / 1000.0);
    rx_rst_n1 = 1'b1;
    #(real'(pick(0, 5000)) / 1000.0);
    core_rst_n = 1'b1;
    wait_link_up("start");
    read_register(REG_ID, id);
    hazard_entries = int'(id[7:0]);
    if (hazard_entries < 32 || hazard_entries > 48)
      fail($sformatf("ID gives %0d hazard entries, outside 32 to 48", hazard_entries));
    if (id[31:8] != 24'h01_40_40)
      fail($sformatf("ID reads %08h: return slots, write-buffer lines or version wrong", id));
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "reset value");
    expect_read(REG_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 32'hFFFF_FFFF, "reset value");
    expect_read(REG_STATUS, 32'h0000_0001, 32'h00FF_FF0F, "after start");
  endtask

  task automatic set_latency(input int low, input int high);
    far_target_life = 0;
    far_latency_min = low;
    far_latency_max = high;
  endtask

  // ------------------------------------------------------------------
  // workload
  // ------------------------------------------------------------------

  task automatic run_workload();
    longint reads_before;
    longint writes_before;
    longint window;
    real read_rate;
    real write_rate;
    real round_trip;
    cycle_limit = 20000;
    start_up();
    set_limits(32'hFFFF_FFFF);
    far_target_life = 3 * hazard_entries - 4;
    far_min_latency = 4;
    first_line = 0;
    line_count = LINES;
    alternate = 1'b1;
    partial_share = 50;
    offer_rate = 100;
    ready_share = 100;
    generate_on = 1'b1;
    core_cycles(800);

    reads_before = reads_done;
    writes_before = writes_done;
    measure_start = cycle;
    measure_end = cycle + 4800;
    measuring = 1'b1;
    core_cycles(4800);
    window = cycle - measure_start;
    read_rate = 100.0 * real'(window) / real'(reads_done - reads_before);
    write_rate = 100.0 * real'(window) / real'(writes_done - writes_before);
    generate_on = 1'b0;
    drain("workload");
    measuring = 1'b0;
    round_trip = life_count > 0 ? life_sum / real'(life_count) : 0.0;
    if (round_trip < real'(3 * hazard_entries - 4))
      fail($sformatf("the mean entry lifetime %0.1f is below the round trip of %0d the workload must show", round_trip, 3 * hazard_entries - 4));
    // One read and one write every 6 cycles must hold for round trips under 3 cycles an entry.
    if (round_trip >= real'(3 * hazard_entries))
      fail($sformatf("the mean entry lifetime %0.1f is not under %0d, where the rate is specified", round_trip, 3 * hazard_entries));
    if (read_rate > 600.0 || write_rate > 600.0)
      fail($sformatf("the workload took %0.1f cycles per 100 reads and %0.1f per 100 writes, over the 600 required", read_rate, write_rate));
    $display("workload: %0d reads and %0d writes in %0d cycles, %0d lifetimes", reads_done - reads_before, writes_done - writes_before,
             window, life_count);
    $display("FIGURE read_cycles_per_100_lines %0.1f", read_rate);
    $display("FIGURE write_cycles_per_100_lines %0.1f", write_rate);
    $display("FIGURE round_trip_cycles %0.1f", round_trip);
    $display("FIGURE hazard_entries %0d", hazard_entries);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // same-line collisions
  // ------------------------------------------------------------------

  // The successor is put on the bus a chosen number of cycles after the
  // predecessor's return header reaches the RX pins, so that one offset of the
  // sweep is compared in the release cycle. The far side then holds the
  // successor, and a third request to the line must wait for it, which shows
  // that the successor became the line's tail.
  task automatic release_lined_up(input int line, input int offset, input logic [3:0] first_op, input logic [3:0] second_op,
                                  input int third_kind);
    order_t order;
    int first;
    int second;
    int third;
    int id;
    longint limit;
    far_line_hold[line] = 1'b1;
    send(make_order(first_op, line), first);
    wait_until_sent(first, 400, "R1 predecessor");
    core_cycles(12);
    far_line_hold[line] = 1'b0;
    limit = cycle + 400;
    while (!requests[first].returned && cycle < limit)
      @(posedge core_clk);
    if (!requests[first].returned) begin
      fail("R1 predecessor was never returned by the far side");
      return;
    end
    far_line_hold[line] = 1'b1;
    order = make_order(second_op, line);
    order.not_before = requests[first].return_time + real'(offset) * core_period;
    order.issue_bound = 40 + tx_delay;
    send(order, second);
    if (third_kind == 2)
      send(make_order(4'(pick(2, 15)), line), id);
    if (third_kind > 0)
      send(make_order(first_op, line), third);
    wait_until_sent(second, 200, $sformatf("R1 successor at offset %0d", offset));
    core_cycles(40);
    far_line_hold[line] = 1'b0;
    if (third_kind > 0)
      wait_until_sent(third, 300, $sformatf("request behind the R1 successor at offset %0d", offset));
  endtask

  // The far side holds the first request, so an early successor shows as a second request to its line.
  task automatic reserved_between(input int line, input logic [3:0] first_op, input logic [3:0] last_op);
    int first;
    int reserved;
    int last;
    far_line_hold[line] = 1'b1;
    send(make_order(first_op, line), first);
    wait_until_sent(first, 400, "request before a reserved opcode");
    send(make_order(4'(pick(2, 15)), line), reserved);
    send(make_order(last_op, line), last);
    core_cycles(80);
    far_line_hold[line] = 1'b0;
    wait_until_sent(last, 300, "request after a reserved opcode");
  endtask

  // Three requests to one line with a reserved opcode before the last: the
  // far side holds each in turn, so the last must wait for the middle one.
  task automatic reserved_in_chain(input int line, input logic [3:0] op);
    int first;
    int middle;
    int reserved;
    int last;
    longint limit;
    far_line_hold[line] = 1'b1;
    send(make_order(op, line), first);
    send(make_order(OP_WRITE, line), middle);
    send(make_order(4'(pick(2, 15)), line), reserved);
    send(make_order(op, line), last);
    wait_until_sent(first, 400, "first of a chain with a reserved opcode");
    core_cycles(30);
    far_line_hold[line] = 1'b0;
    limit = cycle + 400;
    while (!requests[first].returned && cycle < limit)
      @(posedge core_clk);
    far_line_hold[line] = 1'b1;
    wait_until_sent(middle, 300, "middle of a chain with a reserved opcode");
    core_cycles(60);
    far_line_hold[line] = 1'b0;
    wait_until_sent(last, 300, "last of a chain with a reserved opcode");
  endtask

  task automatic reserved_before(input int line, input logic [3:0] op);
    int reserved;
    int id;
    send(make_order(4'(pick(2, 15)), line), reserved);
    send(make_order(op, line), id);
    wait_until_sent(id, 300, "request after a reserved opcode");
  endtask

  task automatic lagging_write(input int line, input bit second_beat);
    order_t order;
    int write;
    int id;
    longint sent_before;
    order = make_order(OP_WRITE, line);
    if (second_beat)
      order.beat_gap = pick(60, 120);
    else
      order.beat_lag = pick(60, 120);
    send(order, write);
    sent_before = far_received;
    send(make_order(OP_READ, line), id);
    send(make_order(OP_WRITE, line), id);
    send(make_order(OP_READ, line), id);
    wait_until_sent(write, 400, "R2 lagging write");
    if (far_received - sent_before < 3)
      fail($sformatf("only %0d requests to other lines went out while a write waited for its data", far_received - sent_before));
  endtask

  task automatic run_collide();
    int id;
    cycle_limit = 30000;
    start_up();
    set_limits(32'hFFFF_FFFF);
    set_latency(8, 30);

    for (int pair = 0; pair < 4; pair++)
      for (int offset = 0; offset < 11; offset++)
        release_lined_up(500 + 16 * pair + offset, offset, pair % 2 == 0 ? OP_READ : OP_WRITE, pair < 2 ? OP_WRITE : OP_READ, 1 + offset % 2);
    drain("R1 sweep");

    // same sweep with every other entry held, so the released number is the only free one
    for (int i = 0; i < hazard_entries - 1; i++)
      far_line_hold[200 + i] = 1'b1;
    for (int i = 0; i < hazard_entries - 1; i++)
      send(make_order(i % 3 == 0 ? OP_WRITE : OP_READ, 200 + i), id);
    wait_until_sent(id, 600, "table fill");
    core_cycles(20);
    for (int offset = 0; offset < 8; offset++)
      release_lined_up(120 + offset, offset, offset % 2 == 0 ? OP_WRITE : OP_READ, OP_READ, 0);
    drain("R1 sweep with a full table");

    // write data lagging its header, with reads to other lines going on
    first_line = 400;
    line_count = 64;
    read_share = 100;
    offer_rate = 40;
    generate_on = 1'b1;
    for (int i = 0; i < 4; i++)
      lagging_write(140 + i, i % 2);
    generate_on = 1'b0;
    drain("R2");

    // a reserved opcode on a line with requests before and after it
    for (int i = 0; i < 4; i++)
      reserved_between(160 + i, i % 2 == 0 ? OP_READ : OP_WRITE, i < 2 ? OP_WRITE : OP_READ);
    for (int i = 0; i < 4; i++)
      reserved_before(170 + i, i % 2 == 0 ? OP_READ : OP_WRITE);
    for (int i = 0; i < 4; i++)
      reserved_in_chain(180 + i, i % 2 == 0 ? OP_READ : OP_WRITE);
    drain("reserved opcodes");

    // random traffic on a few lines
    first_line = 300;
    line_count = 8;
    read_share = 50;
    partial_share = 50;
    reserved_share = 2;
    offer_rate = 70;
    lag_share = 30;
    lag_max = 40;
    ready_share = 60;
    set_latency(2, 60);
    generate_on = 1'b1;
    core_cycles(2000);
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // random traffic, credits and slots
  // ------------------------------------------------------------------

  function automatic int slots_owned();
    int count = 0;
    for (int i = 0; i < SLOTS; i++)
      if (slot_owner[i] >= 0)
        count++;
    return count;
  endfunction

  task automatic run_random();
    longint limit;
    longint writes_before;
    logic [31:0] status;
    int lines;
    cycle_limit = 30000;
    if (!$value$plusargs("lines=%d", lines))
      lines = 48;
    start_up();

    // mixed traffic against the default limits
    set_latency(10, 150);
    first_line = 0;
    line_count = lines;
    offer_rate = 60;
    read_share = 50;
    partial_share = 40;
    reserved_share = 3;
    lag_share = 20;
    lag_max = 30;
    ready_share = 70;
    generate_on = 1'b1;
    core_cycles(3000);

    // every return slot in use: reads wait, writes go on
    drain("mixed traffic");
    generate_on = 1'b1;
    reserved_share = 0;
    set_latency(5, 20);
    ready_share = 0;
    read_share = 95;
    lag_share = 0;
    live_limit = SLOTS + 12;
    line_count = 128;
    limit = cycle + 3000;
    while (slots_owned() < SLOTS && cycle < limit)
      @(posedge core_clk);
    if (slots_owned() < SLOTS)
      fail($sformatf("only %0d return slots came into use with the fabric holding every response", slots_owned()));
    read_register(REG_STATUS, status);
    if (status[23:16] != 8'(slots_owned()))
      fail($sformatf("STATUS shows %0d return slots in use, the bench counts %0d", status[23:16], slots_owned()));
    read_share = 0;
    live_limit = SLOTS + 24;
    writes_before = far_writes_received;
    core_cycles(400);
    if (far_writes_received - writes_before < 4)
      fail($sformatf("only %0d writes went out while every return slot was in use", far_writes_received - writes_before));
    live_limit = 4096;
    ready_share = 70;
    read_share = 50;
    line_count = lines;
    drain("return slots");

    // a limit lowered with requests outstanding (R10)
    set_limits(32'h8888_8888);
    far_group_hold[5] = 1'b1;
    group_mask = 8'h20;
    line_count = 128;
    offer_rate = 100;
    generate_on = 1'b1;
    limit = cycle + 2000;
    while (far_occupancy[5] < 6 && cycle < limit)
      @(posedge core_clk);
    if (far_occupancy[5] < 6)
      fail($sformatf("group 5 reached only %0d requests at the far side", far_occupancy[5]));
    set_ctrl(32'h0);
    set_limits(32'h8848_8888);
    set_ctrl(32'h1);
    for (int i = 0; i < 10; i++) begin
      core_cycles(40);
      far_release_one(5);
    end
    far_group_hold[5] = 1'b0;
    far_release_all();
    group_mask = 8'hFF;
    offer_rate = 60;
    core_cycles(300);
    drain("lowered limit");

    // a group with one credit keeps issuing while the others run
    set_limits(32'hFFFF_1FFF);
    set_latency(40, 40);
    starve_group = 3;
    starve_turn = 40 + 40 + tx_delay;
    line_count = 256;
    offer_rate = 80;
    ready_share = 100;
    generate_on = 1'b1;
    core_cycles(2500);
    starve_group = -1;
    drain("marking");

    // a group with a limit of zero issues nothing
    set_limits(32'hF0FF_FFFF);
    set_latency(10, 60);
    ready_share = 80;
    generate_on = 1'b1;
    core_cycles(300);
    set_limits(CREDIT_LIMIT_RESET);
    core_cycles(300);
    drain("limit of zero");

    // marked entries of a one-credit group under load
    cycle_limit = cycle + 60000;
    backlog_one_credit();
    backlog_closed_group();
    mark_after_free_credit();
    finish_run();
  endtask

  // ------------------------------------------------------------------
  // marked entries
  // ------------------------------------------------------------------

  // At a limit of 1 the group credit goes round once per send: TX flight, the
  // far side's latency and credit spread, an HDR that may wait behind one read
  // line, the RX release and select to the TX pins.
  function automatic int credit_turn();
    return far_latency_max + far_credit_spread + tx_delay + 1 + RELEASE_CYCLES + 7
           + int'($ceil(real'(rx_delay0 + 5) * rx_period0 / core_period));
  endfunction

  task automatic start_backlog(input logic [7:0] groups, input int requests_due, input bit timed);
    generate_on = 1'b0;
    reserved_share = 0;
    partial_share = 30;
    ready_share = 100;
    read_groups = groups;
    read_turn = 4;
    read_gap = 0;
    backlog_requests = requests_due;
    recent_sends.delete();
    backlog_sent = 0;
    turns.delete();
    rotation_checks = 0;
    // A waiting request goes after at most backlog_depth - 1 earlier ones and
    // fewer than HAZARD_ENTRIES later ones, each one credit turn apart.
    backlog_bound = timed ? (hazard_entries + backlog_depth) * credit_turn() : 0;
    worst_overtakes = 0;
    worst_wait = 0;
    overtake_watch = 1'b1;
    backlog_on = 1'b1;
  endtask

  task automatic wait_backlog(input int sent, input string what);
    longint limit;
    limit = cycle + longint'((sent - backlog_sent + hazard_entries) * credit_turn());
    while (backlog_sent < sent && cycle < limit)
      @(posedge core_clk);
    if (backlog_sent < sent)
      fail($sformatf("%s: only %0d of %0d requests of group %0d were sent", what, backlog_sent, sent, backlog_group));
  endtask

  task automatic finish_backlog(input string what, input int requests_due);
    wait_backlog(requests_due, what);
    backlog_on = 1'b0;
    drain(what);
    overtake_watch = 1'b0;
    $display("%s: %0d requests of group %0d, worst %0d overtakes, worst wait %0d cycles, turn %0d, %0d rotation checks", what,
             backlog_sent, backlog_group, worst_overtakes, worst_wait, credit_turn(), rotation_checks);
  endtask

  task automatic backlog_one_credit();
    set_limits(32'hFFFF_1FFF);
    set_latency(23, 23);
    rotation_watch = 1'b1;
    start_backlog(8'hF7, 300, 1'b1);
    finish_backlog("one credit, fixed latency", 300);

    // After a write issues, the TX lanes are busy with its flits while the
    // next entry is marked, so the group's reads must not jump the writes.
    // Other reads come at half the rate, since a read's credit comes back with
    // its line and a full RX link would hold it.
    backlog_read_share = 40;
    read_pause = 7;
    start_backlog(8'hF7, 120, 1'b1);
    finish_backlog("one credit, reads among the writes", 120);
    backlog_read_share = 0;
    read_pause = 3;

    // The fabric counts a write as waiting until 16 cycles after its header
    // leaves, so each new write comes later in the credit turn.
    refill_delay = 16;
    start_backlog(8'hF7, 200, 1'b1);
    finish_backlog("one credit, late refill", 200);
    refill_delay = 0;

    // credits before, with or after the answer
    set_latency(6, 30);
    far_credit_spread = 10;
    start_backlog(8'hF7, 120, 1'b1);
    finish_backlog("one credit, random latency", 120);
    far_credit_spread = 0;
    rotation_watch = 1'b0;
  endtask

  // The overtake bound holds only while the backlog group alone is short of
  // credits, since a mark elsewhere leaves it unguarded. Requests that wait
  // through such a spell are left out of the bound.
  function automatic void suspend_bound(bit suspend);
    bound_suspended = suspend;
    for (int g = 0; g < GROUPS; g++)
      foreach (unsent[g][i])
        requests[unsent[g][i]].excused = 1'b1;
  endfunction

  // The fabric holds every response until all return slots are in use, so a
  // mark left on a read that cannot issue would keep the last slot empty.
  task automatic fill_slots(input string what);
    longint limit;
    suspend_bound(1'b1);
    ready_share = 0;
    limit = cycle + 3000;
    while (slots_owned() < SLOTS && cycle < limit)
      @(posedge core_clk);
    if (slots_owned() < SLOTS)
      fail($sformatf("%s: only %0d return slots came into use with the fabric holding every response", what, slots_owned()));
    ready_share = 100;
    // reads short of slots until the first responses are taken
    core_cycles(40);
    suspend_bound(1'b0);
  endtask

  task automatic backlog_closed_group();
    int read;
    int write;
    set_latency(23, 23);
    set_limits(32'hFF0F_1FFF);
    refill_delay = 16;
    start_backlog(8'hD7, 240, 1'b0);

    // group 5 closed with a read waiting, then a write as well
    send(make_order(OP_READ, free_line(5)), read);
    wait_backlog(40, "group 5 closed");
    fill_slots("group 5 closed with a read waiting");
    send(make_order(OP_WRITE, free_line(5)), write);
    wait_backlog(80, "group 5 closed");
    if (requests[read].on_link || requests[write].on_link)
      fail("a request of group 5 was sent while its limit was 0");
    set_limits(32'hFFFF_1FFF);
    wait_until_sent(read, 400, "group 5 read after its limit was raised");
    wait_until_sent(write, 400, "group 5 write after its limit was raised");

    // One credit that the far side keeps, so the next read waits for it.
    far_group_hold[5] = 1'b1;
    set_limits(32'hFF1F_1FFF);
    send(make_order(OP_WRITE, free_line(5)), write);
    wait_until_sent(write, 400, "group 5 write at one credit");
    suspend_bound(1'b1);
    send(make_order(OP_READ, free_line(5)), read);
    // long enough for the mark to come round to the read
    core_cycles(2 * backlog_depth * credit_turn());

    // closed again while the read waits
    set_limits(32'hFF0F_1FFF);
    core_cycles(4);
    suspend_bound(1'b0);
    far_group_hold[5] = 1'b0;
    far_release_one(5);
    wait_backlog(120, "group 5 closed again");
    fill_slots("group 5 closed again with a read waiting");
    wait_backlog(160, "group 5 closed again");
    if (requests[read].on_link)
      fail("the group 5 read was sent while its limit was 0");
    set_limits(32'hFF1F_1FFF);
    wait_until_sent(read, 400, "group 5 read after its limit was raised again");
    finish_backlog("a closed group beside a one-credit group", 240);
    refill_delay = 0;
  endtask

  // Writes that find the group's credit free wait with CTRL.ISSUE_EN clear.
  // Once it is set, one of them takes the credit round-robin, and the others
  // are marked in turn from the last entry marked before them, not from the
  // last one selected. The held reads put the read selected last among the
  // writes' entries.
  task automatic mark_after_free_credit();
    int first;
    int marked;
    int read;
    int id;
    int writes [$];
    int entries [$];
    int from;
    int expected;
    string order;
    set_limits(32'hFFFF_1FFF);
    set_latency(23, 23);
    rotation_watch = 1'b1;
    turns.delete();

    // one write holds the credit and the next is marked
    far_group_hold[3] = 1'b1;
    far_group_hold[6] = 1'b1;
    send(make_order(OP_WRITE, free_line(3)), first);
    wait_until_sent(first, 400, "write holding the credit");
    send(make_order(OP_WRITE, free_line(3)), marked);
    for (int i = 0; i < 8; i++)
      send(make_order(OP_READ, free_line(6)), id);
    core_cycles(40);
    far_release_one(3);
    wait_until_sent(marked, 400, "marked write");

    // a read of another group is selected last
    send(make_order(OP_READ, free_line(4)), read);
    wait_until_sent(read, 400, "read selected after the marked write");
    set_ctrl(32'h0);
    drain("mark after a free credit");

    // writes wait with the credit free
    for (int i = 0; i < 12; i++) begin
      send(make_order(OP_WRITE, free_line(3)), id);
      writes.push_back(id);
    end
    core_cycles(40);
    set_ctrl(32'h1);
    foreach (writes[i])
      wait_until_sent(writes[i], 20 * credit_turn(), "write waiting at one credit");

    // rotation from the marked write, the first one sent aside
    foreach (turns[i]) begin
      if (turns[i].id == marked)
        from = turns[i].entry;
      if (turns[i].id inside {writes})
        entries.push_back(turns[i].entry);
    end
    order = "";
    foreach (entries[i])
      order = {order, $sformatf(" %0d", entries[i])};
    $display("mark after a free credit: marked entry %0d, then entries%s", from, order);
    for (int k = 1; k < entries.size(); k++) begin
      expected = k;
      for (int j = k + 1; j < entries.size(); j++)
        if (rotation_distance(from, entries[j]) < rotation_distance(from, entries[expected]))
          expected = j;
      if (expected != k)
        fail($sformatf("after a write took the free credit, entry %0d of group 3 was marked before entry %0d, which comes first after entry %0d",
                       entries[k], entries[expected], from));
      from = entries[k];
    end
    rotation_watch = 1'b0;
    drain("mark after a free credit");
  endtask

  // ------------------------------------------------------------------
  // resets of the core and APB domains
  // ------------------------------------------------------------------

  task automatic pulse_core_reset(input int hold_ns);
    arm_link_reset(1'b0);
    #(real'(pick(100, 900)) / 1000.0);
    core_rst_n = 1'b0;
    link_reset_applied(100);
    #(real'(hold_ns));
  endtask

  task automatic first_apb_after_core_reset(input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    apb_read(REG_CREDIT_LIMIT, data, error);
    if (!error && data != expected)
      fail($sformatf("first APB read after core reset gives CREDIT_LIMIT %08h, expected %08h", data, expected));
  endtask

  task automatic traffic_on(input int latency_low, input int latency_high);
    set_latency(latency_low, latency_high);
    first_line = 0;
    line_count = 64;
    offer_rate = 60;
    read_share = 50;
    partial_share = 40;
    reserved_share = 2;
    lag_share = 15;
    lag_max = 20;
    ready_share = 80;
    generate_on = 1'b1;
  endtask

  task automatic run_resets();
    logic [31:0] limits;
    logic [31:0] changed;
    logic [31:0] data;
    bit error;
    cycle_limit = 30000;
    start_up();
    limits = 32'h2F3A_1B5C;
    set_limits(limits);
    traffic_on(60, 120);
    core_cycles(500);

    // core_rst_n alone, falling during an APB write: the write is either seen or refused
    changed = limits ^ 32'h0000_0010;
    limit_before = nibble_max(limits, changed);
    limit_now = changed;
    limit_settle = FOREVER;
    fork
      apb_write(REG_CREDIT_LIMIT, changed, error);
      begin
        @(posedge pclk);
        #(real'(pick(500, 30000)) / 1000.0);
        pulse_core_reset(60);
      end
    join
    if (error)
      limit_now = limits;
    else
      limits = changed;

    // APB accesses during the core reset and right after it
    expect_error(1'b0, REG_CREDIT_LIMIT, '0, "read during core reset");
    expect_error(1'b1, REG_CREDIT_LIMIT, 32'h1111_1111, "write during core reset");
    expect_error(1'b0, 12'h018, '0, "unknown address during core reset");
    @(posedge pclk);
    #(real'(pick(100, 9000)) / 1000.0);
    core_rst_n = 1'b1;
    first_apb_after_core_reset(limits);
    wait_link_up("after core reset");
    limit_settle = cycle;
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "configuration refilled after core reset");
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after core reset");
    expect_read(REG_STATUS, 32'h1, 32'h0000_000F, "STATUS after core reset");
    core_cycles(500);

    // presetn alone, in the middle of an APB access
    fork
      begin
        apb_read(REG_CREDIT_LIMIT, data, error);
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        #(real'(pick(1000, 8000)) / 1000.0);
        arm_link_reset(1'b1);
        presetn = 1'b0;
        link_reset_applied(400);
      end
    join
    // a stray access held on the bus must not complete while presetn is low
    apb_probe = 1'b1;
    repeat (5) @(posedge pclk);
    apb_probe = 1'b0;
    @(posedge pclk);
    #(real'(pick(100, 9000)) / 1000.0);
    presetn = 1'b1;
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "first APB read after presetn");
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after presetn");
    core_cycles(500);

    // presetn followed by core_rst_n keeps the written limits (R9)
    limits = 32'h1C2B_3A45;
    set_limits(limits);
    set_latency(100, 200);
    offer_rate = 90;
    core_cycles(200);
    arm_link_reset(1'b1);
    presetn = 1'b0;
    link_reset_applied(400);
    #(60.0);
    presetn = 1'b1;
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "APB copy refilled after presetn");
    core_cycles(300);
    pulse_core_reset(80);
    core_rst_n = 1'b1;
    wait_link_up("after presetn then core reset");
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "core copy refilled after presetn then core reset");
    core_cycles(1200);

    // presetn, then core_rst_n before the APB copy is refilled: both load defaults
    limits = 32'h3333_3333;
    set_limits(limits);
    core_cycles(300);
    presetn = 1'b0;
    #(60.0);
    presetn = 1'b1;
    #(5.0);
    limit_before = nibble_max(limit_now, limit_before);
    limit_now = CREDIT_LIMIT_RESET;
    limit_settle = FOREVER;
    pulse_core_reset(60);
    core_rst_n = 1'b1;
    wait_link_up("after resets in close succession");
    limit_settle = cycle;
    expect_read(REG_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 32'hFFFF_FFFF, "defaults after resets in close succession");
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after resets in close succession");
    core_cycles(600);

    // both resets overlapping
    set_ctrl(32'h0);
    set_limits(32'h5555_5555);
    pulse_core_reset(20);
    presetn = 1'b0;
    #(60.0);
    presetn = 1'b1;
    #(20.0);
    limit_before = nibble_max(limit_now, limit_before);
    limit_now = CREDIT_LIMIT_RESET;
    issue_now = 1'b1;
    core_rst_n = 1'b1;
    wait_link_up("after both resets together");
    expect_read(REG_CREDIT_LIMIT, CREDIT_LIMIT_RESET, 32'hFFFF_FFFF, "defaults after both resets together");
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after both resets together");
    core_cycles(600);
    resets_in_scan_mode();
    resets_just_before_scan_mode();
    finish_run();
  endtask

  // scan_mode holds every reset synchronizer released, so reset pulses taken
  // meanwhile must leave the configuration, the link and the traffic alone.
  // Each reset input is high again before scan_mode falls.
  task automatic resets_in_scan_mode();
    logic [31:0] limits;
    logic [31:0] count_before;
    limits = 32'h2468_ACE1;
    set_limits(limits);
    traffic_on(20, 60);
    reserved_share = 0;
    core_cycles(200);
    read_register(REG_LINK_RESETS, count_before);
    @(posedge core_clk);
    scan_mode = 1'b1;
    core_cycles(pick(0, 3));
    rx_rst_n0 = 1'b0;
    core_cycles(20);
    rx_rst_n0 = 1'b1;
    core_cycles(pick(5, 20));
    rx_rst_n1 = 1'b0;
    core_cycles(20);
    rx_rst_n1 = 1'b1;
    core_cycles(pick(5, 20));
    core_rst_n = 1'b0;
    core_cycles(20);
    core_rst_n = 1'b1;
    fork
      begin
        @(posedge pclk);
        #(1.0);
        presetn = 1'b0;
        repeat (12) @(posedge pclk);
        presetn = 1'b1;
      end
      expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "CREDIT_LIMIT read while presetn is low in scan mode");
    join
    core_cycles(10);
    scan_mode = 1'b0;
    core_cycles(300);
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "CREDIT_LIMIT after resets in scan mode");
    expect_read(REG_CTRL, CTRL_RESET, 32'hFFFF_FFFF, "CTRL after resets in scan mode");
    expect_read(REG_LINK_RESETS, count_before, 32'h0000_FFFF, "LINK_RESETS after resets in scan mode");
    expect_read(REG_STATUS, 32'h1, 32'h0000_0001, "link after resets in scan mode");
  endtask

  // Every reset input falls 0.2 ns before scan_mode rises, early in a
  // core_clk and a pclk period. Logic would enter reset edges later, and by
  // then scan_mode holds every synchronizer output inactive, so nothing may
  // change.
  task automatic resets_just_before_scan_mode();
    logic [31:0] limits;
    logic [31:0] count_before;
    limits = 32'h3579_BDF2;
    set_limits(limits);
    traffic_on(20, 60);
    reserved_share = 0;
    core_cycles(200);
    read_register(REG_LINK_RESETS, count_before);
    @(posedge pclk);
    @(posedge core_clk);
    #(0.1);
    core_rst_n = 1'b0;
    rx_rst_n0 = 1'b0;
    rx_rst_n1 = 1'b0;
    presetn = 1'b0;
    #(0.2);
    scan_mode = 1'b1;
    core_cycles(90);
    core_rst_n = 1'b1;
    rx_rst_n0 = 1'b1;
    rx_rst_n1 = 1'b1;
    presetn = 1'b1;
    core_cycles(50);
    scan_mode = 1'b0;
    core_cycles(300);
    expect_read(REG_CREDIT_LIMIT, limits, 32'hFFFF_FFFF, "CREDIT_LIMIT after resets just before scan mode");
    expect_read(REG_LINK_RESETS, count_before, 32'h0000_FFFF, "LINK_RESETS after resets just before scan mode");
    expect_read(REG_STATUS, 32'h1, 32'h0000_000F, "STATUS after resets just before scan mode");
  endtask

  // ------------------------------------------------------------------
  // RX lane resets and link resets
  // ------------------------------------------------------------------

  task automatic lane_reset(input int lane, input int hold_cycles);
    logic [31:0] count_before;
    logic [31:0] count_after;
    longint accepted_before;
    read_register(REG_LINK_RESETS, count_before);
    core_cycles(pick(0, 40));
    arm_link_reset(1'b0);
    #(real'(pick(0, 1249)) / 1000.0);
    if (lane == 0)
      rx_rst_n0 = 1'b0;
    else
      rx_rst_n1 = 1'b0;
    link_reset_applied(100);
    core_cycles(20);
    accepted_before = accepted_count;
    core_cycles(hold_cycles);
    if (accepted_count == accepted_before)
      fail($sformatf("no request was accepted during the %0d cycles of rx_rst_n%0d", hold_cycles, lane));
    #(real'(pick(0, 1249)) / 1000.0);
    if (lane == 0)
      rx_rst_n0 = 1'b1;
    else
      rx_rst_n1 = 1'b1;
    wait_link_up($sformatf("after rx_rst_n%0d", lane));
    expect_read(REG_STATUS, 32'h1, 32'h0000_000F, $sformatf("STATUS after rx_rst_n%0d", lane));
    read_register(REG_LINK_RESETS, count_after);
    if (count_after[15:0] != count_before[15:0] + 16'd1)
      fail($sformatf("LINK_RESETS went from %0d to %0d over rx_rst_n%0d", count_before[15:0], count_after[15:0], lane));
  endtask

  task automatic run_lanes();
    order_t order;
    int write;
    int later;
    int id;
    logic [31:0] status;
    logic [31:0] count_before;
    longint first;
    longint second;
    cycle_limit = 30000;
    start_up();
    set_limits(32'h6666_6666);
    traffic_on(30, 90);
    reserved_share = 0;
    core_cycles(400);

    // each RX lane reset alone, the second one longer than 1 us
    lane_reset(0, 300);
    core_cycles(400);
    lane_reset(1, 1000);
    core_cycles(400);

    // a link reset while a write still waits for its beats
    generate_on = 1'b0;
    drain("before missing beats");
    order = make_order(OP_WRITE, 20);
    order.beat_lag = 100000;
    send(order, write);
    order = make_order(OP_WRITE, 21);
    send(order, later);
    set_ctrl(32'h3);
    near_align_while_aligned(1);
    near_align_while_aligned(0);
    core_cycles(700);
    if (far_port_up_seen)
      fail("the link came up while an accepted write still waited for its beats");
    read_register(REG_STATUS, status);
    if (status[0])
      fail("STATUS shows the link up while an accepted write still waited for its beats");
    requests[write].beat_due = cycle;
    wait_link_up("after the missing beats arrived");
    send(make_order(OP_WRITE, 20), id);
    send(make_order(OP_READ, 20), id);
    send(make_order(OP_WRITE, 21), id);
    send(make_order(OP_READ, 21), id);
    drain("after missing beats");
    close_window(cycle);

    // a second link reset while the first one's flits are still in flight.
    // It lands before the port has aligned, and LINK_RESETS counts both.
    traffic_on(20, 60);
    reserved_share = 0;
    core_cycles(300);
    read_register(REG_LINK_RESETS, count_before);
    first = cycle;
    set_ctrl(32'h3);
    core_cycles(120);
    set_ctrl(32'h3);
    second = cycle;
    if (tx_aligned_cycle > first)
      fail("the port sent ALIGN with aligned 1 before the second CTRL.LINK_RESET had been taken");
    wait_link_up("after a link reset during training");
    close_window(second + 40);
    expect_read(REG_LINK_RESETS, count_before + 2, 32'h0000_FFFF, "LINK_RESETS after a second link reset before the port aligned");
    core_cycles(400);
    set_ctrl(32'h3);
    wait_link_up("after the first of two link resets");
    core_cycles(pick(2, 12));
    set_ctrl(32'h3);
    wait_link_up("after the second of two link resets");
    core_cycles(600);

    // the sticky error bits stay set from here on
    for (int offset = 4; offset <= 10; offset++)
      cut_read_over_lane_reset(offset);
    lane_overflow();
    finish_run();
  endtask

  // A write still owed beats holds the port in the aligned phase, where the
  // far side is already up. It sends one flit whose lanes no longer match: an
  // ALIGN word on one lane, and on the other the same word under another
  // kind, which is not an ALIGN word. Training must start again, as a new
  // link reset that LINK_RESETS counts.
  task automatic near_align_while_aligned(input int lane);
    logic [31:0] count_before;
    longint limit;
    limit = cycle + 2000;
    while (!(link_resets_armed == 0 && far_state == FAR_UP && !far_port_up_seen) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit) begin
      fail("the port never held the link in its aligned phase");
      return;
    end
    read_register(REG_LINK_RESETS, count_before);
    core_cycles(pick(10, 40));
    arm_link_reset(1'b0);
    far_inject_value = lane;
    far_inject = INJECT_NEAR_ALIGN;
    link_reset_applied(300);
    limit = cycle + 400;
    while (link_resets_armed > 0 && cycle < limit)
      @(posedge core_clk);
    expect_read(REG_LINK_RESETS, count_before + 1, 32'h0000_FFFF, $sformatf("LINK_RESETS after a restart from the aligned phase (lane %0d)", lane));
  endtask

  // A read whose line the far side cut with ALIGN must be answered with an
  // error. It waits behind a write done that the fabric holds, and a lane
  // reset restarts training meanwhile, which restarts the flush as well. The
  // fabric takes responses again from a given cycle of the new link reset.
  task automatic cut_read_over_lane_reset(input int offset);
    int write;
    int read;
    int read_line;
    logic [31:0] count_before;
    longint limit;
    generate_on = 1'b0;
    drain("before a cut read over a lane reset");
    read_register(REG_LINK_RESETS, count_before);
    ready_share = 0;
    set_latency(4, 8);
    send(make_order(OP_WRITE, 60 + 2 * offset), write);
    limit = cycle + 600;
    while (!(fab_rsp_valid && fab_rsp_tag == requests[write].tag && fab_rsp_kind == RSP_DONE) && cycle < limit)
      @(posedge core_clk);
    if (cycle >= limit)
      fail("the write done to be held never reached the fabric");
    read_line = 61 + 2 * offset;
    far_line_hold[read_line] = 1'b1;
    send(make_order(OP_READ, read_line), read);
    wait_until_sent(read, 200, "read to be cut");
    arm_link_reset(1'b0);
    far_inject_value = 0;
    far_inject = INJECT_CUT_LINE;
    limit = cycle + 400;
    while (far_inject != INJECT_NONE && cycle < limit)
      @(posedge core_clk);
    far_line_hold[read_line] = 1'b0;
    if (!requests[read].cut)
      fail("the far side did not cut the read line");
    // the line, its ALIGN and the flush that fails the read
    core_cycles(int'(real'(rx_delay0 + 8) * RX_PERIOD / core_period) + 40);
    @(posedge core_clk);
    #(0.2);
    rx_rst_n0 = 1'b0;
    ready_from = cycle + offset;
    core_cycles(30);
    rx_rst_n0 = 1'b1;
    wait_link_up("after a cut read and a lane reset");
    ready_from = FOREVER;
    ready_share = 100;
    close_window(cycle);
    drain("after a cut read and a lane reset");
    if (requests[read].live || requests[read].rsp_beats != 0)
      fail($sformatf("the cut read tag %03h was not answered with an error", requests[read].tag));
    expect_read(REG_LINK_RESETS, count_before + 2, 32'h0000_FFFF, "LINK_RESETS after a cut read and a lane reset");
  endtask

  // Lane 0 runs fast until its FIFO overflows, which is a link error that sets
  // its own error bit. Its extra words queue up on lane 1 of the far side and
  // are dropped once the port has started the link reset, since the quiet
  // phase discards them anyway.
  task automatic lane_overflow();
    logic [31:0] count_before;
    int lane1_words;
    read_register(REG_LINK_RESETS, count_before);
    traffic_on(20, 60);
    reserved_share = 0;
    core_cycles(300);
    arm_link_reset(1'b0);
    lane1_words = rx_words1.size();
    rx_period0 = 1.0;
    link_reset_applied(600);
    while (link_resets_armed > 0 && cycle < link_reset_deadline)
      @(posedge core_clk);
    rx_period0 = RX_PERIOD;
    while (rx_words1.size() > lane1_words)
      void'(rx_words1.pop_front());
    wait_link_up("after a lane 0 FIFO overflow");
    expect_read(REG_STATUS, 32'hB, 32'h0000_000F, "STATUS after a lane 0 FIFO overflow");
    expect_read(REG_LINK_RESETS, count_before + 1, 32'h0000_FFFF, "LINK_RESETS after a lane 0 FIFO overflow");
    core_cycles(400);
  endtask

  // ------------------------------------------------------------------
  // registers and link errors
  // ------------------------------------------------------------------

  task automatic inject(input int kind, input int value, input string what);
    logic [31:0] count_before;
    logic [31:0] count_after;
    read_register(REG_LINK_RESETS, count_before);
    arm_link_reset(1'b0);
    far_inject_value = value;
    far_inject = kind;
    link_reset_applied(300);
    // The link cannot come up until every error response has left, so the fabric takes them again.
    while (link_resets_armed > 0 && cycle < link_reset_deadline)
      @(posedge core_clk);
    ready_share = 100;
    if (kind == INJECT_CUT_LINE) begin
      wait_link_up(what);
      close_window(far_inject_cycle + 60);
    end else
      wait_link_up(what);
    expect_read(REG_STATUS, 32'h9, 32'h0000_0009, what);
    read_register(REG_LINK_RESETS, count_after);
    if (count_after[15:0] != count_before[15:0] + 16'd1)
      fail($sformatf("%s: LINK_RESETS went from %0d to %0d", what, count_before[15:0], count_after[15:0]));
    core_cycles(200);
  endtask

  // The far side takes a word tx_delay + 1 cycles after the edge that put it in the TX register.
  task automatic lone_request(input logic [3:0] op, input int line, input bit idle_first = 1'b1);
    int id;
    longint latency;
    if (idle_first)
      drain("before a lone request");
    core_cycles(20);
    send(make_order(op, line), id);
    wait_until_sent(id, 100, "lone request");
    latency = requests[id].link_cycle - tx_delay - 1 - requests[id].accepted;
    if (latency > 6)
      fail($sformatf("a lone %s reached the TX pins %0d cycles after acceptance, not in the 5th or 6th", op == OP_READ ? "read" : "write",
                     latency));
    if (trace)
      $display("%0d: lone request latency %0d", cycle, latency);
  endtask

  task automatic quiet_inject(input int kind, input string what);
    int ids [$];
    int id;
    int value;
    generate_on = 1'b0;
    drain(what);
    far_hold_all = 1'b1;
    for (int group = 0; group < 4; group++) begin
      send(make_order(group % 2 ? OP_WRITE : OP_READ, 9 * group), id);
      ids.push_back(id);
    end
    foreach (ids[i])
      wait_until_sent(ids[i], 200, what);
    core_cycles(20);
    value = 0;
    case (kind)
      INJECT_FREE_SLOT:
        for (int i = SLOTS - 1; i >= 0; i--)
          if (slot_owner[i] < 0)
            value = i;
      INJECT_UNKNOWN_ENTRY:
        for (int i = hazard_entries - 1; i >= 0; i--)
          if (!far_write_tags[i])
            value = i;
      default:
        value = 5;
    endcase
    inject(kind, value, what);
    far_hold_all = 1'b0;
  endtask

  task automatic run_registers();
    logic [11:0] unknown [5] = '{12'h018, 12'h01C, 12'h100, 12'h800, 12'hFFC};
    logic [31:0] id_value;
    logic [31:0] data;
    logic [31:0] count_before;
    int ids [$];
    int id;
    longint limit;
    cycle_limit = 30000;
    start_up();

    // read-only and unknown registers
    read_register(REG_ID, id_value);
    expect_error(1'b1, REG_ID, 32'hFFFF_FFFF, "write to ID");
    expect_read(REG_ID, id_value, 32'hFFFF_FFFF, "ID after a write");
    expect_error(1'b1, REG_STATUS, 32'hFFFF_FFFF, "write to STATUS");
    expect_error(1'b1, REG_LINK_RESETS, 32'hFFFF_FFFF, "write to LINK_RESETS");
    expect_error(1'b1, REG_CREDITS_IN_USE, 32'hFFFF_FFFF, "write to CREDITS_IN_USE");
    foreach (unknown[i]) begin
      expect_error(1'b0, unknown[i], '0, "read of an unknown address");
      expect_error(1'b1, unknown[i], 32'hFFFF_FFFF, "write to an unknown address");
    end

    // read-write registers
    set_limits(32'h9ABC_DEF1);
    expect_read(REG_CREDIT_LIMIT, 32'h9ABC_DEF1, 32'hFFFF_FFFF, "CREDIT_LIMIT");
    set_limits(32'h0F1E_2D3C);
    expect_read(REG_CREDIT_LIMIT, 32'h0F1E_2D3C, 32'hFFFF_FFFF, "CREDIT_LIMIT");
    set_ctrl(32'hFFFF_FFFD);
    expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL keeps only ISSUE_EN");
    set_limits(32'h7777_7777);

    // counts with requests held at the far side
    set_latency(10, 20);
    far_hold_all = 1'b1;
    for (int i = 0; i < 3; i++) begin
      send(make_order(OP_READ, 2 + 8 * i), id);
      ids.push_back(id);
    end
    send(make_order(OP_WRITE, 6), id);
    ids.push_back(id);
    foreach (ids[i])
      wait_until_sent(ids[i], 200, "held request");
    core_cycles(20);
    expect_read(REG_STATUS, 32'h0003_0401, 32'h00FF_FF01, "STATUS with four requests held");
    expect_read(REG_CREDITS_IN_USE, 32'h0100_0300, 32'hFFFF_FFFF, "CREDITS_IN_USE with four requests held");
    far_release_all();
    drain("held requests");
    check_idle_registers("after held requests");

    // a lone request reaches the TX pins within 7 cycles
    for (int i = 0; i < 4; i++)
      lone_request(i % 2 ? OP_WRITE : OP_READ, 40 + 8 * i + i);

    // The far side holds each request, so the next one takes the next entry
    // number and still issues alone.
    set_limits(32'hFFFF_FFFF);
    far_hold_all = 1'b1;
    for (int i = 0; i < hazard_entries; i++)
      lone_request(i % 3 == 1 ? OP_WRITE : OP_READ, 64 + i, 1'b0);
    far_release_all();
    drain("requests on every entry");
    set_limits(32'h7777_7777);

    // ISSUE_EN clear holds requests back
    set_ctrl(32'h0);
    ids.delete();
    for (int i = 0; i < 4; i++) begin
      send(make_order(i % 2 ? OP_WRITE : OP_READ, 30 + i), id);
      ids.push_back(id);
    end
    core_cycles(200);
    foreach (ids[i])
      if (requests[ids[i]].on_link)
        fail("a request was sent while CTRL.ISSUE_EN was clear");
    expect_read(REG_STATUS, 32'h0000_0401, 32'h0000_FF01, "STATUS with issue disabled");
    set_ctrl(32'h1);
    foreach (ids[i])
      wait_until_sent(ids[i], 200, "after ISSUE_EN set");
    drain("issue enable");

    // link reset by register
    read_register(REG_LINK_RESETS, count_before);
    traffic_on(10, 60);
    reserved_share = 0;
    core_cycles(300);
    set_ctrl(32'h3);
    wait_link_up("after CTRL.LINK_RESET");
    expect_read(REG_CTRL, 32'h1, 32'hFFFF_FFFF, "CTRL.LINK_RESET reads 0");
    expect_read(REG_LINK_RESETS, count_before + 1, 32'h0000_FFFF, "LINK_RESETS after CTRL.LINK_RESET");
    expect_read(REG_STATUS, 32'h1, 32'h0000_000F, "no link error after CTRL.LINK_RESET");
    core_cycles(200);

    // link errors with requests held at the far side and nothing else in flight
    quiet_inject(INJECT_FREE_SLOT, "return for a free slot");
    quiet_inject(INJECT_UNKNOWN_ENTRY, "completion for an entry that is not a sent write");
    quiet_inject(INJECT_IDLE_CREDIT, "credit for a group with none in use");

    // link errors in the middle of traffic
    traffic_on(10, 60);
    reserved_share = 0;
    core_cycles(200);
    inject(INJECT_BAD_KIND, 0, "header of unknown kind");
    inject(INJECT_LANE_ALIGN, 0, "ALIGN on lane 1 alone");
    inject(INJECT_CUT_LINE, 0, "ALIGN after a read line");

    // A slow far side leaves gaps in the RX flits, so some fall between a
    // line's fourth data flit and its ALIGN.
    rx_period_pending = 2.5;
    for (int i = 0; i < 11; i++) begin
      traffic_on(10, 60);
      reserved_share = 0;
      offer_rate = 15;
      ready_share = 100;
      core_cycles(100);
      inject(INJECT_CUT_LINE, 0, "ALIGN after a read line from a slow far side");
    end
    if (rx_period0 != 2.5)
      fail("the far side never ran slow");
    rx_period_pending = RX_PERIOD;
    set_ctrl(32'h3);
    wait_link_up("after the far side returned to its own clock period");
    generate_on = 1'b0;
    drain("after link errors");

    // a second return for a slot whose data has not left yet
    ready_share = 0;
    set_latency(5, 10);
    send(make_order(OP_READ, 9), id);
    limit = cycle + 400;
    while (!requests[id].returned && cycle < limit)
      @(posedge core_clk);
    core_cycles(20);
    inject(INJECT_SECOND_RETURN, requests[id].slot, "second return for one slot");
    drain("second return");

    // a write completion beyond the completion credits
    ready_share = 0;
    set_limits(32'hFFFF_FFFF);
    set_latency(4, 8);
    for (int i = 0; i < COMPLETION_CREDITS + 2; i++)
      send(make_order(OP_WRITE, 40 + i), id);
    limit = cycle + 1000;
    while (!(far_completion_credits == 0 && far_held.size() > 0) && cycle < limit)
      @(posedge core_clk);
    if (far_completion_credits != 0)
      fail("the far side never ran out of completion credits with the fabric holding its responses");
    inject(INJECT_NO_COMPLETION_CREDIT, 0, "completion with no completion credit out");
    drain("completion credits");

    // link errors are sticky until a core reset
    expect_read(REG_STATUS, 32'h9, 32'h0000_000F, "link error stays seen");
    pulse_core_reset(60);
    expect_error(1'b0, REG_STATUS, '0, "read during core reset");
    core_rst_n = 1'b1;
    wait_link_up("after core reset");
    expect_read(REG_STATUS, 32'h1, 32'h0000_000F, "core reset clears the sticky bits");
    traffic_on(10, 60);
    core_cycles(300);
    finish_run();
  endtask

endmodule
