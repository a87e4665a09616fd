// ----------------------------------------------------------------------------
// leaf_reader_tb.sv    Self-checking unit bench for the leaf reader
// ----------------------------------------------------------------------------
module leaf_reader_tb;

  parameter int MERGE_WAYS = 16;
  parameter int SEED       = 1;

  localparam int WAY_BITS  = $clog2(MERGE_WAYS);
  localparam int LINE_BITS = 8 - WAY_BITS;
  localparam int LINES     = 1 << LINE_BITS;
  localparam logic [64:0] EOR = {1'b1, 64'd0};

  logic                     clk;
  logic                     rst;
  logic                     start;
  logic [24:0]              run_length;
  logic [19:0]              run_count;
  logic [24:0]              last_run_length;
  logic [19:0]              group_count;
  logic                     wr_valid;
  logic [7:0]               wr_addr;
  logic [511:0]             wr_data;
  logic [3:0]               bank_ce;
  logic [3:0]               bank_we;
  logic [31:0]              bank_addr;
  logic [511:0]             bank_wdata;
  logic [511:0]             bank_rdata;
  logic                     line_free_valid;
  logic [WAY_BITS-1:0]      line_free_way;
  logic [MERGE_WAYS-1:0]    head_valid;
  logic [MERGE_WAYS*65-1:0] head_item;
  logic [MERGE_WAYS-1:0]    head_pop;

  leaf_reader #(.MERGE_WAYS(MERGE_WAYS)) u_dut (
    .clk             (clk),
    .rst             (rst),
    .test_enable     (1'b0),
    .start           (start),
    .run_length      (run_length),
    .run_count       (run_count),
    .last_run_length (last_run_length),
    .group_count     (group_count),
    .wr_valid        (wr_valid),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .bank_ce         (bank_ce),
    .bank_we         (bank_we),
    .bank_addr       (bank_addr),
    .bank_wdata      (bank_wdata),
    .bank_rdata      (bank_rdata),
    .line_free_valid (line_free_valid),
    .line_free_way   (line_free_way),
    .head_valid      (head_valid),
    .head_item       (head_item),
    .head_pop        (head_pop)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    sram_256x128 u_bank (
      .clk         (clk),
      .test_enable (1'b0),
      .ce          (bank_ce[bank]),
      .we          (bank_we[bank]),
      .addr        (bank_addr[8*bank +: 8]),
      .wdata       (bank_wdata[128*bank +: 128]),
      .rdata       (bank_rdata[128*bank +: 128])
    );
  end

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Pass image
  // ==========================================================================
  int pass_length;
  int pass_count;
  int pass_last_length;
  int pass_groups;
  int errors;
  bit pass_active;
  int seed_value;

  function automatic logic [63:0] record_value(input int run, input int index);
    logic [63:0] mixed;
    mixed = 64'(run) * 64'h9E3779B97F4A7C15 + 64'(index) * 64'hC2B2AE3D27D4EB4F + 64'h1234;
    mixed = mixed ^ (mixed >> 29);
    mixed = mixed * 64'hBF58476D1CE4E5B9;
    return mixed ^ (mixed >> 32);
  endfunction

  function automatic int length_of(input int run);
    if (run < pass_count - 1)
      return pass_length;
    if (run == pass_count - 1)
      return pass_last_length;
    return 0;
  endfunction

  // Records past the end of a run stay in its last line and must be skipped.
  function automatic logic [511:0] line_image(input int run, input int line);
    logic [511:0] image;
    for (int slot = 0; slot < 8; slot++)
      if (8 * line + slot < length_of(run))
        image[64*slot +: 64] = record_value(run, 8 * line + slot);
      else
        image[64*slot +: 64] = ~record_value(run, 8 * line + slot);
    return image;
  endfunction

  // ==========================================================================
  // Scripted writer with line credits and bank checks
  // ==========================================================================
  int writer_gap_percent;
  int write_group  [0:MERGE_WAYS-1];
  int write_line   [0:MERGE_WAYS-1];
  int write_total  [0:MERGE_WAYS-1];
  int free_total   [0:MERGE_WAYS-1];
  int credits      [0:MERGE_WAYS-1];
  bit line_held    [0:MERGE_WAYS-1][0:LINES-1];

  function automatic bit line_waiting(input int way);
    int group;
    int line;
    group = write_group[way];
    line  = write_line[way];
    while (group < pass_groups && 8 * line >= length_of(group * MERGE_WAYS + way)) begin
      group++;
      line = 0;
    end
    return group < pass_groups;
  endfunction

  task automatic next_line(input int way, output int run, output int line);
    while (8 * write_line[way] >= length_of(write_group[way] * MERGE_WAYS + way)) begin
      write_group[way]++;
      write_line[way] = 0;
    end
    run  = write_group[way] * MERGE_WAYS + way;
    line = write_line[way];
    write_line[way]++;
  endtask

  always @(posedge clk) begin
    int first;
    int way;
    int run;
    int line;
    int ring;
    bit chosen;

    // Bank access checks, against the lines held before this edge
    if (pass_active) begin
      if (wr_valid && (bank_ce != 4'hF || bank_we != 4'hF || bank_wdata != wr_data)) begin
        $display("ERROR leaf write did not take all four banks");
        errors++;
      end
      for (int bank = 0; bank < 4; bank++)
        if (bank_ce[bank] && !bank_we[bank]) begin
          way  = bank_addr[8*bank+7 -: WAY_BITS];
          ring = bank_addr[8*bank +: LINE_BITS];
          if (!line_held[way][ring]) begin
            $display("ERROR bank %0d read way %0d line %0d, which holds no data", bank, way, ring);
            errors++;
          end
        end
    end

    // Released lines
    if (line_free_valid && pass_active) begin
      way  = line_free_way;
      ring = free_total[way] % LINES;
      if (free_total[way] >= write_total[way] || !line_held[way][ring]) begin
        $display("ERROR way %0d released a line that was not written", way);
        errors++;
      end
      line_held[way][ring] = 1'b0;
      free_total[way]++;
      credits[way]++;
    end

    // Next line write
    chosen = 1'b0;
    if (pass_active && ($urandom % 100) >= writer_gap_percent) begin
      first = $urandom % MERGE_WAYS;
      for (int step = 0; step < MERGE_WAYS && !chosen; step++) begin
        way = (first + step) % MERGE_WAYS;
        if (credits[way] > 0 && line_waiting(way))
          chosen = 1'b1;
      end
    end

    if (chosen) begin
      next_line(way, run, line);
      ring = write_total[way] % LINES;
      line_held[way][ring] = 1'b1;
      write_total[way]++;
      credits[way]--;
      wr_valid <= 1'b1;
      wr_addr  <= {WAY_BITS'(way), LINE_BITS'(ring)};
      wr_data  <= line_image(run, line);
    end else begin
      wr_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Head consumer and order check
  // ==========================================================================
  int  pop_percent;
  int  read_group  [0:MERGE_WAYS-1];
  int  read_index  [0:MERGE_WAYS-1];
  int  records_out [0:MERGE_WAYS-1];
  int  way0_first_cycle;
  int  way0_last_cycle;
  int  cycle;
  logic [MERGE_WAYS-1:0] pop_allow;

  // Heads are popped between passes too, so an abandoned pass still has reads in flight at start.
  assign head_pop = head_valid & pop_allow;

  always @(posedge clk) begin
    cycle++;
    for (int way = 0; way < MERGE_WAYS; way++) begin
      pop_allow[way] <= ($urandom % 100) < pop_percent;
      if (head_pop[way] && pass_active) begin
        int run;
        logic [64:0] expected;
        run = read_group[way] * MERGE_WAYS + way;
        if (read_group[way] >= pass_groups)
          expected = 'x;
        else if (read_index[way] < length_of(run))
          expected = {1'b0, record_value(run, read_index[way])};
        else
          expected = EOR;
        if (head_item[65*way +: 65] !== expected) begin
          if (errors < 10)
            $display("ERROR way %0d group %0d item %0d is %h, expected %h", way, read_group[way],
                     read_index[way], head_item[65*way +: 65], expected);
          errors++;
        end
        if (expected === EOR) begin
          read_group[way]++;
          read_index[way] = 0;
        end else begin
          read_index[way]++;
          records_out[way]++;
          if (way == 0) begin
            if (records_out[0] == 1)
              way0_first_cycle = cycle;
            way0_last_cycle = cycle;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Pass runner
  // ==========================================================================
  task automatic run_pass(input string name, input int length, input int count, input int last_length,
                          input int gap_percent, input int pops, input bit check_rate,
                          input int abandon_cycles, input int groups_given = -1);
    int timeout;
    int total_records;
    int total_lines;
    bit finished;
    int span;

    pass_length      = length;
    pass_count       = count;
    pass_last_length = last_length;
    pass_groups      = (count + MERGE_WAYS - 1) / MERGE_WAYS;
    writer_gap_percent = gap_percent;
    pop_percent        = pops;

    // The previous pass may still report lines and pop heads, so the bench
    // stops watching before its own state is cleared.
    pass_active <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    for (int way = 0; way < MERGE_WAYS; way++) begin
      write_group[way] = 0;
      write_line[way]  = 0;
      write_total[way] = 0;
      free_total[way]  = 0;
      credits[way]     = LINES;
      read_group[way]  = 0;
      read_index[way]  = 0;
      records_out[way] = 0;
      for (int line = 0; line < LINES; line++)
        line_held[way][line] = 1'b0;
    end
    run_length      <= 25'(length);
    run_count       <= 20'(count);
    last_run_length <= 25'(last_length);
    group_count     <= 20'(groups_given >= 0 ? groups_given : pass_groups);
    start           <= 1'b1;
    @(posedge clk);
    start       <= 1'b0;
    pass_active <= 1'b1;

    total_records = 0;
    total_lines   = 0;
    for (int run = 0; run < count; run++) begin
      total_records += length_of(run);
      total_lines   += (length_of(run) + 7) / 8;
    end

    timeout  = 0;
    finished = 0;
    if (abandon_cycles > 0) begin
      repeat (abandon_cycles) @(posedge clk);
      return;
    end

    while (!finished && timeout < 400000) begin
      @(posedge clk);
      timeout++;
      finished = 1;
      for (int way = 0; way < MERGE_WAYS; way++)
        if (read_group[way] < pass_groups)
          finished = 0;
    end
    repeat (40) @(posedge clk);

    for (int way = 0; way < MERGE_WAYS; way++) begin
      if (read_group[way] != pass_groups) begin
        $display("ERROR %s: way %0d ended in group %0d of %0d", name, way, read_group[way], pass_groups);
        errors++;
      end
      if (free_total[way] != write_total[way]) begin
        $display("ERROR %s: way %0d released %0d of %0d lines", name, way, free_total[way], write_total[way]);
        errors++;
      end
      total_lines   -= write_total[way];
      total_records -= records_out[way];
    end
    if (head_valid != '0) begin
      $display("ERROR %s: head valid after the last group", name);
      errors++;
    end
    if (total_lines != 0 || total_records != 0) begin
      $display("ERROR %s: %0d lines and %0d records unaccounted", name, total_lines, total_records);
      errors++;
    end

    span = way0_last_cycle - way0_first_cycle + 1;
    $display("%s: %0d cycles, way 0 gave %0d records in %0d cycles", name, timeout, records_out[0], span);
    if (check_rate && span != records_out[0]) begin
      $display("ERROR %s: way 0 gave %0d records in %0d cycles, expected one per cycle", name, records_out[0], span);
      errors++;
    end
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================
  initial begin
    seed_value = SEED;
    void'($urandom(seed_value));
    errors          = 0;
    cycle           = 0;
    rst             = 1'b1;
    start           = 1'b0;
    pass_active     = 1'b0;
    pop_allow       = '0;
    run_length      = '0;
    run_count       = '0;
    last_run_length = '0;
    group_count     = '0;
    pass_groups     = 0;
    repeat (4) @(posedge clk);
    rst <= 1'b0;

    run_pass("formation runs", 32, 2 * MERGE_WAYS + MERGE_WAYS / 2, 13, 30, 60, 0, 0);
    run_pass("one line runs", 8, 3 * MERGE_WAYS + 3, 1, 50, 40, 0, 0);
    run_pass("runs past the ring", 200, MERGE_WAYS + 5, 77, 20, 70, 0, 0);
    for (int cycles = 4; cycles < 100; cycles += 3)
      run_pass("abandoned pass", 64, 3 * MERGE_WAYS, 64, 50, 80, 0, cycles);
    // No runs and empty lengths, with a group count that the reader ignores
    run_pass("no runs", 0, 0, 0, 0, 100, 0, 0, 1);
    run_pass("one group", 64, MERGE_WAYS, 64, 10, 90, 0, 0);
    run_pass("single run", 32, 1, 30, 0, 100, 0, 0);
    run_pass("lone way rate", 32, 1, 1000, 0, 100, 1, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
