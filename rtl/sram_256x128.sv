// ----------------------------------------------------------------------------
// sram_256x128.sv    Registered wrapper of the 256x128 SRAM macro
// ----------------------------------------------------------------------------

module sram_256x128 (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         read_q;
  logic [127:0] macro_rdata;

  // Clock gates
  // The input registers load only with an access, the macro is clocked
  // only in the cycle that it performs one, and the read data register only
  // in the cycle after a read. Shift clocks all of them.
  logic input_clk;
  logic macro_clk;
  logic output_clk;

  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  clock_gate u_macro_gate (
    .clk         (clk),
    .enable      (ce_q),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  // Input registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  always_ff @(posedge input_clk) begin
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Macro
  fakeram_256x128 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (addr_q),
    .we_in   (we_q),
    .wd_in   (wdata_q),
    .clk     (macro_clk),
    .ce_in   (ce_q)
  );

  // Read data register
  // rd_out is valid only in the cycle after a read, so it is captured then.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= ce_q & ~we_q;
    end
  end

  always_ff @(posedge output_clk) begin
    if (read_q) begin
      rdata <= macro_rdata;
    end
  end

endmodule
