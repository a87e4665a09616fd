// ----------------------------------------------------------------------------
// axi_manager_tb.sv    Self-checking unit bench for the AXI manager
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module axi_manager_tb;

  parameter int SEED = 1;

  localparam int ROUNDS       = 6;
  localparam int ROUND_CYCLES = 3000;
  localparam int DRAIN_CYCLES = 400;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk;
  logic         rst;
  logic         test_enable;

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

  logic         writer_aw_valid;
  logic         writer_aw_ready;
  logic [39:0]  writer_aw_addr;
  logic [7:0]   writer_aw_len;
  logic         writer_w_valid;
  logic         writer_w_ready;
  logic [511:0] writer_w_data;
  logic [63:0]  writer_w_strb;
  logic         writer_w_last;
  logic         writer_b_valid;
  logic         writer_b_ready;
  logic [1:0]   writer_b_resp;

  logic         fetch_ar_valid;
  logic         fetch_ar_ready;
  logic [39:0]  fetch_ar_addr;
  logic [7:0]   fetch_ar_len;
  logic [5:0]   fetch_ar_id;
  logic         fetch_r_valid;
  logic         fetch_r_ready;
  logic [511:0] fetch_r_data;
  logic [5:0]   fetch_r_id;
  logic [1:0]   fetch_r_resp;
  logic         fetch_r_last;

  logic         verify_ar_valid;
  logic         verify_ar_ready;
  logic [39:0]  verify_ar_addr;
  logic [7:0]   verify_ar_len;
  logic [5:0]   verify_ar_id;
  logic         verify_r_valid;
  logic         verify_r_ready;
  logic [511:0] verify_r_data;
  logic [5:0]   verify_r_id;
  logic [1:0]   verify_r_resp;
  logic         verify_r_last;

  assign test_enable = 1'b0;

  axi_manager u_dut (.*);

  // ==========================================================================
  // Clock and helpers
  // ==========================================================================
  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  int     errors;
  longint cycle;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [511:0] random_beat();
    logic [511:0] value;
    for (int word = 0; word < 16; word++)
      value[32*word +: 32] = $urandom();
    return value;
  endfunction

  function automatic bit chance(int percent);
    return ($urandom() % 100) < percent;
  endfunction

  // ==========================================================================
  // Traffic settings of a round
  // ==========================================================================
  // Each side offers or accepts with its percentage, and a side in a pause
  // does neither for a stretch, which fills the slices behind it.
  int offer_percent;
  int accept_percent;
  int pause_percent;
  bit verify_burst;

  int pause_left [8];

  localparam int SIDE_AW     = 0;
  localparam int SIDE_W      = 1;
  localparam int SIDE_B_PORT = 2;
  localparam int SIDE_B_USER = 3;
  localparam int SIDE_AR     = 4;
  localparam int SIDE_R_PORT = 5;
  localparam int SIDE_FETCH  = 6;
  localparam int SIDE_VERIFY = 7;

  function automatic bit side_open(int side, int percent);
    if (pause_left[side] > 0) begin
      pause_left[side]--;
      return 1'b0;
    end
    if (chance(pause_percent)) begin
      pause_left[side] = 4 + $urandom() % 40;
      return 1'b0;
    end
    return chance(percent);
  endfunction

  // ==========================================================================
  // Scoreboards
  // ==========================================================================
  typedef struct packed {
    logic [7:0]  len;
    logic [39:0] addr;
  } address_t;

  typedef struct packed {
    logic         last;
    logic [63:0]  strb;
    logic [511:0] data;
  } write_beat_t;

  typedef struct packed {
    logic [5:0]  id;
    logic [7:0]  len;
    logic [39:0] addr;
  } request_t;

  typedef struct packed {
    logic         last;
    logic [1:0]   resp;
    logic [5:0]   id;
    logic [511:0] data;
  } read_beat_t;

  address_t    aw_queue     [$];
  write_beat_t w_queue      [$];
  logic [1:0]  b_queue      [$];
  request_t    fetch_queue  [$];
  longint      fetch_taken  [$];
  request_t    verify_queue [$];
  longint      verify_taken [$];
  read_beat_t  r_queue      [$];

  int moved [8];

  // ==========================================================================
  // Stimulus and checks, once per cycle
  // ==========================================================================
  // Inputs change at the falling edge. Outputs are looked at before and a
  // quarter cycle after, where they must not have moved with the inputs,
  // and the transfers of the next rising edge are counted there.
  typedef struct packed {
    logic         awvalid;
    logic         wvalid;
    logic         bready;
    logic         arvalid;
    logic         rready;
    logic         writer_aw_ready;
    logic         writer_w_ready;
    logic         writer_b_valid;
    logic         fetch_ar_ready;
    logic         fetch_r_valid;
    logic         verify_ar_ready;
    logic         verify_r_valid;
    logic [520:0] r_out;
    logic [576:0] w_out;
  } outputs_t;

  function automatic outputs_t outputs_now();
    outputs_t now;
    now.awvalid         = m_axi_awvalid;
    now.wvalid          = m_axi_wvalid;
    now.bready          = m_axi_bready;
    now.arvalid         = m_axi_arvalid;
    now.rready          = m_axi_rready;
    now.writer_aw_ready = writer_aw_ready;
    now.writer_w_ready  = writer_w_ready;
    now.writer_b_valid  = writer_b_valid;
    now.fetch_ar_ready  = fetch_ar_ready;
    now.fetch_r_valid   = fetch_r_valid;
    now.verify_ar_ready = verify_ar_ready;
    now.verify_r_valid  = verify_r_valid;
    now.r_out           = {fetch_r_last, fetch_r_resp, fetch_r_id, fetch_r_data};
    now.w_out           = {m_axi_wlast, m_axi_wstrb, m_axi_wdata};
    return now;
  endfunction

  bit sources_on;
  bit rst_next;

  // Offers taken at the last rising edge, withdrawn at this falling edge
  localparam int OFFER_AW     = 0;
  localparam int OFFER_W      = 1;
  localparam int OFFER_B      = 2;
  localparam int OFFER_FETCH  = 3;
  localparam int OFFER_VERIFY = 4;
  localparam int OFFER_R      = 5;

  bit taken [6];

  task automatic drive_inputs();
    if (taken[OFFER_AW])     writer_aw_valid = 1'b0;
    if (taken[OFFER_W])      writer_w_valid  = 1'b0;
    if (taken[OFFER_B])      m_axi_bvalid    = 1'b0;
    if (taken[OFFER_FETCH])  fetch_ar_valid  = 1'b0;
    if (taken[OFFER_VERIFY]) verify_ar_valid = 1'b0;
    if (taken[OFFER_R])      m_axi_rvalid    = 1'b0;
    for (int offer = 0; offer < 6; offer++)
      taken[offer] = 1'b0;

    // writer requests, held until taken
    if (!writer_aw_valid && sources_on && chance(offer_percent)) begin
      writer_aw_valid = 1'b1;
      writer_aw_addr  = {$urandom(), 8'h00};
      writer_aw_len   = 8'($urandom());
    end
    if (!writer_w_valid && sources_on && chance(offer_percent)) begin
      writer_w_valid = 1'b1;
      writer_w_data  = random_beat();
      writer_w_strb  = {$urandom(), $urandom()};
      writer_w_last  = 1'($urandom());
    end
    if (!fetch_ar_valid && sources_on && chance(offer_percent)) begin
      fetch_ar_valid = 1'b1;
      fetch_ar_addr  = {$urandom(), 8'h40};
      fetch_ar_len   = 8'($urandom() % 4);
      fetch_ar_id    = {1'b0, 5'($urandom())};
    end
    if (!verify_ar_valid && sources_on && (verify_burst || chance(offer_percent / 2))) begin
      verify_ar_valid = 1'b1;
      verify_ar_addr  = {$urandom(), 8'h80};
      verify_ar_len   = 8'($urandom());
      verify_ar_id    = {1'b1, 5'($urandom())};
    end

    // port responses, held until taken
    if (!m_axi_bvalid && sources_on && side_open(SIDE_B_PORT, offer_percent)) begin
      m_axi_bvalid = 1'b1;
      m_axi_bresp  = 2'($urandom());
    end
    if (!m_axi_rvalid && sources_on && side_open(SIDE_R_PORT, offer_percent)) begin
      m_axi_rvalid = 1'b1;
      m_axi_rdata  = random_beat();
      m_axi_rid    = 6'($urandom());
      m_axi_rresp  = 2'($urandom());
      m_axi_rlast  = 1'($urandom());
    end

    // readies
    m_axi_awready  = side_open(SIDE_AW, accept_percent);
    m_axi_wready   = side_open(SIDE_W, accept_percent);
    m_axi_arready  = side_open(SIDE_AR, accept_percent);
    writer_b_ready = side_open(SIDE_B_USER, accept_percent);
    fetch_r_ready  = side_open(SIDE_FETCH, accept_percent);
    verify_r_ready = side_open(SIDE_VERIFY, accept_percent);
  endtask

  task automatic count_transfers();
    address_t    address;
    write_beat_t beat;
    request_t    request;
    read_beat_t  read;

    // into the manager
    if (writer_aw_valid && writer_aw_ready) begin
      aw_queue.push_back({writer_aw_len, writer_aw_addr});
      taken[OFFER_AW] = 1'b1;
    end
    if (writer_w_valid && writer_w_ready) begin
      w_queue.push_back({writer_w_last, writer_w_strb, writer_w_data});
      taken[OFFER_W] = 1'b1;
    end
    if (m_axi_bvalid && m_axi_bready) begin
      b_queue.push_back(m_axi_bresp);
      taken[OFFER_B] = 1'b1;
    end
    if (fetch_ar_valid && fetch_ar_ready) begin
      fetch_queue.push_back({fetch_ar_id, fetch_ar_len, fetch_ar_addr});
      fetch_taken.push_back(cycle);
      taken[OFFER_FETCH] = 1'b1;
    end
    if (verify_ar_valid && verify_ar_ready) begin
      verify_queue.push_back({verify_ar_id, verify_ar_len, verify_ar_addr});
      verify_taken.push_back(cycle);
      taken[OFFER_VERIFY] = 1'b1;
    end
    if (m_axi_rvalid && m_axi_rready) begin
      r_queue.push_back({m_axi_rlast, m_axi_rresp, m_axi_rid, m_axi_rdata});
      taken[OFFER_R] = 1'b1;
    end

    // out of the manager, in order
    if (m_axi_awvalid && m_axi_awready) begin
      moved[SIDE_AW]++;
      if (aw_queue.size() == 0) begin
        error("AW on the port with none taken from the writer");
      end else begin
        address = aw_queue.pop_front();
        if ({m_axi_awlen, m_axi_awaddr} !== address)
          error($sformatf("AW %h len %0d, expected %h len %0d", m_axi_awaddr, m_axi_awlen, address.addr, address.len));
      end
    end
    if (m_axi_wvalid && m_axi_wready) begin
      moved[SIDE_W]++;
      if (w_queue.size() == 0) begin
        error("W on the port with none taken from the writer");
      end else begin
        beat = w_queue.pop_front();
        if ({m_axi_wlast, m_axi_wstrb, m_axi_wdata} !== beat)
          error($sformatf("W beat with strobe %h last %b, expected strobe %h last %b",
                          m_axi_wstrb, m_axi_wlast, beat.strb, beat.last));
      end
    end
    if (writer_b_valid && writer_b_ready) begin
      moved[SIDE_B_USER]++;
      if (b_queue.size() == 0)
        error("B to the writer with none taken from the port");
      else if (writer_b_resp !== b_queue.pop_front())
        error($sformatf("B response %0d to the writer out of order", writer_b_resp));
    end
    if (m_axi_arvalid && m_axi_arready) begin
      moved[SIDE_AR]++;
      if (m_axi_arid[5]) begin
        if (verify_queue.size() == 0) begin
          error("verify AR on the port with none taken");
        end else begin
          request = verify_queue.pop_front();
          void'(verify_taken.pop_front());
          if ({m_axi_arid, m_axi_arlen, m_axi_araddr} !== request)
            error($sformatf("verify AR %h id %h, expected %h id %h", m_axi_araddr, m_axi_arid, request.addr, request.id));
        end
      end else begin
        if (fetch_queue.size() == 0) begin
          error("fetch AR on the port with none taken");
        end else begin
          request = fetch_queue.pop_front();
          // verify first: no verify request taken before this one may wait
          if (verify_taken.size() > 0 && verify_taken[0] <= fetch_taken[0])
            error($sformatf("fetch AR %h passed a verify request taken %0d cycles before it",
                            m_axi_araddr, fetch_taken[0] - verify_taken[0]));
          void'(fetch_taken.pop_front());
          if ({m_axi_arid, m_axi_arlen, m_axi_araddr} !== request)
            error($sformatf("fetch AR %h id %h, expected %h id %h", m_axi_araddr, m_axi_arid, request.addr, request.id));
        end
      end
    end
    if (fetch_r_valid && verify_r_valid)
      error("R beat offered to fetch and verify at once");
    if ((fetch_r_valid && fetch_r_ready) || (verify_r_valid && verify_r_ready)) begin
      moved[fetch_r_valid ? SIDE_FETCH : SIDE_VERIFY]++;
      if (r_queue.size() == 0) begin
        error("R beat delivered with none taken from the port");
      end else begin
        read = r_queue.pop_front();
        if (read.id[5] != verify_r_valid)
          error($sformatf("R beat with id %h went to %s", read.id, verify_r_valid ? "verify" : "fetch"));
        if (verify_r_valid && {verify_r_last, verify_r_resp, verify_r_id, verify_r_data} !== read)
          error($sformatf("R beat id %h to verify differs from the port's id %h", verify_r_id, read.id));
        if (fetch_r_valid && {fetch_r_last, fetch_r_resp, fetch_r_id, fetch_r_data} !== read)
          error($sformatf("R beat id %h to fetch differs from the port's id %h", fetch_r_id, read.id));
      end
    end
  endtask

  // Nothing may pass in either direction while in reset
  task automatic check_reset_quiet();
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready)
      error("a port valid or ready is high in reset");
  endtask

  function automatic void forget_traffic();
    aw_queue.delete();
    w_queue.delete();
    b_queue.delete();
    fetch_queue.delete();
    fetch_taken.delete();
    verify_queue.delete();
    verify_taken.delete();
    r_queue.delete();
    writer_aw_valid = 1'b0;
    writer_w_valid  = 1'b0;
    fetch_ar_valid  = 1'b0;
    verify_ar_valid = 1'b0;
    m_axi_bvalid    = 1'b0;
    m_axi_rvalid    = 1'b0;
    for (int offer = 0; offer < 6; offer++)
      taken[offer] = 1'b0;
  endfunction

  always @(negedge clk) begin
    outputs_t earlier;
    outputs_t later;
    bit       rst_moved;

    earlier   = outputs_now();
    rst_moved = rst != rst_next;
    rst       = rst_next;
    if (rst)
      forget_traffic();
    else
      drive_inputs();

    #0.25;
    later = outputs_now();
    if (!rst_moved && later !== earlier)
      error("an output moved with the inputs, between clock edges");
    if (rst)
      check_reset_quiet();
    else
      count_transfers();
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Rounds
  // ==========================================================================
  task automatic run_round(string name, int offer, int accept, int pause, bit bursts);
    offer_percent  = offer;
    accept_percent = accept;
    pause_percent  = pause;
    verify_burst   = bursts;
    repeat (ROUND_CYCLES) @(posedge clk);
    $display("%s: AW %0d, W %0d, B %0d, AR %0d, R %0d to fetch and %0d to verify", name,
             moved[SIDE_AW], moved[SIDE_W], moved[SIDE_B_USER], moved[SIDE_AR], moved[SIDE_FETCH], moved[SIDE_VERIFY]);
    for (int side = 0; side < 8; side++)
      moved[side] = 0;
  endtask

  task automatic drain(string name);
    sources_on     = 1'b0;
    accept_percent = 100;
    pause_percent  = 0;
    verify_burst   = 1'b0;
    repeat (DRAIN_CYCLES) @(posedge clk);
    if (aw_queue.size() + w_queue.size() + b_queue.size() + fetch_queue.size() + verify_queue.size() + r_queue.size() != 0)
      error($sformatf("%s: %0d AW, %0d W, %0d B, %0d fetch AR, %0d verify AR and %0d R left inside", name,
                      aw_queue.size(), w_queue.size(), b_queue.size(), fetch_queue.size(), verify_queue.size(), r_queue.size()));
    sources_on = 1'b1;
  endtask

  initial begin
    int seed_value;
    seed_value = SEED;
    void'($urandom(seed_value));
    errors   = 0;
    cycle    = 0;
    rst      = 1'b1;
    rst_next = 1'b1;
    for (int side = 0; side < 8; side++) begin
      pause_left[side] = 0;
      moved[side]      = 0;
    end
    sources_on      = 1'b1;
    offer_percent   = 0;
    accept_percent  = 0;
    pause_percent   = 0;
    verify_burst    = 1'b0;
    writer_aw_valid = 1'b0;
    writer_aw_addr  = '0;
    writer_aw_len   = '0;
    writer_w_valid  = 1'b0;
    writer_w_data   = '0;
    writer_w_strb   = '0;
    writer_w_last   = 1'b0;
    writer_b_ready  = 1'b0;
    fetch_ar_valid  = 1'b0;
    fetch_ar_addr   = '0;
    fetch_ar_len    = '0;
    fetch_ar_id     = '0;
    fetch_r_ready   = 1'b0;
    verify_ar_valid = 1'b0;
    verify_ar_addr  = '0;
    verify_ar_len   = '0;
    verify_ar_id    = '0;
    verify_r_ready  = 1'b0;
    m_axi_awready   = 1'b0;
    m_axi_wready    = 1'b0;
    m_axi_bvalid    = 1'b0;
    m_axi_bresp     = '0;
    m_axi_arready   = 1'b0;
    m_axi_rvalid    = 1'b0;
    m_axi_rid       = '0;
    m_axi_rdata     = '0;
    m_axi_rresp     = '0;
    m_axi_rlast     = 1'b0;
    repeat (4) @(posedge clk);
    rst_next = 1'b0;

    run_round("free flow", 90, 100, 0, 1'b0);
    drain("free flow");
    run_round("random stalls", 60, 50, 0, 1'b0);
    drain("random stalls");
    run_round("long pauses", 80, 90, 3, 1'b1);
    drain("long pauses");

    // reset with every slice full, then traffic again
    offer_percent  = 100;
    accept_percent = 0;
    verify_burst   = 1'b1;
    repeat (20) @(posedge clk);
    rst_next = 1'b1;
    repeat (3) @(posedge clk);
    rst_next = 1'b0;
    for (int round = 3; round < ROUNDS; round++) begin
      run_round($sformatf("mixed %0d", round), 40 + 20 * (round % 3), 30 + 30 * (round % 3), 2, round % 2 == 1);
      drain($sformatf("mixed %0d", round));
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
