// ----------------------------------------------------------------------------
// merge_node.sv    Two-input merge node with output buffer
// ----------------------------------------------------------------------------
module merge_node (
  input  logic        clk,
  input  logic        rst,
  input  logic        a_valid,
  input  logic [64:0] a_item,
  output logic        a_pop,
  input  logic        b_valid,
  input  logic [64:0] b_item,
  output logic        b_pop,
  output logic        out_valid,
  output logic [64:0] out_item,
  input  logic        out_pop
);

  logic        spare_valid;
  logic [64:0] spare_item;
  logic        move;
  logic        take_a;
  logic        both_eor;
  logic [64:0] chosen;
  logic        fill_out;
  logic        fill_spare;
  logic        shift;

  // Choice between the input heads
  assign move     = a_valid & b_valid & ~spare_valid;
  assign take_a   = a_item <= b_item;
  assign both_eor = a_item[64] & b_item[64];
  assign a_pop    = move & (take_a | both_eor);
  assign b_pop    = move & (~take_a | both_eor);
  assign chosen   = take_a ? a_item : b_item;

  // Buffer steering
  assign fill_out   = move & (~out_valid | out_pop);
  assign fill_spare = move & out_valid & ~out_pop;
  assign shift      = out_pop & spare_valid;

  // Occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      out_valid   <= move | spare_valid | (out_valid & ~out_pop);
      spare_valid <= ~out_pop & (spare_valid | (out_valid & move));
    end
  end

  // Entries
  always_ff @(posedge clk) begin
    if (fill_out)
      out_item <= chosen;
    else if (shift)
      out_item <= spare_item;

    if (fill_spare)
      spare_item <= chosen;
  end

endmodule
