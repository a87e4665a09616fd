// ----------------------------------------------------------------------------
// leaf_fetch.sv    Per-way run read requests and leaf ring writes
// ----------------------------------------------------------------------------

module leaf_fetch #(
  parameter int MERGE_WAYS = 16,
  parameter int WAY_BITS   = $clog2(MERGE_WAYS)
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // Pass setup
  input  logic                start,
  input  logic [39:0]         src_base,
  input  logic [24:0]         run_length,
  input  logic [19:0]         run_count,
  input  logic [24:0]         last_run_length,
  input  logic [19:0]         group_count,

  // Read address
  output logic                ar_valid,
  input  logic                ar_ready,
  output logic [39:0]         ar_addr,
  output logic [7:0]          ar_len,
  output logic [5:0]          ar_id,

  // Read data
  input  logic                r_valid,
  output logic                r_ready,
  input  logic [511:0]        r_data,
  input  logic [5:0]          r_id,
  input  logic [1:0]          r_resp,
  input  logic                r_last,

  // Leaf bank write
  output logic                wr_valid,
  output logic [7:0]          wr_addr,
  output logic [511:0]        wr_data,

  // Consumed lines
  input  logic                line_free_valid,
  input  logic [WAY_BITS-1:0] line_free_way,

  // Status
  output logic                read_error,
  output logic                done
);

  localparam int LINES      = 256 / MERGE_WAYS;
  localparam int LINE_BITS  = 8 - WAY_BITS;
  localparam int GROUP_BITS = 20 - WAY_BITS;

  // ==========================================================================
  // Pass settings
  // ==========================================================================
  logic [39:0] base_q;
  logic [21:0] run_beats;
  logic [19:0] runs_q;
  logic [24:0] last_length_q;
  logic [21:0] run_mask;
  logic [22:0] run_skip;
  logic [21:0] full_final_offset;
  logic [21:0] last_beats_less_one;
  logic [21:0] last_final_offset;
  logic [19:0] done_limit;
  logic [19:0] last_run;
  logic [19:0] next_last_run;
  logic        next_last_exists;

  always_ff @(posedge clk) begin
    if (start) begin
      base_q        <= src_base;
      run_beats     <= run_length[24:3];
      runs_q        <= run_count;
      last_run      <= run_count - 20'd1;
      last_length_q <= last_run_length;
    end
  end

  // Derived settings, settled long before the first request
  always_ff @(posedge clk) begin
    run_mask            <= run_beats - 22'd1;
    run_skip            <= ({1'b0, run_beats} << WAY_BITS) - {1'b0, run_beats} + 23'd4;
    full_final_offset   <= run_beats - 22'd4;
    last_beats_less_one <= 22'((last_length_q - 25'd1) >> 3);
    last_final_offset   <= {last_beats_less_one[21:2], 2'b00};
    done_limit          <= (runs_q > 20'(MERGE_WAYS)) ? runs_q - 20'(MERGE_WAYS) : 20'd0;
    next_last_run       <= runs_q - 20'd1 - 20'(MERGE_WAYS);
    next_last_exists    <= runs_q > 20'(MERGE_WAYS);
  end

  // ==========================================================================
  // Way state
  // ==========================================================================
  // A way's next beat is counted from src_base. A way with no run left is
  // done, so a way without a run in the short last group is never requested.
  logic [22:0]           way_beat   [MERGE_WAYS];
  logic [GROUP_BITS-1:0] way_group  [MERGE_WAYS];
  logic [MERGE_WAYS-1:0] way_last;
  logic [MERGE_WAYS-1:0] way_done;
  logic [LINE_BITS:0]    way_credit [MERGE_WAYS];
  logic [LINE_BITS-1:0]  way_line   [MERGE_WAYS];

  logic                  init_active;
  logic [WAY_BITS:0]     init_way;
  logic [22:0]           init_beat;
  logic                  active;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_active <= 1'b0;
      active      <= 1'b0;
    end else if (start) begin
      init_active <= 1'b1;
      active      <= 1'b0;
    end else if (init_active & (init_way == (WAY_BITS+1)'(MERGE_WAYS - 1))) begin
      init_active <= 1'b0;
      active      <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      init_way  <= '0;
      init_beat <= 23'd0;
    end else if (init_active) begin
      init_way  <= init_way + 1'b1;
      init_beat <= init_beat + {1'b0, run_beats};
    end
  end

  // ==========================================================================
  // Way selection, round robin
  // ==========================================================================
  logic                  pick_valid;
  logic [WAY_BITS-1:0]   pick_way;
  logic [WAY_BITS-1:0]   rotate;
  logic [MERGE_WAYS-1:0] eligible;
  logic [MERGE_WAYS-1:0] eligible_upper;
  logic                  choose_valid;
  logic [WAY_BITS-1:0]   choose_way;
  logic                  request;

  always_comb begin
    for (int way = 0; way < MERGE_WAYS; way++) begin
      eligible[way] = active & ~way_done[way] & (way_credit[way] >= (LINE_BITS+1)'(4))
                    & ~(pick_valid & (pick_way == WAY_BITS'(way)));
      eligible_upper[way] = eligible[way] & (WAY_BITS'(way) >= rotate);
    end
  end

  always_comb begin
    choose_valid = 1'b0;
    choose_way   = '0;
    for (int way = MERGE_WAYS - 1; way >= 0; way--) begin
      if (eligible[way]) begin
        choose_valid = 1'b1;
        choose_way   = WAY_BITS'(way);
      end
    end
    for (int way = MERGE_WAYS - 1; way >= 0; way--) begin
      if (eligible_upper[way]) begin
        choose_way = WAY_BITS'(way);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      pick_valid <= 1'b0;
      rotate     <= '0;
    end else if (~pick_valid | request) begin
      pick_valid <= choose_valid;
      if (choose_valid) begin
        pick_way <= choose_way;
        rotate   <= choose_way + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================
  logic                  ar_valid_q;
  logic [22:0]           pick_beat;
  logic [GROUP_BITS-1:0] pick_group;
  logic                  pick_last;
  logic [21:0]           pick_offset;
  logic                  final_burst;
  logic                  short_burst;
  logic [2:0]            burst_beats;
  logic [19:0]           pick_run;

  assign pick_beat   = way_beat[pick_way];
  assign pick_group  = way_group[pick_way];
  assign pick_last   = way_last[pick_way];
  assign pick_offset = pick_beat[21:0] & run_mask;
  assign pick_run    = {pick_group, pick_way};
  assign short_burst = pick_last & (pick_offset == last_final_offset);
  assign final_burst = pick_last ? short_burst : (pick_offset == full_final_offset);
  assign burst_beats = short_burst ? {1'b0, last_beats_less_one[1:0]} + 3'd1 : 3'd4;
  assign request     = pick_valid & (~ar_valid_q | ar_ready);

  always_ff @(posedge clk) begin
    if (rst | start) begin
      ar_valid_q <= 1'b0;
    end else if (request) begin
      ar_valid_q <= 1'b1;
    end else if (ar_ready) begin
      ar_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      ar_addr <= base_q + {11'd0, pick_beat, 6'd0};
      ar_len  <= {5'd0, burst_beats - 3'd1};
      ar_id   <= 6'(pick_way);
    end
  end

  assign ar_valid = ar_valid_q;

  // Way update per request, or setup while initializing
  // The new state is formed once and written to the one way selected, to
  // keep a multiplexer per way out of the state registers.
  logic [22:0]           update_beat;
  logic [GROUP_BITS-1:0] update_group;
  logic                  update_done;
  logic                  update_last;
  logic [WAY_BITS-1:0]   update_way;
  logic [WAY_BITS-1:0]   init_slot;
  logic                  update_state;
  logic                  update_beat_only;

  assign init_slot = init_way[WAY_BITS-1:0];

  always_comb begin
    update_state     = 1'b0;
    update_beat_only = 1'b0;
    update_way       = pick_way;
    update_beat      = pick_beat + 23'd4;
    update_group     = pick_group + 1'b1;
    update_done      = pick_run >= done_limit;
    update_last      = next_last_exists & (pick_run == next_last_run);
    if (init_active) begin
      update_state = 1'b1;
      update_way   = init_slot;
      update_beat  = init_beat;
      update_group = '0;
      update_done  = {{(20-WAY_BITS-1){1'b0}}, init_way} >= runs_q;
      update_last  = {{(20-WAY_BITS-1){1'b0}}, init_way} == last_run;
    end else if (request & final_burst) begin
      update_state = 1'b1;
      update_beat  = pick_beat + run_skip;
    end else if (request) begin
      update_beat_only = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < MERGE_WAYS; way++) begin
      if ((update_state | update_beat_only) & (update_way == WAY_BITS'(way))) begin
        way_beat[way] <= update_beat;
      end
      if (update_state & (update_way == WAY_BITS'(way))) begin
        way_group[way] <= update_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way_done <= '1;
      way_last <= '0;
    end else begin
      for (int way = 0; way < MERGE_WAYS; way++) begin
        if (update_state & (update_way == WAY_BITS'(way))) begin
          way_done[way] <= update_done;
          way_last[way] <= update_last;
        end
      end
    end
  end

  // ==========================================================================
  // Ring credits, reserved per request and returned per consumed line
  // ==========================================================================
  logic [8:0] in_flight;
  logic       r_accept;

  assign r_accept = r_valid & r_ready;

  always_ff @(posedge clk) begin
    for (int way = 0; way < MERGE_WAYS; way++) begin
      if (rst | start) begin
        way_credit[way] <= (LINE_BITS+1)'(LINES);
      end else begin
        way_credit[way] <= way_credit[way]
                         - ((request & (pick_way == WAY_BITS'(way))) ? (LINE_BITS+1)'(burst_beats) : '0)
                         + (LINE_BITS+1)'(line_free_valid & (line_free_way == WAY_BITS'(way)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      in_flight <= 9'd0;
    end else begin
      in_flight <= in_flight + (request ? {6'd0, burst_beats} : 9'd0) - {8'd0, r_accept};
    end
  end

  // ==========================================================================
  // Read data to the leaf banks
  // ==========================================================================
  logic                r_ready_q;
  logic [WAY_BITS-1:0] r_way;

  assign r_way = r_id[WAY_BITS-1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      r_ready_q <= 1'b0;
      wr_valid  <= 1'b0;
    end else begin
      r_ready_q <= 1'b1;
      wr_valid  <= r_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < MERGE_WAYS; way++) begin
      if (rst | start) begin
        way_line[way] <= '0;
      end else if (r_accept & (r_way == WAY_BITS'(way))) begin
        way_line[way] <= way_line[way] + 1'b1;
      end
    end
  end

  // The ring write register is clocked only with a read beat
  logic write_clk;

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (r_accept),
    .test_enable (test_enable),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (r_accept) begin
      wr_addr <= {r_way, way_line[r_way]};
      wr_data <= r_data;
    end
  end

  assign r_ready = r_ready_q;

  // ==========================================================================
  // Status
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst | start) begin
      read_error <= 1'b0;
      done       <= 1'b0;
    end else begin
      if (r_accept & (r_resp != 2'b00)) begin
        read_error <= 1'b1;
      end
      done <= active & (&way_done) & ~pick_valid & ~ar_valid_q & (in_flight == 9'd0);
    end
  end

endmodule
