// ----------------------------------------------------------------------------
// insertion_sorter.sv    Sorted register array forming runs of 32
// ----------------------------------------------------------------------------
module insertion_sorter (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_record,
  input  logic        in_last,
  input  logic        flush,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_record,
  output logic        idle
);

  localparam int ENTRIES = 32;

  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_tag;
  logic [63:0]        entry_record [0:ENTRIES-1];

  logic               head_closed;
  logic               next_closed;
  logic [4:0]         fill_count;

  logic               insert;
  logic               pop;
  logic               flip;
  logic               close_run;
  logic               in_tag;
  logic [ENTRIES:0]   above;

  // Handshakes
  assign in_ready  = ~next_closed & (~entry_valid[ENTRIES-1] | out_ready);
  assign out_valid = entry_valid[0] & head_closed;
  assign insert    = in_valid & in_ready;
  assign pop       = out_valid & out_ready;

  // Run boundaries
  // Tag 0 marks the oldest run held and tag 1 the run filling behind it, so
  // all tags clear in the cycle that pops the last entry of the oldest run.
  assign in_tag    = head_closed;
  assign flip      = pop & (~entry_valid[1] | entry_tag[1]);
  assign close_run = (insert & (in_last | (fill_count == 5'd31))) | (flush & (insert | (fill_count != 5'd0)));

  // Record clock
  // Entries move only with an insert or a pop, so the array's clock runs
  // while a record waits at the input or the sorter holds one.
  logic record_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (in_valid | entry_valid[0]),
    .test_enable (test_enable),
    .gated_clk   (record_clk)
  );

  // Broadcast compare
  assign above[ENTRIES] = 1'b1;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_compare
    assign above[i] = ~entry_valid[i] | ({entry_tag[i], entry_record[i]} > {in_tag, in_record});
  end

  // Entry update
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        above_previous;
    logic        above_next;
    logic        take_neighbor;
    logic        take_new;
    logic        neighbor_valid;
    logic        neighbor_tag;
    logic [63:0] neighbor_record;

    if (i == 0) begin : g_first
      assign above_previous = 1'b0;
    end else begin : g_inner
      assign above_previous = above[i-1];
    end

    assign above_next = above[i+1];

    // The neighbour is picked on pop alone, ahead of the compare, so the
    // compare only drives the final 3:1 select of neighbour, new and hold.
    if (i == ENTRIES - 1) begin : g_last
      assign neighbor_valid  = ~pop & entry_valid[i-1];
      assign neighbor_tag    = entry_tag[i-1];
      assign neighbor_record = entry_record[i-1];
    end else if (i == 0) begin : g_head
      assign neighbor_valid  = entry_valid[i+1];
      assign neighbor_tag    = entry_tag[i+1];
      assign neighbor_record = entry_record[i+1];
    end else begin : g_middle
      assign neighbor_valid  = pop ? entry_valid[i+1] : entry_valid[i-1];
      assign neighbor_tag    = pop ? entry_tag[i+1] : entry_tag[i-1];
      assign neighbor_record = pop ? entry_record[i+1] : entry_record[i-1];
    end

    assign take_neighbor = pop ? (~insert | ~above_next) : (insert & above[i] & above_previous);
    assign take_new      = insert & (pop ? (above_next & ~above[i]) : (above[i] & ~above_previous));

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_valid[i] <= 1'b0;
        entry_tag[i]   <= 1'b0;
      end else if (take_new) begin
        entry_valid[i] <= 1'b1;
        entry_tag[i]   <= in_tag & ~flip;
      end else if (take_neighbor) begin
        entry_valid[i] <= neighbor_valid;
        entry_tag[i]   <= neighbor_tag & ~flip;
      end else begin
        entry_tag[i]   <= entry_tag[i] & ~flip;
      end
    end

    always_ff @(posedge record_clk) begin
      if (take_new)
        entry_record[i] <= in_record;
      else if (take_neighbor)
        entry_record[i] <= neighbor_record;
    end
  end

  // Run state
  always_ff @(posedge clk) begin
    if (rst) begin
      head_closed <= 1'b0;
      next_closed <= 1'b0;
      fill_count  <= 5'd0;
    end else begin
      if (close_run)
        fill_count <= 5'd0;
      else if (insert)
        fill_count <= fill_count + 5'd1;

      if (~head_closed) begin
        head_closed <= close_run;
        next_closed <= 1'b0;
      end else if (flip) begin
        head_closed <= next_closed | close_run;
        next_closed <= 1'b0;
      end else begin
        next_closed <= next_closed | close_run;
      end
    end
  end

  assign out_record = entry_record[0];
  assign idle       = ~entry_valid[0];

endmodule
