// ----------------------------------------------------------------------------
// verify_unit_tb.sv    Self-checking unit bench for the verify unit
// ----------------------------------------------------------------------------
module verify_unit_tb;

  parameter int SEED = 1;

  localparam int MAX_PAIRS     = 256;
  localparam int MAX_OVERRIDES = 2 * MAX_PAIRS;
  localparam int MAX_REQUESTS  = 64;
  localparam int NO_BEAT       = 255;

  localparam int OUTCOME_MATCH      = 0;
  localparam int OUTCOME_MISMATCH   = 1;
  localparam int OUTCOME_READ_ERROR = 2;

  logic         clk;
  logic         rst;
  logic         start;
  logic [39:0]  cand_base;
  logic [24:0]  cand_count;
  logic [39:0]  page_base;
  logic         ar_valid;
  logic         ar_ready;
  logic [39:0]  ar_addr;
  logic [7:0]   ar_len;
  logic [5:0]   ar_id;
  logic         r_valid;
  logic         r_ready;
  logic [511:0] r_data;
  logic [1:0]   r_resp;
  logic         r_last;
  logic         vb_ce;
  logic         vb_we;
  logic [5:0]   vb_addr;
  logic [255:0] vb_wdata;
  logic [255:0] vb_rdata;
  logic         pair_valid;
  logic         pair_ready;
  logic [31:0]  pair_first;
  logic [31:0]  pair_other;
  logic         done;
  logic [24:0]  mismatch_count;
  logic [24:0]  read_error_count;

  verify_unit u_dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .start            (start),
    .cand_base        (cand_base),
    .cand_count       (cand_count),
    .page_base        (page_base),
    .ar_valid         (ar_valid),
    .ar_ready         (ar_ready),
    .ar_addr          (ar_addr),
    .ar_len           (ar_len),
    .ar_id            (ar_id),
    .r_valid          (r_valid),
    .r_ready          (r_ready),
    .r_data           (r_data),
    .r_resp           (r_resp),
    .r_last           (r_last),
    .vb_ce            (vb_ce),
    .vb_we            (vb_we),
    .vb_addr          (vb_addr),
    .vb_wdata         (vb_wdata),
    .vb_rdata         (vb_rdata),
    .pair_valid       (pair_valid),
    .pair_ready       (pair_ready),
    .pair_first       (pair_first),
    .pair_other       (pair_other),
    .done             (done),
    .mismatch_count   (mismatch_count),
    .read_error_count (read_error_count)
  );

  sram_64x256 u_verify_line (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .ce          (vb_ce),
    .we          (vb_we),
    .addr        (vb_addr),
    .wdata       (vb_wdata),
    .rdata       (vb_rdata)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // ==========================================================================
  // Page content rule
  // ==========================================================================
  logic [31:0] override_page   [0:MAX_OVERRIDES-1];
  logic [31:0] override_content[0:MAX_OVERRIDES-1];
  int          override_differ [0:MAX_OVERRIDES-1];
  int          override_error  [0:MAX_OVERRIDES-1];
  int          override_count;

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int find_override(input logic [31:0] page);
    for (int i = 0; i < override_count; i++)
      if (override_page[i] == page)
        return i;
    return -1;
  endfunction

  task automatic set_override(input logic [31:0] page, input logic [31:0] content, input int differ, input int error);
    int index;
    index = find_override(page);
    if (index < 0) begin
      index = override_count;
      override_count++;
    end
    override_page[index]    = page;
    override_content[index] = content;
    override_differ[index]  = differ;
    override_error[index]   = error;
  endtask

  function automatic logic [511:0] page_beat(input logic [31:0] page, input int beat);
    logic [31:0]  content;
    logic [511:0] data;
    int           index;

    index   = find_override(page);
    content = (index < 0) ? page : override_content[index];
    if (index >= 0 && override_differ[index] == beat)
      content = content ^ 32'h8000_0000;
    for (int k = 0; k < 16; k++)
      data[32*k +: 32] = mix32(content ^ (32'(beat) << 20) ^ (32'(k) << 26));
    return data;
  endfunction

  function automatic int error_beat(input logic [31:0] page);
    int index;
    index = find_override(page);
    return (index < 0) ? NO_BEAT : override_error[index];
  endfunction

  // ==========================================================================
  // Candidate list and reference
  // ==========================================================================
  logic [31:0] list_first [0:MAX_PAIRS-1];
  logic [31:0] list_other [0:MAX_PAIRS-1];
  int          list_count;
  int          list_error_beat;
  logic [31:0] next_page;

  logic [63:0] expected_pairs [0:MAX_PAIRS-1];
  int          expected_pair_count;
  int          expected_mismatches;
  int          expected_read_errors;
  logic [39:0] expected_page_reads [0:4*MAX_PAIRS-1];
  int          expected_page_read_count;

  function automatic logic [39:0] page_address(input logic [31:0] page, input int half);
    return page_base + {page[27:0], 12'd0} + 40'(half * 2048);
  endfunction

  // Outcome of one half
  function automatic int half_outcome(input logic [31:0] first, input logic [31:0] other, input int half);
    int  first_error;
    int  other_error;
    logic differ;

    first_error = error_beat(first);
    other_error = error_beat(other);
    if ((first_error / 32 == half && first_error != NO_BEAT) || (other_error / 32 == half && other_error != NO_BEAT))
      return OUTCOME_READ_ERROR;

    differ = 1'b0;
    for (int beat = 32 * half; beat < 32 * half + 32; beat++)
      if (page_beat(first, beat) != page_beat(other, beat))
        differ = 1'b1;
    return differ ? OUTCOME_MISMATCH : OUTCOME_MATCH;
  endfunction

  task automatic build_reference();
    int outcome;

    expected_pair_count      = 0;
    expected_mismatches      = 0;
    expected_read_errors     = 0;
    expected_page_read_count = 0;

    for (int pair = 0; pair < list_count; pair++) begin
      if (pair / 8 == list_error_beat) begin
        expected_read_errors++;
        continue;
      end

      expected_page_reads[expected_page_read_count]     = page_address(list_first[pair], 0);
      expected_page_reads[expected_page_read_count + 1] = page_address(list_other[pair], 0);
      expected_page_read_count += 2;
      outcome = half_outcome(list_first[pair], list_other[pair], 0);

      if (outcome == OUTCOME_MATCH) begin
        expected_page_reads[expected_page_read_count]     = page_address(list_first[pair], 1);
        expected_page_reads[expected_page_read_count + 1] = page_address(list_other[pair], 1);
        expected_page_read_count += 2;
        outcome = half_outcome(list_first[pair], list_other[pair], 1);
      end

      if (outcome == OUTCOME_READ_ERROR) begin
        expected_read_errors++;
      end else if (outcome == OUTCOME_MISMATCH) begin
        expected_mismatches++;
      end else begin
        expected_pairs[expected_pair_count] = {list_first[pair], list_other[pair]};
        expected_pair_count++;
      end
    end
  endtask

  // Pair of a given kind on two fresh pages
  task automatic add_pair(input int kind);
    logic [31:0] first;
    logic [31:0] other;
    int          low_beat;
    int          high_beat;

    first     = next_page;
    other     = next_page + 1 + ($urandom % 3);
    next_page = other + 1 + ($urandom % 5);
    low_beat  = $urandom % 32;
    high_beat = 32 + ($urandom % 32);

    case (kind)
      0: set_override(other, first, NO_BEAT, NO_BEAT);
      1: set_override(other, first, low_beat, NO_BEAT);
      2: set_override(other, first, high_beat, NO_BEAT);
      3: ;
      4: begin
        set_override(first, first, NO_BEAT, low_beat);
        set_override(other, first, NO_BEAT, NO_BEAT);
      end
      5: set_override(other, first, NO_BEAT, low_beat);
      6: begin
        set_override(first, first, NO_BEAT, high_beat);
        set_override(other, first, NO_BEAT, NO_BEAT);
      end
      7: set_override(other, first, low_beat, high_beat);
      8: set_override(other, first, high_beat, low_beat);
      default: begin
        set_override(first, first, high_beat, NO_BEAT);
        set_override(other, first, high_beat, NO_BEAT);
      end
    endcase

    if (($urandom % 2) == 1) begin
      list_first[list_count] = first;
      list_other[list_count] = other;
    end else begin
      list_first[list_count] = other;
      list_other[list_count] = first;
    end
    list_count++;
  endtask

  // ==========================================================================
  // AXI read subordinate
  // ==========================================================================
  logic [5:0]  request_id      [0:MAX_REQUESTS-1];
  logic [39:0] request_address [0:MAX_REQUESTS-1];
  int          request_length  [0:MAX_REQUESTS-1];
  int          request_time    [0:MAX_REQUESTS-1];
  int          request_head;
  int          request_tail;
  int          beat_index;

  int          cycle_count;
  int          errors;
  logic        running;
  int          ar_ready_percent;
  int          r_gap_percent;
  int          pair_ready_percent;
  int          latency_low;
  int          latency_span;
  int          list_reads;
  int          page_reads;
  int          pairs_seen;
  int          beats_received;
  int          seed_value;

  function automatic logic [511:0] list_beat_data(input logic [39:0] address);
    logic [511:0] data;
    int           pair;

    for (int i = 0; i < 8; i++) begin
      pair = 32'((address - cand_base) >> 3) + i;
      if (pair < list_count)
        data[64*i +: 64] = {list_first[pair], list_other[pair]};
      else
        data[64*i +: 64] = {$urandom, $urandom};
    end
    return data;
  endfunction

  task automatic present_beat();
    logic [5:0]  id;
    logic [39:0] address;
    logic [31:0] page;
    int          beat;

    id      = request_id[request_head % MAX_REQUESTS];
    address = request_address[request_head % MAX_REQUESTS];

    r_valid <= 1'b1;
    r_last  <= (beat_index == request_length[request_head % MAX_REQUESTS] - 1);
    if (id == 6'h20) begin
      r_data <= list_beat_data(address);
      r_resp <= (32'((address - cand_base) >> 6) == list_error_beat) ? 2'b10 : 2'b00;
    end else begin
      page = 32'((address - page_base) >> 12);
      beat = 32'(((address - page_base) >> 6) & 40'h3f) + beat_index;
      r_data <= page_beat(page, beat);
      r_resp <= (beat == error_beat(page)) ? 2'b10 : 2'b00;
    end
  endtask

  // ==========================================================================
  // Cycle driver and checker
  // ==========================================================================
  always @(posedge clk) begin
    if (running)
      cycle_body();
  end

  task automatic cycle_body();
    cycle_count++;

    // Read requests
    if (ar_valid && ar_ready) begin
      if (ar_id == 6'h20) begin
        if (ar_len != 8'd0 || ar_addr != cand_base + 40'(64 * list_reads)) begin
          if (errors < 10)
            $display("ERROR list read %0d at %010h length %0d", list_reads, ar_addr, ar_len);
          errors++;
        end
        list_reads++;
      end else if (ar_id == 6'h21) begin
        if (page_reads >= expected_page_read_count || ar_len != 8'd31 || ar_addr != expected_page_reads[page_reads]) begin
          if (errors < 10)
            $display("ERROR page read %0d at %010h length %0d, expected %010h", page_reads, ar_addr, ar_len,
                     (page_reads < expected_page_read_count) ? expected_page_reads[page_reads] : 40'd0);
          errors++;
        end
        page_reads++;
      end else begin
        $display("ERROR read with ID %02h", ar_id);
        errors++;
      end

      request_id[request_tail % MAX_REQUESTS]      = ar_id;
      request_address[request_tail % MAX_REQUESTS] = ar_addr;
      request_length[request_tail % MAX_REQUESTS]  = int'(ar_len) + 1;
      request_time[request_tail % MAX_REQUESTS]    = cycle_count + latency_low + ($urandom % latency_span);
      request_tail++;
    end

    // Read data
    if (r_valid && r_ready) begin
      beats_received++;
      beat_index++;
      if (r_last) begin
        request_head++;
        beat_index = 0;
      end
    end

    if (!r_valid || r_ready) begin
      if (request_head != request_tail && cycle_count >= request_time[request_head % MAX_REQUESTS] && ($urandom % 100) >= r_gap_percent)
        present_beat();
      else
        r_valid <= 1'b0;
    end

    // Matching pairs
    if (pair_valid && pair_ready) begin
      if (pairs_seen >= expected_pair_count || {pair_first, pair_other} !== expected_pairs[pairs_seen]) begin
        if (errors < 10)
          $display("ERROR pair %0d is %08h %08h", pairs_seen, pair_first, pair_other);
        errors++;
      end
      pairs_seen++;
    end

    if (done && (pair_valid || pairs_seen != expected_pair_count)) begin
      if (errors < 10)
        $display("ERROR done with %0d of %0d pairs handed out", pairs_seen, expected_pair_count);
      errors++;
    end

    ar_ready   <= ($urandom % 100) < ar_ready_percent;
    pair_ready <= ($urandom % 100) < pair_ready_percent;
  endtask

  // ==========================================================================
  // Stream runner
  // ==========================================================================
  task automatic run_list(input string name, input int limit, output int cycles);
    int waited;
    int first_cycle;

    cand_base  = 40'({$urandom, 12'd0}) & 40'hff_ffff_f000;
    page_base  = 40'({$urandom, 12'd0}) & 40'h7f_ffff_f000;
    cand_count = 25'(list_count);
    build_reference();

    // Control changes on the falling edge, away from the sampling edge
    @(negedge clk);
    list_reads     = 0;
    page_reads     = 0;
    pairs_seen     = 0;
    beats_received = 0;
    start          = 1'b1;
    first_cycle    = cycle_count;
    @(negedge clk);
    start          = 1'b0;
    running        = 1'b1;

    waited = 0;
    while (!done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    cycles = cycle_count - first_cycle;
    repeat (4) @(posedge clk);
    @(negedge clk);
    running = 1'b0;

    if (!done) begin
      $display("ERROR %s: no done after %0d cycles", name, limit);
      errors++;
    end
    if (pairs_seen != expected_pair_count || mismatch_count != 25'(expected_mismatches) || read_error_count != 25'(expected_read_errors)) begin
      $display("ERROR %s: %0d pairs, %0d mismatches, %0d read errors; expected %0d, %0d, %0d", name,
               pairs_seen, mismatch_count, read_error_count, expected_pair_count, expected_mismatches, expected_read_errors);
      errors++;
    end
    if (page_reads != expected_page_read_count || request_head != request_tail || r_valid) begin
      $display("ERROR %s: %0d of %0d page reads, %0d bursts not fully received", name,
               page_reads, expected_page_read_count, request_tail - request_head);
      errors++;
    end
    $display("list %s: %0d pairs, %0d matched, %0d mismatches, %0d read errors, %0d beats in %0d cycles", name,
             list_count, pairs_seen, mismatch_count, read_error_count, beats_received, cycles);
  endtask

  task automatic new_list();
    list_count      = 0;
    list_error_beat = -1;
    override_count  = 0;
  endtask

  task automatic set_traffic(input int ar_percent, input int gap_percent, input int pair_percent, input int low, input int span);
    ar_ready_percent   = ar_percent;
    r_gap_percent      = gap_percent;
    pair_ready_percent = pair_percent;
    latency_low        = low;
    latency_span       = span;
  endtask

  // ==========================================================================
  // Test sequence
  // ==========================================================================
  initial begin
    int cycles;

    seed_value = SEED;
    void'($value$plusargs("seed=%d", seed_value));
    void'($urandom(seed_value));

    errors       = 0;
    running      = 1'b0;
    cycle_count  = 0;
    request_head = 0;
    request_tail = 0;
    beat_index   = 0;
    start        = 1'b0;
    ar_ready     = 1'b0;
    r_valid      = 1'b0;
    r_data       = '0;
    r_resp       = 2'b00;
    r_last       = 1'b0;
    pair_ready   = 1'b0;
    cand_base    = 40'd0;
    page_base    = 40'd0;
    cand_count   = 25'd0;
    next_page    = 32'd16;
    expected_page_read_count = 0;

    rst = 1'b1;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);

    if (done || ar_valid || pair_valid || r_ready) begin
      $display("ERROR verify unit active before start");
      errors++;
    end

    // Every kind twice, free flow
    new_list();
    for (int kind = 0; kind < 10; kind++) begin
      add_pair(kind);
      add_pair(kind);
    end
    set_traffic(100, 0, 100, 4, 1);
    run_list("kinds", 40000, cycles);

    // Random kinds under back-pressure
    new_list();
    for (int i = 0; i < 60; i++)
      add_pair($urandom % 10);
    set_traffic(40, 30, 30, 2, 40);
    run_list("random", 200000, cycles);

    // Error response on the second list beat
    new_list();
    for (int i = 0; i < 20; i++)
      add_pair($urandom % 10);
    list_error_beat = 1;
    set_traffic(70, 10, 60, 2, 20);
    run_list("list error", 80000, cycles);

    // Pages near the top of the index range
    new_list();
    next_page = 32'h00ff_ff00;
    for (int i = 0; i < 6; i++)
      add_pair(i % 3);
    set_traffic(100, 20, 100, 3, 10);
    run_list("high pages", 20000, cycles);
    next_page = 32'd16;

    // Empty list
    new_list();
    set_traffic(100, 0, 100, 4, 1);
    run_list("empty", 100, cycles);

    // Two cycles per beat on matching pairs
    new_list();
    for (int i = 0; i < 16; i++)
      add_pair(0);
    set_traffic(100, 0, 100, 4, 1);
    run_list("rate", 20000, cycles);
    $display("rate: %0d cycles for %0d beats", cycles, beats_received);
    if (cycles * 100 > beats_received * 225) begin
      $display("ERROR verify took more than 2.25 cycles per beat");
      errors++;
    end

    if (errors == 0)
      $display("BENCH PASS verify_unit");
    else
      $display("BENCH FAIL verify_unit (%0d errors)", errors);
    $finish;
  end

endmodule
