// ----------------------------------------------------------------------------
// epoch_sequencer.sv    Epoch phases, pass planning and status counters
// ----------------------------------------------------------------------------

module epoch_sequencer #(
  parameter int MERGE_WAYS = 16,
  parameter int WAY_BITS   = $clog2(MERGE_WAYS)
) (
  input  logic          clk,
  input  logic          rst,

  // Control requests and settings
  input  logic          ctl_reset,
  input  logic          ctl_phase_core,
  input  logic          start_req,
  input  logic          end_scan_req,
  input  logic [39:12]  run_a_base,
  input  logic [39:12]  run_b_base,
  input  logic [39:12]  cand_base,
  input  logic [39:12]  page_base,

  // Record port
  input  logic          rec_valid,
  input  logic          rec_ready,
  input  logic          rec_last,

  // Record ingress and sorter
  output logic          ingress_enable,
  input  logic          ingress_empty,
  output logic          sorter_flush,
  input  logic          sorter_idle,

  // Run writer
  output logic          writer_start,
  output logic [39:0]   writer_base,
  output logic          writer_flush,
  output logic [1:0]    write_source,
  input  logic          writer_idle,
  input  logic          writer_write_error,
  input  logic [24:0]   writer_item_count,

  // Leaf fetch and leaf reader
  output logic          fetch_start,
  output logic [39:0]   fetch_src_base,
  output logic [24:0]   run_length,
  output logic [19:0]   run_count,
  output logic [24:0]   last_run_length,
  output logic [19:0]   group_count,
  input  logic          fetch_read_error,
  input  logic          fetch_done,

  // Tree root
  input  logic          root_valid,
  input  logic          root_eor,
  input  logic          root_pop,

  // Duplicate detector
  output logic          detector_start,
  input  logic          detector_done,
  input  logic [24:0]   detector_pair_count,

  // Verify unit
  output logic          verify_start,
  output logic [39:0]   verify_cand_base,
  output logic [24:0]   verify_cand_count,
  output logic [39:0]   verify_page_base,
  input  logic          verify_done,
  input  logic [24:0]   verify_mismatch_count,
  input  logic [24:0]   verify_read_error_count,

  // Notifications, filter and commands
  output logic          notify_enable,
  output logic          filter_clear_start,
  input  logic          filter_clear_busy,
  input  logic          issue_idle,
  input  logic          filter_idle,
  input  logic [24:0]   issue_command_count,
  input  logic [24:0]   issue_dirty_count,

  // Status
  output logic [2:0]    status_phase,
  output logic          status_busy,
  output logic          status_write_error,
  output logic          status_read_error,
  output logic [24:0]   record_count,
  output logic [3:0]    pass_count,
  output logic [24:0]   candidate_count,
  output logic [24:0]   command_count,
  output logic [24:0]   mismatch_count,
  output logic [24:0]   dirty_skip_count,
  output logic [24:0]   read_error_count
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [2:0] PHASE_IDLE      = 3'd0;
  localparam logic [2:0] PHASE_CLEAR     = 3'd1;
  localparam logic [2:0] PHASE_FORMATION = 3'd2;
  localparam logic [2:0] PHASE_MERGE     = 3'd3;
  localparam logic [2:0] PHASE_LAST      = 3'd4;
  localparam logic [2:0] PHASE_VERIFY    = 3'd5;
  localparam logic [2:0] PHASE_DONE      = 3'd6;

  localparam logic [1:0] SOURCE_SORTER   = 2'd0;
  localparam logic [1:0] SOURCE_TREE     = 2'd1;
  localparam logic [1:0] SOURCE_DETECTOR = 2'd2;

  // Unit status outputs may lag a start or flush by a cycle or two, so every
  // wait on one is held off for this many cycles after the request.
  localparam logic [2:0] SETTLE          = 3'd4;

  // Notifications already accepted reach the filter before its sweep begins
  localparam logic [2:0] DRAIN           = 3'd7;

  localparam logic [20:0] WAYS_LESS_ONE  = 21'(MERGE_WAYS - 1);
  localparam logic [19:0] WAYS           = 20'(MERGE_WAYS);

  typedef enum logic [4:0] {
    STATE_IDLE,
    STATE_CLEAR_DRAIN,
    STATE_CLEAR_WAIT,
    STATE_FORM,
    STATE_FORM_DRAIN,
    STATE_FORM_SORT,
    STATE_FORM_WRITE,
    STATE_PLAN_FIRST,
    STATE_PLAN_NEXT,
    STATE_PLAN_GROUPS,
    STATE_PLAN_TAIL,
    STATE_PASS_START,
    STATE_PASS_RUN,
    STATE_PASS_WRITE,
    STATE_VERIFY_START,
    STATE_VERIFY,
    STATE_VERIFY_END,
    STATE_DONE
  } state_t;

  state_t     state_q;
  logic [2:0] settle_q;
  logic       settled;

  assign settled = settle_q == 3'd0;

  // --------------------------------------------------------------------------
  // Requests
  // --------------------------------------------------------------------------

  logic request_window;
  logic start_take;
  logic end_scan_take;

  assign request_window = ctl_phase_core & ~ctl_reset;
  assign start_take     = request_window & start_req & ((state_q == STATE_IDLE) | (state_q == STATE_DONE));
  assign end_scan_take  = request_window & end_scan_req & (state_q == STATE_FORM);

  // --------------------------------------------------------------------------
  // Record port sampling
  // --------------------------------------------------------------------------

  logic rec_valid_q;
  logic rec_ready_q;
  logic rec_last_q;
  logic record_taken;
  logic last_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid_q <= 1'b0;
      rec_ready_q <= 1'b0;
      rec_last_q  <= 1'b0;
    end else begin
      rec_valid_q <= rec_valid;
      rec_ready_q <= rec_ready;
      rec_last_q  <= rec_last;
    end
  end

  assign record_taken = rec_valid_q & rec_ready_q;
  assign last_taken   = record_taken & rec_last_q;

  // --------------------------------------------------------------------------
  // Tree root end of group
  // --------------------------------------------------------------------------

  logic eor_taken_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      eor_taken_q <= 1'b0;
    end else begin
      eor_taken_q <= root_valid & root_eor & root_pop;
    end
  end

  // --------------------------------------------------------------------------
  // Settings copied at START
  // --------------------------------------------------------------------------

  logic [39:12] run_a_q;
  logic [39:12] run_b_q;
  logic [39:12] cand_q;
  logic [39:12] page_q;

  always_ff @(posedge clk) begin
    if (start_take) begin
      run_a_q <= run_a_base;
      run_b_q <= run_b_base;
      cand_q  <= cand_base;
      page_q  <= page_base;
    end
  end

  // --------------------------------------------------------------------------
  // Phase state machine
  // --------------------------------------------------------------------------

  logic        last_seen_q;
  logic        records_zero_q;
  logic        last_pass_q;
  logic        in_b_q;
  logic [19:0] runs_q;
  logic [24:0] length_q;
  logic [24:0] length_mask_q;
  logic [24:0] tail_q;
  logic [19:0] groups_q;
  logic [19:0] groups_left_q;
  logic [24:0] last_length_q;
  logic [20:0] groups_sum;
  logic [24:0] records_q;
  logic [24:0] written_q;
  logic [24:0] candidates_q;
  logic [3:0]  passes_q;

  assign groups_sum = {1'b0, runs_q} + WAYS_LESS_ONE;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q            <= STATE_IDLE;
      status_phase       <= PHASE_IDLE;
      status_busy        <= 1'b0;
      settle_q           <= 3'd0;
      ingress_enable     <= 1'b0;
      notify_enable      <= 1'b1;
      sorter_flush       <= 1'b0;
      writer_start       <= 1'b0;
      writer_flush       <= 1'b0;
      write_source       <= SOURCE_SORTER;
      fetch_start        <= 1'b0;
      detector_start     <= 1'b0;
      verify_start       <= 1'b0;
      filter_clear_start <= 1'b0;
      last_seen_q        <= 1'b0;
      records_zero_q     <= 1'b0;
      last_pass_q        <= 1'b0;
      in_b_q             <= 1'b0;
      runs_q             <= 20'd0;
      length_q           <= 25'd0;
      length_mask_q      <= 25'd0;
      tail_q             <= 25'd0;
      groups_q           <= 20'd0;
      groups_left_q      <= 20'd0;
      last_length_q      <= 25'd0;
      written_q          <= 25'd0;
      passes_q           <= 4'd0;
    end else begin
      sorter_flush       <= 1'b0;
      writer_start       <= 1'b0;
      fetch_start        <= 1'b0;
      detector_start     <= 1'b0;
      verify_start       <= 1'b0;
      filter_clear_start <= 1'b0;

      if (!settled) begin
        settle_q <= settle_q - 3'd1;
      end

      case (state_q)

        // Idle or done, waiting for START
        STATE_IDLE,
        STATE_DONE: begin
          if (start_take) begin
            state_q       <= STATE_CLEAR_DRAIN;
            status_phase  <= PHASE_CLEAR;
            status_busy   <= 1'b1;
            notify_enable <= 1'b0;
            settle_q      <= DRAIN;
            passes_q      <= 4'd0;
          end
        end

        // Filter clear
        STATE_CLEAR_DRAIN: begin
          if (settled) begin
            state_q            <= STATE_CLEAR_WAIT;
            filter_clear_start <= 1'b1;
            settle_q           <= SETTLE;
          end
        end

        STATE_CLEAR_WAIT: begin
          if (settled && !filter_clear_busy) begin
            state_q        <= STATE_FORM;
            status_phase   <= PHASE_FORMATION;
            notify_enable  <= 1'b1;
            ingress_enable <= 1'b1;
            writer_start   <= 1'b1;
            writer_flush   <= 1'b0;
            write_source   <= SOURCE_SORTER;
            last_seen_q    <= 1'b0;
            settle_q       <= SETTLE;
          end
        end

        // Run formation
        STATE_FORM: begin
          if (last_taken || end_scan_take) begin
            state_q        <= STATE_FORM_DRAIN;
            ingress_enable <= 1'b0;
            last_seen_q    <= last_taken;
            settle_q       <= SETTLE;
          end
        end

        // Records still accepted behind the enable are given time to arrive
        STATE_FORM_DRAIN: begin
          if (last_taken) begin
            last_seen_q <= 1'b1;
          end
          if (settled && ingress_empty && !last_taken) begin
            state_q      <= STATE_FORM_SORT;
            sorter_flush <= ~last_seen_q;
            settle_q     <= SETTLE;
          end
        end

        STATE_FORM_SORT: begin
          if (settled && sorter_idle) begin
            state_q      <= STATE_FORM_WRITE;
            writer_flush <= 1'b1;
            settle_q     <= SETTLE;
          end
        end

        STATE_FORM_WRITE: begin
          if (settled && writer_idle) begin
            state_q   <= STATE_PLAN_FIRST;
            written_q <= writer_item_count;
          end
        end

        // Pass planning
        STATE_PLAN_FIRST: begin
          state_q        <= STATE_PLAN_GROUPS;
          runs_q         <= written_q[24:5] + {19'd0, |written_q[4:0]};
          records_zero_q <= written_q == 25'd0;
          length_q       <= 25'd32;
          length_mask_q  <= 25'd31;
          in_b_q         <= 1'b0;
        end

        STATE_PLAN_NEXT: begin
          state_q       <= STATE_PLAN_GROUPS;
          runs_q        <= groups_q;
          length_q      <= length_q << WAY_BITS;
          length_mask_q <= {length_mask_q[24-WAY_BITS:0], {WAY_BITS{1'b1}}};
          in_b_q        <= ~in_b_q;
        end

        STATE_PLAN_GROUPS: begin
          if (records_zero_q) begin
            state_q      <= STATE_DONE;
            status_phase <= PHASE_DONE;
            status_busy  <= 1'b0;
          end else begin
            state_q     <= STATE_PLAN_TAIL;
            groups_q    <= 20'(groups_sum >> WAY_BITS);
            last_pass_q <= runs_q <= WAYS;
            tail_q      <= written_q & length_mask_q;
          end
        end

        STATE_PLAN_TAIL: begin
          state_q       <= STATE_PASS_START;
          last_length_q <= (tail_q == 25'd0) ? length_q : tail_q;
        end

        // Pass start
        STATE_PASS_START: begin
          state_q        <= STATE_PASS_RUN;
          status_phase   <= last_pass_q ? PHASE_LAST : PHASE_MERGE;
          writer_start   <= 1'b1;
          writer_flush   <= 1'b0;
          write_source   <= last_pass_q ? SOURCE_DETECTOR : SOURCE_TREE;
          fetch_start    <= 1'b1;
          detector_start <= last_pass_q;
          groups_left_q  <= groups_q;
          settle_q       <= SETTLE;
        end

        // Merge pass ends on the last group's end-of-run, the last pass on the detector
        STATE_PASS_RUN: begin
          if (last_pass_q) begin
            if (settled && detector_done) begin
              state_q      <= STATE_PASS_WRITE;
              writer_flush <= 1'b1;
              settle_q     <= SETTLE;
            end
          end else if (eor_taken_q) begin
            groups_left_q <= groups_left_q - 20'd1;
            if (groups_left_q == 20'd1) begin
              state_q      <= STATE_PASS_WRITE;
              writer_flush <= 1'b1;
              settle_q     <= SETTLE;
            end
          end
        end

        STATE_PASS_WRITE: begin
          if (settled && writer_idle && fetch_done) begin
            passes_q <= passes_q + 4'd1;
            if (last_pass_q) begin
              state_q      <= STATE_VERIFY_START;
              status_phase <= PHASE_VERIFY;
            end else begin
              state_q <= STATE_PLAN_NEXT;
            end
          end
        end

        // Verify, skipped when the last pass found no candidate
        STATE_VERIFY_START: begin
          if (candidates_q == 25'd0) begin
            state_q      <= STATE_DONE;
            status_phase <= PHASE_DONE;
            status_busy  <= 1'b0;
          end else begin
            state_q      <= STATE_VERIFY;
            verify_start <= 1'b1;
            settle_q     <= SETTLE;
          end
        end

        STATE_VERIFY: begin
          if (settled && verify_done && filter_idle && issue_idle) begin
            state_q <= STATE_VERIFY_END;
          end
        end

        STATE_VERIFY_END: begin
          state_q      <= STATE_DONE;
          status_phase <= PHASE_DONE;
          status_busy  <= 1'b0;
        end

        default: begin
          state_q      <= STATE_IDLE;
          status_phase <= PHASE_IDLE;
          status_busy  <= 1'b0;
        end

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Unit parameters
  // --------------------------------------------------------------------------

  logic [39:12] write_base_q;
  logic [39:12] fetch_base_q;

  always_ff @(posedge clk) begin
    if (state_q == STATE_CLEAR_WAIT) begin
      write_base_q <= run_a_q;
    end else if (state_q == STATE_PLAN_TAIL) begin
      write_base_q <= last_pass_q ? cand_q : (in_b_q ? run_a_q : run_b_q);
      fetch_base_q <= in_b_q ? run_b_q : run_a_q;
    end
  end

  assign writer_base       = {write_base_q, 12'h000};
  assign fetch_src_base    = {fetch_base_q, 12'h000};
  assign run_length        = length_q;
  assign run_count         = runs_q;
  assign last_run_length   = last_length_q;
  assign group_count       = groups_q;
  assign verify_cand_base  = {cand_q, 12'h000};
  assign verify_cand_count = candidates_q;
  assign verify_page_base  = {page_q, 12'h000};

  // --------------------------------------------------------------------------
  // Records and candidates
  // --------------------------------------------------------------------------

  logic in_formation;
  logic in_last_pass;

  assign in_formation = (state_q == STATE_FORM) | (state_q == STATE_FORM_DRAIN);
  assign in_last_pass = last_pass_q & settled & ((state_q == STATE_PASS_RUN) | (state_q == STATE_PASS_WRITE));

  always_ff @(posedge clk) begin
    if (rst || start_take) begin
      records_q <= 25'd0;
    end else if (in_formation && record_taken) begin
      records_q <= records_q + 25'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_take) begin
      candidates_q <= 25'd0;
    end else if (in_last_pass) begin
      candidates_q <= detector_pair_count;
    end
  end

  assign record_count    = records_q;
  assign pass_count      = passes_q;
  assign candidate_count = candidates_q;

  // --------------------------------------------------------------------------
  // Verify counters
  // --------------------------------------------------------------------------

  logic        verify_live;
  logic [24:0] mismatches_q;
  logic [24:0] read_errors_q;

  assign verify_live = ((state_q == STATE_VERIFY) & settled) | (state_q == STATE_VERIFY_END);

  always_ff @(posedge clk) begin
    if (rst || start_take) begin
      mismatches_q  <= 25'd0;
      read_errors_q <= 25'd0;
    end else if (verify_live) begin
      mismatches_q  <= verify_mismatch_count;
      read_errors_q <= verify_read_error_count;
    end
  end

  assign mismatch_count   = mismatches_q;
  assign read_error_count = read_errors_q;

  // --------------------------------------------------------------------------
  // Command counters
  // --------------------------------------------------------------------------

  // The command unit counts from reset, so each epoch reports the
  // difference from the value held at START.
  logic [24:0] command_base_q;
  logic [24:0] dirty_base_q;
  logic [24:0] commands_q;
  logic [24:0] dirty_skips_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_base_q <= 25'd0;
      dirty_base_q   <= 25'd0;
    end else if (start_take) begin
      command_base_q <= issue_command_count;
      dirty_base_q   <= issue_dirty_count;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start_take) begin
      commands_q    <= 25'd0;
      dirty_skips_q <= 25'd0;
    end else begin
      commands_q    <= issue_command_count - command_base_q;
      dirty_skips_q <= issue_dirty_count - dirty_base_q;
    end
  end

  assign command_count    = commands_q;
  assign dirty_skip_count = dirty_skips_q;

  // --------------------------------------------------------------------------
  // Error flags
  // --------------------------------------------------------------------------

  logic writer_live;
  logic fetch_live;

  assign writer_live = settled & ((state_q == STATE_FORM) | (state_q == STATE_FORM_DRAIN) | (state_q == STATE_FORM_SORT) |
                                  (state_q == STATE_FORM_WRITE) | (state_q == STATE_PASS_RUN) | (state_q == STATE_PASS_WRITE));
  assign fetch_live  = settled & ((state_q == STATE_PASS_RUN) | (state_q == STATE_PASS_WRITE));

  always_ff @(posedge clk) begin
    if (rst || start_take) begin
      status_write_error <= 1'b0;
      status_read_error  <= 1'b0;
    end else begin
      if (writer_live && writer_write_error) begin
        status_write_error <= 1'b1;
      end
      if (fetch_live && fetch_read_error) begin
        status_read_error <= 1'b1;
      end
    end
  end

endmodule
