// ----------------------------------------------------------------------------
// leaf_reader.sv    Leaf bank reads and per-way head records
// ----------------------------------------------------------------------------
module leaf_reader #(
  parameter int MERGE_WAYS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     test_enable,
  input  logic                     start,
  input  logic [24:0]              run_length,
  input  logic [19:0]              run_count,
  input  logic [24:0]              last_run_length,
  input  logic [19:0]              group_count,
  input  logic                     wr_valid,
  input  logic [7:0]               wr_addr,
  input  logic [511:0]             wr_data,
  output logic [3:0]               bank_ce,
  output logic [3:0]               bank_we,
  output logic [31:0]              bank_addr,
  output logic [511:0]             bank_wdata,
  input  logic [511:0]             bank_rdata,
  output logic                     line_free_valid,
  output logic [$clog2(MERGE_WAYS)-1:0] line_free_way,
  output logic [MERGE_WAYS-1:0]    head_valid,
  output logic [MERGE_WAYS*65-1:0] head_item,
  input  logic [MERGE_WAYS-1:0]    head_pop
);

  localparam int WAY_BITS  = $clog2(MERGE_WAYS);
  localparam int LINE_BITS = 8 - WAY_BITS;
  localparam int BANKS     = 4;
  localparam int SLOTS     = 3;
  localparam int LATENCY   = 3;
  localparam logic [64:0] EOR = {1'b1, 64'd0};

  // ==========================================================================
  // Pass settings
  // ==========================================================================
  logic [24:0] full_length;
  logic [24:0] last_length;
  logic [19:0] last_index;
  logic [19:0] groups;
  logic        full_zero;
  logic        last_zero;

  always_ff @(posedge clk) begin
    if (rst) begin
      full_length <= '0;
      last_length <= '0;
      last_index  <= '0;
      groups      <= '0;
      full_zero   <= 1'b1;
      last_zero   <= 1'b1;
    end else if (start) begin
      full_length <= run_length;
      last_length <= last_run_length;
      last_index  <= run_count - 20'd1;
      groups      <= (run_count == 20'd0) ? 20'd0 : group_count;
      full_zero   <= run_length == 25'd0;
      last_zero   <= last_run_length == 25'd0;
    end
  end

  // ==========================================================================
  // Signals between ways and banks
  // ==========================================================================
  logic [MERGE_WAYS-1:0] fetch_request;
  logic [1:0]            request_bank     [MERGE_WAYS];
  logic [LINE_BITS-1:0]  request_line     [MERGE_WAYS];
  logic [BANKS-1:0]      way_grant        [MERGE_WAYS];
  logic [MERGE_WAYS-1:0] free_pending;
  logic [MERGE_WAYS-1:0] free_pick;

  // Log-depth prefix OR, bit i set when any request at or below i is set
  function automatic logic [MERGE_WAYS-1:0] prefix_or(input logic [MERGE_WAYS-1:0] requests);
    logic [MERGE_WAYS-1:0] spread;
    spread = requests;
    for (int span = 1; span < MERGE_WAYS; span = span * 2)
      spread = spread | (spread << span);
    return spread;
  endfunction

  function automatic logic [MERGE_WAYS-1:0] pick_lowest(input logic [MERGE_WAYS-1:0] requests);
    return requests & ~(prefix_or(requests) << 1);
  endfunction

  // Round robin over a mask of the ways after the last winner
  function automatic logic [MERGE_WAYS-1:0] pick_round_robin(
    input logic [MERGE_WAYS-1:0] requests,
    input logic [MERGE_WAYS-1:0] after_last
  );
    logic [MERGE_WAYS-1:0] upper;
    upper = requests & after_last;
    return (upper != '0) ? pick_lowest(upper) : pick_lowest(requests);
  endfunction

  function automatic logic [WAY_BITS-1:0] encode_way(input logic [MERGE_WAYS-1:0] one_hot);
    logic [WAY_BITS-1:0] index;
    index = '0;
    for (int way = 0; way < MERGE_WAYS; way++)
      if (one_hot[way])
        index = index | WAY_BITS'(way);
    return index;
  endfunction

  // ==========================================================================
  // Bank ports and arbitration
  // ==========================================================================
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [MERGE_WAYS-1:0] bank_request;
    logic [MERGE_WAYS-1:0] grant;
    logic [WAY_BITS-1:0]   grant_way;
    logic [MERGE_WAYS-1:0] round_robin_mask;
    logic [LINE_BITS-1:0]  grant_line;

    // A leaf write owns every bank for its cycle, so no way is granted then.
    for (genvar way = 0; way < MERGE_WAYS; way++) begin : g_request
      assign bank_request[way]    = fetch_request[way] & (request_bank[way] == 2'(bank)) & ~wr_valid;
      assign way_grant[way][bank] = grant[way];
    end

    assign grant     = pick_round_robin(bank_request, round_robin_mask);
    assign grant_way = encode_way(grant);

    always_comb begin
      grant_line = '0;
      for (int way = 0; way < MERGE_WAYS; way++)
        grant_line = grant_line | (request_line[way] & {LINE_BITS{grant[way]}});
    end

    // Port drive
    assign bank_ce[bank]               = wr_valid | (grant != '0);
    assign bank_we[bank]               = wr_valid;
    assign bank_addr[8*bank +: 8]      = wr_valid ? wr_addr : {grant_way, grant_line};
    assign bank_wdata[128*bank +: 128] = wr_data[128*bank +: 128];

    // Round robin pointer
    always_ff @(posedge clk) begin
      if (rst | start)
        round_robin_mask <= '0;
      else if (grant != '0)
        round_robin_mask <= prefix_or(grant) << 1;
    end
  end

  // ==========================================================================
  // Ways
  // ==========================================================================
  for (genvar way = 0; way < MERGE_WAYS; way++) begin : g_way

    // Run sequencing and fetch state
    logic [19:0]          fetch_group;
    logic                 run_loaded;
    logic [23:0]          word_pairs;
    logic                 run_odd;
    logic [1:0]           fetch_bank;
    logic [LINE_BITS-1:0] fetch_line;
    logic [LINE_BITS:0]   lines_ready;
    logic                 lines_available;
    logic                 group_step;

    // Head queue
    logic [127:0]         slot_data    [SLOTS];
    logic [SLOTS-1:0]     slot_present;
    logic [SLOTS-1:0]     slot_last;
    logic [SLOTS-1:0]     slot_single;
    logic [SLOTS-1:0]     slot_empty;
    logic [1:0]           slot_count;
    logic [1:0]           write_slot;
    logic [1:0]           read_slot;
    logic                 high_half;
    logic                 eor_pending;
    logic                 valid_register;
    logic [64:0]          item_register;
    logic [LINE_BITS:0]   free_count;

    logic [19+WAY_BITS:0] run_index;
    logic                 index_full;
    logic                 index_last;
    logic                 groups_left;
    logic                 run_empty;
    logic [24:0]          next_length;
    logic                 slot_room;
    logic                 setup;
    logic                 empty_marker;
    logic                 word_last;
    logic                 word_single;
    logic                 line_end;
    logic                 granted;
    logic                 allocate;
    logic                 line_written;
    logic                 line_taken;

    logic [LATENCY-1:0]   read_valid;
    logic [1:0]           read_bank     [LATENCY];
    logic [1:0]           read_slot_tag [LATENCY];
    logic                 read_line_end [LATENCY];
    logic                 return_valid;
    logic [1:0]           return_bank;
    logic [1:0]           return_slot;
    logic                 return_line_end;
    logic [127:0]         return_data;

    logic [127:0]         front_word;
    logic                 front_ready;
    logic                 next_valid;
    logic [64:0]          next_item;
    logic                 load;
    logic                 release_slot;

    // Run length of this way in the group being fetched
    assign run_index   = {fetch_group, WAY_BITS'(way)};
    assign index_full  = run_index < {{WAY_BITS{1'b0}}, last_index};
    assign index_last  = run_index == {{WAY_BITS{1'b0}}, last_index};
    assign groups_left = fetch_group != groups;
    assign next_length = index_full ? full_length : (index_last ? last_length : 25'd0);
    assign run_empty   = index_full ? full_zero : (index_last ? last_zero : 1'b1);

    // Requests
    assign slot_room    = slot_count != 2'd3;
    assign setup        = ~run_loaded & ~group_step & groups_left;
    assign empty_marker = setup & run_empty & slot_room;
    assign word_single  = word_pairs == 24'd0;
    assign word_last    = word_single | ((word_pairs == 24'd1) & ~run_odd);
    assign line_end     = word_last | (fetch_bank == 2'd3);

    assign fetch_request[way] = run_loaded & slot_room & lines_available;
    assign request_bank[way]  = fetch_bank;
    assign request_line[way]  = fetch_line;

    assign granted      = way_grant[way] != '0;
    assign allocate     = granted | empty_marker;
    assign line_written = wr_valid & (wr_addr[7:LINE_BITS] == WAY_BITS'(way));
    assign line_taken   = granted & line_end;

    // Fetch state
    always_ff @(posedge clk) begin
      if (rst | start) begin
        fetch_group     <= '0;
        group_step      <= 1'b0;
        run_loaded      <= 1'b0;
        word_pairs      <= '0;
        run_odd         <= 1'b0;
        fetch_bank      <= '0;
        fetch_line      <= '0;
        lines_ready     <= '0;
        lines_available <= 1'b0;
      end else begin
        if (setup & ~run_empty) begin
          run_loaded <= 1'b1;
          word_pairs <= next_length[24:1];
          run_odd    <= next_length[0];
        end

        // The group count steps in the cycle after a run's last request, which
        // keeps the 20-bit increment off the arbitration path.
        group_step <= empty_marker | (granted & word_last);
        if (group_step)
          fetch_group <= fetch_group + 20'd1;

        if (granted) begin
          if (word_single)
            run_odd <= 1'b0;
          else
            word_pairs <= word_pairs - 24'd1;
          if (word_last)
            run_loaded <= 1'b0;
          fetch_bank <= line_end ? 2'd0 : fetch_bank + 2'd1;
          if (line_end)
            fetch_line <= fetch_line + LINE_BITS'(1);
        end

        if (line_written & ~line_taken)
          lines_ready <= lines_ready + (LINE_BITS+1)'(1);
        else if (~line_written & line_taken)
          lines_ready <= lines_ready - (LINE_BITS+1)'(1);

        if (line_written)
          lines_available <= 1'b1;
        else if (line_taken)
          lines_available <= lines_ready[LINE_BITS:1] != '0;
      end
    end

    // Reads in flight, tracked per way so that the return select is a register
    always_ff @(posedge clk) begin
      if (rst | start)
        read_valid <= '0;
      else
        read_valid <= {read_valid[LATENCY-2:0], granted};
    end

    always_ff @(posedge clk) begin
      read_bank[0]     <= fetch_bank;
      read_slot_tag[0] <= write_slot;
      read_line_end[0] <= line_end;
      for (int stage = 1; stage < LATENCY; stage++) begin
        read_bank[stage]     <= read_bank[stage-1];
        read_slot_tag[stage] <= read_slot_tag[stage-1];
        read_line_end[stage] <= read_line_end[stage-1];
      end
    end

    assign return_valid    = read_valid[LATENCY-1];
    assign return_bank     = read_bank[LATENCY-1];
    assign return_slot     = read_slot_tag[LATENCY-1];
    assign return_line_end = read_line_end[LATENCY-1];
    assign return_data     = bank_rdata[128*return_bank +: 128];

    // A word that returns this cycle for the front slot is used directly, so a
    // lone way turns a slot around in five cycles and keeps one record per cycle.
    assign front_word  = slot_present[read_slot] ? slot_data[read_slot] : return_data;
    assign front_ready = slot_present[read_slot] | (return_valid & (return_slot == read_slot));
    assign next_valid  = eor_pending | ((slot_count != 2'd0) & front_ready);
    assign next_item   = (eor_pending | slot_empty[read_slot]) ? EOR
                       : {1'b0, (high_half ? front_word[127:64] : front_word[63:0])};
    assign load        = next_valid & (~valid_register | head_pop[way]);

    assign release_slot = load & ~eor_pending
                        & (slot_empty[read_slot] | high_half | slot_single[read_slot]);

    // Queue control
    always_ff @(posedge clk) begin
      if (rst | start) begin
        slot_present <= '0;
        slot_last    <= '0;
        slot_single  <= '0;
        slot_empty   <= '0;
        slot_count   <= '0;
        write_slot   <= '0;
        read_slot    <= '0;
        high_half    <= 1'b0;
        eor_pending  <= 1'b0;
      end else begin
        if (return_valid)
          slot_present[return_slot] <= 1'b1;

        if (allocate) begin
          slot_present[write_slot] <= empty_marker;
          slot_last[write_slot]    <= empty_marker | word_last;
          slot_single[write_slot]  <= ~empty_marker & word_single;
          slot_empty[write_slot]   <= empty_marker;
          write_slot               <= (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
        end

        if (load & eor_pending)
          eor_pending <= 1'b0;
        else if (release_slot & ~slot_empty[read_slot])
          eor_pending <= slot_last[read_slot];

        if (load & ~eor_pending & ~slot_empty[read_slot])
          high_half <= ~high_half & ~slot_single[read_slot];

        if (release_slot)
          read_slot <= (read_slot == 2'd2) ? 2'd0 : read_slot + 2'd1;

        if (allocate & ~release_slot)
          slot_count <= slot_count + 2'd1;
        else if (~allocate & release_slot)
          slot_count <= slot_count - 2'd1;
      end
    end

    // Queue data
    // The way's slots are clocked only in the cycles that a word returns
    logic slot_clk;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (return_valid),
      .test_enable (test_enable),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (return_valid)
        slot_data[return_slot] <= return_data;
    end

    // Head register
    always_ff @(posedge clk) begin
      if (rst | start)
        valid_register <= 1'b0;
      else
        valid_register <= next_valid | (valid_register & ~head_pop[way]);
    end

    always_ff @(posedge clk) begin
      if (load)
        item_register <= next_item;
    end

    assign head_valid[way]         = valid_register;
    assign head_item[65*way +: 65] = item_register;

    // Lines released back to the fetch side
    always_ff @(posedge clk) begin
      if (rst | start)
        free_count <= '0;
      else if ((return_valid & return_line_end) & ~free_pick[way])
        free_count <= free_count + (LINE_BITS+1)'(1);
      else if (~(return_valid & return_line_end) & free_pick[way])
        free_count <= free_count - (LINE_BITS+1)'(1);
    end

    assign free_pending[way] = free_count != '0;
  end

  // ==========================================================================
  // Line release reports
  // ==========================================================================
  logic [MERGE_WAYS-1:0] free_mask;

  assign free_pick = pick_round_robin(free_pending, free_mask);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      free_mask       <= '0;
      line_free_valid <= 1'b0;
      line_free_way   <= '0;
    end else begin
      line_free_valid <= free_pending != '0;
      line_free_way   <= encode_way(free_pick);
      if (free_pending != '0)
        free_mask <= prefix_or(free_pick) << 1;
    end
  end

endmodule
