// ----------------------------------------------------------------------------
// run_writer_tb.sv    Self-checking unit bench for the run writer
// ----------------------------------------------------------------------------
module run_writer_tb;

  parameter int SEED = 1;

  localparam logic [39:0] BASE        = 40'h12_3456_7000;
  localparam int          REGION_WORDS = 8192;
  localparam int          MAX_BEATS    = 4096;
  localparam int          MAX_BURSTS   = 1024;

  logic         clk;
  logic         rst;
  logic         start;
  logic [39:0]  base_addr;
  logic         in_valid;
  logic         in_ready;
  logic [63:0]  in_data;
  logic         flush;
  logic [24:0]  item_count;
  logic         idle;
  logic         write_error;
  logic         aw_valid;
  logic         aw_ready;
  logic [39:0]  aw_addr;
  logic [7:0]   aw_len;
  logic         w_valid;
  logic         w_ready;
  logic [511:0] w_data;
  logic [63:0]  w_strb;
  logic         w_last;
  logic         b_valid;
  logic         b_ready;
  logic [1:0]   b_resp;
  logic         stage_ce;
  logic         stage_we;
  logic [7:0]   stage_addr;
  logic [127:0] stage_wdata;
  logic [127:0] stage_rdata;

  run_writer u_dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (start),
    .base_addr   (base_addr),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .flush       (flush),
    .item_count  (item_count),
    .idle        (idle),
    .write_error (write_error),
    .aw_valid    (aw_valid),
    .aw_ready    (aw_ready),
    .aw_addr     (aw_addr),
    .aw_len      (aw_len),
    .w_valid     (w_valid),
    .w_ready     (w_ready),
    .w_data      (w_data),
    .w_strb      (w_strb),
    .w_last      (w_last),
    .b_valid     (b_valid),
    .b_ready     (b_ready),
    .b_resp      (b_resp),
    .stage_ce    (stage_ce),
    .stage_we    (stage_we),
    .stage_addr  (stage_addr),
    .stage_wdata (stage_wdata),
    .stage_rdata (stage_rdata)
  );

  sram_256x128 u_stage (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .ce          (stage_ce),
    .we          (stage_we),
    .addr        (stage_addr),
    .wdata       (stage_wdata),
    .rdata       (stage_rdata)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Test state
  // ==========================================================================
  int          cycle;
  int          errors;
  logic [63:0] records [0:REGION_WORDS-1];
  int          record_count;
  int          record_index;
  int          in_gap_percent;
  logic        source_on;
  int          first_accept;
  int          last_accept;

  int          w_stall_percent;
  int          aw_stall_percent;
  int          long_stall_at;
  int          long_stall_length;
  int          b_delay_max;
  int          error_burst;

  logic [63:0] memory  [0:REGION_WORDS-1];
  logic [7:0]  touched [0:REGION_WORDS-1];

  logic [39:0] burst_addr   [0:MAX_BURSTS-1];
  int          aw_count;
  int          burst_done;
  logic [511:0] beat_data [0:MAX_BEATS-1];
  logic [63:0]  beat_strb [0:MAX_BEATS-1];
  logic         beat_last [0:MAX_BEATS-1];
  int          w_count;
  int          b_due   [0:MAX_BURSTS-1];
  logic [1:0]  b_code  [0:MAX_BURSTS-1];
  int          b_count;
  int          zero_beats;

  function automatic logic [63:0] record_value(int index);
    logic [63:0] value;
    value = {32'(index) * 32'h9E37_79B9 ^ 32'(SEED), 32'(index) ^ 32'h5A5A_0000};
    return value;
  endfunction

  // ==========================================================================
  // Record source
  // ==========================================================================
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      if (in_valid && in_ready) begin
        if (first_accept < 0) begin
          first_accept = cycle;
        end
        last_accept = cycle;
        record_index = record_index + 1;
      end
      if (source_on && record_index < record_count && $urandom_range(99) >= in_gap_percent) begin
        in_valid <= 1'b1;
        in_data  <= records[record_index];
      end else begin
        in_valid <= 1'b0;
        in_data  <= '0;
      end
    end
  end

  // ==========================================================================
  // AXI write subordinate
  // ==========================================================================
  logic         aw_hold_valid;
  logic [39:0]  aw_hold_addr;
  logic         w_hold_valid;
  logic [576:0] w_hold;

  always @(posedge clk) begin
    if (rst) begin
      aw_ready <= 1'b0;
      w_ready  <= 1'b0;
      b_valid  <= 1'b0;
      aw_hold_valid <= 1'b0;
      w_hold_valid  <= 1'b0;
    end else begin
      // Stability of held requests
      if (aw_hold_valid && (!aw_valid || aw_addr != aw_hold_addr)) begin
        errors++;
        $display("ERROR cycle %0d: AW changed before its handshake", cycle);
      end
      if (w_hold_valid && (!w_valid || {w_last, w_strb, w_data} != w_hold)) begin
        errors++;
        $display("ERROR cycle %0d: W changed before its handshake", cycle);
      end
      aw_hold_valid <= aw_valid && !aw_ready;
      aw_hold_addr  <= aw_addr;
      w_hold_valid  <= w_valid && !w_ready;
      w_hold        <= {w_last, w_strb, w_data};

      // Address handshake
      if (aw_valid && aw_ready) begin
        if (aw_len != 8'd3 || aw_addr[7:0] != 8'd0 || aw_addr < BASE
            || aw_addr >= BASE + 40'(REGION_WORDS * 8)) begin
          errors++;
          $display("ERROR cycle %0d: bad AW addr %h len %0d", cycle, aw_addr, aw_len);
        end
        burst_addr[aw_count] = aw_addr;
        aw_count = aw_count + 1;
      end

      // Data handshake
      if (w_valid && w_ready) begin
        beat_data[w_count] = w_data;
        beat_strb[w_count] = w_strb;
        beat_last[w_count] = w_last;
        if (w_strb == 64'd0) begin
          zero_beats = zero_beats + 1;
        end
        w_count = w_count + 1;
      end

      // Bursts complete once address and four beats are in
      while (burst_done < aw_count && w_count >= 4 * (burst_done + 1)) begin
        commit_burst(burst_done);
        b_due[burst_done]  = cycle + $urandom_range(b_delay_max);
        b_code[burst_done] = (burst_done == error_burst) ? 2'b10 : 2'b00;
        burst_done = burst_done + 1;
      end

      // Responses in order, each no earlier than its due cycle
      if (b_valid && b_ready) begin
        b_count = b_count + 1;
      end
      if (b_count < burst_done && b_due[b_count] <= cycle && !(b_valid && !b_ready)) begin
        b_valid <= 1'b1;
        b_resp  <= b_code[b_count];
      end else if (b_ready) begin
        b_valid <= 1'b0;
      end

      // Ready patterns
      aw_ready <= $urandom_range(99) >= aw_stall_percent;
      if (cycle >= long_stall_at && cycle < long_stall_at + long_stall_length) begin
        w_ready <= 1'b0;
      end else begin
        w_ready <= $urandom_range(99) >= w_stall_percent;
      end
    end
  end

  task automatic commit_burst(int burst);
    int offset;
    int word;
    int beat;
    for (int i = 0; i < 4; i++) begin
      beat = 4 * burst + i;
      if (beat_last[beat] != (i == 3)) begin
        errors++;
        $display("ERROR: burst %0d beat %0d has WLAST %b", burst, i, beat_last[beat]);
      end
      offset = int'(burst_addr[burst] - BASE) + 64 * i;
      for (int lane = 0; lane < 8; lane++) begin
        word = offset / 8 + lane;
        for (int b = 0; b < 8; b++) begin
          if (beat_strb[beat][8*lane + b]) begin
            memory[word][8*b +: 8] = beat_data[beat][64*lane + 8*b +: 8];
            touched[word][b] = 1'b1;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Stream runner
  // ==========================================================================
  task automatic run_stream(input int count, input int gap, input int w_stall,
                            input int stall_at, input int stall_length, input int b_delay,
                            input int bad_burst);
    int wait_cycles;
    int start_cycle;
    for (int i = 0; i < REGION_WORDS; i++) begin
      memory[i]  = '0;
      touched[i] = 8'd0;
      records[i] = record_value(i + 1000 * count);
    end
    record_count      = count;
    record_index      = 0;
    source_on         = 1'b0;
    in_gap_percent    = gap;
    w_stall_percent   = w_stall;
    aw_stall_percent  = w_stall;
    b_delay_max       = b_delay;
    error_burst       = bad_burst;
    aw_count          = 0;
    burst_done        = 0;
    w_count           = 0;
    b_count           = 0;
    zero_beats        = 0;
    first_accept      = -1;
    last_accept       = -1;

    @(posedge clk);
    start_cycle       = cycle;
    long_stall_at     = stall_at < 0 ? 32'h7fff_ffff : cycle + stall_at;
    long_stall_length = stall_length;
    start     <= 1'b1;
    base_addr <= BASE;
    @(posedge clk);
    start     <= 1'b0;
    source_on <= 1'b1;
    @(posedge clk);

    wait_cycles = 0;
    while (record_index < count && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    flush <= 1'b1;
    while (!idle && wait_cycles < 200000) begin
      @(posedge clk);
      wait_cycles++;
    end
    repeat (4) @(posedge clk);
    flush <= 1'b0;

    check_stream(count, bad_burst);
    if (count > 1) begin
      $display("stream %0d records: accepted over %0d cycles, %0d cycles to idle",
               count, last_accept - first_accept + 1, cycle - start_cycle);
    end
  endtask

  task automatic check_stream(input int count, input int bad_burst);
    int bursts;
    int data_beats;
    int bad;
    bursts     = (count + 31) / 32;
    data_beats = (count + 7) / 8;
    bad        = 0;
    if (!idle) begin
      errors++;
      $display("ERROR: %0d records, writer never idle", count);
    end
    if (item_count != 25'(count)) begin
      errors++;
      $display("ERROR: item_count %0d, expected %0d", item_count, count);
    end
    if (aw_count != bursts || w_count != 4 * bursts || b_count != bursts) begin
      errors++;
      $display("ERROR: %0d records gave %0d AW, %0d W, %0d B", count, aw_count, w_count, b_count);
    end
    if (zero_beats != 4 * bursts - data_beats) begin
      errors++;
      $display("ERROR: %0d records gave %0d padding beats", count, zero_beats);
    end
    for (int burst = 0; burst < aw_count; burst++) begin
      if (burst_addr[burst] != BASE + 40'(256 * burst)) begin
        errors++;
        $display("ERROR: burst %0d at %h", burst, burst_addr[burst]);
      end
    end
    for (int i = 0; i < REGION_WORDS; i++) begin
      if (i < count) begin
        if (touched[i] != 8'hFF || memory[i] != records[i]) begin
          bad++;
          if (bad < 5) begin
            $display("ERROR: record %0d is %h (bytes %b), expected %h", i, memory[i], touched[i], records[i]);
          end
        end
      end else if (touched[i] != 8'd0) begin
        bad++;
        if (bad < 5) begin
          $display("ERROR: word %0d beyond the stream was written", i);
        end
      end
    end
    if (bad != 0) begin
      errors++;
    end
    if (write_error != (bad_burst >= 0 && bad_burst < bursts)) begin
      errors++;
      $display("ERROR: write_error %b after %0d records", write_error, count);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int sizes [10] = '{0, 1, 7, 8, 9, 31, 32, 33, 257, 1000};
  int rate_cycles;
  int stall_cost;
  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    source_on = 1'b0;
    errors    = 0;
    cycle     = 0;
    rst       = 1'b1;
    start     = 1'b0;
    flush     = 1'b0;
    base_addr = '0;
    record_count = 0;
    record_index = 0;
    long_stall_at     = 32'h7fff_ffff;
    long_stall_length = 0;
    w_stall_percent   = 0;
    aw_stall_percent  = 0;
    b_delay_max       = 0;
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Full rate without stalls
    run_stream(4000, 0, 0, -1, 0, 4, -1);
    rate_cycles = last_accept - first_accept + 1;
    $display("no stall: %0d records in %0d cycles", 4000, rate_cycles);
    if (rate_cycles != 4000) begin
      errors++;
      $display("ERROR: input did not run at one record per cycle");
    end

    // One long W stall costs about half its length
    run_stream(4000, 0, 0, 1500, 300, 4, -1);
    stall_cost = last_accept - first_accept + 1 - 4000;
    $display("stall of 300 cycles cost %0d cycles", stall_cost);
    if (stall_cost < 90 || stall_cost > 225) begin
      errors++;
      $display("ERROR: stall cost outside 90 to 225 cycles");
    end

    // A stall that fills the stage
    run_stream(4000, 0, 0, 500, 1500, 20, -1);
    $display("stall of 1500 cycles cost %0d cycles", last_accept - first_accept + 1 - 4000);

    // Stream lengths with random stalls and late responses
    foreach (sizes[i]) begin
      run_stream(sizes[i], 20, 30, -1, 0, 60, -1);
    end
    for (int i = 0; i < 6; i++) begin
      run_stream(1 + $urandom_range(3000), $urandom_range(50), $urandom_range(80),
                 $urandom_range(400), $urandom_range(600), $urandom_range(100), -1);
    end

    // Error response is sticky, and the next start clears it
    run_stream(300, 10, 30, -1, 0, 30, 3);
    run_stream(100, 10, 30, -1, 0, 30, -1);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
