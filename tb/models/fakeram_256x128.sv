// ----------------------------------------------------------------------------
// fakeram_256x128.sv    Behavioural model of the 256x128 kit SRAM
// ----------------------------------------------------------------------------

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [0:255];
  logic [31:0]  noise;

  initial begin
    noise = 32'h1;
  end

  // Idle output noise
  // The macro does not hold rd_out while ce_in is low. A changing
  // pattern stands in for that, so that an unregistered read is caught.
  always_ff @(posedge clk) begin
    noise <= {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
  end

  // Access
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= {noise, ~noise, {noise[15:0], noise[31:16]}, noise ^ 32'h5a5a_a5a5};
    end
  end

endmodule
