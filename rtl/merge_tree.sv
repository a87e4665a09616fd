// ----------------------------------------------------------------------------
// merge_tree.sv    Binary tree of merge nodes over all ways
// ----------------------------------------------------------------------------
module merge_tree #(
  parameter int MERGE_WAYS = 16
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic [MERGE_WAYS-1:0]    leaf_valid,
  input  logic [MERGE_WAYS*65-1:0] leaf_item,
  output logic [MERGE_WAYS-1:0]    leaf_pop,
  output logic                     out_valid,
  output logic [64:0]              out_item,
  input  logic                     out_pop
);

  // Heap numbering: node n reads entries 2n and 2n+1, leaf w is entry MERGE_WAYS+w
  logic        entry_valid [1:2*MERGE_WAYS-1];
  logic [64:0] entry_item  [1:2*MERGE_WAYS-1];
  logic        entry_pop   [1:2*MERGE_WAYS-1];

  // Leaves
  for (genvar way = 0; way < MERGE_WAYS; way++) begin : g_leaf
    assign entry_valid[MERGE_WAYS+way] = leaf_valid[way];
    assign entry_item[MERGE_WAYS+way]  = leaf_item[65*way +: 65];
    assign leaf_pop[way]               = entry_pop[MERGE_WAYS+way];
  end

  // Nodes
  for (genvar node = 1; node < MERGE_WAYS; node++) begin : g_node
    merge_node u_node (
      .clk       (clk),
      .rst       (rst),
      .a_valid   (entry_valid[2*node]),
      .a_item    (entry_item[2*node]),
      .a_pop     (entry_pop[2*node]),
      .b_valid   (entry_valid[2*node+1]),
      .b_item    (entry_item[2*node+1]),
      .b_pop     (entry_pop[2*node+1]),
      .out_valid (entry_valid[node]),
      .out_item  (entry_item[node]),
      .out_pop   (entry_pop[node])
    );
  end

  // Root
  assign out_valid    = entry_valid[1];
  assign out_item     = entry_item[1];
  assign entry_pop[1] = out_pop;

endmodule
