// ----------------------------------------------------------------------------
// duplicate_detector_tb.sv    Self-checking unit bench for the duplicate detector
// ----------------------------------------------------------------------------
module duplicate_detector_tb;

  parameter int SEED = 1;

  localparam int MAX_RECORDS = 8192;
  localparam logic [64:0] EOR = {1'b1, 64'd0};

  logic        clk;
  logic        rst;
  logic        start;
  logic        in_valid;
  logic [64:0] in_item;
  logic        in_pop;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_pair;
  logic        done;
  logic [24:0] pair_count;

  duplicate_detector u_dut (
    .clk        (clk),
    .rst        (rst),
    .start      (start),
    .in_valid   (in_valid),
    .in_item    (in_item),
    .in_pop     (in_pop),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_pair   (out_pair),
    .done       (done),
    .pair_count (pair_count)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus and reference
  // ==========================================================================
  logic [64:0] stream   [0:MAX_RECORDS];
  int          stream_count;
  int          stream_index;

  logic [63:0] expected [0:MAX_RECORDS-1];
  int          expected_count;
  int          output_count;

  int          errors;
  int          valid_percent;
  int          ready_percent;
  int          seed_value;
  logic        running;
  logic        eor_taken;
  int          idle_pops;
  logic        measure;

  function automatic int random_below(int limit);
    return $urandom % limit;
  endfunction

  // Sorted stream with groups of equal fingerprint
  // Pages are drawn without repeats, group sizes run from 1 to largest_group,
  // and the pairs expected are derived from the sorted list.
  task automatic make_stream(input int records, input int largest_group, input logic [39:0] fingerprint_mask);
    logic [63:0] value;
    logic [39:0] fingerprint;
    int          size;
    int          position;
    logic [23:0] first_page;

    stream_count = 0;
    while (stream_count < records) begin
      size        = 1 + random_below(largest_group);
      fingerprint = 40'({$urandom, $urandom}) & fingerprint_mask;
      for (int i = 0; i < size && stream_count < records; i++) begin
        value = {fingerprint, 24'(stream_count * 7 + random_below(7))};
        stream[stream_count] = {1'b0, value};
        stream_count++;
      end
    end

    for (int i = 1; i < stream_count; i++) begin
      value    = stream[i][63:0];
      position = i;
      while (position > 0 && stream[position-1][63:0] > value) begin
        stream[position] = stream[position-1];
        position--;
      end
      stream[position] = {1'b0, value};
    end

    expected_count = 0;
    first_page     = stream[0][23:0];
    for (int i = 1; i < stream_count; i++) begin
      if (stream[i][63:24] == stream[i-1][63:24]) begin
        expected[expected_count] = {8'd0, first_page, 8'd0, stream[i][23:0]};
        expected_count++;
      end else begin
        first_page = stream[i][23:0];
      end
    end

    stream[stream_count] = EOR;
    stream_count++;
  endtask

  // ==========================================================================
  // Cycle driver and checker
  // ==========================================================================
  always @(posedge clk) begin
    if (running)
      cycle_body();
  end

  task automatic cycle_body();
    if (in_pop && !in_valid) begin
      $display("ERROR pop without a valid item");
      errors++;
    end

    if (in_pop) begin
      if (in_item[64])
        eor_taken = 1'b1;
      stream_index++;
    end

    if (measure && !in_pop)
      idle_pops++;

    if (out_valid && out_ready) begin
      if (output_count >= expected_count) begin
        if (errors < 10)
          $display("ERROR unexpected pair %016h", out_pair);
        errors++;
      end else if (out_pair !== expected[output_count]) begin
        if (errors < 10)
          $display("ERROR pair %0d is %016h, expected %016h", output_count, out_pair, expected[output_count]);
        errors++;
      end
      output_count++;
    end

    if (done && (!eor_taken || output_count != expected_count || out_valid)) begin
      if (errors < 10)
        $display("ERROR done with %0d of %0d pairs out", output_count, expected_count);
      errors++;
    end

    // The root register holds its item until popped
    if (stream_index < stream_count && (!in_valid || in_pop)) begin
      in_valid <= (random_below(100) < valid_percent);
      in_item  <= stream[stream_index];
    end else if (stream_index >= stream_count) begin
      in_valid <= 1'b0;
    end

    out_ready <= (random_below(100) < ready_percent);
  endtask

  task automatic run_stream(input string name, input int limit);
    int waited;

    // Control changes on the falling edge, away from the sampling edge
    @(negedge clk);
    start         = 1'b1;
    @(negedge clk);
    start         = 1'b0;
    stream_index  = 0;
    output_count  = 0;
    eor_taken     = 1'b0;
    running       = 1'b1;

    waited = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    repeat (3) @(posedge clk);
    @(negedge clk);
    running = 1'b0;

    if (!done) begin
      $display("ERROR %s: no done after %0d cycles", name, limit);
      errors++;
    end
    if (output_count != expected_count || pair_count != 25'(expected_count)) begin
      $display("ERROR %s: %0d pairs out, pair_count %0d, expected %0d", name, output_count, pair_count, expected_count);
      errors++;
    end
    $display("stream %s: %0d records, %0d pairs", name, stream_count - 1, output_count);
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    seed_value = SEED;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));

    errors    = 0;
    running   = 1'b0;
    measure   = 1'b0;
    idle_pops = 0;
    start     = 1'b0;
    in_valid  = 1'b0;
    in_item   = EOR;
    out_ready = 1'b0;

    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    if (done || out_valid || in_pop) begin
      $display("ERROR detector active before start");
      errors++;
    end

    make_stream(2000, 4, 40'hff_ffff_ffff);
    valid_percent = 100;
    ready_percent = 100;
    run_stream("free flow", 10000);

    make_stream(3000, 6, 40'hff_ffff_ffff);
    valid_percent = 60;
    ready_percent = 30;
    run_stream("back-pressure", 40000);

    make_stream(500, 40, 40'h00_0000_000f);
    valid_percent = 90;
    ready_percent = 50;
    run_stream("long groups", 20000);

    make_stream(300, 1, 40'hff_ffff_ffff);
    valid_percent = 100;
    ready_percent = 10;
    run_stream("no groups", 5000);

    stream[0]      = EOR;
    stream_count   = 1;
    expected_count = 0;
    valid_percent  = 100;
    ready_percent  = 100;
    run_stream("empty", 100);

    // One record per cycle with duplicates on every other record
    make_stream(2000, 2, 40'hff_ffff_ffff);
    valid_percent = 100;
    ready_percent = 100;
    fork
      run_stream("throughput", 10000);
      begin
        repeat (4) @(posedge clk);
        measure <= 1'b1;
        repeat (1900) @(posedge clk);
        measure <= 1'b0;
      end
    join
    if (idle_pops != 0) begin
      $display("ERROR %0d cycles without a pop at full rate", idle_pops);
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS duplicate_detector");
    else
      $display("BENCH FAIL duplicate_detector (%0d errors)", errors);
    $finish;
  end

endmodule
