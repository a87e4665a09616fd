// ----------------------------------------------------------------------------
// dirty_filter.sv    Two-hash dirty page filter with lookup check
// ----------------------------------------------------------------------------

module dirty_filter (
  input  logic         clk,
  input  logic         rst,

  // Clear sweep
  input  logic         clear_start,
  output logic         clear_busy,

  // Notifications
  input  logic         nt_valid,
  output logic         nt_ready,
  input  logic [31:0]  nt_page,
  input  logic         seen_valid,
  input  logic [31:0]  seen_page,

  // Lookups
  input  logic         lk_valid,
  output logic         lk_ready,
  input  logic [31:0]  lk_first,
  input  logic [31:0]  lk_other,

  // Results
  output logic         res_valid,
  input  logic         res_ready,
  output logic [31:0]  res_first,
  output logic [31:0]  res_other,
  output logic         res_dirty,
  output logic         lookup_idle,

  // Bit arrays
  output logic         d0_ce,
  output logic         d0_we,
  output logic [7:0]   d0_addr,
  output logic [127:0] d0_wdata,
  input  logic [127:0] d0_rdata,
  output logic         d1_ce,
  output logic         d1_we,
  output logic [7:0]   d1_addr,
  output logic [127:0] d1_wdata,
  input  logic [127:0] d1_rdata
);

  // At most three accepted notifications wait for their array write, because
  // the input register refills only on the second cycle after a grant and
  // notify_ingress takes no page while its skid entry is full. The table has
  // one spare entry, since an overflow would let a dirty page through.
  localparam int PENDING_DEPTH = 4;

  // --------------------------------------------------------------------------
  // Hashes
  // --------------------------------------------------------------------------

  function automatic logic [14:0] hash0(input logic [31:0] page);
    return page[14:0] ^ page[29:15] ^ {13'b0, page[31:30]};
  endfunction

  function automatic logic [14:0] hash1(input logic [31:0] page);
    return {page[6:0], page[14:7]} ^ page[31:17] ^ {page[16:15], 13'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Clear sweep
  // --------------------------------------------------------------------------

  logic       clear_active;
  logic [7:0] clear_index;
  logic       clear_active_next;

  assign clear_active_next = clear_start | (clear_active & (clear_index != 8'd255));

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_active <= 1'b0;
      clear_index  <= 8'd0;
    end else begin
      clear_active <= clear_active_next;
      clear_index  <= clear_start ? 8'd0 : clear_index + 8'd1;
    end
  end

  assign clear_busy = clear_active;

  // --------------------------------------------------------------------------
  // Notification input register
  // --------------------------------------------------------------------------

  logic        note_valid;
  logic [7:0]  note_word0;
  logic [6:0]  note_bit0;
  logic [7:0]  note_word1;
  logic [6:0]  note_bit1;
  logic        note_ready_q;
  logic        note_take;
  logic        note_grant;
  logic        note_valid_next;

  assign nt_ready        = note_ready_q;
  assign note_take       = nt_valid & note_ready_q;
  assign note_valid_next = note_take | (note_valid & ~note_grant);

  always_ff @(posedge clk) begin
    if (rst) begin
      note_valid   <= 1'b0;
      note_ready_q <= 1'b1;
    end else begin
      note_valid   <= note_valid_next;
      note_ready_q <= ~note_valid_next & ~clear_active_next;
    end
  end

  always_ff @(posedge clk) begin
    if (note_take) begin
      {note_word0, note_bit0} <= hash0(nt_page);
      {note_word1, note_bit1} <= hash1(nt_page);
    end
  end

  // --------------------------------------------------------------------------
  // Read-modify-write pipeline
  // --------------------------------------------------------------------------

  // Stage 2 holds the notification whose read data arrives this cycle
  logic       pipe_valid [0:2];
  logic [7:0] pipe_word0 [0:2];
  logic [6:0] pipe_bit0  [0:2];
  logic [7:0] pipe_word1 [0:2];
  logic [6:0] pipe_bit1  [0:2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pipe_valid[0] <= 1'b0;
      pipe_valid[1] <= 1'b0;
      pipe_valid[2] <= 1'b0;
    end else begin
      pipe_valid[0] <= note_grant;
      pipe_valid[1] <= pipe_valid[0];
      pipe_valid[2] <= pipe_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    pipe_word0[0] <= note_word0;
    pipe_bit0[0]  <= note_bit0;
    pipe_word1[0] <= note_word1;
    pipe_bit1[0]  <= note_bit1;

    for (int stage = 1; stage < 3; stage++) begin
      pipe_word0[stage] <= pipe_word0[stage-1];
      pipe_bit0[stage]  <= pipe_bit0[stage-1];
      pipe_word1[stage] <= pipe_word1[stage-1];
      pipe_bit1[stage]  <= pipe_bit1[stage-1];
    end
  end

  // Same-word hazard
  // A read issued while an earlier notification to the same word is still
  // in stage 0 or 1 would miss that write, so the new one waits for it.
  logic note_hazard;

  always_comb begin
    note_hazard = 1'b0;
    for (int stage = 0; stage < 2; stage++) begin
      if (pipe_valid[stage] & ((pipe_word0[stage] == note_word0) | (pipe_word1[stage] == note_word1))) begin
        note_hazard = 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Lookup context
  // --------------------------------------------------------------------------

  logic        look_valid;
  logic        look_started;
  logic [3:0]  look_timer;
  logic [31:0] look_first;
  logic [31:0] look_other;
  logic        look_dirty;
  logic        look_ready_q;
  logic        look_take;
  logic        look_grant;
  logic        look_done;
  logic        look_valid_next;

  assign lk_ready        = look_ready_q;
  assign look_take       = lk_valid & look_ready_q;
  assign look_done       = res_valid & res_ready;
  assign look_valid_next = look_take | (look_valid & ~look_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      look_valid   <= 1'b0;
      look_started <= 1'b0;
      look_timer   <= 4'd0;
      res_valid    <= 1'b0;
      look_ready_q <= 1'b1;
    end else begin
      look_valid   <= look_valid_next;
      look_started <= look_grant | (look_started & ~look_done);
      look_timer   <= {look_timer[2:0], look_grant};
      res_valid    <= look_timer[3] | (res_valid & ~res_ready);
      look_ready_q <= ~look_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (look_take) begin
      look_first <= lk_first;
      look_other <= lk_other;
    end
  end

  assign res_first = look_first;
  assign res_other = look_other;
  assign res_dirty = look_dirty;
  assign lookup_idle = ~look_valid;

  // --------------------------------------------------------------------------
  // Pending notifications
  // --------------------------------------------------------------------------

  // Every seen page stays here until its array write (or its cancellation by
  // a clear) leaves stage 2, in the order of acceptance.
  logic        pending_valid [0:PENDING_DEPTH-1];
  logic [31:0] pending_page  [0:PENDING_DEPTH-1];
  logic [1:0]  pending_head;
  logic [1:0]  pending_tail;
  logic        pending_pop;

  assign pending_pop = pipe_valid[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_head <= 2'd0;
      pending_tail <= 2'd0;
      for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
        pending_valid[entry] <= 1'b0;
      end
    end else begin
      if (seen_valid) begin
        pending_valid[pending_tail] <= 1'b1;
        pending_tail                <= pending_tail + 2'd1;
      end

      if (pending_pop) begin
        pending_valid[pending_head] <= 1'b0;
        pending_head                <= pending_head + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (seen_valid) begin
      pending_page[pending_tail] <= seen_page;
    end
  end

  // --------------------------------------------------------------------------
  // Dirty decision
  // --------------------------------------------------------------------------

  // Pending and newly seen pages are matched in every cycle from the
  // lookup's arrival to its hand-over. A match is an exact notified page,
  // so matching longer than needed never marks a clean page.
  logic        pending_hit;
  logic        seen_hit;
  logic [31:0] data_page;
  logic [14:0] data_hash0;
  logic [14:0] data_hash1;
  logic        data_set;

  always_comb begin
    pending_hit = 1'b0;
    for (int entry = 0; entry < PENDING_DEPTH; entry++) begin
      if (pending_valid[entry] & ((pending_page[entry] == look_first) | (pending_page[entry] == look_other))) begin
        pending_hit = 1'b1;
      end
    end
  end

  assign seen_hit = seen_valid & ((seen_page == look_first) | (seen_page == look_other));

  // Array bits, first page in timer step 2 and other page in step 3
  assign data_page  = look_timer[2] ? look_first : look_other;
  assign data_hash0 = hash0(data_page);
  assign data_hash1 = hash1(data_page);
  assign data_set   = (look_timer[2] | look_timer[3]) & d0_rdata[data_hash0[6:0]] & d1_rdata[data_hash1[6:0]];

  always_ff @(posedge clk) begin
    if (rst | look_take) begin
      look_dirty <= 1'b0;
    end else begin
      look_dirty <= look_dirty | pending_hit | seen_hit | data_set;
    end
  end

  // --------------------------------------------------------------------------
  // Arbitration
  // --------------------------------------------------------------------------

  // The second lookup read uses the cycle after the grant, so a lookup waits
  // while stage 1 is about to write.
  logic port_free;
  logic look_eligible;
  logic note_eligible;
  logic favor_look;

  assign port_free     = ~clear_start & ~clear_active & ~pipe_valid[2] & ~look_timer[0];
  assign look_eligible = look_valid & ~look_started & ~pipe_valid[1];
  assign note_eligible = note_valid & ~note_hazard;
  assign look_grant    = port_free & look_eligible & (favor_look | ~note_eligible);
  assign note_grant    = port_free & note_eligible & ~look_grant & ~(favor_look & look_valid & ~look_started);

  always_ff @(posedge clk) begin
    if (rst) begin
      favor_look <= 1'b0;
    end else if (note_grant) begin
      favor_look <= 1'b1;
    end else if (look_grant) begin
      favor_look <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Array requests
  // --------------------------------------------------------------------------

  logic [31:0] read_page;
  logic [14:0] read_hash0;
  logic [14:0] read_hash1;

  assign read_page  = look_timer[0] ? look_other : look_first;
  assign read_hash0 = hash0(read_page);
  assign read_hash1 = hash1(read_page);

  // Write data is that of stage 2 unless a sweep is running
  assign d0_wdata = clear_active ? 128'd0 : d0_rdata | (128'd1 << pipe_bit0[2]);
  assign d1_wdata = clear_active ? 128'd0 : d1_rdata | (128'd1 << pipe_bit1[2]);

  // Stage 2 writes of a notification are dropped during a sweep
  always_comb begin
    d0_ce   = 1'b0;
    d0_we   = 1'b0;
    d0_addr = note_word0;
    d1_ce   = 1'b0;
    d1_we   = 1'b0;
    d1_addr = note_word1;

    if (clear_active) begin
      d0_ce   = 1'b1;
      d0_we   = 1'b1;
      d0_addr = clear_index;
      d1_ce   = 1'b1;
      d1_we   = 1'b1;
      d1_addr = clear_index;
    end else if (pipe_valid[2]) begin
      d0_ce   = 1'b1;
      d0_we   = 1'b1;
      d0_addr = pipe_word0[2];
      d1_ce   = 1'b1;
      d1_we   = 1'b1;
      d1_addr = pipe_word1[2];
    end else if (look_timer[0] | look_grant) begin
      d0_ce   = 1'b1;
      d0_addr = read_hash0[14:7];
      d1_ce   = 1'b1;
      d1_addr = read_hash1[14:7];
    end else if (note_grant) begin
      d0_ce = 1'b1;
      d1_ce = 1'b1;
    end
  end

endmodule
