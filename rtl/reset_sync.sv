// ----------------------------------------------------------------------------
// reset_sync.sv    Two-flop reset synchronizer, active-high output
// ----------------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic stage;

  // Both edges of the raw reset take effect on a clock edge, so the
  // synchronizer flops carry no reset of their own.
  always_ff @(posedge clk) begin
    stage <= ~rst_n;
    reset <= stage;
  end

endmodule
