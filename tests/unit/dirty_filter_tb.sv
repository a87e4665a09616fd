// ----------------------------------------------------------------------------
// dirty_filter_tb.sv    Unit bench for notification, filter and command path
// ----------------------------------------------------------------------------
`timescale 1ns/1ps
module dirty_filter_tb;

  parameter int SEED          = 1;
  parameter int RANDOM_CYCLES = 24000;

  // A transfer this many edges or more after a notification for one of its
  // pages is a failure of the specification's limit.
  localparam int SPEC_LATE  = 7;
  // Tighter figure that this design claims
  localparam int BOUND      = 1;
  localparam int NEVER      = 32'h7fffffff;
  localparam int POOL_SIZE  = 64;
  localparam int MIXED_SIZE = 16;
  localparam int TABLE_SIZE = 16384;

  logic         clk;
  logic         rst;
  logic         enable;
  logic         clear_start;
  logic         clear_busy;
  logic         wrn_valid;
  logic         wrn_ready;
  logic [31:0]  wrn_page;
  logic         nt_valid;
  logic         nt_ready;
  logic [31:0]  nt_page;
  logic         seen_valid;
  logic [31:0]  seen_page;
  logic         lk_valid;
  logic         lk_ready;
  logic [31:0]  lk_first;
  logic [31:0]  lk_other;
  logic         res_valid;
  logic         res_ready;
  logic [31:0]  res_first;
  logic [31:0]  res_other;
  logic         res_dirty;
  logic         mc_valid;
  logic         mc_ready;
  logic [63:0]  mc_data;
  logic [24:0]  command_count;
  logic [24:0]  dirty_count;
  logic         idle;
  logic         d0_ce;
  logic         d0_we;
  logic [7:0]   d0_addr;
  logic [127:0] d0_wdata;
  logic [127:0] d0_rdata;
  logic         d1_ce;
  logic         d1_we;
  logic [7:0]   d1_addr;
  logic [127:0] d1_wdata;
  logic [127:0] d1_rdata;

  // ==========================================================================
  // Units under test
  // ==========================================================================
  notify_ingress u_notify_ingress (
    .clk        (clk),
    .rst        (rst),
    .wrn_valid  (wrn_valid),
    .wrn_ready  (wrn_ready),
    .wrn_page   (wrn_page),
    .enable     (enable),
    .out_valid  (nt_valid),
    .out_ready  (nt_ready),
    .out_page   (nt_page),
    .seen_valid (seen_valid),
    .seen_page  (seen_page)
  );

  dirty_filter u_dirty_filter (
    .clk         (clk),
    .rst         (rst),
    .clear_start (clear_start),
    .clear_busy  (clear_busy),
    .nt_valid    (nt_valid),
    .nt_ready    (nt_ready),
    .nt_page     (nt_page),
    .seen_valid  (seen_valid),
    .seen_page   (seen_page),
    .lk_valid    (lk_valid),
    .lk_ready    (lk_ready),
    .lk_first    (lk_first),
    .lk_other    (lk_other),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .res_first   (res_first),
    .res_other   (res_other),
    .res_dirty   (res_dirty),
    .d0_ce       (d0_ce),
    .d0_we       (d0_we),
    .d0_addr     (d0_addr),
    .d0_wdata    (d0_wdata),
    .d0_rdata    (d0_rdata),
    .d1_ce       (d1_ce),
    .d1_we       (d1_we),
    .d1_addr     (d1_addr),
    .d1_wdata    (d1_wdata),
    .d1_rdata    (d1_rdata)
  );

  command_issue u_command_issue (
    .clk           (clk),
    .rst           (rst),
    .cmd_valid     (res_valid),
    .cmd_ready     (res_ready),
    .cmd_first     (res_first),
    .cmd_other     (res_other),
    .cmd_dirty     (res_dirty),
    .seen_valid    (seen_valid),
    .seen_page     (seen_page),
    .mc_valid      (mc_valid),
    .mc_ready      (mc_ready),
    .mc_data       (mc_data),
    .command_count (command_count),
    .dirty_count   (dirty_count),
    .idle          (idle)
  );

  sram_256x128 u_dirty0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .ce          (d0_ce),
    .we          (d0_we),
    .addr        (d0_addr),
    .wdata       (d0_wdata),
    .rdata       (d0_rdata)
  );

  sram_256x128 u_dirty1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .ce          (d1_ce),
    .we          (d1_we),
    .addr        (d1_addr),
    .wdata       (d1_wdata),
    .rdata       (d1_rdata)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  // ==========================================================================
  // Reference filter
  // ==========================================================================
  int          bit_time0 [0:32767];
  int          bit_time1 [0:32767];
  logic        slot_used  [0:TABLE_SIZE-1];
  logic [31:0] slot_page  [0:TABLE_SIZE-1];
  int          slot_first [0:TABLE_SIZE-1];
  int          slot_last  [0:TABLE_SIZE-1];
  int          edge_count;
  int          errors;

  function automatic logic [14:0] hash0(input logic [31:0] page);
    return page[14:0] ^ page[29:15] ^ {13'b0, page[31:30]};
  endfunction

  function automatic logic [14:0] hash1(input logic [31:0] page);
    return {page[6:0], page[14:7]} ^ page[31:17] ^ {page[16:15], 13'b0};
  endfunction

  // Dirty from notifications accepted before the given edge
  function automatic logic dirty_before(input logic [31:0] page, input int limit);
    return (bit_time0[hash0(page)] < limit) && (bit_time1[hash1(page)] < limit);
  endfunction

  // Acceptance edges per page since the last clear, open addressing
  function automatic int slot_of(input logic [31:0] page);
    int slot;
    slot = int'((page ^ (page >> 14) ^ (page >> 28)) % TABLE_SIZE);
    while (slot_used[slot] && slot_page[slot] != page)
      slot = (slot + 1) % TABLE_SIZE;
    return slot;
  endfunction

  function automatic int first_of(input logic [31:0] page);
    int slot;
    slot = slot_of(page);
    return slot_used[slot] ? slot_first[slot] : NEVER;
  endfunction

  function automatic int last_of(input logic [31:0] page);
    int slot;
    slot = slot_of(page);
    return slot_used[slot] ? slot_last[slot] : -NEVER;
  endfunction

  task automatic record_accept(input logic [31:0] page, input int when);
    int slot;
    slot = slot_of(page);
    if (!slot_used[slot]) begin
      slot_used[slot]  = 1'b1;
      slot_page[slot]  = page;
      slot_first[slot] = when;
    end
    slot_last[slot] = when;
  endtask

  task automatic reference_clear();
    for (int index = 0; index < 32768; index++) begin
      bit_time0[index] = NEVER;
      bit_time1[index] = NEVER;
    end
    for (int slot = 0; slot < TABLE_SIZE; slot++)
      slot_used[slot] = 1'b0;
  endtask

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================
  logic [31:0] lookup_first [$];
  logic [31:0] lookup_other [$];
  int          lookup_when  [$];
  logic [31:0] clean_first  [$];
  logic [31:0] clean_other  [$];
  int          clean_when   [$];
  logic [31:0] forward_queue [$];
  logic [31:0] recent [0:255];
  int          recent_count;
  int          accepted_total;
  int          accepted_while_closed;
  int          results_dirty;
  int          results_clean;
  int          exact_dirty;
  int          exact_clean;
  int          transfers;
  int          dropped;
  int          withdrawals;
  int          latest_gap;
  int          pending_peak;
  int          pending_now;
  int          lookups_taken;
  logic        previous_accept;
  logic [31:0] previous_page;
  logic        previous_offer;
  logic        previous_ready;
  logic [63:0] previous_data;

  task automatic settle_clean_head();
    logic [31:0] first_page;
    logic [31:0] other_page;
    int          when;
    first_page = clean_first.pop_front();
    other_page = clean_other.pop_front();
    when       = clean_when.pop_front();
    if (last_of(first_page) < when - 1 && last_of(other_page) < when - 1)
      fail($sformatf("pair %h %h dropped after hand-over without a notification", first_page, other_page));
    dropped++;
  endtask

  always @(posedge clk) begin
    if (rst) begin
      previous_accept = 1'b0;
      previous_offer  = 1'b0;
    end else begin
      // Port acceptance
      if (wrn_valid & wrn_ready) begin
        accepted_total++;
        forward_queue.push_back(wrn_page);
        record_accept(wrn_page, edge_count);
        if (bit_time0[hash0(wrn_page)] == NEVER)
          bit_time0[hash0(wrn_page)] = edge_count;
        if (bit_time1[hash1(wrn_page)] == NEVER)
          bit_time1[hash1(wrn_page)] = edge_count;
        if (!enable)
          accepted_while_closed++;
        recent[recent_count % 256] = wrn_page;
        recent_count++;
      end

      if (wrn_ready & (~enable | clear_busy))
        fail("wrn_ready high while the port is closed");

      // Seen report
      if (seen_valid !== previous_accept || (seen_valid && seen_page !== previous_page))
        fail("seen report does not follow the port handshake");
      previous_accept = wrn_valid & wrn_ready;
      previous_page   = wrn_page;

      // Order into the filter
      if (nt_valid & nt_ready) begin
        if (forward_queue.size() == 0)
          fail("notification reached the filter without acceptance");
        else if (forward_queue.pop_front() !== nt_page)
          fail("notification order or page lost on the way to the filter");
      end

      // Pending table capacity
      if (seen_valid && u_dirty_filter.pending_valid[u_dirty_filter.pending_tail])
        fail("pending table overflow");

      // Lookups in
      if (lk_valid & lk_ready)
        lookups_taken++;
      if (lk_valid & lk_ready) begin
        lookup_first.push_back(lk_first);
        lookup_other.push_back(lk_other);
        lookup_when.push_back(edge_count);
      end

      // Results out of the filter
      if (res_valid & res_ready) begin
        logic [31:0] first_page;
        logic [31:0] other_page;
        int          when;
        logic        lower;
        logic        upper;
        first_page = lookup_first.pop_front();
        other_page = lookup_other.pop_front();
        when       = lookup_when.pop_front();
        if (first_page !== res_first || other_page !== res_other)
          fail("result pages differ from the lookup");
        lower = dirty_before(first_page, when - 20) | dirty_before(other_page, when - 20);
        upper = dirty_before(first_page, edge_count) | dirty_before(other_page, edge_count);
        if (lower && !res_dirty)
          fail($sformatf("pair %h %h clean but notified long before", first_page, other_page));
        if (!upper && res_dirty)
          fail($sformatf("pair %h %h dirty without any notification", first_page, other_page));
        if (lower == upper) begin
          if (upper)
            exact_dirty++;
          else
            exact_clean++;
        end
        if (res_dirty) begin
          results_dirty++;
        end else begin
          results_clean++;
          clean_first.push_back(res_first);
          clean_other.push_back(res_other);
          clean_when.push_back(edge_count);
        end
      end

      // Transfers and the late bound
      if (mc_valid & mc_ready) begin
        logic [31:0] first_page;
        logic [31:0] other_page;
        int          earliest;
        first_page = mc_data[63:32];
        other_page = mc_data[31:0];
        while (clean_first.size() > 0 && (clean_first[0] !== first_page || clean_other[0] !== other_page))
          settle_clean_head();
        if (clean_first.size() == 0) begin
          fail($sformatf("command %h transferred without a clean result", mc_data));
        end else begin
          void'(clean_first.pop_front());
          void'(clean_other.pop_front());
          void'(clean_when.pop_front());
        end
        transfers++;
        earliest = first_of(first_page) < first_of(other_page) ? first_of(first_page) : first_of(other_page);
        if (earliest != NEVER) begin
          if (edge_count - earliest >= SPEC_LATE)
            fail($sformatf("command %h transferred %0d cycles after a notification", mc_data, edge_count - earliest));
          if (edge_count - earliest > BOUND)
            fail($sformatf("command %h transferred %0d cycles after a notification, above the bound", mc_data, edge_count - earliest));
          if (edge_count - earliest > latest_gap)
            latest_gap = edge_count - earliest;
        end
      end

      // Withdrawals and stability
      if (previous_offer & ~previous_ready) begin
        if (!mc_valid) begin
          withdrawals++;
          if (last_of(previous_data[63:32]) < edge_count - 3 && last_of(previous_data[31:0]) < edge_count - 3)
            fail($sformatf("command %h withdrawn without a notification", previous_data));
        end else if (mc_data !== previous_data) begin
          fail("mc_data changed while stalled");
        end
      end
      previous_offer = mc_valid;
      previous_ready = mc_ready;
      previous_data  = mc_data;

      // Clear restarts the reference
      if (clear_start)
        reference_clear();

      pending_now = 0;
      for (int entry = 0; entry < u_dirty_filter.PENDING_DEPTH; entry++)
        pending_now += int'(u_dirty_filter.pending_valid[entry]);
      if (pending_now > pending_peak)
        pending_peak = pending_now;
    end
    edge_count++;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  logic [31:0] pool [0:POOL_SIZE-1];
  logic [31:0] mixed [0:MIXED_SIZE-1];
  logic [31:0] offer_queue [$];
  logic        auto_notify;
  logic        auto_lookup;
  logic        auto_ready;
  int          notify_percent;
  int          lookup_percent;
  int          ready_percent;

  function automatic logic [31:0] fresh_page();
    return $urandom;
  endfunction

  // Page whose h0 bit is that of page_a and whose h1 bit is that of page_b
  function automatic logic [31:0] mixed_page(input logic [31:0] page_a, input logic [31:0] page_b);
    logic [31:0] page;
    for (int upper = 0; upper < (1 << 17); upper++) begin
      page[31:15] = 17'(upper);
      page[14:0]  = hash0(page_a) ^ page[29:15] ^ {13'b0, page[31:30]};
      if (hash1(page) == hash1(page_b))
        return page;
    end
    return page;
  endfunction

  function automatic logic [31:0] notify_choice();
    int pick;
    pick = $urandom_range(99);
    if (pick < 50)
      return pool[$urandom_range(POOL_SIZE - 1)];
    if (pick < 70)
      return {pool[$urandom_range(POOL_SIZE - 1)][31:7], 7'($urandom)};
    return fresh_page();
  endfunction

  function automatic logic [31:0] lookup_choice();
    int pick;
    pick = $urandom_range(99);
    if (pick < 35)
      return pool[$urandom_range(POOL_SIZE - 1)];
    if (pick < 55)
      return mixed[$urandom_range(MIXED_SIZE - 1)];
    if (pick < 65)
      return {pool[$urandom_range(POOL_SIZE - 1)][31:7], 7'($urandom)};
    if (pick < 85 && recent_count > 0)
      return recent[$urandom_range(recent_count > 255 ? 255 : recent_count - 1)];
    return fresh_page();
  endfunction

  always @(posedge clk) begin
    logic took;
    took = wrn_valid & wrn_ready;
    #0.1;
    if (auto_notify) begin
      if (took)
        void'(offer_queue.pop_front());
      if (notify_percent > 0 && offer_queue.size() < 3 && $urandom_range(99) < notify_percent)
        offer_queue.push_back(notify_choice());
      wrn_valid = offer_queue.size() > 0;
      if (offer_queue.size() > 0)
        wrn_page = offer_queue[0];
    end
  end

  always @(posedge clk) begin
    logic took;
    took = lk_valid & lk_ready;
    #0.1;
    if (auto_lookup) begin
      if (took | ~lk_valid) begin
        lk_valid = lookup_percent > 0 && $urandom_range(99) < lookup_percent;
        lk_first = lookup_choice();
        lk_other = lookup_choice();
      end
    end
  end

  always @(posedge clk) begin
    #0.1;
    if (auto_ready)
      mc_ready = $urandom_range(99) < ready_percent;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  task automatic step(input int count);
    repeat (count) @(posedge clk);
    #0.1;
  endtask

  // Array contents against the reference, once nothing is in flight
  int array_checks;

  task automatic compare_arrays();
    int mismatches;
    mismatches = 0;
    for (int index = 0; index < 32768; index++) begin
      if (u_dirty0.u_macro.memory[index / 128][index % 128] !== (bit_time0[index] != NEVER))
        mismatches++;
      if (u_dirty1.u_macro.memory[index / 128][index % 128] !== (bit_time1[index] != NEVER))
        mismatches++;
    end
    if (mismatches != 0)
      fail($sformatf("%0d array bits differ from the reference", mismatches));
    array_checks++;
  endtask

  // Stops the random drivers and waits until nothing is in flight
  task automatic quiesce();
    notify_percent = 0;
    lookup_percent = 0;
    while (offer_queue.size() > 0 || lk_valid || lookup_first.size() > 0 || mc_valid ||
           forward_queue.size() > 0 || u_dirty_filter.note_valid || u_dirty_filter.pipe_valid[0] ||
           u_dirty_filter.pipe_valid[1] || u_dirty_filter.pipe_valid[2])
      step(1);
    step(30);
    while (clean_first.size() > 0)
      settle_clean_head();
    compare_arrays();
  endtask

  task automatic lookup_once(input logic [31:0] first_page, input logic [31:0] other_page);
    int taken;
    taken    = lookups_taken;
    lk_valid = 1'b1;
    lk_first = first_page;
    lk_other = other_page;
    step(1);
    while (lookups_taken == taken)
      step(1);
    lk_valid = 1'b0;
  endtask

  task automatic run_clear();
    clear_start = 1'b1;
    enable      = 1'b0;
    step(1);
    clear_start = 1'b0;
    while (clear_busy)
      step(1);
    enable = 1'b1;
  endtask

  // One notification at an exact edge relative to one lookup
  int lookup_to_grant;
  int lookup_to_offer;

  task automatic timed_pair(input int notify_offset, input logic notify_other,
                            input logic stall, output logic moved);
    logic [31:0] first_page;
    logic [31:0] other_page;
    logic [31:0] target;
    int          start;
    int          lookup_edge;
    int          notify_edge;
    int          release_edge;
    int          transfers_before;

    first_page  = fresh_page();
    other_page  = fresh_page();
    while (dirty_before(first_page, NEVER) || dirty_before(other_page, NEVER)) begin
      first_page = fresh_page();
      other_page = fresh_page();
    end
    target       = notify_other ? other_page : first_page;
    start        = edge_count;
    lookup_edge  = start + 12;
    notify_edge  = lookup_edge + notify_offset;
    release_edge = stall ? lookup_edge + lookup_to_offer + 20 : start;
    transfers_before = transfers;
    lk_first = first_page;
    lk_other = other_page;

    while (edge_count < lookup_edge + lookup_to_offer + 40) begin
      wrn_valid = edge_count == notify_edge;
      wrn_page  = target;
      lk_valid  = edge_count == lookup_edge;
      mc_ready  = edge_count >= release_edge;
      step(1);
    end
    wrn_valid = 1'b0;
    lk_valid  = 1'b0;

    if (last_of(target) != notify_edge)
      fail($sformatf("sweep notification not accepted at edge %0d", notify_edge));
    moved = transfers != transfers_before;
  endtask

  task automatic sweep();
    logic moved;
    int   offer_edge;
    int   grant_edge;
    int   start_edge;

    // Calibration without a notification
    mc_ready = 1'b1;
    lk_first = fresh_page();
    lk_other = fresh_page();
    step(1);
    lk_valid   = 1'b1;
    start_edge = edge_count;
    step(1);
    lk_valid   = 1'b0;
    grant_edge = -1;
    offer_edge = -1;
    while (offer_edge < 0) begin
      if (grant_edge < 0 && u_dirty_filter.look_grant)
        grant_edge = edge_count;
      if (mc_valid)
        offer_edge = edge_count;
      step(1);
    end
    step(10);
    lookup_to_grant = grant_edge - start_edge;
    lookup_to_offer = offer_edge - start_edge;
    $display("sweep: filter read %0d and offer %0d edges after the lookup handshake",
             lookup_to_grant, lookup_to_offer);

    for (int stall = 1; stall >= 0; stall--) begin
      for (int side = 0; side < 2; side++) begin
        for (int offset = lookup_to_grant - 10; offset <= lookup_to_offer + 10; offset++) begin
          int dirty_before_pair;
          dirty_before_pair = int'(dirty_count);
          timed_pair(offset, side == 1, stall == 1, moved);
          if (stall == 1) begin
            if (moved)
              fail($sformatf("stalled command transferred, offset %0d", offset));
            if (int'(dirty_count) != dirty_before_pair + 1)
              fail($sformatf("stalled pair not counted dirty, offset %0d", offset));
          end else if (moved != (offset >= lookup_to_offer - BOUND)) begin
            fail($sformatf("unstalled pair with offset %0d moved=%0d", offset, moved));
          end
        end
      end
    end
  endtask

  task automatic random_phase(input int cycles);
    auto_notify    = 1'b1;
    auto_lookup    = 1'b1;
    auto_ready     = 1'b1;
    for (int block = 0; block < cycles / 2000; block++) begin
      notify_percent = $urandom_range(10, 90);
      lookup_percent = $urandom_range(5, 60);
      ready_percent  = $urandom_range(20, 95);
      step(2000);
      if (block % 4 == 3) begin
        quiesce();
        run_clear();
      end
    end
    quiesce();
  endtask

  // Notifications offered throughout a sweep wait and none is lost
  task automatic clear_check();
    logic [31:0] before_pages [0:15];
    logic [31:0] during_pages [0:15];
    int          accepted_at_start;
    int          exact_clean_at_start;
    int          exact_dirty_at_start;

    notify_percent = 0;
    lookup_percent = 0;
    auto_ready     = 1'b1;
    ready_percent  = 100;
    for (int index = 0; index < 16; index++) begin
      before_pages[index] = fresh_page();
      during_pages[index] = fresh_page();
      offer_queue.push_back(before_pages[index]);
    end
    quiesce();

    for (int index = 0; index < 16; index++)
      offer_queue.push_back(during_pages[index]);
    accepted_at_start = accepted_total;
    clear_start = 1'b1;
    enable      = 1'b0;
    step(1);
    clear_start = 1'b0;
    while (clear_busy) begin
      if (accepted_total != accepted_at_start)
        fail("notification accepted during the clear");
      step(1);
    end
    enable = 1'b1;
    quiesce();
    if (accepted_total != accepted_at_start + 16)
      fail($sformatf("%0d notifications accepted after the clear, 16 offered", accepted_total - accepted_at_start));

    // Old pages are clean unless a new page shares both bits
    exact_clean_at_start = exact_clean;
    exact_dirty_at_start = exact_dirty;
    auto_lookup = 1'b0;
    for (int index = 0; index < 16; index++) begin
      lookup_once(before_pages[index], during_pages[index]);
      lookup_once(before_pages[index], before_pages[(index + 1) % 16]);
    end
    quiesce();
    if (exact_dirty - exact_dirty_at_start < 16 || exact_clean - exact_clean_at_start < 16)
      fail("clear check did not reach exact decisions");
    auto_lookup = 1'b1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors                = 0;
    edge_count            = 0;
    accepted_total        = 0;
    accepted_while_closed = 0;
    results_dirty         = 0;
    results_clean         = 0;
    exact_dirty           = 0;
    exact_clean           = 0;
    transfers             = 0;
    dropped               = 0;
    withdrawals           = 0;
    latest_gap            = -1;
    array_checks          = 0;
    recent_count          = 0;
    lookups_taken         = 0;
    pending_peak          = 0;
    auto_notify           = 1'b0;
    auto_lookup           = 1'b0;
    auto_ready            = 1'b0;
    notify_percent        = 0;
    lookup_percent        = 0;
    ready_percent         = 100;
    rst                   = 1'b1;
    enable                = 1'b1;
    clear_start           = 1'b0;
    wrn_valid             = 1'b0;
    wrn_page              = '0;
    lk_valid              = 1'b0;
    lk_first              = '0;
    lk_other              = '0;
    mc_ready              = 1'b0;
    reference_clear();

    for (int index = 0; index < POOL_SIZE; index++)
      pool[index] = fresh_page();
    for (int index = 0; index < MIXED_SIZE; index++)
      mixed[index] = mixed_page(pool[2 * index], pool[2 * index + 1]);

    step(6);
    rst = 1'b0;
    step(2);
    run_clear();
    step(5);
    compare_arrays();

    sweep();
    random_phase(RANDOM_CYCLES);
    clear_check();

    // End of run
    auto_notify = 1'b0;
    auto_lookup = 1'b0;
    auto_ready  = 1'b0;
    while (clean_first.size() > 0)
      settle_clean_head();
    if (int'(command_count) != transfers)
      fail($sformatf("command_count %0d, %0d transfers", command_count, transfers));
    if (int'(dirty_count) != results_dirty + dropped)
      fail($sformatf("dirty_count %0d, expected %0d", dirty_count, results_dirty + dropped));
    if (accepted_while_closed != 0)
      fail("notifications accepted with enable low");
    if (!idle)
      fail("command_issue not idle at the end");

    $display("notifications %0d, results %0d dirty %0d clean, exact %0d dirty %0d clean",
             accepted_total, results_dirty, results_clean, exact_dirty, exact_clean);
    $display("transfers %0d, dropped or withdrawn after hand-over %0d, withdrawals %0d",
             transfers, dropped, withdrawals);
    $display("array comparisons %0d", array_checks);
    $display("latest transfer after a notification for its page: %0d cycles, pending peak %0d",
             latest_gap, pending_peak);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
