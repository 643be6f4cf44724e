module txd_tb;
  import txd_tb_pkg::*;

  localparam int LANES = 4;                  // must equal the design's LANES, which the bench leaves at its default
  localparam real RING_PERIOD_NS = 4.0;
  localparam int RESET_CYCLES = 4;           // minimum reset length of either domain
  localparam int FETCH_LIMIT = 12;
  localparam longint CYCLE_LIMIT = 120000;
  localparam int STALL_LIMIT = 1500;
  localparam int RING_TIMEOUT = 24;

  localparam int OUTCOME_UNKNOWN = 0;
  localparam int OUTCOME_HIT = 1;
  localparam int OUTCOME_MISS = 2;
  localparam int OUTCOME_MERGE = 3;
  localparam int OUTCOME_HIT_OR_MERGE = 4;

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  real period_ns = 0.87;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // DESIGN
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         req_valid = 1'b0;
  logic         req_ready;
  logic [31:0]  req_key = '0;
  logic [2:0]   req_footprint = '0;
  logic [47:0]  req_x = '0;
  logic [47:0]  req_y = '0;
  logic [15:0]  req_mask = '0;
  logic [7:0]   req_id = '0;
  logic         fetch_valid;
  logic         fetch_ready = 1'b0;
  logic [31:0]  fetch_key;
  logic [5:0]   fetch_tag;
  logic         blk_valid = 1'b0;
  logic         blk_ready;
  logic [127:0] blk_data = '0;
  logic [5:0]   blk_tag = '0;
  logic         tex_valid;
  logic         tex_ready = 1'b0;
  logic [511:0] tex_data;
  logic [15:0]  tex_mask;
  logic [7:0]   tex_id;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic [16:0]  scan_out;
  logic         scan_mode = 1'b0;

  txd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_key        (req_key),
    .req_footprint  (req_footprint),
    .req_x          (req_x),
    .req_y          (req_y),
    .req_mask       (req_mask),
    .req_id         (req_id),
    .fetch_valid    (fetch_valid),
    .fetch_ready    (fetch_ready),
    .fetch_key      (fetch_key),
    .fetch_tag      (fetch_tag),
    .blk_valid      (blk_valid),
    .blk_ready      (blk_ready),
    .blk_data       (blk_data),
    .blk_tag        (blk_tag),
    .tex_valid      (tex_valid),
    .tex_ready      (tex_ready),
    .tex_data       (tex_data),
    .tex_mask       (tex_mask),
    .tex_id         (tex_id),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (scan_mode),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // REFERENCE VECTORS
  localparam logic [127:0] BLOCK_UNSET = {4{32'h5EED_0B1C}};
  localparam logic [31:0] TEXEL_UNSET = 32'hC0DE_F1A7;

  logic [127:0] blocks [CASES + 1];
  logic [31:0]  texels [CASES * CASE_TEXELS + 1];

  // RUN STATE
  string  test_name = "";
  int     errors = 0;
  longint cycle = 0;
  event   core_tick;
  event   ring_tick;
  event   ring_write_seen;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (clk cycle %0d, test %s)", reason, cycle, test_name);
    errors++;
    $error("%s", reason);
    $finish;
  endfunction

  function automatic void note(input string text);
    $display("[%0d] %s", cycle, text);
  endfunction

  // SCAN TEST PROTOCOL
  // With scan_mode high the reset pins have no hold check, so each must be stable from a window before to a
  // window after every rising edge of its own clock (Interface, Scan test). The window is the protocol's
  // 1 ns at a test cycle of 10 ns or more, and a tenth of the cycle at a faster bench clock.
  real clk_rise_time = -1.0e9;
  real ring_rise_time = -1.0e9;
  real rst_change_time = -1.0e9;
  real ring_rst_change_time = -1.0e9;

  function automatic real scan_window(input real cycle_ns);
    return cycle_ns >= 10.0 ? 1.0 : cycle_ns / 10.0;
  endfunction

  always @(posedge clk) begin
    if (scan_mode && $realtime - rst_change_time < scan_window(period_ns))
      fail($sformatf("rst_n changed %0.3f before a clk edge in scan mode", $realtime - rst_change_time));
    clk_rise_time = $realtime;
  end

  always @(posedge ring_clk) begin
    if (scan_mode && $realtime - ring_rst_change_time < scan_window(RING_PERIOD_NS))
      fail($sformatf("ring_rst_n changed %0.3f before a ring_clk edge in scan mode",
                     $realtime - ring_rst_change_time));
    ring_rise_time = $realtime;
  end

  always @(rst_n) begin
    if (scan_mode && $realtime - clk_rise_time < scan_window(period_ns))
      fail($sformatf("rst_n changed %0.3f after a clk edge in scan mode", $realtime - clk_rise_time));
    rst_change_time = $realtime;
  end

  always @(ring_rst_n) begin
    if (scan_mode && $realtime - ring_rise_time < scan_window(RING_PERIOD_NS))
      fail($sformatf("ring_rst_n changed %0.3f after a ring_clk edge in scan mode",
                     $realtime - ring_rise_time));
    ring_rst_change_time = $realtime;
  end

  // RESET PINS
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  int  core_last_low = 0;
  bit  core_reset_seen = 1'b0;
  bit  core_fall_request = 1'b0;
  int  core_reset_length = RESET_CYCLES;
  bit  core_stale_request = 1'b0;
  int  core_resets = 0;

  int  ring_low_edges = 0;
  int  ring_high_edges = 0;
  int  ring_last_low = 0;
  bit  ring_reset_seen = 1'b0;
  bit  ring_fall_request = 1'b0;
  int  ring_reset_length = RESET_CYCLES;
  int  ring_resets = 0;

  // REQUESTER
  typedef struct packed {
    texel_request request;
    bit           numbered;                  // the ID is set, by the driver or by a duplicate
    int           outcome;
    int           label;
  } queued_request;

  typedef struct packed {
    texel_request request;
    logic [511:0] expected;
    logic [15:0]  known;                     // masked slots inside the footprint
    longint       accepted;
    int           ready_mark;
    bit           bounded;                   // a known conflict-free hit, held to the latency bound
    int           label;
  } awaited_response;

  queued_request   request_queue [$];
  awaited_response awaited [$];
  int              id_users [256] = '{default: 0};
  int              next_id = 0;

  // EXPECTED EVENTS SINCE THE LAST CORE RESET
  int accepted_count = 0;
  int fetch_count = 0;
  int conflict_count = 0;                   // requests whose slots inside the footprint need two passes
  int conflict_possible = 0;                // the same, counting masked slots outside the footprint too
  int drop_count = 0;
  int outcome_hits = 0;
  int outcome_misses = 0;
  int outcome_merges = 0;
  int outcome_either = 0;                    // hit or merge
  int outcome_unknown = 0;

  int total_accepted = 0;
  int total_responses = 0;
  int total_fetches = 0;

  // LATENCY BOUND
  bit     answered_pairs [logic [34:0]];
  bit     requested_pairs [logic [34:0]];
  bit     requested_keys [logic [31:0]];
  int     set_pairs [16] = '{default: 0};
  longint last_conflict_accept = -1000;
  int     ready_low_count = 0;
  int     bound_checked = 0;
  int     bound_worst = 0;

  // MEASUREMENT
  int     measure_label = -1;
  longint measured_times [$];
  int     measured_ids [$];

  // L1 MODEL
  typedef struct packed {
    logic [5:0]  tag;
    logic [31:0] key;
    longint      due;
  } l1_fetch;

  typedef struct packed {
    logic [5:0]   tag;
    logic [127:0] data;
    bit           stale;                     // no fetch is outstanding for its tag
  } l1_response;

  l1_fetch    l1_pending [$];
  l1_response l1_injected [$];
  l1_response l1_current = '0;
  bit         l1_presenting = 1'b0;
  int         l1_latency_low = 4;
  int         l1_latency_high = 4;
  bit         l1_in_order = 1'b1;
  int         l1_latency_of_key [logic [31:0]];
  int         fetches_of_key [logic [31:0]];
  bit         l1_hold = 1'b0;                // answers nothing but injected responses
  int         fetch_ready_percent = 100;
  int         tex_ready_percent = 100;

  // CORE MONITOR STATE
  bit           fetch_waiting = 1'b0;
  logic [37:0]  fetch_held = '0;
  bit           tex_waiting = 1'b0;
  logic [535:0] tex_held = '0;
  longint       last_progress = 0;

  // TRAFFIC POOL
  logic [31:0] pool_key [$];
  logic [2:0]  pool_footprint [$];
  bit          traffic_on = 1'b0;
  int          fresh_index = 4096;

  // RING AGENT
  typedef struct packed {
    bit         valid;
    logic [7:0] data;
  } ring_byte;

  ring_byte   ring_queue [$];
  int         ring_sent = 0;
  int         ring_results = 0;
  logic [7:0] ring_result = '0;

  // Loop bounds held in variables, so that the simulator keeps one copy of the ring access in each loop
  int         snapshot_polls = 24;
  int         counter_bytes = 4;
  int         counter_count = 5;

  bit         ring_expect_known = 1'b0;
  bit         ring_expect_valid = 1'b0;
  bit         ring_expect_check = 1'b0;
  bit         ring_expect_capture = 1'b0;
  logic [7:0] ring_expect_data = '0;
  bit         ring_previous_valid = 1'b0;
  int         ring_position = 0;
  logic [7:0] ring_hop = '0;
  logic [7:0] ring_command = '0;

  // EXPECTED TEXELS
  function automatic logic [511:0] expected_texels(input texel_request request, output logic [15:0] known);
    logic [511:0] expected;
    int base;
    expected = '0;
    known = request.mask & inside_mask(request);
    base = (case_of(request.key) * FOOTPRINTS + int'(request.footprint)) * 64;
    for (int slot = 0; slot < 16; slot++)
      if (known[slot])
        expected[32*slot +: 32] = texels[base + 8 * slot_y(request, slot) + slot_x(request, slot)];
    return expected;
  endfunction

  function automatic logic [127:0] block_of(input logic [31:0] key);
    return blocks[case_of(key)];
  endfunction

  // Keys whose 8x8 decodings differ somewhere, so that reading one in place of the other shows
  function automatic bit texels_differ(input logic [31:0] first, input logic [31:0] second);
    int first_base;
    int second_base;
    first_base = (case_of(first) * FOOTPRINTS + 7) * 64;
    second_base = (case_of(second) * FOOTPRINTS + 7) * 64;
    for (int texel = 0; texel < 64; texel++)
      if (texels[first_base + texel] != texels[second_base + texel])
        return 1'b1;
    return 1'b0;
  endfunction

  // REQUEST IDS
  // IDs are handed out in turn as each request reaches the port, so an ID dropped by a core reset is not
  // reused for a long while and a stale response shows.
  function automatic logic [7:0] allocate_id();
    int id;
    for (int step = 0; step < 256; step++) begin
      id = (next_id + step) % 256;
      if (id_users[id] == 0) begin
        next_id = (id + 1) % 256;
        return 8'(id);
      end
    end
    fail("no free request ID");
    return '0;
  endfunction

  function automatic void send(input texel_request request, input int outcome = OUTCOME_UNKNOWN, input int label = 0);
    queued_request entry;
    entry.request = request;
    entry.numbered = 1'b0;
    entry.outcome = outcome;
    entry.label = label;
    request_queue.push_back(entry);
  endfunction

  // Reuses the ID of a request in flight, which the design must not rely on
  function automatic void send_duplicate(input texel_request request);
    queued_request entry;
    entry.request = request;
    entry.numbered = awaited.size() != 0;
    if (entry.numbered) begin
      entry.request.id = awaited[random_below(awaited.size())].request.id;
      id_users[entry.request.id]++;
    end
    entry.outcome = OUTCOME_UNKNOWN;
    entry.label = 0;
    request_queue.push_back(entry);
  endfunction

  // REQUEST SHAPES
  function automatic texel_request window_request(input logic [31:0] key, input logic [2:0] footprint,
                                                 input logic [15:0] mask = 16'hFFFF);
    return window_shape(key, footprint, mask, random_word());
  endfunction

  function automatic texel_request scattered_request(input logic [31:0] key, input logic [2:0] footprint,
                                                    input logic [15:0] mask, input bit outside = 1'b0);
    return scattered_shape(key, footprint, mask, outside, random_word());
  endfunction

  function automatic texel_request conflict_request(input logic [31:0] key, input logic [2:0] footprint);
    return conflict_shape(key, footprint, 16'(random_word()), random_word());
  endfunction

  // SCOREBOARD
  function automatic bit response_matches(input awaited_response entry);
    if (tex_mask !== entry.request.mask)
      return 1'b0;
    for (int slot = 0; slot < 16; slot++) begin
      if (!entry.request.mask[slot]) begin
        if (tex_data[32*slot +: 32] !== 32'd0)
          return 1'b0;
      end else if (entry.known[slot]) begin
        if (tex_data[32*slot +: 32] !== entry.expected[32*slot +: 32])
          return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string mismatch_text(input awaited_response entry);
    texel_request request;
    request = entry.request;
    if (tex_mask !== request.mask)
      return $sformatf("response ID %0d carries mask %h, the request had %h", tex_id, tex_mask, request.mask);
    for (int slot = 0; slot < 16; slot++) begin
      if (!request.mask[slot] && tex_data[32*slot +: 32] !== 32'd0)
        return $sformatf("response ID %0d slot %0d is unmasked but holds %h", tex_id, slot, tex_data[32*slot +: 32]);
      if (entry.known[slot] && tex_data[32*slot +: 32] !== entry.expected[32*slot +: 32])
        return $sformatf("response ID %0d key %h footprint %0d slot %0d (x %0d, y %0d, case %0d): expected %h, got %h",
                         tex_id, request.key, request.footprint, slot, slot_x(request, slot), slot_y(request, slot),
                         case_of(request.key), entry.expected[32*slot +: 32], tex_data[32*slot +: 32]);
    end
    return $sformatf("response ID %0d matches its request but not its twin", tex_id);
  endfunction

  function automatic void accept_request();
    queued_request   entry;
    awaited_response waiting;
    logic [34:0]     pair;
    int              set;
    int              passes;
    texel_request    inside_only;
    if (request_queue.size() == 0) begin
      fail("a request transferred while the bench offered none");
      return;
    end
    entry = request_queue.pop_front();
    if (req_key !== entry.request.key || req_id !== entry.request.id || req_mask !== entry.request.mask)
      fail("request port does not carry the request at the head of the queue");
    pair = pair_of(entry.request.key, entry.request.footprint);
    set = int'(entry.request.key[3:0]);
    if (!requested_pairs.exists(pair)) begin
      requested_pairs[pair] = 1'b1;
      set_pairs[set]++;
    end
    requested_keys[entry.request.key] = 1'b1;
    passes = read_passes(entry.request);
    inside_only = entry.request;
    inside_only.mask &= inside_mask(entry.request);

    // The bound applies to a request whose key and footprint were answered since reset, in a set that has
    // seen at most 4 key and footprint pairs (so nothing was evicted), whose masked slots are conflict-free,
    // with tex_ready high from its acceptance to its response, no conflicting request accepted in the 7
    // cycles before it, and an ID that no other request in flight shares.
    waiting.request = entry.request;
    waiting.expected = expected_texels(entry.request, waiting.known);
    waiting.accepted = cycle;
    waiting.ready_mark = ready_low_count;
    waiting.label = entry.label;
    waiting.bounded = answered_pairs.exists(pair) && set_pairs[set] <= 4 && passes <= 1 && tex_ready
                   && cycle - last_conflict_accept > HIT_BOUND;
    if (passes > 1) begin
      last_conflict_accept = cycle;
      conflict_possible++;
    end
    if (read_passes(inside_only) > 1)
      conflict_count++;
    foreach (awaited[index])
      if (awaited[index].request.id == entry.request.id) begin
        awaited[index].bounded = 1'b0;
        waiting.bounded = 1'b0;
      end
    awaited.push_back(waiting);

    accepted_count++;
    total_accepted++;
    case (entry.outcome)
      OUTCOME_HIT: outcome_hits++;
      OUTCOME_MISS: outcome_misses++;
      OUTCOME_MERGE: outcome_merges++;
      OUTCOME_HIT_OR_MERGE: outcome_either++;
      default: outcome_unknown++;
    endcase
  endfunction

  function automatic void take_response();
    int              chosen;
    int              first;
    int              latency;
    awaited_response entry;
    chosen = -1;
    first = -1;
    if ($isunknown({tex_id, tex_mask})) begin
      fail("tex_id or tex_mask unknown while tex_valid is high");
      return;
    end
    foreach (awaited[index])
      if (awaited[index].request.id == tex_id) begin
        if (first < 0)
          first = index;
        if (chosen < 0 && response_matches(awaited[index]))
          chosen = index;
      end
    if (first < 0) begin
      fail($sformatf("response ID %0d answers no request in flight", tex_id));
      return;
    end
    if (chosen < 0) begin
      fail(mismatch_text(awaited[first]));
      return;
    end
    entry = awaited[chosen];
    awaited.delete(chosen);
    id_users[entry.request.id]--;
    answered_pairs[pair_of(entry.request.key, entry.request.footprint)] = 1'b1;
    total_responses++;
    if (entry.label == measure_label) begin
      measured_times.push_back(cycle);
      measured_ids.push_back(int'(entry.request.id));
    end
    if (entry.bounded && ready_low_count == entry.ready_mark) begin
      // tex_valid rose at the edge before this transfer
      latency = int'(cycle - entry.accepted) - 1;
      bound_checked++;
      if (latency > bound_worst)
        bound_worst = latency;
      if (latency > HIT_BOUND)
        fail($sformatf("conflict-free hit ID %0d key %h accepted at cycle %0d answered after %0d cycles, bound %0d",
                       entry.request.id, entry.request.key, entry.accepted, latency, HIT_BOUND));
    end
  endfunction

  // L1 MODEL
  function automatic bit l1_busy();
    return l1_pending.size() != 0 || l1_injected.size() != 0 || l1_presenting;
  endfunction

  function automatic void take_fetch();
    int outstanding;
    int latency;
    l1_fetch entry;
    if ($isunknown({fetch_key, fetch_tag})) begin
      fail("fetch_key or fetch_tag unknown while fetch_valid is high");
      return;
    end
    outstanding = l1_pending.size() + ((l1_presenting && !l1_current.stale) ? 1 : 0);
    if (outstanding >= FETCH_LIMIT)
      fail($sformatf("fetch of key %h with %0d fetches already outstanding", fetch_key, outstanding));
    foreach (l1_pending[index])
      if (l1_pending[index].tag == fetch_tag)
        fail($sformatf("fetch tag %0d issued again while its first fetch is outstanding", fetch_tag));
    if (l1_presenting && !l1_current.stale && l1_current.tag == fetch_tag)
      fail($sformatf("fetch tag %0d issued again while its response is offered", fetch_tag));
    if (!requested_keys.exists(fetch_key))
      fail($sformatf("fetch of key %h, which no request since reset named", fetch_key));
    latency = l1_latency_of_key.exists(fetch_key) ? l1_latency_of_key[fetch_key]
                                                  : random_range(l1_latency_low, l1_latency_high);
    entry.tag = fetch_tag;
    entry.key = fetch_key;
    entry.due = cycle + latency;
    l1_pending.push_back(entry);
    if (fetches_of_key.exists(fetch_key))
      fetches_of_key[fetch_key]++;
    else
      fetches_of_key[fetch_key] = 1;
    fetch_count++;
    total_fetches++;
  endfunction

  function automatic void l1_choose();
    int due [$];
    int chosen;
    l1_response response;
    if (l1_injected.size() != 0) begin
      l1_current = l1_injected.pop_front();
      l1_presenting = 1'b1;
      return;
    end
    foreach (l1_pending[index])
      if (l1_pending[index].due <= cycle)
        due.push_back(index);
    if (due.size() == 0 || l1_hold)
      return;
    if (l1_in_order) begin
      if (due[0] != 0)
        return;
      chosen = 0;
    end else begin
      chosen = due[random_below(due.size())];
    end
    response.tag = l1_pending[chosen].tag;
    response.data = block_of(l1_pending[chosen].key);
    response.stale = 1'b0;
    l1_pending.delete(chosen);
    l1_current = response;
    l1_presenting = 1'b1;
  endfunction

  // A response for a tag with no fetch outstanding, which the design must drop and count
  function automatic void inject_response(input logic [5:0] tag, input logic [127:0] data);
    l1_response response;
    response.tag = tag;
    response.data = data;
    response.stale = 1'b1;
    l1_injected.push_back(response);
  endfunction

  function automatic void l1_timing(input int low, input int high, input bit in_order);
    l1_latency_low = low;
    l1_latency_high = high;
    l1_in_order = in_order;
  endfunction

  // RESET SIDE EFFECTS
  // The requester, the filter and the L1 share the core reset, so they drop what they hold when it falls.
  // With stale set, the L1 keeps one outstanding fetch and answers it after the reset, against the rule,
  // to show that the design drops it.
  function automatic void core_flush(input bit stale);
    l1_response kept;
    bit         keep;
    keep = 1'b0;
    if (stale) begin
      keep = 1'b1;
      if (l1_pending.size() != 0) begin
        kept.tag = l1_pending[0].tag;
        kept.data = block_of(l1_pending[0].key);
      end else if (l1_presenting && !l1_current.stale) begin
        kept = l1_current;
      end else begin
        kept.tag = 6'(random_below(64));
        kept.data = blocks[random_below(CASES)];
      end
      kept.stale = 1'b1;
    end
    foreach (request_queue[index])
      if (request_queue[index].numbered)
        id_users[request_queue[index].request.id]--;
    foreach (awaited[index])
      id_users[awaited[index].request.id]--;
    request_queue.delete();
    awaited.delete();
    l1_pending.delete();
    l1_injected.delete();
    l1_presenting = 1'b0;
    if (keep)
      l1_injected.push_back(kept);
    answered_pairs.delete();
    requested_pairs.delete();
    requested_keys.delete();
    foreach (set_pairs[set])
      set_pairs[set] = 0;
    last_conflict_accept = -1000;
    restart_counts();
    core_resets++;
  endfunction

  function automatic void restart_counts();
    accepted_count = 0;
    fetch_count = 0;
    conflict_count = 0;
    conflict_possible = 0;
    drop_count = 0;
    outcome_hits = 0;
    outcome_misses = 0;
    outcome_merges = 0;
    outcome_either = 0;
    outcome_unknown = 0;
  endfunction

  // CORE DRIVERS
  // Every input of the core domain changes at the falling edge, so the design samples settled values.
  always @(negedge clk) begin
    if (core_fall_request) begin
      core_fall_request = 1'b0;
      rst_n = 1'b0;
      core_flush(core_stale_request);
      core_stale_request = 1'b0;
    end else if (!rst_n && core_low_edges >= core_reset_length) begin
      rst_n = 1'b1;
    end

    if (rst_n && request_queue.size() != 0 && !request_queue[0].numbered) begin
      request_queue[0].request.id = allocate_id();
      request_queue[0].numbered = 1'b1;
      id_users[request_queue[0].request.id]++;
    end
    if (rst_n && request_queue.size() != 0) begin
      req_valid = 1'b1;
      req_key = request_queue[0].request.key;
      req_footprint = request_queue[0].request.footprint;
      req_x = request_queue[0].request.x;
      req_y = request_queue[0].request.y;
      req_mask = request_queue[0].request.mask;
      req_id = request_queue[0].request.id;
    end else begin
      req_valid = 1'b0;
      req_key = random_word();
      req_footprint = 3'(random_word());
      req_x = {16'(random_word()), random_word()};
      req_y = {16'(random_word()), random_word()};
      req_mask = 16'(random_word());
      req_id = 8'(random_word());
    end

    tex_ready = tex_ready_percent >= 100 ? 1'b1 : random_chance(tex_ready_percent);
    fetch_ready = fetch_ready_percent >= 100 ? 1'b1 : random_chance(fetch_ready_percent);

    if (!rst_n) begin
      l1_presenting = 1'b0;
    end else if (!l1_presenting) begin
      l1_choose();
    end
    if (l1_presenting) begin
      blk_valid = 1'b1;
      blk_data = l1_current.data;
      blk_tag = l1_current.tag;
    end else begin
      blk_valid = 1'b0;
      blk_data = {random_word(), random_word(), random_word(), random_word()};
      blk_tag = 6'(random_word());
    end
  end

  // CORE MONITOR
  // The logic enters reset 2 edges after the pin falls and leaves it 2 edges after the pin rises. The
  // outputs are registers, so they are checked low from the fourth edge with the pin low to the second
  // edge with it high. In scan mode the pin acts at the first edge, so they are low from the second, and
  // the release is left unchecked.
  always @(posedge clk) begin
    bit moved;
    bit in_reset;
    moved = 1'b0;
    cycle++;
    if (!rst_n) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0)
        core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    if (core_low_edges >= RESET_CYCLES)
      core_reset_seen = 1'b1;
    if (scan_mode)
      in_reset = core_reset_seen && core_low_edges >= 2;
    else
      in_reset = core_reset_seen && (core_low_edges >= 4 || (rst_n && core_high_edges <= 2 && core_last_low >= 3));

    if (core_reset_seen && $isunknown({req_ready, blk_ready, fetch_valid, tex_valid}))
      fail("a handshake output of the core is unknown after reset");
    if (in_reset && (req_ready || blk_ready || fetch_valid || tex_valid))
      fail($sformatf("core in reset but req_ready %b blk_ready %b fetch_valid %b tex_valid %b",
                     req_ready, blk_ready, fetch_valid, tex_valid));
    if (!tex_ready)
      ready_low_count++;

    if (rst_n && core_reset_seen) begin
      if (fetch_waiting && (fetch_valid !== 1'b1 || {fetch_key, fetch_tag} !== fetch_held))
        fail("fetch_valid or its key and tag changed before the transfer");
      if (tex_waiting && (tex_valid !== 1'b1 || {tex_data, tex_mask, tex_id} !== tex_held))
        fail("tex_valid or its data changed before the transfer");

      if (req_valid && req_ready) begin
        accept_request();
        moved = 1'b1;
      end
      if (fetch_valid && fetch_ready) begin
        take_fetch();
        moved = 1'b1;
      end
      if (blk_valid && blk_ready && l1_presenting) begin
        if (l1_current.stale)
          drop_count++;
        l1_presenting = 1'b0;
        moved = 1'b1;
      end
      if (tex_valid && tex_ready) begin
        take_response();
        moved = 1'b1;
      end

      fetch_waiting = fetch_valid && !fetch_ready;
      fetch_held = {fetch_key, fetch_tag};
      tex_waiting = tex_valid && !tex_ready;
      tex_held = {tex_data, tex_mask, tex_id};
    end else begin
      fetch_waiting = 1'b0;
      tex_waiting = 1'b0;
    end

    // WATCHDOG
    if (cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: run passed %0d cycles", CYCLE_LIMIT));
    if (moved || (request_queue.size() == 0 && awaited.size() == 0 && !l1_busy()) || !rst_n)
      last_progress = cycle;
    else if (cycle - last_progress > STALL_LIMIT)
      fail($sformatf("watchdog: no transfer for %0d cycles with %0d requests waiting, %0d in flight, %0d fetches outstanding",
                     STALL_LIMIT, request_queue.size(), awaited.size(), l1_pending.size()));
    -> core_tick;
  end

  // RING DRIVER
  always @(negedge ring_clk) begin
    ring_byte next;
    if (ring_fall_request) begin
      ring_fall_request = 1'b0;
      ring_rst_n = 1'b0;
      ring_queue.delete();
      ring_sent = ring_results;
      ring_resets++;
    end else if (!ring_rst_n && ring_low_edges >= ring_reset_length) begin
      ring_rst_n = 1'b1;
    end
    // Bytes wait for the first live ring cycle, the third edge after the pin rises
    if (ring_rst_n && ring_high_edges >= 2 && ring_queue.size() != 0) begin
      next = ring_queue.pop_front();
      ring_in_valid = next.valid;
      ring_in_data = next.valid ? next.data : 8'(random_word());
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'(random_word());
    end
  end

  // RING MONITOR
  // Every byte leaves the node one ring_clk cycle after it entered, the header with its hop count less one,
  // and the data byte of a read for this node replaced by the register value.
  always @(posedge ring_clk) begin
    bit live;
    bit in_reset;
    if (!ring_rst_n) begin
      ring_low_edges++;
      ring_high_edges = 0;
    end else begin
      if (ring_low_edges > 0)
        ring_last_low = ring_low_edges;
      ring_low_edges = 0;
      ring_high_edges++;
    end
    if (ring_low_edges >= RESET_CYCLES)
      ring_reset_seen = 1'b1;
    if (scan_mode)
      in_reset = ring_reset_seen && ring_low_edges >= 2;
    else
      in_reset = ring_reset_seen && (ring_low_edges >= 4 || (ring_rst_n && ring_high_edges <= 2 && ring_last_low >= 3));
    live = ring_reset_seen && ring_rst_n && ring_high_edges >= 3;

    if (ring_reset_seen && $isunknown(ring_out_valid))
      fail("ring_out_valid unknown after reset");
    if (in_reset && ring_out_valid)
      fail("ring_out_valid high while the ring is in reset");

    if (ring_expect_known && ring_rst_n) begin
      if (ring_out_valid !== ring_expect_valid)
        fail($sformatf("ring_out_valid is %b one ring cycle after ring_in_valid was %b", ring_out_valid, ring_expect_valid));
      else if (ring_expect_valid) begin
        if ($isunknown(ring_out_data))
          fail("ring_out_data unknown while ring_out_valid is high");
        else if (ring_expect_check && ring_out_data !== ring_expect_data)
          fail($sformatf("ring byte %0d of a packet left as %h, expected %h", ring_position, ring_out_data, ring_expect_data));
        if (ring_expect_capture) begin
          ring_result = ring_out_data;
          ring_results++;
        end
      end
    end

    ring_expect_known = live;
    ring_expect_check = 1'b0;
    ring_expect_capture = 1'b0;
    if (live) begin
      ring_expect_valid = ring_in_valid;
      if (ring_in_valid) begin
        ring_position = ring_previous_valid ? ring_position + 1 : 0;
        case (ring_position)
          0: begin
            ring_hop = ring_in_data;
            ring_expect_data = ring_in_data - 8'd1;
            ring_expect_check = 1'b1;
          end
          1: begin
            ring_command = ring_in_data;
            ring_expect_data = ring_in_data;
            ring_expect_check = 1'b1;
          end
          2: begin
            ring_expect_data = ring_in_data;
            ring_expect_check = !(ring_hop == 8'd0 && !ring_command[7]);
            ring_expect_capture = 1'b1;
            if (ring_hop == 8'd0 && ring_command[7])
              -> ring_write_seen;
          end
          default: ;
        endcase
      end
      ring_previous_valid = ring_in_valid;
    end else begin
      ring_previous_valid = 1'b0;
      ring_expect_valid = 1'b0;
    end
    -> ring_tick;
  end

  // WAITING
  task automatic ticks(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic ring_ticks(input int count);
    repeat (count) @(ring_tick);
  endtask

  task automatic wait_idle(input int limit = 20000);
    int waited;
    waited = 0;
    while (request_queue.size() != 0 || awaited.size() != 0 || l1_busy() || !rst_n) begin
      @(core_tick);
      waited++;
      if (waited > limit)
        fail($sformatf("traffic did not drain in %0d cycles: %0d waiting, %0d in flight", limit,
                       request_queue.size(), awaited.size()));
    end
  endtask

  task automatic wait_queue_below(input int depth);
    while (request_queue.size() >= depth)
      @(core_tick);
  endtask

  // RESETS
  task automatic core_reset(input bit stale = 1'b0, input int length = RESET_CYCLES);
    core_reset_length = length;
    core_stale_request = stale;
    core_fall_request = 1'b1;
    do @(core_tick); while (rst_n);
    do @(core_tick); while (!rst_n);
  endtask

  task automatic core_wait_live();
    while (!(rst_n && core_high_edges >= 3))
      @(core_tick);
  endtask

  task automatic ring_reset_fall(input int length = RESET_CYCLES);
    ring_reset_length = length;
    ring_fall_request = 1'b1;
    do @(ring_tick); while (ring_rst_n);
  endtask

  task automatic ring_wait_live();
    while (!(ring_rst_n && ring_high_edges >= 3))
      @(ring_tick);
  endtask

  task automatic ring_reset(input int length = RESET_CYCLES);
    ring_reset_fall(length);
    ring_wait_live();
  endtask

  // RING ACCESS
  function automatic void ring_send(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data);
    ring_byte entry;
    entry.valid = 1'b1;
    entry.data = hop;
    ring_queue.push_back(entry);
    entry.data = command;
    ring_queue.push_back(entry);
    entry.data = data;
    ring_queue.push_back(entry);
    entry.valid = 1'b0;
    entry.data = '0;
    ring_queue.push_back(entry);
    ring_sent++;
  endfunction

  // A packet sent while the ring is in reset goes out in its first live cycle
  task automatic ring_transfer(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] data,
                               output logic [7:0] result);
    int target;
    int waited;
    ring_send(hop, command, data);
    target = ring_sent;
    waited = 0;
    while (ring_results < target) begin
      @(ring_tick);
      waited++;
      if (waited > RING_TIMEOUT + 4 * ring_queue.size())
        fail($sformatf("ring packet %h %h %h never came back", hop, command, data));
    end
    result = ring_result;
  endtask

  task automatic ring_write(input logic [4:0] address, input logic [7:0] data);
    logic [7:0] result;
    ring_transfer(8'h00, {3'b100, address}, data, result);
  endtask

  task automatic ring_read(input logic [4:0] address, output logic [7:0] value);
    ring_transfer(8'h00, {3'b000, address}, 8'(random_word()), value);
  endtask

  task automatic expect_register(input logic [4:0] address, input logic [7:0] expected, input string when);
    logic [7:0] value;
    ring_read(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h %s, expected %h", address, value, when, expected));
  endtask

  // Enables reach the core through a synchronizer, so events right after the write may not count
  task automatic set_enable(input logic [4:0] value);
    ring_write(REG_ENABLE, {3'b000, value});
    ticks(8);
  endtask

  task automatic take_snapshot();
    ring_write(REG_SNAPSHOT, 8'h01);
    wait_snapshot_status();
  endtask

  task automatic wait_snapshot_status();
    logic [7:0] status;
    for (int poll = 0; poll < snapshot_polls; poll++) begin
      ring_read(REG_SNAPSHOT, status);
      if (status[0])
        return;
    end
    fail("SNAPSHOT never reported the snapshot complete");
  endtask

  task automatic read_counter(input logic [4:0] base, output logic [31:0] value);
    logic [7:0] part;
    for (int index = 0; index < counter_bytes; index++) begin
      ring_read(base + 5'(index), part);
      value[8*index +: 8] = part;
    end
  endtask

  // hit, miss, merge, conflict and drop, in address order
  task automatic read_counters(output logic [31:0] values [5]);
    for (int counter = 0; counter < counter_count; counter++)
      read_counter(REG_HIT + 5'(4 * counter), values[counter]);
  endtask

  task automatic snapshot_counters(output logic [31:0] values [5]);
    take_snapshot();
    read_counters(values);
  endtask

  // Counters against the bench's own count of outcomes, with every counter enabled since the last core reset
  task automatic check_counters(input string when);
    logic [31:0] values [5];
    wait_idle();
    snapshot_counters(values);
    note($sformatf("counters %s: hit %0d miss %0d merge %0d conflict %0d drop %0d, bench %0d accepted, %0d fetched",
                   when, values[0], values[1], values[2], values[3], values[4], accepted_count, fetch_count));
    if (values[1] != 32'(fetch_count))
      fail($sformatf("MISS counter %0d %s, but %0d fetches were issued", values[1], when, fetch_count));
    if (values[0] + values[1] + values[2] != 32'(accepted_count))
      fail($sformatf("HIT + MISS + MERGE is %0d %s, but %0d requests were accepted",
                     values[0] + values[1] + values[2], when, accepted_count));
    // A masked slot outside the footprint reads an undefined texel, so whether it costs a pass is left open
    if (values[3] < 32'(conflict_count) || values[3] > 32'(conflict_possible))
      fail($sformatf("CONFLICT counter %0d %s, but %0d to %0d requests needed more than one pass", values[3], when,
                     conflict_count, conflict_possible));
    if (values[4] != 32'(drop_count))
      fail($sformatf("DROP counter %0d %s, but %0d responses had no fetch outstanding", values[4], when, drop_count));
    if (outcome_unknown == 0) begin
      if (values[1] != 32'(outcome_misses))
        fail($sformatf("MISS counter %0d %s, but %0d requests were known misses", values[1], when, outcome_misses));
      if (outcome_either == 0 && (values[0] != 32'(outcome_hits) || values[2] != 32'(outcome_merges)))
        fail($sformatf("HIT %0d and MERGE %0d %s, but the requests were %0d known hits and %0d known merges",
                       values[0], values[2], when, outcome_hits, outcome_merges));
    end
  endtask

  // POOLS
  function automatic void pool_clear();
    pool_key.delete();
    pool_footprint.delete();
  endfunction

  function automatic void pool_add(input logic [31:0] key, input logic [2:0] footprint);
    pool_key.push_back(key);
    pool_footprint.push_back(footprint);
  endfunction

  function automatic texel_request pool_window(input logic [15:0] mask = 16'hFFFF);
    int pick;
    pick = random_below(pool_key.size());
    return window_request(pool_key[pick], pool_footprint[pick], mask);
  endfunction

  function automatic logic [31:0] fresh_key(input int set);
    fresh_index++;
    return key_of(set, fresh_index);
  endfunction

  // Makes every pool pair resident: one miss each
  task automatic warm_pool();
    foreach (pool_key[index]) begin
      wait_queue_below(8);
      send(window_request(pool_key[index], pool_footprint[index]), OUTCOME_MISS);
    end
    wait_idle();
  endtask

  function automatic texel_request random_shape(input logic [31:0] key, input logic [2:0] footprint);
    int choice;
    choice = random_below(100);
    if (choice < 40)
      return window_request(key, footprint);
    if (choice < 55)
      return window_request(key, footprint, 16'(random_word()));
    if (choice < 75)
      return scattered_request(key, footprint, 16'(random_word()));
    if (choice < 80)
      return scattered_request(key, footprint, 16'h0000);
    if (choice < 85 && footprint != 3'd7)
      return scattered_request(key, footprint, 16'(random_word()), 1'b1);
    if (choice < 95)
      return conflict_request(key, footprint);
    return scattered_request(key, footprint, 16'hFFFF);
  endfunction

  // Background requests from the pool, paused while the core is in reset
  task automatic traffic_loop();
    int pick;
    while (traffic_on) begin
      if (!rst_n || request_queue.size() >= 2) begin
        @(core_tick);
      end else begin
        pick = random_below(pool_key.size());
        send(random_shape(pool_key[pick], pool_footprint[pick]));
        ticks(random_chance(60) ? 1 : random_range(2, 6));
      end
    end
  endtask

  task automatic start_traffic();
    traffic_on = 1'b1;
    fork
      traffic_loop();
    join_none
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    ticks(2);
    wait_idle();
  endtask

  // START OF EVERY RUN
  // Both pins are low from time zero. The drivers release each after its minimum length, so this is the
  // reset of both domains together from the power-up state.
  task automatic start_up(input bit enable_counters);
    while (!(rst_n && ring_rst_n))
      @(core_tick);
    core_wait_live();
    ring_wait_live();
    if (enable_counters)
      set_enable(ENABLE_ALL);
  endtask

  // TESTS
  // WORKLOAD
  localparam int HIT_WINDOW = 192;
  localparam int HIT_MARGIN = 16;
  localparam int FILL_BLOCKS = 40;
  localparam int FILL_MARGIN = 8;
  localparam int FILL_WINDOW = 24;

  task automatic test_workload();
    real hit_rate;
    real fill_rate;
    longint span;
    start_up(1'b1);
    l1_timing(4, 4, 1'b1);

    // RESIDENT PAIRS
    // Sets 0 to 7 hold four pairs each, which the hits use. The misses go to sets 8 to 15.
    pool_clear();
    for (int set = 0; set < 8; set++)
      for (int way = 0; way < 4; way++)
        pool_add(key_of(set, 16 + 4 * set + way), 3'(random_below(FOOTPRINTS)));
    warm_pool();

    // HIT WINDOW
    measure_label = 1;
    measured_times.delete();
    for (int index = 0; index < HIT_WINDOW + 2 * HIT_MARGIN; index++)
      send(pool_window(), OUTCOME_HIT, 1);
    wait_idle();
    span = measured_times[HIT_MARGIN + HIT_WINDOW] - measured_times[HIT_MARGIN];
    hit_rate = 16.0 * HIT_WINDOW / real'(span);

    // FILL WINDOW
    // The lanes are not visible at the ports, so the fill rate is taken from the spacing of the replays in
    // steady state: each back-to-back 8x8 miss carries one 16-texel request that replays during the next
    // fill, so one response per block leaves every 64 / LANES cycles at one texel per lane per cycle.
    measure_label = 2;
    measured_times.delete();
    for (int index = 0; index < FILL_BLOCKS; index++)
      send(window_request(key_of(8 + index % 8, 1000 + index), 3'd7), OUTCOME_MISS, 2);
    wait_idle();
    span = measured_times[FILL_MARGIN + FILL_WINDOW] - measured_times[FILL_MARGIN];
    fill_rate = 64.0 * FILL_WINDOW / (real'(LANES) * real'(span));
    measure_label = -1;

    // MIXED TRAFFIC
    l1_timing(8, 16, 1'b0);
    for (int index = 0; index < 320; index++) begin
      wait_queue_below(16);
      if (index % 8 == 7)
        send(window_request(key_of(8 + (index / 8) % 8, 2000 + index), 3'(random_below(FOOTPRINTS))), OUTCOME_MISS);
      else
        send(pool_window(), OUTCOME_HIT);
    end
    check_counters("after the workload");

    if (bound_checked == 0)
      fail("no conflict-free hit was measured");
    $display("FIGURE hit_texels_per_cycle %0.2f", hit_rate);
    $display("FIGURE fill_texels_per_lane_cycle %0.2f", fill_rate);
    $display("FIGURE hit_latency_cycles %0d", bound_worst);
    if (hit_rate < 15.995)
      fail($sformatf("hit throughput %0.3f texels per cycle, target 16", hit_rate));
    if (fill_rate < 0.9995)
      fail($sformatf("fill throughput %0.3f texels per lane per cycle, target 1", fill_rate));
  endtask

  // RANDOM TRAFFIC
  // Sets 0 to 2 hold six pairs each, for collisions, evictions and the no-victim case. Sets 3 to 5 hold
  // three pairs, so that their hits are held to the latency bound, and one key in set 6 is used with two
  // footprints.
  task automatic test_random();
    int pick;
    int phase_cycles;
    texel_request request;
    start_up(1'b1);
    l1_timing(1, 40, 1'b0);
    fetch_ready_percent = 75;
    pool_clear();
    for (int set = 0; set < 3; set++)
      for (int way = 0; way < 6; way++)
        pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
    for (int set = 3; set < 6; set++)
      for (int way = 0; way < 3; way++)
        pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
    pool_add(key_of(6, 77), 3'd2);
    pool_add(key_of(6, 77), 3'd7);
    for (int set = 7; set < 16; set++)
      pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));

    for (int round = 0; round < 4; round++) begin
      phase_cycles = 0;
      for (int index = 0; index < 300; index++) begin
        wait_queue_below(3);
        if (phase_cycles <= 0) begin
          tex_ready_percent = random_chance(30) ? 100 : random_range(25, 95);
          phase_cycles = random_range(50, 250);
        end
        pick = random_below(pool_key.size());
        request = random_shape(pool_key[pick], pool_footprint[pick]);
        if (random_chance(5))
          send_duplicate(request);
        else
          send(request);
        phase_cycles--;
        if (!random_chance(65)) begin
          pick = random_range(1, 6);
          ticks(pick);
          phase_cycles -= pick;
        end
      end
      tex_ready_percent = 100;
      wait_idle();
      inject_response(6'(random_below(64)), blocks[random_below(CASES)]);
      wait_idle();
    end
    fetch_ready_percent = 100;
    check_counters("after random traffic");
  endtask

  // DECODE
  // Every position of every case at every footprint, 4x4 quad by quad
  task automatic test_decode();
    logic [31:0] key;
    logic [15:0] mask;
    start_up(1'b1);
    l1_timing(2, 8, 1'b0);
    for (int footprint = 0; footprint < FOOTPRINTS; footprint++)
      for (int index = 0; index < CASES; index++) begin
        key = key_of(index % 16, index);
        for (int top = 0; top < block_height(3'(footprint)); top += 4)
          for (int left = 0; left < block_width(3'(footprint)); left += 4) begin
            for (int slot = 0; slot < 16; slot++)
              mask[slot] = left + slot % 4 < block_width(3'(footprint)) && top + slot / 4 < block_height(3'(footprint));
            wait_queue_below(8);
            send(window_at(key, 3'(footprint), left, top, mask));
          end
      end
    check_counters("after decoding every case");
  endtask

  // MERGED REQUESTS
  task automatic test_merge();
    logic [31:0] key;
    logic [31:0] other;
    start_up(1'b1);
    l1_timing(10, 20, 1'b0);
    pool_clear();
    for (int set = 8; set < 12; set++)
      for (int way = 0; way < 4; way++)
        pool_add(key_of(set, 200 + 4 * set + way), 3'd7);
    warm_pool();

    // A miss and eleven merges fill the miss queue, then hits follow at full rate
    key = fresh_key(0);
    l1_latency_of_key[key] = 40;
    send(window_request(key, 3'd7), OUTCOME_MISS);
    for (int index = 0; index < 11; index++)
      send(window_request(key, 3'd7), OUTCOME_MERGE);
    for (int index = 0; index < 40; index++)
      send(pool_window(), OUTCOME_HIT);
    wait_idle();

    // Twelve requests merged on one block are released into a full-rate hit stream, while other fills run
    for (int variant = 0; variant < 3; variant++) begin
      key = fresh_key(1);
      l1_latency_of_key[key] = 20 + 15 * variant;
      send(window_request(key, 3'd7), OUTCOME_MISS);
      for (int index = 0; index < 11; index++)
        send(window_request(key, 3'd7, 16'(random_word())), OUTCOME_MERGE);
      for (int index = 0; index < 150; index++) begin
        if (index == 30 || index == 70) begin
          other = fresh_key(2 + index / 40);
          send(window_request(other, 3'd7), OUTCOME_MISS);
        end else begin
          send(pool_window(), OUTCOME_HIT);
        end
      end
      wait_idle();
    end

    // Three merged 16-bank requests released by one fill-done into a full-rate hit stream
    for (int variant = 0; variant < 4; variant++) begin
      key = fresh_key(4);
      l1_latency_of_key[key] = 10 + 8 * variant;
      send(window_request(key, 3'd7), OUTCOME_MISS);
      send(window_request(key, 3'd7), OUTCOME_MERGE);
      send(window_request(key, 3'd7), OUTCOME_MERGE);
      for (int index = 0; index < 100; index++)
        send(pool_window(), OUTCOME_HIT);
      wait_idle();
    end
    check_counters("after the merge cases");
  endtask

  // BANK SHARING
  task automatic test_banks();
    logic [31:0]  key;
    logic [31:0]  second;
    texel_request request;
    start_up(1'b1);
    l1_timing(6, 12, 1'b0);
    pool_clear();
    for (int set = 8; set < 16; set++)
      for (int way = 0; way < 2; way++)
        pool_add(key_of(set, 300 + 2 * set + way), 3'd7);
    warm_pool();

    // 16-bank hits in every cycle around the last beat of a fill, with requests to the filling block mixed in
    for (int iteration = 0; iteration < 8; iteration++) begin
      key = fresh_key(iteration);
      l1_latency_of_key[key] = 6 + 3 * iteration;
      send(window_request(key, 3'd7), OUTCOME_MISS);
      for (int index = 0; index < 80; index++)
        if (index % 4 == 3)
          send(window_request(key, 3'd7), OUTCOME_HIT_OR_MERGE);
        else
          send(pool_window(), OUTCOME_HIT);
      wait_idle();
    end

    // A hit masked to slot 0 in bank 0 beside a ready replay whose slot 0 is in bank 1
    for (int spacing = 1; spacing <= 3; spacing++) begin
      key = fresh_key(spacing);
      l1_latency_of_key[key] = 12;
      for (int index = 0; index < 6; index++) begin
        request = scattered_request(key, 3'd7, 16'(random_word()) | 16'h0001);
        request.x[2:0] = 3'(1 + 4 * random_below(2));
        request.y[2:0] = 3'(4 * random_below(2));
        send(request, index == 0 ? OUTCOME_MISS : OUTCOME_MERGE);
      end
      for (int index = 0; index < 60; index++) begin
        request = pool_window(16'h0001);
        request.x[2:0] = 3'(4 * random_below(2));
        request.y[2:0] = 3'(4 * random_below(2));
        send(request, OUTCOME_HIT);
        ticks(spacing - 1);
      end
      wait_idle();
    end

    // A 16-bank replay beside alternating fill beats, then full-rate hits from a range of starting cycles
    l1_timing(4, 4, 1'b1);
    for (int offset = 0; offset < 24; offset++) begin
      key = fresh_key(4 + offset % 4);
      second = fresh_key(offset % 4);
      send(window_request(key, 3'd7), OUTCOME_MISS);
      send(window_request(second, 3'd7), OUTCOME_MISS);
      wait_queue_below(1);
      ticks(offset);
      for (int index = 0; index < 30; index++)
        send(pool_window(), OUTCOME_HIT);
      wait_idle();
    end

    // MISS AMID FULL-RATE HITS
    // 16-bank hits take every slot, so the miss's fill beats and then its replay must be forced ahead of
    // them. Its answer must come long before the hit stream ends rather than after it.
    l1_timing(4, 4, 1'b1);
    for (int variant = 0; variant < 2; variant++) begin
      measure_label = 4;
      measured_times.delete();
      for (int index = 0; index < 40; index++)
        send(pool_window(), OUTCOME_HIT);
      send(window_request(fresh_key(variant), 3'd7, variant == 0 ? 16'hFFFF : 16'(random_word()) | 16'h0001), OUTCOME_MISS, 4);
      for (int index = 0; index < 700; index++)
        send(pool_window(), OUTCOME_HIT);
      wait_idle();
      if (measured_times.size() != 1)
        fail("the miss amid full-rate hits was not answered once");
      else if (cycle - measured_times[0] < 300)
        fail($sformatf("a miss amid 700 full-rate hits was answered only %0d cycles before they drained",
                       cycle - measured_times[0]));
      measure_label = -1;
    end
    check_counters("after the bank cases");
  endtask

  // NO VICTIM
  // Four misses leave every way of one set pending, a fifth key finds no victim, and resident hits in other
  // sets follow at once
  task automatic test_novictim();
    int set;
    logic [31:0] keys [6];
    start_up(1'b1);
    l1_timing(6, 12, 1'b0);
    pool_clear();
    for (int other = 1; other < 4; other++)
      for (int way = 0; way < 2; way++)
        pool_add(key_of(other, 100 + 2 * other + way), 3'd7);
    warm_pool();

    for (int variant = 0; variant < 3; variant++) begin
      set = variant == 0 ? 0 : 3 + variant;
      for (int index = 0; index < 6; index++) begin
        keys[index] = key_of(set, index + 16 * variant);
        l1_latency_of_key[keys[index]] = index < 4 ? 40 + 20 * variant : 10;
      end
      for (int index = 0; index < 4; index++)
        send(window_request(keys[index], 3'd7), OUTCOME_MISS);
      send(window_request(keys[4], 3'd7));
      if (variant == 1) begin
        send(window_request(keys[4], 3'd7));
        send(window_request(keys[5], 3'd7));
      end
      // the first hit after the no-victim request goes to set 1
      send(window_request(pool_key[0], pool_footprint[0]), OUTCOME_HIT);
      for (int index = 0; index < 80; index++) begin
        send(pool_window(), OUTCOME_HIT);
        if (variant == 2)
          ticks(2);
      end
      wait_idle();
    end
    check_counters("after the no-victim cases");
  endtask

  // CORE RESET
  task automatic snapshot_low_bytes(output logic [7:0] hit, output logic [7:0] miss);
    ring_read(REG_HIT, hit);
    ring_read(REG_MISS, miss);
  endtask

  // One miss and one hit, both counted when the counters are enabled
  task automatic miss_then_hit();
    logic [31:0] key;
    key = fresh_key(random_below(16));
    send(window_request(key, 3'd7), OUTCOME_MISS);
    wait_idle();
    send(window_request(key, 3'd7), OUTCOME_HIT);
    wait_idle();
  endtask

  function automatic void traffic_pool();
    pool_clear();
    for (int set = 0; set < 6; set++)
      for (int way = 0; way < 5; way++)
        pool_add(key_of(set, random_range(1, 100000)), 3'(random_below(FOOTPRINTS)));
  endfunction

  task automatic test_reset_core();
    logic [7:0] hit;
    logic [7:0] miss;
    logic [7:0] value;
    logic [4:0] enables [3];
    start_up(1'b1);
    l1_timing(5, 40, 1'b0);
    traffic_pool();

    // Core reset alone in mid-traffic. Every other time the L1 answers a fetch from before the reset, in
    // the first cycle that blk_ready is high and before any new miss, and the design must drop it. Otherwise
    // the next request is offered from the first cycle after the reset.
    for (int iteration = 0; iteration < 6; iteration++) begin
      start_traffic();
      ticks(random_range(60, 300));
      traffic_on = 1'b0;
      fork
        begin
          expect_register(REG_ENABLE, {3'b000, ENABLE_ALL}, "across a core reset");
        end
        begin
          if (iteration % 2 == 0) begin
            core_reset(1'b1);
            while (l1_injected.size() != 0 || l1_presenting)
              @(core_tick);
          end else begin
            core_reset(1'b0);
            send(window_request(pool_key[0], pool_footprint[0]), OUTCOME_MISS);
          end
        end
      join
      wait_idle();
      start_traffic();
      ticks(random_range(100, 200));
      stop_traffic();
      check_counters("after a core reset in mid-traffic");
    end

    // Core reset alone in each cycle of a snapshot transfer
    l1_timing(4, 4, 1'b0);
    for (int offset = 0; offset < 24; offset++) begin
      miss_then_hit();
      ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
      @(ring_write_seen);
      ticks(offset);
      core_reset();
      core_wait_live();
      wait_snapshot_status();
      snapshot_low_bytes(hit, miss);
      if (!((hit == 8'd1 && miss == 8'd1) || (hit == 8'd0 && miss == 8'd0)))
        fail($sformatf("snapshot across a core reset at offset %0d reads hit %0d miss %0d", offset, hit, miss));
      take_snapshot();
      snapshot_low_bytes(hit, miss);
      if (hit != 8'd0 || miss != 8'd0)
        fail($sformatf("first snapshot after a core reset at offset %0d reads hit %0d miss %0d, expected zero",
                       offset, hit, miss));
    end

    // Core reset alone in each cycle of an ENABLE write. The bit patterns read the same in both bit orders.
    enables[0] = 5'h0A;
    enables[1] = 5'h15;
    enables[2] = 5'h1F;
    for (int offset = 0; offset < 12; offset++) begin
      ring_send(8'h00, {3'b100, REG_ENABLE}, {3'b000, enables[offset % 3]});
      @(ring_write_seen);
      ticks(offset);
      core_reset();
      core_wait_live();
      expect_register(REG_ENABLE, {3'b000, enables[offset % 3]}, "after a core reset during its write");
      miss_then_hit();
      take_snapshot();
      snapshot_low_bytes(hit, miss);
      if (hit != 8'(enables[offset % 3][0]) || miss != 8'(enables[offset % 3][1]))
        fail($sformatf("with ENABLE %h written across a core reset, one hit and one miss read as hit %0d miss %0d",
                       enables[offset % 3], hit, miss));
    end
    set_enable(ENABLE_ALL);

    // Both resets together in each ring cycle of a snapshot transfer
    for (int offset = 0; offset < 10; offset++) begin
      set_enable(ENABLE_ALL);
      miss_then_hit();
      ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
      ring_ticks(offset);
      ring_fall_request = 1'b1;
      core_reset();
      ring_wait_live();
      core_wait_live();
      expect_register(REG_ENABLE, 8'h00, "after both resets during a snapshot");
      take_snapshot();
      snapshot_low_bytes(hit, miss);
      if (hit != 8'd0 || miss != 8'd0)
        fail($sformatf("first snapshot after both resets at offset %0d reads hit %0d miss %0d, expected zero",
                       offset, hit, miss));
    end
    set_enable(ENABLE_ALL);

    // Both resets together at their minimum length in mid-traffic
    start_traffic();
    ticks(150);
    traffic_on = 1'b0;
    ring_send(8'h00, {3'b000, REG_ENABLE}, 8'h00);
    ring_ticks(1);
    ring_fall_request = 1'b1;
    core_reset();
    ring_wait_live();
    expect_register(REG_ENABLE, 8'h00, "after both resets");
    ring_read(REG_SNAPSHOT, value);
    if (!value[0])
      fail("SNAPSHOT does not read complete after both resets");
    expect_register(REG_HIT, 8'h00, "after both resets");
    wait_idle();
    set_enable(ENABLE_ALL);
    restart_counts();
    start_traffic();
    ticks(200);
    stop_traffic();
    check_counters("after both resets together");

    // SCAN MODE
    // With scan_mode high and scan_en low the pin resets the logic at the first edge, which the monitor
    // checks from the second edge on, idle and in mid-traffic. Functional mode then resumes.
    for (int iteration = 0; iteration < 4; iteration++) begin
      scan_mode = 1'b1;
      if (iteration % 2 == 1) begin
        start_traffic();
        ticks(random_range(40, 120));
        traffic_on = 1'b0;
      end else begin
        ticks(4);
        if (req_ready !== 1'b1)
          fail("req_ready low with the core idle in scan mode");
      end
      core_reset(1'b0, RESET_CYCLES + iteration);
      core_wait_live();
      miss_then_hit();
      scan_mode = 1'b0;
      start_traffic();
      ticks(100);
      stop_traffic();
      check_counters("after a core reset in scan mode");
    end
  endtask

  // RING RESET
  task automatic test_reset_ring();
    logic [31:0] earlier [5];
    logic [31:0] later [5];
    logic [7:0]  hit;
    logic [7:0]  miss;
    logic [7:0]  value;
    int          hits_counted;
    int          misses_counted;
    start_up(1'b1);
    l1_timing(5, 40, 1'b0);
    traffic_pool();

    // Ring reset alone in mid-traffic with a packet in flight, and a read in the first live ring cycle
    for (int iteration = 0; iteration < 3; iteration++) begin
      start_traffic();
      ticks(random_range(60, 200));
      ring_send(8'h00, {3'b000, REG_ENABLE}, 8'h00);
      ring_ticks(random_range(0, 3));
      ring_reset_fall();
      expect_register(REG_ENABLE, 8'h00, "in the first cycle after a ring reset");
      ring_read(REG_SNAPSHOT, value);
      if (!value[0])
        fail("SNAPSHOT does not read complete after a ring reset");
      expect_register(REG_HIT, 8'h00, "after a ring reset cleared the snapshot copy");
      // counting has stopped, though the core goes on
      snapshot_counters(earlier);
      ticks(150);
      snapshot_counters(later);
      for (int counter = 0; counter < 5; counter++)
        if (later[counter] != earlier[counter])
          fail($sformatf("counter %0d moved from %0d to %0d with ENABLE cleared by a ring reset", counter,
                         earlier[counter], later[counter]));
      stop_traffic();
      set_enable(ENABLE_ALL);
    end

    // Ring reset alone in each ring cycle of a snapshot transfer. The pin falls from before the packet's
    // header (offset 0) to seven cycles after its data byte (offset 9), twice, at other phases of the clocks.
    core_reset();
    core_wait_live();
    set_enable(ENABLE_ALL);
    l1_timing(4, 4, 1'b0);
    hits_counted = 0;
    misses_counted = 0;
    for (int offset = 0; offset < 20; offset++) begin
      miss_then_hit();
      hits_counted++;
      misses_counted++;
      ticks(offset / 10);
      ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
      ring_ticks(offset % 10);
      ring_reset();
      expect_register(REG_ENABLE, 8'h00, "after a ring reset during a snapshot");
      take_snapshot();
      snapshot_low_bytes(hit, miss);
      if (hit != 8'(hits_counted) || miss != 8'(misses_counted))
        fail($sformatf("snapshot after a ring reset at offset %0d reads hit %0d miss %0d, expected %0d and %0d",
                       offset, hit, miss, hits_counted, misses_counted));
      set_enable(ENABLE_ALL);
    end

    // Ring reset alone in each ring cycle of an ENABLE write: whether or not the write landed, the reset
    // clears it and nothing counts
    for (int offset = 0; offset < 10; offset++) begin
      ring_send(8'h00, {3'b100, REG_ENABLE}, {3'b000, ENABLE_ALL});
      ring_ticks(offset);
      ring_reset();
      expect_register(REG_ENABLE, 8'h00, "after a ring reset during its write");
      miss_then_hit();
      take_snapshot();
      snapshot_low_bytes(hit, miss);
      if (hit != 8'(hits_counted) || miss != 8'(misses_counted))
        fail($sformatf("after a ring reset during an ENABLE write at offset %0d, hit %0d miss %0d, expected %0d and %0d",
                       offset, hit, miss, hits_counted, misses_counted));
    end

    // Counting resumes once enabled again
    set_enable(ENABLE_ALL);
    snapshot_counters(earlier);
    miss_then_hit();
    miss_then_hit();
    snapshot_counters(later);
    if (later[0] - earlier[0] != 2 || later[1] - earlier[1] != 2)
      fail($sformatf("two misses and two hits after re-enabling counted as %0d hits and %0d misses",
                     later[0] - earlier[0], later[1] - earlier[1]));
  endtask

  // REGISTER RING
  // One miss, one merge, three hits of which one conflicts, and one dropped response
  task automatic known_outcomes();
    logic [31:0] key;
    key = fresh_key(random_below(16));
    l1_latency_of_key[key] = 30;
    send(window_request(key, 3'd7), OUTCOME_MISS);
    send(window_request(key, 3'd7), OUTCOME_MERGE);
    wait_idle();
    send(window_request(key, 3'd7), OUTCOME_HIT);
    send(window_request(key, 3'd7, 16'(random_word())), OUTCOME_HIT);
    send(conflict_request(key, 3'd7), OUTCOME_HIT);
    wait_idle();
    inject_response(6'(random_below(64)), blocks[random_below(CASES)]);
    wait_idle();
  endtask

  task automatic test_ring();
    logic [7:0]  value;
    logic [7:0]  written;
    logic [7:0]  result;
    logic [4:0]  enables [4];
    logic [31:0] expected [5];
    logic [31:0] values [5];
    logic [31:0] previous;
    int          first;
    start_up(1'b0);

    // RESET VALUES
    for (int address = 0; address < 32; address++) begin
      ring_read(5'(address), value);
      if (address == int'(REG_SNAPSHOT)) begin
        if (!value[0])
          fail("SNAPSHOT does not read complete after reset");
      end else if (value !== 8'h00) begin
        fail($sformatf("register %h reads %h after reset, expected zero", address, value));
      end
    end

    // ENABLE AND UNUSED ADDRESSES
    for (int index = 0; index < 8; index++) begin
      written = index == 0 ? 8'h1F : index == 1 ? 8'h00 : {3'b000, 5'(random_word())};
      ring_write(REG_ENABLE, written);
      expect_register(REG_ENABLE, written, "after a write");
    end
    ring_write(5'h02, 8'hFF);
    ring_write(5'h03, 8'hA5);
    ring_write(5'h18, 8'h5A);
    ring_write(5'h1F, 8'hFF);
    expect_register(5'h02, 8'h00, "after a write to an unused address");
    expect_register(5'h03, 8'h00, "after a write to an unused address");
    expect_register(5'h18, 8'h00, "after a write to an unused address");
    expect_register(5'h1F, 8'h00, "after a write to an unused address");

    // PACKETS FOR OTHER NODES
    ring_write(REG_ENABLE, 8'h00);
    for (int index = 0; index < 12; index++) begin
      ring_transfer(8'(random_range(1, 255)), {3'b100, REG_ENABLE}, 8'h1F, result);
      ring_transfer(8'(random_range(1, 255)), {3'b000, 5'(random_word())}, 8'(random_word()), result);
    end
    ring_transfer(8'h01, {3'b100, REG_SNAPSHOT}, 8'h01, result);
    ring_transfer(8'hFF, {3'b100, REG_ENABLE}, 8'h1F, result);
    expect_register(REG_ENABLE, 8'h00, "after writes addressed to other nodes");

    // COUNTERS AND THEIR ENABLES
    // These enable patterns read the same whichever end of ENABLE the hit counter takes.
    enables[0] = 5'h1F;
    enables[1] = 5'h0A;
    enables[2] = 5'h15;
    enables[3] = 5'h00;
    for (int counter = 0; counter < 5; counter++)
      expected[counter] = 0;
    for (int round = 0; round < 4; round++) begin
      set_enable(enables[round]);
      known_outcomes();
      if (enables[round][0]) expected[0] += 3;
      if (enables[round][1]) expected[1] += 1;
      if (enables[round][2]) expected[2] += 1;
      if (enables[round][3]) expected[3] += 1;
      if (enables[round][4]) expected[4] += 1;
      snapshot_counters(values);
      for (int counter = 0; counter < 5; counter++)
        if (values[counter] != expected[counter])
          fail($sformatf("with ENABLE %h counter %h reads %0d, expected %0d", enables[round],
                         REG_HIT + 5'(4 * counter), values[counter], expected[counter]));
    end

    // SNAPSHOTS DURING TRAFFIC
    // Each event counts exactly once, so snapshots taken while hits flow never fall and never pass the
    // number of hits accepted, and the last one after the traffic drains is exact.
    set_enable(ENABLE_ALL);
    pool_clear();
    pool_add(fresh_key(5), 3'd7);
    pool_add(fresh_key(6), 3'd4);
    warm_pool();
    expected[1] += 2;
    snapshot_counters(values);
    if (values[0] != expected[0] || values[1] != expected[1])
      fail($sformatf("HIT %0d and MISS %0d before the traffic, expected %0d and %0d", values[0], values[1],
                     expected[0], expected[1]));
    previous = values[0];
    first = accepted_count;
    fork
      for (int index = 0; index < 400; index++) begin
        wait_queue_below(8);
        send(pool_window(), OUTCOME_HIT);
      end
    join_none
    for (int index = 0; index < 4; index++) begin
      take_snapshot();
      read_counter(REG_HIT, values[0]);
      if (values[0] < previous || values[0] > expected[0] + 32'(accepted_count - first))
        fail($sformatf("HIT snapshot %0d during traffic after %0d, with %0d hits accepted", values[0], previous,
                       accepted_count - first));
      previous = values[0];
    end
    wait (accepted_count - first == 400);
    wait_idle();
    expected[0] += 400;

    // Two snapshot requests back to back, the second possibly ignored
    ring_send(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01);
    ring_transfer(8'h00, {3'b100, REG_SNAPSHOT}, 8'h01, result);
    wait_snapshot_status();
    read_counters(values);
    for (int counter = 0; counter < 5; counter++)
      if (values[counter] != expected[counter])
        fail($sformatf("counter %h reads %0d after the traffic, expected %0d", REG_HIT + 5'(4 * counter),
                       values[counter], expected[counter]));
  endtask

  // PROTOCOL SCENARIOS
  // Ways, readers and the store's passes are not visible at the ports. The L1 is held by the model, and
  // replays are held by output-queue credits: six hits taken with tex_ready low fill the 6-entry queue, so
  // later reads wait for credits while lookups that need no read go on.
  task automatic hold_credits(input logic [31:0] key, input int count);
    tex_ready_percent = 0;
    for (int index = 0; index < count; index++)
      send(window_request(key, 3'd7), OUTCOME_HIT);
    wait_queue_below(1);
    ticks(12);
  endtask

  function automatic void expect_fetches(input logic [31:0] key, input int count, input string what);
    int seen;
    seen = fetches_of_key.exists(key) ? fetches_of_key[key] : 0;
    if (seen != count)
      fail($sformatf("%s: key %h fetched %0d times, expected %0d", what, key, seen, count));
  endfunction

  task automatic test_protocol();
    logic [31:0] keys [6];
    logic [31:0] spare;
    logic [7:0]  hit;
    logic [7:0]  merge;
    logic [7:0]  hit_before;
    logic [7:0]  merge_before;
    int          accepted_before;
    int          set;
    int          fetches_before;
    bit          hit_seen;
    bit          merge_seen;
    start_up(1'b1);
    l1_timing(4, 4, 1'b0);
    spare = key_of(15, 9000);
    send(window_request(spare, 3'd7), OUTCOME_MISS);
    wait_idle();

    // LOOKUP AT FILL-DONE
    // A second request to a missing key is offered in every cycle from the first one's fetch to well after
    // its fill. It merges before the fill-done and hits from the fill-done cycle on, and either way it
    // must be answered, counted once and never turn back into a merge.
    hit_seen = 1'b0;
    merge_seen = 1'b0;
    take_snapshot();
    ring_read(REG_HIT, hit_before);
    ring_read(REG_MERGE, merge_before);
    for (int offset = 0; offset < 40; offset++) begin
      keys[0] = fresh_key(offset % 15);
      fetches_before = total_fetches;
      send(window_request(keys[0], 3'd7), OUTCOME_MISS);
      while (total_fetches == fetches_before)
        @(core_tick);
      ticks(offset);
      send(window_request(keys[0], 3'd7), OUTCOME_HIT_OR_MERGE);
      wait_idle();
      take_snapshot();
      ring_read(REG_HIT, hit);
      ring_read(REG_MERGE, merge);
      if (8'(hit - hit_before) + 8'(merge - merge_before) != 8'd1)
        fail($sformatf("second request at offset %0d counted as %0d hits and %0d merges", offset,
                       8'(hit - hit_before), 8'(merge - merge_before)));
      if (hit != hit_before)
        hit_seen = 1'b1;
      else if (hit_seen)
        fail($sformatf("second request at offset %0d merged after an earlier offset hit", offset));
      else
        merge_seen = 1'b1;
      hit_before = hit;
      merge_before = merge;
    end
    if (!hit_seen || !merge_seen)
      fail("the sweep never crossed the fill-done of its block");

    // MISS QUEUE FULL
    // With the L1 held, twenty requests to one key are offered back to back and exactly twelve may enter.
    keys[0] = fresh_key(1);
    l1_hold = 1'b1;
    accepted_before = accepted_count;
    send(window_request(keys[0], 3'd7), OUTCOME_MISS);
    for (int index = 1; index < 20; index++)
      send(window_request(keys[0], 3'd7, 16'(random_word())), index < 12 ? OUTCOME_MERGE : OUTCOME_HIT);
    ticks(80);
    if (accepted_count - accepted_before != 12)
      fail($sformatf("%0d of 20 requests to one held block were accepted, expected the 12 of the miss queue",
                     accepted_count - accepted_before));
    l1_hold = 1'b0;
    wait_idle();
    expect_fetches(keys[0], 1, "miss queue full");

    // VICTIM WITH A WAITING REPLAY
    // Four keys fill a set, a fifth misses, and a full-rate stream of hits to the four keeps its replay
    // waiting after the fill-done. A sixth key arrives at every point of that window and must not take the
    // way of the waiting replay, which shows as wrong texels.
    for (int position = 14; position < 46; position += 2) begin
      set = 2 + position % 8;
      for (int index = 0; index < 6; index++)
        keys[index] = fresh_key(set);
      for (int index = 0; index < 4; index++)
        send(window_request(keys[index], 3'd7), OUTCOME_MISS);
      wait_idle();
      send(window_request(keys[4], 3'd7), OUTCOME_MISS);
      for (int index = 0; index < 48; index++)
        if (index == position)
          send(window_request(keys[5], 3'd7));
        else
          send(window_request(keys[random_below(4)], 3'd7));
      wait_idle();
      expect_fetches(keys[4], 1, "victim with a waiting replay");
      expect_fetches(keys[5], 1, "victim with a waiting replay");
    end

    // RETRY IN ITS FIRST CYCLE
    for (int index = 0; index < 5; index++)
      keys[index] = fresh_key(10);
    l1_hold = 1'b1;
    for (int index = 0; index < 4; index++)
      send(window_request(keys[index], 3'd7), OUTCOME_MISS);
    send(window_request(keys[4], 3'd7), OUTCOME_MISS);
    ticks(30);
    l1_hold = 1'b0;
    wait_idle();
    for (int index = 0; index < 5; index++)
      expect_fetches(keys[index], 1, "retry in its first cycle");

    // REPLAYS BACK TO BACK
    // Replays leave the miss queue one at a time in age order, so their answers keep acceptance order
    keys[0] = fresh_key(11);
    l1_hold = 1'b1;
    measure_label = 3;
    measured_ids.delete();
    send(window_request(keys[0], 3'd7), OUTCOME_MISS, 3);
    for (int index = 0; index < 3; index++)
      send(window_request(keys[0], 3'd7, 16'(random_word())), OUTCOME_MERGE, 3);
    ticks(20);
    l1_hold = 1'b0;
    wait_idle();
    for (int index = 1; index < measured_ids.size(); index++)
      if (8'(measured_ids[index] - measured_ids[index - 1]) != 8'd1)
        fail($sformatf("replays of one block answered out of acceptance order: ID %0d after ID %0d",
                       measured_ids[index], measured_ids[index - 1]));
    if (measured_ids.size() != 4)
      fail($sformatf("%0d of 4 replays of one block answered", measured_ids.size()));
    measure_label = -1;

    // RETRY INTO A SET OF VALID WAYS
    // Four keys fill a set while their replays wait for credits, so every way is valid and read, and a
    // fifth key finds no victim until the replays go
    for (int index = 0; index < 5; index++)
      keys[index] = fresh_key(12);
    hold_credits(spare, 6);
    for (int index = 0; index < 4; index++)
      send(window_request(keys[index], 3'd7), OUTCOME_MISS);
    ticks(80);
    send(window_request(keys[4], 3'd7), OUTCOME_MISS);
    ticks(20);
    tex_ready_percent = 100;
    wait_idle();
    for (int index = 0; index < 5; index++)
      expect_fetches(keys[index], 1, "retry into a set of valid ways");

    // RELEASE BESIDE A LOOKUP
    // One way holds a valid key and three are pending behind the held L1. A hit to the valid key waits in
    // S2 for a credit with a new key behind it, so the hit's release meets the new key's lookup.
    for (int variant = 0; variant < 3; variant++) begin
      for (int index = 0; index < 5; index++)
        keys[index] = fresh_key(13 + variant % 2);
      send(window_request(keys[0], 3'd7), OUTCOME_MISS);
      wait_idle();
      l1_hold = 1'b1;
      for (int index = 1; index < 4; index++)
        send(window_request(keys[index], 3'd7), OUTCOME_MISS);
      hold_credits(spare, 5 + variant);
      send(window_request(keys[0], 3'd7), OUTCOME_HIT);
      send(window_request(keys[4], 3'd7), OUTCOME_MISS);
      ticks(10);
      tex_ready_percent = 100;
      ticks(10 * variant + 20);
      l1_hold = 1'b0;
      wait_idle();
      expect_fetches(keys[4], 1, "release beside a lookup");
    end
    check_counters("after the protocol scenarios");

    // VICTIM AT A RELEASE
    // After a core reset the set is empty, so misses take ways 0 to 3 in turn. With the output queue full,
    // A, B and C stay pending behind a slow L1 and D is valid with two replays waiting. One response is
    // taken, so D's first replay goes and D keeps one reader. Five new keys are looked up around that
    // release and find no victim, since every way is pending or read. A key that took D's way would show
    // as wrong texels in D's second replay, which reads only after the new block's fill.
    for (int target = 0; target < 64; target++) begin
      logic [31:0] holder;
      logic [31:0] victim_keys [9];
      set = target % 16;
      core_reset();
      core_wait_live();
      holder = fresh_key((set + 1) % 16);
      send(window_request(holder, 3'd7), OUTCOME_MISS);
      wait_idle();
      for (int index = 0; index < 9; index++) begin
        victim_keys[index] = fresh_key(set);
        while (index > 3 && !texels_differ(victim_keys[index], victim_keys[3]))
          victim_keys[index] = fresh_key(set);
      end
      for (int index = 0; index < 3; index++)
        l1_latency_of_key[victim_keys[index]] = 200;
      hold_credits(holder, 6);
      for (int index = 0; index < 4; index++)
        send(window_request(victim_keys[index], 3'd7), OUTCOME_MISS);
      send(window_request(victim_keys[3], 3'd7), OUTCOME_MERGE);
      ticks(60);
      tex_ready_percent = 100;
      ticks(1);
      tex_ready_percent = 0;
      ticks(target / 16);
      for (int index = 4; index < 9; index++)
        send(window_request(victim_keys[index], 3'd7), OUTCOME_MISS);
      ticks(100);
      tex_ready_percent = 100;
      wait_idle();
      for (int index = 4; index < 9; index++)
        expect_fetches(victim_keys[index], 1, "victim at a release");
    end
    check_counters("after the victim cases");
  endtask

  // RUN
  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    for (int index = 0; index <= CASES; index++)
      blocks[index] = BLOCK_UNSET;
    for (int index = 0; index <= CASES * CASE_TEXELS; index++)
      texels[index] = TEXEL_UNSET;
    $readmemh("tests/cases/blocks.hex", blocks);
    $readmemh("tests/cases/texels.hex", texels);
    if (blocks[CASES - 1] === BLOCK_UNSET || blocks[CASES] !== BLOCK_UNSET)
      fail($sformatf("tests/cases/blocks.hex does not hold exactly %0d blocks", CASES));
    if (texels[CASES * CASE_TEXELS - 1] === TEXEL_UNSET || texels[CASES * CASE_TEXELS] !== TEXEL_UNSET)
      fail($sformatf("tests/cases/texels.hex does not hold exactly %0d texels", CASES * CASE_TEXELS));

    note($sformatf("test %s, seed %0d, clk period %0.3f ns, LANES %0d", test_name, seed, period_ns, LANES));
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "decode": test_decode();
      "merge": test_merge();
      "banks": test_banks();
      "novictim": test_novictim();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "ring": test_ring();
      "protocol": test_protocol();
      default: fail($sformatf("no test named %s", test_name));
    endcase

    wait_idle();
    if (total_responses == 0)
      fail("the run answered no request");
    note($sformatf("%0d requests accepted, %0d answered, %0d fetches, %0d core and %0d ring resets",
                   total_accepted, total_responses, total_fetches, core_resets, ring_resets));
    note($sformatf("latency bound held on %0d conflict-free hits, largest %0d cycles", bound_checked, bound_worst));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
