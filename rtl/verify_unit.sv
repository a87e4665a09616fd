// ----------------------------------------------------------------------------
// verify_unit.sv    Page compare for candidate pairs
// ----------------------------------------------------------------------------
module verify_unit (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [39:0]  cand_base,
  input  logic [24:0]  cand_count,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]  page_base,
  // verilator lint_on UNUSEDSIGNAL
  output logic         ar_valid,
  input  logic         ar_ready,
  output logic [39:0]  ar_addr,
  output logic [7:0]   ar_len,
  output logic [5:0]   ar_id,
  input  logic         r_valid,
  output logic         r_ready,
  input  logic [511:0] r_data,
  input  logic [1:0]   r_resp,
  input  logic         r_last,
  output logic         vb_ce,
  output logic         vb_we,
  output logic [5:0]   vb_addr,
  output logic [255:0] vb_wdata,
  input  logic [255:0] vb_rdata,
  output logic         pair_valid,
  input  logic         pair_ready,
  output logic [31:0]  pair_first,
  output logic [31:0]  pair_other,
  output logic         done,
  output logic [24:0]  mismatch_count,
  output logic [24:0]  read_error_count
);

  typedef enum logic [3:0] {
    IDLE,
    NEXT,
    LIST,
    PICK,
    CHECK,
    FIRST,
    OTHER,
    DECIDE,
    SETTLE,
    FINISH
  } state_t;

  localparam logic [5:0] LIST_ID = 6'h20;
  localparam logic [5:0] PAGE_ID = 6'h21;

  state_t       state;

  // ==========================================================================
  // Epoch settings and list position
  // ==========================================================================
  logic [39:0]  list_address;
  logic [27:0]  page_frame;
  logic [24:0]  remaining;
  logic [2:0]   slot;
  logic [511:0] list_beat;
  logic         list_error;

  // ==========================================================================
  // Pair under test
  // ==========================================================================
  logic [31:0]  first_page;
  logic [31:0]  other_page;
  logic         half;
  logic         pair_error;
  logic         pair_differ;
  logic [4:0]   write_beat;

  // ==========================================================================
  // Line buffer read pipeline
  // ==========================================================================
  logic [6:0]   issue_word;
  logic [6:0]   expect_word;
  logic         flight_valid [1:2];
  logic [5:0]   flight_word  [1:2];
  logic         held_valid;
  logic [5:0]   held_word;

  // ==========================================================================
  // Request side
  // ==========================================================================
  logic         other_pending;

  logic         start_taken;
  logic         begin_half;
  logic         next_half;
  logic         settle;
  logic         matched;
  logic         read_error;
  logic         mismatch;
  logic         list_taken;
  logic         beat_error;
  logic [255:0] half_data;
  logic         half_differs;
  logic         write_word;
  logic         held_match;
  logic         consume;
  logic         consume_last;
  logic [6:0]   expect_next;
  logic         held_next_valid;
  logic [5:0]   held_next_word;
  logic         lost;
  logic [6:0]   ahead;
  logic         issue;
  logic         output_free;
  logic [63:0]  slot_pair;

  // ==========================================================================
  // Control decisions
  // ==========================================================================
  assign start_taken = start & ((state == IDLE) | (state == FINISH));
  assign list_taken  = (state == LIST) & r_valid & r_ready;
  assign beat_error  = r_resp != 2'b00;
  assign output_free = ~pair_valid | pair_ready;

  assign read_error  = ((state == CHECK) & list_error) | ((state == DECIDE) & pair_error);
  assign mismatch    = (state == DECIDE) & ~pair_error & pair_differ;
  assign next_half   = (state == DECIDE) & ~pair_error & ~pair_differ & ~half;
  assign matched     = (state == SETTLE) & output_free;
  assign settle      = read_error | mismatch | matched;
  assign begin_half  = ((state == CHECK) & ~list_error) | next_half;

  assign slot_pair   = list_beat[64*slot +: 64];

  // ==========================================================================
  // Beat halves
  // ==========================================================================
  // One 2:1 select feeds both the buffer write and the compare, and r_ready
  // marks the upper half in either phase.
  assign half_data    = r_ready ? r_data[511:256] : r_data[255:0];
  assign half_differs = |(half_data ^ vb_rdata);
  assign write_word   = (state == FIRST) & r_valid;

  // ==========================================================================
  // Compare pipeline
  // ==========================================================================
  // Buffer words are read ahead of the beats. A word that reaches the buffer
  // output while its beat is still missing is overwritten by the next read,
  // so the read pointer then rewinds to it.
  assign held_match      = held_valid & ~expect_word[6] & (held_word == expect_word[5:0]);
  assign consume         = (state == OTHER) & (r_ready | (held_match & r_valid & ~expect_word[0]));
  assign consume_last    = (state == OTHER) & r_ready & r_last;
  assign expect_next     = expect_word + {6'd0, consume};
  assign held_next_valid = flight_valid[2] | held_valid;
  assign held_next_word  = flight_valid[2] ? flight_word[2] : held_word;
  assign lost            = (state == OTHER) & held_match & ~consume & flight_valid[2] & (flight_word[2] != expect_word[5:0]);
  assign ahead           = issue_word - expect_next;
  assign issue           = (state == OTHER) & ~lost & ~issue_word[6] & (ahead < 7'd3) & (r_valid | (ahead == 7'd0));

  // ==========================================================================
  // Line buffer port
  // ==========================================================================
  assign vb_ce    = write_word | issue;
  assign vb_we    = write_word;
  assign vb_addr  = (state == FIRST) ? {write_beat, r_ready} : issue_word[5:0];
  assign vb_wdata = half_data;

  // ==========================================================================
  // State
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start_taken) begin
      state <= NEXT;
    end else begin
      case (state)
        NEXT: begin
          if (remaining == 25'd0)
            state <= FINISH;
          else if (slot == 3'd0)
            state <= LIST;
          else
            state <= PICK;
        end
        LIST: begin
          if (list_taken)
            state <= PICK;
        end
        PICK: begin
          state <= CHECK;
        end
        CHECK: begin
          if (list_error)
            state <= NEXT;
          else
            state <= FIRST;
        end
        FIRST: begin
          if (r_valid & r_ready & r_last)
            state <= OTHER;
        end
        OTHER: begin
          if (consume_last)
            state <= DECIDE;
        end
        DECIDE: begin
          if (read_error | mismatch)
            state <= NEXT;
          else if (next_half)
            state <= FIRST;
          else
            state <= SETTLE;
        end
        SETTLE: begin
          if (matched)
            state <= NEXT;
        end
        default: begin
          state <= state;
        end
      endcase
    end
  end

  // ==========================================================================
  // List position and candidate beat
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (start_taken) begin
      list_address <= cand_base;
      page_frame   <= page_base[39:12];
      remaining    <= cand_count;
      slot         <= 3'd0;
    end else begin
      if ((state == NEXT) & (remaining != 25'd0) & (slot == 3'd0))
        list_address <= list_address + 40'd64;
      if (settle) begin
        remaining <= remaining - 25'd1;
        slot      <= slot + 3'd1;
      end
    end
  end

  // The candidate beat is clocked only when a list beat is taken
  logic list_clk;

  clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_taken),
    .test_enable (test_enable),
    .gated_clk   (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (list_taken) begin
      list_beat  <= r_data;
      list_error <= beat_error;
    end
  end

  // ==========================================================================
  // Pair under test
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (state == PICK) begin
      first_page  <= slot_pair[63:32];
      other_page  <= slot_pair[31:0];
      half        <= 1'b0;
      pair_error  <= 1'b0;
      pair_differ <= 1'b0;
    end else begin
      if (next_half)
        half <= 1'b1;
      if (((state == FIRST) & r_valid & r_ready) | consume)
        pair_error <= pair_error | beat_error;
      if (consume)
        pair_differ <= pair_differ | half_differs;
    end

    if (begin_half)
      write_beat <= 5'd0;
    else if ((state == FIRST) & r_valid & r_ready)
      write_beat <= write_beat + 5'd1;
  end

  // ==========================================================================
  // Read ready
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      r_ready <= 1'b0;
    end else begin
      case (state)
        NEXT:    r_ready <= (remaining != 25'd0) & (slot == 3'd0);
        LIST:    r_ready <= ~list_taken;
        FIRST:   r_ready <= r_valid & ~r_ready;
        OTHER:   r_ready <= ~consume_last & expect_next[0] & held_next_valid & (held_next_word == expect_next[5:0]);
        default: r_ready <= 1'b0;
      endcase
    end
  end

  // ==========================================================================
  // Buffer read pointers
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      flight_valid[1] <= 1'b0;
      flight_valid[2] <= 1'b0;
      held_valid      <= 1'b0;
    end else begin
      flight_valid[1] <= issue;
      flight_valid[2] <= flight_valid[1];
      if (state != OTHER)
        held_valid <= 1'b0;
      else if (flight_valid[2])
        held_valid <= 1'b1;
    end

    flight_word[1] <= issue_word[5:0];
    flight_word[2] <= flight_word[1];
    if (flight_valid[2])
      held_word <= flight_word[2];

    if (state != OTHER) begin
      issue_word  <= 7'd0;
      expect_word <= 7'd0;
    end else begin
      expect_word <= expect_next;
      if (lost)
        issue_word <= expect_word;
      else if (issue)
        issue_word <= issue_word + 7'd1;
    end
  end

  // ==========================================================================
  // Read requests
  // ==========================================================================
  // Both page reads of a half are issued back to back. They share one ID, so
  // the other page's beats arrive after the buffer is filled.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_valid      <= 1'b0;
      other_pending <= 1'b0;
    end else if ((state == NEXT) & (remaining != 25'd0) & (slot == 3'd0)) begin
      ar_valid      <= 1'b1;
      other_pending <= 1'b0;
    end else if (begin_half) begin
      ar_valid      <= 1'b1;
      other_pending <= 1'b1;
    end else if (ar_valid & ar_ready) begin
      ar_valid      <= other_pending;
      other_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if ((state == NEXT) & (slot == 3'd0)) begin
      ar_addr <= list_address;
      ar_len  <= 8'd0;
      ar_id   <= LIST_ID;
    end else if (begin_half) begin
      ar_addr <= {page_frame + first_page[27:0], next_half, 11'd0};
      ar_len  <= 8'd31;
      ar_id   <= PAGE_ID;
    end else if (ar_valid & ar_ready & other_pending) begin
      ar_addr <= {page_frame + other_page[27:0], half, 11'd0};
    end
  end

  // ==========================================================================
  // Matching pairs and counts
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (rst) begin
      pair_valid       <= 1'b0;
      done             <= 1'b0;
      mismatch_count   <= 25'd0;
      read_error_count <= 25'd0;
    end else if (start_taken) begin
      pair_valid       <= 1'b0;
      done             <= 1'b0;
      mismatch_count   <= 25'd0;
      read_error_count <= 25'd0;
    end else begin
      if (matched)
        pair_valid <= 1'b1;
      else if (pair_ready)
        pair_valid <= 1'b0;

      if (mismatch)
        mismatch_count <= mismatch_count + 25'd1;
      if (read_error)
        read_error_count <= read_error_count + 25'd1;

      done <= (state == FINISH) & output_free;
    end
  end

  always_ff @(posedge clk) begin
    if (matched) begin
      pair_first <= first_page;
      pair_other <= other_page;
    end
  end

endmodule
