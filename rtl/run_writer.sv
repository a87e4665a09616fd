// ----------------------------------------------------------------------------
// run_writer.sv    Record packing, write staging and AXI writes
// ----------------------------------------------------------------------------

module run_writer (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  // Stream setup
  input  logic         start,
  input  logic [39:0]  base_addr,

  // Records
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [63:0]  in_data,
  input  logic         flush,

  // Status
  output logic [24:0]  item_count,
  output logic         idle,
  output logic         write_error,

  // Write address
  output logic         aw_valid,
  input  logic         aw_ready,
  output logic [39:0]  aw_addr,
  output logic [7:0]   aw_len,

  // Write data
  output logic         w_valid,
  input  logic         w_ready,
  output logic [511:0] w_data,
  output logic [63:0]  w_strb,
  output logic         w_last,

  // Write response
  input  logic         b_valid,
  output logic         b_ready,
  input  logic [1:0]   b_resp,

  // Staging SRAM
  output logic         stage_ce,
  output logic         stage_we,
  output logic [7:0]   stage_addr,
  output logic [127:0] stage_wdata,
  input  logic [127:0] stage_rdata
);

  localparam logic [6:0] STAGE_BEATS = 7'd64;
  localparam logic [6:0] STAGE_LIMIT = 7'd62;

  // ==========================================================================
  // Packing
  // ==========================================================================
  logic [511:0] pack;
  logic         in_ready_q;
  logic         in_accept;
  logic [2:0]   slot;
  logic         full_q;
  logic         tail_full_q;
  logic         tail_done_q;
  logic [7:0]   tail_mask;
  logic         tail_start;
  logic         stream_done;
  logic         bypass;
  logic         stage_commit;

  assign in_accept   = in_valid & in_ready_q;
  assign slot        = item_count[2:0];
  assign tail_start  = flush & ~in_valid & ~full_q & ~tail_done_q & (slot != 3'd0);
  assign stream_done = flush & ~in_valid & ~full_q & (tail_done_q | (slot == 3'd0));

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      if (in_accept & (slot == 3'(lane))) begin
        pack[64*lane +: 64] <= in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      item_count  <= '0;
      full_q      <= 1'b0;
      tail_full_q <= 1'b0;
      tail_done_q <= 1'b0;
    end else begin
      if (in_accept) begin
        item_count <= item_count + 25'd1;
      end
      if (bypass | stage_commit) begin
        full_q      <= 1'b0;
        tail_full_q <= 1'b0;
      end else if (in_accept & (slot == 3'd7)) begin
        full_q <= 1'b1;
      end else if (tail_start) begin
        full_q      <= 1'b1;
        tail_full_q <= 1'b1;
        tail_done_q <= 1'b1;
      end
    end
  end

  // Valid lanes of the short final beat
  always_ff @(posedge clk) begin
    if (tail_start) begin
      for (int lane = 0; lane < 8; lane++) begin
        tail_mask[lane] <= 3'(lane) < slot;
      end
    end
  end

  // ==========================================================================
  // Stage bookkeeping
  // ==========================================================================
  logic         w_valid_q;
  logic         w_free;
  logic [6:0]   staged_count;
  logic [6:0]   written_count;
  logic         write_busy_q;
  logic [1:0]   write_word;
  logic         write_now;
  logic [5:0]   write_beat;
  logic [5:0]   read_beat;
  logic [1:0]   read_word;
  logic         read_go;
  logic         write_last_word;
  logic         read_last_word;
  logic         drain_load;
  logic         tail_in_stage_q;

  assign w_free       = ~w_valid_q | w_ready;
  assign bypass       = full_q & (staged_count == 7'd0) & w_free;
  assign stage_commit = full_q & ~bypass & ~write_busy_q & (staged_count != STAGE_BEATS);

  // Port use, writes first
  // A staged beat is written in the four cycles after it leaves the packer,
  // before new records overwrite its lanes, so writes never wait. The first
  // word of a beat is read only in a cycle in which the W register frees,
  // so the beat before it has left before the new words arrive.
  assign write_now       = stage_commit | write_busy_q;
  assign write_last_word = write_now & (write_word == 2'd3);
  assign read_go         = ~write_now & (written_count != 7'd0) & ((read_word != 2'd0) | w_free);
  assign read_last_word  = read_go & (read_word == 2'd3);

  assign stage_ce    = write_now | read_go;
  assign stage_we    = write_now;
  assign stage_addr  = write_now ? {write_beat, write_word} : {read_beat, read_word};
  assign stage_wdata = pack[128*write_word +: 128];

  always_ff @(posedge clk) begin
    if (rst | start) begin
      write_busy_q    <= 1'b0;
      write_word      <= 2'd0;
      write_beat      <= 6'd0;
      read_beat       <= 6'd0;
      read_word       <= 2'd0;
      staged_count    <= 7'd0;
      written_count   <= 7'd0;
      tail_in_stage_q <= 1'b0;
    end else begin
      if (stage_commit) begin
        write_busy_q <= 1'b1;
        write_word   <= 2'd1;
      end else if (write_busy_q) begin
        write_busy_q <= write_word != 2'd3;
        write_word   <= write_word + 2'd1;
      end
      if (write_last_word) begin
        write_beat <= write_beat + 6'd1;
      end
      if (read_go) begin
        read_word <= read_word + 2'd1;
      end
      if (read_last_word) begin
        read_beat <= read_beat + 6'd1;
      end
      staged_count  <= staged_count + {6'd0, stage_commit} - {6'd0, drain_load};
      written_count <= written_count + {6'd0, write_last_word} - {6'd0, read_last_word};
      if (stage_commit & tail_full_q) begin
        tail_in_stage_q <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read return
  // ==========================================================================
  // Read data comes back three cycles after the read. Words 0 to 2 are
  // collected here, and word 3 is taken straight from the SRAM output.
  logic [2:0]   return_valid;
  logic [1:0]   return_word [3];
  logic [383:0] collect;
  logic         drain_ready;
  logic         drain_wait_q;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      return_valid <= 3'd0;
      drain_wait_q <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], read_go};
      drain_wait_q <= drain_ready & ~w_free;
    end
  end

  always_ff @(posedge clk) begin
    return_word[0] <= read_word;
    return_word[1] <= return_word[0];
    return_word[2] <= return_word[1];
  end

  // The collect words are clocked only when a staged word returns
  logic collect_clk;

  clock_gate u_collect_gate (
    .clk         (clk),
    .enable      (return_valid[2]),
    .test_enable (test_enable),
    .gated_clk   (collect_clk)
  );

  always_ff @(posedge collect_clk) begin
    for (int word = 0; word < 3; word++) begin
      if (return_valid[2] & (return_word[2] == 2'(word))) begin
        collect[128*word +: 128] <= stage_rdata;
      end
    end
  end

  assign drain_ready = (return_valid[2] & (return_word[2] == 2'd3)) | drain_wait_q;
  assign drain_load  = drain_ready & w_free;

  // ==========================================================================
  // Write data register
  // ==========================================================================
  logic [1:0]  w_beat;
  logic        pad_go;
  logic        w_load;
  logic        tail_beat;
  logic [63:0] tail_strb;

  assign pad_go    = stream_done & (staged_count == 7'd0) & (w_beat != 2'd0) & w_free;
  assign w_load    = bypass | drain_load | pad_go;
  assign tail_beat = (bypass & tail_full_q) | (drain_load & tail_in_stage_q & (staged_count == 7'd1));

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      tail_strb[8*lane +: 8] = {8{tail_mask[lane]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst | start) begin
      w_valid_q <= 1'b0;
      w_beat    <= 2'd0;
    end else begin
      if (w_load) begin
        w_valid_q <= 1'b1;
        w_beat    <= w_beat + 2'd1;
      end else if (w_ready) begin
        w_valid_q <= 1'b0;
      end
    end
  end

  // Padding beats keep the old data, since their strobes are zero
  always_ff @(posedge clk) begin
    if (bypass | drain_load) begin
      w_data <= drain_load ? {stage_rdata, collect} : pack;
    end
    if (w_load) begin
      w_last <= w_beat == 2'd3;
      if (pad_go) begin
        w_strb <= 64'd0;
      end else if (tail_beat) begin
        w_strb <= tail_strb;
      end else begin
        w_strb <= {64{1'b1}};
      end
    end
  end

  assign w_valid = w_valid_q;

  // ==========================================================================
  // Write address and responses
  // ==========================================================================
  logic        aw_valid_q;
  logic        aw_accept;
  logic        b_accept;
  logic        b_ready_q;
  logic        burst_open;
  logic [19:0] aw_owed;
  logic [19:0] aw_owed_next;
  logic [19:0] outstanding;

  assign burst_open   = w_load & (w_beat == 2'd0);
  assign aw_accept    = aw_valid_q & aw_ready;
  assign b_accept     = b_valid & b_ready_q;
  assign aw_owed_next = aw_owed + {19'd0, burst_open} - {19'd0, aw_accept};

  always_ff @(posedge clk) begin
    if (rst | start) begin
      aw_owed     <= 20'd0;
      aw_valid_q  <= 1'b0;
      outstanding <= 20'd0;
      write_error <= 1'b0;
    end else begin
      aw_owed     <= aw_owed_next;
      aw_valid_q  <= aw_owed_next != 20'd0;
      outstanding <= outstanding + {19'd0, aw_accept} - {19'd0, b_accept};
      if (b_accept & (b_resp != 2'b00)) begin
        write_error <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      aw_addr <= base_addr;
    end else if (aw_accept) begin
      aw_addr[39:8] <= aw_addr[39:8] + 32'd1;
    end
  end

  assign aw_valid = aw_valid_q;
  assign aw_len   = 8'd3;

  always_ff @(posedge clk) begin
    if (rst) begin
      b_ready_q <= 1'b0;
    end else begin
      b_ready_q <= 1'b1;
    end
  end

  assign b_ready = b_ready_q;

  // ==========================================================================
  // Input pacing and completion
  // ==========================================================================
  // While the stage holds data and W is accepting, the input takes every
  // other cycle, so that three of four SRAM cycles are left for draining.
  logic drain_mode;

  assign drain_mode = (staged_count != 7'd0) & w_ready;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      in_ready_q <= 1'b0;
      idle       <= 1'b0;
    end else begin
      in_ready_q <= (staged_count < STAGE_LIMIT) & ~(drain_mode & in_ready_q);
      idle       <= stream_done & (staged_count == 7'd0) & ~w_valid_q & (w_beat == 2'd0)
                  & ~aw_valid_q & (aw_owed == 20'd0) & (outstanding == 20'd0);
    end
  end

  assign in_ready = in_ready_q;

endmodule
