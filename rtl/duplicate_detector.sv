// ----------------------------------------------------------------------------
// duplicate_detector.sv    Candidate pairs from equal fingerprints
// ----------------------------------------------------------------------------
module duplicate_detector (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        in_valid,
  input  logic [64:0] in_item,
  output logic        in_pop,
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_pair,
  output logic        done,
  output logic [24:0] pair_count
);

  logic        active;
  logic        finished;
  logic        group_valid;
  logic [39:0] group_fingerprint;
  logic [23:0] group_page;
  logic        spare_valid;
  logic [63:0] spare_pair;
  logic        is_eor;
  logic        same_group;
  logic        emit;
  logic [63:0] new_pair;
  logic        fill_out;
  logic        fill_spare;
  logic        shift;
  logic        handed;

  // Input stage
  // The pop depends on the spare register alone, as in a merge node, so the
  // tree root sees no combinational path from the output side.
  assign in_pop     = in_valid & active & ~spare_valid;
  assign is_eor     = in_item[64];
  assign same_group = group_valid & (in_item[63:24] == group_fingerprint);
  assign emit       = in_pop & ~is_eor & same_group;
  assign new_pair   = {8'd0, group_page, 8'd0, in_item[23:0]};

  // Group tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      active      <= 1'b0;
      finished    <= 1'b0;
      group_valid <= 1'b0;
    end else if (start) begin
      active      <= 1'b1;
      finished    <= 1'b0;
      group_valid <= 1'b0;
    end else if (in_pop) begin
      active      <= ~is_eor;
      finished    <= is_eor;
      group_valid <= ~is_eor;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop & ~same_group) begin
      group_fingerprint <= in_item[63:24];
      group_page        <= in_item[23:0];
    end
  end

  // Output buffer
  assign handed     = out_valid & out_ready;
  assign fill_out   = emit & (~out_valid | out_ready);
  assign fill_spare = emit & out_valid & ~out_ready;
  assign shift      = out_ready & spare_valid;

  always_ff @(posedge clk) begin
    if (rst | start) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= emit | spare_valid | (out_valid & ~out_ready);
      spare_valid <= ~out_ready & (spare_valid | (out_valid & emit));
    end
  end

  always_ff @(posedge clk) begin
    if (fill_out)
      out_pair <= new_pair;
    else if (shift)
      out_pair <= spare_pair;

    if (fill_spare)
      spare_pair <= new_pair;
  end

  // Completion and count
  always_ff @(posedge clk) begin
    if (rst) begin
      done       <= 1'b0;
      pair_count <= 25'd0;
    end else if (start) begin
      done       <= 1'b0;
      pair_count <= 25'd0;
    end else begin
      done <= finished & ~out_valid & ~spare_valid;
      if (handed)
        pair_count <= pair_count + 25'd1;
    end
  end

endmodule
