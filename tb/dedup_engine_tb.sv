// ----------------------------------------------------------------------------
// dedup_engine_tb.sv    Self-checking top-level bench of the dedup engine
// ----------------------------------------------------------------------------

module dedup_engine_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int MAX_RECORDS = 65536;
  localparam int MAX_PAGES   = 4096;

  localparam logic [11:0] REG_CONTROL     = 12'h000;
  localparam logic [11:0] REG_STATUS      = 12'h004;
  localparam logic [11:0] REG_RUN_A_LO    = 12'h008;
  localparam logic [11:0] REG_RUN_A_HI    = 12'h00C;
  localparam logic [11:0] REG_RUN_B_LO    = 12'h010;
  localparam logic [11:0] REG_RUN_B_HI    = 12'h014;
  localparam logic [11:0] REG_CAND_LO     = 12'h018;
  localparam logic [11:0] REG_CAND_HI     = 12'h01C;
  localparam logic [11:0] REG_PAGE_LO     = 12'h020;
  localparam logic [11:0] REG_PAGE_HI     = 12'h024;
  localparam logic [11:0] REG_RECORDS     = 12'h028;
  localparam logic [11:0] REG_PASSES      = 12'h02C;
  localparam logic [11:0] REG_CANDIDATES  = 12'h030;
  localparam logic [11:0] REG_COMMANDS    = 12'h034;
  localparam logic [11:0] REG_MISMATCHES  = 12'h038;
  localparam logic [11:0] REG_DIRTY_SKIPS = 12'h03C;
  localparam logic [11:0] REG_READ_ERRORS = 12'h040;
  localparam logic [11:0] REG_ID          = 12'h044;

  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_FORMATION = 3'd2;
  localparam logic [2:0] PHASE_DONE      = 3'd6;

  localparam int LITE_ABORTED = 4;

  // Count file order
  localparam int C_RECORDS     = 0;
  localparam int C_PASSES      = 1;
  localparam int C_CANDIDATES  = 2;
  localparam int C_COMMANDS    = 3;
  localparam int C_MISMATCHES  = 4;
  localparam int C_DIRTY_SKIPS = 5;
  localparam int C_READ_ERRORS = 6;

  // ==========================================================================
  // Ports of the engine
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         ctl_rst_n;
  logic         ctl_phase;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic         rec_valid;
  logic [63:0]  rec_data;
  logic         rec_last;
  logic         rec_ready;

  logic         wrn_valid;
  logic [31:0]  wrn_page;
  logic         wrn_ready;

  logic         mc_valid;
  logic [63:0]  mc_data;
  logic         mc_ready;

  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic         m_axi_awready;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic         m_axi_wready;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bvalid;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [5:0]   m_axi_rid;
  logic [511:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic [11:0]  s_axil_awaddr;
  logic         s_axil_awvalid;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata;
  logic [3:0]   s_axil_wstrb;
  logic         s_axil_wvalid;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready;
  logic [11:0]  s_axil_araddr;
  logic         s_axil_arvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready;

  dedup_engine dut (.*);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      timeout_cycles;

  logic [39:0] base_a;
  logic [39:0] base_b;
  logic [39:0] base_cand;
  logic [39:0] base_page;

  int ar_stall_pct;
  int aw_stall_pct;
  int w_stall_pct;
  int r_gap_pct;
  int b_delay_min;
  int b_delay_max;
  int bresp_error_burst;
  int rresp_error_read;
  int rec_gap_pct;
  int wrn_gap_pct;
  int mc_stall_pct;
  int lite_stall_pct;

  int unsigned random_state;
  int          fail_count;
  int          max_fails = 30;
  longint      cycle;
  int          ways;

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic bit chance(int pct);
    return (next_random() % 100) < pct;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  function automatic void fail(string text);
    fail_count++;
    $display("BENCH FAIL %s cycle %0d (%0t): %s", test_name, cycle, $realtime, text);
    if (fail_count >= max_fails) begin
      $display("BENCH FAIL %s stopped after %0d failures", test_name, fail_count);
      $finish;
    end
  endfunction

  // ==========================================================================
  // DRAM model
  // ==========================================================================

  logic core_reset_model;
  int   flip_burst   = -1;
  int   commit_delay = 0;

  // Long W stalls, which fill the write stage
  int   w_pause_every = 0;
  int   w_pause_cycles = 0;
  logic w_pause = 0;

  // Long AW stalls, while W beats still flow ahead of their address
  int   aw_pause_every = 0;
  int   aw_pause_cycles = 0;
  logic aw_pause = 0;

  // Candidate list beat answered with SLVERR, none if negative
  int   list_error_beat = -1;

  always @(negedge clk) begin
    if (w_pause_every > 0)
      w_pause = (cycle % w_pause_every) >= (w_pause_every - w_pause_cycles);
    else
      w_pause = 0;
    if (aw_pause_every > 0)
      aw_pause = (cycle % aw_pause_every) >= (aw_pause_every - aw_pause_cycles);
    else
      aw_pause = 0;
  end

  axi_memory u_memory (
    .clk               (clk),
    .reset             (core_reset_model),
    .run_a_base        (base_a),
    .run_b_base        (base_b),
    .cand_base         (base_cand),
    .page_base         (base_page),
    .ar_stall_pct      (ar_stall_pct),
    .aw_stall_pct      (aw_stall_pct),
    .w_stall_pct       (w_stall_pct),
    .w_pause           (w_pause),
    .aw_pause          (aw_pause),
    .r_gap_pct         (r_gap_pct),
    .b_delay_min       (b_delay_min),
    .b_delay_max       (b_delay_max),
    .bresp_error_burst (bresp_error_burst),
    .rresp_error_read  (rresp_error_read),
    .list_error_beat   (list_error_beat),
    .flip_burst        (flip_burst),
    .commit_delay      (commit_delay),
    .seed              (seed ^ 32'h5bd1e995),
    .cycle             (cycle),
    .arid              (m_axi_arid),
    .araddr            (m_axi_araddr),
    .arlen             (m_axi_arlen),
    .arvalid           (m_axi_arvalid),
    .arready           (m_axi_arready),
    .rid               (m_axi_rid),
    .rdata             (m_axi_rdata),
    .rresp             (m_axi_rresp),
    .rlast             (m_axi_rlast),
    .rvalid            (m_axi_rvalid),
    .rready            (m_axi_rready),
    .awaddr            (m_axi_awaddr),
    .awlen             (m_axi_awlen),
    .awvalid           (m_axi_awvalid),
    .awready           (m_axi_awready),
    .wdata             (m_axi_wdata),
    .wstrb             (m_axi_wstrb),
    .wlast             (m_axi_wlast),
    .wvalid            (m_axi_wvalid),
    .wready            (m_axi_wready),
    .bresp             (m_axi_bresp),
    .bvalid            (m_axi_bvalid),
    .bready            (m_axi_bready)
  );

  // ==========================================================================
  // Clock, resets and the control clock model
  // ==========================================================================

  // The run ends when the clock stops and no event is left
  bit clock_running = 1;

  initial begin
    clk = 0;
    /* verilator lint_off ZERODLY */
    while (clock_running)
      #(period_ns / 2.0 * 1ns) clk = ~clk;
    /* verilator lint_on ZERODLY */
  end

  // Synchronizer, divider and control reset register as the engine has them
  logic [1:0] core_sync;
  logic [1:0] ctl_sync;
  logic       phase_model;
  logic       ctl_reset_model;
  logic       joint_reset_model;
  bit         model_valid;

  assign core_reset_model  = core_sync[1];
  assign joint_reset_model = core_sync[1] & ctl_sync[1];

  initial begin
    cycle           = 0;
    core_sync       = 2'b11;
    ctl_sync        = 2'b11;
    phase_model     = 0;
    ctl_reset_model = 1;
    model_valid     = 0;
  end

  // Reads bench signals only, which change at the falling edge
  logic core_sync_late;
  bit   reset_late = 0;
  bit   phase_slip = 0;

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    core_sync_late  <= core_sync[1];
    core_sync       <= {core_sync[0], ~rst_n | (reset_late && core_sync_late)};
    ctl_sync        <= {ctl_sync[0], ~ctl_rst_n};
    phase_model     <= joint_reset_model ? 1'b0 : ~phase_model ^ phase_slip;
    if (phase_model | joint_reset_model)
      ctl_reset_model <= ctl_sync[1];
  end

  // Bench processes drive at the falling edge and monitors look at three
  // quarters of the cycle, so every value seen belongs to the next rising edge.
  event sample_point;

  initial begin
    forever begin
      @(negedge clk);
      /* verilator lint_off ZERODLY */
      #(period_ns / 4.0 * 1ns);
      /* verilator lint_on ZERODLY */
      -> sample_point;
    end
  end

  // A control edge is the rising edge that ends a cycle with ctl_phase high
  function automatic bit control_edge_next();
    return ctl_phase === 1'b1;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic control_tick();
    do @(negedge clk); while (!control_edge_next());
  endtask

  task automatic wait_core_release();
    do @(negedge clk); while (core_reset_model);
  endtask

  // The next register access then starts at this very control edge
  bit lite_now;

  task automatic wait_control_release();
    do @(negedge clk); while (ctl_reset_model || !control_edge_next());
    lite_now = 1;
  endtask

  task automatic lite_tick();
    if (lite_now && control_edge_next())
      lite_now = 0;
    else
      control_tick();
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [64:0] case_records    [MAX_RECORDS];
  logic [80:0] case_pages      [MAX_PAGES];
  logic [32:0] case_notify     [MAX_PAGES];
  logic [64:0] case_candidates [MAX_RECORDS];
  logic [64:0] case_commands   [MAX_RECORDS];
  logic [32:0] case_counts     [8];

  string       loaded_case;
  int          n_records;
  int          n_pages;
  int          n_notify;
  int          n_candidates;
  int          n_commands;
  int unsigned expect_count [7];

  // A loaded line clears the top bit that the fill set, which gives the count
  function automatic int count_loaded65(ref logic [64:0] list [MAX_RECORDS]);
    for (int i = 0; i < MAX_RECORDS; i++)
      if (list[i][64])
        return i;
    return MAX_RECORDS;
  endfunction

  task automatic load_case_body(string name);
    string stem;
    if (name == loaded_case)
      return;
    stem = {"tests/cases/", name};

    for (int i = 0; i < MAX_RECORDS; i++) begin
      case_records[i]    = {1'b1, 64'd0};
      case_candidates[i] = {1'b1, 64'd0};
      case_commands[i]   = {1'b1, 64'd0};
    end
    for (int i = 0; i < MAX_PAGES; i++) begin
      case_pages[i]  = {1'b1, 80'd0};
      case_notify[i] = {1'b1, 32'd0};
    end
    for (int i = 0; i < 8; i++)
      case_counts[i] = {1'b1, 32'd0};

    $readmemh({stem, ".records.hex"}, case_records);
    $readmemh({stem, ".pages.hex"}, case_pages);
    $readmemh({stem, ".notify.hex"}, case_notify);
    $readmemh({stem, ".candidates.hex"}, case_candidates);
    $readmemh({stem, ".commands.hex"}, case_commands);
    $readmemh({stem, ".counts.hex"}, case_counts);

    n_records    = count_loaded65(case_records);
    n_candidates = count_loaded65(case_candidates);
    n_commands   = count_loaded65(case_commands);
    n_pages      = MAX_PAGES;
    for (int i = 0; i < MAX_PAGES; i++)
      if (case_pages[i][80]) begin
        n_pages = i;
        break;
      end
    n_notify = MAX_PAGES;
    for (int i = 0; i < MAX_PAGES; i++)
      if (case_notify[i][32]) begin
        n_notify = i;
        break;
      end
    for (int i = 0; i < 7; i++) begin
      if (case_counts[i][32])
        fail($sformatf("case %s: counts file has fewer than 7 values", name));
      expect_count[i] = case_counts[i][31:0];
    end
    if (expect_count[C_RECORDS] != n_records)
      fail($sformatf("case %s: %0d records but RECORDS count %0d", name, n_records, expect_count[C_RECORDS]));
    if (expect_count[C_CANDIDATES] != n_candidates)
      fail($sformatf("case %s: %0d candidates but CANDIDATES count %0d", name, n_candidates, expect_count[C_CANDIDATES]));
    if (expect_count[C_COMMANDS] != n_commands)
      fail($sformatf("case %s: %0d commands but COMMANDS count %0d", name, n_commands, expect_count[C_COMMANDS]));

    loaded_case = name;
    $display("INFO case %s: %0d records, %0d page overrides, %0d notifications, %0d candidates, %0d commands",
             name, n_records, n_pages, n_notify, n_candidates, n_commands);
  endtask

  function automatic int unsigned hash0(logic [31:0] page);
    logic [14:0] hash;
    hash = page[14:0] ^ page[29:15] ^ {13'b0, page[31:30]};
    return {17'b0, hash};
  endfunction

  function automatic int unsigned hash1(logic [31:0] page);
    logic [14:0] hash;
    hash = {page[6:0], page[14:7]} ^ page[31:17] ^ {page[16:15], 13'b0};
    return {17'b0, hash};
  endfunction

  // ==========================================================================
  // Scanner on rec_
  // ==========================================================================

  bit     scan_run;
  bit     scan_last_flag;
  int     scan_total;
  int     scan_index;
  bit     scan_offered;

  // The final record waits for this cycle
  longint scan_release;

  initial begin
    scan_run     = 0;
    scan_offered = 0;
    scan_index   = 0;
    scan_total   = 0;
    scan_release = 0;
    rec_valid    = 0;
    rec_data     = 0;
    rec_last     = 0;
  end

  always @(negedge clk) begin
    if (!scan_run) begin
      rec_valid    = 0;
      scan_offered = 0;
    end else if (!scan_offered) begin
      if (scan_index < scan_total && (scan_index < scan_total - 1 || cycle >= scan_release) && !chance(rec_gap_pct)) begin
        rec_valid    = 1;
        rec_data     = case_records[scan_index][63:0];
        rec_last     = scan_last_flag && (scan_index == scan_total - 1);
        scan_offered = 1;
      end else begin
        rec_valid = 0;
        rec_last  = 0;
      end
    end
    if (rec_valid && rec_ready) begin
      scan_index++;
      scan_offered = 0;
    end
  end

  // ==========================================================================
  // Write notifications on wrn_
  // ==========================================================================

  logic [31:0] notify_queue_page [$];
  longint      notify_queue_time [$];
  bit          notify_offered;

  // Notifications accepted since the epoch's START
  logic [31:0] note_page  [$];
  longint      note_cycle [$];
  longint      note_first [int unsigned];

  initial begin
    wrn_valid      = 0;
    wrn_page       = 0;
    notify_offered = 0;
  end

  function automatic void notify_at(logic [31:0] page, longint not_before);
    notify_queue_page.push_back(page);
    notify_queue_time.push_back(not_before);
  endfunction

  function automatic void notify_after(logic [31:0] page, int delay);
    longint wait_for;
    wait_for = longint'(delay);
    notify_at(page, cycle + wait_for);
  endfunction

  always @(negedge clk) begin
    int pick;
    if (!notify_offered) begin
      pick = -1;
      for (int i = 0; i < notify_queue_page.size(); i++)
        if (notify_queue_time[i] <= cycle && (pick < 0 || notify_queue_time[i] < notify_queue_time[pick]))
          pick = i;
      if (pick >= 0 && !chance(wrn_gap_pct)) begin
        wrn_valid      = 1;
        wrn_page       = notify_queue_page[pick];
        notify_offered = 1;
        notify_queue_page.delete(pick);
        notify_queue_time.delete(pick);
      end else begin
        wrn_valid = 0;
      end
    end
    if (wrn_valid && wrn_ready) begin
      notify_offered = 0;
      note_page.push_back(wrn_page);
      note_cycle.push_back(cycle);
      if (!note_first.exists(wrn_page))
        note_first[wrn_page] = cycle;
    end
  end

  function automatic bit filter_dirty(logic [31:0] page, longint prior);
    bit hit0;
    bit hit1;
    hit0 = 0;
    hit1 = 0;
    for (int i = 0; i < note_page.size(); i++)
      if (note_cycle[i] < prior) begin
        if (hash0(note_page[i]) == hash0(page))
          hit0 = 1;
        if (hash1(note_page[i]) == hash1(page))
          hit1 = 1;
      end
    return hit0 && hit1;
  endfunction

  // ==========================================================================
  // Merge command receiver on mc_
  // ==========================================================================

  // Policy 0 stalls at random; policy 1 answers each offer, holding targets
  bit          mc_respond;
  bit          mc_open;
  logic [63:0] mc_open_data;
  int          mc_hold;
  logic [63:0] command_log [$];
  longint      command_cycle [$];
  int          withdrawals;
  longint      page_read_cycle [int unsigned];

  // Notification sweep state, one slot per expected command
  int          sweep_mode;
  int          sweep_offset  [MAX_PAGES];
  bit          sweep_target  [MAX_PAGES];
  logic [31:0] sweep_page    [MAX_PAGES];
  longint      sweep_e1      [MAX_PAGES];
  longint      sweep_e2      [MAX_PAGES];
  bit          sweep_withdrawn [MAX_PAGES];
  int          sweep_of_other [int unsigned];
  int          sweep_of_command [logic [63:0]];

  initial begin
    mc_ready    = 0;
    mc_respond  = 0;
    mc_open     = 0;
    mc_hold     = 0;
    withdrawals = 0;
    sweep_mode  = 0;
  end

  function automatic void check_command(logic [63:0] data);
    logic [31:0] first;
    logic [31:0] other;
    longint      read_at;
    first = data[63:32];
    other = data[31:0];
    foreach (note_page[i])
      if ((note_page[i] == first || note_page[i] == other) && cycle - note_cycle[i] >= 7)
        fail($sformatf("command %h transfers %0d cycles after a notification for page %h was accepted",
                       data, cycle - note_cycle[i], note_page[i]));
    if (!page_read_cycle.exists(first) || !page_read_cycle.exists(other)) begin
      fail($sformatf("command %h for a page that verify did not read", data));
    end else begin
      read_at = page_read_cycle[other];
      if (filter_dirty(first, read_at) || filter_dirty(other, read_at))
        fail($sformatf("command %h for a page dirty in the filter before its pair was read", data));
    end
  endfunction

  always @(negedge clk) begin
    int slot;

    // offers and withdrawals
    if (mc_open && !mc_valid) begin
      withdrawals++;
      if (sweep_of_command.exists(mc_open_data))
        sweep_withdrawn[sweep_of_command[mc_open_data]] = 1;
      mc_open = 0;
    end
    if (mc_open && mc_valid && mc_data != mc_open_data)
      fail($sformatf("mc_data changed from %h to %h while waiting for mc_ready", mc_open_data, mc_data));
    if (mc_valid && !mc_open) begin
      mc_open      = 1;
      mc_open_data = mc_data;
      mc_hold      = 0;
      if (sweep_of_command.exists(mc_data)) begin
        slot           = sweep_of_command[mc_data];
        sweep_e2[slot] = cycle + 1;
        if (sweep_target[slot]) begin
          mc_hold = 20;
          if (sweep_mode == 2)
            notify_after(sweep_page[slot], sweep_offset[slot] - 1);
        end
      end
    end

    // ready for the next edge, once the power-on reset has acted
    if (!model_valid) begin
      mc_ready = 0;
      mc_open  = 0;
    end else if (mc_respond) begin
      mc_ready = mc_open && mc_hold == 0;
      if (mc_hold > 0)
        mc_hold--;
    end else begin
      mc_ready = !chance(mc_stall_pct);
    end

    if (mc_valid && mc_ready) begin
      mc_open = 0;
      command_log.push_back(mc_data);
      command_cycle.push_back(cycle);
      check_command(mc_data);
    end
  end

  // ==========================================================================
  // AXI4-Lite manager on s_axil_
  // ==========================================================================

  longint lite_w_cycle;

  initial begin
    s_axil_awaddr  = 0;
    s_axil_awvalid = 0;
    s_axil_wdata   = 0;
    s_axil_wstrb   = 0;
    s_axil_wvalid  = 0;
    s_axil_bready  = 0;
    s_axil_araddr  = 0;
    s_axil_arvalid = 0;
    s_axil_rready  = 0;
  end

  // Outputs change only at the falling edge before a control edge, where the
  // transfers of that edge are counted. A response lost to a control reset
  // ends the access with LITE_ABORTED.
  task automatic serve_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int resp,
                             input int order);
    bit address_done;
    bit data_done;
    bit sent;
    int delay;

    if (order < 0)
      order = lite_stall_pct > 0 ? random_range(0, 2) : 0;
    delay        = lite_stall_pct > 0 ? random_range(0, 2) : 0;
    address_done = 0;
    data_done    = 0;
    resp         = LITE_ABORTED;
    forever begin
      lite_tick();
      sent = address_done && data_done;
      if ((address_done || data_done) && ctl_reset_model) begin
        s_axil_awvalid = 0;
        s_axil_wvalid  = 0;
        s_axil_bready  = 0;
        return;
      end
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = strobe;
      s_axil_awvalid = !address_done && (order != 2 || data_done || delay == 0);
      s_axil_wvalid  = !data_done && (order != 1 || address_done || delay == 0);
      s_axil_bready  = sent && !chance(lite_stall_pct);
      if (delay > 0)
        delay--;
      if (s_axil_bvalid && s_axil_bready) begin
        resp = int'(s_axil_bresp);
        control_tick();
        s_axil_bready = 0;
        return;
      end
      if (s_axil_awvalid && s_axil_awready)
        address_done = 1;
      if (s_axil_wvalid && s_axil_wready) begin
        data_done    = 1;
        lite_w_cycle = cycle;
      end
    end
  endtask

  task automatic serve_read(logic [11:0] address, output logic [31:0] data, output int resp);
    bit sent;
    data = 0;
    resp = LITE_ABORTED;
    sent = 0;
    forever begin
      lite_tick();
      if (sent && ctl_reset_model) begin
        s_axil_arvalid = 0;
        s_axil_rready = 0;
        return;
      end
      s_axil_araddr  = address;
      s_axil_arvalid = !sent;
      s_axil_rready  = sent && !chance(lite_stall_pct);
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        resp = int'(s_axil_rresp);
        control_tick();
        s_axil_rready = 0;
        return;
      end
      if (s_axil_arvalid && s_axil_arready)
        sent = 1;
    end
  endtask

  // One process makes every access, so the access code exists once
  bit          lite_pending;
  bit          lite_is_write;
  logic [11:0] lite_address;
  logic [31:0] lite_data;
  logic [3:0]  lite_strobe;
  int          lite_order;
  int          lite_resp;

  initial begin
    lite_pending = 0;
    forever begin
      wait (lite_pending);
      if (lite_is_write)
        serve_write(lite_address, lite_data, lite_strobe, lite_resp, lite_order);
      else
        serve_read(lite_address, lite_data, lite_resp);
      lite_pending = 0;
    end
  end

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe, output int resp,
                            input int order = -1);
    lite_is_write = 1;
    lite_address  = address;
    lite_data     = data;
    lite_strobe   = strobe;
    lite_order    = order;
    lite_pending  = 1;
    wait (!lite_pending);
    resp = lite_resp;
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data, output int resp);
    lite_is_write = 0;
    lite_address  = address;
    lite_pending  = 1;
    wait (!lite_pending);
    data = lite_data;
    resp = lite_resp;
  endtask

  task automatic write_register(logic [11:0] address, logic [31:0] data);
    int resp;
    lite_write(address, data, 4'hF, resp);
    if (resp != 0)
      fail($sformatf("write of %h to register %h answered %0d", data, address, resp));
  endtask

  task automatic read_register(logic [11:0] address, output logic [31:0] data);
    int resp;
    lite_read(address, data, resp);
    if (resp != 0)
      fail($sformatf("read of register %h answered %0d", address, resp));
  endtask

  task automatic expect_register(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
  endtask

  task automatic write_settings();
    write_register(REG_RUN_A_LO, {base_a[31:12], 12'h0});
    write_register(REG_RUN_A_HI, {24'h0, base_a[39:32]});
    write_register(REG_RUN_B_LO, {base_b[31:12], 12'h0});
    write_register(REG_RUN_B_HI, {24'h0, base_b[39:32]});
    write_register(REG_CAND_LO,  {base_cand[31:12], 12'h0});
    write_register(REG_CAND_HI,  {24'h0, base_cand[39:32]});
    write_register(REG_PAGE_LO,  {base_page[31:12], 12'h0});
    write_register(REG_PAGE_HI,  {24'h0, base_page[39:32]});
  endtask

  task automatic expect_settings(bit defaults, string what);
    expect_register(REG_RUN_A_LO, defaults ? 0 : {base_a[31:12], 12'h0}, what);
    expect_register(REG_RUN_A_HI, defaults ? 0 : {24'h0, base_a[39:32]}, what);
    expect_register(REG_RUN_B_LO, defaults ? 0 : {base_b[31:12], 12'h0}, what);
    expect_register(REG_RUN_B_HI, defaults ? 0 : {24'h0, base_b[39:32]}, what);
    expect_register(REG_CAND_LO,  defaults ? 0 : {base_cand[31:12], 12'h0}, what);
    expect_register(REG_CAND_HI,  defaults ? 0 : {24'h0, base_cand[39:32]}, what);
    expect_register(REG_PAGE_LO,  defaults ? 0 : {base_page[31:12], 12'h0}, what);
    expect_register(REG_PAGE_HI,  defaults ? 0 : {24'h0, base_page[39:32]}, what);
  endtask

  task automatic expect_idle_registers(string what);
    expect_register(REG_STATUS, 0, what);
    expect_register(REG_CONTROL, 0, what);
    for (logic [11:0] address = REG_RECORDS; address <= REG_READ_ERRORS; address += 4)
      expect_register(address, 0, what);
    expect_register(REG_ID, {24'hDED001, 8'(ways)}, what);
  endtask

  // ==========================================================================
  // Traffic monitor
  // ==========================================================================

  // Epoch state the monitor fills
  int     epoch_records;
  int     epoch_candidates;
  bit     epoch_open;
  int     pass_count;
  bit     in_pass;
  int     pass_source;
  int     pass_target;
  bit     pass_is_last;
  longint pass_first_ar;
  longint pass_last_b;
  int     pass_run_length;
  int     pass_runs;
  real    figure_low;
  int     aw_open;
  int     aw_bursts_phase;
  int     aw_region [$];
  int     w_beats;
  bit     verify_seen;
  longint verify_first_cycle;
  longint start_cycle;
  longint formation_cycle;
  bit     formation_seen;
  bit     last_pass_checked;

  // Run reads of the pass, per way
  int     fetch_owed  [32];
  int     fetch_beats [32];
  int     fetch_last;

  // Read bursts in flight, in the order the model answers them
  int     read_tag   [$];
  int     read_beats [$];
  int     read_beat;

  bit     trace;
  string  selftest;
  int     lite_aw;
  int     lite_w;
  int     lite_b;
  int     lite_ar;
  int     lite_r;

  function automatic int region_of(logic [39:0] address);
    return u_memory.region_of(address);
  endfunction

  function automatic string region_name(int region);
    case (region)
      0:       return "run A";
      1:       return "run B";
      2:       return "candidates";
      3:       return "pages";
      default: return "nowhere";
    endcase
  endfunction

  function automatic int ceil_div(int value, int divisor);
    return (value + divisor - 1) / divisor;
  endfunction

  function automatic int run_length_of(int pass);
    int length;
    length = 32;
    for (int p = 1; p < pass; p++)
      length = length * ways;
    return length;
  endfunction

  // Lanes past the last item up to the end of its burst keep the poison of
  // this epoch, as the tail beat and the padding beats carry zero strobes.
  function automatic void check_padding(int region, int items, string what);
    logic [63:0] poison;
    int          bad;
    bad = 0;
    for (int i = items; i < 32 * ceil_div(items, 32); i++) begin
      poison = {16'hBAD0, 16'(epoch_number), 32'(i)};
      if (u_memory.peek(region, i) !== poison) begin
        if (bad < 3)
          fail($sformatf("%s wrote %h into item %0d of %s, past its %0d items",
                         what, u_memory.peek(region, i), i, region_name(region), items));
        bad++;
      end
    end
  endfunction

  // Formation output: run r holds records 32r..32r+31 in scanner order, sorted
  function automatic void check_formation();
    logic [63:0] chunk [32];
    logic [63:0] value;
    int          count;
    int          bad;
    bad = 0;
    for (int run = 0; run < ceil_div(epoch_records, 32); run++) begin
      count = epoch_records - 32 * run < 32 ? epoch_records - 32 * run : 32;
      for (int i = 0; i < count; i++) begin
        value = case_records[32 * run + i][63:0];
        chunk[i] = value;
        for (int j = i; j > 0 && chunk[j - 1] > value; j--) begin
          chunk[j]     = chunk[j - 1];
          chunk[j - 1] = value;
        end
      end
      for (int i = 0; i < count; i++)
        if (u_memory.peek(0, 32 * run + i) !== chunk[i]) begin
          if (bad < 5)
            fail($sformatf("formation run %0d record %0d is %h, expected %h",
                           run, i, u_memory.peek(0, 32 * run + i), chunk[i]));
          bad++;
        end
    end
    if (bad > 0)
      fail($sformatf("formation output has %0d wrong records", bad));
    check_padding(0, epoch_records, "formation");
  endfunction

  // Merge pass output: each group is the merge of its input runs
  function automatic void check_merge(int pass, int source, int target);
    int          length;
    int          runs;
    int          groups;
    int          head  [32];
    int          limit [32];
    int          best;
    int          out_index;
    int          bad;
    logic [63:0] expected;
    length = run_length_of(pass);
    runs   = ceil_div(epoch_records, length);
    groups = ceil_div(runs, ways);
    bad    = 0;
    for (int group = 0; group < groups; group++) begin
      for (int way = 0; way < ways; way++) begin
        int run;
        run        = group * ways + way;
        head[way]  = run * length;
        limit[way] = run < runs ? ((run + 1) * length < epoch_records ? (run + 1) * length : epoch_records) : head[way];
        if (limit[way] < head[way])
          limit[way] = head[way];
      end
      out_index = group * ways * length;
      forever begin
        best = -1;
        for (int way = 0; way < ways; way++)
          if (head[way] < limit[way] &&
              (best < 0 || u_memory.peek(source, head[way]) < u_memory.peek(source, head[best])))
            best = way;
        if (best < 0)
          break;
        expected = u_memory.peek(source, head[best]);
        if (u_memory.peek(target, out_index) !== expected) begin
          if (bad < 5)
            fail($sformatf("pass %0d output record %0d in %s is %h, expected %h",
                           pass, out_index, region_name(target), u_memory.peek(target, out_index), expected));
          bad++;
        end
        head[best]++;
        out_index++;
      end
    end
    if (bad > 0)
      fail($sformatf("pass %0d output has %0d wrong records", pass, bad));
    check_padding(target, epoch_records, $sformatf("pass %0d", pass));
  endfunction

  function automatic void check_candidates();
    int bad;
    bad = 0;
    for (int i = 0; i < epoch_candidates; i++)
      if (u_memory.peek(2, i) !== case_candidates[i][63:0]) begin
        if (bad < 5)
          fail($sformatf("candidate %0d is %h, expected %h", i, u_memory.peek(2, i), case_candidates[i][63:0]));
        bad++;
      end
    if (bad > 0)
      fail($sformatf("candidate list has %0d wrong pairs", bad));
    check_padding(2, epoch_candidates, "last pass");
    last_pass_checked = 1;
  endfunction

  function automatic void check_phase_bursts(string what, int items);
    if (aw_bursts_phase != ceil_div(items, 32))
      fail($sformatf("%s wrote %0d bursts for %0d items, expected %0d",
                     what, aw_bursts_phase, items, ceil_div(items, 32)));
    aw_bursts_phase = 0;
  endfunction

  function automatic void end_pass();
    longint cycles;
    real    rate;
    in_pass = 0;
    if (pass_is_last && epoch_candidates == 0) begin
      check_phase_bursts("last pass", 0);
      last_pass_checked = 1;
      $display("INFO pass %0d (last): %0d records, no candidates", pass_count, epoch_records);
      return;
    end
    if (pass_last_b < pass_first_ar) begin
      fail($sformatf("pass %0d ended with no write response", pass_count));
      return;
    end
    cycles = pass_last_b - pass_first_ar + 1;
    rate   = real'(epoch_records) / real'(cycles);
    if (rate < figure_low)
      figure_low = rate;
    $display("INFO pass %0d%s: %0d records, %0d cycles from first AR to last B, %0.4f records per cycle",
             pass_count, pass_is_last ? " (last)" : "", epoch_records, cycles, rate);
    if (pass_is_last) begin
      check_phase_bursts("last pass", epoch_candidates);
      check_candidates();
    end else begin
      check_phase_bursts($sformatf("pass %0d", pass_count), epoch_records);
      check_merge(pass_count, pass_source, pass_target);
    end
  endfunction

  function automatic void begin_pass(int source);
    int expected_source;
    if (in_pass)
      end_pass();
    if (pass_count == 0) begin
      check_phase_bursts("formation", epoch_records);
      check_formation();
    end
    pass_count++;
    if (aw_open != 0)
      fail($sformatf("pass %0d reads with %0d write bursts still open", pass_count, aw_open));
    pass_run_length = run_length_of(pass_count);
    pass_runs       = ceil_div(epoch_records, pass_run_length);
    pass_is_last    = pass_runs <= ways;
    for (int way = 0; way < ways; way++) begin
      fetch_owed[way]  = 0;
      fetch_beats[way] = 0;
    end
    for (int run = 0; run < pass_runs; run++) begin
      int length;
      length = epoch_records - run * pass_run_length;
      if (length > pass_run_length)
        length = pass_run_length;
      fetch_owed[run % ways] += ceil_div(length, 32);
    end
    fetch_last = ways - 1;
    expected_source = (pass_count % 2 == 1) ? 0 : 1;
    if (source != expected_source)
      fail($sformatf("pass %0d reads %s, expected %s", pass_count, region_name(source), region_name(expected_source)));
    pass_source   = expected_source;
    pass_target   = pass_is_last ? 2 : 1 - expected_source;
    pass_first_ar = cycle;
    pass_last_b   = -1;
    in_pass       = 1;
  endfunction

  // Round robin from way 0. A way's free lines are at least its ring less the
  // beats it has read in the pass, however many lines it has freed since, so
  // a way still owed a read and within that bound is never passed over.
  function automatic void check_fetch_order(int way, int beats);
    int ring_lines;
    if (way >= ways)
      return;
    ring_lines = 256 / ways;
    for (int other = (fetch_last + 1) % ways; other != way; other = (other + 1) % ways)
      if (fetch_owed[other] > 0 && ring_lines - fetch_beats[other] >= 4)
        fail($sformatf("read for way %0d passes over way %0d, which has a run left and at least %0d free lines",
                       way, other, ring_lines - fetch_beats[other]));
    if (fetch_owed[way] == 0)
      fail($sformatf("way %0d reads past the end of its runs in pass %0d", way, pass_count));
    else
      fetch_owed[way]--;
    fetch_beats[way] += beats;
    fetch_last = way;
  endfunction

  function automatic void check_leaf_read(logic [5:0] id, logic [39:0] address, logic [7:0] length);
    int region;
    int record;
    int run;
    int first_beat;
    int last_beat;
    int run_end;
    region = region_of(address);
    if (region != 0 && region != 1) begin
      fail($sformatf("leaf read at %h outside the run buffers", address));
      return;
    end
    if (!epoch_open) begin
      fail("leaf read outside an epoch");
      return;
    end
    if (verify_seen) begin
      fail($sformatf("leaf read at %h during verify", address));
      return;
    end
    if (!in_pass || region != pass_source)
      begin_pass(region);
    if (length > 3)
      fail($sformatf("leaf read ARLEN %0d above 3", length));
    record     = int'((address - (region == 0 ? base_a : base_b)) >> 3);
    run        = record / pass_run_length;
    first_beat = record / 8;
    last_beat  = first_beat + int'(length);
    run_end    = run * pass_run_length + pass_run_length < epoch_records ? run * pass_run_length + pass_run_length : epoch_records;
    if (address[5:0] != 0)
      fail($sformatf("leaf read address %h not beat aligned", address));
    if (run >= pass_runs)
      fail($sformatf("leaf read at record %0d beyond the %0d runs of pass %0d", record, pass_runs, pass_count));
    else if (last_beat > (run_end - 1) / 8 && !(run == pass_runs - 1 && last_beat / 4 == (run_end - 1) / 32))
      fail($sformatf("leaf read beats %0d..%0d cross the end of run %0d (record %0d)", first_beat, last_beat, run, run_end));
    if (id != {1'b0, 5'(run % ways)})
      fail($sformatf("leaf read of run %0d carries ARID %h, expected way %0d", run, id, run % ways));
    check_fetch_order(int'(id[4:0]), int'(length) + 1);
  endfunction

  function automatic int check_verify_read(logic [5:0] id, logic [39:0] address, logic [7:0] length);
    int          region;
    logic [31:0] page;
    int          tag;
    tag    = -1;
    region = region_of(address);
    if (!verify_seen) begin
      verify_seen        = 1;
      verify_first_cycle = cycle;
      if (in_pass)
        end_pass();
      if (aw_open != 0)
        fail($sformatf("verify reads with %0d write bursts still open", aw_open));
      if (!last_pass_checked)
        fail("verify started without a last pass");
    end
    if (id == 6'h20) begin
      if (region != 2 || length != 0)
        fail($sformatf("candidate read at %h ARLEN %0d", address, length));
      else if (int'((address - base_cand) >> 6) >= ceil_div(epoch_candidates, 8))
        fail($sformatf("candidate read at %h beyond the list", address));
    end else if (id == 6'h21) begin
      if (region != 3 || length != 31 || address[10:0] != 0)
        fail($sformatf("page read at %h ARLEN %0d", address, length));
      page = 32'((address - base_page) >> 12);
      if (address[11] == 1'b0 && !page_read_cycle.exists(page))
        page_read_cycle[page] = cycle;
      else if (sweep_of_other.exists(page))
        tag = sweep_of_other[page];
    end else begin
      fail($sformatf("read with unknown ARID %h", id));
    end
    return tag;
  endfunction

  // Notification sweep around a pair's last page beat
  function automatic void sweep_beat(int slot, int beat, bit last);
    int offset;
    int lead;
    if (sweep_mode != 1 || !sweep_target[slot])
      return;
    offset = sweep_offset[slot];
    if (last)
      sweep_e1[slot] = cycle + 1;
    if (offset <= 0) begin
      lead = (2 - offset) / 2;
      if (beat == 31 - lead)
        notify_after(sweep_page[slot], 2 * lead + offset);
    end else if (last) begin
      notify_after(sweep_page[slot], offset);
    end
  endfunction

  always @(sample_point) begin
    int tag;

    // handshakes while a domain is in reset
    if (model_valid && core_reset_model) begin
      if (rec_valid && rec_ready)         fail("rec_ handshake while the core is in reset");
      if (wrn_valid && wrn_ready)         fail("wrn_ handshake while the core is in reset");
      if (mc_valid && mc_ready)           fail("mc_ handshake while the core is in reset");
      if (m_axi_arvalid && m_axi_arready) fail("AR handshake while the core is in reset");
      if (m_axi_rvalid && m_axi_rready)   fail("R handshake while the core is in reset");
      if (m_axi_awvalid && m_axi_awready) fail("AW handshake while the core is in reset");
      if (m_axi_wvalid && m_axi_wready)   fail("W handshake while the core is in reset");
      if (m_axi_bvalid && m_axi_bready)   fail("B handshake while the core is in reset");
    end
    if (model_valid && ctl_reset_model && (control_edge_next() || joint_reset_model)) begin
      if (s_axil_awvalid && s_axil_awready) fail("s_axil AW handshake while the control domain is in reset");
      if (s_axil_wvalid && s_axil_wready)   fail("s_axil W handshake while the control domain is in reset");
      if (s_axil_bvalid && s_axil_bready)   fail("s_axil B handshake while the control domain is in reset");
      if (s_axil_arvalid && s_axil_arready) fail("s_axil AR handshake while the control domain is in reset");
      if (s_axil_rvalid && s_axil_rready)   fail("s_axil R handshake while the control domain is in reset");
    end
    if (model_valid && ctl_phase !== phase_model)
      fail($sformatf("ctl_phase is %b, the divider rule gives %b", ctl_phase, phase_model));

    // register port bookkeeping, cleared by a control reset
    if (ctl_reset_model) begin
      lite_aw = 0;
      lite_w  = 0;
      lite_b  = 0;
      lite_ar = 0;
      lite_r  = 0;
    end else if (control_edge_next()) begin
      if (s_axil_awvalid && s_axil_awready) lite_aw++;
      if (s_axil_wvalid && s_axil_wready)   lite_w++;
      if (s_axil_arvalid && s_axil_arready) lite_ar++;
      if (s_axil_bvalid && s_axil_bready) begin
        lite_b++;
        if (lite_b > lite_aw || lite_b > lite_w)
          fail("s_axil B response without a write");
      end
      if (s_axil_rvalid && s_axil_rready) begin
        lite_r++;
        if (lite_r > lite_ar)
          fail("s_axil R response without a read");
      end
    end

    if (core_reset_model) begin
      aw_open = 0;
      w_beats = 0;
      aw_region.delete();
      read_tag.delete();
      read_beats.delete();
      read_beat = 0;
    end else begin
      if (rec_ready && !formation_seen && epoch_open) begin
        formation_seen  = 1;
        formation_cycle = cycle + (selftest == "clear_window" ? 50 : 0);
      end

      if (trace) begin
        if (m_axi_arvalid && m_axi_arready)
          $display("TRACE %0d AR id %h addr %h len %0d", cycle, m_axi_arid, m_axi_araddr, m_axi_arlen);
        if (m_axi_rvalid && m_axi_rready && m_axi_rlast)
          $display("TRACE %0d R last id %h", cycle, m_axi_rid);
        if (m_axi_awvalid && m_axi_awready)
          $display("TRACE %0d AW addr %h len %0d", cycle, m_axi_awaddr, m_axi_awlen);
        if (m_axi_bvalid && m_axi_bready)
          $display("TRACE %0d B resp %0d", cycle, m_axi_bresp);
        if (rec_valid && rec_ready)
          $display("TRACE %0d record %h last %b", cycle, rec_data, rec_last);
        if (mc_valid && mc_ready)
          $display("TRACE %0d command %h", cycle, mc_data);
        if (wrn_valid && wrn_ready)
          $display("TRACE %0d notification %h", cycle, wrn_page);
      end

      // reads
      if (m_axi_arvalid && m_axi_arready) begin
        tag = -1;
        if (m_axi_arid[5] == 1'b0)
          check_leaf_read(m_axi_arid, m_axi_araddr, m_axi_arlen);
        else
          tag = check_verify_read(m_axi_arid, m_axi_araddr, m_axi_arlen);
        read_tag.push_back(tag);
        read_beats.push_back(int'(m_axi_arlen) + 1);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        if (read_tag.size() == 0) begin
          fail("R beat with no read open");
        end else begin
          if (m_axi_rlast != (read_beat == read_beats[0] - 1))
            fail($sformatf("RLAST %0d on beat %0d of %0d", m_axi_rlast, read_beat, read_beats[0]));
          if (read_tag[0] >= 0)
            sweep_beat(read_tag[0], read_beat, m_axi_rlast);
          read_beat++;
          if (m_axi_rlast) begin
            void'(read_tag.pop_front());
            void'(read_beats.pop_front());
            read_beat = 0;
          end
        end
      end

      // writes
      if (m_axi_awvalid && m_axi_awready) begin
        int region;
        int expected;
        region   = region_of(m_axi_awaddr);
        expected = !in_pass ? 0 : pass_target;
        if (!epoch_open)
          fail("write outside an epoch");
        if (verify_seen)
          fail("write during verify");
        if (region != expected)
          fail($sformatf("write burst at %h into %s, expected %s", m_axi_awaddr, region_name(region), region_name(expected)));
        if (m_axi_awlen != 3 || m_axi_awaddr[7:0] != 0)
          fail($sformatf("write burst at %h AWLEN %0d, expected 4 aligned beats", m_axi_awaddr, m_axi_awlen));
        aw_open++;
        aw_bursts_phase++;
        aw_region.push_back(region);
      end
      if (m_axi_wvalid && m_axi_wready) begin
        w_beats++;
        if (m_axi_wlast != (w_beats % 4 == 0))
          fail($sformatf("WLAST %0d on write beat %0d", m_axi_wlast, w_beats));
      end
      if (m_axi_bvalid && m_axi_bready) begin
        if (aw_region.size() == 0) begin
          fail("B response with no write open");
        end else begin
          if (in_pass && aw_region[0] == pass_target)
            pass_last_b = cycle;
          void'(aw_region.pop_front());
          if (selftest == "lose_b" && aw_open == 1 && pass_count == 0)
            selftest = "";
          else
            aw_open--;
        end
      end
    end
  end

  // ==========================================================================
  // Epochs
  // ==========================================================================

  bit  opt_end_scan;
  bit  opt_relaxed_commands;
  bit  opt_write_error;
  bit  opt_read_error;
  int  epoch_number;
  int  last_phase;

  // Commands the epoch must issue, and pairs lost with a failed list beat
  logic [63:0] want_commands [$];
  int          list_drops;

  // Every pair of the failed list beat counts as a read error. The bench
  // knows no other outcome for them, so each must be a command of the case.
  function automatic void plan_commands();
    int first;
    int last;
    first = (list_error_beat >= 0 && 8 * list_error_beat < n_candidates) ? 8 * list_error_beat : n_candidates;
    last  = first + 8 < n_candidates ? first + 8 : n_candidates;

    want_commands.delete();
    list_drops = 0;
    for (int i = 0; i < n_commands; i++) begin
      bit dropped;
      dropped = 0;
      for (int j = first; j < last; j++)
        if (case_candidates[j][63:0] == case_commands[i][63:0])
          dropped = 1;
      if (dropped)
        list_drops++;
      else
        want_commands.push_back(case_commands[i][63:0]);
    end
    if (list_drops != last - first)
      fail($sformatf("case %s: candidate beat %0d holds pairs that are not commands", loaded_case, list_error_beat));
  endfunction

  task automatic reset_epoch_state();
    epoch_records     = n_records;
    epoch_candidates  = n_candidates;
    pass_count        = 0;
    in_pass           = 0;
    pass_last_b       = -1;
    aw_bursts_phase   = 0;
    verify_seen       = 0;
    formation_seen    = 0;
    last_pass_checked = 0;
    figure_low        = 1.0e9;
    withdrawals       = 0;
    note_page.delete();
    note_cycle.delete();
    note_first.delete();
    command_log.delete();
    command_cycle.delete();
    page_read_cycle.delete();
    sweep_of_other.delete();
    sweep_of_command.delete();
    plan_commands();
    for (int i = 0; i < n_commands && i < MAX_PAGES; i++) begin
      sweep_of_command[case_commands[i][63:0]] = i;
      sweep_target[i]    = 0;
      sweep_e1[i]        = -1;
      sweep_e2[i]        = -1;
      sweep_withdrawn[i] = 0;
    end
  endtask

  // Loads the case, prepares memory and starts the epoch
  task automatic epoch_begin_body(string name);
    load_case_body(name);
    epoch_number++;
    u_memory.clear_pages();
    for (int i = 0; i < n_pages; i++)
      u_memory.set_page(case_pages[i][79:48], case_pages[i][47:16], 32'(case_pages[i][15:8]), 32'(case_pages[i][7:0]));
    u_memory.poison(0, n_records, epoch_number);
    u_memory.poison(1, n_records, epoch_number);
    u_memory.poison(2, n_candidates, epoch_number);
    u_memory.new_epoch();
    write_settings();
    reset_epoch_state();
    epoch_open = 1;

    scan_total     = n_records;
    scan_last_flag = !opt_end_scan;
    scan_index     = 0;
    scan_run       = 1;
    write_register(REG_CONTROL, 32'h1);
    start_cycle = lite_w_cycle;
    last_phase  = -1;
    if (selftest == "phantom_notify" && n_commands > 0) begin
      note_page.push_back(case_commands[0][31:0]);
      note_cycle.push_back(cycle + 300);
      note_first[case_commands[0][31:0]] = cycle + 300;
    end
    for (int i = 0; i < n_notify; i++)
      notify_at(case_notify[i][31:0], cycle + 12);
  endtask

  task automatic poll_status(output logic [31:0] status);
    read_register(REG_STATUS, status);
    if (status[3] != (status[2:0] >= 1 && status[2:0] <= 5))
      fail($sformatf("STATUS busy bit %b in phase %0d", status[3], status[2:0]));
    if (status[2:0] > 6)
      fail($sformatf("STATUS phase %0d", status[2:0]));
    if (last_phase >= 1 && int'(status[2:0]) < last_phase)
      fail($sformatf("STATUS phase went from %0d to %0d", last_phase, status[2:0]));
    if (last_phase >= 0 || (status[2:0] != 0 && status[2:0] != 6))
      last_phase = int'(status[2:0]);
    else
      last_phase = 0;
  endtask

  task automatic end_scan_when_formed();
    logic [31:0] status;
    longint      limit;
    limit = cycle + 2000 + 4 * n_records;
    while (scan_index < scan_total && cycle < limit)
      wait_cycles(8);
    do begin
      poll_status(status);
    end while (status[2:0] != PHASE_FORMATION && cycle < limit);
    if (status[2:0] != PHASE_FORMATION)
      fail("formation did not begin");
    write_register(REG_CONTROL, 32'h2);
  endtask

  task automatic epoch_wait_body(output bit finished);
    logic [31:0] status;
    longint      limit;
    limit = cycle + 20000 + 40 * longint'(n_records) + 600 * longint'(n_candidates);
    finished = 0;
    if (opt_end_scan)
      end_scan_when_formed();
    forever begin
      poll_status(status);
      if (status[2:0] == PHASE_DONE)
        break;
      if (cycle > limit) begin
        fail($sformatf("epoch %0d (%s) not done after %0d cycles, STATUS %h", epoch_number, loaded_case, cycle - start_cycle, status));
        return;
      end
      wait_cycles(24);
    end
    finished = 1;
    if (status[4] != opt_write_error)
      fail($sformatf("STATUS write_error %b, expected %b", status[4], opt_write_error));
    if (status[5] != opt_read_error)
      fail($sformatf("STATUS read_error %b, expected %b", status[5], opt_read_error));
  endtask

  task automatic check_counter(logic [11:0] address, int unsigned expected, string what);
    logic [31:0] data;
    read_register(address, data);
    if (data != expected)
      fail($sformatf("%s is %0d, expected %0d (case %s)", what, data, expected, loaded_case));
  endtask

  task automatic check_commands(output int missing);
    int position;
    missing  = 0;
    position = 0;
    if (!opt_relaxed_commands) begin
      if (command_log.size() != want_commands.size())
        fail($sformatf("%0d merge commands, expected %0d", command_log.size(), want_commands.size()));
      for (int i = 0; i < command_log.size() && i < want_commands.size(); i++)
        if (command_log[i] != want_commands[i])
          fail($sformatf("merge command %0d is %h, expected %h", i, command_log[i], want_commands[i]));
      return;
    end
    for (int i = 0; i < want_commands.size(); i++) begin
      logic [63:0] expected;
      expected = want_commands[i];
      if (position < command_log.size() && command_log[position] == expected) begin
        position++;
      end else begin
        missing++;
        if (!note_first.exists(expected[63:32]) && !note_first.exists(expected[31:0]) &&
            !filter_dirty(expected[63:32], 64'h7fff_ffff_ffff_ffff) && !filter_dirty(expected[31:0], 64'h7fff_ffff_ffff_ffff))
          fail($sformatf("merge command %h missing with neither page notified", expected));
      end
    end
    if (position != command_log.size())
      fail($sformatf("merge command %h out of order or not expected", command_log[position]));
  endtask

  task automatic epoch_check_body();
    int missing;
    if (in_pass)
      end_pass();
    if (epoch_records > 0 && !last_pass_checked)
      fail("epoch done without a last pass");
    if (epoch_records == 0 && aw_bursts_phase != 0)
      fail($sformatf("empty epoch wrote %0d bursts", aw_bursts_phase));
    if (pass_count != expect_count[C_PASSES])
      fail($sformatf("%0d passes seen in the traffic, expected %0d", pass_count, expect_count[C_PASSES]));
    if (scan_index != epoch_records)
      fail($sformatf("%0d records accepted, expected %0d", scan_index, epoch_records));
    if (notify_queue_page.size() != 0 || notify_offered)
      fail($sformatf("%0d notifications still waiting at epoch end", notify_queue_page.size() + notify_offered));
    if (formation_seen && formation_cycle - start_cycle < 256)
      fail($sformatf("formation began %0d cycles after START, within the filter clear", formation_cycle - start_cycle));
    foreach (note_cycle[i])
      if (note_cycle[i] > start_cycle + 4 && (!formation_seen || note_cycle[i] < formation_cycle))
        fail($sformatf("notification %h accepted %0d cycles after START, during the filter clear",
                       note_page[i], note_cycle[i] - start_cycle));
    check_commands(missing);
    check_counter(REG_RECORDS,     epoch_records,                     "RECORDS");
    check_counter(REG_PASSES,      expect_count[C_PASSES],            "PASSES");
    check_counter(REG_CANDIDATES,  expect_count[C_CANDIDATES],        "CANDIDATES");
    check_counter(REG_COMMANDS,    command_log.size(),                "COMMANDS");
    check_counter(REG_MISMATCHES,  expect_count[C_MISMATCHES],        "MISMATCHES");
    check_counter(REG_DIRTY_SKIPS, expect_count[C_DIRTY_SKIPS] + missing, "DIRTY_SKIPS");
    check_counter(REG_READ_ERRORS, expect_count[C_READ_ERRORS] + list_drops, "READ_ERRORS");
    if (mc_valid)
      fail("mc_valid high after the epoch is done");
    scan_run   = 0;
    epoch_open = 0;
    $display("INFO epoch %0d (%s) done at cycle %0d after %0d cycles: %0d commands, %0d withdrawals, %0d notifications",
             epoch_number, loaded_case, cycle, cycle - start_cycle, command_log.size(), withdrawals, note_page.size());
  endtask

  // Epoch steps run in one process for the same reason as register accesses
  localparam int STEP_BEGIN = 0;
  localparam int STEP_WAIT  = 1;
  localparam int STEP_CHECK = 2;
  localparam int STEP_RUN   = 3;
  localparam int STEP_LOAD  = 4;

  bit    step_pending;
  int    step_kind;
  string step_case;
  bit    step_finished;

  initial begin
    step_pending = 0;
    forever begin
      wait (step_pending);
      case (step_kind)
        STEP_BEGIN: epoch_begin_body(step_case);
        STEP_WAIT:  epoch_wait_body(step_finished);
        STEP_CHECK: epoch_check_body();
        STEP_LOAD:  load_case_body(step_case);
        default: begin
          epoch_begin_body(step_case);
          epoch_wait_body(step_finished);
          if (step_finished)
            epoch_check_body();
          scan_run   = 0;
          epoch_open = 0;
        end
      endcase
      step_pending = 0;
    end
  end

  task automatic epoch_step(int kind, string name = "");
    step_kind    = kind;
    step_case    = name;
    step_pending = 1;
    wait (!step_pending);
  endtask

  task automatic epoch_begin(string name);
    epoch_step(STEP_BEGIN, name);
  endtask

  task automatic epoch_wait_done(output bit finished);
    epoch_step(STEP_WAIT);
    finished = step_finished;
  endtask

  task automatic epoch_check();
    epoch_step(STEP_CHECK);
  endtask

  task automatic run_epoch(string name);
    epoch_step(STEP_RUN, name);
  endtask

  task automatic load_case(string name);
    epoch_step(STEP_LOAD, name);
  endtask

  task automatic default_options();
    opt_end_scan         = 0;
    opt_relaxed_commands = 0;
    opt_write_error      = 0;
    opt_read_error       = 0;
  endtask

  task automatic abandon_epoch();
    scan_run   = 0;
    epoch_open = 0;
    in_pass    = 0;
    notify_queue_page.delete();
    notify_queue_time.delete();
  endtask

  // ==========================================================================
  // Reset drivers
  // ==========================================================================

  task automatic pulse_core_reset(int cycles);
    rst_n = 0;
    wait_cycles(cycles);
    rst_n = 1;
  endtask

  task automatic pulse_control_reset(int cycles);
    ctl_rst_n = 0;
    wait_cycles(cycles);
    ctl_rst_n = 1;
  endtask

  task automatic pulse_both_resets(int cycles);
    rst_n     = 0;
    ctl_rst_n = 0;
    wait_cycles(cycles);
    rst_n     = 1;
    ctl_rst_n = 1;
  endtask

  task automatic wait_until_reading(bit leaf, int extra);
    longint limit;
    limit = cycle + 200000;
    while (cycle < limit && !(leaf ? pass_count > 0 : verify_seen))
      wait_cycles(1);
    wait_cycles(extra);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload(string name, bit figure);
    opt_relaxed_commands = 0;
    run_epoch(name);
    if (figure && figure_low < 0.9)
      fail($sformatf("lowest merge pass rate %0.4f is below the specified 0.9 records per cycle", figure_low));
    if (figure)
      $display("FIGURE merge_records_per_cycle %0.4f", figure_low);
    else
      $display("INFO lowest pass rate %0.4f", figure_low);
  endtask

  task automatic test_groups();
    run_epoch("groups");
    ar_stall_pct = 25;
    aw_stall_pct = 25;
    w_stall_pct  = 40;
    r_gap_pct    = 25;
    b_delay_min  = 0;
    b_delay_max  = 300;
    run_epoch("groups");
  endtask

  task automatic test_late();
    b_delay_min = 150;
    b_delay_max = 400;
    run_epoch("late");
    b_delay_min = 0;
    b_delay_max = 3;
    run_epoch("late");
    b_delay_min = 60;
    b_delay_max = 600;
    w_stall_pct = 50;
    run_epoch("late");

    // W nearly closed, so the short final beat of formation is staged
    b_delay_min = 2;
    b_delay_max = 40;
    w_stall_pct = 97;
    run_epoch("sizes33");
    w_stall_pct = 0;
  endtask

  // The single record of sizes1, flagged last, is offered a set delay after
  // the END_SCAN write. Offered in the very cycle that takes END_SCAN, it
  // must still count. Later it is refused and the epoch is an empty one.
  task automatic end_scan_race(int delay, output bit accepted);
    logic [31:0] status;
    longint      written;
    longint      limit;
    bit          finished;
    int          gap;

    gap          = rec_gap_pct;
    rec_gap_pct  = 0;
    scan_release = 64'h7fff_ffff_ffff_ffff;
    epoch_begin("sizes1");
    limit = cycle + 2000;
    do
      poll_status(status);
    while (status[2:0] != PHASE_FORMATION && cycle < limit);
    if (status[2:0] != PHASE_FORMATION)
      fail("formation did not begin");

    written = lite_w_cycle;
    fork
      write_register(REG_CONTROL, 32'h2);
      begin
        while (lite_w_cycle == written)
          wait_cycles(1);
        scan_release = lite_w_cycle + longint'(delay);
      end
    join
    while (scan_index == 0 && cycle < scan_release + 40)
      wait_cycles(1);
    accepted = scan_index == 1;
    if (!accepted) begin
      scan_run      = 0;
      epoch_records = 0;
    end

    epoch_wait_done(finished);
    if (finished) begin
      if (!accepted)
        load_case("sizes0");
      epoch_check();
    end
    scan_release = 0;
    rec_gap_pct  = gap;
  endtask

  task automatic test_sizes();
    int          resp;
    logic [31:0] data;
    int          taken;

    // END_SCAN outside formation is ignored
    write_register(REG_CONTROL, 32'h2);
    expect_register(REG_STATUS, 0, "END_SCAN while idle");

    opt_end_scan = 1;
    run_epoch("sizes0");
    opt_end_scan = 0;
    run_epoch("sizes1");
    run_epoch("sizes31");

    // a START while busy is ignored
    begin
      bit finished;
      epoch_begin("sizes32");
      while (scan_index < n_records)
        wait_cycles(1);
      write_register(REG_CONTROL, 32'h1);
      epoch_wait_done(finished);
      if (finished)
        epoch_check();
    end

    opt_end_scan = 1;
    run_epoch("sizes33");
    run_epoch("sizes1");
    opt_end_scan = 0;

    // END_SCAN against the last record, across the cycle that takes it
    taken = 0;
    for (int delay = 2; delay <= 7; delay++) begin
      bit accepted;
      end_scan_race(delay, accepted);
      if (accepted)
        $display("INFO last record offered %0d cycles after END_SCAN was taken", delay);
      else
        $display("INFO last record offered %0d cycles after END_SCAN was refused", delay);
      taken += accepted;
    end
    if (taken == 0 || taken == 6)
      fail($sformatf("the END_SCAN sweep took the last record %0d times of 6, so it missed the race", taken));
  endtask

  task automatic sweep_epoch(int mode, int first_offset, int last_offset);
    bit finished;
    int slot;
    int count;
    int covered [int];
    int target_count;

    load_case("notify");
    opt_relaxed_commands = 1;
    mc_respond           = 1;
    epoch_begin("notify");
    sweep_mode   = mode;
    target_count = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      slot = target_count;
      if (slot >= n_commands)
        break;
      sweep_target[slot] = 1;
      sweep_offset[slot] = offset;
      sweep_page[slot]   = case_commands[slot][31:0];
      if (offset % 2 != 0) begin
        bit reused;
        reused = 0;
        for (int j = slot + 1; j < n_commands; j++)
          if (case_commands[j][63:32] == case_commands[slot][63:32])
            reused = 1;
        if (!reused)
          sweep_page[slot] = case_commands[slot][63:32];
      end
      sweep_of_other[case_commands[slot][31:0]] = slot;
      target_count++;
    end
    if (target_count < last_offset - first_offset + 1)
      fail($sformatf("notify case has %0d commands, the sweep needs %0d", n_commands, last_offset - first_offset + 1));

    epoch_wait_done(finished);
    if (finished)
      epoch_check();

    // coverage report
    count = 0;
    for (int i = 0; i < target_count; i++) begin
      longint accepted;
      accepted = note_first.exists(sweep_page[i]) ? note_first[sweep_page[i]] : -1;
      if (accepted < 0) begin
        fail($sformatf("sweep notification for page %h never accepted", sweep_page[i]));
        continue;
      end
      if (mode == 1 && sweep_e1[i] >= 0)
        covered[int'(accepted + 1 - sweep_e1[i])] = 1;
      if (mode == 2 && sweep_e2[i] >= 0) begin
        covered[int'(accepted + 1 - sweep_e2[i])] = 1;
        if (accepted + 1 - sweep_e2[i] <= 13 && !sweep_withdrawn[i])
          fail($sformatf("command for pair %0d not withdrawn after a notification %0d cycles into its stall",
                         i, accepted + 1 - sweep_e2[i]));
        if (sweep_withdrawn[i])
          count++;
      end
    end
    begin
      string text;
      text = "";
      foreach (covered[offset])
        text = {text, $sformatf(" %0d", offset)};
      $display("INFO sweep %s offsets covered:%s; %0d withdrawals", mode == 1 ? "last-beat" : "offer", text, withdrawals);
    end
    sweep_mode = 0;
    mc_respond = 0;
    opt_relaxed_commands = 0;
  endtask

  task automatic test_notify();
    // offsets against the pair's last page beat, then against the command offer
    sweep_epoch(1, -12, 12);
    sweep_epoch(2, 1, 20);
    run_epoch("notify");
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] written;
    logic [3:0]  strobe;
    int          resp;
    logic [11:0] settings [8];
    logic [11:0] read_only [10];
    logic [11:0] unmapped [6];

    settings  = '{REG_RUN_A_LO, REG_RUN_A_HI, REG_RUN_B_LO, REG_RUN_B_HI,
                  REG_CAND_LO, REG_CAND_HI, REG_PAGE_LO, REG_PAGE_HI};
    read_only = '{REG_STATUS, REG_RECORDS, REG_PASSES, REG_CANDIDATES, REG_COMMANDS,
                  REG_MISMATCHES, REG_DIRTY_SKIPS, REG_READ_ERRORS, REG_ID, REG_CONTROL};
    unmapped  = '{12'h048, 12'h04C, 12'h080, 12'h100, 12'h800, 12'hFFC};
    lite_stall_pct = 40;

    // every setting, byte lanes and reserved bits
    foreach (settings[i]) begin
      logic [31:0] mask;
      mask = settings[i][2] ? 32'h0000_00FF : 32'hFFFF_F000;
      write_register(settings[i], 32'h0);
      expected = 0;
      for (int round = 0; round < 6; round++) begin
        written = next_random();
        strobe  = round == 0 ? 4'hF : 4'(next_random());
        lite_write(settings[i], written, strobe, resp);
        if (resp != 0)
          fail($sformatf("write to setting %h answered %0d", settings[i], resp));
        for (int lane = 0; lane < 4; lane++)
          if (strobe[lane])
            expected[8*lane +: 8] = written[8*lane +: 8];
        expected = expected & mask;
        read_register(settings[i], value);
        if (value !== expected)
          fail($sformatf("setting %h reads %h after writing %h with strobe %b, expected %h",
                         settings[i], value, written, strobe, expected));
      end
    end

    // read-only registers ignore writes with OKAY
    foreach (read_only[i]) begin
      logic [31:0] prior;
      read_register(read_only[i], prior);
      lite_write(read_only[i], (read_only[i] == REG_CONTROL) ? 32'h0 : 32'hFFFF_FFFF, 4'hF, resp);
      if (resp != 0)
        fail($sformatf("write to read-only register %h answered %0d, expected OKAY", read_only[i], resp));
      expect_register(read_only[i], prior, "read-only register after a write");
    end
    expect_register(REG_ID, {24'hDED001, 8'(ways)}, "ID");

    // unmapped addresses answer SLVERR
    foreach (unmapped[i]) begin
      lite_read(unmapped[i], value, resp);
      if (resp != 2 || value != 0)
        fail($sformatf("read of unmapped %h gave %h with response %0d, expected 0 with SLVERR", unmapped[i], value, resp));
      lite_write(unmapped[i], 32'hA5A5_A5A5, 4'hF, resp);
      if (resp != 2)
        fail($sformatf("write to unmapped %h answered %0d, expected SLVERR", unmapped[i], resp));
    end
    write_settings();
    foreach (unmapped[i])
      lite_write(unmapped[i], 32'h5A5A_5A5A, 4'hF, resp);
    expect_settings(0, "settings after writes to unmapped addresses");

    // epochs with every port stalling
    ar_stall_pct = 30;
    aw_stall_pct = 30;
    w_stall_pct  = 30;
    r_gap_pct    = 30;
    b_delay_min  = 0;
    b_delay_max  = 200;
    rec_gap_pct  = 40;
    wrn_gap_pct  = 50;
    mc_stall_pct = 60;
    begin
      bit finished;
      epoch_begin("groups");

      // settings changed during the epoch must not reach it
      base_a = 40'h00_0000_0000;
      write_settings();
      base_a = 40'h9A_5670_0000;
      epoch_wait_done(finished);
      if (finished)
        epoch_check();
    end

    // mc_ready held low in verify, until pairs wait at the filter lookup
    begin
      bit finished;
      epoch_begin("notify");
      wait_until_reading(0, 0);
      mc_stall_pct = 100;
      wait_cycles(4000);
      mc_stall_pct = 60;
      epoch_wait_done(finished);
      if (finished)
        epoch_check();
    end
    run_epoch("sizes33");
    lite_stall_pct = 0;
  endtask

  task automatic test_errors();
    run_epoch("errors");

    // injected error responses set the sticky flags of this epoch only
    bresp_error_burst = selftest == "no_inject" ? -1 : 7;
    rresp_error_read  = selftest == "no_inject" ? -1 : 11;
    opt_write_error   = 1;
    opt_read_error    = 1;
    run_epoch("groups");

    // a failed candidate list beat drops its eight pairs as read errors,
    // which STATUS does not flag outside a merge pass
    bresp_error_burst = 40;
    rresp_error_read  = -1;
    list_error_beat   = 0;
    opt_read_error    = 0;
    run_epoch("groups");
    list_error_beat   = -1;
    bresp_error_burst = -1;
    opt_write_error   = 0;
    run_epoch("sizes33");
  endtask

  task automatic test_clear();
    logic [31:0] held [$];
    bit          finished;
    int          group;

    load_case("notify");
    if (n_commands < 15)
      fail($sformatf("notify case has %0d commands, the clear test needs 15", n_commands));

    // epoch 1 drops pairs notified during its verify
    opt_relaxed_commands = 1;
    epoch_begin("notify");
    wait_until_reading(0, 0);
    for (int i = 0; i < 5; i++)
      notify_at(case_commands[i][31:0], cycle);
    epoch_wait_done(finished);
    if (finished)
      epoch_check();

    // between epochs the notifications reach a filter that the next clear erases
    for (int i = 5; i < 10; i++)
      notify_at(case_commands[i][31:0], cycle);
    wait_cycles(60);

    // epoch 2 holds off notifications offered in the clear and drops their pairs
    epoch_begin("notify");
    for (int i = 10; i < 15; i++)
      notify_after(case_commands[i][31:0], 10 + 30 * (i - 10));
    epoch_wait_done(finished);
    if (finished) begin
      epoch_check();
      for (int i = 0; i < n_commands; i++) begin
        bit issued;
        issued = 0;
        foreach (command_log[j])
          if (command_log[j] == case_commands[i][63:0])
            issued = 1;
        if (i < 10 && !issued)
          fail($sformatf("pair %0d blocked by a notification of an earlier epoch", i));
        if (i >= 10 && i < 15 && issued)
          fail($sformatf("pair %0d issued although its page was notified during the clear", i));
      end
    end
    opt_relaxed_commands = 0;

    // a third epoch with no notifications issues every command
    run_epoch("notify");
  endtask

  // Core reset alone in mid-traffic, valid held on every port
  task automatic core_reset_midway(string name, int where, int extra);
    logic [31:0] status;
    int          resp;

    epoch_begin(name);
    if (where == 0) begin
      while (scan_index < n_records / 2)
        wait_cycles(1);
      wait_cycles(extra);
    end else begin
      wait_until_reading(where == 1, extra);
    end
    for (int i = 0; i < 6; i++)
      notify_at(32'h00F0_0000 + i, cycle);
    fork
      begin
        lite_read(REG_STATUS, status, resp);
      end
      begin
        wait_cycles(2);
        pulse_core_reset(4);
      end
    join
    wait_core_release();
    abandon_epoch();
    notify_at(32'h00F1_0000, cycle);
    wait_cycles(10);
    expect_idle_registers("after a core reset");
    expect_settings(0, "settings kept over a core reset");
    run_epoch(name);
  endtask

  // Control reset alone; the running epoch keeps its results
  task automatic control_reset_epoch(string name);
    bit          finished;
    logic [31:0] data;
    int          resp;

    opt_relaxed_commands = 0;
    epoch_begin(name);
    for (int stage = 0; stage < 4; stage++) begin
      if (stage == 0)
        while (scan_index < n_records / 3)
          wait_cycles(1);
      else if (stage == 1)
        wait_until_reading(1, 40);
      else
        wait_until_reading(0, random_range(100, 3000));
      fork
        begin
          lite_read(REG_ID, data, resp);
          if (resp == 0 && data != {24'hDED001, 8'(ways)})
            fail($sformatf("ID read across a control reset gave %h", data));
        end
        begin
          wait_cycles(stage);
          pulse_control_reset(8);
        end
      join
      wait_control_release();
      lite_read(REG_ID, data, resp);
      if (resp != 0 || data != {24'hDED001, 8'(ways)})
        fail($sformatf("first access after a control reset gave %h response %0d", data, resp));
      expect_settings(1, "settings after a control reset");
    end
    epoch_wait_done(finished);
    if (finished)
      epoch_check();
  endtask

  // Resets at each cycle around a START request and a counter read
  task automatic reset_in_transfer(bit core, bit start, int offset);
    logic [31:0] status;
    logic [31:0] data;
    int          resp;
    bit          finished;
    longint      limit;

    if (start) begin
      load_case("sizes1");
      epoch_number++;
      u_memory.poison(0, 1, epoch_number);
      write_settings();
      reset_epoch_state();
      epoch_open     = 1;
      scan_total     = 1;
      scan_last_flag = 1;
      scan_index     = 0;
      scan_run       = 1;
      last_phase     = -1;
      control_tick();
      fork
        lite_write(REG_CONTROL, 32'h1, 4'hF, resp);
        begin
          wait_cycles(offset);
          if (core)
            pulse_core_reset(4);
          else
            pulse_control_reset(8);
        end
      join
      start_cycle = lite_w_cycle;
      if (core)
        wait_core_release();
      else
        wait_control_release();
      wait_cycles(4);
      limit = cycle + 20000;
      do begin
        lite_read(REG_STATUS, status, resp);
        wait_cycles(16);
      end while (status[2:0] != PHASE_IDLE && status[2:0] != PHASE_DONE && cycle < limit);
      // A control reset may lose the request, leaving the earlier epoch's done
      if (status[2:0] == PHASE_DONE && (core || scan_index == 1)) begin
        if (scan_index != 1)
          fail("START survived a reset but the record was not taken");
        epoch_check();
      end else if (status[2:0] == PHASE_DONE) begin
        $display("INFO START lost to a control reset %0d cycles into its transfer", offset);
      end else if (status[2:0] != PHASE_IDLE) begin
        fail($sformatf("after a reset in a START transfer STATUS is %h", status));
      end
      if (!core)
        write_settings();
      abandon_epoch();
    end else begin
      logic [31:0] prior;
      read_register(REG_RECORDS, prior);
      control_tick();
      fork
        lite_read(REG_RECORDS, data, resp);
        begin
          wait_cycles(offset);
          if (core)
            pulse_core_reset(4);
          else
            pulse_control_reset(8);
        end
      join
      if (resp == 0 && data != prior && !(core && data == 0))
        fail($sformatf("RECORDS read across a reset gave %h, expected %h%s", data, prior, core ? " or 0" : ""));
      if (resp != 0 && resp != LITE_ABORTED)
        fail($sformatf("RECORDS read across a reset answered %0d", resp));
      if (core)
        wait_core_release();
      else
        wait_control_release();
      read_register(REG_RECORDS, data);
      if (data != (core ? 0 : prior))
        fail($sformatf("RECORDS after the reset is %0d", data));
      if (!core)
        write_settings();
    end
  endtask

  task automatic test_resets();
    core_reset_midway("notify", 0, 0);
    core_reset_midway("groups", 1, random_range(0, 400));
    core_reset_midway("notify", 2, random_range(0, 3000));
    control_reset_epoch("notify");

    // both resets together at the minimum length from random points
    for (int round = 0; round < 6; round++) begin
      epoch_begin(round % 2 == 0 ? "groups" : "notify");
      wait_cycles(random_range(1, 4000));
      pulse_both_resets(8);
      abandon_epoch();
      wait_control_release();
      expect_settings(1, "settings after both resets");
      expect_idle_registers("after both resets");
    end

    for (int offset = 0; offset < 8; offset++) begin
      reset_in_transfer(1, 1, offset);
      reset_in_transfer(0, 1, offset);
      run_epoch("sizes1");
      reset_in_transfer(1, 0, offset);
      reset_in_transfer(0, 0, offset);
    end
    run_epoch("sizes33");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] id;
    longint      limit;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    random_state = seed * 32'h9E3779B9 + 32'h7F4A7C15;
    if (random_state == 0)
      random_state = 1;

    base_a    = 40'h9A_5670_0000;
    base_b    = 40'h1B_0003_F000;
    base_cand = 40'hE4_8000_1000;
    base_page = 40'h40_0000_0000;

    ar_stall_pct      = 0;
    aw_stall_pct      = 0;
    w_stall_pct       = 0;
    r_gap_pct         = 0;
    b_delay_min       = 2;
    b_delay_max       = 40;
    bresp_error_burst = -1;
    rresp_error_read  = -1;
    rec_gap_pct       = 5;
    wrn_gap_pct       = 0;
    mc_stall_pct      = 10;
    lite_stall_pct    = 0;
    if (test_name == "workload" || test_name == "workload10") begin
      w_stall_pct = 10;
      b_delay_min = 20;
      b_delay_max = 120;
    end
    void'($value$plusargs("wstall_pct=%d", w_stall_pct));
    void'($value$plusargs("wpause_every=%d", w_pause_every));
    void'($value$plusargs("wpause_cycles=%d", w_pause_cycles));
    void'($value$plusargs("awpause_every=%d", aw_pause_every));
    void'($value$plusargs("awpause_cycles=%d", aw_pause_cycles));
    void'($value$plusargs("bdelay_min=%d", b_delay_min));
    void'($value$plusargs("bdelay_max=%d", b_delay_max));

    trace          = $test$plusargs("trace");
    void'($value$plusargs("max_fails=%d", max_fails));
    if (!$value$plusargs("selftest=%s", selftest))
      selftest = "";
    void'($value$plusargs("flip_burst=%d", flip_burst));
    reset_late = selftest == "reset_late";
    if (selftest == "late_commit")
      commit_delay = 300;
    timeout_cycles = 3_000_000;
    void'($value$plusargs("timeout_cycles=%d", timeout_cycles));

    fail_count   = 0;
    epoch_number = 0;
    epoch_open   = 0;
    loaded_case  = "";
    lite_now     = 0;
    lite_aw      = 0;
    lite_w       = 0;
    lite_b       = 0;
    lite_ar      = 0;
    lite_r       = 0;
    default_options();
    scan_en = 0;
    scan_in = 0;

    // power-on, both resets at their minimum length
    rst_n     = 0;
    ctl_rst_n = 0;
    wait_cycles(8);
    rst_n     = 1;
    ctl_rst_n = 1;
    wait_cycles(1);
    model_valid = 1;
    wait_control_release();

    read_register(REG_ID, id);
    ways = int'(id[7:0]);
    if (id[31:8] != 24'hDED001 || ways < 8 || ways > 32)
      fail($sformatf("ID register reads %h", id));
    if (selftest == "phase_slip") begin
      phase_slip = 1;
      wait_cycles(1);
      phase_slip = 0;
    end
    expect_idle_registers("after power-on");
    expect_settings(1, "settings after power-on");
    $display("INFO test %s seed %0d period %0.3f ns, %0d ways", test_name, seed, period_ns, ways);

    case (test_name)
      "workload":     test_workload("workload1", 1);
      "workload10":   test_workload("workload10", 0);
      "groups":       test_groups();
      "late":         test_late();
      "sizes":        test_sizes();
      "notify":       test_notify();
      "resets":       test_resets();
      "backpressure": test_backpressure();
      "errors":       test_errors();
      "clear":        test_clear();
      "single": begin
        string names;
        int    from;
        if (!$value$plusargs("case=%s", names))
          names = "notify";
        opt_end_scan = $test$plusargs("end_scan");
        from = 0;
        for (int i = 0; i <= names.len(); i++)
          if (i == names.len() || names[i] == ",") begin
            run_epoch(names.substr(from, i - 1));
            from = i + 1;
          end
      end
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (u_memory.fault_count > 0)
      fail($sformatf("DRAM model saw %0d faults", u_memory.fault_count));
    $display("INFO %s ended at cycle %0d", test_name, cycle);
    if (fail_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, fail_count);
    clock_running = 0;
  end

  // Watchdog
  always @(negedge clk)
    if (cycle > timeout_cycles) begin
      $display("BENCH FAIL %s watchdog: no end after %0d cycles", test_name, cycle);
      $finish;
    end

  // DRAM model faults count as failures when they happen
  int memory_faults_seen = 0;
  always @(sample_point)
    if (u_memory.fault_count != memory_faults_seen) begin
      memory_faults_seen = u_memory.fault_count;
      fail_count++;
    end

endmodule
