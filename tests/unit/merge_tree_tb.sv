// ----------------------------------------------------------------------------
// merge_tree_tb.sv    Self-checking unit bench for the merge tree
// ----------------------------------------------------------------------------
module merge_tree_tb;

  parameter int MERGE_WAYS = 16;
  parameter int SEED       = 1;

  localparam int MAX_ITEMS  = 1024;
  localparam int MAX_OUTPUT = MERGE_WAYS * MAX_ITEMS;
  localparam logic [64:0] EOR = {1'b1, 64'd0};

  logic                     clk;
  logic                     rst;
  logic [MERGE_WAYS-1:0]    leaf_valid;
  logic [MERGE_WAYS*65-1:0] leaf_item;
  logic [MERGE_WAYS-1:0]    leaf_pop;
  logic                     out_valid;
  logic [64:0]              out_item;
  logic                     out_pop;

  merge_tree #(.MERGE_WAYS(MERGE_WAYS)) u_dut (
    .clk        (clk),
    .rst        (rst),
    .leaf_valid (leaf_valid),
    .leaf_item  (leaf_item),
    .leaf_pop   (leaf_pop),
    .out_valid  (out_valid),
    .out_item   (out_item),
    .out_pop    (out_pop)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Stimulus and reference
  // ==========================================================================
  logic [64:0] leaf_stream [0:MERGE_WAYS-1][0:MAX_ITEMS-1];
  int          leaf_count  [0:MERGE_WAYS-1];
  int          leaf_index  [0:MERGE_WAYS-1];
  logic [64:0] head_item   [0:MERGE_WAYS-1];
  logic [64:0] expected    [0:MAX_OUTPUT-1];
  int          expected_count;
  int          output_count;
  int          errors;
  int          bubble_percent;
  int          pop_percent;
  logic        pop_allow;
  logic        active;
  int          seed_value;

  logic [63:0] run_records [0:MAX_ITEMS-1];
  logic [63:0] group_records [0:MAX_OUTPUT-1];

  for (genvar way = 0; way < MERGE_WAYS; way++) begin : g_head
    assign leaf_item[65*way +: 65] = head_item[way];
  end

  assign out_pop = out_valid & pop_allow;

  function automatic logic [63:0] random_record(input int value_mode);
    logic [63:0] record;
    record = {$urandom, $urandom};
    if (value_mode == 1)
      record = {36'd0, 4'($urandom % 4), 20'd0, 4'($urandom % 3)};
    return record;
  endfunction

  // Runs per leaf per group, then the merged reference
  task automatic build_case(input int groups, input int max_length,
                            input int empty_percent, input int value_mode,
                            input int fixed_length, input int last_group_ways);
    int length;
    int group_total;
    logic [63:0] swap;
    expected_count = 0;
    for (int way = 0; way < MERGE_WAYS; way++)
      leaf_count[way] = 0;

    for (int group = 0; group < groups; group++) begin
      group_total = 0;
      for (int way = 0; way < MERGE_WAYS; way++) begin
        if (fixed_length > 0)
          length = fixed_length;
        else if ($urandom % 100 < empty_percent)
          length = 0;
        else
          length = 1 + ($urandom % max_length);
        if (group == groups - 1 && last_group_ways > 0 && way >= last_group_ways)
          length = 0;
        for (int k = 0; k < length; k++)
          run_records[k] = random_record(value_mode);
        for (int i = 1; i < length; i++)
          for (int j = i; j > 0 && run_records[j-1] > run_records[j]; j--) begin
            swap             = run_records[j];
            run_records[j]   = run_records[j-1];
            run_records[j-1] = swap;
          end
        for (int k = 0; k < length; k++) begin
          leaf_stream[way][leaf_count[way]] = {1'b0, run_records[k]};
          leaf_count[way]++;
          group_records[group_total] = run_records[k];
          group_total++;
        end
        leaf_stream[way][leaf_count[way]] = EOR;
        leaf_count[way]++;
      end

      for (int i = 1; i < group_total; i++)
        for (int j = i; j > 0 && group_records[j-1] > group_records[j]; j--) begin
          swap               = group_records[j];
          group_records[j]   = group_records[j-1];
          group_records[j-1] = swap;
        end
      for (int k = 0; k < group_total; k++) begin
        expected[expected_count] = {1'b0, group_records[k]};
        expected_count++;
      end
      expected[expected_count] = EOR;
      expected_count++;
    end
  endtask

  // ==========================================================================
  // Leaf heads
  // ==========================================================================
  // A head that is shown stays until popped, as the leaf reader's register does.
  always @(posedge clk) begin
    for (int way = 0; way < MERGE_WAYS; way++) begin
      int next_index;
      next_index = leaf_index[way];
      if (leaf_pop[way]) begin
        if (!leaf_valid[way]) begin
          $display("ERROR leaf %0d popped while not valid", way);
          errors++;
        end
        next_index++;
      end
      leaf_index[way] <= next_index;
      if (!active) begin
        leaf_valid[way] <= 1'b0;
      end else if (leaf_valid[way] && !leaf_pop[way]) begin
        leaf_valid[way] <= 1'b1;
      end else begin
        leaf_valid[way] <= (next_index < leaf_count[way]) && ($urandom % 100 >= bubble_percent);
        head_item[way]  <= leaf_stream[way][next_index];
      end
    end
  end

  // Tie rule at the leaf nodes
  always @(posedge clk) begin
    for (int pair = 0; pair < MERGE_WAYS / 2; pair++)
      if (leaf_pop[2*pair+1] && leaf_valid[2*pair] && !head_item[2*pair][64]
          && head_item[2*pair] == head_item[2*pair+1]) begin
        $display("ERROR equal records at leaves %0d and %0d, the second was taken", 2*pair, 2*pair+1);
        errors++;
      end
  end

  // ==========================================================================
  // Root sink
  // ==========================================================================
  int first_output_cycle;
  int last_output_cycle;
  int cycle;

  always @(posedge clk) begin
    cycle++;
    pop_allow <= ($urandom % 100) < pop_percent;
    if (out_pop) begin
      if (output_count >= expected_count) begin
        $display("ERROR extra output %h", out_item);
        errors++;
      end else if (out_item !== expected[output_count]) begin
        if (errors < 10)
          $display("ERROR output %0d is %h, expected %h", output_count, out_item, expected[output_count]);
        errors++;
      end
      if (output_count == 0)
        first_output_cycle = cycle;
      last_output_cycle = cycle;
      output_count++;
    end
  end

  task automatic run_case(input string name, input int bubbles, input int pops,
                          input bit check_rate);
    int timeout;
    int span;
    rst            <= 1'b1;
    active         <= 1'b0;
    bubble_percent = bubbles;
    pop_percent    = pops;
    repeat (3) @(posedge clk);
    for (int way = 0; way < MERGE_WAYS; way++)
      leaf_index[way] = 0;
    output_count = 0;
    rst    <= 1'b0;
    active <= 1'b1;

    timeout = 0;
    while (output_count < expected_count && timeout < 200000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (20) @(posedge clk);

    if (output_count != expected_count) begin
      $display("ERROR %s: %0d of %0d items out", name, output_count, expected_count);
      errors++;
    end
    for (int way = 0; way < MERGE_WAYS; way++)
      if (leaf_index[way] != leaf_count[way]) begin
        $display("ERROR %s: leaf %0d consumed %0d of %0d", name, way, leaf_index[way], leaf_count[way]);
        errors++;
      end
    if (out_valid) begin
      $display("ERROR %s: output valid after the last item", name);
      errors++;
    end

    span = last_output_cycle - first_output_cycle + 1;
    $display("%s: %0d items in %0d cycles", name, output_count, span);
    if (check_rate && span != expected_count) begin
      $display("ERROR %s: %0d items took %0d cycles, expected one per cycle", name, expected_count, span);
      errors++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    seed_value = SEED;
    void'($urandom(seed_value));
    errors    = 0;
    cycle     = 0;
    pop_allow = 1'b0;
    active    = 1'b0;
    rst       = 1'b1;
    leaf_valid = '0;

    build_case(3, 24, 20, 0, 0, 0);
    run_case("random runs", 20, 70, 0);

    build_case(6, 6, 50, 0, 0, 0);
    run_case("short runs, many empty ways", 30, 50, 0);

    build_case(4, 12, 10, 1, 0, 0);
    run_case("equal records", 10, 80, 0);

    build_case(3, 10, 100, 0, 0, 0);
    run_case("empty groups", 0, 100, 0);

    build_case(3, 20, 0, 0, 0, 1 + ($urandom % (MERGE_WAYS - 1)));
    run_case("short last group", 25, 60, 0);

    build_case(3, 1, 0, 0, 64, 0);
    run_case("throughput", 0, 100, 1);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
