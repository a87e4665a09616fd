// ----------------------------------------------------------------------------
// insertion_sorter_tb.sv    Self-checking unit bench for the insertion sorter
// ----------------------------------------------------------------------------
module insertion_sorter_tb;

  parameter int SEED = 1;

  localparam int MAX_RECORDS = 16384;
  localparam int RUN_LENGTH  = 32;

  logic        clk;
  logic        rst;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_record;
  logic        in_last;
  logic        flush;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_record;
  logic        idle;

  insertion_sorter u_dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_record   (in_record),
    .in_last     (in_last),
    .flush       (flush),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_record  (out_record),
    .idle        (idle)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus and reference
  // ==========================================================================
  logic [63:0] stim_record [0:MAX_RECORDS-1];
  logic        stim_last   [0:MAX_RECORDS-1];
  logic        stim_flush  [0:MAX_RECORDS-1];
  int          stim_count;
  int          stim_index;

  logic [63:0] expected [0:MAX_RECORDS-1];
  int          expected_count;
  int          output_count;

  logic [63:0] run_records [0:RUN_LENGTH-1];
  int          run_count;

  int          errors;
  int          valid_percent;
  int          ready_percent;
  int          flush_wait;
  logic        flush_pending;
  int          seed_value;
  int          cycle_count;
  int          insert_count;
  int          pop_count;
  int          stall_cycles;
  logic        measure;

  function automatic int random_below(int limit);
    return $urandom % limit;
  endfunction

  // Close the reference run
  task automatic close_run();
    logic [63:0] value;
    int          position;

    for (int i = 1; i < run_count; i++) begin
      value    = run_records[i];
      position = i;
      while (position > 0 && run_records[position-1] > value) begin
        run_records[position] = run_records[position-1];
        position--;
      end
      run_records[position] = value;
    end

    for (int i = 0; i < run_count; i++) begin
      expected[expected_count] = run_records[i];
      expected_count++;
    end

    run_count = 0;
  endtask

  // Random stream of segments
  // Each segment ends on a last flag, on a flush pulse or on both; small value
  // ranges are mixed in so that equal records meet inside a run.
  task automatic make_stream(input int records, input int longest_segment);
    int remaining;
    int length;
    int ending;
    logic narrow;

    stim_count = 0;
    remaining  = records;

    while (remaining > 0) begin
      length = 1 + random_below(longest_segment);
      if (length > remaining)
        length = remaining;
      ending = random_below(3);
      narrow = (random_below(2) == 1);

      for (int i = 0; i < length; i++) begin
        if (narrow)
          stim_record[stim_count] = 64'($urandom % 16);
        else
          stim_record[stim_count] = {$urandom, $urandom};
        stim_last[stim_count]  = 1'b0;
        stim_flush[stim_count] = 1'b0;
        stim_count++;
      end

      stim_last[stim_count-1]  = (ending != 1);
      stim_flush[stim_count-1] = (ending != 0);
      remaining -= length;
    end
  endtask

  // Continuous stream of full runs
  task automatic make_full_runs(input int runs);
    stim_count = 0;
    for (int i = 0; i < runs * RUN_LENGTH; i++) begin
      stim_record[stim_count] = {$urandom, $urandom};
      stim_last[stim_count]   = 1'b0;
      stim_flush[stim_count]  = 1'b0;
      stim_count++;
    end
  endtask

  // ==========================================================================
  // Cycle driver and checker
  // ==========================================================================
  logic running;

  // Sampling and driving share one clocked block, so every handshake is
  // judged on the values that the sorter sees at the same edge.
  always @(posedge clk) begin
    if (running)
      cycle_body();
  end

  task automatic cycle_body();
    logic inserted;
    logic popped;

    cycle_count++;
    inserted = in_valid & in_ready;
    popped   = out_valid & out_ready;

    // Reference update
    if (inserted) begin
      run_records[run_count] = in_record;
      run_count++;
      if (in_last || run_count == RUN_LENGTH)
        close_run();
      if (stim_flush[stim_index]) begin
        flush_pending = 1'b1;
        flush_wait    = random_below(4);
      end
      stim_index++;
      insert_count++;
    end

    if (flush && run_count != 0)
      close_run();

    // Output check
    if (popped) begin
      if (output_count >= expected_count) begin
        if (errors < 10)
          $display("ERROR unexpected output %016h", out_record);
        errors++;
      end else if (out_record !== expected[output_count]) begin
        if (errors < 10)
          $display("ERROR output %0d is %016h, expected %016h", output_count, out_record, expected[output_count]);
        errors++;
      end
      output_count++;
      pop_count++;
    end

    if (measure && !(inserted && popped))
      stall_cycles++;

    // Next inputs
    flush <= 1'b0;
    if (flush_pending) begin
      in_valid <= 1'b0;
      if (flush_wait == 0) begin
        flush         <= 1'b1;
        flush_pending  = 1'b0;
      end else begin
        flush_wait--;
      end
    end else if (stim_index < stim_count && (!in_valid || inserted)) begin
      if (random_below(100) < valid_percent) begin
        in_valid  <= 1'b1;
        in_record <= stim_record[stim_index];
        in_last   <= stim_last[stim_index];
      end else begin
        in_valid  <= 1'b0;
      end
    end else if (stim_index >= stim_count) begin
      in_valid <= 1'b0;
    end

    out_ready <= (random_below(100) < ready_percent);
  endtask

  task automatic step();
    @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;

    waited = 0;
    while ((stim_index < stim_count || flush_pending || in_valid || output_count < expected_count || run_count != 0) && waited < limit) begin
      step();
      waited++;
    end

    repeat (4) step();

    if (output_count != expected_count || run_count != 0) begin
      $display("ERROR phase ended with %0d of %0d records out, %0d held in an open run", output_count, expected_count, run_count);
      errors++;
    end
    if (!idle) begin
      $display("ERROR sorter not idle after the phase");
      errors++;
    end
  endtask

  // Control changes on the falling edge, away from the sampling edge
  task automatic start_phase();
    @(negedge clk);
    running       = 1'b1;
    stim_index    = 0;
    flush_pending = 1'b0;
    run_count     = 0;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    seed_value = SEED;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));

    running        = 1'b0;
    errors         = 0;
    expected_count = 0;
    output_count   = 0;
    cycle_count    = 0;
    measure        = 1'b0;
    stall_cycles   = 0;
    in_valid       = 1'b0;
    in_record      = 64'd0;
    in_last        = 1'b0;
    flush          = 1'b0;
    out_ready      = 1'b0;
    stim_count     = 0;
    start_phase();

    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    @(posedge clk);

    if (!idle || out_valid) begin
      $display("ERROR sorter not idle after reset");
      errors++;
    end

    // Random segments, free flow
    @(negedge clk);
    running = 1'b0;
    make_stream(3000, 100);
    start_phase();
    valid_percent = 100;
    ready_percent = 100;
    drain(20000);
    $display("phase free flow: %0d records", output_count);

    // Random segments, gaps and back-pressure
    @(negedge clk);
    running = 1'b0;
    make_stream(4000, 80);
    start_phase();
    valid_percent = 70;
    ready_percent = 40;
    drain(40000);
    $display("phase back-pressure: %0d records", output_count);

    // Short runs only
    @(negedge clk);
    running = 1'b0;
    make_stream(1000, 6);
    start_phase();
    valid_percent = 80;
    ready_percent = 60;
    drain(20000);
    $display("phase short runs: %0d records", output_count);

    // Output held for long stretches
    @(negedge clk);
    running = 1'b0;
    make_stream(2000, 64);
    start_phase();
    valid_percent = 100;
    ready_percent = 5;
    drain(80000);
    $display("phase slow sink: %0d records", output_count);

    // Throughput over full runs
    @(negedge clk);
    running = 1'b0;
    make_full_runs(40);
    stim_last[stim_count-1] = 1'b1;
    start_phase();
    valid_percent = 100;
    ready_percent = 100;
    insert_count  = 0;
    pop_count     = 0;
    repeat (2 * RUN_LENGTH) step();
    measure <= 1'b1;
    repeat (36 * RUN_LENGTH) step();
    measure <= 1'b0;
    drain(4000);
    $display("phase throughput: %0d stall cycles over %0d cycles", stall_cycles, 36 * RUN_LENGTH);
    if (stall_cycles != 0) begin
      $display("ERROR sorter missed one record in and one out per cycle in %0d cycles", stall_cycles);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS insertion_sorter (%0d records, %0d cycles)", output_count, cycle_count);
    else
      $display("BENCH FAIL insertion_sorter (%0d errors)", errors);
    $finish;
  end

endmodule
