// ----------------------------------------------------------------------------
// control_both_bits_tb.sv    CONTROL with START and END_SCAN in formation
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module control_both_bits_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  bit finished_8;
  bit finished_16;
  int errors_8;
  int errors_16;

  control_both_bits_epoch #(.MERGE_WAYS (8))  u_ways_8  (.clk (clk), .finished (finished_8),  .errors (errors_8));
  control_both_bits_epoch #(.MERGE_WAYS (16)) u_ways_16 (.clk (clk), .finished (finished_16), .errors (errors_16));

  // Verdict
  initial begin
    wait (finished_8 && finished_16);
    $display("control_both_bits_tb: %0d errors at 8 ways, %0d at 16 ways", errors_8, errors_16);
    if (errors_8 == 0 && errors_16 == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $display("ERROR timeout of the whole bench");
    $display("BENCH FAIL");
    $finish;
  end

endmodule

// ----------------------------------------------------------------------------
// One engine, its memory and its manager
// ----------------------------------------------------------------------------

module control_both_bits_epoch #(
  parameter int MERGE_WAYS = 8
) (
  input  logic clk,
  output bit   finished,
  output int   errors
);

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int RECORD_COUNT       = 300;
  localparam int BOTH_BITS_AFTER    = 100;

  // Records whose fingerprint repeats that of the record DUPLICATE_DISTANCE
  // earlier
  localparam int DUPLICATES [4]     = '{60, 140, 220, 290};
  localparam int DUPLICATE_DISTANCE = 5;

  localparam logic [39:0] RUN_A_BASE      = 40'h00_0010_0000;
  localparam logic [39:0] RUN_B_BASE      = 40'h00_0020_0000;
  localparam logic [39:0] CAND_BASE       = 40'h00_0030_0000;
  localparam logic [39:0] PAGE_BASE       = 40'h01_0000_0000;
  localparam logic [39:0] RUN_BYTES       = 40'h00_0010_0000;

  localparam logic [11:0] ADDR_CONTROL    = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_RUN_A_LO   = 12'h008;
  localparam logic [11:0] ADDR_RECORDS    = 12'h028;

  localparam logic [2:0]  PHASE_FORMATION = 3'd2;
  localparam logic [2:0]  PHASE_DONE      = 3'd6;
  localparam logic [1:0]  OKAY            = 2'b00;

  // Timeouts in clk cycles, LITE_TIMEOUT in control cycles
  localparam int RESET_CYCLES       = 16;
  localparam int LITE_TIMEOUT       = 200;
  localparam int CLEAR_TIMEOUT      = 2000;
  localparam int RECORD_TIMEOUT     = 2000;
  localparam int ARM_TIMEOUT        = 5000;
  localparam int EPOCH_TIMEOUT      = 100000;

  // Memory latencies in clk cycles
  localparam int READ_LATENCY       = 24;
  localparam int WRITE_LATENCY      = 12;

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic         rst_n          = 1'b0;
  logic         ctl_rst_n      = 1'b0;
  logic         ctl_phase;
  logic [15:0]  scan_out;

  logic         rec_valid      = 1'b0;
  logic         rec_ready;
  logic [63:0]  rec_data       = '0;
  logic         rec_last       = 1'b0;

  logic         wrn_ready;
  logic         mc_valid;
  logic [63:0]  mc_data;

  logic [39:0]  m_axi_awaddr;
  logic [7:0]   m_axi_awlen;
  logic         m_axi_awvalid;
  logic [511:0] m_axi_wdata;
  logic [63:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_wvalid;
  logic [1:0]   m_axi_bresp    = OKAY;
  logic         m_axi_bvalid   = 1'b0;
  logic         m_axi_bready;
  logic [5:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic         m_axi_arvalid;
  logic [5:0]   m_axi_rid      = '0;
  logic [511:0] m_axi_rdata    = '0;
  logic [1:0]   m_axi_rresp    = OKAY;
  logic         m_axi_rlast    = 1'b0;
  logic         m_axi_rvalid   = 1'b0;
  logic         m_axi_rready;

  logic [11:0]  s_axil_awaddr  = '0;
  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [11:0]  s_axil_araddr  = '0;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;

  dedup_engine #(
    .MERGE_WAYS (MERGE_WAYS)
  ) u_dut (
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .wrn_valid     (1'b0),
    .wrn_page      (32'h0),
    .mc_ready      (1'b1),
    .m_axi_awready (1'b1),
    .m_axi_wready  (1'b1),
    .m_axi_arready (1'b1),
    .*
  );

  // ==========================================================================
  // Cycle count and errors
  // ==========================================================================

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    finished = 0;
    errors   = 0;
  end

  function automatic void fail(input string text);
    errors++;
    $display("ERROR ways %0d cycle %0d: %s", MERGE_WAYS, cycle, text);
  endfunction

  // ==========================================================================
  // Memory
  // ==========================================================================

  // Every channel but R and B is always ready. Data lands as its burst
  // completes, ahead of the B response, and unwritten memory reads as 0, so
  // both pages of every candidate pair compare equal.
  logic [63:0] memory [logic [36:0]];

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [5:0]   id;
    logic [39:0]  address;
    logic         last;
    longint       due;
  } read_beat_t;

  logic [39:0] aw_queue [$];
  write_beat_t w_queue  [$];
  longint      b_queue  [$];
  read_beat_t  r_queue  [$];
  int          burst_beat = 0;

  function automatic void store_beat(input logic [39:0] address, input write_beat_t beat);
    logic [36:0] index;
    logic [63:0] word;
    for (int k = 0; k < 8; k++) begin
      if (beat.strobe[8*k +: 8] != 8'h00) begin
        index = address[39:3] + 37'(k);
        word  = memory.exists(index) ? memory[index] : 64'h0;
        for (int lane = 0; lane < 8; lane++) begin
          if (beat.strobe[8*k + lane]) begin
            word[8*lane +: 8] = beat.data[64*k + 8*lane +: 8];
          end
        end
        memory[index] = word;
      end
    end
  endfunction

  function automatic logic [511:0] load_beat(input logic [39:0] address);
    logic [511:0] data;
    logic [36:0]  index;
    for (int k = 0; k < 8; k++) begin
      index = address[39:3] + 37'(k);
      data[64*k +: 64] = memory.exists(index) ? memory[index] : 64'h0;
    end
    return data;
  endfunction

  always @(posedge clk) begin
    write_beat_t beat;
    read_beat_t  read;

    if (!rst_n) begin
      aw_queue.delete();
      w_queue.delete();
      b_queue.delete();
      r_queue.delete();
      burst_beat   = 0;
      m_axi_bvalid <= 1'b0;
      m_axi_rvalid <= 1'b0;
    end else begin

      // Write address and data
      if (m_axi_awvalid) begin
        aw_queue.push_back(m_axi_awaddr);
      end
      if (m_axi_wvalid) begin
        beat.data   = m_axi_wdata;
        beat.strobe = m_axi_wstrb;
        beat.last   = m_axi_wlast;
        w_queue.push_back(beat);
      end
      while (aw_queue.size() > 0 && w_queue.size() > 0) begin
        beat = w_queue.pop_front();
        store_beat(aw_queue[0] + 40'(64 * burst_beat), beat);
        burst_beat++;
        if (beat.last) begin
          void'(aw_queue.pop_front());
          b_queue.push_back(cycle + longint'(WRITE_LATENCY));
          burst_beat = 0;
        end
      end

      // Write response
      if (!m_axi_bvalid || m_axi_bready) begin
        if (b_queue.size() > 0 && b_queue[0] <= cycle) begin
          void'(b_queue.pop_front());
          m_axi_bvalid <= 1'b1;
          m_axi_bresp  <= OKAY;
        end else begin
          m_axi_bvalid <= 1'b0;
        end
      end

      // Read address, beats returned in order
      if (m_axi_arvalid) begin
        for (int b = 0; b <= int'(m_axi_arlen); b++) begin
          read.id      = m_axi_arid;
          read.address = m_axi_araddr + 40'(64 * b);
          read.last    = (b == int'(m_axi_arlen));
          read.due     = cycle + longint'(READ_LATENCY);
          r_queue.push_back(read);
        end
      end

      // Read data
      if (!m_axi_rvalid || m_axi_rready) begin
        if (r_queue.size() > 0 && r_queue[0].due <= cycle) begin
          read = r_queue.pop_front();
          m_axi_rvalid <= 1'b1;
          m_axi_rid    <= read.id;
          m_axi_rdata  <= load_beat(read.address);
          m_axi_rresp  <= OKAY;
          m_axi_rlast  <= read.last;
        end else begin
          m_axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Control inputs change at the falling edge ahead of a control edge, the
  // rising edge that ends a cycle with ctl_phase high
  task automatic control_tick();
    do @(negedge clk); while (ctl_phase !== 1'b1);
  endtask

  // AW and W are offered together at the first control edge. same_edge
  // tells whether both transferred there.
  task automatic register_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                output bit same_edge);
    int aw_tick;
    int w_tick;

    aw_tick   = -1;
    w_tick    = -1;
    same_edge = 0;
    for (int tick = 0; tick < LITE_TIMEOUT; tick++) begin
      control_tick();
      s_axil_awaddr  = address;
      s_axil_wdata   = data;
      s_axil_wstrb   = strobe;
      s_axil_awvalid = aw_tick < 0;
      s_axil_wvalid  = w_tick < 0;
      s_axil_bready  = aw_tick >= 0 && w_tick >= 0;
      if (s_axil_bvalid && s_axil_bready) begin
        if (s_axil_bresp != OKAY) begin
          fail($sformatf("write of %08h to %03h answered %0d", data, address, s_axil_bresp));
        end
        same_edge = aw_tick == w_tick;
        control_tick();
        s_axil_bready = 1'b0;
        return;
      end
      if (s_axil_awvalid && s_axil_awready) begin
        aw_tick = tick;
      end
      if (s_axil_wvalid && s_axil_wready) begin
        w_tick = tick;
      end
    end
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    fail($sformatf("write to %03h not answered in %0d control cycles", address, LITE_TIMEOUT));
  endtask

  task automatic register_read(input logic [11:0] address, output logic [31:0] data);
    bit sent;

    sent = 0;
    data = 32'hFFFF_FFFF;
    for (int tick = 0; tick < LITE_TIMEOUT; tick++) begin
      control_tick();
      s_axil_araddr  = address;
      s_axil_arvalid = !sent;
      s_axil_rready  = sent;
      if (s_axil_rvalid && s_axil_rready) begin
        data = s_axil_rdata;
        control_tick();
        s_axil_rready = 1'b0;
        return;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        sent = 1;
      end
    end
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
    fail($sformatf("read of %03h not answered in %0d control cycles", address, LITE_TIMEOUT));
  endtask

  task automatic configure();
    logic [39:0] bases [4];
    bit          same_edge;

    bases = '{RUN_A_BASE, RUN_B_BASE, CAND_BASE, PAGE_BASE};
    for (int i = 0; i < 4; i++) begin
      register_write(ADDR_RUN_A_LO + 12'(8 * i), {bases[i][31:12], 12'h000}, 4'hF, same_edge);
      register_write(ADDR_RUN_A_LO + 12'(8 * i + 4), {24'h0, bases[i][39:32]}, 4'hF, same_edge);
    end
  endtask

  // ==========================================================================
  // Records
  // ==========================================================================

  // The odd multiplier keeps the fingerprints of distinct indices distinct
  function automatic logic [39:0] fingerprint(input int index);
    return 40'(index) * 40'h9E_3779_B97F;
  endfunction

  function automatic logic [63:0] record_value(input int index);
    int source;
    source = index;
    foreach (DUPLICATES[i]) begin
      if (DUPLICATES[i] == index) begin
        source = index - DUPLICATE_DISTANCE;
      end
    end
    return {fingerprint(source), 24'(24'h1000 + index)};
  endfunction

  // Counted at the falling edge, so a record counts from the falling edge
  // ahead of its transfer
  int accepted      = 0;
  bit last_accepted = 0;

  task automatic offer_records();
    int stalled;

    stalled = 0;
    while (accepted < RECORD_COUNT) begin
      @(negedge clk);
      rec_valid = 1'b1;
      rec_data  = record_value(accepted);
      rec_last  = accepted == RECORD_COUNT - 1;
      if (rec_ready === 1'b1) begin
        accepted++;
        last_accepted = rec_last;
        stalled       = 0;
      end else if (++stalled == RECORD_TIMEOUT) begin
        fail($sformatf("record %0d of %0d not accepted in %0d cycles, rec_ready low", accepted + 1, RECORD_COUNT,
                       RECORD_TIMEOUT));
        break;
      end
    end
    @(negedge clk);
    rec_valid = 1'b0;
    rec_last  = 1'b0;
  endtask

  // ==========================================================================
  // Both bits in formation
  // ==========================================================================

  task automatic write_both_bits();
    bit same_edge;
    int waited;

    waited = 0;
    while (accepted < BOTH_BITS_AFTER) begin
      @(negedge clk);
      if (++waited == ARM_TIMEOUT) begin
        fail($sformatf("only %0d records accepted after %0d cycles, CONTROL = 0x3 not written", accepted,
                       ARM_TIMEOUT));
        return;
      end
    end
    $display("ways %0d cycle %0d: CONTROL = 0x3 after %0d records", MERGE_WAYS, cycle, accepted);
    register_write(ADDR_CONTROL, 32'h3, 4'hF, same_edge);
    if (!same_edge) begin
      fail("AW and W of CONTROL = 0x3 did not transfer at one control edge");
    end
  endtask

  // ==========================================================================
  // Status watch
  // ==========================================================================

  // The formation records of run buffer A, taken as soon as STATUS has left
  // formation, where every B response of formation is in
  logic [63:0] formed [$];

  function automatic void take_run_buffer_a();
    logic [36:0] index;
    formed.delete();
    if (memory.first(index) != 0) begin
      do begin
        if (index >= RUN_A_BASE[39:3] && index < RUN_A_BASE[39:3] + RUN_BYTES[39:3]) begin
          formed.push_back(memory[index]);
        end
      end while (memory.next(index) != 0);
    end
  endfunction

  // STATUS is read back to back. Its value is taken a control cycle before
  // R, so a read answered before rec_last is accepted must show formation.
  task automatic watch_status();
    logic [31:0] status;
    bit          formation_left;
    int          early_reads;
    longint      start;

    formation_left = 0;
    early_reads    = 0;
    start          = cycle;
    forever begin
      register_read(ADDR_STATUS, status);
      if (!last_accepted && status[2:0] != PHASE_FORMATION) begin
        early_reads++;
        if (early_reads == 1) begin
          fail($sformatf("STATUS phase %0d after %0d records, before rec_last", status[2:0], accepted));
        end
      end
      if (!formation_left && status[2:0] != PHASE_FORMATION) begin
        formation_left = 1;
        take_run_buffer_a();
        $display("ways %0d cycle %0d: formation left for phase %0d after %0d records", MERGE_WAYS, cycle,
                 status[2:0], accepted);
      end
      if (status[2:0] == PHASE_DONE) begin
        $display("ways %0d cycle %0d: epoch done", MERGE_WAYS, cycle);
        break;
      end
      if (cycle - start > longint'(EPOCH_TIMEOUT)) begin
        fail($sformatf("epoch not done in %0d cycles, STATUS %08h", EPOCH_TIMEOUT, status));
        break;
      end
    end
    if (early_reads > 1) begin
      $display("ways %0d: %0d STATUS reads in all outside formation before rec_last", MERGE_WAYS, early_reads);
    end
  endtask

  // ==========================================================================
  // End checks
  // ==========================================================================

  task automatic check_records_register();
    logic [31:0] records;
    register_read(ADDR_RECORDS, records);
    if (records != 32'(RECORD_COUNT)) begin
      fail($sformatf("RECORDS reads %0d, %0d records were offered", records, RECORD_COUNT));
    end
  endtask

  task automatic check_run_buffer_a();
    logic [63:0] expected [$];
    int          missing;
    int          extra;
    int          at;

    for (int i = 0; i < RECORD_COUNT; i++) begin
      expected.push_back(record_value(i));
    end
    expected.sort();
    formed.sort();

    // Merge of the two sorted lists
    missing = 0;
    extra   = 0;
    at      = 0;
    foreach (expected[i]) begin
      while (at < formed.size() && formed[at] < expected[i]) begin
        extra++;
        at++;
      end
      if (at < formed.size() && formed[at] == expected[i]) begin
        at++;
      end else begin
        missing++;
      end
    end
    extra += formed.size() - at;
    if (formed.size() != RECORD_COUNT || missing != 0 || extra != 0) begin
      fail($sformatf("run buffer A holds %0d records after formation, %0d offered ones missing, %0d others",
                     formed.size(), missing, extra));
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [31:0] status;
    bit          same_edge;
    longint      start;

    // Joint reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // Settings and START
    configure();
    register_write(ADDR_CONTROL, 32'h1, 4'hF, same_edge);

    // Filter clear, then formation
    start = cycle;
    do begin
      register_read(ADDR_STATUS, status);
      if (cycle - start > longint'(CLEAR_TIMEOUT)) begin
        fail($sformatf("no formation %0d cycles after START, STATUS %08h", CLEAR_TIMEOUT, status));
        break;
      end
    end while (status[2:0] != PHASE_FORMATION);

    if (status[2:0] == PHASE_FORMATION) begin
      $display("ways %0d cycle %0d: formation", MERGE_WAYS, cycle);
      fork
        offer_records();
        write_both_bits();
        watch_status();
      join
      $display("ways %0d cycle %0d: %0d records accepted, rec_last %0s", MERGE_WAYS, cycle, accepted,
               last_accepted ? "accepted" : "not accepted");
      check_records_register();
      check_run_buffer_a();
    end

    finished = 1;
  end

endmodule
