// ----------------------------------------------------------------------------
// control_regs_tb.sv    Unit testbench of the control register file
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module control_regs_tb;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ctl_rst_n = 1'b0;
  logic core_reset;
  logic ctl_reset;
  logic phase;
  logic gate_enable;
  logic clk_ctl;
  logic scan_en = 1'b0;

  always #0.5 clk = ~clk;

  reset_sync u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  reset_sync u_ctl_reset_sync (
    .clk   (clk),
    .rst_n (ctl_rst_n),
    .reset (ctl_reset)
  );

  clock_divider u_clock_divider (
    .clk         (clk),
    .core_reset  (core_reset),
    .ctl_reset   (ctl_reset),
    .phase       (phase),
    .gate_enable (gate_enable)
  );

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_ctl)
  );

  // --------------------------------------------------------------------------
  // Device under test
  // --------------------------------------------------------------------------

  logic [11:0]  awaddr = '0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [1:0]   bresp;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [11:0]  araddr = '0;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic         rvalid;
  logic         rready = 1'b0;

  logic [2:0]   status_phase = '0;
  logic         status_busy = 1'b0;
  logic         status_write_error = 1'b0;
  logic         status_read_error = 1'b0;
  logic [24:0]  counts [7];
  logic [3:0]   pass_count = '0;
  logic [39:12] run_a_base;
  logic [39:12] run_b_base;
  logic [39:12] cand_base;
  logic [39:12] page_base;
  logic         start_req;
  logic         end_scan_req;

  control_regs #(
    .MERGE_WAYS (16)
  ) dut (
    .clk_ctl            (clk_ctl),
    .ctl_reset          (ctl_reset),
    .s_axil_awaddr      (awaddr),
    .s_axil_awvalid     (awvalid),
    .s_axil_awready     (awready),
    .s_axil_wdata       (wdata),
    .s_axil_wstrb       (wstrb),
    .s_axil_wvalid      (wvalid),
    .s_axil_wready      (wready),
    .s_axil_bresp       (bresp),
    .s_axil_bvalid      (bvalid),
    .s_axil_bready      (bready),
    .s_axil_araddr      (araddr),
    .s_axil_arvalid     (arvalid),
    .s_axil_arready     (arready),
    .s_axil_rdata       (rdata),
    .s_axil_rresp       (rresp),
    .s_axil_rvalid      (rvalid),
    .s_axil_rready      (rready),
    .status_phase       (status_phase),
    .status_busy        (status_busy),
    .status_write_error (status_write_error),
    .status_read_error  (status_read_error),
    .record_count       (counts[0]),
    .pass_count         (pass_count),
    .candidate_count    (counts[1]),
    .command_count      (counts[2]),
    .mismatch_count     (counts[3]),
    .dirty_skip_count   (counts[4]),
    .read_error_count   (counts[5]),
    .run_a_base         (run_a_base),
    .run_b_base         (run_b_base),
    .cand_base          (cand_base),
    .page_base          (page_base),
    .start_req          (start_req),
    .end_scan_req       (end_scan_req)
  );

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [11:0] ADDR_CONTROL     = 12'h000;
  localparam logic [11:0] ADDR_STATUS      = 12'h004;
  localparam logic [11:0] ADDR_RUN_A_LO    = 12'h008;
  localparam logic [11:0] ADDR_RECORDS     = 12'h028;
  localparam logic [11:0] ADDR_PASSES      = 12'h02C;
  localparam logic [11:0] ADDR_READ_ERRORS = 12'h040;
  localparam logic [11:0] ADDR_ID          = 12'h044;
  localparam logic [31:0] ID_EXPECTED      = 32'hDED0_0110;
  localparam logic [1:0]  OKAY             = 2'b00;
  localparam logic [1:0]  SLVERR           = 2'b10;

  int errors = 0;
  int checks = 0;

  // Settings model, words 2 to 9 of the map
  logic [31:0] setting_model [2:9];

  function automatic logic [31:0] setting_mask(input int word);
    return (word % 2 == 0) ? 32'hFFFF_F000 : 32'h0000_00FF;
  endfunction

  function automatic logic [31:0] expected_read(input logic [11:0] addr);
    int word;
    word = int'(addr[11:2]);
    if (word >= 2 && word <= 9) begin
      return setting_model[word];
    end
    case (word)
      0:       return 32'h0;
      1:       return {26'h0, status_read_error, status_write_error, status_busy, status_phase};
      10:      return {7'h0, counts[0]};
      11:      return {28'h0, pass_count};
      12:      return {7'h0, counts[1]};
      13:      return {7'h0, counts[2]};
      14:      return {7'h0, counts[3]};
      15:      return {7'h0, counts[4]};
      16:      return {7'h0, counts[5]};
      17:      return ID_EXPECTED;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [1:0] expected_resp(input logic [11:0] addr);
    return (addr[11:2] <= 10'd17) ? OKAY : SLVERR;
  endfunction

  task automatic model_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb);
    int          word;
    logic [31:0] lanes;
    word  = int'(addr[11:2]);
    lanes = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    if (word >= 2 && word <= 9) begin
      setting_model[word] = ((setting_model[word] & ~lanes) | (data & lanes)) & setting_mask(word);
    end
  endtask

  task automatic model_reset();
    for (int word = 2; word <= 9; word++) begin
      setting_model[word] = 32'h0;
    end
  endtask

  task automatic check(input string what, input logic [31:0] actual, input logic [31:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("ERROR %0t %s: got %08h, expected %08h", $time, what, actual, expected);
    end
  endtask

  // --------------------------------------------------------------------------
  // Manager tasks, driven at the falling control edge
  // --------------------------------------------------------------------------

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk_ctl);
  endtask

  task automatic send_aw(input logic [11:0] addr, input int delay);
    idle_cycles(delay);
    awaddr  = addr;
    awvalid = 1'b1;
    while (!awready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    awvalid = 1'b0;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strb, input int delay);
    idle_cycles(delay);
    wdata  = data;
    wstrb  = strb;
    wvalid = 1'b1;
    while (!wready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    wvalid = 1'b0;
  endtask

  // B is held off for stall cycles after it is first seen valid
  task automatic take_b(output logic [1:0] resp, input int stall);
    logic [1:0] first_resp;
    while (!bvalid) @(negedge clk_ctl);
    first_resp = bresp;
    repeat (stall) begin
      @(negedge clk_ctl);
      check("B held under back-pressure", {31'h0, bvalid}, 32'h1);
      check("BRESP stable", {30'h0, bresp}, {30'h0, first_resp});
    end
    bready = 1'b1;
    resp   = bresp;
    @(negedge clk_ctl);
    bready = 1'b0;
  endtask

  // order: 0 together, 1 AW first, 2 W first
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                            input int order, input int stall);
    logic [1:0] resp;
    int         aw_delay;
    int         w_delay;
    aw_delay = (order == 2) ? 3 : 0;
    w_delay  = (order == 1) ? 3 : 0;
    fork
      send_aw(addr, aw_delay);
      send_w(data, strb, w_delay);
      take_b(resp, stall);
    join
    model_write(addr, data, strb);
    check($sformatf("BRESP of write %03h", addr), {30'h0, resp}, {30'h0, expected_resp(addr)});
  endtask

  task automatic axil_read(input logic [11:0] addr, input int stall, output logic [31:0] data, output logic [1:0] resp);
    logic [31:0] first_data;
    araddr  = addr;
    arvalid = 1'b1;
    while (!arready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_ctl);
    first_data = rdata;
    repeat (stall) begin
      @(negedge clk_ctl);
      check("R held under back-pressure", {31'h0, rvalid}, 32'h1);
      check("RDATA stable", rdata, first_data);
    end
    rready = 1'b1;
    data   = rdata;
    resp   = rresp;
    @(negedge clk_ctl);
    rready = 1'b0;
  endtask

  task automatic read_check(input logic [11:0] addr, input int stall);
    logic [31:0] data;
    logic [1:0]  resp;
    axil_read(addr, stall, data, resp);
    check($sformatf("RDATA of %03h", addr), data, expected_read(addr));
    check($sformatf("RRESP of %03h", addr), {30'h0, resp}, {30'h0, expected_resp(addr)});
  endtask

  task automatic read_all(input int stall);
    for (int word = 0; word <= 17; word++) begin
      read_check(12'(word * 4), stall);
    end
  endtask

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  // Control edges must follow exactly the core cycles with phase high, or
  // every core edge during a joint reset.
  int   ctl_edges = 0;
  int   ctl_edges_seen = 0;
  logic edge_due = 1'b0;

  always @(posedge clk_ctl) begin
    ctl_edges++;
  end

  always @(negedge clk) begin
    if (edge_due !== 1'bx && $time > 20) begin
      check("control edge count per core cycle", ctl_edges - ctl_edges_seen, {31'h0, edge_due});
    end
    ctl_edges_seen = ctl_edges;
    edge_due       = phase | (core_reset & ctl_reset);
  end

  // No handshake may complete at an edge where the control domain is in reset
  always @(posedge clk_ctl) begin
    if (dut.ctl_reset_q === 1'b1) begin
      if ((awvalid & awready) | (wvalid & wready) | (bvalid & bready) | (arvalid & arready) | (rvalid & rready)) begin
        errors++;
        $display("ERROR %0t handshake completed in control reset", $time);
      end
      if (awready | wready | bvalid | arready | rvalid) begin
        errors++;
        $display("ERROR %0t ready or valid high in control reset", $time);
      end
    end
  end

  // Request pulses, in core cycles high and in samples at phase 1
  int start_cycles = 0;
  int start_taken = 0;
  int end_scan_cycles = 0;
  int end_scan_taken = 0;

  always @(posedge clk) begin
    if (start_req === 1'b1) begin
      start_cycles++;
      if (phase === 1'b1) begin
        start_taken++;
      end
    end
    if (end_scan_req === 1'b1) begin
      end_scan_cycles++;
      if (phase === 1'b1) begin
        end_scan_taken++;
      end
    end
  end

  task automatic clear_requests();
    start_cycles    = 0;
    start_taken     = 0;
    end_scan_cycles = 0;
    end_scan_taken  = 0;
  endtask

  task automatic check_requests(input int starts, input int end_scans);
    idle_cycles(3);
    check("START pulse core cycles", start_cycles, 2 * starts);
    check("START samples at phase 1", start_taken, starts);
    check("END_SCAN pulse core cycles", end_scan_cycles, 2 * end_scans);
    check("END_SCAN samples at phase 1", end_scan_taken, end_scans);
    clear_requests();
  endtask

  // Settings outputs against the model
  task automatic check_settings();
    check("run_a_base", {4'h0, run_a_base}, {4'h0, setting_model[3][7:0], setting_model[2][31:12]});
    check("run_b_base", {4'h0, run_b_base}, {4'h0, setting_model[5][7:0], setting_model[4][31:12]});
    check("cand_base",  {4'h0, cand_base},  {4'h0, setting_model[7][7:0], setting_model[6][31:12]});
    check("page_base",  {4'h0, page_base},  {4'h0, setting_model[9][7:0], setting_model[8][31:12]});
  endtask

  // --------------------------------------------------------------------------
  // Status inputs
  // --------------------------------------------------------------------------

  task automatic randomize_status();
    status_phase       = 3'($urandom_range(0, 6));
    status_busy        = 1'($urandom);
    status_write_error = 1'($urandom);
    status_read_error  = 1'($urandom);
    pass_count         = 4'($urandom);
    for (int index = 0; index < 7; index++) begin
      counts[index] = 25'($urandom);
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  logic [31:0] data;
  logic [1:0]  resp;
  int          edges_before;
  logic [11:0] addr;

  initial begin
    for (int index = 0; index < 7; index++) begin
      counts[index] = '0;
    end
    model_reset();

    // Joint reset at the minimum length of 8 core cycles
    #0.3;
    repeat (8) @(posedge clk);
    #0.2;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    idle_cycles(3);

    // Defaults
    randomize_status();
    read_all(0);
    check_settings();

    // Full writes to every setting, AW and W together
    for (int word = 2; word <= 9; word++) begin
      axil_write(12'(word * 4), $urandom, 4'hF, 0, 0);
    end
    read_all(0);
    check_settings();

    // Byte strobes, each lane alone and mixed
    for (int word = 2; word <= 9; word++) begin
      for (int lane = 0; lane < 4; lane++) begin
        axil_write(12'(word * 4), $urandom, 4'(1 << lane), lane % 3, 0);
        read_check(12'(word * 4), 0);
      end
      axil_write(12'(word * 4), $urandom, 4'($urandom), 1, 0);
      read_check(12'(word * 4), 0);
    end
    check_settings();

    // Write order, AW first and W first
    for (int round = 0; round < 12; round++) begin
      axil_write(12'($urandom_range(2, 9) * 4), $urandom, 4'hF, 1 + round % 2, 0);
    end
    read_all(0);
    check_settings();

    // Read-only registers ignore writes with OKAY
    for (int word = 10; word <= 17; word++) begin
      axil_write(12'(word * 4), 32'hFFFF_FFFF, 4'hF, 0, 0);
    end
    axil_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 0, 0);
    read_all(0);
    check_requests(0, 0);

    // Unmapped addresses answer SLVERR and change nothing
    for (int round = 0; round < 8; round++) begin
      addr = 12'($urandom_range(18, 1023) * 4);
      axil_write(addr, $urandom, 4'hF, round % 3, 0);
      read_check(addr, 0);
    end
    axil_write(12'hFFC, 32'hFFFF_FFFF, 4'hF, 0, 0);
    read_check(12'hFFC, 0);
    axil_write(12'h048, 32'hFFFF_FFFF, 4'hF, 0, 0);
    read_check(12'h048, 0);
    read_all(0);
    check_settings();

    // Requests
    axil_write(ADDR_CONTROL, 32'h1, 4'h1, 0, 0);
    check_requests(1, 0);
    axil_write(ADDR_CONTROL, 32'h2, 4'h1, 1, 0);
    check_requests(0, 1);
    axil_write(ADDR_CONTROL, 32'h3, 4'hF, 2, 0);
    check_requests(1, 0);
    axil_write(ADDR_CONTROL, 32'h3, 4'hE, 0, 0);
    check_requests(0, 0);
    read_check(ADDR_CONTROL, 0);

    // Back-pressure on B and R
    for (int stall = 1; stall <= 6; stall++) begin
      axil_write(12'($urandom_range(2, 9) * 4), $urandom, 4'hF, stall % 3, stall);
      read_check(12'($urandom_range(0, 17) * 4), stall);
    end
    axil_write(12'h100, $urandom, 4'hF, 0, 4);
    read_check(12'h100, 5);

    // Status inputs as seen by reads
    for (int round = 0; round < 6; round++) begin
      randomize_status();
      read_check(ADDR_STATUS, 0);
      for (logic [11:0] count_addr = ADDR_RECORDS; count_addr <= ADDR_READ_ERRORS; count_addr += 12'h4) begin
        read_check(count_addr, 0);
      end
    end
    read_check(ADDR_PASSES, 0);
    read_check(ADDR_ID, 0);
    check_settings();

    // Control reset alone during a write, AW accepted and W not yet sent
    for (int offset = 0; offset < 2; offset++) begin
      fork
        send_aw(ADDR_RUN_A_LO, 0);
      join
      repeat (offset) @(posedge clk);
      #0.3;
      ctl_rst_n    = 1'b0;
      edges_before = ctl_edges;
      repeat (8) @(posedge clk);
      #0.3;
      ctl_rst_n = 1'b1;
      check("control edges during control reset alone", ctl_edges - edges_before, 4);
      model_reset();
      @(negedge clk_ctl);
      while (dut.ctl_reset_q !== 1'b0) @(negedge clk_ctl);

      // First control cycle after the reset
      axil_write(ADDR_RUN_A_LO + 12'h4, 32'h0000_005A, 4'hF, 0, 0);
      read_all(0);
      check_settings();
      check_requests(0, 0);
    end

    // Control reset alone with a read answer waiting under back-pressure
    araddr  = ADDR_ID;
    arvalid = 1'b1;
    while (!arready) @(negedge clk_ctl);
    @(negedge clk_ctl);
    arvalid = 1'b0;
    while (!rvalid) @(negedge clk_ctl);
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.3;
    ctl_rst_n = 1'b1;
    @(negedge clk_ctl);
    while (dut.ctl_reset_q !== 1'b0) @(negedge clk_ctl);
    check("RVALID dropped by the control reset", {31'h0, rvalid}, 32'h0);
    read_check(ADDR_ID, 0);

    // Control reset alone with a write response waiting
    fork
      send_aw(ADDR_RUN_A_LO, 0);
      send_w(32'hFFFF_FFFF, 4'hF, 0);
    join
    while (!bvalid) @(negedge clk_ctl);
    ctl_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #0.3;
    ctl_rst_n = 1'b1;
    @(negedge clk_ctl);
    while (dut.ctl_reset_q !== 1'b0) @(negedge clk_ctl);
    check("BVALID dropped by the control reset", {31'h0, bvalid}, 32'h0);
    model_reset();
    read_all(0);
    check_settings();

    // Core reset alone leaves the register file alone
    axil_write(ADDR_RUN_A_LO + 12'h8, 32'h1234_5000, 4'hF, 0, 0);
    #0.3;
    rst_n        = 1'b0;
    edges_before = ctl_edges;
    repeat (4) @(posedge clk);
    #0.3;
    rst_n = 1'b1;
    check("control edges during core reset alone", ctl_edges - edges_before, 2);
    idle_cycles(3);
    read_all(0);
    check_settings();

    // Joint reset at the minimum length, from a transfer in flight
    fork
      send_aw(ADDR_RUN_A_LO + 12'h10, 0);
    join
    #0.3;
    rst_n        = 1'b0;
    ctl_rst_n    = 1'b0;
    edges_before = ctl_edges;
    repeat (8) @(posedge clk);
    #0.3;
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    model_reset();
    idle_cycles(2);
    read_all(1);
    check_settings();

    // Verdict
    idle_cycles(4);
    $display("control_regs_tb: %0d checks, %0d errors", checks, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR timeout");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
