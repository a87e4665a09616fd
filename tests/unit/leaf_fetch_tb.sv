// ----------------------------------------------------------------------------
// leaf_fetch_tb.sv    Self-checking unit bench for the leaf fetch
// ----------------------------------------------------------------------------
module leaf_fetch_tb;

  parameter int MERGE_WAYS = 16;
  parameter int SEED       = 1;

  localparam int WAY_BITS      = $clog2(MERGE_WAYS);
  localparam int LINES         = 256 / MERGE_WAYS;
  localparam int LINE_BITS     = 8 - WAY_BITS;
  localparam int LATENCY       = 80;
  localparam int MAX_READS     = 32;
  localparam int MAX_WAY_BEATS = 1024;
  localparam int MAX_BURSTS    = 8192;
  localparam logic [39:0] BASE = 40'h40_0000_0000;

  logic                clk;
  logic                rst;
  logic                start;
  logic [39:0]         src_base;
  logic [24:0]         run_length;
  logic [19:0]         run_count;
  logic [24:0]         last_run_length;
  logic [19:0]         group_count;
  logic                ar_valid;
  logic                ar_ready;
  logic [39:0]         ar_addr;
  logic [7:0]          ar_len;
  logic [5:0]          ar_id;
  logic                r_valid;
  logic                r_ready;
  logic [511:0]        r_data;
  logic [5:0]          r_id;
  logic [1:0]          r_resp;
  logic                r_last;
  logic                wr_valid;
  logic [7:0]          wr_addr;
  logic [511:0]        wr_data;
  logic                line_free_valid;
  logic [WAY_BITS-1:0] line_free_way;
  logic                read_error;
  logic                done;

  leaf_fetch #(.MERGE_WAYS(MERGE_WAYS)) u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .start           (start),
    .src_base        (src_base),
    .run_length      (run_length),
    .run_count       (run_count),
    .last_run_length (last_run_length),
    .group_count     (group_count),
    .ar_valid        (ar_valid),
    .ar_ready        (ar_ready),
    .ar_addr         (ar_addr),
    .ar_len          (ar_len),
    .ar_id           (ar_id),
    .r_valid         (r_valid),
    .r_ready         (r_ready),
    .r_data          (r_data),
    .r_id            (r_id),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .line_free_valid (line_free_valid),
    .line_free_way   (line_free_way),
    .read_error      (read_error),
    .done            (done)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Reference
  // ==========================================================================
  int          cycle;
  int          errors;
  logic [39:0] expected_addr [0:MERGE_WAYS-1][0:MAX_WAY_BEATS-1];
  int          expected_run  [0:MERGE_WAYS-1][0:MAX_WAY_BEATS-1];
  int          expected_count [0:MERGE_WAYS-1];
  int          request_count  [0:MERGE_WAYS-1];
  int          write_count    [0:MERGE_WAYS-1];
  int          occupancy      [0:MERGE_WAYS-1];
  int          total_beats;
  int          free_percent;
  int          error_beat;
  logic        expect_error;
  int          pass_requests;
  int          pass_runs;
  logic [MERGE_WAYS-1:0] first_round;

  function automatic logic [511:0] beat_value(logic [39:0] addr);
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = addr[37:6] * 32'h9E37_79B9 + 32'(i) * 32'h0101_0101 + 32'(SEED);
    end
    return value;
  endfunction

  task automatic build_reference(input int length, input int runs, input int last_length);
    int groups;
    int run;
    int beats;
    groups      = (runs + MERGE_WAYS - 1) / MERGE_WAYS;
    total_beats = 0;
    for (int way = 0; way < MERGE_WAYS; way++) begin
      expected_count[way] = 0;
      for (int group = 0; group < groups; group++) begin
        run = group * MERGE_WAYS + way;
        if (run < runs) begin
          beats = (run == runs - 1) ? (last_length + 7) / 8 : length / 8;
          for (int beat = 0; beat < beats; beat++) begin
            expected_addr[way][expected_count[way]] = BASE + 40'(run) * 40'(length) * 40'd8 + 40'(beat) * 40'd64;
            expected_run[way][expected_count[way]]  = run;
            expected_count[way]++;
          end
        end
      end
      total_beats += expected_count[way];
    end
  endtask

  // ==========================================================================
  // AXI read subordinate
  // ==========================================================================
  // Bursts are served 80 cycles after their address, one beat per cycle. Beats
  // of different IDs interleave at random, and each ID stays in order.
  logic [39:0] burst_addr  [0:MAX_BURSTS-1];
  int          burst_beats [0:MAX_BURSTS-1];
  int          burst_sent  [0:MAX_BURSTS-1];
  int          burst_id    [0:MAX_BURSTS-1];
  int          burst_due   [0:MAX_BURSTS-1];
  int          burst_count;
  int          burst_oldest;
  int          open_bursts;
  int          beat_number;
  logic        shuffle;

  always @(posedge clk) begin
    int choice;
    int candidates;
    logic blocked;
    cycle <= cycle + 1;
    if (rst) begin
      ar_ready <= 1'b0;
      r_valid  <= 1'b0;
    end else begin
      // Address handshake and request checks
      if (ar_valid && ar_ready) begin
        check_request();
        burst_addr[burst_count]  = ar_addr;
        burst_beats[burst_count] = int'(ar_len) + 1;
        burst_sent[burst_count]  = 0;
        burst_id[burst_count]    = int'(ar_id);
        burst_due[burst_count]   = cycle + LATENCY;
        burst_count++;
        open_bursts++;
      end

      // Data handshake
      if (r_valid && r_ready) begin
        for (int i = burst_oldest; i < burst_count; i++) begin
          if (burst_id[i] == int'(r_id) && burst_sent[i] < burst_beats[i]) begin
            burst_sent[i]++;
            if (burst_sent[i] == burst_beats[i]) begin
              open_bursts--;
            end
            break;
          end
        end
        while (burst_oldest < burst_count && burst_sent[burst_oldest] == burst_beats[burst_oldest]) begin
          burst_oldest++;
        end
      end

      // Next beat
      if (!r_valid || r_ready) begin
        choice     = -1;
        candidates = 0;
        for (int i = burst_oldest; i < burst_count; i++) begin
          blocked = 1'b0;
          for (int j = burst_oldest; j < i; j++) begin
            if (burst_id[j] == burst_id[i] && burst_sent[j] < burst_beats[j]) begin
              blocked = 1'b1;
            end
          end
          if (!blocked && burst_sent[i] < burst_beats[i] && burst_due[i] <= cycle) begin
            candidates++;
            if (choice < 0 || (shuffle && $urandom_range(candidates - 1) == 0)) begin
              choice = i;
            end
          end
        end
        if (choice >= 0) begin
          r_valid <= 1'b1;
          r_id    <= 6'(burst_id[choice]);
          r_data  <= beat_value(burst_addr[choice] + 40'(64 * burst_sent[choice]));
          r_last  <= burst_sent[choice] == burst_beats[choice] - 1;
          r_resp  <= (beat_number == error_beat) ? 2'b10 : 2'b00;
          beat_number++;
        end else begin
          r_valid <= 1'b0;
        end
      end

      ar_ready <= open_bursts < MAX_READS - 1 && $urandom_range(99) >= 10;
    end
  end

  task automatic check_request();
    int way;
    int index;
    way   = int'(ar_id);
    index = request_count[way];
    if (ar_id >= 6'(MERGE_WAYS) || ar_len > 8'd3) begin
      errors++;
      $display("ERROR cycle %0d: AR id %0d len %0d", cycle, ar_id, ar_len);
      return;
    end
    for (int beat = 0; beat <= int'(ar_len); beat++) begin
      if (index + beat >= expected_count[way]
          || expected_addr[way][index + beat] != ar_addr + 40'(64 * beat)
          || expected_run[way][index + beat] != expected_run[way][index]) begin
        errors++;
        $display("ERROR cycle %0d: way %0d AR %h len %0d does not follow its run (beat %0d)",
                 cycle, way, ar_addr, ar_len, index);
        return;
      end
    end
    request_count[way] = index + int'(ar_len) + 1;

    // Round robin, so every way gets its first burst before any way its second
    if (pass_runs >= MERGE_WAYS && pass_requests < MERGE_WAYS) begin
      if (first_round[way]) begin
        errors++;
        $display("ERROR cycle %0d: way %0d requested twice in the first round", cycle, way);
      end
      first_round[way] = 1'b1;
    end
    pass_requests++;
    if (occupancy_reserved(way) > LINES) begin
      errors++;
      $display("ERROR cycle %0d: way %0d requested beyond its ring", cycle, way);
    end
  endtask

  function automatic int occupancy_reserved(int way);
    return request_count[way] - write_count[way] + occupancy[way];
  endfunction

  // ==========================================================================
  // Ring writes and line consumer
  // ==========================================================================
  always @(posedge clk) begin
    int way;
    int line;
    int pick;
    int tries;
    if (rst) begin
      line_free_valid <= 1'b0;
    end else begin
      if (wr_valid) begin
        way  = int'(wr_addr[7:LINE_BITS]);
        line = int'(wr_addr[LINE_BITS-1:0]);
        if (write_count[way] >= expected_count[way]) begin
          errors++;
          $display("ERROR cycle %0d: extra write for way %0d", cycle, way);
        end else begin
          if (line != write_count[way] % LINES) begin
            errors++;
            $display("ERROR cycle %0d: way %0d wrote line %0d, expected %0d", cycle, way, line, write_count[way] % LINES);
          end
          if (wr_data != beat_value(expected_addr[way][write_count[way]])) begin
            errors++;
            $display("ERROR cycle %0d: way %0d beat %0d data differs", cycle, way, write_count[way]);
          end
        end
        write_count[way]++;
        occupancy[way]++;
        if (occupancy[way] > LINES) begin
          errors++;
          $display("ERROR cycle %0d: way %0d ring overflow", cycle, way);
        end
      end

      // Free one line of a random way that holds one
      line_free_valid <= 1'b0;
      if ($urandom_range(99) < free_percent) begin
        pick = $urandom_range(MERGE_WAYS - 1);
        for (tries = 0; tries < MERGE_WAYS; tries++) begin
          if (occupancy[(pick + tries) % MERGE_WAYS] > 0) begin
            break;
          end
        end
        if (tries < MERGE_WAYS) begin
          way = (pick + tries) % MERGE_WAYS;
          occupancy[way]--;
          line_free_valid <= 1'b1;
          line_free_way   <= WAY_BITS'(way);
        end
      end
    end
  end

  // ==========================================================================
  // Pass runner
  // ==========================================================================
  task automatic run_pass(input int length, input int runs, input int last_length,
                          input int free, input logic mix, input int bad_beat,
                          output int cycles);
    int wait_cycles;
    int start_cycle;
    build_reference(length, runs, last_length);
    for (int way = 0; way < MERGE_WAYS; way++) begin
      request_count[way] = 0;
      write_count[way]   = 0;
      occupancy[way]     = 0;
    end
    burst_count   = 0;
    burst_oldest  = 0;
    free_percent  = free;
    shuffle       = mix;
    error_beat    = bad_beat;
    beat_number   = 0;
    pass_requests = 0;
    pass_runs     = runs;
    first_round   = '0;
    expect_error  = bad_beat >= 0 && bad_beat < total_beats;

    @(posedge clk);
    start           <= 1'b1;
    src_base        <= BASE;
    run_length      <= 25'(length);
    run_count       <= 20'(runs);
    last_run_length <= 25'(last_length);
    group_count     <= 20'((runs + MERGE_WAYS - 1) / MERGE_WAYS);
    @(posedge clk);
    start       <= 1'b0;
    start_cycle  = cycle;
    @(posedge clk);

    wait_cycles = 0;
    while (!done && wait_cycles < 100000) begin
      @(posedge clk);
      wait_cycles++;
      if (!done) begin
        for (int way = 0; way < MERGE_WAYS; way++) begin
          if (write_count[way] > expected_count[way]) begin
            errors++;
          end
        end
      end
    end
    cycles = cycle - start_cycle;

    if (!done) begin
      errors++;
      $display("ERROR: pass L=%0d R=%0d last=%0d never done", length, runs, last_length);
    end
    for (int way = 0; way < MERGE_WAYS; way++) begin
      if (write_count[way] != expected_count[way] || request_count[way] != expected_count[way]) begin
        errors++;
        $display("ERROR: way %0d got %0d writes and %0d requested beats, expected %0d",
                 way, write_count[way], request_count[way], expected_count[way]);
      end
    end
    if (read_error != expect_error) begin
      errors++;
      $display("ERROR: read_error %b, expected %b", read_error, expect_error);
    end
    repeat (20) @(posedge clk);
    if (burst_oldest != burst_count || ar_valid) begin
      errors++;
      $display("ERROR: requests after done (%0d of %0d bursts complete, ar_valid %b)",
               burst_oldest, burst_count, ar_valid);
    end
    $display("pass L=%0d R=%0d last=%0d: %0d beats in %0d cycles", length, runs, last_length, total_beats, cycles);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int cycles;
  int seed;

  initial begin
    seed = SEED;
    void'($urandom(seed));
    errors          = 0;
    cycle           = 0;
    burst_count     = 0;
    burst_oldest    = 0;
    open_bursts     = 0;
    rst             = 1'b1;
    start           = 1'b0;
    src_base        = '0;
    run_length      = '0;
    run_count       = '0;
    last_run_length = '0;
    group_count     = '0;
    free_percent    = 0;
    error_beat      = -1;
    pass_requests   = 0;
    pass_runs       = 0;
    first_round     = '0;
    for (int way = 0; way < MERGE_WAYS; way++) begin
      expected_count[way] = 0;
      write_count[way]    = 0;
      request_count[way]  = 0;
      occupancy[way]      = 0;
    end
    repeat (5) @(posedge clk);
    rst <= 1'b0;
    repeat (3) @(posedge clk);

    // Fast consumer, one group of full runs, beat rate near one per cycle
    run_pass(32 * MERGE_WAYS, MERGE_WAYS, 32 * MERGE_WAYS, 100, 1'b0, -1, cycles);
    if (cycles > total_beats + total_beats / 8 + 2 * LATENCY) begin
      errors++;
      $display("ERROR: %0d beats took %0d cycles", total_beats, cycles);
    end

    // Several groups with a short last group, slow and uneven consumers
    run_pass(32, 2 * MERGE_WAYS + 5, 5, 30, 1'b1, -1, cycles);
    run_pass(32, MERGE_WAYS + 1, 1, 60, 1'b1, -1, cycles);
    run_pass(32, 1, 32, 50, 1'b1, -1, cycles);
    run_pass(32, 1, 3, 50, 1'b1, -1, cycles);
    run_pass(32 * MERGE_WAYS, 3, 100, 40, 1'b1, -1, cycles);
    run_pass(32 * MERGE_WAYS, MERGE_WAYS + 4, 32 * MERGE_WAYS, 25, 1'b1, -1, cycles);
    run_pass(32, 5 * MERGE_WAYS - 3, 31, 15, 1'b1, -1, cycles);

    // Error response is sticky, and the next start clears it
    run_pass(32, 2 * MERGE_WAYS, 32, 60, 1'b1, 17, cycles);
    run_pass(32, MERGE_WAYS, 9, 60, 1'b1, -1, cycles);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
